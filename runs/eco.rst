1.05 GHz ECO
============

lane-eco-1
----------

``make ism_lane-eco NUM_CORES=8`` (one round, settings of
``flow/eco/level.mk``) on the database of lane-fix-6, the new outline's lane
after a timing round at 1.0 GHz. At 952 ps the round found -78.4 ps of setup
on the extracted route. Slew sizing and splitting changed 26 cells, and
setup repair by threshold swaps and sizing stalled after two steps::

    [INFO FLW-1015] 641 of 1160 cells changed, setup WNS -36.9 ps
    [INFO FLW-1015] 842 of 1160 cells changed, setup WNS -36.9 ps

The worst path by then was the stream input ``in_data[129]``, which runs
through two HB4 delay cells that the round held fixed. Hold repair added
nothing. 842 cells changed (1.7% of 48,306; 704 threshold swaps, 138 resized
or new), and the detailed route ended clean. Sign-off of the ECO
configuration (``--only slack,electrical``)::

    fail setup/func/SS: -0.08544 ns, u_loader.u_gather.op_columns[54]$_DFF_P_/QN to u_loader.u_queue.slot[2][54]$_DFFE_PP_/D; 93 of 15662 endpoints miss, by 1.528 ns in all
    fail slew/func/SS: 12 pins over; worst place13401_split/A 0.6619 ns (at most 0.32), place13152_split/A 0.6564 ns (at most 0.32)

Hold passes (+6.0 ps). The estimate came out 48.5 ps above sign-off, and
the cause is in the worst path: the split copy of ``place13152`` hung on
that buffer's input, so a BUFx2 drove two BUFx24 inputs and a long wire
(50.5 fF, 0.24 ns of slew) and the BUFx24 took 235 ps. The split now hangs
on the first buffer's output. The round was not repeated on the lane's
database after its fix stage, so the revision has no sign-off figure yet.

lane-eco-2
----------

The same round on lane-fix-7 (``make ism_lane-eco NUM_CORES=8``), with the
splits on their buffers' outputs and the hold cells free to be sized. It
found -67.3 ps at 952 ps. Setup repair reached +1.9 ps by its estimate at
1,083 changed cells, and left 106 endpoints short of hold (-30.2 ps, from
the threshold swaps), which hold repair took to -3.7 ps with about a hundred
delay cells. 1,184 cells changed (2.45% of 48,306; 109 added, 585 threshold
swaps). The legalizer then failed (DPL-0036): 16 of the new delay cells
found no site within the 5 um that the ECO allows a cell to move, and the
round stopped without a database::

    [INFO DPL-0035]  hold14694
    [ERROR DPL-0036] Detailed placement failed.

The limit on moves is meant for cells that the frozen database holds. New
cells have no place to keep, so they need a legalization of their own,
without the limit, before the resized ones are legalized within it. That
change was not made, so the revision still has no database on the new
outline.

lane-eco-3
----------

The round on lane-fixed-2, the lane's database after its second 1.0 GHz
round (``make ism_lane-eco NUM_CORES=8``), with new cells legalized without
a move limit and the far-load buffers of ``flow/lib/eco_split.tcl`` ahead of
the repair (slew splits at the round's 10% margin, setup splits of eight far
loads or more). It found -37.8 ps at 952 ps, split nine nets for slew and
four for setup, and the slew steps sized seven drivers up. Setup repair
reached +20.1 ps by its estimate at 1,000 changed cells; hold repair took
the misses that the threshold swaps left (-29.9 ps) to -10.5 ps. 1,098
cells changed (2.27% of 48,314: 114 added, 573 new or resized, 525 swapped
in place). The detailed route ended with no violation after 21 passes, 47
of them stubborn from the ninth to the twentieth. ECO sign-off (``--only
slack,electrical,frozen``)::

    fail setup/func/SS: -0.072844 ns, u_loader.u_gather.op_rows[28]$_DFF_P_/QN to u_loader.u_merge.open_bits[99]$_DFFE_PP_/D; 28 of 15662 endpoints miss, by 0.8707 ns in all
    figures: period_ns=0.952 setup_slack_ns=-0.072844 hold_slack_ns=0.005062

