Roatan-ISM interface
====================

Roatan-ISM takes four index segments as roaring-style containers on one
AXI4-Stream input, moves every document ID of segment ``s`` up by that
segment's base offset, and emits the union of the moved segments, with
deleted IDs removed, as containers in key order on one AXI4-Stream output.
Base offsets and counters are reached through a request/acknowledge register
port in its own clock domain.

Ports
-----

All ports of the fabric interfaces are sampled and driven on the rising edge
of ``clk``. The register port is sampled and driven on the rising edge of
``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Fabric clock, 1.0 GHz (0.952 ns period in the 1.05 GHz revision).
   * - ``rst_n``
     - in
     - 1
     - Fabric reset, active low, asynchronous to every clock.
   * - ``s_axis_tdata``
     - in
     - 512
     - Input stream data.
   * - ``s_axis_tkeep``
     - in
     - 64
     - Input byte qualifiers. Accepted and not used, because the header gives
       the length of every container.
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a container.
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - Input beat accepted when high together with ``s_axis_tvalid``.
   * - ``m_axis_tdata``
     - out
     - 512
     - Output stream data.
   * - ``m_axis_tkeep``
     - out
     - 64
     - Output byte qualifiers.
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of a container.
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid.
   * - ``m_axis_tready``
     - in
     - 1
     - Output beat taken when high together with ``m_axis_tvalid``.
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 250 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asynchronous to every clock.
   * - ``reg_req``
     - in
     - 1
     - Access request, held high until ``reg_ack`` is seen high.
   * - ``reg_we``
     - in
     - 1
     - 1 for a write, 0 for a read. Stable while ``reg_req`` is high.
   * - ``reg_addr``
     - in
     - 8
     - Register word address. Stable while ``reg_req`` is high.
   * - ``reg_wdata``
     - in
     - 32
     - Write data. Stable while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - 1
     - Access complete. Held high until ``reg_req`` is seen low.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     - Scan test mode. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 42
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 42
     - Scan chain outputs.

Containers
----------

A container covers one 16-bit key, that is 65,536 document IDs. The low 16
bits of an ID are its offset inside the key. A container is one of the
following.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Kind
     - Code
     - Payload
   * - array
     - 0
     - ``count`` offsets in strictly rising order, 1 to 4,096 of them, 32 to a
       beat. Entry ``e`` of a beat is ``tdata[16e+15:16e]``.
   * - bitmap
     - 1
     - 128 beats. Beat ``b`` holds bitmap word ``2b`` in ``tdata[255:0]`` and
       word ``2b+1`` in ``tdata[511:256]``. Offset ``o`` is bit ``o[7:0]`` of
       word ``o[15:8]``.
   * - runs
     - 2
     - ``count`` runs, 1 to 32,768 of them, 16 to a beat. Run ``r`` of a beat
       is ``tdata[32r+31:32r]``, with the start offset in the low half and the
       length minus one in the high half. Runs are in rising order, and
       neither overlap nor touch.
   * - end
     - 3
     - No payload. On the input it closes a segment. On the output it closes
       a merge.

Every container starts with a header beat. On the input the number of payload
beats follows from the header: ``ceil(count/32)`` for an array,
``ceil(count/16)`` for runs, 128 for a bitmap and none for an end header.
Entries or runs past ``count`` on the last beat are ignored. An array or run
header with a count of zero has no payload. ``tlast`` is high on the last
beat of the container, which is the header itself when there is no payload.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - ``[1:0]``
     - ``kind``
     - 0 array, 1 bitmap, 2 runs, 3 end.
   * - ``[2]``
     - ``delete``
     - Input only. 1 for a delete container, whose IDs are removed from the
       same key of the same segment. 0 on the output.
   * - ``[5:4]``
     - ``segment``
     - Input only. Segment and lane number, 0 to 3. 0 on the output.
   * - ``[31:16]``
     - ``key``
     - Key of the container. 0 in an output end header and ignored in an
       input end header.
   * - ``[47:32]``
     - ``count``
     - Entries of an array or runs of a run list. 0 for a bitmap and an end
       header.
   * - ``[80:64]``
     - ``cardinality``
     - Output only: the number of IDs in the container, 1 to 65,536. 0 in
       an end header and on the input.

All other bits are 0 on the output and are ignored on the input.

Output ``tkeep`` is all ones on header beats, bitmap beats and full payload
beats. On the last beat of an array or run list it covers the valid entries
from the low end: two bytes an entry, four bytes a run.

Stream ordering
---------------

A segment is a sequence of containers in strictly rising key order, with at
most one delete container and at most one posting container for each key.
Where a key has both, the delete container comes first. A segment ends with
an end header carrying its segment number. A key may have a delete container
and no posting container.

The input stream interleaves the four segments. Each header gets the moved
start address ``A = 65,536 k + B``, where ``k`` is its key and ``B`` the
base offset of its segment, 33 bits wide. Headers must arrive in strictly
rising order of the triple (``A``, segment, posting), where posting is 0 for a
delete container and 1 for a posting container. End headers take no part in
the order. A header whose triple is not above the previous header's, or which
names a segment that has already ended, sets ``ORDER_ERROR``. It is processed
as given, and the output of that merge is then undefined. A header that names
a segment which has already ended can stop the merge, since its lane then
waits for a merge end that never comes, so after ``ORDER_ERROR`` the producer
must reset the fabric with ``rst_n`` before the next merge.

