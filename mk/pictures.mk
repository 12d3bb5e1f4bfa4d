# Waitara-RME record pictures: congestion map of the global-routed database, IR drop maps from sign-off, layout views

CONGESTION_SOURCE ?= build/flow/grt.odb
CONGESTION_PNG ?= runs/img/congestion.png
IR_SOURCE ?= $(BUILD)/signoff/waitara_rme/ir
IR_SUPPLY_V := 0.7
# A suffix for the pictures' names, such as a run number: make ir-map IR_TAG=_019
IR_TAG ?=
LAYOUT_SOURCE ?= build/flow/final/waitara_rme.odb
# A suffix for the layout views' names, such as a run number: make layout-views LAYOUT_TAG=_019
LAYOUT_TAG ?=

.PHONY: congestion-map ir-map layout-views
congestion-map: $(CONGESTION_SOURCE)
	CONGESTION_DB=$(CONGESTION_SOURCE) CONGESTION_PNG=$(CONGESTION_PNG) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -threads 2 scripts/congestion_map.tcl

ir-map:
	@test -f $(IR_SOURCE)/VDD.voltage.csv || { echo "ir-map: $(IR_SOURCE)/VDD.voltage.csv is missing (make signoff)"; exit 1; }
	python3 scripts/ir_map.py $(IR_SOURCE)/VDD.voltage.csv $(IR_SUPPLY_V) power runs/img/ir_vdd$(IR_TAG).png
	python3 scripts/ir_map.py $(IR_SOURCE)/VSS.voltage.csv $(IR_SUPPLY_V) ground runs/img/ir_vss$(IR_TAG).png

# The database is no prerequisite, so that a picture never starts a flow stage
layout-views:
	LAYOUT_DB=$(LAYOUT_SOURCE) LAYOUT_DIR=runs/img LAYOUT_TAG=$(LAYOUT_TAG) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 2 scripts/layout_views.tcl
