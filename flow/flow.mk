# DESIGN
# Keys of the product's design description; a dotted key reads a nested table (flow.sdc)
design_key = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import functools, json; \
  value = functools.reduce(lambda table, key: table.get(key) or [], "$(1)".split("."), json.load(open("$(DESIGN_JSON)"))); \
  print(value if isinstance(value, str) else " ".join(value))'))
DESIGN_TOP := $(call design_key,top)
DESIGN_FILES := $(call design_key,files)
DESIGN_DEFINES := $(call design_key,defines)
DESIGN_SDC := $(call design_key,flow.sdc)
DESIGN_MACROS := fakeram_256x128 fakeram7_256x34 fakeregfile_128x64
FLOW_VT ?= RVT LVT

# PRODUCT FOLDERS
PRODUCT_DIR := build/$(PRODUCT)
SYNTH_DIR := $(PRODUCT_DIR)/synth
FLOW_DIR := $(PRODUCT_DIR)/flow

# The tool layer's targets name the product's folders, so it is read after them
include tools/tools.mk

FLOW_SETTINGS := flow/settings.tcl flow/products/$(PRODUCT).tcl $(PRODUCT_SCHEDULE) tools/layout_options.tcl flow/libraries.tcl flow/lefs.tcl \
  flow/constraints.tcl flow/ports.tcl $(DESIGN_SDC)

SYNTH_SDC := $(DESIGN_SDC)
SYNTH_VT := $(FLOW_VT)
FLOW_RESULTS := $(FLOW_DIR)
FLOW_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOW_SDC := $(DESIGN_SDC)
export DESIGN_TOP DESIGN_FILES DESIGN_DEFINES DESIGN_MACROS FLOW_VT FLOW_THREADS
export SYNTH_DIR SYNTH_SDC SYNTH_VT FLOW_RESULTS FLOW_NETLIST FLOW_SDC

# Runs one step into its log and appends the step's wall time to times.txt
define step
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1 || { tail -20 $(2); echo "$(notdir $(2)) failed"; exit 1; }; \
	echo "$(basename $(notdir $(2))) $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))times.txt
endef

.DELETE_ON_ERROR:

# CONTENT DIGESTS
# Each stage depends on a digest of its source files, rewritten only when their content changes, so
# a fresh checkout over a kept build folder reruns only the stages whose inputs really changed.
STAMP_DIR := $(PRODUCT_DIR)/stamps
SOURCES_synth := $(DESIGN_JSON) $(DESIGN_FILES) $(SYNTH_SDC) tools/synth.tcl
SOURCES_floorplan := flow/floorplan.tcl $(FLOW_SETTINGS) tools/tools.mk
SOURCES_power := flow/power.tcl $(FLOW_SETTINGS)
SOURCES_scan := flow/scan_replace.tcl $(FLOW_SETTINGS)
SOURCES_place := flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_record.tcl $(FLOW_SETTINGS)
SOURCES_cts := flow/cts.tcl flow/scan_restitch.tcl tools/layout_options.tcl constraints/shift.sdc $(FLOW_SETTINGS)
SOURCES_hold := flow/hold.tcl flow/corners.tcl constraints/shift.sdc $(FLOW_SETTINGS)
SOURCES_global_route := flow/global_route.tcl flow/corners.tcl $(FLOW_SETTINGS)
SOURCES_route := flow/route.tcl flow/corners.tcl $(FLOW_SETTINGS)
SOURCES_eco := flow/eco.tcl flow/corners.tcl $(FLOW_SETTINGS)
SOURCES_final := flow/final.tcl flow/spare_record.tcl flow/corners.tcl $(FLOW_SETTINGS)
SOURCES_gds := flow/merge_gds.py
digest = $(STAMP_DIR)/$(1).sha

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan power scan place timing cts hold global-route route eco final check-floorplan check-floorplan-case flow-ci flow-early

