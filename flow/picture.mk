# Layout picture for the README

PICTURE_STAGE ?= 3_place
PICTURE_OUT ?= runs/placement.png
PICTURE_WORK := build/picture

.PHONY: picture

# draw the block at PICTURE_STAGE into PICTURE_OUT
picture:
	@mkdir -p $(PICTURE_WORK)
	PICTURE_DB=build/flow/results/sky130hd/hawea_rsp/$(FLOW_VARIANT)/$(PICTURE_STAGE).odb \
	  PICTURE_BOXES=$(PICTURE_WORK)/$(PICTURE_STAGE).boxes \
	  openroad -no_splash -exit scripts/picture/dump.tcl
	python3 scripts/picture/render.py $(PICTURE_WORK)/$(PICTURE_STAGE).boxes $(PICTURE_OUT) 700
