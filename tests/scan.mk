# Scan shift simulation of the final netlist

SCAN_NETLIST ?= build/layout/tsf_final.v
SCAN_CHAIN_FILE ?= build/layout/scan_chains.txt
SCAN_DIR := build/own_checks/scan
SCAN_CASE_DIR := build/own_checks/scan_case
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

# Cell models from the slow-corner Liberty of every threshold voltage
$(SCAN_DIR)/cells.v: tests/models/asap7_cells.sv
	@mkdir -p $(SCAN_DIR)/lib
	@echo "scan-sim: cell models from $(words $(SCAN_LIBS)) Liberty files"
	@for lib in $(SCAN_LIBS); do \
	  case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(SCAN_DIR)/lib/$$(basename $$lib .gz) || exit 1; \
	done
	@yosys -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(SCAN_DIR)/lib/$(notdir $(lib:.gz=));) \
	  delete $(SCAN_OWN_CELLS); write_verilog -noattr $@" > $(SCAN_DIR)/cells.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/cells.log; echo "scan-sim: FAIL, no cell models"; exit 1; }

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
