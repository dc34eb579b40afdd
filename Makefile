# Interlaken-TSF

SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-signoff signoff model help

all: place check-floorplan picture

# Content stamps
# A result depends on a digest file of its inputs, and the digest file is replaced only when a
# digest or a setting in it differs. A touched input or a fresh checkout then redoes nothing.
# Arguments: digest file, input files, names of the variables that change the result.
define input_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(foreach name,$(3),echo '$(name)=$$($(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs: $$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

include tools/synthesis.mk
include tools/layout.mk
include tests/bench.mk
include tests/scan.mk
include tools/simulation.mk
include tools/final_checks.mk
include tools/views.mk
include eco/eco.mk
include tools/eco.mk

# checks of every landing
ci: ci-signoff place check-floorplan check-floorplan-bad equivalence early xcheck xcheck-fails
	@echo "ci: every step passed"

ci-signoff:
	@echo "ci: sign-off of lock, design, bench, coverage and mutants"
	signoff run signoff/tsf.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_ci

# whole sign-off of the level, then the own checks of the final netlist and layout and the hand-off
# views, each run even when sign-off or an earlier check fails
signoff: gds
	@status=0; \
	  signoff run signoff/tsf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  for check in scan-sim scan-capture xcheck check-targets views views-check; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	  done; \
	  exit $$status

help:
	@echo "make bench | model | synth | place | check-floorplan | picture | equivalence | early | ci | signoff"
	@echo "     scan-sim | scan-capture | xcheck | check-targets | views | views-check,"
	@echo "     and each check with -fails on its faulty input"

# protocol models, outside CI
model:
	@command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	models/run_models.sh
