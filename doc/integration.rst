Irkutskel-DPP integration notes
===============================

Irkutskel-DPP is one hard block of the detector-module chip. It sits between
the ADC block on its west side and the coincidence unit on its east side. You
place it as delivered, with the ADC bus facing west, feed it at its supply
taps on the north and south edges, and connect its signal pins at the edges.

Outline and pins
----------------

The block is a rectangle of 3181.44 x 1988.28 um (6.326 mm2), 1.6 times as
wide as tall, with its origin at the south-west corner. The specification
derives the size in its section Floorplan. Inside the outline the block uses
Metal1 to Metal5 for signals and TopMetal1 for its supply straps, and the
abstract (LEF) blocks Metal1 to TopMetal1 over the whole die. TopMetal2 is
left to the chip.

Release 1.4 changed the outline: its base layout carries 117 groups of
spare cells (28,871 um2), and the die was sized again with them at 62%
utilization. Release 1.3's block was 3168.96 x 1980.72 um. The pins keep
their order and sides, the west and east pins their share of the core
height, and the north pins their span, so the chip moves the east edge
12.48 um east and the north edge 7.56 um north. The document *Irkutskel-DPP
pin table* was written again from the new layout.

Every signal pin is a shape 0.2 um wide and 1 um deep at the die edge, on the
routing track grid. Connect to it on its own layer from outside the die.

========== ========= ===== ======================================================================
Side       Layer     Pins  Pins, in order
========== ========= ===== ======================================================================
west       Metal3    193   ``adc_data[0]`` to ``adc_data[95]``, ``adc_valid``, ``adc_data[96]`` to
                           ``adc_data[191]``, from the south, over the full height of the core
east       Metal3    65    ``evt_data[0]`` to ``evt_data[63]``, ``evt_valid``, from the south,
                           over the middle half of the height
north      Metal2    123   ``clk``, ``rst_n``, ``clk_reg``, ``rst_reg_n``, the register port,
                           ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,
                           ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, from the west,
                           within 1310 um of the die's west edge
north      TopMetal1 6     supply taps, three for each rail
south      TopMetal1 6     supply taps, three for each rail
========== ========= ===== ======================================================================

The position, width and layer of every pin are in the document
*Irkutskel-DPP pin table*, which is generated from the routed layout. The
ports and their functions are in the document *Irkutskel-DPP interface*,
section Ports.

Supply
------

The block has one supply, ``VDD`` at 1.2 V nominal, and its ground ``VSS``.
Each rail enters at six taps on TopMetal1, each 8.0 um wide and 5 um long,
at the ends of the block's TopMetal1 straps. The south taps span y = 0 to
5 um and the north taps y = 1983.28 to 1988.28 um.

====== ====================================================
Rail   Tap centres in x (um), north and south alike
====== ====================================================
VDD    515.08, 1573.48, 2631.88
VSS    552.88, 1611.28, 2669.68
====== ====================================================

Connect the chip's TopMetal2 grid to every tap. The block's static drop is
computed with the current entering at these twelve taps alone. It is held to
1.6% of the supply on each rail at full-rate power (109.8 mW at the typical
corner in release 1.5). The memory self-test is the peak by sign-off's power
analysis: it draws about 1.63 times the full-rate power, and its own drop is
held to the same 1.6%. The drop of the chip's grid adds to that of the
block, so the chip's drop budget must leave the block its share.

The block's droop budget assumes that the chip delivers at least 1.164 V
(1.2 V less 3%) at the taps at every instant, its own TopMetal2 drop and the
package's droop included. Hold the taps to that in your chip's analysis, and
give the block's taps the chip's decoupling, since the block's own analysis
holds the taps ideal.

The block's own dynamic analysis (``make dynamic-drop``) finds a dip of up to
298 mV below the cycle's mean at large clock and repair buffers in the burst
after each clock edge, and 110 to 139 mV at the 99th percentile across the
die, against its budget of 36 mV (specification, Power integrity). This is
an open item of the block: its Metal1 rails reach the straps only every
75.6 um. Take it into account in the chip's timing margins, or ask for the
denser grid of a later release. Release 1.5 holds 3.84 nF of decap cells
between the rails, 5.7 to 6.8 nF with its quiescent nodes, n-wells and grid.

.. image:: images/dynamic_full_rate.png
   :alt: worst dip per 8 um tile at the search start, release 1.5
   :width: 600

The map gives the worst dip per 8 um tile in the full-rate window around a
search start (run ``dyn_15``, ``make dynamic-drop`` on the release
layout). The SRAMs are dark grey, and the taps are boxed on the north and south edges. The self-test's maps are in the run's
folder (``build/dynamic``).

Clocks and resets
-----------------

============ ============ ============ ============================================
Clock port   Period       Scan period  Logic
============ ============ ============ ============================================
``clk``      6.666 ns     20 ns        datapath, tables, MBIST, settings
``clk_reg``  40 ns        20 ns        register port handshake and staging
``tck``      50 ns        20 ns        TAP controller and its data registers
============ ============ ============ ============================================

