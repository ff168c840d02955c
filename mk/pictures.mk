# PICTURES FOR THE DOCUMENTS
# The routed pictures come from each level's hand-off GDS and the IR pictures from the drop files of both levels'
# sign-off runs. Those files have no rule here, so a picture never starts a flow stage or a sign-off run, and a missing
# one stops make.
PYTHON_EXE ?= python3
PARTITION ?= beam_partition
TOP ?= escolar_fe
PICTURE_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
PICTURE_MACROS ?= $(SRAMS)
PICTURE_TIMEOUT ?= 600

.PHONY: routed-pictures ir-pictures

routed-pictures: doc/images/$(TOP)_routed.png doc/images/$(PARTITION)_routed.png
ir-pictures: doc/images/ir_vdd.png doc/images/ir_vss.png

# ROUTED LAYOUTS
PICTURE_TOP_GDS ?= $(TOP_LAYOUT)/$(TOP).gds
PICTURE_PARTITION_GDS ?= $(PARTITION_LAYOUT)/$(PARTITION).gds

define routed_picture_rule
doc/images/$(1)_routed.png: $(2) scripts/routed_picture.py scripts/ir_maps.py scripts/topmetal2_spacing.py
	@mkdir -p doc/images
	timeout $$(PICTURE_TIMEOUT) $$(PYTHON_EXE) scripts/routed_picture.py --gds $(2) --top $(1) --map $$(PICTURE_MAP) \
		--block $$(PARTITION) $$(PICTURE_MACROS:%=--block %) --width $(3) --out $$@
endef

$(eval $(call routed_picture_rule,$(TOP),$(PICTURE_TOP_GDS),1000))
$(eval $(call routed_picture_rule,$(PARTITION),$(PICTURE_PARTITION_GDS),800))

# IR DROP OF BOTH LEVELS
# Each rail's drop at the requirement's load, with the top's drop at every partition added to the partition's own.
# The settings are those of check-ir-maps.
IR_PARTITION_RUN ?= build/signoff/$(PARTITION)
IR_TOP_RUN ?= build/signoff/$(TOP)
IR_PICTURE_INPUTS = $(foreach run,$(IR_TOP_RUN) $(IR_PARTITION_RUN),$(run)/report.json $(run)/layout/final.def \
	$(run)/ir/VDD.voltage.csv $(run)/ir/VSS.voltage.csv)

doc/images/ir_vdd.png doc/images/ir_vss.png &: $(IR_PICTURE_INPUTS) scripts/ir_pictures.py scripts/ir_maps.py
	@mkdir -p doc/images
	timeout $(PICTURE_TIMEOUT) $(PYTHON_EXE) scripts/ir_pictures.py --run $(TOP)=$(IR_TOP_RUN) \
		--run $(PARTITION)=$(IR_PARTITION_RUN) $(IR_SETTINGS) --out doc/images
