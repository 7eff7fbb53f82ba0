Roatan-ISM specification
========================

Roatan-ISM merges four index segments into one. Segment ``s`` arrives as
roaring-style containers, every ID of it is moved up by the base offset
``B[s]``, deleted IDs are cleared, and the union of the four moved segments
leaves as containers in key order. The block is a top level, ``roatan_ism``,
holding four copies of one hardened lane partition, ``ism_lane`` (instances
``u_lane0`` to ``u_lane3``; lane ``s`` takes segment ``s``). Ports, stream
formats and registers are given in the interface description. This document
gives the units, their timing and their rules.

Geometry and base offsets
-------------------------

A container's bitmap is 256 words of 256 bits. Offset bits ``[15:8]`` give the
word and bits ``[7:0]`` the bit. A base offset ``B`` splits into the key shift
``H = B[31:16]``, the word shift ``W = B[15:8]`` and the bit shift
``S = B[7:0]``.

Source word ``i`` of key ``k`` lands in output key ``k + H`` at word
``i + W``, shifted left by ``S`` bits. Words past 255, and the bits that the
shift carries out of word 255, land in key ``k + H + 1``. Taken the other way
round, output word ``j`` of output key ``K`` is

::

    out(K, j) = (src(i) << S) | (src(i - 1) >> (256 - S))     (S > 0)
    out(K, j) =  src(i)                                         (S = 0)

where ``i = 256 (K - H) + j - W`` counts source words across key boundaries.
So output key ``K`` is built from the head of source key ``K - H`` (words 0 to
``255 - W``) and the tail of source key ``K - H - 1`` (words ``256 - W`` to
255, and the carry out of its word 255 when ``W = 0``). The word ``src(i - 1)``
is the carry word.

Output keys run from 0 to 0x1FFFF inside the block. Keys above 0xFFFF hold IDs
above ``2^32 - 1``. They are merged and counted like any other key, their
cardinality is added to ``DROPPED``, and no container is emitted for them.

A source key ``k`` of lane ``s`` has a tail when it holds an ID at an offset of
at least ``0x10000 - B[15:0]``, after deletes are applied or not (the flag is
taken before deletes, which can only cost a visit to an empty key). A base
with ``B[15:0] = 0`` gives no tails.

Normal operation
----------------

Software writes ``BASE0`` to ``BASE3`` while the block is idle and then sends
the four segments, interleaved by the ordering rule of the interface
description. The input stage registers every beat and sends each container to
its lane. The lane's loader expands the container into the lane's SRAMs. The
sequencer then walks the output keys in rising order. For each output key it
issues 256 word slots, and every lane reads its word, clears deleted IDs,
shifts it by ``S`` and sends it to the top. The merge ORs the four words and
writes them to an output buffer. Counters follow the words, and when the key
is complete the encoder reads the buffer back and emits the container in the
format that the counters select. After the fourth end header, and once every
output key has been emitted, the encoder emits the output end header and the
block is idle again.

Lane
----

Ports
~~~~~

Every lane input is registered in the lane before use, and every lane output
is driven from a register, so that the top owns the wires between the lane and
its own registers.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Fabric clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset synchronizer
       through one top register.
   * - ``in_valid``
     - in
     - 1
     - A beat for this lane is on ``in_data``.
   * - ``in_header``
     - in
     - 1
     - The beat is a header, end headers included.
   * - ``in_data``
     - in
     - 512
     - Beat data, shared by the four lanes, and defined only in a cycle
       with ``in_valid``.
   * - ``in_credit``
     - out
     - 1
     - One pulse for each buffer entry freed.
   * - ``cmd_valid``
     - in
     - 1
     - 1 for a word slot, 0 for a bubble.
   * - ``cmd_first``
     - in
     - 1
     - The slot is word 0 of a new output key.
   * - ``cmd_key``
     - in
     - 17
     - Output key of the slot.
   * - ``cmd_word``
     - in
     - 8
     - Output word ``j`` of the slot.
   * - ``cmd_clear``
     - in
     - 1
     - End of a merge: pairs and loader return to their reset state.
   * - ``base_offset``
     - in
     - 32
     - The lane's base offset, constant during a merge.
   * - ``stat_pair_valid``
     - out
     - 2
     - Pair ``x`` holds a source key.
   * - ``stat_pair0_key``, ``stat_pair1_key``
     - out
     - 16
     - Source key held by pair 0 and pair 1.
   * - ``stat_pair_done``
     - out
     - 2
     - The key of pair ``x`` is completely loaded, delete and posting.
   * - ``stat_pair_tail``
     - out
     - 2
     - The key of pair ``x`` has a tail. Final only once the pair is done.
   * - ``stat_load_pair``
     - out
     - 1
     - The pair of the loader's last posting write.
   * - ``stat_load_words``
     - out
     - 9
     - Words of the posting container of the pair in ``stat_load_pair`` that
       are final, counted from word 0 (0 to 256). Word ``i`` is final once the
       loader has written a higher word or has finished.
   * - ``word_data``
     - out
     - 256
     - Aligned word of the slot issued four cycles earlier at the lane's
       ``cmd_`` register.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Scan shift enable and test mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - The lane's eight scan chains. ``scan_out`` is 0 in the RTL and is
       connected by scan insertion.

Input buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The lane buffer holds a whole container of every kind, so that a lane can
take in its next key's container at the stream's rate while its loader still
works on the key before. The other lanes' beats of the stream then pass, the
loads of one key run side by side, and the stream can run up to a key ahead
of the loads in every lane. The buffer is a front of ``LANE_FRONT_BEATS``
registers ahead of 128 beats of SRAM. The front covers the SRAM's read
latency while the loader drains ``ENTRIES_PER_CYCLE / 32`` beats a cycle, with
4 registers up to 16 entries a cycle and 6 above.

The front is a head register, which the loader reads, and a ring of
``LANE_FRONT_BEATS - 1`` waiting entries, the oldest of which the loader sees
as the next beat. An entry is written only while the write pointer selects it,
and the head register only when it takes a beat, each behind a clock gate of
its own. A beat goes into the front when the ring has room and no beat is
stored or in flight from the SRAM. Otherwise it is stored, and every later
beat is stored too until the SRAM is empty again, so the order is kept and a
lane that is nearly empty passes its beats on exactly as a register buffer
would.

The SRAM is four ``ism_sram_64x256`` memories in two banks of 64 lines. Bank 0
holds the even beats and bank 1 the odd ones, each beat as a low and a high
half of 256 bits. A stored beat is written from the lane's ``in_`` register in
the cycle after ``in_valid``, to avoid a staging register, so a write always
takes its bank. A read is issued while the ring has a place for it, counting
the beat that is in flight, and waits a cycle when the write of the same cycle
is in its bank. Writes alternate between the banks, so a read waits at most
one cycle in a row, and the SRAM carries one write and one read in every cycle
at the stream's full rate. Read data is written into the ring, or straight
into the head register when the ring is empty, in the cycle after the read. A
flag for each stored beat, in flops, marks headers.

The read side is built as eight slices of 64 bits. Each slice has its own
registers for the four selects of its bits: whether a read lands in this
cycle, the bank that was read, whether a beat waits in the ring, and the
oldest entry of the ring. They choose between the two banks and the ``in_``
register, pick the oldest entry for the loader's next beat, and choose the
head register's input. The two SRAM columns stand at opposite edges of the
lane, and one register driving all 512 bits of a select would miss the
clock. The landing flag, the waiting flag and the oldest entry hold the same
values as the buffer's own control registers in every cycle. The bank takes
the lowest bit of the read pointer in every cycle, which is the bank read
whenever a read lands, so the slices leave the behaviour at the ports
unchanged. The process that loads the copies carries a keep attribute,
because synthesis would otherwise merge them (the attribute on a ``reg`` is
not enough). The copies add six flops a slice with four front registers and
eight with six.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Cycles from the lane's ``in_`` register to the loader
   * - into the front
     - 1
   * - stored
     - 3 or more (write, read, ring)

The top starts each lane's credit counter at ``LANE_BUFFER_BEATS`` (131 at
16 entries a cycle), the 128 beats of SRAM and the ring's entries, and sends
a beat only with a credit in hand. The head register is not counted. A read
is held only while the ring has no place for it or while a write meets it in
its bank, and the latter never happens with an odd number of stored beats.
The SRAM could therefore hold 128 beats only while the ring and the head
register are full, when no credit is left, and a stored beat never meets a
full SRAM. The buffer returns a credit for every beat that the loader takes.
The credit counters are 8 bits wide, and whether a lane has a credit is
registered with the counter, so the send decision still starts from a
register. The credit loop, from the counter through the ``in_`` registers,
the buffer and ``in_credit`` back to the counter, is five cycles.

