# Equivalence of netlists and the RTL

FLOW_BUILD ?= build/flow
SYNTH_DIR ?= $(FLOW_BUILD)/synth

EQUIVALENCE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQUIVALENCE_LIB_DIR)/fakeregfile_128x64.lib \
  $(EQUIVALENCE_LIB_DIR)/fakeram_256x128.lib
EQUIVALENCE_WALL ?= 1800
EQUIVALENCE_COMMA := ,
EQUIVALENCE_EMPTY :=
EQUIVALENCE_SPACE := $(EQUIVALENCE_EMPTY) $(EQUIVALENCE_EMPTY)
EQUIVALENCE_LIB_LIST := $(subst $(EQUIVALENCE_SPACE),$(EQUIVALENCE_COMMA)$(EQUIVALENCE_SPACE),$(strip $(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)')))

# Run one check: $(1) netlist, $(2) folder under the build folder, $(3) more
# options for the reference, $(4) more lines for the job file.
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level down.
define run_equivalence
	@mkdir -p $(FLOW_BUILD)/$(2)
	@rm -rf $(realpath $(FLOW_BUILD))/$(2)/inputs && mkdir -p $(realpath $(FLOW_BUILD))/$(2)/inputs
	@echo "$(2): writing the RTL reference"
	@cd $(realpath $(FLOW_BUILD))/$(2) && gatesyn ref --top nephrite_pe --threads $(SYNTH_THREADS) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(3) \
	  --findings inputs/findings.txt -o inputs/reference.v $(abspath $(SYNTH_SOURCES)) \
	  > reference.log 2>&1 || { tail -20 reference.log; exit 1; }
	@cp $(1) $(realpath $(FLOW_BUILD))/$(2)/inputs/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(realpath $(FLOW_BUILD))/$(2)/inputs/stages
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	   echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'nephrite_pe'"; \
	   echo "verilog_design2_top: 'nephrite_pe'"; \
	   echo "liberty_files: [$(EQUIVALENCE_LIB_LIST)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'cfg_clk']"; \
	   echo "control_rule: off"; \
	   echo "hints: ['inputs/stages']"; \
	   echo "threads: $(SYNTH_THREADS)"; \
	   echo "budget_wall_s: $(EQUIVALENCE_WALL)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; \
	   $(4) } > $(realpath $(FLOW_BUILD))/$(2)/job.yaml
	@echo "$(2): checking, log in $(realpath $(FLOW_BUILD))/$(2)/eqcheck.log"
	@cd $(realpath $(FLOW_BUILD))/$(2) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; exit $$status
endef

.PHONY: equivalence equivalence-place

equivalence: $(SYNTH_DIR)/nephrite_pe.v
	$(call run_equivalence,$(SYNTH_DIR)/nephrite_pe.v,equivalence,,)

# The placed netlist holds the scan chains. scan_en is held low, and the scan
# outputs, which the RTL ties low, are taken off both sides.
equivalence-place: $(FLOW_BUILD)/place/nephrite_pe.odb
	@perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput (\[15:0\]) scan_out;/wire $$1 scan_out;/' \
	  $(FLOW_BUILD)/place/nephrite_pe.v > $(FLOW_BUILD)/place/nephrite_pe.scan_off.v
	$(call run_equivalence,$(FLOW_BUILD)/place/nephrite_pe.scan_off.v,equivalence_place,--remove-port scan_out,echo "constants: {scan_en: 0}";)

# The routed netlist carries the scan chains and the repair's buffers
.PHONY: equivalence-route
equivalence-route: $(FLOW_BUILD)/detail_route/nephrite_pe.odb
	@perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput (\[15:0\]) scan_out;/wire $$1 scan_out;/' \
	  $(FLOW_BUILD)/detail_route/nephrite_pe.v > $(FLOW_BUILD)/detail_route/nephrite_pe.scan_off.v
	$(call run_equivalence,$(FLOW_BUILD)/detail_route/nephrite_pe.scan_off.v,equivalence_route,--remove-port scan_out,echo "constants: {scan_en: 0}";)
