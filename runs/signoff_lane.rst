Lane sign-off run
=================

The routed lane of run lane-route-2 (``build/ism_lane/ism_lane.final.odb``
and its GDS) went through the whole ``signoff run signoff/ism_lane.toml
--record`` in both modes. The configuration of this run lists the scan that
is added after synthesis under ``[[inserted]]`` and allows the lane's unread
``scan_mode``. A first whole run, before those two entries and before the
output buffer assertion waited for reset, also failed equivalence, the RTL
comparison, the structure check and every gate-level run. A run of those four
checks alone then passed the first three, and gate-level simulation failed
only the encoder test. The verdicts of the whole run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  crossings    2 of 2 items passed, 79 s
    PASS  macros       7 of 7 items passed, 108 s
    PASS  lvs          7 of 7 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 209 s
    FAIL  electrical   6 of 13 items passed, 393 s
    PASS  parasitics   3 of 3 items passed, 393 s
    PASS  corners      11 of 11 items passed, 394 s
    FAIL  slack        29 of 36 items passed, 394 s
    OPEN  coverage     1 of 2 items passed, 467 s
    PASS  power        3 of 3 items passed, 648 s
    OPEN  bench        14 of 15 items passed, 723 s
    PASS  rtl          6 of 6 items passed, 832 s
    PASS  routing      6 of 6 items passed, 856 s
    PASS  exceptions   3 of 3 items passed, 904 s
    FAIL  clocks       5 of 10 items passed, 904 s
    PASS  constrained  19 of 19 items passed, 904 s
    PASS  sdc          20 of 20 items passed, 905 s
    OPEN  mutants      0 of 1 items passed, 910 s
    PASS  ir           2 of 2 items passed, 979 s
    FAIL  gatesim      22 of 24 items passed, 1022 s
    PASS  drc          3 of 3 items passed, 1299 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_container=257.84 synth_cells=42641 die_area_um2=39611 core_area_um2=39470 cell_area_um2=6641.8 wire_length_um=6.873e+05 power_mw=84.686 period_ns=1 setup_slack_ns=-0.084473 hold_slack_ns=-0.22989 timed_endpoints=28976 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL ism_lane (not signed off): 20 passed; failed: gatesim, slack, clocks, electrical; open: bench, coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The layout checks pass: DRC on the deck's sample of 85 of the die's 425
windows, LVS, the power grid, IR drop and routing within M6. The timing,
clock and slew misses share one cause, an upper branch of the clock tree that
the router took round the two middle SRAM columns (``lane_route.rst``)::

    fail setup/func/SS: -0.084473 ns (at least 0), u_loader.u_gather.op_bits[21]$_DFF_P_/QN to u_loader.u_queue.slot[1][108]$_DFFE_PP_/D; 401 of 14178 endpoints miss, by 9.15 ns in all
    fail hold/func/SS: -0.18785 ns (at least 0), u_pair0_state.delete_flags[45]$_SDFFE_PP0P_/QN to u_aligner.coarse[18]$_DFF_P_/SI; 18 of 14178 endpoints miss, by 0.5473 ns in all
    fail port_skew/func/SS/clk: 0.22219 ns (at most 0.05), base_q[5]$_DFF_P_/CLK at 0.5192, mean 0.297; 3 of 881 port registers over
    fail slew/func/SS: 131 pins over; worst clkbuf_leaf_113_clk_regs/A 0.7574 ns (at most 0.32), clkbuf_leaf_114_clk_regs/A 0.757 ns (at most 0.32)

The encoder test fails at the gate level as it does on the RTL. The scan
chain outputs have no port buffer, because the chains take over the tie
cell's net after the ports were buffered. Each miss stands in
``signoff/pending`` with its figure. Coverage and mutants stay open while the
encoder test fails.

The project's own checks on the final lane netlist: the scan shift
simulation passes through all five chains (1,304 to 1,308 flops, 1,408 shift
cycles), and the four-state simulation of the lane passes. The level checks,
clock checks and flat timing need the top's final database and were not run.

Lane sign-off run, lane-fix-2
-----------------------------

The fixed lane (``build/ism_lane/ism_lane.fixed.odb`` and its GDS, run
lane-fix-2) went through the whole ``signoff run signoff/ism_lane.toml
--record`` in both modes with six cores. The verdicts::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  crossings    2 of 2 items passed, 181 s
    PASS  lvs          7 of 7 items passed, 199 s
    PASS  parasitics   3 of 3 items passed, 243 s
    FAIL  electrical   7 of 14 items passed, 243 s
    FAIL  slack        35 of 37 items passed, 244 s
    PASS  corners      11 of 11 items passed, 244 s
    PASS  macros       7 of 7 items passed, 289 s
    OPEN  coverage     1 of 2 items passed, 660 s
    OPEN  bench        14 of 15 items passed, 702 s
    PASS  exceptions   3 of 3 items passed, 753 s
    FAIL  clocks       8 of 11 items passed, 754 s
    PASS  constrained  19 of 19 items passed, 754 s
    PASS  sdc          20 of 20 items passed, 754 s
    PASS  rtl          6 of 6 items passed, 789 s
    PASS  power        3 of 3 items passed, 809 s
    PASS  routing      6 of 6 items passed, 872 s
    OPEN  mutants      0 of 1 items passed, 918 s
    OPEN  gatesim      22 of 24 items passed, 1016 s
    PASS  ir           2 of 2 items passed, 1055 s
    PASS  drc          3 of 3 items passed, 1226 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared

    SIGNOFF FAIL ism_lane (not signed off): 20 passed; failed: slack, clocks, electrical; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against lane-route-2: hold, port skew and the scan_out port buffers now pass;
setup misses by 123.5 ps at SS (146 endpoints, -84.5 ps and 401 before),
clock slew at two register pins at TT (337.5 ps), and 62 pins miss the slew
limit at SS (131 before). The gate-level runs fail only the encoder test, as
the RTL run does.

Release runs of both revisions (lane-release-1)
-----------------------------------------------

``signoff run signoff/ism_lane.toml -j 4 --release`` on lane-fixed-2 and
``signoff run signoff/ism_lane_eco.toml -j 4 --release`` on lane-eco-8, side
by side at commit ``daf1503`` (the hand-off rules' change in the working
tree, which neither run reads), about 21 minutes each::

    figures: ... cell_area_um2=6995.6 wire_length_um=6.7911e+05 power_mw=86.342 period_ns=1 setup_slack_ns=0.010227 hold_slack_ns=0.010127 ...
    SIGNOFF PASS ism_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    figures: ... cell_area_um2=7010.7 wire_length_um=6.7507e+05 power_mw=88.287 period_ns=0.952 setup_slack_ns=0.020402 hold_slack_ns=0.005772 ...
    SIGNOFF PASS ism_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record item compares each run's figures with its rows in
``runs/signoff.csv`` and passes (15 of 15 items in both). DRC ran on 58 of
the die's 286 windows, as sign-off samples them. The top has no release run.
