# Four-state check of the control outputs after reset

XCHECK_DIR := build/own_checks/xcheck
XCHECK_CASE_DIR := build/own_checks/xcheck_case
XCHECK_NETLIST_DIR := build/own_checks/xcheck_netlist
XCHECK_NETLIST ?= build/layout/tsf_final.v
XCHECK_MODELS := $(sort $(wildcard tests/models/*.sv))
XCHECK_RTL_DIR ?= $(RTL_DIR)
XCHECK_RTL = $(XCHECK_RTL_DIR)/tsf_pkg.sv \
  $(filter-out $(XCHECK_RTL_DIR)/tsf_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv)))

.PHONY: xcheck xcheck-fails xcheck-netlist

# Simulate the testbench in four states from X (run folder, design files). The RTL's assertions
# are left out, because from X they fire before the reset reaches them.
define xcheck_run
	@mkdir -p $(1)
	@echo $(2) $(XCHECK_MODELS) tests/xcheck_tb.sv | tr ' ' '\n' > $(1)/files.f
	@echo "xcheck: $$(grep -c . $(1)/files.f) files, four states from X, log in $(1)/run.log"
	@start=$$(date +%s); \
	  poppy sim -f $(1)/files.f --top xcheck_tb --seed 1 --timescale 1ns/1ps --threads 4 --no-assert \
	    > $(1)/run.log 2>&1; echo "exit $$?" >> $(1)/run.log; \
	  grep -E "^xcheck:|^exit" $(1)/run.log; \
	  echo "xcheck: ran in $$(( $$(date +%s) - start )) s"
endef

# Judge a run: the testbench passed and the simulator exited cleanly (run folder, target)
define xcheck_verdict
	@grep -q "^xcheck: PASS" $(1)/run.log && ! grep -q "FAIL" $(1)/run.log && grep -qx "exit 0" $(1)/run.log \
	  || { echo "$(2): FAIL (log in $(1)/run.log)"; exit 1; }
	@echo "$(2): PASS"
endef

xcheck: tests/xcheck_tb.sv $(XCHECK_MODELS)
	$(call xcheck_run,$(XCHECK_DIR),$(XCHECK_RTL))
	$(call xcheck_verdict,$(XCHECK_DIR),xcheck)

# The same on the final netlist, with the cell models of the scan simulation. In functional mode
# scan_out shows the last flop of each chain, which may be one without reset.
xcheck-netlist: $(SCAN_DIR)/cells.v tests/xcheck_tb.sv $(XCHECK_MODELS)
	@test -s $(XCHECK_NETLIST) || { echo "xcheck-netlist: FAIL, there is no $(XCHECK_NETLIST)"; exit 1; }
	$(call xcheck_run,$(XCHECK_NETLIST_DIR),$(RTL_DIR)/tsf_pkg.sv $(SCAN_DIR)/cells.v $(XCHECK_NETLIST))
	$(call xcheck_verdict,$(XCHECK_NETLIST_DIR),xcheck-netlist)

# The check must fail on RTL whose initialization state has no reset
xcheck-fails: tests/xcheck_tb.sv $(XCHECK_MODELS) tests/cases/drop_reset.sh
	@echo "xcheck-fails: a control register without reset must fail the check"
	@bash tests/cases/drop_reset.sh rtl $(XCHECK_CASE_DIR)/rtl
	$(call xcheck_run,$(XCHECK_CASE_DIR),$(addprefix $(XCHECK_CASE_DIR)/,$(RTL_FILES)))
	@if grep -q "^xcheck: FAIL" $(XCHECK_CASE_DIR)/run.log && ! grep -qx "exit 0" $(XCHECK_CASE_DIR)/run.log; then \
	  echo "xcheck-fails: PASS (the check failed as it must)"; \
	else \
	  echo "xcheck-fails: FAIL (the missing reset was not caught)"; exit 1; \
	fi
