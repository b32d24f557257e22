Release 1.4: the time base through a self-test, spare cells and the ECO
=======================================================================

Release 1.4 moves the sample count behind the event time to the free clock,
so that a self-test no longer leaves the module's event times late, and
carries that change as a metal-only ECO into a new base layout with spare
cells. The base, ``g3``, closes the flow's gate, the own checks and sign-off
(``signoff_base3``). Three attempts that routed the gate's new clock net
again left its registers 0.27 to 0.37 ns late, because a trunk routed again
moves its whole subtree. Keeping the trunk's wiring and routing only a
branch to the gate closed the skew (``eco_e``), and a tap nearest the old
arrival closed hold as well (``eco_g``): release 1.4 changes the metal layers
alone. The fallback with new cells, which an earlier state of this record
chose, stays in the flow and is recorded below. The base runs and the
release's sign-off used 8 threads, the trials of the ECO 4.

Runs
----

=============== =========================================================================
Run             What it decided
=============== =========================================================================
``so_rtl14``    bench, coverage and mutants on the new RTL (``signoff run --only
                lock,design,bench,mutants,coverage``): 5 checks passed; mutants 26 of
                30 and 20 of 20, lines 99.117%, branches 97.460%
``g3``          first base with spares on the core reset: the reset paths of the TAP
                mode missed by 1.401 ns at global route and the repair there resized
                13,023 cells (utilization later 62.88%)
``g3d``         the same with the early leaves delayed by a buffer: clk skew 0.278 ns,
                setup +0.148 ns, but utilization 62.88%, over the band
``g3e``         spares' resets tied high: the global-route repair back to 1,406
                cells resized; clk skew 0.383 ns before the skew ECO
``g3f``         groups kept off the read-capture rows (DR-52): setup -0.091 ns at the
                gate, after the skew ECO delayed 117 leaves behind the timing repair
``g3g``         the timing repair after the clock ECOs: flow gate setup +0.083 ns,
                hold +0.035 ns, clk skew 0.299 ns, utilization 62.03%; the base
``signoff_base`` sign-off of ``g3``: stopped at 1,416 s when memory ran out beside
                the ECO runs, after its sdc group had passed
``signoff_base2`` sign-off of ``g3`` run alone: 29 checks passed (setup +0.312 ns,
                hold +0.064 ns, power 108.5 mW, drop 0.761%, DRC, LVS); record
                failed on one item, 18,486 excepted endpoints against the 18,496
                recorded for release 1.3
``eco_b``       metal-only, gate clock from the free net whose nearest pin matched its
                old arrival (``clknet_7_11_0_clk``, +0.141 ns at that pin): the count
                registers came out 0.27 ns (slow) and 0.14 ns (fast) late, hold
                -0.101 ns at fast on their scan inputs, setup +0.024 ns
``eco_c``       metal-only, gate clock through a spare buffer from the net that kept the
                count registers nearest on estimated wires (``clknet_5_4_0_clk``):
                0.37 ns and 0.16 ns late once routed, hold -0.119 ns, setup
                -0.063 ns; the rerouted trunk moved its subtree too
``eco_all_c``   ``eco_c`` and a timing repair with new cells, every base cell held:
                flow gate setup +0.025 ns, hold +0.071 ns; clk skew 0.462 ns and
                insertion 3.038 ns by the own check, utilization 62.48%, hold
                buffers 1.68%; equivalence with the new RTL exit 0
``eco_d``       metal-only, gate clock from the free net 0.15 ns after its old
                arrival (``clknet_7_11_0_clk``) and the gate's first buffer taken out
                of the path: registers 0.30 ns and 0.14 ns late, hold -0.090 ns at
                fast, setup +0.024 ns
``eco_all``     ``eco_d`` and the timing repair with new cells: flow gate setup
                +0.067 ns, hold +0.092 ns; clk skew 0.396 ns, utilization 62.45%,
                hold buffers 1.61%; the method of release 1.4
``ci15``        ``.ci/run`` from a clean clone at 8 threads: the base rebuilt bit for
                bit, the ECO gave the same figures as ``eco_all``; its equivalence
                step found no synthesis, since the ECO's route no longer built it
                (fixed); 2,663 s
``ci17``        ``.ci/run`` from a clean clone at ``9384c3f``: passed in 1,953 s, the
                base bit for bit, the ECO's figures as ``eco_all``, equivalence
                exit 0
