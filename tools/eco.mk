# Layout stages of the functional ECOs, each on the layout of the release before it (1.1 on 1.0,
# 1.2 on 1.1, 1.3 on 1.2)

ECO_SETTINGS := flow/settings.tcl flow/eco/settings.tcl

# Declare the layout stages of one ECO
# Arguments: variable prefix, name, start layout folder, start database in it, start netlist,
# prefix of the patch's cell and net names
define eco_layout
$(1)_LOGS   := $$($(1)_LAYOUT)/logs
$(1)_INPUTS := $$($(1)_LAYOUT)/inputs
$(1)_START_DIR := $(3)
$(1)_START_DB  := $(3)/$(4)
$(1)_CHAIN_FILE := $(3)/scan_chains.txt
$(1)_CELL_PREFIX := $(6)
$(1)_ENV := LAYOUT_DIR=$$($(1)_LAYOUT) ECO_START_DIR=$(3) ECO_START_DB=$(3)/$(4) \
  ECO_PATCH_DIR=$$($(1)_LAYOUT)/patch ECO_CHAIN_FILE=$(3)/scan_chains.txt ECO_CELL_PREFIX=$(6) \
  $$(if $$($(1)_HELD_LEAVES),ECO_HELD_LEAVES='$$($(1)_HELD_LEAVES)') $$(if $$($(1)_LOCK_REPAIR),ECO_LOCK_REPAIR=1)

.PHONY: $(2)-patch $(2)-place $(2)-route $(2)-timing $(2)-finish $(2)-gds $(2)-report
$(2)-patch: $$($(1)_LAYOUT)/patch/patch.tcl
$(2)-place: $$($(1)_LAYOUT)/1_patch.odb
$(2)-route: $$($(1)_LAYOUT)/2_route.odb
$(2)-timing: $$($(1)_LAYOUT)/3_timing.odb
$(2)-finish: $$($(1)_LAYOUT)/tsf_final.odb
$(2)-gds: $$($(1)_LAYOUT)/tsf_final.gds

# The netlist patch: the synthesized cones against the start netlist
$$(eval $$(call input_stamp,$$($(1)_INPUTS)/patch.inputs,$(5) $$($(1)_SYNTH)/tsf.v flow/eco/patch_netlist.py,FLOW_HOME $(1)_CELL_PREFIX))
$$($(1)_LAYOUT)/patch/patch.tcl: $$($(1)_INPUTS)/patch.inputs
	@mkdir -p $$($(1)_LOGS) $$($(1)_LAYOUT)/patch
	@echo "eco: netlist patch of $(2)"
	@start=$$$$(date +%s); \
	  python3 flow/eco/patch_netlist.py --prefix $(6) $(5) $$($(1)_SYNTH)/tsf.v $$($(1)_LAYOUT)/patch \
	    > $$($(1)_LOGS)/patch.log 2>&1 || { tail -20 $$($(1)_LOGS)/patch.log; echo "eco: FAIL in the netlist patch"; exit 1; }; \
	  tail -5 $$($(1)_LOGS)/patch.log; \
	  echo "eco: netlist patch took $$$$(( $$$$(date +%s) - start )) s"

$$(eval $$(call eco_stage,$(1),1_patch,$$(addprefix $$($(1)_LAYOUT)/,1_patch.odb start.def scan_chains.txt eco_changes.txt),\
  $(3)/$(4) $(3)/scan_chains.txt $$($(1)_LAYOUT)/patch/patch.tcl $$(LAYOUT_SDC_FILES)))
$$(eval $$(call eco_stage,$(1),2_route,$$(addprefix $$($(1)_LAYOUT)/,2_route.odb 2_route.spef),\
  $$($(1)_LAYOUT)/1_patch.odb $$(LAYOUT_SDC_FILES)))
$$(eval $$(call eco_stage,$(1),3_timing,$$(addprefix $$($(1)_LAYOUT)/,3_timing.odb 3_timing.spef),\
  $$($(1)_LAYOUT)/2_route.odb $$($(1)_LAYOUT)/2_route.spef $$(LAYOUT_SDC_FILES)))
