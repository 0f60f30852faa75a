# ----------------------------------------------------------------------------
# top.mk : lane views and the top level's physical stages
# ----------------------------------------------------------------------------
# Included by the Makefile after its tools and stamp are defined.

TOP_DIR       ?= $(BUILD)/sts_top
TOP_SETTINGS  ?= flow/sts_top.tcl
TOP_SDC       ?= constraints/sts_top_func.sdc
LANE_VIEWS    ?= $(TOP_DIR)/lane
LANE_SOURCE   ?= $(BUILD)/sts_lane/final.odb
LANE_SPEF     ?= $(BUILD)/sts_lane/final.spef
LANE_VIEW_SDC ?= constraints/sts_lane_func.sdc

LANE_FILES     = $(shell jq -r '.files[]' designs/sts_lane.json)
# The lane is a black box at the top, but the clock-gate wrapper serves both.
TOP_FILES      = rtl/sts_clock_gate.sv \
                 $(filter-out $(LANE_FILES),$(shell jq -r '.files[]' designs/sts_top.json))
TOP_SDC_FILES  = $(TOP_SDC) $(wildcard constraints/sts_top*.sdc)
LANE_SDC_FILES = $(LANE_VIEW_SDC) $(wildcard constraints/sts_lane*.sdc)
LANE_LEF       = $(LANE_VIEWS)/sts_lane.lef
LANE_LIB       = $(LANE_VIEWS)/sts_lane_SS.lib

TOP_CORNERS          ?= slow fast
# The detailed route runs to the settings' bound of 64 iterations. A number
# here bounds a quick trial tighter, as runs 10 to 17 did while the stream
# ranks' crossings overflowed (finding R8).
TOP_ROUTE_ITERATIONS ?=
TOP_LANE_GDS          = $(BUILD)/sts_lane/final.gds
TOP_VIEWS             = $(LANE_LIB) $(LANE_VIEWS)/sts_lane_FF.lib

TOP_ENV = TECH_DIR=$(TECH_DIR) FLOW_SETTINGS=$(TOP_SETTINGS) RESULT_DIR=$(TOP_DIR) \
          THREADS=$(THREADS) SDC_FILE=$(TOP_SDC) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) \
          LANE_VIEWS=$(LANE_VIEWS)
TOP_TREE_ENV    = $(TOP_ENV) CORNERS="$(TOP_CORNERS)"
TOP_TREE_INPUTS = flow/load.tcl $(TOP_SETTINGS) $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl \
                  $(TOP_SDC_FILES) /opt/signoff/sdc.tcl $(TOP_VIEWS)

.PHONY: lane-views top-synth top-floorplan top-place top-channels top-cts top-groute \
        top-route top-eco top-fix top-mend top-final

lane-views:    $(LANE_LEF) $(LANE_VIEWS)/sts_lane_SS.lib $(LANE_VIEWS)/sts_lane_TT.lib \
               $(LANE_VIEWS)/sts_lane_FF.lib
top-synth:     $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place:     $(TOP_DIR)/3_place.odb $(TOP_DIR)/place.png
top-channels:  $(TOP_DIR)/channels.txt
top-cts:       $(TOP_DIR)/4_cts.odb
top-groute:    $(TOP_DIR)/5_groute.odb
top-route:     $(TOP_DIR)/6_route.odb
top-eco:       $(TOP_DIR)/6_eco.odb
top-fix:       $(TOP_DIR)/6_fix.odb
top-mend:      $(TOP_DIR)/6_mend.odb
top-final:     $(TOP_DIR)/final.gds $(TOP_DIR)/final.png

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

# One OpenROAD session a corner, since a session with several corners gives
# every view the slow corner's clock to output. The SS session also writes
# the abstract LEF.
$(LANE_VIEWS)/views.hash: FORCE $(LANE_SOURCE) $(LANE_SPEF)
	@$(STAMP) $@ "$(THREADS) $(LANE_SPEF)" flow/abstract.tcl $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl \
	  $(LANE_SDC_FILES) $(LANE_SOURCE) $(LANE_SPEF)

$(LANE_VIEWS)/sts_lane_%.lib: $(LANE_VIEWS)/views.hash
	TECH_DIR=$(TECH_DIR) CORNER=$* ABSTRACT_DB=$(LANE_SOURCE) ABSTRACT_SDC=$(LANE_VIEW_SDC) \
	  ABSTRACT_SPEF=$(LANE_SPEF) ABSTRACT_DIR=$(LANE_VIEWS) \
	  $(if $(filter SS,$*),ABSTRACT_LEF=$(LANE_LEF)) \
	  $(OPENROAD) flow/abstract.tcl > $(LANE_VIEWS)/views_$*.log 2>&1 \
	  || { tail -20 $(LANE_VIEWS)/views_$*.log; exit 1; }

