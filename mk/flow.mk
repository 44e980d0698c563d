# ----------------------------------------------------------------------------
# flow.mk - synthesis to layout targets of the zts block
# ----------------------------------------------------------------------------

FLOW_BUILD   := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/zts/base
FLOW_THREADS := 8

# RTL from design.json unless named on the command line
ZTS_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform sets its own DONT_USE_CELLS, so the list is passed here.
# DFFHQx4 has no scan twin and the scan flops are swapped in later.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) \
	ZTS_ROOT=$(CURDIR) \
	ZTS_BUILD=$(FLOW_BUILD) \
	ZTS_RTL="$(abspath $(ZTS_RTL))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

OPENROAD_BATCH = openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(1) stage, $(2) input files, $(3) stage it follows, $(4) output, $(5) commands.
# A stage reruns when the hash of its inputs, the settings and the hash of the
# stage it follows changes, so restored build folders with new file dates are
# not rebuilt.
define flow_stage
	@mkdir -p $(FLOW_BUILD)
	@hash=$$( { cat $(2); echo '$(FLOW_DONT_USE) $(FLOW_THREADS) $(ZTS_RTL)'; \
	            cat $(if $(3),$(FLOW_BUILD)/$(3).hash,/dev/null); } | sha256sum | cut -c1-16 ); \
	if [ -f $(4) ] && [ "$$(cat $(FLOW_BUILD)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged, kept $(4)"; exit 0; fi; \
	rm -f $(FLOW_BUILD)/$(1).hash; \
	start=$$(date +%s); \
	( $(5) ) || exit 1; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(FLOW_BUILD)/stage_times.txt; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	echo $$hash > $(FLOW_BUILD)/$(1).hash
endef

FLOW_SYNTH_INPUTS = $(ZTS_RTL) constraints/zts_func.sdc flow/config.mk
FLOW_FLOORPLAN_INPUTS = flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/floorplan.tcl \
	flow/pdn.tcl flow/setup.tcl
FLOW_PLACE_INPUTS = flow/padding.tcl flow/connect.tcl flow/setup.tcl flow/report.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts route finish early check-floorplan check-floorplan-fails ci-flow flow-clean

synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),,$(FLOW_BUILD)/synth.v, \
	    rm -f $(FLOW_RESULTS)/clock_period.txt && \
	    $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	    cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v && \
	    ZTS_DB=$(FLOW_RESULTS)/1_synth.odb ZTS_SDC=constraints/zts_func.sdc ZTS_STAGE=synth \
	        $(OPENROAD_BATCH) -log $(FLOW_BUILD)/synth_report.log flow/report.tcl >/dev/null)
	@grep -E '^(stage|cells|flops|cell_area|macro|vt_|wns|tns|hold_wns) ' $(FLOW_BUILD)/synth_report.log

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),synth,$(FLOW_BUILD)/floorplan.odb, \
	    $(ORFS) do-floorplan && \
	    cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb)

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),floorplan,$(FLOW_BUILD)/placed.odb, \
	    $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	        do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	    cp $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/placed.odb && \
	    cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_BUILD)/placed.sdc && \
	    ZTS_DB=$(FLOW_BUILD)/placed.odb ZTS_SDC=$(FLOW_BUILD)/placed.sdc ZTS_STAGE=place \
	        $(OPENROAD_BATCH) -log $(FLOW_BUILD)/place_report.log flow/report.tcl >/dev/null)
	@grep -E '^(stage|cells|flops|scan_flops|cell_area|macro|core|utilization|vt_|wns|tns|hold_wns) ' $(FLOW_BUILD)/place_report.log

cts: place
	$(call flow_stage,cts,flow/clock.tcl,place,$(FLOW_BUILD)/cts.odb, \
	    $(ORFS) do-cts && cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts.odb)

route: cts
	$(call flow_stage,route,flow/padding.tcl,cts,$(FLOW_BUILD)/routed.odb, \
	    $(ORFS) do-route && cp $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/routed.odb)

finish: route
	$(call flow_stage,finish,flow/eco.tcl,route,$(FLOW_BUILD)/final.odb, \
	    $(ORFS) do-finish && cp $(FLOW_RESULTS)/6_final.odb $(FLOW_BUILD)/final.odb && \
	    cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: place
	signoff run signoff/zts.toml --early $(FLOW_BUILD)/placed.odb --out $(abspath $(BUILD))/signoff-early -j $(FLOW_THREADS)

check-floorplan: place
	ZTS_DB=$(FLOW_BUILD)/placed.odb $(OPENROAD_BATCH) -log $(FLOW_BUILD)/check_floorplan.log \
	    scripts/check_floorplan.tcl

# The check must fail on the faults that tests/cases/floorplan_bad.tcl plants.
check-floorplan-fails: place
	ZTS_DB=$(FLOW_BUILD)/placed.odb ZTS_BAD=$(FLOW_BUILD)/placed_bad.odb \
	    $(OPENROAD_BATCH) -log $(FLOW_BUILD)/placed_bad.log tests/cases/floorplan_bad.tcl >/dev/null
	@if ZTS_DB=$(FLOW_BUILD)/placed_bad.odb $(OPENROAD_BATCH) scripts/check_floorplan.tcl \
	        > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-fails: the check passed a faulty floorplan"; exit 1; fi
	@for item in macro_orientation reserved_tracks scan_flops; do \
	    grep -q "^FAIL  $$item" $(FLOW_BUILD)/check_floorplan_bad.log || \
	        { echo "check-floorplan-fails: $$item not caught"; exit 1; }; done
	@echo "check-floorplan-fails: faults caught"

ci-flow: place early check-floorplan check-floorplan-fails

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports $(FLOW_BUILD)/*.hash
