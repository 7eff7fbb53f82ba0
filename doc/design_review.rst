Roatan-ISM design review
========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second round took the
specification's first draft, a third the change of the output SRAM site, and
a fourth the changes made after the RTL freeze. Each finding below is in the
project's terms, with its fix and the bench run (``+test=NAME``) or flow run
that covers it. The runs are described in the testbench and in the runs
records.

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
       Refined after the freeze (U7): they go back to back when the port
       cycles that the reported progress cannot show cover every word that
       the pair still owes.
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
       final. Since U7 a queue head of ``K + 1`` is chosen earlier, because
       no tail flag can change that choice, and the switch still waits for
       the done.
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
       encoder has read or skipped it, starting when the encoder is within 11
       words of the end, and the encoder takes its next job while it still
       packs the previous container. The encoder holds a read whose port
       cycle meets a merge write, and a buffer where that happened takes a
       slot every other cycle until release. The encoder's first read of a
       key follows the key's last write by one cycle (U4), and the key two
       places later writes its first word in the cycle after the last read
       (U5). A lane pair's handover costs no port cycle (U2). The last two
       cycles came from the every-other-cycle rule of R3 at the end of each
       full load, and the slot rule by owed words with the early choice of
       ``K + 1`` (U7) removed them. Closed: the bench run ``encoder`` passes
       with a largest interval of 256 cycles, the workload measures 256.00
       cycles per container at both levels, and all 12 bench runs pass.
     - ``workload`` (cycles per container), ``encoder``, ``merges`` (largest
       interval between containers of 256 reads), and the assertion in the
       output buffer control that no buffer is read and written in one
       cycle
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

Changes after RTL freeze
------------------------

