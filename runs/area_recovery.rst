Area recovery toward the 62% outline
====================================

Record of the runs that recover standard-cell area from layout ``route_13``
(release 1.0) and size the outline at 62% of what remains. Layouts ``b1`` to
``b3`` ran the flow from synthesis at 8 threads; figures come from their logs,
``scripts/cell_breakdown.py``, ``scripts/check_area.py`` and the flow's gate.

Starting point
--------------

Cell area by kind on ``route_13`` (``scripts/cell_breakdown.py``, fill left out):

===================== ======== ============
Kind                  cells    area um2
===================== ======== ============
synthesis and scan    135,468  2,024,736
repair buffers        16,260   147,601
clock tree            2,282    42,219
tie cells             3,708    26,911
hold buffers          1,365    12,795
port buffers          361      4,558
other                 25       241
all but fill          159,469  2,259,062
===================== ======== ============

Synthesis and scan hold 90% of the cell area, and that part barely grew in the
layout (2,024,736 against 1,836,044 synthesized plus 190,000 for the scan
flops); upsizing at one stage was undone by downsizing at another.

Findings
--------

Tie cells. Synthesis leaves one tie-high cell that drives 12,578 pins: the
reset pins of the 10,314 registers without a reset and 2,265 SRAM pins. The
first electrical repair splits it, and gives most reset pins a tie cell of
their own (2,298 ties with one load, 1,114 with eight, on ``route_13``'s
placement). Repair splits any tie net again that it judges too long or too
loaded: groups of eight shared before it came back as 3,980 ties. The flow
now shares them after the placement repairs: the loads of each tie kind are
cut in halves across their longer extent, at a multiple of eight, until a
group holds at most eight pins within 100 um of half perimeter; each group
gets one tie cell at its centre, and its net is kept from later repair.
Within 25 um or 40 um the groups came out smaller than repair's own and the
count rose (6,869 and 4,623); within 60 um it was 3,289 and within 100 um 2,112.

Hold in the flow's gate. On ``route_13`` the gate read hold +0.059 ns and
sign-off +0.030. On sign-off's worst hold path (scan shift from
``g_bin[0].u_tab_bin.row_data[76]`` to ``row_data[78]``) the gate read
+0.0993 ns against sign-off's +0.0298: the capture clock arrived 0.156 ns later
at sign-off and the launch clock 0.098 ns later. One clock net
(``clkbuf_8_92__f_clk``) extracted to 93.7 ohm in the flow and 275.7 ohm at
sign-off with the same capacitance. The cause is the via resistance: the
platform's wire values set each cut layer to a tenth of the technology LEF's
value (Via1 to Via4 2 ohm against 20, TopVia1 0.4 against 4), and the flow's
extraction used those, while sign-off extracts with the LEF's. With the LEF's
values restored before every extraction the gate read that path at +0.0176 ns
and its worst hold at +0.0176 ns, against sign-off's +0.0298: the gate is now
the more pessimistic timer for hold. Its setup read 0.0765 ns against +0.1214
before (sign-off +0.209), so it stays pessimistic for setup too.

Estimates on the global routes. The same database read setup -0.171 ns on the
platform's layer values and -0.637 ns on the extraction rules with the LEF's
via values, while the routed layout read +0.12 to +0.17 ns on those paths.
Repair on the global routes therefore keeps the layer values. It upsized
12,779 cells on ``route_13`` toward a margin it never reached.

Runs
----

``b3`` and ``b4`` ran the same flow on a die sized from 3,905,000 um2, between
``b1``'s and ``b2``'s measured areas; ``b4`` adds the rule that moves the
macro field's east edge off a TopMetal1 strap. ``b4`` is the flow of commit
``6d6c5aa``.

========================== ============== ============== ==============
Figure                     ``route_13``   ``b1``         ``b2``
========================== ============== ============== ==============
frozen area (sizing) um2   4,028,118      3,880,000      3,921,489
die um                     3253.92 x      3193.44 x      3211.68 x
                           2033.64        1995.84        2007.18
die area um2               6,617,302      6,373,577      6,446,386
rows x sites               532 x 6737     522 x 6611     525 x 6649
engine channels um         not recorded   254.10         257.04
utilization (own check)    60.16%         62.63%         61.64%
cell area um2              2,259,062      2,268,604      2,250,968
synthesis and scan         2,024,736      2,018,992      2,004,172
repair buffers             147,601        157,007        156,496
clock tree                 42,219         46,051         42,829
tie cells                  26,911 (3708)  15,466 (2131)  15,451 (2129)
hold buffers               12,795 (1365)  26,124 (2092)  26,987 (2347)
gate setup, slow           +0.121         +0.182         see below
gate hold, fast            +0.059         +0.064         see below
========================== ============== ============== ==============

