# Layout (laypnr) from the netlists to routed databases and GDS, both levels' abstracts and pictures

.PHONY: place-tile place-top route-tile route-top gds-tile gds-top abstract-tile abstract-top pictures check-floorplan-tile \
  route-top-eco gds-top-eco check-floorplan-top ci-flow equiv-tile-placed eco-test-tile

LAYPNR ?= laypnr
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_OUT ?= $(BUILD)/flow
TILE_NETLIST ?= $(BUILD)/synth/mld_tile/synth.v
TOP_NETLIST ?= $(BUILD)/synth/mld_top/synth.v
TILE_SDC ?= constraints/mld_tile_func.sdc
TOP_SDC ?= constraints/mld_top_func.sdc
TILE_OUT := $(FLOW_OUT)/mld_tile
TOP_OUT := $(FLOW_OUT)/mld_top

STAGES := 1_floorplan 2_scan_swap 3_power 4_place_scan 5_place 6_repair_design 7_repair_timing \
  8_cts 9_global_route 10_detailed_route 11_eco
# laypnr's estimates follow the extraction rules from the clock tree on
ESTIMATE_HOOK := $(CURDIR)/tools/layout/estimates.tcl
# laypnr times the abstracts as sign-off's timer does
MODEL_HOOK := $(CURDIR)/tools/layout/model.tcl
# The ECO's procedures count for the ECO stage alone, so that a change there
# redoes no earlier stage
ECO_COMMON := flow/common/eco.tcl
# The metal-only change's procedures count for its own stage alone
SPARE_ECO_COMMON := flow/common/spare_eco.tcl
FLOW_COMMON := $(filter-out $(ECO_COMMON) $(SPARE_ECO_COMMON),$(sort $(wildcard flow/common/*.tcl)))

# Stage runs
# LEVEL DESIGN NETLIST SDC STAGE [CORNER]
# A stage that fails leaves no database, so make never takes an old one for new.
define layout_stage
@mkdir -p $(@D)
@echo "layout: $(2) $(5)$(if $(6), $(6))"
@rm -f $@
@start=$$(date +%s); \
FLOW_ROOT=$(CURDIR)/flow FLOW_DESIGN=$(2) FLOW_RESULTS=$(abspath $(@D)) \
FLOW_NETLIST=$(abspath $(3)) FLOW_SDC=$(abspath $(4)) FLOW_CORNER=$(6) \
FLOW_TILE_ABSTRACT=$(abspath $(TILE_OUT)) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_ESTIMATE_HOOK=$(ESTIMATE_HOOK) FLOW_MODEL_HOOK=$(MODEL_HOOK) \
$(LAYPNR) -exit flow/$(1)/$(5).tcl > $(@D)/$(5)$(if $(6),_$(6)).log 2>&1 \
  || { grep -E '^(Error|\[ERROR|checks: FAIL)' $(@D)/$(5)$(if $(6),_$(6)).log | head -20; rm -f $@; \
       echo "layout: $(2) $(5) failed, see $(@D)/$(5)$(if $(6),_$(6)).log"; exit 1; }; \
echo "$(5)$(if $(6),_$(6)) runtime_s $$(( $$(date +%s) - start ))" >> $(@D)/runtimes.txt
@grep -hE '^(floorplan|scan|timing|pins|macros|checks|route|eco|spares|patch):' $(@D)/$(5)$(if $(6),_$(6)).log || true
endef

# Stages by content
# Each stage runs again only when its own script, the settings, the shared
# scripts, the constraints or the database of the stage before it change in
# content (a stamp in $(BUILD)/sums). Stage 1 takes the netlist instead.
# Stage 11, the ECO after detailed route, also takes the ECO's procedures and
# writes the final views.
# LEVEL OUT NETLIST SDC SHARED
define level_stages
SUM_layout_$(1)_1_floorplan = flow/$(1)/1_floorplan.tcl $(3) $(4) $(5)
$(BUILD)/sums/layout_$(1)_1_floorplan.sum: $(3) $(filter $(FLOW_OUT)/%,$(5))
$(2)/1_floorplan.odb: $(BUILD)/sums/layout_$(1)_1_floorplan.sum
	$$(call layout_stage,$(1),mld_$(1),$(3),$(4),1_floorplan)

$(foreach i,2 3 4 5 6 7 8 9 10 11,
SUM_layout_$(1)_$(word $(i),$(STAGES)) = flow/$(1)/$(word $(i),$(STAGES)).tcl \
  $(2)/$(word $(shell expr $(i) - 1),$(STAGES)).odb $(4) $(5) $(if $(filter 8 9 10 11,$(i)),$(ESTIMATE_HOOK)) \
  $(if $(filter 11,$(i)),$(ECO_COMMON))
$(BUILD)/sums/layout_$(1)_$(word $(i),$(STAGES)).sum: $(2)/$(word $(shell expr $(i) - 1),$(STAGES)).odb \
  $(filter $(FLOW_OUT)/%,$(5))
$(2)/$(word $(i),$(STAGES)).odb: $(BUILD)/sums/layout_$(1)_$(word $(i),$(STAGES)).sum
	$$(call layout_stage,$(1),mld_$(1),$(3),$(4),$(word $(i),$(STAGES)))
)
endef

# GDS: the routed DEF merged with the cells' layouts by KLayout, as the
# platform's flow does it. The technology file is written beside the DEF,
# because its LEF paths count from the DEF's folder.
KLAYOUT ?= klayout
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# OUT DESIGN EXTRA_LEFS EXTRA_GDS [CELLS_WITHOUT_GDS]
define level_gds
$(1)/klayout.lyt: $(1)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$@ --lef-files $(CELL_LEFS) $(3) --reference-dir $(1) > $(1)/klayout_tech.log 2>&1 \
	  || { tail -5 $(1)/klayout_tech.log; exit 1; }

$(1)/final.gds: $(1)/final.def $(1)/klayout.lyt $(4) scripts/gds_without_dates.py
	@rm -f $$@ $(1)/merged.gds
	GDS_ALLOW_EMPTY='$(5)' $(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=$(1)/final.def -rd in_files="$(CELL_GDS) $(4)" \
	  -rd seal_file= -rd out_file=$(1)/merged.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds_merge.log 2>&1 || { tail -20 $(1)/gds_merge.log; exit 1; }
	$(KLAYOUT) -zz -rd in_gds=$(1)/merged.gds -rd out_gds=$$@ -r scripts/gds_without_dates.py >> $(1)/gds_merge.log 2>&1 \
	  || { tail -5 $(1)/gds_merge.log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "layout: no GDS written for $(2)"; exit 1; }
	@rm -f $(1)/merged.gds
endef

# Tile
TILE_DEPS := flow/tile/settings.tcl $(FLOW_COMMON) $(SDC_SOURCED)
$(eval $(call level_stages,tile,$(TILE_OUT),$(TILE_NETLIST),$(TILE_SDC),$(TILE_DEPS)))

place-tile: $(TILE_OUT)/7_repair_timing.odb
	@cat $(TILE_OUT)/reports/timing_summary.txt

# Tile checks for every landing: synthesis through the first placement, whose
# netlist and DEF the stage writes beside its database
SUM_layout_tile_checks = flow/tile/checks.tcl $(TILE_OUT)/4_place_scan.odb $(TILE_SDC) $(TILE_DEPS)
$(BUILD)/sums/layout_tile_checks.sum: $(TILE_OUT)/4_place_scan.odb

$(TILE_OUT)/checks.txt: $(BUILD)/sums/layout_tile_checks.sum
	$(call layout_stage,tile,mld_tile,$(TILE_NETLIST),$(TILE_SDC),checks)

$(TILE_OUT)/4_place_scan.v $(TILE_OUT)/4_place_scan.def: $(TILE_OUT)/4_place_scan.odb
	@test -s $@ || { echo "layout: the first placement wrote no $@"; exit 1; }

ci-flow: $(TILE_OUT)/checks.txt

# The first placed netlist, with its scan chains, against the RTL
equiv-tile-placed: $(TILE_OUT)/4_place_scan.v
	$(MAKE) --no-print-directory equiv-tile EQCHECK_TILE_NETLIST=$(TILE_OUT)/4_place_scan.v \
	  EQCHECK_TILE_JOB=tools/eqcheck/mld_tile_scan.yaml EQCHECK_TILE_REMOVE=scan_out \
	  EQCHECK_TILE_STAGES=$(BUILD)/synth/mld_tile/stages

# Tile abstract from the routed tile after its ECO: one corner per session
SUM_layout_tile_abstract = flow/tile/abstract.tcl $(TILE_OUT)/11_eco.odb $(TILE_SDC) $(TILE_DEPS) $(MODEL_HOOK)
$(BUILD)/sums/layout_tile_abstract.sum: $(TILE_OUT)/11_eco.odb

$(TILE_OUT)/mld_tile_%.lib: $(BUILD)/sums/layout_tile_abstract.sum
	$(call layout_stage,tile,mld_tile,$(TILE_NETLIST),$(TILE_SDC),abstract,$*)

$(TILE_OUT)/mld_tile.lef: $(TILE_OUT)/mld_tile_ss.lib
	@test -s $@ || { echo "layout: the ss abstract run wrote no $@"; exit 1; }

# The typical view serves sign-off's typical corner only
abstract-tile: $(TILE_OUT)/mld_tile.lef $(TILE_OUT)/mld_tile_ss.lib $(TILE_OUT)/mld_tile_ff.lib \
  $(TILE_OUT)/mld_tile_tt.lib

# Routed tile and its GDS, as the ECO leaves them
$(TILE_OUT)/final.def $(TILE_OUT)/final.v $(TILE_OUT)/final.odb $(TILE_OUT)/final.spef: $(TILE_OUT)/11_eco.odb
	@test -s $@ || { echo "layout: the ECO stage wrote no $@"; exit 1; }

route-tile: $(TILE_OUT)/final.def
	@cat $(TILE_OUT)/reports/timing_summary.txt

$(eval $(call level_gds,$(TILE_OUT),mld_tile,))

gds-tile: $(TILE_OUT)/final.gds

# ECO on planted violations
# A copy of the routed tile gets an SDC with planted violations from
# tests/eco/plant.tcl (the period shorter by the worst setup slack and 5 ps,
# the hold uncertainty larger by the worst hold slack and 2 ps, a slew limit
# at 90% of the worst slew that repair may change, and load limits at 90% of
# the loads of four outputs), and the ECO stage runs on it in a
# scratch folder. The test passes when each planted kind was found and none is
# left, and the route checks pass.
ECO_TEST := $(BUILD)/eco-test/mld_tile
ECO_PLANT_SETUP_MISS ?= 5
ECO_PLANT_HOLD_MISS ?= 2
ECO_PLANT_SLEW_SHARE ?= 0.9
ECO_PLANT_CAP_PINS ?= 4

$(ECO_TEST)/planted.sdc: $(TILE_OUT)/10_detailed_route.odb tests/eco/plant.tcl $(TILE_SDC) $(TILE_DEPS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(TILE_OUT)/10_detailed_route.odb $(@D)/
	@FLOW_ROOT=$(CURDIR)/flow FLOW_DESIGN=mld_tile FLOW_RESULTS=$(abspath $(@D)) FLOW_SDC=$(abspath $(TILE_SDC)) \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_ESTIMATE_HOOK=$(ESTIMATE_HOOK) ECO_PLANT_SDC=$(abspath $@) \
	ECO_PLANT_SETUP_MISS=$(ECO_PLANT_SETUP_MISS) ECO_PLANT_HOLD_MISS=$(ECO_PLANT_HOLD_MISS) \
	ECO_PLANT_SLEW_SHARE=$(ECO_PLANT_SLEW_SHARE) ECO_PLANT_CAP_PINS=$(ECO_PLANT_CAP_PINS) \
	$(LAYPNR) -exit tests/eco/plant.tcl > $(@D)/plant.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(@D)/plant.log | head -5; rm -f $@; echo "eco-test: planting failed, see $(@D)/plant.log"; exit 1; }
	@grep -h '^plant:' $(@D)/plant.log

$(ECO_TEST)/11_eco.odb: $(ECO_TEST)/planted.sdc
	$(call layout_stage,tile,mld_tile,$(TILE_NETLIST),$(ECO_TEST)/planted.sdc,11_eco)

eco-test-tile: $(TILE_OUT)/10_detailed_route.odb
	@rm -rf $(ECO_TEST)
	@$(MAKE) --no-print-directory $(ECO_TEST)/11_eco.odb
	@cat $(ECO_TEST)/reports/eco.txt
	@awk '$$1 ~ /^(setup|hold|slew|cap)_violations$$/ { kinds++; \
	    if ($$2 == 0) { print "eco-test: no " $$1 " planted"; bad = 1 } \
	    if ($$3 != 0) { print "eco-test: " $$3 " " $$1 " left"; bad = 1 } } \
	  END { if (kinds != 4) print "eco-test: the summary lacks violation counts"; exit bad || kinds != 4 }' \
	  $(ECO_TEST)/reports/eco.txt
	@grep -qx 'all checks passed' $(ECO_TEST)/11_eco_checks.txt 2>/dev/null \
	  || { echo "eco-test: the ECO's route checks did not pass"; exit 1; }
	@echo "eco-test: pass, every planted violation repaired and the route checks pass"

# Top, with the tile's abstract as its eight macros
TOP_DEPS := flow/top/settings.tcl $(FLOW_COMMON) $(SDC_SOURCED) $(TILE_OUT)/mld_tile.lef \
  $(TILE_OUT)/mld_tile_ss.lib $(TILE_OUT)/mld_tile_ff.lib
$(eval $(call level_stages,top,$(TOP_OUT),$(TOP_NETLIST),$(TOP_SDC),$(TOP_DEPS)))

place-top: $(TOP_OUT)/7_repair_timing.odb
	@cat $(TOP_OUT)/reports/timing_summary.txt

# Routed top after its ECO and its GDS, with the tile's GDS; the kit's SRAMs
# have no layout and stay as their abstracts
$(TOP_OUT)/final.def $(TOP_OUT)/final.v $(TOP_OUT)/final.odb $(TOP_OUT)/final.spef: $(TOP_OUT)/11_eco.odb
	@test -s $@ || { echo "layout: the ECO stage wrote no $@"; exit 1; }

route-top: $(TOP_OUT)/final.def
	@cat $(TOP_OUT)/reports/timing_summary.txt

SRAM_LEFS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
$(eval $(call level_gds,$(TOP_OUT),mld_top,$(TILE_OUT)/mld_tile.lef $(SRAM_LEFS),$(TILE_OUT)/final.gds,fakeram.*))

gds-top: $(TOP_OUT)/final.gds

# Tile views under the base top, for the check that a metal-only change of
# the top leaves the tile as it was
TILE_VIEW_FILES := final.gds mld_tile.lef mld_tile_ss.lib mld_tile_tt.lib mld_tile_ff.lib final.v final.def
$(TOP_OUT)/tile_views.sha256: $(TOP_OUT)/11_eco.odb $(addprefix $(TILE_OUT)/,$(TILE_VIEW_FILES))
	cd $(TILE_OUT) && sha256sum $(TILE_VIEW_FILES) > $(abspath $@)

# Metal-only change on the routed top (stage 12)
# The patch takes spare cells and the changed nets are routed again. Its
# default only observes functional nets, so that the stage and its checks
# run on every base; a real change names its own patch and constraints.
ECO_OUT := $(FLOW_OUT)/mld_top_eco
SPARE_PATCH ?= tests/eco/rehearsal.tcl
SPARE_PATCH_SDC ?=
SUM_layout_top_eco = flow/top/12_spare_eco.tcl $(SPARE_ECO_COMMON) $(ECO_COMMON) $(SPARE_PATCH) $(SPARE_PATCH_SDC) \
  $(TOP_OUT)/final.odb $(TOP_SDC) $(TOP_DEPS) $(ESTIMATE_HOOK)
$(BUILD)/sums/layout_top_eco.sum: $(TOP_OUT)/final.odb $(TOP_OUT)/tile_views.sha256

$(ECO_OUT)/final.odb: export FLOW_BASE = $(abspath $(TOP_OUT))
$(ECO_OUT)/final.odb: export FLOW_PATCH = $(abspath $(SPARE_PATCH))
$(ECO_OUT)/final.odb: export FLOW_ECO_SDC = $(abspath $(SPARE_PATCH_SDC))
$(ECO_OUT)/final.odb: $(BUILD)/sums/layout_top_eco.sum
	$(call layout_stage,top,mld_top,$(TOP_NETLIST),$(TOP_SDC),12_spare_eco)
	@test -s $@ || { echo "layout: the metal-only stage wrote no $@"; exit 1; }

$(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.spef: $(ECO_OUT)/final.odb
	@test -s $@ || { echo "layout: the metal-only stage wrote no $@"; exit 1; }

route-top-eco: $(ECO_OUT)/final.def
	@cat $(ECO_OUT)/reports/timing_summary.txt

$(eval $(call level_gds,$(ECO_OUT),mld_top,$(TILE_OUT)/mld_tile.lef $(SRAM_LEFS),$(TILE_OUT)/final.gds,fakeram.*))

gds-top-eco: $(ECO_OUT)/final.gds

# Top abstract for chip integration from the routed top after its ECO: one
# corner per session
SUM_layout_top_abstract = flow/top/abstract.tcl $(TOP_OUT)/11_eco.odb $(TOP_SDC) $(TOP_DEPS) \
  $(TILE_OUT)/mld_tile_tt.lib $(MODEL_HOOK)
$(BUILD)/sums/layout_top_abstract.sum: $(TOP_OUT)/11_eco.odb $(TILE_OUT)/mld_tile_tt.lib

$(TOP_OUT)/mld_top_%.lib: $(BUILD)/sums/layout_top_abstract.sum
	$(call layout_stage,top,mld_top,$(TOP_NETLIST),$(TOP_SDC),abstract,$*)

$(TOP_OUT)/mld_top.lef: $(TOP_OUT)/mld_top_ss.lib
	@test -s $@ || { echo "layout: the ss abstract run wrote no $@"; exit 1; }

abstract-top: $(TOP_OUT)/mld_top.lef $(TOP_OUT)/mld_top_ss.lib $(TOP_OUT)/mld_top_ff.lib \
  $(TOP_OUT)/mld_top_tt.lib

# Placed design against the floorplan and scan targets
check-floorplan-tile: $(TILE_OUT)/7_repair_timing.odb
	python3 scripts/check_floorplan.py --def $(TILE_OUT)/placed.def --settings flow/tile/settings.tcl \
	  --limits signoff/mld_tile_1200.limits.toml --platform $(PLATFORM_DIR)

check-floorplan-top: $(TOP_OUT)/7_repair_timing.odb
	python3 scripts/check_floorplan.py --def $(TOP_OUT)/placed.def --settings flow/top/settings.tcl \
	  --limits signoff/mld_top_1200.limits.toml --platform $(PLATFORM_DIR) --lef $(TILE_OUT)/mld_tile.lef

# Pictures of the placed designs, drawn by OpenROAD from the DEF
PICTURES := $(FLOW_OUT)/pictures
# Standard cells are drawn only at 0.2 um a pixel or finer
PICTURE_PIXELS_mld_tile := 1200
PICTURE_PIXELS_mld_top := 3400

$(PICTURES)/%.png: $(FLOW_OUT)/%/7_repair_timing.odb scripts/layout_picture.tcl tools/layout.mk
	@mkdir -p $(@D)
	PICTURE_DEF=$(FLOW_OUT)/$*/placed.def PICTURE_PNG=$@ PICTURE_PIXELS=$(PICTURE_PIXELS_$*) \
	PICTURE_LEFS="$(wildcard $(TILE_OUT)/mld_tile.lef)" \
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	@test -s $@

# The routed designs, from their final DEF, wires drawn and the supply grid left out
$(PICTURES)/%_routed.png: $(FLOW_OUT)/%/final.def scripts/layout_picture.tcl tools/layout.mk
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_PIXELS=$(PICTURE_PIXELS_$*) \
	PICTURE_LEFS="$(wildcard $(TILE_OUT)/mld_tile.lef)" \
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl > $(@D)/$*_routed.log 2>&1 \
	  || { tail -20 $(@D)/$*_routed.log; exit 1; }
	@test -s $@

pictures: $(PICTURES)/mld_tile.png $(if $(wildcard $(TOP_NETLIST)),$(PICTURES)/mld_top.png)

# The committed pictures in doc/images, cut to 16 colours to keep them small
.PHONY: doc-pictures
doc/images/%_placed.png: $(PICTURES)/%.png
	@mkdir -p $(@D)
	magick $< -colors 16 PNG8:$@
	@test $$(stat -c %s $@) -lt 307200 || { echo "layout: $@ is over 300 KB"; exit 1; }

doc/images/%_routed.png: $(PICTURES)/%_routed.png
	@mkdir -p $(@D)
	magick $< -colors 16 PNG8:$@
	@test $$(stat -c %s $@) -lt 307200 || { echo "layout: $@ is over 300 KB"; exit 1; }

doc-pictures: doc/images/mld_tile_placed.png doc/images/mld_top_placed.png \
  doc/images/mld_tile_routed.png doc/images/mld_top_routed.png
