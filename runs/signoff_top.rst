Top sign-off run, top-route-1
=============================

The routed top of run top-route-1 (``build/roatan_ism/base/roatan_ism.final.odb``
and its GDS, with the lane of run lane-route-2 merged in) went through the
whole ``signoff run signoff/roatan_ism.toml --record`` in both modes, with
eight cores, in 70 minutes, most of them in drc. Its configuration then had
no ``[[crossing]]`` entry and no ``[[allow]]`` for ``s_axis_tkeep``. The
verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    FAIL  size         1 of 2 items passed, 40 s
    PASS  placement    4 of 4 items passed, 65 s
    FAIL  structure    5 of 6 items passed, 77 s
    OPEN  coverage     1 of 2 items passed, 83 s
    PASS  design       14 of 14 items passed, 86 s
    OPEN  bench        15 of 16 items passed, 90 s
    PASS  grid         7 of 7 items passed, 108 s
    FAIL  crossings    1 of 2 items passed, 139 s
    FAIL  macros       10 of 11 items passed, 303 s
    OPEN  mutants      0 of 1 items passed, 306 s
    FAIL  gatesim      11 of 24 items passed, 339 s
    PASS  parasitics   3 of 3 items passed, 672 s
    FAIL  electrical   0 of 13 items passed, 673 s
    OPEN  slack        27 of 36 items passed, 678 s
    PASS  corners      11 of 11 items passed, 678 s
    FAIL  equiv        5 of 6 items passed, 1171 s
    FAIL  lvs          6 of 7 items passed, 1428 s
    FAIL  clocks       11 of 16 items passed, 1516 s
    PASS  constrained  19 of 19 items passed, 1517 s
    PASS  exceptions   3 of 3 items passed, 1517 s
    PASS  sdc          21 of 21 items passed, 1518 s
    FAIL  rtl          4 of 6 items passed, 1923 s
    OPEN  routing      5 of 6 items passed, 2309 s
    PASS  drc          3 of 3 items passed, 4181 s
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared

What the run found, with the cause read from its reports:

- gatesim, equiv, rtl, power and ir: both output buffer SRAMs were clocked
  from the wrong tree. Equivalence names their clock pins as the only
  difference from the synthesized netlist
  (``u_outbuf0.u_mem/clk``, ``u_outbuf1.u_mem/clk``). The tree stage holds
  SRAM clock pins off the tree and then hangs each on the nearest leaf of any
  register tree. For ``u_outbuf0`` that was a leaf behind the input stage's
  clock gate (``clknet_0_u_input_stage.entry1_clk``), which clocks the SRAM
  only while that gate is open, and for ``u_outbuf1`` a leaf of the register
  port's tree (``clknet_1_0_0_reg_clk``), at a quarter of the rate. Every
  gate-level run of the final netlist, the power workload and with it the IR
  drop run failed, and the crossings check found 5,896 crossings into and out
  of ``u_outbuf1`` from ``reg_clk``. The lane's SRAM
  clocks stand on its register tree, whose root is ``clk``, and its
  equivalence passed.
- macros: ``u_lane3`` stands at x = 525.024 um and ends at 690.048 um, 36 nm
  east of the die. The floorplan asked for 524.988 um, flush with the east
  edge, and the macro placer rounded to the lane's M5 track grid upward.
- lvs and routing: 32 shorts between the supply and signal pins on the west
  edge in the routing check (M4 at x = 0.224 um), and two merged
  supply-signal nets in lvs. The edge straps of the top grid (M5 at x = 0.24
  and 0.432 um) reach the M2 rails through via stacks whose metal lies over
  those pins, and that was taken as the cause; the fix stage removed the
  stacks, and 28 of the shorts remained (see the fix record), so the cause is
  not found.
- size: 59,381 cells at the top, buffers and ties aside, against 54,000
  (36,000 planned).
- slack: setup -365.8 ps at SS, led by ``s_axis_tvalid`` into the input
  stage's split clock gate enables (1,521 endpoints); hold -66.6 ps at FF
  (480 endpoints), mostly scan shift paths. electrical: 2,454 pins over the
  slew limit at SS, worst 0.90 ns on nets that placement buffered across
  the strip. clocks: port registers up to 109 ps from the mean at SS (482 of
  2,148), clock slew up to 229 ps at TT.
- levels: the lane's report says FAIL. goals: the workload's 257.84 cycles
  per container against 256.
- bench, coverage and mutants: the ``encoder`` run, as at the lane.
- drc passed, after 70 minutes.

The fix stage of the top (``flow/roatan_ism/fix.tcl``, run top-fix-1) takes
up the SRAM clocks, lane 3's place, the via stacks at the edge pins, slew and hold. The SRAM
clock tap of the tree stage (``scripts/sram_clock.tcl``) now takes only
leaves of the tree that the SRAM's own clock feeds, and the floorplan rounds
lane 3's place down to the track grid, for the next full run.

Top sign-off run, top-fix-1
---------------------------

The fixed top (``build/roatan_ism/base/roatan_ism.fix.odb`` and its GDS,
with the lane of lane-fix-2 merged in) went through the whole ``signoff run
signoff/roatan_ism.toml --record`` in both modes with eight cores, in 65
minutes, with the crossing entries and the allowance for ``s_axis_tkeep``
in its configuration. The open-item rows for the top's size, lvs, clocks,
slew, gate-level encoder runs, levels and goals were written after the run
started, so it counts those checks as failed. The verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    FAIL  size         1 of 2 items passed, 41 s
    PASS  design       14 of 14 items passed, 78 s
    OPEN  coverage     1 of 2 items passed, 91 s
    PASS  placement    4 of 4 items passed, 92 s
    OPEN  bench        15 of 16 items passed, 96 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  crossings    8 of 8 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  macros       11 of 11 items passed, 416 s
    OPEN  mutants      0 of 1 items passed, 417 s
    PASS  parasitics   3 of 3 items passed, 624 s
    FAIL  electrical   1 of 13 items passed, 631 s
    OPEN  slack        28 of 36 items passed, 634 s
    PASS  power        4 of 4 items passed, 635 s
    PASS  corners      11 of 11 items passed, 635 s
    FAIL  gatesim      22 of 24 items passed, 650 s
    PASS  rtl          7 of 7 items passed, 987 s
    PASS  ir           2 of 2 items passed, 1023 s
    FAIL  lvs          6 of 7 items passed, 1286 s
    PASS  constrained  19 of 19 items passed, 1367 s
    FAIL  clocks       11 of 16 items passed, 1367 s
    PASS  exceptions   3 of 3 items passed, 1367 s
    PASS  sdc          21 of 21 items passed, 1369 s
    OPEN  routing      5 of 6 items passed, 1873 s
    PASS  drc          3 of 3 items passed, 3925 s
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared

    SIGNOFF FAIL roatan_ism (not signed off): 17 passed; failed: gatesim, size, lvs, clocks, electrical, levels, goals; open: bench, coverage, mutants, routing, slack; not applicable: frozen, antenna, rebuilt, faults, record

Against top-route-1: equivalence, the RTL comparison, crossings, macros,
power and IR drop now pass, and the gate-level runs fail only the encoder
test. drc passes again. Setup is worse (-947.2 ps at SS, from -365.8),
behind the HB repeaters of the fix stage, and 28 of the 32 edge shorts
remain.
