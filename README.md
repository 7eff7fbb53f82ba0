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

![the routed lane of run lane-close-4 before its timing round, 125.82 x 214.11 um, the strip at the bottom](runs/images/lane_close_4_routed.png)

No picture of the top is given yet: its detailed route on the new outline
has not been run to the end.

The design is **not signed off**. The lane on the new outline gives SIGNOFF
OPEN after a timing round on its extracted route: every check passes but
setup (19.3 ps short at SS on nine endpoints), slew (four pins at SS) and
the record, each listed as open. The top routes globally on the new outline
with no overflow, and its hold misses, which no repair can mend without the
setup slack that the clock structure leaves them, are measured rather than
repaired.

- Outline: the die is 580.608 x 290.25 um (168,521 um2, 2.0 to 1), within the
  die-area goal of 168,640 um2, with a 76.14 um strip, the output SRAMs in a
  column at the west end of the lane row and four lanes of 125.82 x 214.11 um
  with 6.69 um channels (`runs/outline.rst`, the specification's floorplan
  section).
- Lane: `make ism_lane-fix` takes it from RTL through its final stage and a
  timing round on the extracted route. Its tree stage and global route at
  this commit give databases identical to run `lane-close-4`
  (`NUM_CORES=8`), which routes with no overflow and no detailed route
  violation and misses setup by 75.5 ps at SS before the round. The round
  (`flow/lib/eco.tcl`) sizes slew drivers, splits and repeats long nets,
  repairs setup by sizing and threshold swaps, adds hold cells off the port
  nets and repairs setup again around them. After it (run `lane-fix-7`,
  commit `e36810c`) sign-off reads -19.3 ps on nine endpoints and four slew
  pins at SS, hold +10.1 ps at FF (`runs/lane_closure.rst`). A second round
  on that route made it worse (-105.8 ps), because the larger slew drivers
  load the nets ahead of them, and is left out of the chain.
- Top: the lanes' clock pins are held off the tree builder and fed by a
  branch of their own, and the top's tree, the port branch and the lanes are
  padded at their roots on a global route (`runs/clock_structure.rst`). On
  the lane-close-4 views (run `top-route-1`) the port registers spread
  40.3 ps at SS and 58.7 ps at FF about their mean, global route ends with no
  overflow (1,422 mm) and -58.6 ps of setup on 15 endpoints after its repair,
  and the placement estimate shows hold down to -249.3 ps. Those misses lie
  between branches whose unshared insertion (about 1.1 ns at SS) carries the
  derates on both sides and leaves no setup slack to spend, so the tree,
  route and fix stages no longer run a hold repair, which had stalled on
  them. The detailed route was stopped after its first pass to give the
  machine to the lane's rounds (`runs/top_closure.rst`).
- 1.05 GHz ECO: a round on the lane at 952 ps (run `lane-eco-1`, on
  `lane-fix-6`) changed 1.7% of the cells and read -85.4 ps at sign-off,
  against -36.9 ps by its estimate, because its split copies loaded their
  buffers' inputs; the split now hangs on the buffer's output. On
  `lane-fix-7` the round (`lane-eco-2`) reached +1.9 ps of setup and -3.7 ps
  of hold by its estimate with 2.45% of the cells changed, and stopped in
  legalization, where 16 new delay cells found no site within the 5 um that
  the ECO allows a frozen cell to move (`runs/eco.rst`).
- RTL revision after the freeze, tagged `rtl-freeze-2` (commit `9e49a83`;
  `rtl/` is unchanged after it): every bench run passes at both levels and
  the workload measures 256.00 cycles per container (`runs/bench.rst`).
  Three directed cases (`make bench-directed`) cover the sequencer's early
  switch, an empty delete-only key with both pairs busy and `cmd_clear`.
- The hand-off (`make handoff`, `doc/integration.rst`) is in place and was
  tried on the previous outline's databases only (`runs/handoff.rst`).

Figures come from commit `b097081` for the bench, coverage, mutants and
directed cases, from the runs and commits named for the lane and the top,
and from the commits named in `runs/README.rst` for the runs on the previous
outline. CI (`.ci/run` on a fresh clone, empty home) passed on `cf68fc4` in
26 minutes and on `f2135e8` in 31 minutes. Figures that involve the SRAMs' typical-only view are estimates.

| Target | Bar | Measured | Source |
|---|---|---|---|
| Output rate, sustained workload | at most 256 cycles per container | 256.00 | bench run `test=workload`, `bench_cycles_per_container`, both levels |
| Bench runs against the model | 12 of 12 | 12 of 12 at both levels (RTL); gate level not run on this RTL | `signoff run --only lock,design,bench` |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | sign-off's coverage check |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30 and 19 of 20; lane 28 of 30 and 19 of 20 | sign-off's mutants check (survivors in `runs/bench.rst`) |
| Lane cells | ceiling 48,000 | 43,660 at synthesis | synthesis of the current RTL |
| Top cells (lanes as blocks) | ceiling 120,000 | 64,785 at synthesis; sign-off's size check passes | `signoff run --only lock,size` |
| Outline | at most 168,640 um2, near 2:1, lane channels at most 12 um | 580.608 x 290.25 um (168,521 um2, 2.0), channels 6.69 um | `flow/roatan_ism/config.mk`, floorplan log of `top-outline-4`; `make check-levels` not yet run on it |
| Starting utilization over all levels | 47% | 47.0% of the new die by the synthesized content at the first freeze; 36.5% routed on the previous die | `runs/outline.rst`; `make check-levels` on `lane-fix-2`, `top-fix-1` |
| Global route overflow | 0 | lane 0 (`lane-close-4`, 781 mm); top 0 (`top-route-1`, 1,422 mm) | new outline |
| Detailed route | no violation | lane 0 after 18 passes (`lane-close-4`) and after each timing round; top stopped after its first pass (`top-route-1`) | new outline |
| Lane setup, SS | WNS 0 | -19.3 ps, 9 endpoints, TNS -74.8 ps (`lane-fix-7`, commit `e36810c`); -75.5 ps, 380 endpoints before the round | `signoff run signoff/ism_lane.toml` |
| Lane setup at 0.952 ns, SS | reported for the ECO | -78.4 ps by the session on the extracted route of `lane-fix-6` before the ECO round, -85.4 ps at sign-off after it (`lane-eco-1`); -123.5 ps on the final stage of `lane-close-4` | ECO round log, `signoff run signoff/ism_lane_eco.toml --only slack,electrical` |
| Lane hold | 0 | met at every corner, +10.1 ps at FF (`lane-fix-7`) | `signoff run signoff/ism_lane.toml` |
| Top setup, SS | WNS 0 | -58.6 ps on 15 endpoints after the global route's repair (`top-route-1`); -631.2 ps extracted on the previous outline (`top-fix-2`) | route stage log |
| Lane sign-off, other checks | pass | 25 checks pass on `lane-fix-7` (whole run, 12 minutes at `-j 6`): equivalence, structure, crossings, gate-level runs, coverage, mutants, power, IR drop, placement, macros, grid, routing, DRC, LVS, parasitics, corners, clocks, constraints and the rest; four slew pins at SS, worst 0.330 ns; SIGNOFF OPEN | `signoff run signoff/ism_lane.toml` |
| Top hold, FF | 0 | -249.3 ps by the placement estimate after the tree stage (`top-route-1`), no repair; -51.6 ps extracted on the previous outline (`top-fix-2`) | tree stage log |
| Flat setup and hold | WNS 0 | previous outline: func setup -631.2 ps at SS, hold -51.9 ps at FF; shift hold -47.4 ps at FF on a lane scan input | `make flat-timing` on `top-fix-2`, `lane-fix-2`, constrained as the levels are |
| Lane and top DRC, LVS, IR drop | clean, at most 1.5% | lane passes all three (`lane-close-4`, fix stage); top, previous outline: DRC passes on `top-fix-1`, LVS and IR drop on `top-fix-2` | sign-off runs |
| Port registers about the mean | within 47.6 ps | lane: sign-off's port skew passes (`lane-close-4`), `make check-clocks` not run on it; top 40.3 ps at SS and 58.7 ps at FF on the tree stage's global route (`top-route-1`) | sign-off's clocks check, tree stage log |
| Scan chains | at most 1,500 flops | lane 5 chains of at most 1,456; top 8 `clk` chains of at most 1,429 and one `reg_clk` chain of 75 (synthesis) | specification, scan |
| SLVT share | at most 35% | previous outline: lane 10.4%, top 8.7% | `make check-levels` |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), with the
floorplan and both levels' clock trees derived in the specification; the
reference model and cases; the RTL revision after the freeze with its bench,
coverage, mutants and three directed cases; the outline at the die-area
goal; the lane from RTL to GDS on it, with a timing round on the extracted
route (`lane-fix-7`: SIGNOFF OPEN, setup 19.3 ps short and four pins over the
slew limit); the top's global route on the new outline with no overflow;
the flow's settings taken from one place by every stage that loads a
database; flat timing constrained as the levels are; four-state simulation
of the synthesized netlists; the ECO stage, its change check and its
sign-off configurations, and the hand-off targets and integration notes.

Open, each listed in `signoff/pending` or below:

- Lane: setup misses by 19.3 ps at SS on nine endpoints of the gather's
  `item_entries`, across the 40-load net of `place9522`, and four pins at SS
  exceed the slew limit (worst 0.330 ns), on long nets whose largest buffer
  cannot drive them within it (`lane-fix-7`). The round's estimate came out
  34 ps above sign-off. Sizing for slew loads the nets ahead of the sized
  buffers, which a second round showed (-105.8 ps); bounding it by the setup
  slack of the net ahead, or repeaters in its place, was not tried. The
  strip taps arrive 79 ps apart at SS before the round, each padded by a
  chain of its own; padding shared by both taps of a half was not tried.
  `runs/signoff.csv` still holds the previous outline's figures.
