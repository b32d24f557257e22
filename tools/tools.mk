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

# Four-state simulation of the RTL and of netlists, cells without delays
SIM_RUN = poppy sim --threads $(THREADS) --timescale 1ns/1ps -nospecify
# Registers from a random start, for benches that need a known state
SIM_RANDOM_START = -initreg random:1
# SAIF of a window; the scripts fill in the file, the scope and the start in ps
SIM_ACTIVITY = --activity {file} --activity-scope {scope} --activity-from {from_ps}

# Power of a window and Verilog of a DEF, by the open timing tool. The two
# windows of the MBIST power check run side by side, two threads each.
POWER_RUN = openroad -exit -no_splash -threads 2

# layout pictures, by the open layout tool
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# Equivalence of the last netlist to the RTL, with scan held off. The scan
# outputs leave the reference and a copy of the netlist, since the RTL ties
# them low. The checker refuses paths through links and inputs beside its job.
EQUIV_NETLIST ?= $(BUILD_DIR)/route/final.v
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_BUDGET_S ?= 2400
comma := ,
empty :=
space := $(empty) $(empty)

equiv:
	test -s $(EQUIV_NETLIST) && test -d $(SYNTH_DIR)/stages
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) -G ENGINES=$(ENGINES) $(foreach lib,$(STDCELL_LIB) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/final.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|LIBERTY_FILES|$(subst $(space),$(comma) ,$(foreach lib,$(STDCELL_LIB) $(MACRO_LIBS),'$(lib)'))|' \
	  -e 's|THREADS|$(THREADS)|' -e 's|BUDGET_S|$(EQUIV_BUDGET_S)|' tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && { status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	  tail -15 run.log; echo "equivalence: exit $$status"; echo $$status > status; exit $$status; }
