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
