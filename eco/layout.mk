# METAL-ONLY CHANGE ON THE BASE LAYOUT
# The counter clear is mapped onto the spare cells of the base's final database and only the changed nets are
# routed, so the base layers, pins and outline stay. Each stage starts from the one before; the first checks that
# the base is the recorded one, since the plan names its spare cells and nets.
ECO_FLOW := build/eco/flow
ECO_SYNTH := build/eco/synth
ECO_SETTINGS := $(FLOW_SETTINGS) flow/corners.tcl
export ECO_RESULTS := $(ECO_FLOW)

.PHONY: eco-base eco-final eco-synth eco-views eco-signoff eco-scan-shift eco-reset-x eco-check-views eco-own-checks

$(ECO_FLOW)/base.txt: $(FLOW_DIR)/final.def tools/base.mk
	@mkdir -p $(ECO_FLOW)
	@python3 scripts/check_base.py $(FLOW_DIR)/final.def --digest "$(BASE_FINAL_DEF_SHA256)" \
	  --tools "$(BASE_TOOLS)" --versions "$$(gatesyn --version | head -1)|$$(laypnr --version | head -1)" \
	  --settings "$(BASE_SETTINGS)" | tee $@.new; test $${PIPESTATUS[0]} -eq 0 && mv $@.new $@
eco-base: $(ECO_FLOW)/base.txt

# SPARES FOR THE CHANGE
$(ECO_FLOW)/clear_plan.tsv $(ECO_FLOW)/clear_edits.tcl &: $(ECO_FLOW)/base.txt eco/plan_clear.py
	python3 eco/plan_clear.py $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $(FLOW_DIR)/spares_final.txt \
	  --plan $(ECO_FLOW)/clear_plan.tsv --edits $(ECO_FLOW)/clear_edits.tcl

$(ECO_FLOW)/netlist.def $(ECO_FLOW)/changed_nets.txt &: $(ECO_FLOW)/clear_edits.tcl eco/netlist.tcl $(ECO_SETTINGS)
	$(call step,$(LAYOUT) eco/netlist.tcl,$(ECO_FLOW)/netlist.log)
	@grep -h "^eco:" $(ECO_FLOW)/netlist.log

# ROUTING OF THE CHANGED NETS
$(ECO_FLOW)/scratch.def: $(ECO_FLOW)/netlist.def eco/route.tcl $(ECO_SETTINGS)
	$(call step,$(LAYOUT) eco/route.tcl,$(ECO_FLOW)/route.log)
	@grep -h "^eco route" $(ECO_FLOW)/route.log

$(ECO_FLOW)/final.def: $(ECO_FLOW)/scratch.def eco/splice.py
	python3 eco/splice.py $(ECO_FLOW)/netlist.def $(ECO_FLOW)/scratch.def $(ECO_FLOW)/changed_nets.txt $@

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v &: $(ECO_FLOW)/final.def eco/final.tcl $(ECO_SETTINGS)
	$(call step,$(LAYOUT) eco/final.tcl,$(ECO_FLOW)/final.log)
	@grep -h "^eco final" $(ECO_FLOW)/final.log

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/merge_gds.py
	$(call step,klayout -zz -rd def_file=$< -rd gds_file=$@ -rd empty='fake.*' -r flow/merge_gds.py,$(ECO_FLOW)/merge_gds.log)

eco-final: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds

# RESYNTHESIS OF THE PATCHED RTL
# The sign-off equivalence compares the changed layout with this netlist
# It is built like the base's synthesis and with its border times, so that the unchanged logic comes out the same
$(ECO_SYNTH)/$(DESIGN_TOP).v: eco-copy $(SYNTH_DIR)/$(DESIGN_TOP).v $(SYNTH_SDC) tools/synth.tcl
	@rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(call step,SYNTH_DIR=$(ECO_SYNTH) SYNTH_LIKE=$(SYNTH_DIR)/choices.txt SYNTH_BORDERS=$(SYNTH_DIR)/borders.txt DESIGN_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("build/eco/design.json"))["files"]))')" $(SYNTHESIZE),$(ECO_SYNTH)/synth.log)
eco-synth: $(ECO_SYNTH)/$(DESIGN_TOP).v

# VIEWS, SIGN-OFF AND OWN CHECKS OF THE CHANGE
eco-views: eco-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views VIEWS_INPUT=$(ECO_FLOW) VIEWS_DIR=build/eco/views

eco-signoff: eco-final eco-synth eco-views
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/eco

# The four-state reset check on the changed RTL of the copy
eco-reset-x: eco-copy
	@test -n "$(DESIGN_FILES)" || { echo "eco-reset-x: no design files"; exit 1; }
	@folder=build/eco/checks/reset_x; rm -rf $$folder && mkdir -p $$folder; \
	$(call reset_x_steps,$$folder,$(ECO_SRC)/); \
	grep -h "PASS\|FAIL" $$folder/simulation.log; \
	$(call check_passed,$$folder/simulation,reset_x) \
	  || { tail -5 $$folder/simulation.log; echo "eco-reset-x failed"; exit 1; }

eco-scan-shift: $(ECO_FLOW)/final.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FLOW)/final.v \
	  SCAN_CHAINS=$(FLOW_DIR)/scan_chains_tree.txt SCAN_DIR=build/eco/checks/scan_shift

# The change's timing models against its flat timing
eco-check-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-views VIEWS_INPUT=$(ECO_FLOW) VIEWS_DIR=build/eco/views

eco-own-checks:
	@status=0; failed=; \
	for check in eco-scan-shift eco-reset-x eco-check-views counter-clear counter-clear-case eco-config-case; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco own checks: all passed"; else echo "eco own checks FAILED:$$failed"; fi; \
	exit $$status