========================== ============== ==============
Figure                     ``b3``         ``b4``
========================== ============== ==============
die um                     3205.44 x      3205.44 x
                           2003.40        2003.40
macro field east edge um   3045.36        3040.68
utilization (own check)    61.97%         61.73%
cell area um2              2,257,108      2,241,595
synthesis and scan         not recorded   2,003,348
repair buffers             not recorded   144,766
clock tree                 not recorded   46,536
tie cells                  not recorded   15,655 (2157)
hold buffers               not recorded   26,269 (2440)
router violations          19             0
gate setup, slow           not run        +0.091
gate hold, fast            not run        +0.064
========================== ============== ==============

``b1`` (flow with shared ties, the LEF's via values and a global-route setup
margin of -0.15 ns, die sized from 3,880,000 um2): the flow's gate passed in
every mode (setup +0.182 ns at slow, hold +0.064 ns in shift at fast, no pin
over a limit, no router violation), but utilization landed at 62.63%, over the
band. The hold buffers doubled once the gate and the routed repair saw the
clock nets' real via resistance, and the clock tree grew by 3,800 um2; the
shared ties saved 11,400 um2. The global-route margin of -0.15 ns did not end
that repair early: it reached +0.021 ns with 15,225 cells upsized.

``b2`` (same flow, die sized from ``b1``'s measured 3,921,489 um2):
utilization 61.64%, in the band. The routed repair started from -1.123 ns
with 8,084 pins over the 1.0 ns slew limit that this repair keeps, ended its
rounds at -0.251 ns with 12% of capacitance added for fill (+0.110 ns without),
and the router left 2 violations.

``b3``: the routed repair reached +0.303 ns, utilization 61.97%, but the
router left 19 violations, all on VSS at x = 3050.8 um: 10 minimum-cut, 6 cut
shorts and 1 cut spacing on TopVia1 and 2 Metal5 spacings. The field's east
edge stood at 3045.36 um, its halo to 3050.36 um, under the VSS TopMetal1
strap from 3047.68 to 3055.68 um, where the macro grid's and the core grid's
TopVia1 cuts met. ``b2``'s 2 violations stood at the same kind of place.

``b4``: the flow now moves the field's east edge west of such a strap, with
2 um to spare (3040.68 um here). The router left no violation; utilization
61.73%. Flow's gate: setup +0.091 ns at slow, hold +0.064 ns in shift at
fast, no pin over a limit in any mode; floorplan check passed (densest
channel bins under 65%), early sign-off run passed, two-step equivalence exit
0. Five worst setup endpoints of clk in the gate:

.. code-block:: text

   g_bin[1].u_lk_engine.square[2][11]$_DFF_P_/D   8.21   8.12   0.09 (MET)
   g_bin[1].u_lk_engine.square[10][11]$_DFF_P_/D  8.23   8.11   0.13 (MET)
   g_bin[2].u_lk_engine.square[13][11]$_DFF_P_/D  8.26   8.13   0.13 (MET)
   g_bin[0].u_lk_engine.square[1][11]$_DFF_P_/D   8.23   8.10   0.13 (MET)
   g_bin[1].u_lk_engine.square[2][10]$_DFF_P_/D   8.21   8.06   0.14 (MET)

Sign-off on ``b4`` (``signoff run --only slack,electrical``, run
``signoff_12``): slack 96 of 96 and electrical 46 of 46 items passed, setup
+0.240 ns and hold +0.079 ns over all modes and corners, against the gate's
+0.091 and +0.064 ns.

Sign-off on ``b1`` (``signoff run --only slack,electrical``, run
``signoff_11``): slack 96 of 96 and electrical 46 of 46 items passed, setup
+0.283 ns and hold +0.101 ns over all modes and corners. The gate had read
+0.182 and +0.064 ns, so it is the more pessimistic timer for both.

Extra DRC rules
---------------

``make drc-extra`` ran the sign-off command's drc group with the kit's extra
rules on release 1.0's layout ``route_13`` (run ``drc_extra_1``, own
``--out``): PASS, 3 of 3 items, in 5,036 s on one core; density was not
checked, and the SRAMs are black boxes. It has not run on ``b4``.

Left open
---------

The 1.1 candidate has had no whole sign-off, release run, hand-off build or
netlist simulation, and the test-mode timing models are not written. Repair on
the global routes still upsizes about 15,000 cells.
