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

# Scan shift through every chain of the placed netlist, outside the sign-off list
SCAN_DIR := build/scan
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_NETLIST ?= $(FLOW_BUILD)/place/nephrite_pe.v
SCAN_FLOW_LOG ?= $(FLOW_BUILD)/place/place.log
SCAN_BROKEN_CHAIN ?= 3
SCAN_BROKEN_POSITION ?= 700
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

define scan_sim
timeout 300 poppy sim --timescale 1ns/1ps -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
  --top scan_shift_tb $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v $(SCAN_DIR)/models/*.v $(sort $(wildcard rtl/models/*.sv)) \
  $(1) tb/scan_shift_tb.sv +chains=$(SCAN_DIR)/chains.txt +seed=$(SCAN_SEED)
endef

.PHONY: scan-prepare scan-shift scan-shift-negative scan-shift-routed

# The same shift through every chain of the routed netlist, with the tree and repair buffers
scan-shift-routed: $(FLOW_BUILD)/detail_route/nephrite_pe.odb
	$(MAKE) scan-shift SCAN_DIR=build/scan-routed SCAN_NETLIST=$(FLOW_BUILD)/detail_route/nephrite_pe.v

# Copy the netlist (the placed one unless SCAN_NETLIST names another), which the
# flow may rewrite, and trace its chains against the stitching report of placement
# The kit models RVT cells only, so the LVT and SLVT cells are renamed copies of them.
scan-prepare:
	@mkdir -p $(SCAN_DIR)/place $(SCAN_DIR)/models
	@echo "scan-prepare: copying $(SCAN_NETLIST)"
	@cp $(SCAN_NETLIST) $(SCAN_DIR)/place/nephrite_pe.v.part
	@mv $(SCAN_DIR)/place/nephrite_pe.v.part $(SCAN_DIR)/place/nephrite_pe.v
	@cp $(SCAN_FLOW_LOG) $(SCAN_DIR)/place/place.log
	@for flavour in L SL; do \
	  for file in $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file \
	      > $(SCAN_DIR)/models/$$(basename $$file .v | sed "s/RVT/$$flavour/").v; \
	  done; \
	done
	@echo "scan-prepare: tracing the chains"
	@$(PYTHON) scripts/scan_chains.py extract $(SCAN_DIR)/place/nephrite_pe.v -o $(SCAN_DIR)/chains.txt \
	  --order $(SCAN_DIR)/chains.order --flow-log $(SCAN_DIR)/place/place.log > $(SCAN_DIR)/chains.log; \
	echo $$? > $(SCAN_DIR)/chains.status; \
	cat $(SCAN_DIR)/chains.log
	@test -s $(SCAN_DIR)/chains.txt

scan-shift: scan-prepare
	@echo "scan-shift: simulating"
	@start=$$(date +%s); \
	$(call scan_sim,$(SCAN_DIR)/place/nephrite_pe.v) > $(SCAN_DIR)/run.log 2>&1; \
	code=$$?; \
	grep '^scan: chain' $(SCAN_DIR)/run.log; \
	last=$$(grep -v '^ *$$' $(SCAN_DIR)/run.log | tail -n 1); \
	traced=$$(cat $(SCAN_DIR)/chains.status); \
	echo "scan-shift: $$last in $$(( $$(date +%s) - start )) s"; \
	if [ "$$traced" = 0 ] && [ $$code -eq 0 ] && echo "$$last" | grep -qE '^[0-9]+ passed, 0 failed$$'; then \
	  echo "scan-shift: pass"; \
	else \
	  echo "scan-shift: FAIL (trace exit $$traced, simulation exit $$code)"; exit 1; \
	fi

# Bypass one flop in a copy, which must fail that chain and change no other result
scan-shift-negative: scan-prepare
	@mkdir -p $(SCAN_DIR)/broken
	@$(PYTHON) scripts/scan_chains.py break $(SCAN_DIR)/place/nephrite_pe.v -o $(SCAN_DIR)/broken/nephrite_pe.v \
	  --chain $(SCAN_BROKEN_CHAIN) --position $(SCAN_BROKEN_POSITION)
	@$(PYTHON) scripts/scan_chains.py extract $(SCAN_DIR)/broken/nephrite_pe.v -o $(SCAN_DIR)/broken/chains.txt \
	  > $(SCAN_DIR)/broken/chains.log; \
	traced=$$?; \
	grep -E "chain +$(SCAN_BROKEN_CHAIN) |on no chain" $(SCAN_DIR)/broken/chains.log; \
	echo "scan-shift-negative: simulating the intact and the broken netlist"; \
	$(call scan_sim,$(SCAN_DIR)/place/nephrite_pe.v) > $(SCAN_DIR)/broken/intact.log 2>&1; \
	$(call scan_sim,$(SCAN_DIR)/broken/nephrite_pe.v) > $(SCAN_DIR)/broken/run.log 2>&1; \
	code=$$?; \
	grep -E '^scan: chain +$(SCAN_BROKEN_CHAIN) ' $(SCAN_DIR)/broken/intact.log $(SCAN_DIR)/broken/run.log; \
	changed=$$(diff <(grep '^scan: chain' $(SCAN_DIR)/broken/intact.log) <(grep '^scan: chain' $(SCAN_DIR)/broken/run.log) | \
	  grep '^>'); \
	echo "scan-shift-negative: $$(echo "$$changed" | grep -c '^>') chain results changed"; \
	if [ $$traced -ne 0 ] && [ $$code -ne 0 ] && [ $$(echo "$$changed" | grep -c '^>') -eq 1 ] && \
	  echo "$$changed" | grep -qE '^> scan: chain +$(SCAN_BROKEN_CHAIN) FAIL'; then \
	  echo "scan-shift-negative: pass, chain $(SCAN_BROKEN_CHAIN) alone changed and fails"; \
	else \
	  echo "scan-shift-negative: FAIL (trace exit $$traced, simulation exit $$code)"; exit 1; \
	fi
