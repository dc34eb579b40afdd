# Scan shift simulation of the final netlist

SCAN_NETLIST ?= build/layout/tsf_final.v
SCAN_CHAIN_FILE ?= build/layout/scan_chains.txt
SCAN_DIR := build/own_checks/scan
SCAN_CASE_DIR := build/own_checks/scan_case
CAPTURE_DIR := build/own_checks/capture
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# The own cell models replace the Liberty ones of the same name, and stand in for the clock gate,
# whose Liberty function the reader leaves out
SCAN_OWN_CELLS := $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tests/models/asap7_cells.sv)
SCAN_MODELS := tests/models/asap7_cells.sv tests/models/fakeram7_256x34.sv
SCAN_STUCK := 6,77,13,1

.PHONY: scan-inputs scan-sim scan-sim-fails

# Cell models from the slow-corner Liberty of every threshold voltage, in each simulation's folder
$(SCAN_DIR)/cells.v $(CAPTURE_DIR)/cells.v: %/cells.v: tests/models/asap7_cells.sv
	@mkdir -p $*/lib
	@echo "cells: models from $(words $(SCAN_LIBS)) Liberty files into $*"
	@for lib in $(SCAN_LIBS); do \
	  case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $*/lib/$$(basename $$lib .gz) || exit 1; \
	done
	@yosys -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $*/lib/$(notdir $(lib:.gz=));) \
	  delete $(SCAN_OWN_CELLS); write_verilog -noattr $@" > $*/cells.log 2>&1 \
	  || { tail -5 $*/cells.log; echo "cells: FAIL, no cell models in $*"; exit 1; }

# Build the testbench on a netlist and shift through every chain (directory, netlist)
define scan_shift
	@mkdir -p $(1)
	@echo "scan-sim: building $(2)"
	@start=$$(date +%s); \
	  verilator --binary --timing --timescale 1ns/1ps -j 4 --x-initial unique --x-assign unique \
	    -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb --Mdir $(1)/obj -o scan \
	    -GCHAINS=$$(grep -c '^chain ' $(SCAN_CHAIN_FILE)) \
	    $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(2) tests/scan_tb.sv > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; echo "scan-sim: FAIL, the testbench does not build"; exit 1; }; \
	  echo "scan-sim: built in $$(( $$(date +%s) - start )) s"
	@$(1)/obj/scan +chains=$(SCAN_CHAIN_FILE) +sram_stuck=$(SCAN_STUCK) +verilator+rand+reset+2 \
	  +verilator+seed+1 > $(1)/run.log 2>&1; echo "exit $$?" >> $(1)/run.log
	@grep -E "^scan:|stuck at" $(1)/run.log
endef

# The netlist and chain file are checked, not rebuilt: make signoff builds them first
scan-inputs:
	@for file in $(SCAN_NETLIST) $(SCAN_CHAIN_FILE); do \
	  test -s $$file || { echo "scan-sim: FAIL, there is no $$file"; exit 1; }; \
	done

scan-sim: scan-inputs $(SCAN_DIR)/cells.v tests/scan_tb.sv $(SCAN_MODELS)
	$(call scan_shift,$(SCAN_DIR),$(SCAN_NETLIST))
	@grep -q "^scan: PASS" $(SCAN_DIR)/run.log && ! grep -q "FAIL" $(SCAN_DIR)/run.log \
	  && grep -qx "exit 0" $(SCAN_DIR)/run.log \
	  || { echo "scan-sim: FAIL (log in $(SCAN_DIR)/run.log)"; exit 1; }
	@# The macro model finds its number from its instance name, which must survive the layout flow
	@stuck=$$(grep -c "stuck at" $(SCAN_DIR)/run.log); \
	  grep -q "gen_bank\[1\].*gen_way\[2\].*macro 6 word 77 bit 13 stuck at 1" $(SCAN_DIR)/run.log && [ $$stuck -eq 1 ] \
	  || { echo "scan-sim: FAIL, the stuck bit $(SCAN_STUCK) landed in $$stuck macros, not in macro 6 alone"; exit 1; }
	@echo "scan-sim: PASS"

