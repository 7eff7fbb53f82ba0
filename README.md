# Roatan-ISM

Roatan-ISM is an index segment merger with document ID remap, built in ASAP7
for a 1.0 GHz fabric clock. It takes four index segments as roaring-style
containers on a 512-bit AXI4-Stream input, moves each segment's document IDs
up by its base offset, clears deleted IDs, and emits the union as array,
bitmap or run containers in key order on a 512-bit AXI4-Stream output. Base
offsets and counters sit behind a request/acknowledge register port on its
own 250 MHz clock. The top level, `roatan_ism`, holds four copies of the
hardened lane partition `ism_lane` and two output SRAMs; each lane holds eight
SRAMs, 34 in all.

![routed lane](runs/images/ism_lane_routed.png)

![routed top, lanes as blocks](runs/images/roatan_ism_fix_routed.png)

The design is **not signed off**. Both levels are routed to GDS, fixed on
their routed databases by scripted fix stages, and have been through the
whole `signoff run` in both modes. The lane (run `lane-fix-2`) passes 20
checks, among them DRC, LVS, IR drop, equivalence, the RTL comparison, hold
and port skew; it misses setup by 123.5 ps at SS, clock slew at two register
pins and the slew limit at 62 pins. The top's whole run (run `top-fix-1`) passed
crossings, equivalence, the RTL comparison, power, IR drop, DRC and the
gate-level runs other than `encoder`. Its second fix stage (run `top-fix-2`)
moved the west edge pins off the output buffer SRAM's supply pins, and
sign-off's routing, LVS, IR drop, equivalence and crossings checks, run alone
on it, pass; its setup misses by 631 ps at SS, its worst paths behind HB
delay cells that the stage's repair took as repeaters (see Open). Figures
come from the flow and sign-off configuration of commit `e122d02` (runs
`lane-fix-2` and `top-fix-1`) and, for `top-fix-2`, of commit `776b43e`,
whose fix stage script holds two corrections made after that run (the via
step and the cells not to use, `runs/fix.rst`), except where a row names another run; the bench figures from
the same RTL.
The RTL is frozen at tag `rtl-freeze-1`. Figures that involve the SRAMs'
typical-only view are estimates.

