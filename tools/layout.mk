# Layout

FLOW_BUILD ?= build/flow
export FLOW_BUILD
LAYOUT_THREADS ?= 8
LAYPNR := laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
PLACE_DIR := $(FLOW_BUILD)/place
CTS_DIR := $(FLOW_BUILD)/cts
GLOBAL_ROUTE_DIR := $(FLOW_BUILD)/global_route
DETAIL_ROUTE_DIR := $(FLOW_BUILD)/detail_route
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl constraints/nephrite_pe.func.sdc
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings flow/settings.tcl

ROUTE_COMMON := flow/settings.tcl flow/corners.tcl constraints/nephrite_pe.func.sdc tools/layout_options.tcl
ROUTE_LAYPNR := LAYOUT_OPTIONS=tools/layout_options.tcl $(LAYPNR)
# Routes are extracted by openroad from the DEF, as sign-off extracts them:
# laypnr's extract_parasitics read 8.7% more capacitance than sign-off's.
EXTRACTION := flow/extraction.tcl flow/extract.tcl

.PHONY: floorplan place floorplan-check cts global-route detail-route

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

# Region densities are judged at the first global placement, and overflow in
# the register-file band on the final global route. Where lanes have regions,
# their densities are judged at the first global placement, and the cells
# outside their region on the global route, before detailed routing.
floorplan-check: $(FLOORPLAN_DIR)/nephrite_pe.odb $(PLACE_DIR)/nephrite_pe.odb $(GLOBAL_ROUTE_DIR)/nephrite_pe.odb
	$(CHECK_FLOORPLAN) --def $(FLOORPLAN_DIR)/nephrite_pe.def
	$(CHECK_FLOORPLAN) --def $(PLACE_DIR)/nephrite_pe.def
	$(CHECK_FLOORPLAN) --def $(PLACE_DIR)/global.def --checks densities,congestion,regions \
	  --congestion $(GLOBAL_ROUTE_DIR)/congestion.rpt
	$(CHECK_FLOORPLAN) --def $(GLOBAL_ROUTE_DIR)/nephrite_pe.def --checks regions

cts: $(CTS_DIR)/nephrite_pe.odb

$(CTS_DIR)/nephrite_pe.odb: $(PLACE_DIR)/nephrite_pe.odb flow/cts.tcl flow/scan_hops.tcl flow/scan_restitch.tcl \
  flow/shift_hold.tcl constraints/nephrite_pe.shift.sdc $(ROUTE_COMMON)
	@mkdir -p $(CTS_DIR)
	@echo "cts: laypnr, log in $(CTS_DIR)/cts.log"
	@$(ROUTE_LAYPNR) -log $(CTS_DIR)/cts.log flow/cts.tcl > /dev/null 2>&1 \
	  || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep -h '^cts: [0-9]\|^cts: slow\|^cts: fast\|CTS-0901\|^scan' $(CTS_DIR)/cts.log
	@head -4 $(CTS_DIR)/timing.rpt
	@echo "cts: shift-mode hold repair, laypnr, log in $(CTS_DIR)/shift_hold.log"
	@$(LAYPNR) -log $(CTS_DIR)/shift_hold.log flow/shift_hold.tcl > /dev/null 2>&1 \
	  || { tail -20 $(CTS_DIR)/shift_hold.log; exit 1; }
	@grep -h '^cts: shift\|RSZ-0032' $(CTS_DIR)/shift_hold.log

global-route: $(GLOBAL_ROUTE_DIR)/nephrite_pe.odb

$(GLOBAL_ROUTE_DIR)/nephrite_pe.odb: $(CTS_DIR)/nephrite_pe.odb flow/global_route.tcl $(ROUTE_COMMON)
	@mkdir -p $(GLOBAL_ROUTE_DIR)
	@echo "global-route: laypnr, log in $(GLOBAL_ROUTE_DIR)/global_route.log"
	@$(ROUTE_LAYPNR) -log $(GLOBAL_ROUTE_DIR)/global_route.log flow/global_route.tcl > /dev/null 2>&1 \
	  || { tail -20 $(GLOBAL_ROUTE_DIR)/global_route.log; exit 1; }
	@grep -h 'GRT-9010\|GRT-9011\|GRT-0018\|^global_route: [0-9]' $(GLOBAL_ROUTE_DIR)/global_route.log
	@head -4 $(GLOBAL_ROUTE_DIR)/timing.rpt

# Touching $(DETAIL_ROUTE_DIR)/stop ends a detailed route early, with its violations left.
detail-route: $(DETAIL_ROUTE_DIR)/nephrite_pe.odb

$(DETAIL_ROUTE_DIR)/nephrite_pe.odb: $(GLOBAL_ROUTE_DIR)/nephrite_pe.odb flow/detail_route.tcl flow/lane_groups.tcl $(EXTRACTION) $(ROUTE_COMMON)
	@mkdir -p $(DETAIL_ROUTE_DIR)
	@echo "detail-route: laypnr, log in $(DETAIL_ROUTE_DIR)/detail_route.log"
	@$(ROUTE_LAYPNR) -log $(DETAIL_ROUTE_DIR)/detail_route.log flow/detail_route.tcl > /dev/null 2>&1 \
	  || { tail -20 $(DETAIL_ROUTE_DIR)/detail_route.log; exit 1; }
	@grep -h 'RSZ-0032' $(DETAIL_ROUTE_DIR)/detail_route.log | tail -1
	@grep -h 'DRT-0199' $(DETAIL_ROUTE_DIR)/detail_route.log | tail -1
	@grep -h '^Total wire length =\|^detail_route: [0-9]' $(DETAIL_ROUTE_DIR)/detail_route.log | tail -2
	@head -4 $(DETAIL_ROUTE_DIR)/timing.rpt

