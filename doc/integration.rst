Roatan-ISM integration notes
============================

Roatan-ISM is delivered as a hard macro, ``roatan_ism``, which holds four
copies of the hardened lane ``ism_lane`` and two output SRAMs. The chip
carries eight copies of the block. Its function, ports and registers are
given in the interface description, and its units, floorplan and power grid
in the specification. This document gives what chip integration needs and
cannot read off the views.

Delivered files
---------------

``make handoff`` writes one folder for each revision and level,
``build/handoff/REVISION/LEVEL/``, with the revisions ``rev1000`` (1.0 GHz)
and ``rev1050`` (1.05 GHz) and the levels ``roatan_ism`` and ``ism_lane``.
The lane's files are needed for flat timing and for chip-level LVS, since
the top's netlist instantiates the lane as a block.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout. The top's GDS has the lane's layout merged in. The kit's SRAMs
       have no layout, so both levels hold them as empty cells.
   * - ``LEVEL.lef``
     - Abstract, with the occupied layers blocked.
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at SS, TT and FF, each written in a session of its own
       from the routed database and its parasitics. They count from the
       clock pin, include the block's clock tree and carry no driving cell
       on any input, so the chip's own drivers apply. They carry no power.
   * - ``LEVEL.v``
     - Final netlist, with scan.
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics. The kit has one set of extraction rules, so the three
       files are the same extraction and have the same hash.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints by mode, as the final database resolves them, in ps and
       fF. Port delays are tied by ``-reference_pin`` to the register whose
       clock arrival is nearest the mean, as sign-off times them.
   * - ``roatan_ism_pins.txt``
     - Top only: every port's edge, order, layer, position and width.
   * - ``revision.txt``
     - Revision, clock period, commit and the database the files come from.
   * - ``manifest.sha256``
     - SHA-256 of every file above, for ``sha256sum -c``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 14 38

   * - Port
     - Pin
     - Period, func
     - Period, shift
     - Source
   * - ``clk``
     - west edge, M4
     - 1.000 ns (rev1000), 0.952 ns (rev1050)
     - 10 ns
     - The memory controller's clock, at the DDR5 data rate over eight
       (8,000 MT/s for rev1000, 8,400 MT/s for rev1050), so that the merger
       runs locked to the controller.
   * - ``reg_clk``
     - west edge, M4
     - 4.000 ns
     - 10 ns
     - The register master's clock, asynchronous to ``clk``.

The constraints carry 30 ps of setup and 10 ps of hold uncertainty on both
clocks. Jitter of the clock as it reaches the pin must fit in them. The two
clocks need no phase relation, because only synchronized handshake levels
and held registers cross between them.

The clock trees are inside the block and are part of the timing models. On
the last routed top of the previous outline (run top-fix-2, trial in the
hand-off record) the register clock pins of ``clk`` lie 552.7 to 927.2 ps
after the clock pin at SS and 407.0 to 642.4 ps at FF, and those of
``reg_clk`` 100.9 to 121.4 ps at SS. The top's tree of the current outline
has been built only at its tree stage (run top-clock-4, register mean 725 ps
at TT on stand-in lane views). Its insertion delay on a routed database is
not yet measured, so a chip tree must be balanced against the delivered
views, not these figures.

Resets
------

Both resets are asynchronous inputs, active low, and may overlap in any way.
Each is synchronized into its own clock on assertion and on release and takes
effect at the third rising edge of that clock after it falls, so it needs no
timing relation to either clock. Both clocks must run while a reset is low.
The reset nets must be free of glitches, because any low pulse that reaches a
synchronizer can reset the domain.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Fabric and lanes. The merge in progress is abandoned.
       ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the second rising
       edge of ``clk`` after ``rst_n`` falls, and ``s_axis_tready`` is 1 again
       from the fourth rising edge after it rises.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Register bridge only. ``reg_ack`` is 0, and the fabric continues.

Modes and test pins
-------------------

