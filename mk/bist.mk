# Memory BIST simulation of the final netlist

BIST_BUILD ?= $(BUILD)/bist
BIST_NETLIST ?= $(BUILD)/flow/final/waitara_rme.v
BIST_DB ?= $(BUILD)/flow/final/waitara_rme.odb
# A stuck bit for one macro, MEMORY:ADDRESS:BIT:VALUE, such as 6:90:77:1
BIST_STUCK ?=

.PHONY: bist-sim bist-sdf

bist-sim: final
	BIST_WORK=$(BIST_BUILD) BIST_STUCK=$(BIST_STUCK) bash scripts/bist_sim.sh $(BIST_NETLIST)

# Write the SS and FF delays, each corner in a session of its own
bist-sdf: final
	@mkdir -p $(BIST_BUILD)/sdf
	for corner in slow fast; do \
	  BIST_CORNER=$$corner BIST_DB=$(BIST_DB) BIST_WORK=$(BIST_BUILD)/sdf \
	    openroad -exit -no_init -threads 2 -log $(BIST_BUILD)/sdf/$$corner.log scripts/bist_sdf.tcl || exit 1; \
	done
