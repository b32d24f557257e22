# Tool commands for each step

# synthesis
SYNTH_VERSION := gatesyn --version
SYNTH_RUN = gatesyn tools/synth.tcl

# floorplan, scan replacement, grid, placement (and later the tree and routing)
PNR_VERSION := laypnr --version
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)

# simulation and equivalence
SIM_VERSION := poppy --version
EQUIV_VERSION := eqcheck --version

# layout pictures, by the open layout tool
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