In use the three clocks are independent and asynchronous to each other. On
the tester, in the shift and capture modes, all three ports take one 50 MHz
clock in phase. The block divides and generates no clock. The constraints
assume that every input is driven by an ``sg13g2_buf_4`` and that every output
drives 20 fF.

The resets are asynchronous and active low. What each does alone is in the
document *Irkutskel-DPP interface*, section Resets seen from the ports.

============= ======== ================= ============================================
Reset         Domain   Minimum length    Release
============= ======== ================= ============================================
``rst_n``     clk      160 ns            synchronized in the block
``rst_reg_n`` clk_reg  80 ns             synchronized in the block
``trst_n``    tck      100 ns            asynchronous, with ``tms`` held high
============= ======== ================= ============================================

The minimum lengths count with the clocks running, because the resets clear
synchronizers and handshakes in every clock they reach. ``rst_n`` must last
24 ``clk`` cycles and 4 ``clk_reg`` cycles, which 160 ns covers at the
functional rates. Keep ``tms`` high while ``trst_n`` is released, so that the
TAP stays in Test-Logic-Reset. With ``test_mode`` high the reset
synchronizers are bypassed, and the tester then changes the resets only while
the clocks are stopped.

Timing at the pins
------------------

Input budgets are the time that the chip may spend after a clock edge before
the input settles at the pin. Output budgets are the time that the chip needs
after the pin, before the next edge. Hold is checked against a delay of 0 at
every pin.

=================================================== ============ ================= ===================
Pins                                                Clock        func, bist, tap   shift, capture
=================================================== ============ ================= ===================
``adc_data``, ``adc_valid`` (in)                    ``clk``      2.7 ns            9.0 ns
``evt_data``, ``evt_valid`` (out)                   ``clk``      3.3 ns            9.0 ns
``reg_req``, ``reg_we``, ``reg_addr``,              ``clk_reg``  16 ns             9.0 ns
``reg_wdata`` (in)
``reg_ack``, ``reg_rdata`` (out)                    ``clk_reg``  16 ns             9.0 ns
``tms``, ``tdi`` (in)                               ``tck``      22.5 ns           9.0 ns
``tdo``, ``tdo_en`` (out)                           ``tck``      22.5 ns           9.0 ns
``test_mode``, ``scan_en``, ``scan_in`` (in)        ``clk``      3.0 ns            9.0 ns
``scan_out`` (out)                                  ``clk``      3.0 ns            9.0 ns
=================================================== ============ ================= ===================

The ADC, event and register port budgets are the block's locked limits. The
TAP and scan pins, and every pin in the shift and capture modes, get 45% of
their clock's period. ``tdo`` and ``tdo_en`` change on the falling edge of
``tck`` and are taken on its next rising edge. Each reset is bounded from its
pin by one period of the clock it resets, in every mode, and has no hold check
because it is asserted at any time.

The budgets count from the clock edge as it reaches the block's own
registers, at the mean arrival of the clock tree, which is about 2.64 ns
after the ``clk`` pin at the slow corner (1.20 ns at the fast corner). The
225 clock gates of the block stand inside its tree, so the chip sees one
clock load per clock pin. They do not count from the clock pin. The
block was timed with a setup uncertainty of 0.2 ns, a hold uncertainty of
0.05 ns and 5% on-chip variation on cells and wires. Time the chip with the
Liberty models of the block, whose arcs run from the clock pin and so include
the insertion delay.

Test
----

The five modes and the levels of ``test_mode`` and ``scan_en`` in each are in
the document *Irkutskel-DPP specification*, section Modes. Tie ``test_mode``
and ``scan_en`` low in use.

Scan
   Scan shift runs with ``test_mode`` and ``scan_en`` high and the three clock
   ports on the tester clock. Sixteen chains run from ``scan_in[i]`` to
   ``scan_out[i]``. Chains 0 to 7 hold 827 flip-flops and chains 8 to 15 hold
   826, the spare flip-flops included, so 827 shift cycles load every chain. Chain 0 starts with the
   ``tck`` flip-flops and chain 1 with the ``clk_reg`` flip-flops, and each
   has a lockup latch (``sg13g2_dllrq_1``) where it changes to ``clk``. The
   latch is transparent while its launching clock is low, so the bit crosses
   half a cycle later and the next clock cannot race it. Every other chain
   holds ``clk`` flip-flops only. Capture runs with ``test_mode`` high and
   ``scan_en`` low, with the reset synchronizers bypassed; the two-stage
   synchronizers of the crossings stay in the path. The falling-edge ``tdo``,
   ``tdo_en`` and MBIST run-level stages of the TAP are in no chain,
   because the kit has no falling-edge scan flip-flop. Each ``scan_out`` is
   gated with ``test_mode``, so it stays low in use.

   The scan-chain description lists each chain's cells in shift order from
   ``scan_in``, its clock segments and lockup latches, and the stages kept
   out of the chains with the reason. ``make scan-description`` writes it to
   ``scan/irkutskel_dpp_chains.json``, and the hand-off carries a copy.

