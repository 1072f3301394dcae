.. ============================================================================
.. route-longpins.rst : TDM pins across the keep-out, and routed misses
.. ============================================================================

=========================================
Runs route-narrow and route-longpins
=========================================

1 TDM pins
==========

In run signoff-2 each TDM pin wire ran 0.7 um beside its pin's track inside
the keep-out, which the floorplan rules fail. Two layouts followed.

- route-narrow: the met3 opening round each pin was cut from three tracks to
  one track on each side. The router then shorted the pins to the obstruction
  and to each other. tdm_bclk carries the tree's double-width rule and no
  longer fits the opening:

  ::

    violation type: Short  srcs: net:tdm_bclk net:tdm_sdata[0]  on Layer met3
    violation type: Short  srcs: net:tdm_fsync obstruction:  on Layer met3

  The routed repair's first extraction, which no longer allows connection
  faults, stopped on them (RCX-0577, four nets touching other metal). The
  earlier flow extracted with faults allowed; on the layout of run signoff-2
  the same extraction without the option finds none.
- route-longpins: the openings are three tracks again, and each pin is
  10.5 um long, from 0.5 um short of the notch edge to 1 um inside the core,
  on its own track. Detailed routing ends with no marker, the extraction
  finds no fault, and the router meets each pin west of the keep-out.

2 Slew and load before the routed repair
========================================

Every stage now estimates wires from the kit's maximum rules. The counts of
pins over their slew and load limits at ss on the layout of route-longpins
are given below.

==================================================  =====  =====
Point of the flow                                    Slew   Load
==================================================  =====  =====
placement, before repair                             8555   2089
placement, after repair (20% margins)                   0      0
tree stage, before repair                              40     20
tree stage, after repair (20% margins)                  0      0
routed database, placement estimate                    45     10
routed database, global-route estimate               1600    618
routed database, extracted                           3307   1168
==================================================  =====  =====

The estimate and the extraction now agree net by net on the short nets. The
misses that remain lie on nets that the router takes far round: over the
1,269 violating nets the routed length is 2.6 times the bounding box at the
median, and up to 11 times (sample FIFO entries at the inner corner, routed
2.5 mm for a 250 um box). No estimate before routing sees those detours. A
repair on the global routes, where about half of them show, crowded the
template's lower corners in an earlier run (route-first), so they stay with
the routed repair.

3 Routed repair of the scan-enable trees
========================================

The routed repair's first step now times the extracted wires (before, it ran
on placement estimates). Run design-wide with scan_en and test_mode free, it
buffered 1,627 slew and 1,525 load nets, and the incremental detailed route
rose to 130,566 markers (run eco-extracted), so it is held to the 560 nets
of the two buffer trees. On the route-longpins database that took 27 buffers
and 17 resized cells, and left no tree net over its limits.
