# Butterfly-MLD build: every result from committed files
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
THREADS ?= 8
export TMPDIR ?= /tmp

.PHONY: all FORCE
all:

# Content stamps
# $(BUILD)/sums/NAME.sum changes (and so triggers its users) only when the
# content of the files in SUM_NAME changes, never on a date alone.
$(BUILD)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@cat $(sort $(SUM_$*)) /dev/null | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# Files that the constraints source: the speed grade's period and the top's crossings
SDC_SOURCED := constraints/grade.sdc constraints/mld_top_crossings.sdc

-include tools/tools.mk
-include flow/flow.mk
-include scripts/flat.mk
-include scripts/clock.mk
-include scripts/model.mk
-include scripts/sdc.mk
-include scripts/regfile.mk
-include scripts/count.mk
-include formal/formal.mk
-include scripts/eco_checks.mk
-include tests/plant/plant.mk
-include tests/plant/reset_race.mk
-include tests/plant/off_chain.mk
-include tests/m12/m12.mk
-include tests/fresh/fresh.mk
-include scripts/pins.mk
-include scripts/periods.mk

# Early sign-off of each level: constraints and taps before routing
# The tile is judged on its first placed DEF, the top on its synthesized
# netlist unless EARLY_TOP_INPUT names its placed DEF.
.PHONY: early-tile early-top
EARLY_TILE_INPUT ?= $(BUILD)/flow/mld_tile/4_place_scan.def
EARLY_TOP_INPUT ?= $(BUILD)/synth/mld_top/synth.v

early-tile: $(EARLY_TILE_INPUT)
	signoff run signoff/mld_tile_1200.toml --early $(EARLY_TILE_INPUT)

# The top's corners read the tile's view of each corner
early-top: $(EARLY_TOP_INPUT) abstract-tile
	signoff run signoff/mld_top_1200.toml --early $(EARLY_TOP_INPUT)

# Continuous integration: the README's test command
# The two levels' function checks and the probed reset runs read only the RTL
# and the benches, so they run in the background, each with its own cores and
# folder, beside the steps that build. scripts/ci.sh prints one closing count.
.PHONY: ci test
CI_SIGNOFF_OUT := $(BUILD)/signoff-ci
CI_TOP_CORES ?= 7
CI_TILE_CORES ?= 3
ci test:
	bash scripts/ci.sh \
	  "&signoff-function-top=signoff run signoff/mld_top_1200.toml -j $(CI_TOP_CORES) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_OUT)/mld_top_1200" \
	  "&signoff-function-tile=signoff run signoff/mld_tile_1200.toml -j $(CI_TILE_CORES) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_OUT)/mld_tile_1200" \
	  "bench-top-resets=$(MAKE) --no-print-directory bench-top-resets" \
	  "bench-top-bus-sweeps=$(MAKE) --no-print-directory bench-top-bus-sweeps" \
	  "bench-assert-plant=$(MAKE) --no-print-directory bench-assert-plant" \
	  "bench-window-plant=$(MAKE) --no-print-directory bench-window-plant" \
	  "bench-g6-plant=$(MAKE) --no-print-directory bench-g6-plant" \
	  "bench-cut-short-plant=$(MAKE) --no-print-directory bench-cut-short-plant" \
	  "crossing-reset-sweep=$(MAKE) --no-print-directory crossing-reset-sweep" \
	  "bench-top-m12=$(MAKE) --no-print-directory bench-top-m12" \
	  "bench-top-m12-plant=$(MAKE) --no-print-directory bench-top-m12-plant" \
	  "fresh-tree=$(MAKE) --no-print-directory fresh-tree" \
	  "fresh-tree-plant=$(MAKE) --no-print-directory fresh-tree-plant" \
	  "model=python3 -m pytest -q tests/test_model.py" \
	  "flow-tile=$(MAKE) --no-print-directory ci-flow" \
	  "equivalence-tile=$(MAKE) --no-print-directory equiv-tile-placed" \
	  "floorplan-tile=$(MAKE) --no-print-directory check-floorplan-tile" \
	  "early-tile=$(MAKE) --no-print-directory early-tile" \
	  "early-top=$(MAKE) --no-print-directory synth-top early-top" \
	  "scan-shift-tile=$(MAKE) --no-print-directory scan-shift-tile" \
	  "floorplan-top=$(MAKE) --no-print-directory check-floorplan-top" \
	  "scan-shift-top=$(MAKE) --no-print-directory scan-shift-top" \
	  "scan-chains-plant=$(MAKE) --no-print-directory scan-chains-plant" \
	  "periods=$(MAKE) --no-print-directory check-periods" \
	  "periods-plant=$(MAKE) --no-print-directory check-periods-plant" \
	  "xcheck-tile=$(MAKE) --no-print-directory xcheck-tile" \
	  "xcheck-top=$(MAKE) --no-print-directory xcheck-top" \
	  "mutant-proofs=$(MAKE) --no-print-directory mutant-proofs" \
	  "scan-en-glitch=$(MAKE) --no-print-directory scan-en-glitch"

