Top closure on the new outline
==============================

The top of 580.608 x 290.25 um holds the four routed lanes of run
lane-close-3 in a row along the north edge (125.82 x 214.11 um each, with
channels of 6.69 um), the two output SRAMs in a column at the west end of
that row, and its own logic in the 76.14 um strip below them
(``runs/outline.rst``). It is built against the routed lane's views
(``build/ism_lane/views_route``, one corner a session) with the clock
structure of run top-clock-15 (``runs/clock_structure.rst``). Each stage is
``make roatan_ism-STAGE NUM_CORES=4``, synthesis and placement on commit
``1dac2b6`` and the tree stage on the clock structure's commit.

Synthesis and placement took 10 minutes. The tree stage of top-clock-15
spent 15 minutes on the tree and its padding and 6 on setup repair, and its
hold repair was still running after 15 minutes when this record was
written:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (tree stage, top-clock-15)
     - Before repair
     - After repair
   * - setup WNS at SS (placement estimate)
     - -338.3 ps, 1,206 endpoints
     - -72.2 ps, seven endpoints (TNS -252 ps)
   * - hold, both corners (placement estimate)
     - -233.1 ps, 4,982 endpoints (TNS -291 ns)
     - -150.5 ps, TNS -62.2 ns after 1,730 iterations, still running
   * - port registers about their mean (global route)
     - 148.2 ps at SS
     - 22.4 ps at SS, 24.8 ps at FF
   * - lanes against the top's registers (global route)
     - +411 to +422 ps at SS
     - +28 to +39 ps at SS, +34 to +43 ps at FF

Setup began at the input stage's data gate enable, whose input comes from
``s_axis_tvalid`` with 40% of the period and fans out along the strip to the
gate's 14 copies, and ended at the sequencer's ``current_limit`` registers
and the output stream's budget (``m_axis_tdata[24]`` on the way).

Hold is the open cost of the structure. The lanes' pins are about 750 ps
from the clock pin at SS and their own insertion is 503 ps, so the top's
registers come at about 1.1 ns. The top's tree, the port branch and the
lanes share only the first chain of delay buffers, and a path between two
branches carries 5% of the rest on each side. The stream inputs, whose
arrival the constraints take at a register near the mean, carry the same
against the port registers, and so do the scan links between port and core
registers. The repair's option of 1,500 iterations did not stop it, so
the count in its log is not the one that the option caps. Its worst stood at
-150.5 ps on ``u_input_stage.entry0_data[198]`` (scan input) from early on::

    [INFO RSZ-0046] Found 4982 endpoints with hold violations.
            0 | ... | -233.062 | -291171.156 | u_input_stage.entry0_data[221]$_DFF_P_/D
         1730 | ... | -150.459 |  -62184.727 | u_input_stage.entry0_data[198]$_DFF_P_/SI

Route on the routed lane's views of lane-close-4 (top-route-1)
--------------------------------------------------------------

``make roatan_ism-grt NUM_CORES=8`` from synthesis on the views of the
lane-close-4 final database (``make ism_lane-route-abstract``). The first
attempt (top-s16-1) stopped in the tree stage's hold repair, which again went
past its cap of 1,500 iterations while its worst stayed put::

    1550 |     147 |       2 |            0 |    +0.2% | -131.737 | -80051.750 | u_input_stage.entry0_data[125]$_DFF_P_/SI

In 1,570 iterations it had put in five delay cells. Most of the hold misses
lie between branches whose unshared insertion carries the derates on both
sides, and those paths have no setup slack left to give, so the repair tries
endpoint after endpoint and inserts nothing. It would have taken hours
through the 5,198 endpoints and was stopped. The tree stage and the route
stage's repair now leave hold alone (``flow/roatan_ism/clock_tap.tcl``, and
``HOLD_SLACK_MARGIN`` in the route section of the top's settings), and so
does the top's fix stage, so that the top is routed and its hold misses are
measured on the extracted route rather than left in a repair that cannot
mend them.

The second attempt (top-route-1) built the same tree::

    [INFO FLW-0973] 40 port branches, 168 delay buffers
    [INFO FLW-0992] 21 delay buffers shared by the top's tree and the port branch
    [INFO FLW-0978] 3 branches of the clock pin, 13 delay buffers
    [INFO FLW-0981] port registers on the global route after padding, slow: 2147, mean 1094.1 ps, spread 40.3 ps, ...
    [INFO FLW-0981] port registers on the global route after padding, fast: 2147, mean 702.2 ps, spread 58.7 ps, ...
    [INFO FLW-0977] lanes on the global route after balancing, slow: u_lane0 +55.6 ps, u_lane1 +70.7 ps, u_lane2 -12.9 ps, u_lane3 -13.9 ps against the top's registers

With lane-close-4's views the lanes' branch no longer lands as evenly as
with lane-close-3's (top-clock-15: +28 to +39 ps), and the port spread is
40.3 ps at SS and 58.7 ps at FF against 22.4 and 24.8. After the tree stage's
setup repair the placement estimate read -31.6 ps of setup and -249.3 ps of
hold. Global route ended with no overflow on any layer (1,422 mm, 67,319
nets, M4 the fullest at 38.7%), and its repair left -58.6 ps of setup on 15
endpoints, led by ``u_sequencer.current_limit[37]``, after 703 buffers and
1,583 resized cells.

The detailed route stopped at once on the global route's repeaters that
drive nothing (DRT-0222, ``wire24571/Y`` and 16 others), as the lane's did
before ``scripts/remove_dangling.tcl``. The route stage now removes them
from the global route's database first (``flow/roatan_ism/route_clean.tcl``,
17 removed). The second detailed route, at ``NUM_CORES=12``, used 23.6 GB
and had 36,915 violations after its first pass; it was stopped after 27
minutes, because the lane's timing rounds (about 22 GB) could not run beside
it on this machine and were judged first.

What was not run
----------------

- The detailed route to its end, the final stage and sign-off of the top
  on the new outline, so there is no sign-off figure of the routed top and
  no picture of it. ``make roatan_ism-final`` continues from the saved
  global route.
- The tree stage of top-clock-15 was run with the synthesis stamp held
  (``make -o build/roatan_ism/base/stamps/synth.sha``): the resets' input
  delays changed in the constraints after synthesis and placement, which
  only the tree stage and later stages read.
