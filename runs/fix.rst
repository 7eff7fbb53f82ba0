Fix stages on the routed databases
==================================

Both levels were fixed on their routed databases, as scripted stages of the
flow (``make ism_lane-fix ism_lane-fixed``, ``make roatan_ism-fix``), each an
incremental global and detailed route of what it touched, followed by the
flow's final stage in a variant of its own. Timing inside a stage is read
with the final stage's extracted parasitics (one SPEF for both corners) and
the flow's own Liberty; the figures below marked "estimated" rest on that and
on estimates for the nets the stage changed.

Lane, clock round (lane-fix-1, ``flow/ism_lane/fix.tcl``)
-----------------------------------------------------------

On lane-route-2, the slow corner gave the leaf buffers of the register tree
a median input arrival of 275.7 ps; eleven arrived 441 to 509 ps, all on the
fifth-level nets ``clknet_5_24`` and ``clknet_5_25``, whose drivers stand
east of the middle SRAM columns. Each of the eleven was moved onto the
nearest fifth-level net that arrives on time (8 to 19 um away, on
``clknet_5_16``, ``_17``, ``_22`` and ``_7``), and ``clkbuf_5_25``, left
without loads, was removed. Each ``scan_out`` port got a BUFx2 of its own.
Sixteen nets were rerouted; detailed routing ended without violations after
four passes (21 minutes, 27 GB at eight threads, most of it the router's
first pass over the whole lane).

Sign-off's parasitics, slack and electrical checks on that database
(``--only``, not a sign-off): hold went from -229.9 ps (180 endpoints) to
-33.1 ps at FF (3 endpoints), and the clock branch no longer appears among
the slew misses (119 pins at SS, worst 0.45 ns, against 131 and 0.76 ns).
Setup went from -84.5 to -218.1 ps at SS (422 endpoints): the route stage's
repair had leant on the late capture clock of the detoured branch, which the
fix took away. The port buffer row was met and removed from the open items.

Lane, timing round (lane-fix-2, ``flow/ism_lane/fix_timing.tcl``)
-----------------------------------------------------------------

On lane-fix-1 and its parasitics, repair_design buffered 58 nets (76
buffers), setup repair resized 1,006 cells, cloned 11 and swapped 22 pins
(estimated WNS +5.2 ps at SS), and hold repair added 23 buffers (estimated
+10.1 ps). Only new and resized cells moved; 1,641 nets were rerouted.

Sign-off's whole run on that database (``signoff run signoff/ism_lane.toml
--record``, both modes): hold passes at every corner, the port registers
stand within the spread at every corner, and the scan_out ports are
buffered. Setup misses by 123.5 ps at SS (146 endpoints), led by the
loader's word gather: the round's own estimate (+5.2 ps) did not hold on the
extracted parasitics. Clock slew misses at two register clock pins at TT
(337.5 ps), and 62 pins miss the slew limit at SS. The verdicts are in
``runs/signoff_lane.rst``.

Top (top-fix-1, ``flow/roatan_ism/fix.tcl``)
--------------------------------------------

On top-route-1 with the views of lane-fix-1, in one session:

- Output buffer clocks: 305 leaf buffers stand on the tree of ``clk``; both
  SRAM clock buffers were moved onto the nearest of them
  (``delaynet_61_clk``), ``u_outbuf0``'s from the input stage's gated entry
  tree and ``u_outbuf1``'s from the ``reg_clk`` tree, 29.6 and 11.8 um away.
- ``u_lane3`` moved west by one M5 track (0.048 um), so that it ends inside
  the die; every net on its pins was rerouted.
- Supply vias at the edge pins: 256 vias within 2 um of the die edge whose
  extent meets a signal pin, plus 49 vias and metal patches left of those
  stacks, were removed. The first version of this step also removed 40 of
  the rails' own M1 to M2 vias, which run from edge to edge and meet the
  pins' outline; the final stage's grid check then found taps without
  supply. Those 40 vias were put back, and the leftovers of the cut stacks
  removed, on the routed database before the final stage, by one-off
  commands (not part of the flow); the stage's script was then corrected to
  leave vias that reach beyond the edge band and to remove whole stacks,
  which gives the same result.
