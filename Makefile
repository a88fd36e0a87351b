# ------------------------------------------------------------------------------
# Makefile : prattle_sbd build, checks and sign-off
# ------------------------------------------------------------------------------
SHELL    := /bin/bash
CONFIG   := signoff/prattle_sbd.toml
PYTHON   ?= python3

.PHONY: cases cases-check bench ci signoff flow ci-place check-floorplan check-floorplan-selftest early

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

# Testbench and design checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The layout flow, stage by stage (flow/flow.mk)
flow:
	$(MAKE) -f flow/flow.mk gds

# CI's own flow folder: synthesis, floorplan and global placement
CI_FLOW := build/ci
CHECK_DB ?= $(CI_FLOW)/global_place.odb
ci-place:
	$(MAKE) -f flow/flow.mk FLOW_DIR=$(CI_FLOW) floorplan
	cd . && FLOW_DIR=$(CI_FLOW) $(MAKE) -s -f flow/flow.mk --eval='gp: ; $$(OPENROAD) flow/global_place.tcl >$(CI_FLOW)/global_place.log 2>&1 || (tail -30 $(CI_FLOW)/global_place.log; false)' gp
	@grep -q "scan chain 7" $(CI_FLOW)/global_place.log || (echo "ci-place: scan chains not stitched"; false)

# The placed design held to the floorplan and scan targets
check-floorplan:
	$(MAKE) -s -f flow/flow.mk --eval='cf: ; CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl >$(CI_FLOW)/check_floorplan.log 2>&1; tail -5 $(CI_FLOW)/check_floorplan.log; grep -q "^check_floorplan: pass" $(CI_FLOW)/check_floorplan.log' cf FLOW_DIR=$(CI_FLOW)

# The same check must fail on a wrong outline
check-floorplan-selftest:
	! $(MAKE) -s check-floorplan DIE_WIDTH=2400

# Constraints and taps on the placed design
early:
	signoff run $(CONFIG) --early $(CI_FLOW)/global_place.odb --out build/signoff/early

# What CI runs on every landing
ci: cases-check bench

# Whole sign-off
signoff:
	signoff run $(CONFIG) --out build/signoff/prattle_sbd
