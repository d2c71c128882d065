# PROJECT CHECKS
# Targets that the sign-off command does not measure. conformance and skew
# take the database to judge, for example DB=build/flow/11_route_detail.odb.
.PHONY: reset-xcheck fabric-netlist fabric-netlist-bad conformance conformance-bad skew view-checks view-checks-layout liberty-check view-checks-bad

SKEW_CORNERS := SS TT FF

reset-xcheck: $(STAGES)/1_synth.v
	bash scripts/reset_xcheck.sh rtl synth

# FABRIC CROSSING
# Two fabric cycles through a gate-level netlist, the final one unless
# NETLIST is given (for example NETLIST=build/flow/1_synth.v). Nothing is
# built here, so a missing netlist fails the check.
NETLIST ?= $(VIEWS)/hms_tile.v
FABRIC_WORK ?= $(BUILD)/fabric_netlist

fabric-netlist:
	bash scripts/fabric_netlist.sh $(NETLIST) $(FABRIC_WORK)

# The check seen to fail on copies of the netlist with two input bits swapped
# and with one bit's second stage bypassed.
fabric-netlist-bad:
	sh tests/fabric_netlist_bad.sh $(NETLIST) $(FABRIC_WORK)_bad

conformance:
	$(if $(DB),,$(error conformance needs DB=<placed, CTS or routed database>))
	DB=$(DB) STAGE=$(STAGE) $(OPENROAD) scripts/conformance.tcl || (echo "FAIL conformance of $(DB)"; exit 1)

# Each item of the report seen to fail once, on a copy of the final database
# with one fault per item.
conformance-bad:
	sh tests/conformance_bad.sh $(STAGES)/final.odb $(BUILD)/conformance_bad

# One session per corner, since each reads its own Liberty.
skew:
	$(if $(DB),,$(error skew needs DB=<CTS or routed database>))
	status=0; \
	for corner in $(SKEW_CORNERS); do \
	    DB=$(DB) CORNER=$$corner $(OPENROAD) scripts/clock_skew.tcl || { echo "FAIL skew of $(DB) at $$corner"; status=1; }; \
	done; \
	exit $$status

# VIEW CHECKS
# The hand-off views against the final database, DEF and GDS, and the
# Liberty views against its flat timing. Nothing is built here: a missing
# view or checkpoint fails the check.
VIEW_CHECKS := $(BUILD)/view_checks

view-checks:
	status=0; \
	$(MAKE) --no-print-directory view-checks-layout || status=1; \
	$(MAKE) --no-print-directory liberty-check || status=1; \
	exit $$status

# Abstract and netlist
view-checks-layout:
	mkdir -p $(VIEW_CHECKS)
	status=0; \
	python3 scripts/view_abstract.py --lef $(VIEWS)/hms_tile.lef --def $(STAGES)/final.def --gds $(VIEWS)/hms_tile.gds \
	    --tech-lef $(KIT)/lef/asap7_tech_1x_201209.lef --tracks $(KIT)/openRoad/make_tracks.tcl --settings $(SETTINGS) \
	    --report $(VIEW_CHECKS)/abstract.rpt || { echo "FAIL abstract view"; status=1; }; \
	DB=$(STAGES)/final.odb NETLIST=$(VIEW_CHECKS)/final_db.v $(OPENROAD) scripts/write_netlist.tcl > $(VIEW_CHECKS)/write_netlist.log 2>&1 \
	    && python3 scripts/view_netlist.py --view $(VIEWS)/hms_tile.v --database $(VIEW_CHECKS)/final_db.v \
	    --report $(VIEW_CHECKS)/netlist.rpt || { echo "FAIL netlist view"; status=1; }; \
	exit $$status

# Each corner's early and late Liberty views against flat timing of the
# final database with that corner's parasitics, in a session of its own.
liberty-check:
	mkdir -p $(VIEW_CHECKS)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner DB=$(STAGES)/final.odb SPEF=$(VIEWS)/hms_tile_$$corner.spef \
	        LIBERTY_EARLY=$(VIEWS)/hms_tile_$${corner}_early.lib LIBERTY_LATE=$(VIEWS)/hms_tile_$${corner}_late.lib \
	        REPORT=$(VIEW_CHECKS)/liberty_$$corner.rpt $(OPENROAD) scripts/view_liberty_check.tcl > $(VIEW_CHECKS)/liberty_$$corner.log 2>&1 \
	        || { echo "FAIL liberty view $$corner"; status=1; }; \
	done; \
	exit $$status

# Each view check seen to fail once, on copies of the views with one fault.
view-checks-bad:
	MAKE="$(MAKE)" sh tests/view_checks_bad.sh $(VIEWS) $(BUILD)/view_checks_bad
