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
	signoff run signoff/sts_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/lane_function
	signoff run signoff/sts_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/top_function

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

lane-scan-shift: $(LANE_DIR)/final.v
	python3 scripts/scan_shift.py sts_lane 4 --netlist $(LANE_DIR)/final.v

lane-reset-xcheck: $(LANE_DIR)/synth.v
	scripts/reset_xcheck.sh
	scripts/reset_xcheck.sh --netlist $(LANE_DIR)/synth.v --tag synth

# ----------------------------------------------------------------------------
# Flat timing of the top with every lane
# ----------------------------------------------------------------------------

OWN_DIR           ?= $(BUILD)/own_checks
FLAT_DIR          ?= $(OWN_DIR)/flat_timing
FLAT_THREADS      ?= 2
FLAT_TOP_NETLIST  ?= $(TOP_DIR)/final.v
FLAT_LANE_NETLIST ?= $(LANE_DIR)/final.v
FLAT_TOP_SPEF     ?= $(TOP_DIR)/final.spef
FLAT_LANE_SPEF    ?= $(LANE_DIR)/final.spef
FLAT_FUNC_SDC     ?= constraints/sts_top_func.sdc
FLAT_SHIFT_SDC    ?= constraints/sts_top_shift.sdc

FLAT_ENV = TECH_DIR=$(TECH_DIR) THREADS=$(FLAT_THREADS) \
           TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
           TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEF=$(FLAT_LANE_SPEF)
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat-timing top-scan-shift top-reset-xcheck own-check-faults

# One session a corner and mode, each with one corner loaded. Every session
# runs even after a failure, and a session without a verdict fails.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    sdc=$(FLAT_FUNC_SDC); [ $$mode = shift ] && sdc=$(FLAT_SHIFT_SDC); \
	    log=$(FLAT_DIR)/$${corner}_$$mode.log; \
	    $(FLAT_ENV) CORNER=$$corner MODE=$$mode SDC_FILE=$$sdc REPORT=$(FLAT_DIR)/$${corner}_$$mode.rpt \
	      $(FLAT_STA) > $$log 2>&1 || status=1; \
	    grep -h "^flat timing \|^FLAT TIMING" $$log; \
	    grep -q "^FLAT TIMING PASS" $$log || { status=1; grep -q "^FLAT TIMING FAIL" $$log || \
	      echo "FLAT TIMING FAIL ($$corner $$mode): no verdict, see $$log"; }; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift and four-state reset simulations of the top
# ----------------------------------------------------------------------------

SCAN_TOP_NETLIST  ?= $(TOP_DIR)/final.v
SCAN_LANE_NETLIST ?= $(LANE_DIR)/final.v

top-scan-shift: $(TOP_DIR)/final.v $(LANE_DIR)/final.v
	python3 scripts/scan_shift.py sts_top 8 --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST)

top-reset-xcheck: $(TOP_DIR)/synth.v $(LANE_DIR)/synth.v
	scripts/reset_xcheck.sh --level sts_top
	scripts/reset_xcheck.sh --level sts_top --netlist $(TOP_DIR)/synth.v --netlist $(LANE_DIR)/synth.v --tag synth

# ----------------------------------------------------------------------------
# Own checks on their bad inputs
# ----------------------------------------------------------------------------

FAULT_DIR ?= $(OWN_DIR)/faults

# ----------------------------------------------------------------------------
# Wire estimate fitted to extraction
# ----------------------------------------------------------------------------

# Writes flow/rc_fit_LEVEL.tcl from a routed database of each level. The
# files are committed, so only a deliberate refit runs this, with the
# databases and the run named on the command line.
RC_FIT_LANE_DB ?=
RC_FIT_TOP_DB  ?=
RC_FIT_BASIS   ?=

