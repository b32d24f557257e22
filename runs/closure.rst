Closure at the 62% outline
==========================

Runs ``route_8`` to ``route_13`` took the design with ``tdo_en`` and the
cleared MBIST run level (synthesis: 138,516 cells, 13,072 registers) to the
outline that the locked limits now hold, 3253.92 x 2033.64 um, and closed
the misses that layout ``route_7`` had left: setup with no margin in the
flow's gate, clock skew, capacitance in the scan modes, an undecided
equivalence proof and 31,000 added cells. Every run used 8 threads.

What each run changed
---------------------

``route_8``
   New outline, 8 um TopMetal1 straps, repairs at global route over the
   func, shift, capture and tap modes, and ``repair_clock_tree`` after them.
   Stopped at global route: the clock repair counted the clock gate at the
   root as skew (CTS-0929, 1,222 ps after 1,612 ps), rebuilt ``clk``'s tree
   and undid the balance of ``clk_reg`` and ``tck`` against it. Hold in the
   capture mode then failed by 0.262 ns on the bridge payload, which hold
   repair could not mend. The clock repair was dropped.

``route_9``
   Every stage estimates wires with the extraction rules. On the platform's
   layer values the tree of ``route_7`` was balanced to 0.068 ns at slow and
   came out 0.339 ns wide once extracted; on the same placed database the
   rules read 0.205 ns. Built on the rules, the tree came out 0.213 ns wide
   at slow after routing. Setup in the gate was -0.0004 ns, on one engine
   path (below).

``route_10``
   A timing repair on the routed layout (``repair_routed_timing``) and fill
   after it. The repair's own extraction read 0.164 ns on the engine path and
   left it alone; the gate still read -0.0004 ns. Sign-off's slack and
   electrical checks ran on this layout (``signoff_4``).

``route_11``
   Global placement keeps none of its own repairs, and the routed repair puts
   12% more capacitance on the wires near its target, as sign-off reads the
   slow corner. The gate reads setup +0.140 ns at slow and hold +0.080 ns at
   fast in every mode. The whole sign-off of this layout (``signoff_5``)
   passed every check but the record, at setup +0.009 ns: it read the table
   read-back path 0.18 ns slower than the gate did (below).

``route_12``
   Repair at global route keeps 60% of the kit's 2.5 ns slew limit in hand.
   The gate read +0.092 ns and sign-off's slack check (``signoff_6``)
   +0.003 ns on the same read-back path, whose slews the global-route estimate had placed under
   the margin. Taken back as a fix on its own, kept under the next change.

``route_13``
   The routed repair holds data slews to 1.0 ns for itself
   (``set_max_transition`` in its session only). It found 7,695 pins above
   that on the extracted layout, sized 1,225 cells and added 893 buffers.
   The gate reads setup +0.121 ns and hold +0.059 ns, and sign-off's slack
   check +0.209 ns and +0.030 ns (``signoff_7``). This is the final layout.

Engine path of ``route_9`` and ``route_10``
-------------------------------------------

The adder of ``g_bin[2].u_lk_engine`` ended at x = 1,760 um and its
partial-sum register stood at x = 2,786 um, half way to the next adder at
x = 2,912 um. Repair at global route had left a ``sg13g2_buf_1`` on the 1 mm
wire between them::

     1  0.198    0.994    7.882 ^ rebuffer13720/X (sg13g2_buf_1)
                   0.047    7.930 ^ g_bin[2].u_lk_engine.partial[2][17]$_DFF_P_/D
                  -0.602    7.929   library setup time
                            0.000   slack (VIOLATED)

In ``route_11`` the routed repair sized the drivers of such wires up, and the
engines' squares now lead the list at 0.18 ns.

Ten worst setup endpoints at slow, func, in the flow's gate:

============================================ ========= ===================================== =========
``route_10``                                 slack ns  ``route_13``                          slack ns
============================================ ========= ===================================== =========
g_bin[2].u_lk_engine.partial[2][17]          -0.0004   g_bin[1].u_lk_engine.square[10][11]   0.12
u_evt_build.energy_sum[18]                   0.32      u_evt_build.u_queue.entry[2][47]      0.17
g_bin[2].u_lk_engine.square[1][11]           0.47      u_evt_build.norm[1][4]                0.17
g_bin[0].u_lk_engine.square[4][11]           0.49      u_evt_build.norm[1][1]                0.18
g_bin[2].u_lk_engine.partial[0][20]          0.50      u_evt_build.norm[1][2]                0.18
g_bin[1].u_lk_engine.partial[2][19]          0.50      u_evt_build.norm[1][0]                0.18
g_bin[1].u_lk_engine.square[10][11]          0.52      u_evt_build.norm[1][6]                0.19
g_bin[2].u_lk_engine.partial[0][21]          0.52      u_evt_build.norm[1][3]                0.20
u_evt_build.time_born[23]                    0.52      u_evt_build.norm[1][7]                0.20
g_bin[1].u_lk_engine.square[2][11]           0.52      u_evt_build.norm[1][5]                0.20
============================================ ========= ===================================== =========

