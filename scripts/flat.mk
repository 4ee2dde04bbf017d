# Flat timing of the top across the tile boundary
# Every tile is linked as its own routed netlist with its own parasitics, so
# paths into, out of and between the tiles are timed on both sides at once.
# The routed databases are inputs here and never rebuilt: the target reads
# what the layout and the tile's sign-off last wrote.

.PHONY: flat-timing flat-inputs

STA ?= sta
OPENROAD ?= openroad
FLAT_OUT ?= $(BUILD)/flat
FLAT_TILE_SIGNOFF ?= $(BUILD)/signoff/mld_tile_1200
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
FLAT_TILE_PARASITICS ?= $(FLAT_TILE_SIGNOFF)/parasitics
FLAT_TOP_DIR ?= $(BUILD)/flow/mld_top
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/final.spef
# constraints that the top's change of function adds, read after its SDC
FLAT_EXTRA_SDC ?=
FLAT_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLAT_SRAM_LEFS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(FLAT_PLATFORM_DIR)/lef/$(macro).lef)
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_JOBS ?= 2
FLAT_THREADS ?= 4
FLAT_CPUS_ss ?= 0-3
FLAT_CPUS_ff ?= 4-7
FLAT_MAX_UNANNOTATED_PERCENT ?= 2
FLAT_MAX_UNCLOCKED_PERCENT ?= 2
FLAT_INPUTS := $(FLAT_OUT)/inputs

