# Metal-only ECO on the base layout

# Releases 1.4 and 1.5 were built this way, with this file included by the
# Makefile of commit 8de9a3f. The present Makefile does not include it, since
# the layout is built by the whole flow again.

# The base layout is that of the base commit, built from the repository's own
# history at the thread count it was built with, so that later changes of the
# flow leave it as it was. Its make runs with a clean environment, so that no
# setting of this one reaches it.
BASE_COMMIT ?= 8f9b51aca390f33ae254d048a76c562dc25c09bc
# Checksum of the base's final DEF, layout g3
BASE_DEF_SHA256 := 360a2618d4024f64451197217783ff69b6ae3242ae249499fd167921ee77b85a
BASE_THREADS := 8
BASE_DIR := build/base
BASE_BUILD := $(BASE_DIR)/src/build/flow
ECO_BASE_DIR ?= $(BASE_BUILD)
# Layers that the ECO may change: metal, or all with new cells for the
# timing repair (the fallback, which release 1.4 no longer needs)
ECO_LAYERS ?= metal

# Reach of the clock branch to the gate, the reach of a spare and the
# longest segment of a buffered ECO wire (the specification's Metal-only
# ECO). The branch hangs on a buffer of the clock tree, not on a spare.
ECO_CLOCK_REACH ?= 400
# Time by which the tap should follow the gate's old clock arrival at slow:
# the tap nearest the old arrival
ECO_CLOCK_LEAD_NS ?= 0
ECO_SPARE_REACH ?= 250
ECO_SEGMENT_UM ?= 700
export ECO_BASE_DIR ECO_CLOCK_REACH ECO_CLOCK_LEAD_NS ECO_SPARE_REACH ECO_SEGMENT_UM
BASE_ENV := PATH HOME TERM LANG TMPDIR PDK PDK_ROOT FLOW_HOME PYTHON_EXE PYENV_ROOT

$(BASE_DIR)/commit.stamp: FORCE
	@git cat-file -e '$(BASE_COMMIT)^{commit}' 2>/dev/null || { \
	  echo "base: commit $(BASE_COMMIT) is not in this clone, and the ECO starts from its layout; clone the whole history"; exit 1; }
	@mkdir -p $(BASE_DIR)
	@echo '$(BASE_COMMIT)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "base: commit $(BASE_COMMIT)"; fi

$(BASE_BUILD)/route/final.gds: $(BASE_DIR)/commit.stamp
	rm -rf $(BASE_DIR)/src
	mkdir -p $(BASE_DIR)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src
	cd $(BASE_DIR)/src && env -i $(foreach name,$(BASE_ENV),$(if $($(name)),$(name)='$($(name))')) \
	  make THREADS=$(BASE_THREADS) gds > ../base.log 2>&1 || { tail -20 ../base.log; exit 1; }
	@sum=$$(sha256sum $(BASE_BUILD)/route/final.def | cut -d' ' -f1); \
	  if [ "$$sum" != "$(BASE_DEF_SHA256)" ]; then \
	    echo "base: the rebuilt final DEF ($$sum) is not layout g3's ($(BASE_DEF_SHA256))"; exit 1; fi; \
	  echo "base: layout g3 rebuilt from $(BASE_COMMIT), final DEF $$sum"

base: $(BASE_BUILD)/route/final.gds

# The ECO: the change mapped onto spares and wired, the changed nets routed
# with every other wire held, their wiring spliced into the base's DEF, and
# the final database read back from it
ECO_INPUTS := flow/metal_eco.tcl flow/eco_route.tcl flow/eco_final.tcl flow/eco_repair.tcl scripts/eco_def.py flow/setup.tcl \
  $(PNR_HOOKS) $(SDC_FILES) $(KIT_VIEWS)

