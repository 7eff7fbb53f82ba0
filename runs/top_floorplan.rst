Top floorplan and the output SRAMs (R8)
=======================================

The plan turns the two output SRAMs on their side at the centre of the strip.
A detailed-routing trial on one ``fakeram7_256x256`` in each of the four
turned orientations stopped at pin access in every one::

    [ERROR DRT-0073] No access point for ram/rd_out[0]

The upright orientations (R0, MY) accessed all pins and routed clean. A
turned SRAM also loses its supply vias, since its M4 bars then run parallel to
the M5 straps. So the SRAMs stand upright. Each variant below was synthesized,
floorplanned, placed with timing repair and given a short global route (five
iterations, ``make roatan_ism-congestion``), all on the stand-in views of the
lane, so the timing figures are estimates.

.. list-table::
   :header-rows: 1

   * - Output SRAMs
     - Die (um)
     - Strip (um)
     - Overflow (gcells)
     - Setup WNS / TNS (ps)
   * - on their side at the centre (the plan), earlier lane outline
     - 540 x 270
     - 86
     - about 59,000 (views from the placed lane)
     - -36.9 / -268
   * - on their side at the strip's ends, earlier lane outline
     - 540 x 270
     - 86
     - 2,146
     - -202 / -19,399
   * - upright at the west end, facing a shared channel of 24 um
     - 670.032 x 335.07
     - 95.04
     - 1,204, all over the SRAMs and within 15 um of them
     - not read
   * - the same with a taller strip
     - 670.032 x 350.19
     - 110.16
     - 0
     - not read
   * - the same, lanes of 165 um
     - 690.012 x 350.19
     - 110.16
     - 1
     - -33.9 / -87.2

With the SRAMs at the west end the strip east of them is clear of macros, and
the east-west traffic of the strip (lane words, the input bus and the output
slices, about 2,100 wires) crosses the whole strip height. Over the SRAMs only
M6 and the band above them run east-west, and lane 0's pins above them need
that band: at 95 um the band was 11 um and overflowed, at 110 um it is 26 um
and does not. The read path from the SRAMs into the encoder is short again,
and the worst paths are inside the encoder::

    -33.9  21  u_encoder.u_extract.out_entries[17]$_SDFFCE_PP0P_/QN -> u_encoder.out_data[27]$_DFFE_PP_/D
    -16.2   7  m_axis_tready -> u_encoder.skid_data[125]$_DFFE_PP_/D

The last variant is the floorplan of the block: 69,142 cells (9.1% SLVT),
utilization of the rows 14.5%. The stream pins keep the router's order east
of the SRAMs. The change of the SRAM site is an architecture change, and it
was reviewed on the requirements and the plan alone. That review found the
pin access fault above, and confirmed that the one-cycle hops from the far
lanes to the merge (about 500 um) and from the encoder to the far output
slices fit at 1.05 GHz at the slow corner with strong buffers on M6.
