# Layout through placement

FLOW_BUILD ?= build/flow
export FLOW_BUILD
LAYOUT_THREADS ?= 8
LAYPNR := laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
PLACE_DIR := $(FLOW_BUILD)/place
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl constraints/nephrite_pe.func.sdc
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings flow/settings.tcl

.PHONY: floorplan place floorplan-check

floorplan: $(FLOORPLAN_DIR)/nephrite_pe.odb

$(FLOORPLAN_DIR)/nephrite_pe.odb: $(FLOW_BUILD)/synth/nephrite_pe.v flow/floorplan.tcl flow/power_grid.tcl $(LAYOUT_COMMON)
	@mkdir -p $(FLOORPLAN_DIR)
	@echo "floorplan: laypnr, log in $(FLOORPLAN_DIR)/floorplan.log"
	@$(LAYPNR) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -h '^floorplan:' $(FLOORPLAN_DIR)/floorplan.log

place: $(PLACE_DIR)/nephrite_pe.odb

$(PLACE_DIR)/nephrite_pe.odb: $(FLOORPLAN_DIR)/nephrite_pe.odb flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON)
	@mkdir -p $(PLACE_DIR)
	@echo "place: laypnr, log in $(PLACE_DIR)/place.log"
	@$(LAYPNR) -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null 2>&1 \
	  || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -h '^scan:\|^place:' $(PLACE_DIR)/place.log
	@head -2 $(PLACE_DIR)/timing.rpt
	@{ echo "first global placement"; $(CHECK_FLOORPLAN) --def $(PLACE_DIR)/global.def --densities-only; \
	   echo "detailed placement"; $(CHECK_FLOORPLAN) --def $(PLACE_DIR)/nephrite_pe.def --densities-only; } \
	  | tee $(PLACE_DIR)/region_density.rpt

floorplan-check: $(FLOORPLAN_DIR)/nephrite_pe.odb $(PLACE_DIR)/nephrite_pe.odb
	$(CHECK_FLOORPLAN) --def $(FLOORPLAN_DIR)/nephrite_pe.def
	$(CHECK_FLOORPLAN) --def $(PLACE_DIR)/nephrite_pe.def

# Pictures are drawn by OpenROAD from the DEF.
.PHONY: place-picture
place-picture: $(PLACE_DIR)/nephrite_pe.odb
	@PICTURE_DEF=$(PLACE_DIR)/nephrite_pe.def PICTURE_PNG=$(realpath $(PLACE_DIR))/nephrite_pe.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	@echo "place-picture: wrote $(PLACE_DIR)/nephrite_pe.png"

# Final views
# The routed database is copied first, because the route stage may write it again.
FINAL_DIR := $(FLOW_BUILD)/final

.PHONY: final
final: $(FINAL_DIR)/nephrite_pe.odb

$(FINAL_DIR)/routed.odb: $(FLOW_BUILD)/detail_route/nephrite_pe.odb
	@mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_DIR)/nephrite_pe.odb: $(FINAL_DIR)/routed.odb flow/final.tcl flow/settings.tcl
	@echo "final: laypnr, log in $(FINAL_DIR)/final.log"
	@$(LAYPNR) -log $(FINAL_DIR)/final.log flow/final.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FINAL_DIR)/final.log; exit 1; }
	@grep -h '^final:\|DPL-0001' $(FINAL_DIR)/final.log