$(LANE_LEF): $(LANE_VIEWS)/sts_lane_SS.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The top is synthesised against a black box of the lane, cut from the lane's
# own port list, so that no lane logic enters the top's netlist. The box
# drops the parameter list, which the netlist reader cannot take on a cell.
$(TOP_DIR)/sts_lane_box.sv: rtl/sts_lane.sv
	@mkdir -p $(TOP_DIR)
	awk '/^module sts_lane/ { print "(* blackbox *)\nmodule sts_lane ("; ports = 1; skip = /#\(/; next } \
	  skip && /^\) \(/ { skip = 0; next } \
	  !ports || skip { next } \
	  { print } \
	  /^\);/ { print "endmodule"; exit }' $< > $@

$(TOP_DIR)/synth.hash: FORCE $(TECH_DIR)/tech.tcl $(TOP_DIR)/sts_lane_box.sv
	@$(STAMP) $@ "" flow/synth.tcl $(TOP_SETTINGS) $(TECH_DIR)/tech.tcl designs/sts_top.json \
	  $(TOP_DIR)/sts_lane_box.sv $(TOP_FILES)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	$(TOP_ENV) SYNTH_FILES="$(TOP_DIR)/sts_lane_box.sv $(TOP_FILES)" SYNTH_PARAMETERS="" \
	  $(YOSYS) -c flow/synth.tcl > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
# ----------------------------------------------------------------------------

$(TOP_DIR)/2_1_floorplan.hash: FORCE $(TOP_DIR)/synth.v $(LANE_LEF)
	@$(STAMP) $@ "$(THREADS)" flow/load.tcl flow/sts_top_floorplan.tcl flow/sts_top_pins.tcl \
	  $(TOP_SETTINGS) $(TECH_DIR)/tech.tcl $(TOP_DIR)/synth.v $(LANE_LEF) $(LANE_LIB)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/2_1_floorplan.hash
	$(TOP_ENV) $(OPENROAD) flow/sts_top_floorplan.tcl > $(TOP_DIR)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/2_1_floorplan.log; exit 1; }

$(TOP_DIR)/2_2_scan.hash: FORCE $(TOP_DIR)/2_1_floorplan.odb
	@$(STAMP) $@ "$(THREADS)" flow/load.tcl flow/scan_replace.tcl $(TOP_SETTINGS) \
	  $(TECH_DIR)/tech.tcl $(TOP_DIR)/2_1_floorplan.odb

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/2_2_scan.hash
	$(TOP_ENV) $(OPENROAD) flow/scan_replace.tcl > $(TOP_DIR)/2_2_scan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/2_2_scan.log; exit 1; }

$(TOP_DIR)/2_3_pdn.hash: FORCE $(TOP_DIR)/2_2_scan.odb
	@$(STAMP) $@ "$(THREADS)" flow/load.tcl flow/sts_top_pdn.tcl $(TOP_SETTINGS) \
	  $(TECH_DIR)/tech.tcl $(TOP_DIR)/2_2_scan.odb

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_3_pdn.hash
	$(TOP_ENV) $(OPENROAD) flow/sts_top_pdn.tcl > $(TOP_DIR)/2_3_pdn.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/2_3_pdn.log; exit 1; }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(TOP_DIR)/3_place.hash: FORCE $(TOP_DIR)/2_floorplan.odb
	@$(STAMP) $@ "$(THREADS)" flow/load.tcl flow/sts_top_place.tcl flow/sts_top_regions.tcl \
	  flow/sts_top_scan.tcl flow/image.tcl $(TOP_SETTINGS) $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl \
	  $(TOP_SDC_FILES) $(LANE_LIB) $(TOP_DIR)/2_floorplan.odb

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.hash
	$(TOP_ENV) $(OPENROAD) flow/sts_top_place.tcl > $(TOP_DIR)/3_place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/3_place.log; exit 1; }

$(TOP_DIR)/place.png: $(TOP_DIR)/3_place.odb flow/image.py
	klayout -zz -r flow/image.py -rd boxes=$(TOP_DIR)/place.boxes -rd png=$@

# ----------------------------------------------------------------------------
# Channel use at global route
# ----------------------------------------------------------------------------

$(TOP_DIR)/channels.txt: $(TOP_DIR)/3_place.odb flow/sts_top_channels.tcl flow/sts_top_channel_use.tcl
	$(TOP_ENV) $(OPENROAD) flow/sts_top_channels.tcl > $(TOP_DIR)/4_channels.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/4_channels.log; exit 1; }

# ----------------------------------------------------------------------------
# Clock trees, timing at both corners from here on
# ----------------------------------------------------------------------------

$(TOP_DIR)/4_cts.hash: FORCE $(TOP_DIR)/3_place.odb $(TOP_VIEWS)
	@$(STAMP) $@ "$(THREADS) $(TOP_CORNERS)" flow/sts_top_cts.tcl flow/sts_top_clock.tcl flow/port_skew.tcl \
	  $(TOP_TREE_INPUTS) \
	  $(TOP_DIR)/3_place.odb

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.hash
	$(TOP_TREE_ENV) $(OPENROAD) flow/sts_top_cts.tcl > $(TOP_DIR)/4_cts.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/4_cts.log; exit 1; }

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

