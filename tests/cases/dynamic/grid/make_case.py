"""Small layout, extraction, power and charge files for the dynamic drop tests."""
# Generator of grid.def, no_wiring.def, grid.spef, instances.tsv and the .npz files here;
# run it from this folder, then make_reference.py
import json, os, numpy
out = os.path.dirname(os.path.abspath(__file__))
os.makedirs(out, exist_ok=True)
rng = numpy.random.default_rng(3)
die = (0, 0, 100800, 60480)
rows = 10
row_y = [11340 + k * 3780 for k in range(rows)]
rails = [11340 + k * 3780 for k in range(rows + 1)]
straps = {"VSS": [25000, 75000], "VDD": [50000]}
vias = """VIAS 5 ;
    - via1_2_8000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
    - via2_3_8000_440_1_10_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via3_4_8000_440_1_10_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 10  ;
    - via4_5_8000_440_1_10_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via5_6_8000_440_1_9_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 430 420  + ROWCOL 1 9  ;
END VIAS
"""
# cells: name, master, width
cells = []
kinds = [("sg13g2_dfrbpq_1", 12960), ("sg13g2_nand2_1", 1920), ("sg13g2_inv_1", 1440), ("sg13g2_buf_4", 3840),
         ("sg13g2_decap_8", 3360), ("sg13g2_fill_2", 960)]
prefixes = ["g_chan[0].", "u_evt_build.", "u_evt_fmt.", "u_mbist.", ""]
count = 0
for r, y in enumerate(row_y):
    x = 10080
    while True:
        master, width = kinds[rng.integers(len(kinds))]
        if x + width > 90720:
            break
        count += 1
        if master.startswith("sg13g2_fill"):
            name = f"FILLER_{count}"
        elif master.startswith("sg13g2_decap"):
            name = f"DECAP_{count}"
        elif master == "sg13g2_dfrbpq_1":
            name = f"{prefixes[rng.integers(4)]}reg_{count}$_DFF_PP0_"
        else:
            name = f"_{count}_"
        cells.append((name, master, x, y, "N" if r % 2 == 0 else "FS"))
        x += width
def esc(name):
    return name.replace("[", "\\[").replace("]", "\\]")
lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dyn_case ;", "UNITS DISTANCE MICRONS 1000 ;",
         f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;"]
for r, y in enumerate(row_y):
    lines.append(f"ROW ROW_{r} CoreSite 10080 {y} {'N' if r % 2 == 0 else 'FS'} DO 168 BY 1 STEP 480 0 ;")
lines.append(vias.rstrip())
lines.append(f"COMPONENTS {len(cells)} ;")
for name, master, x, y, orient in cells:
    lines.append(f"    - {esc(name)} {master} + PLACED ( {x} {y} ) {orient} ;")
lines.append("END COMPONENTS")
pins = []
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    block = [f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}"]
    for x in straps[net]:
        for y in (2500, die[3] - 2500):
            block += ["      + PORT", "        + LAYER TopMetal1 ( -4000 -2500 ) ( 4000 2500 )", f"        + FIXED ( {x} {y} ) N"]
    block[-1] += " ;"
    pins += block
lines.append("PINS 2 ;")
lines += pins
lines.append("END PINS")
special = ["SPECIALNETS 2 ;"]
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    special.append(f"    - {net} ( * {net} ) + USE {use}")
    first = True
    for x in straps[net]:
        special.append(f"      {'+ ROUTED' if first else 'NEW'} TopMetal1 8000 + SHAPE STRIPE ( {x} 0 ) ( {x} {die[3]} )")
        first = False
    for k, y in enumerate(rails):
        if ("VSS" if k % 2 == 0 else "VDD") != net:
            continue
        special.append(f"      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 {y} ) ( 90720 {y} )")
        for x in straps[net]:
            for layer, via in (("Metal1", "via1_2_8000_440_1_10_410_410"), ("Metal2", "via2_3_8000_440_1_10_410_410"),
                               ("Metal3", "via3_4_8000_440_1_10_410_410"), ("Metal4", "via4_5_8000_440_1_10_410_410"),
                               ("Metal5", "via5_6_8000_440_1_9_840_840")):
                special.append(f"      NEW {layer} 0 + SHAPE STRIPE ( {x} {y} ) {via}")
    special[-1] += " ;"
