Release 1.1: the 62% layout signed off
=======================================

Record of the runs that took layout ``b4`` (``runs/area_recovery.rst``) to
release 1.1. Every layout run used 8 threads; the whole sign-offs ran from a
clean clone of the repository with its own build folder, and each partial
run had an ``--out`` of its own.

Runs
----

=============== ============ ===========================================================
Run             Commit       What it decided
=============== ============ ===========================================================
``signoff_13``  ``b952f66``  ``make signoff --record`` on ``b4``: the own clock check
                             failed, 0.308 ns of ``clk`` skew at slow against 0.3
``b5``          ``97676b8``  ``b4`` with the skew ECO: skew 0.266 ns, gate unchanged
``signoff_14``  ``43c4c53``  ``make signoff --record`` on ``b5``: ``SIGNOFF PASS``, 29
                             checks, every own check and netlist simulation passed
``signoff_15``  ``43c4c53``  power and ir on the MBIST run of ``b5``: 1.540% and 1.434%
                             scaled to 1.25 times full rate
``handoff_b5``  ``43c4c53``  ``make handoff`` with the scan test models: every view read
                             back
``drc_extra_2`` ``43c4c53``  the kit's extra DRC rules on ``b5``: 3 of 3 items passed
``signoff_16``  ``6404a43``  the release run of ``b5``: ``SIGNOFF PASS``, release 1.1
=============== ============ ===========================================================

``signoff_13``: clock skew over its limit
-----------------------------------------

The first whole ``make signoff --record`` on ``b4`` rebuilt the layout bit
for bit (final DEF ``016ab46c...``) and ran the own checks and the netlist
simulations. Every one passed but the clock check::

   clocks: clk at slow: 12783 registers, insertion 2.092 to 2.400 ns (mean 2.178), skew 0.308 ns (limit 0.3)
   clocks: FAIL clock_skew:clk:slow 0.308 ns over 0.3

The sign-off command printed nothing in that make call, and the make ended
with exit 2; started again with its standard input from ``/dev/null`` it
ran, and the cause was not found. ``make signoff`` is now always started
that way here. A sign-off of ``b4`` without ``--record`` was stopped after
ten minutes, once the skew had decided on a new layout; the checks it had
passed by then (lock, design, bench, size, coverage, placement, structure,
antenna, grid, equiv, mutants) do not depend on the change.

The eleven registers over the limit (2.392 to 2.400 ns) all lie in the first
bin's engine (``g_bin[0].u_lk_engine.signal``, ``weight`` and ``square``),
under three ``sg13g2_buf_4`` leaves of the datapath clock gate's branch
(``clkbuf_leaf_324`` to ``326`` of net ``_001292_``); the earliest (2.092 ns)
are front-end registers of channels 11 and 13. The tree builder had
balanced the tree on estimated wires to 0.093 ns; routed and extracted, the
mean moved 0.19 ns later and that branch 0.39 ns. Release 1.0's
``route_13`` had 0.195 ns on its larger die.

``b5``: the skew ECO
--------------------

The routed-layout ECO stage (``flow/eco.tcl``) now measures the registers'
clock arrival on its own extraction, as the clock check does, after the
timing repair and before fill. Each leaf buffer that drives a register later
than the earliest one plus ``SKEW_ECO_TARGET`` (0.26 ns) gets the next larger
size; it is placed with every other cell held, and its nets are routed
again. From the stage's log on ``b5``::

   skew eco: clk at slow before, 12783 registers at 2.092 to 2.400 ns, skew 0.308 ns, target 0.260
   skew eco: clkbuf_leaf_324__001292_ sg13g2_buf_4 -> sg13g2_buf_8 for 7 late registers
   skew eco: clkbuf_leaf_326__001292_ sg13g2_buf_4 -> sg13g2_buf_8 for 8 late registers
   skew eco: clkbuf_leaf_325__001292_ sg13g2_buf_4 -> sg13g2_buf_8 for 8 late registers
   skew eco: 3 leaves resized, 4 nets routed again
   skew eco: clk at slow after, 2.092 to 2.358 ns, skew 0.266 ns

The router ended with no violation. The flow's gate read the same slack as
on ``b4`` (setup +0.091 ns at slow, hold +0.064 ns at fast, in every mode),
and the cell area grew by 27 um2.

