# ==============================================================================
# eco.mk : release 1.1 minimum-count ECO on release 1.0's databases
# ==============================================================================
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCH    := eco/min_count.patch
ECO_FROZEN   := $(shell find rtl model tb tests designs design.json -type f -not -path '*/__pycache__/*' | sort)
ECO_PART_DIR := $(ECO_DIR)/fit_partition
ECO_TOP_DIR  := $(ECO_DIR)/flim_fitter

ECO_PART_RTL := $(addprefix $(ECO_SRC)/,$(PART_RTL))
ECO_TOP_RTL  := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src eco-synth-part eco-synth-top
eco-src:        $(ECO_SRC)/.applied
eco-synth-part: $(ECO_PART_DIR)/1_synth.v
eco-synth-top:  $(ECO_TOP_DIR)/1_synth.v

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The frozen sources of release 1.0 are copied and patched in the build folder,
# so that make still rebuilds release 1.0 from the tree as it stands.
$(ECO_DIR)/stamps/src.sum: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(ECO_FROZEN)

$(ECO_SRC)/.applied: $(ECO_DIR)/stamps/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_FROZEN) $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# Sign-off compares each patched database with these netlists, which are not
# placed. The flow's synthesis script runs unchanged on the patched copy.
$(ECO_PART_DIR)/stamps/synth.sum: FORCE tech $(ECO_SRC)/.applied
	$(STAMP) $@ flow/synth.tcl flow/abc_divider.script flow/common.tcl $(KIT)/stamps/tech.sum $(ECO_PART_RTL) \
	  DEFINES="$(PART_DEFINES)" PERIOD_PS=$(PART_PERIOD_PS)

$(ECO_PART_DIR)/1_synth.v: $(ECO_PART_DIR)/stamps/synth.sum
	mkdir -p $(ECO_PART_DIR)/logs
	DESIGN=fit_partition OUT_DIR=$(ECO_PART_DIR) CLOCK_PERIOD_PS=$(PART_PERIOD_PS) \
	  RTL_FILES="$(ECO_PART_RTL)" RTL_DEFINES="$(PART_DEFINES)" PART_DIR=$(ECO_PART_DIR) MACROS="$(PART_MACROS)" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_PART_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_PART_DIR)/logs/1_synth.log; exit 1; }
	tail -4 $(ECO_PART_DIR)/synth_stat.txt

# ------------------------------------------------------------------------------
# Partition ECO
# ------------------------------------------------------------------------------
# The patch logic is mapped to the kit's cells on its own and copied into
# release 1.0's routed database, whose other cells stay where they are.
ECO_LIB := $(KIT)/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_PART_DIR)/min_count_partition.json: eco/min_count_partition.v $(KIT)/stamps/tech.done
	mkdir -p $(ECO_PART_DIR)/logs
	$(YOSYS) -p "read_verilog eco/min_count_partition.v; read_liberty -lib $(ECO_LIB); \
	  synth -top min_count_partition -flatten; abc -D $(PART_PERIOD_PS) -liberty $(ECO_LIB); \
	  opt_clean -purge; check -assert -mapped; stat; write_json $@" > $(ECO_PART_DIR)/logs/patch_synth.log 2>&1 \
	  || { tail -20 $(ECO_PART_DIR)/logs/patch_synth.log; exit 1; }

$(ECO_PART_DIR)/stamps/eco.sum: FORCE $(ECO_PART_DIR)/min_count_partition.json $(PART_DIR)/6_final.odb
	$(STAMP) $@ eco/partition.tcl eco/eco_procs.tcl flow/common.tcl flow/layout_procs.tcl flow/corner_rc.tcl \
	  $(KIT)/stamps/tech.sum $(PART_SDC) $(ECO_PART_DIR)/min_count_partition.json $(PART_DIR)/6_final.odb \
	  $(PART_DIR)/6_final_slow.spef $(PART_DIR)/6_final_fast.spef

$(ECO_PART_DIR)/eco.odb: $(ECO_PART_DIR)/stamps/eco.sum
	ECO_DIR=$(ECO_PART_DIR) ECO_START=$(PART_DIR)/6_final.odb ECO_START_SPEF=$(PART_DIR)/6_final \
	  ECO_PATCH_JSON=$(ECO_PART_DIR)/min_count_partition.json ECO_SDC=$(PART_SDC) THREADS=$(PART_THREADS) \
	  MACROS="$(PART_MACROS)" $(OPENROAD) eco/partition.tcl > $(ECO_PART_DIR)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO_PART_DIR)/logs/eco.log; exit 1; }
	cat $(ECO_PART_DIR)/reports/eco_summary.txt

# Top synthesis of the patched RTL against the partition's views; the
# partition's pins are those of release 1.0.
ECO_TOP_VIEWS := $(ECO_PART_DIR)/views/fit_partition

$(ECO_TOP_DIR)/stamps/synth.sum: FORCE tech $(ECO_SRC)/.applied $(ECO_TOP_VIEWS)_slow.lib
	$(STAMP) $@ flow/synth.tcl flow/abc_divider.script flow/common.tcl $(KIT)/stamps/tech.sum $(ECO_TOP_RTL) \
	  $(ECO_TOP_VIEWS)_slow.lib DEFINES="$(TOP_DEFINES)" PERIOD_PS=$(TOP_PERIOD_PS)

$(ECO_TOP_DIR)/1_synth.v: $(ECO_TOP_DIR)/stamps/synth.sum
	mkdir -p $(ECO_TOP_DIR)/logs
	DESIGN=flim_fitter OUT_DIR=$(ECO_TOP_DIR) CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
	  RTL_FILES="$(ECO_TOP_RTL)" RTL_DEFINES="$(TOP_DEFINES)" TOP_DIR=$(ECO_TOP_DIR) MACROS="$(TOP_MACROS)" \
	  BLOCKS=$(ECO_TOP_VIEWS) $(YOSYS) -c flow/synth.tcl > $(ECO_TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/logs/1_synth.log; exit 1; }
	tail -4 $(ECO_TOP_DIR)/synth_stat.txt

# The patched database enters the flow's finishing stage under the name that
# the stage reads, in the ECO's own folder.
$(ECO_PART_DIR)/stamps/finish.sum: FORCE $(ECO_PART_DIR)/eco.odb
	$(STAMP) $@ flow/partition/finish.tcl flow/layout_procs.tcl flow/common.tcl flow/corner_rc.tcl \
	  $(KIT)/stamps/tech.sum $(PART_SDC) $(ECO_PART_DIR)/eco.odb

$(ECO_PART_DIR)/6_final.odb $(ECO_PART_DIR)/6_final.gds &: $(ECO_PART_DIR)/stamps/finish.sum
	cp $(ECO_PART_DIR)/eco.odb $(ECO_PART_DIR)/5_eco_electrical.odb
	THREADS=$(PART_THREADS) PART_DIR=$(ECO_PART_DIR) MACROS="$(PART_MACROS)" PART_SDC=$(PART_SDC) \
	  $(OPENROAD) flow/partition/finish.tcl > $(ECO_PART_DIR)/logs/6_finish.log 2>&1 \
	  || { tail -20 $(ECO_PART_DIR)/logs/6_finish.log; exit 1; }
	cat $(ECO_PART_DIR)/reports/6_final_summary.txt

# Views, one session a corner, and the abstract's antenna values from the
# patched netlist
$(ECO_PART_DIR)/stamps/abstract.sum: FORCE $(ECO_PART_DIR)/6_final.odb
	$(STAMP) $@ flow/partition/abstract.tcl flow/common.tcl scripts/lef_antenna.py $(KIT)/stamps/tech.sum \
	  $(PART_SDC) $(ECO_PART_DIR)/6_final.odb $(ECO_PART_DIR)/6_final.v $(wildcard $(ECO_PART_DIR)/6_final*.spef)

$(ECO_TOP_VIEWS).lef $(foreach corner,$(PART_CORNERS),$(ECO_TOP_VIEWS)_$(corner).lib) &: $(ECO_PART_DIR)/stamps/abstract.sum
	mkdir -p $(ECO_PART_DIR)/views
	for corner in $(PART_CORNERS); do \
	  CORNER=$$corner PART_SOURCE=$(ECO_PART_DIR)/6_final.odb PART_DIR=$(ECO_PART_DIR) MACROS="$(PART_MACROS)" \
	    PART_SDC=$(PART_SDC) $(OPENROAD) flow/partition/abstract.tcl > $(ECO_PART_DIR)/logs/4_abstract_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_PART_DIR)/logs/4_abstract_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/lef_antenna.py --abstract $(ECO_TOP_VIEWS).lef --netlist $(ECO_PART_DIR)/6_final.v \
	  --out $(ECO_TOP_VIEWS).lef

