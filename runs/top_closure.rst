Top closure on the new outline
==============================

The top of 580.608 x 290.25 um holds the four routed lanes of run
lane-close-3 in a row along the north edge (125.82 x 214.11 um each, with
channels of 6.69 um), the two output SRAMs in a column at the west end of
that row, and its own logic in the 76.14 um strip below them
(``runs/outline.rst``). It is built against the routed lane's views
(``build/ism_lane/views_route``, one corner a session) with the clock
structure of run top-clock-15 (``runs/clock_structure.rst``). Each stage is
``make roatan_ism-STAGE NUM_CORES=4``, synthesis and placement on commit
``1dac2b6`` and the tree stage on the clock structure's commit.

Synthesis and placement took 10 minutes. The tree stage of top-clock-15
spent 15 minutes on the tree and its padding and 6 on setup repair, and its
hold repair was still running after 15 minutes when this record was
written:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (tree stage, top-clock-15)
     - Before repair
     - After repair
   * - setup WNS at SS (placement estimate)
     - -338.3 ps, 1,206 endpoints
     - -72.2 ps, seven endpoints (TNS -252 ps)
   * - hold, both corners (placement estimate)
     - -233.1 ps, 4,982 endpoints (TNS -291 ns)
     - -150.5 ps, TNS -62.2 ns after 1,730 iterations, still running
   * - port registers about their mean (global route)
     - 148.2 ps at SS
     - 22.4 ps at SS, 24.8 ps at FF
   * - lanes against the top's registers (global route)
     - +411 to +422 ps at SS
     - +28 to +39 ps at SS, +34 to +43 ps at FF

Setup began at the input stage's data gate enable, whose input comes from
``s_axis_tvalid`` with 40% of the period and fans out along the strip to the
gate's 14 copies, and ended at the sequencer's ``current_limit`` registers
and the output stream's budget (``m_axis_tdata[24]`` on the way).

Hold is the open cost of the structure. The lanes' pins are about 750 ps
from the clock pin at SS and their own insertion is 503 ps, so the top's
registers come at about 1.1 ns. The top's tree, the port branch and the
lanes share only the first chain of delay buffers, and a path between two
branches carries 5% of the rest on each side. The stream inputs, whose
arrival the constraints take at a register near the mean, carry the same
against the port registers, and so do the scan links between port and core
registers. The repair's option of 1,500 iterations did not stop it, so
the count in its log is not the one that the option caps. Its worst stood at
-150.5 ps on ``u_input_stage.entry0_data[198]`` (scan input) from early on::

    [INFO RSZ-0046] Found 4982 endpoints with hold violations.
            0 | ... | -233.062 | -291171.156 | u_input_stage.entry0_data[221]$_DFF_P_/D
         1730 | ... | -150.459 |  -62184.727 | u_input_stage.entry0_data[198]$_DFF_P_/SI

Route on the routed lane's views of lane-close-4 (top-route-1)
--------------------------------------------------------------

``make roatan_ism-grt NUM_CORES=8`` from synthesis on the views of the
lane-close-4 final database (``make ism_lane-route-abstract``). The first
attempt (top-s16-1) stopped in the tree stage's hold repair, which again went
past its cap of 1,500 iterations while its worst stayed put::

    1550 |     147 |       2 |            0 |    +0.2% | -131.737 | -80051.750 | u_input_stage.entry0_data[125]$_DFF_P_/SI

In 1,570 iterations it had put in five delay cells. Most of the hold misses
lie between branches whose unshared insertion carries the derates on both
sides, and those paths have no setup slack left to give, so the repair tries
endpoint after endpoint and inserts nothing. It would have taken hours
through the 5,198 endpoints and was stopped. The tree stage and the route
stage's repair now leave hold alone (``flow/roatan_ism/clock_tap.tcl``, and
``HOLD_SLACK_MARGIN`` in the route section of the top's settings), and so
does the top's fix stage, so that the top is routed and its hold misses are
measured on the extracted route rather than left in a repair that cannot
mend them.

The second attempt (top-route-1) built the same tree::

    [INFO FLW-0973] 40 port branches, 168 delay buffers
    [INFO FLW-0992] 21 delay buffers shared by the top's tree and the port branch
    [INFO FLW-0978] 3 branches of the clock pin, 13 delay buffers
    [INFO FLW-0981] port registers on the global route after padding, slow: 2147, mean 1094.1 ps, spread 40.3 ps, ...
    [INFO FLW-0981] port registers on the global route after padding, fast: 2147, mean 702.2 ps, spread 58.7 ps, ...
    [INFO FLW-0977] lanes on the global route after balancing, slow: u_lane0 +55.6 ps, u_lane1 +70.7 ps, u_lane2 -12.9 ps, u_lane3 -13.9 ps against the top's registers

With lane-close-4's views the lanes' branch no longer lands as evenly as
with lane-close-3's (top-clock-15: +28 to +39 ps), and the port spread is
40.3 ps at SS and 58.7 ps at FF against 22.4 and 24.8. After the tree stage's
setup repair the placement estimate read -31.6 ps of setup and -249.3 ps of
hold. Global route ended with no overflow on any layer (1,422 mm, 67,319
nets, M4 the fullest at 38.7%), and its repair left -58.6 ps of setup on 15
endpoints, led by ``u_sequencer.current_limit[37]``, after 703 buffers and
1,583 resized cells.

The detailed route stopped at once on the global route's repeaters that
drive nothing (DRT-0222, ``wire24571/Y`` and 16 others), as the lane's did
before ``scripts/remove_dangling.tcl``. The route stage now removes them
from the global route's database first (``flow/roatan_ism/route_clean.tcl``,
17 removed). The second detailed route, at ``NUM_CORES=12``, used 23.6 GB
and had 36,915 violations after its first pass; it was stopped after 27
minutes, because the lane's timing rounds (about 22 GB) could not run beside
it on this machine and were judged first.

