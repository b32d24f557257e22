# Irkutskel-DPP block flow

DESIGN_TOP := irkutskel_dpp
BUILD_DIR ?= build/flow
THREADS ?= 4
ENGINES ?= 4

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all release-picture peak-drop drc-extra synth floorplan scan pdn chains place cts grt route gds final-picture picture early check-floorplan \
  flow-gate scan-description own-checks equiv ci signoff clean-flow drop-estimate pnr-script FORCE

all: place

# Kit views. The technology and cell LEF are the flow platform's, whose via
# rules sign-off reads back from the DEF; a macro takes the platform's LEF where
# it has one, else the kit's.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STDCELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_LEFS := $(foreach m,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(m).lef) $(KIT)/sg13g2_sram/lef/$(m).lef))
MACRO_LIBS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
STDCELL_TYP_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
KIT_VIEWS := $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(STDCELL_LIB) $(MACRO_LIBS) $(STDCELL_FAST_LIB) $(MACRO_FAST_LIBS)

# Design
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files: design.json lists none)
endif
SDC_FILE := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
NETLIST := $(BUILD_DIR)/synth/$(DESIGN_TOP).v

# Floorplan settings (the specification's floorplan section)
# Cells and macros of the clock-gated design, from the routed layout g1
# (3,828,899 um2 at 60.7% on release 1.1's outline) less the repair that
# changes only failing paths, and about 28,000 um2 of spare cells; release 1.3 was
# sized from 3,818,000 um2
CORE_UTILIZATION ?= 62
FROZEN_AREA_UM2 ?= 3846000
DIE_ASPECT ?= 1.6
DIE_AREA_LIMIT_MM2 ?= 6.625
WEST_REGION ?= 750
MACRO_FIELD ?= 2300
EAST_REGION ?= 150
MACRO_GAP ?= 2.0
MACRO_HALO ?= 5.0
NORTH_PIN_SPAN ?= 1300
MAX_LOCAL_DENSITY ?= 65

# Grid settings
STRAP_WIDTH ?= 8.0
STRAP_PITCH ?= 75.6
STRAP_OFFSET ?= 13.6
# Keep the Metal5 straps centred between two rails (offset 1.89 um, pitch a
# multiple of two rows): a strap over a rail blocks that rail's via stacks, and
# the grid stage then stops on the unconnected rail
CROSS_STRAP_WIDTH ?= 2.6
CROSS_STRAP_PITCH ?= 30.24
CROSS_STRAP_OFFSET ?= 1.89

# Placement settings. Global placement aims for this density. At 0.60 the
# slew buffers that the repair after placement adds to the table write-data
# registers of bin 1 (50 registers, 71 buffers in one bin) took a bin of the
# channel to 65.4%, over the floorplan check's 65% (layout r5b); at 0.58 it
# read 61.4% (layout r6).
PLACE_DENSITY ?= 0.58
# Spare groups: the largest column pitch in um, so that no cell stands over
# this far (half perimeter) from a group
SPARE_PITCH ?= 250
REPAIR_MAX_UTILIZATION ?= 75
REPAIR_TNS ?= 20
# Tie cells: loads each within the kit's fanout limit, and their half-perimeter in um
TIE_MAX_LOADS ?= 8
TIE_MAX_SPAN ?= 100

# Clock tree and repair settings
CTS_MAX_SKEW ?= 0.15
CTS_BALANCE_TOLERANCE ?= 0.05
HOLD_SLACK_MARGIN ?= 0.1
# Setup slack that repair on the global routes aims for. Those routes time the
# worst paths 0.22 to 0.34 ns slower than the routed layout (route_13: queue
# entry -0.17 ns there, +0.17 routed), and a margin of +0.1 upsized 12,779
# cells (1% of the area) without reaching it. A margin under 0 is meant to end
# that repair early; on layout b1 it still ended at +0.021 ns with 15,225
# cells upsized, so this setting has not yet recovered that area. At -0.15
# the repair buffered its way to -0.166 ns (6,295 buffers, 2% of the area,
# utilization 63.20%, layout r5); at -0.20 it stopped at -0.245 ns by sizing
# alone, and the routed layout closed at +0.096 ns with 62.11% (layout r5b).
SETUP_SLACK_MARGIN ?= -0.20
# Setup repair on the global routes (1) or on the routed layout alone (0)
GRT_SETUP_REPAIR ?= 1
# Capacitance kept in hand at global route, in percent of each limit: the
# scan outputs' port nets read 27% more at sign-off than on the global routes
CAP_MARGIN ?= 25
# Slew kept in hand at global route, in percent of the kit's 2.5 ns limit:
# the table read-back wires came out at 1.1 to 1.4 ns, where sign-off's delay
# calculation read them 0.18 ns slower than the flow's
SLEW_MARGIN ?= 60

# Decoupling capacitance, placed before detailed routing: the target in fF
# (the specification's sizing), the share of each gap's sites that decap may
# take and the sites it leaves at the end of every gap, for the buffers of the
# repair on the routes (at a share of 0.6 that repair found no room, layout
# g1), and the reach in um
# round each buffer of the clock tree's first two levels
DECAP_TARGET_FF ?= 8600000
DECAP_SHARE ?= 0.35
DECAP_KEEP_SITES ?= 8
DECAP_CLOCK_REACH ?= 40