In ``route_11`` the table read-back paths led the list at 0.14 to 0.18 ns.
The read capture register of the addressed row stands at its macro's pins,
and its data cross the field through the read-back select to the
sequencer's read-back register and the bridge. Wire takes most of the time:
on the path to ``u_pos_seq.tb_rdata[12]`` a ``sg13g2_buf_2`` drove 428 fF, an
``a22oi_1`` 104 fF (1.76 ns) and an ``and4_2`` 257 fF. The RTL is frozen, so
the register stage that the read-back could take was not added; in
``route_13`` the routed repair's slew limit sized these drivers up, and the
read-back paths left the ten worst.

The two timers
--------------

Sign-off's slack check on ``route_10`` passed every mode and corner, and
read the engine path at +0.232 ns where the flow's gate read -0.0004 ns. Both
read 198 fF on the wire, so the extraction and its 1.12 scaling at slow
agree. The difference lies in the delays computed from the same parasitics:

============================== ============= ==============
Part of the path               flow's gate   sign-off
============================== ============= ==============
launch clock arrival           2.187 ns      2.236 ns
data, clock pin to D           5.743 ns      5.548 ns
capture clock arrival          1.922 ns      2.042 ns
clock reconvergence credit     0.143 ns      0.111 ns
setup time                     0.602 ns      0.603 ns
slack                          -0.0004 ns    +0.232 ns
============================== ============= ==============

Stage by stage the gate's cell delays are 3 to 4% longer, and its capture
clock arrives 0.12 ns earlier. On that path the flow's figure is the
pessimistic one, by about 0.23 ns.

The whole sign-off of ``route_11`` found the opposite on the read-back path:
+0.009 ns against the gate's +0.18 ns. There the slews were 1.1 to 1.4 ns, and
sign-off's delay for the ``a22oi_1`` stage was 2.02 ns against the gate's
1.76 ns. With data slews held to 1.0 ns in the routed repair (``route_13``)
the gate reads +0.121 ns and sign-off +0.209 ns, so the flow's figure is again
the pessimistic one for setup. For hold it is not: the gate reads +0.059 ns
at fast and sign-off +0.030 ns. The cause inside the two delay calculators
was not traced further.

Cell growth
-----------

``route_7`` grew from 140,560 cells at synthesis to 169,712 without fill.
Timing-driven global placement had kept 16,433 buffers of its own repairs
(GPL-1013: +155,636 um2, +6.47%), made on ideal clocks and rough wires. The
placer now keeps none, and repair after legal placement adds what the
timing asks for. ``scripts/cell_breakdown.py`` sorts the cells of a DEF by the
step that added them:

===================== ============= ============= =============
Kind                  ``route_7``   ``route_11``  ``route_13``
===================== ============= ============= =============
synthesis and scan    133,028       134,794       135,468
repair buffers        28,494        17,657        16,260
clock tree            2,868         2,282         2,282
hold buffers          2,698         1,332         1,365
tie cells             2,265         3,708         3,708
port buffers          327           361           361
antenna diodes        16            9             7
scan output gates     16            16            16
lockup latches        2             2             2
all but fill          169,712       160,161       159,469
at synthesis          140,560       138,516       138,516
===================== ============= ============= =============

Tie cells rose by 1,443: each register without a reset takes a tie cell on
its reset pin, and the placer no longer removes some of them as part of its
repairs. They were left as they are.

Results
-------

======================================== ================== ==================
Figure                                   ``route_7``        ``route_13``
======================================== ================== ==================
die                                      3272.16 x 2044.98  3253.92 x 2033.64
die area                                 6,691,502 um2      6,617,302 um2
utilization                              61.25%             60.16%
setup, flow's gate, slow                 +0.005 ns          +0.121 ns
hold, flow's gate, fast                  +0.081 ns          +0.059 ns
setup, sign-off, slow                    +0.215 ns          +0.209 ns
hold, sign-off, fast                     +0.070 ns          +0.030 ns
pins over a limit, flow's gate           not checked        0 in every mode
clk skew at slow                         0.339 ns           0.195 ns
clk insertion at slow                    2.35 ns            2.43 ns
hold buffers, share of cell area         0.98%              0.71%
equivalence of the routed netlist        undecided, 900 s   proved, 29 s
router violations                        0                  0
======================================== ================== ==================

The sign-off figures of ``route_7`` come from ``signoff_3`` and those of
``route_13`` from the whole run ``signoff_8``. The drop figures are in the
grid record.