Detailed route to its end (top-final-1)
---------------------------------------

``make roatan_ism-final NUM_CORES=12`` continued from the saved global
route: the router's first pass left 27,344 violations, 5,967 after its
first optimization pass, 78 after the fourth, and none after 30 passes, at
up to 23.0 GB and about two hours; the final stage then extracted 842,797
wires. The routed top is in ``images/roatan_ism_final_routed.png`` (``make
roatan_ism-picture ROATAN_ISM_IMAGE_STAGE=final``, reduced to 32 colours).

Sign-off on it (``-j 4``, every check but DRC, LVS, frozen, rebuilt and
record, in two runs of 26 and 19 minutes) gives::

    fail setup/func/SS: -0.086794 ns, u_lane0/stat_pair0_key[3] to u_sequencer.next_limit[4]$_SDFF_PN1_/D; 206 of 25972 endpoints miss, by 4.833 ns in all
    fail hold/func/SS: -0.21351 ns, scan_in[20] to u_encoder.g_slot[3].slot[19]$_SDFF_PN0_/SI; 2102 of 25997 endpoints miss, by 153.1 ns in all
    fail hold/func/FF: -0.16655 ns, u_input_stage.in_header[0]$_SDFF_PN0_/QN to u_sequencer.current_source[14]$_DFF_P_/SI; 2789 of 25997 endpoints miss, by 132.6 ns in all
    fail slew/func/SS: 365 pins over; worst place20338/A 0.4475 ns (at most 0.32), place22798/Y 0.4392 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[20], scan_in[21], scan_in[22], scan_in[23]
    fail shorts: 13 shorts: VSS to scan_out_25_port on M4 at 0.274 5.139 um, VSS to scan_in[25] on M4 at 0.274 5.673 um, ...
    fail port_skew/func/SS/clk: 0.064783 ns (at most 0.05), u_input_stage.entry_valid[1]$_SDFF_PN0_/CLK at 0.9917, mean 1.056; 6 of 2146 port registers over

Equivalence, the RTL proof, gate-level runs (so the pending row on them
went), crossings, power (48.3 mW for the top's own cells), IR drop,
placement, macros, grid, parasitics, corners, size, structure, the
constraint checks and the die-area goal (168,520 um2) pass. ``make
check-levels`` with lane-fixed-2 passes every item (52.7% of the die used
over all levels), and ``make check-clocks`` reads the top's port registers
52.8 ps about their mean at SS against 47.6 ps and 36.3 ps at FF.

DRC and LVS ran after (``-j 2``): DRC passes on the 354 of the die's 1,770
windows that sign-off draws (123 minutes), and LVS reads one short, VSS to
``reg_rdata[20]`` to ``[22]``, the same west pins as the routing check's.

Three of the failures have causes in the flow rather than in the clock
structure:

- The 13 shorts are west edge pins that stood on a supply rail's line: the
  rails' via stacks to the first M5 straps leave M4 pads at the edge, and
  the pins, 0.534 um apart against rails every 0.27 um, fall on them in
  runs. The pin plan (``flow/roatan_ism/west_pins.tcl``) now puts each pin
  in the middle of a row, and the fix stage moves the pins within 0.07 um of
  a rail's line there (74 of 139 in a trial on this database). The floorplan
  stage's stamp does not hash ``west_pins.tcl``, which ``pins.tcl`` sources.
- ``scan_in[20]`` to ``[23]`` lost their input buffers in the tree stage's
  setup repair, which may remove buffers, and reach their first scan flop
  straight from the pin. The fix stage puts a buffer back on each
  (``flow/roatan_ism/fix_ports.tcl``).
- The slew misses are long strip nets; the fix stage's far-load buffers
  (``flow/lib/eco_split.tcl``, at the limit itself) and its sizing address
  them.

The project's checks on top-final-1: ``make scan-shift-top`` passes (29
chains of 75 to 1,456 flops, 1,556 shift cycles, lanes as chain models,
with lane-close-4's database), and ``make four-state-top`` passes (1,415
cycles, 136 output beats, with lane-close-4's final netlist). ``make
flat-timing`` with lane-close-4's final netlist and the parasitics of its
final stage's own extraction, for both corners, gives::

    FAIL flat_setup -448.1 ps in func at SS (u_input_stage.in_data[64]$_DFF_P_/QN to u_lane3/in_data_q[64]$_DFF_P_/D) 2254 endpoints at or below zero
    FAIL flat_hold -215.1 ps in func at SS (scan_in[20] to u_encoder.g_slot[3].slot[19]$_SDFF_PN0_/SI) 2160 endpoints at or below zero
    FAIL flat_hold -166.6 ps in func at FF (u_input_stage.in_header[0]$_SDFF_PN0_/QN to u_sequencer.current_source[14]$_DFF_P_/SI) 2863 endpoints at or below zero
    FAIL flat_hold -132.5 ps in shift at SS (m_axis_tready to u_encoder.end_reg$_SDFF_PN0_/D) 46 endpoints at or below zero

The flat setup on the input stage's ``in_data`` paths into lane 3 is
361 ps worse than the top's own sign-off with the lane's view, which reads
-86.8 ps on other paths; the cause of that gap was not traced.

None of this has been run through the fix stage and a detailed route on
this outline: the machine runs one detailed route at a time (23 GB each),
and the lane's rounds went first.

Fix stage on top-final-1 (top-fix-3)
------------------------------------

``make roatan_ism-fix NUM_CORES=12`` on top-final-1's database and
extracted parasitics, with the views of lane-fixed-2 (``make
ism_lane-abstract``, one corner a session). The stage now mends hold by
delay cells in front of each endpoint that misses it (``flow/lib/eco_hold.tcl``):
each round judges every endpoint before any cell goes in, sizes the cell by
the miss (HB1 to HB4, RVT) and bounds it by that pin's own setup slack less
10 ps, since a cell in front of a pin delays only the paths into it. The
resizer's hold repair buffers at the drivers, whose other loads have no
setup slack, and had stalled on the same misses (top-s16-1). A probe of the
new repair on top-final-1, after the port buffers, took hold from -199.7 ps
to -15.5 ps in six rounds and 20 seconds with 7,675 cells, setup unchanged
at -86.8 ps (estimated; new nets without parasitics). The stage also gives
the two reset synchronizer registers, 184.2 um from their clock leaf, a
BUFx12f beside them (``fix_clock_far_loads``), the cause of the clock slew
item (207.6 ps at TT).

The round's log (``build/roatan_ism/base/fix.log``), estimated::

    before the round: setup WNS -154.3 ps, hold WNS -215.6 ps
    74 west edge pins moved off the rails' rows; scan_in[20] to [23] given a buffer each
    clkbuf_near_4: 2 register clock pins from 184.2 um on moved behind clkbuf_near_4_buf_far
    514 nets split for slew, 1 for setup; slew sizing 825 drivers over 288 ps, 364 after ten steps; 287 repeaters
    after setup repair: setup WNS -166.2 ps
    hold at the loads: 7,578 delay cells in eight rounds, 27 endpoints without setup room; hold WNS -23.8 ps
    8,389 cells added, 9,296 new or resized, 407 threshold swaps; 13,340 nets to reroute

With lane-fixed-2's views the top starts 67.5 ps worse than with
lane-close-4's (-154.3 against -86.8 ps): the lane's ``stat_pair_valid[1]``
leaves 116 ps later in the slow view (818.8 against 702.4 ps at 5.76 fF);
its output buffer stands 73 um from the pin in both rounds. The top was
built against the views of the lane's final stage, so no repair before
this round saw the later output.

The incremental global route of the 12,145 changed nets took 30 minutes on
one thread and left 520 gcells over capacity (M2 183, M4 152, M6 86), and
the detailed route went badly: its first two attempts stopped after their
first pass on scan enable pins with no access point (DRT-1231,
``u_counters.flags0[152]`` and ``u_sequencer.next_limit[16]``, neither
beside a new cell; the retries removed those cells' nets' wires, clock leaf
nets among them), and the third read 159,384 violations after its first
pass and 102,817 after its second (27 minutes a pass, 30.3 GB), against
27,344 and 5,967 in top-final-1's whole route. It was stopped 2.5 hours in.
Clock skew by leaf was weighed as a setup repair and not run: on top-final-1
the register clock pins arrive from 0.90 to 1.15 ns at SS, and of the 960
leaf buffers the worst read -86.8 ps of setup into their registers and
+30.3 ps out of them (``clkbuf_leaf_39_clk``), -85.4 and +10.8 ps
(``clkbuf_leaf_38_clk``), -76.4 and +13.1 ps, -48.6 and +0.3 ps: a delay
that balances each leaf alone leaves them near -30 ps, so the misses need
shorter paths rather than another clock arrival.

Thousands of delay cells put into a routed top are a route of their own;
the route stage now takes them before its detailed route (next section).

Rebuild on lane-fixed-2's views with hold at the global route (top-grt-1)
-------------------------------------------------------------------------

The top is now built on the views and GDS of the lane after its last round
(``build/ism_lane/views``, ``ism_lane.fixed.gds``), and the route stage
makes the fix stage's port repairs and the hold repair at the loads after
the global route's own repairs, then routes the whole design globally again
(``flow/roatan_ism/route_hold.tcl``), so that the detailed route takes the
new cells with everything else. The floorplan stamp now hashes
``west_pins.tcl``, so the rebuild starts from pins in the middle of their
rows. ``make roatan_ism-grt NUM_CORES=4`` from synthesis, 39 minutes for
the global route stage::

    lanes on the global route after balancing, slow: u_lane0 +24.6 ps, u_lane1 +21.4 ps, u_lane2 +65.0 ps, u_lane3 +52.0 ps
    port registers after padding, slow: 2147, mean 1012.2 ps, spread 107.5 ps, latest u_reset_sync.stage1 +107.5
    global route, before hold at the loads: setup WNS -232.3 ps, hold WNS -214.8 ps
    hold at the loads: 11,574 delay cells in seven rounds, 271 endpoints without setup room
    global route, after hold at the loads: setup WNS -343.0 ps, hold WNS -63.0 ps (TNS -53.4 ns and -2.3 ns)

The second global route ends with no overflow (M4 the fullest at 40.1%).
Setup before the hold cells is -232.3 ps against -58.6 ps at the same
point of top-route-1 on lane-close-4's views. After them it is -343.0 ps,
and the cause is in the repair: a delay cell went to its endpoint cell's
origin, which for a lane is its corner, up to 214 um from the input pin, so
the lanes' inputs got long wires behind their delay cells
(``u_input_stage.in_data[469]`` to ``u_lane2/in_data[469]``: a BUFx4 into
88.1 fF, an HB1 with 711.8 ps of slew at the pin). The cells now go to the
pin itself (``eco_hold_insert``).

The global route stage again with the cells at their pins (top-grt-2,
``make roatan_ism-grt NUM_CORES=12``, 31 minutes; the tree stage's database
is top-grt-1's)::

    global route, before hold at the loads: setup WNS -232.3 ps, hold WNS -214.8 ps
    hold at the loads: 11,574 delay cells in seven rounds, 271 endpoints without setup room
    global route, after hold at the loads: setup WNS -249.6 ps, hold WNS -85.7 ps (TNS -74.6 ns and -1.7 ns)

with no overflow after the second global route (M4 the fullest at 38.5%).
The delay cells now cost 17 ps of worst setup rather than 111, but the
total grows from the wires that the estimate without them left out, and
the 271 endpoints without room keep hold at -85.7 ps. The worst setup path
is the clock structure's: ``u_lane3/stat_pair_valid[1]`` leaves the lane at
856.1 ps after the lane's clock pin (589.4 ps), and the sequencer register
it reaches is clocked at 750.8 ps, against the port registers' mean of
1,012.2 ps and the lanes' registers 21 to 65 ps after that mean: the top's
own core leaves stand about 260 ps before the branches that the tree stage
pads. A detailed route was not started, since setup is far from met.

The tree stage's padding of the core leaves was then tried (top-grt-3, not
kept): the top's own tree, its clock gates and leaf buffers, padded to the
latest of them with ``pad_branches`` as the port branch is, ahead of the
balance of the three branches (``make roatan_ism-grt NUM_CORES=8`` from the
tree stage)::

    branches from 533.3 to 893.8 ps, 30.0 ps a stage
    branches from 752.0 to 950.6 ps, 23.5 ps a stage
    branches from 885.9 to 1060.4 ps, 30.6 ps a stage
    branches from 979.7 to 1146.0 ps, 31.5 ps a stage
    branches from 1042.6 to 1196.8 ps, 27.3 ps a stage
    207 branches of the top's tree, 3141 delay buffers

The latest branch moved later with every round, so the padding chased it
and left 154 ps between the branches after 3,141 delay buffers. After the
tree stage's repair the placement estimate read -233.5 ps of setup and
-405.9 ps of hold (-232.3 and -214.8 ps at top-grt-2's global route), and
the global route's repair stood at -328.3 ps after 2,630 iterations, where
it was stopped. The change was taken back. Padding to a fixed target (the
port registers' mean) rather than the latest branch, with the chains along
the rows, was not tried.

Plain leaves padded to the gated registers (top-grt-4)
------------------------------------------------------

The clock arrivals of the top's own tree were probed on top-grt-2's global route
database with the placement estimate (``make`` not used; a session on the
stage's database): the top's registers clocked straight from a leaf buffer
averaged about 890 ps at SS, those behind clock gates 990 to 1,075 ps by
block (the sequencer's 939 and 1,042 ps), and the failing setup paths
mostly ran from the lanes' status outputs (``stat_pair_valid``,
``stat_pair0_key``, ``stat_load_words``) into plain sequencer registers
(``current_limit``, ``next_limit``, ``current_owed``). The tree stage now
puts the plain registers of each leaf behind a chain of delay buffers, laid
along the row from the leaf buffer, up to the mean of the gated registers,
a fixed target, with the leaf's clock gates left in front of the chain
(``pad_core_leaves`` in ``flow/roatan_ism/clock_tap.tcl``). ``make
roatan_ism-grt NUM_CORES=7`` from the tree stage::

    plain leaves of the top's tree from 533.3 to 705.2 ps against 790.9 ps behind the gates (74 leaves, 7683 gated registers), 30.0 ps a stage
    plain leaves of the top's tree from 702.1 to 776.6 ps against 790.9 ps behind the gates (74 leaves, 7683 gated registers), 24.9 ps a stage
    plain leaves of the top's tree from 758.9 to 783.7 ps against 790.9 ps behind the gates (74 leaves, 7683 gated registers), 18.0 ps a stage
    plain leaves of the top's tree from 773.2 to 791.0 ps against 790.9 ps behind the gates (74 leaves, 7683 gated registers), 17.9 ps a stage
    381 delay buffers in front of plain registers of the top's tree
    port registers on the global route after padding, slow: 2147, mean 1059.9 ps, spread 107.5 ps
    lanes on the global route after balancing, slow: u_lane0 +18.1 ps, u_lane1 +14.9 ps, u_lane2 +58.6 ps, u_lane3 +45.5 ps
    global route, before hold at the loads: setup WNS -101.3 ps, hold WNS -196.0 ps
    hold at the loads: 6695 delay cells in all (273 endpoints without room, 159 ports)
    global route, after hold at the loads: setup WNS -280.9 ps, hold WNS -82.2 ps

The target was met within 10 ps in three rounds with 381 buffers, and
setup before the delay cells came to -101.3 ps against -232.3 ps on
top-grt-2; the global route has no overflow (M4 38.6%). The delay cells
then took setup to -280.9 ps: the worst path runs from the reset
synchronizer (clocked at 1,229 ps, the latest port register) through the
reset's buffer tree and a NOR2x1 with 138 ps of slew into
``u_input_stage.in_valid[3]``, where an HB4 and an HB3 took 159.7 and
85.5 ps against the 80 and 60 ps of the table that sized them at 10 ps of
input slew. The worst hold path is a scan hop inside the encoder
(``drop_card_reg[0]`` into ``emit_card_reg[1]/SI``, clocks 631.7 and
754.4 ps at FF, -82.2 ps), and 169 pins read over the slew limit.
The route stage now takes out again, after its second global route, the
delay cells in front of any endpoint that they leave short of setup, the
slowest first (``eco_hold_give_back`` in ``flow/lib/eco_hold.tcl``). Tried
on top-grt-4's database with the placement estimate, it took 15 cells out at
15 endpoints and setup from -82.8 to -17.8 ps, hold staying at -66.5 ps.

The global route stage again with the setup given back (top-grt-5,
``make roatan_ism-grt NUM_CORES=7``, the tree stage's database is
top-grt-4's)::

    global route, before hold at the loads: setup WNS -101.3 ps, hold WNS -196.0 ps
    hold at the loads: 6695 delay cells in all
    global route, after hold at the loads: setup WNS -280.9 ps, hold WNS -82.2 ps
    setup given back, round 1: 222 delay cells taken out at 207 endpoints
    setup given back, round 2: 1 delay cells taken out at 1 endpoints
    global route, after setup given back: setup WNS -155.9 ps, hold WNS -82.2 ps

Setup TNS is -8.49 ns (-74.6 ns on top-grt-2) and hold TNS -35.86 ns, with
no overflow and 169 pins over the slew limit (estimates). The worst setup
path is again a lane's status output into the sequencer
(``u_lane3/stat_pair_valid[1]`` to ``u_sequencer.next_limit[31]``), whose
register is now clocked at 987.4 ps rather than 750.8 ps (early); the
lane's pin is clocked at 663.9 ps (late) and its output leaves 880.5 ps
later, so as the check takes them the lane's register stands about 190 ps
after the sequencer's (the lane's insertion is 514 ps at SS), and the top's
part of the path takes 547 ps through eight cells, a BUFx16f with 16 loads and a NAND3x1 at 135.7 ps among them,
against the 40% of the period that the top's share of a lane-to-top hop
allows. No detailed route was started.

The failing endpoints of top-grt-5's database were grouped by the blocks at
their ends, in a session that routed it globally again with the same
settings and read the project's SDC (``constraints/roatan_ism.func.sdc``),
so its worst setup reads -125.6 ps rather than the stage's -155.9 ps. The
skew column is the capture register's late clock arrival less the launch
register's (a lane's pin arrival plus the 514 ps of its view), at the worst
path and on average; the check itself takes the capture clock early and the
launch clock late, which over about 1.1 ns of unshared branches is about
110 ps more against setup::

    setup   sequencer to sequencer      11 endpoints, worst -125.6 ps, skew -142.7 ps (mean  -80.8), into u_current_gate's enable
    setup   lanes to sequencer          30 endpoints, worst -102.5 ps, skew   +1.5 ps (mean   +2.1)
    setup   merge to encoder            79 endpoints, worst  -93.0 ps, skew  -22.7 ps (mean  -18.2)
    setup   input stage to itself       97 endpoints, worst  -66.5 ps, skew -131.7 ps (mean  -46.1)
    setup   input stage to lanes        30 endpoints, worst  -64.3 ps, skew  -12.6 ps (mean   -4.1)
    setup   reset synchronizer to input stage 3 endpoints, worst -30.9 ps, skew -162.4 ps
    hold    input stage to itself      150 endpoints, worst  -47.6 ps, skew  +41.9 ps (mean   -1.2)
    hold    encoder to itself           60 endpoints, worst  -29.5 ps, skew  -52.0 ps (mean   -3.2)
    hold    lanes to merge             169 endpoints, worst  -24.1 ps, skew  +62.2 ps (mean  +67.4)

On the same database's placement estimate the top's registers lie between
1,098 and 1,214 ps for 90% of them (median 1,143 ps), and the lanes'
registers at about 1,100 to 1,147 ps, so the branches' late arrivals are
now balanced. The paths between lanes and top fail in both directions with
almost no difference between the late arrivals at their two ends: their
data and the derates on the unshared branches make the miss. The
sequencer's registers spread over 400 um of the strip (x 120 to 521 um)
and take the four lanes' status outputs through a chain of cells in one
cycle. The failures with skew of their own are clock gates' enables (the
sequencer's ``u_current_gate``, clocked 143 ps before the register that
drives its enable) and the reset synchronizer, clocked late on its own
buffer. A register stage at the top's side of the lanes' status outputs is
an RTL change, and was not made.

The same fresh route read with the SDC that the flow writes
(``5_1_grt.sdc``) instead of the project's gives setup -148.6 ps and hold
-60.1 ps, with lane 3's pin at 665.1 ps rather than 631.6 ps and
``u_sequencer.next_limit[31]``'s clock at 1,133.0 ps rather than 1,147.1 ps
(late arrivals): the stage's figures stand. The two SDC files set the
same 5% derates on cells and nets, and why the sessions differ on the
clock arrivals was not found; the grouping above reads about 20 ps better
than the stage's SDC.

A setup repair after the give-back, with the delay cells held as they are,
was tried on the same stage (top-grt-6, ``make roatan_ism-grt
NUM_CORES=7``): the stage repeated top-grt-5 to the give-back figure by
figure (-155.9 ps), and ``repair_timing`` then stopped the stage at its
start with ``[ERROR EST-0104] inconsistent parasitics state``, since the
parasitics were estimated before the incremental route was opened again.
The change was taken back and not run again.

Top-grt-7: the lanes' status logic under the lanes, and the merge's flag
--------------------------------------------------------------------------

A path probe of top-grt-5's database (a fresh global route read with the
flow's SDC) found each failing class behind one startpoint or one clock
gate: ``u_lane3/stat_pair_valid[1]`` into lane 3's limit registers (-148.6
ps), ``u_merge.merged_data[23]`` into the encoder's early word lists (-123.5
ps), and the enables of the sequencer's ``u_current_gate`` (-108.0 ps) and the
input stage's ``u_data_gate`` (-82.9 ps). The forty limit registers of all
four lanes sat together at x 257 to 340 um, so lane 3's status (pin at x 518
um) crossed 190 um of the strip and a buffer with 16 loads inside the top's
share of the cycle. The early word lists reduced the 256 merged bits in the
cycle that uses them. The enable of ``u_current_gate`` reached its gates
through three repair buffers (260 ps) and then a 143 um stretch to one
repeater, with 304 ps of slew at its end.

