# Target checks of the final layout

CHECK_DATABASE_FINAL ?= build/layout/tsf_final.odb
CHECK_DIR := build/own_checks/targets
CHECK_ROUTER := LAYOUT_THREADS=4 laypnr -threads 4 -no_splash -exit

.PHONY: check-targets check-targets-fails

# The floorplan and scan rules of the placement check, then the threshold voltage share and the
# routed keep-out. The database is checked, not rebuilt: make signoff builds it first.
check-targets: flow/check_floorplan.tcl flow/check_targets.tcl
	@echo "check-targets: $(CHECK_DATABASE_FINAL)"
	@test -s $(CHECK_DATABASE_FINAL) || { echo "check-targets: FAIL, there is no $(CHECK_DATABASE_FINAL)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@start=$$(date +%s); failed=0; \
	  CHECK_DATABASE=$(CHECK_DATABASE_FINAL) $(CHECK_ROUTER) flow/check_floorplan.tcl \
	    > $(CHECK_DIR)/floorplan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO|Die|Floorplan check)" $(CHECK_DIR)/floorplan.log; \
	  grep -q "^Floorplan check: all checks passed" $(CHECK_DIR)/floorplan.log && [ $$status -eq 0 ] \
	    || { tail -3 $(CHECK_DIR)/floorplan.log; failed=1; }; \
	  CHECK_DATABASE=$(CHECK_DATABASE_FINAL) $(CHECK_ROUTER) flow/check_targets.tcl \
	    > $(CHECK_DIR)/targets.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO|Target check)" $(CHECK_DIR)/targets.log; \
	  grep -q "^Target check: all checks passed" $(CHECK_DIR)/targets.log && [ $$status -eq 0 ] \
	    || { tail -3 $(CHECK_DIR)/targets.log; failed=1; }; \
	  echo "check-targets: ran in $$(( $$(date +%s) - start )) s"; \
	  if [ $$failed -ne 0 ]; then echo "check-targets: FAIL"; exit 1; fi
	@echo "check-targets: PASS"

# The check must fail on the final database with a third of its cells swapped to SLVT
check-targets-fails: flow/check_targets.tcl tests/cases/slvt_swap.tcl
	@echo "check-targets-fails: cells swapped to SLVT past the limit must fail the check"
	@test -s $(CHECK_DATABASE_FINAL) || { echo "check-targets-fails: FAIL, there is no $(CHECK_DATABASE_FINAL)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@CHECK_DATABASE=$(CHECK_DATABASE_FINAL) $(CHECK_ROUTER) tests/cases/slvt_swap.tcl > $(CHECK_DIR)/slvt_case.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|swapped|INFO vt_share)" $(CHECK_DIR)/slvt_case.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL slvt_share" $(CHECK_DIR)/slvt_case.log; then \
	    echo "check-targets-fails: PASS (the check failed as it must)"; \
	  else \
	    echo "check-targets-fails: FAIL (exit $$status, no SLVT failure seen)"; exit 1; \
	  fi
