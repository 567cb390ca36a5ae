# the placed block with stages, operand network and host interfaces in their own colors, for the documents
doc/$(LAYOUT_DESIGN)_placement.png: $(LAYOUT_DIR)/6_place.def flow/placement_picture.tcl flow/settings.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(LAYOUT_DIR))/$(LAYOUT_DESIGN)_placement.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/placement_picture.tcl \
	  > $(LAYOUT_DIR)/$(LAYOUT_DESIGN).placement.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/$(LAYOUT_DESIGN).placement.log; exit 1; }
	@sed -n '/^legend/,/^  unnamed/p' $(LAYOUT_DIR)/$(LAYOUT_DESIGN).placement.log
	convert $(LAYOUT_DIR)/$(LAYOUT_DESIGN)_placement.png -resize 800x -colors 128 $@

# the placement stage writes its DEF beside the database
ifeq ($(ECO_BASE),)
$(LAYOUT_DIR)/6_place.def: $(LAYOUT_DIR)/6_place.odb ;
endif

.PHONY: placement-picture
placement-picture: doc/$(LAYOUT_DESIGN)_placement.png

# spare cells on the routed block, free and used, for the documents, and their count by type and region
SPARE_LEVELS := chaco_cgra_s6_lp chaco_cgra_s6_lp_eco1
doc/$(LEVEL)_spares.png: $(LAYOUT_DIR)/$(LAYOUT_DESIGN).def flow/spare_picture.tcl flow/settings.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(LAYOUT_DIR))/$(LEVEL)_spares.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/spare_picture.tcl \
	  > $(LAYOUT_DIR)/spares.picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/spares.picture.log; exit 1; }
	@sed -n '/^legend/,$$p' $(LAYOUT_DIR)/spares.picture.log | grep -v WARNING
	convert $(LAYOUT_DIR)/$(LEVEL)_spares.png -resize 800x -colors 128 $@

.PHONY: spare-picture
spare-picture: doc/$(LEVEL)_spares.png
