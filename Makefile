# ------------------------------------------------------------------------------
# Makefile : prattle_sbd build, checks and sign-off
# ------------------------------------------------------------------------------
SHELL      := /bin/bash
CONFIG     := signoff/prattle_sbd.toml
PYTHON     ?= python3
PYTHON_EXE ?= python3

BUDGET_SDC := func=sdc/prattle_sbd_func.sdc shift=sdc/prattle_sbd_shift.sdc

# The layout that check-clocks and the pictures read, never write, and the
# run that built it, for titles and file names under doc/img
LAYOUT_DIR ?= build/flow
LAYOUT_RUN ?= route-20

.PHONY: desc-pins gate-reset gate-reset-selftest mutant-proofs mutant-proofs-selftest lane-invariants lane-invariants-selftest calibrate-rc pictures worst-paths pin-map power-report power-report-selftest gate-report gate-report-selftest budgets budgets-check budgets-selftest idle-power idle-power-selftest check-clocks check-clocks-selftest scan-shift scan-shift-selftest four-state cases cases-check bench bench-selftest ci signoff flow ci-place check-floorplan check-floorplan-selftest early model antenna-gds antenna-gds-selftest

# Reference model and generated test inputs
cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must equal what their generator writes
cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	cp -r tests/cases build/cases-check/committed
	$(PYTHON) model/gen_cases.py >build/cases-check/gen.log
	diff -r build/cases-check/committed tests/cases

# Constraints budget sheet from the mode SDC files
budgets:
	tclsh scripts/budgets.tcl doc/budgets.rst rtl/prattle_sbd.sv $(BUDGET_SDC)

# The committed sheet must equal what its generator writes
budgets-check:
	mkdir -p build/budgets
	tclsh scripts/budgets.tcl build/budgets/budgets.rst rtl/prattle_sbd.sv $(BUDGET_SDC)
	diff doc/budgets.rst build/budgets/budgets.rst

# The generator must stop on a port that matches nothing and on an
# unknown command
budgets-selftest:
	mkdir -p build/budgets
	sed 's/mem_rd_valid mem_req_ready/mem_rd_valid mem_req_readx/' sdc/prattle_sbd_func.sdc >build/budgets/unmatched.sdc
	! tclsh scripts/budgets.tcl build/budgets/unmatched.rst rtl/prattle_sbd.sv func=build/budgets/unmatched.sdc
	echo 'set_multicycle_path 2 -from [get_clocks clk_core]' | cat sdc/prattle_sbd_shift.sdc - >build/budgets/unknown.sdc
	! tclsh scripts/budgets.tcl build/budgets/unknown.rst rtl/prattle_sbd.sv shift=build/budgets/unknown.sdc

# Regional gate arrivals, enable slacks and clock regions of the routed
# block (build/flow by default), each corner and mode in a session of its own
RUN ?= route-20
gate-report:
	$(MAKE) -s -f flow/flow.mk --eval='gr: ; RUN=$(RUN) FLOW_DIR=$$(FLOW_DIR) scripts/gate_report.sh' gr

# The report writer must stop on a missing region and on an unparsed value,
# read from copies of the session data of the last make gate-report
gate-report-selftest:
	rm -rf build/gate_report_selftest
	mkdir -p build/gate_report_selftest
	grep -v '^region u_cg_sel ' build/gate_report/slow_func.txt >build/gate_report_selftest/missing.txt
	! tclsh scripts/gate_report_doc.tcl $(RUN) x build/gate_report_selftest/a.rst build/gate_report_selftest/a \
	    build/gate_report_selftest/missing.txt build/gate_report/fast_func.txt build/gate_report/slow_shift.txt build/gate_report/fast_shift.txt
	sed 's/^\(gate u_cg_res .* setup_ns \)[-0-9.]*/\1n\/a/' build/gate_report/fast_shift.txt >build/gate_report_selftest/unparsed.txt
	! tclsh scripts/gate_report_doc.tcl $(RUN) x build/gate_report_selftest/b.rst build/gate_report_selftest/b \
	    build/gate_report/slow_func.txt build/gate_report/fast_func.txt build/gate_report/slow_shift.txt build/gate_report_selftest/unparsed.txt

# Pin map, keep-out, supply straps and tied SRAM pins of the routed block
# for the integration notes
pin-map:
	$(MAKE) -s -f flow/flow.mk --eval='pm: ; PIN_MAP_RUN=$(RUN) PIN_MAP_DEF=$$(FLOW_DIR)/final.def PIN_MAP_DIR=doc openroad -no_init -no_splash -exit -threads 1 scripts/pin_map.tcl' pm