# ------------------------------------------------------------------------------
# Top ECO
# ------------------------------------------------------------------------------
$(ECO_TOP_DIR)/min_count_top.json: eco/min_count_top.v $(KIT)/stamps/tech.done
	mkdir -p $(ECO_TOP_DIR)/logs
	$(YOSYS) -p "read_verilog eco/min_count_top.v; read_liberty -lib $(ECO_LIB); \
	  synth -top min_count_top -flatten; abc -D $(TOP_PERIOD_PS) -liberty $(ECO_LIB); \
	  opt_clean -purge; check -assert -mapped; stat; write_json $@" > $(ECO_TOP_DIR)/logs/patch_synth.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/logs/patch_synth.log; exit 1; }

$(ECO_TOP_DIR)/matches.txt: eco/net_match.py eco/top_targets.txt $(TOP_DIR)/6_final.v
	mkdir -p $(ECO_TOP_DIR)
	$(PYTHON) eco/net_match.py --netlist $(TOP_DIR)/6_final.v --liberty $(ECO_LIB) --target-file eco/top_targets.txt \
	  --bias u_cfg_regs.pending_address=0,1,2,3,4,8 --bias u_cfg_regs.state=0,1,2,3 > $@.tmp
	mv $@.tmp $@
	cat $@

$(ECO_TOP_DIR)/stamps/eco.sum: FORCE $(ECO_TOP_DIR)/min_count_top.json $(ECO_TOP_DIR)/matches.txt $(TOP_DIR)/6_final.odb \
    $(ECO_TOP_VIEWS).lef $(ECO_TOP_VIEWS)_slow.lib $(ECO_TOP_VIEWS)_fast.lib
	$(STAMP) $@ eco/top.tcl eco/eco_procs.tcl flow/common.tcl flow/layout_procs.tcl flow/corner_rc.tcl \
	  $(KIT)/stamps/tech.sum $(TOP_SDC) $(ECO_TOP_DIR)/min_count_top.json $(ECO_TOP_DIR)/matches.txt \
	  $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_slow.spef $(TOP_DIR)/6_final_fast.spef \
	  $(ECO_TOP_VIEWS).lef $(ECO_TOP_VIEWS)_slow.lib $(ECO_TOP_VIEWS)_fast.lib

$(ECO_TOP_DIR)/eco.odb: $(ECO_TOP_DIR)/stamps/eco.sum
	ECO_DIR=$(ECO_TOP_DIR) ECO_START=$(TOP_DIR)/6_final.odb ECO_START_SPEF=$(TOP_DIR)/6_final \
	  ECO_PATCH_JSON=$(ECO_TOP_DIR)/min_count_top.json ECO_MATCHES=$(ECO_TOP_DIR)/matches.txt \
	  ECO_PART_LEF=$(ECO_TOP_VIEWS).lef ECO_SDC=$(TOP_SDC) THREADS=$(TOP_THREADS) \
	  MACROS="$(TOP_MACROS)" BLOCKS=$(ECO_TOP_VIEWS) $(OPENROAD) eco/top.tcl > $(ECO_TOP_DIR)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/logs/eco.log; exit 1; }
	cat $(ECO_TOP_DIR)/reports/eco_summary.txt

$(ECO_TOP_DIR)/stamps/finish.sum: FORCE $(ECO_TOP_DIR)/eco.odb $(ECO_PART_DIR)/6_final.gds
	$(STAMP) $@ flow/top/finish.tcl flow/layout_procs.tcl flow/common.tcl flow/corner_rc.tcl $(KIT)/stamps/tech.sum \
	  $(TOP_SDC) $(ECO_TOP_DIR)/eco.odb $(ECO_TOP_VIEWS)_slow.lib $(ECO_TOP_VIEWS)_fast.lib $(ECO_TOP_VIEWS).lef \
	  $(ECO_PART_DIR)/6_final.gds

$(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.gds &: $(ECO_TOP_DIR)/stamps/finish.sum
	cp $(ECO_TOP_DIR)/eco.odb $(ECO_TOP_DIR)/5_eco_electrical.odb
	THREADS=$(TOP_THREADS) PART_GDS=$(ECO_PART_DIR)/6_final.gds TOP_DIR=$(ECO_TOP_DIR) MACROS="$(TOP_MACROS)" \
	  BLOCKS=$(ECO_TOP_VIEWS) TOP_SDC=$(TOP_SDC) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/finish.tcl \
	  > $(ECO_TOP_DIR)/logs/6_finish.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/6_finish.log; exit 1; }
	cat $(ECO_TOP_DIR)/reports/6_final_summary.txt

.PHONY: eco-part eco-top eco
eco-part: $(ECO_PART_DIR)/6_final.odb $(ECO_PART_DIR)/6_final.gds $(ECO_TOP_VIEWS).lef $(ECO_PART_DIR)/1_synth.v
eco-top:  $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/1_synth.v
eco:      eco-part eco-top
