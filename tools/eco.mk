# Layout stages of the functional ECO, on the release 1.0 layout

ECO_LOGS := $(ECO_LAYOUT)/logs
ECO_INPUTS := $(ECO_LAYOUT)/inputs
ECO_ENV := LAYOUT_DIR=$(ECO_LAYOUT) ECO_START_DIR=$(LAYOUT_DIR) ECO_PATCH_DIR=$(ECO_LAYOUT)/patch
ECO_SETTINGS := flow/settings.tcl flow/eco/settings.tcl

# Run one ECO stage script in the router, keep its log and show its own lines
define run_eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	  env $(ECO_ENV) $(ROUTER) flow/eco/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/$(1).log; echo "eco: FAIL in $(1)"; exit 1; }; \
	  grep -E "^(ECO|Slack|Antennas|Finish|Scan|Supply|Design area):?" $(ECO_LOGS)/$(1).log || true; \
	  echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Arguments: stage, outputs, inputs besides the settings and the stage script
define eco_stage
$(call input_stamp,$(ECO_INPUTS)/$(1).inputs,$(3) $(ECO_SETTINGS) flow/eco/$(1).tcl,$(LAYOUT_VARIABLES))

$(2) &: $(ECO_INPUTS)/$(1).inputs
	$$(call run_eco_stage,$(1))
endef

.PHONY: eco-patch eco-place eco-route eco-timing eco-finish eco-gds

eco-patch: $(ECO_LAYOUT)/patch/patch.tcl
eco-place: $(ECO_LAYOUT)/1_patch.odb
eco-route: $(ECO_LAYOUT)/2_route.odb
eco-timing: $(ECO_LAYOUT)/3_timing.odb
eco-finish: $(ECO_LAYOUT)/tsf_final.odb
eco-gds: $(ECO_LAYOUT)/tsf_final.gds

# The netlist patch: the synthesized 1.1 cones against the 1.0 netlist
ECO_PATCH_INPUTS := $(LAYOUT_DIR)/tsf_final.v $(ECO_SYNTH)/tsf.v flow/eco/patch_netlist.py
$(eval $(call input_stamp,$(ECO_INPUTS)/patch.inputs,$(ECO_PATCH_INPUTS),FLOW_HOME))
$(ECO_LAYOUT)/patch/patch.tcl: $(ECO_INPUTS)/patch.inputs
	@mkdir -p $(ECO_LOGS) $(ECO_LAYOUT)/patch
	@echo "eco: netlist patch"
	@start=$$(date +%s); \
	  python3 flow/eco/patch_netlist.py $(LAYOUT_DIR)/tsf_final.v $(ECO_SYNTH)/tsf.v $(ECO_LAYOUT)/patch \
	    > $(ECO_LOGS)/patch.log 2>&1 || { tail -20 $(ECO_LOGS)/patch.log; echo "eco: FAIL in the netlist patch"; exit 1; }; \
	  tail -5 $(ECO_LOGS)/patch.log; \
	  echo "eco: netlist patch took $$(( $$(date +%s) - start )) s"


$(eval $(call eco_stage,1_patch,$(addprefix $(ECO_LAYOUT)/,1_patch.odb start.def scan_chains.txt eco_changes.txt),\
  $(LAYOUT_DIR)/9_eco.odb $(LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT)/patch/patch.tcl $(LAYOUT_SDC_FILES)))
$(eval $(call eco_stage,2_route,$(addprefix $(ECO_LAYOUT)/,2_route.odb 2_route.spef),\
  $(ECO_LAYOUT)/1_patch.odb $(LAYOUT_SDC_FILES)))
$(eval $(call eco_stage,3_timing,$(addprefix $(ECO_LAYOUT)/,3_timing.odb 3_timing.spef),\
  $(ECO_LAYOUT)/2_route.odb $(ECO_LAYOUT)/2_route.spef $(LAYOUT_SDC_FILES)))
$(eval $(call eco_stage,4_finish,$(addprefix $(ECO_LAYOUT)/,tsf_final.odb tsf_final.def tsf_final.v),\
  $(ECO_LAYOUT)/3_timing.odb $(ECO_LAYOUT)/scan_chains.txt))

# Merge the cell layouts into the ECO's routed DEF
$(eval $(call input_stamp,$(ECO_INPUTS)/merge_gds.inputs,$(ECO_LAYOUT)/tsf_final.def flow/merge_gds.py,FLOW_HOME))
$(ECO_LAYOUT)/tsf_final.gds: $(ECO_INPUTS)/merge_gds.inputs
	@echo "eco: merge_gds"
	@start=$$(date +%s); \
	  LAYOUT_DIR=$(ECO_LAYOUT) klayout -zz -r flow/merge_gds.py > $(ECO_LOGS)/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/merge_gds.log; echo "eco: FAIL in merge_gds"; exit 1; }; \
	  grep -E "^GDS:" $(ECO_LOGS)/merge_gds.log || true; \
	  echo "eco: merge_gds took $$(( $$(date +%s) - start )) s"

# Clock arrival of the new flops against the port registers, and the new logic's worst paths
.PHONY: eco-report
eco-report: $(ECO_LAYOUT)/tsf_final.odb flow/eco/report.tcl
	@env $(ECO_ENV) LAYOUT_THREADS=4 laypnr -threads 4 -no_splash -exit flow/eco/report.tcl \
	  > $(ECO_LOGS)/report.log 2>&1 || { tail -5 $(ECO_LOGS)/report.log; echo "eco-report: FAIL"; exit 1; }
	@grep -A14 "^ECO:" $(ECO_LOGS)/report.log
