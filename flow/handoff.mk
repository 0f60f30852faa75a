# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of the lane and the top
# ----------------------------------------------------------------------------

# The final databases and the lane's views are read by path and are no
# prerequisites, so no hand-off target can start a stage of the flow. Run it
# after make signoff, or point the variables at another run's files.
HANDOFF_DIR          ?= $(BUILD)/handoff
HANDOFF_LANE_DB      ?= $(LANE_DIR)/final.odb
HANDOFF_LANE_NETLIST ?= $(LANE_DIR)/final.v
HANDOFF_LANE_SPEF    ?= $(LANE_DIR)/final.spef
HANDOFF_LANE_GDS     ?= $(LANE_DIR)/final.gds
HANDOFF_LANE_LEF     ?= $(TOP_DIR)/sts_lane_top.lef
HANDOFF_LANE_VIEWS   ?= $(LANE_VIEWS)
HANDOFF_TOP_DB       ?= $(TOP_DIR)/final.odb
HANDOFF_TOP_NETLIST  ?= $(TOP_DIR)/final.v
HANDOFF_TOP_SPEF     ?= $(TOP_DIR)/final.spef
HANDOFF_TOP_GDS      ?= $(TOP_DIR)/final.gds

HANDOFF_LANE_DIR = $(HANDOFF_DIR)/sts_lane
HANDOFF_TOP_DIR  = $(HANDOFF_DIR)/sts_top
HANDOFF_LOG_DIR  = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
HANDOFF_SCRIPT   = flow/handoff_views.tcl

# The handed-over SDC names, for each clock, the register that the sign-off
# takes at this corner as the reference of the port budgets.
HANDOFF_REFERENCE_CORNER ?= SS

# Views of a level: $(1) design name. The lane adds a netlist without fill
# and physical cells.
handoff_views = $(1).gds $(1).lef $(1).v \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
HANDOFF_LANE_VIEWS_LIST = $(call handoff_views,sts_lane) sts_lane_logic.v
HANDOFF_TOP_VIEWS_LIST  = $(call handoff_views,sts_top)
HANDOFF_FILES = $(addprefix $(HANDOFF_LANE_DIR)/,$(HANDOFF_LANE_VIEWS_LIST)) \
                $(addprefix $(HANDOFF_TOP_DIR)/,$(HANDOFF_TOP_VIEWS_LIST))

# Reports beside the views: the mean clock arrival at each corner, and the
# check that each SDC names the sign-off's reference registers.
HANDOFF_REPORT_DIR = $(HANDOFF_DIR)/reports
HANDOFF_REPORTS = $(foreach level,sts_lane sts_top,$(foreach mode,$(HANDOFF_MODES), \
                    $(HANDOFF_REPORT_DIR)/$(level)_$(mode)_arrivals.txt $(HANDOFF_REPORT_DIR)/$(level)_$(mode)_reference.txt))

# $(1) log name. The log's tail is shown on a failure.
handoff_run = > $(HANDOFF_LOG_DIR)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOG_DIR)/$(1).log; exit 1; }

.PHONY: handoff handoff-check handoff-check-faults handoff-reference-faults

handoff: $(HANDOFF_FILES) $(HANDOFF_REPORTS)
	@cat $(filter %_reference.txt,$(HANDOFF_REPORTS))
	@$(call handoff_check,$(HANDOFF_DIR))

handoff-check:
	@$(call handoff_check,$(HANDOFF_DIR))

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

$(HANDOFF_LANE_DIR)/inputs.hash: FORCE
	@mkdir -p $(HANDOFF_LANE_DIR) $(HANDOFF_LOG_DIR)
	@$(STAMP) $@ "" $(HANDOFF_LANE_DB) $(HANDOFF_LANE_NETLIST) $(HANDOFF_LANE_SPEF) \
	  $(HANDOFF_LANE_GDS) $(HANDOFF_LANE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/sts_lane_$(corner).lib) \
	  $(HANDOFF_SCRIPT) $(TECH_DIR)/tech.tcl $(wildcard constraints/sts_lane*.sdc) /opt/signoff/sdc.tcl

