# LAYOUT PICTURE
# 32 colours keep the committed file small.
IMAGE_ODB ?= $(FINAL_RESULTS)/6_final.odb
IMAGE_PNG ?= runs/gbu_layout.png

.PHONY: image
image: $(IMAGE_ODB)
	IMAGE_ODB=$(IMAGE_ODB) IMAGE_PNG=$(FLOW_BUILD)/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl
	convert $(FLOW_BUILD)/layout_full.png -colors 32 $(IMAGE_PNG)
