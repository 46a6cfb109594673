include tools/simulate.mk

CHECKS_DIR := $(PRODUCT_DIR)/checks
CHECK_MACROS := $(or $(DESIGN_MACROS),fakeram_256x128 fakeram7_256x34 fakeregfile_128x64)

# check_passed: log and status file stem, testbench word. A check passes only with status 0, its own
# PASS line and no FAIL line, so a crash, a time-out or a missing report never passes.
check_passed = { [ "$$(cat $(1).status 2> /dev/null)" = 0 ] && grep -q "^$(2): PASS" $(1).log && ! grep -q "FAIL" $(1).log; }

.PHONY: scan-shift scan-shift-case reset-x reset-x-case counter-clear counter-clear-case

# SCAN SHIFT
# The netlist and chain list are copied before use, because the flow may rewrite them meanwhile
SCAN_NETLIST ?= $(FLOW_DIR)/placed.v
SCAN_CHAINS ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_CASES := $(wildcard tests/cases/scan_*.txt)
CELL_LIBS := $(foreach flavor,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*))

# scan_shift_steps: folder, netlist, chain list. Leaves trace.status and simulation.status in the folder.
define scan_shift_steps
python3 scripts/liberty_models.py --netlist $(2) --skip $(CHECK_MACROS) --output $(1)/cells.v $(CELL_LIBS) \
  > $(1)/models.log 2>&1 || { cat $(1)/models.log; exit 1; }; \
