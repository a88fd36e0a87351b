# ------------------------------------------------------------------------------
# flow.mk : the layout flow, stage by stage, each stage saving a database
# ------------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes: each stage
# depends on a stamp that holds the hash of its inputs and is rewritten only
# when that hash changes.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include flow/settings.mk

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
F        := $(FLOW_DIR)
RTL      := $(RTL_FILES)

# $(1): input files; $(2): the settings that the stage reads
define stamp
	@mkdir -p $(F)
	@(sha256sum $(1); echo '$(2)') | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_VARS     := $(ABC_PERIOD_PS) $(DONT_USE_CELLS) $(SRAM_MACROS) $(ABC_SCRIPT) $(ABC_LANE_SCRIPT)
FLOORPLAN_VARS := $(RC_EARLY) $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(KEEPOUT_SIZE) $(MACRO_HALO) $(DONT_USE_CELLS)
PLACE_VARS     := $(RC_EARLY) $(PLACE_REPAIR_SETUP) $(PLACE_REPAIR_PASSES) $(PLACE_REPAIR_FINAL_PASSES) $(PLACE_DENSITY) $(LANE_PLACEMENT) $(LANE_REGIONS) $(GPL_TIMING_DRIVEN) $(GPL_EXTRA_ARGS) $(PLACE_BLOCKAGES) $(SCAN_CHAIN_CLOCKS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
CTS_VARS       := $(RC_EARLY) $(REPAIR_SETUP) $(REPAIR_SETUP_PASSES) $(TAP_X) $(TAP_Y) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CTS_ROUTE_BALANCE) $(GRT_ADJUST)
ROUTE_VARS     := $(GRT_ADJUST) $(RC_EARLY) $(REPAIR_SETUP_GROUTE) $(REPAIR_SETUP_GROUTE_PASSES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ANTENNA_ITERATIONS)

.PHONY: FORCE synth floorplan place cts groute route final gds flow
FORCE:

synth: $(F)/synth.v
floorplan: $(F)/floorplan.odb
place: $(F)/place.odb
cts: $(F)/cts.odb
groute: $(F)/groute.odb
route: $(F)/route.odb
final: $(F)/final.odb
gds: $(F)/final.gds
flow: gds

$(F)/.synth.sha: FORCE
	$(call stamp,$(RTL) flow/synth.tcl $(ABC_SCRIPT) $(ABC_LANE_SCRIPT),$(SYNTH_VARS))
$(F)/synth.v: $(F)/.synth.sha
	@echo "$(notdir $@) start $$(date -u +%s)" >>$(F)/stage_times.txt
	yosys -c flow/synth.tcl >$(F)/synth.log 2>&1 || (tail -20 $(F)/synth.log; false)
	cat $(F)/synth_units.txt
	@echo "$(notdir $@) end $$(date -u +%s)" >>$(F)/stage_times.txt

$(F)/.floorplan.sha: $(F)/synth.v FORCE
	$(call stamp,$(F)/synth.v flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl,$(FLOORPLAN_VARS))
$(F)/floorplan.odb: $(F)/.floorplan.sha
	@echo "$(notdir $@) start $$(date -u +%s)" >>$(F)/stage_times.txt
	RC_MODE=$(RC_EARLY) $(OPENROAD) flow/floorplan.tcl >$(F)/floorplan.log 2>&1 || (tail -30 $(F)/floorplan.log; false)
	@echo "$(notdir $@) end $$(date -u +%s)" >>$(F)/stage_times.txt

$(F)/.place.sha: $(F)/floorplan.odb FORCE
	$(call stamp,$(F)/floorplan.odb flow/setup.tcl flow/place.tcl flow/unchain.tcl flow/lane_regions.tcl flow/scan.tcl flow/timing_report.tcl $(SDC_FUNC),$(PLACE_VARS))
$(F)/place.odb: $(F)/.place.sha
	@echo "$(notdir $@) start $$(date -u +%s)" >>$(F)/stage_times.txt
	RC_MODE=$(RC_EARLY) $(OPENROAD) flow/place.tcl >$(F)/place.log 2>&1 || (tail -30 $(F)/place.log; false)
	@echo "$(notdir $@) end $$(date -u +%s)" >>$(F)/stage_times.txt

