# Each level's Liberty model against the routed level, port by port, in each mode and corner
# The routed netlists, SPEF and models are inputs here and never rebuilt.

.PHONY: check-model model-inputs

STA ?= sta
MODEL_OUT ?= $(BUILD)/model
MODEL_FLOW_DIR ?= $(BUILD)/flow
MODEL_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MODEL_LEVELS := tile top
# Each level's routed folder and source constraints
MODEL_DIR_tile ?= $(MODEL_FLOW_DIR)/mld_tile
MODEL_DIR_top ?= $(MODEL_FLOW_DIR)/mld_top
MODEL_SOURCE_tile ?= constraints
MODEL_SOURCE_top ?= constraints
MODEL_MODES ?= func shift
MODEL_CORNERS ?= ss tt ff
MODEL_THREADS ?= 4
MODEL_CPUS_tile ?= 8-11
MODEL_CPUS_top ?= 12-14
MODEL_TOLERANCE ?= 10
MODEL_INPUTS := $(MODEL_OUT)/inputs
MODEL_SESSIONS := $(foreach level,$(MODEL_LEVELS),$(foreach mode,$(MODEL_MODES),$(addprefix $(level)_$(mode)_,$(MODEL_CORNERS))))
MODEL_SRAMS := fakeram_256x64 fakeram_256x128 fakeram7_64x28

# Ports without an arc, untimed in both sessions
# The top's HREADYOUT and HRESP are tied, and HADDR[1:0] and HTRANS[0] unread.
MODEL_UNTIMED := top:ahb_hreadyout top:ahb_hresp top:ahb_haddr[0] top:ahb_haddr[1] top:ahb_htrans[0]

# Ports reported apart, by mode
# The model has no reset exception (the model writer drops -to and -through
# exceptions and cannot hold -ignore_clock_latency). In the functional mode
# scan_en is held by case analysis and the scan ports are held off by it. The
# shift mode is timed with scan_en free, so its scan ports are compared.
MODEL_SEPARATE_func := $(foreach level,$(MODEL_LEVELS),$(addprefix func:$(level):,rst_n scan_en scan_in scan_out))
MODEL_SEPARATE_shift := $(foreach level,$(MODEL_LEVELS),shift:$(level):rst_n)
MODEL_SEPARATE := $(foreach mode,$(MODEL_MODES),$(MODEL_SEPARATE_$(mode)))

# Fill and tap cells have no timing view, so the netlists lose them.
MODEL_PHYSICAL_ONLY := ^ *(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$

# Inputs, copied once so that every session reads the same files
# The SDCs lose their set_driving_cell, as the models were written without one.
model-inputs:
	@rm -rf $(MODEL_INPUTS)
	@mkdir -p $(MODEL_INPUTS)
	@for file in $(foreach level,$(MODEL_LEVELS),$(MODEL_DIR_$(level))/final.v \
	  $(MODEL_DIR_$(level))/final.spef $(foreach mode,$(MODEL_MODES),$(MODEL_SOURCE_$(level))/mld_$(level)_$(mode).sdc) \
	  $(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR_$(level))/mld_$(level)_$(corner).lib)) \
	  $(foreach sram,$(MODEL_SRAMS),$(MODEL_PLATFORM_DIR)/lib/NLDM/$(sram).lib) /opt/signoff/sdc.tcl; do \
	  test -s $$file || { echo "model: missing input $$file"; echo "MODEL COMPARE FAIL"; exit 1; }; \
	done
	$(foreach level,$(MODEL_LEVELS),grep -vE '$(MODEL_PHYSICAL_ONLY)' $(MODEL_DIR_$(level))/final.v \
	  > $(MODEL_INPUTS)/mld_$(level).v;)
	$(foreach level,$(MODEL_LEVELS),cp $(MODEL_DIR_$(level))/final.spef $(MODEL_INPUTS)/mld_$(level).spef;)
	$(foreach level,$(MODEL_LEVELS),$(foreach mode,$(MODEL_MODES),grep -v set_driving_cell \
	  $(MODEL_SOURCE_$(level))/mld_$(level)_$(mode).sdc > $(MODEL_INPUTS)/mld_$(level)_$(mode).sdc;))
	$(foreach level,$(MODEL_LEVELS),$(foreach corner,$(MODEL_CORNERS),\
	  cp $(MODEL_DIR_$(level))/mld_$(level)_$(corner).lib $(MODEL_INPUTS)/;))
	@cd $(MODEL_INPUTS) && md5sum *.v *.spef *.sdc *.lib > sums.txt

