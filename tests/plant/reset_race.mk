# Planted crossings for the core reset race cases
# Each patch goes onto a copy of rtl/, the case must fail on it, and its log must hold the line that the case's
# own check prints there. A run that cannot start leaves no such line and fails here.

.PHONY: bench-g6-plant bench-cut-short-plant

# Review row G6: the eight-cycle wait of releases 1.0 to 1.3 ends as the first request after the cut-short
# acknowledge reaches the core, once the three synchronizers resolve late, and the capture copies the snapshot
# 0.83 ns after the hclk side loaded it.
G6_PLANT_PATCH ?= tests/plant/capture_wait_eight.patch
G6_PLANT_RUN := +test=reset_race,+hclk_phase_ns=0.5
G6_PLANT_LINE := ERROR reset race 2: the request started on the cut-short acknowledge

# The E3 cut-short case: a wait of sixteen cycles sets STATUS.list_emptied later than 11 clk and 4 hclk periods
# after F3.
CUT_SHORT_PLANT_PATCH ?= tests/plant/capture_wait_sixteen.patch
CUT_SHORT_PLANT_RUN := +test=cut_short,+hclk_phase_ns=1.25
CUT_SHORT_PLANT_LINE := after F3 in the E3 cut-short case

# NAME PATCH RUN_VARIABLE EXPECTED_LINE
define reset_race_plant
@rm -rf $(BUILD)/plant_$(1) && mkdir -p $(BUILD)/plant_$(1)
@cp -r rtl $(BUILD)/plant_$(1)/
@(cd $(BUILD)/plant_$(1) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(2))) \
  > $(BUILD)/plant_$(1)/patch.log 2>&1 || { cat $(BUILD)/plant_$(1)/patch.log; echo "$@: $(2) does not apply"; exit 1; }
@if grep -E 'offset|fuzz|FAILED|reversed|malformed|Only garbage' $(BUILD)/plant_$(1)/patch.log; then \
  echo "$@: $(2) does not apply cleanly"; exit 1; fi
@rm -rf $(call sim_top_four_state_logs,sim_top_plant_$(1))
@status=0; $(MAKE) --no-print-directory $(SIM_TOP_FOUR_STATE) SIM_TOP_NAME=sim_top_plant_$(1) \
  SIM_TOP_RTL_DIR=$(BUILD)/plant_$(1)/rtl SIM_TOP_PROBED=1 SIM_TOP_DESIGN_RUNS=0 'SIM_TOP_MORE_RUNS=$($(3))' \
  > $(BUILD)/plant_$(1)/run.log 2>&1 || status=$$?; \
if [ $$status -eq 0 ]; then echo "$@: $($(3)) passed on $(2)"; exit 1; fi; \
logs=$$(ls $(call sim_top_four_state_logs,sim_top_plant_$(1))/test=*.log 2>/dev/null || true); \
test -n "$$logs" || { tail -n 20 $(BUILD)/plant_$(1)/run.log; echo "$@: no bench log"; exit 1; }; \
line=$$(grep -h -m 1 -F '$(4)' $$logs | head -n 1 || true); \
if [ -z "$$line" ]; then \
  echo "$@: $($(3)) failed on $(2) without the line '$(4)', see $(BUILD)/plant_$(1)/run.log"; exit 1; fi; \
echo "$@: fails as it must on $(2): $$line"
endef

bench-g6-plant:
	$(call reset_race_plant,g6,$(G6_PLANT_PATCH),G6_PLANT_RUN,$(G6_PLANT_LINE))

bench-cut-short-plant:
	$(call reset_race_plant,cut_short,$(CUT_SHORT_PLANT_PATCH),CUT_SHORT_PLANT_RUN,$(CUT_SHORT_PLANT_LINE))
