Static drop at full-rate power and the TopMetal1 strap width
=============================================================

Sign-off had judged the static drop at the power averaged over the whole
workload run, 127 mW on layout ``route_7``, table load and idle time
included. The limit of 1.6% per rail holds at full-rate power, which the
workload's full-rate window gives: about 164 mW at typical, 1.29 times more.
On the grid of ``route_7`` (4 um TopMetal1 straps, Metal5 straps across the
core) the measured 1.30% on VDD and 1.34% on VSS then scale to about 1.68%
and 1.73%, over the limit.

Choice of the change
--------------------

The drop of ``route_7`` was mostly current spreading from the six point taps
along the TopMetal1 straps that carry them. Two changes were weighed. Denser
Metal5 straps take more of Metal5, the only signal layer over the macros.
Wider TopMetal1 straps take nothing from the signal layers, provided the via
stacks under them keep their width, so that Metal2 to Metal4 lose no more
tracks. The straps were widened from 4 to 8 um, and the connection from
Metal1 to TopMetal1 is held to 10 cuts a via (``-max_columns 10``), as under
a 4 um strap.

The estimate that chose it
--------------------------

``make drop-estimate`` runs the static drop analysis on a placed layout,
with every net at 10% activity, at the slow corner, and each rail fed at its
six taps as the grid stage placed them. It was run on the layout after the
clock tree (stage ``5_2_test_hold``) with the new outline, once with 4 um
straps (``STRAP_WIDTH=4.0``) and once with 8 um straps. A first try on the
stage before the tree read 24% on VDD at one cell: the ungated clock gate
drove the whole datapath's clock net without a tree, so that stage was not
used.

======= ================ ================ ===========
Rail    4 um straps      8 um straps      Ratio
======= ================ ================ ===========
VDD     3.69% (39.9 mV)  2.64% (28.5 mV)  0.71
VSS     3.64% (39.3 mV)  2.63% (28.4 mV)  0.72
======= ================ ================ ===========

The estimate reads much higher than sign-off, because every net toggles at
10%, so only its ratio was used: 1.68% and 1.73% times about 0.72 gives an
expected 1.20% and 1.25% at full-rate power, under the limit of 1.6%.

Result
------

Sign-off's power and ir checks of the whole run ``signoff_8`` on layout
``route_13``, over the workload's full-rate window (778,690 to 1,371,701 ns
of the run, 160.2 mW at typical):

=============================== =============== ================== ===========
Figure                          estimate        ``signoff_8``      limit
=============================== =============== ================== ===========
static drop, VDD                about 1.20%     1.062% (12.7 mV)   1.6%
static drop, VSS                about 1.25%     1.035% (12.4 mV)   1.6%
=============================== =============== ================== ===========

The worst points lie in the west region, 420 to 490 um west of the nearest
tap strap and about 900 to 1,200 um from the taps in y: VDD at
``clkbuf_leaf_34_clk`` (29.7, 891.6 um) and VSS at ``_166535_`` (111.7,
1213.1 um). The drop came out under the estimate, because the estimate's
starting point, ``route_7``'s 1.30% and 1.34%, had been measured on a larger
die with more cells. The Metal5 straps of the core are unchanged, so the
signal layers keep the tracks they had.

The MBIST run
-------------

MBIST draws its current in the SRAMs of one macro group at a time, which the
functional current map does not show. Sign-off's power and ir checks ran once
more on the bench's ``mbist`` run of the final netlist (``signoff_9``, with
``-D power_run=test=mbist -D power_from=mbist_window_start_ns -D
power_to=mbist_window_end_ns`` and an ``--out`` of its own), over the window
from the TAP update that starts the test to its end:

=============================== ===================== ======================
Figure                          MBIST window          scaled to 200.3 mW
=============================== ===================== ======================
power                           189.9 mW              1.25 x 160.2 mW
static drop, VDD                1.407% (16.9 mV)      1.484%
static drop, VSS                1.319% (15.8 mV)      1.391%
=============================== ===================== ======================

The drop is scaled by 1.25 times the full-rate power over the MBIST power
(1.055) and held to 2%, which both rails meet. The worst points lie between
the macro columns: VDD at ``_161259_`` (2369.3, 876.5 um) and VSS at
``clkbuf_leaf_9_sram_clock`` (2190.0, 1145.0 um).
