Lane hand-off on the current outline
====================================

The lane's two revisions, from the databases that sign off: the 1.0 GHz
lane of run lane-fixed-2 and the 1.05 GHz lane of run lane-eco-8
(``make handoff-rev1000-ism_lane handoff-rev1050-ism_lane NUM_CORES=3``,
about 7 minutes). The 1.05 GHz revision's files now follow the ECO's last
round (``ECO_LANE_LAST``, its flow variant's SPEF), and both revisions'
constraints are the lane's own SDC files with the revision's period given to
their sessions (``HANDOFF_ENV_rev1000``, ``HANDOFF_ENV_rev1050``); the
period check reads the resolved functional SDC back::

    build/handoff/rev1000/ism_lane/ism_lane.func.sdc: clk period 1000.0000 ps
    build/handoff/rev1050/ism_lane/ism_lane.func.sdc: clk period 952.0001 ps

Each tree holds the GDS, LEF, netlist, Liberty and SPEF at the slow,
typical and fast corners, the SDC of both modes, ``revision.txt`` and the
manifest. ``revision.txt`` names the commit, the database and the
constraints::

    revision rev1050, ism_lane, clk period 952 ps in mode func
    database build/ism_lane/eco/ism_lane.eco.odb

The top's hand-off waits for a top that closes; the trial below is the only
one of the rules at the top.

Hand-off trial on the previous outline
======================================

No database of the current outline has been routed through both levels, so
the hand-off rules (``flow/handoff/level.mk``) were run on copies of the last
routed databases of the previous outline: the lane of run lane-fix-2 and the
top of run top-fix-2 (690.012 x 350.19 um, west edge pins between 86.288 and
108.160 um). The top's GDS was streamed from its database in a scratch
folder with the lane's GDS merged, because no copy of it was kept. Every
``HANDOFF_rev1000_*`` input was set on make's command line to these copies,
at two threads and two jobs::

    make handoff-rev1000 NUM_CORES=2 -j2 HANDOFF_rev1000_ism_lane_DB=... HANDOFF_rev1000_roatan_ism_DB=...

The whole revision took 2 min 37 s, each view session about 30 s. One tree
holds 13 files for the top and 12 for the lane, with the manifest::

    build/handoff/rev1000/roatan_ism/
        roatan_ism.gds  roatan_ism.lef  roatan_ism.v  roatan_ism_pins.txt
        roatan_ism_slow.lib  roatan_ism_typical.lib  roatan_ism_fast.lib
        roatan_ism_slow.spef  roatan_ism_typical.spef  roatan_ism_fast.spef
        roatan_ism.func.sdc  roatan_ism.shift.sdc  revision.txt  manifest.sha256

The lane's three Liberty views and its LEF equal the views kept with
lane-fix-2, apart from the date, so the hand-off sessions write what the
top was fixed against. The three SPEF files of a level are one extraction
(the kit has one set of rules) and have the same hash.

Clock latency from the top's clock pin, as the view sessions report it
(rise, parasitics of top-fix-2)::

    slow   clk      552.70 (u_outbuf1.u_mem/clk) to 927.22 ps (u_sequencer.current_limit[28])
    fast   clk      406.98 to 642.43 ps
    slow   reg_clk  100.88 to 121.40 ps

The pin file and its check (``make handoff-rev1000-pins``)::

    PASS pin_file 1425 pins in roatan_ism_pins.txt
    PASS south_pins 1158 south pins, 1158 in pin_order.txt
    PASS south_order 1158 pins on the south edge and in the order
    PASS edge_positions 1158 south, 139 west
    PASS west_edge 139 west pins
    pin order targets met

The south pins run from 38.460 um (``s_axis_tdata[0]``) to 684.972 um
(``m_axis_tkeep[63]``) on M5, 0.024 um wide, and the west pins from 108.156
um (``clk``) down to 86.268 um (``scan_out[28]``) on M4. Each supply net has
64 M7 straps of 0.544 um at a 10.8 um pitch, and the database also holds
pin shapes of each net at the die edge on M1 (241 and 240), M2 (241 and 240)
and M6 (42), which the LEF carries.

``make handoff-pins-bad`` edits the same top (``m_axis_tdata[3]`` and
``[4]`` swapped, ``reg_ack`` on the north edge, ``s_axis_tvalid`` on the west
edge) and its file (``clk`` renumbered, a line cut short), and every check
fails on its fault::

    FAIL pin_file 1425 pins in pins.txt 1 lines unread: reg_rdata[0] west
    FAIL south_pins 1157 south pins, 1158 in pin_order.txt 1 pins differ: s_axis_tvalid on the west edge
    FAIL south_order 1157 pins on the south edge and in the order 2 pins out of order: m_axis_tdata[4] at place 13 where the order has m_axis_tdata[3], ...
    FAIL edge_positions 1157 south, 139 west 9 pins out of place along their edge: rst_n numbered 2 as pin 1 of the west edge, ...
    FAIL west_edge 139 west pins 1 ports outside the router's order off the west edge: reg_ack north

The view session stops on an SDC that keeps a driving cell on the clock
port. Run on the lane's functional SDC without ``ISM_LANE_VIEW``::

    [ERROR FLW-0931] ism_lane.func.sdc sets a driving cell on the clock port clk

The 1.05 GHz rules were run on the same copies with 952 ps copies of the
functional SDCs in place of the ECO's. The first run failed the period
check::

    build/handoff/rev1050/roatan_ism/roatan_ism.func.sdc: clk period 952.0001, not 952 ps

because the SDC is written from seconds. The check now allows 0.0001 ps, and
the run passes. ``make handoff-period-bad`` shows the check refusing the
1.0 GHz SDC as the ECO revision's (``clk period 1000.0000, not 952 ps``).
With write_sdc's date line removed, the shift SDCs, the LEF and the pin file
of the two revisions have equal hashes; at most two values of a Liberty view
differ, in the fifth decimal, between the runs.

Not run: the hand-off of any database of the current outline, of the ECO
databases and of the ECO's own SDCs, and any reading of the hand-off files
in a chip-level session.
