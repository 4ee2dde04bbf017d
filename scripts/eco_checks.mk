# Spare cells and the metal-only ECO of the top, against their base
# The routed databases are inputs here and never rebuilt: each target reads
# what the layout last wrote, or the files named on the command line. Every
# planted target builds its bad input in ECO_CHECK_PLANT and passes only when
# its check fails there with exit 1 and names the planted fault.

.PHONY: spare-report eco-base-layers eco-instances eco-tile-views eco-checks \
  spare-plant eco-base-layers-plant eco-instances-plant eco-tile-views-plant eco-checks-plant \
  eco2-base-layers eco2-instances eco2-tile-views eco2-layers-changed eco2-sdc-check eco2-checks \
  eco2-base-layers-plant eco2-instances-plant eco2-tile-views-plant eco2-layers-changed-plant \
  eco2-sdc-check-plant eco2-checks-plant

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

# The top that ships against the base, as for the first change
# Stage 13 is made on stage 12's database, so every check is against the
# base top itself, and release 1.2's top is compared with it for a report of
# the layers that the second change touched.
ECO2_CHECK_OUT ?= $(BUILD)/eco2
ECO2_CHECK_PLANT ?= $(BUILD)/eco2-plant
ECO2_DEF ?= $(BUILD)/flow/mld_top_eco2/final.def
ECO2_GDS ?= $(BUILD)/flow/mld_top_eco2/final.gds
ECO2_NETLIST ?= $(BUILD)/flow/mld_top_eco2/final.v
ECO2_PREV_GDS ?= $(ECO_GDS)

eco2-base-layers:
	$(KLAYOUT_PYTHON) scripts/base_layers.py --base $(ECO_BASE_GDS) --eco $(ECO2_GDS) --layer-map $(ECO_LAYER_MAP) \
	  --threads $(ECO_CHECK_THREADS) --out $(ECO2_CHECK_OUT)/base_layers.txt

eco2-instances:
	python3 scripts/eco_instances.py --base $(ECO_BASE_DEF) --eco $(ECO2_DEF) --out $(ECO2_CHECK_OUT)/instances.txt

eco2-tile-views:
	@$(call tile_views_check,$(ECO_TILE_VIEWS_DIR),$(ECO_TILE_VIEWS_MANIFEST),$(ECO2_CHECK_OUT)/tile_views.txt)

# Every layer that differs between release 1.2's top and the top that ships
# It fails only where a layer below M1 differs, or where a file cannot be read.
eco2-layers-changed:
	$(KLAYOUT_PYTHON) scripts/base_layers.py --all-layers --base $(ECO2_PREV_GDS) --eco $(ECO2_GDS) \
	  --layer-map $(ECO_LAYER_MAP) --threads $(ECO_CHECK_THREADS) --out $(ECO2_CHECK_OUT)/layers_changed.txt

# Crossing constraint of the top that ships against its routed netlist
# Each object that the constraint names must be a register of the clock
# given here, each query must match, and each exception must cover a path.
STA ?= sta
ECO2_SDC ?= eco/list_emptied_reset.sdc
ECO2_SDC_MODES ?= func shift
ECO2_SDC_CLOCKS ?= spare_c05r3_dff1=clk spare_c06r3_hdff0=hclk spare_c06r3_hdff1=hclk
ECO2_SDC_TILE_LIBERTY ?= $(BUILD)/flow/mld_tile/mld_tile_ss.lib

# NETLIST SDC CLOCKS MODE REPORT
define sdc_objects_check
mkdir -p $(dir $(5)); \
PLATFORM_DIR=$(PLATFORM_DIR) CHECK_NETLIST=$(1) CHECK_SDC=$(2) CHECK_CLOCKS='$(3)' \
CHECK_MODE_SDC=constraints/mld_top_$(4).sdc CHECK_TILE_LIBERTY=$(ECO2_SDC_TILE_LIBERTY) CHECK_REPORT=$(5) \
$(STA) -no_splash -threads 1 -exit scripts/eco_sdc_check.tcl > $(5).log 2>&1
endef