A merge starts with the first header accepted while the block is idle and ends
when the output end header has been taken by the consumer. From the
acceptance of the fourth end header until then, ``s_axis_tready`` is low.

Output containers follow in strictly rising key order, each with exactly the
IDs of its key. The format of each output container is chosen by the rule in
the specification. A key with no IDs has no container. Moved IDs above
``2^32 - 1`` are dropped and counted in ``DROPPED``. An output end header closes
every merge.

Register port
-------------

An access is a four-phase handshake. The master drives ``reg_we``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The block answers with
``reg_ack`` high, and with ``reg_rdata`` valid after a read. The master then
drops ``reg_req``, and the block drops ``reg_ack``. A new access may start in
the cycle after ``reg_ack`` has been seen low. Accesses take about four
``reg_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4953_4D31
     - Block identifier.
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 ``BUSY``: a merge is in progress. Bit 1 ``ORDER_ERROR`` and bit 2
       ``FRAME_ERROR`` are sticky and cleared by writing 1. ``FRAME_ERROR`` is
       set when ``s_axis_tlast`` disagrees with the length given by the
       header, at the second rising edge of ``clk`` after the beat whose
       ``s_axis_tlast`` is wrong is accepted. The header's length still
       frames the stream, and the merge goes on unaffected. ``ORDER_ERROR``
       is set at the fourth rising edge after the header that breaks the
       stream ordering is accepted.
   * - 0x04 to 0x07
     - ``BASE0`` to ``BASE3``
     - RW
     - 0
     - Base offset of segment 0 to 3.
   * - 0x08
     - ``MERGES``
     - RO
     - 0
     - Merges completed.
   * - 0x09
     - ``CONTAINERS``
     - RO
     - 0
     - Output containers emitted, end headers not counted.
   * - 0x0A
     - ``IDS``
     - RO
     - 0
     - Output IDs emitted.
   * - 0x0B
     - ``DROPPED``
     - RO
     - 0
     - Moved IDs above ``2^32 - 1``, counted once each after the union.

``CONTAINERS`` and ``IDS`` count a container at the second rising edge of
``clk`` after its header beat is taken, ``MERGES`` counts a merge at the second
after the output end header is taken, and ``DROPPED`` has counted the IDs that
a merge drops before its output end header is presented.

Counters wrap at ``2^32``. Reads of unmapped addresses return 0, and writes
to them and to read-only registers are ignored.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Base offset written during a merge
     - The register takes the value at once and reads back at once. The
       merge in progress keeps the offsets it started with, because the working
       copies load only while the block is idle. The next merge uses the new
       value.
   * - Base offset written in the cycle in which the first header of a merge
       is accepted
     - The working copies load in every idle cycle, and the cycle that accepts
       the first header is the last idle cycle. A write executed in that
       ``clk`` cycle or later applies to the next merge.
   * - Counter read while it counts
     - The read returns the value held at the start of the ``clk`` cycle in
       which the access is executed. An update in that cycle shows in the
       next read.
   * - ``STATUS`` written to clear a bit in the cycle in which the bit is set
       again
     - The bit stays set.
   * - Register access while the fabric is in reset
     - The access waits without ``reg_ack`` and is executed once the fabric
       reset has ended, on registers at their reset values.
   * - Fabric reset during a register access
     - The master sees exactly one ``reg_ack``. An access that the fabric had
       not executed when the reset took effect is executed after the reset
       ends, on registers at their reset values. An access that it had
       executed before is not repeated, and its effect is cleared by the
       reset, so a write then leaves the reset value. A write whose request
       starts in the cycle in which ``rst_n`` falls always leaves the written
       value.
   * - Register reset during a register access
     - No ``reg_ack`` is given for it. It has either been executed in the
       fabric once, with the address and data that the master presented, or
       not at all. Address and data are held in registers without reset, so
       no mix of old and new values is ever used.
   * - Request held high through a register reset
     - It is taken as a new access once the reset ends and the previous
       handshake has returned to zero, so it is executed again with the same
       address and data.

Resets
------

``rst_n`` resets the fabric and ``reg_rst_n`` the register bridge. Each is
synchronized into its own clock, on assertion as well as on release, and
takes effect at the third rising edge of its clock after it falls. Both
clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low time
     - While it is low, and until it has taken effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the second rising
       edge of ``clk`` after ``rst_n`` falls, and ``s_axis_tready`` is 1 again
       from the fourth rising edge after it rises. The merge in progress is
       abandoned. Base offsets, status and counters return to their reset
       values. Register accesses wait.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - ``reg_ack`` is 0. The fabric continues undisturbed.

The two resets may overlap in any way. The first access may start in the
first ``reg_clk`` cycle after ``reg_rst_n`` has risen, and the first beat may be
offered in the first ``clk`` cycle after ``rst_n`` has risen. Neither is taken
until the logic behind the port has left reset.