$(TOP_DIR)/5_groute.hash: FORCE $(TOP_DIR)/4_cts.odb $(TOP_VIEWS)
	@$(STAMP) $@ "$(THREADS) $(TOP_CORNERS)" flow/sts_top_groute.tcl flow/sts_top_channel_use.tcl \
	  $(TOP_TREE_INPUTS) $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/5_groute.odb: $(TOP_DIR)/5_groute.hash
	$(TOP_TREE_ENV) $(OPENROAD) flow/sts_top_groute.tcl > $(TOP_DIR)/5_groute.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/5_groute.log; exit 1; }

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

$(TOP_DIR)/6_route.hash: FORCE $(TOP_DIR)/5_groute.odb $(TOP_VIEWS)
	@$(STAMP) $@ "$(THREADS) $(TOP_CORNERS) $(TOP_ROUTE_ITERATIONS)" flow/sts_top_droute.tcl \
	  $(TOP_TREE_INPUTS) $(TOP_DIR)/5_groute.odb

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_route.hash
	$(TOP_TREE_ENV) ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS) $(OPENROAD) flow/sts_top_droute.tcl \
	  > $(TOP_DIR)/6_route.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/6_route.log; exit 1; }

# ----------------------------------------------------------------------------
# Repair on the routed top
# ----------------------------------------------------------------------------

# The lane's threshold-swap round, which changes no wire, with the lane's
# views read first.

$(TOP_DIR)/6_eco.hash: FORCE $(TOP_DIR)/6_route.odb $(TOP_VIEWS)
	@$(STAMP) $@ "$(THREADS) $(TOP_CORNERS)" flow/eco.tcl $(TOP_TREE_INPUTS) $(TOP_DIR)/6_route.odb

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco.hash
	$(TOP_TREE_ENV) $(OPENROAD) flow/eco.tcl > $(TOP_DIR)/6_eco.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/6_eco.log; exit 1; }

# The closure round after it mends port skew, adds hold cells and slew
# buffers and routes again the nets that they change, and the router's
# marker nets. It runs once: a second round from the first (FIX_ROUND=2)
# stopped with RSZ-0074 on a net that the first round had made (run 28).

$(TOP_DIR)/6_fix.hash: FORCE $(TOP_DIR)/6_eco.odb $(TOP_VIEWS)
	@$(STAMP) $@ "$(THREADS) $(TOP_CORNERS)" flow/sts_top_fix.tcl flow/port_skew.tcl flow/repair.tcl \
	  flow/access_retry.sh $(TOP_TREE_INPUTS) $(TOP_DIR)/6_eco.odb $(TOP_DIR)/eco.spef $(TOP_DIR)/route_drc.rpt

$(TOP_DIR)/6_fix.odb: $(TOP_DIR)/6_fix.hash
	$(TOP_TREE_ENV) FIX_ROUND=1 sh flow/access_retry.sh $(TOP_DIR)/6_fix.log $(TOP_DIR)/fix_access.txt 3 \
	  $(OPENROAD) flow/sts_top_fix.tcl

# Last mends on the closure round's database, with no new cell: threshold
# swaps for pins over the slew limit, and the router's last markers routed
# again around a blockage (sts_top_mend.tcl).

$(TOP_DIR)/6_mend.hash: FORCE $(TOP_DIR)/6_fix.odb $(TOP_VIEWS)
	@$(STAMP) $@ "$(THREADS) $(TOP_CORNERS)" flow/sts_top_mend.tcl flow/port_skew.tcl flow/repair.tcl \
	  flow/access_retry.sh $(TOP_TREE_INPUTS) $(TOP_DIR)/6_fix.odb $(TOP_DIR)/fix.spef $(TOP_DIR)/fix_drc.rpt

$(TOP_DIR)/6_mend.odb: $(TOP_DIR)/6_mend.hash
	$(TOP_TREE_ENV) sh flow/access_retry.sh $(TOP_DIR)/6_mend.log $(TOP_DIR)/mend_access.txt 3 \
	  $(OPENROAD) flow/sts_top_mend.tcl

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

$(TOP_DIR)/final.hash: FORCE $(TOP_DIR)/6_mend.odb $(TOP_VIEWS) $(TOP_LANE_GDS)
	@$(STAMP) $@ "$(THREADS) $(TOP_CORNERS) $(TOP_LANE_GDS)" flow/sts_top_final.tcl flow/image.tcl \
	  $(TOP_TREE_INPUTS) $(TOP_LANE_GDS) $(TOP_DIR)/6_mend.odb

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.hash
	$(TOP_TREE_ENV) LANE_GDS="$(TOP_LANE_GDS)" $(OPENROAD) flow/sts_top_final.tcl \
	  > $(TOP_DIR)/final.log 2>&1 || { tail -20 $(TOP_DIR)/final.log; exit 1; }

$(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.gds

$(TOP_DIR)/final.png: $(TOP_DIR)/final.gds flow/image.py
	klayout -zz -r flow/image.py -rd boxes=$(TOP_DIR)/final.boxes -rd png=$@
