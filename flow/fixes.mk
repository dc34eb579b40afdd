# Release 1.4: the RTL of release 1.3 with six faults mended, in the compact outline
#
# A new layout from release 1.4's synthesized netlist, built by the stage scripts of release 1.0
# with the outline, keep-out, pin span and macro plan of layout release 1.3C (flow/settings.tcl).

FIXES_VARS := LAYOUT_DIR=$(FIXES_LAYOUT) LAYOUT_NETLIST=$(FIXES_SYNTH)/tsf.v LAYOUT_RELEASE=1.3C

.PHONY: fixes-place fixes-check-floorplan fixes-check-floorplan-bad fixes-cts fixes-route fixes-gds \
  fixes-picture fixes-placed-picture fixes-equivalence fixes-early fixes-xcheck fixes-own-checks fixes-signoff

# Floorplan to scan stitching, with the stage checks, on the netlist of release 1.4
fixes-place: fixes-synth
	@$(MAKE) --no-print-directory place check-floorplan $(FIXES_VARS)

fixes-check-floorplan:
	@$(MAKE) --no-print-directory check-floorplan $(FIXES_VARS)

# The floorplan and stage checks on faulty copies of the placed layout
fixes-check-floorplan-bad: fixes-place
	@$(MAKE) --no-print-directory check-floorplan-bad $(FIXES_VARS)

fixes-cts: fixes-place
	@$(MAKE) --no-print-directory cts $(FIXES_VARS)

fixes-route: fixes-place
	@$(MAKE) --no-print-directory route $(FIXES_VARS)

fixes-gds: fixes-place
	@$(MAKE) --no-print-directory gds $(FIXES_VARS)

# The placed netlist proved equal to the release 1.4 RTL, and the early sign-off on the placed DEF
fixes-equivalence: fixes-place
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FIXES_LAYOUT)/tsf_placed.v RTL_DIR=$(FIXES_RTL) \
	  SYNTH_DIR=$(FIXES_SYNTH) EQ_DIR=$(FIXES_DIR)/equivalence

fixes-early: fixes-place
	@$(MAKE) --no-print-directory early EARLY_CONFIG=signoff/tsf_fixes.toml EARLY_INPUT=$(FIXES_LAYOUT)/tsf_placed.def \
	  EARLY_DIR=$(FIXES_DIR)/signoff_early

# Four-state check of the release 1.4 RTL after reset
fixes-xcheck: fixes-sources
	@$(MAKE) --no-print-directory xcheck XCHECK_RTL_DIR=$(FIXES_RTL) XCHECK_DIR=$(FIXES_DIR)/xcheck

# Pictures of the placed and the routed layout
fixes-placed-picture: fixes-place
	@mkdir -p $(FIXES_LAYOUT)/logs
	@echo "fixes-placed-picture: doc/images/tsf_fixes_placed.png"
	@$(FIXES_VARS) LAYOUT_PICTURE=$(CURDIR)/doc/images/tsf_fixes_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl > $(FIXES_LAYOUT)/logs/picture.log 2>&1 \
	  || { tail -5 $(FIXES_LAYOUT)/logs/picture.log; exit 1; }

fixes-picture: fixes-gds
	@mkdir -p $(FIXES_LAYOUT)/logs
	@echo "fixes-picture: doc/images/tsf_fixes_routed.png"
	@$(FIXES_VARS) LAYOUT_PICTURE=$(CURDIR)/doc/images/tsf_fixes_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/routed_picture.tcl > $(FIXES_LAYOUT)/logs/routed_picture.log 2>&1 \
	  || { tail -5 $(FIXES_LAYOUT)/logs/routed_picture.log; exit 1; }

# Own checks of the final layout and its hand-off views, each in a folder of its own
fixes-own-checks:
	@status=0; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(call eco_own_checks,FIXES) LAYOUT_RELEASE=1.3C || status=1; \
	  done; \
	  exit $$status

# Whole sign-off of release 1.4, then its own checks; both run even when the first fails
fixes-signoff: fixes-gds
	@status=0; \
	  signoff run signoff/tsf_fixes.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory fixes-own-checks || status=1; \
	  exit $$status
