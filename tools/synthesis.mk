# Synthesis

FLOW_BUILD ?= build/flow
export FLOW_BUILD
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_THREADS ?= 8

# The package comes first, and the ASAP7 clock gate replaces the portable one.
SYNTH_SOURCES := rtl/nephrite_pkg.sv \
  $(filter-out rtl/nephrite_pkg.sv rtl/clock_gate.sv,$(sort $(wildcard rtl/*.sv))) \
  rtl/asap7/clock_gate.sv $(SYNTH_EXTRA_SOURCES)

.PHONY: synth
synth: $(SYNTH_DIR)/nephrite_pe.v

$(SYNTH_DIR)/nephrite_pe.v: tools/synthesis.tcl constraints/nephrite_pe.func.sdc $(SYNTH_SOURCES)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: gatesyn on $(words $(SYNTH_SOURCES)) sources, log in $(SYNTH_DIR)/synth.log"
	@SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synthesis.tcl $(SYNTH_DIR) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log || true
	@echo "synth: wrote $@ and $(SYNTH_DIR)/cells.rpt"