eco2-sdc-check:
	@status=0; \
	for mode in $(ECO2_SDC_MODES); do \
	  echo "eco2-sdc-check: $(ECO2_SDC) in the $$mode mode"; \
	  run=0; $(call sdc_objects_check,$(ECO2_NETLIST),$(ECO2_SDC),$(ECO2_SDC_CLOCKS),$$mode,$(ECO2_CHECK_OUT)/sdc_$$mode.txt) \
	    || run=$$?; \
	  if [ -s $(ECO2_CHECK_OUT)/sdc_$$mode.txt ]; then grep -E '^(ok|FAIL|note|sdc-check:|SDC)' $(ECO2_CHECK_OUT)/sdc_$$mode.txt; \
	  else tail -5 $(ECO2_CHECK_OUT)/sdc_$$mode.txt.log; fi; \
	  if [ $$run -gt $$status ]; then status=$$run; fi; \
	  if [ $$run -eq 0 ] && ! tail -1 $(ECO2_CHECK_OUT)/sdc_$$mode.txt | grep -qx 'SDC OBJECTS PASS'; then status=2; fi; \
	done; \
	exit $$status

eco2-checks: eco2-base-layers eco2-instances eco2-tile-views eco2-layers-changed eco2-sdc-check

# Planted faults of the top that ships
# The top that ships with one standard cell moved by a site, against itself
eco2-base-layers-plant:
	@rm -rf $(ECO2_CHECK_PLANT)/base_layers && mkdir -p $(ECO2_CHECK_PLANT)/base_layers
	$(KLAYOUT_PYTHON) tests/eco/move_instance.py $(ECO2_GDS) $(ECO2_CHECK_PLANT)/base_layers/moved.gds
	@status=0; $(KLAYOUT_PYTHON) scripts/base_layers.py --base $(ECO2_GDS) --eco $(ECO2_CHECK_PLANT)/base_layers/moved.gds \
	  --layer-map $(ECO_LAYER_MAP) --threads $(ECO_CHECK_THREADS) --out $(ECO2_CHECK_PLANT)/base_layers/report.txt \
	  > /dev/null || status=$$?; \
	$(call expect_failure,eco2-base-layers-plant,$$status,$(ECO2_CHECK_PLANT)/base_layers/report.txt,BASE LAYERS FAIL)

# The top that ships with one buffer added, against the base
eco2-instances-plant:
	@rm -rf $(ECO2_CHECK_PLANT)/instances && mkdir -p $(ECO2_CHECK_PLANT)/instances
	@python3 tests/eco/plant_def.py add-buffer $(ECO2_DEF) $(ECO2_CHECK_PLANT)/instances/added.def \
	  --note $(ECO2_CHECK_PLANT)/instances/added.cell
	@status=0; python3 scripts/eco_instances.py --base $(ECO_BASE_DEF) --eco $(ECO2_CHECK_PLANT)/instances/added.def \
	  --out $(ECO2_CHECK_PLANT)/instances/report.txt > /dev/null || status=$$?; \
	cell=$$(cat $(ECO2_CHECK_PLANT)/instances/added.cell); \
	$(call expect_failure,eco2-instances-plant,$$status,$(ECO2_CHECK_PLANT)/instances/report.txt,$$cell: )

# A copy of the tile views with one byte added to the LEF
eco2-tile-views-plant:
	@rm -rf $(ECO2_CHECK_PLANT)/tile_views && mkdir -p $(ECO2_CHECK_PLANT)/tile_views/views
	@for view in $(ECO_TILE_VIEW_FILES); do cp $(ECO_TILE_VIEWS_DIR)/$$view $(ECO2_CHECK_PLANT)/tile_views/views/ || exit 2; done
	@echo >> $(ECO2_CHECK_PLANT)/tile_views/views/mld_tile.lef
	@status=0; ( $(call tile_views_check,$(ECO2_CHECK_PLANT)/tile_views/views,$(ECO_TILE_VIEWS_MANIFEST),$(ECO2_CHECK_PLANT)/tile_views/report.txt) ) \
	  > /dev/null || status=$$?; \
	$(call expect_failure,eco2-tile-views-plant,$$status,$(ECO2_CHECK_PLANT)/tile_views/report.txt,mld_tile.lef: FAILED)