In ``func`` the chip must hold ``scan_en`` and ``scan_mode`` at 0, and the
constraints time the block with both held so. In ``shift`` both are 1, both
clocks run at 100 MHz, every scan flop takes its scan input and every clock
gate is open. ``scan_mode`` selects nothing in the current logic and is kept
so that both levels have the same scan interface.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 44

   * - Chains
     - Clock
     - Count
     - Flops a chain, at synthesis
   * - ``scan_in[8s+7:8s]``, ``scan_out[8s+7:8s]``
     - ``clk``
     - 8 for each lane ``s``
     - at most 1,401 (11,206 flops a lane)
   * - ``scan_in[40:32]``, ``scan_out[40:32]``
     - ``clk``
     - 9
     - at most 1,353 (12,252 flops at the top, 75 of them on ``reg_clk``)
   * - ``scan_in[41]``, ``scan_out[41]``
     - ``reg_clk``
     - 1
     - 75

The kit's scan flop has only an inverted output, so a chain may invert the
data it shifts. The polarity and length of each chain are read from the
final netlist, as the project's scan shift simulation does. No ATPG patterns
are delivered.

Port budgets
------------

The block takes a share of each port path, and the router or the chip
logic takes the rest. Delays count from the mean clock arrival at the
block's registers, which the resolved SDC names as a reference pin.

.. list-table::
   :header-rows: 1
   :widths: 36 14 25 25

   * - Ports
     - Clock
     - Outside share, func
     - Outside share, shift
   * - ``s_axis_*`` inputs and ``m_axis_tready``
     - ``clk``
     - 40%: 400 ps (rev1000), 381 ps (rev1050)
     - 4,000 ps
   * - ``s_axis_tready`` and ``m_axis_*`` outputs
     - ``clk``
     - 40%: 400 ps (rev1000), 381 ps (rev1050)
     - 4,000 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 50%: 2,000 ps
     - 4,000 ps
   * - ``scan_in[40:0]``, ``scan_out[40:0]``
     - ``clk``
     - hold only
     - 4,000 ps
   * - ``scan_in[41]``, ``scan_out[41]``
     - ``reg_clk``
     - hold only
     - 4,000 ps

On the router's side an input must reach the pin within 400 ps (381 ps)
of the clock edge at the block's registers, and the block presents each
output at the pin 400 ps (381 ps) before the next edge, which leaves the
router that time up to its capturing register. The minimum delays are 0 ps,
so no input may change before the clock edge has reached the block's
registers. The register port is sampled and driven on ``reg_clk``, so its
master runs on that clock. Each input is timed with a BUFx4 driver and each
output with a 4 fF load.

Pin order
---------

The south edge carries the two streams, about 1,100 signals, in the
router's order from west to east: byte slices 0 to 31, the control group
(``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``m_axis_tvalid``,
``m_axis_tready``, ``m_axis_tlast``), then byte slices 32 to 63, as given in
the interface description and ``flow/roatan_ism/pin_order.txt``. The pins
are on M5 and spread evenly over the edge, and their spacing is free. The
west edge carries, from north to south, ``clk``, ``rst_n``, ``reg_clk``,
``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr``,
``reg_wdata``, ``reg_rdata``, ``scan_en``, ``scan_mode`` and the scan chain
pairs in index order, on M4 and below the output SRAM column.

``roatan_ism_pins.txt`` is written from the routed database by
``flow/handoff/pin_list.tcl`` and is tab separated.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Content
   * - ``port``
     - Port name.
   * - ``edge``
     - ``south`` or ``west`` for signal pins, ``strap`` for a supply pin on
       the top supply layer.
   * - ``order``
     - Place along the edge, from 1: west to east on the south edge, north
       to south on the west edge, west to east for straps.
   * - ``layer``
     - Pin layer.
   * - ``x``, ``y``
     - Pin centre in um from the die's lower left corner.
   * - ``width``
     - Pin width along the edge in um, or the strap's width.

``make handoff-rev1000-pins`` checks the file against the router's order:
exactly the pins of ``pin_order.txt`` on the south edge, in its order, the
order column counting along each edge, and every other port on the west
edge. On the previous outline's top (run top-fix-2) the south edge holds
1,158 pins from 38.460 to 684.972 um and the west edge 139 pins from 108.156
down to 86.268 um, 0.024 um wide, and the check passes. The positions of the
current outline are set by its floorplan (580.608 x 290.25 um) and are not
yet measured on a routed database.

