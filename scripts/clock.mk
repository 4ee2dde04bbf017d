# Clock insertion delay and skew of both routed levels, and between the tiles
# The routed databases and the flat timing results are inputs here and never
# rebuilt: the target reads what the layout and make flat-timing last wrote.

.PHONY: clock-report clock-inputs

STA ?= sta
CLOCK_OUT ?= $(BUILD)/clock
CLOCK_TILE_DIR ?= $(BUILD)/flow/mld_tile
CLOCK_TOP_DIR ?= $(BUILD)/flow/mld_top
CLOCK_TILE_NETLIST ?= $(CLOCK_TILE_DIR)/final.v
CLOCK_TILE_SPEF ?= $(CLOCK_TILE_DIR)/final.spef
CLOCK_TOP_NETLIST ?= $(CLOCK_TOP_DIR)/final.v
CLOCK_TOP_SPEF ?= $(CLOCK_TOP_DIR)/final.spef
CLOCK_FLAT_OUT ?= $(BUILD)/flat
CLOCK_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CLOCK_LEVELS := tile top
CLOCK_CORNERS := ss ff
CLOCK_THREADS ?= 4
CLOCK_CPUS_tile ?= 0-3
CLOCK_CPUS_top ?= 4-7
CLOCK_INPUTS := $(CLOCK_OUT)/inputs
CLOCK_SESSIONS := $(foreach level,$(CLOCK_LEVELS),$(addprefix $(level)_,$(CLOCK_CORNERS)))

# Fill and tap cells have no timing view, so the netlists lose them.
# Only instances of those masters without a single connection match.
CLOCK_PHYSICAL_ONLY := ^ *(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$

# Inputs, copied once so that every session reads the same files while the
# layout may write new ones
clock-inputs:
	@rm -rf $(CLOCK_INPUTS)
	@mkdir -p $(CLOCK_INPUTS)
	@for file in $(CLOCK_TILE_NETLIST) $(CLOCK_TILE_SPEF) $(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF) \
	  $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_TILE_DIR)/mld_tile_$(corner).lib); do \
	  test -s $$file || { echo "clock: missing input $$file"; exit 1; }; \
	done
	grep -vE '$(CLOCK_PHYSICAL_ONLY)' $(CLOCK_TILE_NETLIST) > $(CLOCK_INPUTS)/mld_tile.v
	grep -vE '$(CLOCK_PHYSICAL_ONLY)' $(CLOCK_TOP_NETLIST) > $(CLOCK_INPUTS)/mld_top.v
	cp $(CLOCK_TILE_SPEF) $(CLOCK_INPUTS)/mld_tile.spef
	cp $(CLOCK_TOP_SPEF) $(CLOCK_INPUTS)/mld_top.spef
	$(foreach corner,$(CLOCK_CORNERS),cp $(CLOCK_TILE_DIR)/mld_tile_$(corner).lib $(CLOCK_INPUTS)/;)
	@cd $(CLOCK_INPUTS) && ls -l --time-style=+%FT%T $(abspath $(CLOCK_TILE_NETLIST) $(CLOCK_TILE_SPEF) \
	  $(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF)) $(foreach corner,$(CLOCK_CORNERS),$(abspath $(CLOCK_TILE_DIR))/mld_tile_$(corner).lib) \
	  | awk '{ print $$6, $$7 }' > sources.txt && md5sum *.v *.spef *.lib > sums.txt

# One level, a session a corner, one after the other
define clock_level
.PHONY: clock-level-$(1)
clock-level-$(1): clock-inputs
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  dir=$(CLOCK_OUT)/$(1)_$$$$corner; rm -rf $$$$dir; mkdir -p $$$$dir; \
	  echo "clock: $(1) at $$$$corner"; \
	  CLOCK_LEVEL=$(1) CLOCK_CORNER=$$$$corner CLOCK_OUT=$$$$dir PLATFORM_DIR=$(CLOCK_PLATFORM_DIR) \
	  CLOCK_NETLIST=$(CLOCK_INPUTS)/mld_$(1).v CLOCK_SPEF=$(CLOCK_INPUTS)/mld_$(1).spef \
	  CLOCK_TILE_LIBERTY=$(CLOCK_INPUTS)/mld_tile_$$$$corner.lib CLOCK_SDC=constraints/mld_$(1)_func.sdc \
	  taskset -c $(CLOCK_CPUS_$(1)) $(STA) -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_report.tcl \
	    > $$$$dir/sta.log 2>&1 \
	    || { grep -E '^Error' $$$$dir/sta.log | head -5; \
	         echo "clock: $(1) at $$$$corner failed, see $$$$dir/sta.log"; status=1; }; \
	done; \
	exit $$$$status
endef
$(foreach level,$(CLOCK_LEVELS),$(eval $(call clock_level,$(level))))

# The report is written even when a session failed, and then lists it as missing
clock-report:
	@rm -rf $(CLOCK_OUT)/clock_report.txt $(CLOCK_OUT)/clock_report.csv $(addprefix $(CLOCK_OUT)/,$(CLOCK_SESSIONS))
	@mkdir -p $(CLOCK_OUT)
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 $(addprefix clock-level-,$(CLOCK_LEVELS)) || status=1; \
	python3 scripts/clock_report.py --out $(CLOCK_OUT) --sessions $(CLOCK_SESSIONS) \
	  --flat $(CLOCK_FLAT_OUT) --flat-sessions $(addprefix func_,$(CLOCK_CORNERS)) --make-status $$status || status=1; \
	exit $$status