Pairs
~~~~~

A lane has two pairs. Pair ``x`` is four ``ism_sram_256x128`` memories:
working low and high halves (``W``) and delete low and high halves (``D``) of
one 256-bit word. Each pair holds one source key, with its posting container
in ``W`` and its delete container in ``D``. The loader takes the pairs in turn.

A pair keeps a written flag for each word of ``W`` and of ``D``. The flags are
cleared when the pair takes a new key, and a word whose flag is clear reads as
zero without an SRAM read. No memory is ever cleared. A write sets its flag
on the edge after the one that latches the write, and a take clears the flags
on the edge that ends the take cycle, so a word written in the take cycle
keeps its flag. No write reaches a pair in the cycle before its take, because
the new key's words wait for the take and the old key's words have all been
written by then. No slot reads a word in the cycle after its write, because
slots follow the reported progress.

A pair is freed in the cycle after its last read has been presented to its
memories. With ``W`` above 0 its last read is the slot of word ``W - 1`` of
output key ``k + H + 1``. With ``W = 0`` it supplies only the carry word to
output key ``k + H + 1``, which the aligner already holds, so its last read is
head word 255 of output key ``k + H``. Such a pair keeps its key, done and tail
flags until the first slot of the next output key, because the sequencer may
still need them to choose that key, and it is released in that slot's cycle.
A pair is also freed at the first slot of an output key ``K`` with
``k < K - H - 1``. ``cmd_clear`` frees both pairs. The last delete writes of
a key that has no posting container can reach its pair after the pair's last
read, and then usually after the pair is freed. Such a key's slots read only
zeros, and the loader takes no other pair until those writes are done, so
no read sees them.

Loader
~~~~~~

The loader reads beats from the buffer in order, and a header opens a
container. A header whose key differs from the loader's current key is for the
next pair. The loader takes it as soon as the current key has its pair,
without waiting for the next pair to be free, and the new key's words then
wait at the head of the queue. The pair is taken in the first cycle in which it
is free, or with ``W = 0`` in the cycle of the slot that releases it, and the
first queued word can be written in that same cycle. After a key that has no
posting container, the next header is taken only once every word of that key
has been written and its pair has been taken. A posting header after a delete
header of the same key stays in the same pair. A pair is done when its posting
container has been written. A key without a posting container is done when
the next header in the lane is for another key or is an end header, every word
of the key has been written and its pair has been taken. An end header also
leaves the loader idle until ``cmd_clear``.

The loader expands each container into 256-bit words and writes each touched
word once, in rising word order, through a queue ahead of the pair's
memories. Posting words are written to ``W`` and delete words to ``D``, each
memory at most one word a cycle, and the two can be written in the same
cycle at different addresses. A word that no entry touches is never written.
The queue has ``LOADER_QUEUE_SLOTS`` places (15 at ``ENTRIES_PER_CYCLE`` up
to 16, and 8 above) and a parked window register. A place holds either one finished
word with its memory address, or one window item: a window's entries, their
change-of-word flags and a mask of the entries whose groups the window
finishes, however many they are. Each place carries its key's place in the
loader's order of keys (two bits), its delete flag and a flag on the last
word of a posting container, so words of two keys, and of both containers of
one key, follow each other without a gap. A word builder at the head of the
queue takes one group a cycle from a window item. A posting word, whether
stored or built, goes into the head word register, which drives the ``W``
write, and a delete word into the delete head register, which drives the
``D`` write. A window item leaves the queue with its last group.

A delete window item that the merge stage pushes while no delete place is
queued and the parked window register is free goes into that register
instead of a place. The builder takes its groups into the delete head while
posting words that are stored in places pass to the head word register in
the same cycles. While the delete head holds a word of a key whose pair is
not yet taken, the builder serves a posting window item at the front
instead. Any other delete place waits at the front for the parked window
and holds the places behind it. A posting word of a key is written only
when no delete word of that key with a lower word is still to be written,
and the last posting word only when every delete word of its key has been
written, so the progress report and the done flag cover ``D`` as well.

A gather step advances only while the occupied places, the places that the
merge stage fills in that cycle and the places that the step may fill number
at most ``LOADER_QUEUE_SLOTS``. A step may fill one place for the open word
that it finishes and one for a window item, which is counted whenever the
window has a second group, or ends the container with a first group that
starts a new word. A run segment may fill one place for the open word and one
for its own word. A bitmap beat is taken only while the first two leave two
places free. The places let the words of a new key wait for its pair while the
loader goes on, and let the loader run ahead of the port by as many places.

- Array: ``ENTRIES_PER_CYCLE`` entries a cycle are taken from the buffer
  across word boundaries, and change-of-word flags between neighbouring
  entries are computed one stage ahead. The gather stage takes each window
  in one step, whatever number of words its entries touch. The entries of
  one word form a group. The open word is the last group of the window
  before, which may continue into this window. When the window's first
  group continues the open word, the two form a finished word, unless that
  group is the window's only one and the container goes on. When the first
  group starts a new word, the open word is finished alone. Every later
  group but the last is finished too, and the last stays open unless the
  container ends there. The merge stage has two word builders, each an AND
  and an OR over the entries' row and column one-hots: one for the window's
  first group, which it ORs into the finished open word, and one for the
  last group, which becomes the open word. It pushes the finished open word
  as one place and the window's other finished groups as one window item.
  With ``ENTRIES_PER_CYCLE`` below 32 and a divisor of 32, the first window of
  an array of more than ``ENTRIES_PER_CYCLE`` entries is taken from the beat
  after the header in the header's own cycle, when that beat is in the
  buffer and the gather stage takes a window in that cycle. Otherwise the
  header is taken alone.
- Bitmap: two words a beat, so a bitmap loads in 256 cycles. Zero words are
  written too. A beat passes through the merge stage's operation registers,
  which it takes while the gather stage is empty, so that its words enter the
  queue behind those of the container before, each in a place of its own,
  and the first beat is taken in the cycle after the bitmap's header.
- Runs: one run a cycle, or one word a cycle for a run that covers several
  words. A load takes about the number of runs plus the number of words that
  runs cover.

The last step of a container closes the container's last word in its own
operation. A load whose entries spread evenly over its words therefore
takes about the larger of ``entries / ENTRIES_PER_CYCLE`` and the touched
words for an array, plus a latency of a few cycles (the Throughput section
gives the loads that take longer), and consecutive arrays of
4,096 entries with 16 in every word take 256 cycles each at
``ENTRIES_PER_CYCLE = 16``.

A slot read owns the pair's memories in its cycle. The loader sees the slot a
cycle early in the lane's ``cmd_`` register and holds its writes to that pair
for one cycle.

The tail flag of the pair is set while words of the posting container are
written. With ``T = 0x10000 - B[15:0]`` and ``B[15:0]`` nonzero, a written word
``i`` sets it when ``i > T[15:8]`` and the word is nonzero, or when
``i = T[15:8]`` and the word has a set bit at or above bit ``T[7:0]``.

Aligner
~~~~~~~

For a slot of output key ``K`` and output word ``j``, the lane reads source
word ``i = (j - W) mod 256`` of the tail pair (source key ``K - H - 1``) when
``j < W``, and of the head pair (source key ``K - H``) otherwise. When no pair
holds that key, the word is zero and no memory is read. The read word is
``W AND NOT D``, each half taken as zero where its written flag is clear.

The previous read word is the carry word. At the first slot of an output key
that does not follow the output key visited before it (``K`` is not the
previous key plus one, or this is the first key of a merge) the carry word is
zero. Bubbles leave the carry word unchanged.

The shifter is a two-stage funnel shifter over the 512 bits of the read word
and the carry word. The first stage shifts by ``S[7:4]`` times 16 bits and the
second by ``S[3:0]``.

Word path
~~~~~~~~~

Slots and bubbles keep their cycle through the whole path, which has the same
length in all four lanes. Edges are counted from the edge at which the SRAM
latches the read.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Level
     - Register
   * - -3
     - top
     - sequencer slot register
   * - -2
     - top
     - slot command register, one copy for each lane
   * - -1
     - lane
     - ``cmd_`` input register
   * - 0
     - lane
     - SRAM latches address and enable (the read)
   * - 1
     - lane
     - read register, working AND NOT delete
   * - 2
     - lane
     - shifter first stage
   * - 3
     - lane
     - lane output register ``word_data``, at the lane's south edge
   * - 4
     - top
     - merge input register, one for each lane, at the merge
   * - 5
     - top
     - merged word, which drives the output SRAM's data, address and write
       enable, and its nonzero flag, which the encoder's early word lists read
   * - 6
     - top
     - output SRAM latches the write

