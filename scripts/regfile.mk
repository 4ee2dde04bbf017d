# Register file read paths of the routed tile, timed as their own group
# Sign-off's netlist and parasitics of each corner are inputs here and never
# rebuilt: the target reads what the tile's last sign-off run wrote.

.PHONY: regfile-report

STA ?= sta
REGFILE_OUT ?= $(BUILD)/regfile
REGFILE_PARASITICS ?= $(BUILD)/signoff/mld_tile_1200/parasitics
REGFILE_NETLIST ?= $(abspath $(REGFILE_PARASITICS)/../layout/final.v)
REGFILE_SDC ?= constraints/mld_tile_func.sdc
REGFILE_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
REGFILE_CORNERS ?= ss ff tt
REGFILE_CHECKS := setup hold
REGFILE_CPUS ?= 6,7
REGFILE_THREADS ?= 2

# The group's pattern comes from the tile's settings unless it is given here.
# A pattern given empty is passed on as it stands, and matches no register.
REGFILE_PATTERN_ENV = $(if $(filter undefined,$(origin REGFILE_PATTERN)),,REGFILE_PATTERN='$(REGFILE_PATTERN)')

# One session a corner, then one summary line a corner and check
# The report is written even when a session failed, and then names it.
regfile-report:
	@rm -rf $(REGFILE_OUT)
	@mkdir -p $(REGFILE_OUT)
	@status=0; \
	for corner in $(REGFILE_CORNERS); do \
	  dir=$(REGFILE_OUT)/$$corner; \
	  mkdir -p $$dir; \
	  spef=$(REGFILE_PARASITICS)/$${corner^^}.spef; \
	  if ! test -s $$spef; then \
	    echo "regfile: missing input $$spef"; status=1; continue; \
	  fi; \
	  echo "regfile: $$corner"; \
	  start=$$(date +%s); \
	  REGFILE_CORNER=$$corner REGFILE_OUT=$$dir PLATFORM_DIR=$(REGFILE_PLATFORM_DIR) \
	  REGFILE_NETLIST=$(REGFILE_NETLIST) REGFILE_SPEF=$$spef REGFILE_SDC=$(REGFILE_SDC) $(REGFILE_PATTERN_ENV) \
	  taskset -c $(REGFILE_CPUS) $(STA) -no_splash -threads $(REGFILE_THREADS) -exit scripts/regfile_timing.tcl \
	    > $$dir/sta.log 2>&1 \
	    || { grep -E '^Error' $$dir/sta.log | head -5; \
	         echo "regfile: $$corner failed, see $$dir/sta.log"; status=1; continue; }; \
	  echo "runtime_s $$(( $$(date +%s) - start ))" >> $$dir/figures.txt; \
	done; \
	figure() { awk -v key=$$1 '$$1 == key { $$1 = ""; sub(/^ /, ""); print; found = 1; exit } END { exit !found }' $$2; }; \
	slack() { awk '/ slack \((MET|VIOLATED)\)/ { print $$1; exit }' $$1; }; \
	report=$(REGFILE_OUT)/report.txt; \
	{ echo "Register file read paths of mld_tile, functional mode (scan_en held at 0)"; \
	  echo "Written by scripts/regfile.mk (make regfile-report) with scripts/regfile_timing.tcl"; \
	  echo "Netlist $(REGFILE_NETLIST)"; \
	  echo "Parasitics $(REGFILE_PARASITICS)"; \
	  echo "SDC $(REGFILE_SDC)"; \
	  for corner in $(REGFILE_CORNERS); do spefs+=" $(REGFILE_PARASITICS)/$${corner^^}.spef"; done; \
	  md5sum $(REGFILE_NETLIST) $(REGFILE_SDC) $$spefs 2>&1 || true; \
	  echo; } > $$report; \
	for corner in $(REGFILE_CORNERS); do \
	  dir=$(REGFILE_OUT)/$$corner; \
	  if ! figure complete $$dir/figures.txt > /dev/null 2>&1; then \
	    echo "regfile: $$corner no result" | tee -a $$report; status=1; continue; \
	  fi; \
	  for check in $(REGFILE_CHECKS); do \
	    worst=$$(slack $$dir/$$check.rpt 2> /dev/null || true); \
	    read=$$(slack $$dir/$${check}_read.rpt 2> /dev/null || true); \
	    endpoints=$$(figure $${check}_endpoints $$dir/figures.txt || true); \
	    if ! [[ $$worst =~ ^-?[0-9]+\.[0-9]+$$ && $$read =~ ^-?[0-9]+\.[0-9]+$$ ]]; then \
	      echo "regfile: $$corner $$check slack not found in $$dir/$$check.rpt or $${check}_read.rpt" | tee -a $$report; \
	      status=1; continue; \
	    fi; \
	    if ! [[ $$endpoints =~ ^[0-9]+$$ ]] || (( endpoints == 0 )); then \
	      echo "regfile: $$corner $$check group has no endpoint" | tee -a $$report; status=1; continue; \
	    fi; \
	    verdict=met; \
	    if [[ $$worst == -* || $$read == -* ]]; then verdict=VIOLATED; status=1; fi; \
	    printf "regfile: %s %-5s %+7.1f ps %s, %d endpoints (%s), %s to %s; to data pins %+.1f ps\n" \
	      $$corner $$check $$worst $$verdict $$endpoints "$$(figure $${check}_endpoint_pins $$dir/figures.txt)" \
	      "$$(figure $${check}_start $$dir/figures.txt)" "$$(figure $${check}_end $$dir/figures.txt)" $$read \
	      | tee -a $$report; \
	  done; \
	done; \
	for corner in $(REGFILE_CORNERS); do \
	  dir=$(REGFILE_OUT)/$$corner; \
	  test -s $$dir/figures.txt || continue; \
	  { echo; echo "== $$corner: figures"; cat $$dir/figures.txt; } >> $$report; \
	  for check in $(REGFILE_CHECKS); do \
	    for part in $$check $${check}_endpoints $${check}_read; do \
	      test -s $$dir/$$part.rpt || continue; \
	      if [[ $$part == *_read ]] && [[ "$$(figure $${check}_end $$dir/figures.txt)" == "$$(figure $${check}_read_end $$dir/figures.txt)" ]]; then \
	        continue; \
	      fi; \
	      { echo; echo "== $$corner: $$part"; cat $$dir/$$part.rpt; } >> $$report; \
	    done; \
	  done; \
	done; \
	if (( status )); then echo "REGFILE REPORT FAIL" | tee -a $$report; else echo "REGFILE REPORT PASS" | tee -a $$report; fi; \
	exit $$status
