Lane closure on the new outline
===============================

The lane of 125.82 x 214.11 um with its clock trunk (``runs/clock_structure.rst``)
and the RTL at ``rtl-freeze-2`` was taken through every stage to GDS and judged
by sign-off. Each run is ``make ism_lane-final`` from an empty build folder,
then ``signoff run signoff/ism_lane.toml -D round=final`` on its final
database, before any fix round.

lane-close-1
------------

Run at ``NUM_CORES=8`` on commit ``9321014``, 76 minutes in all. Global
route ended with no overflow (772 mm of wire) and setup +0.04 ps after its
repair; detailed route ended with no violation after 21 passes in 59 minutes
(peak 21.0 GB).

Sign-off's layout and deck checks passed (placement, grid, macros, routing,
LVS, DRC in 13 minutes). Timing and the electrical checks did not::

    fail SS: 138 of 49531 loaded nets have no or partial parasitics (unrouted or open?): clk_half_1, clk_half_0_hop1, ...
    fail setup/func/SS: -0.13294 ns, u_loader.u_gather.op_rows[63]$_DFF_P_/QN to u_loader.u_merge.open_bits[92]$_DFFE_PP_/D; 437 of 15662 endpoints miss
    fail hold/func/FF: -0.018819 ns, u_loader.u_queue.slot[3][211]$_DFFE_PP_/QN to u_pair1_work_hi.u_mem/wd_in[83]; 32 of 15662 endpoints miss
    fail output_setup/func/SS: -0.012883 ns, u_pair1_state.valid$_SDFFE_PP0P_/QN to stat_pair_valid[1]
    fail slew/func/SS: 257 pins over; worst place9684/A 0.4839 ns (at most 0.32)
    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], ...
    error run: yosys exited with 1: ... ERROR: Cannot add cell `\clk_channel_1' because a signal with the same name was already created

The trunk script named each buffer after the net it drives. In the SPEF a
node of such a net (``clk_half_1:19``) reads as pin ``19`` of the instance
``clk_half_1``, and the reader dropped it (STA-1652), so 138 trunk nets were
timed with part of their wire. The worst setup path shows the result: the
launching strip tap arrives at 515 ps and the capturing channel tap at
408 ps, 107 ps apart, where the global route had the taps within 45 ps. The
power and drop checks stopped on the same name clash in the netlist. The
trunk buffers now take the suffix ``_buf``.

The scan outputs were tied low when the flow buffered its ports, so they
were left without a port buffer; the stitching now adds one beside each
pin. Repair kept no margin below the slew limit of 0.32 ns, and the
extracted route had 257 pins above it at SS where the global route's
estimate had left 23: the flow now keeps 20% of slew and load margin.

lane-close-2 was stopped twice in detailed routing: once because the
functional SDC gained the period variable of the ECO revision, which reruns
every stage, and once because the shared clock tree script gained the top's
padding on a global route, which reruns the tree stage. Neither change
alters what the lane's stages do, but the stamps follow content.

lane-close-3
------------

Run at ``NUM_CORES=10`` on commit ``b9660d8``, 84 minutes from the tree
stage on, with the stages before it from the same inputs. The tree stage
padded 14 branches with 94 delay buffers and left the input port registers
within -14.5 to +12.0 ps of their mean at SS on the placement estimate.
Global route ended with no overflow (779 mm) and -6.5 ps of setup after its
repair; detailed route ended with no violation after 23 passes in 66
minutes (peak 31.9 GB, with sign-off and another flow on the machine).

Sign-off, timing and electrical groups, on the final database::

    PASS  parasitics   3 of 3 items passed
    fail setup/func/SS: -0.08006 ns, u_loader.u_gather.op_rows[44]$_DFF_P_/QN to u_loader.u_merge.open_bits[220]$_DFFE_PP_/D; 313 of 15662 endpoints miss, by 6.658 ns in all
    fail hold/func/FF: -0.00131 ns, u_loader.u_gather.item_entries[98]$_DFFE_PP_/QN to u_loader.u_gather.op_columns[96]$_DFF_P_/D; 1 of 15662 endpoints miss
    fail slew/func/SS: 50 pins over; worst _70471_/A 0.3454 ns (at most 0.32)

Every net now carries its parasitics. The worst setup path is the loader's
word gather into its merge, 968 ps of data from the strip's tap 2 to tap 3,
which the tree clocks 80 ps apart at SS (559 and 479 ps); the taps were
padded on the placement estimate. The slew misses fell from 257 to 50 pins,
none above 0.35 ns. The output budget and the scan port buffers now pass.

.. list-table::
   :header-rows: 1

   * - Item at sign-off
     - lane-close-1
     - lane-close-3
   * - nets without full parasitics
     - 138
     - 0
   * - setup WNS at SS / failing endpoints / TNS
     - -132.9 ps / 437 / -14.47 ns
     - -80.1 ps / 313 / -6.66 ns
   * - hold WNS at FF / failing endpoints
     - -18.8 ps / 32
     - -1.3 ps / 1
   * - output budget at SS
     - -12.9 ps
     - met
   * - pins over the slew limit at SS / TT / FF
     - 257 / 119 / 143
     - 50 / 33 / 64
   * - scan outputs without a port buffer
     - 5
     - 0

Sign-off of the whole lane-close-3 final database (``-j 4``, 25 minutes)
passed every other check: lock, design, size, structure, equivalence and the
RTL check, crossings, the bench and its gate-level runs, coverage, mutants,
placement, macros, grid, routing, power, IR drop, DRC, LVS, parasitics,
corners, clocks (port skew and clock slew) and the constraint checks. The
clocks and gate-level checks failed only on pending rows with nothing left
under them, which are now removed, and the record check on the previous
outline's figures in ``runs/signoff.csv``.

At the ECO revision's period (``-D period=952``, slack alone), the same
database misses setup by 128.1 ps at SS on 992 endpoints (TNS -35.62 ns),
the output budget by 16.5 ps at ``word_data[247]``, and hold as at 1.0 GHz.
That is the job the ECO would start from, before the 1.0 GHz closure.

The fix stage's timing round
----------------------------

``make ism_lane-fix`` ran the timing round (``flow/ism_lane/fix_timing.tcl``)
on the lane-close-3 final database and its extracted parasitics: repair
found 173 slew misses and inserted 177 buffers, resized 123 cells (101 of
them to another threshold voltage), swapped pins on 7 and added 5 hold
buffers, and estimated the result at +2.9 ps of setup and -0.6 ps of hold.
Its detailed route started from 15,821 violations, ended with none after
43 minutes, and the final stage extracted it again. Sign-off read::

    fail setup/func/SS: -0.2812 ns, u_loader.u_gather.op_close$_DFF_P_/QN to u_loader.u_queue.slot[0][165]$_DFFE_PP_/D; 1002 of 15662 endpoints miss, by 64.32 ns in all
    fail setup/func/TT: -0.014066 ns, base_offset[1] to base_q[1]$_DFF_P_/D
    fail hold/func/FF: -0.017067 ns, u_buffer.head_data[67]$_DFF_P_/QN to u_buffer.beat[2][23]$_DFF_P_/SI
    fail slew/func/SS: 180 pins over; worst place13714/A 0.835 ns (at most 0.32)

The round made every class worse, and its estimate of the nets that it
changed was 284 ps off. The cause is the session's timing of the nets that
repair creates. Once the extracted parasitics are read, the resizer has no
estimate for a new net (``EST-0027 no estimated parasitics. Using wire load
models``, and the platform has no wire load), so each buffer it inserts
drives a net timed without wire. The worst path at sign-off runs through
one of them, a wire repeater that repair_design sized BUFx2 for a net of
58.6 fF::

     1   58.6408    0.3856    0.0801    1.1927 ^ wire17118/Y (BUFx2_ASAP7_75t_L)
     1    0.6135    0.1233    0.3432    1.5359 v _55205_/Y (AOI21x1_ASAP7_75t_R)

The timing round now repairs slew and setup by sizing and threshold swaps
only (``eco_fix_timing`` in ``flow/lib/eco.tcl``, shared with the top's fix
stage), which keep every net and its extracted parasitics. Slew is mended by
sizing up the driver of each net over 90% of the limit; a net behind the
largest buffer is split, a second buffer of that size on the same input
taking the far half of the loads. Hold repair adds delay cells beside their
loads, off the port nets. On the lane-close-3 final database, sizing alone
took setup from -80.1 to +0.3 ps by the session's estimate (153 cells).

The routed lane is in ``images/lane_close_3_routed.png`` and its clock
nets in ``images/lane_close_3_clocks.png`` (the flow's final pictures,
reduced to 32 colours).

lane-close-4
------------

Run at ``NUM_CORES=8`` on commit ``1bd6eb1`` and its successor, from the tree
stage on. The tree stage now pads the taps on a global route of the whole
lane with the route stage's layer settings (``flow/ism_lane/clock_tap.tcl``),
as the top pads its port branch::

    [INFO FLW-0970] branches from 272.7 to 552.9 ps, 30.0 ps a stage
    [INFO FLW-0970] branches from 536.6 to 552.8 ps, 18.5 ps a stage
    [INFO FLW-0973] 14 clock branches, 84 delay buffers

The route stage stopped twice in detailed routing on output pins of wire
repeaters that drove nothing (DRT-0222, "Pin wire14596/Y is not visited by
any guide"). Ten such repeaters, in chains, were already in the tree stage's
database; they are now removed after the global route
(``scripts/remove_dangling.tcl``, which keeps the tree builder's dummy
loads). Global route then ended with no overflow (781 mm) and +0.5 ps of
setup after its repair, and detailed route with no violation after 18
passes in 71 minutes (peak 24.2 GB).

Sign-off (``--only slack,electrical``) on the final database::

    fail setup/func/SS: -0.075463 ns, u_loader.u_gather.op_run_high[0]$_SDFF_PN1_/QN to u_loader.u_queue.slot[0][203]$_DFFE_PP_/D; 380 of 15662 endpoints miss, by 9.172 ns in all
    fail output_setup/func/SS: -0.007702 ns, u_aligner.word_data[132]$_SDFF_PN0_/QN to word_data[132]
    fail slew/func/SS: 59 pins over; worst _72762_/B 0.3695 ns (at most 0.32)

Hold now passes at every corner (+4.2 ps). The worst path again runs from
strip tap 2 to strip tap 3, which are clocked 79 ps apart at SS although
the global route put the two taps' means within 16 ps. Each strip tap hangs
on the half buffer through its own chain of 15 padding buffers (about
300 ps), and the two chains share nothing below the half buffer, so the
derates of the functional constraints (5% early and late) alone put about
30 ps between them; the rest is the chains' own difference once routed
(300 against 261 ps). Padding shared by both strip taps of a half, ahead of
the split, would leave only the taps' residue unshared; that was not tried.

At 952 ps the same database misses setup by 123.5 ps at SS on 1,104
endpoints (TNS -40.23 ns) and the output budget by 26.9 ps at
``word_data[132]``.

Fix rounds on lane-close-4
--------------------------

``make ism_lane-fix NUM_CORES=8`` on the lane-close-4 final database.

The first round (commit ``30f0d38``, 5 ps of setup margin, no split) sized
up 53 drivers for slew, resized 197 cells for setup (168 of them to another
threshold voltage) and added 14 hold cells. Its estimate was +5.0 ps of
setup and +10.0 ps of hold; its detailed route stopped once on DRT-1231 and
ended clean after the retry. Sign-off of the whole database (``-D
round=fix``) passed every check but these::

    fail setup/func/SS: -0.005747 ns, cmd_word_q[1]$_SDFFE_PP0P_/QN to u_pair0_del_hi.u_mem/ce_in; 7 of 15662 endpoints miss, by 0.01486 ns in all
    fail slew/func/SS: 16 pins over; worst _54424_/B2 0.3318 ns (at most 0.32)
    fail slew/func/FF: 31 pins over; worst _56576_/A1 0.3379 ns (at most 0.32)

The estimate came out 10.7 ps above sign-off, against 284 ps for the
buffering round. The remaining slew misses lie on six nets behind BUFx24
buffers with 9 to 69 loads, which sizing cannot mend, and the resizer's own
repair of those nets chose BUFx2 repeaters (tried in a session, not routed).
The round now keeps 15 ps of setup margin and splits such nets.

The second attempt, with these changes, put a delay cell on the port net
``in_data[356]`` beside its pin, which the router could not connect in
three attempts (DRT-0206, checkConnectivity), while the retry read the
first attempt's DRT-1231 pin from the whole log each time. Hold repair now
leaves the port nets alone and the retry reads its own attempt's part of the
log.

The third attempt (commit ``0b737ea``) estimated +15.0 ps of setup and
+8.6 ps of hold after sizing 53 drivers for slew, splitting one net
(``place9890``, 35 of its 69 loads), resizing 328 cells and adding 22 hold
cells. Its detailed route stopped on DRT-1231 at the same scan pin as the
first round, then twice on ``in_data[356]``, whose guides did not reach the
input of a delay cell beside the port pin, and ended after the retries with
20 violations in the router's own count. Why the guides of that port net
miss a pin after an incremental route was not traced. Sign-off of the whole
database (``-j 8``, 11 minutes) gives SIGNOFF OPEN::

    fail setup/func/SS: -0.008951 ns, cmd_word[7] to cmd_word_q[7]$_SDFFE_PP0P_/D; 2 of 15662 endpoints miss, by 0.01277 ns in all
    fail slew/func/SS: 14 pins over; worst _54424_/B2 0.3306 ns (at most 0.32)
    fail slew/func/FF: 16 pins over; worst _54424_/B2 0.3366 ns (at most 0.32)
    SIGNOFF OPEN ism_lane (not signed off): 25 passed; open: slack, electrical, record

DRC, LVS and the routing check pass. The estimate came out 24 ps above
sign-off on an input port path, which the round's margin does not cover
because the port's budget sets it. The slew misses now sit on the nets of
``place12778`` and others, which were below the largest size when the round
looked for nets to split.

.. list-table::
   :header-rows: 1

   * - Item at sign-off (SS unless named)
     - lane-close-4 final
     - fix round 1 (``30f0d38``)
     - fix stage (``0b737ea``)
   * - setup WNS / failing endpoints
     - -75.5 ps / 380
     - -5.7 ps / 7
     - -9.0 ps / 2
   * - hold WNS at FF
     - +4.2 ps
     - +4.4 ps
     - +10.1 ps
   * - output budget
     - -7.7 ps
     - met
     - met
   * - pins over the slew limit at SS / TT / FF
     - 59 / 37 / 51
     - 16 / 9 / 31
     - 14 / 9 / 16
   * - other checks
     - not run
     - pass
     - pass

Hold cells in front of the SRAM inputs (review row R9, ``make sram-hold``
or ``scripts/sram_input_hold.tcl`` on the database): 103 on the 1,104 SRAM
inputs of the fix stage's database, at most one on any input, against about
five an input that the review feared; lane-close-3's final database had 92.
The top's figure waits for its routed database.

The routed lane before the rounds is in ``images/lane_close_4_routed.png``
and its global route congestion in ``images/lane_close_4_congestion.png``
(the flow's final pictures, reduced to 32 colours).

Rebuild at the top's clock commit and further rounds
----------------------------------------------------

The top's clock structure changed ``scripts/clock_trunk.tcl`` and
``scripts/sram_clock.tcl``, which the lane's tree stage reads, so ``make``
runs the lane again from its tree stage. At ``NUM_CORES=8`` the tree stage
and the global route gave databases identical to lane-close-4's (first 20
digits of the SHA-1 of ``4_1_cts.odb``, ``ac5f70c82ca43fc24b48``, and of
``5_1_grt.odb``, ``077795aad9a568718357``, in both logs), so the detailed
route was stopped and lane-close-4's routed and final databases, kept from
that run, were put back in its place. Every round below starts from them.

lane-fix-6 held the hold cells in both setup passes, sized slew drivers in up
to ten steps, put a repeater halfway along long nets that the largest buffer
could not mend, and split nets with the copy on the first buffer's input.
Its estimate was +1.5 ps of setup. Sign-off gave::

    fail setup/func/SS: -0.03039 ns, u_loader.u_gather.item_entries[31]$_DFFE_PP_/QN to u_loader.u_gather.item_entries[98]$_DFFE_PP_/D; 9 of 15662 endpoints miss, by 0.1077 ns in all
    fail slew/func/SS: 8 pins over; worst place12621_split/A 0.5198 ns (at most 0.32), place12621/A 0.4602 ns (at most 0.32)

Two causes are in these lines. A split copy on the first buffer's input put
a second BUFx24 and a long wire on that net, so the copy's own input became
the worst slew. A repeater on the net of ``place9429`` (146 um to one load)
sat on a path with no slack to spare and cost 84 ps there, while the
repeater's new net was timed without wire. The copy now hangs on the first
buffer's output, among the far loads. The second round on lane-fix-6,
with the hold cells held again, stopped at -17.7 ps by its estimate on the
stream input ``in_data[129]``, behind two HB4 cells that the first pass
could no longer size, and was stopped before its route. The first setup
pass now sizes freely, and only the pass after hold repair holds the hold
cells.

lane-fix-7 is the fix stage as committed: slew sizing in up to ten steps,
splits that hang on the first buffer's output, repeaters, a first setup pass
that may size hold cells, hold repair off the port nets and a second setup
pass that holds the hold cells. Its estimate was +15.0 ps of setup and
+8.6 ps of hold after 233 resized or new cells, 133 threshold swaps and 29
added cells. Sign-off (``--only slack,electrical``)::

    fail setup/func/SS: -0.019304 ns, u_loader.u_gather.item_entries[31]$_DFFE_PP_/QN to u_loader.u_gather.item_entries[35]$_DFFE_PP_/D; 9 of 15662 endpoints miss, by 0.07476 ns in all
    fail slew/func/SS: 4 pins over; worst place13202/A 0.33 ns (at most 0.32), place13200/A 0.3295 ns (at most 0.32)

Hold is +10.1 ps and slew passes at TT and FF. The whole sign-off run
(``-j 6``, 12 minutes) gives SIGNOFF OPEN with 25 checks passing, DRC and
LVS among them, and slack, electrical and the record open. The estimate
came out 34 ps above sign-off on the gather's ``item_entries`` paths, which
cross the 40-load net of ``place9522``. At sign-off the stage from that
buffer through an OA211 at the net's far end takes 180.8 ps for 5.0 fF of
load, most of it the net's wire. The round's own figure for that stage was
not read.

The second round (``make ism_lane-fixed``, 10 ps of margin) reads
lane-fix-7's own extracted parasitics. Its first attempt stopped at the start of its repair, because a
split and a repeater took the names that lane-fix-7 had given, and new cells
now take a free name. The second attempt estimated +10.6 ps after 28
resized or new cells, 21 threshold swaps, six splits and two repeaters, and
sign-off (whole run, ``-D round=fixed``) came out far worse::

    fail setup/func/SS: -0.10582 ns, u_loader.u_gather.op_rows[28]$_DFF_P_/QN to u_loader.u_merge.open_bits[96]$_DFFE_PP_/D; 53 of 15662 endpoints miss, by 2.453 ns in all
    fail slew/func/SS: 7 pins over; worst place13152_split/A 0.5813 ns (at most 0.32), _56741_/A2 0.5808 ns (at most 0.32)

The worst path shows the cause. The slew steps had sized the buffers of
long nets up to BUFx16f and BUFx24, whose inputs load the nets ahead of
them: ``op_rows[28]`` drives 18.3 fF at 0.234 ns, and an OR5 at the far end
of the 51.6 fF net of ``place12099`` takes 286 ps. A second split of
``place13152`` left its near loads at 0.58 ns. Why the round's estimate
(+10.6 ps) missed this was not traced; the nets of new splits and
repeaters are timed without wire until they are routed. The lane is handed on from lane-fix-7, and ``make
ism_lane-fixed`` stays out of the chain. Sizing for slew needs a bound
from the setup slack of the net ahead, or repeaters in its place, which
was not tried.

Far loads on buffers of their own (lane-fixed-1 and -2)
-------------------------------------------------------

Read at lane-fix-7's sign-off parasitics, the misses lie in wires rather than
cells. The nine setup endpoints cross the 40-load net of ``place9522``
(BUFx12), whose loads sit in two groups, 5 to 25 um and 40 to 81 um from it:
the far group's pins switch 70 to 78 ps after the buffer's output. The four
slew pins are on two nets whose driver stands beside most of its loads while
a few lie 80 to 104 um away (``place13203`` to two buffers 104 um off, 0.330
ns). Sizing mends neither, since the wire's resistance sets the delay and
the slew at the far end.

``flow/lib/eco_split.tcl`` cuts a net's loads, ordered by distance from the
driver, at the widest step between neighbours (at least 10 um, the far group
at least 30 um away) and moves the far group to a new buffer, halfway to the
group's centre when it is 80 um or more away and four fifths of the way
otherwise. The second round (``make ism_lane-fixed``,
``flow/ism_lane/fix_again.tcl``) does this for slew misses and for the setup
paths whose longest wire takes 30 ps or more, then runs the first round's
setup, hold and setup passes, and legalizes new cells without a move limit.

lane-fixed-1 split ten nets for slew at the round's 10% margin and seven for
setup. It estimated +15.0 ps and came out at sign-off (``--only
slack,electrical``) with every slew pin within the limit and setup worse::

    fail setup/func/SS: -0.047348 ns, u_loader.u_gather.op_mask_y[2]$_DFF_P_/QN to u_loader.u_merge.open_bits[94]$_DFFE_PP_/D; 30 of 15662 endpoints miss, by 0.7291 ns in all

All 30 endpoints run through one of two new buffers: a setup split of two
loads 102 um away (``place10835_far``, 84 ps into 23.7 fF, and 81 ps in the
OR3 at the wire's end) and a slew split of one load 154 um away whose slew
was under the limit but over the round's margin (``place12099_far``). A
buffer before one or two far loads adds its own delay and leaves most of the
wire, and the round timed its new nets without wire. The first round's slew
steps also sized seven drivers up, to BUFx24 where they could. lane-fixed-2
splits for slew only at the limit itself, for setup only far groups of eight
loads or more, and gives the first round's slew steps a limit that nothing
reaches.

lane-fixed-2 split two nets for slew (``place13203``, two loads 104 um
away, and ``place13152``, nine loads 80 um away) and two for setup
(``place9522``'s 23 far loads, and nine loads of a BUFx2 34 um away). Its
estimate read -9.4 ps after the splits and +15.0 ps after the setup, hold
and setup passes, with five cells added, 14 new or resized and 26
threshold swaps; 14 cells were legalized and 27 nets rerouted, and the
detailed route ended with no violation. The whole sign-off run
(``signoff run signoff/ism_lane.toml -j 6 --record``, 17 minutes) gives
SIGNOFF PASS with 27 checks passing::

    figures: setup_slack_ns=0.010227 hold_slack_ns=0.010127 die_area_um2=26939.3 cell_area_um2=6995.59 power_mw=86.342 wire_length_um=679106
    SIGNOFF PASS ism_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +10.2 ps at SS and hold +10.1 ps at FF, no pin is over the slew
limit at any corner, DRC and LVS pass, and the figures are in
``runs/signoff.csv``. The round ran a second time when procedures it does not
call were added to ``flow/lib/eco_split.tcl``: at ``NUM_CORES=8`` its
database and netlist came out identical (SHA-1 ``c6b4dbb9...`` and
``8848bede...``); the GDS, streamed again from that database, has another SHA-1; a second whole sign-off run on it
(``-j 4``, 20 minutes) again gives SIGNOFF PASS, with 28 checks passing, the
record among them. The lane is handed on from this round
(``ISM_LANE_LAST`` is ``build/ism_lane/ism_lane.fixed``). On its database
and netlist, ``make scan-shift-lane SCAN_LANE_DB=build/ism_lane/ism_lane.fixed.odb``
passes (5 chains of 1,454 to 1,456 flops, 1,556 shift cycles, none
inverting) and ``make four-state-lane
FOUR_STATE_LANE_NETLIST=build/ism_lane/ism_lane.fixed.v`` passes (1,285
cycles, four containers loaded, 1,024 slots read, no unknown control
output).

The lane was built again from the committed files on a new machine
(commit ``9bcaec2``, whose lane inputs are unchanged since, ``make ism_lane-fixed
ism_lane-abstract NUM_CORES=8``
from an empty build folder, 3 h 11 min with another job beside it). The
second round repeated lane-fixed-2's figures line for line (-9.4 ps after
the splits, +15.0 ps after the passes, 5 cells added, 14 legalized, 27 nets
rerouted), and its database and netlist have the same SHA-1 (``c6b4dbb9...``
and ``8848bede...``). ``make signoff-lane NUM_CORES=6`` on the rebuild
(commit ``93de954``, 17 minutes of sign-off) gives SIGNOFF PASS with 28
checks passing, lane-fixed-2's setup and hold, and 86.335 mW of power against 86.342 (the bench's activity comes from the top's RTL, now rtl-freeze-4)::

    figures: ... power_mw=86.335 period_ns=1 setup_slack_ns=0.010227 hold_slack_ns=0.010127 timed_endpoints=31944
    SIGNOFF PASS ism_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The lane at rtl-freeze-5 (lane-rf5-1)
-------------------------------------

The loader's change of rtl-freeze-5 (design review U17) needs the lane's
layout again. ``make ism_lane-fixed ism_lane-abstract NUM_CORES=8`` ran
from synthesis at commit ``6142f7a`` (the flow unchanged since lane-fixed-2,
the previous databases kept outside the build's stage folders). Synthesis
gives 43,157 cells (43,660 on rtl-freeze-4). The tree stage's repair ends at
+0.19 ps (lane-fixed-2's rebuild: +0.98 ps), and after its hold repair the
stage reads -12.7 ps (-5.4 ps before). The global route has no overflow
(840.8 mm of wire) and its setup repair goes from -148.3 ps on 432 endpoints
to -0.49 ps on one, led by the loader's queue, but the stage ends at
-122.3 ps on the global route's estimate (-0.4 ps on rtl-freeze-4)::

    0*    | 0 |   0 |  0 | 0 | 0 | +0.0% | -148.343 | -2750.9 | -25161.3 | 432 | u_loader.u_queue.slot\[2\]\[10\]$_DFFE_PP_/D
    final | 2 | 201 | 32 | 1 | 7 | +0.0% |   -0.492 | -1181.7 |     -0.5 |   1 | u_loader.u_queue.slot\[3\]\[14\]$_DFFE_PP_/D
    [INFO FLW-0009] Clock clk slack -122.343

A session on that stage's database, with the stage's SDC and parasitics
from the global route, reads -115.2 ps at the output ``word_data[44]``,
whose aligner register drives a long wire through two buffers and an
inverter to its pin, and -107.6 ps at the queue's slots of the loader: the
merge stage's ``open`` flag selects which slot takes a pushed word, over a
buffer tree to the 268 bits of each slot, and the slot registers are
clocked 96 ps before ``open``. The change adds one term to the second push
and to the room rule, so the placement and the tree, more than the logic,
set these paths; this was not separated further.

The detailed route took 18 passes to reach 4 violations (lane-fixed-2's
rebuild: none after 16). The run's make processes were terminated in its
14th pass by a process kill that was meant for another run and matched a
sub-make by name; the router's own process ran on, and the rest of the
run was started again from its database by a script that waits for it
(``flow.sh`` stages ``5_3_fillcell`` and ``5_route``, then ``make
ism_lane-fixed ism_lane-abstract`` and ``make signoff-lane``). At the end of
this session the router was still in its passes, so the final stage, the
two timing rounds and sign-off of the lane at rtl-freeze-5 have no figures
here. The lane's SIGNOFF PASS (lane-fixed-2) and its 1.05 GHz revision
(lane-eco-8) stand for the lane RTL of rtl-freeze-4 only.

Lane of rtl-freeze-6 (lane-rf6-1)
---------------------------------

The lane RTL of rtl-freeze-6 (commit ``b565419``: ten beats of input buffer,
bitmap beats through the merge stage, three word groups a gather step, a
seven-word queue, eight scan chains) was laid out on its new outline of
125.82 x 262.17 um with the lane flow of lane-fixed-2 (``make ism_lane-fixed
ism_lane-abstract NUM_CORES=8``). Synthesis gives 62,881 cells (43,157 at
rtl-freeze-5), placement 63.0% of the core and 43.7% of the rows outside the
SRAMs (9,461 um2 of cells), and the scan stitch eight chains of 1,400 to
1,401 flops.

The first try of the tree stage stopped with CTS-0056: the clock trunk
handed the tree builder its tap nets as a Tcl list, which braced the names
of the ring's gated nets (``u_buffer.ring\[8\].entry_clk``), and the builder
looked for the braces. The names now go in as plain words
(``flow/ism_lane/clock.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - lane-rf6-1
     - lane-rf5-1
   * - Setup repair after the tree
     - -99.3 to +0.97 ps (2,750 cells added in the stage)
     - +0.19 ps
   * - Hold after the tree's repair
     - -5.6 ps
     - -12.7 ps
   * - Global route
     - no overflow, 963.5 mm
     - no overflow, 840.8 mm
   * - Setup repair at the global route
     - -57.7 to +1.13 ps
     - -148.3 to -0.49 ps
   * - End of the global route stage (``FLW-0009``)
     - -0.77 ps
     - -122.3 ps

These are the flow's estimates from placement and global route parasitics,
with the SRAMs' typical-only view.

The detailed route ends with no violation after 23 passes (47,610 after
the first, 220 after the ninth), about 90 minutes at ``NUM_CORES=8``. The
final stage, on the extracted route, reads setup -81.6 ps at 362 endpoints
(endpoint TNS -1,670 ps) and hold +8.2 ps, worst at the queue's head into
a pair's write data (``u_pair1_work_hi.u_mem/wd_in[92]``), the seven-slot
read multiplexer of U21 in front of the SRAM pins::

    [INFO FLW-1001] before the round: setup WNS -81.6 ps, hold WNS 8.2 ps
    [INFO FLW-1001] after setup repair: setup WNS 15.0 ps, hold WNS 1.4 ps
    [INFO FLW-1001] after hold repair: setup WNS 0.9 ps, hold WNS 1.4 ps
    [INFO FLW-1002] 37 cells added, 143 new or resized, 95 swapped in place to another threshold voltage

The first timing round (``flow/lib/eco.tcl``) mends setup and hold on its
estimate, but its detailed route stopped twice on a pin without access
point (``FLW-1011`` at ``u_buffer.beat\[2\]\[86\]`` and at a pair's
delete flag), and each restart, with the nets at that pin unrouted,
started again from several thousand violations (9,632, then 10,411). The
third attempt ran 33 minutes and ended with 3,067 violations, which its last
passes no longer reduced::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     56      0     35      0      8      0
    EOL                  0     56      0     68      0     28      0     18      0      0
    Metal Spacing       33    149      0    121      0     19      0     15      0      0
    Short                0    408     28    601      1    187      0    103      0     18
    eolKeepOut           0    420      0    336      0    246      0    105      0      0

The final stage's route had none, so the round's rerouting made them; why
the router found no access at the two pins, and why the third attempt
stalled, was not traced. lane-fixed-2's rounds had met the same stop
(DRT-1231) and recovered. The second round ran on that database when the
session ended, so the views of the lane's last round, sign-off and the
1.05 GHz ECO of rtl-freeze-6 have no figures. The picture ``images/lane_rf6_1_routed.png`` is the final stage's
route.

What was not checked
--------------------

- ``make check-levels`` and ``make check-clocks``
  were run with lane-fixed-2 and pass on the lane (port registers 18.4 ps
  about their mean at FF); ``make flat-timing`` was run only with
  lane-close-4's netlist, which the routed top carries (``top_closure.rst``).
- Padding shared by the two strip taps of each half, which would leave only
  their residue unshared (lane-close-4).