# The top that ships with one standard cell moved by a site, against release
# 1.2's top, and a copy cut short, which the report must refuse to read
eco2-layers-changed-plant:
	@rm -rf $(ECO2_CHECK_PLANT)/layers_changed && mkdir -p $(ECO2_CHECK_PLANT)/layers_changed
	$(KLAYOUT_PYTHON) tests/eco/move_instance.py $(ECO2_GDS) $(ECO2_CHECK_PLANT)/layers_changed/moved.gds
	@status=0; $(KLAYOUT_PYTHON) scripts/base_layers.py --all-layers --base $(ECO2_PREV_GDS) \
	  --eco $(ECO2_CHECK_PLANT)/layers_changed/moved.gds --layer-map $(ECO_LAYER_MAP) --threads $(ECO_CHECK_THREADS) \
	  --out $(ECO2_CHECK_PLANT)/layers_changed/report.txt > /dev/null || status=$$?; \
	$(call expect_failure,eco2-layers-changed-plant,$$status,$(ECO2_CHECK_PLANT)/layers_changed/report.txt,CHANGED LAYERS FAIL)
	@head -c $$(( $$(stat -c %s $(ECO2_GDS)) / 2 )) $(ECO2_GDS) > $(ECO2_CHECK_PLANT)/layers_changed/cut.gds
	@status=0; $(KLAYOUT_PYTHON) scripts/base_layers.py --all-layers --base $(ECO2_PREV_GDS) \
	  --eco $(ECO2_CHECK_PLANT)/layers_changed/cut.gds --layer-map $(ECO_LAYER_MAP) --threads $(ECO_CHECK_THREADS) \
	  > $(ECO2_CHECK_PLANT)/layers_changed/cut.txt 2>&1 || status=$$?; \
	test $$status -eq 2 && grep -qx 'CHANGED LAYERS ERROR' $(ECO2_CHECK_PLANT)/layers_changed/cut.txt \
	  || { echo "eco2-layers-changed-plant: a GDS cut short gave exit $$status, not an error"; exit 1; }; \
	echo "eco2-layers-changed-plant: pass, a GDS cut short stops the report (exit 2)"

# The constraint with the first register that it names misspelled, the
# constraint as it is with that register expected on the other clock, and
# the constraint on release 1.2's top, whose copy of the flag has no path
ECO2_PREV_NETLIST ?= $(BUILD)/flow/mld_top_eco/final.v
ECO2_SDC_PLANT_ENTRY := $(firstword $(ECO2_SDC_CLOCKS))
ECO2_SDC_PLANT_NAME := $(firstword $(subst =, ,$(ECO2_SDC_PLANT_ENTRY)))
ECO2_SDC_PLANT_CLOCK := $(if $(filter %=clk,$(ECO2_SDC_PLANT_ENTRY)),hclk,clk)
ECO2_SDC_PLANT_CLOCKS := $(ECO2_SDC_PLANT_NAME)=$(ECO2_SDC_PLANT_CLOCK) $(wordlist 2,$(words $(ECO2_SDC_CLOCKS)),$(ECO2_SDC_CLOCKS))

eco2-sdc-check-plant:
	@rm -rf $(ECO2_CHECK_PLANT)/sdc && mkdir -p $(ECO2_CHECK_PLANT)/sdc
	@sed 's/\b$(ECO2_SDC_PLANT_NAME)\b/planted_$(ECO2_SDC_PLANT_NAME)/g' $(ECO2_SDC) > $(ECO2_CHECK_PLANT)/sdc/misspelled.sdc
	@grep -q 'planted_$(ECO2_SDC_PLANT_NAME)' $(ECO2_CHECK_PLANT)/sdc/misspelled.sdc \
	  || { echo "eco2-sdc-check-plant: $(ECO2_SDC) does not name $(ECO2_SDC_PLANT_NAME)"; exit 1; }
	@status=0; $(call sdc_objects_check,$(ECO2_NETLIST),$(ECO2_CHECK_PLANT)/sdc/misspelled.sdc,$(ECO2_SDC_CLOCKS),func,$(ECO2_CHECK_PLANT)/sdc/misspelled.txt) \
	  || status=$$?; \
	$(call expect_failure,eco2-sdc-check-plant,$$status,$(ECO2_CHECK_PLANT)/sdc/misspelled.txt,planted_$(ECO2_SDC_PLANT_NAME) matches nothing)
	@status=0; $(call sdc_objects_check,$(ECO2_NETLIST),$(ECO2_SDC),$(ECO2_SDC_PLANT_CLOCKS),func,$(ECO2_CHECK_PLANT)/sdc/clock.txt) \
	  || status=$$?; \
	$(call expect_failure,eco2-sdc-check-plant,$$status,$(ECO2_CHECK_PLANT)/sdc/clock.txt,expected $(ECO2_SDC_PLANT_CLOCK))
	@status=0; $(call sdc_objects_check,$(ECO2_PREV_NETLIST),$(ECO2_SDC),$(ECO2_SDC_CLOCKS),func,$(ECO2_CHECK_PLANT)/sdc/previous.txt) \
	  || status=$$?; \
	$(call expect_failure,eco2-sdc-check-plant,$$status,$(ECO2_CHECK_PLANT)/sdc/previous.txt,: no path)

eco2-checks-plant: eco2-base-layers-plant eco2-instances-plant eco2-tile-views-plant eco2-layers-changed-plant \
  eco2-sdc-check-plant
