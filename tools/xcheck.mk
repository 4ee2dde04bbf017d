# Four-state start in poppy: control outputs known after reset, on the RTL and on the synthesized netlists

.PHONY: xcheck-tile xcheck-top xcheck-tile-rtl xcheck-tile-netlist xcheck-top-rtl xcheck-top-netlist

XCHECK := $(BUILD)/xcheck
XCHECK_TIMEOUT := 900
xcheck_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
XCHECK_TILE_RTL ?= $(call xcheck_files,designs/mld_tile.json)
XCHECK_TOP_RTL ?= $(call xcheck_files,designs/mld_top.json)
XCHECK_TILE_NETLIST ?= $(BUILD)/synth/mld_tile/synth.v
XCHECK_TOP_NETLIST ?= $(BUILD)/synth/mld_top/synth.v
XCHECK_MACROS := $(wildcard tb/models/fakeram*.sv)
XCHECK_CELLS := $(addprefix -v ,$(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_FLAVORS))

xcheck-tile: xcheck-tile-rtl xcheck-tile-netlist
xcheck-top: xcheck-top-rtl xcheck-top-netlist

# A run passes only when poppy exits 0 within the time-out, prints the pass line and no error.
# The netlists are read, never rebuilt from here: a missing one fails.
# NAME BENCH FILES
define xcheck_run
@for file in $(filter-out -v -nospecify +%,$(3)) $(2); do test -s $$file || { echo "xcheck: no $$file"; exit 1; }; done
@mkdir -p $(XCHECK)
@start=$$(date +%s.%N); status=0; \
timeout $(XCHECK_TIMEOUT) poppy sim $(3) $(2) --top $(basename $(notdir $(2))) --threads 4 --seed 1 \
  > $(XCHECK)/$(1).log 2>&1 < /dev/null || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK)/$(1).log || grep -qE 'XCHECK FAIL|error' $(XCHECK)/$(1).log; then \
  grep -E '^xcheck:|error|XCHECK' $(XCHECK)/$(1).log | head -20; \
  echo "xcheck: $(1) FAIL (exit $$status$$([ $$status -eq 124 ] && echo ', time-out'), $$seconds s), see $(XCHECK)/$(1).log"; exit 1; \
fi; \
echo "xcheck: $(1) pass in $$seconds s: $$(grep '^XCHECK PASS' $(XCHECK)/$(1).log)"
endef

xcheck-tile-rtl:
	$(call xcheck_run,tile_rtl,tb/xcheck_tile_tb.sv,$(XCHECK_TILE_RTL) -v tb/models/ICGx1_ASAP7_75t_R.sv)

xcheck-tile-netlist: $(SCAN_SHIFT_FLAVORS)
	$(call xcheck_run,tile_netlist,tb/xcheck_tile_tb.sv,-nospecify $(XCHECK_CELLS) $(XCHECK_TILE_NETLIST))

# The core reset lasts until STATUS has been read from the first cycle after the bus reset: each read must be
# known with list_emptied 0, since the clk-side flags have no value yet.
# NAME
define xcheck_status_read
@grep -q '^XCHECK PASS.*STATUS reads in core reset' $(XCHECK)/$(1).log \
  || { echo "xcheck: $(1) read no STATUS in core reset, so the bench lacks that check"; exit 1; }
endef

xcheck-top-rtl:
	$(call xcheck_run,top_rtl,tb/xcheck_top_tb.sv,$(XCHECK_TOP_RTL) $(addprefix -v ,$(wildcard tb/models/*.sv)) +status_in_core_reset)
	$(call xcheck_status_read,top_rtl)

# The tiles run as their synthesized netlist inside the top's
xcheck-top-netlist: $(SCAN_SHIFT_FLAVORS)
	$(call xcheck_run,top_netlist,tb/xcheck_top_tb.sv,-nospecify $(XCHECK_CELLS) $(addprefix -v ,$(XCHECK_MACROS)) \
	  -v $(XCHECK_TILE_NETLIST) $(XCHECK_TOP_NETLIST) +status_in_core_reset)
	$(call xcheck_status_read,top_netlist)

# The routed top, with the tiles as their synthesized netlist
.PHONY: xcheck-top-routed
XCHECK_ROUTED_NETLIST ?= $(BUILD)/flow/mld_top/final.v

xcheck-top-routed: $(SCAN_SHIFT_FLAVORS)
	$(call xcheck_run,top_routed,tb/xcheck_top_tb.sv,-nospecify $(XCHECK_CELLS) $(addprefix -v ,$(XCHECK_MACROS)) \
	  -v $(XCHECK_TILE_NETLIST) $(XCHECK_ROUTED_NETLIST) +status_in_core_reset)
	$(call xcheck_status_read,top_routed)
