Outline at 47% starting utilization
===================================

The specification's outline goal is a die of at most 168,640 um2, near 2:1,
with lane channels of at most 12 um. The die is 580.608 x 290.25 um
(168,521 um2, 2.0 to 1). Its height is shared between the lane row and the
south strip, so each attempt below was judged at both levels by a short global
route (five congestion iterations) of the placed design: ``make
ism_lane-congestion`` for the lane and ``make roatan_ism-congestion`` for the
top. The lane report names the register groups, SRAM outputs and ports in the
fan-in of the nets through each overflowing gcell, since repair buffers and
flat synthesis leave most nets unnamed.

Lane
----

Runs ``lane-outline-b0`` to ``-6`` used the synthesized lane of
``rtl-freeze-1``. Runs ``-7`` and ``-8`` used the lane RTL with the split word
gather (the loader's gather stage registers each closing entry's row and
column one-hot). Placed WNS is setup at the SS corner at 1.0 GHz with ideal
clocks and parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - SRAM arrangement
     - Overflow M2 / M3 / M4 / M5 / M6
     - Total
     - Wire (mm)
     - Placed WNS (ps)
   * - lane-outline-b0
     - 125.82 x 244.08
     - each pair's halves face one channel (as before)
     - 29,755 / 52,208 / 36,583 / 44,922 / 15,075
     - 178,543
     - 1,556
     - -852.7
   * - lane-outline-1
     - 125.82 x 244.08
     - both pairs' low halves face the west channel
     - 3 / 501 / 24 / 1,612 / 93
     - 2,233
     - 799
     - 0.0
   * - lane-outline-2
     - 137.646 x 203.85
     - as -1
     - 164 / 474 / 614 / 1,209 / 744
     - 3,205
     - 919
     - -217.9
   * - lane-outline-3
     - 125.82 x 244.08
     - as -1, working tier turned
     - 1 / 177 / 22 / 294 / 17
     - 511
     - 747
     - 0.0
   * - lane-outline-4
     - 125.82 x 244.08
     - as -3, loader registers held in a region
     - not routed: detailed placement failed (DPL-0036)
     - 
     - 
     - 
   * - lane-outline-5
     - 125.82 x 214.11
     - as -3
     - 2 / 433 / 421 / 875 / 459
     - 2,190
     - 870
     - -155.0
   * - lane-outline-6
     - 137.646 x 203.85
     - as -3
     - 9 / 952 / 42 / 1,337 / 66
     - 2,406
     - 661
     - 0.0
   * - lane-outline-7
     - 125.82 x 214.11
     - as -3, split word gather
     - 0 / 59 / 1 / 90 / 2
     - 152
     - 762
     - not read
   * - lane-outline-8
     - 122.688 x 221.67
     - as -7
     - 0 / 59 / 12 / 93 / 17
     - 181
     - 799
     - not read

At the old arrangement the pair 0 and pair 1 read words met over the middle
SRAM columns. The read word is ``W AND NOT D``, and its bit ``i`` needs the
same bit of four SRAMs, two from each pair. With each pair facing its own
channel, half of those bits crossed the middle columns, where only M6 runs
east-west, and the loader's write data crossed them the other way. On the
narrower lane of the new die that doubled the wire and left the placement
900 ps short. Facing both pairs' low halves to the west channel and both high
halves to the east one (lane-outline-1) brings the four words of each bit out
into one channel.

The next overflow was vertical, in the east channel at the working tier's
height. An SRAM's read pins lie in its lowest 37 um, and its write data and
address pins above them, so the working tier's read data left 84 um below the
delete tier's, and the loader's write data climbed past the read data. The
nets in the worst gcells were the aligner's read selects and the loader's
gathered entries::

    60 110 114  u_aligner.read_work[0]:61 u_aligner.read_work[1]:61
                u_loader.u_gather.op_bits[114]:50 u_loader.u_gather.op_bits[115]:48 ...
    70 110 73   u_aligner.read_work[0]:207 u_aligner.read_work[1]:207
                u_loader.u_gather.op_bits[56]:36 ...

Turning the working tier upside down (lane-outline-3) puts both tiers' read
pins at the boundary between the tiers and the working tier's write pins at
its south end, next to the loader. Overflow fell to 511 gcells, all from the
loader's word builder, whose gathered entries reach every bit of the word::

    90 70 73  u_loader.u_gather.op_bits:1414 u_loader.u_gather.op_mask_y:207
              u_loader.u_gather.op_mask_x:185 ...

Holding the loader's registers in the rows below the working tier by a
placement region (lane-outline-4) failed: the detailed placer treats the
region as a fence, so the port buffers, which no group holds, found no site
there::

    [INFO DPL-0034] Detailed placement failed on the following 143 instances:
    [INFO DPL-0035]  wire16066
    [INFO DPL-0035]  input581
    [INFO DPL-0035]  output698
    [ERROR DPL-0036] Detailed placement failed.

