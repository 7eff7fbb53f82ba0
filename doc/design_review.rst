Roatan-ISM design review
========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second round took the
specification's first draft. Each finding below is in the project's terms,
with its fix and the bench run (``+test=NAME``) or flow run that covers it. The
runs are described in the testbench and in the runs records.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Segments sent one after another, or one sparse segment, fill one
       lane's buffer and stop the stream while the sequencer waits for
       another lane's next header behind it.
     - Stream ordered by moved start address, then segment, delete before
       posting. Each parsed header bounds the next key of lanes with no
       pending header, order errors are flagged, end headers close segments.
     - ``sparse``, ``basic``; ``order`` for the error flag
   * - R2
     - serious
     - A long ``m_axis_tready`` stall lets the merge start a key over a buffer
       that the encoder has not read.
     - Word slots into a buffer are issued only for words that the encoder
       has read or skipped. Otherwise the sequencer issues bubbles, which
       reach the loaders and, through the credits, ``s_axis_tready``.
     - ``stalls``
   * - R3
     - serious
     - With ``W = 0`` and a bitmap on every key, a load overruns its window
       and a slot read meets a loader write on a single-port SRAM.
     - The slot read owns the pair's memories. The loader sees the slot a
       cycle early and holds its write. Progress counts only written words.
       Head words of a pair that is not done are issued every other cycle at
       most, so that a read catching up with a load cannot hold it off.
     - ``overrun``, ``encoder``, and the lane's assertion that no pair is read
       and written in one cycle
   * - R4
     - serious
     - A reset asserting while a transfer is offered lets the producer count
       a beat that the same edge clears. A register reset during a write can
       write a mixed base offset.
     - Port gates from the synchronized resets. Held address, data and read
       data without reset, loaded only at access start.
     - ``rst_fabric``, ``rst_reg``, ``rst_both``
   * - R5
     - serious
     - An array of 200 words with one ID and 56 words with 69 takes well over
       256 cycles to emit.
     - Array and run costs are counted while the buffer fills, and a
       container whose cost is above 256 is emitted as a bitmap (see S5).
     - ``encoder``
   * - R6
     - serious
     - A full array taking one word's entries a cycle costs about 495 cycles.
     - The gather takes ``ENTRIES_PER_CYCLE`` entries a cycle across word
       boundaries and finishes up to two words a cycle.
     - ``overrun``, ``workload``
   * - R7
     - serious
     - Sparse keys: visiting every tail key wastes cycles and emits empty
       containers, and skipping them loses IDs near offset 0xFFFF.
     - Tail flags from the loader, visits of tail keys only when flagged, no
       container for zero cardinality.
     - ``sparse``
   * - R8
     - serious
     - Upright output SRAMs block M1 to M4 across most of the strip, where
       about 1,400 east-west wires must pass.
     - Output SRAMs on their side at the centre, flush with the south edge,
       pins facing north. Replaced in the third round (T1): the SRAMs stand
       upright at the west end of a 110 um strip.
     - Top floorplan and global route, recorded in the runs records (top
       floorplan): overflow of 1 gcell at the west end, against about
       59,000 at the centre
   * - R9
     - serious
     - With SRAM clock pins balanced to their registers, hold repair adds about
       five delay cells on each of the 4,948 SRAM inputs.
     - SRAM clock pins tapped from the register tree ahead of the registers
       that feed them.
     - First clock tree run of each level (hold buffers and SRAM clock
       arrivals)
   * - R10
     - minor
     - Four credits over a five-cycle loop carry 0.8 beat a cycle, below the
       drain rate at ``ENTRIES_PER_CYCLE = 32``.
     - Lane buffer depth from the credit loop and the drain rate: 4 beats up
       to 16 entries a cycle, 8 above.
     - ``overrun`` (accept rate of a lane fed alone)
   * - R11
     - minor
     - The format rule read in order picks an array of 4,096 IDs over one run,
       or a run list larger than a bitmap.
     - Runs when ``4R < 2C`` (``C`` up to 4,096) or ``4R < 8,192`` (above), else
       array or bitmap by ``C``.
     - ``encoder`` (boundary cases)
   * - R12
     - minor
     - A full key is one run of length 65,536, which does not fit 16 bits.
     - Run lengths carried minus one.
     - ``encoder`` (full key on input and output)
   * - R13
     - minor
     - The port skew bar falls from 50 ps to 47.6 ps at 1.05 GHz, and the ECO
       may not change the tree.
     - Port registers held within 47.6 ps of the mean clock arrival in the
       1.0 GHz tree.
     - Skew script at the first full pass and at the ECO's sign-off

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Lane 0 alone, ``W = 128``. Key 10 has its only high ID in word 255 and
       finishes its output key while its tail words still load. If the
       sequencer moves on before the tail flag is final, output key 11 is
       skipped and the ID is lost.
     - The next key is chosen only after every lane whose pair holds the
       current head key reports that pair done, which makes its tail flag
       final.
     - ``regs`` (directed case)
   * - S2
     - serious
     - Back-to-back merges: the second merge's first header can arrive while
       the first merge still reads tails, so its base offsets load either too
       early or too late.
     - ``s_axis_tready`` is held low from the fourth end header until the
       merge has ended. Working base offsets load and the order state clears
       only while the block is idle.
     - ``merges``
   * - S3
     - serious
     - A reset asserted asynchronously into the register file or the port
       gates can be seen differently by neighbouring flops within one cycle,
       writing mixed data or changing ``s_axis_tready`` and ``m_axis_tvalid``
       mid-cycle.
     - Both resets are synchronized on assertion as well as release, and
       every reset, load enable and port gate uses the synchronized signal.
       The minimum reset lengths include the synchronizer latency.
     - ``rst_fabric``, ``rst_reg``, ``rst_both``
   * - S4
     - serious
     - Ordering by moved key, then lane, blocks a lane whose pair is still
       in use while other lanes need their data first, so a workload with
       ``W = 240`` in lane 0 and 16 in lanes 1 to 3 takes about 404 cycles a
       key.
     - The stream is ordered by moved start address ``65,536 k + B``, then
       segment, so containers arrive in the order in which their pairs free.
     - ``regs`` (directed case, cycles per container printed)
   * - S5
     - serious
     - One word a cycle is read from the output buffer, so dense words late in
       a container (13 words of 128 runs after 243 words of one run) keep the
       encoder busy for about 347 cycles.
     - The counters compute the array and run costs of the container, and a
       container whose chosen format costs more than 256 is emitted as a
       bitmap.
     - ``encoder``
   * - S6
     - serious
     - With one port on each output SRAM, a buffer released only after the
       whole read gives at least 518 cycles for two containers.
     - The sequencer writes a word of a buffer under encoding once the
       encoder has read or skipped it, starting when the encoder is within 10
       words of the end, and the encoder takes its next job while it still
       packs the previous container. The encoder holds a read whose port
       cycle meets a merge write, and a buffer where that happened takes a
       slot every other cycle until release. Open: the encoder's first read
       of a key comes seven cycles after its last write, so a container of
       256 reads still costs the key two places later about 7 cycles, and
       the workload measures 257.84 cycles per container (261.03 before).
     - ``workload`` (cycles per container), ``encoder``, and the assertion
       in the output buffer control that no buffer is read and written in
       one cycle
   * - S7
     - serious
     - Lane 0 with ``W = 0x10`` has a delete container of key 5 and no
       posting container of it, and its next key is 8. Lane 1 with
       ``W = 0x80`` has keys 4 to 6 of 32 beats each. Output key 5 stops at
       word 0x10, because lane 0's pair is done only when its next header
       reaches the loader. Lane 1's key 6 needs the pair that words up to
       0x7F would free, so lane 1's buffer fills, the stream stops, and lane
       0's key 8 header never arrives.
     - The input stage decides that a delete container has no posting
       container as soon as the next header of the stream is any other
       header, or the end header of that segment arrives, because by the
       order rule the posting container can only be the very next header.
       The sequencer counts such a lane as done for the key once its pair
       holds the key.
     - ``sparse`` (directed case)

