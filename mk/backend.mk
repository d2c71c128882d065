# BACKEND
# Clock trees, routing, the final database and GDS, and the hand-off views.
CORNERS_TCL := flow/corners.tcl
STAGE_REPORT := flow/stage_report.tcl
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_SIDES := early late

# Kit files for streaming, in the three threshold flavours of settings.tcl.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_FLAVOURS := L R SL
KIT_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
STREAM_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(KIT_FLAVOURS),$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(KIT_MACROS),$(KIT)/lef/$(macro).lef)
STREAM_GDS := $(foreach flavour,$(KIT_FLAVOURS),$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

.PHONY: cts route eco final views

cts: $(STAGES)/9_cts.odb
route: $(STAGES)/11_route_detail.odb
eco: $(STAGES)/14_eco.odb
final: $(STAGES)/final.gds
views: $(VIEWS)/hms_tile.gds $(VIEWS)/hms_tile.lef $(VIEWS)/hms_tile.v $(VIEWS)/hms_tile.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/hms_tile_$(corner).spef \
	$(foreach side,$(VIEW_SIDES),$(VIEWS)/hms_tile_$(corner)_$(side).lib))

# STAGES
$(STAGES)/9_cts.key: flow/cts.tcl flow/clock_trim.tcl flow/hold_pins.tcl $(RULES) $(CORNERS_TCL) $(STAGE_REPORT) $(SDC) $(STAGES)/8_place_detail.key
$(STAGES)/9_cts.odb: $(STAGES)/9_cts.key $(STAGES)/8_place_detail.odb
	$(OPENROAD) flow/cts.tcl > $(STAGES)/9_cts.log 2>&1 || (tail -20 $(STAGES)/9_cts.log; exit 1)
	$(KEEP_KEY)

$(STAGES)/10_route_global.key: flow/route_global.tcl flow/hold_pins.tcl $(RULES) $(CORNERS_TCL) $(STAGE_REPORT) $(SDC) $(STAGES)/9_cts.key
$(STAGES)/10_route_global.odb: $(STAGES)/10_route_global.key $(STAGES)/9_cts.odb
	$(OPENROAD) flow/route_global.tcl > $(STAGES)/10_route_global.log 2>&1 || (tail -20 $(STAGES)/10_route_global.log; exit 1)
	$(KEEP_KEY)

$(STAGES)/11_route_detail.key: flow/route_detail.tcl flow/trunk_guides.tcl $(RULES) $(STAGES)/10_route_global.key
$(STAGES)/11_route_detail.odb: $(STAGES)/11_route_detail.key $(STAGES)/10_route_global.odb
	$(OPENROAD) flow/route_detail.tcl > $(STAGES)/11_route_detail.log 2>&1 || (tail -20 $(STAGES)/11_route_detail.log; exit 1)
	$(KEEP_KEY)

# ECO ROUNDS
# Three rounds, each on the extraction of the routed database before it;
# each later round reads the round before's extraction after its route.
# Only the first edits the clock (eco_clock_rounds in settings.tcl). In run
# lanes-5's trial of a second round that repaired the data alone, its
# route met hold but left setup at -74.7 ps on 4 endpoints, behind a
# repeater that the round's design repair added and its route took long,
# so a third round repairs what the second's route left. A round's repair
# (eco.tcl) writes the placement and the nets to route, and each route
# attempt (eco_route.tcl) runs in a session of its own. An attempt that
# stops at a pin without access point (DRT-1231) is followed by another,
# up to eco_route_attempts (settings.tcl).
ECO_ROUTE_ATTEMPTS := $(shell sed -n 's/^set eco_route_attempts //p' $(SETTINGS))