# Routing settings
ROUTE_TIME_LIMIT ?= 3600
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05
ECO_MAX_SLEW ?= 1.0
# Downsize cells with slack on the routed layout, keeping the setup margin
ECO_RECOVER ?= 1
# The routed clock skew that the ECO aims for, under the 0.3 ns limit
SKEW_ECO_TARGET ?= 0.26
# Register clock slew at slow above which the ECO buffers a clock pin on its
# own; 0.18 ns at slow kept every pin under sign-off's 0.150 ns at the
# typical corner, where 0.209 ns read 0.172 ns (layout g2c)
CLOCK_SLEW_ECO_NS ?= 0.18
# Slew at slow, with scan_en's case analysis lifted, above which the ECO
# gives a buffer of the scan enable's tree sg13g2_buf_8: every mode holds
# scan_en constant, and sign-off's limit is 2.507 ns (layout r3b: 2.798 ns)
SCAN_ENABLE_SLEW_NS ?= 1.5

export GRT_SETUP_REPAIR DECAP_TARGET_FF DECAP_SHARE DECAP_KEEP_SITES DECAP_CLOCK_REACH CTS_MAX_SKEW CTS_BALANCE_TOLERANCE HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN CAP_MARGIN SLEW_MARGIN ROUTE_TIME_LIMIT ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_MAX_SLEW ECO_RECOVER SKEW_ECO_TARGET CLOCK_SLEW_ECO_NS SCAN_ENABLE_SLEW_NS
export DESIGN_TOP BUILD_DIR THREADS ENGINES PLATFORM_DIR TECH_LEF STDCELL_LEF STDCELL_LIB \
  MACRO_LEFS MACRO_LIBS STDCELL_FAST_LIB MACRO_FAST_LIBS RTL_FILES SDC_FILE NETLIST CORE_UTILIZATION FROZEN_AREA_UM2 DIE_ASPECT \
  DIE_AREA_LIMIT_MM2 WEST_REGION MACRO_FIELD EAST_REGION MACRO_GAP \
  MACRO_HALO NORTH_PIN_SPAN MAX_LOCAL_DENSITY STRAP_WIDTH STRAP_PITCH STRAP_OFFSET \
  CROSS_STRAP_WIDTH CROSS_STRAP_PITCH CROSS_STRAP_OFFSET PLACE_DENSITY \
  REPAIR_MAX_UTILIZATION REPAIR_TNS TIE_MAX_LOADS TIE_MAX_SPAN SPARE_PITCH

# Stage stamps hold a hash of the stage's input files and settings, and are
# rewritten only when that hash changes, so a stage reruns on new content only.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
export SYNTH_DIR
SYNTH_SDC := $(SDC_FILE)
export SYNTH_SDC

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(KIT_VIEWS),$(ENGINES) $(RTL_FILES))

$(NETLIST): $(BUILD_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@awk '$$3 == "cells" {cells = $$1; area = $$2} $$3 ~ /^RM_/ {macros += $$1; macro_area += $$2} \
	  END {if (!cells) exit 1; \
	       printf "FIGURE synth_cells %d\nFIGURE synth_cell_area_um2 %.1f\n", cells - macros, area - macro_area; \
	       printf "FIGURE synth_macros %d\nFIGURE synth_macro_area_um2 %.1f\n", macros, macro_area}' \
	  $(SYNTH_DIR)/cells.txt > $(BUILD_DIR)/synth_figures.txt
	@awk '$$1 == "registers" {print "FIGURE synth_registers " $$2}' \
	  $(SYNTH_DIR)/results.txt >> $(BUILD_DIR)/synth_figures.txt
	@cat $(BUILD_DIR)/synth_figures.txt

synth: $(NETLIST)

# Floorplan: die, macros, pins
$(BUILD_DIR)/floorplan.stamp: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC_FILES) flow/setup.tcl $(PNR_HOOKS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(KIT_VIEWS),$(CORE_UTILIZATION) $(FROZEN_AREA_UM2) $(DIE_ASPECT) $(DIE_AREA_LIMIT_MM2) $(WEST_REGION) $(MACRO_FIELD) $(EAST_REGION) $(MACRO_GAP) $(MACRO_HALO) $(NORTH_PIN_SPAN) $(STRAP_WIDTH) $(STRAP_PITCH) $(STRAP_OFFSET))

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/1_floorplan.log flow/floorplan.tcl

floorplan: $(BUILD_DIR)/1_floorplan.odb

# Scan flops in place of plain ones
$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/1_floorplan.def flow/setup.tcl $(PNR_HOOKS) flow/scan_replace.tcl $(KIT_VIEWS),)

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/scan.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/2_scan.log flow/scan_replace.tcl

scan: $(BUILD_DIR)/2_scan.odb

# Power grid
$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/2_scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_scan.def flow/setup.tcl $(PNR_HOOKS) flow/pdn.tcl $(KIT_VIEWS),$(STRAP_WIDTH) $(STRAP_PITCH) $(STRAP_OFFSET) $(CROSS_STRAP_WIDTH) $(CROSS_STRAP_PITCH) $(CROSS_STRAP_OFFSET) $(MACRO_HALO))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/3_pdn.log flow/pdn.tcl

