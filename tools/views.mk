# Hand-off views of the final layout and their check

VIEWS_DIR ?= build/views
VIEWS_LAYOUT ?= build/layout
VIEWS_ODB ?= $(VIEWS_LAYOUT)/tsf_final.odb
VIEWS_DEF ?= $(VIEWS_LAYOUT)/tsf_final.def
VIEWS_NETLIST ?= $(VIEWS_LAYOUT)/tsf_final.v
VIEWS_GDS ?= $(VIEWS_LAYOUT)/tsf_final.gds
VIEWS_CHAINS ?= $(VIEWS_LAYOUT)/scan_chains.txt
VIEWS_MODES := func shift mbist
VIEWS_CORNERS := SS TT FF
VIEWS_SHIFT_CORNERS := SS FF
VIEWS_COMPARED := func_SS func_TT func_FF shift_SS shift_FF
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CASE_DIR = $(VIEWS_DIR)/check_cases
VIEWS_ENV = LAYOUT_DIR=$(VIEWS_DIR)/work LAYOUT_THREADS=4 VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)

# Shell function that runs one views script in the router (log, script,
# settings), shows its own lines and stops on its failure
VIEWS_STEP = step() { name=$$1; script=$$2; shift 2; start=$$(date +%s); \
  env $(VIEWS_ENV) "$$@" laypnr -threads 4 -no_splash -exit $$script > $(VIEWS_LOGS)/$$name.log 2>&1 \
    || { tail -5 $(VIEWS_LOGS)/$$name.log; echo "views: FAIL in $$name"; exit 1; }; \
  grep -E "^(Views|Arrival):" $(VIEWS_LOGS)/$$name.log; \
  echo "views: $$name took $$(( $$(date +%s) - start )) s"; }

# Shell function that runs one check in the router (log folder, log, script,
# settings) and notes a failure; a check passes only on exit 0 with a PASS
# line and no FAIL line
VIEWS_CHECK = check() { folder=$$1; name=$$2; script=$$3; shift 3; \
  env $(VIEWS_ENV) "$$@" laypnr -threads 4 -no_splash -exit $$script > $$folder/$$name.log 2>&1; \
  status=$$?; grep -E "^(PASS|FAIL|Ports|worst slack)" $$folder/$$name.log; \
  if [ $$status -ne 0 ] || ! grep -q "^PASS" $$folder/$$name.log || grep -q "^FAIL" $$folder/$$name.log; then \
    echo "$$name: FAIL (exit $$status, log in $$folder/$$name.log)"; return 1; fi; }

.PHONY: views views-check views-check-fails

views:
	@for input in $(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_NETLIST) $(VIEWS_GDS) $(VIEWS_CHAINS); do \
	  test -s $$input || { echo "views: FAIL, there is no $$input"; exit 1; }; done
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_DIR)/work
	@echo "views: from $(VIEWS_ODB) into $(VIEWS_DIR)"
	@cp $(VIEWS_GDS) $(VIEWS_DIR)/tsf.gds && echo "views: tsf.gds copied from $(VIEWS_GDS)"
	@$(VIEWS_STEP); \
	  step physical flow/views/physical.tcl VIEWS_DATABASE=$(VIEWS_ODB) VIEWS_CHAINS=$(VIEWS_CHAINS); \
	  cmp -s $(VIEWS_DIR)/tsf.v $(VIEWS_NETLIST) \
	    || { echo "views: FAIL, the netlist of $(VIEWS_ODB) differs from $(VIEWS_NETLIST)"; exit 1; }; \
	  echo "views: tsf.v equals $(VIEWS_NETLIST)"; \
	  for mode in $(VIEWS_MODES); do for corner in SS FF; do \
	    step arrival_$${mode}_$$corner flow/views/arrival.tcl VIEWS_DATABASE=$(VIEWS_ODB) \
	      VIEWS_MODE=$$mode VIEWS_CORNER=$$corner; \
	  done; done; \
	  VIEWS_DIR=$(VIEWS_DIR) tclsh flow/views/constraints.tcl > $(VIEWS_LOGS)/constraints.log 2>&1 \
	    || { tail -5 $(VIEWS_LOGS)/constraints.log; echo "views: FAIL in constraints"; exit 1; }; \
	  grep -E "^Views:" $(VIEWS_LOGS)/constraints.log; \
	  for corner in $(VIEWS_CORNERS); do \
	    step model_$$corner flow/views/timing_model.tcl VIEWS_DATABASE=$(VIEWS_ODB) VIEWS_CORNER=$$corner; \
	  done; \
	  for corner in $(VIEWS_SHIFT_CORNERS); do \
	    step model_shift_$$corner flow/views/timing_model.tcl VIEWS_DATABASE=$(VIEWS_ODB) \
	      VIEWS_MODE=shift VIEWS_CORNER=$$corner; \
	  done
	@ls -l $(VIEWS_DIR) | grep -E "tsf" | awk '{print "views:", $$5, $$9}'
	@echo "views: PASS"

