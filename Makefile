# ==============================================================================
# Makefile : implementation flow of fit_partition and flim_fitter
# ==============================================================================
SHELL       := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place-part

BUILD    := build
KIT      := $(BUILD)/kit
STAMP    := scripts/stamp.sh
PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit

export KIT

# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------
.PHONY: tech
tech: $(KIT)/stamps/tech.done

$(KIT)/stamps/tech.done: $(KIT)/stamps/tech.sum
	scripts/setup_tech.sh $(KIT)
	touch $@

$(KIT)/stamps/tech.sum: FORCE
	$(STAMP) $@ scripts/setup_tech.sh

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
include flow/partition.mk
-include flow/top.mk
-include flow/workload.mk
-include flow/handoff.mk
-include eco/eco.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Each level is built to GDS and judged whole, the partition first, since the
# top's run reads the partition's. Release 1.1's ECO is then applied to both
# routed databases and judged the same way. signoff exits 0 while every miss
# stands in signoff/pending, so the project's own checks run after both.
.PHONY: signoff signoff-part signoff-top signoff-eco signoff-eco-part signoff-eco-top
signoff: signoff-part signoff-top signoff-eco
	scripts/own_checks.sh
	PART_DIR=$(BUILD)/eco/fit_partition TOP_DIR=$(BUILD)/eco/flim_fitter \
	  PLACED_PART_DIR=$(BUILD)/fit_partition PLACED_TOP_DIR=$(BUILD)/flim_fitter SOURCES=$(BUILD)/eco/src \
	  SIGNOFF_PART=$(BUILD)/signoff/fit_partition_eco SIGNOFF_TOP=$(BUILD)/signoff/flim_fitter_eco \
	  LOGS=$(BUILD)/own_checks_eco scripts/own_checks.sh

signoff-part: finish-part
	signoff run signoff/fit_partition.toml

signoff-top: finish-top abstract-part signoff-part
	signoff run signoff/flim_fitter.toml

signoff-eco: signoff-eco-part signoff-eco-top

signoff-eco-part: eco-part signoff-part
	signoff run signoff/fit_partition_eco.toml

signoff-eco-top: eco-top signoff-eco-part signoff-top
	signoff run signoff/flim_fitter_eco.toml

.PHONY: FORCE
FORCE:
