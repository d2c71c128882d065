# SCAN
# Chains are stitched on the global placement, and detailed placement then
# starts from the stitched database. scan-shift flushes the chains of the
# stitched database, or of another one given as SCAN_DB.
.PHONY: stitch scan-shift

SCAN_DB ?= $(STAGES)/7_stitch.odb

stitch: $(STAGES)/7_stitch.odb

$(STAGES)/7_stitch.key: flow/scan_stitch.tcl $(RULES) $(STAGES)/7_place_global.key
$(STAGES)/7_stitch.odb: $(STAGES)/7_stitch.key $(STAGES)/7_place_global.odb
	$(OPENROAD) flow/scan_stitch.tcl > $(STAGES)/7_stitch.log 2>&1 || (tail -20 $(STAGES)/7_stitch.log; exit 1)
	$(KEEP_KEY)

scan-shift: $(SCAN_DB) scripts/scan_shift.sh tb/scan/scan_shift_tb.sv
	sh scripts/scan_shift.sh $(SCAN_DB) $(BUILD)/scan_shift
