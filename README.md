# Roatan-ISM

Roatan-ISM is an index segment merger with document ID remap, built in ASAP7
for a 1.0 GHz fabric clock. It takes four index segments as roaring-style
containers on a 512-bit AXI4-Stream input, moves each segment's document IDs
up by its base offset, clears deleted IDs, and emits the union as array,
bitmap or run containers in key order on a 512-bit AXI4-Stream output. Base
offsets and counters sit behind a request/acknowledge register port on its
own 250 MHz clock. The top level, `roatan_ism`, holds four copies of the
hardened lane partition `ism_lane` and two output SRAMs; each lane holds eight
SRAMs for its working and delete containers and four for its input buffer,
50 in all (the plan had 34, before the lane buffer moved into SRAM).

![the placed lane of the current RTL (run lane-rf8-place), 154.224 x 288.9 um: the pair SRAMs' two tiers at the top, the lane buffer's four SRAMs in two columns below them, the loader between them and the pins along the bottom](runs/images/lane_rf8_placed.png)

![the routed top of run top-final-1 on the outline before rtl-freeze-6, 580.608 x 290.25 um: the four lanes along the north edge, the output SRAMs at the west end and the strip below](runs/images/roatan_ism_final_routed.png)

The design is **not signed off** as a whole, and no layout of the current
RTL has been routed. `make signoff` from a clean checkout of this commit
builds the lane through its tree stage and on; how far it gets is stated in
`runs/lane_revision.rst`, and it reaches no sign-off run in the runs recorded
there. The current RTL (tag `rtl-freeze-8`, commit `9404b0d`) changes the
lane in two ways from `rtl-freeze-7`. The loader writes a key's delete words
to the pair's `D` memories beside the posting words to `W`, so a key with a
small delete array ahead of a bitmap loads in 256 cycles (run `rate_delete`,
256 + d cycles before). The lane buffer's read side is cut into eight
slices, each with its own copies of the read select, so the select no longer
fans out across the lane. The sequencer switches to the next output key
without waiting for the current key's whole load: the new key's tail slots
follow the load of the pair that they read word by word, owed words come
from the lane's progress in the same cycle, and a lane that starts a key
undecided joins it before the switch. The loader takes a whole window in one
step, however many words its entries touch, and builds one finished word a
cycle at the head of a 15-place queue. Each lane buffers 128 beats of input
in four SRAMs ahead of a four-beat register front, so the stream can run a
key ahead of the loads. Every directed rate run passes at 16 and at 32
entries a cycle except two known misses held by their rows in
`signoff/pending`: `rate_random` (4,096 random entries over all 256 words in
one lane: 258 and 259 cycles on two of its three contents) and `rate_uneven`
(4,096 entries with 24 a word in one half and 8 in the other: 308 to 321
cycles at 16 entries a cycle, 256 at 32). Loads with a delete container
larger than one window item ahead of a full posting container also take
more than 256 cycles (specification, Throughput). The lane has 69,512 cells
at synthesis (sign-off's size check allows 72,000), 11,532 flops and twelve
SRAMs, so the SRAM count is 50 where the plan had 34, and the block's
content is 119,797.5 um2. The die is 694.224 x 365.04 um (47.3% of that
content) with lanes of 154.224 x 288.9 um, inside the locked die-area goal of
253,535 um2. The top has 12,252 flops and so nine `clk` scan chains, 42 scan
ports in all. The lane's placement (`lane-rf8-place`, `NUM_CORES=8`) reads
-238.5 ps of setup at SS, an estimate, from the slot command into the delete
memories' chip enable and in the loader queue's head, and the setup repair
after its tree stays near -131 ps from its 590th step on (`lane-rf8-1`);
two bounds tried on that repair did not hold it (`runs/lane_revision.rst`).

The layouts of `rtl-freeze-6`, the revision before, stay as records: its
lane was routed with no router violation (`lane-rf6-1`: -81.6 ps of setup at
its final stage; the second timing round's detailed route reached no
violation when the session that ran it ended) and its top was placed
(`top-grt-13`). Neither reached views or sign-off.

Earlier layouts stand for earlier RTL. The lane RTL of `rtl-freeze-4` gives
SIGNOFF PASS at 1.0 GHz after two timing rounds on its extracted route (run
`lane-fixed-2`, commit `617542e`), and its 1.05 GHz revision, four timing
ECO rounds on that routed database, gives SIGNOFF PASS at 0.952 ns (run
`lane-eco-8`, commit `4ede03c`: 2.38% of the cells changed, largest move
0.918 um); those ECO scripts stay in the tree and run at that commit. The
top was routed with no router violation on the outline before (run
`top-final-1`, on the views of an earlier lane round) and failed sign-off on
setup, hold, slew, 13 pin shorts and four unbuffered scan inputs. Its
rebuilds reached the global route only, last on `rtl-freeze-5`
(`top-grt-12`: -28.5 ps at six endpoints after the global route's repair,
-97.4 ps of setup and -81.8 ps of hold at the end of its route stage,
estimates).

- Outline of `rtl-freeze-7`: the die is 694.224 x 365.04 um (253,420 um2,
  1.90 to 1), 47% of the synthesized content of 119,161.5 um2, with the
  76.14 um strip, the output SRAM column and four lanes of 154.224 x
  288.9 um; a lane's buffer SRAMs stand in two columns below its working
  tier (`runs/outline.rst`, `lane-outline-rf7`). Outline of
  `rtl-freeze-6`: 580.608 x 338.31 um (196,425 um2,
  1.72 to 1), 47% of the synthesized content of 92,332 um2, with the
  76.14 um strip, the output SRAMs in a column at the west end of the lane
  row and four lanes of 125.82 x 262.17 um with 6.69 um channels
  (`runs/outline.rst`). The outline before, 580.608 x 290.25 um with lanes
  of 125.82 x 214.11 um, met the die-area goal of 168,640 um2 (sign-off's
  goal item passes on `top-final-1`), and `make check-levels` passed every
  item on `top-final-1` with `lane-fixed-2` (52.7% of the die used over all
  levels).
- Lane: `make ism_lane-fixed` takes it from RTL through its final stage and
  two timing rounds on the extracted route. Its tree stage and global route
  at this commit give databases identical to run `lane-close-4`
  (`NUM_CORES=8`), which misses setup by 75.5 ps at SS before the rounds.
  The first round (`flow/lib/eco.tcl`) sizes slew drivers, splits and
  repeats long nets, repairs setup by sizing and threshold swaps and adds
  hold cells off the port nets (`lane-fix-7`: -19.3 ps, four slew pins). The
  second (`flow/ism_lane/fix_again.tcl`, `flow/lib/eco_split.tcl`) moves
  the far loads of long nets to a buffer of their own where a slew pin is
  over the limit or a setup path's delay lies in one wire with eight or more
  far loads, then sizes again. Sign-off of `lane-fixed-2`: setup +10.2 ps at
  SS, hold +10.1 ps at FF, no slew pin over, DRC and LVS clean, 86.3 mW,
  27 checks passing (`runs/lane_closure.rst`).
- Top, last routed run: the lanes' clock pins are held off the tree builder and fed by a
  branch of their own, and the top's tree, the port branch and the lanes are
  padded at their roots on a global route (`runs/clock_structure.rst`). On
  lane-close-4's views the route ends with no violation after 30 passes of
  the router (`top-final-1`, `NUM_CORES=12`, about two hours). Sign-off
  without DRC and LVS reads setup -86.8 ps at SS on 206 endpoints, hold
  -213.5 ps at SS and -166.6 ps at FF, 365 slew pins at SS, the port
  registers 64.8 ps off their mean, and passes equivalence, the RTL and
  gate-level runs, crossings, power, IR drop, placement, macros, grid,
  parasitics and the constraint checks. The hold misses lie between clock
  branches whose unshared insertion (about 1.1 ns at SS) carries the derates
  on both sides, and the resizer's hold repair, which buffers at the
  drivers, stalls on them (`runs/top_closure.rst`).
- Top, this revision: the fix stage on `top-final-1` with the lane's final
  views (`top-fix-3`) did not converge in its detailed route and was
  stopped. The top is now built on the lane's final views and GDS; its tree
  stage pads the plain registers of each leaf to the gated ones
  (`top-grt-4`), and its route stage makes the port repairs and the hold
  repair at the global route (`flow/roatan_ism/route_hold.tcl`). A path
  probe of `top-grt-5` found each failing class behind one startpoint or
  one clock gate, and four changes followed (`top-grt-7`): the merge
  registers the merged word's nonzero flag for the encoder (U9), the
  sequencer registers that one lane's status reaches are held under that
  lane during global placement (`flow/roatan_ism/place_anchor.tcl`), clock
  gate enables leave their logic ahead of the repair buffers, and the route
  stage repairs slew and setup around the delay cells. The input stage's
  data gate is now enabled from registers (U10, `top-grt-10`). At the
  global route before the delay cells the top reads -25.3 ps at seven
  endpoints (TNS -63.9 ps); the delay cells that mend -246.9 ps of hold
  take setup to -205.7 ps at 2,306 endpoints, and after a repair around
  them and the give-back the stage ends at -70.8 ps of setup (TNS -2.77 ns)
  and -64.0 ps of hold (TNS -25.0 ns), estimates. The repairs after them
  stopped at EST-0104 in `top-grt-6` to `-9`, until an estimate from the
  placement cleared the estimator's stale list (`runs/top_closure.rst`).
- Lane, 1.05 GHz revision: `make ism_lane-eco` runs four rounds on
  `lane-fixed-2`'s routed database at 952 ps (`flow/eco/level.mk`): the
  first sizes, swaps and buffers within the change budget and routes every
  signal net again (`lane-eco-5`: -52.6 ps at sign-off), the second and
  third reroute only the changed cells' nets (`lane-eco-6`: -8.1 ps and 13
  slew pins; `lane-eco-7`: -3.6 ps on one endpoint behind a chain of hold
  buffers), and the fourth first takes delay cells on failing paths a size
  down where hold allows (`flow/ism_lane/eco_trade.tcl`, `lane-eco-8`: one
  HB4 to HB3). `make check-eco-lane` passes on it (1,151 of 48,314 cells
  changed, 2.38%; largest move 0.918 um; macros, pins, outline and the 571
  clock tree cells unchanged; SLVT 10.9%) and the whole ECO sign-off gives
  SIGNOFF PASS (`runs/eco.rst`).
