# New layouts in the compact outline
#
# Release 1.3C lays out the netlist of release 1.3, release 1.4 its own netlist and release 1.5 its
# own, each built by the stage scripts of release 1.0 with the outline, keep-out, pin span and macro
# plan of layout release 1.3C (flow/settings.tcl).

# Declare the targets of one layout
# Arguments: variable prefix and target name of the layout, variable prefix and name of the release
# whose RTL and netlist it takes, its sign-off configuration.
define new_layout
$(1)_VARS := LAYOUT_DIR=$$($(1)_LAYOUT) LAYOUT_NETLIST=$$($(3)_SYNTH)/tsf.v LAYOUT_RELEASE=1.3C

.PHONY: $(2)-place $(2)-check-floorplan $(2)-check-floorplan-bad $(2)-cts $(2)-route $(2)-gds \
  $(2)-picture $(2)-placed-picture $(2)-equivalence $(2)-early $(2)-xcheck $(2)-own-checks $(2)-signoff

# Floorplan to scan stitching, with the stage checks
$(2)-place: $(4)-synth
	@$$(MAKE) --no-print-directory place check-floorplan $$($(1)_VARS)

$(2)-check-floorplan:
	@$$(MAKE) --no-print-directory check-floorplan $$($(1)_VARS)

# The floorplan and stage checks on faulty copies of the placed layout
$(2)-check-floorplan-bad: $(2)-place
	@$$(MAKE) --no-print-directory check-floorplan-bad $$($(1)_VARS)

$(2)-cts: $(2)-place
	@$$(MAKE) --no-print-directory cts $$($(1)_VARS)

$(2)-route: $(2)-place
	@$$(MAKE) --no-print-directory route $$($(1)_VARS)

$(2)-gds: $(2)-place
	@$$(MAKE) --no-print-directory gds $$($(1)_VARS)

# The placed netlist proved equal to its RTL, and the early sign-off on the placed DEF
$(2)-equivalence: $(2)-place
	@$$(MAKE) --no-print-directory equivalence EQ_NETLIST=$$($(1)_LAYOUT)/tsf_placed.v RTL_DIR=$$($(3)_RTL) \
	  SYNTH_DIR=$$($(3)_SYNTH) EQ_DIR=$$($(1)_DIR)/equivalence

$(2)-early: $(2)-place
	@$$(MAKE) --no-print-directory early EARLY_CONFIG=$(5) EARLY_INPUT=$$($(1)_LAYOUT)/tsf_placed.def \
	  EARLY_DIR=$$($(1)_DIR)/signoff_early

# Four-state check of the RTL after reset
$(2)-xcheck: $(4)-sources
	@$$(MAKE) --no-print-directory xcheck XCHECK_RTL_DIR=$$($(3)_RTL) XCHECK_DIR=$$($(1)_DIR)/xcheck

# Pictures of the placed and the routed layout
$(2)-placed-picture: $(2)-place
	@mkdir -p $$($(1)_LAYOUT)/logs
	@echo "$(2)-placed-picture: doc/images/tsf_$(2)_placed.png"
	@$$($(1)_VARS) LAYOUT_PICTURE=$$(CURDIR)/doc/images/tsf_$(2)_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl > $$($(1)_LAYOUT)/logs/picture.log 2>&1 \
	  || { tail -5 $$($(1)_LAYOUT)/logs/picture.log; exit 1; }

$(2)-picture: $(2)-gds
	@mkdir -p $$($(1)_LAYOUT)/logs
	@echo "$(2)-picture: doc/images/tsf_$(2)_routed.png"
	@$$($(1)_VARS) LAYOUT_PICTURE=$$(CURDIR)/doc/images/tsf_$(2)_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/routed_picture.tcl > $$($(1)_LAYOUT)/logs/routed_picture.log 2>&1 \
	  || { tail -5 $$($(1)_LAYOUT)/logs/routed_picture.log; exit 1; }

# Own checks of the final layout and its hand-off views, each in a folder of its own
$(2)-own-checks:
	@status=0; \
	  for check in $$(OWN_CHECKS); do \
	    $$(MAKE) --no-print-directory $$$$check $$(call eco_own_checks,$(1)) LAYOUT_RELEASE=1.3C || status=1; \
	  done; \
	  exit $$$$status

# Whole sign-off, then the own checks; both run even when the first fails
$(2)-signoff: $(2)-gds
	@status=0; \
	  signoff run $(5) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) || status=1; \
	  $$(MAKE) --no-print-directory $(2)-own-checks || status=1; \
	  exit $$$$status
endef

# Release 1.3C: the netlist of release 1.3
COMPACT_DIR    := build/compact
COMPACT_LAYOUT := $(COMPACT_DIR)/layout
COMPACT_RTL    := $(CPL_ORDER_RTL)
$(eval $(call new_layout,COMPACT,compact,CPL_ORDER,cpl_order,signoff/tsf_compact.toml))

# Release 1.4: six faults of release 1.3 mended
$(eval $(call new_layout,FIXES,fixes,FIXES,fixes,signoff/tsf_fixes.toml))

# Release 1.5: the sweep after the fall of mbist_mode waits for what the ports took
$(eval $(call new_layout,MBIST_FALL,mbist_fall,MBIST_FALL,mbist_fall,signoff/tsf_mbist_fall.toml))
