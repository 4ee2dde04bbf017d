# Cells and cell area by group of both routed levels
# The routed DEFs are inputs here and never rebuilt: the target reads what
# the layout last wrote, or the DEFs named on the command line.

.PHONY: cell-count

COUNT_OUT ?= $(BUILD)/count
COUNT_TILE_DEF ?= $(BUILD)/flow/mld_tile/final.def
COUNT_TOP_DEF ?= $(BUILD)/flow/mld_top/final.def
COUNT_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
COUNT_LEFS ?= $(foreach vt,R L SL,$(COUNT_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Macro sizes are only reported, so an abstract not yet built is left out
COUNT_MACRO_LEFS ?= $(wildcard $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(COUNT_PLATFORM_DIR)/lef/$(macro).lef) \
  $(BUILD)/flow/mld_tile/mld_tile.lef)

cell-count:
	python3 scripts/cell_count.py --def mld_tile=$(COUNT_TILE_DEF) --def mld_top=$(COUNT_TOP_DEF) \
	  $(addprefix --lef ,$(COUNT_LEFS)) $(addprefix --macro-lef ,$(COUNT_MACRO_LEFS)) --out $(COUNT_OUT)
