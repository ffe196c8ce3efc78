# Simulation

SIM_DIR := build/tb
SIM_THREADS ?= 2
BENCH_PERIOD_NS ?= 0.851
BENCH_SEED ?= 1

# The package comes first, and the portable clock gate stands in for the cell
SIM_RTL := rtl/nephrite_pkg.sv \
  $(filter-out rtl/nephrite_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/models/*.sv))
BENCH_SOURCES := $(SIM_RTL) tb/nephrite_pe_tb_pkg.sv tb/nephrite_pe_tb.sv

# One entry a run, each given +period_ns last
BENCH_RUNS := workload registers core_reset config_reset both_resets framing operand_checks arithmetic sequencer \
  random_programs flow image_entries
JOB_RUNS := job_bls job_bn

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --quiet-stats --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
BENCH_BINARY := $(SIM_DIR)/verilator/Vnephrite_pe_tb

# Pass only a run whose last line of its own is BENCH PASS
define bench_verdict
grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1)
endef

.PHONY: bench-build bench-runs bench-poppy full-jobs reset-x

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) --top-module nephrite_pe_tb -Mdir $(SIM_DIR)/verilator -j $(SIM_THREADS) \
	  $(BENCH_SOURCES) > $(SIM_DIR)/verilator.log 2>&1 || { tail -30 $(SIM_DIR)/verilator.log; exit 1; }

# Every sign-off run in Verilator
bench-runs: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  timeout 300 $(BENCH_BINARY) +verilator+seed+$(BENCH_SEED) +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(SIM_DIR)/run.$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call bench_verdict,$(SIM_DIR)/run.$$run.log); then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf 'bench-runs: %-16s %-4s %6.1f s  %s\n' $$run $$verdict $$seconds "$$(grep -h '^FIGURE' $(SIM_DIR)/run.$$run.log)"; \
	done; \
	exit $$failed

# The same runs in the four-state simulator
bench-poppy:
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  timeout 1800 poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(BENCH_SEED) --top nephrite_pe_tb \
	    $(BENCH_SOURCES) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/poppy/run.$$run.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && $(call bench_verdict,$(SIM_DIR)/poppy/run.$$run.log); then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  echo "bench-poppy: $$run $$verdict"; \
	done; \
	exit $$failed

# Full jobs on both curves, outside the sign-off list
full-jobs: $(BENCH_BINARY)
	@failed=0; \
	for run in $(JOB_RUNS); do \
	  timeout 3600 $(BENCH_BINARY) +verilator+seed+$(BENCH_SEED) +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(SIM_DIR)/run.$$run.log 2>&1; \
	  if $(call bench_verdict,$(SIM_DIR)/run.$$run.log); then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  echo "full-jobs: $$run $$verdict"; \
	done; \
	exit $$failed

# Four-state reset check, which fails on any X or Z at a control output
reset-x:
	@mkdir -p $(SIM_DIR)/reset_x
	@timeout 600 poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top reset_x_tb $(SIM_RTL) tb/reset_x_tb.sv \
	  > $(SIM_DIR)/reset_x/run.log 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && grep -v '^ *$$' $(SIM_DIR)/reset_x/run.log | tail -n 1 | grep -qx 'RESET X PASS'; then \
	  echo "reset-x: pass"; \
	else \
	  tail -20 $(SIM_DIR)/reset_x/run.log; echo "reset-x: FAIL (exit $$code)"; exit 1; \
	fi
