# Waitara-RME implementation flow, synthesis to placement

FLOW_BUILD := build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_ORFS := $(abspath $(FLOW_BUILD)/orfs)
FLOW_RESULTS := $(FLOW_ORFS)/results/asap7/waitara_rme/base
OPENROAD_RUN := openroad -exit -threads 4
VIEWS_BUILD ?= build/views
VIEW_MODES := func scan_shift mbist
VIEW_CORNERS := slow typical fast

# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Core outline in um (width height), fixed at RTL freeze; empty sizes the core from synthesis
CORE_OUTLINE ?= 336.258 168.210
export CORE_OUTLINE

.PHONY: synth floorplan place cts grt route eco final views picture FORCE
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/placed.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/routed.odb
eco: $(FLOW_BUILD)/eco_route.odb
final: $(FLOW_BUILD)/final/waitara_rme.gds
views: $(VIEWS_BUILD)/waitara_rme.lef

# A key file is rewritten only when the content of its inputs changes, so that stages follow content, not dates
define content_key
	@mkdir -p $(@D)
	@( echo '$(1)'; cat $(filter-out FORCE,$^) ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

# Synthesis
$(FLOW_BUILD)/synth.key: $(FLOW_RTL) flow/config.mk flow/flow.sdc constraints/waitara_rme_func.sdc FORCE
	$(call content_key,$(FLOW_RTL) $(FLOW_DONT_USE))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.key
	rm -rf $(FLOW_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS) \
	  VERILOG_FILES="$(abspath $(FLOW_RTL))" DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=4 do-yosys-canonicalize
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS) \
	  VERILOG_FILES="$(abspath $(FLOW_RTL))" DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=4 do-yosys
	cp $(FLOW_ORFS)/reports/asap7/waitara_rme/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

# Floorplan, macros, pins and scan flops
$(FLOW_BUILD)/floorplan.key: $(FLOW_BUILD)/synth.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/flow.sdc \
    constraints/waitara_rme_func.sdc FORCE
	$(call content_key,$(CORE_OUTLINE))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.key
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl

# Power grid
$(FLOW_BUILD)/pdn.key: $(FLOW_BUILD)/floorplan.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(call content_key)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.key
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl

# Taps, placement, scan chains and repair
$(FLOW_BUILD)/place.key: $(FLOW_BUILD)/pdn.odb flow/setup.tcl flow/place.tcl flow/scan.tcl flow/layer_rc.tcl flow/flow.sdc \
    constraints/waitara_rme_func.sdc FORCE
	$(call content_key)

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/place.key
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/place.log flow/place.tcl

# Clock trees and repair at both corners
$(FLOW_BUILD)/cts.key: $(FLOW_BUILD)/placed.odb flow/setup.tcl flow/cts.tcl flow/clock_stats.tcl flow/clock_balance.tcl \
    flow/clock_place.tcl flow/layer_rc.tcl \
    flow/cts_scan.tcl flow/flow.sdc constraints/waitara_rme_func.sdc constraints/waitara_rme_scan_shift.sdc FORCE
	$(call content_key)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.key
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/cts.log flow/cts.tcl
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/cts_scan.log flow/cts_scan.tcl

# Global routing and repair
$(FLOW_BUILD)/grt.key: $(FLOW_BUILD)/cts.odb flow/setup.tcl flow/grt.tcl flow/fanout.tcl flow/clock_balance.tcl flow/eco_timing.tcl \
    flow/layer_rc.tcl \
    flow/flow.sdc \
    constraints/waitara_rme_func.sdc FORCE
	$(call content_key)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.key
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/grt.log flow/grt.tcl

# Detailed routing
$(FLOW_BUILD)/route.key: $(FLOW_BUILD)/grt.odb flow/setup.tcl flow/route.tcl flow/eco_timing.tcl flow/flow.sdc \
    constraints/waitara_rme_func.sdc FORCE
	$(call content_key)

$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/route.key
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/route.log flow/route.tcl

# Clock balance on the routed database: threshold-voltage swaps in the tree for its skew and insertion targets
$(FLOW_BUILD)/eco_clock.key: $(FLOW_BUILD)/routed.odb flow/eco_clock.tcl flow/flow.sdc \
    constraints/waitara_rme_func.sdc FORCE
	$(call content_key)

$(FLOW_BUILD)/eco_clock.odb: $(FLOW_BUILD)/eco_clock.key
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/eco_clock.log flow/eco_clock.tcl

# Timing ECO on extracted parasitics: threshold-voltage swaps for clock slew, slew, setup and hold, with every wire
# kept, and its report in a session of its own
$(FLOW_BUILD)/eco.key: $(FLOW_BUILD)/eco_clock.odb flow/setup.tcl flow/eco.tcl flow/eco_report.tcl \
    flow/eco_timing.tcl flow/flow.sdc constraints/waitara_rme_func.sdc FORCE
	$(call content_key)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.key
	rm -f $(FLOW_BUILD)/eco_route.pins
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/eco.log flow/eco.tcl
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/eco_report.log flow/eco_report.tcl

# Route repair: the nets in the detailed route's last violations routed again on the ECO's database, and those of
# any pin on which an attempt stops without access point (flow/eco_route.sh)
$(FLOW_BUILD)/route_drc.rpt: $(FLOW_BUILD)/routed.odb
	touch -a $@

$(FLOW_BUILD)/eco_route.key: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/route_drc.rpt flow/setup.tcl flow/eco_route.tcl \
    flow/eco_route.sh FORCE
	$(call content_key)

$(FLOW_BUILD)/eco_route.odb: $(FLOW_BUILD)/eco_route.key
	OPENROAD_RUN='$(OPENROAD_RUN)' flow/eco_route.sh

# Fill, final database, DEF, netlist and GDS
$(FLOW_BUILD)/final.key: $(FLOW_BUILD)/eco_route.odb flow/setup.tcl flow/finish.tcl FORCE
	$(call content_key)

$(FLOW_BUILD)/final/waitara_rme.gds: $(FLOW_BUILD)/final.key
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/finish.log flow/finish.tcl

$(FLOW_BUILD)/final/waitara_rme.odb: $(FLOW_BUILD)/final/waitara_rme.gds

# Hand-off views: LEF, netlist, SPEF and pin order from the slow corner's session, Liberty per corner, SDC per mode
$(VIEWS_BUILD)/views.key: $(FLOW_BUILD)/final/waitara_rme.gds flow/views.tcl scripts/pin_order.tcl \
    $(foreach mode,$(VIEW_MODES),constraints/waitara_rme_$(mode).sdc) FORCE
	$(call content_key)

# Run the slow corner's session first, because it writes the SPEF that every later session reads
$(VIEWS_BUILD)/waitara_rme.lef: $(VIEWS_BUILD)/views.key
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_DIR=$(VIEWS_BUILD) VIEW_CORNER=$$corner $(OPENROAD_RUN) -log $(VIEWS_BUILD)/views_$$corner.log \
	    flow/views.tcl || { rm -f $@; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEWS_DIR=$(VIEWS_BUILD) VIEW_CORNER=slow VIEW_MODE=$$mode $(OPENROAD_RUN) -log $(VIEWS_BUILD)/views_$$mode.log \
	    flow/views.tcl || { rm -f $@; exit 1; }; \
	done

# Layout picture of the newest database named, the final one by default
PICTURE_SOURCE ?= $(FLOW_BUILD)/final/waitara_rme.odb
picture: $(PICTURE_SOURCE)
	python3 scripts/layout_picture.py $(PICTURE_SOURCE) runs/img/waitara_rme.png
