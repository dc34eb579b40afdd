# Synthesis, equivalence and early sign-off

RTL_DIR ?= rtl
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tsf.v
RTL_FILES := $(RTL_DIR)/tsf_pkg.sv $(filter-out $(RTL_DIR)/tsf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# slow corner, every threshold voltage, macro last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_FILES := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram7_256x34.lib

comma := ,
space := $() $()

.PHONY: synth equivalence early

synth: $(SYNTH_NETLIST)

$(eval $(call input_stamp,$(SYNTH_DIR)/synth.inputs,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,FLOW_HOME))
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(RTL_FILES)) RTL files from $(RTL_DIR), log in $(SYNTH_DIR)/synth.log"
	@gatesyn tools/synth.tcl $(RTL_DIR) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^synthesis:|FLOW-04[0-6]|ERROR" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt_share.txt

# Prove a netlist equal to the RTL, by default the last netlist of the placement flow. The checker
# refuses inputs behind a symbolic link or in its working folder, so it runs in the real folder with
# its inputs one level below. The scan outputs are taken off both sides, and scan_en is held low.
EQ_NETLIST ?= build/layout/tsf_placed.v
EQ_DIR := build/equivalence
EQ_WALL_S ?= 3600

equivalence:
	@echo "equivalence: $(EQ_NETLIST) against $(words $(RTL_FILES)) RTL files"
	@test -s $(EQ_NETLIST) || { echo "equivalence: FAIL, there is no netlist $(EQ_NETLIST)"; exit 1; }
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "equivalence: writing the reference"
	@gatesyn ref --top tsf --threads 4 $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@python3 tools/remove_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top tsf --port scan_out
	@if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages; fi
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'tsf'"; \
	   echo "verilog_design2_top: 'tsf'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(LIB_FILES),'$(lib)')))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core', 'clk_ring']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   if [ -d $(EQ_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	   echo "report_json: report.json"; \
	   echo "threads: 4"; \
	   echo "budget_wall_s: $(EQ_WALL_S)"; } > $(EQ_DIR)/job.yaml
	@echo "equivalence: proving, at most $(EQ_WALL_S) s"
	@cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -E "Verdict|differ" eqcheck.log | tail -5; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL, exit $$status (log in $(EQ_DIR)/eqcheck.log)"; exit 1; fi; \
	  echo "equivalence: PASS"

# Early sign-off of the constraints and taps, by default on the placed DEF, else on the synthesized netlist
EARLY_CONFIG ?= signoff/tsf.toml
EARLY_INPUT ?= $(firstword $(wildcard build/layout/tsf_placed.def) $(SYNTH_NETLIST))
EARLY_DIR := build/signoff_early

early:
	@echo "early: $(EARLY_CONFIG), constraints and taps on $(EARLY_INPUT), reports in $(EARLY_DIR)"
	@signoff run $(EARLY_CONFIG) --early $(EARLY_INPUT) -j 4 --out $(EARLY_DIR)
