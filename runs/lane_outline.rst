Lane outline
============

The lane of the first placement (127.872 x 183.87 um, the plan's size) left
about 24,000 gcells of overflow after a short global route, so the outline was
enlarged. Each variant below was synthesized from the same RTL, floorplanned
by the same script (two SRAM tiers, each low and high pair facing its own
channel), globally placed and given the same short global route (five
iterations, ``make ism_lane-congestion``):

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Core area (um2)
     - Utilization at synthesis
     - Overflow (gcells)
     - Wire (mm)
   * - 127.872 x 183.87 (the plan)
     - 23,403
     - 69.9%
     - 23,827
     - 775
   * - 150.012 x 230.04
     - 34,378
     - 47.6%
     - 2,475
     - 751
   * - 150.012 x 250.02
     - 37,371
     - 43.8%
     - 759
     - 766
   * - 160.002 x 240.03
     - 38,267
     - 42.7%
     - 230
     - 711
   * - 170.01 x 249.75
     - 42,314
     - 38.7%
     - 74
     - 735

Utilization counts the 16,356 um2 that synthesis gives the lane, its eight
SRAMs (11,236 um2) included. At 150 x 230 the overflow lay over the two middle
SRAM columns at the height of the working tier, where only M6 runs east-west
and the pair 0 and pair 1 words meet::

    violation type: Horizontal congestion
        srcs: net:u_pair1_work_hi.rdata\[100\] net:u_pair1_work_hi.rdata\[101\] ...
        comment: capacity:6 usage:7 overflow:1
        bbox = (89.4900, 89.4900) - (90.0600, 90.0600) on Layer -

Width relieved it more than height, since it widens the two logic channels
that hold the read registers and the pair multiplexer. The lane is now
160.002 x 240.03 um, with channels of 46.4 um and the working tier 71.3 um
above the south edge. The 47% starting utilization over all levels cannot
then hold: the lanes alone take 38,400 um2 each, and the block's synthesized
content (79,260 um2 with all SRAMs) fills 35% of the 670 x 335 um die. That
target is listed as missed in the README.