# Fill and tap cells have no timing view, so the netlists lose them.
# Only instances of those masters without a single connection match.
FLAT_PHYSICAL_ONLY := ^ *(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$

# Inputs, copied once so that all four sessions read the same files while the
# layout or sign-off may write new ones. A top without a netlist or SPEF gets
# them from its DEF and database.
flat-inputs:
	@rm -rf $(FLAT_INPUTS)
	@mkdir -p $(FLAT_INPUTS)
	@for file in $(FLAT_TILE_NETLIST) $(FLAT_TILE_PARASITICS)/SS.spef $(FLAT_TILE_PARASITICS)/FF.spef; do \
	  test -s $$file || { echo "flat: missing input $$file"; exit 1; }; \
	done
	grep -vE '$(FLAT_PHYSICAL_ONLY)' $(FLAT_TILE_NETLIST) > $(FLAT_INPUTS)/mld_tile.v
	cp $(FLAT_TILE_PARASITICS)/SS.spef $(FLAT_INPUTS)/mld_tile_ss.spef
	cp $(FLAT_TILE_PARASITICS)/FF.spef $(FLAT_INPUTS)/mld_tile_ff.spef
	@if test -s $(FLAT_TOP_NETLIST); then \
	  grep -vE '$(FLAT_PHYSICAL_ONLY)' $(FLAT_TOP_NETLIST) > $(FLAT_INPUTS)/mld_top.v; \
	  echo "flat: $$(grep -cE '$(FLAT_PHYSICAL_ONLY)' $(FLAT_TOP_NETLIST)) fill and tap cells left out of the top's netlist"; \
	else \
	  test -s $(FLAT_TOP_DIR)/final.def || { echo "flat: missing input $(FLAT_TOP_NETLIST) and $(FLAT_TOP_DIR)/final.def"; exit 1; }; \
	  echo "flat: writing the top's netlist from $(FLAT_TOP_DIR)/final.def"; \
	  NETLIST_PLATFORM_DIR=$(FLAT_PLATFORM_DIR) NETLIST_LEFS="$(BUILD)/flow/mld_tile/mld_tile.lef $(FLAT_SRAM_LEFS)" \
	  NETLIST_DEF=$(FLAT_TOP_DIR)/final.def NETLIST_VERILOG=$(FLAT_INPUTS)/mld_top_with_fill.v \
	  taskset -c $(FLAT_CPUS_ss) $(OPENROAD) -exit -no_splash scripts/def_netlist.tcl > $(FLAT_INPUTS)/netlist.log 2>&1 \
	    || { tail -5 $(FLAT_INPUTS)/netlist.log; exit 1; }; \
	  grep -vE '$(FLAT_PHYSICAL_ONLY)' $(FLAT_INPUTS)/mld_top_with_fill.v > $(FLAT_INPUTS)/mld_top.v; \
	  rm $(FLAT_INPUTS)/mld_top_with_fill.v; \
	fi
	@if test -s $(FLAT_TOP_SPEF); then \
	  cp $(FLAT_TOP_SPEF) $(FLAT_INPUTS)/mld_top.spef; \
	else \
	  test -s $(FLAT_TOP_DIR)/final.odb || { echo "flat: missing input $(FLAT_TOP_SPEF) and $(FLAT_TOP_DIR)/final.odb"; exit 1; }; \
	  echo "flat: extracting the top from $(FLAT_TOP_DIR)/final.odb"; \
	  PLATFORM_DIR=$(FLAT_PLATFORM_DIR) FLAT_THREADS=$(FLAT_THREADS) FLAT_TOP_ODB=$(FLAT_TOP_DIR)/final.odb \
	  FLAT_TOP_SPEF_OUT=$(FLAT_INPUTS)/mld_top.spef \
	  taskset -c $(FLAT_CPUS_ss) $(OPENROAD) -exit -no_splash scripts/flat_extract.tcl > $(FLAT_INPUTS)/extract.log 2>&1 \
	    || { tail -5 $(FLAT_INPUTS)/extract.log; exit 1; }; \
	fi
	@cd $(FLAT_INPUTS) && ls -l --time-style=+%FT%T $(abspath $(FLAT_TILE_NETLIST)) $(abspath $(FLAT_TILE_PARASITICS))/SS.spef \
	  $(abspath $(FLAT_TILE_PARASITICS))/FF.spef $(wildcard $(abspath $(FLAT_TOP_NETLIST)) $(abspath $(FLAT_TOP_SPEF))) \
	  | awk '{ print $$6, $$7 }' > sources.txt && md5sum *.v *.spef > sums.txt

# One session a mode and corner
# Every message between the link and the constraints is a link or annotation
# fault, so any there fails the session.
define flat_session
.PHONY: flat-session-$(1)_$(2)
flat-session-$(1)_$(2): flat-inputs
	@rm -rf $(FLAT_OUT)/$(1)_$(2)
	@mkdir -p $(FLAT_OUT)/$(1)_$(2)
	@echo "flat: $(1) at $(2)"
	@start=$$$$(date +%s); \
	FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_OUT=$(FLAT_OUT)/$(1)_$(2) PLATFORM_DIR=$(FLAT_PLATFORM_DIR) \
	FLAT_TILE_NETLIST=$(FLAT_INPUTS)/mld_tile.v FLAT_TILE_SPEF=$(FLAT_INPUTS)/mld_tile_$(2).spef \
	FLAT_TOP_NETLIST=$(FLAT_INPUTS)/mld_top.v FLAT_TOP_SPEF=$(FLAT_INPUTS)/mld_top.spef \
	FLAT_SDC=constraints/mld_top_$(1).sdc FLAT_EXTRA_SDC='$(FLAT_EXTRA_SDC)' FLAT_MAX_UNANNOTATED_PERCENT=$(FLAT_MAX_UNANNOTATED_PERCENT) \
	taskset -c $(FLAT_CPUS_$(2)) $(STA) -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	  > $(FLAT_OUT)/$(1)_$(2)/sta.log 2>&1 \
	  || { grep -E '^Error' $(FLAT_OUT)/$(1)_$(2)/sta.log | head -5; \
	       echo "flat: $(1) at $(2) failed, see $(FLAT_OUT)/$(1)_$(2)/sta.log"; exit 1; }; \
	echo "runtime_s $$$$(( $$$$(date +%s) - start ))" >> $(FLAT_OUT)/$(1)_$(2)/figures.txt
	@awk '/^flat: .*section link/ { on = 1 } /^flat: .*section constraints/ { on = 0 } on && /^(Warning|Error)/' \
	  $(FLAT_OUT)/$(1)_$(2)/sta.log > $(FLAT_OUT)/$(1)_$(2)/link_messages.txt
	@test ! -s $(FLAT_OUT)/$(1)_$(2)/link_messages.txt \
	  || { head -5 $(FLAT_OUT)/$(1)_$(2)/link_messages.txt; \
	       echo "flat: $(1) at $(2) has $$$$(wc -l < $(FLAT_OUT)/$(1)_$(2)/link_messages.txt) link or annotation messages"; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# The summary is written even when a session failed, and then lists it as missing
flat-timing:
	@rm -f $(FLAT_OUT)/summary.txt
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS)) || status=1; \
	python3 scripts/flat_summary.py --out $(FLAT_OUT) --sessions $(FLAT_SESSIONS) \
	  --runtime $$(( $$(date +%s) - start )) --max-unclocked-percent $(FLAT_MAX_UNCLOCKED_PERCENT) || status=1; \
	exit $$status

