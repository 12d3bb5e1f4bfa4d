# Hand-off view check and the pin order table

PIN_ORDER_DOC ?= doc/pin_order.rst

.PHONY: check-views pin-order

# Compare the ports of the netlist, LEF, Liberty models, SPEF, pin order and its table, and read the mode SDCs
check-views:
	python3 scripts/check_views.py --views $(VIEWS_BUILD) --pin-table $(PIN_ORDER_DOC) \
	  --gds $(BUILD)/flow/final/waitara_rme.gds

# Rewrite the committed pin order table from the final database
pin-order:
	@test -f $(BUILD)/flow/final/waitara_rme.odb || \
	  { echo "pin-order: $(BUILD)/flow/final/waitara_rme.odb is missing (make final)"; exit 1; }
	VIEWS_DIR=$(VIEWS_BUILD) PIN_ORDER_DOC=$(PIN_ORDER_DOC) openroad -exit -no_init -threads 3 scripts/pin_order.tcl