The height split is set by the top (below). A lane of 214.11 um leaves
44.3 um under the working tier, and with the old word gather it overflowed
2,190 gcells (lane-outline-5). A wider and shorter lane was worse
(lane-outline-2 and -6), because the loader then spreads up the channels.
The word gather split for timing reduced the builder's broadcast to one-hot
rows and columns, and at 125.82 x 214.11 um the lane overflows 152 gcells in
the short route (lane-outline-7), in the east channel at the tier boundary::

    90 130 19  u_loader.u_gather.op_columns:318 u_loader.u_gather.op_rows_x:69 ...
    100 130 18 u_loader.u_queue.read_select:105 u_loader.u_queue.slot:99 ...

That outline is the lane's. Whether the route stage's 30 congestion
iterations clear the 152 gcells is decided by the lane's full run, not here.

Top
---

The top's east-west wires (the input bus to every lane, the lane words to the
merge, the output bus to its pins) and all its logic lie in the south strip,
since the lanes block M1 to M6 and M7 runs north-south. The placed WNS below
rests on stand-in timing views of the lane and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes (um)
     - Strip and output buffers
     - Overflow M2 / M3 / M4 / M5 / M6 / M7
     - Total
     - Placed WNS (ps)
   * - top-outline-1
     - 125.82 x 244.08
     - strip 46.17 um, buffers in a column at the west end of the lane row
     - 52,402 / 5,586 / 41,449 / 2,038 / 10,358 / 27
     - 111,860
     - -3.7
   * - top-outline-2
     - 137.646 x 203.85
     - strip 86.4 um, buffers upright at the strip's east end
     - 2,210 / 43 / 7,809 / 143 / 4,716 / 18
     - 14,939
     - -1.6
   * - top-outline-3
     - 125.82 x 214.11
     - strip 76.14 um, buffers in a column at the west end of the lane row
     - 0 / 0 / 0 / 0 / 0 / 0
     - 0
     - +12.3
   * - top-outline-4
     - 125.82 x 214.11
     - as -3, rows in the buffer column's 20 um channel, RTL after the review of the change
     - 1 / 0 / 0 / 0 / 0 / 0
     - 1
     - +15.4

A 46 um strip holds the top's 68,057 placed cells at 38.7% of its rows, but
not their wires: the horizontal overflow lay at x = 160 to 320 um, where the
merge, the input stage and the encoder meet. Output buffers in the strip take
its horizontal tracks over their width (top-outline-2). In a column at the
west end of the lane row they stand beside the encoder, face east across a
24 um channel, and leave the west edge below them to the register port and
scan pins. With a 76.14 um strip the top routes globally with no overflow.
Rows in the buffers' channel, where their write and read nets get repeaters
and hold buffers, leave it at 1 gcell (top-outline-4, 62,907 placed cells at
20.3% of the rows).

Outline
-------

The die of 580.608 x 290.25 um is split into a strip of 76.14 um and a lane
row of 214.11 um. Beside the output buffer column (33.25 um and a 24 um
channel) four lanes of 125.82 um leave channels of 6.69 um. The synthesized
content of ``rtl-freeze-1`` (79,260 um2) fills 47.0% of the die.

The congestion pictures of lane-outline-1, -3 and -7 are
``images/lane_outline_1_congestion.png``, ``_3_`` and ``_7_`` (routing usage
over all layers, from ``make ism_lane-congestion``, reduced to 32 colours with
ImageMagick for the repository). Red marks full use, which over the SRAMs is
their own obstruction of M1 to M4.

Not run: detailed routing of any outline here, the lane's placed timing in
runs -7 and -8, and a top placed with the lane's own timing views.

Outline of rtl-freeze-6
-----------------------

The lane of ``rtl-freeze-6`` holds ten beats of input buffer, a seven-word
queue with three pushes a cycle and a third word group in each gather step
(design review U19 to U21). Its synthesis (``make ism_lane-synth``) gives
62,881 cells and 19,513.8 um2 with its eight SRAMs, against 43,157 cells and
16,722.5 um2 at ``rtl-freeze-5``, and 11,207 flops against 7,277. The
block's synthesized content is then 92,332 um2: four lanes, the output
SRAMs (5,586 um2) and the top's own 8,691 um2 (top-grt-12's synthesis, whose
RTL this revision leaves unchanged). At 47% that is 196,452 um2, above the
die-area goal of 168,640 um2 that the earlier freeze's content set, so
sign-off's goal item is held open by its row in ``signoff/pending``.

The lane grows in height only, to 125.82 x 262.17 um (971 rows), so the lane
row keeps its channels and the top keeps its strip of 76.14 um. The die is
580.608 x 338.31 um (196,425 um2, 1.72 to 1). The lane's SRAM tiers stay at
its north edge, and its strip grows from 45.8 to 91.8 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization
     - Overflow M2 / M3 / M4 / M5 / M6
     - Wire (mm)
     - Placed WNS (ps)
   * - lane-outline-rf6
     - 125.82 x 262.17
     - 63.0% of the core, 43.7% outside the SRAMs (9,461 um2 of cells)
     - 0 / 0 / 0 / 1 / 0
     - 880
     - +52.4

