# BASE BUILD
# The layout of each product of release 2.3 is the base that later metal-only changes are made on. The placer and
# the router give exactly the same layout only at the same thread count, so make signoff builds each product with
# these settings whatever the caller's, and check-base holds its final DEF to the digest recorded with the release.
BASE_THREADS := 8
BASE_CPUS := 0-7
BASE_TOOLS := gatesyn 0.19.0 source=058d8684d804|laypnr 0.25.0 source=a6fef608b6be
BASE_FINAL_DEF_SHA256_chalcocite_fec := df188b712be23945b016e286ed8f9eaa15a3fea6a24cf81ac6467a5b7f38e194
BASE_FINAL_DEF_SHA256_chalcocite_fec_36g := 27d745278599dcc2b486ce33e81f560c4c98c5eb6fd87febdca114a4790c2573
# The messages name the settings and point to the tools notes, where the versions stand
BASE_SETTINGS = $(BASE_THREADS) threads on CPUs $(BASE_CPUS) with the tool versions of tools/README.rst

.PHONY: check-base check-base-case
check-base: $(FLOW_DIR)/final.def
	@python3 scripts/check_base.py $(FLOW_DIR)/final.def --digest "$(BASE_FINAL_DEF_SHA256_$(PRODUCT))" \
	  --tools "$(BASE_TOOLS)" --versions "$$(gatesyn --version | head -1)|$$(laypnr --version | head -1)" \
	  --settings "$(BASE_SETTINGS)"

# The check must fail on a digest that the layout does not have
check-base-case: $(FLOW_DIR)/final.def
	@if python3 scripts/check_base.py $(FLOW_DIR)/final.def --digest 0000 --tools "$(BASE_TOOLS)" \
	  --versions "$$(gatesyn --version | head -1)|$$(laypnr --version | head -1)" --settings "$(BASE_SETTINGS)" > $(FLOW_DIR)/check_base_case.log 2>&1; then \
	  echo "check_base passed a digest that the layout does not have"; exit 1; \
	fi
	@grep -h "FAIL" $(FLOW_DIR)/check_base_case.log
