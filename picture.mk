# Kanawha-LDC layout picture

.PHONY: layout-picture

# Draw the routed layout with cells coloured by unit
layout-picture: $(FINISH_STAMP)
	IMAGE_ODB=$(FLOW_BUILD)/final.odb IMAGE_PNG=$(FLOW_BUILD)/final_units.png openroad -python -exit flow/common/unit_image.py
