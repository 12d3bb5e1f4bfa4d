# whole sign-off, from the sources to GDS

SIGNOFF_JOBS ?= 12

signoff: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) -k own-checks reset-x || status=1; \
	exit $$status

.PHONY: signoff
