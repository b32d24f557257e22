Release 1.2: the completed testbench
====================================

Release 1.2 keeps the layout of release 1.1 (``b5``) and completes the
testbench: the weaknesses that the bench listed of its own are closed or
covered elsewhere, and the design did not change. The whole sign-off ran
from a clean clone with its own build folder and 8 threads, and rebuilt the
layout bit for bit (final DEF ``459111db...``, as ``b5``).

Runs
----

=============== ============ ===========================================================
Run             Commit       What it decided
=============== ============ ===========================================================
``so_func1``    ``521f424``  bench, mutants and coverage with the new runs: mutant 97
                             of the ``control`` draw caught by ``reg_resets``, 19 of
                             20 and 26 of 30
``signoff_17``  ``a0c076a``  ``make signoff --record``: ``SIGNOFF PASS``, 29 checks,
                             every own check and netlist simulation passed
``signoff_18``  ``05fc9f9``  the release run: ``SIGNOFF PASS`` with the release bars,
                             release 1.2
=============== ============ ===========================================================

What the bench gained
---------------------

``so_func1`` was ``signoff run --only bench,mutants,coverage`` with an
``--out`` of its own, on the bench with the new ``reg_resets`` run, the
run-level rule in ``mbist`` and the ``calib_sweep`` tables loaded. Its
mutants file shows the survivor of release 1.1 caught::

   97,control,caught,test=reg_resets,"rtl/reg_port.sv:88: 'core_ready && !ack_seen' stuck at 1, in the logic of u_reg_port.ready"

A copy of ``reg_port.sv`` with that term removed fails ``ack_in_core_reset``
and ``rr_no_ack_in_reset``: a staged row write and a held-word read are
acknowledged at the third and fourth ``clk_reg`` edges of the core reset.
Without the reset sweep, the back-to-back part fails ``rr_b2b_read`` at 8 ns
with stale read data, and passes at 40 ns, where the clk side's acknowledge
has cleared before the next request can be taken.

The first ``reg_resets`` held ``reg_req`` for no extra cycle in its reset
trials, because the bench's handshake monitor failed any ``reg_ack`` from the
third edge of ``rst_n``. The specification lets an acknowledge that rose
earlier stay high until ``reg_req`` falls, and the interface said only that
``reg_ack`` stays low. The monitor now fails a rise from that edge, or a high
acknowledge with ``reg_req`` low, and the swept accesses hold ``reg_req`` 0
to 3 cycles: 45 early acknowledges are held past the third edge, with the
run passing (design review DR-33).

======================================= ================== ==================
Figure                                  1.1 (``signoff_16``) 1.2 (``signoff_17``)
======================================= ================== ==================
bench runs                              10                 11
bench checks, each seen to fail         264                292
``control`` draw caught                 18 of 20           19 of 20
first draw caught                       26 of 30           26 of 30
line coverage                           99.104%            99.104%
branch coverage                         97.479%            97.689%
bench runs passing in four states       1 (``workload``)   11 of 11
memory-fault runs on the netlist        1                  15
counter logic                           not reached        proved
======================================= ================== ==================

The branch now covered is the register port's hold of ``reg_ack`` while
``reg_req`` stays high. Survivors, each with its reason in ``tb/README.rst``:
the four of the first draw (2, 20, 30 and 31), which change no output that
the documents define, and 108 of the ``control`` draw, bit 17 of the
``lowe_count`` increment, which needs 131,072 low-energy events and which
the counter proof fails on.

``signoff_17``: the whole sign-off
----------------------------------

``make signoff --record`` at ``a0c076a`` took 52 minutes: 7 for the layout,
11 for the own checks and netlist simulations, and 34 for the sign-off
command. The own checks and netlist
simulations gave::

   area: PASS hold buffers 1.33% of the cell area (limit 2.0%)
   area: PASS core utilization 61.73% (band 61.5% to 62.5%)
   clocks: PASS
   scan chains: PASS, description in build/flow/scan_chains.json
   sim-bench: exit 0 after 11 s            (11 passed, 0 failed)
   reset check: 6 passed, 0 failed         (RTL and final netlist)
   scan shift: 23 passed, 0 failed
   MBIST: 18 passed, 0 failed              (clean, 15 fault runs, length, activity)
   FIGURE mbist_power_ratio 1.165
   SIGNOFF PASS irkutskel_dpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Each of the fifteen fault runs reported its page and first failing address
through ``MBIST_STATUS`` in 8,246 ``clk`` cycles, as the clean run. The
timing, power and drop figures equal those of release 1.1, since the layout
is the same: setup +0.240 ns, hold +0.079 ns, 163.0 mW, 1.096% and 1.068%.
The sign-off's bench check took 41 s of wall time in this run, beside the
other checks; alone (``so_func1``) it took 31 s with its build, and the
eleven runs take about 10 s together in ``tb/run_bench.sh``.

``signoff_18``: the release run
-------------------------------

``signoff run signoff/irkutskel_dpp.toml --release`` with its own ``--out``
ran at ``05fc9f9`` from a clean clone with its own build folder, after
``make THREADS=8 gds`` had rebuilt the layout there (the machine had been
replaced, so nothing was reused). The rebuilt final DEF hashed
``459111db...``, as ``b5``. The run took 37 minutes, 7 of them for the
layout, and gave::

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  slack        96 of 96 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       27 of 27 items passed
   setup_slack_ns=0.23982 hold_slack_ns=0.07921 power_mw=163
   SIGNOFF PASS irkutskel_dpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report lists nothing as not run, and ``signoff/pending`` has no row. The
record check's 27 items are the 25 figures of ``runs/signoff.csv`` from
``signoff_17``, each within 2%, and two items that no figure is missing on
either side. Release 1.1 recorded 21 figures; the four new ones are the
cycles at which the ``mbist`` run raises the run level (start, middle and
late) and its margin to the end of the test.

Not run here
------------

``make handoff`` was not run again: the netlist and the layout are those of
release 1.1, whose hand-off run ``handoff_b5`` stands. The kit's extra DRC
rules were not run again for the same reason (``drc_extra_2``). The hand-off
script was read again against the sign-off command's corrected note on timing
views: it already writes each corner's model (functional, shift and capture)
in a session of its own, with one corner loaded, so ``handoff_b5``'s models
carry each corner's own delays.
