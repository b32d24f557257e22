Trial placement at full size
============================

Run ``place_1`` took the netlist of run ``synth_3`` (142,024 cells) through
the floorplan, scan replacement, power grid and placement with timing repair,
at 4 threads. Timing is at the slow corner (1.08 V, 125 C) with ideal clocks,
scan flip-flops in place, the datapath clock gate, 5% OCV and 200 ps of setup
uncertainty.

================================== =====================================
Figure                             Value
================================== =====================================
die                                3272.16 x 2044.98 um, 6.692 mm2, 1.60:1
utilization planned, as placed     62.2%, 58.2%
cell area after placement          2.171 mm2 (15.7% over synthesis)
engine channel density             46 to 47% mean, 53.8% in the densest
                                   100 um bin (limit 65%)
setup WNS, TNS                     +0.107 ns, 0
routing demand at global route     20.2% of the resource, no overflow,
                                   0.7% of the die above 100%
================================== =====================================

Worst setup endpoints in ``clk``::

   u_evt_build.u_queue.entry[0][45]/D          6.049    5.942    0.107 (MET)
   u_evt_build.u_edge_fit.phase[2]/D           6.109    5.896    0.213 (MET)
   u_evt_build.u_edge_fit.phase[3]/D           6.111    5.897    0.214 (MET)
   g_chan[1].u_chan_fe.gain_term[24]/D         6.104    5.848    0.256 (MET)
   g_chan[1].u_chan_fe.tail[18]/D              6.102    5.842    0.261 (MET)

The queue's write of the event record and the fine-phase search in the event
builder are the worst, then the tail engine of each channel front end. The
SRAM read paths had 0.185 ns before the capture registers were held at their
macro pins during global placement, and 0.707 ns after.

Not checked at this stage: hold (SRAM inputs miss by up to 0.69 ns with ideal
clocks and are repaired after the tree), shift and capture slack, and the
placement of the sequencer, MBIST controller and TAP, which the placer put at
the east side rather than beside the west edge of the macro field.
