# Synthesis (gatesyn) and equivalence (eqcheck) of the tile and the top

.PHONY: synth-tile synth-top equiv-tile

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/mld_tile.json)
TOP_RTL := $(call design_files,designs/mld_top.json)

NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)

# Netlists
# A run that fails leaves no netlist behind, so make never takes an old one for new.
SYNTH := $(BUILD)/synth

# The top is built against the placed tile's slow view, which layout makes
# first; TILE_LIB= on the command line gives a black box instead.
TILE_LIB ?= $(BUILD)/flow/mld_tile/mld_tile_ss.lib
SUM_synth_tile = tools/synth.tcl designs/mld_tile.json constraints/mld_tile_func.sdc $(SDC_SOURCED) $(TILE_RTL)
SUM_synth_top = tools/synth.tcl designs/mld_top.json constraints/mld_top_func.sdc $(SDC_SOURCED) $(TOP_RTL) $(TILE_LIB)

synth-tile: $(SYNTH)/mld_tile/synth.v
synth-top: $(SYNTH)/mld_top/synth.v

# LEVEL OUT_DIR [PACKAGE]
define synthesize
@rm -f $(2)/synth.v
@mkdir -p $(2)
@echo "synthesis of $(1) in $(2)"
@start=$$(date +%s); \
THREADS=$(THREADS) TILE_LIB=$(TILE_LIB) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
  || { grep -E 'ERROR|Warning' $(2)/synth.log | head -40; rm -f $(2)/synth.v; echo "synth: $(1) failed, see $(2)/synth.log"; exit 1; }; \
echo "runtime_s $$(( $$(date +%s) - start ))" >> $(2)/summary.txt
@grep -E 'FLOW-04[0-2]|PROOF-001|SLVT cells' $(2)/synth.log >> $(2)/summary.txt
@cat $(2)/summary.txt
endef

$(SYNTH)/mld_tile/synth.v: $(BUILD)/sums/synth_tile.sum
	@test -n "$(TILE_RTL)" || { echo "synth: no file list in designs/mld_tile.json"; exit 1; }
	$(call synthesize,mld_tile,$(@D))

$(BUILD)/sums/synth_top.sum: $(TILE_LIB)
$(SYNTH)/mld_top/synth.v: $(BUILD)/sums/synth_top.sum
	@test -n "$(TOP_RTL)" || { echo "synth: no file list in designs/mld_top.json"; exit 1; }
	$(call synthesize,mld_top,$(@D))

# Trial sizes of M
# A copy of the package with another M, in the build folder only.
$(SYNTH)/trial-m%/mld_pkg.sv: rtl/mld_pkg.sv
	@mkdir -p $(@D)
	sed 's/localparam int M = [0-9]*;/localparam int M = $*;/' $< > $@
	grep -q 'localparam int M = $*;' $@

.PRECIOUS: $(SYNTH)/trial-m%/mld_pkg.sv
synth-trial-m%: $(SYNTH)/trial-m%/mld_pkg.sv $(BUILD)/sums/synth_tile.sum
	$(call synthesize,mld_tile,$(SYNTH)/trial-m$*,$<)

# The top at a trial M sees the tile as a black box, because a tile view
# exists only for the M that was laid out. Its count is then the top's own.
SUM_synth_top_trial = tools/synth.tcl designs/mld_top.json constraints/mld_top_func.sdc $(SDC_SOURCED) $(TOP_RTL)
synth-top-trial-m%: TILE_LIB =
synth-top-trial-m%: $(SYNTH)/trial-m%/mld_pkg.sv $(BUILD)/sums/synth_top_trial.sum
	@case $* in 4|8|12) ;; *) echo "synth: M = $* is not one of 4, 8 and 12"; exit 1;; esac
	$(call synthesize,mld_top,$(SYNTH)/trial-top-m$*,$<)

# Equivalence of the tile
# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
EQCHECK_TILE_NETLIST ?= $(SYNTH)/mld_tile/synth.v
EQCHECK_TILE_JOB ?= tools/eqcheck/mld_tile.yaml
EQCHECK_TILE_REMOVE ?=
EQCHECK_TILE_STAGES ?= $(dir $(EQCHECK_TILE_NETLIST))stages
comma := ,
space := $(subst ,, )
LIBERTY_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SS_LIBS),'$(lib)')))

equiv-tile: $(EQCHECK_TILE_NETLIST) $(EQCHECK_TILE_JOB) $(TILE_RTL)
	@rm -rf $(BUILD)/eqcheck/mld_tile
	@mkdir -p $(BUILD)/eqcheck/mld_tile/in
	@work=$$(realpath $(BUILD)/eqcheck/mld_tile); \
	gatesyn ref --top mld_tile --lib $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  $(foreach port,$(EQCHECK_TILE_REMOVE),--remove-port $(port)) \
	  -o $$work/in/ref.v --findings $$work/in/ref.findings $(TILE_RTL) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; }; \
	if grep -qE '^(x|undriven|full_case|parallel_case|z|latch|stop) ' $$work/in/ref.findings; then \
	  grep -E '^(x|undriven|full_case|parallel_case|z|latch|stop) ' $$work/in/ref.findings; \
	  echo "equiv-tile: the reference has findings that the job does not cover"; exit 1; fi; \
	$(if $(EQCHECK_TILE_REMOVE),python3 tools/eqcheck/drop_outputs.py $(EQCHECK_TILE_NETLIST) mld_tile $(EQCHECK_TILE_REMOVE) > $$work/in/netlist.v,cp $(EQCHECK_TILE_NETLIST) $$work/in/netlist.v); \
	cp -r $(EQCHECK_TILE_STAGES) $$work/in/stages; \
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@THREADS@|$(THREADS)|" $(EQCHECK_TILE_JOB) > $$work/job.yaml; \
	cd $$work && start=$$(date +%s); \
	status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	echo "runtime_s $$(( $$(date +%s) - start ))"; \
	grep -E 'Verdict' eqcheck.log; \
	test $$status -eq 0 || { echo "equiv-tile: no proof (exit $$status), see $$work/eqcheck.log"; exit 1; }
