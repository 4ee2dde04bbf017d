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

# The list-empty model's window before H0: an event whose edge falls after hresetn is driven low and before H0 is
# held through the reset. The window runs must pass on the RTL with such an event carried to the bit before the
# clear, and the first must fail on a crossing whose first report after a bus reset comes 8 hclk cycles late,
# past the bound, with a held event that set the bit after the clear (tests/plant/window_check.py).
.PHONY: bench-window-plant
WINDOW_PATCH := tests/plant/list_emptied_late.patch
WINDOW_SRC := $(BUILD)/plant_window
WINDOW_RUNS := +test=bus_reset_window $(foreach seed,2 3 4 5,+test=bus_reset_window,+seed=$(seed))
WINDOW_LOG = $(call sim_top_four_state_logs,sim_top_window_plant)/test=bus_reset_window.log

bench-window-plant:
	@rm -rf $(WINDOW_SRC) $(call sim_top_four_state_logs,sim_top_window_rtl) && mkdir -p $(WINDOW_SRC)
	@$(MAKE) --no-print-directory $(SIM_TOP_FOUR_STATE) SIM_TOP_NAME=sim_top_window_rtl SIM_TOP_PROBED=1 SIM_TOP_DESIGN_RUNS=0 \
	  'SIM_TOP_MORE_RUNS=$(WINDOW_RUNS)' > $(WINDOW_SRC)/rtl.log 2>&1 || { cat $(WINDOW_SRC)/rtl.log; echo "bench-window-plant: the window runs failed on the RTL"; exit 1; }
	@python3 tests/plant/window_check.py --carried $(call sim_top_four_state_logs,sim_top_window_rtl)/test=bus_reset_window*.log
	@cp -r rtl $(WINDOW_SRC)/
	@(cd $(WINDOW_SRC) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(WINDOW_PATCH))) \
	  > $(WINDOW_SRC)/patch.log 2>&1 || { cat $(WINDOW_SRC)/patch.log; echo "bench-window-plant: $(WINDOW_PATCH) does not apply"; exit 1; }
	@if grep -E 'offset|fuzz|FAILED|reversed|malformed|Only garbage' $(WINDOW_SRC)/patch.log; then \
	  echo "bench-window-plant: $(WINDOW_PATCH) does not apply cleanly"; exit 1; fi
	@rm -f $(WINDOW_LOG)
	@status=0; $(MAKE) --no-print-directory $(SIM_TOP_FOUR_STATE) SIM_TOP_NAME=sim_top_window_plant \
	  SIM_TOP_RTL_DIR=$(WINDOW_SRC)/rtl SIM_TOP_PROBED=1 SIM_TOP_DESIGN_RUNS=0 SIM_TOP_MORE_RUNS=+test=bus_reset_window \
	  > $(WINDOW_SRC)/run.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "bench-window-plant: the window run passed on the late crossing"; exit 1; fi; \
	test -s $(WINDOW_LOG) || { cat $(WINDOW_SRC)/run.log; echo "bench-window-plant: no bench log"; exit 1; }; \
	python3 tests/plant/window_check.py --late $(WINDOW_LOG)
