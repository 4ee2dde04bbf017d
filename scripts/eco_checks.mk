# Spare cells and the top's metal-only change, against the base top
# The routed databases are inputs here and never rebuilt: each target reads
# what the layout last wrote, or the files named on the command line. Every
# planted target builds its bad input in ECO_CHECK_PLANT and passes only when
# its check fails there with exit 1 and names the planted fault.

ECO_CHECKS := eco-base-layers eco-instances eco-tile-views eco-layers-changed eco-sdc-check

.PHONY: spare-report spare-plant eco-checks eco-checks-plant $(ECO_CHECKS) $(addsuffix -plant,$(ECO_CHECKS))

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

# The changed top against the base top
ECO_BASE_DEF ?= $(BUILD)/flow/mld_top/final.def
ECO_BASE_GDS ?= $(BUILD)/flow/mld_top/final.gds
ECO_BASE_NETLIST ?= $(BUILD)/flow/mld_top/final.v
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

# Every layer that differs between the base and the changed top
# It fails only where a layer below M1 differs, or where a file cannot be read.
eco-layers-changed:
	$(KLAYOUT_PYTHON) scripts/base_layers.py --all-layers --base $(ECO_BASE_GDS) --eco $(ECO_GDS) \
	  --layer-map $(ECO_LAYER_MAP) --threads $(ECO_CHECK_THREADS) --out $(ECO_CHECK_OUT)/layers_changed.txt

# The top's crossing constraints against the routed base top
# Each object that the file names must be a register of the clock given
# here, each query must match, and each exception must cover a path. The
# mode file sources the checked file as well, so the check reads it twice.
STA ?= sta
ECO_SDC_CHECKED ?= constraints/mld_top_crossings.sdc
ECO_SDC_MODES ?= func shift
ECO_SDC_CLOCKS ?= u_cfg_cdc.req_q*=hclk u_cfg_cdc.u_sync_req.sync_stage1_q*=clk u_cfg_cdc.ack_q*=clk \
  u_cfg_cdc.u_sync_ack.sync_stage1_q*=hclk u_cfg_cdc.snapshot_q*=hclk u_cfg_cdc.set_q*=clk \
  u_cfg_cdc.empty_toggle_q*=clk u_cfg_cdc.empty_seen_q*=hclk u_ahb_regs.list_emptied_q*=hclk
ECO_SDC_TILE_LIBERTY ?= $(BUILD)/flow/mld_tile/mld_tile_ss.lib

# NETLIST SDC CLOCKS MODE REPORT
define sdc_objects_check
mkdir -p $(dir $(5)); \
PLATFORM_DIR=$(PLATFORM_DIR) CHECK_NETLIST=$(1) CHECK_SDC=$(2) CHECK_CLOCKS='$(3)' \
CHECK_MODE_SDC=constraints/mld_top_$(4).sdc CHECK_TILE_LIBERTY=$(ECO_SDC_TILE_LIBERTY) CHECK_REPORT=$(5) \
$(STA) -no_splash -threads 1 -exit scripts/eco_sdc_check.tcl > $(5).log 2>&1
endef

eco-sdc-check:
	@status=0; \
	for mode in $(ECO_SDC_MODES); do \
	  echo "eco-sdc-check: $(ECO_SDC_CHECKED) in the $$mode mode"; \
	  run=0; $(call sdc_objects_check,$(ECO_BASE_NETLIST),$(ECO_SDC_CHECKED),$(ECO_SDC_CLOCKS),$$mode,$(ECO_CHECK_OUT)/sdc_$$mode.txt) \
	    || run=$$?; \
	  if [ -s $(ECO_CHECK_OUT)/sdc_$$mode.txt ]; then grep -E '^(ok|FAIL|note|sdc-check:|SDC)' $(ECO_CHECK_OUT)/sdc_$$mode.txt; \
	  else tail -5 $(ECO_CHECK_OUT)/sdc_$$mode.txt.log; fi; \
	  if [ $$run -gt $$status ]; then status=$$run; fi; \
	  if [ $$run -eq 0 ] && ! tail -1 $(ECO_CHECK_OUT)/sdc_$$mode.txt | grep -qx 'SDC OBJECTS PASS'; then status=2; fi; \
	done; \
	exit $$status

