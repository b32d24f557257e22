First runs to GDS
=================

The netlist of 141,870 cells (run ``synth_3`` with the RTL of this date) was
taken through scan stitching, the clock trees, global and detailed routing and
the GDS merge at 8 threads. Three runs decided the flow as it stands.

Clock trees of unequal length
-----------------------------

In run ``cts_1`` the ``clk`` tree came out 2.6 ns long at the slow corner (13
levels for 12,795 sinks with leaves of 8), against 1.3 ns for ``clk_reg`` and
1.2 ns for ``tck``. In shift and capture one tester clock drives all three
ports, so every path from ``clk_reg`` into ``clk`` needed about 1.3 ns of hold
delay. Hold repair in shift put it on paths that ``clk`` shares, and the
functional setup paths paid for it::

   u_reg_bridge.busy/CLK -> u_reg_bridge.access_addr[0]/D   slack -0.491 (VIOLATED)
     hold37876/X (sg13g2_dlygate4sd3_1)   0.661
     hold37877/X (sg13g2_dlygate4sd3_1)   0.639
     hold37878/X (sg13g2_dlygate4sd3_1)   0.641

The ``clk_reg`` and ``tck`` trees are now delayed at their roots to the mean
arrival of ``clk`` (13 and 14 buffers). Shift then needed 83 hold buffers
instead of 244, capture none, and the functional setup paths kept their slack.

Global routing reserve
----------------------

With 65% of Metal2, 50% of Metal3 and 15% above held back, global routing
stalled near 6,000 tracks of overflow and was stopped. At 30%, 25% and 10% it
ended 55 tracks over the reduced capacity, and at 20%, 15% and 5% 12 tracks
over it, with free tracks on every such edge and no overflow of the real
tracks. The detailed router then finished in 34 s with no violations.

Setup on extracted wires
------------------------

Run ``route_1`` met setup on the global routes (+0.051 ns) but missed by
0.039 ns on the extracted layout, at one endpoint in a likelihood engine
(``g_bin[2].u_lk_engine.product[12][19]/D``). Repair on the global routes now
keeps a setup margin of 0.1 ns, and run ``route_2`` closed at +0.037 ns.

============================== ================ ================
Figure                         route_1          route_2
============================== ================ ================
setup WNS slow, extracted      -0.039 ns        +0.037 ns
setup TNS                      -0.039 ns        0
hold WNS fast, extracted       +0.038 ns        +0.034 ns
hold WNS slow, extracted       +0.179 ns        +0.174 ns
router violations              0                0
global-route overflow (tracks) 0                0
cells (no fill)                                 162,645
cell area                                       2,250,585 um2
core utilization                                59.35%
hold buffers                                    2,418, 1.28% of cell area
clk skew slow / fast                            0.291 / 0.209 ns
SRAM clock lead slow / fast                     0.760 / 0.275 ns
============================== ================ ================

Timing here is the functional mode only, at the slow and fast corners with the
flow's extraction rules. The other modes and corners are left to sign-off.
