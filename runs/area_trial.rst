First synthesis and the area budget
===================================

The first synthesis of the whole design (run ``synth_1``) gave 173,608 cells
and 2.21 mm2 of cells beside 1.65 mm2 of macros. The floorplan sizes the die
for 62% utilization at 1.3 times the first-synthesis area, so this netlist
needed a die of about 7.6 mm2, above the 7 mm2 outline limit. The budget is
1.9 mm2 of cells at first synthesis.

Cause
-----

The synthesis summary by cell type and the unit reports showed two
contributors that the function does not need:

* The sixteen normalization multipliers in ``evt_build`` took the full 18-bit
  channel energy (shifted to 22 bits) against the 16-bit reciprocal, about
  22,600 cells, for an 8-bit result.
* Each likelihood engine compared before it squared and weighted the full
  16-bit square with an 8-bit weight, so its critical stage (compare,
  subtract, square) read -1.41 ns by the synthesis report before repair.

Fix
---

* Normalization uses the upper 11 bits of ``E_c`` scaled by the event's
  leading one and the upper 9 bits of the reciprocal (run ``synth_2``).
* The engine squares the signed 9-bit difference without a compare, and the
  score keeps the upper 12 bits of the square (run ``synth_3``).

The specification, the reference model and the generated cases were changed
together, and the positioner unit bench and the private front-end bench match
the model again.

========= ========= ============= =========================
Run       Cells     Cell area um2 Worst slack before repair
========= ========= ============= =========================
synth_1   173,608   2,214,736     -1.27 ns
synth_2   154,822   2,014,716     -1.41 ns
synth_3   142,024   1,875,396     -1.20 ns
========= ========= ============= =========================

The slack column is the synthesis report's, with ideal clocks and wires by
fan-out and no repair. The synthesis estimate of the layout met the clock in
all three.

Not checked here: the cell count after scan and the tree, which the first full
run measures.