$(HANDOFF_TOP_DIR)/inputs.hash: FORCE $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_DIR)/sts_lane_$(corner).lib)
	@mkdir -p $(HANDOFF_TOP_DIR) $(HANDOFF_LOG_DIR)
	@$(STAMP) $@ "" $(HANDOFF_TOP_DB) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_GDS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_DIR)/sts_lane_$(corner).lib) \
	  $(HANDOFF_SCRIPT) flow/abstract.tcl $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl \
	  $(wildcard constraints/sts_top*.sdc) /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

# The layout, the abstract that the top is built with, the final netlist and
# the lane's timing views are the flow's own files. OpenRCX has one set of
# rules for the kit, so each corner's SPEF is the same extraction.
$(HANDOFF_LANE_DIR)/sts_lane.gds: $(HANDOFF_LANE_DIR)/inputs.hash
	cp $(HANDOFF_LANE_GDS) $@

$(HANDOFF_LANE_DIR)/sts_lane.lef: $(HANDOFF_LANE_DIR)/inputs.hash
	cp $(HANDOFF_LANE_LEF) $@

$(HANDOFF_LANE_DIR)/sts_lane.v: $(HANDOFF_LANE_DIR)/inputs.hash
	cp $(HANDOFF_LANE_NETLIST) $@

$(HANDOFF_LANE_DIR)/sts_lane_%.lib: $(HANDOFF_LANE_DIR)/inputs.hash
	cp $(HANDOFF_LANE_VIEWS)/sts_lane_$*.lib $@

$(HANDOFF_LANE_DIR)/sts_lane_%.spef: $(HANDOFF_LANE_DIR)/inputs.hash
	cp $(HANDOFF_LANE_SPEF) $@

$(HANDOFF_LANE_DIR)/sts_lane_logic.v: $(HANDOFF_LANE_DIR)/inputs.hash
	TECH_DIR=$(TECH_DIR) VIEW=netlist DATABASE=$(HANDOFF_LANE_DB) OUTPUT=$@ \
	  $(OPENROAD) $(HANDOFF_SCRIPT) $(call handoff_run,sts_lane_logic)

# $(1) view, $(2) mode: the lane's timing session of one mode
handoff_lane_session = TECH_DIR=$(TECH_DIR) VIEW=$(1) MODE=$(2) REFERENCE_CORNER=$(HANDOFF_REFERENCE_CORNER) \
  DATABASE=$(HANDOFF_LANE_DB) SPEF_FILE=$(HANDOFF_LANE_SPEF) SDC_FILE=constraints/sts_lane_$(2).sdc

$(HANDOFF_LANE_DIR)/sts_lane_%.sdc: $(HANDOFF_LANE_DIR)/inputs.hash
	$(call handoff_lane_session,constraints,$*) OUTPUT=$@ \
	  $(OPENROAD) $(HANDOFF_SCRIPT) $(call handoff_run,sts_lane_$*_sdc)

$(HANDOFF_REPORT_DIR)/sts_lane_%_arrivals.txt: $(HANDOFF_LANE_DIR)/inputs.hash
	@mkdir -p $(HANDOFF_REPORT_DIR)
	$(call handoff_lane_session,arrivals,$*) OUTPUT=$@ \
	  $(OPENROAD) $(HANDOFF_SCRIPT) $(call handoff_run,sts_lane_$*_arrivals)

# The report is kept only on a pass, so a failed check runs again
$(HANDOFF_REPORT_DIR)/sts_lane_%_reference.txt: $(HANDOFF_LANE_DIR)/sts_lane_%.sdc
	@mkdir -p $(HANDOFF_REPORT_DIR)
	$(call handoff_lane_session,reference,$*) CHECKED_SDC=$< OUTPUT=$@ \
	  $(OPENROAD) $(HANDOFF_SCRIPT) $(call handoff_run,sts_lane_$*_reference)
	grep "^HANDOFF REFERENCE PASS" $(HANDOFF_LOG_DIR)/sts_lane_$*_reference.log > $@.tmp && mv $@.tmp $@

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(HANDOFF_TOP_DIR)/sts_top.gds: $(HANDOFF_TOP_DIR)/inputs.hash
	cp $(HANDOFF_TOP_GDS) $@

