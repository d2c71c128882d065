# SIGN-OFF
# The whole tile from a clean checkout to GDS and the views, then the sign-off
# command and the project's own scripts. The scripts run beside the command,
# each with its own log, and the target fails if any of them failed.
.PHONY: signoff

SIGNOFF_LOGS := $(BUILD)/signoff_checks
# --record renews runs/signoff.csv, which is then committed with the run.
SIGNOFF_FLAGS ?=

signoff: $(STAGES)/final.gds views
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	sh scripts/scan_shift.sh $(STAGES)/final.odb $(BUILD)/scan_shift_final > $(SIGNOFF_LOGS)/scan_shift.log 2>&1 & shift_job=$$!; \
	$(MAKE) reset-xcheck > $(SIGNOFF_LOGS)/reset_xcheck.log 2>&1 & xcheck_job=$$!; \
	$(MAKE) fabric-netlist > $(SIGNOFF_LOGS)/fabric_netlist.log 2>&1 & fabric_job=$$!; \
	$(MAKE) conformance DB=$(STAGES)/final.odb > $(SIGNOFF_LOGS)/conformance.log 2>&1 & conformance_job=$$!; \
	$(MAKE) skew DB=$(STAGES)/final.odb > $(SIGNOFF_LOGS)/skew.log 2>&1 & skew_job=$$!; \
	$(MAKE) view-checks > $(SIGNOFF_LOGS)/view_checks.log 2>&1 & views_job=$$!; \
	signoff run signoff/hms_tile.toml -D build=$(BUILD) --out $(BUILD)/signoff $(SIGNOFF_FLAGS) || status=1; \
	for job in shift:$$shift_job xcheck:$$xcheck_job fabric:$$fabric_job conformance:$$conformance_job skew:$$skew_job views:$$views_job; do \
	    wait $${job#*:} || { echo "FAIL $${job%%:*}"; status=1; }; \
	done; \
	tail -n 5 $(SIGNOFF_LOGS)/*.log; \
	exit $$status