``signoff_base3`` sign-off of ``g3`` with ``--record``, run alone at the base
                commit: SIGNOFF PASS, 29 checks passed (setup +0.312 ns, hold
                +0.064 ns, power 108.5 mW, DRC, LVS), 1,882 s; its record is
                ``runs/signoff_base_g3.csv``
``eco_e``       metal-only, the gate's clock as a branch of
                ``clknet_7_11_0_clk``, whose wiring stays: registers 0.173 ns
                (slow) and 0.080 ns (fast) late, clk skew 0.297 ns, setup
                +0.085 ns, hold -0.030 ns at fast on 11 scan inputs of the count
``eco_f``       the same with the reach raised to 350 um and no lead: the branch
                from ``clknet_7_8_0_clk`` (2.000 ns, 334 um north) detoured about
                800 um round congested columns and broke an antenna rule; the
                stage stopped
``eco_all2``    ``eco_e`` and the timing repair with new cells: flow gate setup
                +0.067 ns, hold +0.071 ns; own checks pass (clk skew 0.297 ns,
                utilization 62.45%, hold buffers 1.60%, chains 16 x 826, spares);
                the fallback, not released
``eco_g``       metal-only, the reach at 400 um and no lead: the branch from
                ``clknet_leaf_12_clk`` (389 um east, 2.038 ns) passed the flow's
                gate, setup +0.046 ns, hold +0.035 ns; a later make of the own
                checks in the same folder without those settings built the
                defaults again over it, so the own checks went to ``eco_g2``
``eco_g2``      ``eco_g`` again in a folder of its own, with the own checks: flow
                gate as ``eco_g``; clk skew 0.297 ns, utilization 62.03%, hold
                buffers 1.16%, chains 16 x 826, spares; sign-off's frozen check
                on its DEF: base layers, pins, pin order and outline unchanged,
                0 cells added, removed, resized or moved, 15 nets rerouted
``signoff_21``  ``make signoff --record`` from a clean clone at ``620a0da`` (the
                fallback): killed when memory ran out beside ``eco_g2`` and the
                extra DRC run, after the base, ECO, GDS and own checks; its
                sign-off had also found no synthesis for equivalence, which
                ``make signoff`` now builds
``signoff_22``  ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
                ``ba140eb`` with an empty HOME, the metal-only ECO: base rebuilt
                bit for bit, own checks and netlist simulations passed,
                SIGNOFF PASS with 30 checks (frozen among them), 3,546 s; its
                last step, ``make peak-drop``, stopped when the disk filled and
                was run again on its own (``peak_22``)