# Full-load and idle power by unit and kind from the activity that
# make idle-power recorded (ACTIVITY_DIR)
ACTIVITY_DIR ?= build/idle_power
power-report:
	RUN=$(RUN) ACTIVITY_DIR=$(ACTIVITY_DIR) scripts/power_report.sh

# The report must stop when a window of the activity run is missing
power-report-selftest:
	rm -rf build/power_report_selftest
	mkdir -p build/power_report_selftest
	for file in nets.txt counts.txt workload.log; do ln -s $(abspath $(ACTIVITY_DIR))/$$file build/power_report_selftest/$$file; done
	grep -v idle_end_ns $(ACTIVITY_DIR)/activity.log >build/power_report_selftest/activity.log
	! RUN=$(RUN) ACTIVITY_DIR=build/power_report_selftest POWER_REPORT=build/power_report_selftest/report.rst scripts/power_report.sh

# Testbench and design checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench
	mkdir -p build
	$(PYTHON) scripts/passing_bench.py design.json signoff/pending build/design_passing.json
	signoff run $(CONFIG) -D bench_set=passing -D design_file=build/design_passing.json \
	    --only coverage,mutants --out build/signoff/bench_passing

# A run listed as a miss that the bench does not hold must fail
bench-selftest:
	mkdir -p build/bench_selftest
	sed 's/run\/test=canfd_window/run\/test=no_such_run/' signoff/pending >build/bench_selftest/pending
	! $(PYTHON) scripts/passing_bench.py design.json build/bench_selftest/pending build/bench_selftest/design.json

# Equivalence proofs of mutants that no bench run can catch
mutant-proofs:
	scripts/mutant_proofs.sh

# A live mutant, and a proved one without part of its input constraint, must
# each give a counterexample
mutant-proofs-selftest:
	mkdir -p build/mutant_proofs_selftest
	! MUTANT_LIST=tests/cases/mutants/selftest.txt MUTANT_PROOFS_DIR=build/mutant_proofs_selftest \
	    scripts/mutant_proofs.sh >build/mutant_proofs_selftest/out.log
	test $$(grep -c 'not equivalent' build/mutant_proofs_selftest/out.log) -eq \
	    $$(grep -cv '^#' tests/cases/mutants/selftest.txt)

# Head pin invariants of the lane, which two argued mutants rest on
lane-invariants:
	scripts/lane_invariants.sh

# A lane that keeps its head pinned after a keep must fail a_done_free
lane-invariants-selftest:
	mkdir -p build/lane_invariants_selftest_log
	! LANE_INVARIANTS_PATCH=tests/cases/mutants/lane_invariants_selftest.patch \
	    LANE_INVARIANTS_DIR=build/lane_invariants_selftest \
	    scripts/lane_invariants.sh >build/lane_invariants_selftest_log/out.log
	grep -q 'Assert failed in sbd_lane: u_invariants.a_done_free' build/lane_invariants_selftest_log/out.log

# The layout flow, stage by stage (flow/flow.mk)
flow:
	$(MAKE) -f flow/flow.mk gds

# CI's own flow folder: synthesis, floorplan and global placement
CI_FLOW := build/ci
CHECK_DB ?= $(CI_FLOW)/global_place.odb
ci-place:
	$(MAKE) -f flow/flow.mk FLOW_DIR=$(CI_FLOW) floorplan
	$(MAKE) -s -f flow/flow.mk FLOW_DIR=$(CI_FLOW) \
	    --eval='gp: ; RC_MODE=$$(RC_EARLY) $$(OPENROAD) flow/global_place.tcl >$(CI_FLOW)/global_place.log 2>&1 || (grep FAIL $(CI_FLOW)/global_place.log; tail -5 $(CI_FLOW)/global_place.log; false)' gp
	@grep -q "scan chain 7" $(CI_FLOW)/global_place.log || (echo "ci-place: scan chains not stitched"; false)
	@! grep -E 'WARNING STA-[0-9]+.*not found' $(CI_FLOW)/global_place.log || (echo "ci-place: a constraint matches nothing"; false)
	@grep "^setup_checks:" $(CI_FLOW)/global_place.log