The rows below record the changes of the architecture made after the RTL
freeze: what was found, the change and the run that covers it. U1 to U6, with
the floorplan change of the same time, had the fourth round below. U7 came
after that round and has not yet had the review that later changes of the
architecture get. U9 and U10 had the fifth round, U11 to U16 the sixth,
U17 and U18 the seventh, and U19 to U21 the eighth. U22 to U24 have not
yet had that review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - serious
     - ``s_axis_tvalid`` arrives 40% into the cycle and fed the enables of the
       two skid buffer entry clock gates through the accept term. The routed
       top missed setup on that path by 366 ps at SS before repair (runs
       record of the top route).
     - While ``s_axis_tready`` is high the entry at the write pointer is free,
       so it loads the bus at every edge. ``s_axis_tvalid`` sets only the
       valid flag, the write pointer, the parse stage and ``busy``. The gate
       enables come from the ``ready`` register and the write pointer, with a
       whole cycle less the gate's setup.
     - Every bench run (a bus taken without a beat, or an entry overwritten
       while it waits, changes the output), the four-state simulations of the
       top, where the bus is unknown between beats, and the top's routed
       setup timing at ``u_entry0_gate`` and ``u_entry1_gate``
   * - U2
     - serious
     - In the first merge of the ``encoder`` run, lane 0 takes every key with
       ``W = 0``, and every other key touches all 256 words on input. Pair 0
       carries 256 slot reads of one key and 256 writes of the key two places
       later, and its port stood idle for 3 cycles at each handover (5 to 6
       for an array), because the loader took the next header only once the
       pair was free and then filled its pipeline before the first write. One
       interval in each pair was 264 cycles.
     - The loader takes a new key's header as soon as the key before it has
       its pair, and the key's first words wait at the head of the queue.
       Queued words carry their key's place in the loader's order, their
       delete flag and a last-word flag, so no container drains the pipeline
       and done follows the last posting write. With ``W = 0`` the pair keeps
       its done and tail flags until the next key's first slot, which the
       sequencer may need for its choice, and the waiting key takes the pair
       in that slot's cycle. The first write follows the last read with no
       idle port cycle, except for bubbles between two keys when ``W = 0``.
     - ``encoder`` (intervals of 256 since U7), ``workload``, ``sparse``,
       ``stalls``, and the lane's assertion that no pair is read and written
       in one cycle
   * - U3
     - serious
     - The lane's setup slack was -123.5 ps at SS after routing at 1.0 GHz,
       from the gather's operation registers through the merge into the write
       queue, and the 1.05 GHz ECO may only size, swap and add cells. At
       placement with a 952 ps clock the loader's worst path was -18.8 ps,
       from the slot command through the write hold and the queue's room into
       the queue slots.
     - The gather stage registers a row and a column one-hot for each entry
       of the closing word, so the merge stage only ANDs and ORs. The queue
       has four slots and judges its room from registers alone, and each slot
       loads either push directly. Load rates are unchanged.
     - The lane's setup timing after routing (at placement with a 952 ps
       clock the loader's worst path is now +83.8 ps), and ``overrun`` and
       ``workload`` for the load rates
   * - U4
     - serious
     - Every container of a merge takes 256 reads (merge 3 of the ``merges``
       run). The encoder's first read of key ``K`` came seven cycles after
       ``K``'s last write, because it waited for the counters' job, so key
       ``K + 2`` started into the same buffer seven cycles late and such
       containers followed each other every 263 cycles.
     - The read engine starts at the key's last write, from a list of the
       key's first five nonzero words that it builds from the merge's writes,
       and goes on from the job's word flags. Every format reads nonzero words
       only. Each word keeps the counts of its set bits and of its run
       boundaries until the job gives the format, a bitmap's zero words are
       fed as zeros, and the word queue holds four words.
     - ``merges`` (largest interval in merge 3), ``workload`` (cycles per
       container), every run bit-exact, and the output buffer control's
       assertion that no buffer is read and written in one cycle
   * - U5
     - minor
     - With the first read in the cycle after the last write, the key two
       places later still wrote its first word two cycles after the last
       read, because its slots started when 10 words were left, so containers
       of 256 reads followed each other every 257 cycles.
     - The write limit follows the encoder's report from 11 words before the
       end, which the eleven cycles from that report to the next key's first
       write cover.
     - ``merges`` (256 cycles between containers of 256 reads, printed)
   * - U6
     - serious
     - The encoder's register banks had no clock gates, against the full
       clock gating of the requirements. A gated bank whose gate stays closed
       in shift mode cuts every chain through it: with the test enable of one
       word queue gate tied low, the top's scan shift fails on 3 of 29
       chains. The first gated output stage, a skid register and an output
       beat register, took ``m_axis_tready`` into both gate enables, and the
       port arrives 40% into the cycle (V6).
     - 13 gates, each an ``ism_clock_gate`` with its test enable on
       ``scan_en``, and scan insertion finds the gated registers through the
       timer. The enables of the word queue and remaining word flags gates
       follow the queue's pop, about a dozen gate levels from registers, and
       the others come from registers through a few gates. The output stage
       now holds two entries, written and read in turn, whose gates are
       enabled from registers alone, so ``m_axis_tready`` reaches no gate
       enable.
     - The top's scan shift after global placement (29 chains), and the
       top's placement timing into the word queue and remaining word flags
       enables
   * - U7
     - serious
     - Lane 0 takes every key, ``W = 0``, and every second key touches all 256
       words. Each pair's port then carries 256 reads of one key and 256 writes
       of the key two places later for every two keys, with no spare cycle. The
       load ends just as its key's first head read is due, the pair's done
       reaches the sequencer three cycles later, and the every-other-cycle rule
       of R3 idles two port cycles, so every second container follows after 258
       cycles. At the merge's first key, whose reads follow its load, the next
       key waited nine cycles after that load's done, which alone put the
       workload over 256 cycles per container.
     - A head slot of a pair that may still owe words follows another slot only
       when the five port cycles that the reported progress cannot show yet,
       less the head reads in them, cover the at most ``255 - P`` words still
       owed. Otherwise slots alternate with loader cycles as in R3, and a ready
       write waits at most five cycles. Issuing every final word back to back
       would hold the loader's last words for a whole key. ``K + 1`` at the
       head of a key queue is chosen before the head pairs of ``K`` are done,
       because no tail flag can change that choice (S1 holds for every other
       candidate), and the switch waits for them.
     - ``encoder`` (intervals of 256), ``workload`` (256.00 cycles per
       container), ``merges`` (fails when every final word goes back to back).
       The directed case ``early_switch`` (``make bench-directed``) ends keys
       while their head pair still loads a run list and their successor heads
       a queue. The switch then waits 52 and 51 cycles, and the sequencer's
       probe checks that no switch leaves a posting load unfinished and that
       no head slot is issued with more owed words than the room of the
       unseen port cycles.
   * - U8
     - serious
     - Bench run ``regs`` with seed 3 hung with 264 of 265 output beats taken.
       Dropped key 0x10000 finished in the cycle after the last read of key
       0xFFFF. The encoder loaded the released buffer into a register one
       cycle ahead of the release pulse, so the release of buffer 1 named
       buffer 0 and buffer 0 was released twice. Its pending count wrapped
       and the sequencer waited at word 18 of key 0x10001. The fault came with
       the early read of U4.
     - The pulse takes its buffer from the register that carries
       ``rd_active_buffer``, which is loaded in the same cycle as the pulse.
       No register is added and no release moves.
     - ``regs`` with seed 3 (the one seed of 1 to 12 that reaches the case),
       ``stalls`` (its second merge), and the output buffer control's
       assertion that every release names the buffer reported as read, finds
       a pending key in it and alternates with the key order
   * - U9
     - serious
     - At the top's global route (run top-grt-5) 79 endpoints of the
       encoder's early word lists and read engine missed setup from the
       merged word register, the worst by 93.0 ps with the project's
       constraints. The encoder reduced the 256 merged bits to one flag in the
       cycle that builds its early word lists.
     - The merge registers the flag beside the merged word, from the same four
       merge input registers under the same clock gate, and the encoder reads
       the flag. No port, and no register that the specification names, takes
       another value in any cycle. The top's ``clk`` flops rise from 11,425 to
       11,426.
     - Every bench run, the merge probe of the directed bench, which checks
       the flag against the word whenever the word is valid and fails on a
       copy that leaves the fourth lane out of the flag (``make
       bench-directed-bad``), and ``make prove-merge-flag``, a sequential
       equivalence of the merge and encoder against those of the revision
       before, which fails on the same copy (``make prove-merge-flag-bad``)
   * - U10
     - serious
     - After the global route's repair on runs top-grt-7 and -8 the only
       setup misses left were the enables of the 15 copies of the input
       stage's ``u_data_gate`` (worst -96.1 ps): the enable, ``send``, came
       through about fifteen levels of the send decision and then a
       repeater chain along the whole strip, to gates clocked a gated
       subtree before their registers.
     - The gate is enabled by the valid flag of the entry at the read
       pointer, from registers. ``in_data`` then also loads while a valid
       entry waits at the read pointer, whose beat stays in place until it is
       sent, and a lane takes ``in_data`` only with its ``in_valid``, which
       still follows the send. While the block is idle no entry is valid, so
       ``in_data`` still never follows the bus (V15).
     - Every bench run, the directed bench, and ``make prove-input-gate``
   * - U11
     - serious
     - A merge whose last key in a lane had only a delete container of more
       than nine words ended while that lane's loader was still writing the
       container: the key counted as done from the input stage's report, and
       the merge ended from the end flags alone. ``cmd_clear`` reset the
       loader but not the lane buffer, whose rest of the container and end
       header then left the loader in its end state, and the next merge that
       used the lane hung after taking all its beats.
     - The merge ends only when every lane is idle as well: its end header
       sent, its credit counter full again and no beat for it in the skid
       buffer. Its loader has then taken the end header, which it takes after
       a key without a posting container only once that key's words are
       written. No lane port changes.
     - Directed run ``delete_end`` (hangs without the change, and on a copy
       whose merge end leaves out the idle condition, in ``make
       bench-directed-bad``)
   * - U12
     - serious
     - Head reads that started during their own key's load alternated with
       the loader's writes on the pair's single port, so the rest of the load
       ran at half rate, and the loader, which serves its containers in
       order, held the next key's load although that key's pair was free.
       One lane of bitmaps gave about 502 cycles a key, a lone bitmap took
       484 cycles to enter, and the first slot of a key with ``W = 0`` took a
       port cycle from an unfinished load in every steady state.
     - A head read of a pair that may still owe more words than the room of
       the five unseen port cycles waits in every cycle, the first slot of a
       key with ``W = 0`` included. The input stage reports the highest
       source word of each lane's last posting container, which bounds the
       owed words of a load that ends below word 250.
     - Directed run ``rate_load`` (fails without the change, and on a copy
       with the old alternation)
   * - U13
     - serious
     - The choice of a key waited for permission from every empty, unended
       lane up to the candidate itself, which only a later header gives.
       With one lane sending consecutive keys, that header comes at the end
       of the key before, and the snapshot, minimum, pick, check and two
       cycles of age then issued no slot for six cycles (262 cycles a key).
       An idle lane with a larger ``B[15:0]`` needed a header two keys ahead
       (up to 306 cycles).
     - Permission covers only the keys below the candidate. A lane that
       could still send the candidate starts it undecided, with its head
       words held until a later triple, its end header or its own header
       (which is popped, and the lane then expects the key) settles it. The
       check reads the live triple and end flags, is held while the
       snapshot's candidate cannot change, and the switch follows the choice
       by one cycle. An end header is known from its parse once the lane's
       header before it has been pushed.
     - Directed runs ``rate_choice`` and ``rate_idle``
   * - U14
     - minor
     - The slots of a delete-only key, which read nothing, held the loader's
       remaining delete writes for that key, and with them the lane's next
       load, for up to the key and the tail words of the next key.
     - Those slots go to that lane as bubbles, except head word ``W`` (the
       carry), head word 255 and tail word ``W - 1`` (the release) and word 0
       (passed pairs).
     - Directed runs ``delete_end`` and ``delete_busy``, every bench run
   * - U15
     - minor
     - With three segments ended, ``s_axis_tready`` was high at most every
       other cycle, so a single-segment merge of 129-beat containers took
       about 258 cycles a key at the port.
     - The cycle after a high cycle is held low only when the beat that could
       be taken was a header, which the framing tells.
     - Directed run ``rate_load`` (its merges after three end headers)
   * - U16
     - minor
     - With keys from the lanes in turn and random contents, about one
       interval in 59 was 257 cycles. The packer lost a cycle after a
       container whose last batch crossed a beat, which held the extraction
       and the reads of the next key. The output buffer control released the
       key two places later only within 11 word positions of the end, which
       a key whose last words take two extraction cycles each reaches late.
     - The packer takes a batch in every cycle and writes a container's
       header beat in the cycle after its first batch, with any beat the
       container before still owes. The encoder counts each key's nonzero
       words and reports ``rd_words`` as 0 until at most 11 reads are left,
       and the buffer control follows ``rd_words`` from then on. The encoder
       has 36 more flops in the RTL.
     - Directed run ``rate_mix``, every bench run
   * - U17
     - minor
     - Consecutive arrays of 4,096 entries with 16 in every word, in one
       lane, followed each other every 258 cycles. The loader's input takes
       exactly 256 cycles of windows for such an array, and its header cycle
       and the close cycle that wrote its last word came on top.
     - An array of more than ``ENTRIES_PER_CYCLE`` entries takes its first
       window from the beat after its header in the header's cycle, with
       ``ENTRIES_PER_CYCLE`` below 32 and a divisor of 32. A container's last
       window or run closes its last word in its own operation, or in one
       more operation of the merge stage where that operation also opens a
       word, which takes no window. The queue takes a third word after a
       container's last operation, which leaves no word open. Lane RTL only,
       no port changes.
     - Directed run ``rate_entries`` (fails on a copy without the header
       window and on one without the third word, in ``make
       bench-directed-bad``), every bench run
   * - U18
     - minor
     - The last-word bound of U12 put a key compare and an 8-bit subtraction
       behind the lanes' status, which crosses the long hop into the
       sequencer. The global route of the top on rtl-freeze-4 (run
       top-grt-11) ended its repair at -101.9 ps on 21 endpoints led by the
       owed-word registers.
     - The bound is computed from the registered limits, whose progress is
       a cycle old, and registered. It is not applied in the cycle after a
       switch, nor until the next key's limits read its own status. The
       status path to the owed words is the saturated bound and a 3-bit
       minimum.
     - Every directed run through the probe's owed-word check, the fault
       ``last_word_low`` in ``make bench-directed-bad``
   * - U19
     - serious
     - Four lanes that each take every key with one entry in every word gave
       610 cycles a key, and three lanes 492. A lane's key sends nine beats,
       its buffer held four, and the stream's order kept the next lanes'
       beats behind the ones that its loader had not yet freed, so the loads
       of one key followed one another.
     - ``LANE_BUFFER_BEATS`` is 10 below 32 entries a cycle (8 at 32). The
       waiting beats sit in a ring of entries, each written behind its own
       clock gate only when the write pointer selects it. 3,072 more flops a
       lane, and a new outline of the lane and the die.
     - Directed run ``rate_lanes`` (fails on a copy with four beats, in
       ``make bench-directed-bad``), every bench run
   * - U20
     - minor
     - A bitmap after an array took its first beat two cycles after its
       header, which cost one cycle of the lane's 256 (256.26 cycles a key
       with random bitmaps and arrays of 4,096 entries). Its words went
       straight into the queue, so the beat waited until the gather and
       merge stages held nothing of the array, and the array after a bitmap
       then found too few words queued to cover its first operations.
     - A bitmap beat passes through the merge stage's operation registers
       and is taken whenever the gather stage is empty, so its words enter
       the queue behind the array's. The queue has seven places.
     - Directed run ``rate_kinds`` (fails on a copy whose bitmap beat waits
       for the merge stage)
   * - U21
     - minor
     - Arrays of 4,096 random entries in 200 words gave up to 262 cycles a
       key. A step finished at most two words, the open word and one more,
       so a window whose entries touched three words took two cycles, and
       the input of such an array has no spare cycle at 16 entries a cycle.
     - A step takes up to three groups and pushes every group that ends
       inside it, so a window of three words takes one step. The queue takes
       three pushes a cycle, and its room counts the words of the step that
       advances rather than the most any step could push.
     - Directed run ``rate_spread`` (fails on a copy with two groups a step
       and on one whose room allows three words for every step)
   * - U22
     - minor
     - Arrays of 4,096 entries in 200 words, in 50 groups of a word of 78
       or 79 entries and three words of one entry each, gave 300 cycles a
       key at 16 entries a cycle and 550 at 8. A step finished at most three
       words, so a window that reached into a group of sparse words took two
       steps. A window can touch as many words as it has entries, and a word
       builder for each would not scale. With 4,096 random entries over all
       256 words the queue of seven words also stopped the gather stage.
     - The gather stage takes every window in one step and keeps the open
       word. The merge stage builds the finished open word and the new open
       word, and pushes the window's other finished groups as one window
       item, which takes one place in the queue. A single word builder at
       the head of the queue builds one word a cycle from the head place
       into the head word register, which drives the write port. The queue
       has 16 places below 24 entries a cycle and 8 above 16. 2,938 more
       flops a lane (14,145), 70,046 cells at synthesis (62,881 before)
       and 20,892 um2 of content (19,514 um2), so the outline grows again.
     - Every bench and directed run, bit-exact. No directed run holds the
       new case's rate.
   * - U23
     - serious
     - Four lanes that each take every key with arrays of 16 entries in each
       of 80 to 112 words (41 to 57 beats) gave 279 to 406 cycles a key at 16
       entries a cycle and 283 at 32, and four lanes of 960 entries gave 331
       at 8. A lane's later beats entered only as its loader freed room, and
       the stream's order kept the other lanes' beats behind them, so the
       loads of one key followed one another. The ten beats of U19 cover a
       key of nine beats.
     - The lane buffer holds a whole container: a front of four registers
       (six above 16 entries a cycle) ahead of 128 beats of SRAM, four
       ``fakeram7_64x256`` in two banks of even and odd beats, so that a
       write and a read fit in every cycle. A beat bypasses the SRAM while
       none is stored. The top's credits are 131 a lane, the input stage
       holds a lane's headers while its key queue holds 10 keys, and a
       lane's last-word report stands from the cycle after its loader has
       taken the container's last beat. Each lane has four SRAMs
       (6,224 um2) more and 2,939 flops fewer at 16 entries a cycle, and the
       top 388 flops more. The lane's floorplan has no place for the SRAMs
       yet.
     - Every bench run, with the buffer's checks that no stored beat meets a
       full SRAM and that the ring never overflows, and the input stage's
       check of the queue count
   * - U24
     - minor
     - One lane of bitmaps over all 256 words with ``W`` of 243 to 255 gave
       up to 258.75 cycles a key. The load of each key ends after its last
       slot, and the switch waited until the load was written and reported
       done, although the next key's tail slots need only their own words.
       Two to four lanes on every key with 17 beats each gave 259 cycles,
       because a lane whose header came after the choice joined the key only
       once it was current and then waited for its limit. Arrays of 4,096
       random entries in 200 words lost a cycle on some keys, because the
       bound from the reported last word was two cycles older than the
       progress and was dropped after a switch.
     - The switch waits only for undecided lanes. The tail slots of
       ``K + 1`` follow the limit and owed words of the pair that headed ``K``,
       with that pair's reads counted across the switch, and a set tail flag
       makes ``K + 1`` a candidate before the load is done. An undecided lane
       joins or leaves the chosen key before the switch, and a lane that
       joins has its limit registered in the joining cycle. The owed words
       take the reported last word with the same status as the limits, from
       pair matches registered a cycle before, so the key compares stay off
       the status path of U18. 167 more flops in the sequencer, no lane or
       port change. Arrays of 4,096 random entries in 200 words can still
       lose a cycle where a load's last word is due in the port cycle of its
       key's first read.
     - The directed cases of these three shapes, every bench run