# One level, both sessions of each mode and corner, one after the other
# Every mode times the same model, since one model serves the parent in all modes.
define model_level
.PHONY: model-level-$(1)
model-level-$(1):
	@status=0; \
	for mode in $(MODEL_MODES); do \
	for corner in $(MODEL_CORNERS); do \
	  name="$(1) $$$$mode at $$$$corner"; \
	  dir=$(MODEL_OUT)/$(1)_$$$${mode}_$$$$corner; rm -rf $$$$dir; mkdir -p $$$$dir/routed $$$$dir/model; \
	  echo "model: $$$$name, routed"; \
	  MODEL_SESSION=routed MODEL_LEVEL=$(1) MODEL_MODE=$$$$mode MODEL_CORNER=$$$$corner MODEL_OUT=$$$$dir/routed \
	  PLATFORM_DIR=$(MODEL_PLATFORM_DIR) MODEL_NETLIST=$(MODEL_INPUTS)/mld_$(1).v \
	  MODEL_SPEF=$(MODEL_INPUTS)/mld_$(1).spef MODEL_SDC=$(MODEL_INPUTS)/mld_$(1)_$$$$mode.sdc \
	  MODEL_TILE_LIBERTY=$(MODEL_INPUTS)/mld_tile_$$$$corner.lib \
	  taskset -c $(MODEL_CPUS_$(1)) $(STA) -no_splash -threads $(MODEL_THREADS) -exit scripts/model_compare.tcl \
	    > $$$$dir/routed/sta.log 2>&1 \
	    || { grep -sE '^Error' $$$$dir/routed/sta.log | head -5; \
	         echo "model: $$$$name, routed, failed, see $$$$dir/routed/sta.log"; status=1; continue; }; \
	  echo "model: $$$$name, model"; \
	  python3 scripts/model_compare.py wrapper --liberty $(MODEL_INPUTS)/mld_$(1)_$$$$corner.lib --cell mld_$(1) \
	    --out $$$$dir/model/wrapper.v \
	  && python3 scripts/model_compare.py sdc --routed-sdc $$$$dir/routed/routed.sdc \
	    --references $$$$dir/routed/references.csv --sdc $(MODEL_INPUTS)/mld_$(1)_$$$$mode.sdc \
	    --out $$$$dir/model/model.sdc \
	  && MODEL_SESSION=model MODEL_LEVEL=$(1) MODEL_MODE=$$$$mode MODEL_CORNER=$$$$corner MODEL_OUT=$$$$dir/model \
	  MODEL_WRAPPER=$$$$dir/model/wrapper.v MODEL_LIBERTY=$(MODEL_INPUTS)/mld_$(1)_$$$$corner.lib \
	  MODEL_SDC=$$$$dir/model/model.sdc \
	  taskset -c $(MODEL_CPUS_$(1)) $(STA) -no_splash -threads $(MODEL_THREADS) -exit scripts/model_compare.tcl \
	    > $$$$dir/model/sta.log 2>&1 \
	    || { grep -sE '^Error' $$$$dir/model/sta.log | head -5; \
	         echo "model: $$$$name, model, failed, see $$$$dir/model"; status=1; }; \
	done; \
	done; \
	exit $$$$status
endef
$(foreach level,$(MODEL_LEVELS),$(eval $(call model_level,$(level))))

# The report is written even when a session failed, and then lists it as missing
check-model:
	@rm -rf $(MODEL_OUT)/model_compare.txt $(MODEL_OUT)/model_compare.csv $(addprefix $(MODEL_OUT)/,$(MODEL_SESSIONS))
	@mkdir -p $(MODEL_OUT)
	@$(MAKE) --no-print-directory model-inputs
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j2 $(addprefix model-level-,$(MODEL_LEVELS)) || status=1; \
	echo "model: sessions took $$(( $$(date +%s) - start )) s"; \
	python3 scripts/model_compare.py compare --out $(MODEL_OUT) --sessions $(MODEL_SESSIONS) \
	  --tolerance $(MODEL_TOLERANCE) --untimed $(foreach port,$(MODEL_UNTIMED),'$(port)') --separate $(MODEL_SEPARATE) \
	  --make-status $$status || status=1; \
	exit $$status
