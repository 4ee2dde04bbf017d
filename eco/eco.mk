# ECO sources: copies of rtl/ and tb/ with the ECO patch applied

.PHONY: eco-src

ECO_PATCH := eco/list_emptied.patch
ECO_SRC := $(BUILD)/eco/src
SUM_eco_src = $(ECO_PATCH) $(shell find rtl tb -type f)

eco-src: $(ECO_SRC)/applied

# Every hunk must apply exactly: patch succeeds with an offset or with fuzz,
# so its report is read as well, and a partial copy never replaces the last one.
$(ECO_SRC)/applied: $(BUILD)/sums/eco_src.sum
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb $(ECO_SRC).new/
	@cd $(ECO_SRC).new && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO_PATCH)) \
	  > patch.log 2>&1 || { cat patch.log; echo "eco-src: $(ECO_PATCH) does not apply to rtl/ and tb/"; exit 1; }
	@if grep -E 'offset|fuzz|FAILED|reversed|malformed|Only garbage' $(ECO_SRC).new/patch.log; then \
	  echo "eco-src: $(ECO_PATCH) does not apply cleanly to rtl/ and tb/"; exit 1; fi
	@grep -c '^patching file' $(ECO_SRC).new/patch.log > /dev/null \
	  || { echo "eco-src: $(ECO_PATCH) patched no file"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)
	@cp $(BUILD)/sums/eco_src.sum $@
	@echo "eco-src: $(ECO_SRC) from $(ECO_PATCH), $$(grep -c '^patching file' $(ECO_SRC)/patch.log) files patched"
