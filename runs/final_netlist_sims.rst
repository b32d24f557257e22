Simulations of the final netlist
================================

``make signoff`` runs the project's own simulations on the routed netlist
(``build/flow/route/final.v``) before the sign-off command. These excerpts
come from its run on layout ``route_13``, built from commit ``6250508``
(the flow) with the RTL of commit ``0e87d67``, in the four-state simulator
with the kit's cell models and no delays.

Scan shift through every chain
------------------------------

``scripts/sim/scan_shift.py`` stitches nothing itself: it reads the chain
description that the flow wrote from the routed DEF, holds ``test_mode`` and
``scan_en`` high, flushes 849 cycles of 0, walks a one through every chain and
shifts a random pattern of 1,666 bits a chain::

   netlist: 13070 scan flops, 13070 with a connected scan data pin
   description: build/flow/scan_chains.json, 16 chains of 816 to 817 flops
   chain  0: measured  817, described 817, output level 0, 1 ones, 0 mismatches, 0 unknown
   ...
   chain 14: measured  816, described 816, output level 0, 1 ones, 0 mismatches, 0 unknown
   chain 15: measured  816, described 816, output level 0, 1 ones, 0 mismatches, 0 unknown
   tdo stage: u_jtag_tap.tdo_stage$_DFF_NN0_ (sg13g2_dfrbpq_2)
   tdo_en stage: u_jtag_tap.tdo_en_stage$_DFF_NN0_ (sg13g2_dfrbpq_2)
   pass  chain count: 16 chains described, 16 wanted

All 16 chains shifted the pattern intact, and both falling-edge TAP stages
were found outside the chains.

MBIST through the TAP
---------------------

``scripts/sim/mbist_sim.py`` starts the self-test through MBIST_CTRL and
reads MBIST_STATUS through the TAP, once on clean macros and once with one
bit of one macro held at 0::

   run 1: self-test on clean macros
     mbist: MBIST_STATUS 0000000002: busy 0 done 1 fail 0 aborted 0, fail bits 000000, first page 0 address 0
   run 2: self-test with one stuck bit
   fault: bit 37 of address 90 held at 0 in page 6 (\g_bin[1].u_tab_bin.g_row[2].u_sram.u_macro)
     mbist: MBIST_STATUS 168c000406: busy 0 done 1 fail 1 aborted 0, fail bits 000040, first page 6 address 90
   pass  clean macros pass: MBIST_STATUS done, no fail bit
   pass  test length: 8246 clk cycles from the TAP update to the end seen on STATUS, limit 10000
   pass  planted fault reported: page 6 address 90 reported

The stuck bit was reported with its macro (page 6) and address (90).

Reset from an unknown state
---------------------------

``scripts/sim/reset_check.py`` starts every register unknown, applies the
resets one by one and samples the control outputs::

   reset: tdo_en 329 samples checked, 141 high, 0 unknown or wrong, 0 with tdo not 0 while low
   reset: 1920 output samples checked, 0 unknown, 0 other errors

The same result holds on the RTL.

MBIST power
-----------

``scripts/sim/mbist_power.py`` compares the power of the MBIST window with
that of the workload's full-rate window, both with the typical Liberty and
the extracted wires. Its result is given in the README with the run.