# Sign-off of both levels, from the sources to GDS
# The tile runs first, since the top's levels check reads the tile's report.
# A failing step does not stop the others; the target fails if any failed.
# make signoff applies the release bars and judges the figures against
# runs/signoff.csv. make record runs the same steps and writes this run's
# figures there instead, after a change that is meant to move them.
.PHONY: signoff record
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS := --release
record: SIGNOFF_FLAGS := --record
signoff record:
	$(MAKE) --no-print-directory gds-tile abstract-tile gds-top abstract-top gds-top-eco
	bash scripts/ci.sh \
	  "feed-points=python3 scripts/feed_points.py $(BUILD)/flow/mld_top/final.def --check signoff/mld_top_1200.toml" \
	  "eco-test=$(MAKE) --no-print-directory eco-test-tile" \
	  "views=$(MAKE) --no-print-directory views" \
	  "models=$(MAKE) --no-print-directory check-model" \
	  "signoff-tile=signoff run signoff/mld_tile_1200.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mld_tile_1200" \
	  "regfile=$(MAKE) --no-print-directory regfile-report REGFILE_PARASITICS=$(SIGNOFF_OUT)/mld_tile_1200/parasitics" \
	  "signoff-top=signoff run signoff/mld_top_1200.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mld_top_1200" \
	  "pins=$(MAKE) --no-print-directory check-pins" \
	  "pins-plant=$(MAKE) --no-print-directory check-pins-plant" \
	  "spares=$(MAKE) --no-print-directory spare-report" \
	  "spares-plant=$(MAKE) --no-print-directory spare-plant" \
	  $(foreach check,$(ECO_CHECKS),"$(check)=$(MAKE) --no-print-directory $(check)" \
	  "$(check)-plant=$(MAKE) --no-print-directory $(check)-plant") \
	  "equiv-top=$(MAKE) --no-print-directory equiv-top" \
	  "equiv-top-eco=$(MAKE) --no-print-directory equiv-top-eco" \
	  "equiv-top-plant=$(MAKE) --no-print-directory equiv-top-plant" \
	  "ir-split=$(MAKE) --no-print-directory ir-split" \
	  "cell-count=$(MAKE) --no-print-directory cell-count" \
	  "floorplan-tile=$(MAKE) --no-print-directory check-floorplan-tile" \
	  "floorplan-top=$(MAKE) --no-print-directory check-floorplan-top" \
	  "scan-shift-tile=$(MAKE) --no-print-directory scan-shift-tile NETLIST=$(BUILD)/flow/mld_tile/final.v" \
	  "scan-shift-top=$(MAKE) --no-print-directory scan-shift-top NETLIST=$(BUILD)/flow/mld_top/final.v" \
	  "scan-chains-plant=$(MAKE) --no-print-directory scan-chains-plant" \
	  "periods=$(MAKE) --no-print-directory check-periods" \
	  "periods-plant=$(MAKE) --no-print-directory check-periods-plant" \
	  "xcheck-tile=$(MAKE) --no-print-directory xcheck-tile" \
	  "xcheck-top=$(MAKE) --no-print-directory xcheck-top xcheck-top-routed" \
	  $(foreach step,$(BENCH_STEPS),"$(step)=$(MAKE) --no-print-directory $(step)") \
	  "mutant-proofs=$(MAKE) --no-print-directory mutant-proofs" \
	  "scan-en-glitch=$(MAKE) --no-print-directory scan-en-glitch" \
	  "flat-timing=$(MAKE) --no-print-directory flat-timing FLAT_TILE_SIGNOFF=$(SIGNOFF_OUT)/mld_tile_1200" \
	  "clock-report=$(MAKE) --no-print-directory clock-report"