# The placed design held to the floorplan and scan targets
# (a utilization miss passes only while signoff/pending lists it with a figure
# no better than the one measured: scripts/floorplan_listed.py)
check-floorplan:
	$(MAKE) -s -f flow/flow.mk --eval='cf: ; CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl >$(CI_FLOW)/check_floorplan.log 2>&1; tail -5 $(CI_FLOW)/check_floorplan.log' cf FLOW_DIR=$(CI_FLOW)
	$(PYTHON) scripts/floorplan_listed.py $(CI_FLOW)/check_floorplan.log signoff/pending

# The same check must fail on a wrong outline, and the listed miss must fail
# without its row, with a better figure than measured, and on a cut log
FP_SELF := build/floorplan_selftest
check-floorplan-selftest:
	! $(MAKE) -s check-floorplan DIE_WIDTH=2400
	$(MAKE) -s check-floorplan
	@mkdir -p $(FP_SELF)
	grep -v '^check_floorplan ' signoff/pending >$(FP_SELF)/no_row.txt
	! $(PYTHON) scripts/floorplan_listed.py $(CI_FLOW)/check_floorplan.log $(FP_SELF)/no_row.txt
	sed -E '/^check_floorplan /s/reads [0-9.]+% utilization/reads 50.0% utilization/' signoff/pending >$(FP_SELF)/better.txt
	grep -q 'reads 50.0% utilization' $(FP_SELF)/better.txt
	! $(PYTHON) scripts/floorplan_listed.py $(CI_FLOW)/check_floorplan.log $(FP_SELF)/better.txt
	grep -v '^check_floorplan: ' $(CI_FLOW)/check_floorplan.log >$(FP_SELF)/cut.log
	! $(PYTHON) scripts/floorplan_listed.py $(FP_SELF)/cut.log signoff/pending

# Constraints and taps on the placed design
early:
	signoff run $(CONFIG) --early $(CI_FLOW)/global_place.odb --out build/signoff/early

# Murphi models of the segment handoff and the lane pipeline, run outside
# CI; each verifier must finish its exploration with no error in 300 s
model:
	scripts/run_models.sh

# Four-state simulation of the routed netlist: no control output unknown
# after reset, and the same run without a reset must fail
four-state:
	scripts/four_state.sh

# Scan shift simulation of every chain on the routed netlist, and the same
# run on a copy with scan_out[5] held low, which must fail on that chain alone
scan-shift:
	scripts/scan_shift.sh

scan-shift-selftest:
	mkdir -p build/scan_shift_selftest
	sed "/ scan_out_gate_5 /,/;\$$/ s/\.B([^)]*)/.B(1'b0)/" build/flow/final.v >build/scan_shift_selftest/final.v
	! NETLIST=build/scan_shift_selftest/final.v SCAN_SHIFT_DIR=build/scan_shift_selftest scripts/scan_shift.sh >build/scan_shift_selftest/out.log
	grep -q '^chain 5 .* FAIL' build/scan_shift_selftest/out.log
	[ $$(grep -c '^chain [0-7] .* pass$$' build/scan_shift_selftest/out.log) -eq 7 ]

# Descriptor table pins change only at clk_core edges, in the bench runs
# with core resets at random phases (RTL)
desc-pins:
	scripts/desc_pins.sh

# What CI runs on every landing
ci: cases-check budgets-check lane-invariants bench bench-selftest desc-pins ci-place check-floorplan check-floorplan-selftest early antenna-gds-selftest

# Clock targets on the routed block with its extracted parasitics, in both
# modes; LAYOUT_DIR is read only
CHECK_DIR     ?= build/check_clocks
CHECK_THREADS ?= 2
CHECK_CLOCKS   = THREADS=$(CHECK_THREADS) LAYOUT_DIR=$(LAYOUT_DIR) $(MAKE) -s -f flow/flow.mk \
	--eval='cc: ; openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/check_clocks.tcl' cc

check-clocks:
	mkdir -p $(CHECK_DIR)
	status=0; \
	for mode in func shift; do \
	    CHECK_MODE=$$mode CHECK_DIR=$(CHECK_DIR) CHECK_SPEF=$(LAYOUT_DIR)/final.spef $(CHECK_CLOCKS) >$(CHECK_DIR)/$$mode.log 2>&1; \
	    grep -E "^mode|insertion|skew|spread|^FAIL|gating:|SRAM clock pin|u_mem/|^check_clocks" $(CHECK_DIR)/$$mode.log; \
	    grep -q "^check_clocks: pass" $(CHECK_DIR)/$$mode.log || status=1; \
	done; \
	exit $$status

