# ==============================================================================
# top.mk : flim_fitter from RTL to GDS
# ==============================================================================
TOP_DIR       := $(BUILD)/flim_fitter
TOP_JSON      := design.json
TOP_ALL_RTL   := $(shell $(PYTHON) -c 'import glob, json; files = [f for p in json.load(open("$(TOP_JSON)"))["files"] for f in sorted(glob.glob(p))]; print(" ".join(dict.fromkeys(files)))')
TOP_SHARED    := rtl/flim_pkg.sv rtl/fit_tables_pkg.sv rtl/clock_gate.sv rtl/sram_512x64.sv
TOP_RTL       ?= $(filter-out $(filter-out $(TOP_SHARED),$(PART_RTL)),$(TOP_ALL_RTL))
TOP_DEFINES   ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)")).get("defines") or []))')
TOP_SDC       ?= flow/sdc/flim_fitter_func.sdc
TOP_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_PERIOD_PS := $(CORE_PERIOD_PS)
TOP_VIEWS     ?= $(PART_DIR)/views/fit_partition
TOP_PART_GDS  ?= $(PART_DIR)/6_final.gds
TOP_THREADS   ?= 8

# save_image needs a Qt platform that works without a display
TOP_ENV := TOP_DIR=$(TOP_DIR) MACROS="$(TOP_MACROS)" BLOCKS=$(TOP_VIEWS) TOP_SDC=$(TOP_SDC) \
           QT_QPA_PLATFORM=offscreen

# Messages that mean a constraint named nothing
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|no valid objects)

# Views that the stages from the clock tree on are timed with
TOP_LIBS := $(TOP_VIEWS)_slow.lib $(TOP_VIEWS)_fast.lib

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top finish-top clean-top
synth-top:     $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top:     $(TOP_DIR)/3_place.odb
cts-top:       $(TOP_DIR)/4_cts.odb
route-top:     $(TOP_DIR)/5_route.odb
eco-top:       $(TOP_DIR)/5_eco.odb
finish-top:    $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The partition enters as the black box of its Liberty cell, and its RTL is
# left out. A black box made from the RTL carries the lane genvar as a
# parameter, which no netlist reader accepts.
# The top is synthesized against the partition's views, which are built first.
$(TOP_DIR)/stamps/synth.sum: FORCE tech abstract-part
	$(STAMP) $@ flow/synth.tcl flow/abc_divider.script flow/abc_product.script flow/common.tcl $(KIT)/stamps/tech.sum $(TOP_RTL) \
	  $(TOP_VIEWS)_slow.lib DEFINES="$(TOP_DEFINES)" PERIOD_PS=$(TOP_PERIOD_PS)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/synth.sum
	mkdir -p $(TOP_DIR)/logs
	DESIGN=flim_fitter OUT_DIR=$(TOP_DIR) CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
	  RTL_FILES="$(TOP_RTL)" RTL_DEFINES="$(TOP_DEFINES)" $(TOP_ENV) \
	  $(YOSYS) -c flow/synth.tcl > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	tail -4 $(TOP_DIR)/synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan and grid
# ------------------------------------------------------------------------------
$(TOP_DIR)/stamps/floorplan.sum: FORCE $(TOP_DIR)/1_synth.v
	$(STAMP) $@ flow/top/floorplan.tcl flow/top/pdn.tcl flow/outline.tcl flow/scan_stitch.tcl flow/common.tcl \
	  $(KIT)/stamps/tech.sum $(TOP_DIR)/1_synth.v $(TOP_VIEWS).lef $(TOP_VIEWS)_slow.lib

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan.sum
	$(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl > $(TOP_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/2_floorplan.log; exit 1; }
	cat $(TOP_DIR)/reports/floorplan_derivation.txt

# ------------------------------------------------------------------------------
# Placement with scan
# ------------------------------------------------------------------------------
$(TOP_DIR)/stamps/place.sum: FORCE $(TOP_DIR)/2_floorplan.odb
	$(STAMP) $@ flow/top/place.tcl flow/scan_stitch.tcl flow/common.tcl flow/corner_rc.tcl \
	  $(KIT)/stamps/tech.sum $(TOP_SDC) $(TOP_DIR)/2_floorplan.odb CORE_PERIOD_NS=$(CORE_PERIOD_NS)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/stamps/place.sum
	$(TOP_ENV) $(OPENROAD) flow/top/place.tcl > $(TOP_DIR)/logs/3_place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/3_place.log; exit 1; }
	! grep -E "$(UNMATCHED)" $(TOP_DIR)/logs/3_place.log
	grep -E "^(wns|tns|worst)" $(TOP_DIR)/reports/3_place_summary.txt

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# Two sessions: the tree is balanced with the slow corner alone, and repair
# then runs with both corners.
$(TOP_DIR)/stamps/cts.sum: FORCE $(TOP_DIR)/3_place.odb
	$(STAMP) $@ flow/top/cts.tcl flow/common.tcl flow/corner_rc.tcl $(KIT)/stamps/tech.sum \
	  $(TOP_SDC) $(TOP_DIR)/3_place.odb $(TOP_LIBS) $(TOP_VIEWS)_clock.txt CORE_PERIOD_NS=$(CORE_PERIOD_NS)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/cts.sum
	CTS_STEP=tree THREADS=$(TOP_THREADS) $(TOP_ENV) $(OPENROAD) flow/top/cts.tcl > $(TOP_DIR)/logs/4_1_cts.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/4_1_cts.log; exit 1; }
	CTS_STEP=repair THREADS=$(TOP_THREADS) $(TOP_ENV) $(OPENROAD) flow/top/cts.tcl > $(TOP_DIR)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/4_cts.log; exit 1; }
	! grep -E "$(UNMATCHED)" $(TOP_DIR)/logs/4_1_cts.log $(TOP_DIR)/logs/4_cts.log
	cat $(TOP_DIR)/reports/4_cts_summary.txt $(TOP_DIR)/reports/4_cts_balance.txt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
