First whole sign-off
====================

The routed layout of run ``route_2`` (commit 2e8e156, 162,645 cells, 59.35%
utilization, no router violations) went through one whole run of
``signoff run signoff/irkutskel_dpp.toml --out build/signoff_full``, with the
kit's extra DRC rules left out (``[decks] extra_rules = false``). It took 34
minutes at a peak of about 41 GB of the machine's 47, with an equivalence job
of 3 GB beside it until that was stopped. The verdict was
``SIGNOFF FAIL``: 24 checks passed, and mutants, power, ir, slack, electrical
and record failed.

======================= ======= ==================================================
Class                   Result  Figure or cause
======================= ======= ==================================================
setup                   miss    -0.316 ns at slow in func, bist and tap; 5 of
                                28,855 endpoints, -0.677 ns in all
hold                    met     +0.056 ns worst, fast corner, every mode
electrical              miss    21 ports (``reg_addr`` and others) meet logic
                                with no buffer between
antenna                 met
DRC                     met     extra rules and density not run
LVS                     met     SRAMs compared at their pins only
crossings               met     15 of 15, reset entries taken on their reason
power and drop          miss    the workload runs ``clk_reg`` at 8 ns while it
                                loads the tables; drop was then not computed
function                miss    mutants 80% (24 of 30 caught, 85% needed);
                                equiv, rtl and gatesim met
record                  miss    ``runs/signoff.csv`` has no row yet
======================= ======= ==================================================

Setup
-----

All five failing endpoints are table read-back registers of the sequencer,
fed from read capture registers across the macro field::

   g_bin[0].u_tab_bin.row_data[42]/Q   0.699   3.440 v   cap  90.5 fF
   rebuffer5839/X (sg13g2_buf_1)       0.877   4.318 v   cap 169.2 fF
   _158578_/Y (sg13g2_a22oi_1)         1.741   6.059 ^   cap 129.5 fF  slew 1.690
   rebuffer9811/X (sg13g2_buf_1)       1.242   7.301 ^   cap 190.0 fF
   u_pos_seq.tb_rdata[42]/D                    9.161     slack -0.316 (VIOLATED)

Single-strength cells drive 130 to 190 fF of wire. The flow timed both
corners on the nominal extraction rules, where this path met, while sign-off
takes their capacitance times 1.12 at the slow corner and 0.88 at the fast
one. With the same scaling the flow's own extraction gives -0.356 ns on this
layout, so the flow now gives each corner its scaled capacitance, in the
estimates that every repair uses and in the gate's extraction.

Electrical, power and record
----------------------------

The 21 ports are inputs whose nets reached logic directly, so placement now
puts a buffer on every port, and inputs under case analysis get one each.
The power check refused the workload because the testbench loads the tables
with ``clk_reg`` at 8 ns; ``[power] workload`` now passes
``+load_period_ns=40``, so that no clock runs faster than its functional
period. The figures are recorded with ``--record`` only once a run passes.

Not checked
-----------

The kit's extra DRC rules and the density rules were not run, the SRAMs are
black boxes in DRC and LVS, and static drop was not computed. The mutant
survivors are in the RTL and its testbench, not in the layout.

Checks run again on the mended layout
-------------------------------------

The flow was run again with the capacitance of each corner scaled, every port
but the clocks buffered and ``+load_period_ns=40`` in the workload. On
extracted wires scaled that way, setup at the slow corner came out at -0.076
ns with a repair margin of 0.1 ns at global route, -0.001 ns at 0.3 ns, and
+0.327 ns at 0.4 ns. Holding repair off down-sizing gave -0.249 ns and was
taken back. The last layout (run ``route_6``) went through
``signoff run --only slack,electrical,power,ir,clocks``:

============ ======= =============================================
Check        Result  Figure
============ ======= =============================================
slack        met     setup +0.246 ns, hold +0.064 ns, every mode
electrical   met     46 of 46, ports buffered
power        met     128.5 mW in the functional workload
clocks       met     55 of 55
ir           error   the north source points lay 3.8 um off the
                     straps, which end at 2041.2 um
ir, again    miss    1.92% on VDD, 1.96% on VSS (1.6% allowed)
============ ======= =============================================

With the source points at the middle of the north taps (2038.7 um), static
drop at 128.5 mW came out at 23.1 mV on VDD and 23.5 mV on VSS, worst at the
east edge, some 450 um beyond the last tap::

   fail drop/VDD: 1.9237 % (at most 1.6), 23.1 mV at _138958_ (3177.6, 853.86)
   fail drop/VSS: 1.9567 % (at most 1.6), 23.5 mV at _249852_ (3227.15, 1039.25)

The grid needs more metal toward the east edge (wider or denser TopMetal1
straps, or Metal5 straps over the cell rows); that is not done yet.
DRC, LVS, routing, antenna, equivalence and crossings were not run again on
this layout; the whole run above passed them on the layout before. The
project's clock check finds 0.339 ns of ``clk`` skew at the slow corner on
this layout, over its 0.3 ns limit.