# Bench runs beside sign-off's: the probed reset runs on the RTL and the routed
# netlist, the bus reset sweeps, the crossing's assertion seen to fail on
# release 1.2's crossing, the list-empty model's bound for an event held
# from before H0 seen to fail on a late crossing, the checks of the two
# core reset race cases seen to fail on planted crossings, and the crossing
# alone under core resets, where the eight-cycle wait must fail; and the
# top's RTL at M = 12, with two faults of its path memory that those runs
# must fail on
BENCH_STEPS := bench-top-resets bench-top-bus-sweeps bench-gates-resets bench-assert-plant bench-window-plant \
  bench-g6-plant bench-cut-short-plant crossing-reset-sweep bench-top-m12 bench-top-m12-plant

VIEWS_TOP_DIR := $(BUILD)/flow/mld_top

# Each level's LEF, DEF and Liberty views against each other
# The top's AHB-Lite HREADYOUT and HRESP are tied (OKAY, no wait states), and
# HADDR[1:0] and HTRANS[0] are unread, so these ports have no timing arc.
.PHONY: check-views
TOP_NO_ARC := ahb_hreadyout ahb_hresp ahb_haddr[0] ahb_haddr[1] ahb_htrans[0]
check-views:
	@mkdir -p $(BUILD)/views_check
	python3 scripts/check_views.py --cell mld_tile --lef $(BUILD)/flow/mld_tile/mld_tile.lef \
	  --def $(BUILD)/flow/mld_tile/final.def $(foreach corner,ss tt ff,--lib $(corner)=$(BUILD)/flow/mld_tile/mld_tile_$(corner).lib) \
	  --out $(BUILD)/views_check/mld_tile.txt
	python3 scripts/check_views.py --cell mld_top --lef $(VIEWS_TOP_DIR)/mld_top.lef \
	  --def $(VIEWS_TOP_DIR)/final.def $(foreach corner,ss tt ff,--lib $(corner)=$(VIEWS_TOP_DIR)/mld_top_$(corner).lib) \
	  $(foreach port,$(TOP_NO_ARC),--no-arc '$(port)') --out $(BUILD)/views_check/mld_top.txt

# IR drop of the two levels stacked, from the sign-off runs' tables
.PHONY: ir-split
IR_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/mld_top_1200
ir-split:
	python3 scripts/ir_split.py --tile $(SIGNOFF_OUT)/mld_tile_1200/ir --top $(IR_TOP_SIGNOFF)/ir \
	  --out $(SIGNOFF_OUT)/ir_split.txt

# Hand-off views for chip integration
# GDS, LEF, Liberty by corner, netlist, SPEF, and SDC by mode and corner of
# each level, gathered from the routed databases into one folder.
.PHONY: views
VIEWS := $(BUILD)/views
TILE_VIEWS := final.gds final.v final.spef mld_tile.lef mld_tile_ss.lib mld_tile_tt.lib mld_tile_ff.lib
TOP_VIEWS := final.gds final.v final.spef mld_top.lef mld_top_ss.lib mld_top_tt.lib mld_top_ff.lib
SDC_VIEWS = $(foreach mode,func shift,$(foreach corner,$(SDC_CORNERS),mld_$(1)_$(mode)_$(corner).sdc))
views:
	$(MAKE) --no-print-directory gds-tile abstract-tile gds-top abstract-top check-views
	$(MAKE) --no-print-directory handoff-sdc check-sdc
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/mld_tile $(VIEWS)/mld_top
	@for file in $(TILE_VIEWS); do cp $(BUILD)/flow/mld_tile/$$file $(VIEWS)/mld_tile/ || exit 1; done
	@for file in $(TOP_VIEWS); do cp $(VIEWS_TOP_DIR)/$$file $(VIEWS)/mld_top/ || exit 1; done
	@for file in $(call SDC_VIEWS,tile); do cp $(SDC_OUT)/$$file $(VIEWS)/mld_tile/ || exit 1; done
	@for file in $(call SDC_VIEWS,top); do cp $(SDC_OUT)/$$file $(VIEWS)/mld_top/ || exit 1; done
	python3 scripts/check_periods.py --handoff $(VIEWS)/mld_top
	@cd $(VIEWS) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "views: $$(find $(VIEWS) -type f | wc -l) files in $(VIEWS)"