pdn: $(BUILD_DIR)/3_pdn.odb

# Global placement
$(BUILD_DIR)/global.stamp: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_pdn.def $(SDC_FILES) flow/setup.tcl $(PNR_HOOKS) flow/global_place.tcl flow/spares.tcl $(KIT_VIEWS),$(PLACE_DENSITY) $(MACRO_HALO) $(SPARE_PITCH))

$(BUILD_DIR)/4_1_global.odb: $(BUILD_DIR)/global.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/4_1_global.log flow/global_place.tcl

# Scan chains stitched by location, checked from the stitched DEF
$(BUILD_DIR)/chains.stamp: $(BUILD_DIR)/4_1_global.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_1_global.def flow/setup.tcl $(PNR_HOOKS) flow/scan_chains.tcl scripts/scan_chains.py $(KIT_VIEWS),)

$(BUILD_DIR)/4_2_chains.odb: $(BUILD_DIR)/chains.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/4_2_chains.log flow/scan_chains.tcl
	python3 scripts/scan_chains.py --def $(BUILD_DIR)/4_2_chains.def --out $(BUILD_DIR)/scan_chains.json

chains: $(BUILD_DIR)/4_2_chains.odb

# Repair and legal placement
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/4_2_chains.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_2_chains.def $(SDC_FILES) flow/setup.tcl $(PNR_HOOKS) flow/place.tcl $(KIT_VIEWS),$(REPAIR_MAX_UTILIZATION) $(REPAIR_TNS) $(TIE_MAX_LOADS) $(TIE_MAX_SPAN))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/4_place.log flow/place.tcl

place: $(BUILD_DIR)/4_place.odb

# Clock trees, then repair in the functional mode at both corners
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_place.def $(SDC_FILES) flow/setup.tcl $(PNR_HOOKS) flow/cts.tcl $(KIT_VIEWS),$(CTS_MAX_SKEW) $(CTS_BALANCE_TOLERANCE) $(HOLD_SLACK_MARGIN) $(REPAIR_MAX_UTILIZATION))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/5_cts.log flow/cts.tcl

# Hold repair in the scan modes, where the three clocks are related: shift
# on the chains, then capture between the clocks
$(BUILD_DIR)/shift_hold.stamp: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_cts.def $(SDC_FILES) flow/setup.tcl $(PNR_HOOKS) flow/test_hold.tcl $(KIT_VIEWS),$(HOLD_SLACK_MARGIN))

$(BUILD_DIR)/5_1_shift_hold.odb: $(BUILD_DIR)/shift_hold.stamp
	HOLD_MODE=shift HOLD_FROM=5_cts HOLD_TO=5_1_shift_hold \
	  $(PNR_RUN) -log $(BUILD_DIR)/5_1_shift_hold.log flow/test_hold.tcl

$(BUILD_DIR)/capture_hold.stamp: $(BUILD_DIR)/5_1_shift_hold.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_1_shift_hold.def $(SDC_FILES) flow/setup.tcl $(PNR_HOOKS) flow/test_hold.tcl $(KIT_VIEWS),$(HOLD_SLACK_MARGIN))

$(BUILD_DIR)/5_2_test_hold.odb: $(BUILD_DIR)/capture_hold.stamp
	HOLD_MODE=capture HOLD_FROM=5_1_shift_hold HOLD_TO=5_2_test_hold \
	  $(PNR_RUN) -log $(BUILD_DIR)/5_2_test_hold.log flow/test_hold.tcl

cts: $(BUILD_DIR)/5_2_test_hold.odb

# Global route and antenna repair
$(BUILD_DIR)/grt.stamp: $(BUILD_DIR)/5_2_test_hold.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_2_test_hold.def $(SDC_FILES) flow/setup.tcl $(PNR_HOOKS) flow/global_route.tcl $(KIT_VIEWS),$(HOLD_SLACK_MARGIN) $(SETUP_SLACK_MARGIN) $(GRT_SETUP_REPAIR) $(CAP_MARGIN) $(SLEW_MARGIN) $(CTS_MAX_SKEW))

$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/grt.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/6_1_grt.log flow/global_route.tcl

grt: $(BUILD_DIR)/6_1_grt.odb

# Detailed route
$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/6_1_grt.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_1_grt.def $(SDC_FILES) flow/setup.tcl $(PNR_HOOKS) flow/detailed_route.tcl flow/decap.tcl $(KIT_VIEWS),$(ROUTE_TIME_LIMIT) $(DECAP_TARGET_FF) $(DECAP_SHARE) $(DECAP_KEEP_SITES) $(DECAP_CLOCK_REACH))

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/route.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/6_route.log flow/detailed_route.tcl

# Timing repair and clock skew on the routed layout, fill, final DEF and netlist.
# The DEF and database that it writes are kept as route/eco.def and
# 6_2_fill.odb for the decap stage.
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/6_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_route.def $(SDC_FILES) flow/setup.tcl $(PNR_HOOKS) flow/eco.tcl $(KIT_VIEWS),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MAX_SLEW) $(ECO_RECOVER) $(ROUTE_TIME_LIMIT) $(SKEW_ECO_TARGET) $(CLOCK_SLEW_ECO_NS) $(SCAN_ENABLE_SLEW_NS))

