# Layout stages through detailed placement

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/tsf.v
LAYOUT_SDC ?= constraints/tsf_func.sdc
LAYOUT_THREADS := 8
# 1.0 for releases 1.0 to 1.3, 1.3C for the compact layout (flow/settings.tcl)
LAYOUT_RELEASE ?= 1.0
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_THREADS LAYOUT_RELEASE

ROUTER := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_SDC_FILES := $(sort $(wildcard constraints/*.sdc))
LAYOUT_LOGS := $(LAYOUT_DIR)/logs

# Run one stage script in the router, keep its log and show its own lines
define run_stage
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	  $(ROUTER) flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/$(1).log; echo "layout: FAIL in $(1)"; exit 1; }; \
	  grep -E "^(Floorplan|Power grid|Constraints|Supply|Scan swap|Scan|Clock tree|Slack|Routing|Antennas|ECO|Finish|worst slack|tns|Design area):?" $(LAYOUT_LOGS)/$(1).log || true; \
	  echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Stages rerun when the content of their inputs changes, not their dates. Every stage reads the
# settings and its own script, and the thread count can change a placement.
LAYOUT_INPUTS := $(LAYOUT_DIR)/inputs
LAYOUT_VARIABLES := FLOW_HOME LAYOUT_SDC LAYOUT_THREADS LAYOUT_RELEASE
# Stitching and the final stage each write several results in one session
LAYOUT_PLACED := $(addprefix $(LAYOUT_DIR)/,5_place.odb tsf_placed.def tsf_placed.v scan_chains.txt)
LAYOUT_FINAL := $(addprefix $(LAYOUT_DIR)/,tsf_final.odb tsf_final.def tsf_final.v)

# Arguments: stage, outputs, inputs besides the settings and the stage script, more variables.
define layout_stage
$(call input_stamp,$(LAYOUT_INPUTS)/$(1).inputs,$(3) flow/settings.tcl flow/$(1).tcl,$(LAYOUT_VARIABLES) $(4))

$(2) &: $(LAYOUT_INPUTS)/$(1).inputs
	$$(call run_stage,$(1))
endef

.PHONY: floorplan pdn scan-swap global-place place check-floorplan check-floorplan-fails check-stages-fail \
  check-floorplan-bad picture cts route eco finish gds routed-picture check-chains-fails

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan-swap: $(LAYOUT_DIR)/3_scan.odb
global-place: $(LAYOUT_DIR)/4_gpl.odb
place: $(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/constraints.ok

# placement stages
$(eval $(call layout_stage,1_floorplan,$(LAYOUT_DIR)/1_floorplan.odb,$(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES)))
$(eval $(call layout_stage,2_pdn,$(LAYOUT_DIR)/2_pdn.odb,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,$(LAYOUT_DIR)/3_scan.odb,$(LAYOUT_DIR)/2_pdn.odb))
$(eval $(call layout_stage,4_place,$(LAYOUT_DIR)/4_gpl.odb,$(LAYOUT_DIR)/3_scan.odb $(LAYOUT_SDC_FILES)))
$(eval $(call layout_stage,5_scan_stitch,$(LAYOUT_PLACED),$(LAYOUT_DIR)/4_gpl.odb $(LAYOUT_SDC_FILES)))

cts: $(LAYOUT_DIR)/6_cts.odb
route: $(LAYOUT_DIR)/7_route.odb
eco: $(LAYOUT_DIR)/9_eco.odb
finish: $(LAYOUT_DIR)/tsf_final.odb
gds: $(LAYOUT_DIR)/tsf_final.gds

# clock tree, routing and finish
$(eval $(call layout_stage,6_cts,$(LAYOUT_DIR)/6_cts.odb,$(LAYOUT_DIR)/5_place.odb $(LAYOUT_SDC_FILES)))
$(eval $(call layout_stage,7_route,$(LAYOUT_DIR)/7_route.odb $(LAYOUT_DIR)/7_route.spef,$(LAYOUT_DIR)/6_cts.odb $(LAYOUT_SDC_FILES),ROUTE_SETUP_LIMIT))
$(eval $(call layout_stage,9_eco,$(LAYOUT_DIR)/9_eco.odb $(LAYOUT_DIR)/9_eco.spef,$(LAYOUT_DIR)/7_route.odb $(LAYOUT_DIR)/7_route.spef $(LAYOUT_SDC_FILES)))
$(eval $(call layout_stage,8_finish,$(LAYOUT_FINAL),$(LAYOUT_DIR)/9_eco.odb $(LAYOUT_DIR)/scan_chains.txt))

# Merge the cell layouts into the routed DEF
$(eval $(call input_stamp,$(LAYOUT_INPUTS)/merge_gds.inputs,$(LAYOUT_DIR)/tsf_final.def flow/merge_gds.py,FLOW_HOME))
$(LAYOUT_DIR)/tsf_final.gds: $(LAYOUT_INPUTS)/merge_gds.inputs
	@echo "layout: merge_gds"
	@start=$$(date +%s); \
	  LAYOUT_DIR=$(LAYOUT_DIR) klayout -zz -r flow/merge_gds.py > $(LAYOUT_LOGS)/merge_gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/merge_gds.log; echo "layout: FAIL in merge_gds"; exit 1; }; \
	  grep -E "^GDS:" $(LAYOUT_LOGS)/merge_gds.log || true; \
	  echo "layout: merge_gds took $$(( $$(date +%s) - start )) s"

# Every endpoint must be timed in some mode; each mode runs in a session of its own
LAYOUT_MODES := func shift mbist
$(eval $(call input_stamp,$(LAYOUT_INPUTS)/check_constraints.inputs,\
  $(LAYOUT_DIR)/5_place.odb $(LAYOUT_SDC_FILES) flow/settings.tcl flow/check_constraints.tcl,$(LAYOUT_VARIABLES) LAYOUT_MODES))
$(LAYOUT_DIR)/constraints.ok: $(LAYOUT_INPUTS)/check_constraints.inputs
	@mkdir -p $(LAYOUT_LOGS)
	@rm -f $@ $(addprefix $(LAYOUT_DIR)/reports/untimed_,$(addsuffix .txt,$(LAYOUT_MODES)))
	@for mode in $(LAYOUT_MODES); do \
	  CHECK_MODE=$$mode CHECK_MODES="$(LAYOUT_MODES)" $(ROUTER) flow/check_constraints.tcl \
	    > $(LAYOUT_LOGS)/check_constraints_$$mode.log 2>&1; status=$$?; \
	  grep -E "^Constraints" $(LAYOUT_LOGS)/check_constraints_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(LAYOUT_LOGS)/check_constraints_$$mode.log; \
	    echo "layout: FAIL in the constraint check of mode $$mode"; exit 1; fi; \
	done
	@touch $@

check-floorplan: $(LAYOUT_DIR)/5_place.odb flow/check_floorplan.tcl
	@echo "check-floorplan: $(LAYOUT_DIR)/5_place.odb"
	@mkdir -p $(LAYOUT_LOGS)
	@$(ROUTER) flow/check_floorplan.tcl > $(LAYOUT_LOGS)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO|  untapped|Die|Floorplan check)" $(LAYOUT_LOGS)/check_floorplan.log; \
	  grep -q "^Floorplan check: all checks passed" $(LAYOUT_LOGS)/check_floorplan.log && [ $$status -eq 0 ] \
	    || { tail -3 $(LAYOUT_LOGS)/check_floorplan.log; echo "check-floorplan: FAIL"; exit 1; }

# The check must fail on a layout with a cell in the keep-out, on that rule
check-floorplan-fails: $(LAYOUT_DIR)/5_place.odb flow/check_floorplan.tcl tests/cases/keepout_cell.tcl
	@echo "check-floorplan-fails: a cell moved into the keep-out must fail the check"
	@$(ROUTER) tests/cases/keepout_cell.tcl > $(LAYOUT_LOGS)/check_floorplan_case.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|moved)" $(LAYOUT_LOGS)/check_floorplan_case.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL keepout_cells" $(LAYOUT_LOGS)/check_floorplan_case.log; then \
	    echo "check-floorplan-fails: PASS (the check failed as it must)"; \
	  else \
	    echo "check-floorplan-fails: FAIL (exit $$status, no keep-out failure seen)"; exit 1; \
	  fi

# The stage checks must stop on an unmatched constraint, an illegal macro, an
# open supply pin, and on endpoints that the modes given leave untimed
check-stages-fail: $(LAYOUT_DIR)/5_place.odb flow/settings.tcl flow/check_constraints.tcl \
    tests/cases/stage_checks.tcl tests/cases/unmatched_port.sdc
	@echo "check-stages-fail: faulty inputs must stop the stage checks"
	@mkdir -p $(LAYOUT_LOGS)
	@$(ROUTER) tests/cases/stage_checks.tcl > $(LAYOUT_LOGS)/stage_checks_case.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|moved|disconnected|Stage checks)" $(LAYOUT_LOGS)/stage_checks_case.log; \
	  [ $$status -eq 0 ] || { tail -5 $(LAYOUT_LOGS)/stage_checks_case.log; echo "check-stages-fail: FAIL"; exit 1; }
	@CHECK_MODE=func CHECK_MODES=func CHECK_DATABASE=$(LAYOUT_DIR)/5_place.odb LAYOUT_DIR=$(LAYOUT_DIR)/case \
	  $(ROUTER) flow/check_constraints.tcl \
	  > $(LAYOUT_LOGS)/untimed_case.log 2>&1; status=$$?; \
	  grep -E "^Constraints" $(LAYOUT_LOGS)/untimed_case.log; \
	  if [ $$status -ne 0 ] && grep -q "untimed in every mode" $(LAYOUT_LOGS)/untimed_case.log; then \
	    echo "check-stages-fail: PASS (the func mode alone leaves endpoints untimed and fails)"; \
	  else \
	    echo "check-stages-fail: FAIL (exit $$status, no untimed endpoint failure seen)"; exit 1; \
	  fi

# The chain check of the final stage must fail on a chain with two flops swapped
check-chains-fails: $(LAYOUT_DIR)/tsf_final.odb flow/settings.tcl tests/cases/broken_chain.tcl
	@echo "check-chains-fails: a chain with two flops swapped must fail the chain check"
	@mkdir -p $(LAYOUT_LOGS)
	@$(ROUTER) tests/cases/broken_chain.tcl > $(LAYOUT_LOGS)/broken_chain_case.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|Scan|swapped)" $(LAYOUT_LOGS)/broken_chain_case.log; \
	  [ $$status -eq 0 ] || { tail -5 $(LAYOUT_LOGS)/broken_chain_case.log; echo "check-chains-fails: FAIL"; exit 1; }

# Every check on a faulty input, as CI calls them
check-floorplan-bad: check-floorplan-fails check-stages-fail

picture: doc/images/tsf_placed.png

doc/images/tsf_placed.png: $(LAYOUT_DIR)/tsf_placed.def flow/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl \
	  > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -5 $(LAYOUT_LOGS)/picture.log; exit 1; }
	@test -s $@

routed-picture: doc/images/tsf_routed.png

doc/images/tsf_routed.png: $(LAYOUT_DIR)/tsf_final.def flow/routed_picture.tcl
	@echo "routed-picture: $@"
	@QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit flow/routed_picture.tcl \
	  > $(LAYOUT_LOGS)/routed_picture.log 2>&1 || { tail -5 $(LAYOUT_LOGS)/routed_picture.log; exit 1; }
	@test -s $@