| Target | Bar | Measured | Source |
|---|---|---|---|
| Output rate, sustained workload | at most 256 cycles per container | 257.84 | bench run `test=workload`, `bench_cycles_per_container` |
| Bench runs against the model | 12 of 12 | 11 of 12 (run `encoder` open), the same at the gate level at both levels | sign-off runs of `lane-fix-2` and `top-fix-1` |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels on the 11 runs that pass; not scored by sign-off while a run fails | coverage on a copy of the configuration without run `encoder` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 and 19, lane 27 and 20, on the same copy; not scored while a run fails | mutants on the same copy |
| Lane cells | ceiling 48,000 | 42,641 at synthesis; sign-off's size check passes | `lane-fix-2` sign-off run |
| Top cells (lanes as blocks) | ceiling 36,000 | 59,381 at synthesis, buffers and ties aside, against sign-off's 54,000 | `top-fix-1` sign-off run |
| Lane setup, SS, extracted | WNS 0 | -123.5 ps, 146 endpoints | `lane-fix-2` sign-off run |
| Lane hold, all corners | 0 | passes | `lane-fix-2` sign-off run |
| Top setup, SS, extracted | WNS 0 | -631.2 ps, 1,007 endpoints (-947.2 ps in `top-fix-1`) | `top-fix-2`, sign-off's slack check alone |
| Top hold, FF, extracted | 0 | -51.6 ps, 228 endpoints (-34.9 ps in `top-fix-1`) | `top-fix-2`, sign-off's slack check alone |
| Flat setup and hold over both levels | WNS 0 | func: setup -947.2 ps at SS, -157.7 ps at FF (`rst_n` into its synchroniser); hold +7.8 ps at SS, -12.0 ps at FF; shift: setup +3,860.8 ps, hold +28.9 ps at SS | `make flat-timing` on `top-fix-1` and `lane-fix-2` |
| Global route overflow | 0 | lane 0, top 0 | `lane-route-2`, `top-grt-2` |
| Detailed route | no violation | lane 0, top 0 | `lane-fix-2`, `top-fix-2` |
| Lane DRC, LVS, IR drop | clean, at most 1.5% | pass, pass, pass | `lane-fix-2` sign-off run |
| Top DRC, LVS, IR drop | clean, at most 1.5% | DRC passes on `top-fix-1`, not run on `top-fix-2`; LVS and IR drop pass on `top-fix-2` (2 supply shorts at west edge pins on `top-fix-1`) | sign-off runs of `top-fix-1` (whole) and `top-fix-2` (checks alone) |
| Port registers about the mean | within 47.6 ps | lane 21.6 ps at SS; top 107.1 ps at SS, 81.3 ps at FF | `make check-clocks` |
| Scan chains | at most 1,500 flops | lane 5 x 1,304 to 1,308, top 29 chains of 75 to 1,361; the shift simulation of both final netlists passes | `make scan-shift-lane scan-shift-top` on the fixed databases |
| Starting utilization over all levels | 47% | 36.5% of the die, routed | `make check-levels` |
| Outline | near 2:1, lane channels at most 12 um | 690.012 x 350.19 um (1.97), channels 9.94 to 10.03 um | `make check-levels` |
| SLVT share | at most 35% | lane 10.4%, top 8.7% | `make check-levels` |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`); the
reference model and generated cases; RTL of every unit, frozen at
`rtl-freeze-1`; the bench, with 100% line and branch coverage on the runs
that pass; constraints for modes `func` and `shift`; scan with five chains a
lane and 29 at the top, whose shift simulations pass on the final netlists;
both levels through routing, GDS and a fix stage on the routed database,
with no global route overflow and no detailed route violation; the lane's
whole sign-off run with DRC, LVS, IR drop, equivalence, the RTL comparison,
hold, port skew and crossings passing; the top's whole sign-off runs, with
crossings, equivalence, power and its gate-level runs (bar `encoder`)
passing on `top-fix-1`; the level, clock and flat timing checks run on the
final databases; `make signoff` and the hand-off targets.

Open, each listed in `signoff/pending` or below:

- Run `encoder` of the bench fails: 9 containers follow their predecessor
  after more than 256 cycles, the worst after 264, and the workload measures
  257.84. Lane 0 takes every key of that run, and its pair's single-port
  SRAMs carry 256 slot reads and 256 loader writes for every two keys plus
  three idle cycles at each handover. Splitting each output buffer over both
  output SRAMs was tried on a copy of the RTL and left the worst gap at 265,
  so the bound lies in the lane. While this run fails, sign-off scores
  neither coverage nor mutants.
- The lane's setup (-123.5 ps at SS, led by the loader's word gather). Its
  clock round moved eleven leaf buffers off the detoured branch and took
  hold from -229.9 to -33.1 ps and the port skew into its bar, but took away
  the late capture clock that the route stage's repair had leant on; the
  timing round's estimate (+5.2 ps) did not hold on extracted parasitics.
- The top's setup (-631.2 ps at SS on `top-fix-2`) and slew (1,056 pins at
  SS). Its fix stage loads the routed database itself, and the flow sets its
  cells not to use only in its own stage scripts, so repair_design took 320
  HB delay cells as repeaters, with slews up to 1.1 ns, in both fix runs.
  The stage's script and the lane's round script now set the flow's list
  after loading; no run has used that yet. Before the fix stage the top
  missed by 365.8 ps, led by `s_axis_tvalid`, which feeds the input stage's
  clock gate enables combinationally across 300 um of strip; loading those
  entries through a data enable is the RTL change the paths call for.
- The top's second fix run (`top-fix-2`) left the lowest row without VSS:
  its via step took that rail's own vias for edge vias. They were put back
  on the routed database by a one-off command (`runs/fix.rst`), and the step
  was corrected; DRC was not run on `top-fix-2`.
- The top's hold (-51.6 ps at FF on `top-fix-2`, 228 endpoints; -34.9 ps
  on `top-fix-1`, led by the input ports into the entry registers) and its port register spread (107.1 ps at SS against 47.6).
- Size: the top is far over its ceiling (`runs/sizing.rst`).
  `ENTRIES_PER_CYCLE` stays at 16.
- The starting utilization is 36.5% against 47%, since the lane's outline
  follows from its routing (T2 of the review). The outline that 47% would give
  over all levels is 168,640 um2, about 580.7 x 290.4 um at 2:1.
- Four-state simulation passes on the RTL of both levels and on the final
  lane netlist; the top's netlists go unknown after reset. Tracing it found
  two registers whose synthesized loads keep reading their old value (the
  lane loader's `remaining` and the top's count sums); in a netlist started
  from concrete values the design behaves, so this is simulation pessimism.
  Resetting both passes the check; the change touches the lane RTL and waits
  for its next full run.
- The top's database was synthesized before two later commits to its
  inputs: an assertion that only simulation reads (outside `SYNTHESIS`) and
  the flow SDC's scan enable multicycle, which its clock tree stage already
  read. Its stage stamps therefore call for a rebuild from synthesis, which
  this pass did not make; the fix stage was run on the routed database as it
  stood. The tree-stage script for SRAM clocks was corrected after both
  levels' trees were built (the lane's taps are unchanged by the correction).
- Flat timing over both levels fails: func setup -947.2 ps at SS and
  -157.7 ps at FF (`rst_n`, which sign-off takes as asynchronous), func hold
  -12.0 ps at FF and shift hold -0.0 ps at FF (`runs/fix.rst`), on
  `top-fix-1`; it was not run on `top-fix-2`. The script named the first
  path it reported for a mode, which was not always the worst; it now names
  the worst of all path groups, not yet run.
- The top's west edge shorts had their cause in the pin placement: the west
  output buffer SRAM stands flush with the die edge, its M4 supply pins run
  to x = 0.048 um, and 94 west edge pins stood in front of it. The pins now
  go in the longest stretch of the edge that no macro covers, at the
  floorplan and in the fix stage (`runs/fix.rst`, run `top-fix-2`).
- The lane's second timing round (`flow/ism_lane/eco.tcl`, `make
  ism_lane-round2`: clock pins far from their leaf moved to a nearer leaf,
  HB repeaters swapped to buffers, repair on the extracted parasitics with a
  30 ps setup margin) is written and not yet run; the lane's figures are
  those of `lane-fix-2`.
- Not run: the ECO to 1.05 GHz.

## Using it

Tools needed: the `signoff` command (the project's sign-off), Yosys, OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Verilator, KLayout and
Python 3. The ASAP7 platform of OpenROAD-flow-scripts provides the cells and
the SRAM views.

The test command is `make ci` (also run by `.ci/run`). It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
four-state simulations of the RTL, the lane flow through global placement with
its constraint, macro, supply, floorplan and scan checks and a scan shift
simulation of its chains, and `signoff run --early` on the placed lane and on
the top's synthesized netlist.

The project's own checks outside CI: `make four-state-lane four-state-top`
(netlists), `make scan-shift-top`, `make check-levels` (utilization, outline,
channels, pins, routing layers, SLVT share), `make check-clocks` (skew,
insertion delay and port register spread) and `make flat-timing` (both levels'
final netlists in one session). Each has a `-bad` target that shows it failing
on a faulted input. `make ism_lane-abstract` writes the lane's views for the
top, one corner a session.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` on the lane and then the top, and runs the project's own
checks on the final databases and netlists; it takes hours and runs outside
CI. `make handoff` collects each level's GDS, LEF, Liberty by corner,
netlist, SPEF and SDC under `build/handoff/`.

Other targets: `make ism_lane-final`, `make ism_lane-fix ism_lane-fixed`
(the lane's fix stage, clock and timing rounds), `make ism_lane-round2` (its second timing round, not yet run), `make roatan_ism-final`,
`make roatan_ism-fix`, and the other stage targets in `flow/*/level.mk`. Stages rerun when the content of their
inputs changes. `build/` holds every database and report and is never
committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level bench and simulation models of the kit memories and clock gate |
| `model/` | reference model and case generator |
| `tests/cases/` | generated stimulus and expected streams |
| `constraints/` | SDC by level and mode |
| `flow/` | stage settings, floorplan, power grid, pins and clock scripts by level |
| `scripts/` | scan swap and stitching, checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run records, report excerpts and layout pictures |
