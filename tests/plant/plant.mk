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

# The list-empty model's bound for an event whose edge falls after hresetn is driven low and before H0. It must
# fail on a crossing whose first report after a bus reset comes 16 hclk cycles late, well past that bound, and
# tests/plant/window_check.py finds the held event that set the bit too late.
.PHONY: bench-window-plant
WINDOW_PATCH := tests/plant/list_emptied_late.patch
WINDOW_SRC := $(BUILD)/plant_window
WINDOW_LOG := $(BUILD)/sim_top_window_plant/poppy/test=bus_reset_window.log

bench-window-plant:
	@rm -rf $(WINDOW_SRC) && mkdir -p $(WINDOW_SRC)
	@cp -r rtl $(WINDOW_SRC)/
	@(cd $(WINDOW_SRC) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(WINDOW_PATCH))) \
	  > $(WINDOW_SRC)/patch.log 2>&1 || { cat $(WINDOW_SRC)/patch.log; echo "bench-window-plant: $(WINDOW_PATCH) does not apply"; exit 1; }
	@if grep -E 'offset|fuzz|FAILED|reversed|malformed|Only garbage' $(WINDOW_SRC)/patch.log; then \
	  echo "bench-window-plant: $(WINDOW_PATCH) does not apply cleanly"; exit 1; fi
	@rm -f $(WINDOW_LOG)
	@status=0; $(MAKE) --no-print-directory sim-top-poppy SIM_TOP_NAME=sim_top_window_plant \
	  SIM_TOP_RTL_DIR=$(WINDOW_SRC)/rtl SIM_TOP_PROBED=1 SIM_TOP_DESIGN_RUNS=0 SIM_TOP_MORE_RUNS=+test=bus_reset_window \
	  > $(WINDOW_SRC)/run.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "bench-window-plant: the bus reset window run passed on the late crossing"; exit 1; fi; \
	test -s $(WINDOW_LOG) || { cat $(WINDOW_SRC)/run.log; echo "bench-window-plant: no bench log"; exit 1; }; \
	python3 tests/plant/window_check.py $(WINDOW_LOG)