The hop from edge 3 to edge 4 carries the unequal lane distances.

Top
---

Input stage
~~~~~~~~~~~

Every beat is registered at the south edge into a two-entry skid buffer, and
``s_axis_tready`` is a register that is high while the skid buffer has room
for two more beats. A header is parsed as it enters the skid buffer: its moved
start address is computed, the order is checked, its moved key is pushed to
the key queue of its lane (once for a delete and posting pair of one key), and
an end header marks its lane ended. The head of the skid buffer is sent to its
lane, as its container's header says, when that lane has a credit. End headers
are sent to their lane too. The header length is checked against
``s_axis_tlast`` for ``FRAME_ERROR``.

While ``s_axis_tready`` is high, the entry at the write pointer is free and
loads ``s_axis_tdata`` and ``s_axis_tlast`` at every clock edge, whether or not
``s_axis_tvalid`` is high. A beat is taken only when ``s_axis_tvalid`` is high
as well, and then the entry's valid flag is set and the write pointer
advances. The entries' clock gates are therefore enabled from two registers,
the one behind ``s_axis_tready`` and the write pointer, and ``s_axis_tvalid``
reaches only the valid flags, the write pointer, the parse stage and the busy
flag, which can be placed next to the pin. An entry that is loaded without a
beat holds whatever the bus carried, unknown values included, and is never
parsed or sent, because the parse stage and the send path act only on valid
entries. The header and check stages behind the parse stage load only when a
header has been parsed, each behind its own clock gate. ``in_data`` loads
while a valid entry waits at the read pointer, so that its clock gate is
enabled by that entry's valid flag and the read pointer, both registers,
rather than by the send decision. The waiting entry holds its beat until it
is sent, so ``in_data`` holds the sent beat in the cycle of ``in_valid``. A
lane registers ``in_data`` at every edge but writes it into its buffer only
in the cycle after its ``in_valid``, so what ``in_data`` carries between
beats is never used. The cost is that the 512 flops of ``in_data`` are
clocked in every cycle that a beat waits for a credit, although they change
once a beat. While the block waits with ``s_axis_tready`` high and no entry
valid, one entry (513 flops) is still clocked and follows the bus, and no
register behind the entries does.

While the block is idle the working base offsets load from ``BASE0`` to
``BASE3`` and the order state is cleared. After the fourth end header has been
accepted, ``s_axis_tready`` stays low until the merge has ended. Because
``s_axis_tready`` is a register, once three segments have ended it is low in
the cycle after a cycle in which it was high and the beat that could be taken
was a header, until that beat has been parsed. The framing tells whether the
next beat is a header, so payload beats are still taken in every cycle.

A lane is idle once its end header has been sent to it and its credit counter
is full again, with no beat for it in the skid buffer. Every beat sent to it,
the end header included, has then been taken by its loader, which waits in
its end state. The loader takes an end header after a key without a posting
container only once that key's words are written. After a posting container
words may still be queued, and the key's done flag covers them.

A key of a lane may have a delete container and no posting container. By the
ordering rule of the interface description the posting container of a key
can only be the very next header of the stream after its delete container,
end headers aside. The input stage therefore reports a lane's delete
container as delete-only when the next header that it checks is any other
header, or when the end header of that segment arrives first. The report
gives the moved key and is held until the same lane's next such report. The
lane itself sees the same fact only when its own next header reaches the
loader, and that header can wait in the skid buffer behind other lanes'
beats, which in turn wait for the key's slots.

Each lane has a key queue of 16 moved keys, holding the keys that the
sequencer has not yet visited. Every such key has its header in the skid
buffer, in the ``in_`` registers, in the lane buffer, in the loader waiting
for its pair, or in a pair. The lane buffer alone can hold 65 headers, so the
input stage counts each lane's queued keys as the queue does, from the pushes
and the sequencer's pops, and holds a header for a lane at the head of the
skid buffer while that lane's queue holds 10 keys. The headers already
accepted, parsed or sent can push at most five more before the count shows
them, so the queue cannot overflow. Payload beats are not held, and the
sequencer's visits to the queued keys need no beat behind the held header.

Sequencer
~~~~~~~~~

The sequencer walks the output keys in rising order. For the current key
``K`` it issues 256 slots, words 0 to 255, and in every cycle in which it
cannot issue a slot it issues a bubble to all four lanes.

The next output key is chosen from these candidates:

- the head of each lane's key queue;
- ``K + 1`` for each lane whose pair holding source key ``K - H`` has a tail.

When the chosen key is the head of a lane's key queue, it is popped, and the
lane expects source key ``K - H`` while that key is current. Its header may
still wait in front of the loader, so the lane reports neither progress nor
done for the key until a pair holds it. The lane is done with the key when
that pair reports done, or when the input stage has reported the key
delete-only. A delete-only key has no posting words, so every head word of it
reads as zero and its tail flag stays clear. A lane that does not expect the
key has no head words in it.

The next key is the smallest candidate. It may be chosen once every expected
lane is done with the current key, so that its tail flag is final, or at once
when the candidate is ``K + 1`` and heads a lane's key queue or an expected
lane's pair has already set its tail flag, because no tail flag can then
change the choice.

A lane that has not ended and has an empty key queue can send a header for
output key ``K'`` only with moved start address at least ``65,536 K' +
B[15:0]``, and only while the last parsed header's triple is not above
(``65,536 K' + B[15:0]``, lane, 0). It can therefore never send a key below
the candidate. A candidate that heads a queue has its own header's triple
behind it, which is above that bound for every lower key, and a tail
candidate ``K + 1`` comes after ``K``, for which every lane has been settled
as described below. Such a lane can still send a header for the candidate
itself until the triple is above (``65,536 K + B[15:0]``, lane, 0), and it
then starts the key undecided. Its words from ``W`` up would be head words, and they are not
issued while it is undecided. A later triple or its end header leaves it out
of the key. Its own header for the key pushes the key into its queue, from
which it is popped, and the lane then expects the key like the others. The
lane is settled in the cycle in which its queue shows the header or the key
can no longer come, whether the key is current or still waits for its switch
as the chosen key. A lane that joins the key in the cycle of the switch holds
its head words for one cycle, until its limit has been registered. Every
undecided lane is settled before the sequencer switches away from the key and
before it takes its next snapshot. The choice therefore waits for no header.

The candidate comes from a snapshot, and the lanes left open are read from
the live end flags and triple at the choice. The candidate stands while no
queue that was empty at the snapshot has taken a key, because that lane would
otherwise be neither expected nor open, and while either the current key's
expected lanes were done at the snapshot or the candidate is ``K + 1``. The
chosen key's fields load in the first check cycle, the key is chosen in the
second, and the switch can follow in the next cycle.

The sequencer switches to the chosen key after the current key's last slot
once no lane is undecided. It does not wait for the current key's loads. The
tail words of ``K + 1`` read the pairs that head ``K``, and the slot rule
below holds each of them until its word has been written. A chosen key other
than ``K + 1`` has no tail words in any pair, and it was chosen only after
every expected lane was done with ``K``.

When all lanes have ended and are idle, every key queue is empty and no
tail is pending, the merge ends: the sequencer sends ``cmd_clear`` and the
encoder emits the end header. The idle condition keeps
the merge from ending while a lane's loader still holds input of it, such as
the delete words of a key that has no posting container, which would
otherwise be cut off by ``cmd_clear`` and leave the rest of the container and
the end header in the lane buffer for the next merge.

A slot of output word ``j`` is issued when the following holds for every
lane, and when the output buffer control allows word ``j`` of the buffer of
``K`` to be written:

- with ``j >= W`` (a head word), if the lane expects ``K``: the lane is done
  with ``K`` or reports ``stat_load_words`` above ``j - W`` with
  ``stat_load_pair`` naming the pair that holds ``K``;
- with ``j < W`` (a tail word), if the key before ``K`` was ``K - 1`` and
  the lane expected it: the lane is done with ``K - 1`` or reports
  ``stat_load_words`` above ``256 - W + j`` with ``stat_load_pair`` naming
  the pair that holds ``K - 1``.

Other tail words read no written word and are always ready. Reported
progress only grows, so a stale report is safe.

A slot read takes the pair's single port from the loader, which holds its
write for that cycle. A slot that reads a pair that may still owe words, a
head slot of the key's own pair or a tail slot of the pair that headed
``K - 1``, is issued only when the port cycles that the reported progress
cannot show yet, less the reads of that pair among them, leave room for every
word that the pair can still owe, and otherwise it waits. The reads of
``K - 1``'s head words stay counted for the tail slots of ``K``, because
they read the same pair, and the count starts again at the first head slot.
The rule holds in every cycle, for the first slot of a key too, so a key's
reads of a loading pair start only when its load is within five words of its
end. Reads that followed the load's progress instead would take every second
port cycle from it, the load would run at half rate, and the loader, which
serves the lane's containers in order, would hold the next key's load behind
it although that key's pair was free.

A delete-only key has no posting words, so its slots read only zeros, but the
loader's last delete writes for it can still be waiting. Its head slots, and
the tail slots of the next output key, which read the same pair, are sent to
that lane as bubbles, so that the pair's port stays free for those writes.
These slots still go to the lane: head word ``W``, whose word carries the
carry of the key before, head word 255, which releases the pair with ``W =
0``, tail word ``W - 1``, which releases it with ``W`` above 0, and word 0, at
which passed pairs are freed.

The loader writes each word once in rising order, and a key's delete words go
before its first posting word, so a pair whose last reported posting word is
``P`` owes at most ``255 - P`` words, and none once it is done. The report
that the sequencer holds when it decides a slot shows the writes of every port
cycle but the five just before the decided one. Those five cycles, less the
reads of the pair issued into them, are the room. A ready loader write therefore
waits at most five port cycles for the reads of its own key, and a load that
writes every word up to its last one in consecutive cycles, such as a bitmap,
gets its first head read in the port cycle after its last write.

A container's last word is known before the loader reaches it. The input
stage takes, from the last payload beat of each posting container, the
highest source word that the container touches (the word of its last entry,
the word in which its last run ends, or 255 for a bitmap) and reports it for
the container's lane with the container's key, from the cycle after the
lane's loader has taken that last beat, as the returned credits show. The lane
buffer can hold a whole container ahead, and a report made as the beat passed
the input stage would then name a later key than the one that the switch
needs. Each lane keeps two reports waiting, and a third replaces the younger
of them, which then goes unreported. While the report names a
key that the sequencer follows, the pair owes at most that word less ``P``,
and without such a report at most 255 less ``P``. Before the key's first
posting word is written this bound is too small by the words still owed, but
the limit then holds every slot of the pair. The sequencer registers the
lane's reported word with a flag for each key that it follows (the current
key, the next key and the key whose pair the tail slots read), set when the
report names that key, and for each of them which pair held the key a cycle
before. Only ``stat_load_words``, ``stat_load_pair`` and
``stat_pair_done`` then reach the subtraction from the lanes, and the key
compares stay off that path. A match can be late only by a take, which resets
the pair's progress and done flag, so a late match never loosens the bound.
The owed words use the same status as the limits, so a load that ends below
word 250 is covered as soon as its last word is reported. The next key's
match is taken from the candidate while its fields load, and its reported
word is then 255 for a cycle.

