# ----------------------------------------------------------------------------
# Makefile : Cordillera-STS implementation flow
# ----------------------------------------------------------------------------
# Stages rerun when the content of their inputs changes: each stage depends on
# a stamp that flow/stamp.sh rewrites only when the hash of its inputs moves.

SHELL     := /bin/bash
THREADS   ?= 4
BUILD     ?= build
TECH_DIR  ?= $(BUILD)/tech
STAMP     := flow/stamp.sh
OPENROAD  ?= openroad -no_splash -exit -threads $(THREADS)
YOSYS     ?= yosys

.DEFAULT_GOAL := lane-place
.PHONY: FORCE tech
FORCE:

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

tech: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/tech.hash: FORCE
	@$(STAMP) $@ "$(FLOW_HOME)" flow/tech.tcl flow/rc_fit_sts_lane.tcl flow/rc_fit_sts_top.tcl

$(TECH_DIR)/tech.tcl: $(TECH_DIR)/tech.hash
	tclsh flow/tech.tcl $(TECH_DIR) > $(TECH_DIR)/tech.log

# ----------------------------------------------------------------------------
# Level stages
# ----------------------------------------------------------------------------
# $(1) variable prefix, $(2) target prefix, $(3) design name

define level_rules

$(1)_DIR        ?= $(BUILD)/$(3)
$(1)_JSON       ?= designs/$(3).json
$(1)_SETTINGS   ?= flow/$(3).tcl
$(1)_SDC        ?= constraints/$(3)_func.sdc
$(1)_PARAMETERS ?=
$(1)_CORNERS    ?= slow fast
$(1)_SDC_INPUTS  = $$($(1)_SDC) $$(wildcard constraints/$(3).sdc) /opt/signoff/sdc.tcl
$(1)_RTL         = $$(if $$(wildcard $$($(1)_JSON)),$$(shell jq -r '.files[]' $$($(1)_JSON)))
$(1)_ENV         = TECH_DIR=$(TECH_DIR) FLOW_SETTINGS=$$($(1)_SETTINGS) RESULT_DIR=$$($(1)_DIR) \
                   THREADS=$(THREADS) SDC_FILE=$$($(1)_SDC)
$(1)_TREE_ENV    = $$($(1)_ENV) CORNERS="$$($(1)_CORNERS)"
$(1)_TREE_INPUTS = flow/load.tcl $$($(1)_SETTINGS) $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $$($(1)_SDC_INPUTS)

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-groute $(2)-route $(2)-eco $(2)-fix $(2)-final
$(2)-synth:     $$($(1)_DIR)/synth.v
$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-place:     $$($(1)_DIR)/3_place.odb $$($(1)_DIR)/place.png
$(2)-cts:       $$($(1)_DIR)/4_cts.odb
$(2)-groute:    $$($(1)_DIR)/5_groute.odb
$(2)-route:     $$($(1)_DIR)/6_route.odb
$(2)-eco:       $$($(1)_DIR)/6_eco.odb
$(2)-fix:       $$($(1)_DIR)/6_fix.odb
$(2)-final:     $$($(1)_DIR)/final.gds $$($(1)_DIR)/final.png

# Synthesis
$$($(1)_DIR)/synth.hash: FORCE $(TECH_DIR)/tech.tcl
	@test -n "$$($(1)_RTL)" || { echo "$$($(1)_JSON) names no files"; exit 1; }
	@$(STAMP) $$@ "$$($(1)_PARAMETERS)" flow/synth.tcl $$($(1)_SETTINGS) $(TECH_DIR)/tech.tcl \
	  $$($(1)_JSON) $$($(1)_RTL)

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.hash
	$$($(1)_ENV) SYNTH_FILES="$$($(1)_RTL)" SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
	  $(YOSYS) -c flow/synth.tcl > $$($(1)_DIR)/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/synth.log; exit 1; }

# Floorplan, scan replacement and power grid
$$($(1)_DIR)/2_1_floorplan.hash: FORCE $$($(1)_DIR)/synth.v
	@$(STAMP) $$@ "$(THREADS)" flow/load.tcl flow/floorplan.tcl $$($(1)_SETTINGS) \
	  flow/$(3)_floorplan.tcl $(TECH_DIR)/tech.tcl $$($(1)_DIR)/synth.v

$$($(1)_DIR)/2_1_floorplan.odb: $$($(1)_DIR)/2_1_floorplan.hash
	$$($(1)_ENV) $(OPENROAD) flow/floorplan.tcl > $$($(1)_DIR)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/2_1_floorplan.log; exit 1; }

$$($(1)_DIR)/2_2_scan.hash: FORCE $$($(1)_DIR)/2_1_floorplan.odb
	@$(STAMP) $$@ "$(THREADS)" flow/load.tcl flow/scan_replace.tcl $$($(1)_SETTINGS) \
	  $(TECH_DIR)/tech.tcl $$($(1)_DIR)/2_1_floorplan.odb

$$($(1)_DIR)/2_2_scan.odb: $$($(1)_DIR)/2_2_scan.hash
	$$($(1)_ENV) $(OPENROAD) flow/scan_replace.tcl > $$($(1)_DIR)/2_2_scan.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/2_2_scan.log; exit 1; }