# Shell function that times the ports of one mode and corner flat and
# through its model, then compares the two (log folder, mode, corner,
# settings). The func SS files keep the names they had before the shift
# models.
VIEWS_PORTS = ports() { folder=$$1; mode=$$2; corner=$$3; shift 3; \
  tag=_$${mode}_$$corner; [ $$tag = _func_SS ] && tag=; status=0; \
  for side in flat model; do \
    env $(VIEWS_ENV) VIEWS_CHECK_DIR=$$folder VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SIDE=$$side "$$@" \
      laypnr -threads 4 -no_splash -exit flow/views/check_ports.tcl > $$folder/ports$${tag}_$$side.log 2>&1 \
      || { tail -3 $$folder/ports$${tag}_$$side.log; echo "ports$${tag}_$$side: FAIL"; status=1; }; \
    grep -E "^Ports:" $$folder/ports$${tag}_$$side.log; \
  done; \
  VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$$folder VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
    tclsh flow/views/compare_ports.tcl > $$folder/ports$$tag.log 2>&1 || status=1; \
  cat $$folder/ports$$tag.log; return $$status; }

# Read every view back in a session of its own: abstract and models, port
# timing of each func and shift model against flat timing at its own corner,
# each mode's constraints on the netlist, and the scan chains against the
# netlist
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views-check: the views in $(VIEWS_DIR)"
	@start=$$(date +%s); failed=0; $(VIEWS_CHECK); $(VIEWS_PORTS); \
	  check $(VIEWS_CHECK_DIR) abstract flow/views/check_abstract.tcl VIEWS_DEF=$(VIEWS_DEF) || failed=1; \
	  for compared in $(VIEWS_COMPARED); do \
	    ports $(VIEWS_CHECK_DIR) $${compared%_*} $${compared#*_} || failed=1; \
	  done; \
	  for mode in $(VIEWS_MODES); do \
	    check $(VIEWS_CHECK_DIR) sdc_$$mode flow/views/check_constraints.tcl \
	      VIEWS_SDC=$(VIEWS_DIR)/tsf_$$mode.sdc || failed=1; \
	  done; \
	  check $(VIEWS_CHECK_DIR) chains flow/views/check_chains.tcl || failed=1; \
	  echo "views-check: ran in $$(( $$(date +%s) - start )) s"; \
	  if [ $$failed -ne 0 ]; then echo "views-check: FAIL"; exit 1; fi
	@echo "views-check: PASS"

# The check must fail on a chain file with two neighbouring flops swapped, on
# constraints that name a port the block does not have, on the shift FF model
# timed in place of the shift SS model and on the func TT model timed in place
# of the func FF model
views-check-fails: tests/cases/swap_chain_flops.py tests/cases/views_unknown_port.sdc
	@mkdir -p $(VIEWS_CASE_DIR)
	@for view in tsf_scan.txt tsf_shift_FF.lib tsf_TT.lib; do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views-check-fails: FAIL, there is no $(VIEWS_DIR)/$$view"; exit 1; }; done
	@echo "views-check-fails: faulty views must fail the check"
	@failed=0; $(VIEWS_CHECK); $(VIEWS_PORTS); \
	  python3 tests/cases/swap_chain_flops.py $(VIEWS_DIR)/tsf_scan.txt $(VIEWS_CASE_DIR)/tsf_scan_swapped.txt \
	    || failed=1; \
	  if check $(VIEWS_CASE_DIR) chains_swapped flow/views/check_chains.tcl \
	      VIEWS_SCAN=$(VIEWS_CASE_DIR)/tsf_scan_swapped.txt; then \
	    echo "views-check-fails: FAIL, the swapped chain passed"; failed=1; \
	  elif grep -q "^FAIL chains: .*not fed from the flop before it" $(VIEWS_CASE_DIR)/chains_swapped.log; then \
	    echo "views-check-fails: PASS (the chain check failed on the swapped flops)"; \
	  else echo "views-check-fails: FAIL, the chain check failed for another reason"; failed=1; fi; \
	  if check $(VIEWS_CASE_DIR) sdc_unknown_port flow/views/check_constraints.tcl \
	      VIEWS_SDC=$(CURDIR)/tests/cases/views_unknown_port.sdc; then \
	    echo "views-check-fails: FAIL, the unknown port passed"; failed=1; \
	  elif grep -q "^FAIL sdc_read: .*snp_vaild" $(VIEWS_CASE_DIR)/sdc_unknown_port.log; then \
	    echo "views-check-fails: PASS (the constraint check failed on the unknown port)"; \
	  else echo "views-check-fails: FAIL, the constraint check failed for another reason"; failed=1; fi; \
	  if ports $(VIEWS_CASE_DIR) shift SS VIEWS_MODEL=$(VIEWS_DIR)/tsf_shift_FF.lib; then \
	    echo "views-check-fails: FAIL, the shift FF model passed as the SS model"; failed=1; \
	  elif grep -q "^FAIL ports: .* differs by" $(VIEWS_CASE_DIR)/ports_shift_SS.log; then \
	    echo "views-check-fails: PASS (the port comparison failed on the model of the wrong corner)"; \
	  else echo "views-check-fails: FAIL, the port comparison failed for another reason"; failed=1; fi; \
	  if ports $(VIEWS_CASE_DIR) func FF VIEWS_MODEL=$(VIEWS_DIR)/tsf_TT.lib; then \
	    echo "views-check-fails: FAIL, the func TT model passed as the FF model"; failed=1; \
	  elif grep -q "^FAIL ports: .* differs by" $(VIEWS_CASE_DIR)/ports_func_FF.log; then \
	    echo "views-check-fails: PASS (the port comparison failed on the TT model at FF)"; \
	  else echo "views-check-fails: FAIL, the TT model at FF failed for another reason"; failed=1; fi; \
	  if [ $$failed -ne 0 ]; then echo "views-check-fails: FAIL"; exit 1; fi
	@echo "views-check-fails: PASS"