TAP
   The TAP follows 1149.1 with a 4-bit instruction register. ``tdo`` and
   ``tdo_en`` change on the falling edge of ``tck``, ``tdo_en`` is high only in
   Shift-IR and Shift-DR, and ``tdo`` is 0 whenever ``tdo_en`` is low. Connect
   ``tdo_en`` to the enable of the chip's TDO driver, which must be high
   impedance outside the shift states.

   ============== ======= ====== ===========================================
   Instruction    Code    Length Data register
   ============== ======= ====== ===========================================
   IDCODE         0b0001  32     0x1D9D0001, selected after Test-Logic-Reset
   MBIST_CTRL     0b0100  1      MBIST run level, a rise starts a self-test
   MBIST_STATUS   0b0101  40     result of the last self-test
   BYPASS         0b1111  1      bypass, also selected by every other code
   ============== ======= ====== ===========================================

   The maker field of IDCODE is 0. It is a constant of the RTL, so another
   value needs a new build of the block.

Memory self-test
   The self-test runs March C- and a checkerboard pass on all 21 macros in two
   groups, with ``clk`` running at up to 150 MHz and ``rst_n`` released. It
   runs with ``test_mode`` low in use and with ``test_mode`` high on the
   tester (the tap mode).

   1. Select MBIST_CTRL, shift in 1 and pass Update-DR. A test starts on a
      rise of the run level, so write 0 first if the last write was 1.
      ``trst_n`` also clears the run level.
   2. Wait at least 10,000 ``clk`` cycles. The test takes about 8,200 and is
      held to at most 10,000. It starts once the search sequencer and the
      formatter are idle.
   3. Select MBIST_STATUS, pass Capture-DR and shift out 40 bits, least
      significant bit first. Capture again while ``busy`` is 1.
   4. The macros pass when ``done`` is 1 and ``fail`` and ``aborted`` are 0.

   The block keeps the result until the next test starts, across ``rst_n``
   alone and ``trst_n`` alone, but ``done`` reads 0 after ``rst_n``. Both
   resets low together, as at power-on, clear it.

   ======= ==============================================================
   Bits    Field of MBIST_STATUS
   ======= ==============================================================
   0       ``busy``, a self-test is running
   1       ``done``, the last self-test finished
   2       ``fail``, the last self-test found a fault
   3       ``aborted``, the last self-test was cut short by ``rst_n``
   24..4   fail bit of each page (page ``p`` in bit ``4 + p``)
   29..25  first failing page
   37..30  first failing address
   39..38  0
   ======= ==============================================================

   Pages 0 to 15 are the 256x64 macros (bin ``d``, macro ``m`` at page
   ``4d + m``), pages 16 to 19 the 256x16 of each bin and page 20 the 256x32.
   The self-test leaves its pattern in every table and clears ``CTRL.run``, so
   reload the tables through the register port and set ``CTRL.run`` again
   before events are taken. Events that arrive while it runs are dropped and
   counted in ``MBIST_DROPS``.

Spare cells and changes after the base layers
---------------------------------------------

The block carries 117 groups of spare cells, each with two inverters, two
NAND2, two NOR2, an AOI21, an OAI21, a 2:1 multiplexer, an XOR2, a buffer,
a hold delay cell, a clock gate and a scan flip-flop, with their inputs tied
low. Every logic cell has a group within 250 um (248.1 um at most in
release 1.7). The spare flip-flops are
clocked by ``clk``, their resets tied high, and they sit in the scan chains
like any other flip-flop, capturing 0. The instance names begin with
``spare_``, and the specification's section Spare cells gives the plan.

Release 1.7 is a new layout of the whole block, on the outline and pin
order of release 1.4, so it needs a full mask set. The chip's test
patterns must be generated again from its netlist and scan-chain
description.

Density and fill
----------------

The block is delivered without fill. Its rows hold filler and decap cells,
but no fill shapes are drawn on Activ, GatPoly or any metal, so the chip's
fill must bring each layer within the kit's density rules. Run the fill on
the merged GDS, where it sees the block's own shapes, because the abstract
blocks Metal1 to TopMetal1 over the whole die.

The deck was not run on releases 1.6 and 1.7, new layouts with as many decap
cells (129,320 and 127,513 against 130,117). It measured release 1.5's layout as follows (run
``density_15``), over its outline of 6,325,594 um2 and in windows of
800 x 800 um at a step of 400 um. A window is named by its south-west corner
in um. The decap cells raised Activ from 35.45% and Metal1 from 31.89% on
release 1.4 (``density_14``); the other layers are release 1.4's.

========= ====== ========= ======================= =============== ========== ====================================
Layer     Block  Rule      Lowest window           Highest window  Window     Fill must add over the block
                                                                   rule
