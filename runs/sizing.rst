Sizing
======

The plan sizes the block at ``4 x 24,000 + 18,000 = 114,000`` placed cells and
sets ``ENTRIES_PER_CYCLE`` between 8 and 32 to come nearest that figure.

Lane cell counts by ``ENTRIES_PER_CYCLE``, from a synthesis of the lane alone
(Yosys with the flow's ABC script, RVT at SS, no scan):

.. list-table::
   :header-rows: 1

   * - ``ENTRIES_PER_CYCLE``
     - Cells
     - Flops
   * - 8
     - 32,538
     - 6,314
   * - 16
     - 37,120
     - about 6,540
   * - 24
     - 46,883
     - 8,819
   * - 32
     - 50,309
     - 9,040

The flow's own synthesis of the lane at 16, with LVT, RVT and SLVT and with
DFFHQx4 barred, gives 42,640 cells (14.6% SLVT). The top with the lanes as
blocks gives 67,587 (15.5% SLVT), of which the encoder alone is about 32,500.
Placement added about 1,400 cells at the top.

With ``ENTRIES_PER_CYCLE`` = 8 the block would hold about
``4 x 37,400 + 69,000 = 218,600`` cells (the lane scaled by the ratio of the
two counts above), and at 16 about ``4 x 42,640 + 68,983 = 239,543``. No value
in the range comes near 114,000, so the rule cannot be met by the parameter.
The parameter stays at 16, the planned value, because at 8 a full array takes
512 cycles to load, twice the key window, and the workload's arrays of 4,096
entries would then set the output rate.

The counts that drive the excess are the lane's word builder (two entry
groups a cycle into 256-bit words, about 9,800 cells), aligner (about 7,600)
and the encoder's position extractor and packer (about 18,400). Flops without
an enable pin cost about two cells each on this kit, and the encoder has no
clock gate yet because its interface has no ``scan_en``.

The top's synthesized netlist is above 1.5 times its planned 36,000 cells,
which the sign-off size check will fail. This is open.

Cells by unit
-------------

A hierarchical synthesis of the RTL of commit ``2ea72b0`` (Yosys ``synth``,
generic cells, not the kit's, so the counts compare units rather than
predict the flow's figures) gives, for one lane and for the top:

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Generic cells
   * - lane
     - loader, word builder from entries (``ism_loader_merge``)
     - 20,112
   * - lane
     - aligner
     - 5,901
   * - lane
     - input buffer
     - 5,155
   * - lane
     - loader control (``ism_loader``)
     - 4,727
   * - lane
     - loader write queue
     - 3,200
   * - lane
     - pair state, two copies
     - 5,906
   * - lane
     - loader gather, lane ports
     - 1,897
   * - top
     - encoder: extractor, packer, lowest-set finder, control
     - 35,777
   * - top
     - sequencer
     - 5,326
   * - top
     - input stage and key queue
     - 4,481
   * - top
     - merge, counters, output buffer control
     - 4,542
   * - top
     - register file and bridge
     - 1,384

The loader's word builder and the encoder carry most of the excess over the
plan. In the flow the lane has 42,649 cells at synthesis and about 49,000
after its clock tree and hold repair, and the top 69,142 after placement on
stand-in lane views, against ceilings of 48,000 and 36,000.
