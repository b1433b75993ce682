# ==============================================================================
# workload.mk : long workload bench over a whole frame
# ==============================================================================
WORKLOAD_DIR     := $(BUILD)/workload
WORKLOAD_PIXELS  ?= 65536
WORKLOAD_SEED    ?= 2001
WORKLOAD_LANES   ?= 1
WORKLOAD_LIMIT   ?= 480
WORKLOAD_JOBS    ?= 2
WORKLOAD_SECONDS ?= 3600

WORKLOAD_FRAME   := $(WORKLOAD_DIR)/frame_$(WORKLOAD_PIXELS)_$(WORKLOAD_SEED)
WORKLOAD_OBJ     := $(WORKLOAD_DIR)/obj_lanes$(WORKLOAD_LANES)
WORKLOAD_SIM     := $(WORKLOAD_OBJ)/Vlong_workload_tb
WORKLOAD_STIM    ?= $(WORKLOAD_FRAME).stim
WORKLOAD_EXP     ?= $(WORKLOAD_FRAME).exp
WORKLOAD_RESULTS ?= $(WORKLOAD_DIR)/long_lanes$(WORKLOAD_LANES)_$(WORKLOAD_PIXELS).txt

# Design files in the order of design.json, each taken once, as the bench runs
WORKLOAD_RTL     := $(shell $(PYTHON) -c 'import glob, json; files = [f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))]; print(" ".join(dict.fromkeys(files)))')
WORKLOAD_TB      := tb/tb_port_monitor.sv tb/long_workload_tb.sv
WORKLOAD_LIB      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
WORKLOAD_MODELS   = $(WORKLOAD_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(WORKLOAD_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(WORKLOAD_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(WORKLOAD_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: workload-long clean-workload
workload-long: $(WORKLOAD_SIM) $(WORKLOAD_STIM) $(WORKLOAD_EXP)
	tb/long_workload.sh -b $(WORKLOAD_SIM) -s $(WORKLOAD_STIM) -e $(WORKLOAD_EXP) \
	  -l $(WORKLOAD_LIMIT) -t $(WORKLOAD_SECONDS) -o $(WORKLOAD_RESULTS)

# ------------------------------------------------------------------------------
# Frame from the model
# ------------------------------------------------------------------------------
$(WORKLOAD_FRAME).sum: FORCE
	$(STAMP) $@ tb/long_workload.py model/gen_cases.py model/flim_model.py model/fit_arith.py \
	  PIXELS=$(WORKLOAD_PIXELS) SEED=$(WORKLOAD_SEED)

$(WORKLOAD_FRAME).stim $(WORKLOAD_FRAME).exp &: $(WORKLOAD_FRAME).sum
	$(PYTHON) tb/long_workload.py --pixels $(WORKLOAD_PIXELS) --seed $(WORKLOAD_SEED) --out $(WORKLOAD_FRAME)

# ------------------------------------------------------------------------------
# Bench build
# ------------------------------------------------------------------------------
$(WORKLOAD_OBJ)/bench.sum: FORCE
	test -n "$${PDK_ROOT:-}" || { echo "PDK_ROOT is not set"; exit 1; }
	$(STAMP) $@ $(WORKLOAD_RTL) $(WORKLOAD_MODELS) $(WORKLOAD_TB) LANES=$(WORKLOAD_LANES)

$(WORKLOAD_SIM): $(WORKLOAD_OBJ)/bench.sum
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(WORKLOAD_JOBS) \
	  -DFLIM_LANES=$(WORKLOAD_LANES) --top-module long_workload_tb -Mdir $(WORKLOAD_OBJ) \
	  $(WORKLOAD_RTL) $(WORKLOAD_MODELS) $(WORKLOAD_TB) > $(WORKLOAD_OBJ)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(WORKLOAD_OBJ)/build.log; exit 1; }

clean-workload:
	rm -rf $(WORKLOAD_DIR)
