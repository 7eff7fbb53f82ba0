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

![top placed on views of the lane](runs/images/roatan_ism_placed.png)

The design is **not signed off**. Both levels are placed on their designed
floorplans at 1.0 GHz. The lane has a clock tree and stopped in global
routing; the top has been placed on views of the lane's clock tree, and its
first clock tree failed. No level has a detailed route, a GDS or a whole
`signoff run` yet. The bench figures come from `make ci` on commit `2ea72b0`
(RTL unchanged since). The lane figures come from the flow of commit
`5418db4`. The top's placement comes from that flow with the lane views that
`flow/ism_lane/views.tcl` of commit `fd0a2a3` writes, and its clock tree trial
from commit `fd0a2a3`; both are estimates on views of the unrouted lane.

| Target | Bar | Measured | Source |
|---|---|---|---|
| Output rate, sustained workload | at most 256 cycles per container | 257.84 | bench run `test=workload`, `bench_cycles_per_container` |
| Bench runs against the model | 12 of 12 | 11 of 12 (run `encoder` open) | `signoff run --only lock,design,bench`, both levels |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels, on the 11 runs that pass; not scored by sign-off while a run fails | coverage on a copy of the configuration without run `encoder` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 and 19, lane 27 and 20, on the 11 runs that pass; not scored by sign-off while a run fails | mutants on the same copy |
| Lane cells | ceiling 48,000 | 42,649 at synthesis, about 49,000 after its clock tree | runs `lane-route-1`, `runs/lane_clock_tree.rst` |
| Top cells (lanes as blocks) | ceiling 36,000 | 63,733 at synthesis, 69,757 placed | run `top-views-1` |
| SLVT share | at most 35% | lane 8.9% after its tree (160 um outline), top 8.9% placed | `make check-levels`, `top-views-1` |
| Lane setup after its clock tree, SS | WNS no worse than -50 ps | 0.0 ps | run `lane-route-1` |
| Top setup at placement, SS | WNS no worse than -50 ps | -45.8 ps (estimate) | run `top-views-1` |
| Global route overflow | 0 | lane 64 gcells, top 60 (short route, estimate) | `runs/lane_route.rst`, `runs/top_views.rst` |
| Scan chains | at most 1,500 flops | lane 5 x 1,304 to 1,308 | scan stitch and `make scan-shift-lane` |
| Starting utilization over all levels | 47% | 32.8% at synthesis | `doc/specification.rst`, Floorplan and power |
| Outline | near 2:1, lane channels at most 12 um | 690.012 x 350.19 um (1.97), channels 9.97 um | `flow/roatan_ism/config.mk` |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), with the
floorplan, power grid and IR split, and lane port budgets derived; the
reference model and generated cases; RTL of every unit, including the
word-by-word output buffer handover and the delete-only key decision in the
input stage; the bench, with 100% line and branch coverage on the runs that
pass; constraints for modes `func` and `shift`; scan with five chains a lane
and nine at the top; the lane flow through its clock tree; the top floorplan
with the output SRAMs upright at the west end (R8, T1 of the review); the
project's scan shift, four-state, level and flat timing scripts.

Open, each listed in `signoff/pending` or below:

- Run `encoder` of the bench fails: 9 containers follow their predecessor
  after more than 256 cycles, the worst after 264. Each output SRAM has one
  port, which carries 256 writes and up to 256 reads every two keys, and the
  encoder's first read comes seven cycles after a key's last write. The
  workload measures 257.84 against 256 for the same reason. While this run
  fails, sign-off scores neither coverage nor mutants.
- Size: the top is far over its 36,000-cell ceiling, and the lane exceeds its
  48,000 after its hold buffers. The loader's word builder and the encoder
  hold most of the excess (`runs/sizing.rst`). `ENTRIES_PER_CYCLE` stays at 16.
- The lane: 5,041 hold buffers on its input port registers, which its tree
  clocks about 50 ps after the mean, and a global route that left 64 gcells
  of overflow and was stopped in its incremental pass (`runs/lane_route.rst`).
- The top's clock tree: 677 ps of insertion to the far registers and 397 ps
  of skew, with 9,462 setup endpoints failing (`runs/top_views.rst`).
- Four-state simulation passes on the RTL of both levels, but the top's
  netlist goes unknown after reset: the lane loader's `remaining` and some
  encoder control fields have no reset, and synthesis no longer blocks their
  unknown values.
- The starting utilization is 32.8% against 47%, since the lane's outline
  follows from its routing (T2 of the review).
- Not reached: detailed routing, GDS, the lane's routed views, the whole
  sign-off run at either level, flat timing on final netlists, the RTL freeze
  and its tag, `make signoff`, and the ECO to 1.05 GHz.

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

Other targets: `make ism_lane-place`, `make roatan_ism-place`, and the other
stage targets in `flow/*/level.mk`. Stages rerun when the content of their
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
