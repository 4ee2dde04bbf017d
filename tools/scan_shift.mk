# Scan shift through every chain of a placed netlist, in poppy with the kit's cell models

.PHONY: scan-shift-tile scan-shift-top scan-en-glitch

SCAN_SHIFT := $(BUILD)/scan_shift
SCAN_SHIFT_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_CELLS := $(foreach family,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
  SIMPLE_RVT_TT_201020,$(SCAN_SHIFT_KIT)/asap7sc7p5t_$(family).v) $(SCAN_SHIFT_KIT)/empty.v
SCAN_SHIFT_FLAVORS := $(SCAN_SHIFT)/cells/asap7_lvt_slvt.v
SCAN_SHIFT_TIMEOUT := 900
SCAN_SHIFT_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_64x28
SCAN_SHIFT_PLUSARGS ?=

# The tile's newest netlist in its flow folder, every one of which has its chains
scan-shift-tile: NETLIST ?= $(firstword $(shell ls -t $(FLOW_OUT)/mld_tile/*.v 2>/dev/null) \
  $(FLOW_OUT)/mld_tile/4_place_scan.v)
SCAN_SHIFT_TOP_NETLIST := $(SCAN_SHIFT)/mld_top/placed.v
scan-shift-top: NETLIST ?= $(SCAN_SHIFT_TOP_NETLIST)

$(SCAN_SHIFT_FLAVORS): scripts/netlist_models.py
	@mkdir -p $(@D)
	@for file in $(SCAN_SHIFT_CELLS); do test -s $$file || { echo "scan-shift: no cell models $$file"; exit 1; }; done
	python3 scripts/netlist_models.py flavors --kit $(SCAN_SHIFT_KIT) -o $@

# Top netlist from its placed DEF, which the layout flow writes without a netlist.
# The layout's outputs are read, never rebuilt from here: a missing one fails.
SCAN_SHIFT_TOP_DEF := $(FLOW_OUT)/mld_top/placed.def
SCAN_SHIFT_TILE_LEF := $(FLOW_OUT)/mld_tile/mld_tile.lef
SCAN_SHIFT_TILE_PORTS := $(FLOW_OUT)/mld_tile/4_place_scan.v

$(SCAN_SHIFT_TOP_NETLIST): scripts/def_netlist.tcl $(wildcard $(SCAN_SHIFT_TOP_DEF) $(SCAN_SHIFT_TILE_LEF))
	@for file in $(SCAN_SHIFT_TOP_DEF) $(SCAN_SHIFT_TILE_LEF); do \
	  test -s $$file || { echo "scan-shift: no $$file, from the layout of both levels"; exit 1; }; done
	@mkdir -p $(@D)
	NETLIST_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NETLIST_DEF=$(SCAN_SHIFT_TOP_DEF) NETLIST_VERILOG=$@.new \
	NETLIST_LEFS="$(foreach macro,$(SCAN_SHIFT_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	  $(SCAN_SHIFT_TILE_LEF)" \
	$(OPENROAD) -exit -no_splash scripts/def_netlist.tcl > $(@D)/placed_netlist.log 2>&1 \
	  || { tail -20 $(@D)/placed_netlist.log; exit 1; }
	@test -s $@.new && mv $@.new $@

# Trace, then shift. Length and inversion of each chain come from the trace.
# A run passes only when poppy exits 0 within the time-out, prints the pass line and no error.
# MODULE SETTINGS BENCH MORE_FILES
define scan_shift_run
@test -s $(NETLIST) || { echo "scan-shift: no netlist $(NETLIST)"; exit 1; }
@mkdir -p $(SCAN_SHIFT)/$(1)
@rm -f $(SCAN_SHIFT)/$(1)/scan_chains.svh
@echo "scan-shift: $(1) from $(NETLIST)"
python3 scripts/scan_chains.py --netlist $(NETLIST) --module $(1) --settings $(2) --kit $(SCAN_SHIFT_KIT) \
  --include $(SCAN_SHIFT)/$(1)/scan_chains.svh --json $(SCAN_SHIFT)/$(1)/scan_chains.json
@start=$$(date +%s.%N); status=0; \
timeout $(SCAN_SHIFT_TIMEOUT) poppy sim -nospecify +incdir+$(SCAN_SHIFT)/$(1) +incdir+tb \
  $(addprefix -v ,$(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_FLAVORS) $(4)) $(NETLIST) $(3) \
  --top $(basename $(notdir $(3))) --threads 4 $(SCAN_SHIFT_PLUSARGS) > $(SCAN_SHIFT)/$(1)/shift.log 2>&1 < /dev/null || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
grep -E '^scan shift:' $(SCAN_SHIFT)/$(1)/shift.log | head -40; \
if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT)/$(1)/shift.log \
   || grep -qE 'SCAN SHIFT FAIL|error' $(SCAN_SHIFT)/$(1)/shift.log; then \
  grep -E 'error|SCAN SHIFT' $(SCAN_SHIFT)/$(1)/shift.log | head -20; \
  echo "scan-shift: $(1) FAIL (exit $$status$$([ $$status -eq 124 ] && echo ', time-out'), $$seconds s), see $(SCAN_SHIFT)/$(1)/shift.log"; exit 1; \
fi; \
echo "scan-shift: $(1) pass in $$seconds s"
endef

scan-shift-tile: $(SCAN_SHIFT_FLAVORS)
	$(call scan_shift_run,mld_tile,flow/tile/settings.tcl,tb/scan_shift_tile_tb.sv)

# The tiles are black boxes made from the tile's netlist, so only the top's own chains shift
scan-shift-top: $(SCAN_SHIFT_FLAVORS) $(if $(NETLIST),,$(SCAN_SHIFT_TOP_NETLIST))
	@test -s $(SCAN_SHIFT_TILE_PORTS) || { echo "scan-shift: no $(SCAN_SHIFT_TILE_PORTS) for the tile's ports"; exit 1; }
	@mkdir -p $(SCAN_SHIFT)/mld_top
	python3 scripts/netlist_models.py stub --netlist $(SCAN_SHIFT_TILE_PORTS) --module mld_tile \
	  -o $(SCAN_SHIFT)/mld_top/mld_tile_stub.v
	$(call scan_shift_run,mld_top,flow/top/settings.tcl,tb/scan_shift_top_tb.sv,\
	  $(SCAN_SHIFT)/mld_top/mld_tile_stub.v $(wildcard tb/models/fakeram*.sv))

# scan_en held for one cycle, which the hold check of each bench must reject: the tile's shift, then the
# top's testbench in poppy and in Verilator. A run passes here only when it fails with that check's message.
SCAN_EN_GLITCH := $(BUILD)/scan_en_glitch
SCAN_EN_GLITCH_TOP_ARGS := +test=single +scan_en_glitch +period_ns=$(SIM_TOP_PERIOD_NS)

# NAME LOG MESSAGE COMMAND
define scan_en_glitch_run
status=0; $(4) > $(2) 2>&1 < /dev/null || status=$$?; \
if { [ $$status -ne 0 ] || grep -qE 'SCAN SHIFT FAIL|BENCH FAIL' $(2); } && grep -qE '$(3)' $(2); then \
  echo "scan-en-glitch: $(1) failed as it must (exit $$status): $$(grep -m 1 -E '$(3)' $(2))"; \
else \
  echo "scan-en-glitch: $(1) FAIL, the run did not fail on the scan_en check (exit $$status), see $(2)"; exit 1; \
fi
endef

scan-en-glitch: $(SIM_TOP)/poppy/files.f $(SIM_TOP)/verilator/mld_top_tb
	@mkdir -p $(SCAN_EN_GLITCH)
	@$(call scan_en_glitch_run,tile scan shift,$(SCAN_EN_GLITCH)/scan_shift_tile.log,^scan shift: scan_en held,\
	  $(MAKE) --no-print-directory scan-shift-tile SCAN_SHIFT=$(SCAN_EN_GLITCH)/scan_shift SCAN_SHIFT_PLUSARGS=+scan_en_glitch)
	@$(call scan_en_glitch_run,top bench in poppy,$(SCAN_EN_GLITCH)/top_poppy.log,ERROR scan_en held,\
	  poppy sim -f $(SIM_TOP)/poppy/files.f --top mld_top_tb --threads 4 --seed $(SIM_TOP_SEED) $(SCAN_EN_GLITCH_TOP_ARGS))
	@$(call scan_en_glitch_run,top bench in Verilator,$(SCAN_EN_GLITCH)/top_verilator.log,ERROR scan_en held,\
	  $(SIM_TOP)/verilator/mld_top_tb $(SCAN_EN_GLITCH_TOP_ARGS))