# The same simulation must fail on a netlist with one hop of chain 5 broken
scan-sim-fails: scan-inputs $(SCAN_DIR)/cells.v tests/scan_tb.sv tests/cases/break_scan_hop.py
	@echo "scan-sim-fails: a chain with one hop broken must fail the shift simulation"
	@mkdir -p $(SCAN_CASE_DIR)
	@python3 tests/cases/break_scan_hop.py $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(SCAN_CASE_DIR)/broken.v 5 100
	$(call scan_shift,$(SCAN_CASE_DIR),$(SCAN_CASE_DIR)/broken.v)
	@if grep -q "^scan: FAIL" $(SCAN_CASE_DIR)/run.log && ! grep -q "^scan: PASS" $(SCAN_CASE_DIR)/run.log \
	    && grep -q "^scan: chain 5 " $(SCAN_CASE_DIR)/run.log; then \
	  echo "scan-sim-fails: PASS (chain 5 failed as it must)"; \
	else \
	  echo "scan-sim-fails: FAIL (the broken chain was not caught)"; exit 1; \
	fi

# Scan capture test of the final netlist

CAPTURE_CASE_DIR := build/own_checks/capture_case
CAPTURE_SPEC := tests/cases/capture_patterns.txt
CAPTURE_SOURCES := tests/capture_tb.sv tests/capture_patterns.py $(CAPTURE_SPEC) $(SCAN_MODELS)
CAPTURE_COLLAR := gen_bank[1].u_bank.gen_way[2].u_collar
CAPTURE_SIGNAL := addr[5]
CAPTURE_STUCK := 0

.PHONY: scan-capture scan-capture-fails

$(eval $(call input_stamp,$(CAPTURE_DIR)/inputs.digest,$(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(CAPTURE_SOURCES),\
  SCAN_NETLIST SCAN_CHAIN_FILE))

# Build the capture testbench on a netlist (directory, netlist). The C++ is compiled without
# optimization, because the whole functional netlist is live here and -Os took six minutes to
# compile against one at -O0, for runs of seconds.
define capture_build
	@mkdir -p $(1)
	@echo "scan-capture: building $(2)"
	@start=$$(date +%s); \
	  verilator --binary --timing --timescale 1ns/1ps -j 4 --x-initial unique --x-assign unique \
	    -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
	    -Wno-fatal -Wno-lint -Wno-style --top-module capture_tb --Mdir $(1)/obj -o capture \
	    -GCHAINS=$$(grep -c '^chain ' $(SCAN_CHAIN_FILE)) -I$(CAPTURE_DIR) \
	    $(CAPTURE_DIR)/cells.v $(SCAN_MODELS) $(2) tests/capture_tb.sv > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; echo "scan-capture: FAIL, the testbench does not build"; exit 1; }; \
	  echo "scan-capture: built in $$(( $$(date +%s) - start )) s"
endef

# Run the capture testbench (directory, mode, seed, expected file, log, more options). A run takes
# under a minute, so ten minutes ends a hung one as a failure.
define capture_run
	@timeout 600 $(1)/obj/capture +chains=$(SCAN_CHAIN_FILE) +load=$(CAPTURE_DIR)/patterns.txt +expected=$(4) +mode=$(2) \
	  +verilator+rand+reset+2 +verilator+seed+$(3) $(6) > $(1)/$(5) 2>&1; echo "exit $$?" >> $(1)/$(5)
	@grep -E "^capture: (pattern|PASS|FAIL|predicted)" $(1)/$(5) || true
endef

