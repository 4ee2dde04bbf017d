# The core clock's period as one setting (scripts/check_periods.py), and the
# same check on planted constraints: release 2.1's shift-mode rst_n delay,
# a quarter of the 1.1 GHz grade's period written by hand, and the grade's
# own quarter written by hand, which only the probe period shows

.PHONY: check-periods check-periods-plant
PERIODS_PLANT := $(BUILD)/periods_plant
PERIODS_PATCHES := tests/plant/rst_n_shift_literal.patch tests/plant/rst_n_shift_grade_literal.patch

check-periods:
	python3 scripts/check_periods.py

# Each planted copy must fail the check on rst_n, with no other fault
check-periods-plant:
	@rm -rf $(PERIODS_PLANT)
	@for patch in $(PERIODS_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(PERIODS_PLANT)/$$name; mkdir -p $$copy; \
	  cp -r constraints designs scripts flow tools signoff Makefile $$copy/; \
	  (cd $$copy && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $$patch)) > $$copy.patch.log 2>&1 \
	    || { cat $$copy.patch.log; echo "check-periods-plant: $$patch does not apply"; exit 1; }; \
	  if grep -E 'offset|fuzz|FAILED|reversed|malformed' $$copy.patch.log; then \
	    echo "check-periods-plant: $$patch does not apply cleanly"; exit 1; fi; \
	  status=0; python3 scripts/check_periods.py --root $$copy > $$copy.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then cat $$copy.log; echo "check-periods-plant: $$name gave exit $$status, not 1"; exit 1; fi; \
	  if grep '^check-periods: FAIL' $$copy.log | grep -qv 'rst_n\|mld_top_shift.sdc:\|by hand$$\|faults$$'; then \
	    cat $$copy.log; echo "check-periods-plant: $$name failed on more than rst_n"; exit 1; fi; \
	  echo "check-periods-plant: $$name failed as it must:"; grep '^check-periods: FAIL' $$copy.log | sed 's/^/  /'; \
	done