python3 scripts/scan_chains.py --netlist $(2) --chains $(3) --include $(1)/scan_chains.svh > $(1)/trace.log 2>&1; \
echo $$? > $(1)/trace.status; \
{ echo "+incdir+$(1)"; echo $(1)/cells.v; ls model/macros/*.v; echo $(2); echo tests/scan_shift_tb.sv; } > $(1)/files.f; \
$(call simulate,$(1)/files.f,scan_shift_tb,$(1)/simulation.log,+pattern_seed=1 $(DESIGN_DEFINES:%=-D %)); \
echo $$? > $(1)/simulation.status
endef

scan-shift: $(SCAN_NETLIST)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v && cp $(SCAN_CHAINS) $(SCAN_DIR)/chains.txt || exit 1
	@start=$$(date +%s); \
	$(call scan_shift_steps,$(SCAN_DIR),$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/chains.txt); \
	grep -h "PASS\|FAIL" $(SCAN_DIR)/trace.log $(SCAN_DIR)/simulation.log; \
	echo "scan-shift $$(( $$(date +%s) - start )) s"; \
	$(call check_passed,$(SCAN_DIR)/trace,scan_chains) && $(call check_passed,$(SCAN_DIR)/simulation,scan_shift) \
	  || { tail -5 $(SCAN_DIR)/simulation.log; echo "scan-shift failed"; exit 1; }

# Both the trace and the simulation must fail on every damaged netlist or chain list
scan-shift-case: $(SCAN_NETLIST)
	@test -n "$(SCAN_CASES)" || { echo "scan-shift-case: no cases in tests/cases"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  folder=$(CHECKS_DIR)/$$(basename $$case .txt); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  cp $(SCAN_NETLIST) $$folder/source.v && cp $(SCAN_CHAINS) $$folder/source.txt || exit 1; \
	  python3 scripts/scan_damage.py $$case --netlist $$folder/source.v --chains $$folder/source.txt \
	    --out-netlist $$folder/netlist.v --out-chains $$folder/chains.txt || exit 1; \
	  $(call scan_shift_steps,$$folder,$$folder/netlist.v,$$folder/chains.txt); \
	  if $(call check_passed,$$folder/trace,scan_chains) || $(call check_passed,$$folder/simulation,scan_shift); then \
	    echo "scan-shift passed the damaged case $$case"; exit 1; \
	  fi; \
	  echo "$$case:"; \
	  grep -h -m2 "FAIL" $$folder/trace.log; \
	  grep -h -m4 "FAIL" $$folder/simulation.log; \
	done

# RESET FROM AN UNKNOWN STATE
RESET_DIR := $(CHECKS_DIR)/reset_x
RESET_CASES := $(wildcard tests/cases/reset_x_*.patch)

# reset_x_steps: folder, prefix of the RTL files (empty for the checkout)
define reset_x_steps
{ for file in $(DESIGN_FILES); do echo $(2)$$file; done; ls model/macros/*.v; \
  echo tb/cells/asap7_cells.sv; echo tests/reset_x_tb.sv; } > $(1)/files.f; \
$(call simulate,$(1)/files.f,reset_x_tb,$(1)/simulation.log,$(DESIGN_DEFINES:%=-D %)); \
echo $$? > $(1)/simulation.status
endef

reset-x:
	@test -n "$(DESIGN_FILES)" || { echo "reset-x: no design files"; exit 1; }
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@$(call reset_x_steps,$(RESET_DIR),); \
	grep -h "PASS\|FAIL" $(RESET_DIR)/simulation.log; \
	$(call check_passed,$(RESET_DIR)/simulation,reset_x) \
	  || { tail -5 $(RESET_DIR)/simulation.log; echo "reset-x failed"; exit 1; }

# Each patch removes one reset or one port gate from a copy of the RTL, and the check must fail on it
reset-x-case:
	@test -n "$(RESET_CASES)" || { echo "reset-x-case: no cases in tests/cases"; exit 1; }
	@for case in $(RESET_CASES); do \
	  folder=$(CHECKS_DIR)/$$(basename $$case .patch); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  cp --parents $(DESIGN_FILES) $$folder/ || exit 1; \
	  patch -p1 -d $$folder < $$case > $$folder/patch.log 2>&1 || { cat $$folder/patch.log; echo "$$case does not apply"; exit 1; }; \
	  $(call reset_x_steps,$$folder,$$folder/); \
	  if $(call check_passed,$$folder/simulation,reset_x); then \
	    echo "reset-x passed the damaged case $$case"; exit 1; \
	  fi; \
	  echo "$$case:"; \
	  grep -h -m4 "FAIL" $$folder/simulation.log; \
	done

# COUNTER SATURATION AND CLEAR
# The bench cannot bring a 32-bit counter near its top, so this simulation starts the counters there
COUNTER_DIR := $(CHECKS_DIR)/counter_clear

# counter_clear_steps: folder, prefix of the RTL files (empty for the checkout)
define counter_clear_steps
{ for file in $(DESIGN_FILES); do echo $(2)$$file; done; ls model/macros/*.v; \
  echo tb/cells/asap7_cells.sv; echo tests/counter_clear_tb.sv; } > $(1)/files.f; \
$(call simulate,$(1)/files.f,counter_clear_tb,$(1)/simulation.log,$(DESIGN_DEFINES:%=-D %)); \
echo $$? > $(1)/simulation.status
endef

counter-clear:
	@test -n "$(DESIGN_FILES)" || { echo "counter-clear: no design files"; exit 1; }
	@rm -rf $(COUNTER_DIR) && mkdir -p $(COUNTER_DIR)
	@$(call counter_clear_steps,$(COUNTER_DIR),); \
	grep -h "PASS\|FAIL" $(COUNTER_DIR)/simulation.log; \
	$(call check_passed,$(COUNTER_DIR)/simulation,counter_clear) \
	  || { tail -5 $(COUNTER_DIR)/simulation.log; echo "counter-clear failed"; exit 1; }

# The clear taken out of a copy of the RTL, on which the simulation must fail on a check of its own
counter-clear-case:
	@test -n "$(DESIGN_FILES)" || { echo "counter-clear-case: no design files"; exit 1; }
	@folder=$(CHECKS_DIR)/counter_clear_removed; rm -rf $$folder && mkdir -p $$folder; \
	cp --parents $(DESIGN_FILES) $$folder/ || exit 1; \
	patch -p1 -d $$folder < tests/cases/counter_clear_removed.patch > $$folder/patch.log 2>&1 \
	  || { cat $$folder/patch.log; echo "counter_clear_removed.patch does not apply"; exit 1; }; \
	$(call counter_clear_steps,$$folder,$$folder/); \
	if $(call check_passed,$$folder/simulation,counter_clear); then \
	  echo "counter-clear passed on the RTL without the clear"; exit 1; \
	fi; \
	grep -q "^counter_clear: FAIL" $$folder/simulation.log \
	  || { tail -5 $$folder/simulation.log; echo "counter-clear-case ended without a failed check"; exit 1; }; \
	grep -h -m6 "FAIL" $$folder/simulation.log