- repair_design: 865 slew misses, 300 cells resized and 388 buffers in 770
  nets. Hold repair: 614 endpoints, 603 buffers, some left within margin
  (RSZ-0064).

3,486 nets were rerouted. Detailed routing took 2 h 05 min at six threads
(peak 26.5 GB): 28,293 violations after the first pass, then 1,851, 1,441,
42 and none.

Flat timing over both levels
----------------------------

``make flat-timing`` on the final netlists and sign-off's extracted parasitics
of top-fix-1 and lane-fix-2 (one STA session a mode and corner, four lane
copies each with its own parasitics; 21.5 minutes at three threads)::

    FAIL flat_setup -947.2 ps in func at SS (u_reg_bridge.held_addr[5]$_DFFE_PP_/QN to u_reg_file.read_data[4]$_SDFFCE_PN0P_/D) 2714 endpoints at or below zero
    PASS flat_hold 7.8 ps in func at SS (u_lane0/in_data_q[27]$_DFF_P_/QN to u_lane0/u_buffer.beat[0][24]$_DFF_P_/SI)
    FAIL flat_setup -157.7 ps in func at FF (rst_n to u_reset_sync.stage1$_DFF_P_/D) 32 endpoints at or below zero
    FAIL flat_hold -12.0 ps in func at FF (s_axis_tdata[235] to u_input_stage.entry0_data[235]$_DFF_P_/D) 78 endpoints at or below zero
    PASS flat_setup 3860.8 ps in shift at SS (u_reg_bridge.held_addr[5]$_DFFE_PP_/QN to u_reg_file.read_data[4]$_SDFFCE_PN0P_/D)
    PASS flat_hold 28.9 ps in shift at SS (u_lane0/u_loader.u_gather.op_bits[80]$_DFF_P_/QN to u_lane0/u_loader.u_merge.open_bits[0]$_DFFE_PP_/SI)
    PASS flat_setup 4365.0 ps in shift at FF (rst_n to u_reset_sync.stage1$_DFF_P_/D)
    FAIL flat_hold -0.0 ps in shift at FF (u_merge.track_word[63]$_DFF_P_/QN to u_outbuf1.u_mem/addr_in[7]) 1 endpoints at or below zero