$$(eval $$(call eco_stage,$(1),4_finish,$$(addprefix $$($(1)_LAYOUT)/,tsf_final.odb tsf_final.def tsf_final.v),\
  $$($(1)_LAYOUT)/3_timing.odb $$($(1)_LAYOUT)/scan_chains.txt))

# Merge the cell layouts into the ECO's routed DEF
$$(eval $$(call input_stamp,$$($(1)_INPUTS)/merge_gds.inputs,$$($(1)_LAYOUT)/tsf_final.def flow/merge_gds.py,FLOW_HOME))
$$($(1)_LAYOUT)/tsf_final.gds: $$($(1)_INPUTS)/merge_gds.inputs
	@echo "eco: merge_gds of $(2)"
	@start=$$$$(date +%s); \
	  LAYOUT_DIR=$$($(1)_LAYOUT) klayout -zz -r flow/merge_gds.py > $$($(1)_LOGS)/merge_gds.log 2>&1 \
	    || { tail -20 $$($(1)_LOGS)/merge_gds.log; echo "eco: FAIL in merge_gds"; exit 1; }; \
	  grep -E "^GDS:" $$($(1)_LOGS)/merge_gds.log || true; \
	  echo "eco: merge_gds took $$$$(( $$$$(date +%s) - start )) s"

# Clock arrival of the new flops against the port registers, and the new logic's worst paths
$(2)-report: $$($(1)_LAYOUT)/tsf_final.odb flow/eco/report.tcl
	@env $$($(1)_ENV) LAYOUT_THREADS=4 laypnr -threads 4 -no_splash -exit flow/eco/report.tcl \
	  > $$($(1)_LOGS)/report.log 2>&1 || { tail -5 $$($(1)_LOGS)/report.log; echo "eco-report: FAIL"; exit 1; }
	@grep -A14 "^ECO:" $$($(1)_LOGS)/report.log
endef

# Run one ECO stage script in the router, keep its log and show its own lines
# Arguments: variable prefix, stage
define run_eco_stage
	@mkdir -p $($(1)_LOGS)
	@echo "eco: $(2) of $($(1)_NAME)"
	@start=$$(date +%s); \
	  env $($(1)_ENV) $(ROUTER) flow/eco/$(2).tcl > $($(1)_LOGS)/$(2).log 2>&1 \
	    || { tail -20 $($(1)_LOGS)/$(2).log; echo "eco: FAIL in $(2)"; exit 1; }; \
	  grep -E "^(ECO|Slack|Antennas|Finish|Scan|Supply|Design area):?" $($(1)_LOGS)/$(2).log || true; \
	  echo "eco: $(2) took $$(( $$(date +%s) - start )) s"
endef

# Arguments: variable prefix, stage, outputs, inputs besides the settings and the stage script
define eco_stage
$(call input_stamp,$($(1)_INPUTS)/$(2).inputs,$(4) $(ECO_SETTINGS) flow/eco/$(2).tcl,$(LAYOUT_VARIABLES) $(1)_ENV)

$(3) &: $($(1)_INPUTS)/$(2).inputs
	$$(call run_eco_stage,$(1),$(2))
endef

$(eval $(call eco_layout,ERROR_LOG,error_log,$(LAYOUT_DIR),9_eco.odb,$(LAYOUT_DIR)/tsf_final.v,eco_))
$(eval $(call eco_layout,LOG_CLEAR,log_clear,$(ERROR_LOG_LAYOUT),3_timing.odb,$(ERROR_LOG_LAYOUT)/tsf_final.v,eco12_))
$(eval $(call eco_layout,CPL_ORDER,cpl_order,$(LOG_CLEAR_LAYOUT),3_timing.odb,$(LOG_CLEAR_LAYOUT)/tsf_final.v,eco13_))

# Names of release 1.1's targets from before release 1.2
.PHONY: eco-patch eco-place eco-route eco-timing eco-finish eco-gds eco-report
eco-patch: error_log-patch
eco-place: error_log-place
eco-route: error_log-route
eco-timing: error_log-timing
eco-finish: error_log-finish
eco-gds: error_log-gds
eco-report: error_log-report