========= ====== ========= ======================= =============== ========== ====================================
Activ     37.20% 35 to 55% 36.53% (2381, 800)      38.67%          25 to 65%  nothing
GatPoly   22.89% 15% min                                                      nothing
Metal1    36.98% 35 to 60% 36.21% (2381, 400)      37.91%          25 to 75%  nothing
Metal2    17.32% 35 to 60% 10.77% (0, 1188)        25.21%          25 to 75%  1,118,365 um2 (17.68 points)
Metal3    22.46% 35 to 60% 11.59% (0, 0)           33.02%          25 to 75%  793,229 um2 (12.54 points)
Metal4    19.30% 35 to 60% 10.50% (0, 0)           30.03%          25 to 75%  993,118 um2 (15.70 points)
Metal5    27.21% 35 to 60% 19.98% (0, 0)           34.01%          25 to 75%  492,764 um2 (7.79 points)
TopMetal1 21.12% 25 to 70%                                                    245,433 um2 (3.88 points)
TopMetal2 0%     25 to 70%                                                    1,581,398 um2 (25 points)
========= ====== ========= ======================= =============== ========== ====================================

No layer reaches a maximum, in total or in any window, so the fill only
adds. Metal2 to Metal5 and both top metals are under their global minimum.
Metal2 to Metal5 also have windows under the window minimum of 25%: 26, 12,
20 and 6 of the 28 windows, the worst of them 14.23, 13.41, 14.50 and 5.02
points short, with the lowest windows on the west edge. The fill must
therefore cover the whole block rather than only reach the global figure.
Activ is 2.2 points and Metal1 2.0 points over their global minimum and
every window of both is over 25%, so the block needs no Activ or Metal1
fill. TopMetal2 is the chip's own layer, and the chip's grid over the
block counts toward it.

The block was timed and extracted without fill, so the capacitance that the
metal fill adds to its wires is not in its timing models.

``make density`` measures a layout again. It runs the kit's deck with its
window minimums raised to 100%, so that the deck lists every window, and
judges each layer against the kit's own limits. The run takes about an hour
on 4 threads (3,408 s on release 1.5 beside other runs), because the deck
measures each listed window on its own.

Hand-off views
--------------

``make handoff`` builds the views from the routed layout into
``build/flow/handoff`` and reads each of them back. It needs the routed
layout (``make route``) and the static drop results of a sign-off run in
``build/signoff_full/ir``, which ``make signoff`` writes. ``make gds`` and
``make scan-description`` build the GDS and the scan-chain description on
their own.

=================== ============================================= ===============================================
View                File                                          Contents
=================== ============================================= ===============================================
layout              ``irkutskel_dpp.gds``                         the final layout merged with the kit's cell and
                                                                  SRAM layouts (``make gds``)
abstract            ``irkutskel_dpp.lef``                         outline, pins as placed, Metal1 to TopMetal1
                                                                  blocked over the die
timing models       ``irkutskel_dpp_slow.lib``, ``_typ.lib``,     the routed block on its parasitics in the
                    ``_fast.lib``                                 functional mode, at 1.08 V and 125 C, 1.2 V and
                                                                  25 C, and 1.32 V and -40 C (the SRAM views of
                                                                  the fast model are at -55 C)
scan test models    ``irkutskel_dpp_shift_slow.lib``,             the same block at the same corners in the scan
                    ``_shift_typ.lib``, ``_shift_fast.lib``,      shift and capture modes, on the tester clocks
                    ``irkutskel_dpp_capture_slow.lib``,           (see Scan test models below)
                    ``_capture_typ.lib``, ``_capture_fast.lib``
netlist             ``irkutskel_dpp.v``                           without the physical-only cells (fill)
physical netlist    ``irkutskel_dpp_physical.v``                  every placed cell
parasitics          ``irkutskel_dpp_typ.spef``, ``_slow.spef``,   extracted at nominal capacitance, and scaled
                    ``_fast.spef``                                by 1.12 and 0.88 as sign-off reads the corners;
                                                                  the outputs of unused spares drive no net and
                                                                  carry none (1,519 in release 1.4)
constraints         ``irkutskel_dpp_func.sdc``, ``_shift.sdc``,   each mode's constraints in plain SDC, as the
                    ``_capture.sdc``, ``_tap.sdc``, ``_bist.sdc`` layout was timed
scan chains         ``irkutskel_dpp_chains.json``                 the scan-chain description of the routed layout
timing reports      ``timing/summary_CORNER.txt``,                slack of every mode at each corner, read back
                    ``timing/MODE_CORNER.rpt``                    from the netlist, parasitics and constraints,
                                                                  with the worst endpoints and paths
drop report         ``drop/drop_report.txt``                      static drop of each rail from sign-off's run
drop maps           ``drop/VDD_drop.png``, ``drop/VSS_drop.png``  drop over the die for each rail
checksums           ``SHA256SUMS``                                SHA-256 of the views and the drop files
=================== ============================================= ===============================================