The setup lines name the path that the script reports first for the mode,
which is not always the worst one (the SS line names a path of the register
port's 1.0 ns maximum delay); that is a weakness of the script, listed here.
``rst_n`` into its synchroniser is timed here against ``clk`` at FF, where
sign-off takes it as an asynchronous input under its ``[[crossing]]`` entry.
Hold inside the lanes passes; the top's input ports into the entry registers
miss by 12.0 ps at FF, as in sign-off's top run.

The top's sign-off run on top-fix-1 still finds 28 shorts between the
supply and the west-edge pins on M4 at x = 0.224 um (32 before), and lvs two
merged supply-signal nets at ``reg_rdata`` pins. After the stage, no supply
shape but the M5 edge straps (x = 0.24 and 0.432 um) stands within 0.6 um of
the pin ``scan_out[28]``, one of the shorted ones, so the shorts do not come
from the removed stacks, and their cause was not found in this pass.

Top, second fix (top-fix-2, ``flow/roatan_ism/fix.tcl``)
--------------------------------------------------------

The cause of the west edge shorts: the west output buffer ``u_outbuf0.u_mem``
stands flush with the die's west edge (mirrored, y 0.288 to 84.288 um), and
its M4 supply pins run from x = 0.048 um across the SRAM. 94 of the 139 west
edge pins (M4, x 0 to 0.4 um) stood in front of it, from y = 38 um up, and
each that met a supply pin shorted to it; the short's point, x = 0.224 um, is
the middle of the overlap. The floorplan's pin script assumed that an output
buffer at the west end would leave the edge free above 38 um. The pins now go
in the longest stretch of the west edge that no macro covers
(``flow/roatan_ism/west_pins.tcl``, used by the floorplan's pin script and by
the fix stage): 86.288 to 108.160 um, between that SRAM and lane 0, 0.158 um
apart.

Run on top-route-1 with the views of lane-fix-2 (12 threads), in one session:

- The three edits of top-fix-1 (SRAM clock buffers, lane 3, supply vias at
  the edge pins), with the 139 west edge pins moved first, so that the via
  step reads them where they end up: 790 supply vias removed (see below for
  344 of them).
- repair_design with the HB delay cells held back: 865 slew misses, 300
  cells resized, 388 buffers in 770 nets, no HB cell among them. Estimated
  setup -428.2 ps, as before it.
- Setup repair of the worst 20% of 1,889 endpoints: 1,223 cells resized (277
  up, 946 to another threshold voltage), 19 cloned, 83 pin swaps; estimated
  -336.4 ps, still led by ``s_axis_tvalid`` into the entry clock gates'
  enables.
- Hold repair with the HB cells freed: 535 endpoints, 522 buffers, some left
  within margin (RSZ-0064); estimated +9.5 ps.
- 929 cells added, 1,442 new or resized; 684 cells swapped in place to
  another threshold voltage kept their place and their wires. 3,887 nets
  rerouted.

Detailed routing took about 1 h 40 min at 12 threads (peak 30.1 GB):
48,182 violations after the first pass, then 2,983, 2,165, 341, 82, 32, 21,
16, 16 and none.

Three attempts: the first, which rerouted the nets of the cells swapped to
another threshold voltage too, stopped in the router's third pass with
DRT-1231 (no access point on ``u_encoder.next_rest[149]``'s SI pin, a net
the stage had not touched); the stage now reroutes that cell's nets and, on
DRT-1231, reads the pin from its log, removes the wires of the cell's nets and
routes again. The second stopped before routing on a lookup of that cell's
name in the script. The third is the run above.

The flow's final stage then stopped on its supply check: the 744 cells of
the lowest row had no VSS. The lowest rail lies wholly inside the 2 um band
along the south edge, so the via step took its M1 to M2 vias for edge vias
beside a south pin and, as their stack, removed all 342 vias from that rail
up to its straps. The 344 vias were put back on the routed database from
top-route-1's by a one-off command (not part of the flow), after which both
supplies were connected; the stage's script was then corrected to leave vias
longer than the band is wide. The final stage and GDS ran on that database.

Sign-off's checks on top-fix-2 (``signoff run signoff/roatan_ism.toml -j 11
--only placement,routing,lvs,grid,parasitics,corners,slack,electrical,clocks,equiv,crossings,macros,ir``,
not a sign-off; drc and the simulation checks were not run on this
database)::

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  macros       11 of 11 items passed
    OPEN  electrical   1 of 13 items passed
    OPEN  slack        26 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    OPEN  clocks       11 of 16 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PARTIAL roatan_ism (not signed off): 10 passed; open: slack, clocks, electrical

The routing check passes with no shorts, on the final database and, run
alone, on the one before the supply vias were put back; lvs passes with no
shorts. The clocks check still finds the entry registers up to 106.6 ps off
the port registers' mean at SS and 225.9 ps of clock slew at 36 of the
sequencer's register clock pins at TT, as on top-fix-1. Setup misses by 631.2 ps at SS (1,007 endpoints), led by
``u_sequencer.lane_ready[3]`` into the current clock gate's enable through
``wire35420``, an HB1xp67 with 0.63 ns of slew; hold misses by 51.6 ps at FF
(228 endpoints). The netlist holds 320 HB cells under repair_design's names
(``wire*``, ``load_slew*``), as top-fix-1 did: the cause is not the order of
the repair steps, which this run changed, but that the flow sets its cells
not to use in each of its own stage scripts and the fix stage loads the
database itself, so no cell was held back. The fix stage and the lane's
round script now set the flow's list after loading; that is not yet run.