Merge, counters and output buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge ORs the four merge input registers into the merged word register,
which writes word ``j`` of the output buffer of the key. A flag register
beside it holds whether any bit of the merged word is set, and the encoder's
early word lists read the flag rather than reducing the 256 bits themselves.
Output keys use the two ``ism_sram_256x256`` buffers in turn, starting with
buffer 0 after the fabric reset. The order runs on across merges and is never
reset by ``cmd_clear``, because the counters hand over their jobs and the
encoder takes its early word lists in the same alternating order. Every
visited key counts, those above 0xFFFF and those with ``C = 0`` included. A
key that started into the same buffer as the key before it would leave the
encoder waiting for a job that never comes, and the RTL asserts the rule at
every key's first write.

The counters follow the merged words and give, for each output key:

- the cardinality ``C``, the number of set bits;
- the run count ``R``, the number of set bits whose lower neighbour is clear
  (bit 255 of the previous word for bit 0, and 0 for bit 0 of word 0);
- a nonzero flag for each word;
- the array cost, the sum over nonzero words of ``ceil(n / 16)`` with ``n``
  the word's set bits;
- the run cost, the sum over active words of ``max(1, ceil(e / 16))``, where a
  word is active when it is nonzero or the previous word's bit 255 is set, and
  ``e`` is its run boundaries: set bits with a clear lower neighbour and clear
  bits with a set lower neighbour.

A buffer is filled by the merge for one key, handed with its counts to the
encoder, read by the encoder, and free again once the encoder has read or
skipped all its words. The sequencer may write word ``j`` of a buffer that the
encoder is reading once the encoder has read or skipped that word, so that the
next key starts into the buffer without waiting for the whole read.

The handover is controlled by the output buffer control, which gives the
sequencer a write limit for each buffer. Word ``j`` may be issued into a
buffer while ``j`` is below its limit.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Buffer state
     - Write limit
   * - no key pending
     - 256
   * - one key pending, encoder reading it, at most 11 of its reads left
     - words that the encoder has read or skipped (``rd_words``)
   * - one key pending, otherwise
     - 0

The encoder counts each key's nonzero words from the merge's writes, and it
reports ``rd_words`` as 0 until at most 11 of the key's reads are left. The
next key thus starts into a buffer when the encoder has at most 11 reads of
the previous key left. Reads are counted rather than word positions, because
the last words of a key whose words take more than one extraction cycle are
read well after the encoder passes word 245. Its first write comes eleven cycles after the
encoder's report: one cycle for the write limit, one for the sequencer's room
flag and nine from a slot's issue to its output buffer write. When the last 11
reads go back to back, that write therefore lands in the cycle after the last
read. Each SRAM has one port, and the merge write has no handshake, so the
encoder never issues a read whose port cycle meets a merge write to the same
buffer (``write_ahead`` from the merge, two cycles ahead). When a read has been
held back in this way, the buffer is shared until its key is released: slots
into it are issued every other cycle at most, so that the encoder waits at
most one slot path for its port.

Encoder
~~~~~~~

The format of an output container with ``C > 0`` is chosen in three steps:

1. Runs when ``4R < 2C`` with ``C`` up to 4,096, or when ``4R < 8,192`` with
   ``C`` above 4,096.
2. Otherwise an array when ``C`` is at most 4,096, and otherwise a bitmap.
3. A run list whose run cost, or an array whose array cost, is above 256 is
   emitted as a bitmap instead.

The encoder reads the nonzero words of its buffer in rising order, one word a
cycle, whatever the format. Its first read of a key is presented in the cycle
after the key's last write. The counters' job for the key arrives three cycles
after that write, so the read engine starts from a list of the key's first
five nonzero words, which it builds from the merge's writes to each buffer,
and goes on from the job's word flags above the fifth word. Each word read is
kept with the counts of its set bits and of its run boundaries, and the format
chosen when the job is taken selects between them. The first words of a
container therefore wait in a word queue of four places until its job has
been taken.

For an array the encoder extracts up to 16 set-bit positions a cycle from one
word, and for a run list up to 16 run boundaries a cycle, so a word takes the
cycles that the costs above count. A bitmap takes every word, and its zero
words, which are not read, are fed to the extraction as zeros in their place.
Entries are packed 32 to a beat (16 runs) across word boundaries. A bitmap
takes two words a beat. The packer takes a batch from the extraction in every
cycle. A container's first batch only starts its beat, and a beat still owed
by the container before goes out in that cycle. The container's header beat
is written in the next cycle. Each container therefore takes at most 256
cycles of reading, extraction and packing, and the header beat and the packing
overlap with the reads of the next container.

Containers of output keys above 0xFFFF and containers with ``C = 0`` are not
emitted, and their buffers are released without a read.

Register bridge
~~~~~~~~~~~~~~~

The bridge in ``reg_clk`` loads ``reg_we``, ``reg_addr`` and ``reg_wdata`` into
held registers without reset when it starts an access, and then raises its
request level. It starts an access when ``reg_req`` is high, it is idle and
its synchronized acknowledge level is low. The fabric side synchronizes the
request level with two flops, executes the access in one ``clk`` cycle, loads
the read data into a held register without reset, and raises its acknowledge
level. The bridge synchronizes that level with two flops, raises ``reg_ack``
and drops its request level. The fabric drops its acknowledge level when the
request level falls, and the bridge drops ``reg_ack`` once ``reg_req`` is low.
``reg_rdata`` is driven from the held read data, which is stable while it
crosses.

Throughput
----------

The aligner and the merge take 256 cycles an output key. The encoder takes at
most 256 cycles of reading a container and overlaps its output with the next
container's reads. The output buffers hand over word by word. The block
therefore emits one container per 256 cycles while every lane's load finishes
inside its window and no container needs more reads than its buffer's port
has cycles left.