Fourth round
------------

The changes U1 to U6 and the floorplan change of the same time were reviewed
from the specification and the change alone. The findings R-1 to R-15 of that
review are listed as V1 to V15, so that they do not mix with the first
round's R1 to R13. The RTL findings came with a severity, and the floorplan
findings without one. Each finding was checked against the whole RTL or the
floorplan database. Most RTL findings were also checked by a scratch
testbench, which drives the top through its ports with cases from the
reference model and binds a monitor into each lane, and each of its checks was
seen to fail on a copy of the RTL with the fault that the finding describes.
The scratch testbench is not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 40 20

   * - Id
     - Severity
     - Finding
     - Disposition
     - Covered by
   * - V1
     - serious
     - The queue's head word is now written into a pair in the cycle in which
       the pair is taken. If the take's clear of the written flags wins over
       the write, the word reads as zero, and posting IDs are lost or deletes
       ignored.
     - Not real. A write sets its flag on the edge after the one that latches
       it, and the take clears the flags on the edge that ends the take cycle,
       so the word keeps its flag. The scratch run wrote 42 first words in a
       take cycle, in all four cases named (free pair and ``W = 0`` handover,
       delete and posting container first), with every flag as the finding's
       rule at 21,488 reads and every beat bit-exact. A copy in which the take
       wins fails with 253 differing beats. The specification now states the
       order (Pairs).
     - Every bench run writes first words in take cycles (``basic``: 9
       posting and 4 delete into a free pair, 22 and 5 at a handover), and
       all 12 runs fail on the faulty copy
   * - V2
     - serious if the fields reach the port
     - An end token keeps the last container's read engine and candidate
       fields, and after reset ``candidate_last`` is unknown. A stale run-list
       kind with bit 255 of the last word set feeds the end token to the
       extraction with mask bit 0 set and a boundary count of 1.
     - Not real at the port, although the fields are stale, and unknown after
       reset, as reported. The extraction counts no entries for an end token
       and the packer sends the fixed end beat. Scratch case ``r2_stale``
       reproduces the chain (a run list ending at word 101, then a container
       ending at bit 255 of word 100) with an exact end beat. Four-state
       simulation of the synthesized top with two empty merges straight
       after reset, a merge of one container and another empty merge gives
       four exact end beats and no unknown control output in 1,046 cycles.
       A comment at ``take_end`` records why (commit ``91ae5e2``).
     - Every bench run compares each end beat bit for bit, and
       ``make four-state-top``. The empty merges and ``r2_stale`` are
       scratch cases only.
   * - V3
     - not given
     - The output SRAMs in the column at the west end of the lane row appear
       to have no M5 or M6 grid to join their M4 supply bars.
     - Not real. The top's M5 and M6 straps run over the column as over the
       strip, and the buffer macro grid joins the SRAMs' M4 bars to M5. The
       floorplan database of top-outline-3 holds 1,853 M4 to M5 vias inside
       each output SRAM's outline. The specification's power grid now says
       so.
     - Sign-off's grid and IR drop checks on the next routed top
   * - V4
     - not given
     - The output SRAMs in the column stand off the M4 track grid.
     - Not a fault. ``place_macro`` snaps a macro to the tracks of its pin
       layer. The SRAMs stand at y = 76.176 and 162.576 um, and the centre of
       ``rd_out[0]`` of each lies on an M4 track (12 nm origin, 48 nm step).
       The strip's rows end at 74.14 um, below the SRAMs' keep-out.
     - The top's detailed route (pin access) and sign-off's routing check
   * - V5
     - not given
     - The output SRAMs' write and read nets cross a channel without rows,
       so they can get neither repeaters nor hold buffers.
     - Real. Rows are kept in the channel from x = 35.26 to 55.13 um, up to
       the top of the upper SRAM (638 rows with taps and endcaps), commit
       ``c9523e5``. A short global route of the top with them (top-outline-4,
       on the RTL after this round's fixes) left 1 gcell of overflow.
     - The top's next placement, clock tree and route, whose repair places
       the buffers on these nets. Run top-outline-4 is not yet in the runs
       table.
   * - V6
     - moderate
     - The encoder's skid and output beat gates are enabled from
       ``m_axis_tready``, which arrives 40% into the cycle, and gate 1,123
       flops.
     - Real. The output stage holds two entries, written and read in turn,
       and the port is driven from the entry at the read pointer (commit
       ``6255443``). A timing query of the synthesized top found
       ``m_axis_tready`` among the start points of both gate enables before
       and of none after. The port now reaches 23 flop inputs, the output
       stream's worst setup at synthesis went from +393.9 to +241.0 ps, and
       the top has 1,082 fewer cells. U6 is updated.
     - All 12 bench runs, whose port traces were identical cycle for cycle
       before and after (scratch trace), and the top's setup timing into
       ``u_encoder.u_entry0_gate`` and ``u_entry1_gate`` at its next
       placement
   * - V7
     - not given
     - The changed lane's flop count and its five scan chains of at most
       1,500 flops were doubted.
     - Not real. The synthesized netlist of the changed lane has 7,278 flops,
       in five chains of at most 1,456.
     - ``make scan-shift-lane`` in CI, through every chain of the globally
       placed lane
   * - V8
     - moderate
     - The loader's ``key_index``, ``take_pending``, ``front_posting``,
       ``front_delete``, ``load_pair`` and ``load_words`` and the pair
       states' ``read_out`` reset only with ``rst``. Without ``cmd_clear``
       the next merge can start on pair 1 and report the last merge's
       progress.
     - Not real. The lane resets the loader and both pair states from the
       lane reset or ``cmd_clear``. In the scratch run each of 16
       ``cmd_clear`` pulses left both pairs free and ``stat_load_pair`` and
       ``stat_load_words`` at 0, and the next merge took pair 0 first. A copy
       that resets these registers by ``rst`` alone fails that check 23
       times, with bit-exact output.
     - The directed case ``clear`` (``make bench-directed``). The bench sees
       only the top's ports and passes on the faulty copy, because a take
       clears ``stat_load_words`` and the sequencer takes progress only from
       the pair of the key, so the probes in each lane and in the sequencer
       check the status from eight cycles after ``cmd_clear`` until the next
       merge starts, and that pair 0 is taken first. A loader whose progress report has no reset
       fails them (``make bench-directed-bad``).
   * - V9
     - moderate
     - The encoder's ``list_pointer`` resets only with ``rst`` and toggles
       once a key, so it needs the buffers to alternate, also across merges.
       A sequencer that reset its buffer choice at ``cmd_clear`` would
       deadlock the encoder.
     - Not real in the RTL, whose buffer order is never reset by
       ``cmd_clear``, but the rule was unstated and unchecked. Scratch case
       ``r9_odd`` chains five merges with 3, 3, 1, 0 and 4 visited keys, all
       bit-exact. A copy of the sequencer that resets its choice deadlocks
       (watchdog at cycle 40,001), and with the encoder's new assertion
       (commit ``d049e1a``) stops at cycle 967. The specification states the
       rule.
     - The encoder's assertion that every key starts into the other buffer,
       in every bench run (``basic``, ``merges``, ``order`` and ``sparse``
       chain merges)
   * - V10
     - moderate
     - The split gather decodes rows and columns from a run item's raw start
       and end, whose bits can fall in another word.
     - Not real. The merge stage takes a run's bits from its own run decode,
       and uses the row and column decode only for array items. The scratch
       run has 552 run items, 83 of them crossing words and ending at bits 0,
       15, 16 and 255 (17, 19, 13 and 30), all bit-exact. A copy that ORs the
       decode into a run's word fails with 272 differing beats.
     - 10 of the 12 bench runs fail on that copy
   * - V11
     - not given
     - The turned working tier's row offset is computed with the wrong sign.
     - Real, and harmless in this floorplan, because the residue is half a
       pitch either way and the SRAMs stand where they stood. The offset is
       now twice the pin centre less the SRAM height, modulo the M4 pitch,
       the floorplan stops when no whole number of rows fits, and every
       SRAM's pins are checked on M4 tracks after placement (commit
       ``c9523e5``).
     - The lane floorplan's own track check at every run
   * - V12
     - not given
     - The lane floorplan still carries a loader region and trial switches.
     - Resolved by removal. The region failed detailed placement
       (lane-outline-4) and is not part of the floorplan. It and the trial
       switches are gone, and the lane's setup turns the working tier.
     - The lane floorplan check in CI
   * - V13
     - not given
     - The lane's route result is not zero overflow (152 gcells at
       125.82 x 214.11 um).
     - Answered. The 152 gcells come from a short global route. The route
       stage's global route of that lane, with 30 congestion iterations,
       ends with no overflow (run lane-cand-1, 840 mm of wire).
     - The lane's detailed route and sign-off's routing and DRC checks. Run
       lane-cand-1 is not yet in the runs table.
   * - V14
     - minor
     - Wording of the specification: the input buffer's one clock gate
       against two in the settled details, pointers to the design review and
       the plan, a pair's last read given as word ``W``, a delete-only pair
       done without its pair taken, and "a lane that has source key
       ``K - H``" while its header is taken but its pair is not.
     - Real, in the specification only. The lane buffer has two gates. A
       pair with ``W`` above 0 is last read at word ``W - 1`` of the next
       output key (55 releases in the scratch run, each after exactly 256
       reads). An empty delete container is done only once its pair is
       taken (1,790 scratch cycles waited for that alone). The sequencer
       counts a lane only once a pair holds the key. Each place is
       corrected, and the specification states its cases itself.
     - The wording needs none. The directed case ``delete_busy`` (``make
       bench-directed``) sends empty delete-only containers to lanes whose
       pairs are both in use, and the lane probe checks that each is taken in
       order and is done after its take. A loader without the take term fails
       it on the key that ends its segment (``make bench-directed-bad``).
   * - V15
     - minor
     - While the block is idle, ``in_data`` and other registers behind the
       input stage may follow ``s_axis_tdata``.
     - Real for the header and check stages, not for ``in_data``, which loads
       only when a beat is sent. With a random bus and ``s_axis_tvalid`` low
       for 600 cycles (scratch case ``r15_idle``), the header stage's 52
       flops changed in 597 cycles and the check stage's 38 in 596. Both now
       sit behind clock gates and change in none (commit ``2754363``).
     - Every bench run for function. The idle activity is checked by the
       scratch case only.

