# ==============================================================================
# handoff.mk : hand-off views of both levels and their manifest
# ==============================================================================
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_RUNS     ?=
HANDOFF_NO_BUILD ?=
HANDOFF_THREADS  ?= 2
TOP_SOURCE       ?= $(TOP_DIR)/6_final.odb
TOP_CORNERS      := slow typ fast

FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# HANDOFF_NO_BUILD=1 collects what the build folders hold and rebuilds
# neither level, for example against copies of finished runs.
ifeq ($(HANDOFF_NO_BUILD),)
HANDOFF_PART_BUILD := finish-part abstract-part
HANDOFF_TOP_BUILD  := finish-top
endif

.PHONY: handoff abstract-top netlist-pg
handoff: $(HANDOFF_PART_BUILD) $(HANDOFF_TOP_BUILD) abstract-top netlist-pg
	$(PYTHON) scripts/handoff_manifest.py --part-dir $(PART_DIR) --top-dir $(TOP_DIR) --out $(HANDOFF_DIR) \
	  $(foreach run,$(HANDOFF_RUNS),--run $(run))

abstract-top: $(TOP_DIR)/views/flim_fitter.lef \
              $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/views/flim_fitter_$(corner).lib)
netlist-pg:   $(PART_DIR)/6_final_pg.v $(TOP_DIR)/6_final_pg.v

# ------------------------------------------------------------------------------
# Top abstract views
# ------------------------------------------------------------------------------
# One OpenROAD session per corner, as for the partition, since a session with
# several corners loaded writes the slow clock-to-output into every view.
$(TOP_DIR)/stamps/abstract.sum: FORCE $(HANDOFF_TOP_BUILD)
	$(STAMP) $@ flow/top/abstract.tcl flow/common.tcl $(KIT)/stamps/tech.sum $(TOP_SDC) $(TOP_SOURCE) \
	  $(basename $(TOP_SOURCE)).spef $(foreach corner,slow fast,$(basename $(TOP_SOURCE))_$(corner).spef) \
	  $(TOP_VIEWS).lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)_$(corner).lib)

define top_abstract
	mkdir -p $(TOP_DIR)/views $(TOP_DIR)/logs
	CORNER=$(1) TOP_SOURCE=$(TOP_SOURCE) THREADS=$(HANDOFF_THREADS) $(TOP_ENV) \
	  $(OPENROAD) flow/top/abstract.tcl > $(TOP_DIR)/logs/7_abstract_$(1).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/7_abstract_$(1).log; exit 1; }
	! grep -E "$(UNMATCHED)" $(TOP_DIR)/logs/7_abstract_$(1).log
endef

$(TOP_DIR)/views/flim_fitter.lef $(TOP_DIR)/views/flim_fitter_slow.lib &: $(TOP_DIR)/stamps/abstract.sum
	$(call top_abstract,slow)

$(TOP_DIR)/views/flim_fitter_%.lib: $(TOP_DIR)/stamps/abstract.sum
	$(call top_abstract,$*)

.NOTPARALLEL: abstract-top

# ------------------------------------------------------------------------------
# Netlists with supply pins
# ------------------------------------------------------------------------------
# Filler cells are left out, as in the finishing stages' netlists.
define netlist_pg
	mkdir -p $(1)/logs
	printf '%s\n' "read_db $(1)/6_final.odb" \
	  "write_verilog -include_pwr_gnd -remove_cells {$(FILL_CELLS)} $(1)/6_final_pg.v" \
	  | $(OPENROAD) > $(1)/logs/7_netlist_pg.log 2>&1 || { tail -20 $(1)/logs/7_netlist_pg.log; exit 1; }
	grep -q "\.VDD(" $(1)/6_final_pg.v || { echo "$(1)/6_final_pg.v has no supply pins"; exit 1; }
endef

$(PART_DIR)/stamps/netlist_pg.sum: FORCE $(HANDOFF_PART_BUILD)
	$(STAMP) $@ $(PART_DIR)/6_final.odb

$(PART_DIR)/6_final_pg.v: $(PART_DIR)/stamps/netlist_pg.sum
	$(call netlist_pg,$(PART_DIR))

$(TOP_DIR)/stamps/netlist_pg.sum: FORCE $(HANDOFF_TOP_BUILD)
	$(STAMP) $@ $(TOP_DIR)/6_final.odb

$(TOP_DIR)/6_final_pg.v: $(TOP_DIR)/stamps/netlist_pg.sum
	$(call netlist_pg,$(TOP_DIR))