# Shift-mode timing of a routed design on its extracted wires
# The route stages time the functional constraints alone, so the route check
# reads shift at both corners from here.
%/shift_timing.rpt: %/nephrite_pe.odb flow/shift_timing.tcl flow/corners.tcl flow/settings.tcl constraints/nephrite_pe.shift.sdc
	@echo "shift-timing: laypnr on $*, log in $*/shift_timing.log"
	@TIMED_DIR=$* $(LAYPNR) -log $*/shift_timing.log flow/shift_timing.tcl > /dev/null 2>&1 \
	  || { tail -20 $*/shift_timing.log; exit 1; }
	@grep -h '^shift_timing:' $*/shift_timing.log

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

# Hand-off views
# They are written from the leakage ECO's database unless VIEW_SOURCE names
# another. The slow session extracts the parasitics and writes the physical
# views and the functional SDC; the other corners and the shift SDC follow it.
VIEW_SOURCE ?= $(FLOW_BUILD)/eco
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_INPUTS := $(VIEW_SOURCE)/nephrite_pe.odb $(VIEWS_DIR)/view_source flow/views.tcl $(EXTRACTION) flow/settings.tcl constraints/nephrite_pe.func.sdc
VIEW_LAYPNR := VIEW_SOURCE=$(VIEW_SOURCE) VIEWS_DIR=$(VIEWS_DIR) $(LAYPNR)

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/nephrite_pe_$(corner).lib) \
  $(VIEWS_DIR)/nephrite_pe.shift.sdc $(VIEWS_DIR)/nephrite_pe.gds $(VIEWS_DIR)/vt_mix.rpt

# The views are written again when VIEW_SOURCE names another database, even an older one.
.PHONY: view-source-name
$(VIEWS_DIR)/view_source: view-source-name
	@mkdir -p $(VIEWS_DIR)
	@echo '$(VIEW_SOURCE)' | cmp -s - $@ || echo '$(VIEW_SOURCE)' > $@

$(addprefix $(VIEWS_DIR)/nephrite_pe,_slow.lib .spef .lef .v .func.sdc) &: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: laypnr at the slow corner, log in $(VIEWS_DIR)/views_slow.log"
	@VIEW_CORNER=slow $(VIEW_LAYPNR) -log $(VIEWS_DIR)/views_slow.log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_slow.log; exit 1; }
	@grep -h '^views:' $(VIEWS_DIR)/views_slow.log

$(VIEWS_DIR)/nephrite_pe_typical.lib $(VIEWS_DIR)/nephrite_pe_fast.lib: $(VIEWS_DIR)/nephrite_pe_%.lib: $(VIEWS_DIR)/nephrite_pe.spef $(VIEW_INPUTS)
	@echo "views: laypnr at the $* corner, log in $(VIEWS_DIR)/views_$*.log"
	@VIEW_CORNER=$* $(VIEW_LAYPNR) -log $(VIEWS_DIR)/views_$*.log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep -h '^views:' $(VIEWS_DIR)/views_$*.log

$(VIEWS_DIR)/nephrite_pe.shift.sdc: $(VIEWS_DIR)/nephrite_pe.spef $(VIEW_INPUTS) constraints/nephrite_pe.shift.sdc
	@echo "views: laypnr for the shift SDC, log in $(VIEWS_DIR)/views_shift.log"
	@VIEW_CORNER=slow VIEW_MODE=shift $(VIEW_LAYPNR) -log $(VIEWS_DIR)/views_shift.log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_shift.log; exit 1; }
	@grep -h '^views:' $(VIEWS_DIR)/views_shift.log

$(VIEWS_DIR)/nephrite_pe.gds: $(VIEW_SOURCE)/nephrite_pe.gds $(VIEWS_DIR)/view_source
	cp $< $@

# The Vt mix is judged, so views of a database off the product mix are not handed off.
$(VIEWS_DIR)/vt_mix.rpt: $(VIEW_SOURCE)/nephrite_pe.odb $(VIEWS_DIR)/view_source scripts/vt_mix.py
	@mkdir -p $(VIEWS_DIR)
	@$(PYTHON) scripts/vt_mix.py $(VIEW_SOURCE)/nephrite_pe.def > $@ || { cat $@; rm -f $@; exit 1; }
	@cat $@

# Leakage-recovery ECO
# The ECO reads the routed copy of the final stage, before fill, and writes
# the swapped and filled database, its DEF, netlist and parasitics and the GDS.
ECO_DIR ?= $(FLOW_BUILD)/eco

.PHONY: eco
eco: $(ECO_DIR)/nephrite_pe.gds $(ECO_DIR)/vt_mix.rpt

$(ECO_DIR)/nephrite_pe.odb: $(FINAL_DIR)/routed.odb flow/eco.tcl $(EXTRACTION) constraints/nephrite_pe.shift.sdc $(ROUTE_COMMON)
	@mkdir -p $(ECO_DIR)
	@echo "eco: laypnr, log in $(ECO_DIR)/eco.log"
	@ECO_DIR=$(ECO_DIR) $(ROUTE_LAYPNR) -log $(ECO_DIR)/eco.log flow/eco.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep -h '^eco:' $(ECO_DIR)/eco.log

$(ECO_DIR)/nephrite_pe.gds: $(ECO_DIR)/nephrite_pe.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_DIR)/nephrite_pe.def --out $@

$(ECO_DIR)/vt_mix.rpt: $(ECO_DIR)/nephrite_pe.odb scripts/vt_mix.py
	set -o pipefail; $(PYTHON) scripts/vt_mix.py --leakage --before $(DETAIL_ROUTE_DIR)/nephrite_pe.def \
	  $(ECO_DIR)/nephrite_pe.def | tee $@.new
	mv $@.new $@
