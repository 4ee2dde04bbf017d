# Spare cells and the metal-only ECO of the top, against their base
# The routed databases are inputs here and never rebuilt: each target reads
# what the layout last wrote, or the files named on the command line. Every
# planted target builds its bad input in ECO_CHECK_PLANT and passes only when
# its check fails there with exit 1 and names the planted fault.

.PHONY: spare-report eco-base-layers eco-instances eco-tile-views eco-checks \
  spare-plant eco-base-layers-plant eco-instances-plant eco-tile-views-plant eco-checks-plant

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ECO_CHECK_OUT ?= $(BUILD)/eco
ECO_CHECK_PLANT ?= $(BUILD)/eco-plant
ECO_CHECK_THREADS ?= 4
KLAYOUT_PYTHON ?= python3

# Spare cells of both levels
SPARE_TILE_DEF ?= $(BUILD)/flow/mld_tile/final.def
SPARE_TOP_DEF ?= $(BUILD)/flow/mld_top/final.def
SPARE_CELL_LEFS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_TOP_MACRO_LEFS ?= $(BUILD)/flow/mld_tile/mld_tile.lef \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
SPARE_SHARE_MIN ?= 1.0
SPARE_SHARE_MAX ?= 2.0
SPARE_TILE_DISTANCE_MAX ?= 25
SPARE_TOP_DISTANCE_MAX ?= 40

SPARE_TILE_ARGS = $(addprefix --lef ,$(SPARE_CELL_LEFS)) --distance-max $(SPARE_TILE_DISTANCE_MAX)
SPARE_TOP_ARGS = $(addprefix --lef ,$(SPARE_CELL_LEFS) $(SPARE_TOP_MACRO_LEFS)) --distance-max $(SPARE_TOP_DISTANCE_MAX)
SPARE_SHARE_ARGS = --share-min $(SPARE_SHARE_MIN) --share-max $(SPARE_SHARE_MAX)

# Both levels run, and the target fails if either missed
spare-report:
	@mkdir -p $(ECO_CHECK_OUT)
	@status=0; \
	python3 scripts/spares.py $(SPARE_TILE_DEF) --level mld_tile $(SPARE_TILE_ARGS) $(SPARE_SHARE_ARGS) \
	  --out $(ECO_CHECK_OUT)/spares_mld_tile.txt || status=1; \
	python3 scripts/spares.py $(SPARE_TOP_DEF) --level mld_top $(SPARE_TOP_ARGS) $(SPARE_SHARE_ARGS) \
	  --out $(ECO_CHECK_OUT)/spares_mld_top.txt || status=1; \
	exit $$status

# The ECO against its base
ECO_BASE_DEF ?= $(BUILD)/flow/mld_top/final.def
ECO_BASE_GDS ?= $(BUILD)/flow/mld_top/final.gds
ECO_DEF ?= $(BUILD)/flow/mld_top_eco/final.def
ECO_GDS ?= $(BUILD)/flow/mld_top_eco/final.gds
ECO_LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyp

eco-base-layers:
	$(KLAYOUT_PYTHON) scripts/base_layers.py --base $(ECO_BASE_GDS) --eco $(ECO_GDS) --layer-map $(ECO_LAYER_MAP) \
	  --threads $(ECO_CHECK_THREADS) --out $(ECO_CHECK_OUT)/base_layers.txt

eco-instances:
	python3 scripts/eco_instances.py --base $(ECO_BASE_DEF) --eco $(ECO_DEF) --out $(ECO_CHECK_OUT)/instances.txt

# Tile views that the top reads, against the sums taken when the base top was built
# The manifest may name its files with any folder, so they are found by
# name in ECO_TILE_VIEWS_DIR. Every one of ECO_TILE_VIEW_FILES must be listed.
ECO_TILE_VIEWS_DIR ?= $(BUILD)/flow/mld_tile
ECO_TILE_VIEWS_MANIFEST ?= $(BUILD)/flow/mld_top/tile_views.sha256
ECO_TILE_VIEW_FILES := final.gds mld_tile.lef mld_tile_ss.lib mld_tile_tt.lib mld_tile_ff.lib final.v final.def

# FOLDER MANIFEST REPORT: exit 1 on a changed or missing view, 2 on a manifest it cannot use
define tile_views_check
mkdir -p $(dir $(3)); \
test -s $(2) || { echo "eco-tile-views: no manifest $(2)"; exit 2; }; \
awk 'NF != 2 || $$1 !~ /^[0-9a-f]+$$/ || length($$1) != 64 { bad = 1 } \
  { path = $$2; sub(/^\*/, "", path); sub(/.*\//, "", path); if (seen[path]++) bad = 1; print $$1 "  " path } \
  END { exit 2 * bad }' \
  $(2) > $(3).sums || { echo "eco-tile-views: unparsed line or a name given twice in $(2)"; exit 2; }; \
for view in $(ECO_TILE_VIEW_FILES); do \
  awk '{ print $$2 }' $(3).sums | grep -qxF $$view || { echo "eco-tile-views: $(2) does not list $$view"; exit 2; }; \
done; \
(cd $(1) && sha256sum --check --strict $(abspath $(3).sums)) > $(3) 2>&1 || { cat $(3); exit 1; }; \
cat $(3)
endef

