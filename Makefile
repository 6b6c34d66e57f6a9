# ===========================================================================
# Makefile  Notornis-HXM build, test and sign-off entry points
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
THREADS     ?= 8

export TMPDIR := /tmp

.PHONY: all ci lint signoff-function early
all: place-slice place-top

-include mk/*.mk

# ---- Sign-off, function group ---------------------------------------------
signoff-function:
	signoff run signoff/hxm_top.toml   --only lock,design,bench,mutants --out $(BUILD)/signoff/hxm_top.function
	signoff run signoff/hxm_slice.toml --only lock,design,bench --out $(BUILD)/signoff/hxm_slice.function

# ---- Sign-off, constraints before routing ---------------------------------
early: place-slice synth-top
	signoff run signoff/hxm_slice.toml --early $(BUILD)/hxm_slice/3_place.odb --out $(BUILD)/signoff/hxm_slice.early
	signoff run signoff/hxm_top.toml   --early $(BUILD)/hxm_top/1_synth.v    --out $(BUILD)/signoff/hxm_top.early \
	  -D slice_views=$(FLOW_VIEW_DIR)

# ---- Continuous integration -------------------------------------------------
ci:
	bash scripts/ci.sh