That port bound is tight. A buffer carries 256 writes and up to 256 reads for
every two output keys. The encoder presents its first read of a key in the
cycle after the key's last write, and the key two places later presents its
first write in the cycle after the last of those reads, so a container of 256
reads costs the keys after it nothing. A key's extraction starts four cycles
after its last write, because the container before has used at most 256
cycles of extraction and packing. The word queue holds four words with the
reads in flight, and each word read takes at least one extraction cycle, so
the last read of a key is issued at most 255 cycles after its last write. At
the switch to the key two places later at most 11 reads are left, so its
first slot goes out at once and its writes stay behind the reads.

A lane's pair is read for 256 cycles, from word ``W`` of the output key in
which it is the head to word ``W - 1`` of the next output key, and is then
free for the load of the next key. With ``W = 0`` the 256 reads are words 0 to
255 of the key in which it is the head. The handover costs no cycle of the
pair's port when the next key's first word waits in the queue, and it is then
written in the first cycle after the last read. The loader runs at most
``LOADER_QUEUE_SLOTS`` places ahead of the port, so a load whose every word
takes a gather cycle of its own reaches the queue only as fast as the port
drains it. With ``W = 0`` the pair is released only at the first slot of the
next output key, so each bubble between the two keys leaves its port idle for
a cycle. A pair whose keys touch all 256 words otherwise uses its port in
every cycle, with 256 reads and 256 writes for every two keys. Input is
limited by the 512-bit stream and by the loader of the lane being fed, which
writes at most one posting word and one delete word a cycle.

When one lane takes every key and every load touches all 256 words, each
pair's port carries 256 reads of one key and 256 writes of the key two places
later for every two output keys, so it has no spare cycle. Such a load ends
just as its key's first head read is due, and the slot rule then issues the
key's slots back to back. A bitmap's beats are taken every other cycle, so
the next header fits in the cycle after its last beat, and bitmaps follow
each other every 256 cycles. With ``W`` above 242 the load ends after its
key's last slot, while the next key's tail slots run. Those slots follow its
progress word by word, and each finds its word written about 256 cycles
before, so the switch loses no cycle and bitmaps follow each other every 256
cycles at every ``W``.

An array of 4,096 entries keeps the loader's input busy for exactly 256 cycles
at ``ENTRIES_PER_CYCLE = 16``. Its header is taken in the cycle of its first
window when the beat after it waits in the buffer, as it does while input
keeps up, and its last word closes in the step of its last window, so
consecutive such arrays in one lane follow each other every 256 cycles,
whatever number of words a window's entries touch. With 4,096 random entries
in 200 words a key, one lane gives 256 cycles (run ``rate_spread``), and so do
50 groups of four words, a word of 78 or 79 entries and three words of one
entry each. A bitmap after an array or run list takes its first beat in the
cycle after its header, as after a bitmap, once the gather stage has finished
the container before and the queue has room for the beat's two words, which
while input keeps up is the case. Mixed bitmaps and arrays of 4,096 entries in
one lane therefore also give 256 cycles (run ``rate_kinds``).

A key's delete words go to ``D`` while its posting words go to ``W``, so a
delete container that the merge stage pushes as one window item, an array
of at most ``ENTRIES_PER_CYCLE`` entries, costs the load no cycle when it
waits in the parked window register. When one lane takes every key, each
with a delete array of 1 to 16 random entries ahead of a bitmap with no
zero word, keys follow each other every 256 cycles at 16 and 32 entries a
cycle, in scratch runs. At 8 entries a cycle the arrays of 9 to 16 entries
take two windows, and such keys give 260.4 to 262.4 cycles on average.

When several lanes take every key, each lane's container waits in its lane
buffer while the other lanes' beats pass, so the loads of one key run side by
side. Keys whose containers the stream carries in 256 cycles (at most 256
beats in all), and whose loads each fit their window, then follow each other
every 256 cycles once the stream has run a key ahead of the loads. Four lanes
with one entry in every word of every key give 256 cycles (run
``rate_lanes``). Until the stream has run a key ahead, a lane's header can
reach the sequencer after its key has been chosen. The lane then joins the
chosen key as soon as its queue shows the header, before the switch, so the
key's first slot does not wait for it.

Three kinds of load miss their window, all in the lane:

- A lane that takes every key, each with a posting container over all 256
  words behind a delete container that is not one window item (a run list,
  a bitmap, or an array of more than ``ENTRIES_PER_CYCLE`` entries). Its
  delete places stand at the front of the queue ahead of the posting words,
  and every delete word but those of the last place costs the load a cycle.
  At ``ENTRIES_PER_CYCLE = 16``, one to twelve delete runs ahead of each
  bitmap give 263.8 cycles a key, and 16 entries in each of 16 words 272, in
  scratch runs. A delete array ahead of an array of 4,096 entries is bound
  by the gather instead, which takes the delete header and window as two
  more cycles (258 cycles a key). At 32 entries a cycle that posting array
  passes its words as window items, which wait while the builder serves the
  parked delete window (263.0 cycles a key).
- A lane that takes every key with 4,096 random entries spread over all 256
  words. Its pair's port has no spare cycle, and each load starts at its
  pair's handover with only the words of the new key's first windows
  queued. The loader finishes words unevenly from window to window, and
  where it falls further behind the port than that lead, the port idles
  and the key takes a cycle or a few more. Each such cycle delays the
  handovers after it and so adds to the lead of the later loads, so the
  losses fall in the first keys of such a stream: up to 259 cycles at
  ``ENTRIES_PER_CYCLE = 16`` on two of the three contents of run
  ``rate_random`` (a known miss of the directed bench), and up to 515
  against 512 at 8 in scratch runs. At 24 and 32 such loads take 256
  cycles.
- An array with a dense stretch (more than ``ENTRIES_PER_CYCLE`` entries a
  word) and a sparse one, in either order. The dense stretch keeps the
  gather stage busy while the port idles, and the sparse stretch keeps the
  port busy while the gather stage could go faster. The queue carries idle
  cycles of one over to the other only as far as its places reach, so such
  a load takes about the sum of the two stretches' times less that reach.
  4,096 entries in 256 words, 24 a word in one half and 8 in the other,
  take 308 to 321 cycles each in one lane at ``ENTRIES_PER_CYCLE = 16``
  (run ``rate_uneven``, a known miss of the directed bench) and 256 at 24
  and 32. Such a load needs about 64 words of lead, some 16 kbit a lane,
  which neither the queue's registers nor the lane's SRAMs hold.

The sign-off bench measures the rate in the runs below, and all twelve of its
runs pass.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Case
     - Result
   * - ``encoder``
     - First merge: lane 0 alone takes every key, with ``W = 0``, and every
       second key touches all 256 words on input.
     - 256 cycles, the largest interval between output headers after
       container 2.
   * - ``merges``
     - Merge 3: every container takes 256 reads.
     - 256 cycles, the largest interval between output headers.
   * - ``workload``
     - Sustained workload of 68 containers, all four lanes active.
     - 256.00 cycles per container.

The directed bench adds runs for the cases that the rules above meet least
easily, each with both streams at full rate and every interval between
output headers checked against 256 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Case
     - Result
   * - ``delete_end``
     - Merges that end on keys with only a delete container, each followed by
       a merge on the same lane.
     - Every merge completes.
   * - ``rate_load``
     - One lane of bitmaps, on lane 3 and after three end headers, arrays with
       one to eight entries in every word, and ``B[15:0]`` above 0; a lone
       bitmap's beats.
     - 256 cycles; the bitmap enters in 250 cycles.
   * - ``rate_choice``
     - One of lanes 0 to 2 sends consecutive bitmaps while the others wait
       unended.
     - 256 cycles.
   * - ``rate_idle``
     - An idle, unended lane with a larger ``B[15:0]`` than the sending lane.
     - 256 cycles.
   * - ``rate_mix``
     - Keys from the lanes in turn, each a random array, bitmap or run list.
     - 256 cycles.
   * - ``rate_entries``
     - Consecutive arrays of 4,096 entries, 16 in every word, in one lane.
     - 256 cycles.
   * - ``rate_lanes``
     - Four lanes, and then lanes 0 to 2, each with one entry in every word
       of every key.
     - 256 cycles.
   * - ``rate_spread``
     - Consecutive arrays of 4,096 random entries in 200 words, in one lane.
     - 256 cycles.
   * - ``rate_kinds``
     - One lane with random bitmaps and arrays of 4,096 entries (16 in every
       word), on lanes 1 and 3, and keys from lanes 0 and 1 in turn with
       shifted bases.
     - 256 cycles.
   * - ``rate_windows``
     - Arrays of 4,096 entries in 200 words, in groups of a word of 78 or 79
       entries and three words of one entry, in one lane.
     - 256 cycles.
   * - ``rate_undecided``
     - Lanes 0 and 1, and then all four lanes, on every key with 16 entries
       in each of 32 consecutive words (17 beats).
     - 256 cycles.
   * - ``rate_shift``
     - One lane of bitmaps with no zero word at ``W`` of 243, 250, 254 and
       255, and lanes 0 and 1 with bitmaps and arrays at ``W = 252``.
     - 256 cycles.
   * - ``rate_handover``
     - Arrays of 4,096 random entries in words 0 to 199, in one lane, on three
       contents.
     - 256 cycles.
   * - ``rate_long``
     - Four lanes on every key with 16 entries in each of 80 to 112
       consecutive words (41 to 57 beats), and in each of 112.
     - 256 cycles.
   * - ``rate_random``
     - Arrays of 4,096 random entries over all 256 words, in one lane, on
       three contents.
     - Known miss: 256 cycles on the first content, up to 258 and 259 on the
       others (256 at 32 entries a cycle).
   * - ``rate_delete``
     - One lane on every key with a delete array of 1, 2, 4, 13 or 16 random
       entries of the key's IDs (one count a merge) ahead of a bitmap with no
       zero word.
     - Misses: 257 to 272 cycles, 256 plus the delete words, at 16 and at 32
       entries a cycle.
   * - ``rate_uneven``
     - Arrays of 4,096 entries in one lane, 24 in each word of one half and 8
       in each word of the other, with the dense half first, the sparse half
       first and either at random.
     - Known miss: 308, 311 and 308 to 321 cycles (256 at 32 entries a
       cycle).

Clocks, resets and test
-----------------------

``clk`` clocks everything but the register bridge, which ``reg_clk`` clocks.
The two are asynchronous, and only the bridge's request and acknowledge
levels cross between them, each through an ``ism_sync`` two-flop
synchronizer. Held address, data and read data cross stable.

Each reset is synchronized by ``ism_sync`` in its own domain, on assertion and
release, so that every register, load enable and port gate sees the reset at
a clock edge. All registers reset synchronously, because no scan flop of the
kit has an asynchronous reset. ``s_axis_tready``, ``m_axis_tvalid`` and
``reg_ack`` are ANDed with their domain's synchronized reset. The lanes take
the fabric reset through one top register and their own input register, so
their registers reset two edges after the top's. Minimum reset lengths are given in
the interface description: 16 ``clk`` cycles cover the synchronizer, the lane
register and one full cycle of reset everywhere with margin, and 4 ``reg_clk``
cycles cover the bridge's synchronizer.

Every flop but the synchronizers is on a scan chain, and no chain holds more
than 1,500 flops. At synthesis a lane has 11,532 flops, so it needs eight
chains (about 1,442 flops each), and the top has 12,252 flops, of which
at most 12,177 are ``clk`` flops on its chains, which need nine (at most
1,353 each). With the ``reg_clk`` chain of 75 flops
that makes 42 chains. ``scan_in[8s+7:8s]`` and ``scan_out[8s+7:8s]`` belong
to lane ``s``, indices 32 to 40 to the top's ``clk`` chains and 41 to its
``reg_clk`` chain. The block's 57,076 flops need at least 39 chains of
1,500, and the split by level and by clock gives 42. Clock gates are ``ism_clock_gate``
wrappers of the kit's integrated clock gate, with its test enable on
``scan_en``, so that every gated register shifts in ``shift`` mode.

Clock trees
~~~~~~~~~~~

Port registers are held within 47.6 ps of the mean clock arrival of all port
registers at every corner. That is the port skew limit of 50 ps scaled to
the 0.952 ns period of the ECO revision, because the ECO may not change the
tree. Every register clock pin sees at most 60 ps of slew.

In the lane, a trunk of BUFx24 buffers runs from the clock pin at the middle
of the south edge along the strip below the working tier and up the outer
edge of both logic channels, beside the SRAM column at the die edge, with a
repeater every 25 um. The registers are cut into patches of about 31 x 42 um,
four along the strip and four up each channel, and each patch has a tap of
the trunk below which the tree builder builds a tree alone. The trunk keeps
clear of the SRAM columns, whose only free layers are M5 and M6 over the
SRAMs, and where the stock tree's first branch points crossed them and
spread the lane's registers by 150 ps. The channel taps are about ten
buffers deeper than the strip taps, so every tap and the lane buffer's two
clock gates are padded with BUFx4f delay buffers to the latest tap within
10 ps at the slow corner. This puts the lane's insertion delay near 520 ps
at the slow corner.

At the top, the clock pin drives three branches: the top's own tree, the
port branch and the lanes. The tree builder builds the top's tree over every
register and clock gate alike (``-no_insertion_delay``), so that a gate is
clocked at the depth of the registers around it, among them the registers
that drive its enable. With its handling of insertion delay the builder
puts every clock gate on a macro tree of its own and delays the registers to
the deepest gated subtree, which clocks some gates 300 ps before their
enable registers. Built that way, the registers behind a gate come one gate
and its subtree after the plain registers, and the root balance below evens
out means only, so the plain registers of each leaf go behind a chain of
delay buffers, laid along the row from their leaf buffer, up to the mean of
the gated registers on the global route, with the leaf's clock gates left in
front of the chain. On the lane's final views that takes 381 buffers on 74
leaves, from 533 to 705 ps up to 791 ps at SS (run top-grt-4).

Every register on a path from or to a signal port, and every clock gate in
front of one, hangs on the port branch (``clk_ports``), which the tree
builder builds as a tree of its own. Its leaves and gates are padded to the
latest within 10 ps at the slow corner, judged on a global route of the
tree: padded on the placement estimate, the port registers spread by
14.9 ps there and by 63.1 ps once routed. A register more than 25 um from
its leaf moves to the nearest leaf of its own branch that arrives within
15 ps of its own, or gets a leaf of its own on a repeated branch. After the
tree is built, each of the branch's clock gates moves one level up, to the
input of its leaf buffer, because a gate and its tree take about the delay
of a leaf buffer and its net, and padding, which evens out the mean of each
branch, cannot separate a gate's registers from plain registers on the same
leaf. A clock gate whose registers spread along the strip is split into
copies, one for each 60 um patch of its registers, with one enable.

The lanes' clock pins are held off the tree builder and are fed by a branch
of their own from the clock pin, split in two and in two again, with a
repeater every 50 um, so that every lane pin is as many buffers from the
clock pin. A lane's registers are clocked at its pin's arrival plus the
insertion delay of its view, taken as the mean of the view's shortest and
longest clock tree path (503 ps at SS and 320 ps at FF). The three branches
are balanced at their roots, on the same global route, each by one chain of
delay buffers, to the latest within 10 ps at the slow corner. The top's tree
and the port branch first share one chain, as long as the one of the two
that needs the less, so that a path between them is credited the common
part of the derates. The lanes set the top's insertion: their pins are
about 750 ps from the clock pin at SS, and the top's registers come at about
1.1 ns.

The SRAMs of both levels are held off the tree while it is built and are
then clocked from the nearest leaf of the register tree, through a buffer
beside the SRAM's clock pin, from the level up the tree whose stage count
matches that of the registers. The tree builder otherwise puts them on one
macro tree, clocked well before the registers, and their inputs then need
many hold buffers. At the top, a level of the tree takes about 100 ps at SS
and a repeater about 40, so the output SRAMs' branches, and those that the
top adds for registers far from their leaf, are then padded to the
registers of the leaf that they stand in for.

Floorplan and power
-------------------

The die is 694.224 x 365.04 um (253,420 um2, 1.90 to 1). The outline follows
from the 47% starting utilization of ``rtl-freeze-7``'s synthesized content,
119,161.5 um2 (four lanes of 26,106.5 um2 with their twelve SRAMs, 9,149.5 um2
of top logic and 5,586 um2 of output SRAMs), which at 47% gives 253,535 um2.
The die is the largest near 2 to 1 that the placement site (0.054 x 0.27 um)
and the lane row below allow inside that area. The current lane synthesizes
to 26,265.5 um2, so the content is 119,797.5 um2, which the die holds at
47.3%. The first outline, 580.608 x 290.25 um, followed
in the same way from the 79,260 um2 of the first RTL freeze.

The four lanes stand in a row along the north edge, lane 0 at the west, lane 3
flush with the east edge. The two output SRAMs (33.25 x 84 um) stand upright
in a column at the west end of the lane row, both mirrored so that their pins
face east across a channel of 24 um. The lanes share the remaining 636.97 um
with three channels of 6.69 um between them, so a lane is 154.224 um wide and
288.9 um tall.

The south strip below the lanes is 76.14 um tall and holds the top's logic and
the stream pins. Its height follows from the top's routing, not from its cells.
The lanes block M1 to M6 and M7 runs north-south, so every east-west wire of
the top (the input bus to every lane, the lane words to the merge, the output
bus to its pins) and all of its cells share the strip. A strip of 46.17 um
held the top's cells at 38.7% of its rows and overflowed 111,860 gcells in a
short global route, and a strip of 76.14 um overflowed none. The lanes take
the rest of the height.

The register port, scan and clock pins lie on the west edge of the strip,
below the output SRAMs, whose M4 supply pins reach the die edge. The stream
pins keep the router's order and are spread over the whole south edge. On
their side the output SRAMs would offer the router no access point on their M4
pins, and in the strip they would take its east-west tracks over their width.

A lane's eight pair SRAMs (16.72 x 84 um) form two tiers of four, the delete
tier flush with the north edge and the working tier right below it. From west
to east the columns hold pair 0's low half, pair 1's low half, pair 0's high
half and pair 1's high half. Pair 0's columns are mirrored, so that both low
halves face the west channel and both high halves the east one, each 43.54 um
wide. Bit ``i`` of the read word (``W AND NOT D``) needs that bit of four
SRAMs, and all four come out into one channel. The working tier is turned
upside down, since an SRAM's read pins lie in its lowest 37 um. Its read pins
then meet the delete tier's at the boundary between the tiers, and its write
and address pins face the loader. The turned SRAMs stand a whole number of
rows off the 2.16 um grid that keeps the others' pins on M4 tracks, 1.32 um
below the delete tier. The floorplan takes the smallest such offset, stops
when none fits, and checks every SRAM's pins against the M4 tracks after
placement.

The lane buffer's four SRAMs (33.25 x 46.8 um) stand in two columns right
below the working tier, flush with the west and east core edges, bank 1 on
bank 0. The low halves of both banks stand in the west column, mirrored so
that their pins face east, and the high halves in the east column facing west,
as the input bits of each half lie on their side of the south edge. The
columns leave an 87.5 um channel between them for the lane buffer's front, the
loader and the port registers, which also fill the rows below the columns.
The lane's pins lie on its south edge on M5, in slices of two input bits and
one output bit, with the control group and the clock at the middle. With each
pair facing its own channel, as the lane first had it, a lane of 125.82 um
overflowed 178,543 gcells in a short global route; the grouping by halves,
the turned working tier and the split word gather brought that to 152 gcells.

Rows shorter than 14 um get no tap cells, so every SRAM stands flush with an
edge or at least 14 um from it. Each SRAM has a keep-out of 2 um. The strip's
rows end below the lanes and the output SRAMs, at 74.14 um. Rows are also kept
in the output SRAMs' channel, between the keep-outs from x = 35.26 to
55.13 um and up to the top of the upper SRAM (638 rows, with taps and
endcaps), so that the SRAMs' write and read nets get repeaters and hold
buffers next to their pins. A short global route of the top with these rows
left 1 gcell of overflow.

Power grid
~~~~~~~~~~

Each lane has M1 and M2 rails on every row, M5 straps (0.12 um) and M6 straps
(0.288 um) at a pitch of 5.4 um, and its supply pins on M6. The top has the
same rails on its rows, the same M5 and M6 straps over the strip and the
output SRAM column, and M7 straps (0.544 um at 10.8 um) over the whole die,
which meet the lanes' M6 pins and carry the top's supply pins.
The SRAMs' supply pins are east-west M4 bars under the M5 straps, and the
output SRAMs' bars are joined to the top's M5 straps by vias. The M6 to M7
vias are spaced 78 nm apart, because the default array puts them closer than
the rules allow.

Static IR drop is held to 1.5% in a lane and 1.5% at the top, so that the two
add up to at most 3% of the supply on each rail. The SRAMs are taken at 6 mW
each in a lane and 10 mW each at the top.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port is registered inside the lane, next to its pin, and the top
owns the wire between the lanes and its own registers, up to about 480 um for
lane 3. Each lane hop is one cycle. The top takes 60% of it (600 ps), and the
lane keeps 400 ps, less the 30 ps of uncertainty, for its pin to or from its
port register. Input and output delays at the lane's ports are 600 ps against
the mean clock arrival of its registers.

1.05 GHz revision
-----------------

The 1.05 GHz revision is the routed 1.0 GHz database of each level, taken to
a ``clk`` period of 952 ps by timing ECO rounds. The RTL, floorplan, pins,
macros, power grid and clock tree are those of the 1.0 GHz revision. A round
may only resize cells, swap their threshold flavour and add buffers, and
only the cells that it resizes or adds are legalized. The lane rounds run
first, and the top's rounds time the lanes by their views after the lane's
last round.

The functional constraints of both levels take the period from
``CLK_PERIOD_PS`` and keep every budget as a share of its clock's period, so
the revision's port budgets are 571.2 ps at the lane's ports and 380.8 ps on
both streams, and the register port keeps 2,000 ps of its 4 ns. The bound on
requests crossing into ``clk`` and on the fabric reset is one ``clk`` period.
Shift mode is unchanged.

Each level must meet these limits against its 1.0 GHz database:

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - cells added, removed, resized or swapped, over all rounds
     - at most 3% of the 1.0 GHz database's placed standard cells, taps and
       fillers excluded
   * - move of any cell present in both
     - at most 5 um
   * - macros, pins, die and core, clock tree cells and clock net pins
     - unchanged
   * - SLVT share
     - at most 35% of the placed standard cells

The rounds stop their own repair at 2.7% so that the last step of a round
cannot cross the limit.

Slew and setup are repaired by resizing and threshold swaps only, which keep
every net and its extracted parasitics, so a round's own timing of its edits
holds once they are routed. Hold repair adds delay cells beside their loads.

Equivalence of each round's netlist with the 1.0 GHz netlist is sign-off's
check. A round only resizes cells, swaps thresholds and adds buffers, so every
internal signal of the ECO netlist has an equivalent signal in the frozen one.
Combinational equivalence checkers find such pairs by SAT sweeping: small SAT
queries on the clauses around one candidate signal at a time prove or refute
its equivalence with another, and each proven pair is merged. On a sized
netlist the sweep merges the two netlists from the inputs outward, until each
compared output pair is one signal, so the proof settles without a query on a
whole output cone ("Parallel SAT Sweeping on CNFs", sections I and II).

Settled details
---------------

The points below were settled while the units were built.

Lane
~~~~

- ``stat_load_words`` is the index of the last posting word written, so every
  word below it is final, and ``stat_load_pair`` names the pair of that write.
  It is 256 from the write of the container's last posting word. When the pair
  that it names is taken again, it reads 0 until that pair's first posting
  write, so a new key never shows its predecessor's progress. A key whose
  delete container is still loading therefore reports nothing.
- A pair holding a posting container is done in the cycle after the write of
  the word flagged as its last. An empty posting container makes its pair done
  once the pipeline holds no word and the pair is taken. A pair holding only a
  delete container is done when the next header in the lane, for another key
  or an end header, reaches the loader, the pipeline holds no word and the
  pair has been taken. The last condition matters only for an empty delete
  container, because every other container has its words written, and a word
  is written only once its pair has been taken. The sequencer does not wait
  for this done, because the input stage reports such a key first. If the
  sequencer has already released the pair by then, the done is dropped.
  Containers follow each other in the pipeline without a drain. The tail flag
  is final on the same edge as done.
- After reset or ``cmd_clear`` the loader takes pair 0 first, then alternates.
- A pair answers slots from the second cycle after it is taken, because its
  moved keys are registered. With ``W`` above 0 its valid flag falls on the
  edge that latches its last read, and the loader takes it in the next cycle.
  With ``W = 0`` a waiting key takes it on the edge of the releasing slot, so
  its valid flag stays high and its key changes. A loader write is held
  whenever the slot selects the pair of the queue's head word.
- Source word ``i`` is stored at address ``(i + W) mod 256``, with its written
  flag kept the same way, so the read address is ``cmd_word`` itself and no
  subtractor sits in front of the memories.
- A payload beat found where the lane buffer's reader expects a header is
  dropped with its credit.
- ``word_data`` is zero for bubbles, and ``cmd_clear`` also clears the carry
  word.
- The loader's entry count resets with the lane, although every header loads
  it. The synthesized header load still reads the old count, so without the
  reset a four-state simulation of the netlist leaves the count, and from it
  ``in_credit``, ``stat_pair_done`` and ``stat_load_words``, unknown.

