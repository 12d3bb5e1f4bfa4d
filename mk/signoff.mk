# whole sign-off, from the sources to GDS

SIGNOFF_JOBS ?= 12

signoff: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) -k own-checks reset-x CLOCK_SPEF_SLOW=$(BUILD)/signoff/waitara_rme/parasitics/SS.spef \
	  CLOCK_SPEF_FAST=$(BUILD)/signoff/waitara_rme/parasitics/FF.spef || status=1; \
	exit $$status

.PHONY: signoff
