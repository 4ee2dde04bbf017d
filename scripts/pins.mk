# Pins of both routed levels against release 1.3's pin lists
# The routed DEFs are inputs here and never rebuilt. The top's list is that of
# the top that ships, whose pins are those of the base top.

.PHONY: check-pins check-pins-plant

PINS_OUT ?= $(BUILD)/pins
PINS_TILE_DEF ?= $(BUILD)/flow/mld_tile/final.def
PINS_TOP_DEF ?= $(BUILD)/flow/mld_top/final.def
PINS_DEF_tile = $(PINS_TILE_DEF)
PINS_DEF_top = $(PINS_TOP_DEF)
PINS_LIST_tile := flow/pins/mld_tile.csv
PINS_LIST_top := flow/pins/mld_top.csv
PINS_LEVELS := tile top

# Plants: one pin moved along its edge, one renamed to a bit that no bus has
PINS_PLANT_OUT := $(PINS_OUT)/plant
# One M4 track, the layer of both moved pins
PINS_PLANT_STEP ?= 0.048
PINS_PLANT_MOVE_tile ?= west_valid
PINS_PLANT_MOVE_top ?= z_valid
PINS_PLANT_RENAME_tile ?= west_tag[7]
PINS_PLANT_RENAME_top ?= out_tag[7]
PINS_PLANT_NEW_NAME_tile ?= west_tag[8]
PINS_PLANT_NEW_NAME_top ?= out_tag[8]

# Both levels are checked and reported before the target fails
check-pins:
	@mkdir -p $(PINS_OUT)
	@status=0; \
	python3 scripts/pin_list.py check --def $(PINS_TILE_DEF) --list $(PINS_LIST_tile) \
	  --out $(PINS_OUT)/mld_tile.txt | sed 's/^/mld_tile: /' || status=1; \
	python3 scripts/pin_list.py check --def $(PINS_TOP_DEF) --list $(PINS_LIST_top) \
	  --out $(PINS_OUT)/mld_top.txt | sed 's/^/mld_top: /' || status=1; \
	exit $$status

# One planted list and its check: LEVEL
define pins_plant
.PHONY: check-pins-plant-$(1)
check-pins-plant-$(1):
	@mkdir -p $(PINS_PLANT_OUT)
	@rm -f $(PINS_PLANT_OUT)/mld_$(1).csv $(PINS_PLANT_OUT)/mld_$(1).txt
	@awk -F, -v OFS=, -v move='$(PINS_PLANT_MOVE_$(1))' -v step=$(PINS_PLANT_STEP) \
	  -v rename='$(PINS_PLANT_RENAME_$(1))' -v new_name='$(PINS_PLANT_NEW_NAME_$(1))' \
	  '$$$$1 == new_name { taken++ } \
	   $$$$1 == move { dot = index($$$$7, "."); places = dot ? length($$$$7) - dot : 0; \
	     $$$$7 = sprintf("%." places "f", $$$$7 + step); moved++ } \
	   $$$$1 == rename { $$$$1 = new_name; renamed++ } \
	   { print } \
	   END { if (!moved || !renamed || taken) { print "pins plant: cannot plant in mld_$(1)" > "/dev/stderr"; exit 1 } }' \
	  $(PINS_LIST_$(1)) > $(PINS_PLANT_OUT)/mld_$(1).csv
	@status=0; \
	python3 scripts/pin_list.py check --def $(PINS_DEF_$(1)) --list $(PINS_PLANT_OUT)/mld_$(1).csv \
	  --out $(PINS_PLANT_OUT)/mld_$(1).txt > /dev/null || status=$$$$?; \
	report=$(PINS_PLANT_OUT)/mld_$(1).txt; \
	sed 's/^/mld_$(1) plant: /' $$$$report | grep -v '^mld_$(1) plant: # '; \
	test $$$$status -eq 1 \
	  && grep -q -F 'pin $(PINS_PLANT_MOVE_$(1)): placed ' $$$$report \
	  && grep -q -x -F 'missing pin: $(PINS_PLANT_NEW_NAME_$(1))' $$$$report \
	  && grep -q -x -F 'extra pin: $(PINS_PLANT_RENAME_$(1))' $$$$report \
	  && tail -n 1 $$$$report | grep -q -x 'pins: FAIL 3 differences' \
	  || { echo "pins plant: the check of mld_$(1) did not find exactly the planted move and rename"; exit 1; }
	@echo "pins plant: mld_$(1) fails as planted"
endef
$(foreach level,$(PINS_LEVELS),$(eval $(call pins_plant,$(level))))

check-pins-plant: $(addprefix check-pins-plant-,$(PINS_LEVELS))
	@echo "check-pins-plant: PASS, both planted lists fail their check"
