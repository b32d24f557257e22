Release 1.6: the MBIST result kept in clk, on a new layout
==========================================================

Release 1.6 mends the memory self-test's result and run level at the TAP.
The result now lives in ``clk`` registers that change only when a test
starts, ends or is cut short, the TAP holds it for the whole of Capture-DR
before it captures, and the MBIST_CTRL run level is updated on the falling
edge of ``tck`` in Update-DR. The change adds registers and rewires the TAP,
which the spare cells of a metal-only change cannot carry, so the block is
laid out again by the whole flow on the present RTL, with the decap swap
after the routed ECO. The runs used 8 threads.

RTL and tests
-------------

The unit bench of the controller and the TAP gained five tests, written
from the interface and 1149.1. On the RTL of release 1.5 (commit
``bc105a3``) all five failed on seeds 1 to 9:

====================================== ==================================================
Test                                   Release 1.5's RTL
====================================== ==================================================
result across ``rst_n``                status 0x0000000000 after ``rst_n``, expected
                                       0x08ca000204 with only ``done`` cleared
whole test with ``tck`` stopped        first capture after ``rst_n`` 0x0000000008,
                                       expected 0; a test run to its end read
                                       ``aborted`` 1
test cut short with ``tck`` stopped    0x0000000000, expected 0x0000000008
status across ``trst_n``               0x0000000000 after ``trst_n``, expected
                                       0x0000000008; a found fault lost after
                                       ``rst_n`` then ``trst_n``
update edge of the run level           ``mbist_active`` rose 514 ns after the falling
                                       edge in Update-DR, on the next rising edge
====================================== ==================================================

On the mended RTL all five pass on seeds 1 to 7, ``mbist_active`` rises
13.7 ns and ``start_wait`` 7.6 ns after the falling edge, and 343 captures
of MBIST_STATUS equal the status word 20 ns before their edge. That check
failed when the source was forced 10 ns before a capture edge. The locked
bench passes its 12 runs unchanged in Verilator and in four states.

Layout runs
-----------

================== ======================================================================================
Run                What it decided
================== ======================================================================================
``r1``             the whole flow on the mended RTL. The new clk-to-tck bound of one ``clk`` period
                   also took the scan inputs, which the functional modes time against ``clk``:
                   -0.595 ns at ``u_jtag_tap.instruction[3]/SCD``. ``trst_n`` reached the power-on
                   clear as data with no arrival (one unconstrained endpoint). ``clk`` at slow 2.930
                   to 3.427 ns, skew 0.497 ns: a register that the slew ECO had given its own buffer
                   was delayed again with its leaf. Utilization 62.65%.
``base_g3r``       the base commit ``8f9b51a`` built again beside it for comparison: ``clk`` at slow
                   2.559 to 2.845 ns before the skew ECO, tree depth 10 to 14 (``r1``: 2.834 to
                   3.272 ns, depth 12 to 15).
``r2``             the bound on the result registers alone, ``trst_n`` through a reset synchronizer,
                   slew-buffered registers counted with their leaf: setup +0.074 ns, hold +0.052 ns,
                   skew 0.287 ns, utilization 62.09%, but 37 unconstrained scan inputs behind the
                   result registers, whose Q pins the bound had made internal startpoints. A trial
                   on ``r2`` with the cells named instead gave 0.
``r3``             the bound from the result cells: one round of delay buffers took the skew from
                   0.374 to 0.317 ns, over the 0.3 ns limit.
``r3b``            the ECO stage again with a second round on the leaves still early (125 more
                   buffers): skew 0.290 ns, setup +0.115 ns, hold +0.049 ns at the gate.
``r4``             columns of spare groups spread evenly over the core, to gain margin on the
                   reach: groups landed on macros and 389 cells stood up to 310 um away, setup
                   -0.062 ns, utilization 62.60%. Dropped.
