Irkutskel-DPP integration notes
===============================

Irkutskel-DPP is one hard block of the detector-module chip. It sits between
the ADC block on its west side and the coincidence unit on its east side, and
it is delivered as a GDS with its LEF, Liberty, netlist, SPEF and SDC. This
page gives what you need to place it, feed it and connect it.

Outline and pins
----------------

The block is a rectangle 1.6 times as wide as tall, about 3.27 x 2.04 mm
(6.69 mm2, run ``place_1``). Its pins are on Metal2 to Metal4 at the edges:

========== ======================================================================
Edge       Pins
========== ======================================================================
west       ``adc_data[191:0]`` in channel order with channel 0 at the south end,
           ``adc_valid``
east       ``evt_data[63:0]``, ``evt_valid``
north      clocks and resets, register port, TAP, ``test_mode``, ``scan_en``,
           ``scan_in[15:0]``, ``scan_out[15:0]``
south      supply taps only
========== ======================================================================

Signals inside the block use Metal1 to Metal5. TopMetal1 carries the block's
supply straps, and TopMetal2 is left to the chip.

Supply
------

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. Each rail
enters at six TopMetal1 taps, three on the north edge and three on the south
edge at about 1/6, 1/2 and 5/6 of the width. Connect the chip's TopMetal2 grid
to every tap. The block's own static drop is held to 1.6% of the supply at
full-rate power, which is 2% at the 1.25 times full-rate peak. The chip's grid
adds its own drop on top, so the chip's budget must leave that share to the
block.

Clocks and resets
-----------------

``clk`` (150 MHz), ``clk_reg`` (25 MHz) and ``tck`` (20 MHz) are independent
and asynchronous to each other. The block divides and generates no clock.
Drive each clock from a buffer of drive strength 4 or less at the pin, as the
port constraints assume (``sg13g2_buf_4``, 20 fF of load).

The resets are asynchronous and active low. Their minimum lengths and what
each does alone are in *Irkutskel-DPP interface*, section Resets seen from
the ports. Release ``rst_n`` and ``rst_reg_n`` together at power-up, after all
three clocks run.

Timing at the pins
------------------

============ ================================================================
Interface    Budget outside the block
============ ================================================================
ADC          input delay 2.7 ns after ``clk``
event        output delay 3.3 ns before the next ``clk``
register     16 ns on ``clk_reg`` for inputs and outputs
TAP, scan    45% of the clock period; ``tdo`` changes on the falling edge
============ ================================================================

The port budgets count from the mean arrival of the block's clock at its port
registers, as the constraints in ``constraints/`` state.

Test
----

``test_mode`` and ``scan_en`` must be tied low in use. On the tester all three
clock ports take one 50 MHz clock. Sixteen scan chains run from ``scan_in[i]``
to ``scan_out[i]``. The memory self-test is started and read through the TAP,
with the instructions listed in *Irkutskel-DPP interface*, section TAP. The
manufacturer field of IDCODE is 0 and must be set for the chip. ``tdo`` has
no enable output and is driven 0 outside the shift states, so the chip's TDO
pad takes its enable from the chip's own TAP state or stays enabled.

Hand-off views
--------------

The hand-off views are the GDS, LEF, Liberty for each corner, the final
netlist, the SPEF for each corner and the SDC of each mode. The Makefile builds
them from the routed database. The README lists which of them exist in the
current state of the block and what is still open.
