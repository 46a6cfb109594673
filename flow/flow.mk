include tools/tools.mk

# DESIGN
DESIGN_TOP := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])'))
DESIGN_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
DESIGN_MACROS := fakeram_256x128 fakeram7_256x34 fakeregfile_128x64
FLOW_VT ?= RVT LVT

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
FLOW_SETTINGS := flow/settings.tcl flow/libraries.tcl flow/lefs.tcl flow/constraints.tcl flow/ports.tcl constraints/func.sdc

SYNTH_SDC := constraints/func.sdc
SYNTH_VT := $(FLOW_VT)
FLOW_RESULTS := $(FLOW_DIR)
FLOW_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export DESIGN_TOP DESIGN_FILES DESIGN_MACROS FLOW_VT FLOW_THREADS
export SYNTH_DIR SYNTH_SDC SYNTH_VT FLOW_RESULTS FLOW_NETLIST

# Runs one step into its log and appends the step's wall time to times.txt
define step
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1 || { tail -20 $(2); echo "$(notdir $(2)) failed"; exit 1; }; \
	echo "$(basename $(notdir $(2))) $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))times.txt
endef

.DELETE_ON_ERROR:

.PHONY: synth floorplan power scan place timing check-floorplan check-floorplan-case flow-ci flow-early

# SYNTHESIS
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/$(DESIGN_TOP).v $(SYNTH_DIR)/hints &: design.json $(DESIGN_FILES) $(SYNTH_SDC) tools/synth.tcl
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call step,$(SYNTHESIZE),$(SYNTH_DIR)/synth.log)
	@grep -h "^cells\|^area\|^worst\|^total" $(SYNTH_DIR)/results.txt

# LAYOUT TO GLOBAL PLACEMENT
floorplan: $(FLOW_DIR)/floorplan.odb
power: $(FLOW_DIR)/power.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/placed.def

$(FLOW_DIR)/floorplan.odb: $(SYNTH_DIR)/$(DESIGN_TOP).v flow/floorplan.tcl $(FLOW_SETTINGS)
	$(call step,$(LAYOUT) flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

$(FLOW_DIR)/power.odb: $(FLOW_DIR)/floorplan.odb flow/power.tcl
	$(call step,$(LAYOUT) flow/power.tcl,$(FLOW_DIR)/power.log)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/power.odb flow/scan_replace.tcl
	$(call step,$(LAYOUT) flow/scan_replace.tcl,$(FLOW_DIR)/scan.log)

$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v &: $(FLOW_DIR)/scan.odb flow/place.tcl flow/scan_stitch.tcl
	$(call step,$(LAYOUT) flow/place.tcl,$(FLOW_DIR)/place.log)

timing: $(FLOW_DIR)/placed_timing.rpt

$(FLOW_DIR)/placed_timing.rpt: $(FLOW_DIR)/placed.def flow/report.tcl
	$(call step,$(LAYOUT) flow/report.tcl,$(FLOW_DIR)/report.log)
	@head -4 $@

check-floorplan: $(FLOW_DIR)/placed.def
	$(call step,$(LAYOUT) scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)
	@grep -h "^check" $(FLOW_DIR)/check_floorplan.log

# The check must fail on a layout damaged on purpose
check-floorplan-case: $(FLOW_DIR)/placed.def
	@if CHECK_EDITS=tests/cases/check_floorplan_damage.tcl $(LAYOUT) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a damaged layout"; exit 1; \
	fi
	@grep -h "FAIL" $(FLOW_DIR)/check_floorplan_case.log

# CI
# Synthesis through global placement, the placed timing and the floorplan check
flow-ci:
	@rm -f $(FLOW_DIR)/times.txt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory synth timing check-floorplan check-floorplan-case

flow-early: $(FLOW_DIR)/placed.def
	signoff run signoff/$(DESIGN_TOP).toml --early $(FLOW_DIR)/placed.def

# PICTURE
# The picture is drawn without a window, so the offscreen Qt platform is named
.PHONY: picture
picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