``signoff_26``     ``make signoff --record`` from a clean clone on ``r3b``, which the clone rebuilt
                   bit for bit (final DEF ``8331a91c``). Electrical failed: nine SCE pins of the scan
                   enable's tree over 2.507 ns at slow in every mode (2.798 ns at the datapath gate,
                   behind ``sg13g2_buf_1`` leaves that fanout repair had put there, unseen because
                   every mode holds ``scan_en`` constant), and ``trst_n`` met the two ``tdo`` stages
                   with no buffer. Slack (96 of 96), gatesim, equivalence, rtl, crossings and power
                   had passed; stopped before DRC and LVS.
``gate_r3b_new``   the flow gate with the new checks on ``r3b``: 11 pins over with ``scan_en`` free
                   and one bare input port (``trst_n``), so both fail where sign-off failed.
``r3c``            the ECO stage with the scan enable's leaves made ``sg13g2_buf_8`` where their
                   loads see over 1.5 ns (four, worst 2.819 to 1.414 ns) and a buffer at ``trst_n``:
                   the gate passed, and sign-off's electrical check 46 of 46 (own ``--out``). The
                   release layout.
================== ======================================================================================

The release layout, ``r3c``, by the flow gate and the own checks:

================================== =================== ==================
Figure                             r3c                 limit
================================== =================== ==================
setup, flow gate (slow)            +0.115 ns           >= 0
hold, flow gate (fast)             +0.048 ns           >= 0
``clk`` skew at slow / fast        0.289 / 0.213 ns    0.3 ns
``clk`` insertion at slow          2.988 ns            3.0 ns
utilization                        62.22%              61.5 to 62.5%
hold buffers                       1.24% of cell area  2%
scan chains                        8 x 827, 8 x 826    within 1%
spare reach                        251.0 um, 4 cells   250 um, listed
                                   over                as open
decap cells                        129,320, 3.854 nF
decap swap                         82,031 fill cells,
                                   2.550 nF, 0.057 mW
================================== =================== ==================

The spare reach is listed in ``signoff/pending`` (``spare_reach``): three
slew buffers and a field register of bin 1's channel, near (1760, 878) um,
stand 250.3 to 251.0 um from the nearest group's centre.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``3bdfef5``, with
an empty HOME (``signoff_27``), rebuilt ``r3c`` bit for bit (final DEF
``80164e9b``) and exited 0 after 5,502 s:

::

   PASS  electrical   46 of 46 items passed, 916 s
   PASS  slack        96 of 96 items passed, 922 s
   PASS  crossings    15 of 15 items passed, 900 s
   PASS  lvs          12 of 12 items passed, 1579 s
   PASS  ir           2 of 2 items passed, 1614 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  routing      6 of 6 items passed, 2499 s
   SIGNOFF PASS irkutskel_dpp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

========================================= ===================================
Figure                                    signoff_27
========================================= ===================================
setup / hold, worst mode and corner       +0.190 / +0.051 ns
power, full-rate window                   113.8 mW (macros 19.9 mW, clock
                                          32.5 mW, leakage 0.118 mW)
static drop, full-rate                    0.953% VDD (11.4 mV), 0.729% VSS
peak (self-test window)                   182.9 mW, 1.385% VDD, 1.312% VSS
mutants                                   26 of 30, 20 of 20 in control
coverage                                  lines 99.130%, branches 97.517%
MBIST on the netlist                      8,246 cycles, 15 fault runs pass
dynamic drop, search start                257.3 mV, 0.912 V (listed)
dynamic drop, self-test start / group     183.3 / 216.2 / 179.9 mV (listed)
change / steady
calibration against static drop           0.880 VDD, 1.195 VSS
========================================= ===================================

The lock check is not applicable in a clone outside the project's folder;
``signoff lock`` in the project passed (59 of 59 files). ``make handoff`` on
the same clone wrote and read back every view, with read-back slack within
0.118 ns of the flow's (``handoff_16``, 466 s). The own equivalence proof
exited 0 (``equiv_r3c``: 23 s and 5 s). Not run on release 1.6: the release
bars (``signoff run --release``), the kit's density deck and its extra DRC
rules.