$(BUILD_DIR)/eco.done: $(BUILD_DIR)/eco.stamp
	$(PNR_RUN) -log $(BUILD_DIR)/6_2_eco.log flow/eco.tcl
	mv $(BUILD_DIR)/route/final.def $(BUILD_DIR)/route/eco.def
	mv $(BUILD_DIR)/6_2_eco.odb $(BUILD_DIR)/6_2_fill.odb
	touch $@

# Decap in place of fill on the routed layout, where its Metal1 clears every
# wire, via and pin of another net
# Options of the swap: regions, a capacitance cap, fill kept for later ECOs;
# by default every fill cell that clears takes decap
DECAP_SWAP_ARGS ?=
DECAP_SWAP_INPUTS := scripts/decap_swap.py flow/decap_final.tcl $(PNR_HOOKS) $(KIT_VIEWS)

$(BUILD_DIR)/decap_swap.stamp: $(BUILD_DIR)/eco.done FORCE
	$(call stamp,$(BUILD_DIR)/route/eco.def $(DECAP_SWAP_INPUTS),$(DECAP_SWAP_ARGS))

$(BUILD_DIR)/6_2_eco.odb: $(BUILD_DIR)/decap_swap.stamp
	mkdir -p $(BUILD_DIR)/reports
	python3 scripts/decap_swap.py --def $(BUILD_DIR)/route/eco.def --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
	  --liberty $(STDCELL_TYP_LIB) $(DECAP_SWAP_ARGS) --out $(BUILD_DIR)/route/decap.def | tee $(BUILD_DIR)/reports/decap_swap.txt
	DECAP_SWAPPED_DEF=$(BUILD_DIR)/route/decap.def $(PNR_RUN) -log $(BUILD_DIR)/decap_final.log flow/decap_final.tcl

route: $(BUILD_DIR)/6_2_eco.odb

# GDS merged with the kit's cell and SRAM layouts
GDS_RUN := klayout -b
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
$(BUILD_DIR)/route/final.gds: $(BUILD_DIR)/6_2_eco.odb flow/gds.py
	$(GDS_RUN) -rd def_file=$(BUILD_DIR)/route/final.def -rd out=$@ \
	  -rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" -rd gds="$(KIT_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -r flow/gds.py > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }
	@! grep -m 5 "Invalid via\|not found" $(BUILD_DIR)/gds.log || { rm -f $@; exit 1; }

gds: $(BUILD_DIR)/route/final.gds

# Picture of the routed layout for the README
$(BUILD_DIR)/final.png: $(BUILD_DIR)/6_2_eco.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/route/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=3.3 \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD_DIR)/final_picture.log 2>&1
	convert $@ -strip -colors 32 PNG8:$@

final-picture: $(BUILD_DIR)/final.png

# Constraints and taps on the placed layout
early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD_DIR)/4_place.def --out $(BUILD_DIR)/early

# Picture of the placed layout
$(BUILD_DIR)/placed.png: $(BUILD_DIR)/4_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/4_place.def PICTURE_FILE=$@ PICTURE_RESOLUTION=2.0 \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

picture: $(BUILD_DIR)/placed.png

# Static drop estimate of the grid on the placed layout, fed at the taps
DROP_STAGE ?= 4_place
drop-estimate: $(BUILD_DIR)/$(DROP_STAGE).odb
	DROP_STAGE=$(DROP_STAGE) $(PNR_RUN) -log $(BUILD_DIR)/drop_estimate.log flow/drop_estimate.tcl

check-floorplan: $(BUILD_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/4_place.def \
	  --floorplan $(BUILD_DIR)/floorplan.json --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)

# Gate on the routed layout: timing at both corners on extracted wires,
# constraints, macros, supplies, routes and router DRC against signoff/pending
$(BUILD_DIR)/reports/route_checks.txt: $(BUILD_DIR)/6_2_eco.odb flow/route_checks.tcl
	$(PNR_RUN) -log $(BUILD_DIR)/route_checks.log flow/route_checks.tcl

flow-gate: $(BUILD_DIR)/reports/route_checks.txt
	python3 scripts/check_flow.py --checks $(BUILD_DIR)/reports/route_checks.txt \
	  --log $(BUILD_DIR)/route_checks.log --drc $(BUILD_DIR)/reports/route_drc.rpt --pending signoff/pending

# Scan-chain description for hand-off, from the final DEF
scan-description: $(BUILD_DIR)/6_2_eco.odb
	python3 scripts/scan_chains.py --def $(BUILD_DIR)/route/final.def --out scan/$(DESIGN_TOP)_chains.json