Third round
-----------

The output SRAM site of R8 was changed after the first placements, and the
change was reviewed on the requirements and the plan alone, with the measured
lane and top sizes. The review placed and routed single SRAMs and timed
buffered wires with the kit's slow libraries.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - A ``fakeram7_256x256`` turned 90 degrees, alone in a small design,
       stops the detailed router at pin access in every turned orientation
       (``DRT-0073``, no access point for ``rd_out[0]``), since its M4 pins
       then lie on a horizontal edge against the full M4 blockage. Its M4
       supply bars also run parallel to the M5 straps and get almost no vias.
     - The output SRAMs stand upright (MY and R0) at the west end of the
       strip, facing a shared channel, and the strip is 110 um tall so that
       lane 0's pins above them keep a 26 um band.
     - Top floorplan runs record; the top's detailed route
   * - T2
     - serious
     - The block's synthesized content (79,260 um2) fills 35% of a die of
       four routable lanes, against the 47% starting utilization.
     - None within the target. The lane's size follows from its routing, and
       the miss is listed with its figure.
     - Utilization check over all levels
   * - T3
     - serious
     - The top synthesizes to about 63,700 cells against its ceiling of
       36,000, and the lane to 42,600 against 48,000 before placement, clock
       and hold buffers.
     - None yet. The miss is listed with its figure, and the cell counts are
       broken down by unit in the sizing record.
     - Sign-off's cell count at each level
   * - T4
     - minor
     - The read path from a far output SRAM into the encoder failed by 202 ps
       with one SRAM at each end of the strip.
     - Both SRAMs at the west end, beside the encoder.
     - Top placement timing (worst path inside the encoder)
   * - T5
     - minor
     - The 512-bit input bus runs up to about 670 um to lane 3 in one cycle.
       With weak buffers on M4 it takes about 962 ps at the slow corner.
     - Strong buffers on M6, left to timing repair, and checked at the
       top's placement and routing.
     - Top placement and route timing
   * - T6
     - minor
     - The clock pin on the west edge is 620 to 720 um from lane 3 and the
       far output slices, so port budgets against an ideal clock would fail.
     - Port budgets count from the mean clock arrival of the port
       registers, as the constraints already set them.
     - Sign-off's port budget check

