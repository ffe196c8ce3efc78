# Equivalence of the synthesized netlist and the RTL

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level down.
EQUIVALENCE_DIR = $(realpath $(FLOW_BUILD))/equivalence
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

.PHONY: equivalence

equivalence: $(SYNTH_DIR)/nephrite_pe.v
	@mkdir -p $(FLOW_BUILD)/equivalence
	@rm -rf $(EQUIVALENCE_DIR)/inputs && mkdir -p $(EQUIVALENCE_DIR)/inputs
	@echo "equivalence: writing the RTL reference"
	@gatesyn ref --top nephrite_pe $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  --findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v $(SYNTH_SOURCES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@cp $(SYNTH_DIR)/nephrite_pe.v $(EQUIVALENCE_DIR)/inputs/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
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
	   echo "log_file: 'eqcheck.log'"; } > $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence: checking, log in $(EQUIVALENCE_DIR)/eqcheck.log"
	@cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; exit $$status
