BUILD ?= build
STAGES := $(BUILD)/flow
THREADS ?= 4
OPENROAD := openroad -threads $(THREADS) -exit -no_init
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SETTINGS := flow/settings.tcl
RULES := flow/rules.tcl
SDC := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc

FLOW_HOME ?= /opt/orfs/flow

export BUILD FLOW_HOME

.PHONY: vectors test synth floorplan place ci-flow check early clean

# MODEL AND TESTS
vectors:
	python3 -m model.gen
	python3 -m model.emit

test:
	signoff run signoff/hms_tile.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci
	sh tests/run_units.sh

# FLOW
# Each stage reads the previous checkpoint and writes its own, with a log.
synth: $(STAGES)/1_synth.v
floorplan: $(STAGES)/6_pdn.odb
place: $(STAGES)/report_placed.txt
ci-flow: $(STAGES)/7_place_global.odb check

$(STAGES)/1_synth.v: flow/synth.tcl $(SETTINGS) $(RTL_FILES) design.json
	mkdir -p $(STAGES)
	RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(STAGES)/1_synth.log 2>&1 || (tail -20 $(STAGES)/1_synth.log; exit 1)

$(STAGES)/2_scan.odb: flow/scan_replace.tcl $(SETTINGS) $(STAGES)/1_synth.v
	$(OPENROAD) flow/scan_replace.tcl > $(STAGES)/2_scan.log 2>&1 || (tail -20 $(STAGES)/2_scan.log; exit 1)

$(STAGES)/3_floorplan.odb: flow/floorplan.tcl $(SETTINGS) $(RULES) $(STAGES)/2_scan.odb
	$(OPENROAD) flow/floorplan.tcl > $(STAGES)/3_floorplan.log 2>&1 || (tail -20 $(STAGES)/3_floorplan.log; exit 1)

$(STAGES)/4_macros.odb: flow/macros.tcl $(SETTINGS) $(RULES) $(STAGES)/3_floorplan.odb
	$(OPENROAD) flow/macros.tcl > $(STAGES)/4_macros.log 2>&1 || (tail -20 $(STAGES)/4_macros.log; exit 1)

$(STAGES)/5_pins.odb: flow/pins.tcl $(SETTINGS) $(RULES) $(STAGES)/4_macros.odb
	$(OPENROAD) flow/pins.tcl > $(STAGES)/5_pins.log 2>&1 || (tail -20 $(STAGES)/5_pins.log; exit 1)

$(STAGES)/6_pdn.odb: flow/pdn.tcl $(SETTINGS) $(RULES) $(STAGES)/5_pins.odb
	$(OPENROAD) flow/pdn.tcl > $(STAGES)/6_pdn.log 2>&1 || (tail -20 $(STAGES)/6_pdn.log; exit 1)

$(STAGES)/7_place_global.odb: flow/place_global.tcl $(SETTINGS) $(RULES) $(SDC) $(STAGES)/6_pdn.odb
	$(OPENROAD) flow/place_global.tcl > $(STAGES)/7_place_global.log 2>&1 || (tail -20 $(STAGES)/7_place_global.log; exit 1)

$(STAGES)/8_place_detail.odb: flow/place_detail.tcl $(SETTINGS) $(RULES) $(SDC) $(STAGES)/7_stitch.odb
	$(OPENROAD) flow/place_detail.tcl > $(STAGES)/8_place_detail.log 2>&1 || (tail -20 $(STAGES)/8_place_detail.log; exit 1)

$(STAGES)/report_placed.txt: flow/report_placed.tcl $(SETTINGS) $(SDC) $(STAGES)/8_place_detail.odb
	$(OPENROAD) flow/report_placed.tcl > $(STAGES)/report_placed.log 2>&1 || (tail -20 $(STAGES)/report_placed.log; exit 1)

# CHECKS
# The placed design held to the floorplan and scan targets.
check: $(STAGES)/7_place_global.odb scripts/check_floorplan.tcl
	PLACED=$(STAGES)/7_place_global.odb $(OPENROAD) scripts/check_floorplan.tcl

early: $(STAGES)/7_place_global.odb
	signoff run signoff/hms_tile.toml --early $(STAGES)/7_place_global.odb --out $(BUILD)/signoff_early

clean:
	rm -rf $(STAGES)

# STAGE FRAGMENTS
# Later stages and project checks keep their rules in mk/.
include $(wildcard mk/*.mk)
