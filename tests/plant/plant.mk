# Planted RTL: release 1.2's list-empty crossing, for the checks that must fail on it

.PHONY: plant-rtl

# The reset-safe crossing of release 1.3 is taken back out of a copy of rtl/
# and tb/. Every hunk must come off exactly, so the report of patch is read
# as well as its status.
PLANT_PATCH := tests/plant/list_emptied_reset.patch
PLANT_SRC := $(BUILD)/plant_rtl
PLANT_RTL_DIR := $(PLANT_SRC)/rtl
SUM_plant_rtl = $(PLANT_PATCH) $(shell find rtl tb -type f)

$(PLANT_SRC)/applied: $(BUILD)/sums/plant_rtl.sum
	@rm -rf $(PLANT_SRC) && mkdir -p $(PLANT_SRC)
	@cp -r rtl tb $(PLANT_SRC)/
	@(cd $(PLANT_SRC) && patch -R -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(PLANT_PATCH))) \
	  > $(PLANT_SRC)/patch.log 2>&1 || { cat $(PLANT_SRC)/patch.log; echo "plant-rtl: $(PLANT_PATCH) does not come off"; exit 1; }
	@if grep -E 'offset|fuzz|FAILED|reversed|malformed|Only garbage' $(PLANT_SRC)/patch.log; then \
	  echo "plant-rtl: $(PLANT_PATCH) does not come off cleanly"; exit 1; fi
	@cp $< $@
	@echo "plant-rtl: release 1.2's crossing in $(PLANT_SRC), $$(grep -c '^patching file' $(PLANT_SRC)/patch.log) files"

plant-rtl: $(PLANT_SRC)/applied