# The same check on two bad inputs, on estimated parasitics: a copy of the
# database with a lane 1 register on lane 2's tree and the lower results
# FIFO's write clock open (func), and the shift constraints with 1 ns of
# source latency on clk_core (shift). Each must fail on its own lines.
CASE_DIR := $(CHECK_DIR)/selftest

check-clocks-selftest:
	mkdir -p $(CASE_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) CASE_DB=$(CASE_DIR)/final.odb openroad -no_init -no_splash -exit -threads 1 \
	    scripts/check_clocks_case.tcl >$(CASE_DIR)/case.log 2>&1 || (tail -5 $(CASE_DIR)/case.log; false)
	grep "^moved\|^disconnected" $(CASE_DIR)/case.log
	! CHECK_MODE=func CHECK_DIR=$(CASE_DIR) CHECK_DB=$(CASE_DIR)/final.odb $(CHECK_CLOCKS) >$(CASE_DIR)/func.log 2>&1
	grep "^FAIL" $(CASE_DIR)/func.log
	[ $$(grep -c "^FAIL (func) g_lane\[1\]\.u_lane/.*/CLK: clock from lane2, expected lane1$$" $(CASE_DIR)/func.log) -eq 1 ]
	grep -q "^clk_core gating: 1 clock pins misplaced" $(CASE_DIR)/func.log
	grep -q "^FAIL (func) u_res/u_fifo_lo/u_mem/A_CLK has no clock$$" $(CASE_DIR)/func.log
	sed '/^set_clock_uncertainty -hold/a set_clock_latency -source 1.0 [get_clocks clk_core]' sdc/prattle_sbd_shift.sdc >$(CASE_DIR)/shift_late.sdc
	! CHECK_MODE=shift CHECK_DIR=$(CASE_DIR) CHECK_SDC_SHIFT=$(CASE_DIR)/shift_late.sdc $(CHECK_CLOCKS) >$(CASE_DIR)/shift.log 2>&1
	grep "^FAIL" $(CASE_DIR)/shift.log
	grep -q "^FAIL (shift) clk_core insertion [0-9.]* ns, above 2.7 ns$$" $(CASE_DIR)/shift.log
	@echo "check-clocks-selftest: every bad input failed as expected"

# The reset runs of the testbench on the routed netlist, and the same runs on
# a copy whose mem_req_valid and res_valid flops are not reset, which must fail
gate-reset:
	scripts/gate_reset.sh

gate-reset-selftest:
	scripts/gate_reset.sh --selftest

# Idle standard-cell power against full load on the routed block, and the
# same check with a limit below the measured ratio, which must fail
idle-power:
	scripts/idle_power.sh

idle-power-selftest:
	! scripts/idle_power.sh --limit 0.01

# Every stage to GDS, the project's own checks and the hand-off views, then
# the whole sign-off, whose rebuilt check compares the views with views/.
# The sign-off runs even when an own check fails; the target fails if any did.
signoff: flow
	status=0; \
	$(MAKE) -k four-state scan-shift check-clocks idle-power gate-reset handoff antenna-gds || status=1; \
	$(MAKE) check-floorplan CHECK_DB=build/flow/place.odb CI_FLOW=build/flow || status=1; \
	signoff run $(CONFIG) --record --out build/signoff/prattle_sbd || status=1; \
	exit $$status

# Antenna ratios on the GDS with the SRAMs' own metal and gates, each
# diffusion counted only from the layers at which it joins its net
# (scripts/antenna_gds.py); LAYOUT_DIR is read only. The selftest runs the
# three cells of tests/cases/antenna_case.gds: a gate with no diffusion on its
# net and one whose diode joins only through Metal5 must fail, one with a
# diode on Metal1 must pass.
ANTENNA_DIR     ?= build/antenna_gds
ANTENNA_THREADS ?= 4
antenna-gds:
	$(PYTHON) scripts/antenna_gds.py --gds $(LAYOUT_DIR)/final.gds --top prattle_sbd \
	    --out $(ANTENNA_DIR) --threads $(ANTENNA_THREADS)

