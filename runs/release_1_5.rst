Release 1.5: decap, the dynamic drop and sign-off on the kit's Liberty
======================================================================

Release 1.5 adds decap to release 1.4 and measures the block's supply at
the clock edge with an own transient analysis of the routed grid. A stage
after the metal-only ECO swaps fill for decap where the decap's Metal1 keeps
0.22 um to every other net, which took 83,452 fill cells and brought the
decap cells from 1.255 to 3.837 nF. Every logic cell, place, clock-tree cell
and signal wire of release 1.4 stays, and sign-off's frozen check shows 0
cells added, removed, resized or moved and 0 nets rerouted. The dynamic
analysis misses the droop budget in every scenario, before the swap and
after it, and a study with three times the decap misses too: the grid's
Metal1 rails limit the edge current, not the capacitance. The miss is listed
in ``signoff/pending``. Sign-off now reads the kit's standard-cell Liberty,
which the flow and the hand-off views read, and that change alone moves its
worst setup slack from +0.312 to +0.132 ns. The runs used 8 threads, the
dynamic solves 4 processes.

Runs
----

=================== =========================================================================
Run                 What it decided
=================== =========================================================================
``swap_15a``        first swap on release 1.4's DEF (``scripts/decap_swap.py``): 77,202 of
                    120,694 ``fill_8`` and ``fill_4`` cleared, 61,804 ``decap_8`` and
                    15,398 ``decap_4``, 2.470 nF; 43,492 refused under a wire (30,198 also
                    under a via); OpenROAD's ``check_placement`` passed, and the router's
                    own rule check gave the same 92 markers before and after
``frozen_15``       sign-off's frozen check on ``swap_15a`` (own ``--out``): with ``except =
                    ["FILLER_*"]`` it failed, since no change matched (fill is not part of
                    the netlist); with ``netlist``, ``logic``, ``clock_tree``,
                    ``placement``, ``pins``, ``pin_order``, ``outline`` kept and no
                    exception, 7 of 7 passed
``swap_15``         the swap with one or two ``decap_4`` in a ``fill_8`` that a
                    ``decap_8`` cannot take: 83,452 cleared, 61,804 ``decap_8`` and 21,648
                    ``decap_4``, 2.582 nF, 0.057 mW leakage; the release layout
``early_15``        sign-off's slack, electrical, clocks, power, ir, frozen, placement and
                    routing on ``swap_15`` with the kit's Liberty at the three corners: 8
                    of 8 passed; setup +0.132 ns, hold +0.033 ns, power 109.8 mW,
                    drop 0.805% VDD and 0.701% VSS, frozen 0 changes
``drc_extra_15``    the kit's extra DRC rules on ``swap_15`` (``make drc-extra``):
                    862 rules, 0 violations (Metal1 among them), 4,671 s
``dyn_14``          the dynamic analysis on release 1.4 (before): worst dip 332.0 mV at the
                    search start, 195.1, 220.9 and 190.9 mV in the self-test's start,
                    group change and steady run; lowest supply 0.837 V
