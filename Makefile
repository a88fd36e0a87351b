# ------------------------------------------------------------------------------
# Makefile : prattle_sbd build, checks and sign-off
# ------------------------------------------------------------------------------
SHELL    := /bin/bash
CONFIG   := signoff/prattle_sbd.toml
PYTHON   ?= python3

.PHONY: all cases bench early ci signoff clean

all: place

# Reference model and generated test inputs
cases:
	$(PYTHON) model/gen_cases.py

# Testbench and design checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_DIR)/3_place.odb --out build/signoff/early

# What CI runs on every landing
ci: bench ci-place early check-floorplan check-floorplan-bad

# Every level from a clean checkout, then the whole sign-off
signoff: final
	signoff run $(CONFIG) --out build/signoff/prattle_sbd

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk
include model/murphi/model.mk
