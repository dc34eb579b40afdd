# Release 1.3C: the RTL of release 1.3 in the compact layout
#
# A new layout from release 1.3's synthesized netlist, built by the stage scripts of release 1.0
# with the outline, keep-out, pin span and macro plan of layout release 1.3C (flow/settings.tcl).

COMPACT_DIR    := build/compact
COMPACT_LAYOUT := $(COMPACT_DIR)/layout
COMPACT_VARS   := LAYOUT_DIR=$(COMPACT_LAYOUT) LAYOUT_NETLIST=$(CPL_ORDER_SYNTH)/tsf.v LAYOUT_RELEASE=1.3C

.PHONY: compact-place compact-check-floorplan compact-cts compact-route compact-gds compact-picture \
  compact-placed-picture compact-own-checks compact-signoff

# Floorplan to scan stitching, with the stage checks, on the netlist of release 1.3
compact-place: cpl_order-synth
	@$(MAKE) --no-print-directory place check-floorplan $(COMPACT_VARS)

compact-check-floorplan:
	@$(MAKE) --no-print-directory check-floorplan $(COMPACT_VARS)

compact-cts: compact-place
	@$(MAKE) --no-print-directory cts $(COMPACT_VARS)

compact-route: compact-place
	@$(MAKE) --no-print-directory route $(COMPACT_VARS)

compact-gds: compact-place
	@$(MAKE) --no-print-directory gds $(COMPACT_VARS)

# The placed netlist proved equal to the release 1.3 RTL, the early sign-off on the placed DEF,
# and the four-state check of the release 1.3 RTL after reset
.PHONY: compact-equivalence compact-early compact-xcheck
compact-equivalence: compact-place
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(COMPACT_LAYOUT)/tsf_placed.v RTL_DIR=$(CPL_ORDER_RTL) \
	  SYNTH_DIR=$(CPL_ORDER_SYNTH) EQ_DIR=$(COMPACT_DIR)/equivalence

compact-early: compact-place
	@$(MAKE) --no-print-directory early EARLY_CONFIG=signoff/tsf_compact.toml EARLY_INPUT=$(COMPACT_LAYOUT)/tsf_placed.def \
	  EARLY_DIR=$(COMPACT_DIR)/signoff_early

compact-xcheck: cpl_order-sources
	@$(MAKE) --no-print-directory xcheck XCHECK_RTL_DIR=$(CPL_ORDER_RTL) XCHECK_DIR=$(COMPACT_DIR)/xcheck

# Pictures of the placed and the routed compact layout
compact-placed-picture: compact-place
	@mkdir -p $(COMPACT_LAYOUT)/logs
	@echo "compact-placed-picture: doc/images/tsf_compact_placed.png"
	@$(COMPACT_VARS) LAYOUT_PICTURE=$(CURDIR)/doc/images/tsf_compact_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl > $(COMPACT_LAYOUT)/logs/picture.log 2>&1 \
	  || { tail -5 $(COMPACT_LAYOUT)/logs/picture.log; exit 1; }

compact-picture: compact-gds
	@mkdir -p $(COMPACT_LAYOUT)/logs
	@echo "compact-picture: doc/images/tsf_compact_routed.png"
	@$(COMPACT_VARS) LAYOUT_PICTURE=$(CURDIR)/doc/images/tsf_compact_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/routed_picture.tcl > $(COMPACT_LAYOUT)/logs/routed_picture.log 2>&1 \
	  || { tail -5 $(COMPACT_LAYOUT)/logs/routed_picture.log; exit 1; }

# Own checks of the final compact layout and its hand-off views, each in a folder of its own
COMPACT_RTL := $(CPL_ORDER_RTL)
compact-own-checks:
	@status=0; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(call eco_own_checks,COMPACT) LAYOUT_RELEASE=1.3C || status=1; \
	  done; \
	  exit $$status

# Whole sign-off of release 1.3C, then its own checks; both run even when the first fails
compact-signoff: compact-gds
	@status=0; \
	  signoff run signoff/tsf_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory compact-own-checks || status=1; \
	  exit $$status
