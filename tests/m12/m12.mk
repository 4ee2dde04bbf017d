# The top at M = 12
# The design's twelve top bench runs, with the probes, on a copy of the RTL whose package sets M = 12 and on case
# files that the model writes for M = 12. Only there does the path memory take two addresses per SRAM, {slot,
# word}, and a word of three entries, so its write address and staging at M = 12 are seen at the top's ports by
# these runs alone. tests/m12/judge.py reads the runs against the specification's figures for M = 12 (section
# Other values of M). The plant runs them on two faults of that logic, where they must fail on the output
# vectors, and gives the judge a run whose latency is one cycle over the M = 12 figure.

.PHONY: m12-inputs bench-top-m12 bench-top-m12-plant

M12 := $(BUILD)/m12
M12_RTL_DIR := $(M12)/rtl
M12_CASES := $(M12)/cases
# The specification's cycles from z acceptance to the first out beat without contention at M = 12
M12_LATENCY := 130
M12_OVER := $(shell echo $$(( $(M12_LATENCY) + 1 )))
M12_RUNS = $(call sim_top_four_state_logs,sim_top_m12$(1))
# The bench's line for an output vector that matches no set it may use
M12_MISMATCH := matches no set it may use

# The RTL with M = 12 in its package, and every top case written for M = 12
m12-inputs:
	@rm -rf $(M12) && mkdir -p $(M12_RTL_DIR)
	@cp rtl/*.sv $(M12_RTL_DIR)/
	@sed -i -E 's/^(\s*localparam int M = )[0-9]+;/\112;/' $(M12_RTL_DIR)/mld_pkg.sv
	@test "$$(grep -cE '^\s*localparam int M = ' $(M12_RTL_DIR)/mld_pkg.sv)" = 1 \
	  && grep -qE '^\s*localparam int M = 12;' $(M12_RTL_DIR)/mld_pkg.sv \
	  || { echo "bench-top-m12: the package copy does not set M = 12 once"; exit 1; }
	@cases="$(addprefix top/,$(notdir $(wildcard tests/cases/top/*)))"; \
	test -n "$$cases" || { echo "bench-top-m12: no top cases in tests/cases/top"; exit 1; }; \
	python3 model/gen_cases.py --m 12 --out $(M12_CASES) --jobs 4 $$cases > $(M12)/cases.log 2>&1 \
	  || { cat $(M12)/cases.log; echo "bench-top-m12: the model did not write the M = 12 cases"; exit 1; }; \
	grep -q '^M = 12, 6 beats per vector' $(M12)/cases.log || { cat $(M12)/cases.log; \
	  echo "bench-top-m12: the cases are not written for M = 12"; exit 1; }
	@echo "bench-top-m12: the RTL with M = 12 in $(M12_RTL_DIR), its top cases in $(M12_CASES)"

# NAME RTL_DIR: the design's runs of the top bench at M = 12, into M12_RUNS(NAME). The run set fails when a
# run fails, which the judge reads run by run, and a set that did not run leaves no summary, which fails it.
define m12_runs
@rm -rf $(call M12_RUNS,$(1))
@$(MAKE) --no-print-directory $(SIM_TOP_FOUR_STATE) SIM_TOP_NAME=sim_top_m12$(1) SIM_TOP_RTL_DIR=$(2) \
  SIM_TOP_PROBED=1 SIM_TOP_PLUSARGS=+cases=$(M12_CASES)/top > $(M12)/runs$(1).log 2>&1 || true
endef

bench-top-m12: m12-inputs
	$(call m12_runs,,$(M12_RTL_DIR))
	@python3 tests/m12/judge.py --runs $(call M12_RUNS,) --latency $(M12_LATENCY) \
	  --trailer '$(SIM_TOP_FOUR_STATE_TRAILER)' || { tail -5 $(M12)/runs.log; exit 1; }

# Each fault is applied to the M = 12 copy, exactly. Its runs must fail the judge with output vectors that match
# no set. Then a copy of the RTL's runs with one latency line set one cycle over the M = 12 figure must fail it.
define m12_plant
@rm -rf $(M12)/plant_$(1) && mkdir -p $(M12)/plant_$(1) && cp -r $(M12_RTL_DIR) $(M12)/plant_$(1)/rtl
@(cd $(M12)/plant_$(1) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath tests/m12/$(1).patch)) \
  > $(M12)/plant_$(1)/patch.log 2>&1 || { cat $(M12)/plant_$(1)/patch.log; echo "bench-top-m12-plant: $(1) does not apply"; exit 1; }
@if grep -E 'offset|fuzz|FAILED|reversed|malformed|Only garbage' $(M12)/plant_$(1)/patch.log; then \
  echo "bench-top-m12-plant: $(1) does not apply cleanly"; exit 1; fi
$(call m12_runs,_$(1),$(M12)/plant_$(1)/rtl)
@status=0; python3 tests/m12/judge.py --runs $(call M12_RUNS,_$(1)) --latency $(M12_LATENCY) --name $(1) \
  --trailer '$(SIM_TOP_FOUR_STATE_TRAILER)' > $(M12)/plant_$(1)/judge.log 2>&1 || status=$$?; \
if [ $$status -eq 0 ]; then cat $(M12)/plant_$(1)/judge.log; echo "bench-top-m12-plant: the runs passed on $(1)"; exit 1; fi; \
runs=$$(grep -lF '$(M12_MISMATCH)' $(call M12_RUNS,_$(1))/*.log 2>/dev/null | wc -l); \
if [ $$runs -eq 0 ]; then cat $(M12)/plant_$(1)/judge.log; \
  echo "bench-top-m12-plant: $(1) failed, but no output vector was wrong"; exit 1; fi; \
echo "bench-top-m12-plant: $(1) fails as it must, wrong output vectors in $$runs runs: $$(tail -2 $(M12)/plant_$(1)/judge.log | head -1)"
endef

bench-top-m12-plant:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory bench-top-m12 > $(BUILD)/bench-top-m12-plant.log 2>&1 \
	  || { tail -20 $(BUILD)/bench-top-m12-plant.log; echo "bench-top-m12-plant: the runs failed on the RTL"; exit 1; }
	$(call m12_plant,write_address_slot)
	$(call m12_plant,stage_last_beat)
	@rm -rf $(M12)/plant_latency && cp -r $(call M12_RUNS,) $(M12)/plant_latency
	@log=$$(grep -lE 'ERROR vector [0-9]+ took $(M12_LATENCY) cycles' $(M12)/plant_latency/*.log | head -1); \
	test -n "$$log" || { echo "bench-top-m12-plant: no run with the latency line to plant"; exit 1; }; \
	sed -i -E '0,/took $(M12_LATENCY) cycles/s//took $(M12_OVER) cycles/' "$$log"; \
	grep -q 'took $(M12_OVER) cycles' "$$log" || { echo "bench-top-m12-plant: the latency line was not set"; exit 1; }; \
	status=0; python3 tests/m12/judge.py --runs $(M12)/plant_latency --latency $(M12_LATENCY) --name latency \
	  --trailer '$(SIM_TOP_FOUR_STATE_TRAILER)' > $(M12)/plant_latency/judge.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'more than $(M12_LATENCY) at M = 12' $(M12)/plant_latency/judge.log; then \
	  cat $(M12)/plant_latency/judge.log; echo "bench-top-m12-plant: the judge passed a run over the latency"; exit 1; fi; \
	echo "bench-top-m12-plant: a run at $(M12_OVER) cycles fails as it must: $$(grep -m1 'FAIL,' $(M12)/plant_latency/judge.log)"
