# Tile testbench runs: four-state in poppy, two-state in Verilator as sign-off builds it

.PHONY: sim-tile sim-tile-poppy sim-tile-verilator

SIM_TILE := $(BUILD)/sim_tile
SIM_TILE_DESIGN := designs/mld_tile.json
SIM_TILE_SEED ?= 1
sim_tile_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(SIM_TILE_DESIGN))
SIM_TILE_PERIOD_NS := $(call sim_tile_field,[str(c["period_ns"]) for c in d["clocks"] if c["port"] == "clk"])
SIM_TILE_RTL := $(call sim_tile_field,d["files"])
SIM_TILE_BENCH := $(call sim_tile_field,d["bench"]["files"])
SIM_TILE_TOP := $(call sim_tile_field,[d["bench"]["top"]])
SIM_TILE_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv
SUM_sim_tile = $(SIM_TILE_DESIGN) $(SIM_TILE_RTL) $(SIM_TILE_MODELS) $(SIM_TILE_BENCH)

sim-tile: sim-tile-poppy sim-tile-verilator

# Runs every plusargs entry of the design description with the clk period added last. A run passes only
# when it exits 0, prints no failure and its last line is BENCH PASS. Verilator's closing report lines
# (starting "- ") are left out of that. The summary gives each run's wall time and figures.
# SIMULATOR LOG_DIR COMMAND
define sim_tile_runs
@mkdir -p $(2)
@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(SIM_TILE_DESIGN) > $(2)/runs.txt
@test -s $(2)/runs.txt || { echo "sim-tile: no bench runs in $(SIM_TILE_DESIGN)"; exit 1; }
@failed=0; total_start=$$(date +%s.%N); \
printf '%-24s %8s  %s\n' run seconds result > $(2)/summary.txt; \
while read -r plusargs; do \
  name=$$(echo "$$plusargs" | sed 's/+//g; s/ /,/g'); \
  start=$$(date +%s.%N); \
  status=0; \
  $(3) $$plusargs +period_ns=$(SIM_TILE_PERIOD_NS) > $(2)/$$name.log 2>&1 < /dev/null || status=$$?; \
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
if [ $$failed -ne 0 ]; then echo "sim-tile: $$failed $(1) runs failed, logs in $(2)"; exit 1; fi
endef

# Four-state, each run compiled afresh
$(SIM_TILE)/poppy/files.f: $(BUILD)/sums/sim_tile.sum
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_TILE_RTL) $(SIM_TILE_BENCH) > $@

sim-tile-poppy: $(SIM_TILE)/poppy/files.f
	$(call sim_tile_runs,poppy,$(SIM_TILE)/poppy,poppy sim -f $(SIM_TILE)/poppy/files.f -v $(SIM_TILE_MODELS) --top $(SIM_TILE_TOP) --threads 4 --seed $(SIM_TILE_SEED))

# Two-state, one build for all runs
$(SIM_TILE)/verilator/$(SIM_TILE_TOP): $(BUILD)/sums/sim_tile.sum
	@mkdir -p $(@D)
	@rm -f $@
	@echo "sim-tile: building the bench in Verilator"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TILE_TOP) -Mdir $(@D)/obj \
	  -o ../$(SIM_TILE_TOP) -j $(THREADS) $(SIM_TILE_RTL) $(SIM_TILE_MODELS) $(SIM_TILE_BENCH) > $(@D)/build.log 2>&1 \
	  || { grep -E '%Error' $(@D)/build.log | head -20; echo "sim-tile: Verilator build failed, see $(@D)/build.log"; exit 1; }

sim-tile-verilator: $(SIM_TILE)/verilator/$(SIM_TILE_TOP)
	$(call sim_tile_runs,verilator,$(SIM_TILE)/verilator,$(SIM_TILE)/verilator/$(SIM_TILE_TOP))