Four changes went into one run from synthesis (``make roatan_ism-grt
NUM_CORES=7``):

- RTL (commit ``6e716cd``, design review U9): the merge registers a flag for
  any set bit of the merged word beside it, and the encoder reads the flag.
  The outputs are unchanged in every cycle (``make prove-merge-flag``).
- Placement (``flow/roatan_ism/place_anchor.tcl``): before global placement,
  the sequencer registers that a single lane's status outputs reach through
  logic alone (28 a lane: both limits, both owed counts, done and tail) are
  held in a block 2.5 um under that lane's status pins, and released after
  it.
- Tree stage (``flow/roatan_ism/clock.tcl``): each split gate's enable buffer
  takes the enable where its logic drives it, ahead of the placement's
  repair buffers, and the repeaters along the strip stand at most 60 um
  apart.
- Route stage (``flow/roatan_ism/route_hold.tcl``): a repair of slew and setup
  with the delay cells held.

The sequencer's logic followed the held registers: at the placement's
estimate with ideal clocks the path from ``u_lane3/stat_pair_valid[1]`` to
``next_limit[31]`` takes 287 ps in the top's cells (541 ps on top-grt-5), and
the placed design's worst setup with ideal clocks is -4.7 ps. The first tree
stage stopped on a chain output (``FLW-0963 scan_out[20] moved 0 times``):
the chain's last flop, ``in_data[69]``, drove the output through repair
buffers that also drove its functional loads, and the reorder follows one
buffer a net. The tree stage now gives such an output its own branch from
the flop before the reorder (``scan_out[20]`` and ``[21]``)::

    u_lane0: 28 registers held under its status pins at x 123.7 um
    442 delay buffers in front of plain registers of the top's tree
    port registers on the global route after padding, slow: 2147, mean 1017.4 ps, spread 17.5 ps
    lanes on the global route after balancing, slow: u_lane0 +8.5 ps, u_lane1 +7.7 ps, u_lane2 +43.3 ps, u_lane3 +43.6 ps
    tree stage's repair (placement estimate): wns max -31.05, tns max -250.75
    global route's repair: WNS -299.0 ps at 1823 endpoints before, -96.1 ps at 15 endpoints after (u_input_stage.u_data_gate.u_icg_14/ENA)
    global route, before hold at the loads: setup WNS -196.8 ps, hold WNS -194.0 ps
    hold at the loads: 12192 delay cells in all
    global route, after hold at the loads: setup WNS -186.7 ps, hold WNS -54.8 ps
    setup given back: 224 delay cells taken out in all
    global route, after setup given back: setup WNS -186.7 ps, hold WNS -63.5 ps
    [ERROR EST-0104] inconsistent parasitics state

