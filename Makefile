# Interlaken-TSF

SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-steps ci-signoff ci-signoff-log-clear ci-signoff-cpl-order ci-signoff-compact ci-signoff-fixes \
  ci-signoff-mbist-fall \
  signoff signoff-1.3 signoff-earlier own-checks eco-own-checks model help

all: mbist_fall-place mbist_fall-placed-picture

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
include flow/layouts.mk
include tools/eco.mk
include tests/proofs.mk

# Checks of every landing: the benches, placement, equivalence, early sign-off and four-state check
# of release 1.5 and of the delivered release 1.4, and the release 1.0 bench
CI_STEPS := ci-signoff ci-signoff-mbist-fall ci-signoff-fixes mbist_fall-place mbist_fall-check-floorplan-bad \
  mbist_fall-equivalence mbist_fall-early mbist_fall-xcheck fixes-place fixes-equivalence fixes-early fixes-xcheck \
  xcheck-fails

ci: $(CI_STEPS)
	@echo "ci: every step passed"

# the steps of make ci, one a line, for the CI script that runs and times each
ci-steps:
	@printf '%s\n' $(CI_STEPS)

ci-signoff:
	@echo "ci: sign-off of lock, design and bench of release 1.0"
	signoff run signoff/tsf.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_ci

ci-signoff-log-clear: log_clear-sources
	@echo "ci: sign-off of lock, design and bench of release 1.2"
	signoff run signoff/tsf_log_clear.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_ci_log_clear

ci-signoff-cpl-order: cpl_order-sources
	@echo "ci: sign-off of lock, design, bench, coverage and mutants of release 1.3"
	signoff run signoff/tsf_cpl_order.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff_ci_cpl_order

ci-signoff-compact: cpl_order-sources
	@echo "ci: sign-off of lock, design and bench of releases 1.3 and 1.3C"
	signoff run signoff/tsf_compact.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_ci_compact

ci-signoff-fixes: fixes-sources
	@echo "ci: sign-off of lock, design and bench of release 1.4"
	signoff run signoff/tsf_fixes.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_ci_fixes

ci-signoff-mbist-fall: mbist_fall-sources
	@echo "ci: sign-off of lock, design, bench, coverage and mutants of release 1.5"
	signoff run signoff/tsf_mbist_fall.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff_ci_mbist_fall

# Own checks of a final netlist and layout, and its hand-off views
OWN_CHECKS := scan-sim scan-capture xcheck check-targets views views-check

# The same checks on an ECO's layout, each in a folder of its own (argument: the ECO's prefix)
eco_own_checks = SCAN_NETLIST=$($(1)_LAYOUT)/tsf_final.v SCAN_CHAIN_FILE=$($(1)_LAYOUT)/scan_chains.txt \
  SCAN_DIR=$($(1)_DIR)/own_checks/scan CAPTURE_DIR=$($(1)_DIR)/own_checks/capture \
  XCHECK_DIR=$($(1)_DIR)/own_checks/xcheck XCHECK_RTL_DIR=$($(1)_RTL) \
  CHECK_DATABASE_FINAL=$($(1)_LAYOUT)/tsf_final.odb CHECK_DIR=$($(1)_DIR)/own_checks/targets \
  VIEWS_LAYOUT=$($(1)_LAYOUT) VIEWS_DIR=$($(1)_DIR)/views

# Run every own check, even after one fails
.PHONY: error_log-own-checks log_clear-own-checks cpl_order-own-checks
own-checks:
	@status=0; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  exit $$status

error_log-own-checks:
	@status=0; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(call eco_own_checks,ERROR_LOG) || status=1; done; \
	  exit $$status

log_clear-own-checks:
	@status=0; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(call eco_own_checks,LOG_CLEAR) || status=1; done; \
	  exit $$status

cpl_order-own-checks:
	@status=0; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(call eco_own_checks,CPL_ORDER) || status=1; done; \
	  exit $$status

eco-own-checks: error_log-own-checks

# The release run of release 1.5: its layout from its netlist, the whole sign-off, the own checks
# of its final netlist and layout, and its hand-off views. Release 1.4's is make fixes-signoff.
signoff: mbist_fall-signoff

# Final DEFs of the signed-off releases 1.0 to 1.3 and of the compact layout of 1.3C
RELEASED_DEFS := signoff/released_defs.sha256

# The release run of release 1.3C, outside the release run of 1.5 and CI. Releases 1.0 to 1.3 are
# rebuilt in turn, each ECO on the database of the release before it, and the compact layout of
# 1.3C from the netlist of 1.3. Their final DEFs are held to the signed-off sha256, and the benches
# of 1.0 to 1.2 run in the sign-off's bench check. Then release 1.3 and the compact layout of
# release 1.3C get the whole sign-off, each followed by the own checks of its final netlist and
# layout and by its hand-off views. Every step runs even when an earlier one fails.
signoff-1.3: gds
	@status=0; \
	  for release in error_log:1.1 log_clear:1.2 cpl_order:1.3 compact:1.3C; do \
	    $(MAKE) --no-print-directory $${release%%:*}-gds \
	      || { echo "signoff: FAIL, the layout of release $${release##*:} was not built"; status=1; }; \
	  done; \
	  if sha256sum --strict -c $(RELEASED_DEFS); then \
	    echo "signoff: the final DEFs of releases 1.0 to 1.3 and 1.3C are the signed-off ones"; \
	  else \
	    echo "signoff: FAIL, a final DEF of release 1.0 to 1.3 or 1.3C differs from the signed-off one"; status=1; \
	  fi; \
	  $(MAKE) --no-print-directory error_log-sources log_clear-sources || status=1; \
	  for name in tsf tsf_error_log tsf_log_clear; do \
	    signoff run signoff/$$name.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_bench/$$name \
	      || status=1; \
	  done; \
	  signoff run signoff/tsf_cpl_order.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory cpl_order-own-checks || status=1; \
	  $(MAKE) --no-print-directory compact-signoff || status=1; \
	  exit $$status

# Whole sign-off of releases 1.0, 1.1 and 1.2, each followed by its own checks and views, outside
# the release run and CI
signoff-earlier: gds
	@status=0; \
	  signoff run signoff/tsf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  for release in error_log:1.1 log_clear:1.2; do \
	    name=$${release%%:*}; number=$${release##*:}; \
	    if $(MAKE) --no-print-directory $$name-gds; then \
	      signoff run signoff/tsf_$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	      $(MAKE) --no-print-directory $$name-own-checks || status=1; \
	    else \
	      echo "signoff-earlier: FAIL, the release $$number ECO layout was not built"; status=1; \
	    fi; \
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