special.append("END SPECIALNETS")
nets = ["NETS 0 ;", "END NETS", "END DESIGN"]
open(f"{out}/grid.def", "w").write("\n".join(lines + special + nets) + "\n")
# the same layout without supply wiring
bare = [line for line in special if not line.strip().startswith(("NEW", "+ ROUTED"))]
bare = ["SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER ;", "    - VSS ( * VSS ) + USE GROUND ;", "END SPECIALNETS"]
open(f"{out}/no_wiring.def", "w").write("\n".join(lines + bare + nets) + "\n")

# extraction: each logic cell drives one net into the next logic cell
logic = [c for c in cells if not c[0].startswith(("FILLER", "DECAP"))]
inputs = {"sg13g2_dfrbpq_1": "D", "sg13g2_nand2_1": "A", "sg13g2_inv_1": "A", "sg13g2_buf_4": "A"}
outputs = {"sg13g2_dfrbpq_1": "Q", "sg13g2_nand2_1": "Y", "sg13g2_inv_1": "Y", "sg13g2_buf_4": "X"}
spef = ['*SPEF "ieee 1481-1999"', '*DESIGN "dyn_case"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []',
        '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '', '*NAME_MAP']
for index, (name, *_ ) in enumerate(logic):
    spef.append(f"*{index + 1} {esc(name)}")
spef.append("")
for index, (name, master, *_ ) in enumerate(logic[:-1]):
    load_name, load_master = logic[index + 1][0], logic[index + 1][1]
    cap = 0.002 + 0.004 * rng.random()
    spef += [f"*D_NET net{index} {cap:.6f}", "*CONN", f"*I *{index + 1}:{outputs[master]} O *D {master}",
             f"*I *{index + 2}:{inputs[load_master]} I *D {load_master}", "*CAP", f"1 *{index + 1}:{outputs[master]} {cap:.6f}",
             "*RES", f"1 *{index + 1}:{outputs[master]} *{index + 2}:{inputs[load_master]} 10.0", "*END", ""]
open(f"{out}/grid.spef", "w").write("\n".join(spef) + "\n")

# power per instance, 0.1 mW in all
names = [c[0] for c in cells if not c[0].startswith("FILLER")]
watts = numpy.array([4e-5 if c[1] == "sg13g2_dfrbpq_1" else 1.5e-5 if c[1] != "sg13g2_decap_8" else 1e-9
                     for c in cells if not c[0].startswith("FILLER")])
watts *= 1e-4 / watts.sum()
with open(f"{out}/instances.tsv", "w") as table:
    table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
    master_of = {c[0]: c[1] for c in cells}
    for name, value in zip(names, watts):
        table.write(f"{name}\t{master_of[name]}\t{value * 0.7}\t{value * 0.29}\t{value * 0.01}\t{value}\n")

# charges: full rate and a step at cycle 6
cycle_ns = 6.6667
def scenario(path, cycles, marks, step):
    q = watts * 0.99 / 1.2 * cycle_ns * 1e-9
    inst, cyc, off, wid, chg = [], [], [], [], []
    for c in range(cycles):
        scale = 12.0 if step is not None and c >= step else 1.0
        for i in numpy.nonzero(q > 1e-16)[0]:
            inst.append(i); cyc.append(c); off.append(0.1 + 0.4 * rng.random()); wid.append(0.3); chg.append(q[i] * scale)
    numpy.savez(path, names=numpy.array(names), cycle_ns=cycle_ns, start_ns=0.0, cycles=cycles,
                inst=numpy.array(inst, numpy.int32), cycle=numpy.array(cyc, numpy.int32),
                offset_ns=numpy.array(off, numpy.float32), width_ns=numpy.array(wid, numpy.float32),
                charge_c=numpy.array(chg), leak_a=watts * 0.01 / 1.2, marks=json.dumps(marks), meta=json.dumps({"case": "small"}))
scenario(f"{out}/full_rate.npz", 16, {}, None)
scenario(f"{out}/step.npz", 16, {"step": 6}, 6)
print(len(cells), "cells")