Scan test models
   Each timing model is written at one corner in a session of its own, from
   its mode's constraints without driving cells, so that no arc carries a
   driving cell's delay. The functional models hold ``test_mode`` and
   ``scan_en`` at 0, so they have no arcs on ``scan_en``, ``test_mode`` or
   ``scan_out``; their ``scan_in`` arcs are the scan flip-flops' own setup and
   hold checks, which the constant ``scan_en`` does not remove. Time the
   chip's scan paths with the test models:

   * The shift model (``irkutskel_dpp_shift_CORNER.lib``) is written from the
     shift mode's constraints with ``test_mode`` and ``scan_en`` left free,
     so that both pins have arcs: ``scan_en`` has setup and hold arcs to
     ``clk``, ``clk_reg`` and ``tck`` (the scan enables and the clock gates'
     test enables), ``test_mode`` has setup and hold arcs to ``clk`` and
     ``clk_reg`` (the reset bypasses) and a combinational arc to each
     ``scan_out``. ``scan_in`` has setup and hold arcs to the clock of its
     chain's first stage, and each ``scan_out`` a clock-to-output arc from
     ``clk``. With ``scan_en`` free the model also holds the capture paths,
     each pin's arcs the worse of shift and capture, so it also serves the
     change from shift to capture. ``test_mode`` is static on the tester: a
     chip that holds it at 1 may set its arcs false.
   * The capture model (``irkutskel_dpp_capture_CORNER.lib``) holds
     ``test_mode`` at 1 and ``scan_en`` at 0, as capture runs. It has no
     arcs on ``scan_en`` or ``test_mode``, and where its ``scan_out``
     clock-to-output arcs differ from the shift model's they are the
     capture paths alone.

   All three clock ports run on the 20 ns tester clock in these modes. The
   integration budgets of the shift and capture modes in the table of
   section Timing at the pins hold for the test models too.

The read-back checks the abstract's pins against the DEF, the Liberty pins
against the abstract, both netlists against the DEF, the constraints for
plain SDC, the GDS against the DEF and the chains against the netlist. It
requires an arc on every bit of ``scan_in``, ``scan_en``, ``test_mode`` and
``scan_out`` in the shift models and on every ``scan_out`` in the capture
models. It also times the netlist in every mode and matches the slack with
the flow's, and links the abstract and each timing model as a macro in a
small top, where each of those pins must start or end a setup and a hold
path in the test models. Any failed check
fails ``make handoff``, and the checksums are written only when every check
passes. The hand-off folder holds generated views only and is not kept in
the repository.

Timing against sign-off
-----------------------

The block's timing is read twice on the same routed layout. The flow reads
it at its gate on the routed layout and again when it writes the hand-off
views, and sign-off reads it in its slack check. Both read the same
constraints: the derates of 0.95 early and 1.05 late on cells and nets, on
clock and data paths alike, a setup uncertainty of 0.2 ns and a hold
uncertainty of 0.05 ns, propagated clocks, and the removal of clock
reconvergence pessimism (CRPR). They differ in the standard-cell Liberty and
in the extraction, as set up until release 1.4:

======================= ============================================= =============================================
Setting                 Flow and hand-off views                       Sign-off
======================= ============================================= =============================================
standard-cell Liberty   the kit's views, revision 0.1.4               the flow platform's copy, revision 0.1.3
input capacitance       a range on each input pin (392 of the 412     one value on each input pin
                        ranges have two ends), the upper end on late
                        paths and the lower end on early ones
SRAM Liberty            the kit's views                               the same tables
parasitics              the router's extraction with the kit's rules, OpenRCX with the same rules, capacitance
                        capacitance times 1.12 (slow) and 0.88 (fast) times 1.12 and 0.88
sessions                one, five modes at two corners                one for each mode and corner, three corners
======================= ============================================= =============================================

On release 1.4 the flow's worst setup endpoint,
``g_bin[1].u_lk_engine.square[7][11]``, reads +0.046 ns at the flow's gate
and +0.386 ns at sign-off. Both sides take the same path from
``g_bin[1].u_tab_bin.row_data[114]``, with these figures in ns:

============ ======== ====== ====== ====== ======= ====== =========== =======
Side         Slack    Cells  Wires  Launch Capture CRPR   Uncertainty Setup
                                    clock  clock                      time
============ ======== ====== ====== ====== ======= ====== =========== =======
sign-off     +0.386   5.393  0.033  2.874  2.449   0.113  0.200       0.343
flow         +0.046   5.683  0.035  2.915  2.423   0.133  0.200       0.344
============ ======== ====== ====== ====== ======= ====== =========== =======

The cell delays make 0.290 ns of the 0.341 ns. The register and the 27 small
gates behind it drive short wires, so the input pins are about half of every
load. The upper end of their range adds about 10% to each load and about
10 ps to each stage. The clock tree adds 0.041 ns at launch and 0.026 ns at
capture, less 0.019 ns of larger CRPR credit.

Cause
~~~~~

The standard-cell Liberty makes most of the difference, and within it the
capacitance ranges alone. Each setting was changed by itself in the flow's
timing of the same layout (func mode, worst slack in ns):

