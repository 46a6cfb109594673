# HAND-OFF VIEWS
# The views are built from a routed layout that is already there, so no flow stage is a prerequisite
# Set here and not taken from the environment, since they are exported and make signoff builds one product after
# the other in sub-makes
VIEWS_INPUT := $(FLOW_DIR)
VIEWS_DIR := $(PRODUCT_DIR)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
export VIEWS_INPUT VIEWS_DIR

.PHONY: views check-views check-views-case

views:
	@test -f $(VIEWS_INPUT)/final.odb -a -f $(VIEWS_INPUT)/final.gds || { echo "views: $(VIEWS_INPUT) holds no routed layout (make final)"; exit 1; }
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_LOGS)
	@date +%s > $(VIEWS_LOGS)/start
	cp $(VIEWS_INPUT)/final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds
	$(call step,$(LAYOUT) flow/views_layout.tcl,$(VIEWS_LOGS)/layout.log)
	$(call step,VIEWS_CORNER=slow $(LAYOUT) flow/views_model.tcl,$(VIEWS_LOGS)/model_slow.log)
	$(call step,VIEWS_CORNER=fast $(LAYOUT) flow/views_model.tcl,$(VIEWS_LOGS)/model_fast.log)
	$(call step,VIEWS_MODE=func $(LAYOUT) flow/views_sdc.tcl,$(VIEWS_LOGS)/sdc_func.log)
	$(call step,VIEWS_MODE=shift $(LAYOUT) flow/views_sdc.tcl,$(VIEWS_LOGS)/sdc_shift.log)
	$(call step,VIEWS_MODE=func $(LAYOUT) flow/views_readback.tcl,$(VIEWS_LOGS)/readback_func.log)
	$(call step,VIEWS_MODE=shift $(LAYOUT) flow/views_readback.tcl,$(VIEWS_LOGS)/readback_shift.log)
	@# The routed arrivals go to the top level whether or not the schedule's checks pass, which check-layout judges.
	@# The view must hold every check's line, so a run that stopped early still fails here.
	-SKEW_LAYOUT=$(VIEWS_INPUT)/final.odb SKEW_SPEF=$(VIEWS_DIR)/work/skew.spef $(LAYOUT) scripts/check_skew.tcl > $(VIEWS_LOGS)/skew.log 2>&1
	@grep -h "^check_skew" $(VIEWS_LOGS)/skew.log > $(VIEWS_DIR)/skew_arrivals.txt
	@grep -q "^check_skew fclk port registers" $(VIEWS_DIR)/skew_arrivals.txt || { tail -5 $(VIEWS_LOGS)/skew.log; echo "views: the skew arrivals are incomplete"; exit 1; }
	cp doc/skew_schedule.rst $(PRODUCT_SCHEDULE) views/README.rst $(VIEWS_DIR)/
	@grep -h "^views_readback" $(VIEWS_LOGS)/readback_*.log
	@echo "views $$(( $$(date +%s) - $$(cat $(VIEWS_LOGS)/start) )) s" | tee -a $(VIEWS_LOGS)/times.txt

# Each corner's model against the flat timing of the same layout at that corner
check-views:
	@test -f $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib -a -f $(VIEWS_DIR)/$(DESIGN_TOP)_fast.lib || { echo "check-views: no timing models in $(VIEWS_DIR) (make views)"; exit 1; }
	$(call step,VIEWS_CORNER=slow CHECK_FLAT=$(VIEWS_DIR)/check/flat_slow.tsv $(LAYOUT) scripts/check_timing_models.tcl,$(VIEWS_LOGS)/check_slow.log)
	$(call step,VIEWS_CORNER=fast CHECK_FLAT=$(VIEWS_DIR)/check/flat_fast.tsv $(LAYOUT) scripts/check_timing_models.tcl,$(VIEWS_LOGS)/check_fast.log)
	@status=0; for corner in slow fast; do \
	  python3 scripts/check_timing_models.py $(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib $(VIEWS_DIR)/check/flat_$$corner.tsv > $(VIEWS_DIR)/check/models_$$corner.txt || status=1; \
	  grep -h "FAIL" $(VIEWS_DIR)/check/models_$$corner.txt | head -20; tail -2 $(VIEWS_DIR)/check/models_$$corner.txt; \
	done; exit $$status

# The model check must fail on a model with one arc damaged on purpose
check-views-case:
	@test -f $(VIEWS_DIR)/check/flat_slow.tsv || { echo "check-views-case: no flat figures in $(VIEWS_DIR)/check (make check-views)"; exit 1; }
	@python3 tests/cases/timing_model_damage.py $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib $(VIEWS_DIR)/check/damaged_slow.lib
	@if python3 scripts/check_timing_models.py $(VIEWS_DIR)/check/damaged_slow.lib $(VIEWS_DIR)/check/flat_slow.tsv > $(VIEWS_DIR)/check/models_case.txt 2>&1; then \
	  echo "check_timing_models passed a damaged model"; exit 1; \
	fi
	@grep -h "FAIL phy_rx_data\[7\] setup rise" $(VIEWS_DIR)/check/models_case.txt
