Top on views of the lane's clock tree
=====================================

Views of the lane were written from its database after the clock tree, with
parasitics estimated from placement, one corner a session and without the
driving cell (``flow/ism_lane/views.tcl``). They carry the lane's clock tree
as clock tree paths (168 ps at its clock pin, slow corner, minimum). The top
was synthesized, floorplanned with the output SRAMs upright at the west end,
and placed on them. The figures are estimates, since the lane is not routed.

::

    cells 69757 (flops 10966, scan flops 10958, clock gates 79, buffers 10360), taps 6223
    flavors: LVT 21662, RVT 41884, SLVT 6211 (8.9% SLVT)
    setup WNS -45.8 ps, TNS -821.1 ps
    hold WNS -18.2 ps before the tree, with ideal clocks
       -45.8   7  m_axis_tready -> u_encoder.out_data[78]$_DFFE_PP_/D

A short global route left 60 gcells of overflow, 58 of them over the output
SRAMs. The worst paths start at ``m_axis_tready``, which enables about 600
registers of the encoder's output stage within the cycle.

A first clock tree of the top was built on this placement, with the output
SRAMs held off the tree and hung on it after (``scripts/sram_clock.tcl``). The
tree reached the far registers 676.7 ps after the clock pin on the west edge,
against 296.9 ps for a clock gate near it::

    676.71 source latency u_input_stage.credit1[3]$_SDFF_PN0_/CLK ^
   -296.85 target latency u_input_stage.u_data_gate.u_icg/CLK ^
    396.71 setup skew

Against the built tree, 9,462 endpoints failed setup, the worst by 724 ps on
the lane's ``scan_en`` pin, and repair made no progress in six minutes, so the
run was stopped. The clock tree of the top is open. The tree's depth across
the 690 um die and the balance between gated and free branches are the first
things to fix.