# Predict the capture of every pattern on the good netlist from two start states, which must agree
$(CAPTURE_DIR)/expected.txt: $(CAPTURE_DIR)/inputs.digest $(CAPTURE_DIR)/cells.v
	@python3 tests/capture_patterns.py write $(SCAN_CHAIN_FILE) $(CAPTURE_SPEC) $(CAPTURE_DIR)/patterns.txt \
	  $(CAPTURE_DIR)/capture_flops.svh
	$(call capture_build,$(CAPTURE_DIR),$(SCAN_NETLIST))
	@echo "scan-capture: predicting from the flops' own capture, seeds 1 and 2"
	$(call capture_run,$(CAPTURE_DIR),predict,1,$(CAPTURE_DIR)/predict_1.txt,predict_1.log)
	$(call capture_run,$(CAPTURE_DIR),predict,2,$(CAPTURE_DIR)/predict_2.txt,predict_2.log,\
	  +previous=$(CAPTURE_DIR)/predict_1.txt)
	@grep -qx "exit 0" $(CAPTURE_DIR)/predict_1.log && grep -qx "exit 0" $(CAPTURE_DIR)/predict_2.log \
	  && grep -q "^capture: PASS" $(CAPTURE_DIR)/predict_2.log && ! grep -q "FAIL" $(CAPTURE_DIR)/predict_2.log \
	  || { echo "scan-capture: FAIL, no prediction (logs in $(CAPTURE_DIR))"; exit 1; }
	@python3 tests/capture_patterns.py check $(SCAN_CHAIN_FILE) $(CAPTURE_SPEC) $(CAPTURE_DIR)/predict_2.txt
	@cp $(CAPTURE_DIR)/predict_2.txt $@

# Load, capture and unload every pattern on the good netlist
scan-capture: scan-inputs $(CAPTURE_DIR)/expected.txt
	@echo "scan-capture: shifting $$(grep -c '^pattern' $(CAPTURE_DIR)/patterns.txt) patterns through the chains"
	$(call capture_run,$(CAPTURE_DIR),test,3,$(CAPTURE_DIR)/expected.txt,test.log)
	@grep -q "^capture: PASS" $(CAPTURE_DIR)/test.log && ! grep -q "FAIL" $(CAPTURE_DIR)/test.log \
	  && grep -qx "exit 0" $(CAPTURE_DIR)/test.log \
	  || { echo "scan-capture: FAIL (log in $(CAPTURE_DIR)/test.log)"; exit 1; }
	@echo "scan-capture: PASS"

# The same test must fail on a netlist with one collar input stuck. Of the two sweeps that drive
# every address bit low and high, exactly one must catch a stuck address bit.
scan-capture-fails: scan-inputs $(CAPTURE_DIR)/expected.txt tests/cases/tie_collar_input.py
	@echo "scan-capture-fails: $(CAPTURE_SIGNAL) of $(CAPTURE_COLLAR) tied to $(CAPTURE_STUCK) must fail the capture test"
	@mkdir -p $(CAPTURE_CASE_DIR)
	@python3 tests/cases/tie_collar_input.py $(SCAN_NETLIST) $(CAPTURE_CASE_DIR)/faulty.v '$(CAPTURE_COLLAR)' \
	  '$(CAPTURE_SIGNAL)' $(CAPTURE_STUCK)
	$(call capture_build,$(CAPTURE_CASE_DIR),$(CAPTURE_CASE_DIR)/faulty.v)
	$(call capture_run,$(CAPTURE_CASE_DIR),test,3,$(CAPTURE_DIR)/expected.txt,test.log)
	@log=$(CAPTURE_CASE_DIR)/test.log; \
	  bit=$$(echo '$(CAPTURE_SIGNAL)' | sed 's/addr\[\([0-9]*\)\]/\1/; s/^ce$$/8/; s/^we$$/9/'); \
	  sweeps=$$(grep -cE "^capture: pattern sweep_(00|ff), [1-9]" $$log); \
	  case '$(CAPTURE_SIGNAL)' in addr*) wanted=1 ;; *) wanted=$$sweeps ;; esac; \
	  if grep -q "^capture: FAIL" $$log && ! grep -q "^capture: PASS" $$log \
	    && grep -qF "$(CAPTURE_COLLAR).bypass[$$bit]" $$log && [ $$sweeps -eq $$wanted ]; then \
	  echo "scan-capture-fails: PASS (the collar's bypass register captured the stuck input)"; \
	else \
	  echo "scan-capture-fails: FAIL (the stuck collar input was not caught as expected, log in $$log)"; exit 1; \
	fi
