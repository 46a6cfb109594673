ifndef TOOLS_MK
TOOLS_MK := 1

# THREADS
# Each job is pinned to its own cores, since the machine is shared
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7

# SYNTHESIS
SYNTHESIZE = taskset -c $(FLOW_CPUS) gatesyn tools/synth.tcl

# LAYOUT
LAYOUT = taskset -c $(FLOW_CPUS) laypnr -threads $(FLOW_THREADS) -exit
export FLOW_TOOL_OPTIONS := tools/layout_options.tcl

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below. The scan outputs leave both sides and scan_en is held at 0.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equivalence
EQUIV_LIBS = $(foreach flavor,$(FLOW_VT),$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_211120.lib.gz) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
  $(foreach macro,$(DESIGN_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQUIV_WALL_S ?= 1800
empty :=
space := $(empty) $(empty)
comma := ,

# TOOL CHECK
.PHONY: tools-check
tools-check:
	@for command in gatesyn laypnr eqcheck poppy; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

.PHONY: equivalence
equivalence: $(FLOW_DIR)/placed.v $(SYNTH_DIR)/hints
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out $(addprefix -D ,$(DESIGN_DEFINES)) \
	  -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(DESIGN_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	@python3 scripts/remove_ports.py $(FLOW_DIR)/placed.v $(EQUIV_DIR)/in/placed.v scan_out
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['lclk', 'fclk', 'scan_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; } > $(EQUIV_DIR)/job.yaml
	@start=$$(date +%s); \
	cd $(EQUIV_DIR) && taskset -c $(FLOW_CPUS) eqcheck --config job.yaml > equivalence.log 2>&1 || { tail -5 equivalence.log; exit 1; }; \
	echo "equivalence $$(( $$(date +%s) - start )) s"
	@grep -h -o "Verdict: [A-Z]* (exit [0-9])" $(EQUIV_DIR)/equivalence.log

endif