=============================================== ============ ============ ============ ===========
Flow's timing                                   Setup, slow  ``square``   Setup, shift Hold, fast
                                                             ``[7][11]``  slow
=============================================== ============ ============ ============ ===========
as it runs                                      +0.046       +0.046       +0.217       +0.035
sign-off's parasitics                           +0.131       +0.131       not run      not run
the platform's Liberty, revision 0.1.3          +0.300       +0.300       +0.260       +0.071
both                                            +0.368       +0.385       +0.260       +0.064
sign-off                                        +0.368       +0.386       +0.312       +0.064
=============================================== ============ ============ ============ ===========

The other way round, sign-off's own session gives +0.132 ns at
``square[7][11]`` with the kit's Liberty, and +0.386 ns with the kit's
Liberty stripped of its capacitance ranges, which is its own figure. Of the
0.341 ns on that path, the Liberty accounts for 0.255 ns and the extraction
for 0.085 ns. The router's extraction and OpenRCX agree within 1% on nets of
20 fF and more, but the router's extraction gives the 134,883 smaller nets
a median of 8% (0.2 fF) more capacitance. The resistances agree within 1%.

With both settings changed, the flow's paths match sign-off's within 3 ps at
every endpoint in the tables below except ``tdo`` and ``tdo_en``. There the
two timers read the budget of an output port against its reference register
differently: the router's timer takes the register's early arrival with the
CRPR credit, and sign-off's timer its late arrival without it, so the flow
reads those two ports 0.052 ns worse. The derates, uncertainties, slews and
port constraints are the same on both sides.

The gap between the two worst slacks therefore follows the worst path and is
no fixed offset. Deep logic of small cells gains 0.23 to 0.31 ns of cell
delay, while the tables' reset pins, reached from ``rst_n`` through 37
cells that are mostly buffers with large loads, gain 0.064 ns. On release 1.3 those reset pins were
sign-off's worst endpoints, and the two sides' worst slacks differed by 0.10
to 0.15 ns on the layouts of that time. On release 1.4 the flow's worst
endpoint is in the lookup engines, and the worst slacks differ by 0.27 ns
(+0.046 ns at the flow's gate against +0.312 ns at sign-off's ``tdo_en``).

Hold differs less. The lower end of the ranges makes the launching clock
and the data earlier, and the upper end makes the capturing clock later, so
the flow reads the SRAM inputs and the scan inputs of the sample count 0.018
to 0.038 ns worse than sign-off. The extraction works the other way in
hold: with the same Liberty, the flow reads the address inputs of
``g_bin[1].u_tab_bin.u_lv_sram`` up to 0.013 ns better than sign-off.

Sign-off's whole slack check, run with the kit's Liberty named for each of
its three corners, passes on release 1.4 (96 of 96 items) with +0.132 ns of
setup at ``square[7][11]`` and +0.033 ns of hold at
``g_bin[1].u_tab_bin.u_lv_sram.u_macro/A_BIST_ADDR[2]``. Against the flow's
+0.046 and +0.035 ns, what is left is the extraction's share.

The ten worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~

Each side's worst path to each endpoint, at its own worst mode and corner.
The slacks are each side's, and the other columns give the flow's figure
minus sign-off's for the data path's cells and wires, the clock arrival at
launch and at capture, and the CRPR credit. The uncertainty and the derates
are the same on both sides, so they have no column.

Sign-off's 10 worst setup endpoints:

=========================================== ========== ======== ====== ====== ====== ====== ======= ======
Endpoint                                    Where      Sign-off Flow   Cells  Wires  Launch Capture CRPR
=========================================== ========== ======== ====== ====== ====== ====== ======= ======
``tdo_en``                                  shift slow +0.312   +0.217 +0.006 +0.000 +0.037 -0.247  +0.195
``tdo``                                     shift slow +0.328   +0.235 +0.004 +0.000 +0.037 -0.247  +0.195
``g_chan[2].u_chan_fe.tail[17]/D``          func slow  +0.368   +0.131 +0.230 +0.003 +0.048 -0.027  +0.070
``g_chan[2].u_chan_fe.tail[23]/D``          func slow  +0.380   +0.138 +0.233 +0.003 +0.048 -0.026  +0.070
``g_bin[0].u_tab_bin.field_wen[4]/RESET_B`` tap slow   +0.382   +0.318 +0.064 +0.000 +0.000 +0.000  +0.000
``g_bin[0].u_tab_bin.field_men[4]/RESET_B`` tap slow   +0.382   +0.318 +0.064 +0.000 +0.000 +0.000  +0.000
``g_bin[0].u_tab_bin.field_ren/RESET_B``    tap slow   +0.382   +0.318 +0.064 +0.000 +0.000 +0.000  +0.000
``g_bin[1].u_lk_engine.square[7][11]/D``    func slow  +0.386   +0.046 +0.290 +0.002 +0.041 -0.026  +0.019
``g_bin[0].u_tab_bin.bist_wen/RESET_B``     tap slow   +0.387   +0.323 +0.064 +0.000 +0.000 +0.000  +0.000
``g_chan[2].u_chan_fe.gain_term[25]/D``     func slow  +0.392   +0.135 +0.234 +0.002 +0.048 -0.028  +0.048
=========================================== ========== ======== ====== ====== ====== ====== ======= ======

