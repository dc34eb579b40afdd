# Interlaken-TSF

SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-signoff ci-signoff-error-log signoff own-checks eco-own-checks model help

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
ci: ci-signoff ci-signoff-error-log eco-patch-fails place check-floorplan check-floorplan-bad equivalence early xcheck xcheck-fails
	@echo "ci: every step passed"

ci-signoff:
	@echo "ci: sign-off of lock, design, bench, coverage and mutants"
	signoff run signoff/tsf.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_ci

ci-signoff-error-log: eco-sources
	@echo "ci: sign-off of lock, design and bench of release 1.1"
	signoff run signoff/tsf_error_log.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_ci_error_log

# Own checks of a final netlist and layout, and its hand-off views
OWN_CHECKS := scan-sim scan-capture xcheck check-targets views views-check

# The same checks on the release 1.1 ECO layout, each in a folder of its own
ECO_OWN_CHECKS := SCAN_NETLIST=$(ECO_LAYOUT)/tsf_final.v SCAN_CHAIN_FILE=$(ECO_LAYOUT)/scan_chains.txt \
  SCAN_DIR=$(ECO_DIR)/own_checks/scan CAPTURE_DIR=$(ECO_DIR)/own_checks/capture \
  XCHECK_DIR=$(ECO_DIR)/own_checks/xcheck XCHECK_RTL_DIR=$(ECO_RTL) \
  CHECK_DATABASE_FINAL=$(ECO_LAYOUT)/tsf_final.odb CHECK_DIR=$(ECO_DIR)/own_checks/targets \
  VIEWS_LAYOUT=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_DIR)/views

# Run every own check, even after one fails
own-checks:
	@status=0; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  exit $$status

eco-own-checks:
	@status=0; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(ECO_OWN_CHECKS) || status=1; done; \
	  exit $$status

# Whole sign-off of release 1.0, then of the release 1.1 ECO built on it, each followed by the own
# checks of its final netlist and layout and by its hand-off views. Every step runs even when an
# earlier one fails.
signoff: gds
	@status=0; \
	  signoff run signoff/tsf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  if $(MAKE) --no-print-directory eco-gds; then \
	    signoff run signoff/tsf_error_log.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) --no-print-directory eco-own-checks || status=1; \
	  else \
	    echo "signoff: FAIL, the release 1.1 ECO layout was not built"; status=1; \
	  fi; \
	  exit $$status

help:
	@echo "make bench | model | synth | place | check-floorplan | picture | equivalence | early | ci | signoff"
	@echo "     scan-sim | scan-capture | xcheck | check-targets | views | views-check,"
	@echo "     and each check with -fails on its faulty input"

# protocol models, outside CI
model:
	@command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	models/run_models.sh