========================================= ================== ==================
Own clock check                           ``b4``             ``b5``
========================================= ================== ==================
``clk`` skew, slow / fast                 0.308 / 0.214 ns   0.266 / 0.200 ns
``clk`` insertion, slow / fast            2.400 / 1.146 ns   2.358 / 1.132 ns
``clk_reg`` skew, slow / fast             0.059 / 0.065 ns   0.059 / 0.065 ns
``tck`` skew, slow / fast                 0.025 / 0.017 ns   0.025 / 0.017 ns
SRAM clock lead on the registers, slow    0.390 ns           0.390 ns
========================================= ================== ==================

Sign-off's own clock figure on ``b5`` (``clock_skew_ns``) is 0.274 ns.

``signoff_14``: the whole sign-off
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at ``43c4c53``
rebuilt the layout, ran the own checks and the netlist simulations, and
then the sign-off command, in 39 min 55 s of wall time::

   PASS  electrical   46 of 46 items passed, 855 s
   PASS  slack        96 of 96 items passed, 919 s
   PASS  corners      21 of 21 items passed, 948 s
   PASS  power        5 of 5 items passed, 1084 s
   PASS  clocks       55 of 55 items passed, 1176 s
   PASS  ir           2 of 2 items passed, 1302 s
   PASS  routing      6 of 6 items passed, 1654 s
   PASS  lvs          12 of 12 items passed, 1667 s
   PASS  drc          3 of 3 items passed, 1706 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irkutskel_dpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Static drop over the full-rate window: VDD 1.0964% (13.2 mV at
``clkbuf_2_2_0_sram_clock``, 1770.96, 1073.01 um), VSS 1.0684% (12.8 mV at
``_166608_``, 47.52, 1008.97 um), at 163.0 mW, against 1.6%.

The own checks on the final layout, all passed:

=================================== ===========================================
Check                               Result
=================================== ===========================================
utilization (band 61.5% to 62.5%)   61.73%: cells 2,241,622 um2, macros
                                    1,652,885 um2, core 6,309,148 um2
hold buffers (under 2%)             1.33%: 2,653 cells, 29,709 um2
clocks                              as in the table above
scan chains (16, within 1%)         816 to 817 flip-flops (0.12%), two lockup
                                    latches, the two falling-edge TAP stages
                                    left out
reset from X, RTL and netlist       0 unknown of 1,920 samples each
scan shift on the netlist           23 of 23: each chain's random pattern intact
MBIST on the netlist                4 of 4: clean macros pass, 8,246 cycles,
                                    planted fault reported
MBIST power                         193.09 mW against 165.72 mW at full rate,
                                    ratio 1.165 (at most 1.25)
=================================== ===========================================

Cell area by kind on ``b5`` (``scripts/cell_breakdown.py``, fill left out):

===================== ======== ============
Kind                  cells    area um2
===================== ======== ============
synthesis and scan    135,353  2,003,348
repair buffers        16,763   144,766
clock tree            2,148    46,563
tie cells             2,157    15,655
hold buffers          2,440    26,269
port buffers          361      4,781
other                 25       241
all but fill          159,247  2,241,622
===================== ======== ============

The breakdown counts as hold buffers the cells that hold repair named; the
own hold-buffer check also counts the delay cells that other repairs chose
(2,653 cells, 29,709 um2).

Ten worst endpoints before and after
------------------------------------

``make worst-endpoints`` reads the path reports that sign-off writes for each
mode and corner (the worst five paths of each path group) and lists the ten
worst endpoints of each check, each once at its worst slack. Before is
release 1.0's release run ``signoff_10`` on ``route_13``; after is
``signoff_14`` on ``b5``. The corners are slow (1.08 V, 125 C), typ and fast
(1.32 V, -40 C).

Setup, before (``route_13``):

========== =============================================== ============ ============================================
slack ns   endpoint                                        path group   modes and corners at that slack
========== =============================================== ============ ============================================
0.2091     ``tdo_en``                                      tck          shift/slow capture/slow
0.2562     ``tdo``                                         tck          shift/slow capture/slow
0.3952     ``u_evt_build.u_queue.entry[2][47]$_DFFE_PP_``  clk          func/slow tap/slow
0.4351     ``g_bin[1].u_lk_engine.square[0][11]$_DFF_P_``  clk          func/slow tap/slow bist/slow
0.4401     ``g_bin[1].u_lk_engine.square[2][11]$_DFF_P_``  clk          func/slow tap/slow bist/slow
0.4648     ``g_bin[1].u_lk_engine.square[10][11]$_DFF_P_`` clk          func/slow tap/slow bist/slow
0.4703     ``g_bin[0].u_lk_engine.square[4][11]$_DFF_P_``  clk          func/slow tap/slow bist/slow
0.4770     ``u_evt_build.norm[1][4]$_DFFE_PP_``            clk          bist/slow
1.3579     ``u_evt_fmt.evt_data[37]$_DFFE_PP0P_``          asynchronous func/slow bist/slow
1.3583     ``u_evt_fmt.evt_data[38]$_DFFE_PP0P_``          asynchronous func/slow bist/slow
========== =============================================== ============ ============================================

Setup, after (``b5``):

========== =============================================== ============ ============================================
slack ns   endpoint                                        path group   modes and corners at that slack
========== =============================================== ============ ============================================
0.2398     ``tdo_en``                                      tck          shift/slow capture/slow
0.2426     ``tdo``                                         tck          shift/slow capture/slow
0.3867     ``g_bin[1].u_lk_engine.square[2][11]$_DFF_P_``  clk          func/slow tap/slow bist/slow
0.4099     ``g_bin[1].u_lk_engine.square[8][11]$_DFF_P_``  clk          func/slow tap/slow bist/slow
0.4225     ``g_bin[1].u_lk_engine.square[10][11]$_DFF_P_`` clk          func/slow tap/slow bist/slow
0.4431     ``g_bin[2].u_lk_engine.square[13][11]$_DFF_P_`` clk          func/slow tap/slow bist/slow
0.4580     ``u_evt_build.seed[5]$_DFFE_PP_``               clk          func/slow tap/slow bist/slow
0.4949     ``g_bin[0].u_tab_bin.mb_fail[4]$_DFF_PP0_``     asynchronous func/slow bist/slow
0.4950     ``g_bin[0].u_tab_bin.check_delay[1]$_DFF_PP0_`` asynchronous func/slow bist/slow
0.5416     ``g_bin[0].u_tab_bin.mb_fail[3]$_DFF_PP0_``     asynchronous func/slow bist/slow
========== =============================================== ============ ============================================

Hold, before (``route_13``):

========== =============================================== ============ ============================================
slack ns   endpoint                                        path group   modes and corners at that slack
========== =============================================== ============ ============================================
0.0298     ``g_bin[0].u_tab_bin.row_data[78]$_DFF_P_``     clk          func/fast shift/fast capture/fast tap/fast bist/fast
0.0463     ``g_bin[1].u_lk_engine.weight[1][0]$_DFF_P_``   clk          func/fast shift/fast capture/fast tap/fast bist/fast
0.0505     ``g_bin[1].u_lk_engine.signal[2][3]$_DFFE_PP_`` clk          func/fast shift/fast capture/fast tap/fast bist/fast
0.0592     ``g_bin[1].u_lk_engine.signal[3][2]$_DFFE_PP_`` clk          func/fast shift/fast capture/fast tap/fast bist/fast
0.0603     ``g_bin[1].u_lk_engine.score[6]$_DFF_P_``       clk          func/fast shift/fast capture/fast tap/fast bist/fast
0.1027     ``scan_lockup_0_0``                             tck          func/fast capture/fast tap/fast bist/fast
0.1180     ``scan_lockup_1_1``                             clk_reg      func/fast shift/fast capture/fast tap/fast bist/fast
0.1272     ``u_reg_port.bridge_wdata[7]$_DFFE_PP_``        clk_reg      func/fast shift/fast capture/fast tap/fast bist/fast
0.1598     ``u_jtag_tap.dr_shift[11]$_DFFE_PP_``           tck          func/fast shift/fast capture/fast tap/fast bist/fast
0.1694     ``g_bin[2].u_tab_bin.row_data[200]$_DFF_P_``    clk          func/typ shift/typ capture/typ tap/typ bist/typ
========== =============================================== ============ ============================================

Hold, after (``b5``):