.PHONY: rc-fit
rc-fit:
	@test -n "$(RC_FIT_LANE_DB)" -a -n "$(RC_FIT_TOP_DB)" -a -n "$(RC_FIT_BASIS)" \
	  || { echo "rc-fit: give RC_FIT_LANE_DB, RC_FIT_TOP_DB and RC_FIT_BASIS"; exit 1; }
	mkdir -p $(CORR_DIR)
	for level in sts_lane sts_top; do \
	  database=$$([ $$level = sts_lane ] && echo $(RC_FIT_LANE_DB) || echo $(RC_FIT_TOP_DB)); \
	  DATABASE=$$database REPORT=$(CORR_DIR)/$${level}_rc_fit.rpt FIT_OUT=flow/rc_fit_$$level.tcl \
	    FIT_BASIS="$(RC_FIT_BASIS)" $(CORR_RC) > $(CORR_DIR)/$${level}_rc_fit.log 2>&1 & \
	done; wait
	grep -q "^RC fit written to flow/rc_fit_sts_lane.tcl" $(CORR_DIR)/sts_lane_rc_fit.log
	grep -q "^RC fit written to flow/rc_fit_sts_top.tcl" $(CORR_DIR)/sts_top_rc_fit.log

# Each check must fail on its bad input with the expected message.
own-check-faults:
	mkdir -p $(FAULT_DIR)
	$(FLAT_ENV) TOP_SPEF=$(FLAT_LANE_SPEF) CORNER=slow MODE=func SDC_FILE=$(FLAT_FUNC_SDC) \
	  REPORT=$(FAULT_DIR)/flat_spef.rpt $(FLAT_STA) > $(FAULT_DIR)/flat_spef.log 2>&1; test $$? -ne 0
	grep -q "FLAT TIMING FAIL (slow func): .* is a SPEF of 'sts_lane', not of sts_top" $(FAULT_DIR)/flat_spef.log
	$(FLAT_ENV) TOP_NETLIST=$(FAULT_DIR)/missing.v CORNER=fast MODE=shift SDC_FILE=$(FLAT_SHIFT_SDC) \
	  REPORT=$(FAULT_DIR)/flat_missing.rpt $(FLAT_STA) > $(FAULT_DIR)/flat_missing.log 2>&1; test $$? -ne 0
	grep -q "FLAT TIMING FAIL (fast shift): missing input '.*missing.v'" $(FAULT_DIR)/flat_missing.log
	$(FLAT_ENV) CORNER=slow MODE=func SDC_FILE=tests/cases/sts_top_tight.sdc \
	  REPORT=$(FAULT_DIR)/flat_tight.rpt $(FLAT_STA) > $(FAULT_DIR)/flat_tight.log 2>&1; test $$? -ne 0
	grep -q "FLAT TIMING FAIL (slow func): .*setup wns -" $(FAULT_DIR)/flat_tight.log
	$(FLAT_ENV) CORNER=fast MODE=func SDC_FILE=tests/cases/sts_top_scan_free.sdc \
	  REPORT=$(FAULT_DIR)/flat_scan_free.rpt $(FLAT_STA) > $(FAULT_DIR)/flat_scan_free.log 2>&1; test $$? -ne 0
	grep -q "FLAT TIMING FAIL (fast func): .* scan flops whose SE is not held at 0 in function mode" $(FAULT_DIR)/flat_scan_free.log
	python3 tests/cases/scan_chain_fault.py sts_top 0 skip $(FAULT_DIR)/sts_top_skip.v \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST)
	python3 scripts/scan_shift.py sts_top 8 --netlist $(FAULT_DIR)/sts_top_skip.v --netlist $(SCAN_LANE_NETLIST) \
	  --tag sts_top_skip > $(FAULT_DIR)/scan_top_skip.log 2>&1; test $$? -ne 0
	grep -q "SCAN SHIFT FAIL: chain cannot be traced: scan_in\[0\]: .* reaches 2 scan endpoints" $(FAULT_DIR)/scan_top_skip.log
	python3 tests/cases/scan_chain_fault.py sts_top 4 clock $(FAULT_DIR)/sts_top_clock.v --clock core_clk \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST)
	python3 scripts/scan_shift.py sts_top 8 --netlist $(FAULT_DIR)/sts_top_clock.v --netlist $(SCAN_LANE_NETLIST) \
	  --tag sts_top_clock > $(FAULT_DIR)/scan_top_clock.log 2>&1; test $$? -ne 0
	grep -q "^chain 4  domain 1 .* FAIL$$" $(FAULT_DIR)/scan_top_clock.log
	python3 tests/cases/scan_chain_fault.py sts_lane 1 enable $(FAULT_DIR)/sts_lane_enable.v
	python3 scripts/scan_shift.py sts_lane 4 --netlist $(FAULT_DIR)/sts_lane_enable.v \
	  --tag sts_lane_enable > $(FAULT_DIR)/scan_lane_enable.log 2>&1; test $$? -ne 0
	grep -q "^chain 1  domain 0 .* FAIL$$" $(FAULT_DIR)/scan_lane_enable.log
	scripts/reset_xcheck.sh --swap tests/cases/sts_release_queue_no_reset.sv \
	  --tag no_reset > $(FAULT_DIR)/reset_lane.log 2>&1; test $$? -ne 0
	grep -q "^FAIL rel_valid is x at" $(FAULT_DIR)/reset_lane.log
	scripts/reset_xcheck.sh --level sts_top --swap tests/cases/sts_rel_node_no_reset.sv \
	  --tag no_reset > $(FAULT_DIR)/reset_top.log 2>&1; test $$? -ne 0
	grep -q "^FAIL rel_valid is x " $(FAULT_DIR)/reset_top.log
	@echo "every own check failed on its bad input"