Slew and the frozen items pass and hold is +5.1 ps. The worst path runs
through ``place12099_far``, a slew split of one load 154 um away whose slew
was under the limit but over the 10% margin, which takes 147 ps, the same
cause as in the lane's first second-round attempt (lane-fixed-1). ``make
check-eco-lane`` on this database::

    PASS lane_changed_cells 2.27% (1098 of 48314 cells)
    FAIL lane_largest_move 9.342 um (hold14638) is above 5 um, 36 cells over

With no move limit the legalizer moved resized cells too. The next round
(lane-eco-4) splits for slew only at the limit, gives the slew steps a limit
that nothing reaches, and legalizes the new cells first without a limit and
the resized ones then within 5 um (``eco_legalize_new_first``).

lane-eco-4
----------

The round with those three changes, on lane-fixed-2. It made no slew split
(nothing over the limit) and four setup splits, reached +20.1 ps of setup
and -10.5 ps of hold by its estimate with 1,068 cells changed (2.21%: 103
added, 451 resized, 514 swapped in place), and legalized the 103 new cells
first and the 451 resized ones within 5 um without a failure. ``make
check-eco-lane`` passes every item::

    PASS lane_changed_cells 2.21% (1068 of 48314 cells)
    PASS lane_largest_move 0.918 um (place10342)
    PASS lane_clock_tree 571 cells on 572 nets unchanged
    PASS lane_slvt_share 10.8% (5212 of 48417 cells)

The detailed route stopped twice on a pin without access point (DRT-1231,
the scan enable of ``u_loader.u_queue.slot[2][97]`` and the scan input of
``u_buffer.beat[2][511]``); each time the stage removed the wires of that
cell's nets and routed again. The third attempt came down to 2,005
violations by its fourth pass and stayed there to its 64th (shorts,
end-of-line and spacing on M2 to M5), so the database is not clean. ECO
sign-off (``--only slack,electrical,frozen,routing``)::

    fail setup/func/SS: -0.038464 ns, cmd_word_q[1]$_SDFFE_PP0P_/QN to u_pair1_del_hi.u_mem/ce_in; 14 of 15662 endpoints miss, by 0.1765 ns in all
    fail slew/func/SS: 25 pins over; worst _74724_/B 0.3475 ns (at most 0.32), _74725_/A2 0.3473 ns (at most 0.32)

    fail opens: 1 of 49674 signal nets open: word_data[89] (output874/Y on M1 at 38.160 1.314 um does not reach port word_data[89])

Setup came out 58.6 ps under the estimate and 34.3 ps better than
lane-eco-3; hold is +5.3 ps at FF and the frozen items pass. With the round's slew steps left out,
25 pins at SS are over the limit. Why the router left 2,005 violations
untouched after its fourth pass was not traced; the wires that the two
retries removed included a leaf clock net's.

lane-eco-5
----------

The same round with every signal net routed again
(``ECO_REROUTE=all`` in ``flow/eco/level.mk``, ``flow/ism_lane/eco.tcl``;
``make ism_lane-eco NUM_CORES=12``). lane-eco-4's incremental global route
had rerouted only the 219 nets whose connections changed, while the wires
of 1,090 nets were removed, so most of them went back in the old guides
around cells that had moved or grown, and the router stalled in the channel
between the middle SRAM columns. The round's repair is lane-eco-4's to the
cell (103 added, 451 resized, 514 swapped, the same estimate of +20.1 ps);
the wires of all 49,102 signal nets were then removed, the clock nets'
kept, and the router went from 33,689 violations after its first pass to
none after 20 passes (49 minutes, 27.7 GB), like the lane's own route.
``make check-eco-lane`` passes every item as for lane-eco-4 (2.21%
changed, largest move 0.918 um, clock tree unchanged, SLVT 10.8%). The
whole ECO sign-off (``signoff run signoff/ism_lane_eco.toml -j 4``, 21
minutes) passes 26 checks, DRC, LVS, routing, electrical (no slew pin),
frozen, equivalence and gate-level runs among them, and fails::

    fail setup/func/SS: -0.052633 ns, u_loader.u_gather.op_rows[41]$_DFF_P_/QN to u_loader.u_merge.open_bits[83]$_DFFE_PP_/D; 13 of 15662 endpoints miss, by 0.1898 ns in all
    fail period/clk: the workload test=workload,seed=2 runs clk at 1 ns, and the mode func signs it off at 0.952 ns; pass the bench that period in power.workload

