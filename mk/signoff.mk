# whole sign-off, from the sources to GDS

SIGNOFF_JOBS ?= 12

# Write the hand-off views beside the sign-off run, which reads only the final database, netlist and GDS
signoff: final
	@mkdir -p $(BUILD)
	status=0; \
	$(MAKE) views > $(BUILD)/views.log 2>&1 & views=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	wait $$views || { echo "signoff: make views failed, see $(BUILD)/views.log"; status=1; }; \
	$(MAKE) -k own-checks reset-x CLOCK_SPEF_SLOW=$(BUILD)/signoff/waitara_rme/parasitics/SS.spef \
	  CLOCK_SPEF_FAST=$(BUILD)/signoff/waitara_rme/parasitics/FF.spef || status=1; \
	exit $$status

.PHONY: signoff