# Checks of the project's own on the final layout; each runs, and any miss fails
LAYOUT_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)
own-checks: $(BUILD_DIR)/reports/route_checks.txt
	status=0; \
	python3 scripts/check_area.py --check hold --def $(BUILD_DIR)/route/final.def \
	  --floorplan $(BUILD_DIR)/floorplan.json --lef $(LAYOUT_LEFS) || status=1; \
	python3 scripts/check_area.py --check utilization --def $(BUILD_DIR)/route/final.def \
	  --floorplan $(BUILD_DIR)/floorplan.json --lef $(LAYOUT_LEFS) || status=1; \
	python3 scripts/check_clocks.py $(BUILD_DIR)/reports/final_clock_arrivals.tsv \
	  --figures $(BUILD_DIR)/reports/clock_figures.txt || status=1; \
	python3 scripts/scan_chains.py --def $(BUILD_DIR)/route/final.def --out $(BUILD_DIR)/scan_chains.json || status=1; \
	python3 scripts/check_spares.py --def $(BUILD_DIR)/route/final.def --lef $(LAYOUT_LEFS) \
	  --pending signoff/pending || status=1; \
	exit $$status

# Netlist simulations: reset from X, scan shift, MBIST and its power
SIM_NETLIST ?= $(BUILD_DIR)/route/final.v
SIM_DIR := build/sim
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.json
SIM_SPEF ?= $(if $(filter $(BUILD_DIR)/route/final.v,$(SIM_NETLIST)),$(BUILD_DIR)/route/final.spef)
TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
SIM_ARGS = --netlist $(SIM_NETLIST) --layout-tool "$(DEF_NETLIST_RUN)" --build $(SIM_DIR)
.PHONY: sim-reset sim-scan sim-mbist sim-mbist-power sim-checks sim-workload sim-bench
SIM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(m).v) \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The workload on the RTL in four states: no control value may stay unknown
sim-workload:
	mkdir -p $(SIM_DIR)
	$(SIM_RUN) +define+FUNCTIONAL $(SIM_MODELS) $(RTL_FILES) tb/irkutskel_dpp_tb.sv --top irkutskel_dpp_tb \
	  +test=workload +load_period_ns=40 +period_ns=6.666 > $(SIM_DIR)/workload_four_state.log 2>&1 || true
	grep -v '^- ' $(SIM_DIR)/workload_four_state.log | tail -4
	grep -q '^BENCH PASS' $(SIM_DIR)/workload_four_state.log

# Every run of the bench on the RTL in four states, one after another
BENCH_RUN_TIMEOUT ?= 300
sim-bench:
	SECONDS=0; status=0; \
	python3 scripts/sim/bench_runs.py --simulator "$(SIM_RUN) +define+FUNCTIONAL" --models $(SIM_MODELS) \
	  --build $(SIM_DIR)/bench --timeout $(BENCH_RUN_TIMEOUT) || status=$$?; \
	echo "sim-bench: exit $$status after $$SECONDS s"; exit $$status

sim-reset:
	status=0; \
	python3 scripts/sim/reset_check.py --rtl --simulator "$(SIM_RUN)" --build $(SIM_DIR) || status=1; \
	python3 scripts/sim/reset_check.py $(SIM_ARGS) --simulator "$(SIM_RUN)" || status=1; \
	exit $$status

sim-scan:
	python3 scripts/sim/scan_shift.py $(SIM_ARGS) --chains $(SCAN_CHAINS) --simulator "$(SIM_RUN)"

sim-mbist:
	python3 scripts/sim/mbist_sim.py $(SIM_ARGS) --simulator "$(SIM_RUN) $(SIM_RANDOM_START)" \
	  --activity-options "$(SIM_ACTIVITY)" --saif $(SIM_DIR)/mbist.saif

sim-mbist-power: sim-mbist
	python3 scripts/sim/mbist_power.py $(SIM_ARGS) --mbist-saif $(SIM_DIR)/mbist.saif \
	  --simulator "$(SIM_RUN) $(SIM_RANDOM_START)" --activity-options "$(SIM_ACTIVITY)" \
	  --power-tool "$(POWER_RUN)" --libs $(TYP_LIBS) $(if $(SIM_SPEF),--spef $(SIM_SPEF))

sim-checks:
	status=0; \
	$(MAKE) sim-workload || status=1; \
	$(MAKE) sim-bench || status=1; \
	$(MAKE) sim-reset || status=1; \
	$(MAKE) sim-scan || status=1; \
	$(MAKE) sim-mbist-power || status=1; \
	exit $$status

# Unit benches of the register port, the positioner and the MBIST controller
# with its TAP, each built on its own
UNIT_BENCHES := register_port positioner mbist_tap event_time
UNIT_DIR := build/unit
# The register port bench builds csr and the bridge with their clock gates
UNIT_WRAPPERS := $(CURDIR)/rtl/sync_2ff.sv $(CURDIR)/rtl/reset_sync.sv $(CURDIR)/rtl/clk_gate.sv \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
.PHONY: unit-benches
unit-benches:
	mkdir -p $(UNIT_DIR)
	status=0; for bench in $(UNIT_BENCHES); do \
	  echo "unit bench $$bench: building and running, log $(UNIT_DIR)/$$bench.log"; SECONDS=0; \
	  if WRAPPERS="$(UNIT_WRAPPERS)" BUILD_DIR=$(UNIT_DIR)/$$bench sh tb/unit/run_$$bench.sh > $(UNIT_DIR)/$$bench.log 2>&1; then \
	    echo "unit bench $$bench: pass in $$SECONDS s"; \
	  else status=1; tail -15 $(UNIT_DIR)/$$bench.log; echo "unit bench $$bench: FAIL after $$SECONDS s"; fi; \
	done; exit $$status

