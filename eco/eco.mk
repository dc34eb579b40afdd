# Functional ECOs of releases 1.1 (the first-error log), 1.2 (its clear) and 1.3 (completion order
# after a flush-all, and ports held through a short core reset), and the RTL and bench changes of
# releases 1.4 and 1.5, which have new layouts instead
#
# Each ECO's RTL and bench changes are patches on the sources of the release before it. make
# applies them in turn to copies under build/, and rtl/ and tb/ stay as release 1.0 has them.
# The variables of an ECO begin with its prefix: ERROR_LOG_DIR, LOG_CLEAR_LAYOUT and so on.

# Declare the folders and source rules of one ECO
# Arguments: variable prefix, name, folder of the sources that its patches apply to, the stamp
# of those sources (empty for rtl/ and tb/), every patch folder from release 1.1 on.
define eco_sources
$(1)_NAME    := $(2)
$(1)_PATCHES := eco/$(2)
$(1)_DIR     := build/$(2)
$(1)_RTL     := build/$(2)/rtl
$(1)_TB      := build/$(2)/tb
$(1)_SYNTH   := build/$(2)/synth
$(1)_LAYOUT  := build/$(2)/layout
$(1)_BENCH   := build/$(2)/bench

# Copy the sources below and patch them. The copies are made again only when a source or a
# patch changes, so that synthesis and the layout stages that follow see the same content.
$$(eval $$(call input_stamp,build/$(2)/sources.inputs,$$(wildcard rtl/*.sv) $$(wildcard tb/*.sv) \
  $$(foreach folder,$(5),$$(folder)/rtl.patch $$(folder)/bench.patch),))
build/$(2)/sources.ok: build/$(2)/sources.inputs $(4)
	@echo "eco: patching copies of $(3)rtl and $(3)tb into build/$(2)"
	@rm -rf build/$(2)/rtl build/$(2)/tb $$@
	@mkdir -p build/$(2)
	@cp -r $(3)rtl build/$(2)/rtl
	@cp -r $(3)tb build/$(2)/tb
	@patch -s -d build/$(2) -p1 --no-backup-if-mismatch < eco/$(2)/rtl.patch
	@patch -s -d build/$(2) -p1 --no-backup-if-mismatch < eco/$(2)/bench.patch
	@touch $$@

.PHONY: $(2)-sources $(2)-bench $(2)-synth
$(2)-sources: build/$(2)/sources.ok

# Every bench run of the release on the patched RTL and bench
$(2)-bench: $(2)-sources
	@$$(MAKE) --no-print-directory bench BENCH_DIR=build/$(2)/bench BENCH_RTL_DIR=build/$(2)/rtl \
	  BENCH_TB_DIR=build/$(2)/tb BENCH_RUNS='$$($(1)_BENCH_RUNS)'

# Synthesis of the patched RTL as for release 1.0; its netlist is the ECO's synthesized netlist.
# The rule stays out of the synthesis call itself, which has a rule of its own for the netlist.
$(2)-synth: build/$(2)/synth/tsf.v

ifneq ($$(SYNTH_DIR),build/$(2)/synth)
build/$(2)/synth/tsf.v: $(2)-sources
	@$$(MAKE) --no-print-directory synth RTL_DIR=build/$(2)/rtl SYNTH_DIR=build/$(2)/synth
endif
endef

# Each bench_runs.mk sets ECO_BENCH_RUNS, which is then kept under the ECO's prefix
ECO_BENCH_RUNS := $(BENCH_RUNS)
include eco/error_log/bench_runs.mk
ERROR_LOG_BENCH_RUNS := $(ECO_BENCH_RUNS)
include eco/log_clear/bench_runs.mk
LOG_CLEAR_BENCH_RUNS := $(ECO_BENCH_RUNS)
include eco/cpl_order/bench_runs.mk
CPL_ORDER_BENCH_RUNS := $(ECO_BENCH_RUNS)
include eco/fixes/bench_runs.mk
FIXES_BENCH_RUNS := $(ECO_BENCH_RUNS)
include eco/mbist_fall/bench_runs.mk
MBIST_FALL_BENCH_RUNS := $(ECO_BENCH_RUNS)

$(eval $(call eco_sources,ERROR_LOG,error_log,,,eco/error_log))
$(eval $(call eco_sources,LOG_CLEAR,log_clear,build/error_log/,build/error_log/sources.ok,eco/error_log eco/log_clear))
# The capture leaf of the worst hold hop of release 1.2 (+6.7 ps, FF, shift) takes no new flop
CPL_ORDER_HELD_LEAVES := clknet_leaf_238_clk_core

# The patch of release 1.3 is large enough that its repair shifts start cells unless they are locked
CPL_ORDER_LOCK_REPAIR := 1

$(eval $(call eco_sources,CPL_ORDER,cpl_order,build/log_clear/,build/log_clear/sources.ok,eco/error_log eco/log_clear eco/cpl_order))

# Release 1.4 mends six faults of release 1.3 in its RTL and bench, and has a new layout (flow/layouts.mk)
$(eval $(call eco_sources,FIXES,fixes,build/cpl_order/,build/cpl_order/sources.ok,eco/error_log eco/log_clear eco/cpl_order eco/fixes))

# Release 1.5 mends the fall of mbist_mode in the RTL of release 1.4, and has a new layout
$(eval $(call eco_sources,MBIST_FALL,mbist_fall,build/fixes/,build/fixes/sources.ok,eco/error_log eco/log_clear eco/cpl_order eco/fixes eco/mbist_fall))

# Names of release 1.1's targets from before release 1.2
.PHONY: eco-sources eco-bench eco-synth
eco-sources: error_log-sources
eco-bench: error_log-bench
eco-synth: error_log-synth

# The netlist patch's self-check must fail on a reuse of an unequal net, on a swapped gate and on
# a register whose change only a rare input shows, and the patch must stop on a proof that its
# time limit leaves undecided
.PHONY: eco-patch-fails
eco-patch-fails: flow/eco/patch_netlist.py tests/cases/eco_bad_patch.sh tests/cases/eco_hard_miter.py
	@bash tests/cases/eco_bad_patch.sh build/eco_patch_case

# Picture of an ECO's changed region: the added cells, the macros and the rerouted nets
# Arguments: variable prefix, name
define eco_picture
.PHONY: $(2)-picture
$(2)-picture: doc/images/tsf_$(2)_eco.png

doc/images/tsf_$(2)_eco.png: $$($(1)_LAYOUT)/tsf_final.def $$($(1)_LAYOUT)/eco_changes.txt flow/eco/picture.tcl
	@echo "eco-picture: $$@"
	@mkdir -p $$($(1)_LAYOUT)/logs
	@LAYOUT_DIR=$$($(1)_LAYOUT) ECO_PICTURE=$$(CURDIR)/$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/eco/picture.tcl > $$($(1)_LAYOUT)/logs/picture.log 2>&1 \
	  || { tail -5 $$($(1)_LAYOUT)/logs/picture.log; exit 1; }
	@grep "^ECO picture" $$($(1)_LAYOUT)/logs/picture.log
	@test -s $$@
endef

$(eval $(call eco_picture,ERROR_LOG,error_log))
$(eval $(call eco_picture,LOG_CLEAR,log_clear))
$(eval $(call eco_picture,CPL_ORDER,cpl_order))

.PHONY: eco-picture
eco-picture: error_log-picture