$(HANDOFF_TOP_DIR)/sts_top.v: $(HANDOFF_TOP_DIR)/inputs.hash
	cp $(HANDOFF_TOP_NETLIST) $@

$(HANDOFF_TOP_DIR)/sts_top_%.spef: $(HANDOFF_TOP_DIR)/inputs.hash
	cp $(HANDOFF_TOP_SPEF) $@

# One session a corner, each with the lane's view of that corner. The SS
# session also writes the top's abstract.
$(HANDOFF_TOP_DIR)/sts_top_%.lib: $(HANDOFF_TOP_DIR)/inputs.hash
	TECH_DIR=$(TECH_DIR) VIEW=liberty CORNER=$* BLOCK_LIBS=$(HANDOFF_LANE_DIR)/sts_lane_$*.lib \
	  ABSTRACT_DB=$(HANDOFF_TOP_DB) ABSTRACT_SDC=constraints/sts_top_func.sdc \
	  ABSTRACT_SPEF=$(HANDOFF_TOP_SPEF) ABSTRACT_DIR=$(HANDOFF_TOP_DIR) OUTPUT=$@ \
	  $(if $(filter SS,$*),HANDOFF_LEF=$(HANDOFF_TOP_DIR)/sts_top.lef) \
	  $(OPENROAD) $(HANDOFF_SCRIPT) $(call handoff_run,sts_top_$*_lib)

$(HANDOFF_TOP_DIR)/sts_top.lef: $(HANDOFF_TOP_DIR)/sts_top_SS.lib

# $(1) view, $(2) mode: the top's timing session of one mode, each lane
# timed by its view of the session's corner
handoff_top_session = TECH_DIR=$(TECH_DIR) VIEW=$(1) MODE=$(2) REFERENCE_CORNER=$(HANDOFF_REFERENCE_CORNER) \
  DATABASE=$(HANDOFF_TOP_DB) SPEF_FILE=$(HANDOFF_TOP_SPEF) SDC_FILE=constraints/sts_top_$(2).sdc \
  BLOCK_VIEWS=$(HANDOFF_LANE_DIR)

$(HANDOFF_TOP_DIR)/sts_top_%.sdc: $(HANDOFF_TOP_DIR)/inputs.hash
	$(call handoff_top_session,constraints,$*) OUTPUT=$@ \
	  $(OPENROAD) $(HANDOFF_SCRIPT) $(call handoff_run,sts_top_$*_sdc)

$(HANDOFF_REPORT_DIR)/sts_top_%_arrivals.txt: $(HANDOFF_TOP_DIR)/inputs.hash
	@mkdir -p $(HANDOFF_REPORT_DIR)
	$(call handoff_top_session,arrivals,$*) OUTPUT=$@ \
	  $(OPENROAD) $(HANDOFF_SCRIPT) $(call handoff_run,sts_top_$*_arrivals)

$(HANDOFF_REPORT_DIR)/sts_top_%_reference.txt: $(HANDOFF_TOP_DIR)/sts_top_%.sdc
	@mkdir -p $(HANDOFF_REPORT_DIR)
	$(call handoff_top_session,reference,$*) CHECKED_SDC=$< OUTPUT=$@ \
	  $(OPENROAD) $(HANDOFF_SCRIPT) $(call handoff_run,sts_top_$*_reference)
	grep "^HANDOFF REFERENCE PASS" $(HANDOFF_LOG_DIR)/sts_top_$*_reference.log > $@.tmp && mv $@.tmp $@

# ----------------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------------

# $(1) folder. Every view must be there and hold data, and each is listed
# with its size.
handoff_check = status=0; \
  for view in $(addprefix sts_lane/,$(HANDOFF_LANE_VIEWS_LIST)) $(addprefix sts_top/,$(HANDOFF_TOP_VIEWS_LIST)); do \
    path=$(1)/$$view; \
    if [ ! -f $$path ]; then \
      echo "HANDOFF FAIL: $$path is missing"; status=1; \
    elif [ ! -s $$path ]; then \
      echo "HANDOFF FAIL: $$path is empty"; status=1; \
    else \
      printf "%-28s %13s bytes\n" $$view "$$(stat -c %s $$path)"; \
    fi; \
  done; \
  [ $$status -eq 0 ] && echo "HANDOFF PASS: every view of sts_lane and sts_top in $(1)"; \
  exit $$status