Hold is +4.5 ps. The power check's workload now runs at the revision's
period (``+period_ns=0.952`` under ``[power]`` in
``signoff/ism_lane_eco.toml``). Setup came out 72.7 ps under the round's
estimate, 14.1 ps worse than lane-eco-4's tangled route: the worst path
starts at a scan flop's QN with 15.5 fF on it (0.204 ns of slew) and runs
through two long buffered wires of the loader's merge, with the change
budget (2.7%) 236 cells from its end. The revision is still open at
952 ps.

lane-eco-6
----------

A second round on lane-eco-5's routed database and its extracted
parasitics (``make ECO_ROUNDS=2 NUM_CORES=8``), with only the nets of the
changed cells routed again: from the second round on, ``flow/eco/level.mk``
sets ``ECO_REROUTE=changed``, so that the rest of the route stays as the
repair timed it. The round read -52.6 ps of setup and +3.0 ps of hold,
reached +20.2 ps by its estimate after setup repair and +2.6 ps after hold
repair, and changed 4 cells added, 26 new or resized and 68 swapped in
place (1,148 changed since the frozen database, 2.38%). The router took the
57 rerouted nets from 916 violations to none. The whole ECO sign-off
(``make signoff-eco-lane NUM_CORES=6``, 13 minutes) passes 25 checks, power
and IR drop among them (88.3 mW), and fails::

    fail setup/func/SS: -0.008055 ns, cmd_word_q[1]$_SDFFE_PP0P_/QN to u_pair1_del_hi.u_mem/ce_in; 3 of 15662 endpoints miss, by 0.01886 ns in all
    fail slew/func/SS: 13 pins over; worst place14203/A 0.3404 ns (at most 0.32), _74724_/B 0.34 ns (at most 0.32)

Hold is +5.1 ps. The 13 slew pins are loads of ``place14208`` (a BUFx10 with
87 loads and 84.8 fF), whose far loads were not over the limit when the
round started, and the worst setup path runs through the same net (an
OA211x2 at 221 ps behind that slew).

lane-eco-7
----------

A third round on lane-eco-6 (``make ECO_ROUNDS=3 NUM_CORES=6``). The far
loads of ``place14208`` went behind a buffer of their own (one slew split
at the limit), setup repair reached +20.4 ps by its estimate and hold
repair changed nothing; 2 cells added, 8 new or resized and 1 swapped in
place (1,151 changed since the frozen database, 2.38%), 14 nets rerouted
and the router clean after its passes. The whole ECO sign-off (``make
signoff-eco-lane NUM_CORES=6``) passes 28 checks, electrical with no slew
pin among them, and fails::

    fail setup/func/SS: -0.003589 ns (at least 0), base_offset[13] to base_q[13]$_DFF_P_/D; 1 of 15662 endpoints miss, by 0.003589 ns in all
    figures: power_mw=88.287 period_ns=0.952 setup_slack_ns=-0.003589 hold_slack_ns=0.005777

and the record, which is written only by a run that passes. The one path
runs from the register port's input ``base_offset[13]`` through a chain of
hold buffers with an HB4 (120.7 ps at SS) into ``base_q[13]``, whose hold
slack at FF is +50.7 ps. The round's moves, threshold swaps and sizing up,
cannot make a delay cell smaller.

lane-eco-8
----------

A fourth round on lane-eco-7 (``make ECO_ROUNDS=4 NUM_CORES=6``) with
``flow/ism_lane/eco_trade.tcl``: before the round's repairs, the delay
cells on a path that misses setup go a size down, same threshold voltage,
where the hold slack at their output stays above the hold margin after the
table's cost::

    [INFO FLW-1001] before the round: setup WNS -4.5 ps, hold WNS 4.2 ps
    [INFO FLW-1090] hold17234: HB4xp67_ASAP7_75t_R to HB3xp67_ASAP7_75t_R, setup -4.5 ps at base_q[13]$_DFF_P_/D, hold 49.2 ps behind it
    [INFO FLW-1001] after the delay cells' trade: setup WNS 20.5 ps, hold WNS 4.2 ps

