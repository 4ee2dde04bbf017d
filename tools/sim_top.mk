# Top testbench runs: four-state in poppy, two-state in Verilator as sign-off builds it

.PHONY: sim-top sim-top-poppy sim-top-verilator

SIM_TOP := $(BUILD)/sim_top
SIM_TOP_DESIGN := designs/mld_top.json
SIM_TOP_PERIOD_NS := 0.909
SIM_TOP_SEED ?= 1
SIM_TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_TOP_DESIGN))
SIM_TOP_MODELS := $(wildcard tb/models/*.sv)
SIM_TOP_BENCH := tb/mld_top_tb.sv
SUM_sim_top = $(SIM_TOP_DESIGN) $(SIM_TOP_RTL) $(SIM_TOP_MODELS) $(SIM_TOP_BENCH)

sim-top: sim-top-poppy sim-top-verilator

# Runs every plusargs entry of the design description with the clk period added last. A run passes only
# when it exits 0, prints no failure and its last line is BENCH PASS. Verilator's closing report lines
# (starting "- ") are left out of that.
# SIMULATOR LOG_DIR COMMAND_PREFIX
define sim_top_runs
@mkdir -p $(2)
@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(SIM_TOP_DESIGN) > $(2)/runs.txt
@test -s $(2)/runs.txt || { echo "sim-top: no bench runs in $(SIM_TOP_DESIGN)"; exit 1; }
@failed=0; total_start=$$(date +%s.%N); \
printf '%-24s %8s  %s\n' run seconds result > $(2)/summary.txt; \
while read -r plusargs; do \
  name=$$(echo "$$plusargs" | sed 's/+//g; s/ /,/g'); \
  start=$$(date +%s.%N); \
  $(3) $$plusargs +period_ns=$(SIM_TOP_PERIOD_NS) > $(2)/$$name.log 2>&1 < /dev/null; status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(2)/$$name.log | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -qE 'BENCH FAIL|%Error|error:|Assertion failed' $(2)/$$name.log; then \
    result=pass; \
  else \
    result="FAIL (exit $$status)"; failed=$$((failed + 1)); \
  fi; \
  printf '%-24s %8.2f  %s %s\n' "$$name" $$seconds "$$result" "$$(grep -h '^FIGURE' $(2)/$$name.log | tr '\n' ' ')" \
    >> $(2)/summary.txt; \
done < $(2)/runs.txt; \
printf 'total %.2f s of runs\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) >> $(2)/summary.txt; \
echo "$(1):"; cat $(2)/summary.txt; \
if [ $$failed -ne 0 ]; then echo "sim-top: $$failed $(1) runs failed, logs in $(2)"; exit 1; fi
endef

# Four-state, each run compiled afresh
$(SIM_TOP)/poppy/files.f: $(BUILD)/sums/sim_top.sum
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_TOP_RTL) $(SIM_TOP_MODELS) $(SIM_TOP_BENCH) > $@

sim-top-poppy: $(SIM_TOP)/poppy/files.f
	$(call sim_top_runs,poppy,$(SIM_TOP)/poppy,poppy sim -f $(SIM_TOP)/poppy/files.f --top mld_top_tb --threads 4 --seed $(SIM_TOP_SEED))

# Two-state, one build for all runs
$(SIM_TOP)/verilator/mld_top_tb: $(BUILD)/sums/sim_top.sum
	@mkdir -p $(@D)
	@rm -f $@
	@echo "sim-top: building the bench in Verilator"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mld_top_tb -Mdir $(@D)/obj \
	  -o ../mld_top_tb -j $(THREADS) $(SIM_TOP_RTL) $(SIM_TOP_MODELS) $(SIM_TOP_BENCH) > $(@D)/build.log 2>&1 \
	  || { grep -E '%Error' $(@D)/build.log | head -20; echo "sim-top: Verilator build failed, see $(@D)/build.log"; exit 1; }

sim-top-verilator: $(SIM_TOP)/verilator/mld_top_tb
	$(call sim_top_runs,verilator,$(SIM_TOP)/verilator,$(SIM_TOP)/verilator/mld_top_tb)
