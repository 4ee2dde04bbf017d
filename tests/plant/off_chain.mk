# The chain check on planted netlists: each synchronizer first stage of the
# top's placed netlist in turn goes back to the plain flop that the top's flow
# left up to release 2.1, with its chain closed round it
# (tests/plant/off_chain.py). scripts/scan_chains.py must fail on each with
# that one flop in no chain, and on nothing else.

.PHONY: scan-chains-plant
OFF_CHAIN := $(BUILD)/off_chain_plant
OFF_CHAIN_SYNCS := u_reset_sync u_cfg_cdc.u_sync_req u_cfg_cdc.u_sync_ack

scan-chains-plant: $(SCAN_SHIFT_TOP_NETLIST)
	@rm -rf $(OFF_CHAIN) && mkdir -p $(OFF_CHAIN)
	@for sync in $(OFF_CHAIN_SYNCS); do \
	  first="$$sync.sync_stage1_q\$$_DFF_P_"; \
	  python3 tests/plant/off_chain.py --netlist $(SCAN_SHIFT_TOP_NETLIST) --first "$$first" \
	    --second "$$sync.sync_stage2_q\$$_DFF_P_" -o $(OFF_CHAIN)/$$sync.v || exit 1; \
	  status=0; python3 scripts/scan_chains.py --netlist $(OFF_CHAIN)/$$sync.v --module mld_top \
	    --settings flow/top/settings.tcl --kit $(SCAN_SHIFT_KIT) --include $(OFF_CHAIN)/$$sync.svh \
	    > $(OFF_CHAIN)/$$sync.log 2>&1 || status=$$?; \
	  fails=$$(grep -c '^scan_chains: FAIL' $(OFF_CHAIN)/$$sync.log || true); \
	  if [ $$status -ne 1 ] || [ "$$fails" != 1 ] \
	     || ! grep -qF "FAIL 1 flops in no chain, such as $$first (DFFHQN" $(OFF_CHAIN)/$$sync.log; then \
	    cat $(OFF_CHAIN)/$$sync.log; echo "scan-chains-plant: the check did not fail on $$first alone (exit $$status)"; exit 1; fi; \
	  echo "scan-chains-plant: failed as it must: $$(grep '^scan_chains: FAIL' $(OFF_CHAIN)/$$sync.log)"; \
	done
