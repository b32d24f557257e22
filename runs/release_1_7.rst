Release 1.7: the MBIST outcome decided at a test's end, on a new layout
=======================================================================

Release 1.7 mends the self-test result once more. Release 1.6 held the
result while the TAP was in Capture-DR and, when the hold ended, judged a
test that had ended in the meantime by what it sampled then. An ``rst_n``
after the end but during the hold therefore turned a finished test into an
aborted one and dropped its fail bits, which ``tck`` stopped in Capture-DR
makes as long as the host likes. The controller now decides at the end
whether a test finished (``finished``, cleared while a test runs and set
when its end is seen with ``done`` high), and chooses ``aborted`` and the
copied fields by it. Its level stages sit behind a new wrapper,
``sync_2ff_noreset``, and its ``trst_n`` stage behind ``reset_sync``, which
``test_mode`` bypasses like every other reset synchronizer. The new
registers and the rewired stages need a new layout, made by the whole flow.
The runs used 8 threads.

RTL and tests
-------------

The MBIST unit bench gained one test, written from the interface:
``tck`` stops at 0 in Capture-DR of MBIST_STATUS 3,000 cycles into a test
that finds a planted fault on page 5 at address 35, ``rst_n`` comes 200
cycles after the test's end and ``tck`` runs again 500 ns later. A second
case has no fault, with the stop drawn from 500 to 3,500 cycles into the
test and ``rst_n`` from 0 to 3,000 cycles after its end.

============================= ================================ ==================
Case                          RTL of release 1.6 (``70194d0``) mended RTL
============================= ================================ ==================
fault on page 5, address 35   0x0000000008 (``aborted`` 1),    0x08CA000204
                              expected 0x08CA000204
no fault                      0x0000000008, expected 0         0x0000000000
============================= ================================ ==================

On the RTL of release 1.6 the test failed on seeds 1 to 5 (16 errors each)
with every other test passing; on the mended RTL the whole bench passes on
seeds 1 to 5. The first capture after ``tck`` runs again reads the result
held at the entry (0x0000000001, busy), as the interface allows. The
locked bench passes its 12 runs on the RTL in four states (35 s), and the
four unit benches pass (``make unit-benches``).

The first sign-off of the new layout (``signoff_28``, below) found one new
survivor among the mutants: the result hold's second stage stuck at 0
(number 18 of the draw over all modules, and 94 of the control draw), so
the draw over all modules reached 25 of 30, under the 26 needed. No run of
the main bench stopped ``tck`` in Capture-DR while a test ended. The
interface now states that the capture after such a stop reads the result
as it stood at the entry. A check of it in the main bench's ``tap`` run
caught both mutants (26 of 30 and 20 of 20) in ``signoff_29``, but
the main bench is a locked file, so the check moved to a bench of its own,
``tb/mbist_hold_tb.sv``, which the sign-off runs as an extra bench. Its two
runs (a test that ends, and one that ``rst_n`` cuts short, while ``tck``
stands in Capture-DR) take 0.2 and 0.1 s. The held capture must read
0x0000000001 and the next one 0x0000000002 or 0x0000000008. With it the
sign-off's lock, design, bench, mutant and coverage checks passed (own
``--out``): 26 of 30 and 20 of 20, both mutants caught by the cut-short
run, whose held capture read 0x0000000008 on the mutant. The bench failed
when the held capture was expected as 0x0000000002. An extra bench does
not count at a release run, where the main bench alone gives 25 of 30 (83.3%)
and 19 of 20. The unit test above now requires the held capture to read
0x0000000001 as well.

Layout runs
-----------

================== ======================================================================================
Run                What it decided
================== ======================================================================================
``r5``             the whole flow on the mended RTL with the settings of release 1.6. The repair on
                   the global routes took a different course on the new netlist: from -0.745 ns it
                   buffered (rows ``2b`` and ``3b``: 6,295 buffers inserted, 2,052 removed, 12,024
                   cells upsized, +2.0% of the area) to -0.002 ns, where release 1.6's run had
                   stopped by sizing at -0.207 ns. Gate setup +0.062 ns and hold +0.057 ns, skew
                   0.270 ns, but utilization 63.20%, over the 62.5% bound. Spare reach 248.1 um.
``r5a``, ``r5b``   the global-route stage again from the same tree with a setup margin of -0.25 and
                   -0.20 ns, side by side. The global routes time the worst paths 0.22 to 0.34 ns
                   slower than the routed layout, and release 1.6 closed from -0.207 ns. Both
                   repairs stayed with sizing (``r5a`` 1,291 cells to -0.271 ns, ``r5b`` 1,540 to
                   -0.245 ns, +0.1% each) at 62.2% before the routed ECO.
================== ======================================================================================

Both finished layouts passed the flow gate and the own checks:

================================== =================== =================== ==================
Figure                             r5a (-0.25 ns)      r5b (-0.20 ns)      limit
================================== =================== =================== ==================
setup, flow gate (slow)            +0.078 ns           +0.096 ns           >= 0
hold, flow gate (fast)             +0.050 ns           +0.064 ns           >= 0
``clk`` skew at slow / fast        0.246 / 0.189 ns    0.264 / 0.179 ns    0.3 ns
``clk`` insertion at slow          2.827 ns            2.849 ns            3.0 ns
utilization                        62.11%              62.11%              61.5 to 62.5%
hold buffers                       1.45%               1.45%               2%
spare reach                        248.0 um            248.0 um            250 um
================================== =================== =================== ==================

``r5b`` had the better slacks, so the flow's margin is now -0.20 ns. Its
routed ECO delayed 1,122 and then 49 early leaves, made two leaves of the
scan enable's tree ``sg13g2_buf_8`` and found no bare input port, and the
spare reach passed, so its open item is dropped. The own equivalence proof
exited 0 (``equiv_r5b``, 21 s). ``r5b`` passed sign-off's checks in
``signoff_28`` and ``signoff_29`` but for the mutants (below), but CI on it (``ci21``) failed the
floorplan check on the placed layout: a bin of bin 1's channel at (1660,
722) um held 65.4% against the 65% limit. That bin holds 50 of the
table write-data registers of bins 0 and 1 and 71 slew buffers that the
repair after placement added beside them, on a global placement spread to
60%. The runs above had not run that check.

================== ======================================================================================
Run                What it decided
================== ======================================================================================
``r6``             global placement spread to 58% (``PLACE_DENSITY``), from the same grid, then
                   the whole flow on: the floorplan check passed with 61.4% at that bin, 48.9% mean
                   in the channel. Repair on the global routes by sizing alone to -0.342 ns. Gate
                   setup +0.035 ns, hold +0.052 ns, skew 0.281 ns, insertion 2.960 ns,
                   utilization 62.18%, hold buffers 1.31%, spare reach 248.1 um. The release layout.
``r6b``            the same at 56%, side by side: 60.7% at the densest bin, but the flow gate failed
                   in the bist mode (setup -0.625 ns, hold -2.047 ns at slow). Not looked into
                   further, since ``r6`` passed.
================== ======================================================================================

The ECO stage of ``r6`` delayed 1,598 and then 596 early leaves (skew 0.458
to 0.286 ns before the last resizing) and made one leaf of the scan
enable's tree ``sg13g2_buf_8``. The decap swap replaced 80,576 fill cells
(2.465 nF), for 127,513 decap cells and 3.715 nF in all. The chains are 8
of 827 and 8 of 826 flops. The own equivalence proof exited 0
(``equiv_r6``, 27 s).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``4396ce8``,
with an empty HOME (``signoff_28``), rebuilt ``r5b`` bit for bit (final DEF
``f4042434``) and failed on the mutants alone (25 of 30, see above). Under
the shell's ``-e`` the failing sign-off also stopped ``make signoff`` before
the peak drop and the dynamic analysis, which then ran on the same clone
(both passed, the dynamic analysis with its misses listed). ``make signoff``
now runs every step and prints each status.

``signoff_29``, from a clean clone of ``f8548a2`` with the check in the main
bench, rebuilt ``r5b`` bit for bit again and gave SIGNOFF PASS with 28 checks,
but the main bench is locked (``signoff lock`` in the project failed on it),
so that run was stopped in the peak drop and does not count.

``signoff_30``, from a clean clone of ``3afdbe1`` with the check in its own
bench, was stopped while its sign-off ran, when ``ci21`` on the same commit
failed the floorplan check.

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``d0bab7b``,
with an empty HOME (``signoff_31``), rebuilt ``r6`` bit for bit (final DEF
``b068e348``). The sign-off command passed, and so did the own checks, the
netlist simulations and the peak drop. The own dynamic analysis failed its
calibration guard (``signoff: own checks 0, sign-off 0, peak drop 0,
dynamic drop 2``), so ``make signoff`` exited 2 after 6,390 s:

::

   PASS  gatesim      24 of 24 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 861 s
   PASS  electrical   46 of 46 items passed, 997 s
   PASS  slack        96 of 96 items passed, 1030 s
   PASS  crossings    15 of 15 items passed, 416 s
   PASS  ir           2 of 2 items passed, 1856 s
   PASS  lvs          12 of 12 items passed, 1918 s
   PASS  drc          3 of 3 items passed, 2048 s
   PASS  routing      6 of 6 items passed, 2813 s
   SIGNOFF PASS irkutskel_dpp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

========================================= ===================================
Figure                                    signoff_31
========================================= ===================================
setup / hold, worst mode and corner       +0.074 / +0.050 ns
power, full-rate window                   112.0 mW (macros 19.9 mW, clock
                                          30.9 mW, leakage 0.115 mW)
static drop, full-rate                    0.951% VDD (11.4 mV), 0.716% VSS
peak (self-test window)                   181.4 mW, 1.446% VDD, 1.294% VSS
mutants                                   26 of 30, 20 of 20 in control
coverage                                  lines 99.128%, branches 97.523%
MBIST on the netlist                      8,246 cycles, 15 fault runs pass;
                                          self-test power 1.614 times full rate
dynamic drop, search start                232.3 mV, 0.936 V (listed)
dynamic drop, self-test start / group     169.2 / 255.2 / 164.7 mV (listed)
change / steady
own grid against sign-off's static drop   0.910 VDD, 1.217 VSS (guard: within
                                          20%), so the analysis failed
========================================= ===================================

The lock check is not applicable in a clone outside the project's folder;
``signoff lock`` in the project passed on the release commit (59 of 59 locked
files). ``make
handoff`` was not run on release 1.7. Not run either: the release bars
(``signoff run --release``, whose mutant check would count the main bench
alone), the kit's density deck and its extra DRC rules.
