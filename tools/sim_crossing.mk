# The threshold crossing alone in poppy: core resets against every request toggle, over the hclk phase

.PHONY: crossing-reset-sweep

CROSSING := $(BUILD)/crossing
CROSSING_BENCH := tb/mld_crossing_tb.sv
CROSSING_RTL := mld_cfg_cdc.sv mld_sync.sv mld_clock_gate.sv mld_reset_sync.sv
CROSSING_PHASES := $(shell seq 0.005 0.05 2.5)
CROSSING_PERIOD_NS = $(SIM_TOP_PERIOD_NS)
# Settings: core reset at the crossing in clk edges, the acknowledge and request paths in ns, and whether the
# acknowledge and request synchronizers resolve one edge late. The minimum reset of 8 edges reaches the crossing
# as 7 where its own synchronizer resolves late at the fall. The last setting has every allowance at once, and
# the eight-cycle wait of releases 1.0 to 1.3 must fail there.
CROSSING_BOUND = $(CROSSING_PERIOD_NS)
CROSSING_SETTINGS = 8,0,0,0,0 8,$(CROSSING_BOUND),$(CROSSING_BOUND),0,0 7,0,0,1,1 7,$(CROSSING_BOUND),$(CROSSING_BOUND),1,1

# NAME RTL_FOLDER SETTING; prints one line and leaves the violations in $(CROSSING)/NAME.count
define crossing_sweep
reset=$$(echo $(3) | cut -d, -f1); ack=$$(echo $(3) | cut -d, -f2); request=$$(echo $(3) | cut -d, -f3); \
ack_late=$$(echo $(3) | cut -d, -f4); request_late=$$(echo $(3) | cut -d, -f5); \
log=$(CROSSING)/$(1)_$$(echo $(3) | tr , _).log; : > $$log; \
for phase in $(CROSSING_PHASES); do \
  poppy sim $(CROSSING_BENCH) $(addprefix $(2)/,$(CROSSING_RTL)) tb/models/ICGx1_ASAP7_75t_R.sv --top mld_crossing_tb \
    +period_ns=$(CROSSING_PERIOD_NS) +hclk_phase_ns=$$phase +reset_cycles=$$reset +ack_path_ns=$$ack \
    +request_path_ns=$$request +ack_late=$$ack_late +request_late=$$request_late >> $$log 2>&1 < /dev/null || { echo "crossing-reset-sweep: run failed, see $$log"; exit 1; }; \
done; \
test $$(grep -c '^CROSSING phase' $$log) -eq $(words $(CROSSING_PHASES)) || { echo "crossing-reset-sweep: runs missing in $$log"; exit 1; }; \
awk -v name='$(1)' -v reset=$$reset -v ack=$$ack -v request=$$request -v late=$$ack_late,$$request_late \
  '/^CROSSING phase/ { resets += $$5; captures += $$7; if (closest == "" || $$9 < closest) closest = $$9; violations += $$11 } \
   END { printf "crossing-reset-sweep: %s, reset %d edges, paths %s and %s ns, late edges %s: %d resets, %d captures, closest %.3f ns, %d violations\n", \
         name, reset, ack, request, late, resets, captures, closest, violations; \
         print violations > "$(CROSSING)/$(1).count" }' $$log
endef

crossing-reset-sweep:
	@rm -rf $(CROSSING) && mkdir -p $(CROSSING)/eight
	@cp rtl/*.sv $(CROSSING)/eight/ && patch -s -p2 -d $(CROSSING)/eight --fuzz=0 < tests/plant/capture_wait_eight.patch
	@total=0; for setting in $(CROSSING_SETTINGS); do \
	  $(call crossing_sweep,rtl,rtl,$$setting); total=$$((total + $$(cat $(CROSSING)/rtl.count))); done; \
	for setting in $(CROSSING_SETTINGS); do $(call crossing_sweep,eight_cycle_wait,$(CROSSING)/eight,$$setting); done; \
	if [ $$total -ne 0 ]; then echo "crossing-reset-sweep: FAIL, $$total violations on the RTL"; exit 1; fi; \
	if [ $$(cat $(CROSSING)/eight_cycle_wait.count) -eq 0 ]; then \
	  echo "crossing-reset-sweep: FAIL, the eight-cycle wait passed with every allowance"; exit 1; fi; \
	echo "crossing-reset-sweep: pass, and the eight-cycle wait fails with every allowance"
