# PROJECT CHECKS
# Targets that the sign-off command does not measure. conformance and skew
# take the database to judge, for example DB=build/flow/11_route_detail.odb.
.PHONY: reset-xcheck conformance skew

SKEW_CORNERS := SS TT FF

reset-xcheck: $(STAGES)/1_synth.v
	bash scripts/reset_xcheck.sh rtl synth

conformance:
	$(if $(DB),,$(error conformance needs DB=<placed, CTS or routed database>))
	DB=$(DB) STAGE=$(STAGE) $(OPENROAD) scripts/conformance.tcl || (echo "FAIL conformance of $(DB)"; exit 1)

# One session per corner, since each reads its own Liberty.
skew:
	$(if $(DB),,$(error skew needs DB=<CTS or routed database>))
	status=0; \
	for corner in $(SKEW_CORNERS); do \
	    DB=$(DB) CORNER=$$corner $(OPENROAD) scripts/clock_skew.tcl || { echo "FAIL skew of $(DB) at $$corner"; status=1; }; \
	done; \
	exit $$status
