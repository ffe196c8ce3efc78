# Nephrite-PE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/nephrite_pe.toml
SIGNOFF_JOBS ?= 8
THREADS ?= 4

.DEFAULT_GOAL := help

# Tool recipes
include $(sort $(wildcard tools/*.mk))

.PHONY: help ci test-model test-scripts image check-image test-unit bench bench-ci full-jobs early vt-mix figures check-route

help:
	@echo "make ci          everything that continuous integration runs"
	@echo "make test-model  reference model and assembler tests"
	@echo "make image       rebuild the microcode image and vectors in tests/cases"
	@echo "make test-unit   unit testbenches"
	@echo "make bench       sign-off bench on the RTL"
	@echo "make synth, floorplan, place, cts, global-route, detail-route   the layout flow"
	@echo "make check-route  router violations and slack in both modes of the routed design (-eco, -rev2: of the others)"
	@echo "make pin-plan    write flow/pin_plan.tsv from the floorplan's edge spans; check-pin-plan compares it"
	@echo "make check-pins  the routed pins against the pin plan (check-pins-eco: the ECO's)"
	@echo "make lane-spread each lane's spread and pieces, placed and routed"
	@echo "make figures     the document figures from the last flow run"
	@echo "make gds         the final views and the GDS"
	@echo "make vt-mix-routed   the Vt mix of the routed design, judged"
	@echo "make eco         the leakage-recovery ECO on the routed design, with its GDS and Vt-mix report"
	@echo "make views       the hand-off views of the ECO's design: GDS, abstract LEF, Liberty for each corner,"
	@echo "                 netlist, SPEF, the SDC of each mode and the Vt-mix report"
	@echo "make port-timing the port budgets timed on the Liberty views at the slow and fast corners"
	@echo "make scan-shift-routed   the scan shift simulation on the routed netlist"
	@echo "make spare-map   the spare clusters of the routed design: map, counts, leakage and the farthest cell"
	@echo "make rev2        revision 2, the metal-only ECO on the leakage ECO's database (rev2-sources: the patched copies)"
	@echo "make bench-rev2, equivalence-rev2, scan-shift-rev2, check-pins-rev2, views-rev2   its checks and views"
	@echo "make signoff     the whole sign-off of the frozen design, the leakage ECO and revision 2, with the project's own scripts"

# Model
test-model:
	$(PYTHON) -m pytest -q model/tests

# Project scripts on their own small cases
test-scripts:
	$(PYTHON) -m pytest -q tests/vt_mix tests/floorplan tests/route_check tests/pins tests/units tests/drc_windows tests/macro_power \
	  tests/spare_map tests/base_digest tests/spare_bind tests/metal_route
	bash tests/enable_slack/run.sh build/tests/enable_slack

image:
	$(PYTHON) -m model.build --out tests/cases

check-image:
	@mkdir -p build/image
	$(PYTHON) -m model.build --out build/image
	@for file in build/image/*.hex; do \
	  cmp "$$file" "tests/cases/$$(basename $$file)" || { echo "check-image: $$file differs from tests/cases, run make image"; exit 1; }; \
	done
	@echo "check-image: tests/cases matches the model"

# Unit tests
test-unit:
	bash tests/unit/run_datapath.sh
	bash tests/unit/run_io.sh
	bash tests/unit/run_core.sh
	bash tests/unit/run_macro_clocks.sh
	bash tests/unit/run_macro_clocks_negative.sh

# Sign-off bench and its early checks
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# The goals include the die area, which the placement check measures on the final DEF
bench-ci: $(FLOW_BUILD)/final/nephrite_pe.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,placement,goals \
	  --out build/signoff/bench

early: $(PLACE_DIR)/nephrite_pe.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACE_DIR)/nephrite_pe.def --out build/signoff/early

# Vt mix of the placed design, reported and not judged until the leakage ECO
vt-mix: $(PLACE_DIR)/nephrite_pe.odb
	$(PYTHON) scripts/vt_mix.py --report-only $(PLACE_DIR)/nephrite_pe.def | tee $(PLACE_DIR)/vt_mix.rpt

# Vt mix of the routed design, judged against the product mix
.PHONY: vt-mix-routed
vt-mix-routed: $(FLOW_BUILD)/final/nephrite_pe.odb
	set -o pipefail; $(PYTHON) scripts/vt_mix.py $(FLOW_BUILD)/final/nephrite_pe.def | tee $(FLOW_BUILD)/final/vt_mix.rpt

# Figures of the documents, from the floorplan and the routed design of the last flow run (needs ImageMagick)
figures: $(FLOW_BUILD)/detail_route/nephrite_pe.odb
	@mkdir -p build/figures doc/figures
	PICTURE_DEF=$(FLOORPLAN_DIR)/nephrite_pe.def PICTURE_PNG=$(CURDIR)/doc/figures/floorplan.png PICTURE_WIDTH=360 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > build/figures/floorplan.log 2>&1
	PICTURE_DEF=$(FLOW_BUILD)/detail_route/nephrite_pe.def PICTURE_PNG=$(CURDIR)/build/figures/layout.png PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > build/figures/layout.log 2>&1
	convert build/figures/layout.png -resize 420x -colors 32 -strip doc/figures/layout.png
	$(PYTHON) scripts/units.py --netlist $(FLOW_BUILD)/synth/nephrite_pe.v --def $(PLACE_DIR)/nephrite_pe.def \
	  --def $(FLOW_BUILD)/detail_route/nephrite_pe.def --png doc/figures/units.png

# Router violations, overflow and extracted slack in both modes, against the open items
# The leakage ECO routes nothing, so only its timing is judged.
.PHONY: check-route-eco check-route-rev2
check-route: $(DETAIL_ROUTE_DIR)/nephrite_pe.odb $(DETAIL_ROUTE_DIR)/shift_timing.rpt
	$(PYTHON) scripts/check_route.py $(DETAIL_ROUTE_DIR) --congestion $(GLOBAL_ROUTE_DIR)/congestion.rpt \
	  --adjustment $$(sed -n 's/^set route_adjustment //p' flow/settings.tcl)

check-route-eco: $(ECO_DIR)/nephrite_pe.odb $(ECO_DIR)/shift_timing.rpt
	$(PYTHON) scripts/check_route.py $(ECO_DIR) --name eco --no-drc

check-route-rev2: $(REV2_DIR)/nephrite_pe.odb $(REV2_DIR)/shift_timing.rpt
	$(PYTHON) scripts/check_route.py $(REV2_DIR) --name rev2 --drc route_drc.rpt --congestion $(REV2_DIR)/route_congestion.rpt

# Lane groups and pins
# The floorplan reads each lane's cells, labelled from the synthesized netlist,
# and the pin plan; placement and the later steps join added cells to the
# lanes' groups where the arrangement gives the lanes regions.
$(FLOORPLAN_DIR)/lane_groups.tsv: $(FLOW_BUILD)/synth/nephrite_pe.v scripts/units.py
	@mkdir -p $(FLOORPLAN_DIR)
	$(PYTHON) scripts/units.py --netlist $< --groups $@ > $(FLOORPLAN_DIR)/lane_groups.log

$(FLOORPLAN_DIR)/nephrite_pe.odb: $(FLOORPLAN_DIR)/lane_groups.tsv flow/lane_regions.tcl flow/pins.tcl flow/pin_plan.tsv
$(PLACE_DIR)/nephrite_pe.odb $(CTS_DIR)/nephrite_pe.odb $(GLOBAL_ROUTE_DIR)/nephrite_pe.odb: flow/lane_groups.tcl

# Pin plan from the floorplan's edge spans, and the routed pins against it
.PHONY: pin-plan check-pin-plan check-pins check-pins-eco
pin-plan:
	$(PYTHON) scripts/pin_plan.py --def $(FLOW_BUILD)/floorplan/nephrite_pe.def --plan flow/pin_plan.tsv

check-pin-plan:
	$(PYTHON) scripts/pin_plan.py --def $(FLOW_BUILD)/floorplan/nephrite_pe.def --plan flow/pin_plan.tsv --check

check-pins: $(FLOW_BUILD)/detail_route/nephrite_pe.odb
	$(PYTHON) scripts/check_pins.py --plan flow/pin_plan.tsv $(FLOW_BUILD)/detail_route/nephrite_pe.def

check-pins-eco: $(ECO_DIR)/nephrite_pe.odb
	$(PYTHON) scripts/check_pins.py --plan flow/pin_plan.tsv $(ECO_DIR)/nephrite_pe.def

# Each lane's spread and the pieces that it falls into, placed and routed
.PHONY: lane-spread
lane-spread: $(FLOW_BUILD)/detail_route/nephrite_pe.odb
	$(PYTHON) scripts/units.py --def $(PLACE_DIR)/nephrite_pe.def --def $(FLOW_BUILD)/detail_route/nephrite_pe.def \
	  --spread --pieces | tee $(FLOW_BUILD)/detail_route/lane_spread.rpt

# Final GDS, streamed by KLayout
PYTHON_EXE ?= python3
.PHONY: gds signoff
gds: $(FLOW_BUILD)/final/nephrite_pe.gds

$(FLOW_BUILD)/final/nephrite_pe.gds: $(FLOW_BUILD)/final/nephrite_pe.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FLOW_BUILD)/final/nephrite_pe.def --out $@

# Whole sign-off from a clean checkout, with the project's own scripts (outside CI):
# the frozen design, then the leakage-recovery ECO with its hand-off views, then
# revision 2 with its own. The ECOs' leakage goals are judged at TT in their
# whole runs and at SS in runs of the power check; revision 2's SS run adds the
# frozen check, whose figures its other goals read. Every run takes SIGNOFF_JOBS
# jobs; 4 and 8 gave the same figures (the run record "Release 1.3"). SIGNOFF_ARGS=--record
# renews runs/signoff.csv, and SIGNOFF_ARGS=--release runs the release bars.
LEAKAGE_CONFIG := signoff/nephrite_pe_leakage.toml
.PHONY: signoff-frozen signoff-leakage signoff-rev2
signoff: signoff-frozen signoff-leakage signoff-rev2

signoff-frozen: gds check-route check-pin-plan check-pins lane-spread vt-mix vt-mix-routed floorplan-check scan-shift scan-shift-negative scan-shift-routed reset-x spare-map
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full

signoff-leakage: signoff-frozen eco check-route-eco check-pins-eco port-timing
	$(SIGNOFF) run $(LEAKAGE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/leakage
	$(SIGNOFF) run $(LEAKAGE_CONFIG) -j $(SIGNOFF_JOBS) -D power_corner=SS -D leakage_ceiling_mw=2.84 \
	  --only lock,bench,placement,power,goals --out build/signoff/leakage-ss

# Revision 2 is judged against the leakage ECO's power of the same run, at TT and at SS
SIGNOFF_POWER = $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(1))
signoff-rev2: signoff-leakage rev2-digest check-route-rev2 check-pins-rev2 equivalence-rev2 scan-shift-rev2 views-rev2
	$(SIGNOFF) run $(REV2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) -D eco_power_mw=$(call SIGNOFF_POWER,build/signoff/leakage/report.json) \
	  --out build/signoff/rev2
	$(SIGNOFF) run $(REV2_CONFIG) -j $(SIGNOFF_JOBS) -D power_corner=SS -D leakage_ceiling_mw=2.84 \
	  -D eco_power_mw=$(call SIGNOFF_POWER,build/signoff/leakage-ss/report.json) \
	  --only lock,bench,placement,frozen,power,goals --out build/signoff/rev2-ss

ci: test-model test-scripts check-image test-unit full-jobs reset-x place floorplan-check vt-mix scan-shift scan-shift-negative early equivalence equivalence-place detail-route check-route check-pin-plan check-pins spare-map bench-ci scan-shift-routed equivalence-route eco check-route-eco check-pins-eco bench-rev2 rev2 check-route-rev2 check-pins-rev2 equivalence-rev2 scan-shift-rev2
	@echo "ci: all steps passed"

# Setup slack of the macro enables and of the macro clock gates' enables at the slow corner, on the
# parasitics and Liberty copies of a sign-off run of the frozen design
ENABLE_RUN ?= build/signoff/full
.PHONY: enable-slack macro-power
enable-slack:
	@mkdir -p build/enable_slack
	ENABLE_DESIGN=$(FLOW_BUILD)/final/nephrite_pe.def ENABLE_SPEF=$(ENABLE_RUN)/parasitics/SS.spef \
	  ENABLE_SDC=constraints/nephrite_pe.func.sdc ENABLE_MARGIN=0 ENABLE_REPORT=build/enable_slack/enable_slack.tsv \
	  ENABLE_SEQ_LIB_DIR=$(ENABLE_RUN)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  openroad -no_splash -no_init -threads 4 -exit scripts/enable_slack.tcl

# Macro power of a sign-off run by part, with each macro clock's open share
macro-power:
	$(PYTHON) scripts/macro_power.py $(ENABLE_RUN) --limits signoff/nephrite_pe.limits.toml --drivers 'macro_clock_*'

# Port budgets timed on the block's Liberty views: setup at the slow corner, hold at the fast one
.PHONY: port-timing
port-timing: views
	@rm -f $(VIEWS_DIR)/port_timing.rpt
	@status=0; for corner in slow fast; do \
	  echo "port-timing: sta at the $$corner corner, log in $(VIEWS_DIR)/port_timing_$$corner.log"; \
	  PORT_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) sta -no_splash -exit scripts/port_timing.tcl \
	    > $(VIEWS_DIR)/port_timing_$$corner.log 2>&1 || status=1; \
	  grep -v '^Warning\|^read ' $(VIEWS_DIR)/port_timing_$$corner.log; \
	done; exit $$status

# Spare cells: the placement places them, and the map check reports their reach
$(PLACE_DIR)/nephrite_pe.odb: flow/spares.tcl

# Revision 2, a metal-only ECO on the leakage ECO's database
# The RTL and bench patches of eco/rev2 are applied to copies in build/rev2/src,
# and build/rev2/design.json describes the patched design to sign-off.
REV2_CONFIG := signoff/nephrite_pe_rev2.toml
.PHONY: rev2-sources rev2-digest rev2-bind rev2 check-pins-rev2 spare-map

rev2-sources: $(REV2_SRC)/patched

$(REV2_SRC)/patched: $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv) design.json eco/rev2/rtl.patch eco/rev2/bench.patch
	@rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	@cp -r rtl tb $(REV2_SRC)/
	patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch < eco/rev2/rtl.patch
	patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch < eco/rev2/bench.patch
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = ["$(REV2_SRC)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(REV2_SRC)/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open("build/rev2/design.json", "w"), indent=2)'
	@touch $@

# The start must be the base whose digest is committed
rev2-digest: $(ECO_DIR)/nephrite_pe.odb
	$(PYTHON) scripts/base_digest.py $(ECO_DIR)/nephrite_pe.def --map $(PLACE_DIR)/spare_map.tsv --check eco/rev2/base.digest

$(REV2_DIR)/edits.tsv: $(ECO_DIR)/nephrite_pe.odb eco/rev2/patch.tsv eco/rev2/base.digest scripts/base_digest.py scripts/spare_bind.py
	@mkdir -p $(REV2_DIR)
	$(PYTHON) scripts/base_digest.py $(ECO_DIR)/nephrite_pe.def --map $(PLACE_DIR)/spare_map.tsv --check eco/rev2/base.digest
	$(PYTHON) scripts/spare_bind.py $(ECO_DIR)/nephrite_pe.def --patch eco/rev2/patch.tsv --map $(PLACE_DIR)/spare_map.tsv \
	  --out $(REV2_DIR) | tee $(REV2_DIR)/binding.log

# The patched base is proved equal to the patched RTL before any net is routed
$(REV2_DIR)/patched.proved: $(REV2_DIR)/patched.odb $(REV2_SYNTH_DIR)/nephrite_pe.v
	$(MAKE) equivalence-rev2-patch
	@touch $@

$(REV2_DIR)/held.def: $(REV2_DIR)/patched.odb $(REV2_DIR)/patched.proved scripts/metal_route.py
	$(PYTHON) scripts/metal_route.py hold $(REV2_DIR)/patched.def --nets $(REV2_DIR)/touched_nets.txt \
	  --top-layer $$(sed -n 's/^set rev2_top_layer //p' flow/rev2_route.tcl) --out $@

$(REV2_DIR)/spliced.def: $(REV2_DIR)/held_routed.def scripts/metal_route.py
	$(PYTHON) scripts/metal_route.py splice $(REV2_DIR)/patched.def --routed $< --nets $(REV2_DIR)/touched_nets.txt --out $@

$(REV2_DIR)/nephrite_pe.gds: $(REV2_DIR)/nephrite_pe.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(REV2_DIR)/nephrite_pe.def --out $@

rev2: $(REV2_DIR)/nephrite_pe.gds

# The patched bench on the patched RTL
.PHONY: bench-rev2
bench-rev2: $(REV2_SRC)/patched
	$(SIGNOFF) run $(REV2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/rev2-bench

check-pins-rev2: $(REV2_DIR)/nephrite_pe.odb
	$(PYTHON) scripts/check_pins.py --plan flow/pin_plan.tsv $(REV2_DIR)/nephrite_pe.def

# Spare clusters of the routed design: map, counts by type and region, leakage and reach
SPARE_REACH_UM ?= 32
spare-map: $(FLOW_BUILD)/detail_route/nephrite_pe.odb
	set -o pipefail; $(PYTHON) scripts/spare_map.py $(FLOW_BUILD)/detail_route/nephrite_pe.def --map $(PLACE_DIR)/spare_map.tsv \
	  --leakage-corner TT --leakage-corner SS --max-distance $(SPARE_REACH_UM) \
	  | tee $(FLOW_BUILD)/detail_route/spare_map.rpt
