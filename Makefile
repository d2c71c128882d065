BUILD ?= build
STAGES := $(BUILD)/flow
THREADS ?= 4
OPENROAD := openroad -threads $(THREADS) -exit -no_init
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SETTINGS := flow/settings.tcl
RULES := flow/rules.tcl
# interfaces.sdc sources the sign-off command's port budget procs.
SDC := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc /opt/signoff/sdc.tcl

FLOW_HOME ?= /opt/orfs/flow

export BUILD FLOW_HOME

.PHONY: vectors test synth floorplan place ci-flow check cuts cuts-bad route-trial early clean FORCE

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
ci-flow: $(STAGES)/7_stitch.odb check cuts cuts-bad

# STAGE KEYS
# A stage reruns when its key changes, not when a new checkout gives its
# sources new dates. The key holds a hash of each input: scripts, constraints,
# RTL and the upstream stage's key. Of flow/settings.tcl it holds PATHS, CELLS
# and SESSIONS, and of the other sections only the settings that the stage's
# scripts name. Comment and blank lines of Tcl files do not count. The key
# file is rewritten only when its content changes. Keys are also made under
# make -n and -q, so that these show the stages that would run.
# Global placement and detailed routing, the ECO's included, give other
# results on another thread count, so THREADS is part of their keys. The
# other stages do not depend on it, and OpenROAD writes it at the head of
# each log.
THREADED_STAGES := 7_place_global 11_route_detail 12_eco 13_eco 14_eco

$(STAGES)/%.key: FORCE
	+@mkdir -p $(STAGES)
	+@python3 flow/stage_key.py --settings $(SETTINGS) $(if $(filter $*,$(THREADED_STAGES)),--threads $(THREADS)) \
		$@ $(filter-out FORCE,$^)

# The kit's files are fixed on a machine and not hashed. The tool versions
# and FLOW_HOME stand for them.
$(STAGES)/tools.key: FORCE
	+@mkdir -p $(STAGES)
	+@{ yosys -V; openroad -version; echo $(FLOW_HOME); } > $@.part
	+@cmp -s $@.part $@ && rm $@.part || mv $@.part $@

FORCE:

# The key that a checkpoint was made with, for stage_key.py to find again.
# The first prerequisite of every stage is its key.
KEEP_KEY = cp -p $< $(<:.key=.made)

# STAGES
$(STAGES)/1_synth.key: flow/synth.tcl design.json $(RTL_FILES) $(STAGES)/tools.key
$(STAGES)/1_synth.v: $(STAGES)/1_synth.key
	RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(STAGES)/1_synth.log 2>&1 || (tail -20 $(STAGES)/1_synth.log; exit 1)
	$(KEEP_KEY)

$(STAGES)/2_scan.key: flow/scan_replace.tcl $(STAGES)/1_synth.key
$(STAGES)/2_scan.odb: $(STAGES)/2_scan.key $(STAGES)/1_synth.v
	$(OPENROAD) flow/scan_replace.tcl > $(STAGES)/2_scan.log 2>&1 || (tail -20 $(STAGES)/2_scan.log; exit 1)
	$(KEEP_KEY)

$(STAGES)/3_floorplan.key: flow/floorplan.tcl $(RULES) $(STAGES)/2_scan.key
$(STAGES)/3_floorplan.odb: $(STAGES)/3_floorplan.key $(STAGES)/2_scan.odb
	$(OPENROAD) flow/floorplan.tcl > $(STAGES)/3_floorplan.log 2>&1 || (tail -20 $(STAGES)/3_floorplan.log; exit 1)
	$(KEEP_KEY)

$(STAGES)/4_macros.key: flow/macros.tcl $(RULES) $(STAGES)/3_floorplan.key
$(STAGES)/4_macros.odb: $(STAGES)/4_macros.key $(STAGES)/3_floorplan.odb
	$(OPENROAD) flow/macros.tcl > $(STAGES)/4_macros.log 2>&1 || (tail -20 $(STAGES)/4_macros.log; exit 1)
	$(KEEP_KEY)

$(STAGES)/5_pins.key: flow/pins.tcl $(RULES) $(STAGES)/4_macros.key
$(STAGES)/5_pins.odb: $(STAGES)/5_pins.key $(STAGES)/4_macros.odb
	$(OPENROAD) flow/pins.tcl > $(STAGES)/5_pins.log 2>&1 || (tail -20 $(STAGES)/5_pins.log; exit 1)
	$(KEEP_KEY)

