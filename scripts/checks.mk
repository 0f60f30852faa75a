# ----------------------------------------------------------------------------
# checks.mk : continuous integration and the project's own checks
# ----------------------------------------------------------------------------

CI_DIR    ?= $(BUILD)/ci
CHECK_ENV  = TECH_DIR=$(TECH_DIR) FLOW_SETTINGS=flow/sts_lane.tcl RESULT_DIR=$(LANE_DIR) \
             THREADS=$(THREADS)

.PHONY: ci ci-function ci-early lane-check-setup lane-check-floorplan check-faults

ci: ci-function lane-check-setup lane-check-floorplan check-faults ci-early

# ----------------------------------------------------------------------------
# Sign-off function checks
# ----------------------------------------------------------------------------

ci-function:
	signoff run signoff/sts_lane.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_DIR)/lane_function
	signoff run signoff/sts_top.toml --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/top_function

# ----------------------------------------------------------------------------
# Placed lane against constraints, floorplan and scan targets
# ----------------------------------------------------------------------------

lane-check-setup: $(LANE_DIR)/3_place.odb
	$(CHECK_ENV) SDC_FILE=constraints/sts_lane_func.sdc DATABASE=3_place.odb \
	  $(OPENROAD) scripts/check_setup.tcl > $(LANE_DIR)/check_setup.log 2>&1 \
	  || { grep FAIL $(LANE_DIR)/check_setup.log | head -20; exit 1; }
	@tail -1 $(LANE_DIR)/check_setup.log

lane-check-floorplan: $(LANE_DIR)/3_place.odb
	$(CHECK_ENV) DATABASE=$(LANE_DIR)/3_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LANE_DIR)/check_floorplan.log 2>&1 \
	  || { grep FAIL $(LANE_DIR)/check_floorplan.log | head -20; exit 1; }
	@tail -1 $(LANE_DIR)/check_floorplan.log

# Each check must fail on its deliberately faulty input.
check-faults: $(LANE_DIR)/3_place.odb
	mkdir -p $(CI_DIR)/faults
	$(CHECK_ENV) SDC_FILE=tests/cases/setup_fault_unmatched.sdc DATABASE=3_place.odb \
	  $(OPENROAD) scripts/check_setup.tcl > $(CI_DIR)/faults/unmatched.log 2>&1; test $$? -ne 0
	grep -q "FAIL constraint: .*no_such_port" $(CI_DIR)/faults/unmatched.log
	$(CHECK_ENV) SDC_FILE=tests/cases/setup_fault_unconstrained.sdc DATABASE=3_place.odb \
	  $(OPENROAD) scripts/check_setup.tcl > $(CI_DIR)/faults/unconstrained.log 2>&1; test $$? -ne 0
	grep -q "FAIL check_setup: .*unconstrained endpoints" $(CI_DIR)/faults/unconstrained.log
	DATABASE=$(LANE_DIR)/3_place.odb FAULTY=$(CI_DIR)/faults/floorplan.odb \
	  $(OPENROAD) tests/cases/floorplan_fault.tcl > $(CI_DIR)/faults/floorplan_write.log 2>&1
	$(CHECK_ENV) DATABASE=$(CI_DIR)/faults/floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CI_DIR)/faults/floorplan.log 2>&1; test $$? -ne 0
	grep -q "orientation R180" $(CI_DIR)/faults/floorplan.log
	grep -q "port rel_valid is on top" $(CI_DIR)/faults/floorplan.log
	grep -q "chain [0-9] stops" $(CI_DIR)/faults/floorplan.log
	@echo "every check failed on its faulty input"

# ----------------------------------------------------------------------------
# Early sign-off of both levels
# ----------------------------------------------------------------------------

ci-early: $(LANE_DIR)/3_place.odb $(TOP_DIR)/synth.v
	signoff run signoff/sts_lane.toml --early $(LANE_DIR)/3_place.odb -j $(THREADS) --out $(CI_DIR)/lane_early
	signoff run signoff/sts_top.toml --early $(TOP_DIR)/synth.v -j $(THREADS) --out $(CI_DIR)/top_early

# ----------------------------------------------------------------------------
# Scan shift and four-state reset simulations
# ----------------------------------------------------------------------------

.PHONY: lane-scan-shift lane-reset-xcheck

lane-scan-shift: $(LANE_DIR)/3_place.odb
	python3 scripts/scan_shift.py sts_lane 4

lane-reset-xcheck: $(LANE_DIR)/synth.v
	scripts/reset_xcheck.sh
	scripts/reset_xcheck.sh --netlist $(LANE_DIR)/synth.v --tag synth
