# Top testbench runs: four-state in poppy, two-state in Verilator as sign-off builds it

.PHONY: sim-top sim-top-poppy sim-top-verilator sim-top-gates

# Another design description, RTL folder or bench folder can stand in, each run set in a folder of its own
# (SIM_TOP_NAME). SIM_TOP_RTL_DIR takes the design's file names from that folder, as for a patched copy, and the
# bench folder is the design's own unless SIM_TOP_BENCH_DIR names another.
SIM_TOP_NAME ?= sim_top
SIM_TOP := $(BUILD)/$(SIM_TOP_NAME)
SIM_TOP_DESIGN ?= designs/mld_top.json
SIM_TOP_PERIOD_NS := $(shell python3 -c 'import json, sys; print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])' $(SIM_TOP_DESIGN))
SIM_TOP_SEED ?= 1
SIM_TOP_RTL_DIR ?=
SIM_TOP_BENCH_DIR ?= $(patsubst %/,%,$(dir $(firstword $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SIM_TOP_DESIGN)))))
sim_top_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SIM_TOP_RTL := $(if $(SIM_TOP_RTL_DIR),$(addprefix $(SIM_TOP_RTL_DIR)/,$(notdir $(call sim_top_design_files,$(SIM_TOP_DESIGN)))),$(call sim_top_design_files,$(SIM_TOP_DESIGN)))
SIM_TOP_MODELS := $(wildcard tb/models/*.sv)
SIM_TOP_BENCH := $(SIM_TOP_BENCH_DIR)/mld_top_tb.sv
SIM_TOP_PROBES := $(SIM_TOP_BENCH_DIR)/mld_top_probes.svh

# Probes inside the top for the list-empty crossing: its flags' start state and their hold across the crossing.
# SIM_TOP_PROBE_DEFINES adds +define+MLD_TOP_SNAPSHOT_FLAG for the first list_emptied patch's RTL.
SIM_TOP_PROBED ?= 0
SIM_TOP_PROBE_DEFINES ?=
SIM_TOP_DEFINES := $(if $(filter 1,$(SIM_TOP_PROBED)),+define+MLD_TOP_PROBES $(SIM_TOP_PROBE_DEFINES) +incdir+$(SIM_TOP_BENCH_DIR))

# Runs beside the design's plusargs, one a word, with commas between a run's plusargs. The power-up runs take
# every start state of the crossing's flags (three orders of the resets, eight flag values), and again with clk
# starting 30 ns late where hresetn ends before or with rst_n, so that the bus runs before the core reset acts.
SIM_TOP_DESIGN_RUNS ?= 1
SIM_TOP_MORE_RUNS ?=
SIM_TOP_POWERUP_RUNS := $(foreach state,$(shell seq 0 23),+test=powerup_flags,+start=$(state)) \
  $(foreach state,$(shell seq 0 15),+test=powerup_flags,+start=$(state),+clk_start_ns=30)
# At 833 ps the hclk edge moves only 1 ps against clk in each hclk cycle, so the reset sweeps run again from
# four more seeds, each with its own hclk phase. The bus reset sweeps, and the same sweeps with a clear after each
# reset, run as a step of their own.
SIM_TOP_PHASE_RUNS := $(foreach seed,2 3 4 5,+test=reset_sweep,+seed=$(seed))
# The core reset race cases wait for the clocks' drift to bring the edges they need, and run at two pinned hclk
# phases each, so that their runs do not depend on the test's name.
SIM_TOP_RACE_RUNS := $(foreach phase,0.5 2.0,+test=reset_race,+hclk_phase_ns=$(phase)) \
  $(foreach phase,1.25 0.3,+test=cut_short,+hclk_phase_ns=$(phase))
SIM_TOP_NEW_RUNS := +test=reset_sweep +test=reset_access $(SIM_TOP_PHASE_RUNS) $(SIM_TOP_POWERUP_RUNS) $(SIM_TOP_RACE_RUNS)
SIM_TOP_BUS_SWEEP_RUNS := $(foreach test,bus_reset_sweep bus_reset_window bus_reset_carry,+test=$(test) $(foreach seed,2 3 4 5,+test=$(test),+seed=$(seed)))
SUM_$(SIM_TOP_NAME) = $(SIM_TOP_DESIGN) $(SIM_TOP_RTL) $(SIM_TOP_MODELS) $(SIM_TOP_BENCH) $(wildcard $(SIM_TOP_PROBES))

# C++ of the top splits into small files, or its one root file takes about 20 minutes to compile
SIM_TOP_VERILATOR_FLAGS ?= --output-split 4000 --output-split-cfuncs 500 -MAKEFLAGS OPT_FAST=-O1

sim-top: sim-top-poppy sim-top-verilator

# The four-state run and the folder of its logs under a run set's name, for checks kept outside tools/
SIM_TOP_FOUR_STATE := sim-top-poppy
sim_top_four_state_logs = $(BUILD)/$(1)/poppy
# The lines that poppy adds to a log after the bench's closing $error, as an extended regular expression, for
# checks kept outside tools/ that read a failed run's log
SIM_TOP_FOUR_STATE_TRAILER := ^ERROR: [^ ]+: mld_top_tb: [0-9]+ errors$$|^ +Time: [0-9]+ +Scope: mld_top_tb[.]finish_run$$

# Plusargs that every run of a set takes after its own and that its name leaves out, such as +cases= for the
# case files of another M
SIM_TOP_PLUSARGS ?=

# Runs every plusargs entry of the design description with the clk period added last. A run passes only
# when it exits 0, prints no failure and its last line is BENCH PASS. Verilator's closing report lines
# (starting "- ") are left out of that.
# SIMULATOR LOG_DIR COMMAND_PREFIX [RUN_LIST_VARIABLE, in place of the design's runs and SIM_TOP_MORE_RUNS]
define sim_top_runs
@mkdir -p $(2)
@rm -f $(2)/runs.txt
@$(if $(4)$(filter-out 1,$(SIM_TOP_DESIGN_RUNS)),true,python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(SIM_TOP_DESIGN) > $(2)/runs.txt)
@for run in $(if $(4),$($(4)),$(SIM_TOP_MORE_RUNS)); do echo "$$run" | tr ',' ' ' >> $(2)/runs.txt; done
@test -s $(2)/runs.txt || { echo "sim-top: no bench runs in $(SIM_TOP_DESIGN)"; exit 1; }
@failed=0; total_start=$$(date +%s.%N); \
printf '%-24s %8s  %s\n' run seconds result > $(2)/summary.txt; \
while read -r plusargs; do \
  name=$$(echo "$$plusargs" | sed 's/+//g; s/ /,/g'); \
  start=$$(date +%s.%N); \
  status=0; $(3) $$plusargs $(SIM_TOP_PLUSARGS) +period_ns=$(SIM_TOP_PERIOD_NS) > $(2)/$$name.log 2>&1 < /dev/null || status=$$?; \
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
$(SIM_TOP)/poppy/files.f: $(BUILD)/sums/$(SIM_TOP_NAME).sum
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_TOP_RTL) $(SIM_TOP_MODELS) $(SIM_TOP_BENCH) > $@

sim-top-poppy: $(SIM_TOP)/poppy/files.f
	$(call sim_top_runs,poppy,$(SIM_TOP)/poppy,poppy sim -f $(SIM_TOP)/poppy/files.f $(SIM_TOP_DEFINES) --top mld_top_tb --threads 4 --seed $(SIM_TOP_SEED))

# Two-state, one build for all runs
$(SIM_TOP)/verilator/mld_top_tb: $(BUILD)/sums/$(SIM_TOP_NAME).sum
	@mkdir -p $(@D)
	@rm -f $@
	@echo "sim-top: building the bench in Verilator"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mld_top_tb -Mdir $(@D)/obj \
	  -o ../mld_top_tb -j $(THREADS) $(SIM_TOP_VERILATOR_FLAGS) $(SIM_TOP_DEFINES) \
	  $(SIM_TOP_RTL) $(SIM_TOP_MODELS) $(SIM_TOP_BENCH) > $(@D)/build.log 2>&1 \
	  || { grep -E '%Error' $(@D)/build.log | head -20; echo "sim-top: Verilator build failed, see $(@D)/build.log"; exit 1; }

sim-top-verilator: $(SIM_TOP)/verilator/mld_top_tb
	$(call sim_top_runs,verilator,$(SIM_TOP)/verilator,$(SIM_TOP)/verilator/mld_top_tb)

# Gate level: the top's netlist in poppy, with the kit's cell models and the tiles as RTL or as their netlist.
# The cell models come from tools/scan_shift.mk, which is read after this file.
# The probes take the netlist's register names, which synthesis keeps.
SIM_TOP_NETLIST ?= $(BUILD)/flow/mld_top/final.v
SIM_TOP_TILE_NETLIST ?=
SIM_TOP_GATE_DEFINES ?=
SIM_TOP_GATE_RUNS ?= +test=reset_sweep
SIM_TOP_GATE_TILE := $(or $(SIM_TOP_TILE_NETLIST),$(call sim_top_design_files,designs/mld_tile.json))
SIM_TOP_GATE := $(SIM_TOP)/gates

sim-top-gates:
	@$(MAKE) --no-print-directory $(SCAN_SHIFT_FLAVORS)
	@for file in $(SIM_TOP_NETLIST) $(SIM_TOP_GATE_TILE) $(SIM_TOP_PROBES); do \
	  test -s $$file || { echo "sim-top: no $$file"; exit 1; }; done
	@mkdir -p $(SIM_TOP_GATE)
	@echo "sim-top: $(SIM_TOP_NETLIST) with the tiles from $(or $(SIM_TOP_TILE_NETLIST),their RTL)"
	@printf '%s\n' $(addprefix -v ,$(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_FLAVORS) $(wildcard tb/models/fakeram*.sv)) \
	  $(filter %mld_pkg.sv,$(call sim_top_design_files,designs/mld_tile.json)) $(filter-out %mld_pkg.sv,$(SIM_TOP_GATE_TILE)) \
	  $(SIM_TOP_NETLIST) $(SIM_TOP_BENCH) > $(SIM_TOP_GATE)/files.f
	$(call sim_top_runs,gates,$(SIM_TOP_GATE),poppy sim -nospecify -f $(SIM_TOP_GATE)/files.f \
	  +define+MLD_TOP_PROBES +define+MLD_TOP_NETLIST $(SIM_TOP_GATE_DEFINES) +incdir+$(SIM_TOP_BENCH_DIR) \
	  --top mld_top_tb --threads 4 --seed $(SIM_TOP_SEED),SIM_TOP_GATE_RUNS)

# Every bench run of the top in poppy with the probes and the reset runs beside them, and its routed netlist
# with the reset runs. The tiles run as RTL, whose netlists are proved equal.
.PHONY: bench-top-resets bench-top-bus-sweeps bench-gates-resets bench-assert-plant
GATE_RESET_RUNS := +test=reset_sweep +test=list_emptied +test=reset_access \
  $(foreach state,$(shell seq 0 23),+test=powerup_flags,+start=$(state))

bench-top-resets:
	@$(MAKE) --no-print-directory sim-top-poppy SIM_TOP_NAME=sim_top_resets \
	  SIM_TOP_PROBED=1 'SIM_TOP_MORE_RUNS=$$(SIM_TOP_NEW_RUNS)'

bench-top-bus-sweeps:
	@$(MAKE) --no-print-directory sim-top-poppy SIM_TOP_NAME=sim_top_bus_sweeps \
	  SIM_TOP_PROBED=1 SIM_TOP_DESIGN_RUNS=0 'SIM_TOP_MORE_RUNS=$$(SIM_TOP_BUS_SWEEP_RUNS)'

bench-gates-resets:
	@$(MAKE) --no-print-directory sim-top-gates SIM_TOP_NAME=sim_top_gates_resets \
	  SIM_TOP_NETLIST=$(BUILD)/flow/mld_top/final.v 'SIM_TOP_GATE_RUNS=$(GATE_RESET_RUNS)'

# The crossing's assertion must fail on release 1.2's crossing (tests/plant/plant.mk) under the reset sweep
# of the present bench. A run that cannot start leaves no assertion line and fails here.
ASSERT_PLANT := $(BUILD)/bench_assert_plant
ASSERT_LINE := ASSERTION list-empty flag changed

# NAME LOG_FOLDER MAKE_ARGUMENTS
define assert_plant_run
status=0; $(MAKE) --no-print-directory $(3) > $(ASSERT_PLANT)/$(1).log 2>&1 || status=$$?; \
if [ $$status -eq 0 ]; then echo "bench-assert-plant: the reset sweep passed on $(1)"; exit 1; fi; \
line=$$(grep -h -m 1 -F '$(ASSERT_LINE)' $(2)/*reset_sweep*.log 2>/dev/null | head -1); \
if [ -z "$$line" ]; then echo "bench-assert-plant: $(1) failed without the assertion, see $(ASSERT_PLANT)/$(1).log"; exit 1; fi; \
echo "bench-assert-plant: $(1) fails as it must: $$line"
endef

bench-assert-plant:
	@$(MAKE) --no-print-directory plant-rtl
	@rm -rf $(ASSERT_PLANT) $(BUILD)/sim_top_assert_rtl && mkdir -p $(ASSERT_PLANT)
	@$(call assert_plant_run,release_1.2_rtl,$(BUILD)/sim_top_assert_rtl/poppy,sim-top-poppy \
	  SIM_TOP_NAME=sim_top_assert_rtl SIM_TOP_RTL_DIR=$(PLANT_RTL_DIR) \
	  SIM_TOP_PROBED=1 SIM_TOP_PROBE_DEFINES=+define+MLD_TOP_SNAPSHOT_FLAG SIM_TOP_DESIGN_RUNS=0 SIM_TOP_MORE_RUNS=+test=reset_sweep)