# SYNTHESIS
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/$(DESIGN_TOP).v $(SYNTH_DIR)/hints &: $(call digest,synth)
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call step,$(SYNTHESIZE),$(SYNTH_DIR)/synth.log)
	@grep -h "^cells\|^area\|^worst\|^total" $(SYNTH_DIR)/results.txt

# LAYOUT TO GLOBAL PLACEMENT
floorplan: $(FLOW_DIR)/floorplan.odb
power: $(FLOW_DIR)/power.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/placed.def

$(FLOW_DIR)/floorplan.odb: $(SYNTH_DIR)/$(DESIGN_TOP).v $(call digest,floorplan)
	$(call step,$(LAYOUT) flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

$(FLOW_DIR)/power.odb: $(FLOW_DIR)/floorplan.odb $(call digest,power)
	$(call step,$(LAYOUT) flow/power.tcl,$(FLOW_DIR)/power.log)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/power.odb $(call digest,scan)
	$(call step,$(LAYOUT) flow/scan_replace.tcl,$(FLOW_DIR)/scan.log)

$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v &: $(FLOW_DIR)/scan.odb $(call digest,place)
	$(call step,$(LAYOUT) flow/place.tcl,$(FLOW_DIR)/place.log)

# CLOCK TREE, HOLD AND ROUTING
cts: $(FLOW_DIR)/cts.def
hold: $(FLOW_DIR)/hold.def
global-route: $(FLOW_DIR)/global_route.def
route: $(FLOW_DIR)/routed.def
eco: $(FLOW_DIR)/eco.def
final: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/cts.odb $(FLOW_DIR)/cts.def $(FLOW_DIR)/scan_chains_tree.txt &: $(FLOW_DIR)/placed.def $(call digest,cts)
	$(call step,$(LAYOUT) flow/cts.tcl,$(FLOW_DIR)/cts.log)

$(FLOW_DIR)/hold.odb $(FLOW_DIR)/hold.def &: $(FLOW_DIR)/cts.def $(call digest,hold)
	$(call step,FLOW_MODE=func $(LAYOUT) flow/hold.tcl,$(FLOW_DIR)/hold_func.log)
	$(call step,FLOW_MODE=shift $(LAYOUT) flow/hold.tcl,$(FLOW_DIR)/hold_shift.log)

$(FLOW_DIR)/global_route.odb $(FLOW_DIR)/global_route.def &: $(FLOW_DIR)/hold.def $(call digest,global_route)
	$(call step,$(LAYOUT) flow/global_route.tcl,$(FLOW_DIR)/global_route.log)

$(FLOW_DIR)/routed.odb $(FLOW_DIR)/routed.def &: $(FLOW_DIR)/global_route.def $(call digest,route)
	$(call step,$(LAYOUT) flow/route.tcl,$(FLOW_DIR)/route.log)

# The ECO stage repairs the slew and hold misses that show only on extracted wires
$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.def &: $(FLOW_DIR)/routed.def $(call digest,eco)
	$(call step,FLOW_MODE=func $(LAYOUT) flow/eco.tcl,$(FLOW_DIR)/eco_func.log)
	$(call step,FLOW_MODE=shift $(LAYOUT) flow/eco.tcl,$(FLOW_DIR)/eco_shift.log)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/eco.def $(call digest,final)
	$(call step,FLOW_FINAL_FROM=eco $(LAYOUT) flow/final.tcl,$(FLOW_DIR)/final.log)

# The macros have no layout in the platform, so their cells stay empty in the GDS
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(call digest,gds)
	$(call step,klayout -zz -rd def_file=$< -rd gds_file=$@ -rd empty='fake.*' -r flow/merge_gds.py,$(FLOW_DIR)/merge_gds.log)

# Setup at the slow corner in both modes, and the worst paths of each clock
timing: $(FLOW_DIR)/placed_timing_func.rpt $(FLOW_DIR)/placed_timing_shift.rpt

$(FLOW_DIR)/placed_timing_%.rpt: $(FLOW_DIR)/placed.def flow/report.tcl constraints/shift.sdc $(FLOW_SETTINGS)
	$(call step,FLOW_MODE=$* $(LAYOUT) flow/report.tcl,$(FLOW_DIR)/report_$*.log)
	@sed -n '/^cells/q;p' $@

check-floorplan: $(FLOW_DIR)/placed.def
	$(call step,$(LAYOUT) scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)
	@grep -h "^check" $(FLOW_DIR)/check_floorplan.log

# The check must fail on the product's own layout damaged on purpose, in every check that the damage touches
FLOORPLAN_DAMAGE := tests/cases/check_floorplan_damage_$(PRODUCT).tcl
FLOORPLAN_DAMAGE_FAILS_chalcocite_fec := outline macros facing_pairs keep_outs pin_sides
FLOORPLAN_DAMAGE_FAILS_chalcocite_fec_36g := outline macros facing_pairs macro_rows keep_outs
check-floorplan-case: $(FLOW_DIR)/placed.def
	@test -f $(FLOORPLAN_DAMAGE) || { echo "check-floorplan-case: no $(FLOORPLAN_DAMAGE)"; exit 1; }
	@if CHECK_EDITS=$(FLOORPLAN_DAMAGE) $(LAYOUT) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a damaged layout"; exit 1; \
	fi
	@for check in $(FLOORPLAN_DAMAGE_FAILS_$(PRODUCT)); do \
	  grep -q "^check $$check FAIL" $(FLOW_DIR)/check_floorplan_case.log || { echo "check_floorplan missed the damage in $$check"; exit 1; }; \
	done
	@grep -h "FAIL" $(FLOW_DIR)/check_floorplan_case.log

# CI
# Synthesis through global placement, the placed timing and the floorplan check
flow-ci:
	@rm -f $(FLOW_DIR)/times.txt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory synth timing check-floorplan check-floorplan-case

flow-early: $(FLOW_DIR)/placed.def
	signoff run signoff/$(DESIGN_TOP).toml --early $(FLOW_DIR)/placed.def

# PICTURES
# The floorplan with the cells by kind, and the placement density, drawn from the DEF
.PHONY: picture picture-final
picture: $(FLOW_DIR)/placed.png
SCHEDULE_ROWS := $(shell grep -cv '^\#' $(PRODUCT_SCHEDULE))
picture-final: $(FLOW_DIR)/final.png $(FLOW_DIR)/final_density.png $(FLOW_DIR)/final_tree.png $(if $(filter-out 0,$(SCHEDULE_ROWS)),$(FLOW_DIR)/final_offsets.png)

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.py
	python3 flow/picture.py $< $@ --kind floorplan

$(FLOW_DIR)/final_density.png: $(FLOW_DIR)/final.def flow/picture.py
	python3 flow/picture.py $< $@ --kind density

# The lclk tree from the pin through the mux and clock gates, its registers as faint dots
$(FLOW_DIR)/final_tree.png: $(FLOW_DIR)/final.def flow/picture.py
	python3 flow/picture.py $< $@ --kind tree

# The registers that the skew schedule moves, over the cells in faint colours
$(FLOW_DIR)/final_offsets.png: $(FLOW_DIR)/final.def flow/picture.py $(PRODUCT_SCHEDULE)
	python3 flow/picture.py $< $@ --kind offsets --schedule $(PRODUCT_SCHEDULE)

# OWN LAYOUT CHECKS
# Hold-buffer share, SLVT share and the skew schedule on the final layout
.PHONY: check-layout check-layout-cases
check-layout: $(FLOW_DIR)/final.def
	python3 scripts/hold_share.py $(FLOW_DIR)/final.def
	python3 scripts/slvt_share.py $(FLOW_DIR)/final.def
	$(call step,$(LAYOUT) scripts/check_skew.tcl,$(FLOW_DIR)/check_skew.log)
	@grep -h "^check_skew" $(FLOW_DIR)/check_skew.log

# Each check must fail, and not crash, on its own bad input
check-layout-cases: $(FLOW_DIR)/final.def
	@python3 scripts/hold_share.py tests/cases/hold_share_heavy.def; test $$? -eq 1
	@python3 scripts/slvt_share.py tests/cases/slvt_share_heavy.def; test $$? -eq 1
	@if SKEW_SCHEDULE=tests/cases/skew_schedule_unbuilt_offset.tsv SKEW_SPEF=$(FLOW_DIR)/check_skew_case.spef $(LAYOUT) scripts/check_skew.tcl > $(FLOW_DIR)/check_skew_case.log 2>&1; then \
	  echo "check_skew passed a schedule that the layout does not have"; exit 1; \
	fi
	@grep -h "FAIL" $(FLOW_DIR)/check_skew_case.log

# SPARES
# The spares of the final layout against the record that place wrote, and the report by kind and distance
.PHONY: check-spares check-spares-case spare-report
check-spares: $(FLOW_DIR)/final.odb
	$(call step,$(LAYOUT) scripts/check_spares.tcl,$(FLOW_DIR)/check_spares.log)
	@grep -h "^spares\|^check_spares" $(FLOW_DIR)/check_spares.log

# The check must fail on a spare moved and a spare rewired
check-spares-case: $(FLOW_DIR)/final.odb
	@if CHECK_EDITS=tests/cases/check_spares_damage.tcl $(LAYOUT) scripts/check_spares.tcl > $(FLOW_DIR)/check_spares_case.log 2>&1; then \
	  echo "check_spares passed a layout with a moved spare"; exit 1; \
	fi
	@grep -h "spares: .* differ" $(FLOW_DIR)/check_spares_case.log

spare-report: $(FLOW_DIR)/final.def
	python3 scripts/spare_report.py $(FLOW_DIR)/final.def
	python3 flow/picture.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final_spares.png --kind spares

include flow/views.mk
include tools/base.mk

# SIGN-OFF
# Each product is built again from the sources at the pinned thread count (tools/) with its hand-off views, then
# the sign-off command judges it and its own checks run, one product after the other. The own checks run even
# where the sign-off command fails, and make fails if any check of either product did.
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT ?= $(PRODUCT_DIR)/signoff/full
.PHONY: signoff product-signoff own-checks
signoff:
	@status=0; for product in $(PRODUCTS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory product-signoff PRODUCT=$$product || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: SIGNOFF PASS of $(words $(PRODUCTS)) products and every own check passed"; \
	else echo "make signoff: FAILED"; fi; \
	exit $$status

product-signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory final FLOW_THREADS=$(BASE_THREADS) FLOW_CPUS=$(BASE_CPUS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views picture-final FLOW_THREADS=$(BASE_THREADS) FLOW_CPUS=$(BASE_CPUS)
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff $(PRODUCT): SIGNOFF PASS and every own check passed"; else echo "make signoff $(PRODUCT): FAILED"; fi; \
	exit $$status

# The own checks on the routed layout, each with the bad input on which it must fail. Every check runs, and
# the target fails if any did.
OWN_CHECKS := check-floorplan check-floorplan-case check-layout check-layout-cases check-spares check-spares-case check-base check-base-case \
  check-views check-views-case scan-shift-final scan-shift-case reset-x reset-x-case counter-clear counter-clear-case
own-checks:
	@status=0; failed=; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks: all $(words $(OWN_CHECKS)) passed"; else echo "own checks FAILED:$$failed"; fi; \
	exit $$status

.PHONY: scan-shift-final
scan-shift-final: $(FLOW_DIR)/final.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v SCAN_CHAINS=$(FLOW_DIR)/scan_chains_tree.txt