eco-tile-views:
	@$(call tile_views_check,$(ECO_TILE_VIEWS_DIR),$(ECO_TILE_VIEWS_MANIFEST),$(ECO_CHECK_OUT)/tile_views.txt)

eco-checks: spare-report eco-base-layers eco-instances eco-tile-views

# Planted faults
# NAME STATUS REPORT TEXT: pass only on exit 1 with TEXT in the report
define expect_failure
case $(2) in \
  1) ;; \
  0) echo "$(1): the check passed on the planted input"; exit 1 ;; \
  *) echo "$(1): the check could not run (exit $(2))"; exit 1 ;; \
esac; \
grep -qF -- "$(4)" $(3) || { echo "$(1): the report does not show '$(4)'"; exit 1; }; \
echo "$(1): pass, the check failed on the planted input ($(4))"
endef

# Each level with the inverters of the spare groups around one outlying logic
# cell renamed out of the spare set, so that its nearest full group lies
# beyond the level's distance target
# LEVEL DEF ARGS
define spare_plant
python3 tests/eco/plant_def.py strip-groups $(2) $(ECO_CHECK_PLANT)/spares/$(1).def \
  --note $(ECO_CHECK_PLANT)/spares/$(1).note $(3); \
status=0; python3 scripts/spares.py $(ECO_CHECK_PLANT)/spares/$(1).def --level $(1) $(3) $(SPARE_SHARE_ARGS) \
  --out $(ECO_CHECK_PLANT)/spares/$(1).txt > /dev/null || status=$$?; \
$(call expect_failure,spare-plant $(1),$$status,$(ECO_CHECK_PLANT)/spares/$(1).txt,miss: largest distance)
endef

spare-plant:
	@rm -rf $(ECO_CHECK_PLANT)/spares && mkdir -p $(ECO_CHECK_PLANT)/spares
	@$(call spare_plant,mld_tile,$(SPARE_TILE_DEF),$(SPARE_TILE_ARGS))
	@$(call spare_plant,mld_top,$(SPARE_TOP_DEF),$(SPARE_TOP_ARGS))

# The ECO's GDS with one standard cell moved by a site, against the ECO's GDS
eco-base-layers-plant:
	@rm -rf $(ECO_CHECK_PLANT)/base_layers && mkdir -p $(ECO_CHECK_PLANT)/base_layers
	$(KLAYOUT_PYTHON) tests/eco/move_instance.py $(ECO_GDS) $(ECO_CHECK_PLANT)/base_layers/moved.gds
	@status=0; $(KLAYOUT_PYTHON) scripts/base_layers.py --base $(ECO_GDS) --eco $(ECO_CHECK_PLANT)/base_layers/moved.gds \
	  --layer-map $(ECO_LAYER_MAP) --threads $(ECO_CHECK_THREADS) --out $(ECO_CHECK_PLANT)/base_layers/report.txt \
	  > /dev/null || status=$$?; \
	$(call expect_failure,eco-base-layers-plant,$$status,$(ECO_CHECK_PLANT)/base_layers/report.txt,BASE LAYERS FAIL)

# The ECO's DEF with one buffer added, against the base
eco-instances-plant:
	@rm -rf $(ECO_CHECK_PLANT)/instances && mkdir -p $(ECO_CHECK_PLANT)/instances
	@python3 tests/eco/plant_def.py add-buffer $(ECO_DEF) $(ECO_CHECK_PLANT)/instances/added.def \
	  --note $(ECO_CHECK_PLANT)/instances/added.cell
	@status=0; python3 scripts/eco_instances.py --base $(ECO_BASE_DEF) --eco $(ECO_CHECK_PLANT)/instances/added.def \
	  --out $(ECO_CHECK_PLANT)/instances/report.txt > /dev/null || status=$$?; \
	cell=$$(cat $(ECO_CHECK_PLANT)/instances/added.cell); \
	$(call expect_failure,eco-instances-plant,$$status,$(ECO_CHECK_PLANT)/instances/report.txt,$$cell: )

# A copy of the tile views with one byte added to the LEF
eco-tile-views-plant:
	@rm -rf $(ECO_CHECK_PLANT)/tile_views && mkdir -p $(ECO_CHECK_PLANT)/tile_views/views
	@for view in $(ECO_TILE_VIEW_FILES); do cp $(ECO_TILE_VIEWS_DIR)/$$view $(ECO_CHECK_PLANT)/tile_views/views/ || exit 2; done
	@echo >> $(ECO_CHECK_PLANT)/tile_views/views/mld_tile.lef
	@status=0; ( $(call tile_views_check,$(ECO_CHECK_PLANT)/tile_views/views,$(ECO_TILE_VIEWS_MANIFEST),$(ECO_CHECK_PLANT)/tile_views/report.txt) ) \
	  > /dev/null || status=$$?; \
	$(call expect_failure,eco-tile-views-plant,$$status,$(ECO_CHECK_PLANT)/tile_views/report.txt,mld_tile.lef: FAILED)

eco-checks-plant: spare-plant eco-base-layers-plant eco-instances-plant eco-tile-views-plant
