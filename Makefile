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

.PHONY: FORCE
FORCE:
