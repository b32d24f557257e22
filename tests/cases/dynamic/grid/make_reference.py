# Generator of VDD.voltage.csv, VSS.voltage.csv, VDD.tcl and VSS.tcl here: this grid's own static
# drop, scaled by 0.93, stands in for sign-off's, so the case tests the reading, not accuracy
import os, sys, numpy
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '../../../../scripts'))
import dynamic_drop as d
C=os.path.dirname(os.path.abspath(__file__)); P=os.path.join(os.environ['FLOW_HOME'], 'platforms/ihp-sg13g2')
ohms=d.read_tech(P+'/lef/sg13g2_tech.lef')
masters=d.read_cells([P+'/lef/sg13g2_stdcell.lef'])
dbu, die, comps, vias, taps, wires, pv = d.read_def(C+'/grid.def')
g=d.Grid(dbu, die, wires, vias, pv, taps, ohms, masters, comps, 5.0, None)
load=d.attach(g, comps, masters, dbu)
res=d.static_solve(g, load, C+'/instances.tsv')
probed=numpy.unique(load['probe_owner'])
for rail in ('VDD','VSS'):
    drop=res['drop_mv'][rail]/1000
    with open(f'{C}/{rail}.voltage.csv','w') as f:
        f.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
        for i,dv in zip(probed, drop):
            # sign-off's drop reads a little lower than this grid, as on the full layout
            v = 1.2 - 0.93*dv if rail=='VDD' else 0.93*dv
            f.write(f"{load['names'][i]},{rail},Metal1,{load['x'][i]:.4f},{load['y'][i]:.4f},{v:.6f}\n")
    src=' '.join(f'[list "TopMetal1" [list "{x1}" "{y1}" "{x2}" "{y2}"]]' for n,l,x1,y1,x2,y2 in taps if n==rail)
    open(f'{C}/{rail}.tcl','w').write(f'set ::so::sources [list {src}]\n')
    print(rail, drop.max()*1e3)
