# ==============================================================================
# partition.mk : fit_partition from RTL to GDS and views
# ==============================================================================
PART_DIR       := $(BUILD)/fit_partition
PART_JSON      := designs/fit_partition.json
PART_RTL       ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PART_JSON)"))["files"]))')
PART_DEFINES   ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PART_JSON)")).get("defines") or []))')
PART_SDC       ?= flow/sdc/fit_partition_func.sdc
PART_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist
PART_PERIOD_PS := $(CORE_PERIOD_PS)
PART_SOURCE    ?= $(PART_DIR)/6_final.odb
PART_CORNERS   := slow typ fast
PART_THREADS   ?= 8
MACRO_ARRANGEMENT ?= centred
# Release 1.0's core width, which releases after it keep
PART_CORE_WIDTH ?= 2126.88

PART_ENV := PART_DIR=$(PART_DIR) MACROS="$(PART_MACROS)" PART_SDC=$(PART_SDC) MACRO_ARRANGEMENT=$(MACRO_ARRANGEMENT) \
            PART_CORE_WIDTH=$(PART_CORE_WIDTH)

.PHONY: synth-part floorplan-part place-part cts-part route-part eco-part finish-part abstract-part clean-part
synth-part:     $(PART_DIR)/1_synth.v
floorplan-part: $(PART_DIR)/2_floorplan.odb
place-part:     $(PART_DIR)/3_place.odb
cts-part:       $(PART_DIR)/4_cts.odb
route-part:     $(PART_DIR)/5_route.odb
eco-part:       $(PART_DIR)/5_eco.odb
finish-part:    $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.gds
abstract-part:  $(PART_DIR)/views/fit_partition.lef \
                $(PART_DIR)/views/fit_partition_clock.txt \
                $(foreach corner,$(PART_CORNERS),$(PART_DIR)/views/fit_partition_$(corner).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(PART_DIR)/stamps/synth.sum: FORCE tech
	$(STAMP) $@ flow/synth.tcl flow/abc_divider.script flow/abc_product.script flow/common.tcl $(KIT)/stamps/tech.sum $(PART_RTL) \
	  DEFINES="$(PART_DEFINES)" PERIOD_PS=$(PART_PERIOD_PS)

$(PART_DIR)/1_synth.v: $(PART_DIR)/stamps/synth.sum
	mkdir -p $(PART_DIR)/logs
	DESIGN=fit_partition OUT_DIR=$(PART_DIR) CLOCK_PERIOD_PS=$(PART_PERIOD_PS) \
	  RTL_FILES="$(PART_RTL)" RTL_DEFINES="$(PART_DEFINES)" $(PART_ENV) \
	  $(YOSYS) -c flow/synth.tcl > $(PART_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(PART_DIR)/logs/1_synth.log; exit 1; }
	tail -4 $(PART_DIR)/synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan and grid
# ------------------------------------------------------------------------------
$(PART_DIR)/stamps/floorplan.sum: FORCE $(PART_DIR)/1_synth.v
	$(STAMP) $@ flow/partition/floorplan.tcl flow/partition/pdn.tcl flow/outline.tcl flow/scan_stitch.tcl \
	  flow/common.tcl $(KIT)/stamps/tech.sum $(PART_DIR)/1_synth.v MACRO_ARRANGEMENT=$(MACRO_ARRANGEMENT) \
	  PART_CORE_WIDTH=$(PART_CORE_WIDTH)

$(PART_DIR)/2_floorplan.odb: $(PART_DIR)/stamps/floorplan.sum
	$(PART_ENV) $(OPENROAD) flow/partition/floorplan.tcl > $(PART_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(PART_DIR)/logs/2_floorplan.log; exit 1; }
	cat $(PART_DIR)/reports/floorplan_derivation.txt

# ------------------------------------------------------------------------------
# Placement with scan
# ------------------------------------------------------------------------------
$(PART_DIR)/stamps/place.sum: FORCE $(PART_DIR)/2_floorplan.odb
	$(STAMP) $@ flow/partition/place.tcl flow/corner_rc.tcl flow/scan_stitch.tcl flow/common.tcl \
	  $(KIT)/stamps/tech.sum $(PART_SDC) $(PART_DIR)/2_floorplan.odb CORE_PERIOD_NS=$(CORE_PERIOD_NS)

$(PART_DIR)/3_place.odb: $(PART_DIR)/stamps/place.sum
	$(PART_ENV) $(OPENROAD) flow/partition/place.tcl > $(PART_DIR)/logs/3_place.log 2>&1 \
	  || { tail -20 $(PART_DIR)/logs/3_place.log; exit 1; }
	grep -E "^(wns|tns|worst slack)" $(PART_DIR)/reports/3_place_summary.txt || true

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
$(PART_DIR)/stamps/cts.sum: FORCE $(PART_DIR)/3_place.odb
	$(STAMP) $@ flow/partition/cts.tcl flow/layout_procs.tcl flow/common.tcl flow/corner_rc.tcl $(KIT)/stamps/tech.sum \
	  $(PART_SDC) $(PART_DIR)/3_place.odb CORE_PERIOD_NS=$(CORE_PERIOD_NS)

$(PART_DIR)/4_cts.odb: $(PART_DIR)/stamps/cts.sum
	THREADS=$(PART_THREADS) $(PART_ENV) $(OPENROAD) flow/partition/cts.tcl > $(PART_DIR)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(PART_DIR)/logs/4_cts.log; exit 1; }
	cat $(PART_DIR)/reports/4_cts_summary.txt $(PART_DIR)/reports/4_cts_macro_clock.txt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