Supply pins and straps
----------------------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M7
straps of the top grid, 0.544 um wide at a pitch of 10.8 um, north to south
over the whole die, which the chip grid joins from M8. Below them the top has
M5 and M6 straps at 5.4 um and M1 and M2 rails, and each lane has the same
grid up to M6, with its supply pins on M6 under the top's M7 straps. On the
previous outline's top each net had 64 M7 straps, and the database also held
pin shapes of each net at the die edge on M1, M2 and M6, which the LEF
carries (hand-off record). Note that the platform gives M8 and M9 no
resistance, so a chip-level drop analysis needs its own values for them.

IR drop
-------

The block's static drop limit is 3% of the supply on each rail, shared as
1.5% in a lane and 1.5% at the top, because their drops add. Sign-off feeds
the top at its M7 supply pins as ideal sources and each lane at its M6 pins.
The block thus uses the whole 3% from its M7 pins inward, and the drop of the
chip grid, package and bumps down to those pins is outside that figure and
must be budgeted by the chip. On the previous outline the drop check passed
within 1.5% at the lane (run lane-fix-2) and at the top (run top-fix-2). Its
figures are not kept in the run records, and no drop has been measured on
the current outline.

Power
-----

The SRAMs are taken at fixed figures from the requirements, not from their
models, and sign-off adds them to each instance in its power and drop
analysis.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - SRAM
     - Count
     - Power each
     - Total
   * - ``fakeram_256x128`` (lanes)
     - 32
     - 6 mW
     - 192 mW
   * - ``fakeram7_256x256`` (top)
     - 2
     - 10 mW
     - 20 mW

Sign-off's power figures, at TT with the bench's sustained workload on the
final netlist, are 84.4 mW for a lane (run lane-fix-2) and 393.9 mW for the
top, which counts each lane copy at its own run's power (run top-fix-1).
Both are of the previous outline and RTL, and both are estimates, because
the SRAMs have only a typical view and fixed figures. The current outline's
power is not yet measured. The Liberty views carry no power, so the chip
takes the block's power from these figures.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Revision
     - ``clk`` period
     - Database
   * - ``rev1000``
     - 1.000 ns
     - The databases closed at 1.0 GHz (lane after its last timing round,
       top after its fix stage).
   * - ``rev1050``
     - 0.952 ns
     - The same routed databases after timing ECO rounds. Floorplan, pins,
       macros, power grid and clock tree structure are frozen, at most 3% of
       each level's instances are resized, swapped or added, and none moves
       more than 5 um.

The RTL is the same in both, so the ``ID`` register reads 0x4953_4D31 in
both and no register tells them apart. They are told apart by the folder,
by ``revision.txt``, whose clock period the hand-off checks against the
revision's, by the ``create_clock`` period in the functional SDC and by the
manifests' hashes of the GDS, netlist, SPEF and Liberty files. The LEF, the
pin file and the shift SDC are expected to have the same hash in both
revisions, which the manifests show. A die built from ``rev1000`` must not
be run at the ``rev1050`` clock.

Open items
----------

- The block is not signed off at either level. The open items stand in
  ``signoff/pending``, among them the top's setup at SS, ``s_axis_tready``
  over its output budget by 13.3 ps, hold at FF (-51.6 ps) and the port
  registers' spread about their mean (run top-fix-2).
- No database of the current outline has been routed through both levels.
  The hand-off has been run only on the previous outline's databases (runs
  lane-fix-2 and top-fix-2), so pin positions, clock latencies, power and
  IR drop of the current outline are not yet measured.
- The ECO rounds have not run. The ``rev1050`` rules take the ECO databases
  and SDCs from variables (``HANDOFF_rev1050_LEVEL_DB`` and the rest), which
  default to the names that the ECO targets are expected to write, and stop
  until those files exist.
- The SPEF of all three corners is one extraction.
- The SRAMs have no layout in the kit, so the GDS cannot pass a chip-level
  DRC or LVS of their contents.
- No ATPG patterns and no capture-mode constraints are delivered.