# Planted hold budget
# A copy of the tile is laid out with a hold budget on its inputs, scan_in
# and scan_en included, that is kinder than what drives them (PLANT_BUDGET ps),
# and linked into the routed top in place of the real tile. Flat timing at FF
# must then fail hold on paths into the tiles; the target passes only if it does.
.PHONY: budget-plant
PLANT_OUT ?= $(BUILD)/plant
PLANT_BUDGET ?= 60
PLANT_BUILD := $(PLANT_OUT)/build
PLANT_SDC := $(PLANT_OUT)/mld_tile_func.sdc
budget-plant:
	@rm -rf $(PLANT_OUT)
	@mkdir -p $(PLANT_BUILD)/synth $(PLANT_BUILD)/sums $(PLANT_OUT)/parasitics
	sed -E 's/-min [0-9.]+ \$$(inputs|scan_inputs)$$/-min $(PLANT_BUDGET) $$\1/' $(TILE_SDC) > $(PLANT_SDC)
	@test $$(grep -cE -- '-min $(PLANT_BUDGET) \$$(inputs|scan_inputs)$$' $(PLANT_SDC)) -eq 2 \
	  || { echo "plant: the input hold budgets of $(TILE_SDC) were not found"; exit 1; }
	@test -s $(BUILD)/synth/mld_tile/synth.v || { echo "plant: no synthesized tile in $(BUILD)/synth"; exit 1; }
	cp -rp $(BUILD)/synth/mld_tile $(PLANT_BUILD)/synth/
	cp -p $(BUILD)/sums/synth_tile.sum $(PLANT_BUILD)/sums/
	$(MAKE) --no-print-directory BUILD=$(PLANT_BUILD) TILE_SDC=$(PLANT_SDC) TILE_NETLIST=$(PLANT_BUILD)/synth/mld_tile/synth.v \
	  $(PLANT_BUILD)/flow/mld_tile/final.spef
	cp $(PLANT_BUILD)/flow/mld_tile/final.spef $(PLANT_OUT)/parasitics/SS.spef
	cp $(PLANT_BUILD)/flow/mld_tile/final.spef $(PLANT_OUT)/parasitics/FF.spef
	@status=0; $(MAKE) --no-print-directory flat-session-func_ff FLAT_OUT=$(PLANT_OUT)/flat \
	  FLAT_TILE_NETLIST=$(PLANT_BUILD)/flow/mld_tile/final.v FLAT_TILE_PARASITICS=$(PLANT_OUT)/parasitics || status=1; \
	hold=$$(awk '$$1 == "hold_wns_ps" { print $$2 }' $(PLANT_OUT)/flat/func_ff/figures.txt 2>/dev/null); \
	into=$$(awk '$$1 ~ /^hold_(tile_to_tile|top_to_tile)_ps$$/ && $$2 < 0' $(PLANT_OUT)/flat/func_ff/figures.txt 2>/dev/null | wc -l); \
	test -n "$$hold" || { echo "plant: flat timing gave no hold figure (status $$status)"; exit 1; }; \
	grep -E '^hold_(wns|tile_to_tile|top_to_tile)' $(PLANT_OUT)/flat/func_ff/figures.txt; \
	if [ "$$into" -gt 0 ]; then echo "plant: pass, a $(PLANT_BUDGET) ps budget fails hold into the tiles ($$hold ps)"; \
	else echo "plant: FAIL, flat timing did not catch a $(PLANT_BUDGET) ps budget (hold $$hold ps)"; exit 1; fi
