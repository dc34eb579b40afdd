# Functional ECO of release 1.1: the first-error log
#
# The ECO's RTL and bench changes are patches on the release 1.0 sources. make applies them to
# copies under build/, and rtl/ and tb/ stay as release 1.0 has them.

ECO_NAME    := error_log
ECO_PATCHES := eco/$(ECO_NAME)
ECO_DIR     := build/$(ECO_NAME)
ECO_RTL     := $(ECO_DIR)/rtl
ECO_TB      := $(ECO_DIR)/tb
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_BENCH   := $(ECO_DIR)/bench

.PHONY: eco-sources eco-bench eco-synth

# Copy the 1.0 sources and patch them. The copies are made again only when a source or a patch
# changes, so that synthesis and the layout stages that follow see the same content.
$(eval $(call input_stamp,$(ECO_DIR)/sources.inputs,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
  $(ECO_PATCHES)/rtl.patch $(ECO_PATCHES)/bench.patch,))
$(ECO_DIR)/sources.ok: $(ECO_DIR)/sources.inputs
	@echo "eco: patching copies of rtl/ and tb/ into $(ECO_DIR)"
	@rm -rf $(ECO_RTL) $(ECO_TB) $@
	@mkdir -p $(ECO_DIR)
	@cp -r rtl $(ECO_RTL)
	@cp -r tb $(ECO_TB)
	@patch -s -d $(ECO_DIR) -p1 --no-backup-if-mismatch < $(ECO_PATCHES)/rtl.patch
	@patch -s -d $(ECO_DIR) -p1 --no-backup-if-mismatch < $(ECO_PATCHES)/bench.patch
	@touch $@

eco-sources: $(ECO_DIR)/sources.ok

# Every bench run of release 1.0 and of the log on the patched RTL and bench
ECO_BENCH_RUNS := $(BENCH_RUNS)
-include $(ECO_PATCHES)/bench_runs.mk

eco-bench: eco-sources
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH) BENCH_RTL_DIR=$(ECO_RTL) BENCH_TB_DIR=$(ECO_TB) \
	  BENCH_RUNS='$(ECO_BENCH_RUNS)'

# Synthesis of the patched RTL as for release 1.0; its netlist is the ECO's synthesized netlist.
# The rule stays out of the synthesis call itself, which has a rule of its own for the netlist.
eco-synth: $(ECO_SYNTH)/tsf.v

ifneq ($(SYNTH_DIR),$(ECO_SYNTH))
$(ECO_SYNTH)/tsf.v: eco-sources
	@$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_RTL) SYNTH_DIR=$(ECO_SYNTH)
endif

# The netlist patch's self-check must fail on a reuse of an unequal net and on a swapped gate
.PHONY: eco-patch-fails
eco-patch-fails: flow/eco/patch_netlist.py tests/cases/eco_bad_patch.sh
	@bash tests/cases/eco_bad_patch.sh $(ECO_DIR)/patch_case

# Picture of the changed region: the added cells, the macros and the rerouted nets
.PHONY: eco-picture
eco-picture: doc/images/tsf_error_log_eco.png

doc/images/tsf_error_log_eco.png: $(ECO_LAYOUT)/tsf_final.def $(ECO_LAYOUT)/eco_changes.txt flow/eco/picture.tcl
	@echo "eco-picture: $@"
	@mkdir -p $(ECO_LAYOUT)/logs
	@LAYOUT_DIR=$(ECO_LAYOUT) ECO_PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/eco/picture.tcl > $(ECO_LAYOUT)/logs/picture.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/logs/picture.log; exit 1; }
	@grep "^ECO picture" $(ECO_LAYOUT)/logs/picture.log
	@test -s $@
