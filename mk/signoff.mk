# SIGN-OFF
# The whole tile from a clean checkout to GDS and the views, then the sign-off
# command and the project's own scripts. Every step runs even when one before
# it fails, and the target fails if any did.
.PHONY: signoff

signoff: $(STAGES)/final.gds views
	status=0; \
	signoff run signoff/hms_tile.toml -D build=$(BUILD) --out $(BUILD)/signoff || status=1; \
	sh scripts/scan_shift.sh $(STAGES)/final.odb $(BUILD)/scan_shift_final || status=1; \
	$(MAKE) reset-xcheck || status=1; \
	$(MAKE) conformance DB=$(STAGES)/final.odb || status=1; \
	$(MAKE) skew DB=$(STAGES)/final.odb || status=1; \
	exit $$status