antenna-gds-selftest:
	rm -rf build/antenna_gds_selftest
	! $(PYTHON) scripts/antenna_gds.py --gds tests/cases/antenna_case.gds --top plain \
	    --out build/antenna_gds_selftest --threads 2
	grep -q '^  fails: Ant.b_Metal4 ratio' build/antenna_gds_selftest/plain_summary.txt
	! $(PYTHON) scripts/antenna_gds.py --gds tests/cases/antenna_case.gds --top high \
	    --out build/antenna_gds_selftest --threads 2
	grep -q '^  fails: Ant.b_Metal4 ratio' build/antenna_gds_selftest/high_summary.txt
	$(PYTHON) scripts/antenna_gds.py --gds tests/cases/antenna_case.gds --top diode \
	    --out build/antenna_gds_selftest --threads 2
	@echo "antenna-gds-selftest: both bad cells failed and the good one passed"

# Wire RC of the flow's estimates against the extraction of a routed
# layout: placement estimates with the platform's figures and with the
# fitted ones, then the fit of each to the slow-corner extraction
CAL_LAYOUT ?= build/flow
CAL_DIR    ?= build/calibrate
calibrate-rc:
	mkdir -p $(CAL_DIR)
	$(MAKE) -s -f flow/flow.mk FLOW_DIR=$(CAL_LAYOUT) --eval='cal: ; \
	    CAL_DB=$(CAL_LAYOUT)/final.odb CAL_SPEF=$(CAL_LAYOUT)/final.spef CAL_OUT=$(CAL_DIR)/extracted.tsv RC_MODE=corners $$(OPENROAD) flow/calibrate_rc.tcl >$(CAL_DIR)/extracted.log 2>&1; \
	    CAL_DB=$(CAL_LAYOUT)/final.odb CAL_OUT=$(CAL_DIR)/nominal.tsv RC_MODE=nominal $$(OPENROAD) flow/calibrate_rc.tcl >$(CAL_DIR)/nominal.log 2>&1; \
	    CAL_DB=$(CAL_LAYOUT)/final.odb CAL_OUT=$(CAL_DIR)/calibrated.tsv RC_MODE=calibrated $$(OPENROAD) flow/calibrate_rc.tcl >$(CAL_DIR)/calibrated.log 2>&1' cal
	$(PYTHON) scripts/fit_rc.py $(CAL_DIR)/nominal.tsv $(CAL_DIR)/extracted.tsv
	$(PYTHON) scripts/fit_rc.py $(CAL_DIR)/calibrated.tsv $(CAL_DIR)/extracted.tsv

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------
PICTURE_DATA ?= build/pictures

pictures:
	mkdir -p $(PICTURE_DATA)
	$(MAKE) -s -f flow/flow.mk --eval='pd: ; LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DATA=$(PICTURE_DATA) openroad -no_init -no_splash -exit -threads 1 scripts/layout_data.tcl >$(PICTURE_DATA)/layout_data.log 2>&1; tail -3 $(PICTURE_DATA)/layout_data.log; grep -q "^layout_data: done" $(PICTURE_DATA)/layout_data.log' pd
	LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DATA=$(PICTURE_DATA) openroad -no_init -no_splash -exit -threads 1 scripts/congestion_data.tcl >$(PICTURE_DATA)/congestion_data.log 2>&1; \
	    tail -1 $(PICTURE_DATA)/congestion_data.log; grep -q "^congestion_data: [0-9]" $(PICTURE_DATA)/congestion_data.log
	PICTURE_DATA=$(PICTURE_DATA) PICTURE_DIR=doc/img LAYOUT_RUN=$(LAYOUT_RUN) $(PYTHON_EXE) scripts/layout_pictures.py

# Worst path of each mode, corner and check of a sign-off run, beside the
# pictures
SIGNOFF_RUN ?= build/signoff/prattle_sbd

worst-paths:
	SIGNOFF_RUN=$(SIGNOFF_RUN) LAYOUT_RUN=$(LAYOUT_RUN) $(PYTHON) scripts/worst_paths.py

# Hand-off views of a routed layout (flow/handoff.mk), by default build/flow:
# make handoff LAYOUT=<layout folder>
HANDOFF_TARGETS := handoff handoff-selftest handoff-layout handoff-layout-check handoff-layout-selftest \
                   handoff-lef handoff-lef-check handoff-lef-selftest \
                   handoff-lib handoff-lib-check handoff-lib-selftest handoff-views handoff-manifest
.PHONY: $(HANDOFF_TARGETS)
$(HANDOFF_TARGETS):
	$(MAKE) -f flow/handoff.mk $@
