include tools/simulate.mk

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_CONFIG := signoff/chalcocite_fec_eco.toml

.PHONY: eco-copy eco-bench eco-mutants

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