eco-checks: spare-report $(ECO_CHECKS)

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

# The changed top with one standard cell moved by a site, against itself
eco-base-layers-plant:
	@rm -rf $(ECO_CHECK_PLANT)/base_layers && mkdir -p $(ECO_CHECK_PLANT)/base_layers
	$(KLAYOUT_PYTHON) tests/eco/move_instance.py $(ECO_GDS) $(ECO_CHECK_PLANT)/base_layers/moved.gds
	@status=0; $(KLAYOUT_PYTHON) scripts/base_layers.py --base $(ECO_GDS) --eco $(ECO_CHECK_PLANT)/base_layers/moved.gds \
	  --layer-map $(ECO_LAYER_MAP) --threads $(ECO_CHECK_THREADS) --out $(ECO_CHECK_PLANT)/base_layers/report.txt \
	  > /dev/null || status=$$?; \
	$(call expect_failure,eco-base-layers-plant,$$status,$(ECO_CHECK_PLANT)/base_layers/report.txt,BASE LAYERS FAIL)

# The changed top with one buffer added, against the base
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

# The changed top with one standard cell moved by a site, against the base,
# and a copy cut short, which the report must refuse to read
eco-layers-changed-plant:
	@rm -rf $(ECO_CHECK_PLANT)/layers_changed && mkdir -p $(ECO_CHECK_PLANT)/layers_changed
	$(KLAYOUT_PYTHON) tests/eco/move_instance.py $(ECO_GDS) $(ECO_CHECK_PLANT)/layers_changed/moved.gds
	@status=0; $(KLAYOUT_PYTHON) scripts/base_layers.py --all-layers --base $(ECO_BASE_GDS) \
	  --eco $(ECO_CHECK_PLANT)/layers_changed/moved.gds --layer-map $(ECO_LAYER_MAP) --threads $(ECO_CHECK_THREADS) \
	  --out $(ECO_CHECK_PLANT)/layers_changed/report.txt > /dev/null || status=$$?; \
	$(call expect_failure,eco-layers-changed-plant,$$status,$(ECO_CHECK_PLANT)/layers_changed/report.txt,CHANGED LAYERS FAIL)
	@head -c $$(( $$(stat -c %s $(ECO_GDS)) / 2 )) $(ECO_GDS) > $(ECO_CHECK_PLANT)/layers_changed/cut.gds
	@status=0; $(KLAYOUT_PYTHON) scripts/base_layers.py --all-layers --base $(ECO_BASE_GDS) \
	  --eco $(ECO_CHECK_PLANT)/layers_changed/cut.gds --layer-map $(ECO_LAYER_MAP) --threads $(ECO_CHECK_THREADS) \
	  > $(ECO_CHECK_PLANT)/layers_changed/cut.txt 2>&1 || status=$$?; \
	test $$status -eq 2 && grep -qx 'CHANGED LAYERS ERROR' $(ECO_CHECK_PLANT)/layers_changed/cut.txt \
	  || { echo "eco-layers-changed-plant: a GDS cut short gave exit $$status, not an error"; exit 1; }; \
	echo "eco-layers-changed-plant: pass, a GDS cut short stops the report (exit 2)"