# A round whose repair runs again after a stop, and lists the same nets to
# route as before, gives the same placement at the same thread count, and
# its route would stop at the same pins again: in run lanes-7 the first
# round's first two attempts stopped at the same two pins in two sessions,
# 12 and 16 minutes each. The attempts of the run before that stopped at
# such a pin are then kept, and the route goes on from the first attempt
# that did not; a round that lists other nets starts from its first.
# $(1) the stage, $(2) the stage before it, $(3) that stage's extraction
define eco_round
	if [ -f $(STAGES)/$(1)_nets.txt ]; then cp $(STAGES)/$(1)_nets.txt $(STAGES)/$(1)_nets.before; \
	else rm -f $(STAGES)/$(1)_nets.before; fi
	ECO_FROM=$(2) ECO_STAGE=$(1) ECO_SPEF=$(3) $(OPENROAD) flow/eco.tcl > $(STAGES)/$(1).log 2>&1 \
		|| (tail -20 $(STAGES)/$(1).log; exit 1)
	first=1; \
	if cmp -s $(STAGES)/$(1)_nets.txt $(STAGES)/$(1)_nets.before; then \
	    while grep -q 'DRT-1231' $(STAGES)/$(1)_route_$$first.log 2>/dev/null; do first=$$((first + 1)); done; \
	    echo "$(1): the same nets to route as before, route attempts 1 to $$((first - 1)) kept"; \
	fi; \
	for log in $(STAGES)/$(1)_route_*.log; do \
	    number=$${log##*_route_}; number=$${number%.log}; \
	    if [ "$$number" -ge "$$first" ] 2>/dev/null; then rm -f "$$log"; fi; \
	done; \
	rm -f $(STAGES)/$(1)_nets.before; \
	for attempt in $$(seq $$first $(ECO_ROUTE_ATTEMPTS)); do \
	    log=$(STAGES)/$(1)_route_$$attempt.log; \
	    ECO_STAGE=$(1) ECO_ATTEMPT=$$attempt $(OPENROAD) flow/eco_route.tcl > $$log 2>&1 && exit 0; \
	    grep -q 'DRT-1231' $$log || { tail -20 $$log; exit 1; }; \
	done; \
	echo "$(1): $(ECO_ROUTE_ATTEMPTS) route attempts stopped at pins without access point"; exit 1
endef

$(STAGES)/12_eco.key: flow/eco.tcl flow/eco_route.tcl flow/eco_session.tcl flow/trunk_guides.tcl flow/extract.tcl flow/hold_pins.tcl \
	$(RULES) $(CORNERS_TCL) $(SDC) $(STAGES)/11_route_detail.key
$(STAGES)/12_eco.odb: $(STAGES)/12_eco.key $(STAGES)/11_route_detail.odb
	EXTRACT_STAGE=11_route_detail EXTRACT_SPEF=$(STAGES)/12_eco_before.spef $(OPENROAD) flow/extract.tcl \
		> $(STAGES)/12_eco_extract.log 2>&1 || (tail -20 $(STAGES)/12_eco_extract.log; exit 1)
	$(call eco_round,12_eco,11_route_detail,$(STAGES)/12_eco_before.spef)
	$(KEEP_KEY)

$(STAGES)/13_eco.key: flow/eco.tcl flow/eco_route.tcl flow/eco_session.tcl flow/trunk_guides.tcl flow/hold_pins.tcl \
	$(RULES) $(CORNERS_TCL) $(SDC) $(STAGES)/12_eco.key
$(STAGES)/13_eco.odb: $(STAGES)/13_eco.key $(STAGES)/12_eco.odb
	$(call eco_round,13_eco,12_eco,$(STAGES)/12_eco_after.spef)
	$(KEEP_KEY)

$(STAGES)/14_eco.key: flow/eco.tcl flow/eco_route.tcl flow/eco_session.tcl flow/trunk_guides.tcl flow/hold_pins.tcl \
	$(RULES) $(CORNERS_TCL) $(SDC) $(STAGES)/13_eco.key
$(STAGES)/14_eco.odb: $(STAGES)/14_eco.key $(STAGES)/13_eco.odb
	$(call eco_round,14_eco,13_eco,$(STAGES)/13_eco_after.spef)
	$(KEEP_KEY)

$(STAGES)/final.key: flow/finish.tcl $(STAGES)/14_eco.key
$(STAGES)/final.odb: $(STAGES)/final.key $(STAGES)/14_eco.odb
	$(OPENROAD) flow/finish.tcl > $(STAGES)/final.log 2>&1 || (tail -20 $(STAGES)/final.log; exit 1)
	$(KEEP_KEY)

$(STAGES)/final.def: $(STAGES)/final.odb

# GDS
# The fakeram and fakeregfile macros have no layout in the kit, so they stay
# empty cells, black boxes to the decks.
$(STAGES)/final_gds.key: flow/stream_gds.py $(STAGES)/final.key
$(STAGES)/final.gds: $(STAGES)/final_gds.key $(STAGES)/final.def
	klayout -zz -r flow/stream_gds.py -rd top=hms_tile -rd def_file=$(STAGES)/final.def \
		-rd lyt=$(KIT)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" \
		-rd blackboxes='^fake(ram|regfile)_' -rd out=$@.part > $(STAGES)/final_gds.log 2>&1 \
		|| (tail -20 $(STAGES)/final_gds.log; exit 1)
	mv $@.part $@
	$(KEEP_KEY)

# VIEWS
# The abstract, netlist, parasitics and SDC come from one session, and each
# corner's Liberty from a session of its own.
$(VIEWS)/hms_tile.gds: $(STAGES)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(STAGES)/views.key: flow/views.tcl flow/no_drivers.tcl $(SDC) $(STAGES)/final.key
$(VIEWS)/hms_tile.lef: $(STAGES)/views.key $(STAGES)/final.odb
	mkdir -p $(VIEWS)
	$(OPENROAD) flow/views.tcl > $(VIEWS)/views.log 2>&1 || (tail -20 $(VIEWS)/views.log; exit 1)
	! grep -q set_driving_cell $(VIEWS)/hms_tile.sdc
	$(KEEP_KEY)

$(VIEWS)/hms_tile.v $(VIEWS)/hms_tile.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/hms_tile_$(corner).spef): $(VIEWS)/hms_tile.lef

$(STAGES)/liberty.key: flow/view_liberty.tcl flow/no_drivers.tcl $(CORNERS_TCL) $(SDC) $(STAGES)/views.key
# A corner's early and late Liberty come from one session.
$(VIEWS)/hms_tile_%_early.lib $(VIEWS)/hms_tile_%_late.lib: $(STAGES)/liberty.key $(VIEWS)/hms_tile_%.spef
	CORNER=$* $(OPENROAD) flow/view_liberty.tcl > $(VIEWS)/liberty_$*.log 2>&1 || (tail -20 $(VIEWS)/liberty_$*.log; exit 1)
	$(KEEP_KEY)
