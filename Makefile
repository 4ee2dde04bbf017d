# Butterfly-MLD build: every result from committed files
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
THREADS ?= 8
export TMPDIR ?= /tmp

.PHONY: all FORCE
all:

# Content stamps
# $(BUILD)/sums/NAME.sum changes (and so triggers its users) only when the
# content of the files in SUM_NAME changes, never on a date alone.
$(BUILD)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@cat $(sort $(SUM_$*)) /dev/null | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

-include tools/tools.mk
-include flow/flow.mk