# Three faults in the crossing constraints
# A misspelled register: a copy of the file in which ECO_SDC_PLANT_REGISTER
# gets a prefix. A register on the other clock: the file as it is, with the
# first expected clock swapped. An exception with no path: a copy in which
# the ends of the first exception between ECO_SDC_PLANT_FROM and
# ECO_SDC_PLANT_TO are swapped, which leads from the bus side back to a
# register of the core that nothing on the bus side reaches. The first two
# run in the functional mode; the third runs in every mode, because shift
# retries a blocked exception with scan_en at 0.
ECO_SDC_PLANT_REGISTER := u_cfg_cdc.snapshot_q
ECO_SDC_PLANT_FROM := $$empty_event
ECO_SDC_PLANT_TO := $$empty_takers
ECO_SDC_PLANT_ENTRY := $(firstword $(ECO_SDC_CLOCKS))
ECO_SDC_PLANT_NAME := $(firstword $(subst =, ,$(ECO_SDC_PLANT_ENTRY)))
ECO_SDC_PLANT_CLOCK := $(if $(filter %=clk,$(ECO_SDC_PLANT_ENTRY)),hclk,clk)
ECO_SDC_PLANT_CLOCKS := $(ECO_SDC_PLANT_NAME)=$(ECO_SDC_PLANT_CLOCK) $(wordlist 2,$(words $(ECO_SDC_CLOCKS)),$(ECO_SDC_CLOCKS))
ECO_SDC_PLANT_SPELLING := $(subst .,.planted_,$(ECO_SDC_PLANT_REGISTER))

eco-sdc-check-plant:
	@rm -rf $(ECO_CHECK_PLANT)/sdc && mkdir -p $(ECO_CHECK_PLANT)/sdc
	@sed 's/\b$(subst .,\.,$(ECO_SDC_PLANT_REGISTER))\b/$(ECO_SDC_PLANT_SPELLING)/g' $(ECO_SDC_CHECKED) \
	  > $(ECO_CHECK_PLANT)/sdc/misspelled.sdc
	@grep -qF '$(ECO_SDC_PLANT_SPELLING)' $(ECO_CHECK_PLANT)/sdc/misspelled.sdc \
	  || { echo "eco-sdc-check-plant: $(ECO_SDC_CHECKED) does not name $(ECO_SDC_PLANT_REGISTER)"; exit 1; }
	@status=0; $(call sdc_objects_check,$(ECO_BASE_NETLIST),$(ECO_CHECK_PLANT)/sdc/misspelled.sdc,$(ECO_SDC_CLOCKS),func,$(ECO_CHECK_PLANT)/sdc/misspelled.txt) \
	  || status=$$?; \
	$(call expect_failure,eco-sdc-check-plant,$$status,$(ECO_CHECK_PLANT)/sdc/misspelled.txt,$(ECO_SDC_PLANT_SPELLING)* matches nothing)
	@status=0; $(call sdc_objects_check,$(ECO_BASE_NETLIST),$(ECO_SDC_CHECKED),$(ECO_SDC_PLANT_CLOCKS),func,$(ECO_CHECK_PLANT)/sdc/clock.txt) \
	  || status=$$?; \
	$(call expect_failure,eco-sdc-check-plant,$$status,$(ECO_CHECK_PLANT)/sdc/clock.txt,expected $(ECO_SDC_PLANT_CLOCK))
	@sed '0,/-from \$(ECO_SDC_PLANT_FROM) -to \$(ECO_SDC_PLANT_TO)\b/s//-from \$(ECO_SDC_PLANT_TO) -to \$(ECO_SDC_PLANT_FROM)/' \
	  $(ECO_SDC_CHECKED) > $(ECO_CHECK_PLANT)/sdc/swapped.sdc
	@! cmp -s $(ECO_SDC_CHECKED) $(ECO_CHECK_PLANT)/sdc/swapped.sdc \
	  || { echo 'eco-sdc-check-plant: $(ECO_SDC_CHECKED) has no exception from $(ECO_SDC_PLANT_FROM) to $(ECO_SDC_PLANT_TO)'; exit 1; }
	@for mode in $(ECO_SDC_MODES); do \
	  status=0; $(call sdc_objects_check,$(ECO_BASE_NETLIST),$(ECO_CHECK_PLANT)/sdc/swapped.sdc,$(ECO_SDC_CLOCKS),$$mode,$(ECO_CHECK_PLANT)/sdc/swapped_$$mode.txt) \
	    || status=$$?; \
	  ( $(call expect_failure,eco-sdc-check-plant $$mode,$$status,$(ECO_CHECK_PLANT)/sdc/swapped_$$mode.txt,: no path) ) || exit 1; \
	done

eco-checks-plant: spare-plant $(addsuffix -plant,$(ECO_CHECKS))