# ----------------------------------------------------------------------------
# RC correlation and stage margins of both levels
# ----------------------------------------------------------------------------

CORR_DIR       ?= $(OWN_DIR)/correlation
CORR_FAULT_DIR ?= $(CORR_DIR)/faults
CORR_THREADS   ?= 2
CORR_LANE_DB   ?= $(LANE_DIR)/final.odb
CORR_TOP_DB    ?= $(TOP_DIR)/final.odb
CORR_RC         = TECH_DIR=$(TECH_DIR) openroad -no_splash -exit -threads $(CORR_THREADS) scripts/rc_correlation.tcl

.PHONY: lane-rc-correlation top-rc-correlation lane-stage-margins top-stage-margins correlation-check-faults

# $(1) level, $(2) routed database. A run without a verdict fails.
rc_correlation = mkdir -p $(CORR_DIR); \
  log=$(CORR_DIR)/$(1)_rc.log; \
  DATABASE=$(2) REPORT=$(CORR_DIR)/$(1)_rc.rpt $(CORR_RC) > $$log 2>&1; status=$$?; \
  sed -n '/^RC correlation of/,$$p; /^RC CORRELATION FAIL: /p' $$log; \
  grep -q "^RC CORRELATION PASS" $$log && exit $$status; \
  grep -q "^RC CORRELATION FAIL" $$log || echo "RC CORRELATION FAIL ($(1)): no verdict, see $$log"; \
  exit 1

lane-rc-correlation: $(CORR_LANE_DB)
	@$(call rc_correlation,sts_lane,$(CORR_LANE_DB))

top-rc-correlation: $(CORR_TOP_DB)
	@$(call rc_correlation,sts_top,$(CORR_TOP_DB))

# A miss listed in signoff/pending under the check's name leaves the check
# OPEN, which exits 0.
lane-stage-margins: $(LANE_DIR)/final.odb flow/margins.tcl
	python3 scripts/stage_margins.py $(LANE_DIR) --report $(CORR_DIR)/sts_lane_margins.rpt \
	  --pending signoff/pending --key lane-stage-margins

top-stage-margins: $(TOP_DIR)/final.odb flow/margins.tcl
	python3 scripts/stage_margins.py $(TOP_DIR) --report $(CORR_DIR)/sts_top_margins.rpt \
	  --pending signoff/pending --key top-stage-margins