- Lane rebuild: the tree stage and global route at this commit were rebuilt
  and matched lane-close-4's databases exactly, and the detailed route was
  then taken from lane-close-4 rather than run again.
- The 1.05 GHz ECO has no database on the lane's current one: its round
  (`lane-eco-2`) stops in legalization, because the 5 um limit on moves is
  applied to the new delay cells too, which need a legalization of their
  own. Its first round on the new outline (`lane-eco-1`) read -85.4 ps at
  952 ps. The top's ECO, the hand-off on the new outline, the `v1.0` tags
  and the release were not run.
- The top: its detailed route, final stage, fix stage and sign-off on the
  new outline were not run to the end, so its slack, electrical, clock,
  gate-level, flat timing and utilization rows in `signoff/pending` carry
  the previous outline's or the placement estimate's figures, and no picture
  of the top is given. Its hold misses (-249.3 ps by the placement estimate)
  come from the unshared clock insertion of its three branches (about 1.1 ns
  at SS), where the derates act on both sides; sharing more of the padding
  between the branches is the open design work. The port registers spread
  40.3 ps at SS and 58.7 ps at FF on the tree stage's global route, against
  47.6 ps.
- Mutant survivors: in the lane the buffer's `header[0]` and `in_header_q`
  stuck at 1 and the pair state's `slot_first` stuck at 1 (equivalent from the
  top's ports, per the bench record); at the top the aligner's `read_valid`
  reset value and the merge's `track_clear` reset (equivalent under the
  16-cycle minimum reset).
- The leaf buffer search of `scripts/sram_clock.tcl` is repeated in
  `scripts/clock_trunk.tcl`, and the parse of the slew report in
  `flow/lib/eco.tcl` in two of its procedures.
- Not run: the hand-off, `make check-levels`, `make check-clocks` and `make
  flat-timing` on the new outline, and the release.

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
the top's synthesized netlist. It also runs `make bench-directed`, which takes
about 1.5 min at `NUM_CORES=4`. That target simulates the directed cases
`early_switch`, `delete_busy` and `clear` (design review U7, V14, V8) at both
levels, with probes bound into the sequencer and the lanes that show each
situation being reached, and sends the twelve sign-off runs through the same
probes (`runs/bench.rst`).

The project's own checks outside CI: `make four-state-lane four-state-top`
(netlists), `make scan-shift-top`, `make bench-directed-bad`, `make check-levels` (utilization, outline,
channels, pins, routing layers, SLVT share), `make check-clocks` (skew,
insertion delay and port register spread) and `make flat-timing` (both levels'
final netlists in one session) and `make check-eco` (each level's 1.05 GHz
database against its 1.0 GHz one: cells added, removed, resized and swapped
and their share, the largest move, macros, pins, outline, clock tree and SLVT
share). Each has a `-bad` target that shows it failing on a faulted input. `make ism_lane-abstract` writes the lane's views for the
top, one corner a session, and `make ism_lane-route-abstract` the views of the
routed lane that the top's flow is built against.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` on the lane and then the top, and runs the project's own
checks on the final databases and netlists; it takes hours and runs outside
CI. `make handoff` writes each level's GDS, LEF, Liberty by corner,
netlist, SPEF by corner, SDC by mode and a manifest, and the top's pin file,
under `build/handoff/REVISION/LEVEL/` for both revisions (`make
handoff-rev1000` for the 1.0 GHz one alone; `rev1050` waits for the ECO
databases).

Other targets: `make ism_lane-final`, `make ism_lane-fix` (the lane's
timing round after its final stage, whose database is handed on), `make
ism_lane-fixed` (a second such round, not in the chain, see `lane-fix-7`), `make
ism_lane-round2` (a further timing round at 1.0 GHz with the ECO round
script, not run), `make sram-hold` (the hold cells in front of the SRAM
inputs), `make roatan_ism-final`,
`make roatan_ism-fix`, `make roatan_ism-picture` (the routed top's picture from its GDS), and the other stage targets in `flow/*/level.mk`.
The 1.05 GHz revision is built by `make ism_lane-eco` and `make
roatan_ism-eco` (`flow/eco/level.mk`): `ECO_ROUNDS` timing ECO rounds on each
level's last 1.0 GHz database, each from the routed database and extracted
parasitics of the round before, with the change budget and margins in
`ECO_SETTINGS`. `make ism_lane-eco-abstract` writes the ECO lane's views for
the top's rounds, and `make ism_lane-eco-timing roatan_ism-eco-timing` times
the last round with its own parasitics. Its sign-off configurations are
`signoff/ism_lane_eco.toml` and `signoff/roatan_ism_eco.toml`. Stages rerun when the content of their
inputs changes. `build/` holds every database and report and is never
committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level bench, probes of the directed cases, simulation models of the kit memories and clock gate |
| `model/` | reference model and case generator |
| `tests/cases/` | generated stimulus and expected streams |
| `constraints/` | SDC by level and mode |
| `flow/` | stage settings, floorplan, power grid, pins and clock scripts by level |
| `scripts/` | scan swap and stitching, checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records, report excerpts and layout pictures |