$(TOP_DIR)/stamps/route.sum: FORCE $(TOP_DIR)/4_cts.odb
	$(STAMP) $@ flow/top/route.tcl flow/layout_procs.tcl flow/diodes.tcl flow/common.tcl flow/corner_rc.tcl $(KIT)/stamps/tech.sum \
	  $(TOP_SDC) $(TOP_DIR)/4_cts.odb $(TOP_LIBS) CORE_PERIOD_NS=$(CORE_PERIOD_NS)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/route.sum
	THREADS=$(TOP_THREADS) $(TOP_ENV) $(OPENROAD) flow/top/route.tcl > $(TOP_DIR)/logs/5_route.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/5_route.log; exit 1; }
	! grep -E "$(UNMATCHED)" $(TOP_DIR)/logs/5_route.log
	cat $(TOP_DIR)/reports/5_1_grt_summary.txt $(TOP_DIR)/reports/5_route_summary.txt

# ------------------------------------------------------------------------------
# Post-route repair
# ------------------------------------------------------------------------------
$(TOP_DIR)/stamps/eco.sum: FORCE $(TOP_DIR)/5_route.odb
	$(STAMP) $@ flow/eco.tcl flow/layout_procs.tcl flow/diodes.tcl flow/common.tcl flow/corner_rc.tcl $(KIT)/stamps/tech.sum \
	  $(TOP_SDC) $(TOP_DIR)/5_route.odb $(TOP_LIBS) HOLD_PORTS="$(TOP_HOLD_PORTS)" CORE_PERIOD_NS=$(CORE_PERIOD_NS)

# Core-clock inputs whose hold counts from the mean register arrival
TOP_HOLD_PORTS := res_tready $(foreach chain,0 1 2 3 4 5 6 7 8 9,scan_in[$(chain)])

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/stamps/eco.sum
	for step in extract edit; do \
	  ECO_STEP=$$step ECO_DIR=$(TOP_DIR) ECO_SDC=$(TOP_SDC) ECO_HOLD_PORTS="$(TOP_HOLD_PORTS)" \
	    THREADS=$(TOP_THREADS) $(TOP_ENV) \
	    $(OPENROAD) flow/eco.tcl > $(TOP_DIR)/logs/5_eco_$$step.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/5_eco_$$step.log; exit 1; }; \
	done
	! grep -E "$(UNMATCHED)" $(TOP_DIR)/logs/5_eco_edit.log
	cat $(TOP_DIR)/reports/5_eco_summary.txt

# ------------------------------------------------------------------------------
# Final database, netlist and GDS
# ------------------------------------------------------------------------------
$(TOP_DIR)/stamps/finish.sum: FORCE $(TOP_DIR)/5_eco.odb
	test -f $(TOP_PART_GDS) || { echo "partition GDS $(TOP_PART_GDS) is missing: make finish-part first"; exit 1; }
	$(STAMP) $@ flow/top/finish.tcl flow/layout_procs.tcl flow/common.tcl flow/corner_rc.tcl $(KIT)/stamps/tech.sum \
	  $(TOP_SDC) $(TOP_DIR)/5_eco.odb $(TOP_LIBS) $(TOP_VIEWS).lef $(TOP_PART_GDS) CORE_PERIOD_NS=$(CORE_PERIOD_NS)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds &: $(TOP_DIR)/stamps/finish.sum
	THREADS=$(TOP_THREADS) PART_GDS=$(TOP_PART_GDS) $(TOP_ENV) $(OPENROAD) flow/top/finish.tcl \
	  > $(TOP_DIR)/logs/6_finish.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_finish.log; exit 1; }
	cat $(TOP_DIR)/reports/6_final_summary.txt

clean-top:
	rm -rf $(TOP_DIR)/1_synth.v $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/6_* \
	  $(TOP_DIR)/stamps $(TOP_DIR)/reports $(TOP_DIR)/logs
