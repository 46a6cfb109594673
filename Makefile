SHELL := /bin/bash
.DEFAULT_GOAL := help

# PRODUCT
# The 1.0 GHz product and the 36 GT/s speed grade are built from one RTL, each into its own folder
PRODUCTS := chalcocite_fec chalcocite_fec_36g
PRODUCT ?= chalcocite_fec
DESIGN_JSON := $(if $(filter chalcocite_fec_36g,$(PRODUCT)),design_36g.json,design.json)
PRODUCT_SCHEDULE := $(if $(filter chalcocite_fec_36g,$(PRODUCT)),flow/skew_schedule_36g.tsv,flow/skew_schedule.tsv)
CONFIG := signoff/$(PRODUCT).toml

include flow/flow.mk
include tests/checks.mk
include model/model.mk

.PHONY: help lock bench mutants coverage early ci signoff

help:
	@echo "make ci         what CI runs for both products side by side: lock, design, bench, mutants, coverage, flow to"
	@echo "                placement, equivalence, early sign-off, scan and reset simulations"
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
# The products run side by side, each pinned to a CPU set of its own with as many threads as it has CPUs. Each
# product's output is shown whole when it ends, and both run to the end even if one fails. Both sets have 8 CPUs,
# sharing one, because the placer repeats its layout only at the thread count of the recorded runs.
CI_CPUS_chalcocite_fec := 0-7
CI_CPUS_chalcocite_fec_36g := 7-14
CI_TARGETS := $(addprefix ci-,$(PRODUCTS))
cpu_count = $(shell echo $$(( $(lastword $(subst -, ,$(1))) - $(firstword $(subst -, ,$(1))) + 1 )))
.PHONY: $(CI_TARGETS) product-ci

ci: tools-check
	@mkdir -p build && rm -f $(CI_TARGETS:%=build/%.passed)
	@$(MAKE) --no-print-directory -k -j $(words $(PRODUCTS)) --output-sync=recurse $(CI_TARGETS); \
	status=$$?; passed=$$(ls $(CI_TARGETS:%=build/%.passed) 2> /dev/null | wc -l); \
	echo "ci: $$passed passed, $$(( $(words $(PRODUCTS)) - passed )) failed"; \
	exit $$status

$(CI_TARGETS): ci-%:
	@start=$$(date +%s); \
	MAKEFLAGS= taskset -c $(CI_CPUS_$*) $(MAKE) --no-print-directory product-ci PRODUCT=$* FLOW_CPUS=$(CI_CPUS_$*) \
	  FLOW_THREADS=$(call cpu_count,$(CI_CPUS_$*)) CHECK_CPUS=$(CI_CPUS_$*) || { echo "ci $*: FAILED"; exit 1; }; \
	echo "ci $*: passed in $$(( $$(date +%s) - start )) s"; touch build/ci-$*.passed

# One product: the sign-off checks of the RTL, the flow through placement with its timing and floorplan check,
# equivalence, the early sign-off, and the scan and reset simulations with their bad inputs
product-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(PRODUCT_DIR)/signoff/ci
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory scan-shift scan-shift-case reset-x reset-x-case counter-clear counter-clear-case