$(F)/.cts.sha: $(F)/place.odb FORCE
	$(call stamp,$(F)/place.odb flow/setup.tcl flow/cts.tcl flow/unchain.tcl flow/timing_report.tcl $(SDC_FUNC),$(CTS_VARS))
$(F)/cts.odb: $(F)/.cts.sha
	@echo "$(notdir $@) start $$(date -u +%s)" >>$(F)/stage_times.txt
	RC_MODE=$(RC_EARLY) $(OPENROAD) flow/cts.tcl >$(F)/cts.log 2>&1 || (tail -30 $(F)/cts.log; false)
	@echo "$(notdir $@) end $$(date -u +%s)" >>$(F)/stage_times.txt

$(F)/.groute.sha: $(F)/cts.odb FORCE
	$(call stamp,$(F)/cts.odb flow/setup.tcl flow/route.tcl flow/sram_diodes.tcl flow/unchain.tcl flow/timing_report.tcl $(SDC_FUNC),$(ROUTE_VARS))
$(F)/groute.odb: $(F)/.groute.sha
	@echo "$(notdir $@) start $$(date -u +%s)" >>$(F)/stage_times.txt
	RC_MODE=$(RC_EARLY) $(OPENROAD) flow/route.tcl >$(F)/route.log 2>&1 || (tail -30 $(F)/route.log; false)
	@echo "$(notdir $@) end $$(date -u +%s)" >>$(F)/stage_times.txt

$(F)/.route.sha: $(F)/groute.odb FORCE
	$(call stamp,$(F)/groute.odb flow/setup.tcl flow/detail_route.tcl,$(ROUTE_VARS))
$(F)/route.odb: $(F)/.route.sha
	@echo "$(notdir $@) start $$(date -u +%s)" >>$(F)/stage_times.txt
	RC_MODE=$(RC_EARLY) $(OPENROAD) flow/detail_route.tcl >$(F)/detail_route.log 2>&1 || (tail -30 $(F)/detail_route.log; false)
	@echo "$(notdir $@) end $$(date -u +%s)" >>$(F)/stage_times.txt

$(F)/.final.sha: $(F)/route.odb FORCE
	$(call stamp,$(F)/route.odb flow/setup.tcl flow/finish.tcl flow/eco.tcl flow/size_eco.tcl flow/repeat.tcl flow/clock_slew.tcl flow/clock_balance.tcl flow/sram_lines.tcl flow/shortcut.tcl flow/skew.tcl flow/antenna.tcl flow/sram_diodes.tcl flow/timing_report.tcl scripts/final_rounds.sh $(SDC_FUNC),$(ROUTE_VARS) $(ECO_SIZE_PASSES) $(ECO_SIZE_MINUTES) $(ECO_CLOSE_DRV_MARGIN) $(ECO_REPAIR_SEQUENCE) $(ECO_REPAIR_PASSES) $(ECO_REPEAT_NS) $(ECO_CLOCK_SLEW_NS) $(ECO_CLOCK_SPREAD_NS) $(ECO_SRAM) $(ECO_SHORTCUT_UM) $(ECO_SHORTCUT_LOADS) $(ECO_SKEW_GAIN_NS) $(ECO_SKEW_OUT_MARGIN_NS) $(FINAL_ROUNDS))
$(F)/final.odb: $(F)/.final.sha
	@echo "$(notdir $@) start $$(date -u +%s)" >>$(F)/stage_times.txt
	rm -rf $(F)/rounds
	FINAL_FROM_MAKE=1 scripts/final_rounds.sh $(F) $(THREADS)
	@echo "$(notdir $@) end $$(date -u +%s)" >>$(F)/stage_times.txt

$(F)/final.gds: $(F)/final.odb flow/stream.py
	@echo "$(notdir $@) start $$(date -u +%s)" >>$(F)/stage_times.txt
	$(PYTHON_EXE) flow/stream.py >$(F)/stream.log 2>&1 || (tail -20 $(F)/stream.log; false)
	@echo "$(notdir $@) end $$(date -u +%s)" >>$(F)/stage_times.txt