``dyn_15a``         the same on ``swap_15a``: 298.7, 170.7, 216.7 and 166.6 mV; 0.870 V
``dyn_15``          ``make dynamic-drop`` on ``swap_15`` (the release layout, with
                    ``early_15``'s power and drop): 298.1, 169.8, 218.7 and 165.7 mV;
                    0.871 V; calibration 1.04 and 1.18 of sign-off's static drop, mean
                    0.98 of its power; missed, listed as pending, exit 0
``dyn_15x3``        study on ``swap_15`` with every decap cell at three times its
                    capacitance (11.5 nF of decap): 257.6, 140.6, 201.2 and 136.2 mV;
                    0.912 V, still missed
``decap_15``        ``make decap-model`` on ``swap_15``: decap cells 3.837 nF, 5.717 to
                    6.756 nF in all; droop 39.1 mV (half) and 33.1 mV (full) against 36 mV
``signoff_24a``     ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``8de9a3f``:
                    its sign-off was killed when memory ran out beside ``ci19``, after 20
                    checks had passed (frozen, slack, power, equiv and gatesim among them)
``signoff_24``      ``make signoff SIGNOFF_ARGS=--record`` again in the same clone, whole,
                    with an empty HOME: SIGNOFF PASS with 30 checks, record written; own
                    checks, netlist simulations, peak drop and dynamic drop passed (the
                    droop listed as pending); exit 0 after 4,560 s. Setup +0.132 ns,
                    hold +0.033 ns, power 109.8 mW, drop 0.805% VDD and 0.701% VSS; peak
                    179.8 mW (1.632 times full rate), drop 1.283% and 1.278%; clk skew
                    0.297 ns (own check); hold buffers 1.16%; utilization 62.03%; 16
                    chains of 826; frozen 0 changes; mutants 26 of 30 and 20 of 20;
                    lines 99.117%, branches 97.460%; equiv 13,102 registers proved,
                    rtl with 2,969 of 44,432 points simulated; dynamic figures as
                    ``dyn_15``
``signoff_25``      ``signoff run signoff/irkutskel_dpp.toml --release`` with its own ``--out``
                    in the same clone: SIGNOFF PASS, 31 checks, record 27 of 27, 2,472 s
``handoff_15``      ``make handoff`` on ``signoff_24``'s build: every view written and read
                    back, read-back slack within 0.116 ns of the flow's; 448 s
``density_15``      ``make density`` on ``swap_15``: Activ 37.20%, GatPoly 22.89% and
                    Metal1 36.98% met (Metal1 was 31.89%); Metal2 to TopMetal2 as in
                    release 1.4, under their minimum; 3,408 s on 4 threads
``ci19``            ``.ci/run`` from a clean clone of ``ead84bf`` with an empty HOME: passed
                    in 2,222 s (the decap stage and ``make dynamic-tests`` among it); it
                    ran beside ``signoff_24a``
=================== =========================================================================

Dynamic drop, before and after
------------------------------

=================== ================== ================== ================== ================
Scenario            1.4 (``dyn_14``)   ``swap_15a``       1.5 (``dyn_15``)   3x decap study
=================== ================== ================== ================== ================
search start        332.0 mV, 0.837 V  298.7 mV, 0.870 V  298.1 mV, 0.871 V  257.6 mV, 0.912 V
self-test start     195.1 mV, 0.984 V  170.7 mV, 1.008 V  169.8 mV, 1.009 V  140.6 mV, 1.039 V
group change        220.9 mV, 0.956 V  216.7 mV, 0.960 V  218.7 mV, 0.958 V  201.2 mV, 0.976 V
self-test steady    190.9 mV, 0.984 V  166.6 mV, 1.008 V  165.7 mV, 1.009 V  136.2 mV, 1.039 V
decap cells         1.255 nF           3.725 nF           3.837 nF           11.510 nF
=================== ================== ================== ================== ================

Regions at the search start on release 1.5 (``dyn_15``), worst dip and 99th
percentile: bin 0 band 291.8 / 141.5 mV, bin 1 band 239.9 / 144.8 mV, bin 2
band 298.1 / 145.8 mV, bin 3 band 213.4 / 139.1 mV, front ends 218.6 /
112.7 mV, event builder 233.2 / 132.3 mV, formatter 146.5 / 127.2 mV, test
logic 136.1 / 117.5 mV. The worst cells are ``sg13g2_buf_16`` clock buffers
and ``sg13g2_buf_4`` repair buffers, 1.3 to 2.3 ns after the edge.

The capacitance barely moves the dip. Tripling the decap lowers the worst
dip by 14% and the group change by 8%, because the rails refill the
capacitance within about 0.4 ns and the burst lasts about 2 ns, so the dip is
mostly the rails' resistance at the burst's peak current. The Metal1 rails
reach the straps only through the stacks under the TopMetal1 straps, 75.6 um
apart on each rail, and a buffer midway sits 37.8 um of 0.44 um Metal1 away.
A denser grid or a spread of the clock arrivals would address that, and both
need a new layout, which this release does not take on.

The analysis's own limits: 0.1 ns pulses at arrivals estimated from the
typical delays without wires, no transistor drive limit, no inductance,
ideal taps, quiescent nodes at half. At 25 ps the worst dip reads 10% lower
than at 10 ps, so the 20 ps step reads a few percent low.

Activity and power
------------------

The charge model's mean over the full-rate window is 91.4 mW against
sign-off's 108.5 mW on release 1.4. All of the difference is in the
flip-flops' clock pins: sign-off's power adds the clock pin's energy table
without a condition to its conditional ones. Weighed that way the activity
gives 107.4 mW (0.99). The SRAMs read in 42 of the 90 dumped cycles at 852 pJ
a read cycle for the 20 search macros, about 49 mW over the window, where
sign-off, which takes their enables as independent, gives 19.8 mW. The
search's read cycles then draw 185 to 212 mA, more than any cycle of the
self-test (about 98 mA on average), so the self-test is the peak only by
sign-off's power analysis. This is listed in the README.

Timing against sign-off
-----------------------

On release 1.4 the flow's worst setup endpoint read +0.046 ns and sign-off
+0.386 ns. Sign-off read the flow platform's copy of the standard-cell
Liberty (revision 0.1.3), whose input pins have no capacitance range, while
the flow and the views read the kit's (0.1.4). Changed alone in the flow's
timing, the platform's Liberty gave +0.300 ns and sign-off's parasitics
+0.131 ns; both gave +0.385 ns. Sign-off with the kit's Liberty passed its
slack check on release 1.4 with +0.132 ns and +0.033 ns, and on ``swap_15``
(``early_15``) with the same figures. The integration notes give the ten
worst endpoints of each side. The flow's gate on release 1.5 (``ci19``) reads
+0.043 ns of setup and +0.036 ns of hold, against +0.046 and +0.035 ns on
release 1.4: its extraction of the swapped layout differs, since the decap
cells' Metal1 now lies under the wires.

Not run or not checked
----------------------

* The dynamic analysis at half and double the pulse width, a scan-shift
  scenario, and a self-test start while samples stream.
* The dip against each cycle's own mean rather than the window's.
* The activity's timing against the flow's.
