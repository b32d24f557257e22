Static drop and the Metal5 straps
=================================

The routed layout of run ``route_6`` missed the static drop limit of 1.6% per
rail, at 1.92% (23.1 mV) on VDD and 1.96% (23.5 mV) on VSS. Run ``route_7`` is
the same netlist with Metal5 straps added to the core grid, and passes.

Cause
-----

The drop map of ``route_6`` was nearly flat. Even next to the taps the Metal1
pins sat 6 to 9 mV below the supply, the middle of the die 20 to 21 mV, and the
east edge 23 mV. Only the six TopMetal1 straps that carry a tap took current
from it (18.2 mA in the southern end of the strap at 515 um), and the other
straps of the rail were fed sideways through the Metal1 rails and their via
stacks. The drop was therefore spread along the tap straps and across the rows,
and the east edge, 450 um past the last tap, came out worst.

Fix
---

The core grid now has Metal5 straps that run east to west and join every
TopMetal1 strap of their net, so that the current of each tap spreads over all
straps within a short distance. Each strap is 2.6 um wide, every 30.24 um per
rail (eight rows), with VDD and VSS straps 15.12 um apart. Each strap lies
between two Metal1 rails, centred 1.89 um off both. A strap placed over a rail
keeps that rail's via stacks from reaching TopMetal1, and the grid generator
then stops on rails it cannot connect. The straps stop at the macro grids,
which already have Metal5 straps of their own.

The strap settings were chosen from a drop estimate on the ``route_6``
layout with the straps drawn in. That estimate gave 1.44% on VDD and 1.43% on
VSS at 30.24 um, and 1.33% and 1.37% at 22.68 um. The coarser pitch was taken
because it holds less Metal5.

Results
-------

======================================= ================= =================
Figure                                  ``route_6``       ``route_7``
======================================= ================= =================
static drop, VDD                        1.92% (23.1 mV)   1.30% (15.6 mV)
static drop, VSS                        1.96% (23.5 mV)   1.34% (16.1 mV)
power in the functional workload        128.5 mW          127 mW
Metal5 supply straps in the core        none              300 mm, 0.78 mm2
Metal5 global routing resource          1,736,102         1,414,181
Metal5 global routing demand            486,731 (28.0%)   393,931 (27.9%)
Metal5 signal wire after routing        1,884,925 um      1,738,976 um
global routing overflow                 0                 0
router violations                       0                 0
setup slack, slow corner (flow gate)    +0.327 ns         +0.005 ns
hold slack, fast corner (flow gate)     +0.013 ns         +0.081 ns
======================================= ================= =================

The worst VDD point is still at the east edge (3218.6, 1195.0), and the worst
VSS point is now in the middle of the die (1555.9, 1062.6). The drop figures
come from ``signoff run --only ir`` against the ``route_7`` layout.
Global routing moved part of the Metal5 demand to Metal3, whose usage rose
from 24.5% to 31.1%.

The setup slack of the slow corner fell from +0.327 ns to +0.005 ns in the
flow gate, with the same repair margin. The grid change moved placement and
routing, and the slack check of sign-off was not run again on this layout.

The ``route_7`` layout was built with an uncommitted change to scan stitching
in the tree (a ``test_mode`` gate at the end of each chain, 16 cells). It does
not touch the grid, but the timing figures above include it.