Setup repair then had nothing under its 20 ps margin and hold repair
changed nothing; one cell resized, two nets rerouted, the router clean.
``make check-eco-lane``::

    PASS lane_changed_cells 2.38% (1151 of 48314 cells)
    PASS lane_largest_move 0.918 um (place10342)
    PASS lane_macros 8 in place
    PASS lane_pins 895 unchanged
    PASS lane_outline die 125.820 x 214.110 um, die and core unchanged
    PASS lane_clock_tree 571 cells on 572 nets unchanged
    PASS lane_slvt_share 10.9% (5295 of 48423 cells)

``make check-eco-bad`` on the same database: the check fails a copy with one
cell moved 6 um, one with a clock buffer of another drive, a missing and a
truncated database, and names each fault.

The whole ECO sign-off with the record (``make ECO_ROUNDS=4 NUM_CORES=6
ism_lane-eco ism_lane-eco-abstract``, then ``signoff run
signoff/ism_lane_eco.toml -j 6 --record``, 17 minutes)::

    figures: bench_cycles_per_container=256 synth_cells=43652 die_area_um2=26939 core_area_um2=26825 cell_area_um2=7010.7 wire_length_um=6.7507e+05 power_mw=88.287 period_ns=0.952 setup_slack_ns=0.020402 hold_slack_ns=0.005772 timed_endpoints=31944 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ism_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +20.4 ps at SS and hold +5.8 ps, DRC (on 58 of the die's 286
windows, as sign-off samples them), LVS, routing, electrical, frozen,
equivalence, the bench and gate-level runs, coverage and mutants pass,
power is 88.3 mW and IR drop 0.52% (estimates, on the SRAMs' typical-only
view and their Liberty power). The record wrote the revision's 13 figures
to ``runs/signoff.csv``. The four rounds ran at different thread counts
(12, 8, 6 and 6), and a rebuild of the chain at one count was not run.

Power grid, rows and halos
--------------------------

The change check also holds the frozen floor plan. It compares every special
wire and via of the power and ground nets (by net, layer or via, shape type
and box), the rows (by site, orientation, direction, site count, pitch and
box) and the instances' halos and placement blockages of the ECO database
with the frozen one, in the items ``lane_power_grid``, ``lane_rows`` and
``lane_halos`` and their ``top_`` twins. The ECO sign-off configurations keep
no grid item, because sign-off's ``layers`` item would compare the rerouted
signal wires too.

The check has not yet been run on a revision's pair: lane-fixed-2 and
lane-eco-8 are not in the current build, and a rebuild of the lane (``make
ism_lane-fixed``) had reached its global route. On that rebuild's tree stage
database compared with itself (``make check-eco-lane`` with
``ECO_CHECK_LANE_FROZEN`` and ``ECO_CHECK_LANE_DB`` both set to
``build/ism_lane/ism_lane.cts.odb``) every item passes::

    PASS lane_clock_tree 571 cells on 572 nets unchanged
    PASS lane_power_grid VDD 6226 wires and 18492 vias, VSS 6226 wires and 18736 vias unchanged
    PASS lane_rows 1427 unchanged
    PASS lane_halos 0 halos and 0 placement blockages unchanged

The floorplan database against the tree stage's gives the same three lines,
so placement and the tree leave the grid and the rows as the floorplan made
them. The lane has no halo or placement blockage, so ``lane_halos`` holds
none. ``make check-eco-bad`` on the same database fails every copy, the
three new ones with one VSS via removed, the first row moved one site east
and the first SRAM given a halo 1 um wider::

    FAIL lane_power_grid VDD 6226 wires and 18492 vias, VSS 6226 wires and 18736 vias changed in 1 places, first VSS via VIA45_1_2_58_58 M4-M5 STRIPE (59.748 128.209 59.868 128.255 um) removed
    FAIL lane_rows 1427 rows changed in 2 places, first row of asap7sc7p5t R0 HORIZONTAL 2326 sites at 0.054 um (0.108 0.270 125.712 0.540 um) removed
    FAIL lane_halos 0 halos and 0 placement blockages changed in 1 places, first halo of u_pair0_del_hi.u_mem (1.000 1.000 1.000 1.000 um) added

The same three faults fail on the floorplan database, which passes against
itself. The top's items have not been run, since no top database of the
current outline is built.

Trial on the previous outline
=============================