# Continuous integration: model checks, bench, unit benches, the flow through detailed
# routing with its gate, constraints on the placed layout, and equivalence
# Only a decided proof passes: an undecided one fails as a difference does
CI_EQUIV_BUDGET_S ?= 900

ci:
	python3 -m pytest -q model
	$(MAKE) THREADS=8 sim-workload
	$(MAKE) counter-proof
	$(MAKE) THREADS=8 sim-bench
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,mutants,coverage
	$(MAKE) THREADS=8 route
	$(MAKE) THREADS=8 flow-gate early check-floorplan
	$(MAKE) unit-benches
	$(MAKE) dynamic-tests
	$(MAKE) THREADS=8 EQUIV_BUDGET_S=$(CI_EQUIV_BUDGET_S) equiv

# Whole build from a clean checkout to GDS, then sign-off, the own checks and
# the dynamic drop, which reads sign-off's power and static drop; SIGNOFF_ARGS
# takes --record or --release
signoff:
	$(MAKE) THREADS=8 route gds final-picture
	own=0; verdict=0; peak=0; dynamic=0; \
	$(MAKE) -k THREADS=8 own-checks sim-checks || own=$$?; \
	signoff run signoff/$(DESIGN_TOP).toml --out build/signoff_full $(SIGNOFF_ARGS) || verdict=$$?; \
	$(MAKE) peak-drop || peak=$$?; \
	$(MAKE) THREADS=8 dynamic-drop || dynamic=$$?; \
	echo "signoff: own checks $$own, sign-off $$verdict, peak drop $$peak, dynamic drop $$dynamic"; \
	test $$own -eq 0 -a $$verdict -eq 0 -a $$peak -eq 0 -a $$dynamic -eq 0

# The self-test sets the peak power: sign-off's power and drop analysis of
# the bench's MBIST window, judged against the drop limit of the full-rate
# window, which is tighter than the requirements' 2% at the peak
peak-drop:
	signoff run signoff/$(DESIGN_TOP).toml --only power,ir -D power_run=test=mbist \
	  -D power_from=mbist_window_start_ns -D power_to=mbist_window_end_ns --out build/signoff_peak < /dev/null