Sequencer and output buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The write limits and the shared flags (``buffer0_limit``,
  ``buffer1_limit``, ``buffer_share``) are registered in the output buffer
  control, and the sequencer registers its buffer room flag from them for the
  word that it issues next, like the lane flags. ``rd_words`` reads 0 until
  at most 11 reads are left and then only grows, so a limit only grows while
  the sequencer issues into its buffer, and the two cycles of delay are safe.
  A buffer becomes shared only after the next key has started into it, when
  the limit already follows ``rd_words``, so the limit has no shared term.
- A key is pending from the cycle after its last slot is issued until the
  encoder's ``job_release`` for it. The limit of a buffer with one pending key
  is taken from ``rd_words`` only while ``rd_active_buffer`` names that
  buffer, because the report then concerns that key.
- The merge's ``write_ahead`` flags a write to a buffer that its SRAM latches
  two edges later. The encoder holds its read issue in that cycle and reports
  the hold in ``rd_waiting``, which makes the buffer shared until release.
- The sequencer keeps three sets of progress for each lane: the current
  key's head pair, the next key's and the pair that the current key's tail
  slots read. Each set has a limit, owed words saturated at 7 and a flag
  for the lane's reported last word. At a switch to ``K + 1`` the current set moves to the
  tail set and the next set to the current one. Otherwise the tail set
  reads as always ready. The slot rule compares ``j + 1`` with ``W`` of the
  lane to take the limit and owed words of the head set or of the tail set.
  The tail limit counts in the same units as the head limit, so tail word
  ``j`` is ready while ``j + 256`` is below it.
- The reads of the last four cycles are kept for each lane. They carry over
  a switch to ``K + 1``, because the tail slots read the pair that the last
  head slots read, and they are cleared at any other switch and at the
  first head slot. In the cycle after a switch the head pair's owed words
  are taken from the copy registered for the next key. The flag for the
  first slot of a key comes, with ``W = 0``, from the next key's limit and
  at most five owed words, and otherwise, at a switch to ``K + 1``, from the
  current set that becomes the tail set, whose limit must be above 256 and
  whose owed words must fit beside the reads in flight.
- The end flags that the sequencer reads are taken at the parse of each end
  header, one edge after it, while the order check's end flags come two edges
  later. A lane's flag is held low while a header of that lane is in the
  check stage, so every earlier header of the lane has been pushed, and shows
  in its queue, no later than the flag.
- An undecided lane holds the lane flag of its head words low. The flag is
  taken from the lane's settling in the same cycle, so a lane that leaves
  the key lets its next head word go in the following cycle. A lane that
  joins the current key has its limit and owed words registered from the
  key's status at the end of the joining cycle, so its next head word can
  also go in the following cycle. Between the choice and the switch an
  undecided lane joins or leaves the chosen key in the same way, and the
  next key's limits follow from the next cycle. A lane that joins in the
  cycle of the switch is held for one more cycle, because the current limits
  then load from the next key's copy, which does not yet expect it.
- ``next_key`` and ``next_source`` load in the first check cycle behind
  their own clock gate, and ``next_expect`` loads with them and then gains
  the lanes that join. In that cycle the next key's pair matches are taken
  from the candidate, and its reported word is left at 255, which only
  loosens the bound for a cycle. A key is chosen from the second
  check cycle on, and its limits and owed words are registered at the end of
  that cycle, in time for a switch in the next.
- The input stage keeps an open flag for each lane, set by the lane's delete
  header and cleared by the next header that it checks. While the flag is set
  the lane's delete is the last triple, so the delete-only report takes its
  key from ``last_address``. The posting of the same key is recognized as the
  lane's own next header with posting set and the same moved key.
- The sequencer compares each lane's delete-only report with the current key
  and holds a match until the next switch, so that a later report of the
  same lane does not take it back.
- A delete-only key counts as done for the slot rule too, so it owes no
  words and its head words are issued back to back. The slots that go to its
  lane as bubbles are chosen in the issue cycle from the lane's delete-only
  match, and a flag kept from the switch marks the next output key when it is
  ``K + 1``. A bubble in the command register of one lane leaves the slot
  in the other three lanes and in the merge path unchanged.
- The sequencer masks keys that have no reset with their valid flags before
  comparing them, so an empty queue's head key and the tail candidate before a
  merge's first key read as zero, and the current pair matches wait for the
  merge's first switch. The invalid flag alone decides each comparison in
  hardware, but without the masks four-state simulation sees unknown pop and
  choose decisions.
- The counters' sums (``card``, ``runs``, ``cost_array`` and ``cost_runs`` of
  both buffers) reset with the fabric reset, although the first word of every
  key replaces them. The synthesized adders still read the old sum on that
  load, so without the reset a four-state simulation of the netlist leaves the
  first key's counts, and from them ``m_axis_tvalid`` and ``m_axis_tlast``,
  unknown.

Encoder
~~~~~~~

- Every format reads nonzero words only. A run list needs no zero word,
  because an active zero word holds only the stop at its bit 0, which is
  emitted after the previous word's bit 255. A bitmap's zero words are fed as
  zeros between the word queue and the extraction.
- A nonzero word takes ``max(1, ceil(e / 16))`` cycles, or ``ceil((e + 1) /
  16)`` when it also carries such a stop, which never exceeds the cost that
  the counters give. A run that reaches offset 65,535 has length minus one
  ``65,535 - start``.
- ``job_release`` pulses in the cycle after a job's last read, or two cycles
  after the job is taken if that comes later, and ``rd_words`` then reads 256.
  Jobs with ``C = 0`` or a key above 0xFFFF use no reads and are released two
  cycles after the job is taken. The encoder learns that a key is above 0xFFFF
  from the sequencer's key of its buffer, so it reads nothing of such a key.
- ``rd_active`` and ``rd_words`` report a container only once its job has been
  taken. Until then the next key into the buffer cannot start, so the
  counters' sums of the buffer are never replaced before the encoder has them.
- A key's early word list holds its first five nonzero words, whether a sixth
  exists, whether the sixth directly follows the fifth, and the number of
  nonzero words, from which the read engine counts the reads left.
- The packer owes at most a header beat and one beat of held entries. It
  stops taking batches only while it owes both, which happens only behind a
  container of one batch, or while it owes the end beat. The read engine
  takes the list in the cycle of the key's last write, or later when it is
  still reading the key before. A list is always taken before the next key
  into its buffer starts, because that key waits for the encoder's report.
- Bytes outside ``tkeep`` on the last payload beat are not defined.
- Output beats wait in two entries, written in turn and read in turn, and
  the port is driven from the entry at the read pointer. The packer sends a
  beat only while the entry at the write pointer is free, so an entry's clock
  gate is enabled from registers alone. ``m_axis_tready`` arrives 40% into
  the cycle and reaches only the entries' valid and full flags, the read
  pointer and the statistics registers, never a clock gate enable. While
  ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tkeep`` and
  ``m_axis_tlast`` show the entry at the read pointer, which holds an older
  beat or its reset value, not the beat sent last.
- The encoder's register banks are clocked through ``ism_clock_gate``, 13
  gates in all, which clock 4,765 of its 5,098 flops at synthesis. The widths
  below are those of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Bank
     - Flops
     - Gate enable
   * - read engine's remaining word flags
     - 256
     - the job of a key with more than five nonzero words is taken, or the
       read candidate steps
   * - word queue, each of four places
     - 428
     - the place takes a word read or shifts towards the head
   * - header queue, each of two entries
     - 51
     - a job is taken into that entry
   * - extraction word stage
     - 414
     - the stage takes a word
   * - extraction step stage
     - 403
     - the stage advances while it holds a word
   * - extraction output stage
     - 265
     - the stage advances while the step stage holds a batch
   * - packer's held entries
     - 534
     - the packer takes a batch other than the end
   * - output entry, each of two
     - 547
     - the packer sends a beat while the write pointer names the entry, or
       the fabric reset, which clears its flags and byte qualifiers

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Parameter
     - Value
     - Meaning
   * - ``ENTRIES_PER_CYCLE``
     - 16
     - Array entries the loader takes a cycle, 8 to 32.
   * - ``LANE_FRONT_BEATS``
     - 4
     - Registers of the lane buffer's front, the head register and the ring
       (6 above 16 entries a cycle).
   * - ``LANE_BUFFER_BEATS``
     - 131
     - Credits a lane, the 128 beats of SRAM and the ring's entries.
   * - ``LOADER_QUEUE_SLOTS``
     - 16
     - Places in the loader's queue, derived from ``ENTRIES_PER_CYCLE``
       (8 above 16).