The ECO round scripts and the change check were tried on the routed
databases of the previous outline and RTL (lane ``lane-fix-2``, top
``top-fix-2``), since neither level of the current outline has been routed.
Their figures show what the scripts do, not what the revision will reach.
Timing inside a round is read as sign-off reads it, with the database's own
extracted parasitics (one SPEF for both corners) and the SDC at
``CLK_PERIOD_PS = 952``. The nets that a round changes have no parasitics
until they are routed and extracted again (EST-0027, "Using wire load
models"), so the round's own figures after repair are estimates.

Lane, first round (lane-eco-trial-1)
------------------------------------

``make ism_lane-eco ECO_ROUNDS=1`` with the start set to the previous
outline's lane, four threads. The round found 702 endpoints short of setup.
Setup repair took two steps, the first ending with
``Resized 879 instances: 173 up, 0 up match, 0 down, 706 VT`` and 24 split
loads, and hold repair added 4 delay cells. The legalizer moved 180 cells, at
most 1.4 um. 376 nets lost their wires for the router.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After, round's estimate
     - After, global-route estimate
   * - setup WNS, SS (ps)
     - -171.5
     - +20.1
     - +35.3 (start at the same estimate: -145.7)
   * - setup TNS over both corners (ps)
     - -20,105
     - 0
     - 0
   * - hold WNS, FF (ps)
     - +9.7
     - +10.1
     - -26.3 (start: +7.8)
   * - changed cells
     - 
     - 792 of 48,720 (1.63%)
     - 

The change check (``make check-eco-lane`` on the legalized database) reads
31 buffers added, 149 cells resized, 612 swapped to another threshold
flavour, none removed or of another function, a largest move of 1.35 um,
macros, pins, outline and the 438 clock tree cells unchanged, and SLVT at
11.7% (10.4% before). Sign-off's own ``--only frozen`` on the same database
passes its six items and counts 31 cells added, 761 resized and 45 moved.
With ``placement`` also kept it fails, as expected of any legalized resize::

    fail placement: 45 changes: _46058_ (was 108.702 140.94 MX, is 108.648 140.94 MX), ...

The detailed route ran its first pass over the whole lane, as in the fix
stage, with a peak of 26.8 GB. Violations after each pass were 17,720,
2,551, 1,721, 235, 44, 9 and 9, and the run was terminated from outside after
58 minutes, in the seventh pass, while another level's detailed route shared
the machine. An earlier attempt was killed by the kernel for memory at
24.6 GB, in the first pass. The round's routed database, its extraction and
the sign-off figures after the round were therefore not reached.

The global-route estimate times every net on a global route, the clock nets
included. Its worst hold path on the ECO database is a scan input
(``u_aligner.word_data[250]`` into ``u_buffer.head_data[494]/SI``), at
-21.5 ps with clock arrivals of 106.4 and 140.4 ps at FF. The same endpoint
on the frozen database, estimated the same way with its fillers removed too,
has +42.9 ps with arrivals of 182.5 and 192.4 ps. The clock cells and clock
net pins are unchanged by the change check, and the clock nets keep their
rules and wires and every register its master in the ECO database, so the
clock tree is the same and the difference lies in the two estimates, whose
cause was not found. The hold figure after the round is open until it is
read on the extracted database.

A first trial of the budget stepped setup repair by repair iterations
(``-max_iterations 200``). One step swapped 1,466 cells and reached 1,517
changed cells (3.11%) against a setup budget of 1,169; the change check
fails that database (``FAIL lane_changed_cells 3.11% (1517 of 48720 cells)
is above 3%``). The rounds now take threshold swaps back, those with the most
setup slack first, whenever a step crosses the budget, and stop if they
cannot.

Top, load and timing (top-eco-trial-1)
--------------------------------------

The top's round script was run to the point where repair starts, on
``top-fix-2`` with the lane views of ``lane-fix-2``. It reads 76,744 cells
(budget 2,072 at 2.7%), keeps 2,830 clock nets and tree cells from repair
and swaps 320 HB repeaters to BUFx2. Setup at 952 ps is -679.2 ps (TNS
-138,754 ps over both corners), -501.4 ps after the swaps, estimated, and
hold -51.6 ps (TNS -2,205 ps). That miss comes from the 1.0 GHz top, which
fails setup by 631.2 ps, and no round was run on it.