# Each check must fail on its bad input with the expected message. The routed
# lane is only read, so it is no prerequisite here.
correlation-check-faults: tests/cases/rc_fault.tcl tests/cases/margins_fault.tcl \
                          $(wildcard tests/cases/stage_margins_fault/*_summary.txt)
	mkdir -p $(CORR_FAULT_DIR)
	RC_FILE=tests/cases/rc_fault.tcl DATABASE=$(CORR_LANE_DB) REPORT=$(CORR_FAULT_DIR)/rc_fault.rpt \
	  $(CORR_RC) > $(CORR_FAULT_DIR)/rc_fault.log 2>&1; test $$? -ne 0
	grep -q "^RC CORRELATION FAIL (sts_lane): .*M4 C +" $(CORR_FAULT_DIR)/rc_fault.log
	TOP_LAYER=M7 DATABASE=$(CORR_LANE_DB) REPORT=$(CORR_FAULT_DIR)/rc_layer.rpt \
	  $(CORR_RC) > $(CORR_FAULT_DIR)/rc_layer.log 2>&1; test $$? -ne 0
	grep -q "^RC CORRELATION FAIL (sts_lane): .*M7 has 0 nets, fewer than 30 to judge" $(CORR_FAULT_DIR)/rc_layer.log
	DATABASE=$(CORR_FAULT_DIR)/missing.odb REPORT=$(CORR_FAULT_DIR)/rc_missing.rpt \
	  $(CORR_RC) > $(CORR_FAULT_DIR)/rc_missing.log 2>&1; test $$? -ne 0
	grep -q "^RC CORRELATION FAIL: missing input '.*missing.odb'" $(CORR_FAULT_DIR)/rc_missing.log
	python3 scripts/stage_margins.py tests/cases/stage_margins_fault \
	  > $(CORR_FAULT_DIR)/margins_gap.log 2>&1; test $$? -ne 0
	grep -q "^STAGE MARGINS FAIL .*groute lies 34.0 ps from the routed WNS, outside its 15 ps" $(CORR_FAULT_DIR)/margins_gap.log
	grep -q "^STAGE MARGINS FAIL .*cts_summary.txt:3: unparsed line" $(CORR_FAULT_DIR)/margins_gap.log
	python3 scripts/stage_margins.py tests/cases/stage_margins_fault --margins tests/cases/margins_fault.tcl \
	  > $(CORR_FAULT_DIR)/margins_file.log 2>&1; test $$? -ne 0
	grep -q "^STAGE MARGINS FAIL .*margins_fault.tcl:6: unparsed line .*sets no margin(groute)" $(CORR_FAULT_DIR)/margins_file.log
	python3 scripts/stage_margins.py $(CORR_FAULT_DIR)/missing > $(CORR_FAULT_DIR)/margins_missing.log 2>&1; test $$? -ne 0
	grep -q "^STAGE MARGINS FAIL .*missing summary '.*missing/place_summary.txt'" $(CORR_FAULT_DIR)/margins_missing.log
	rm -rf $(CORR_FAULT_DIR)/later_run
	cp -r tests/cases/stage_margins_fault $(CORR_FAULT_DIR)/later_run
	touch -d "10 minutes ago" $(CORR_FAULT_DIR)/later_run/route_summary.txt
	python3 scripts/stage_margins.py $(CORR_FAULT_DIR)/later_run > $(CORR_FAULT_DIR)/margins_later.log 2>&1; test $$? -ne 0
	grep -q "^STAGE MARGINS FAIL .*place_summary.txt was written 10 min after route_summary.txt" $(CORR_FAULT_DIR)/margins_later.log
	python3 scripts/stage_margins.py tests/cases/stage_margins_fault --pending tests/cases/stage_margins_pending \
	  --key fault-stage-margins > $(CORR_FAULT_DIR)/margins_pending.log 2>&1; test $$? -ne 0
	grep -q "^STAGE MARGINS FAIL .*place is listed under fault-stage-margins in .* within its 60 ps: remove it from the row" $(CORR_FAULT_DIR)/margins_pending.log
	grep -q "^groute .* OPEN$$" $(CORR_FAULT_DIR)/margins_pending.log
	python3 scripts/stage_margins.py tests/cases/stage_margins_fault --pending $(CORR_FAULT_DIR)/no_pending \
	  > $(CORR_FAULT_DIR)/margins_no_pending.log 2>&1; test $$? -ne 0
	grep -q "^STAGE MARGINS FAIL .*missing pending file" $(CORR_FAULT_DIR)/margins_no_pending.log
	@echo "every correlation and margin check failed on its bad input"
