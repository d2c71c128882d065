# LAYOUT PICTURES
# runs/layout_placed.png, runs/congestion_placed.png and runs/layout_routed.png
# are made by these rules from the placed and the final database.
.PHONY: picture picture-congestion picture-routed

picture: $(STAGES)/layout_placed.png
	convert $< -resize 1100x -colors 64 runs/layout_placed.png

picture-congestion: $(STAGES)/congestion_placed.png
	convert $< -resize 1100x -colors 64 runs/congestion_placed.png

picture-routed: $(STAGES)/layout_routed.png
	convert $< -resize 1100x -colors 64 runs/layout_routed.png

$(STAGES)/picture_placed.key: flow/picture.tcl $(STAGES)/8_place_detail.key
$(STAGES)/picture_routed.key: flow/picture.tcl $(STAGES)/final.key
$(STAGES)/layout_placed.png: $(STAGES)/8_place_detail.odb
$(STAGES)/layout_routed.png: $(STAGES)/final.odb

$(STAGES)/layout_%.png: $(STAGES)/picture_%.key
	DB=$(filter %.odb,$^) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(STAGES)/picture_$*.log 2>&1
	$(KEEP_KEY)

$(STAGES)/picture_congestion.key: flow/picture.tcl $(STAGES)/8_place_detail.key
$(STAGES)/congestion_placed.png: $(STAGES)/picture_congestion.key $(STAGES)/8_place_detail.odb
	DB=$(filter %.odb,$^) PICTURE=$@ MAP=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(STAGES)/picture_congestion.log 2>&1
	$(KEEP_KEY)
