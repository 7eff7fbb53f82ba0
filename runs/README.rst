Runs
====

Each row is a run that decided something. Timing is setup at the SS corner
with 5% derates and 30 ps uncertainty, ideal clocks and parasitics estimated
from placement. The top's figures rest on stand-in views of the lane and are
estimates. Figures that involve the SRAMs rest on their typical-only view.
From ``top-cts-1`` on, the top's rows are timed on the built tree, and the
hold figure is the worst at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 10 10 10 12

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - lane-place-1
     - detailed placement
     - -2.9
     - -5.4
     - not judged (no tree)
     - not routed
     - not routed
     - 42,640 at synthesis
     - utilization 74.6% of the core with the SRAMs, 51.1% outside them
   * - top-place-1
     - detailed placement
     - -1.9
     - -7.6
     - not judged (no tree)
     - H 14,458 gcells over capacity, V 248 (estimate before routing)
     - not routed
     - 68,983 placed, 67,587 at synthesis
     - utilization of the rows 23.4%
   * - lane-outline
     - global placement, five outlines
     - not read
     - not read
     - not judged (no tree)
     - 23,827 at 128 x 184 um down to 74 at 170 x 250 um (short route)
     - not routed
     - 42,649 at synthesis
     - 38.7% to 69.9% of the core at synthesis
   * - lane-cts-1 to -5
     - clock tree, 160 x 240 um
     - 0.0 after repair
     - 0.0 after repair
     - +1.6 to +9.8 ps after 4,765 to about 10,000 added cells
     - not routed
     - not routed
     - 49,106 to 51,063
     - not read
   * - lane-route-1
     - global route, 165 x 240 um (detailed route not reached)
     - 0.0 after the tree
     - 0.0 after the tree
     - +9.8 ps after 5,041 hold buffers
     - 64 gcells (M5 43, M3 18, M2 3), 819 mm
     - not routed
     - about 49,000
     - 41.4% of the core at synthesis
   * - lane-cts-6
     - clock tree, chains in leaf-net order, HB cells for hold
     - -0.2 after repair
     - -0.2 after repair
     - +9.8 ps after 1,273 hold cells
     - not routed
     - not routed
     - 45,864
     - not read
   * - lane-route-2
     - GDS and the whole sign-off run
     - -84.5 (sign-off, extracted)
     - -9,150 (sign-off, extracted)
     - -229.9 ps at FF (sign-off), 180 endpoints
     - 0 (M3 and M5 at 0.10)
     - 0 after detailed routing; sign-off drc passes
     - 48,614
     - not read
   * - top-floorplan
     - placement, four output SRAM sites
     - -33.9 (SRAMs upright at the west end)
     - -87.2
     - not judged (no tree)
     - 1 gcell at the west end, about 59,000 on their side at the centre (short route)
     - not routed
     - 69,142
     - rows 14.5%
   * - top-views-1
     - placement on views of the lane's tree; clock tree stopped
     - -45.8
     - -821.1
     - -18.2 with ideal clocks
     - 60 gcells (short route)
     - not routed
     - 69,757
     - rows 14.6%
   * - top-cts-1
     - clock tree, repair stopped
     - -723 with the built tree (``scan_en`` single-cycle)
     - not read
     - not reached
     - not routed
     - not routed
     - 71,177
     - not read
   * - top-cts-2 to -4
     - clock tree with split clock gates; stopped or failed in repair
     - -162.6 to -142.1 with the built tree
     - -1,352 to -2,275
     - -102 after 10,870 buffers (stopped), then RSZ-0060 at the buffer cap
     - not routed
     - not routed
     - not read
     - not read
   * - top-cts-5
     - clock tree and repair, built tree, placement parasitics
     - -142.9
     - -2,163
     - -37.3 after 9,334 hold buffers (cap reached)
     - not routed
     - not routed
     - 80,862
     - not read
   * - top-grt-1
     - global route; repair on its parasitics stopped
     - -389.8 before repair, -285.7 when stopped
     - -98,458 (endpoints) before repair
     - -137.9 (fast corner, global-route parasitics)
     - 0 after 9 extra iterations
     - not routed
     - about 81,600
     - not read
   * - top-cts-6
     - clock tree on the platform's clock wire estimate, chains in leaf-net order, HB cells for hold
     - -185.3
     - -60,529
     - +9.5 after 4,261 hold buffers
     - not routed
     - not routed
     - 75,815
     - not read
   * - top-grt-2
     - global route of top-cts-6, no repair
     - -373.4
     - -150,129
     - -69.0 (global-route parasitics)
     - 0 after 9 extra iterations
     - not routed
     - 75,815
     - not read
   * - lane-eco-2
     - ECO round at 952 ps on lane-fix-7; stopped in legalization (DPL-0036, 16 new delay cells beyond 5 um)
     - -67.3 before, +1.9 after (round's estimate)
     - not read
     - -3.7 after (round's estimate)
     - not routed
     - not routed
     - 1,184 changed of 48,306 (2.45%): 109 added, 585 threshold swaps
     - not read
   * - lane-eco-3
     - ECO round at 952 ps on lane-fixed-2, far-load buffers first, new cells legalized without a limit; ECO sign-off slack, electrical and frozen
     - -37.8 before, +20.1 by the round's estimate, -72.8 at sign-off
     - -870.7, 28 endpoints
     - +5.1 at sign-off
     - not read
     - 0 after 21 passes
     - 1,098 changed of 48,314 (2.27%): 114 added, 573 new or resized, 525 swapped; largest move 9.342 um, 36 cells over 5 um (``make check-eco-lane``)
     - no slew pin over; SLVT 10.8%
   * - lane-eco-4
     - ECO round at 952 ps on lane-fixed-2, slew splits at the limit only, no slew sizing, new cells legalized first and resized ones within 5 um; ECO sign-off slack, electrical, frozen, routing
     - -37.8 before, +20.1 by the round's estimate, -38.5 at sign-off
     - -176.5, 14 endpoints
     - +5.3 at FF at sign-off (-10.5 by the round's estimate)
     - not read
     - 2,005 after 64 passes (two DRT-1231 retries)
     - 1,068 changed of 48,314 (2.21%): 103 added, 451 resized, 514 swapped; largest move 0.918 um (``make check-eco-lane`` passes)
     - 25 pins over the slew limit at SS; SLVT 10.8%
   * - lane-eco-5
     - lane-eco-4's round with every signal net routed again (``ECO_REROUTE=all``); whole ECO sign-off
     - +20.1 by the round's estimate, -52.6 at sign-off
     - -189.8, 13 endpoints
     - +4.5 at sign-off
     - not read
     - 0 after 20 passes (33,689 after the first)
     - 1,068 changed of 48,314 (2.21%), as lane-eco-4; ``make check-eco-lane`` passes
     - 26 checks pass (DRC, LVS, routing, electrical with no slew pin, frozen); slack fails; power at 952 ps passes once the workload runs at that period
   * - lane-eco-6
     - second ECO round on lane-eco-5, only the changed cells' nets rerouted; whole ECO sign-off
     - -52.6 before, +2.6 by the round's estimate, -8.1 at sign-off
     - -18.9, 3 endpoints
     - +5.1 at sign-off
     - not read
     - 0 (916 after the first pass)
     - 1,148 changed of 48,314 (2.38%)
     - 25 checks pass; slack fails and 13 pins over the slew limit on one net (``place14208``, 87 loads)
   * - lane-eco-7
     - third ECO round on lane-eco-6; whole ECO sign-off
     - -3.6 before, +18.1 by the round's estimate, -3.6 at sign-off
     - -3.6, 1 endpoint (``base_q[13]`` behind a chain of hold buffers)
     - +5.8 at sign-off
     - not read
     - 0
     - 1,151 changed of 48,314 (2.38%)
     - 28 checks pass, electrical with no slew pin; slack and record fail
   * - lane-eco-8
     - fourth ECO round on lane-eco-7, delay cells on failing paths a size down where hold allows; whole ECO sign-off with the record
     - -4.5 before (round's timing), +20.4 at sign-off
     - 0
     - +5.8 at sign-off
     - not read
     - 0
     - 1,151 changed of 48,314 (2.38%); largest move 0.918 um; SLVT 10.9% (``make check-eco-lane`` passes)
     - SIGNOFF PASS at 0.952 ns: 29 checks; 88.3 mW, IR drop 0.52%
   * - lane-release-1
     - ``signoff run --release`` on lane-fixed-2 (1.0 GHz) and lane-eco-8 (0.952 ns)
     - +10.2 and +20.4 at sign-off
     - 0
     - +10.1 and +5.8
     - not read
     - 0
     - as lane-fixed-2 and lane-eco-8
     - SIGNOFF PASS at both revisions (28 and 30 checks, records compared)
   * - top-route-1
     - detailed route and GDS of top-cts-6, no repair at global route
     - -373.4 at global route (estimate); sign-off not run
     - -150,129 at global route (estimate)
     - -69.0 at global route (estimate)
     - 0
     - 0 after 29 passes of the detailed router
     - 75,815 after the tree
     - not read
   * - top-route-1, sign-off
     - whole sign-off run on the routed top
     - -365.8 (sign-off, extracted)
     - -132,900 (1,521 endpoints)
     - -66.6 (480 endpoints)
     - 0
     - drc passes; 32 supply shorts at edge pins
     - 59,381 at synthesis (sign-off's count)
     - not read
   * - lane-fix-1
     - fix stage, clock round, on lane-route-2
     - -218.1 (sign-off, extracted)
     - -14,730 (422 endpoints)
     - -33.1 (3 endpoints)
     - incremental, 16 nets
     - 0 after 4 passes
     - 48,614 and 5 port buffers
     - not read
   * - lane-fix-2
     - fix stage, timing round, on lane-fix-1
     - -123.5 (sign-off, extracted)
     - -5,793 (146 endpoints)
     - passes
     - incremental, 1,641 nets
     - 0; drc and lvs pass
     - 42,641 at synthesis
     - not read
   * - top-fix-1
     - fix stage on top-route-1
     - -947.2 (sign-off, extracted)
     - -186,100 (1,550 endpoints)
     - -34.9 (323 endpoints)
     - incremental, 3,486 nets
     - 0 after 5 passes of the detailed router; 2 supply shorts in lvs
     - 991 cells added in the stage
     - not read
   * - top-fix-2
     - second fix stage on top-route-1: west edge pins moved, setup repair
     - -631.2 (sign-off's slack check alone, extracted)
     - -78,520 (1,007 endpoints)
     - -51.6 (228 endpoints)
     - incremental, 3,887 nets
     - 0 after 10 passes of the detailed router; routing, lvs and ir pass; drc not run
     - 929 cells added in the stage
     - not read
   * - lane-outline-b0 to -8
     - short global route of the placed lane at the new die's outlines
     - 0.0 at 125.82 x 244.08 with the groups by halves, -852.7 before them
     - not read
     - not judged (no tree)
     - 178,543 gcells with each pair facing its own channel; 152 at 125.82 x 214.11 with the groups by halves, the turned working tier and the split word gather (lane-outline-7)
     - not routed
     - 43,928 at synthesis (lane-outline-7)
     - not read
   * - top-outline-1 to -3
     - short global route of the placed top at 580.608 x 290.25 um
     - +12.3 with a 76.14 um strip (estimate, stand-in lane views)
     - 0.0
     - -1.2 before the tree
     - 111,860 gcells with a 46.17 um strip, 14,939 with the output buffers in an 86.4 um strip, 0 with a 76.14 um strip and the buffers in a column
     - not routed
     - 66,636 placed (top-outline-3)
     - utilization of the rows 22.7% (top-outline-3)
   * - lane-cand-1
     - detailed route of the 125.82 x 214.11 um lane, clock scripts of the previous outline
     - +0.9 after repair at global route (estimate)
     - 0.0
     - met with its 10 ps margin at global route (estimate)
     - 0 at global route (30 iterations), 840 mm
     - 0 after 17 passes of the detailed router
     - 43,928 at synthesis
     - density outside the SRAMs 0.421 at global placement
   * - lane-close-1
     - final stage (GDS), sign-off on extracted parasitics, commit 9321014
     - -132.9 at sign-off (138 trunk nets without full parasitics)
     - -14,470
     - -18.8 at FF, 32 endpoints
     - 0, 772 mm
     - 0 after 21 passes; sign-off's DRC and LVS pass
     - not read
     - 257 pins over the slew limit at SS
   * - lane-close-3
     - final stage (GDS), whole sign-off, commit b9660d8
     - -80.1 at sign-off (-128.1 at 952 ps)
     - -6,658 (-35,620 at 952 ps)
     - -1.3 at FF, one endpoint
     - 0, 779 mm
     - 0 after 23 passes; sign-off's DRC and LVS pass
     - 43,652 at synthesis, 48,253 after global route
     - 50 pins over the slew limit at SS; every other check passes
   * - lane-close-3, fix round
     - timing round on lane-close-3, rerouted and extracted
     - -281.2 at sign-off (+2.9 by the round's estimate)
     - -64,320
     - -17.1 at FF
     - not read
     - 0 after its detailed route (43 min)
     - 177 buffers and 5 hold buffers added, 123 resized
     - 180 pins over the slew limit at SS, worst 0.835 ns
   * - lane-close-4
     - final stage (GDS), taps padded on a global route, sign-off slack and electrical, commits 1bd6eb1 and 30f0d38
     - -75.5 at sign-off (-123.5 at 952 ps)
     - -9,172 (-40,230 at 952 ps)
     - +4.2 at FF
     - 0, 781 mm
     - 0 after 18 passes (71 min, 24.2 GB)
     - 84 tap padding buffers
     - 59 pins over the slew limit at SS; output budget -7.7 ps
   * - lane-close-4, fix round 1
     - timing round by sizing and threshold swaps, rerouted and extracted, whole sign-off, commit 30f0d38
     - -5.7 at sign-off (+5.0 by the round's estimate)
     - -14.9, 7 endpoints
     - +4.4 at FF
     - not read
     - 0 after its detailed route; sign-off's DRC and LVS pass
     - 197 resized (168 threshold swaps), 53 sized for slew, 14 hold cells
     - 16 pins over the slew limit at SS, 31 at FF; every other check passes
   * - lane-close-4, fix stage
     - the round with 15 ps of margin, split nets and hold cells off the port nets, commit 0b737ea; whole sign-off, SIGNOFF OPEN
     - -9.0 at sign-off (+15.0 by the round's estimate)
     - -12.8, 2 endpoints
     - +10.1 at FF
     - not read
     - 20 in the router's count after two DRT-0206 retries; sign-off's DRC, LVS and routing pass
     - 328 resized, 1 net split, 22 hold cells
     - 14 pins over the slew limit at SS, 16 at FF; every other check passes
   * - lane-fix-6
     - fix stage on lane-close-4 (tree stage and global route rebuilt identical at the top's clock commit), hold cells held, splits on the buffer's input; sign-off slack and electrical
     - -30.4 at sign-off (+1.5 by the round's estimate)
     - -107.7, 9 endpoints
     - +10.1 at FF
     - not read
     - 0 after its detailed route
     - 26 added, 130 resized or new, 280 threshold swaps
     - 8 pins over the slew limit at SS, worst 0.520 ns at a split copy's input
   * - lane-fix-7
     - fix stage as committed (splits on the buffer's output, second setup pass around the hold cells); sign-off slack and electrical
     - -19.3 at sign-off (+15.0 by the round's estimate)
     - -74.8, 9 endpoints
     - +10.1 at FF
     - not read
     - 0 after its detailed route
     - 29 added, 233 resized or new, 133 threshold swaps
     - 4 pins over the slew limit at SS, none at TT and FF
   * - lane-fix-7, second round
     - ``make ism_lane-fixed`` on lane-fix-7's extracted route, 10 ps of margin; whole sign-off (``-D round=fixed``)
     - -105.8 at sign-off (+10.6 by the round's estimate)
     - -2,453, 53 endpoints
     - +10.1 at FF
     - not read
     - 0 after its detailed route
     - 8 added, 28 resized or new, 21 threshold swaps
     - 7 pins over the slew limit at SS, worst 0.581 ns behind a second split
   * - lane-fixed-1
     - second round on lane-fix-7: far loads on buffers of their own (ten slew splits at a 10% margin, seven setup splits), then the first round's passes; sign-off slack and electrical
     - -47.3 at sign-off (+15.0 by the round's estimate)
     - -729.1, 30 endpoints, each behind a new far buffer
     - +10.1 at FF
     - not read
     - 0 after its detailed route
     - 21 added, 36 resized or new, 25 threshold swaps
     - no pin over the slew limit
   * - lane-fixed-2
     - second round with slew splits at the limit only, setup splits of eight loads or more and no slew sizing; whole sign-off with ``--record``
     - +10.2 at sign-off (+15.0 by the round's estimate)
     - 0
     - +10.1 at FF
     - not read
     - 0 after its detailed route; DRC and LVS pass
     - 5 added, 14 resized or new, 26 threshold swaps
     - SIGNOFF PASS, 27 checks; die 26,939 um2, 86.3 mW
   * - lane-eco-1
     - ECO round at 952 ps on lane-fix-6, routed; ECO sign-off slack and electrical
     - -85.4 at sign-off (-36.9 by the round's estimate; -78.4 before)
     - -1,528, 93 endpoints
     - +6.0
     - not read
     - 0 after its detailed route
     - 842 changed of 48,306 (1.7%): 5 added, 133 resized, 704 threshold swaps
     - 12 pins over the slew limit at SS, worst 0.662 ns at a split copy's input
   * - top-clock-5
     - tree stage padded on a global route, route stage's repair stopped (stand-in lane views)
     - -343 before repair, -209 when stopped
     - -141,531 before repair
     - -71.4 at the tree stage
     - 0 at the route stage
     - not routed
     - 6,592 cells added at the tree stage
     - port registers 27.6 ps about their mean at SS
   * - top-clock-6 to -8
     - tree builder alone on the routed lane's views, placement estimate
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 255, 154 and 0 delay buffers
     - gates 104, 93 and 20 ps ahead of their enable registers on average
   * - top-clock-9 to -14
     - tree stage trials, stopped at the tree's global route or in repair
     - -345.3 before repair, -43.8 after (top-clock-14, placement estimate)
     - -105 after repair (top-clock-14)
     - 5,895 endpoints, -211.3 ps (top-clock-14)
     - GRT-0116 in the incremental routes of -9 and -10
     - not routed
     - not read
     - port registers 164.6 ps (-10) to 22.4 ps (-14) about their mean at SS
   * - top-clock-15
     - tree stage, hold repair running at the time of the record
     - -338.3 before repair, -72.2 after (placement estimate)
     - -252 after repair
     - 4,982 endpoints, -233.1 ps before repair, -150.5 ps during it
     - 0 at the tree stage's first route; route stage not run
     - not routed
     - not read
     - port registers 22.4 ps at SS and 24.8 ps at FF about their mean; lanes +28 to +39 ps at SS against the top's registers
   * - top-route-1
     - route stage on lane-close-4's views, tree and global-route repair without hold repair; detailed route stopped after its first pass
     - -31.6 after the tree stage (placement estimate), -58.6 after the global route's repair
     - -474.9 over 15 endpoints after the global route's repair
     - -249.3 after the tree stage (placement estimate)
     - 0, 1,422 mm
     - 36,915 after the first pass (stopped)
     - 703 buffers and 1,583 resized at the global route
     - port registers 40.3 ps at SS and 58.7 ps at FF about their mean; lanes -13.9 to +70.7 ps at SS against the top's registers
   * - top-final-1
     - top-route-1's detailed route run to its end (NUM_CORES=12) and its final stage, on lane-close-4's views; sign-off in three runs (DRC on 354 sampled windows passes, LVS one short)
     - -86.8 at SS
     - -4,833, 206 endpoints
     - -213.5 at SS, -176.5 at TT, -166.6 at FF (2,102 to 2,789 endpoints)
     - 0; 1,261 mm after the detailed route
     - 0 after 30 passes of the router; 13 shorts of west pins to VSS at sign-off
     - 66,562 placed in the top (lanes as blocks)
     - 365 pins over the slew limit at SS; port registers 64.8 ps off their mean at SS; die area goal met (168,520 um2)
   * - top-fix-3
     - fix stage on top-final-1 with lane-fixed-2's views: port and pin repairs, far-load buffers, sizing, hold at the loads; detailed route stopped
     - -154.3 before, -166.2 after (estimates)
     - -3,689 after (estimate)
     - -215.6 before, -23.8 after, 7,578 delay cells (estimates)
     - 520 gcells over after the incremental global route of 12,145 nets
     - two DRT-1231 stops, then 159,384 after the first pass and 102,817 after the second (stopped)
     - 8,389 added, 9,296 new or resized
     - 30.3 GB
   * - top-grt-1
     - top from synthesis on lane-fixed-2's views through the global route, with the route stage's port repairs and hold at the loads, then a second whole global route
     - -232.3 after the global route's repair, -343.0 after the hold cells (estimates)
     - -53,409 after (estimate)
     - -214.8 before, -63.0 after, 11,574 delay cells, 271 endpoints without setup room (estimates)
     - 0 after the second global route
     - not routed
     - delay cells of the lanes' inputs stood at the lanes' origin, up to 214 um from their pins (711 ps of slew on ``u_lane2/in_data[469]``)
     - port registers 107.5 ps about their mean at SS after the tree's padding
   * - top-grt-2
     - top-grt-1's global route stage again, the delay cells at their endpoint pins
     - -232.3 after the global route's repair, -249.6 after the hold cells (estimates)
     - -74,575 after (estimate)
     - -214.8 before, -85.7 after, 11,574 delay cells, 271 endpoints without setup room (estimates)
     - 0 after the second global route
     - not routed (setup far from met)
     - worst path u_lane3/stat_pair_valid[1] to a sequencer register clocked at 750.8 ps, against the port registers' mean of 1,012.2 ps
     - the top's core leaves about 260 ps before the padded branches
   * - top-grt-3
     - top-grt-2 with the top's own tree padded to its latest branch at the tree stage (not kept); stopped in the global route's repair
     - -233.5 after the tree stage (placement estimate), -328.3 in the global route's repair
     - -106,087 in the global route's repair
     - -405.9 after the tree stage (placement estimate)
     - not read
     - not routed
     - 3,141 delay buffers on 207 branches, 154 ps between the branches after four rounds
     - the padding's target rose from 893.8 to 1,196.8 ps over its rounds
   * - top-grt-4
     - top-grt-2's flow with the plain registers of the top's tree padded to the mean of the gated ones at the tree stage, through the global route stage
     - -101.3 after the global route's repair, -280.9 after the hold cells (estimates)
     - not read
     - -196.0 before, -82.2 after, 6,695 delay cells, 273 endpoints without setup room and 159 ports (estimates)
     - 0 after the second global route
     - not routed
     - 381 delay buffers in front of the plain registers of 74 leaves, within 10 ps of the gated mean in three rounds
     - an HB4 and an HB3 behind a slow NOR2x1 took 245 ps on the reset synchronizer's path into ``u_input_stage.in_valid[3]``; 169 slew pins
   * - top-grt-5
     - top-grt-4's global route stage with the delay cells that leave an endpoint short of setup taken out again
     - -155.9 after setup given back (estimate)
     - -8,493 (estimate)
     - -82.2 (estimate), TNS -35,863
     - 0
     - not routed (setup far from met)
     - 223 of 6,695 delay cells taken out at 208 endpoints
     - worst path ``u_lane3/stat_pair_valid[1]`` to ``u_sequencer.next_limit[31]``: 547 ps in the top's cells; the branches' late arrivals balanced, the path failing on its data and the derates; 169 slew pins
   * - top-grt-6
     - top-grt-5's stage with a setup repair after the give-back (not kept)
     - -155.9 after the give-back, as top-grt-5; the repair stopped at its start (EST-0104)
     - not read
     - -82.2
     - 0
     - not routed
     - no change kept
     - the parasitics were estimated before the incremental route was opened again
   * - top-grt-7
     - from synthesis: the merge's registered nonzero flag (U9), the sequencer's status registers held under their lanes in global placement, gate enables taken ahead of the repair buffers, a repair after the give-back (commit ``d1fee96`` with that repair's earlier place, which was not committed)
     - -31.1 after the tree (placement estimate); -96.1 after the global route's repair (15 endpoints, ``u_data_gate`` enables); -186.7 after the delay cells and the give-back (estimates)
     - -250.8 after the tree; -16,210 after the give-back (estimates)
     - -63.5 after the give-back (estimate), TNS -36,295
     - 0
     - not routed
     - 112 registers held, 442 delay buffers in the tree, 12,192 delay cells, 224 taken out again
     - the repair after the give-back stopped at its start (EST-0104); the worst path after the give-back is ``in_data[19]`` into lane 3 through a net of 92.9 fF with 1,646 ps of slew
   * - top-grt-8
     - top-grt-7 with the repair before the give-back (commit ``d1fee96``)
     - -186.7 after the delay cells, as top-grt-7
     - not read
     - -54.8
     - 0
     - not routed
     - no change kept
     - stopped at EST-0104 at the repair after the delay cells
   * - top-grt-9
     - top-grt-8 with the delay cells held before the global route and its estimate (commit ``ef1ab7e``)
     - -186.7 after the delay cells, as top-grt-7
     - not read
     - -54.8
     - 0
     - not routed
     - no change kept
     - stopped at EST-0104 again; an estimate from the placement before the one from the global route clears the stale list (``est`` session on the tree stage's database)
   * - top-grt-10
     - from synthesis: top-grt-9 with the input stage's data gate enabled from registers (U10) and an estimate from the placement before each one from the global route (commit ``59864dc``)
     - -0.3 after the tree (placement estimate); -25.3 at 7 endpoints after the global route's repair; -205.7 after the delay cells, -130.0 after the repair around them, -70.8 after the give-back (estimates)
     - -63.9 after the global route's repair; -2,770 at the end (estimates)
     - -246.9 before the delay cells, -64.0 at the end (estimate), TNS -25,014
     - 0
     - not routed (setup and hold not yet met together)
     - 416 delay buffers in the tree, 9,845 delay cells, 1,167 taken out again; 106 slew pins (worst 4.2 ps over)
     - hold leads: the encoder's own paths (787 endpoints on a probe of top-grt-9's tree stage), the merge into the output SRAMs, the input stage's own paths
   * - top-grt-11
     - from synthesis: rtl-freeze-4 (commit ``69bd295``) on top-grt-10's flow, lane rebuilt bit for bit
     - -1.65 at the placement (ideal clocks); +0.009 after the tree's repair (placement estimate); -101.9 at 21 endpoints after the global route's repair (estimate)
     - -4.24 at the placement; -805 after the global route's repair
     - -179.1 before the delay cells (estimate)
     - 0
     - not routed
     - not counted
     - worst after the global route: the owed-word registers behind the lanes' status and the new last-word bound; the rest of the route stage still ran at the end of the session
   * - top-grt-12
     - from synthesis: rtl-freeze-5 (RTL of commit ``6142f7a``, route stage of ``b215207``) on rtl-freeze-4's lane views
     - +1.03 at the placement (ideal clocks); -3.28 after the tree's repair; -28.5 at 6 endpoints after the global route's repair; -352.6 after the port repairs (not traced), -123.5 after the delay cells, -97.4 at the end of the stage (estimates)
     - -114.5 after the global route's repair; -1,418 at the end (estimates)
     - -200.1 before the delay cells, -81.8 at the end (estimate)
     - 0
     - not routed
     - 10,377 delay cells, none resized by the slew repair around them
     - worst at the end: the input stage's base register into the registered last-word bound, across 256 ps of skew between the port branch and the core; the owed-word registers of top-grt-11 no longer fail
   * - top-grt-13
     - from synthesis: rtl-freeze-6 (commit ``b565419``) on lane-rf6-1's final-stage views, die 580.608 x 338.31 um
     - -124.0 at 169 endpoints before the placement's repair, +0.61 after it (estimate)
     - 0 after the placement's repair
     - not reached
     - not reached
     - not routed
     - 69,478 placed
     - the tree stage was still running at the end of the session
   * - lane-rf5-1
     - from synthesis: rtl-freeze-5 (commit ``6142f7a``), lane flow of lane-fixed-2
     - +0.19 after the tree's repair, -12.7 after its hold repair; -0.49 after the global route's repair and -122.3 at the end of that stage (estimates)
     - -1,181.7 after the global route's repair (estimate)
     - -12.1 after the tree's hold repair (estimate)
     - 0 (840.8 mm)
     - 4 after 18 passes, still routing at the end of the session
     - 43,157 at synthesis
     - worst at the global route: the output word_data[44] and the loader's queue slots; final stage, timing rounds and sign-off not reached
   * - lane-outline-rf6
     - placement and a short global route of rtl-freeze-6's lane (RTL of commit ``7bc31e6``, five scan chains) on 125.82 x 262.17 um
     - +52.4 at the placement (ideal clocks)
     - 0
     - not judged (no tree)
     - 1 (M5, 880 mm)
     - not routed
     - 62,874 placed, 9,461 um2 of cells
     - 63.0% of the core, 43.7% outside the SRAMs; the outline of rtl-freeze-6
   * - lane-rf6-1
     - from synthesis: rtl-freeze-6 (commit ``b565419``), lane flow of lane-fixed-2 with the clock trunk's plain net names (``b4df933``)
     - +0.97 after the tree's repair; +1.13 after the global route's repair and -0.77 at the end of that stage (estimates); -81.6 at 362 endpoints at the final stage, +15.0 after the first round's setup repair
     - -1,670 at the final stage
     - -5.6 after the tree's hold repair (estimate); +8.2 at the final stage
     - 0 (963.5 mm)
     - 0 after 23 passes at the final stage; 3,067 after the first round
     - 62,881 at synthesis
     - worst at the final stage: the queue's head into a pair's write data; the first round's detailed route, started again twice after pin-access stops (FLW-1011), ended with 3,067 violations; the second round's detailed route on that database reached 0 violations (its log, 41 min of routing) and was stopped in its fill step when the session ended; views and sign-off not reached
   * - lane-outline-rf7
     - floorplan, placement and a short global route of the RTL after rtl-freeze-6 (commit ``641ba97``: lane buffer of 128 beats in four SRAMs, 16-place loader queue) on 154.224 x 288.9 um, ``NUM_CORES=6``
     - -299.6 at the placement (ideal clocks), on the lane buffer's read select; -141.7 in the loader queue's head builder
     - -34,140
     - -12.1 (estimate)
     - 1,118 in 931 gcells (1,425 mm), at the mouths of the pair channels above the buffer SRAM columns
     - not routed
     - 67,961 at synthesis, 72,867 placed
     - 63.0% of the core, 39.0% outside the SRAMs; ``runs/outline.rst``
   * - lane-timing-buffer
     - lane-outline-rf7's RTL with the lane buffer's read side in eight sliced landing registers, placed again (``NUM_CORES=4``); not taken into the RTL
     - -220.0 at the placement, in the loader; the buffer's worst -86.9 (SRAM address)
     - -62,500
     - -11.5 (estimate)
     - not judged
     - not routed
     - 73,983 placed
     - 557 flops more; with lane-timing-queue 76,830 cells and 12,593 flops at synthesis, above the size check and eight chains
   * - lane-timing-queue
     - lane-outline-rf7's RTL with registered landing and head places in the loader's queue, placed again (``NUM_CORES=3``); not taken into the RTL
     - -116.0 at the placement, on the lane buffer's select; head builder +60.0, push data -39.9
     - -580
     - not read
     - not judged
     - not routed
     - 77,331 placed
     - 830 flops more; see lane-timing-buffer
   * - lane-rf7-grt-1
     - global route of the first clean ``make signoff`` run's lane placement (``rtl-freeze-7``), ``-allow_congestion``, ten extra iterations, the earlier layer adjustments
     - not timed
     - not timed
     - not judged
     - 352 (M2 13, M3 89, M4 57, M5 175, M6 18), 1,466.8 mm
     - not routed
     - placed lane of that run
     - the tree stage's padding route of that run stopped with GRT-0116; ``signoff_flow.rst``
   * - lane-rf7-grt-2
     - as lane-rf7-grt-1 with adjustments M2 0.15, M3 0.05, M4 0.10, M5 0.05, M6 0.10
     - not timed
     - not timed
     - not judged
     - 0 (1,405.8 mm)
     - not routed
     - placed lane of that run
     - these adjustments are now the route stage's; ``signoff_flow.rst``
   * - lane-rf7-1
     - ``make signoff`` from a clean checkout at commit ``3f35657`` (``NUM_CORES=8``), lane only: tree stage, stopped in its setup repair after the tree
     - -371.5 before the repair after the tree, -83.5 after 820 of its steps and still at 920, when it was stopped (estimates)
     - -32,844 before, -13,993 after 820 steps
     - not reached
     - 0 in the padding route
     - not routed
     - 74,329 after the tree
     - 280.7 ps of setup skew on a loader path; 3,796 endpoints failing; ``signoff_flow.rst``
   * - lane-rf7-2
     - lane-rf7-1's placement, tree stage with ``TNS_END_PERCENT=20`` (``NUM_CORES=4``), stopped in the setup repair after the tree
     - -371.5 before the repair, -87.5 after 360 steps (estimates)
     - -16,842 after 360 steps
     - not reached
     - not routed
     - not routed
     - placed lane of lane-rf7-1
     - 759 of 3,796 endpoints repaired by the bound; ``lane_revision.rst``
   * - lane-slices-1
     - placement of ``rtl-freeze-7`` with the lane buffer's read slices (``NUM_CORES`` 3 and 4)
     - -178.7 (estimate), the buffer's worst -95.2
     - -83,900
     - not judged
     - not routed
     - not routed
     - 73,648 placed; 67,761 and 11,249 flops at synthesis
     - ``lane_revision.rst``
   * - lane-slices-2
     - as lane-slices-1 with one-hot selects in each slice; not taken into the RTL
     - -626.2 (estimate)
     - -580,900
     - not judged
     - not routed
     - not routed
     - 67,028 and 11,258 flops at synthesis
     - ``lane_revision.rst``
   * - lane-rf8-place
     - placement of the read slices and the loader's delete head (commit ``9404b0d``, ``NUM_CORES=8``)
     - -238.5 (estimate), slot command into the ``D`` memories' chip enable
     - -62,118
     - -16.7 (estimate, no tree)
     - not routed
     - not routed
     - 75,788 placed; 69,512 and 11,532 flops at synthesis
     - 12.3% SLVT; ``lane_revision.rst``
   * - lane-slot-1
     - lane-rf8-place's RTL with a registered pair select and split queue head; not taken into the RTL
     - -268.5 (estimate)
     - -230,300
     - not judged
     - not routed
     - not routed
     - 76,116 placed
     - ``lane_revision.rst``
   * - lane-slot-2
     - lane-slot-1 with the select from registered terms; not taken into the RTL
     - -197.9 (estimate), window entries into the queue's places
     - -123,800
     - not judged
     - not routed
     - not routed
     - 75,856 placed
     - lane inputs through logic before their registers; ``lane_revision.rst``
   * - lane-rf8-1
     - ``make signoff`` at commit ``df28cda`` (``NUM_CORES=8``), tree stage, stopped in the setup repair after the tree at step 1,630
     - -317.5 before the repair, -130.9 from step 590 on (estimates)
     - -36,656 before, -17,021 at step 1,620
     - not reached
     - 0 in the padding route
     - not routed
     - placed lane of lane-rf8-place
     - 265.9 ps of setup skew; 2,646 endpoints failing; ``lane_revision.rst``
   * - lane-rf8-2
     - ``make signoff`` at commit ``2fb5cb5`` (``NUM_CORES=8``), tree stage with the repair given ``-max_iterations 600``, which did not bound it; stopped at step 663
     - -131.0 at step 620, -133.6 at step 663 (estimates)
     - -17,694 at step 663
     - not reached
     - 0 in the padding route
     - not routed
     - placed lane of lane-rf8-place
     - ``lane_revision.rst``
   * - lane-rf8-3
     - ``make signoff`` at commit ``2205f33`` (``NUM_CORES=8``), tree stage with the repair given ``-max_passes 600``, which did not bound it either; stopped at step 790
     - -132.0 at step 790 (estimate)
     - -17,613 at step 790
     - not reached
     - 0 in the padding route
     - not routed
     - placed lane of lane-rf8-place
     - the bound was taken out; ``lane_revision.rst``
   * - lane-eco-trial-1
     - ECO round at 952 ps on lane-fix-2 (previous outline), legalized; detailed route terminated in its seventh pass (9 violations)
     - -171.5 before, +20.1 after (round's estimate)
     - -20,105 before, 0 after (estimate)
     - +9.7 before, +10.1 after (estimate); -26.3 at a global-route estimate, unresolved
     - not read
     - 17,720 after the first pass, 9 after the sixth
     - 792 changed of 48,720 (1.63%): 31 added, 149 resized, 612 swapped; largest move 1.35 um
     - SLVT 11.7%
   * - top-eco-trial-1
     - top round at 952 ps on top-fix-2, loaded and timed to the start of repair
     - -679.2
     - -138,754
     - -51.6
     - not routed
     - not routed
     - 76,744, budget 2,072
     - not read

Records: ``placement.rst`` (both levels at first placement), ``sizing.rst``
(cell counts and ``ENTRIES_PER_CYCLE``), ``bench.rst`` (bench and workload),
``lane_outline.rst``, ``outline.rst``, ``lane_candidate.rst``, ``lane_clock_tree.rst``, ``lane_route.rst``,
``top_floorplan.rst``, ``top_views.rst``, ``top_clock_tree.rst``,
``top_route.rst``, ``signoff_lane.rst``, ``signoff_flow.rst`` (``make signoff`` from a clean checkout), ``lane_revision.rst`` (the lane RTL after ``rtl-freeze-7``), ``signoff_top.rst``, ``fix.rst``, ``lane_closure.rst``, ``top_closure.rst``, ``eco.rst`` and
``handoff.rst`` (the hand-off rules on the previous outline's databases). Pictures are in ``images/``.

The RTL is frozen at tag ``rtl-freeze-1``. After it, an RTL change needs a
reason from a report, a review or a failing test.