Setup TNS after the give-back is -16.2 ns and hold TNS -36.3 ns (estimates).
The worst path runs from ``u_input_stage.in_data[19]`` into
``u_lane3/in_data[19]`` through a BUFx6f that drives 92.9 fF with 1,646 ps of
slew and 549 ps of wire: the global route's repair had estimated it at -96.1
ps, and the net came out of the incremental route that closed the repair far
longer. The delay cells doubled (12,192 against 6,695 on top-grt-4), and 495
endpoints had no room for one. The repair after the give-back stopped again
at its start, although the parasitics were now estimated after the
incremental route was closed. Holding cells alone does not cause it (a repair
on the tree stage's database after ``set_dont_touch`` on 51 cells ran). The
give-back, which destroys cells and nets inside an incremental route, was
taken for the cause.

Top-grt-8 moved the repair before the give-back and repeated top-grt-7 figure
by figure up to ``global route, after hold at the loads: setup WNS -186.7
ps, hold WNS -54.8 ps``, where its first repair stopped with the same
EST-0104. That repair was the first command after ``set_dont_touch`` on the
delay cells, and in both runs the cells were held after the last estimate,
so holding them was taken for the cause.

Top-grt-9 held the delay cells before the global route and its estimate,
repeated the same figures, and stopped at the same place: only a report
stood between that estimate and the repair. A session on the tree stage's
database (``global_route``, an estimate from it, then a buffer added inside
``global_route -start_incremental`` and ``-end_incremental`` as the hold
repair adds its cells) showed the cause: ``repair_timing`` after a new
estimate from the global route stops with EST-0104, and after an estimate
from the placement followed by one from the global route it runs. The edits
that the route stage makes after the flow's last estimate stay on the
estimator's list of invalid nets until an estimate from the placement
empties it. The route stage now makes one before each estimate from the
global route that a repair or a report reads.

Top-grt-10: the input stage's data gate enabled from registers
--------------------------------------------------------------

After the global route's repair of top-grt-7 to -9 the only setup misses
left were the enables of the 15 copies of the input stage's ``u_data_gate``
(-96.1 ps): the enable, ``send``, came through about fifteen levels of the
send decision and a repeater chain along the whole strip. The gate is now
enabled by the valid flag of the entry at the read pointer (commit
``c6a93e4``, design review U10, ``make prove-input-gate``). The run went
from synthesis with the route stage of commit ``59864dc`` (``make
roatan_ism-grt NUM_CORES=6``, in a second checkout, with the lane's views and
GDS of ``lane-fixed-2``)::

    synthesis: 59816 cells, 85,674 um2
    416 delay buffers in front of plain registers of the top's tree
    port registers on the global route after padding, slow: 2147, mean 1053.5 ps, spread 17.9 ps
    lanes on the global route after balancing, slow: u_lane0 +15.8 ps, u_lane1 +18.4 ps, u_lane2 +57.6 ps, u_lane3 +43.7 ps
    tree stage's repair (placement estimate): wns max -0.31, tns max -0.31
    global route's repair: WNS -200.7 ps at 1074 endpoints before, -25.3 ps at 7 endpoints after (m_axis_tkeep[61]), TNS -63.9 ps
    global route, before hold at the loads: setup WNS -25.3 ps, hold WNS -246.9 ps
    hold at the loads: 9845 delay cells in all (1723 endpoints without room or a net to take one)
    global route, after hold at the loads: setup WNS -205.7 ps, hold WNS -62.2 ps
    repair after the delay cells: WNS -205.7 ps at 2306 endpoints before, -118.6 ps at 1273 after (repair's estimate)
    global route, after setup repaired: setup WNS -130.0 ps, hold WNS -64.0 ps
    setup given back: 1167 delay cells taken out in all
    global route, after setup given back: setup WNS -70.8 ps, hold WNS -64.0 ps
    tns max -2769.8
    tns min -25014.4

The repair after the delay cells ran without EST-0104 and took about 60
minutes (2,415 cells resized, 414 buffers). The stage ends with setup -70.8
ps (TNS -2.77 ns) and hold -64.0 ps (TNS -25.0 ns), against -155.9 and -82.2
ps on top-grt-5, with no overflow and 106 pins over the 320 ps slew limit,
the worst by 4.2 ps (estimates). The worst setup path runs from lane 3's
status into ``u_sequencer.current_limit[38]`` through ten cells held under
the lane, and the worst hold path from ``u_input_stage.in_data[175]`` into
lane 1.

Before the delay cells the top's setup is within 25.3 ps at seven endpoints
(-101.3 ps on top-grt-4, -96.1 ps on top-grt-7), with no overflow (26.9% of
the routing resource used). Hold is now what stands between the top and
its closure: the delay cells that mend -246.9 ps of hold cost setup at
2,306 endpoints (-205.7 ps), 1,723 endpoints have no room for one, and the
give-back returns 1,167 of them. A
probe of top-grt-9's tree stage database (placement estimate, FF) grouped the hold
misses by block: the encoder's paths among its own registers lead with 787
endpoints (worst -113.4 ps), then the merge's writes into the output SRAMs
(142 endpoints) and the input stage's own paths (86, worst -143.6 ps). On
top-grt-10's own tree stage database, at the same estimate, the encoder
leads with 1,111 endpoints (worst -153.8 ps) and the input stage has 167
(-163.2 ps). The worst paths run from the core's registers into registers of
the port branch. Read again on a fresh global route of that database with
the project's SDC, the launch ``u_encoder.g_header[1].slot[47]``, behind its
header gate on a core leaf, is clocked at 922.2 ps, and the capture
``u_encoder.entry1_data[77]``, a register on a path to ``m_axis_tdata``
behind a copy of ``u_entry1_gate`` on the port branch, at 1,180.6 ps (hold
-128.5 ps). The two branches part at ``clkpad_665_buf``, and the port
branch's next stage alone takes 248.3 ps over a long wire. The tree stage
balances the means of the three branches, and the core's plain leaves only
to the mean of the core's gated registers, so the registers at the two ends
of such a path can stand about 250 ps apart; the stage's own report of the
port registers (mean 1,053.5 ps, spread 17.9 ps) reads the flow's SDC, which
gave other clock arrivals before (top-grt-5), and the difference was not
resolved. The next step is a tree stage that brings every core leaf, gated
ones through their gates' clock pins, to the port branch's latency, with the
chain's stages kept short.

Top-grt-11: the RTL of rtl-freeze-4
-----------------------------------

The top was built again from synthesis on rtl-freeze-4 (commit
``69bd295``, whose top flow differs from top-grt-10's only in message IDs,
``make roatan_ism-grt NUM_CORES=8``, with the views of the lane rebuilt on
this machine from a database bit-identical to lane-fixed-2's). The new choice logic compares the live last triple with
each lane's bound in front of the slot flags, and the input stage gained the
last-word report. At the placement, with ideal clocks, the worst path is a
port path (-1.65 ps, TNS -4.24 ps), next to it the input stage's last-word
mux (``u_input_stage.frame_last[0]`` to ``top_word[28]``, -1.3 ps)::

    worst slack max -1.65
    tns max -4.24

After the tree the repair starts at -126.7 ps on 1,154 endpoints of the
encoder's word queue (``u_encoder.g_slot[2].slot[413]``), as the tree's
skew between its branches sets them, and ends at +0.009 ps with none
failing (top-grt-10: -0.31 ps)::

    0* |   0 |    0 |  0 | 0 |  0 | +0.0% | -126.745 | -105592.3 | -45261.5 | 1154 | u_encoder.g_slot\[2\].slot\[413\]$_DFF_P_/D
    final | 31 | 1318 | 78 | 1 | 41 | +0.0% | 0.009 | -99682.1 | 0.0 | 0 | u_encoder.g_slot\[3\].slot\[394\]$_SDFF_PN0_/D

At the global route the repair starts at -199.6 ps and ends at -101.9 ps
on 21 endpoints (top-grt-10: -200.7 to -25.3 ps on 7), and the worst
endpoints are now the sequencer's owed-word registers::

    0*    |  0 |    0 |   0 | 0 |   0 | +0.0% | -199.576 | -103391.3 | -44353.8 | 1376 | u_sequencer.next_owed\[3\]$_SDFF_PP0_/D
    final | 27 | 1349 | 203 | 3 | 126 | +0.0% | -101.895 |  -98013.5 |   -804.8 |   21 | u_sequencer.current_owed\[2\]$_SDFF_PP0_/D
    [INFO FLW-1001] global route, before hold at the loads: setup WNS -106.1 ps, hold WNS -179.1 ps

The owed words were taken from the lanes' status, which crosses the long
hop from the lanes' south edges, by a saturation of a few gates. The bound
from the input stage's last-word report adds a 16-bit key compare and an
8-bit subtraction behind that status on the way to ``current_owed`` and
``next_owed``. The bound is only ever a tighter limit, so it can be taken
from a registered copy of the progress, one cycle older, and meet the
fresh saturated bound in a 3-bit minimum, or it can be dropped, which
costs its two cycles on loads that end below word 250 (design review U12).
Neither was made in this session. The hold repair at the loads then
began (worst -179.1 ps), and the rest of the route stage was still running
at the end of the session that started it.

Top-grt-12: the RTL of rtl-freeze-5
-----------------------------------

The top was built again from synthesis on rtl-freeze-5 (commit ``6142f7a``
for the RTL, ``make roatan_ism-grt NUM_CORES=8``), with the sequencer's
last-word bound registered (design review U18) and the views of the lane of
rtl-freeze-4, whose ports and port registers the new loader leaves as they
were (``ROATAN_ISM_LANE_VIEWS`` set to a copy of them). At the placement the
repair ends at +1.03 ps with ideal clocks, and after the tree at -3.28 ps on
one endpoint of the encoder's word queue (top-grt-11: -1.65 and +0.009 ps).

At the global route the repair starts at -265.4 ps, led by the enable of
the sequencer's gate for the current key, and ends at -28.5 ps on six
endpoints (top-grt-11: -101.9 ps on 21). The owed-word registers are no
longer among them. The worst is the input stage's last-word report, whose
32:1 multiplexer over the parse stage's beat also led the placement of
top-grt-11::

    0*    |  0 |   0 |   0 | 0 |  0 | +0.0% | -265.427 | -121073.7 | -113246.3 | 2158 | u_sequencer.u_current_gate.u_icg/ENA
    final | 10 | 975 | 254 | 6 | 64 | +0.0% |  -28.453 | -103853.8 |    -114.5 |    6 | u_input_stage.top_word\[14\]$_DFFE_PP_/D

The route stage's report right after the port repairs then reads -352.6 ps
of setup and -200.1 ps of hold, with 218 ports among the hold misses
(top-grt-11: -106.1 ps, one port). The jump from the repair's -28.5 ps was
not traced. After 10,377 delay cells and a second whole global route the
stage reads setup -123.5 ps and hold -81.8 ps. Its slew repair around the
delay cells then stopped with RSZ-3006 where a net that it buffers had a
held delay cell as a load, and the stage now runs that repair with the
delay cells free (commit ``b215207``: none was taken to another master on
the rerun). After the setup repair and the give-back the stage ends at
setup -97.4 ps (TNS -1.42 ns) and hold -81.8 ps, estimates (top-grt-10:
-70.8 and -64.0 ps)::

    [INFO FLW-1001] global route, after hold at the loads: setup WNS -123.5 ps, hold WNS -81.8 ps
    [INFO FLW-1087] slew repair around the delay cells: 0 of 10377 taken to another master
    [INFO FLW-1001] global route, after setup repaired: setup WNS -196.2 ps, hold WNS -81.8 ps
    [INFO FLW-1001] global route, after setup given back: setup WNS -97.4 ps, hold WNS -81.8 ps

The worst setup path at the end runs from the input stage's base register
``work_base[8]`` into the registered bound ``current_reported[2]``: its
launch clock arrives at 1,308.6 ps on the port branch and its capture clock
at 1,052.3 ps in the core, so 256 ps of the cycle go to the branches' skew.
The bound subtracts ``W`` from the registered limit. Keeping a registered
copy of the progress itself, without ``W``, takes ``work_base`` out of the
path; that change was not made. The worst hold path runs from the merge's
input registers into ``current_source`` (-63.3 ps at FF).

The top of rtl-freeze-6 (top-grt-13)
------------------------------------

The top of rtl-freeze-6 (RTL of commit ``b565419``, the top's own RTL as in
rtl-freeze-5 but for its 41 scan ports) was started on the new die of
580.608 x 338.31 um with the lane's views of lane-rf6-1's final stage
(``make ism_lane-route-abstract``, then ``make roatan_ism-grt
ROATAN_ISM_LANE_VIEWS=build/ism_lane/views_route NUM_CORES=6``). The
floorplan places the lanes of 125.82 x 262.17 um along the north edge with
6.69 um channels above the 76.14 um strip, the output SRAMs at the west end
of the lane row, 1,158 pins on the south edge and 163 on the west edge
(0.446 um apart). Placement reads 75% of the core as design area (147,338
um2, lanes and SRAMs included) and 69,478 cells, and its repair goes from
-124.0 ps on 169 endpoints (the sequencer's reported-progress registers) to
+0.61 ps (estimate). The tree stage was still in its clock nets' global
route when the session's figures were taken, so the run has no tree,
global route or hold figures. An earlier try on the lane's stand-in views
stopped in the tree stage (FLW-0959, a view not in ps), as those views
carry no timing.

What was not run
----------------

- A detailed route of the top with the delay cells in it; the top's fix
  stage to its end on any routed top of the new outline (top-fix-3 was
  stopped in its detailed route).
- The tree stage of top-clock-15 was run with the synthesis stamp held
  (``make -o build/roatan_ism/base/stamps/synth.sha``): the resets' input
  delays changed in the constraints after synthesis and placement, which
  only the tree stage and later stages read.
