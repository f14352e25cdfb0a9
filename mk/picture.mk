# Layout picture

PICTURE_ODB ?= $(FLOW_RESULT)/3_place.odb
PICTURE_PNG ?= $(FLOW_BUILD)/placement.png
# A detailed router's violation report, when given, is drawn as a heat map
PICTURE_MARKERS ?=

.PHONY: picture
picture:
	@echo "Drawing $(PICTURE_ODB)"
	PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE_DUMP=$(abspath $(FLOW_BUILD))/placement.txt \
		openroad -no_init -exit scripts/placement_dump.tcl
	python3 scripts/placement_picture.py $(FLOW_BUILD)/placement.txt $(PICTURE_PNG) $(PICTURE_MARKERS)

# Picture of the final GDS, with the M8 and M9 mesh hidden
LAYOUT_GDS ?= $(FLOW_RESULT)/6_final.gds
LAYOUT_PNG ?= $(FLOW_BUILD)/layout.png
PYTHON_EXE ?= python3

.PHONY: layout-picture
layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(LAYOUT_GDS) $(LAYOUT_PNG) \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --hide 80,85,90
