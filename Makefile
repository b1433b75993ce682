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

# Speed grade
# The core period of the build, read by the SDCs: 8.000 ns, the 125 MHz grade
# of release 2.0. CORE_PERIOD_NS=8.474 builds for 118 MHz.
CORE_PERIOD_NS ?= 8.000
CORE_PERIOD_PS := $(shell $(PYTHON) -c 'print(round($(CORE_PERIOD_NS) * 1000))')
export CORE_PERIOD_NS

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

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Each level is built to GDS and judged whole, the partition first, since the
# top's run reads the partition's. signoff exits 0 while every miss stands in
# signoff/pending, so the project's own checks run after both.
.PHONY: signoff signoff-part signoff-top
signoff: signoff-part signoff-top
	scripts/own_checks.sh

signoff-part: finish-part
	signoff run signoff/fit_partition.toml

signoff-top: finish-top abstract-part signoff-part
	signoff run signoff/flim_fitter.toml

.PHONY: FORCE
FORCE:
