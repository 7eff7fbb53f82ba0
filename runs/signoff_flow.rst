make signoff from a clean checkout
==================================

``make signoff`` builds every level from the RTL (the lane through its two
timing rounds and views, the top through its fix stage, both levels' ECO
rounds), runs sign-off on each and then the project's own checks. None of
those steps had been run in one piece on the current RTL (``rtl-freeze-7``).

First run, commit ``3a53dd8``
-----------------------------

A clean clone with ``build/`` empty, ``NUM_CORES=8``. Synthesis,
floorplan and placement of the lane passed in about 14 minutes. The tree
stage built the tree and then, in its global route for the branch padding
(``flow/ism_lane/clock_tap.tcl``, 30 congestion iterations, the route stage's
layer adjustments), stopped after 36 minutes:

::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The target then went on as it was written then: the top was synthesized and
placed on the lane's stand-in views, since the lane had written no views,
and its tree stage stopped at ``FLW-0959`` (those views carry no timing);
the lane's ECO step started the lane's tree stage again, and was stopped by
hand there. The project's checks then failed on the missing databases and
views, as in the run that found the fault.

The global route
----------------

Two global routes of that placement (``3_place.odb`` of the run above), each
with ``-allow_congestion`` and ten extra iterations, four threads
(``flow/ism_lane/route.tcl``'s layers, adjustments given on top):

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments M2 / M3 / M4 / M5 / M6
     - Overflow M2 / M3 / M4 / M5 / M6
     - Wire
   * - lane-rf7-grt-1
     - 0.25 / 0.10 / 0.25 / 0.10 / 0.25 (as before)
     - 13 / 89 / 57 / 175 / 18 (352 in all)
     - 1,466.8 mm
   * - lane-rf7-grt-2
     - 0.15 / 0.05 / 0.10 / 0.05 / 0.10
     - none
     - 1,405.8 mm

The adjustments of lane-rf7-grt-2 are now the route stage's, and the tree
stage's padding route uses them too. They leave the router more of each
layer than before; whether the detailed route closes on them has not been
seen.

The target itself now builds each level first and judges it after, and a
step whose level was not built is not started but counted as failed, so
that a lane that stops no longer sends the top onto the stand-in views and
the ECO step does not run the lane's stopped stage again
(``flow/signoff/level.mk``).

Second run, commit ``3f35657``
------------------------------

The same clone, pulled, so synthesis, floorplan and placement were kept by
their stamps and the lane started again at its tree stage. The padding
route now passes (17 clock branches, 155 delay buffers). The tree's
arrivals spread widely: at the placement estimate one path sees 707.1 ps of
latency at a loader register against 451.3 ps at the lane buffer's head gate
(280.7 ps of setup skew). The setup repair after the tree found 3,796
endpoints failing and went from -371.5 ps (the lane buffer's
``head_data``) to -83.5 ps after 820 steps, about two hours in, with the
loader queue's ``head_word`` and ``slot`` registers and the lane buffer's
``beat`` registers at the worst; from there to step 920, about 25 minutes later,
the worst endpoint (``u_buffer.beat[1][8]``) stayed at -83.5 ps and the
total moved by under 0.1 ns:

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -371.476 |   -32844.4 |  -203413.6 |   3796 | u_buffer.head_data\[189\]$_DFF_P_/D
         100* |       1 |      81 |       13 |      1 |     5 |    +0.0% | -146.580 |   -22691.9 |  -153176.1 |   3796 | u_loader.u_queue.head_word\[6\]$_DFFE_PP_/D
         820* |      20 |     610 |      153 |      6 |    61 |    +0.1% |  -83.489 |   -13992.8 |   -85695.6 |   3796 | u_buffer.beat\[1\]\[8\]$_DFF_P_/D
         920* |      22 |     695 |      174 |      7 |    64 |    +0.1% |  -83.489 |   -13912.1 |   -85173.2 |   3796 | u_buffer.beat\[1\]\[8\]$_DFF_P_/D

The run was stopped there by hand, at step 920 and about two and a half
hours into the tree stage, before the hold repair, the route stage, the
timing rounds, the views and any sign-off run. So no level of the current RTL has a routed database, and
``make signoff`` on this commit does not reach a sign-off run of either
level; how long the rest of the chain takes on the current RTL is not
known. The slow repair comes from the timing that the placement left
(``outline.rst``: -299.6 ps at the placement, the lane buffer's read select
and the loader queue), which the RTL's next timing revision is to mend.
