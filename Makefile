# ------------------------------------------------------------------------------
# Makefile : prattle_sbd build, checks and sign-off
# ------------------------------------------------------------------------------
SHELL    := /bin/bash
CONFIG   := signoff/prattle_sbd.toml
PYTHON   ?= python3

.PHONY: cases cases-check bench ci signoff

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
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# What CI runs on every landing
ci: cases-check bench

# Whole sign-off
signoff:
	signoff run $(CONFIG) --out build/signoff/prattle_sbd