clean-flow:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/*.stamp $(BUILD_DIR)/synth

# Run a layout script of one's own with the flow's settings, for trials
pnr-script:
	test -n "$(SCRIPT)"
	$(PNR_RUN) -log $(basename $(SCRIPT)).log $(SCRIPT)
FORCE:

# The ten worst setup and hold endpoints of a sign-off run, from its reports
WORST_RUN ?= build/signoff_full
.PHONY: worst-endpoints
worst-endpoints:
	python3 scripts/worst_endpoints.py $(WORST_RUN)

# Proof of the four event counters of csr, with two bad copies that must fail
.PHONY: counter-proof
counter-proof:
	bash formal/counter_proof.sh

# Hand-off views of the routed block
include flow/handoff.mk

# The kit's extra DRC rules, which the release bars leave out at this size,
# in a sign-off of the drc group alone from a copy of the configuration
DRC_EXTRA_DIR ?= build/drc_extra
drc-extra:
	mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DESIGN_TOP).toml > signoff/$(DESIGN_TOP)_extra.toml
	grep -q '^extra_rules = true$$' signoff/$(DESIGN_TOP)_extra.toml
	SECONDS=0; status=0; signoff run signoff/$(DESIGN_TOP)_extra.toml --only drc --out $(DRC_EXTRA_DIR)/run || status=$$?; \
	  rm -f signoff/$(DESIGN_TOP)_extra.toml; echo "extra DRC rules: exit $$status after $$SECONDS s"; exit $$status

# Wire estimate on the global routes against extraction of the same netlist and
# placement once routed, net by net and at the worst endpoints
.PHONY: grt-calibration
grt-calibration: $(BUILD_DIR)/6_route.odb
	CALIBRATION_SIDE=estimate $(PNR_RUN) -log $(BUILD_DIR)/grt_calibration_estimate.log flow/grt_calibration.tcl
	CALIBRATION_SIDE=extracted $(PNR_RUN) -log $(BUILD_DIR)/grt_calibration_extracted.log flow/grt_calibration.tcl
	python3 scripts/compare_parasitics.py $(BUILD_DIR)/calibration/estimate_slow.spef $(BUILD_DIR)/calibration/extracted.spef.slow
	python3 scripts/compare_endpoints.py $(BUILD_DIR)/calibration/estimate_endpoints.txt $(BUILD_DIR)/calibration/extracted_endpoints.txt

# Cells that each repair stage resized or added, by the class of the worst
# path through them (engines, table read-back, front ends, test)
REPAIR_STAGES := 4_2_chains:4_place 4_place:5_cts 5_cts:5_1_shift_hold 5_1_shift_hold:5_2_test_hold 5_2_test_hold:6_1_grt 6_route:6_2_eco
.PHONY: repair-classes
repair-classes: $(BUILD_DIR)/6_2_eco.odb
	mkdir -p $(BUILD_DIR)/repairs
	for pair in $(REPAIR_STAGES); do before=$${pair%%:*}; after=$${pair##*:}; \
	  python3 scripts/repair_diff.py $(BUILD_DIR)/$$before.def $(BUILD_DIR)/$$after.def --out $(BUILD_DIR)/repairs/$$after.changes || exit 1; \
	  CLASS_STAGE=$$after CLASS_CHANGES=$(BUILD_DIR)/repairs/$$after.changes CLASS_REPORT=$(BUILD_DIR)/repairs/$$after.classes \
	    $(PNR_RUN) -log $(BUILD_DIR)/repairs/$$after.log flow/repair_classes.tcl > /dev/null || exit 1; \
	done
	python3 scripts/repair_table.py $(BUILD_DIR)/repairs $(REPAIR_STAGES)

# Picture of the routed layout for the README: macros, and cells coloured by
# unit, without the grid and wires (KLayout's Python)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
release-picture: $(BUILD_DIR)/route/final.def
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(BUILD_DIR)/route/final.def \
	  --lef $(STDCELL_LEF) $(MACRO_LEFS) --out $(BUILD_DIR)/release.png

# Worst setup and hold checks of the clock gates' enables, every mode
.PHONY: gate-checks
gate-checks: $(BUILD_DIR)/reports/route_checks.txt
	$(PNR_RUN) -log $(BUILD_DIR)/gate_checks.log flow/gate_checks.tcl > /dev/null
	grep -v '^\[' $(BUILD_DIR)/gate_checks.log | grep -v '^read ' > $(BUILD_DIR)/reports/gate_checks.txt
	head -40 $(BUILD_DIR)/reports/gate_checks.txt

# The kit's density rules on the block's GDS. The deck runs with its window
# minimums raised to 100%, so that it reports the density of every window;
# the table judges each layer against the kit's own limits. The block holds
# no fill, so the table says what the chip's fill must add.
DENSITY_GDS ?= $(BUILD_DIR)/route/final.gds
DENSITY_DIR ?= $(BUILD_DIR)/density
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: density
density:
	test -s $(DENSITY_GDS)
	mkdir -p $(DENSITY_DIR)
	python3 scripts/density_report.py rules --out $(DENSITY_DIR)/windows.json
	SECONDS=0; klayout -b -r $(DENSITY_DECK)/density.drc -rd input=$(abspath $(DENSITY_GDS)) -rd topcell=$(DESIGN_TOP) \
	  -rd report=$(abspath $(DENSITY_DIR))/density.lyrdb -rd log=$(abspath $(DENSITY_DIR))/density.log \
	  -rd threads=$(THREADS) -rd drc_json=$(abspath $(DENSITY_DIR))/windows.json \
	  -rd drc_json_default=$(DENSITY_DECK)/sg13g2_tech_default.json > $(DENSITY_DIR)/run.log 2>&1 \
	  || { tail -20 $(DENSITY_DIR)/run.log; exit 1; }; echo "density deck: $$SECONDS s"
	python3 scripts/density_report.py table --top $(DESIGN_TOP) --log $(DENSITY_DIR)/density.log \
	  --report $(DENSITY_DIR)/density.lyrdb | tee $(DENSITY_DIR)/table.txt

# Droop of the engines' current step on the decap cells and the block's own
# capacitance, from the routed layout, its nominal extraction (make flow-gate
# writes it) and the typical Liberty; DECAP_ACTIVITY may name the activity of
# a sign-off power run
DECAP_SPEF ?= $(BUILD_DIR)/route/final.spef
DECAP_GDS ?= $(BUILD_DIR)/route/final.gds
DECAP_ACTIVITY ?= $(wildcard build/signoff_full/activity/activity.tcl)
DECAP_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: decap-model
decap-model:
	$(DECAP_PYTHON) scripts/decap_model.py --def $(BUILD_DIR)/route/final.def --spef $(DECAP_SPEF) \
	  --gds $(DECAP_GDS) --rules $(PLATFORM_DIR)/IHP_rcx_patterns.rules --liberty $(TYP_LIBS) \
	  $(if $(DECAP_ACTIVITY),--activity $(DECAP_ACTIVITY))

# Dynamic drop of the final layout: the switching charge of every cell and
# SRAM in the scenarios' cycles from netlist simulations, solved on the
# routed grid with the capacitance between the rails where it stands, and
# calibrated against a sign-off run's power and static drop of the
# full-rate window. An own check; a miss that signoff/pending lists as
# dynamic_drop is reported and not failed.
DYNAMIC_DIR ?= build/dynamic
DYNAMIC_SIGNOFF ?= build/signoff_full
DYNAMIC_SAIF ?= $(SIM_DIR)/workload_final.saif
DYNAMIC_ARGS ?=
.PHONY: dynamic-activity dynamic-drop dynamic-tests
dynamic-activity: $(BUILD_DIR)/reports/route_checks.txt
	test -s $(DYNAMIC_SAIF) || $(MAKE) sim-mbist-power
	python3 scripts/dynamic_activity.py --netlist $(SIM_NETLIST) --def $(BUILD_DIR)/route/final.def \
	  --spef $(BUILD_DIR)/route/final.spef --libs $(TYP_LIBS) --simulator "$(SIM_RUN) $(SIM_RANDOM_START)" \
	  --build $(DYNAMIC_DIR)/sim --out $(DYNAMIC_DIR)/activity --saif $(DYNAMIC_SAIF) \
	  --reference $(DYNAMIC_SIGNOFF)/power/instances.tsv

dynamic-drop: dynamic-activity
	python3 scripts/dynamic_drop.py --def $(BUILD_DIR)/route/final.def --lef $(LAYOUT_LEFS) \
	  --spef $(BUILD_DIR)/route/final.spef --liberty $(TYP_LIBS) --activity $(foreach scenario,full_rate mbist_start mbist_group_change mbist_steady,$(DYNAMIC_DIR)/activity/$(scenario).npz) \
	  --mean $(DYNAMIC_DIR)/activity/mean.npz --signoff-power $(DYNAMIC_SIGNOFF)/power/instances.tsv \
	  --signoff-drop $(DYNAMIC_SIGNOFF)/ir/VDD.voltage.csv $(DYNAMIC_SIGNOFF)/ir/VSS.voltage.csv \
	  --pending signoff/pending --threads 4 --out $(DYNAMIC_DIR) $(DYNAMIC_ARGS)

# Bad inputs of the decap swap and the dynamic drop, each of which must fail
# with its own message, beside the cases that must pass
DYNAMIC_CASES := tests/cases/dynamic/grid
DYNAMIC_SMALL = python3 scripts/dynamic_drop.py --def $(DYNAMIC_CASES)/grid.def --lef $(TECH_LEF) $(STDCELL_LEF) \
  --spef $(DYNAMIC_CASES)/grid.spef --liberty $(STDCELL_TYP_LIB) --signoff-power $(DYNAMIC_CASES)/instances.tsv \
  --signoff-drop $(DYNAMIC_CASES)/VDD.voltage.csv $(DYNAMIC_CASES)/VSS.voltage.csv --threads 2
define must_fail
	@$(1) > $(DYNAMIC_DIR)/tests/last.log 2>&1 && { cat $(DYNAMIC_DIR)/tests/last.log; echo "passed, but must fail: $(1)"; exit 1; } || true
	@grep -q '$(2)' $(DYNAMIC_DIR)/tests/last.log || { tail -5 $(DYNAMIC_DIR)/tests/last.log; echo "no '$(2)' from: $(1)"; exit 1; }
	@echo "failed as it must: $(2)"
endef
dynamic-tests:
	rm -rf $(DYNAMIC_DIR)/tests && mkdir -p $(DYNAMIC_DIR)/tests
	python3 scripts/decap_swap.py --def tests/cases/decap_swap_blocked.def --lef $(TECH_LEF) $(STDCELL_LEF) \
	  --liberty $(STDCELL_TYP_LIB) --dry-run --expect-swaps 5 | tail -3
	$(call must_fail,python3 scripts/decap_swap.py --def tests/cases/decap_swap_blocked.def --lef $(TECH_LEF) $(STDCELL_LEF) --liberty $(STDCELL_TYP_LIB) --dry-run --expect-swaps 6,FAIL 5 cells swapped)
	python3 scripts/dynamic_activity.py --check-vcd tests/cases/dynamic/two_windows.vcd
	$(call must_fail,python3 scripts/dynamic_activity.py --check-vcd tests/cases/dynamic/window_cut_off.vcd,cut off)
	$(call must_fail,python3 scripts/dynamic_activity.py --check-vcd tests/cases/dynamic/bad_line.vcd,not understood)
	$(DYNAMIC_SMALL) --activity $(DYNAMIC_CASES)/full_rate.npz --mean $(DYNAMIC_CASES)/mean.npz --out $(DYNAMIC_DIR)/tests/pass | tail -1
	$(call must_fail,$(DYNAMIC_SMALL) --activity $(DYNAMIC_CASES)/full_rate.npz $(DYNAMIC_CASES)/step.npz --out $(DYNAMIC_DIR)/tests/step,FAIL step: dip)
	$(call must_fail,$(DYNAMIC_SMALL) --activity $(DYNAMIC_CASES)/full_rate.npz $(DYNAMIC_CASES)/missing.npz --out $(DYNAMIC_DIR)/tests/missing,missing input)
	$(call must_fail,$(DYNAMIC_SMALL) --def $(DYNAMIC_CASES)/no_wiring.def --activity $(DYNAMIC_CASES)/full_rate.npz --out $(DYNAMIC_DIR)/tests/wiring,no supply wiring)
	$(call must_fail,$(DYNAMIC_SMALL) --activity $(DYNAMIC_CASES)/full_rate.npz --mean $(DYNAMIC_CASES)/mean.npz --tolerance 0.05 --out $(DYNAMIC_DIR)/tests/tolerance,FAIL)
	$(DYNAMIC_SMALL) --activity $(DYNAMIC_CASES)/full_rate.npz --drop-taps north --out $(DYNAMIC_DIR)/tests/north | grep -i "taps\|PASS"