# The check must fail on a folder whose top has no FF view and whose lane has
# an empty shift SDC.
HANDOFF_FAULT_DIR ?= $(BUILD)/handoff_faults

handoff-check-faults:
	@mkdir -p $(HANDOFF_FAULT_DIR)
	-@rm -rf $(HANDOFF_FAULT_DIR)/views
	cp -r tests/cases/handoff_fault $(HANDOFF_FAULT_DIR)/views
	($(call handoff_check,$(HANDOFF_FAULT_DIR)/views)) > $(HANDOFF_FAULT_DIR)/check.log 2>&1; test $$? -ne 0
	grep -q "^HANDOFF FAIL: .*/sts_top/sts_top_FF.lib is missing" $(HANDOFF_FAULT_DIR)/check.log
	grep -q "^HANDOFF FAIL: .*/sts_lane/sts_lane_shift.sdc is empty" $(HANDOFF_FAULT_DIR)/check.log
	! grep -q "^HANDOFF PASS" $(HANDOFF_FAULT_DIR)/check.log
	@echo "the view check failed on its bad input"

# The reference check must fail on the lane's function SDC with its
# reference pin moved to another register of the lane, the first flop of
# the final netlist.
handoff-reference-faults: $(HANDOFF_LANE_DIR)/sts_lane_func.sdc
	@mkdir -p $(HANDOFF_FAULT_DIR)
	other=$$(grep -m1 -oE '^ *S?DF[A-Za-z0-9_]* +[^ ]+' $(HANDOFF_LANE_NETLIST) | awk '{print $$2}' | tr -d '\\'); \
	  test -n "$$other" || { echo "no flop found in $(HANDOFF_LANE_NETLIST)"; exit 1; }; \
	  sed -E "s#-reference_pin \[get_pins \{[^}]+\}\]#-reference_pin [get_pins {$$other/CLK}]#" $< \
	    > $(HANDOFF_FAULT_DIR)/sts_lane_func_other.sdc
	! cmp -s $< $(HANDOFF_FAULT_DIR)/sts_lane_func_other.sdc
	$(call handoff_lane_session,reference,func) CHECKED_SDC=$(HANDOFF_FAULT_DIR)/sts_lane_func_other.sdc \
	  OUTPUT=$(HANDOFF_FAULT_DIR)/reference.txt $(OPENROAD) $(HANDOFF_SCRIPT) \
	  > $(HANDOFF_FAULT_DIR)/reference.log 2>&1; test $$? -ne 0
	grep -q "^HANDOFF REFERENCE FAIL: .*/CLK for core_clk where the sign-off's rule takes .* at $(HANDOFF_REFERENCE_CORNER)" \
	  $(HANDOFF_FAULT_DIR)/reference.log
	! grep -q "^HANDOFF REFERENCE PASS" $(HANDOFF_FAULT_DIR)/reference.log
	@echo "the reference check failed on its bad input"

# ----------------------------------------------------------------------------
# Correlation document
# ----------------------------------------------------------------------------

# Reads the reports of lane-rc-correlation, top-rc-correlation,
# lane-stage-margins and top-stage-margins without running them, since they
# depend on the final databases. Name the run and its commit.
CORR_DOC_REPORTS ?= $(CORR_DIR)
CORR_DOC_RUN     ?=
CORR_DOC_COMMIT  ?=

.PHONY: correlation-doc
correlation-doc:
	@test -n "$(CORR_DOC_RUN)" -a -n "$(CORR_DOC_COMMIT)" \
	  || { echo "correlation-doc: give CORR_DOC_RUN and CORR_DOC_COMMIT"; exit 1; }
	python3 scripts/correlation_doc.py --reports $(CORR_DOC_REPORTS) --run "$(CORR_DOC_RUN)" \
	  --commit $(CORR_DOC_COMMIT) --output doc/correlation.rst
