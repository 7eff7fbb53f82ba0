Lane revision after rtl-freeze-7
================================

Two changes to the lane's RTL follow ``rtl-freeze-7``. The lane buffer's read
side is cut into eight 64-bit slices, each selecting from its own kept copies
of the landing flag, the bank, the waiting flag and the oldest entry, so the
read select no longer fans out to 512 multiplexers across the lane. The
loader writes a key's delete words to the pair's ``D`` memories from a delete
head of its own, fed by a parked delete window, in the same cycles as the
posting words go to ``W``, so a key with a small delete array ahead of a
bitmap loads in 256 cycles (run ``rate_delete``, ``bench.rst``). The queue
has 15 places beside the parked window.

The lane's synthesis (``make ism_lane-synth``) gives 69,512 cells, 11,532
flops and 26,265.5 um2 with its twelve SRAMs (67,961, 11,206 and 26,106.5
before). With the top's 9,149.5 um2 and the output SRAMs' 5,586 um2 the
block's content is 119,797.5 um2, whose 47% outline is 254,888 um2. The die
stays 694.224 x 365.04 um (253,420 um2, 47.3% of that content), inside the
locked goal of 253,535 um2.

Placements
----------

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 10 20

   * - Run
     - RTL
     - WNS / TNS (estimate)
     - Placed cells
     - Worst paths
   * - lane-slices-1
     - the buffer's read slices alone (``NUM_CORES`` 3 and 4, the same
       figures at both)
     - -178.7 ps / -83.9 ns
     - 73,648
     - the loader queue's ``read_select`` into ``head_word``; the buffer's
       worst -95.2 ps from slice 0's bank copy, whose multiplexer was
       placed at (57.3, 276.2) um, about 250 um from its SRAM pin
   * - lane-slices-2
     - as lane-slices-1 with one-hot selects for each slice (56 copies);
       not taken
     - -626.2 ps / -580.9 ns
     - not read
     - the loader's ``op_entries`` into the queue's places through long
       chains of wire buffers (3,932 endpoints against 2,135)
   * - lane-rf8-place
     - both changes (commit ``9404b0d``, ``NUM_CORES=8``)
     - -238.5 ps / -62.1 ns
     - 75,788 (14,391 buffers, 12.3% SLVT)
     - ``cmd_word_q`` into the ``D`` memories' chip enable (19 levels,
       through the written-flag lookup and the slot decode); the queue's
       ``read_select`` into ``delete_data`` and ``head_data``
       (-179.7 ps)
   * - lane-slot-1
     - lane-rf8-place with the pair select decoded from the ``cmd_``
       inputs, memories enabled by any written word, and the queue's next
       group built separately for the front and the parked item; not taken
     - -268.5 ps / -230.3 ns
     - 76,116
     - the queue's ``read_select`` into ``delete_data`` (-268.5 ps) and
       ``op_entries`` into the places
   * - lane-slot-2
     - lane-slot-1 with the select built from registered terms and the
       head place selected in four parts; not taken
     - -197.9 ps / -123.8 ns
     - 75,856
     - ``op_entries`` into the queue's places (1,779 endpoints, 88 ns of
       the TNS); chip enables +75.5 ps

lane-slot-1 and lane-slot-2 were made in a separate checkout and are not in
the tree. lane-slot-2 moves the worst path by 40.6 ps but doubles the TNS,
puts compare logic between the ``cmd_`` ports and their registers, where
it misses the ports' budget by up to 40 ps against the Ports section's rule
that every lane input is registered first, and reads a pair's memories for
unwritten words. The path that both leave worst, the merge stage's window
entries into the queue's places, is the next timing revision's.

Tree stage
----------

``make signoff`` at commit ``df28cda`` (``NUM_CORES=8``, run lane-rf8-1)
built the tree on lane-rf8-place. The tree has 17 branches padded from
336.6 to 656.8 ps with 145 delay buffers, and reads 265.9 ps of setup skew
from a loader register (687.1 ps of latency) to the lane buffer's head gate
(428.0 ps). The setup repair after the tree then found 2,646 endpoints
failing:

::

       Iter   |    WNS   |   StTNS    |  Viol
           0* | -317.540 |   -36656.2 |  2646
         300* | -145.044 |   -19312.7 |  2646
         590* | -130.927 |   -17657.7 |  2646
        1200* | -130.644 |   -17323.4 |  2646
        1620* | -129.413 |   -17021.4 |  2646

It was stopped at step 1,630, about 80 minutes in, with the worst endpoint
(the loader queue's ``delete_data``) unchanged within 2 ps since step 590.
On ``rtl-freeze-7`` the same repair had stopped moving after about 820
steps (lane-rf7-1, ``signoff_flow.rst``), and a repair bounded to the worst
20% of the endpoints (``TNS_END_PERCENT=20``, run lane-rf7-2, four threads)
went from -371.5 to -87.5 ps in 360 steps and two hours before it was
stopped. Two bounds on that repair were tried in the flow, each wrapped
around the flow's repair in ``flow/ism_lane/route.tcl``, and neither held
it. With ``-max_iterations 600`` (run lane-rf8-2, commit ``2fb5cb5``) the
tree and the repair were the same as lane-rf8-1's, -131.0 ps at step 620,
and it went on to step 663 before it was stopped. With ``-max_passes 600``
(run lane-rf8-3, commit ``2205f33``) it reached step 790 at -132.0 ps and
was stopped. Both options limit something other than these steps, so the
wrapper was taken out again and the repair runs unbounded, as in lane-rf8-1.
How long it takes to end on this RTL is not known; the remedy is the RTL's
next timing revision, on the merge stage's window entries into the queue's
places and the queue's head.

Not run on this RTL: the route, the timing rounds, the views, any sign-off
run, the top's floorplan and placement with these lane views, and the
1.05 GHz revision.
