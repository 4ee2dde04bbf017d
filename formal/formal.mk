# Proofs that the mutant check's survivors change no output

.PHONY: mutant-proofs mutant-miter-top-6 mutant-miter-top-8

FORMAL := $(BUILD)/formal
FORMAL_PROOFS := tile_12 top_108 top_6 top_8
FORMAL_CELL := tb/models/ICGx1_ASAP7_75t_R.sv
FORMAL_TIMEOUT := 900

# Each proof runs from a fresh copy of rtl/ with its mutant patched in. Its job
# file holds the proof, a cover trace and a check that must fail, and sby exits
# 0 only when every task ends as the job expects (a proof that is undecided or
# times out ends as UNKNOWN or TIMEOUT, and fails here).
mutant-proofs:
	@failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  dir=$(FORMAL)/$$proof; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp rtl/*.sv $(FORMAL_CELL) $$dir/rtl/; \
	  patch -s -p1 -d $$dir/rtl < formal/mutants/$$proof.patch || { echo "mutant-proofs: $$proof patch does not apply"; exit 1; }; \
	  cp formal/$$proof.sby formal/*_unit.sv formal/*_harness.v $$dir/; \
	  start=$$(date +%s); status=0; \
	  ( cd $$dir && timeout $(FORMAL_TIMEOUT) sby -f --sequential $$proof.sby ) > $$dir/sby.log 2>&1 || status=$$?; \
	  grep -E '\] DONE \(' $$dir/sby.log | sed "s/^SBY [0-9:]* /mutant-proofs: /"; \
	  if [ $$status -ne 0 ] || [ $$(grep -cE '\] DONE \(' $$dir/sby.log) -eq 0 ]; then \
	    echo "mutant-proofs: $$proof FAIL (exit $$status), see $$dir/sby.log"; failed=1; \
	  else \
	    echo "mutant-proofs: $$proof pass in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	exit $$failed

# Equivalence of the dispatcher and tile 0 with and without survivor 6 or 8,
# by induction over both copies. Neither is decided (see the run records), and
# both survivors are proved instead by top_6 and top_8 above, so these stay
# apart from mutant-proofs.
FORMAL_MITER_RTL := mld_clock_gate mld_regfile mld_slicer mld_metric mld_residual mld_sorter \
  mld_rctx mld_outbuf mld_tile_ctrl mld_tile mld_dispatch
FORMAL_MITER_NAMES := $(shell echo $(FORMAL_MITER_RTL) | tr " " "|")

mutant-miter-top-6 mutant-miter-top-8: mutant-miter-top-%:
	@dir=$(FORMAL)/miter_top_$*; \
	rm -rf $$dir; mkdir -p $$dir/rtl $$dir/mutant; \
	cp rtl/*.sv $(FORMAL_CELL) $$dir/rtl/; \
	cp $(addprefix rtl/,$(addsuffix .sv,$(FORMAL_MITER_RTL))) $$dir/mutant/; \
	patch -s -p1 -d $$dir/mutant < formal/mutants/top_$*.patch || exit 1; \
	sed -E -i 's/\b($(FORMAL_MITER_NAMES))\b/\1_mutant/g' $$dir/mutant/*.sv; \
	sed -E 's/\b($(FORMAL_MITER_NAMES)|front_unit)\b/\1_mutant/g' formal/front_unit.sv > $$dir/mutant/front_unit_mutant.sv; \
	cp formal/front_miter.sby formal/front_unit.sv formal/front_miter.sv formal/miter_harness.v $$dir/; \
	cd $$dir && timeout $(FORMAL_TIMEOUT) sby -f front_miter.sby top_$* > sby.log 2>&1; status=$$?; \
	grep -E '\] (DONE|summary)' sby.log | sed "s/^SBY [0-9:]* /mutant-miter-top-$*: /"; \
	exit $$status