``peak_22``     ``make peak-drop`` on the same build: the self-test's window draws
                179.4 mW, static drop 1.270% VDD and 1.285% VSS (limit 1.6%,
                the full-rate window's, under the 2% of the peak); 673 s
``signoff_23``  release run, ``signoff run signoff/irkutskel_dpp.toml --release``
                with its own ``--out`` on ``signoff_22``'s build: SIGNOFF PASS, 31
                checks passed (record 27 of 27 against the new record), 1,546 s
``drc_extra_g3`` ``make drc-extra`` on the base ``g3`` at its commit: 862 rules of
                the kit's deck with its extra rules, 0 violations, 4,606 s on
                one core
=============== =========================================================================

The time base
-------------

The plan went into the specification first (Event builder, Time; Clock
gating; Spare cells; Metal-only ECO) and was reviewed by a reviewer with no
part in it, who worked the cases of the issue through it. Its faults are
DR-51 to DR-62. The RTL change is a register ``sample_seen`` on ``clk`` that
takes every valid sample, and the count's gate on ``clk`` with it as enable.

The bench gained ``mbist_time``: self-tests started in the cycle of a sample
and between samples, with no window open and in an open window, and
``rst_n`` during a test; every event after them carries the time of the
bench's own count of valid samples since ``rst_n``. The unit bench
``event_time`` runs the event builder alone for 1,051,876 samples, with a
self-test across the counter's wrap. Each new check failed on a copy of the
RTL with the old rule (``mt_time: ... window from sample 4314 is ...6295,
expected ...162f5``), and on copies where ``rst_n`` does not clear the count
or a sample that meets the flush is lost. No expectation of release 1.3
moved. The 12 runs take 60.8 s one after another in ``tb/run_bench.sh``.

Sign-off's mutant draw (``so_rtl14``) reached the event builder at lines 76
and 93, both caught by ``mbist_time``, but none of the changed lines 112 to
131; the copies above stand for mutants there.

The base with spares
--------------------

The first base (``g3``) put the spare flip-flops on the core reset. Its 117
far-flung loads lengthened the reset tree, and at global route the worst
path was a reset recovery of the TAP mode at -1.401 ns, after which the
repair resized 13,023 cells and the layout ended at 62.88% utilization. The
spare flip-flops' resets are now tied high, and a fix joins one to the core
reset. Placing groups on the first rows beside a macro's halo put them among
the read-capture registers (DR-52); they now keep off those rows.

The routed ECO of the flow upsized late clock leaves, which loads their
parents: on ``g3`` the skew went from 0.313 to 0.326 ns. It now keeps the
larger leaves only where the skew gains, delays the early leaves by a buffer
each, and runs the timing repair last, on the final clock arrivals. On
``g3f`` the delays came after the repair and left -0.091 ns.

=================================== ============== ==============
Figure                              g2e (1.3)      g3 (base)
=================================== ============== ==============
die                                 3168.96 x      3181.44 x
                                    1980.72 um     1988.28 um
spare groups, area                  none           117, 28,871 um2
setup, flow's gate                  +0.085 ns      +0.083 ns
hold, flow's gate                   +0.044 ns      +0.035 ns
clk skew at slow, own check         0.270 ns       0.299 ns
clk insertion at slow               2.81 ns        2.873 ns
utilization, own check              62.13%         62.03%
hold buffers                        0.90%          1.16%
scan chains                         16 x 818-819   16 x 826
farthest logic cell from a group    none           248.1 um
=================================== ============== ==============

The base's final DEF has the checksum ``360a2618...``, which the make of the
base checks after every rebuild.

The ECO
-------

The ECO stage maps the change onto spares by query: the flip-flop nearest the
count's gate (``spare_66``), three spare buffers for the 1.4 mm valid-sample
wire from ``u_adc_rx`` (``spare_31``, ``spare_39``, ``spare_57``; in
``eco_c`` the router could not reach ``spare_39``'s input cleanly, and the
stage left it out and took ``spare_49``), a core reset net 110 um away, and
the free clk net for the gate. The changed nets are routed with
every other wire held as special wiring and spliced into the base's DEF; the
router left no marker on a changed net, no wire fault and no antenna fault.

The gate's clock did not close in metal. Its old arrival was 2.07 ns at
slow, a level above the registers' leaves, and every free net that arrives
that early near it is a trunk: routed again with a new pin, the trunk moves
its whole subtree, and the wire to the gate adds its own delay and slew. The
estimate of the candidates read a third to a quarter of the registers'
shift that extraction then showed.

=================================== ============== ============== ============== ============== ==============
Figure                              ``eco_b``      ``eco_c``      ``eco_d``      ``eco_all_c``  ``eco_all``
=================================== ============== ============== ============== ============== ==============
layers                              metal          metal          metal          all            all
count registers later, slow / fast  0.27 / 0.14 ns 0.37 / 0.16 ns 0.30 / 0.14 ns 0.37 / 0.16 ns 0.30 / 0.14 ns
setup, flow's gate                  +0.024 ns      -0.063 ns      +0.024 ns      +0.025 ns      +0.067 ns
hold at fast, flow's gate           -0.101 ns      -0.119 ns      -0.090 ns      +0.071 ns      +0.092 ns
clk skew at slow, own check         not run        not run        not run        0.462 ns       0.396 ns
hold buffers                                                                     1.68%          1.61%
=================================== ============== ============== ============== ============== ==============

The worst hold endpoints of ``eco_b`` and ``eco_c`` were the scan inputs of
the count registers (``u_evt_build.sample_count[12]$_DFF_PP0_/SCD`` at
-0.101 and -0.119 ns), whose chain neighbours kept their clock. A spare
group holds one delay cell and one buffer, which cannot pad 20 endpoints. A
first trial on an earlier base had chosen the registers' nearest leaf net,
0.71 ns late at the gate, and was dropped on that figure alone.

The third attempt, ``eco_d``, takes a free net 0.15 ns after the old arrival
and takes the first buffer of the gate's own tree out of the path, so that
the gate drives its three leaf buffers itself. The registers still came out
0.30 ns late: the weak gate now drives the leaf buffers' wire.

The fallback repairs timing with new cells on the metal-only result, with
every cell of the base locked in place and the fill cells removed for the
repair and laid again. On ``eco_d`` the flow's gate passes with setup
+0.067 ns and hold +0.092 ns, and equivalence of the final netlist with the
new RTL's synthesis, and of that with the RTL, exits 0 (on ``eco_all_c``).
The own clock check fails: the count registers stand 0.396 ns from the
earliest register at slow. The repair does not move clocks, so the skew is
that of the metal-only change.

The branch
----------

Every metal-only attempt so far routed the gate's new clock net again, and a
trunk routed again with a new pin moves its whole subtree. ``eco_e`` keeps
the trunk's wiring as it is. For each free clock net the stage finds the
point of its wiring nearest the gate, at least 2 um from the ends of its
segment, from its vias and from its other wires (``eco_def.py taps``), and
takes the arrival at the net's pin nearest that point. In the scratch copy
the chosen trunk's wire is cut for 1.8 um at the tap and a block pin of a
branch net stands in the cut, so that the router wires the gate's clock pin
to that point and nothing else; the branch's wiring is then added to the
trunk's in the final DEF, with the router's markers between the branch and
its own trunk set aside. The gate keeps its first buffer and its tree.

On ``eco_e`` the branch runs 50 um up Metal4 and 164 um along Metal5 from
``clknet_7_11_0_clk`` at (1817.76, 767.02) um. The count's registers come
out 0.173 ns later at slow and 0.080 ns later at fast than in the base.
Outside the count, 323 register clocks moved by more than 5 ps at slow,
from -0.033 ns (the ``datapath_clk`` leaf that the gate left, routed again)
to +0.042 ns (leaves below the tapped trunk, which carries the branch's
load). The own clock check gives clk skew 0.297 ns at slow. The worst
hold path is the scan path from ``open_count[12]`` to ``sample_count[12]``:

.. code-block:: text

   clkbuf_leaf_0_clk/X           0.429   (common to both branches)
   ...clkbuf_7_11_0_clk/X         1.056
   u_sample_count_gate/GCLK       1.233
   clkbuf_leaf_2__001397_/X       1.378
   sample_count[12]/CLK           1.379
   clock uncertainty             +0.050
   clock reconvergence pessimism -0.052
   library hold time             -0.094
   data required                  1.283, arrival 1.253, slack -0.030 (VIOLATED)

In the base the two registers shared the datapath gate's tree, and the
common path credited about 0.1 ns. Eleven scan inputs of the count miss by
up to 0.030 ns; padding them needs one delay element each, and only groups
66 and 75 stand within 250 um of the registers. ``eco_f`` took an earlier
trunk, ``clknet_7_8_0_clk`` at 2.000 ns, with the reach raised to 350 um:
its branch found no free Metal4 column north of the gate and ran about
800 um, and the final check found one net over an antenna rule.

=================================== ============== ============== ============== ==============
Figure                              ``eco_e``      ``eco_f``      ``eco_all2``   ``eco_g2``
=================================== ============== ============== ============== ==============
layers                              metal          metal          all            metal
tap, distance, arrival at slow      7_11, 216 um,  7_8, 334 um,   as ``eco_e``   leaf_12,
                                    2.212 ns       2.000 ns                      389 um,
                                                                                 2.038 ns
count registers later, slow / fast  0.173 / 0.080  not timed      0.173 / 0.080  0.018 / 0.015
                                                                                 (release)
setup, flow's gate                  +0.085 ns      stopped        +0.067 ns      +0.046 ns
hold at fast, flow's gate           -0.030 ns      (antenna)      +0.071 ns      +0.035 ns
clk skew at slow, own check         0.297 ns                      0.297 ns       0.297 ns
utilization, hold buffers           as ``g3``                     62.45%, 1.60%  62.03%, 1.16%
=================================== ============== ============== ============== ==============

On the released layout (``signoff_22``'s build, the same branch) the gate's
clock arrives 0.018 ns later at slow and 0.017 ns later at fast than in the
base, and the count's registers 0.018 and 0.015 ns later (means of the early
and late arrivals of the flow's timing); the count's worst scan input keeps
0.040 ns of hold at fast. The branch loads ``clknet_leaf_12_clk``, which feeds
engine registers of bin 1; the flow's worst setup endpoint moved to
``g_bin[1].u_lk_engine.square[7][11]`` at +0.046 ns.

The fallback's repair inserted 1,385 hold buffers and 9 setup buffers and
resized 17 cells, every base cell held in its place.

Sign-off of release 1.4
-----------------------

``signoff_22`` ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
of ``ba140eb``: the base rebuilt from ``8f9b51a`` with the DEF checksum of
``g3``, the ECO chose the branch of ``eco_g`` again at 8 threads, and the
flow's gate read setup +0.046 ns and hold +0.035 ns. Excerpts:

.. code-block:: text

   area: PASS hold buffers 1.16% of the cell area (limit 2.0%)
   area: PASS core utilization 62.03% (band 61.5% to 62.5%)
   clocks: clk at slow: 12929 registers, insertion 2.576 to 2.873 ns (mean 2.641), skew 0.297 ns (limit 0.3)
   scan chains: lengths 826 to 826, spread 0.00% (limit 1.0%)
   spares: PASS every group complete, every logic cell within 250 um of one
   pass  test length: 8246 clk cycles from the TAP update to the end seen on STATUS, limit 10000
   the self-test draws 179.74 mW, 1.633 times the 110.09 mW at full rate, and sets the peak
   PASS  frozen       4 of 4 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15
   PASS  gatesim      24 of 24 items passed   (final/test=mbist_time passes from seed1, seed2, seed3, ones)
   PASS  mutants      2 of 2 items passed     (26 of 30, 20 of 20)
   PASS  coverage     3 of 3 items passed     (lines 99.117%, branches 97.46%)
   PASS  slack        96 of 96 items passed
   PASS  power        5 of 5 items passed     (108.5 mW)
   PASS  ir           2 of 2 items passed     (0.761% VDD, 0.697% VSS)
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS irkutskel_dpp: 30 passed; not applicable: rebuilt, levels, faults, record

The ten worst endpoints (``make worst-endpoints WORST_RUN=build/signoff_full``):

.. code-block:: text

   setup: the 10 worst endpoints of 330 paths in 15 reports of build/signoff_full
   0.3122  tdo_en  tck  shift/slow capture/slow
   0.3283  tdo  tck  shift/slow capture/slow
   0.3685  g_chan[2].u_chan_fe.tail[17]$_DFF_PP0_  clk  func/slow tap/slow bist/slow
   0.3799  g_chan[2].u_chan_fe.tail[23]$_DFF_PP0_  clk  func/slow tap/slow bist/slow
   0.3820  g_bin[0].u_tab_bin.field_men[4]$_DFF_PP0_  path delay  tap/slow
   0.3820  g_bin[0].u_tab_bin.field_wen[4]$_DFF_PP0_  path delay  tap/slow
   0.3821  g_bin[0].u_tab_bin.field_ren$_DFF_PP0_  path delay  tap/slow
   0.3864  g_bin[1].u_lk_engine.square[7][11]$_DFF_P_  clk  func/slow tap/slow bist/slow
   0.3871  g_bin[0].u_tab_bin.bist_wen$_DFF_PP0_  path delay  tap/slow
   0.3920  g_chan[2].u_chan_fe.gain_term[25]$_DFF_P_  clk  func/slow tap/slow bist/slow
   hold: the 10 worst endpoints of 255 paths in 15 reports of build/signoff_full
   0.0638  g_bin[1].u_tab_bin.u_lv_sram.u_macro  clk  func/fast shift/fast capture/fast tap/fast bist/fast
   0.1415  g_bin[1].u_tab_bin.g_row[1].u_sram.u_macro  clk  func/typ shift/typ capture/typ tap/typ bist/typ
   0.1451  g_bin[1].u_tab_bin.g_row[0].u_sram.u_macro  clk  func/typ shift/typ capture/typ tap/typ bist/typ
   0.1535  u_evt_fmt.u_sram.u_macro  clk  func/typ shift/typ capture/typ tap/typ bist/typ
   0.1593  u_reg_port.bridge_wdata[49]$_DFFE_PP_  clk_reg  func/fast shift/fast capture/fast tap/fast bist/fast
   0.1607  g_bin[3].u_tab_bin.g_row[2].u_sram.u_macro  clk  func/typ shift/typ capture/typ tap/typ bist/typ
   0.1613  u_reg_port.bridge_wdata[35]$_DFFE_PP_  clk_reg  func/fast shift/fast capture/fast tap/fast bist/fast
   0.1619  scan_lockup_1_1  clk_reg  func/fast shift/fast capture/fast tap/fast bist/fast
   0.1637  u_reg_port.staged_low[28]$_DFFE_PP0P_  clk_reg  func/fast shift/fast capture/fast tap/fast bist/fast
   0.1727  u_reg_port.bridge_wdata[1]$_DFFE_PP_  clk_reg  func/fast shift/fast capture/fast tap/fast bist/fast

The paths through the ECO's cells, in the flow's timing of the same layout
(``make eco-paths``, worst setup at slow and hold at fast):

.. code-block:: text

   ECO cells: spare_31_buf_2_10, spare_49_buf_2_10, spare_57_buf_2_10, spare_66_sdfrbpq_1_13
              and u_evt_build.u_sample_count_gate.u_cell
   spare_31/49/57_buf_2_10/X (valid-sample wire)   setup +3.526 ns   hold +0.653 ns
   spare_66_sdfrbpq_1_13/Q (sample_seen)            setup +4.867 ns   hold +0.194 ns
   count gate GATE                                  setup +4.867 ns   hold +0.338 ns
   count registers D and SCD                        setup +2.166 ns   hold +0.040 ns

The count registers' worst hold path is the scan path from
``open_count[12]``; the two clock branches part at ``clkbuf_leaf_0_clk``:

.. code-block:: text

   launch  clkbuf_leaf_0_clk/X 0.377 .. u_open_count_gate/GCLK 0.987 .. open_count[12]/CLK 1.106
           open_count[12]/Q 1.253 -> sample_count[12]/SCD 1.253
   capture clkbuf_leaf_0_clk/X 0.429 .. clkbuf_6_10__f_clk/X 0.955 .. clkbuf_leaf_12_clk/X 1.020
           u_sample_count_gate/GCLK 1.163 .. clkbuf_leaf_2__001397_/X 1.308 .. sample_count[12]/CLK 1.310
           uncertainty +0.050, reconvergence pessimism -0.052, library hold -0.094
   required 1.213, arrival 1.253, slack +0.040 (MET)

Hand-off, density, extra rules and decap
----------------------------------------

``make handoff`` on ``signoff_22``'s build (``handoff_14``) stopped at its
read-back of the SPEF: 1,519 drivers had no parasitics, every one the output
of an unused spare, which drives no net. The read-back now accepts an
unannotated driver only when its net has no load and fails on any other; a
copy of the slow SPEF without the net of ``adc_data[0]`` made it fail
(``adc_data[0] drives 1 loads and has no parasitics at slow``). Run again,
every view was written and read back (pins, Liberty, netlist, SDC, GDS,
chains, timing, drop maps), 328 s. The timing read back from the views in
the functional mode gives setup +0.047 ns at slow and hold +0.035 ns at
fast, the flow's figures.

The kit's density check on the released layout (``density_14``, ``make
density``, 2,920 s at 4 threads): Activ 35.45% and GatPoly 22.77% meet their
rules; Metal1 31.89%, Metal2 17.32%, Metal3 22.46%, Metal4 19.30%, Metal5
27.21%, TopMetal1 21.12% and TopMetal2 0% are under their minimum, and
Metal2 to Metal5 have 26, 12, 20 and 6 windows under 25%. The chip's fill
must add 3.11 (Metal1) to 17.68 (Metal2) points, and 25 on TopMetal2; the
integration notes give the table.

The kit's extra DRC rules on the released layout (``drc_extra_14``, ``make
drc-extra`` on ``signoff_22``'s build): 862 rules, 0 violations, 4,163 s,
the SRAMs as black boxes. On the base ``g3`` the same deck found none either
(``drc_extra_g3``). A first start of it was stopped after 25 minutes, when
memory ran short beside the release run.

The decap model (``decap_14``) on the released layout: decap cells
1.255 nF; with the quiescent nodes, n-well and grid 3.132 to 4.169 nF; the
engines' step droops 53.6 to 71.3 mV against the 36 mV budget, which needs
6.2 nF. This stays open (specification, Decoupling capacitance).

What was not run
----------------

* The metal-only change was not run at other thread counts; the ECO repeats
  exactly at 8 threads (``signoff_22`` and ``ci18`` wrote the same final DEF,
  SHA-256 ``646c504b...``), and its trials ran at 4.
* No dynamic drop analysis: the decap model is static charge sharing.
* The test patterns for the new capture behaviour are the chip's to
  generate; the block's own scan checks are shift and flush only.