$(PART_DIR)/stamps/route.sum: FORCE $(PART_DIR)/4_cts.odb
	$(STAMP) $@ flow/partition/route.tcl flow/layout_procs.tcl flow/diodes.tcl flow/common.tcl flow/corner_rc.tcl $(KIT)/stamps/tech.sum \
	  $(PART_SDC) $(PART_DIR)/4_cts.odb CORE_PERIOD_NS=$(CORE_PERIOD_NS)

$(PART_DIR)/5_route.odb: $(PART_DIR)/stamps/route.sum
	THREADS=$(PART_THREADS) $(PART_ENV) $(OPENROAD) flow/partition/route.tcl > $(PART_DIR)/logs/5_route.log 2>&1 \
	  || { tail -20 $(PART_DIR)/logs/5_route.log; exit 1; }
	cat $(PART_DIR)/reports/5_1_grt_summary.txt $(PART_DIR)/reports/5_route_summary.txt

# ------------------------------------------------------------------------------
# Post-route repair
# ------------------------------------------------------------------------------
# Sizing, hold and electrical repair against the extracted wires, with no
# clock change. Extraction runs in a session of its own (flow/eco.tcl).
$(PART_DIR)/stamps/eco.sum: FORCE $(PART_DIR)/5_route.odb
	$(STAMP) $@ flow/eco.tcl flow/layout_procs.tcl flow/diodes.tcl flow/common.tcl flow/corner_rc.tcl $(KIT)/stamps/tech.sum \
	  $(PART_SDC) $(PART_DIR)/5_route.odb CORE_PERIOD_NS=$(CORE_PERIOD_NS)

$(PART_DIR)/5_eco.odb: $(PART_DIR)/stamps/eco.sum
	for step in extract edit; do \
	  ECO_STEP=$$step ECO_DIR=$(PART_DIR) ECO_SDC=$(PART_SDC) THREADS=$(PART_THREADS) $(PART_ENV) \
	    $(OPENROAD) flow/eco.tcl > $(PART_DIR)/logs/5_eco_$$step.log 2>&1 \
	    || { tail -20 $(PART_DIR)/logs/5_eco_$$step.log; exit 1; }; \
	done
	cat $(PART_DIR)/reports/5_eco_summary.txt

# ------------------------------------------------------------------------------
# Final database, netlist and GDS
# ------------------------------------------------------------------------------
$(PART_DIR)/stamps/finish.sum: FORCE $(PART_DIR)/5_eco.odb
	$(STAMP) $@ flow/partition/finish.tcl flow/layout_procs.tcl flow/common.tcl flow/corner_rc.tcl $(KIT)/stamps/tech.sum \
	  $(PART_SDC) $(PART_DIR)/5_eco.odb CORE_PERIOD_NS=$(CORE_PERIOD_NS)

$(PART_DIR)/6_final.odb $(PART_DIR)/6_final.gds &: $(PART_DIR)/stamps/finish.sum
	THREADS=$(PART_THREADS) $(PART_ENV) $(OPENROAD) flow/partition/finish.tcl > $(PART_DIR)/logs/6_finish.log 2>&1 \
	  || { tail -20 $(PART_DIR)/logs/6_finish.log; exit 1; }
	cat $(PART_DIR)/reports/6_final_summary.txt

# ------------------------------------------------------------------------------
# Abstract views
# ------------------------------------------------------------------------------
# One OpenROAD session per corner, since a session with several corners loaded
# writes the slow clock-to-output into every view.
# The views of a routed source read the parasitics extracted next to it.
PART_SOURCE_SPEF = $(wildcard $(basename $(PART_SOURCE)).spef $(basename $(PART_SOURCE))_*.spef)

$(PART_DIR)/stamps/abstract.sum: FORCE $(PART_SOURCE)
	$(STAMP) $@ flow/partition/abstract.tcl flow/common.tcl scripts/lef_antenna.py $(KIT)/stamps/tech.sum \
	  $(PART_SDC) $(PART_SOURCE) $(PART_SOURCE_SPEF) CORE_PERIOD_NS=$(CORE_PERIOD_NS)

define part_abstract
	mkdir -p $(PART_DIR)/views $(PART_DIR)/logs
	CORNER=$(1) PART_SOURCE=$(PART_SOURCE) $(PART_ENV) \
	  $(OPENROAD) flow/partition/abstract.tcl > $(PART_DIR)/logs/4_abstract_$(1).log 2>&1 \
	  || { tail -20 $(PART_DIR)/logs/4_abstract_$(1).log; exit 1; }
endef

$(PART_DIR)/views/fit_partition.lef $(PART_DIR)/views/fit_partition_slow.lib \
    $(PART_DIR)/views/fit_partition_clock.txt &: \
    $(PART_DIR)/stamps/abstract.sum
	$(call part_abstract,slow)
	$(PYTHON) scripts/lef_antenna.py --abstract $(PART_DIR)/views/fit_partition.lef \
	  --netlist $(PART_DIR)/views/fit_partition_netlist.v --out $(PART_DIR)/views/fit_partition.lef

$(PART_DIR)/views/fit_partition_%.lib: $(PART_DIR)/stamps/abstract.sum
	$(call part_abstract,$*)

.NOTPARALLEL: abstract-part

clean-part:
	rm -rf $(PART_DIR)/1_synth.v $(PART_DIR)/*.odb $(PART_DIR)/6_final.* $(PART_DIR)/stamps \
	  $(PART_DIR)/views $(PART_DIR)/reports $(PART_DIR)/logs