Fifth round
-----------

U9 and U10 were each reviewed from the specification and the change alone.
U9's findings are listed as W1 to W8 and U10's as X1 to X5. U9's review
found no functional fault. It proved by k-induction, on a copy of the new
merge with reset, ``scan_en``, the slot inputs and the lane words left free,
that the flag equals the reduction of the merged word whenever
``merged_valid`` is high, and it ran the old and new pairs of merge and
encoder side by side for 440,000 cycles with unknown values on the lane words
and at power-up, with no difference at any encoder output. Both are scratch
runs outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Finding
     - Answer
     - Covered by
   * - W1
     - minor
     - The specification's new sentence was not yet committed with the RTL,
       and one of its lines was too long.
     - The paragraph is rewrapped and lands with the revision.
     - Reading only
   * - W2
     - minor
     - The flop counts in the specification are one low, and the block's
       total was a rounded figure.
     - The top has 11,426 ``clk`` flops at synthesis (chains of 1,429 and
       one of 1,423 after the tree stage of run top-grt-7) and the block
       40,613. The specification and the integration notes give both.
     - The tree stage's chain report
   * - W3
     - not given
     - The word path table does not name the flag.
     - Row 5 now names it.
     - Reading only
   * - W4
     - not given
     - Nothing checks the flag against the word once the encoder no longer
       reduces the word itself.
     - The directed bench binds a probe into the merge that checks the flag
       against the word in every cycle that the word is valid, and ``make
       prove-merge-flag`` proves the same from any start.
     - ``make bench-directed`` on every landing, and ``make
       bench-directed-bad``, where a copy without the fourth lane's word in
       the flag fails the ``workload`` case at cycle 215
   * - W5
     - not given
     - A scan load sets the flag and the word independently, so capture
       patterns computed for the old netlist no longer hold.
     - The project keeps no capture patterns. The scan check shifts each
       chain through, which the change does not affect.
     - The scan shift simulation at sign-off
   * - W6
     - not given
     - The change gives no timing figures for the new paths: the merge input
       registers through the reduction into the flag, and the flag into the
       early word lists.
     - Run top-grt-7 gives them (runs record of the top's closure).
     - The top's global route and sign-off timing
   * - W7
     - not given
     - Another instance of the encoder would no longer elaborate with the
       256-bit input.
     - The encoder is instantiated once, in the top, and has no bench of its
       own.
     - Every bench run
   * - W8
     - not given
     - The top's 1.0 GHz database must be rebuilt from synthesis, and the
       top's ECO must start from the new one.
     - The top had not closed at 1.0 GHz before the change, and no ECO round
       of the top exists yet.
     - The top's flow from synthesis (run top-grt-7)

U10's review found no functional fault either. Its scratch k-induction proof
(depth 16, with ``scan_en`` held low and with it free) showed ``in_data``
equal to the old design's whenever an ``in_valid`` bit is high, and the entry
at the read pointer unchanged while it waits, and side-by-side simulations at
several credit return rates showed no difference at ``in_valid``,
``in_header``, ``s_axis_tready`` or ``busy``, and the same ``in_data`` bit
toggles.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Finding
     - Answer
     - Covered by
   * - X1
     - minor
     - ``in_data`` is now clocked in every cycle that a beat waits for a
       credit: with a lane model returning credits in 10% of cycles, the
       gate was on in 13,883 cycles against 1,629, with the same data
       toggles. A flag that holds the gate off once the waiting beat is
       loaded would keep one load a beat for one more flop.
     - Accepted as a cost and stated in the specification. The held flag
       was not adopted: it makes ``in_data`` depend on the waiting entry
       staying in place across a change of ``scan_en``, and it was not
       proven here. The clock power of the stall cycles has not been
       measured on a routed top.
     - Not measured
   * - X2
     - minor
     - Between beats ``in_data`` now carries the beat waiting at the read
       pointer rather than the last one sent, at the lane's ``in_data``
       port too.
     - The lane writes ``in_data_q`` into its buffer only under
       ``in_valid_q`` (its waiting beats under that write, its head register
       straight from the input only when a write comes with no beat
       waiting). The lane port table now says ``in_data`` is defined only in
       a cycle with ``in_valid``.
     - ``make prove-input-gate``, which includes a model of the lane's input
       registers, and every bench run
   * - X3
     - minor
     - The specification's paragraph gave the wrong reason for the enable,
       said that a lane takes ``in_data`` only with ``in_valid``, and did not
       give the clocking cost.
     - Reworded.
     - Reading only
   * - X4
     - not given
     - The change must enter the 1.0 GHz database before it is frozen, and
       an equivalence against the old netlist flags ``in_data``.
     - The top had not closed at 1.0 GHz, and its flow runs again from
       synthesis (run top-grt-10).
     - The top's flow
   * - X5
     - not given
     - ``read_pointer`` also selects the 512-bit data, so the enable could
       come off that net's buffer tree and lose part of the gain.
     - The tree stage takes each gate's enable where its logic drives it,
       ahead of the repair buffers (``flow/roatan_ism/clock.tcl``). The
       global route of run top-grt-10 gives the figure.
     - The top's global route

Sixth round
-----------

U11 to U15 were reviewed from the specification and the change alone, and
the findings are listed as Y1 to Y6. The review rebuilt the failing cases
through the case generator, so that the model checked every merge, and ran 1,220 random runs of six merges each at 8, 16 and 32 entries a
cycle, with ``W`` at 0 and above 0, delete-only keys, empty segments, early
and late end headers, input gaps and output stalls, with no wrong output and
no hang. A bounded model check of the input stage (42 steps) found no beat
taken after the fourth end header, and it failed on two copies with a broken
throttle. These are scratch runs outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Finding
     - Answer
     - Covered by
   * - Y1
     - serious
     - Four lanes that each take every key with one entry in every word still
       give about 608 cycles a key at 16 entries (576 before the change) and
       268 at 32. The lane buffer of four beats holds a quarter of each
       container, and the stream's order keeps the next lane's beats behind
       it. Head reads that now wait for the end of a load lose the cycles in
       which the load waits for its input.
     - Not mended: the cause is in the lane (the buffer's depth, or a
       loader that takes its next header before the gather of the key before
       ends) and in the in-order input stage. Listed in the specification's
       Throughput section and the README with the figure of the directed
       run. Reads that follow the progress while the lane's write queue is
       empty would need a lane status bit.
     - Directed run ``rate_lanes``, a listed miss
   * - Y2
     - serious
     - Arrays of 4,096 entries with 16 in every word give 258 cycles a key at
       16 entries (256 at 32). The loader spends a header cycle, 256 gather
       cycles and a close cycle, and it runs at most four words ahead of the
       port.
     - Not mended: the cause is in the loader. Listed with its figure, and
       the Throughput section's sentence on the handover corrected.
     - Directed run ``rate_entries``, a listed miss
   * - Y3
     - minor
     - The directed probe binds ``next_ready``, which no longer exists, its
       situation ``owed_slots`` can no longer be reached, and the fault
       ``DIRECTED_FAULT_SWITCH`` no longer matches.
     - The probe binds ``next_valid`` and checks the stricter slot rule, the
       early switch case reaches a held head slot instead, and the fault
       follows the new line.
     - ``make bench-directed``, ``make bench-directed-bad``
   * - Y4
     - minor
     - An idle lane's loader has taken its end header, but after a posting
       container words may still be queued.
     - The specification says so, and that the key's done flag covers them.
     - Reading only
   * - Y5
     - not given
     - The decrement of the candidate after the three-way minimum and the
       live 33-bit compares of the last triple add depth in front of
       ``choose``, ``lane_ready`` and ``next_valid`` (a rough estimate from
       an unsized netlist put the worst path at 1,464 ps).
     - The decrement is gone with the permission check, which the settling
       of undecided lanes makes redundant (a queue head's own triple passes
       every lower key, and a tail candidate follows a settled key). The
       live compares stay. Run top-grt-11 meets setup after the tree
       (+0.009 ps, placement estimate), and after the global route its worst
       endpoints are the owed-word registers behind the last-word bound of
       U12 (-101.9 ps), not these paths.
     - Run top-grt-11
   * - Y6
     - minor
     - Three sentences of the specification disagreed with the RTL: lanes
       whose header arrives between the choice and the switch start the key
       undecided, the first limits are registered in the second check cycle,
       and head word 255 and tail word ``W - 1`` each release the pair for
       one kind of ``W`` only.
     - Corrected.
     - Reading only

U16, the owed-word bound of U12 and the early end flag of U13 were reviewed
afterwards from the specification and the change alone, and the findings are
listed as Z1 to Z6. The review ran the twelve bench runs at 16 and 32 entries
a cycle, 820 random runs of six merges with input gaps and output stalls up to
85%, 60 runs at the packer's batch-count edges, 12 cases that race a
header without payload against the end header behind it, and probes that
checked every posting write against the reported last word, all without a
fault. A unit test of the packer passed 1,440 random runs of 3,000
containers, and a bounded check of it to depth 30 held. These are scratch
runs outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Finding
     - Answer
     - Covered by
   * - Z1
     - serious
     - The directed probe still took the owed words as ``255 - P``, and it
       flagged head reads that the new bound allows in six of the twelve
       sign-off runs.
     - The probe uses the same bound as the sequencer.
     - ``make bench-directed``
   * - Z2
     - not given
     - The directed case ``early_switch`` no longer reached its situations in
       the top and lane probes.
     - The case was rebuilt to reach the held head slot and the switch that
       waits for a load.
     - ``make bench-directed``
   * - Z3
     - minor
     - The early end flag was not described.
     - Described in the specification's settled details.
     - Reading only
   * - Z4
     - minor
     - The owed beat of the container before goes out in the cycle of the
       first batch, and the header beat alone in the next.
     - Corrected in the specification.
     - Reading only
   * - Z5
     - not given
     - The owed-word bound holds once a posting word has been written, and
       only a later posting container replaces the report.
     - Worded so.
     - Reading only
   * - Z6
     - not given
     - With input gaps, head reads overlap the last words of a load, and up
       to seven writes of one load were held, each by at most three cycles.
     - Accepted: a write still waits at most five port cycles.
     - Not measured

Seventh round
-------------

U17 and U18 were reviewed from the specification and the change alone, and
the findings are listed as Q1 to Q5. The review ran about 5,500 random runs
of chained and single merges with input gaps and output stalls at 8, 16, 24
and 32 entries a cycle, with probes on the loader's queue and last-word
flags, the lane buffer's beats, the header windows and the owed words, and
found no wrong output, lost beat or early head read. A bounded check and a
k-induction proof of the loader alone, with free inputs, showed that the
queue never holds more than four words, that no delete word carries the
last-word flag and that a bitmap push never meets a merge push, and they
failed on two faulted room rules. These are scratch runs outside the
repository. One chained run of two empty merges hung on this RTL and on
the revision before alike and passes unchained; it was not traced.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Finding
     - Answer
     - Covered by
   * - Q1
     - minor
     - The header window needs the beat after the header in the buffer and a
       gather stage that takes a window in that cycle, which the
       specification did not say.
     - Stated in the Loader and Throughput sections.
     - Reading only
   * - Q2
     - minor
     - The figure for windows that touch three words named no run, and
       4,096 random entries over all 256 words give about 281 cycles a key,
       at this revision and the one before alike.
     - The figure comes from the directed run ``rate_spread``, a listed
       miss, and the Throughput section says that a wider spread costs more.
     - ``make bench-directed`` (``rate_spread``)
   * - Q3
     - minor
     - The last-word bound also applies before the key's first posting
       write, where it is too small by the words still owed.
     - Harmless, because the limit then holds every head slot. The
       specification says so.
     - Reading only
   * - Q4
     - not given
     - The header window puts the header decode in series with the gather
       stage's accept, which enables the item registers. The requirements
       name the loader's gather as tight at 1.05 GHz.
     - To be read in the lane's layout at this revision.
     - Lane layout
   * - Q5
     - not given
     - A lane that takes every key with a delete container and a posting
       container over all 256 words needs more port cycles than its pair
       has, and gave 266 to 267 cycles a key at 16, 24 and 32 entries a
       cycle. This holds for the revision before too.
     - Delete words are written to ``D`` beside the posting words to ``W``,
       from a delete head register of their own, and a delete array of at
       most ``ENTRIES_PER_CYCLE`` entries waits in a parked window register
       off the queue, so it costs the load no cycle. Delete containers of
       more than one place are listed in the Throughput section as loads
       that miss their window.
     - Not measured in the repository

Eighth round
------------

U19 to U21 were reviewed from the specification and the change alone, and
the findings are listed as R1 to R8. The review ran about 1,460 random runs
at 16 entries a cycle and 1,180 each at 8, 24 and 32, some with output
stalls of up to 59 cycles, and found no wrong output. A k-induction proof of
the loader alone at 8, 16 and 24 entries, with free inputs, showed that the
queue never holds more than seven words, that pushes always come as a
prefix, that no delete word carries the last-word flag, that a bitmap
operation never meets a gather operation or an open word and that the merge
stage pushes the step's counted words, and it failed on three faulted
copies. The lane buffer matched a FIFO model to a depth of 16 cycles. These
are scratch runs outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Finding
     - Answer
     - Covered by
   * - R1
     - serious
     - ``bitmap_room`` was used before its declaration, which Icarus
       refuses, so the four-state runs did not build.
     - Declared before its use.
     - ``make four-state-rtl`` (in CI)
   * - R2
     - serious
     - The lane grows by about half, well above its planned 48,000 cells.
     - The flow's synthesis gives 62,881 cells, within sign-off's size
       check of 1.5 times the plan (72,000). The outline grows with the
       content (``runs/outline.rst``), and the die-area goal of the locked
       limits is held open with its reason.
     - ``make ism_lane-synth``, sign-off's size check
   * - R3
     - minor
     - A load with a dense stretch before a sparse one takes about the sum
       of the two, because the queue cannot carry idle port cycles over:
       4,096 entries in 256 words, 24 a word and then 8, took 317 cycles.
     - Listed in the Throughput section as a load that misses its window.
       No directed run holds it.
     - Reading only
   * - R4
     - minor
     - The parameter table still gave four beats, and the Throughput
       section gave the bitmap's first beat without its conditions.
     - Both corrected.
     - Reading only
   * - R5
     - not given
     - The queue's room now follows the gather stage's pick, which puts the
       pick in front of ``accept``, ``pop`` and the lane buffer's head gate.
     - The lane's global route stage ends at -0.77 ps with this path in it
       (``lane-rf6-1``).
     - Lane layout
   * - R6
     - minor
     - The reviewed copy came without its bench and flow changes, so its
       room fault and the rows of the listed misses no longer matched.
     - They land together with the RTL.
     - ``make bench-directed-bad``
   * - R7
     - minor
     - The ring's entries write one array from several clocked blocks,
       which Verilator's full lint reports as several drivers.
     - Kept: each element has one driver, and synthesis maps every entry
       to flops of its own.
     - Sign-off's equivalence check of the lane
   * - R8
     - not given
     - In two scratch cases of one lane a few intervals exceeded 256
       cycles (the last container of one merge, and four containers of
       another), with no cause found.
     - Not traced.
     - Not covered


Ninth round
-----------

U22 to U24 were reviewed from the specification and the change alone, and
the findings are listed as S1 to S6. The review ran 526 random and new cases
at each of 8, 16, 24 and 32 entries a cycle, with output stalls of up to 39
cycles and input gaps of up to 29 (tiny containers, a full lane buffer,
``W`` above 0, deletes and run lists), against scratch probes that compared
the lane buffer with a FIFO model, every slot with a scoreboard of pair
writes and the owed-word room, the loader's queue with its bound, the input
stage's key count with the real queue and every last-word report with its
container. It found no wrong output. These are scratch runs outside the
repository; formal proofs of the new queue, the lane buffer and the report
queue were not made.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Finding
     - Answer
     - Covered by
   * - S1
     - serious
     - Two probe checks and the reach label ``switch_wait`` still held the
       switch rule that U24 removes, so ``early_switch``, ``stalls`` and
       ``rate_shift`` failed in the directed bench.
     - The probes check every head and tail slot against the progress and
       the owed-word room of the pair that it reads, and ``early_switch``
       reaches ``tail_loading``.
     - ``make bench-directed``; faults ``tail_without_load`` and
       ``tail_unwritten`` in ``make bench-directed-bad``
   * - S2
     - minor
     - The top probe allowed four waiting delete-only keys a lane, fewer
       than the deeper lane buffer lets the stream send ahead.
     - The table holds 16, as many as a lane's key queue.
     - ``make bench-directed``
   * - S3
     - minor
     - A sparse stretch before a dense one misses the window as much as
       the reverse (310 and 307.75 cycles against 307).
     - The Throughput section states the miss for either order.
     - Not covered
   * - S4
     - minor
     - The Throughput section said no directed run holds random entries
       over all 256 words, its table left out five rate runs, and the
       Input buffer section said the SRAM fills to 128 beats, which no run
       reached (127 at most).
     - Text and table follow the bench, and the SRAM's 128 beats are given
       as a bound.
     - Not covered
   * - S5
     - not given
     - The last delete writes of a key without a posting container can
       reach its pair after the pair's last read.
     - The Pairs section says so and why no read sees them.
     - Not covered
   * - S6
     - not given
     - The loader's queue adds about 2,900 flops a lane and the lane buffer
       gives about as many back but adds four SRAMs; not synthesized by
       the review.
     - The lane's synthesis gives 67,961 cells, 11,206 flops and
       26,106.5 um2 with its twelve SRAMs, which set the new outline.
     - ``make ism_lane-synth``
