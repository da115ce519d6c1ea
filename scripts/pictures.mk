# Pictures of the routed levels with the cells coloured by unit, from each level's final DEF.
PICTURE_DIR := build/pictures
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
PICTURE_LEF_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
PICTURE_CELL_LEFS := $(foreach vt,L R SL,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_BANK_LEF := build/otr_bank/views/otr_bank.lef

.PHONY: pictures
pictures: $(PICTURE_DIR)/otr_top_units.png $(PICTURE_DIR)/otr_bank_units.png

$(PICTURE_DIR)/otr_bank_units.png: build/otr_bank/final.def scripts/unit_picture.py
	$(PICTURE_PYTHON) scripts/unit_picture.py --level otr_bank --def $< --out $@ --lef $(PICTURE_CELL_LEFS) \
	  $(PICTURE_LEF_DIR)/fakeregfile_128x64.lef $(PICTURE_LEF_DIR)/fakeregfile_64x64.lef

# The top's bank outlines come from the bank's current abstract, which must be the one the top was laid out with.
$(PICTURE_DIR)/otr_top_units.png: build/otr_top/final.def $(PICTURE_BANK_LEF) scripts/unit_picture.py
	$(PICTURE_PYTHON) scripts/unit_picture.py --level otr_top --def $< --out $@ --lef $(PICTURE_CELL_LEFS) \
	  $(PICTURE_LEF_DIR)/fakeregfile_64x64.lef $(PICTURE_BANK_LEF)
