# Hand-off SDCs of both levels by mode and corner, resolved on the routed levels
# The routed netlists, SPEF and tile views are inputs here and never rebuilt.

.PHONY: handoff-sdc check-sdc

# The sessions run in a make of this file alone, side by side
SDC_MAKEFILE := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
SDC_OPENROAD ?= openroad
SDC_OUT ?= $(BUILD)/views_sdc
SDC_FLOW_DIR ?= $(BUILD)/flow
SDC_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_LEVELS := tile top
# Each level's routed folder and source constraints
SDC_DIR_tile ?= $(SDC_FLOW_DIR)/mld_tile
SDC_DIR_top ?= $(SDC_FLOW_DIR)/mld_top
SDC_SOURCE_tile ?= constraints
SDC_SOURCE_top ?= constraints
SDC_MODES := func shift
SDC_CORNERS ?= ss tt ff
SDC_CPUS ?= 12-14
SDC_JOBS ?= 3
SDC_TOLERANCE ?= 0.01
SDC_WORK := $(SDC_OUT)/work
SDC_SESSIONS := $(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),\
  $(foreach corner,$(SDC_CORNERS),$(level)_$(mode)_$(corner))))
SDC_FILES := $(foreach name,$(SDC_SESSIONS),$(SDC_OUT)/mld_$(name).sdc)

# The check reads the files in SDC_CHECK_DIR, which may hold other copies
SDC_CHECK_DIR ?= $(SDC_OUT)
SDC_CHECK_OUT ?= $(SDC_CHECK_DIR)/check

SDC_INPUTS := $(foreach level,$(SDC_LEVELS),$(SDC_DIR_$(level))/final.v \
  $(SDC_DIR_$(level))/final.spef $(foreach mode,$(SDC_MODES),$(SDC_SOURCE_$(level))/mld_$(level)_$(mode).sdc)) \
  $(SDC_FLOW_DIR)/mld_tile/mld_tile.lef \
  $(foreach corner,$(SDC_CORNERS),$(SDC_FLOW_DIR)/mld_tile/mld_tile_$(corner).lib)

# The check session runs in a mount namespace of its own, where an empty
# folder covers /opt/signoff, and with an environment that names nothing of it.
sdc_empty :=
sdc_space := $(sdc_empty) $(sdc_empty)
SDC_CLEAN_PATH := $(subst $(sdc_space),:,$(strip $(foreach dir,$(subst :, ,$(PATH)),$(if $(findstring signoff,$(dir)),,$(dir)))))
SDC_HIDE_SIGNOFF := unshare --mount --propagation private \
  sh -c '{ test ! -e /opt/signoff || mount -t tmpfs -o size=1m none /opt/signoff; } && exec "$$$$@"' sh \
  env -i PATH=$(SDC_CLEAN_PATH) HOME=$(HOME) TMPDIR=$(TMPDIR)

# One session: LEVEL MODE CORNER
define sdc_session
.PHONY: sdc-write-$(1)_$(2)_$(3) sdc-check-$(1)_$(2)_$(3)
sdc-write-$(1)_$(2)_$(3):
	@rm -rf $(SDC_WORK)/$(1)_$(2)_$(3)
	@mkdir -p $(SDC_WORK)/$(1)_$(2)_$(3)
	@SDC_SESSION=write SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) SDC_OUT=$(SDC_WORK)/$(1)_$(2)_$(3) \
	  SDC_NETLIST=$(SDC_DIR_$(1))/final.v SDC_SPEF=$(SDC_DIR_$(1))/final.spef \
	  SDC_FILE=$(SDC_SOURCE_$(1))/mld_$(1)_$(2).sdc SDC_WRITE=$(SDC_OUT)/mld_$(1)_$(2)_$(3).sdc \
	  SDC_TILE_DIR=$(SDC_FLOW_DIR)/mld_tile PLATFORM_DIR=$(SDC_PLATFORM_DIR) \
	  taskset -c $(SDC_CPUS) $(SDC_OPENROAD) -no_splash -threads 1 -exit scripts/write_sdc.tcl \
	    > $(SDC_WORK)/$(1)_$(2)_$(3)/session.log 2>&1 \
	  || { grep -hE '^(Error|\[ERROR)' $(SDC_WORK)/$(1)_$(2)_$(3)/session.log | head -5; rm -f $(SDC_OUT)/mld_$(1)_$(2)_$(3).sdc; \
	       echo "sdc: $(1) $(2) at $(3) failed, see $(SDC_WORK)/$(1)_$(2)_$(3)/session.log"; exit 1; }
	@echo "sdc: mld_$(1)_$(2)_$(3).sdc written"

sdc-check-$(1)_$(2)_$(3):
	@rm -rf $(SDC_CHECK_OUT)/$(1)_$(2)_$(3)
	@mkdir -p $(SDC_CHECK_OUT)/$(1)_$(2)_$(3)
	@$(SDC_HIDE_SIGNOFF) \
	  SDC_SESSION=check SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) SDC_OUT=$(SDC_CHECK_OUT)/$(1)_$(2)_$(3) \
	  SDC_NETLIST=$(SDC_DIR_$(1))/final.v SDC_SPEF=$(SDC_DIR_$(1))/final.spef \
	  SDC_FILE=$(SDC_CHECK_DIR)/mld_$(1)_$(2)_$(3).sdc \
	  SDC_TILE_DIR=$(SDC_FLOW_DIR)/mld_tile PLATFORM_DIR=$(SDC_PLATFORM_DIR) \
	  taskset -c $(SDC_CPUS) $(SDC_OPENROAD) -no_splash -threads 1 -exit scripts/write_sdc.tcl \
	    > $(SDC_CHECK_OUT)/$(1)_$(2)_$(3)/session.log 2>&1 \
	  || { grep -hE '^(Error|\[ERROR|sdc: read:)' $(SDC_CHECK_OUT)/$(1)_$(2)_$(3)/session.log | head -5; \
	       echo "sdc: check of $(1) $(2) at $(3) failed, see $(SDC_CHECK_OUT)/$(1)_$(2)_$(3)/session.log"; exit 1; }
endef
$(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call sdc_session,$(level),$(mode),$(corner))))))

# Every level, mode and corner
handoff-sdc:
	@for file in $(SDC_INPUTS); do \
	  test -s $$file || { echo "sdc: missing input $$file"; exit 1; }; \
	done
	@rm -rf $(SDC_OUT)
	@mkdir -p $(SDC_WORK)
	@$(MAKE) --no-print-directory -f $(SDC_MAKEFILE) -j$(SDC_JOBS) BUILD=$(BUILD) $(addprefix sdc-write-,$(SDC_SESSIONS))
	@echo "handoff-sdc: $(words $(SDC_FILES)) files in $(SDC_OUT)"

# The report is written even when a session failed, and then lists it as missing
check-sdc:
	@rm -rf $(SDC_CHECK_OUT)
	@mkdir -p $(SDC_CHECK_OUT)
	@status=0; \
	$(MAKE) --no-print-directory -f $(SDC_MAKEFILE) -k -j$(SDC_JOBS) BUILD=$(BUILD) $(addprefix sdc-check-,$(SDC_SESSIONS)) || status=1; \
	python3 scripts/check_sdc.py --reference $(SDC_WORK) --check $(SDC_CHECK_OUT) --handoff $(SDC_CHECK_DIR) \
	  --sessions $(SDC_SESSIONS) --tolerance $(SDC_TOLERANCE) --out $(SDC_CHECK_OUT)/check_sdc.txt \
	  --make-status $$status || status=1; \
	exit $$status
