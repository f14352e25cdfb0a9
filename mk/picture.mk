# Layout picture

PICTURE_ODB ?= $(FLOW_RESULT)/3_place.odb
PICTURE_PNG ?= $(FLOW_BUILD)/placement.png

.PHONY: picture
picture:
	@echo "Drawing $(PICTURE_ODB)"
	PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE_DUMP=$(abspath $(FLOW_BUILD))/placement.txt \
		openroad -no_init -exit scripts/placement_dump.tcl
	python3 scripts/placement_picture.py $(FLOW_BUILD)/placement.txt $(PICTURE_PNG)