$$($(1)_DIR)/2_3_pdn.hash: FORCE $$($(1)_DIR)/2_2_scan.odb
	@$(STAMP) $$@ "$(THREADS)" flow/load.tcl flow/pdn.tcl $$($(1)_SETTINGS) \
	  $(TECH_DIR)/tech.tcl $$($(1)_DIR)/2_2_scan.odb

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_3_pdn.hash
	$$($(1)_ENV) $(OPENROAD) flow/pdn.tcl > $$($(1)_DIR)/2_3_pdn.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/2_3_pdn.log; exit 1; }

# Placement
$$($(1)_DIR)/3_place.hash: FORCE $$($(1)_DIR)/2_floorplan.odb
	@$(STAMP) $$@ "$(THREADS)" flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/image.tcl $$($(1)_SETTINGS) \
	  flow/$(3)_pins.tcl $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $$($(1)_SDC_INPUTS) $$($(1)_DIR)/2_floorplan.odb

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.hash
	$$($(1)_ENV) $(OPENROAD) flow/place.tcl > $$($(1)_DIR)/3_place.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/3_place.log; exit 1; }

$$($(1)_DIR)/place.png: $$($(1)_DIR)/3_place.odb flow/image.py
	klayout -zz -r flow/image.py -rd boxes=$$($(1)_DIR)/place.boxes -rd png=$$@

# Clock tree, timing at both corners from here on
$$($(1)_DIR)/4_cts.hash: FORCE $$($(1)_DIR)/3_place.odb
	@$(STAMP) $$@ "$(THREADS) $$($(1)_CORNERS)" flow/cts.tcl $$($(1)_TREE_INPUTS) $$($(1)_DIR)/3_place.odb

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.hash
	$$($(1)_TREE_ENV) $(OPENROAD) flow/cts.tcl > $$($(1)_DIR)/4_cts.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/4_cts.log; exit 1; }

# Global routing
$$($(1)_DIR)/5_groute.hash: FORCE $$($(1)_DIR)/4_cts.odb
	@$(STAMP) $$@ "$(THREADS) $$($(1)_CORNERS)" flow/groute.tcl $$($(1)_TREE_INPUTS) $$($(1)_DIR)/4_cts.odb

$$($(1)_DIR)/5_groute.odb: $$($(1)_DIR)/5_groute.hash
	$$($(1)_TREE_ENV) $(OPENROAD) flow/groute.tcl > $$($(1)_DIR)/5_groute.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/5_groute.log; exit 1; }

# Detailed routing
$$($(1)_DIR)/6_route.hash: FORCE $$($(1)_DIR)/5_groute.odb
	@$(STAMP) $$@ "$(THREADS) $$($(1)_CORNERS)" flow/droute.tcl $$($(1)_TREE_INPUTS) $$($(1)_DIR)/5_groute.odb

$$($(1)_DIR)/6_route.odb: $$($(1)_DIR)/6_route.hash
	$$($(1)_TREE_ENV) $(OPENROAD) flow/droute.tcl > $$($(1)_DIR)/6_route.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/6_route.log; exit 1; }

# Timing repair on the routed database
$$($(1)_DIR)/6_eco.hash: FORCE $$($(1)_DIR)/6_route.odb
	@$(STAMP) $$@ "$(THREADS) $$($(1)_CORNERS)" flow/eco.tcl $$($(1)_TREE_INPUTS) $$($(1)_DIR)/6_route.odb

$$($(1)_DIR)/6_eco.odb: $$($(1)_DIR)/6_eco.hash
	$$($(1)_TREE_ENV) $(OPENROAD) flow/eco.tcl > $$($(1)_DIR)/6_eco.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/6_eco.log; exit 1; }

# Slew round on the routed database: drivers moved, no cell added
$$($(1)_DIR)/6_fix.hash: FORCE $$($(1)_DIR)/6_eco.odb
	@$(STAMP) $$@ "$(THREADS) $$($(1)_CORNERS)" flow/lane_fix.tcl flow/repair.tcl flow/access_retry.sh \
	  $$($(1)_TREE_INPUTS) $$($(1)_DIR)/6_eco.odb

$$($(1)_DIR)/6_fix.odb: $$($(1)_DIR)/6_fix.hash
	$$($(1)_TREE_ENV) sh flow/access_retry.sh $$($(1)_DIR)/6_fix.log $$($(1)_DIR)/fix_access.txt 3 \
	  $(OPENROAD) flow/lane_fix.tcl

# Fill and final views, from the slew round's database
$$($(1)_DIR)/final.hash: FORCE $$($(1)_DIR)/6_fix.odb
	@$(STAMP) $$@ "$(THREADS) $$($(1)_CORNERS)" flow/final.tcl flow/image.tcl $$($(1)_TREE_INPUTS) \
	  $$($(1)_DIR)/6_fix.odb

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.hash
	$$($(1)_TREE_ENV) $(OPENROAD) flow/final.tcl > $$($(1)_DIR)/final.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/final.log; exit 1; }

$$($(1)_DIR)/final.odb $$($(1)_DIR)/final.spef $$($(1)_DIR)/final.v: $$($(1)_DIR)/final.gds

$$($(1)_DIR)/final.png: $$($(1)_DIR)/final.gds flow/image.py
	klayout -zz -r flow/image.py -rd boxes=$$($(1)_DIR)/final.boxes -rd png=$$@

endef

$(eval $(call level_rules,LANE,lane,sts_lane))

# The top level reuses the stage scripts with rules of its own
-include flow/top.mk
-include scripts/checks.mk
-include scripts/signoff.mk
-include flow/handoff.mk
