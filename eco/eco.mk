include tools/simulate.mk

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_CONFIG := signoff/chalcocite_fec_eco.toml

.PHONY: eco-copy eco-bench eco-mutants counter-clear counter-clear-case eco-config-case

# PATCHED COPY
# eco_copy: folder, patches. Copies the RTL, model and bench of the checkout into FOLDER/src and
# applies each patch with no fuzz, so a patch that no longer fits the frozen sources fails here.
define eco_copy
rm -rf $(1)/src && mkdir -p $(1)/src && cp -r rtl model tb $(1)/src/ || exit 1; \
for patch in $(2); do \
  log=$(1)/$$(basename $$patch .patch).log; \
  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(1)/src -i $(CURDIR)/$$patch > $$log 2>&1 \
    || { cat $$log; echo "$$patch does not apply to the sources"; exit 1; }; \
  ! grep -qi "fuzz\|failed" $$log || { cat $$log; echo "$$patch applies only with fuzz"; exit 1; }; \
done
endef

eco-copy:
	@rm -f $(ECO_DIR)/design.json
	@$(call eco_copy,$(ECO_DIR),$(ECO_PATCHES))
	@python3 eco/copy_design.py design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	@echo "patched copy in $(ECO_SRC), design in $(ECO_DIR)/design.json"

# SIGN-OFF OF THE PATCHED COPY
eco-bench: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 2 --out build/signoff/eco_bench

# One draw of mutants, the default one or that of SEED
eco-mutants: eco-copy
	signoff run $(ECO_CONFIG) --only mutants $(if $(SEED),--seed $(SEED)) -j 2 --out build/signoff/eco_mut_$(or $(SEED),0)

# COUNTER SATURATION AND CLEAR
# counter_clear_steps: folder, folder of the RTL files. Leaves simulation.status in the folder.
define counter_clear_steps
{ for file in $(DESIGN_FILES); do echo $(2)$$file; done; ls model/macros/*.v; \
  echo tb/cells/asap7_cells.sv; echo tests/counter_clear_tb.sv; } > $(1)/files.f; \
$(call simulate,$(1)/files.f,counter_clear_tb,$(1)/simulation.log,); \
echo $$? > $(1)/simulation.status
endef

counter-clear: eco-copy
	@test -n "$(DESIGN_FILES)" || { echo "counter-clear: no design files"; exit 1; }
	@folder=$(CHECKS_DIR)/counter_clear; rm -rf $$folder && mkdir -p $$folder; \
	$(call counter_clear_steps,$$folder,$(ECO_SRC)/); \
	grep -h "PASS\|FAIL" $$folder/simulation.log; \
	$(call check_passed,$$folder/simulation,counter_clear) \
	  || { tail -5 $$folder/simulation.log; echo "counter-clear failed"; exit 1; }

# The RTL of the checkout has no clear, so the simulation must fail on it
counter-clear-case:
	@test -n "$(DESIGN_FILES)" || { echo "counter-clear-case: no design files"; exit 1; }
	@folder=$(CHECKS_DIR)/counter_clear_case; rm -rf $$folder && mkdir -p $$folder; \
	$(call counter_clear_steps,$$folder,); \
	if $(call check_passed,$$folder/simulation,counter_clear); then \
	  echo "counter-clear passed on the RTL without the clear"; exit 1; \
	fi; \
	grep -q "^counter_clear: FAIL" $$folder/simulation.log \
	  || { tail -5 $$folder/simulation.log; echo "counter-clear-case ended without a failed check"; exit 1; }; \
	grep -h -m6 "FAIL" $$folder/simulation.log

# CONFIGURATION RUN WITHOUT THE CLEAR
# config_run: folder, patches. Builds the bench on a copy with the patches and leaves config.status
# in the folder.
define config_run
$(call eco_copy,$(1),$(2)); \
{ for file in $(DESIGN_FILES); do echo $(1)/src/$$file; done; ls model/macros/*.v; \
  echo tb/cells/asap7_cells.sv; for file in $$(cat tb/bench.f); do echo $(1)/src/$$file; done; } > $(1)/files.f; \
$(call build_bench,$(1)/files.f,chalcocite_fec_tb,$(1)/obj,$(1)/build.log) \
  || { tail -5 $(1)/build.log; echo "bench does not build in $(1)"; exit 1; }; \
$(call run_bench,$(1)/obj,+test=config +period_ns=1.0,$(1)/config.log); \
echo $$? > $(1)/config.status
endef

# The config run of the patched bench passes on the patched copy and must fail on the RTL of the
# checkout, on a check of its own and not by a crash or the watchdog
eco-config-case:
	@folder=$(CHECKS_DIR)/eco_config; \
	$(call config_run,$$folder,$(ECO_PATCHES)); \
	[ "$$(cat $$folder/config.status)" = 0 ] && grep -q "^BENCH PASS" $$folder/config.log \
	  && ! grep -q "BENCH FAIL" $$folder/config.log \
	  || { grep -m5 "BENCH FAIL" $$folder/config.log; echo "config run fails on the patched copy"; exit 1; }; \
	grep -h "passed after" $$folder/config.log
	@folder=$(CHECKS_DIR)/eco_config_case; \
	$(call config_run,$$folder,eco/model.patch eco/bench.patch); \
	if grep -q "^BENCH PASS" $$folder/config.log; then \
	  echo "config run passed on the RTL without the clear"; exit 1; \
	fi; \
	grep -q "^BENCH FAIL: \[" $$folder/config.log \
	  || { tail -5 $$folder/config.log; echo "config run ended without a failed check"; exit 1; }; \
	grep -h -m8 "BENCH FAIL" $$folder/config.log; \
	grep -h "checks failed in test" $$folder/config.log
