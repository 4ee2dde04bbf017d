# Equivalence (eqcheck) of the routed top, and of the top after a metal-only change

.PHONY: equiv-top equiv-top-eco equiv-top-plant

# Routed top against an RTL folder
# The tiles and SRAMs are boxes, compared at their pins. The target passes on
# a proof (exit 0), or with EQCHECK_TOP_EXPECT=difference only on a decided
# difference at the points of EQCHECK_TOP_DIFFERENCES.
EQCHECK_TOP_NETLIST ?= $(BUILD)/flow/mld_top/final.v
EQCHECK_TOP_RTL ?= rtl
EQCHECK_TOP_JOB ?= tools/eqcheck/mld_top.yaml
EQCHECK_TOP_WORK ?= $(BUILD)/eqcheck/mld_top
EQCHECK_TOP_EXPECT ?= proof
EQCHECK_TOP_DIFFERENCES ?= ahb_hrdata[1]
EQCHECK_TOP_BUDGET ?= 1800

TOP_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(NLDM)/$(macro).lib)
TOP_LIBERTY_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SS_LIBS) $(TOP_MACRO_LIBS),'$(lib)')))
top_rtl_files = $(patsubst rtl/%,$(EQCHECK_TOP_RTL)/%,$(TOP_RTL))

equiv-top: $(EQCHECK_TOP_NETLIST) $(EQCHECK_TOP_JOB) $(top_rtl_files)
	@case '$(EQCHECK_TOP_EXPECT)' in proof|difference) ;; \
	  *) echo "equiv-top: EQCHECK_TOP_EXPECT is proof or difference, not '$(EQCHECK_TOP_EXPECT)'"; exit 1;; esac
	@test -n "$(TOP_RTL)" || { echo "equiv-top: no file list in designs/mld_top.json"; exit 1; }
	@rm -rf $(EQCHECK_TOP_WORK)
	@mkdir -p $(EQCHECK_TOP_WORK)/in
	@work=$$(realpath $(EQCHECK_TOP_WORK)); \
	echo "equiv-top: $(EQCHECK_TOP_NETLIST) against $(EQCHECK_TOP_RTL), expecting $(EQCHECK_TOP_EXPECT), in $$work"; \
	gatesyn ref --top mld_top $(foreach lib,$(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(TOP_MACRO_LIBS),--lib $(lib)) \
	  --blackbox mld_tile --remove-port scan_out \
	  -o $$work/in/ref.v --findings $$work/in/ref.findings $(top_rtl_files) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; }; \
	if grep -qE '^(undriven|full_case|parallel_case|z|latch|stop) ' $$work/in/ref.findings; then \
	  grep -E '^(undriven|full_case|parallel_case|z|latch|stop) ' $$work/in/ref.findings; \
	  echo "equiv-top: the reference has findings that the job does not cover"; exit 1; fi; \
	sed -n 's/^x /equiv-top: an x of the reference, free in the job: /p' $$work/in/ref.findings; \
	python3 tools/eqcheck/drop_outputs.py $(EQCHECK_TOP_NETLIST) mld_top scan_out > $$work/in/netlist.v; \
	sed -e "s|@LIBERTY@|$(TOP_LIBERTY_LIST)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQCHECK_TOP_BUDGET)|" \
	  $(EQCHECK_TOP_JOB) > $$work/job.yaml; \
	cd $$work && start=$$(date +%s); \
	status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	echo "runtime_s $$(( $$(date +%s) - start ))" | tee runtime.txt; \
	grep -E 'Verdict' eqcheck.log || true; \
	if [ '$(EQCHECK_TOP_EXPECT)' = proof ]; then \
	  test $$status -eq 0 || { echo "equiv-top: no proof (exit $$status), see $$work/eqcheck.log"; exit 1; }; \
	  echo "equiv-top: pass, proved equivalent"; \
	else \
	  python3 $(CURDIR)/tools/eqcheck/differences.py report.json --status $$status \
	    --expect $(foreach point,$(EQCHECK_TOP_DIFFERENCES),'$(point)') \
	    || { echo "equiv-top: no decided difference at $(EQCHECK_TOP_DIFFERENCES) alone, see $$work/eqcheck.log"; exit 1; }; \
	fi

# The top after the metal-only stage, and the routed top against release
# 1.2's crossing (tests/plant/plant.mk), which must differ at STATUS bit 1
EQCHECK_TOP_ECO_NETLIST ?= $(BUILD)/flow/mld_top_eco/final.v

equiv-top-eco:
	@$(MAKE) --no-print-directory equiv-top EQCHECK_TOP_NETLIST=$(EQCHECK_TOP_ECO_NETLIST) \
	  EQCHECK_TOP_EXPECT=proof EQCHECK_TOP_WORK=$(BUILD)/eqcheck/mld_top_eco

equiv-top-plant:
	@$(MAKE) --no-print-directory plant-rtl
	@$(MAKE) --no-print-directory equiv-top EQCHECK_TOP_RTL=$(PLANT_RTL_DIR) EQCHECK_TOP_EXPECT=difference \
	  EQCHECK_TOP_WORK=$(BUILD)/eqcheck/mld_top_plant
