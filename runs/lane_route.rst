Lane routing
============

The lane of 165 x 240 um was taken through its clock tree (runs record lane
clock tree) into global routing. The first global route, with the flow's 30
congestion iterations, ended with 64 gcells of overflow::

    M2              742540        233078           31.39%             2 /  0 /  3
    M3              979142        461553           47.14%             0 /  1 / 18
    M5              842280        198568           23.58%             0 /  2 / 43
    Total          3953112       1213456           30.70%             2 /  3 / 64
    [INFO GRT-0018] Total wirelength: 819014 um

The overflow sits at the bottom corners of the working tier, where the read
pins of the SRAMs start, mostly in vertical M5 and M3 between x = 90 and 160
um and y = 70 and 80 um. A lane of 160 x 240 um had left 160 gcells at the
same place. The route was allowed to go on with this overflow. Repair on the
global-route parasitics then found 225 slew and 15 capacitance violations and
added 511 buffers (872 s). The incremental global route after that repair had
not ended after 100 minutes, and the run was stopped there. The lane has no
detailed route yet, so no GDS, no views of the routed lane and no whole
sign-off run.

The 5,041 hold buffers of the clock tree stage stand along the input port
registers at the south edge, in the strip below the working tier, and add to
the crowding there. A clock branch of its own for the port registers, balanced
to the mean arrival, would remove most of them and is the next change, ahead
of another route.
