# LAYOUT PICTURE
# runs/layout_placed.png is made by this rule from the placed database.
.PHONY: picture

picture: $(STAGES)/8_place_detail.odb flow/picture.tcl
	DB=$(STAGES)/8_place_detail.odb PICTURE=$(STAGES)/layout_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(STAGES)/picture.log 2>&1
	convert $(STAGES)/layout_placed.png -resize 1100x -colors 64 runs/layout_placed.png