========== =============================================== ============ ============================================
slack ns   endpoint                                        path group   modes and corners at that slack
========== =============================================== ============ ============================================
0.0792     ``g_bin[2].u_tab_bin.row_data[176]$_DFF_P_``    clk          func/fast shift/fast capture/fast tap/fast bist/fast
0.0942     ``g_bin[0].u_lk_engine.product[1][13]$_DFF_P_`` clk          func/fast shift/fast capture/fast tap/fast bist/fast
0.0962     ``g_bin[0].u_lk_engine.lv_product[13]$_DFF_P_`` clk          func/fast shift/fast capture/fast tap/fast bist/fast
0.1029     ``u_csr.tail_gain_value[10][9]$_DFFE_PP0P_``    clk          func/fast shift/fast capture/fast tap/fast bist/fast
0.1142     ``scan_lockup_0_0``                             tck          func/fast shift/fast capture/fast tap/fast bist/fast
0.1198     ``scan_lockup_1_1``                             clk_reg      func/fast shift/fast capture/fast tap/fast bist/fast
0.1478     ``u_jtag_tap.dr_shift[12]$_DFFE_PP_``           tck          func/fast shift/fast capture/fast tap/fast bist/fast
0.1529     ``u_jtag_tap.dr_shift[24]$_DFFE_PP_``           tck          func/fast shift/fast capture/fast tap/fast bist/fast
0.1529     ``u_reg_port.bridge_wdata[0]$_DFFE_PP_``        clk_reg      func/fast shift/fast capture/fast tap/fast bist/fast
0.1533     ``u_jtag_tap.dr_shift[13]$_DFFE_PP_``           tck          func/fast shift/fast capture/fast tap/fast bist/fast
========== =============================================== ============ ============================================

Setup is led on both by the TAP's outputs ``tdo_en`` and ``tdo`` in the
shift and capture modes, which change on the falling edge of ``tck``, half a
tester period before the capture edge, and keep 0.24 ns of their 45% output
budget; then by the engines' squaring registers. The hold paths of
``route_13``'s list, led by the scan-data pin of a table read-back register
at +0.030 ns, are no longer among the worst: the flow now extracts with the
via resistance that sign-off uses (``runs/area_recovery.rst``), so hold
repair saw them as sign-off does. On ``b5`` the worst hold is +0.079 ns and
the flow's gate reads +0.064 ns.

``signoff_15``: drop of the MBIST run
-------------------------------------

Sign-off's power and ir checks ran once more on the bench's ``mbist`` run of
the final netlist (``-D power_run=test=mbist -D
power_from=mbist_window_start_ns -D power_to=mbist_window_end_ns``, ``--out
build/so_mbist_ir``), over the window from the TAP update that starts the
test to its end (3,336.1 to 58,323.7 ns), in 732 s::

   PASS  power        5 of 5 items passed, 381 s
   PASS  ir           2 of 2 items passed, 732 s
   figures: power_mw=192.57

=============================== ===================== ======================
Figure                          MBIST window          scaled to 203.7 mW
=============================== ===================== ======================
power                           192.6 mW              1.25 x 163.0 mW
static drop, VDD                1.4559% (17.5 mV)     1.540%
static drop, VSS                1.3553% (16.3 mV)     1.434%
=============================== ===================== ======================

The drop is scaled by 1.25 times the full-rate power of ``signoff_14`` over
the MBIST run's power (1.058) and held to 2%, which both rails meet. The
worst points lie between the macro columns: VDD at ``clkbuf_leaf_249_clk``
(2189.72, 1353.69 um), VSS at ``rebuffer85159`` (2192.12, 1357.23 um).

Equivalence
-----------

``make equiv`` on ``b5`` (the two-step proof of the routed netlist against
the RTL, ``scan_en`` held at 0): exit 0 in 27 s.

Hand-off
--------

``make handoff`` on ``b5`` (``THREADS=4 -j3``, 4 min 40 s) built every view
and read each back; every check passed. New in 1.1 are the scan test models
(``irkutskel_dpp_shift_CORNER.lib`` and ``irkutskel_dpp_capture_CORNER.lib``
at slow, typical and fast), each written in a session of its own from its
mode's constraints without driving cells:

* The Liberty check found arcs on every bit of ``scan_in``, ``scan_en``,
  ``test_mode`` and ``scan_out`` in the shift models, and on every
  ``scan_out`` in the capture models; 270 of 270 delays and clock-tree paths
  of the shift models and 238 of 238 of the capture models fall from slow to
  fast. Run on the functional model with the shift model's pins, the same
  check failed three of its five items (``scan_en``, ``test_mode`` and
  ``scan_out`` without arcs), as it must; the functional models' ``scan_in``
  arcs are the scan flip-flops' own setup and hold checks.
* In the small top each model linked as a macro. On the tester clocks every
  test pin of the shift models started or ended a setup and a hold path (68
  paths at each corner) and every ``scan_out`` of the capture models (32).
  Worst slack there, with every port at a delay of 0: setup +9.526 ns and hold
  +0.660 ns at slow, hold +0.237 ns at fast, in both test models.
* Shift and capture models differ in the shift model's arcs on ``scan_en``
  (setup and hold to ``clk``, ``clk_reg`` and ``tck``) and ``test_mode``
  (setup and hold to ``clk`` and ``clk_reg``, and one combinational arc to each
  ``scan_out``). Of the arcs that both hold, 123 table values differ at slow,
  202 at typical and 113 at fast, by at most 5.3 ps (``scan_out[10]``'s
  clock-to-output at slow), and the shift model's value is never the
  smaller.

The read-back of the netlist, parasitics and constraints matched the flow's
slack in every mode and corner within 0.2 ns (func at slow: setup +0.091,
hold +0.109 ns; at fast hold +0.064 ns), and the drop maps come from
``signoff_14``: VDD 13.16 mV (1.096%), VSS 12.82 mV (1.068%).

``drc_extra_2``: the kit's extra DRC rules
------------------------------------------

``make drc-extra`` ran the sign-off command's drc group with the kit's extra
rules on ``b5``, with an ``--out`` of its own, beside ``signoff_15`` and the
hand-off::

   PASS  drc          3 of 3 items passed, 5058 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   extra DRC rules: exit 0 after 5064 s

No marker to fix or list. Release 1.0's ``route_13`` had passed the same run
in 5,036 s (``drc_extra_1``).

``signoff_16``: the release run
-------------------------------

``signoff run signoff/irkutskel_dpp.toml --release`` at ``6404a43``, on the
clone's build of ``b5`` (its layout unchanged since ``43c4c53``; the commits
between change documents only), with an ``--out`` of its own, in 27 min::

   PASS  electrical   46 of 46 items passed, 671 s
   PASS  slack        96 of 96 items passed, 689 s
   PASS  clocks       55 of 55 items passed, 963 s
   PASS  ir           2 of 2 items passed, 1244 s
   PASS  lvs          12 of 12 items passed, 1573 s
   PASS  drc          3 of 3 items passed, 1616 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS irkutskel_dpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every figure within 2% of ``runs/signoff.csv`` as
``signoff_14`` wrote it, and ``signoff/pending`` lists nothing. Release 1.1
is layout ``b5`` at ``6404a43``.

What changed from release 1.0
-----------------------------

========================================= ================== ==================
Figure                                    1.0 (``route_13``) 1.1 (``b5``)
========================================= ================== ==================
die                                       3253.92 x 2033.64  3205.44 x 2003.40
die area                                  6,617,302 um2      6,421,778 um2
utilization (own check)                   60.16%             61.73%
cells without fill                        159,469            159,247
cell area without fill                    2,259,062 um2      2,241,622 um2
synthesis and scan                        2,024,736 um2      2,003,348 um2
repair buffers                            147,601 um2        144,766 um2
clock tree                                42,219 um2         46,563 um2
tie cells                                 26,911 um2         15,655 um2
hold buffers (breakdown)                  12,795 um2         26,269 um2
setup, sign-off (flow's gate)             +0.209 (+0.121) ns +0.240 (+0.091) ns
hold, sign-off (flow's gate)              +0.030 (+0.059) ns +0.079 (+0.064) ns
clk skew at slow, own check               0.195 ns           0.266 ns
static drop VDD / VSS, full rate          1.062% / 1.035%    1.096% / 1.068%
MBIST drop scaled, VDD / VSS              1.484% / 1.391%    1.540% / 1.434%
release run                               ``signoff_10``     ``signoff_16``
========================================= ================== ==================