$(STAGES)/6_pdn.key: flow/pdn.tcl $(RULES) $(STAGES)/5_pins.key
$(STAGES)/6_pdn.odb: $(STAGES)/6_pdn.key $(STAGES)/5_pins.odb
	$(OPENROAD) flow/pdn.tcl > $(STAGES)/6_pdn.log 2>&1 || (tail -20 $(STAGES)/6_pdn.log; exit 1)
	$(KEEP_KEY)

$(STAGES)/7_place_global.key: flow/place_global.tcl $(RULES) $(SDC) $(STAGES)/6_pdn.key
$(STAGES)/7_place_global.odb: $(STAGES)/7_place_global.key $(STAGES)/6_pdn.odb
	$(OPENROAD) flow/place_global.tcl > $(STAGES)/7_place_global.log 2>&1 || (tail -20 $(STAGES)/7_place_global.log; exit 1)
	$(KEEP_KEY)

$(STAGES)/8_place_detail.key: flow/place_detail.tcl $(RULES) $(SDC) $(STAGES)/7_stitch.key
$(STAGES)/8_place_detail.odb: $(STAGES)/8_place_detail.key $(STAGES)/7_stitch.odb
	$(OPENROAD) flow/place_detail.tcl > $(STAGES)/8_place_detail.log 2>&1 || (tail -20 $(STAGES)/8_place_detail.log; exit 1)
	$(KEEP_KEY)

$(STAGES)/report_placed.key: flow/report_placed.tcl $(SDC) $(STAGES)/8_place_detail.key
$(STAGES)/report_placed.txt: $(STAGES)/report_placed.key $(STAGES)/8_place_detail.odb
	$(OPENROAD) flow/report_placed.tcl > $(STAGES)/report_placed.log 2>&1 || (tail -20 $(STAGES)/report_placed.log; exit 1)
	$(KEEP_KEY)

# CHECKS
# The placed design held to the floorplan and scan targets.
check: $(STAGES)/7_place_global.odb scripts/check_floorplan.tcl
	PLACED=$(STAGES)/7_place_global.odb $(OPENROAD) scripts/check_floorplan.tcl

# The bank field's cut budget, on the floorplan and on the global placement.
# Each report is printed after the run, so that the script's status is the
# recipe's.
cuts: $(STAGES)/5_pins.odb $(STAGES)/7_place_global.odb flow/cut_budget.tcl
	CUT_STAGE=5_pins $(OPENROAD) flow/cut_budget.tcl > $(STAGES)/cut_budget_floorplan.txt 2>&1; \
		status=$$?; cat $(STAGES)/cut_budget_floorplan.txt; exit $$status
	CUT_STAGE=7_place_global $(OPENROAD) flow/cut_budget.tcl > $(STAGES)/cut_budget_placed.txt 2>&1; \
		status=$$?; cat $(STAGES)/cut_budget_placed.txt; exit $$status

# The floorplan's budget on a share below its worst cut, where it must fail.
cuts-bad: $(STAGES)/5_pins.odb flow/cut_budget.tcl
	if CUT_STAGE=5_pins CUT_SHARE=0.30 $(OPENROAD) flow/cut_budget.tcl > $(STAGES)/cut_budget_bad.txt 2>&1; then \
		cat $(STAGES)/cut_budget_bad.txt; echo "cut budget passed on a 30% share"; exit 1; fi
	grep "a cut needs more than its share" $(STAGES)/cut_budget_bad.txt

# A floorplan's global route on the detailed placement, before the clock tree.
route-trial: $(STAGES)/8_place_detail.odb flow/route_trial.tcl
	$(OPENROAD) flow/route_trial.tcl > $(STAGES)/8_route_trial.log 2>&1 || (tail -20 $(STAGES)/8_route_trial.log; exit 1)
	grep -A12 GRT-0096 $(STAGES)/8_route_trial.log

# On the stitched placement, where the scan paths that func mode bounds exist.
early: $(STAGES)/7_stitch.odb
	signoff run signoff/hms_tile.toml --early $(STAGES)/7_stitch.odb --out $(BUILD)/signoff_early

clean:
	rm -rf $(STAGES)

# STAGE FRAGMENTS
# Later stages and project checks keep their rules in mk/.
include $(wildcard mk/*.mk)
