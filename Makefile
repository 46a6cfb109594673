SHELL := /bin/bash
.DEFAULT_GOAL := help

# PRODUCT
# The 1.0 GHz product and the 36 GT/s speed grade are built from one RTL, each into its own folder
PRODUCTS := chalcocite_fec chalcocite_fec_36g
PRODUCT ?= chalcocite_fec
DESIGN_JSON := $(if $(filter chalcocite_fec_36g,$(PRODUCT)),design_36g.json,design.json)
CONFIG := signoff/$(PRODUCT).toml

include flow/flow.mk
include tests/checks.mk
include model/model.mk

.PHONY: help lock bench mutants coverage early ci signoff

help:
	@echo "make ci         what CI runs: lock, design, bench, mutants, coverage, flow to placement, equivalence, early sign-off"
	@echo "make bench      sign-off checks lock, design and bench on the RTL"
	@echo "make place      synthesis, floorplan, power grid, scan and placement into build/PRODUCT/flow"
	@echo "make model      the Murphi protocol models (outside CI)"
	@echo "make scan-shift shift a pattern through every scan chain of the placed netlist"
	@echo "make reset-x    four-state simulation: no control output unknown after reset"
	@echo "make final      the whole flow to the routed, filled layout and its GDS in build/PRODUCT/flow"
	@echo "make views      the hand-off views of the routed layout into build/PRODUCT/views"
	@echo "make signoff    every level from a clean checkout, the views, the sign-off command and the own checks"

# FUNCTION
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(PRODUCT_DIR)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(PRODUCT_DIR)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(PRODUCT_DIR)/signoff/coverage

# EARLY SIGN-OFF ON THE PLACED LAYOUT
early: $(FLOW_DIR)/placed.def
	signoff run $(CONFIG) --early $(FLOW_DIR)/placed.def --out $(PRODUCT_DIR)/signoff/early

# CI
ci: tools-check
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(PRODUCT_DIR)/signoff/ci
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory scan-shift scan-shift-case reset-x reset-x-case