- RTL revision after the freeze, tagged `rtl-freeze-3` (commit `c6a93e4`;
  `rtl/` is unchanged after it). After `rtl-freeze-2` (commit `9e49a83`) two
  changes at the top, for timing, each reviewed from the specification and
  the change alone (design review U9 and U10): the merge registers a flag
  for any set bit of the merged word, which the encoder reads instead of
  reducing the word itself, and the input stage's `in_data` gate is enabled
  by the valid flag of the waiting entry instead of the send decision. `make
  prove-merge-flag` and `make prove-input-gate` prove each equal to the
  revision before at what it drives, and fail on a faulted copy. Every bench
  run passes at both levels and the workload measures 256.00 cycles per
  container (`runs/bench.rst`).
  Three directed cases (`make bench-directed`) cover the sequencer's early
  switch, an empty delete-only key with both pairs busy and `cmd_clear`.
- RTL revision `rtl-freeze-4` (commit `69bd295`, the top only; design review U11 to U16, each
  reviewed from the specification and the change alone, findings Y1 to Y6
  and Z1 to Z6). The merge ends only once every lane's loader has taken its
  end header and every beat sent to it, so a merge that ends on a key with
  only a delete container no longer leaves the rest of that container in
  the lane buffer for the next merge (U11). A head read waits, in every
  cycle, until the load of its key can owe no more words than the room of
  the unseen port cycles, with the highest word of the container reported
  by the input stage, so reads no longer halve a load (U12). The next key
  is chosen without waiting for a later header: a lane that could still
  send the key starts it undecided, with its head words held until a later
  triple, its end header or its own header settles it (U13). A delete-only
  key's slots go to its lane as bubbles (U14), payload beats are taken at
  full rate after three end headers (U15), and the encoder's packer and the
  buffer handover lose no cycle between containers (U16). Seven directed
  runs (`make bench-directed`, outside sign-off's bench of twelve runs)
  check the merge end and the rate in the cases of these faults: all pass
  at 256 cycles, except two listed misses whose causes lie in the lane,
  `rate_entries` (consecutive 4,096-entry arrays in one lane, 258 cycles:
  the loader's close and header cycles) and `rate_lanes` (four lanes with
  one entry in every word of every key, 610 cycles: the lane buffer of four
  beats and the stream's order). The top has 11,607 `clk` flops and 65,351
  cells at synthesis (11,426 and 59,816 before).
- RTL revision `rtl-freeze-5` (commit `6142f7a`, the lane's loader and the
  top's sequencer; design review U17 and U18, reviewed from the
  specification and the change alone, findings Q1 to Q5). The loader takes
  an array's first window in its header's cycle and closes a container's
  last word in the operation of its last window, so consecutive arrays of
  4,096 entries with 16 in every word load in 256 cycles (`rate_entries`,
  258 before, now a run that must pass, with two faults in `make
  bench-directed-bad`). The sequencer's last-word bound is read from its
  registered limits, off the lanes' status path that led `top-grt-11`'s
  global route. A new listed miss, `rate_spread` (4,096 random entries in
  200 words a key, up to 262 cycles), shows the loader's remaining limit of
  two words a cycle. The lane has 43,157 cells at synthesis (43,660 before).
- RTL revision `rtl-freeze-6` (commit `b565419`, the lane only, ports
  aside; design review U19 to U21, reviewed from the specification and the
  change alone, findings R1 to R8). The lane buffer holds ten beats below
  32 entries a cycle, so a lane's key of nine beats waits there while the
  other lanes' beats pass (`rate_lanes`, four lanes and then three with one
  entry in every word: 610 and 492 cycles before, 256 now). A bitmap beat
  goes through the merge stage's operation registers whenever the gather
  stage is empty (`rate_kinds`, bitmaps after arrays: 257 before). A gather
  step takes up to three word groups and pushes every finished word, the
  queue holds seven words with three pushes a cycle, and its room counts
  the advancing step's own words (`rate_spread`: 262 before). All three
  are runs that must pass, and `make bench-directed-bad` fails four faulted
  copies on them. The lane has 62,881 cells and 11,207 flops at synthesis
  (43,157 and 7,277 before) and eight scan chains, so the top has 41.
- RTL revision `rtl-freeze-7` (commit `9c589aa`; design review U22 to U24,
  reviewed from the specification and the change alone, findings S1 to S6).
  The sequencer's switch waits only for undecided lanes, tail slots follow
  the previous key's load (`rate_shift`: up to 258.73 cycles before), owed
  words come from fresh progress (`rate_handover`: 256.10 before), and an
  undecided lane joins the chosen key before the switch (`rate_undecided`:
  259 before). The loader takes a whole window a step (`rate_windows`: 300
  before). The lane buffer holds 128 beats in four SRAMs (`rate_long`: up
  to 406 before). All five are runs that must pass, at 16 and at 32 entries
  a cycle, and `make bench-directed-bad` fails faulted copies on them. The
  top has 12,252 flops, so 42 scan ports.
- The hand-off (`make handoff`, `doc/integration.rst`): the lane's trees of
  both revisions are built on the current outline from `lane-fixed-2` and
  `lane-eco-8` (`make handoff-rev1000-ism_lane handoff-rev1050-ism_lane`);
  the top's rules were tried on the previous outline's databases only
  (`runs/handoff.rst`).

Figures come from commit `617542e` for the lane (`lane-fixed-2`) and the
top (`top-final-1`, built at commit `4c9d284`'s flow), from commit `5288f32`
for `top-fix-3` and `lane-eco-5`, from commit `bd281ac` for `top-grt-1`, from commit `356a85f` for `top-grt-2`, from commit `4ede03c` for `lane-eco-6`
to `lane-eco-8`, `top-grt-4` and `top-grt-5` (`top-grt-4` without the route
stage's give-back, which that commit adds), from commit `d1fee96` for
`top-grt-7` (with the route stage's repair after the give-back, not
committed) and `top-grt-8`, from commit `ef1ab7e` for `top-grt-9`, from
commit `59864dc` for `top-grt-10` and the top's bench, coverage and
mutants at `rtl-freeze-3`, from commit `69bd295` (tagged `rtl-freeze-4`) for the
top's bench, coverage, mutants, directed runs and synthesis counts at that
revision, from commit `2365e57` (RTL tagged `rtl-freeze-5` at `6142f7a`)
for the bench, coverage, mutants, directed runs and synthesis counts of
`rtl-freeze-5` and for `lane-rf5-1`, from commit `b215207` for
`top-grt-12`, from commit `b565419` (tagged `rtl-freeze-6`) for the bench,
coverage, mutants, directed runs and synthesis counts of `rtl-freeze-6` and
for `lane-rf6-1` (its flow at commit `b565419`, the outline run at
`7bc31e6`), from commit `9c589aa` (tagged `rtl-freeze-7`) for the bench,
coverage, mutants, directed runs, synthesis counts and outline of
`rtl-freeze-7` and for `lane-outline-rf7`, from commit `df28cda` (RTL tagged
`rtl-freeze-8` at `9404b0d`) for the bench, coverage, mutants, directed runs,
synthesis counts and placement of the current RTL and for `lane-rf8-1`, from
commit `3a53dd8` for the first clean
run of `make signoff` and `lane-rf7-grt-1` and `-2`, from commit `3f35657`
for `lane-rf7-1`, from
commit `b097081` for the bench, coverage, mutants and directed cases, and
from the commits named in `runs/README.rst` for the other runs. CI (`.ci/run`
on a fresh clone, empty home) passed on `617542e`, `dd34522`, `6b71ca4`,
`daf1503`, `87564c9`, `23747ed`, `2479b10` (`rtl-freeze-4`), `2365e57`
(`rtl-freeze-5`), `f8d34bf`, `c9f376f` (`rtl-freeze-6`, 27.5 min), `89b1d72` (32.9 min) `9c589aa`
(`rtl-freeze-7`, 42.3 min beside other jobs) `df28cda` (`rtl-freeze-8`,
42.6 min beside other jobs) and `aec36f1` (46.8 min beside other jobs).
Figures that involve the SRAMs' typical-only view are estimates.

| Target | Bar | Measured | Source |
|---|---|---|---|
| Output rate, sustained workload | at most 256 cycles per container | 256.00 | bench run `test=workload`, `bench_cycles_per_container`, both levels |
| Output rate, directed rate runs | every interval at most 256 cycles | 256 at 16 and at 32 entries a cycle in `delete_end`, `rate_load`, `rate_choice`, `rate_idle`, `rate_mix`, `rate_entries`, `rate_lanes`, `rate_spread`, `rate_kinds`, `rate_windows` (300 before), `rate_undecided` (259), `rate_shift` (261), `rate_handover` (258) and `rate_long` (406); `rate_delete` (269 and 272 before the delete head); `rate_random` is a known miss at 16 (256, 258 and 259 on its three contents; 256 at 32) and `rate_uneven` at 16 (308, 311 and 321; 256 at 32) (`rtl-freeze-8`) | `make bench-directed`, `make bench-entries32` |
| Merge end after keys with only a delete container | every merge completes | all 13 merges of `delete_end` complete (`rtl-freeze-4`) | `make bench-directed` |
| Bench runs against the model | 12 of 12 | 12 of 12 at both levels (RTL); gate-level runs pass on `lane-fixed-2` and `top-final-1` | sign-off's bench and gatesim checks |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | sign-off's coverage check |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30 and 19 of 20, lane 28 of 30 and 19 of 20 (`rtl-freeze-8`, after new stimulus in `overrun` for the top's new survivor, `runs/bench.rst`) | sign-off's mutants check (survivors in `runs/bench.rst`) |
| Lane cells | plan 48,000, sign-off's size check at 1.5 times | 69,512 at synthesis (`rtl-freeze-8`, 1.45 times the plan; 67,961 at `rtl-freeze-7`) | synthesis of the current RTL |
| Top cells (lanes as blocks) | ceiling 120,000 | 64,785 at synthesis, and sign-off's size check passes (`rtl-freeze-2`); 59,816 in the synthesis report of `top-grt-10` (`rtl-freeze-3`); 65,363 at sign-off's synthesis of `rtl-freeze-4`, whose size check passes (65,351 in the flow's) | `signoff run --only lock,size` |
| Outline | at most 253,535 um2 (locked goal, 47% of `rtl-freeze-7`'s content), near 2:1, lane channels at most 12 um | 694.224 x 365.04 um (253,420 um2, 1.90), channels 6.69 um, 47% of `rtl-freeze-7`'s content of 119,161.5 um2 | `runs/outline.rst`; sign-off's goals check |
| Starting utilization over all levels | 47% | 52.7% routed (`top-final-1` with `lane-fixed-2`) | `make check-levels` |
| Global route overflow | 0 | lane 0 (`lane-close-4`, 781 mm); top 0 (`top-route-1`, 1,422 mm) | route stage logs |
| Detailed route | no violation | lane 0 after 18 passes (`lane-close-4`) and after each timing round; top 0 after 30 passes (`top-final-1`), but 13 pin shorts to VSS at sign-off | route logs, sign-off's routing check |
| Lane setup, SS | WNS 0 | lane RTL of `rtl-freeze-4`: +10.2 ps (`lane-fixed-2`, commit `617542e`); -19.3 ps after the first round (`lane-fix-7`), -75.5 ps before it; `rtl-freeze-5`: -122.3 ps at the end of the global route stage (`lane-rf5-1`, estimate), its detailed route not finished | `signoff run signoff/ism_lane.toml` |
| Lane setup at 0.952 ns, SS | WNS 0 for the ECO revision | +20.4 ps (hold +5.8 ps) after four rounds (`lane-eco-8`, commit `4ede03c`: 2.38% changed, largest move 0.918 um, SIGNOFF PASS); -3.6 ps on one endpoint after three (`lane-eco-7`), -52.6 ps after one (`lane-eco-5`), -37.8 ps before the rounds | `signoff run signoff/ism_lane_eco.toml`, `make check-eco-lane` |
| Lane hold | 0 | met at every corner, +10.1 ps at FF (`lane-fixed-2`) | `signoff run signoff/ism_lane.toml` |
| Top setup, SS | WNS 0 | -86.8 ps on 206 endpoints (`top-final-1`, on an earlier lane round's views); at the global route on the lane's final views -25.3 ps at 7 endpoints before the hold cells and -70.8 ps at the end of the stage (`top-grt-10`), -155.9 ps after the hold cells and the give-back (`top-grt-5`); on `rtl-freeze-5` -28.5 ps at 6 endpoints before the hold cells and -97.4 ps at the end of the stage (`top-grt-12`), estimates | `signoff run signoff/roatan_ism.toml --only timing,...`; route stage log |
| Lane sign-off | SIGNOFF PASS | lane RTL of `rtl-freeze-4`, not run at `rtl-freeze-5`: SIGNOFF PASS (`lane-fixed-2`): 27 checks in the run with `--record`, 28 with the record in a second run on the same database: no slew pin over, DRC and LVS clean, 86.3 mW, IR drop 0.50% | `signoff run signoff/ism_lane.toml` |
| Lane sign-off, 1.05 GHz revision | SIGNOFF PASS | SIGNOFF PASS at 0.952 ns (`lane-eco-8`, commit `4ede03c`): 29 checks in the run with `--record`; setup +20.4 ps, hold +5.8 ps, 88.3 mW, IR drop 0.52% | `signoff run signoff/ism_lane_eco.toml --record` |
| Lane release runs | SIGNOFF PASS with `--release` | both revisions pass (`lane-release-1`: 28 checks at 1.0 GHz on `lane-fixed-2`, 30 at 0.952 ns on `lane-eco-8`, records compared) | `signoff run ... --release` |
| Top hold | 0 | -213.5 ps at SS, -166.6 ps at FF (`top-final-1`, no repair); -82.2 ps at the global route after 6,472 delay cells (`top-grt-5`, estimate); -246.9 ps before 9,845 delay cells and -64.0 ps at the end of the stage (`top-grt-10`, estimate) | sign-off's slack check; route stage log |
| Flat setup and hold | WNS 0 | func setup -448.1 ps at SS, hold -215.1 ps at SS and -166.6 ps at FF; shift hold -132.5 ps at SS | `make flat-timing` on `top-final-1` with lane-close-4's final netlist |
| Lane and top DRC, LVS, IR drop | clean, at most 1.5% | lane passes all three (`lane-fixed-2`); top (`top-final-1`): DRC and IR drop pass, LVS joins VSS to three west pins | sign-off runs |
| Port registers about the mean | within 47.6 ps | lane 18.4 ps at FF (`lane-fixed-2`); top 52.8 ps at SS and 36.3 ps at FF (`top-final-1`) | `make check-clocks` |
| Scan chains | at most 1,500 flops | lane 8 chains of about 1,442 (`rtl-freeze-8`, synthesis); top 9 `clk` chains of at most 1,353 and one `reg_clk` chain of 75, 42 in all | specification, scan |
| SLVT share | at most 35% | lane 9.0% (`lane-fixed-2`), top 11.8% (`top-final-1`) | `make check-levels` |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), with the
floorplan and both levels' clock trees derived in the specification; the
reference model and cases; the RTL revision `rtl-freeze-8` with its bench,
coverage, directed cases and rate runs, every one of which passes but the
known misses `rate_random` and `rate_uneven`; the outline of `rtl-freeze-7`,
which holds `rtl-freeze-8`'s content at 47.3%. For the lane RTL of
`rtl-freeze-4` only: the lane at 1.0 GHz, from RTL through two timing
rounds on its extracted route to SIGNOFF PASS (`lane-fixed-2`), with its
scan shift and four-state runs passing on its netlist; the lane's 1.05 GHz
revision, four timing ECO rounds on that database to SIGNOFF PASS at
0.952 ns (`lane-eco-8`) with `make check-eco-lane` passing, both revisions
passing `signoff run --release` (`lane-release-1`) and their hand-off trees
built. On the outline before: the top's detailed route with no router
violation (`top-final-1`), whose four-state run passes, and `make
check-levels` passing on both routed levels. The flow's settings taken from
one place by every stage that loads a database; the ECO stage, its change
check and its sign-off configurations, and the hand-off targets and
integration notes (whose databases are those of `rtl-freeze-4`'s lane).

Open, each listed in `signoff/pending` or below:

- The output rate in three kinds of load, all held by the lane (the
  specification's Throughput section): a lane that takes every key with a
  delete container larger than one window item (a run list, a bitmap or an
  array of more than `ENTRIES_PER_CYCLE` entries) ahead of a full posting
  container, whose delete words but the last place's still take port
  cycles (263.8 cycles with delete runs ahead of bitmaps, 272 with 16 words
  of 16 entries, in scratch runs; a delete array of up to 16 entries ahead
  of a bitmap now loads in 256, run `rate_delete`); 4,096 random entries
  over all 256 words, where the pair's port has no spare cycle and the
  first keys of such a stream lose a cycle or a few (`rate_random`, a known
  miss at 16 entries a cycle, 258 and 259 cycles); and an array with a
  dense and a sparse stretch in either order, which needs about 64 words of
  lead that neither the queue's registers nor the lane's SRAMs hold
  (`rate_uneven`, a known miss at 16 entries a cycle, 308 to 321 cycles,
  256 at 32). At 8 entries a cycle the directed bench does not run (`make
  bench-entries32` runs 32 only). Two scratch cases of the eighth review
  gave a few intervals above 256 with no cause found (R8), and one chained
  merge of the ninth review's scratch runs (r3_115) was stopped without a
  verdict.
- The layout of `rtl-freeze-8`: the lane's placement reads -238.5 ps of
  setup at SS (estimate, `lane-rf8-place`) on the slot command into the
  delete memories' chip enable and in the loader queue's head, and its
  setup repair after the tree stays near -131 ps from its 590th step on,
  where every run so far was stopped (`lane-rf8-1` to `-3`,
  `runs/lane_revision.rst`). Two trials that register the pair select and
  split the queue head (`lane-slot-1`, `-2`) were not taken: the better
  one reads -197.9 ps but doubles the TNS and puts logic ahead of the lane
  inputs' registers. The path that remains worst, the merge stage's window
  entries into the queue's places, needs a further timing revision. Neither
  level has a route, views or sign-off at this revision, and the top's
  floorplan and placement on the new die have not run with real lane views.
- `make signoff` on this commit reaches no sign-off run in the runs recorded
  (`runs/lane_revision.rst`): the lane's chain of tree, route, final stage,
  two timing rounds and views takes longer than any run made so far, so its
  sign-off, the top, both ECO revisions and the project's checks on their
  databases have not been reached. Sign-off's record (`runs/signoff.csv`)
  holds figures of earlier RTL.
- The SRAM count: the lane buffer's four SRAMs a lane make 50 SRAMs where
  the plan has 34, and the locked lane limits give a power figure for the
  pair SRAMs only (`macro_mw.fakeram_256x128`), so the lane buffer SRAMs'
  power rests on their Liberty alone at sign-off.
- The lane's layout at `rtl-freeze-6` (`lane-rf6-1`, `runs/lane_closure.rst`):
  routed with no violation after 23 passes; setup -81.6 ps at 362
  endpoints at the final stage (TNS -1.67 ns, worst at the queue's head into
  a pair's write data) and hold +8.2 ps. Its first timing round mends setup
  to +15.0 ps on its estimate, but its detailed route stopped twice on pins
  without access (FLW-1011), was started again each time with their nets'
  wires removed, and ended with 3,067 violations (mostly shorts and
  end-of-line keep-outs on M2 to M5), against none after the final stage.
  The cause was not traced. The second round's detailed route on that
  database reached no violation after about 41 minutes and was stopped in
  its fill step when the session ended; the views, sign-off at 1.0 GHz and
  the 1.05 GHz ECO of that revision have not run, and its RTL is now
  superseded.
- The top of `rtl-freeze-6` was placed on the lane's final-stage views
  (`top-grt-13`, `runs/top_closure.rst`) and has no tree, route or
  sign-off; no top layout of any revision has passed sign-off.
- The top's layout at `rtl-freeze-5` (`top-grt-12`, on the lane views of
  `rtl-freeze-4`): -28.5 ps at six endpoints after the global route's
  repair, the input stage's last-word multiplexer leading; -352.6 ps
  after the port repairs (the jump was not traced); -97.4 ps of setup and
  -81.8 ps of hold at the end of the route stage (estimates). The worst
  path at the end runs from the input stage's `work_base` into the
  registered last-word bound across 256 ps of skew between the port branch
  and the core; a registered copy of the progress without `W` would take
  `work_base` out of it, and was not made. No detailed route, fix stage
  or sign-off of the top has run at either revision (`runs/top_closure.rst`).

- The top at 1.0 GHz (`top-final-1`, lane-close-4's views and GDS, before
  a fix stage): setup -86.8 ps at SS on 206 endpoints; hold -213.5 ps at
  SS and -166.6 ps at FF on 2,102 to 2,789 endpoints; 365 slew pins at SS
  and one capacitance pin; 13 shorts of west pins to VSS; four scan inputs
  without a buffer; port registers 64.8 ps off their mean at SS (52.8 ps
  spread by `make check-clocks`, against 47.6 ps); clock slew 207.6 ps at
  TT at the reset synchroniser; the lane's own run is on another GDS than
  the one the top carries. LVS of the routed top joins VSS to three of the
  same west pins; DRC passes (on 354 of its 1,770 windows, as sign-off
  samples them, in 123 minutes). The fix stage on it (`top-fix-3`) was
  stopped in a detailed route that did not converge. The rebuild on the
  lane's final views has reached the global route only (`top-grt-10`:
  -25.3 ps of setup before the delay cells and -246.9 ps of hold, -70.8
  and -64.0 ps at the end of the stage, estimates). The hold misses lead in the encoder (1,111 endpoints on a
  probe of the tree stage) and run from the core's registers into those of
  the port branch, clocked about 250 ps later on a fresh global route (922.2
  against 1,180.6 ps at the worst such path). A tree stage that brings the
  core's leaves to the port branch's latency was not made
  (`runs/top_closure.rst`).
- The top's hold misses come from the unshared clock insertion of its three
  branches (about 1.1 ns at SS), where the derates act on both sides. The
  delay cells at the loads mend all but the endpoints without setup room
  (271 in `top-grt-2`); sharing more of the padding between the branches
  would need fewer of them. Clock skew by leaf was weighed and not run: the
  worst leaves have too little slack on their outputs (`runs/top_closure.rst`).
- Flat timing (`make flat-timing` on `top-final-1` with lane-close-4's final
  netlist): setup -448.1 ps at SS in func (2,254 endpoints) on the input
  stage's `in_data` paths into lane 3, against -86.8 ps at the top's own
  sign-off with the lane's view; hold -215.1 ps at SS and -166.6 ps at FF
  in func, -132.5 ps at SS in shift. The gap between the flat and the
  levelled setup was not traced.
- The 1.05 GHz revision of the top: its ECO waits for the top at 1.0 GHz
  and was not run. Whether the lane's rounds still reproduce from a clean
  build at one pinned thread count was not checked: its four rounds ran at
  `NUM_CORES` 12, 8, 6 and 6 (`runs/eco.rst`).
- Mutant survivors: in the lane the buffer's `header[0]` and `in_header_q`
  stuck at 1, the pair state's `slot_first` stuck at 1 and its `read_out`
  set when freed (equivalent from the top's ports, per the bench record);
  at the top the aligner's `read_valid`
  reset value and the merge's `track_clear` reset (equivalent under the
  16-cycle minimum reset).
- Repeated code: the row and column decode of the word builders in
  `rtl/ism_loader_merge.v` and `rtl/ism_loader_queue.v`, and the SRAM
  wrappers and their models, one a macro; the leaf buffer search of `scripts/sram_clock.tcl` in
  `scripts/clock_trunk.tcl`, the parse of the slew report in two procedures
  of `flow/lib/eco.tcl`, and the making of a new buffer and its net in
  `flow/lib/eco_split.tcl`, `eco_split_slew` of `flow/lib/eco.tcl`,
  `flow/lib/eco_hold.tcl` and the two port repairs of
  `flow/roatan_ism/fix_ports.tcl` (the shared files are inputs of the
  lane's signed-off stages, whose edit would rebuild them); the round
  skeleton of `flow/ism_lane/eco.tcl` in `flow/ism_lane/eco_trade.tcl` (an
  edit of the first would rebuild the ECO's first three rounds), and the
  padding loop of `pad_branches` (`scripts/clock_trunk.tcl`, an input of
  the lane's tree stage) in `pad_core_leaves`
  (`flow/roatan_ism/clock_tap.tcl`).
- The router's stops on pins without access point (DRT-1231) after a round
  on a routed database: each costs a first pass (about 30 minutes at the
  top); their cause was not found. Two mutants of the top (the input
  stage's report queue) are killed by a single interval of 257 cycles, a
  thin margin. Two checks of the directed top probe (a head slot with no
  pair yet, a tail slot after its pair's release) have not been seen to
  fail on a faulted copy.
- Not run: the top's hand-off on the new outline, the top's ECO, the top's
  release runs, the `v1.0` tags and the release as a whole.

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
the top's synthesized netlist. It also runs `make bench-directed`, which took
7.5 min at `NUM_CORES=4` beside a placement job. That target simulates the
directed cases `early_switch`, `delete_busy` and `clear` (design review U7,
V14, V8) at both levels, with probes bound into the sequencer and the lanes
that show each situation being reached, sends the twelve sign-off runs
through the same probes, and runs the merge end and rate runs `delete_end`,
`rate_load`, `rate_choice`, `rate_idle`, `rate_mix`, `rate_entries`,
`rate_lanes`, `rate_spread`, `rate_kinds`, `rate_windows`, `rate_undecided`,
`rate_shift`, `rate_handover` and `rate_long`, every one of which must pass,
and the known miss `rate_random`, which must fail on its header intervals
alone while its row in `signoff/pending` holds it (`runs/bench.rst`).

The project's own checks outside CI: `make four-state-lane four-state-top`
(netlists), `make scan-shift-top`, `make bench-directed-bad`, `make check-levels` (utilization, outline,
channels, pins, routing layers, SLVT share), `make check-clocks` (skew,
insertion delay and port register spread) and `make flat-timing` (both levels'
final netlists in one session) and `make check-eco` (each level's 1.05 GHz
database against its 1.0 GHz one: cells added, removed, resized and swapped
and their share, the largest move, macros, pins, outline, clock tree and SLVT
share) and `make prove-merge-flag` (the merge and encoder with the merged
word's registered nonzero flag against those of the revision before it, a
sequential equivalence in Yosys of about a minute) and `make prove-input-gate`
(the input stage whose in_data gate follows the waiting entry against the revision before it, at its ports and at the lanes' input registers, about 30 s). Each has a `-bad` target that shows it failing on a faulted input. `make ism_lane-abstract` writes the views of the lane
after its last round, one corner a session, which the top's flow is built
against, and `make ism_lane-route-abstract` those of the lane's final stage,
which the top was built against up to `top-final-1`.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` on the lane and then the top, and runs the project's own
checks on the final databases and netlists; it takes hours and runs outside
CI. Each level is built before it is judged, and a step whose level was not
built is not started but counted as failed. At this commit it does not
reach a sign-off run: from a clean checkout the lane stops in its tree
stage (`runs/signoff_flow.rst`), so every later step fails, and the target
exits with an error. `runs/signoff.csv`, the record that sign-off's
`record` check compares a run with, holds the figures of the last recorded
runs, which are of earlier RTL (`lane-fixed-2` and `lane-eco-8` on the lane
of `rtl-freeze-4`, the top of `rtl-freeze-2`); no build of the current RTL
reproduces them. `make handoff` writes each level's GDS, LEF, Liberty by corner,
netlist, SPEF by corner, SDC by mode and a manifest, and the top's pin file,
under `build/handoff/REVISION/LEVEL/` for both revisions (`make
handoff-rev1000` or `handoff-rev1050` for one revision, `make
handoff-REVISION-LEVEL` for one level of it).

Other targets: `make ism_lane-final`, `make ism_lane-fix` (the lane's
first timing round after its final stage), `make ism_lane-fixed` (the
second, whose database is handed on), `make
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
