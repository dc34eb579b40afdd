# Top-level testbench on the RTL

BENCH_DIR     := build/bench
BENCH_RTL_DIR := rtl
BENCH_TB_DIR  := tb
BENCH_RTL     := $(BENCH_RTL_DIR)/tsf_pkg.sv \
                 $(filter-out $(BENCH_RTL_DIR)/tsf_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))
BENCH_SOURCES := $(BENCH_RTL) $(sort $(wildcard tests/models/*.sv)) $(sort $(wildcard $(BENCH_TB_DIR)/*.sv))
BENCH_RUNS    := +test=workload \
                 +test=latency \
                 +test=mbist \
                 "+test=mbist_stuck +sram_stuck=6,77,13,1" \
                 "+test=mbist_stuck +sram_stuck=0,7,13,0:1,22,20,1:2,37,27,0:3,52,0,1:4,67,7,0:5,82,14,1:6,97,21,0:7,112,28,1:8,127,1,0:9,142,8,1:10,157,15,0:11,172,22,1:12,187,29,0:13,202,2,1:14,217,9,0:15,232,16,1" \
                 +test=core_reset \
                 +test=ring_reset \
                 +test=inactive \
                 +test=directed \
                 +test=backpressure \
                 "+test=random +seed=1" \
                 "+test=random +seed=2"

.PHONY: bench bench-mutant

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tsf_tb --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# Run each case with its own log. A run passes only when its last line is BENCH PASS.
bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -c 'a-zA-Z0-9=\n' '_'); \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/obj/bench $$run +period_ns=1.0 > $(BENCH_DIR)/$$name.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^$$' $(BENCH_DIR)/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf '%-5s %-40s %6d ms  %s\n' $$verdict "$$run" $$milliseconds "$$last"; \
	  grep '^FIGURE ' $(BENCH_DIR)/$$name.log | sed 's/^/      /'; \
	done; \
	exit $$failed

# Run the bench on a patched copy of the RTL, such as tests/cases/mutant_91_inactive_victim.patch.
# The target passes only when some run fails, and BENCH_RUNS may name the runs to repeat.
MUTANT     ?=
MUTANT_DIR := $(BENCH_DIR)/$(basename $(notdir $(MUTANT)))

bench-mutant:
	@test -f "$(MUTANT)" || (echo "bench-mutant: name a patch with MUTANT="; exit 1)
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	cp -r rtl $(MUTANT_DIR)/rtl
	patch -s -d $(MUTANT_DIR) -p1 < $(MUTANT)
	$(MAKE) --no-print-directory $(MUTANT_DIR)/obj/bench BENCH_DIR=$(MUTANT_DIR) BENCH_RTL_DIR=$(MUTANT_DIR)/rtl
	@if $(MAKE) --no-print-directory bench BENCH_DIR=$(MUTANT_DIR) BENCH_RTL_DIR=$(MUTANT_DIR)/rtl; then \
	  echo "bench-mutant: $(MUTANT) survived, every run passed"; exit 1; \
	else \
	  echo "bench-mutant: $(MUTANT) caught"; \
	fi
