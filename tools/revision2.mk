# Revision 2

REV2_SRC := build/rev2/src
REV2_DIR := $(FLOW_BUILD)/rev2
REV2_SYNTH_DIR := build/rev2/synth
REV2_SYNTH_SOURCES := $(REV2_SRC)/rtl/nephrite_pkg.sv \
  $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(filter-out rtl/nephrite_pkg.sv rtl/clock_gate.sv,$(sort $(wildcard rtl/*.sv)))) \
  $(REV2_SRC)/rtl/asap7/clock_gate.sv

.PHONY: rev2-synth equivalence-rev2-patch equivalence-rev2 scan-shift-rev2 views-rev2

# Synthesis of the patched RTL, the reference of sign-off's equivalence
rev2-synth: $(REV2_SYNTH_DIR)/nephrite_pe.v

$(REV2_SYNTH_DIR)/nephrite_pe.v: $(REV2_SRC)/patched tools/synthesis.tcl constraints/nephrite_pe.func.sdc
	@mkdir -p $(REV2_SYNTH_DIR)
	@echo "rev2-synth: gatesyn on the patched sources, log in $(REV2_SYNTH_DIR)/synth.log"
	@SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synthesis.tcl $(REV2_SYNTH_DIR) $(REV2_SYNTH_SOURCES) \
	  > $(REV2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(REV2_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(REV2_SYNTH_DIR)/synth.log || true

# Patch the base, route the touched nets beside the held ones, and write the views
$(REV2_DIR)/patched.odb: $(REV2_DIR)/edits.tsv flow/rev2_patch.tcl flow/settings.tcl flow/load.tcl
	@echo "rev2-patch: laypnr, log in $(REV2_DIR)/patch.log"
	@$(LAYPNR) -log $(REV2_DIR)/patch.log flow/rev2_patch.tcl > /dev/null 2>&1 \
	  || { tail -20 $(REV2_DIR)/patch.log; exit 1; }
	@grep -h '^rev2:' $(REV2_DIR)/patch.log

$(REV2_DIR)/held_routed.def: $(REV2_DIR)/held.def flow/rev2_route.tcl flow/settings.tcl flow/load.tcl
	@echo "rev2-route: laypnr, log in $(REV2_DIR)/route.log"
	@$(LAYPNR) -log $(REV2_DIR)/route.log flow/rev2_route.tcl > /dev/null 2>&1 \
	  || { tail -20 $(REV2_DIR)/route.log; exit 1; }
	@grep -h 'DRT-0199\|^rev2:' $(REV2_DIR)/route.log | tail -2

$(REV2_DIR)/nephrite_pe.odb: $(REV2_DIR)/spliced.def flow/rev2_final.tcl $(EXTRACTION) $(ROUTE_COMMON)
	@echo "rev2-final: laypnr, log in $(REV2_DIR)/final.log"
	@$(LAYPNR) -log $(REV2_DIR)/final.log flow/rev2_final.tcl > /dev/null 2>&1 \
	  || { tail -20 $(REV2_DIR)/final.log; exit 1; }
	@grep -h '^rev2:' $(REV2_DIR)/final.log
	@head -4 $(REV2_DIR)/timing.rpt

# The patched base before routing, and the revision 2 netlist, against the patched RTL
equivalence-rev2-patch: SYNTH_SOURCES := $(REV2_SYNTH_SOURCES)
equivalence-rev2-patch: SYNTH_DIR := $(REV2_SYNTH_DIR)
equivalence-rev2-patch: $(REV2_DIR)/patched.odb $(REV2_SYNTH_DIR)/nephrite_pe.v
	@perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput (\[15:0\]) scan_out;/wire $$1 scan_out;/' \
	  $(REV2_DIR)/patched.v > $(REV2_DIR)/patched.scan_off.v
	$(call run_equivalence,$(REV2_DIR)/patched.scan_off.v,equivalence_rev2_patch,--remove-port scan_out,echo "constants: {scan_en: 0}";)

equivalence-rev2: SYNTH_SOURCES := $(REV2_SYNTH_SOURCES)
equivalence-rev2: SYNTH_DIR := $(REV2_SYNTH_DIR)
equivalence-rev2: $(REV2_DIR)/nephrite_pe.odb $(REV2_SYNTH_DIR)/nephrite_pe.v
	@perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput (\[15:0\]) scan_out;/wire $$1 scan_out;/' \
	  $(REV2_DIR)/nephrite_pe.v > $(REV2_DIR)/nephrite_pe.scan_off.v
	$(call run_equivalence,$(REV2_DIR)/nephrite_pe.scan_off.v,equivalence_rev2,--remove-port scan_out,echo "constants: {scan_en: 0}";)

# Scan shift through every chain of the revision 2 netlist
scan-shift-rev2: $(REV2_DIR)/nephrite_pe.odb
	$(MAKE) scan-shift SCAN_DIR=build/scan-rev2 SCAN_NETLIST=$(REV2_DIR)/nephrite_pe.v

# Hand-off views of revision 2, beside those of revision 1
views-rev2: $(REV2_DIR)/nephrite_pe.gds
	$(MAKE) views port-timing VIEW_SOURCE=$(REV2_DIR) VIEWS_DIR=$(FLOW_BUILD)/views_rev2