$(BUILD_DIR)/metal_eco.stamp: $(ECO_BASE_DIR)/route/final.gds FORCE
	$(call stamp,$(ECO_BASE_DIR)/route/final.def $(ECO_INPUTS),$(ECO_LAYERS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MAX_SLEW) $(ECO_CLOCK_REACH) $(ECO_CLOCK_LEAD_NS) $(ECO_SPARE_REACH) $(ECO_SEGMENT_UM) $(ROUTE_TIME_LIMIT))

$(BUILD_DIR)/metal_eco.done: $(BUILD_DIR)/metal_eco.stamp
	mkdir -p $(BUILD_DIR)/reports
	rm -f $(BUILD_DIR)/eco_avoid.txt
	for attempt in 1 2 3; do \
	  $(PNR_RUN) -log $(BUILD_DIR)/metal_eco_$$attempt.log flow/metal_eco.tcl || exit 1; \
	  for round in 1 2 3; do \
	    python3 scripts/eco_def.py hold --patched $(BUILD_DIR)/eco_patched.def --nets $(BUILD_DIR)/eco_nets.txt \
	      --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --branch $(BUILD_DIR)/eco_branch.txt \
	      --out $(BUILD_DIR)/eco_scratch.def || exit 1; \
	    ECO_SCRATCH_DEF=$(BUILD_DIR)/eco_scratch.def ECO_ROUTED_DEF=$(BUILD_DIR)/eco_routed.def \
	      ECO_ROUTE_DRC=$(BUILD_DIR)/eco_scratch_drc.rpt $(PNR_RUN) -log $(BUILD_DIR)/eco_route_$${attempt}_$$round.log flow/eco_route.tcl || exit 1; \
	    python3 scripts/eco_def.py splice --patched $(BUILD_DIR)/eco_patched.def --routed $(BUILD_DIR)/eco_routed.def \
	      --nets $(BUILD_DIR)/eco_nets.txt --branch $(BUILD_DIR)/eco_branch.txt --out $(BUILD_DIR)/eco_spliced.def \
	      --drc $(BUILD_DIR)/eco_scratch_drc.rpt --drc-out $(BUILD_DIR)/reports/route_drc.rpt || exit 1; \
	    test -s $(BUILD_DIR)/reports/route_drc.rpt || break; \
	    test $$round = 3 && break; \
	    python3 scripts/eco_def.py widen --patched $(BUILD_DIR)/eco_patched.def --nets $(BUILD_DIR)/eco_nets.txt \
	      --drc $(BUILD_DIR)/reports/route_drc.rpt --branch $(BUILD_DIR)/eco_branch.txt --reach 0 > $(BUILD_DIR)/eco_widen.txt || exit 1; \
	    cat $(BUILD_DIR)/eco_widen.txt; ! grep -q 'no other nets' $(BUILD_DIR)/eco_widen.txt || break; \
	  done; \
	  test -s $(BUILD_DIR)/reports/route_drc.rpt || break; \
	  test $$attempt = 3 && { echo "eco: router markers on the changed nets after three attempts"; \
	    cat $(BUILD_DIR)/reports/route_drc.rpt; exit 1; }; \
	  python3 scripts/eco_def.py avoid --patched $(BUILD_DIR)/eco_patched.def --drc $(BUILD_DIR)/reports/route_drc.rpt \
	    --avoid $(BUILD_DIR)/eco_avoid.txt || exit 1; \
	done
	ECO_SPLICED_DEF=$(BUILD_DIR)/eco_spliced.def $(PNR_RUN) -log $(BUILD_DIR)/eco_final.log flow/eco_final.tcl
	cp $(ECO_BASE_DIR)/floorplan.json $(BUILD_DIR)/floorplan.json
	$(if $(filter all,$(ECO_LAYERS)),$(PNR_RUN) -log $(BUILD_DIR)/eco_repair.log flow/eco_repair.tcl)
	mv $(BUILD_DIR)/route/final.def $(BUILD_DIR)/route/eco.def
	mv $(BUILD_DIR)/6_2_eco.odb $(BUILD_DIR)/6_2_metal.odb
	touch $@