The placement and the short global route come from ``make ism_lane-place``,
``make ism_lane-report`` and ``make ism_lane-congestion`` at commit
``7bc31e6``'s RTL with this outline, before the lane's scan ports grew to
eight chains. The top's floorplan on this die places the lanes along the
north edge with 6.69 um channels and 163 pins on the west edge (0.446 um
apart), first on stand-in views of the lane and then in run top-grt-13
(``top_closure.rst``), which is placed and was not routed.

Outline of the RTL after rtl-freeze-6
-------------------------------------

Each lane of the current RTL holds its input in 128 beats of SRAM (four
``fakeram7_64x256``, 33.25 x 46.8 um), its loader's queue has 16 places, and
the top's input stage and sequencer grew (design review U22 to U24). The
lane's synthesis (``make ism_lane-synth``) gives 67,961 cells, 11,206 flops
and 26,106.5 um2 with its twelve SRAMs (17,460 um2 of them). The top's
synthesis on stand-in lane views gives 9,149.5 um2 of its own cells and
12,252 flops. The block's synthesized content is then 119,161.5 um2: four
lanes, the output SRAMs (5,586 um2) and the top's cells. At 47% that is
253,535 um2, above the locked die-area goal of 196,452 um2 (47% of
``rtl-freeze-6``'s content), so sign-off's goal item is held open by its row
in ``signoff/pending``.

The four buffer SRAMs do not fit side by side in a lane of 125.82 um, and
the die must stay near 2 to 1, so the lanes grow in both directions, to
154.224 x 288.9 um (1,070 rows). With the output SRAM column, its 24 um
channel and three lane channels of 6.69 um the die is 694.224 x 365.04 um
(253,420 um2, 1.90 to 1), with the 76.14 um strip unchanged. The pair SRAMs
keep their tiers and columns, and the pair channels widen from 29.34 to
43.54 um. The buffer SRAMs stand in two columns right below the working
tier, flush with the west and east core edges (low halves west, facing east;
high halves east, facing west; bank 1 on bank 0), which leaves an 87.5 um
channel between them and a strip of 24.9 um below them along the pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization
     - Overflow M2 / M3 / M4 / M5 / M6
     - Wire (mm)
     - Placed WNS (ps)
   * - lane-outline-rf7
     - 154.224 x 288.9
     - 63.0% of the core, 39.0% outside the SRAMs (10,514 um2 of cells)
     - 71 / 251 / 307 / 463 / 26 (931 gcells)
     - 1,425
     - -299.6

The placement, the report and the short global route come from ``make
build/ism_lane/ism_lane.place.odb ism_lane-report ism_lane-congestion`` at
commit ``641ba97`` (``NUM_CORES=6``), with 72,867 placed cells, 12,926 of
them buffers, and 18.7% SLVT. The worst overflow lies at the mouths of the
pair channels, where the buffer SRAM columns meet the working tier (for
example 6 tracks at (32.5, 116.8) and 5 at (59.3, 117.4) um), on the
loader's window nets (``op_entries``, ``op_mask_first`` and
``op_mask_last``) that run from the strip up to the working tier's write
pins. A lane with its buffer SRAMs at the south edge's corners would leave
the mouths open, but its pins would then share 87.5 um of the south edge,
under the two free tracks a pin that the pin plan needs. The worst placed
paths start at the lane buffer's read select (``landing_bank``), whose
fan-out of 512 multiplexers is buffered across the lane (-299.6 ps), and in
the loader queue's head builder (-141.7 ps) and push data (-130.4 ps). The
picture of the placement is ``images/lane_outline_rf7_placed.png`` and that
of the congestion ``images/lane_outline_rf7_congestion.png``.

Two timing trials on this placement were made in separate checkouts and
placed again (``NUM_CORES`` 3 and 4), each from synthesis:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed WNS / TNS
     - Paths
   * - lane-timing-buffer
     - the lane buffer's read side in eight 64-bit slices beside the SRAM
       columns, each with its own landing register and kept copies of the
       bank select and pointers (557 flops more)
     - -220.0 ps / -62.5 ns
     - the select's path gone; SRAM to landing +71.9 ps; SRAM address and
       chip enable -86.9 ps; the worst now in the loader (-220.0 ps)
   * - lane-timing-queue
     - the queue's pushes land in two registers that add ``W``, the head
       place is a register of its own, the gather stage registers the
       column one-hots (830 flops more)
     - -116.0 ps / -0.58 ns
     - head builder -141.7 to +60.0 ps; push data -130.4 to -39.9 ps; the
       worst the lane buffer's select (-116.0 ps)

Both kept every bench and directed run bit-exact and at the same rate. Taken
together they give a lane of 76,830 cells, 12,593 flops and 27,135.8 um2 at
synthesis, above sign-off's size check of 72,000 cells and above eight scan
chains of 1,500 flops, so neither is in the RTL. The next timing revision
has to reach the same paths with fewer cells and flops.

Not run: the lane's tree, global route with full congestion iterations and
detailed route on this outline, and the top's floorplan and placement on
this die.