The flow's 10 worst setup endpoints:

========================================= ========= ======== ====== ====== ====== ====== ======= ======
Endpoint                                  Where     Sign-off Flow   Cells  Wires  Launch Capture CRPR
========================================= ========= ======== ====== ====== ====== ====== ======= ======
``g_bin[1].u_lk_engine.square[7][11]/D``  func slow +0.386   +0.046 +0.290 +0.002 +0.041 -0.026  +0.019
``g_bin[2].u_lk_engine.square[11][11]/D`` func slow +0.407   +0.085 +0.288 -0.007 +0.036 -0.027  +0.015
``g_bin[2].u_lk_engine.square[8][11]/D``  func slow +0.411   +0.086 +0.288 -0.002 +0.028 -0.024  +0.015
``g_bin[0].u_lk_engine.square[0][11]/D``  func slow +0.435   +0.088 +0.299 +0.002 +0.033 -0.028  +0.015
``g_bin[1].u_lk_engine.square[14][11]/D`` func slow +0.425   +0.097 +0.291 +0.000 +0.026 -0.025  +0.015
``g_bin[1].u_lk_engine.square[10][11]/D`` func slow +0.403   +0.099 +0.271 -0.003 +0.023 -0.025  +0.015
``g_bin[0].u_lk_engine.square[4][11]/D``  func slow +0.415   +0.103 +0.280 +0.006 +0.026 -0.026  +0.015
``g_bin[1].u_lk_engine.square[13][11]/D`` func slow +0.414   +0.110 +0.259 +0.002 +0.031 -0.025  +0.015
``g_bin[0].u_lk_engine.square[5][11]/D``  func slow +0.460   +0.110 +0.309 +0.003 +0.026 -0.027  +0.015
``g_bin[0].u_lk_engine.square[6][11]/D``  func slow +0.431   +0.114 +0.278 +0.000 +0.026 -0.027  +0.015
========================================= ========= ======== ====== ====== ====== ====== ======= ======

Sign-off's 10 worst hold endpoints:

======================================================== ========= ======== ====== ====== ====== ====== ======= ======
Endpoint                                                 Where     Sign-off Flow   Cells  Wires  Launch Capture CRPR
======================================================== ========= ======== ====== ====== ====== ====== ======= ======
``g_bin[1].u_tab_bin.u_lv_sram.u_macro/A_ADDR[6]``       func fast +0.064   +0.046 -0.001 +0.000 -0.009 +0.007  +0.000
``g_bin[1].u_tab_bin.u_lv_sram.u_macro/A_BIST_ADDR[2]``  func fast +0.064   +0.046 -0.003 +0.000 -0.009 +0.008  +0.000
``g_bin[1].u_tab_bin.u_lv_sram.u_macro/A_ADDR[1]``       func fast +0.067   +0.049 -0.001 +0.000 -0.009 +0.007  +0.000
``g_bin[1].u_tab_bin.u_lv_sram.u_macro/A_ADDR[5]``       func fast +0.068   +0.048 -0.002 +0.000 -0.009 +0.007  +0.000
``g_bin[1].u_tab_bin.u_lv_sram.u_macro/A_BIST_ADDR[5]``  func fast +0.069   +0.049 -0.003 +0.000 -0.009 +0.008  +0.000
``g_bin[1].u_tab_bin.u_lv_sram.u_macro/A_ADDR[7]``       func fast +0.070   +0.051 -0.001 +0.000 -0.009 +0.007  +0.000
``g_bin[0].u_tab_bin.g_row[0].u_sram.u_macro/A_DIN[50]`` func fast +0.070   +0.035 -0.005 -0.001 -0.015 +0.012  +0.000
``g_bin[1].u_tab_bin.u_lv_sram.u_macro/A_ADDR[2]``       func fast +0.070   +0.052 -0.002 +0.000 -0.009 +0.007  +0.000
``g_bin[1].u_tab_bin.g_row[1].u_sram.u_macro/A_DIN[3]``  func fast +0.071   +0.042 -0.001 +0.000 -0.018 +0.009  +0.000
``g_bin[0].u_tab_bin.g_row[0].u_sram.u_macro/A_DIN[63]`` func fast +0.073   +0.039 -0.005 -0.001 -0.016 +0.012  +0.000
======================================================== ========= ======== ====== ====== ====== ====== ======= ======

The flow's 10 worst hold endpoints:

======================================================== ========== ======== ====== ====== ====== ====== ======= ======
Endpoint                                                 Where      Sign-off Flow   Cells  Wires  Launch Capture CRPR
======================================================== ========== ======== ====== ====== ====== ====== ======= ======
``g_bin[0].u_tab_bin.g_row[0].u_sram.u_macro/A_DIN[50]`` func fast  +0.070   +0.035 -0.005 -0.001 -0.015 +0.012  +0.000
``g_bin[0].u_tab_bin.g_row[0].u_sram.u_macro/A_DIN[63]`` func fast  +0.073   +0.039 -0.005 -0.001 -0.016 +0.012  +0.000
``u_evt_build.sample_count[12]/SCD``                     shift fast +0.076   +0.040 -0.002 +0.000 -0.021 +0.025  -0.012
``u_evt_build.sample_count[0]/SCD``                      func fast  +0.077   +0.040 -0.001 +0.000 -0.022 +0.024  -0.012
``g_bin[1].u_tab_bin.g_row[1].u_sram.u_macro/A_DIN[3]``  func fast  +0.071   +0.042 -0.001 +0.000 -0.018 +0.009  +0.000
``u_evt_build.sample_count[2]/SCD``                      func fast  +0.078   +0.042 -0.001 +0.000 -0.022 +0.024  -0.012
``u_evt_build.sample_count[6]/SCD``                      shift fast +0.078   +0.042 -0.001 +0.000 -0.021 +0.025  -0.012
``u_evt_build.sample_count[8]/SCD``                      shift fast +0.081   +0.043 -0.003 +0.000 -0.021 +0.025  -0.012
``u_evt_build.sample_count[11]/SCD``                     shift fast +0.083   +0.045 -0.003 +0.000 -0.021 +0.025  -0.012
``u_evt_build.sample_count[1]/SCD``                      shift fast +0.083   +0.045 -0.003 +0.000 -0.021 +0.024  -0.012
======================================================== ========== ======== ====== ====== ====== ====== ======= ======

Which figures to use
~~~~~~~~~~~~~~~~~~~~

From release 1.5 on, sign-off reads the kit's standard-cell Liberty at its
three corners, as the flow and the hand-off views do, so the two sides
differ only by the extraction. When you time the chip, use the hand-off
views and their figures, and time the chip's own cells with the same kit
revision. The views carry the router's extraction, which gives small nets
more capacitance than OpenRCX: in setup the views read up to 0.085 ns worse
than sign-off on deep paths of small cells, and in hold up to 0.013 ns
better on the address inputs of ``g_bin[1].u_tab_bin.u_lv_sram``. Sign-off's
hold slack is therefore the one to hold the block to.

The routed repair's setup margin of 0.05 ns stands against the flow's own
timing, which the views carry, so the gap is no reason to change it. Its
hold margin must cover the extraction's 0.013 ns.

Views at each corner
~~~~~~~~~~~~~~~~~~~~

Each timing model is written at its corner in a session of its own, and the
read-back times each corner alone. On release 1.4 a fast model written from
a session with the slow and fast corners both loaded kept every delay,
setup and hold arc of the fast-only model, including the clock to
``evt_data[0]`` and the hold of ``adc_data[0]``. Only its minimum periods
were the slow corner's:

=========== ========== ======================== ==========================
Clock       Slow model Fast model, own session  Fast model, both corners
=========== ========== ======================== ==========================
``clk``     6.620 ns   2.852 ns                 6.620 ns
``clk_reg`` 5.741 ns   2.362 ns                 5.741 ns
``tck``     4.611 ns   2.295 ns                 4.611 ns
=========== ========== ======================== ==========================

The read-back's check that every delay falls from slow to fast does not look
at the minimum periods, so such a model passes it today. With the minimum
periods counted, the check fails that model (206 of 212 figures fall) and
still passes the delivered functional, shift and capture models.

Comparing the two sides again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/timing_gap.py`` makes the tables from both sides' reports. It
reads sign-off's slack of every endpoint from the ``sta.tsv`` of each mode
and corner of a sign-off run, and the flow's ten worst endpoints from a list
of one line per endpoint (``max 0.0456 slow {PIN}``), as the gate on the
routed layout writes it to ``reports/worst_endpoints.txt``. With ``--lists`` it
writes the endpoints that each side must report. The path reports of both
sides are ``report_checks -to PIN -format full_clock_expanded -fields
{input_pin slew cap fanout} -digits 4``: the flow's in its own setup on the
extracted layout at the worst scene of each endpoint, and sign-off's in its
own session script with the report in place of its checks. The script fails
on a missing or unreadable report, on an endpoint without a path, and on a
sign-off path whose slack differs from sign-off's run by more than 0.6 ps.

Not checked
~~~~~~~~~~~

* The earlier layouts were not timed again, so their gaps of 0.10 to
  0.15 ns are explained by their worst paths, not measured.
* The typical corner was not compared. Sign-off times it, the flow does not.
* Which extraction is closer to the silicon on small nets was not settled.
  The router's extraction gives them more capacitance, so the flow's figure
  errs on the safe side in setup and by up to 0.013 ns on the other side in
  hold.

Status
------

Whether the delivered layout is signed off, and which items are still open,
is stated in the README of the repository. Nothing in this document claims
sign-off.
