# ============================================================================
# Makefile: Hearthstone-ASRC build, flow and sign-off
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4
PYTHON  ?= python3

export THREADS

.PHONY: all synth floorplan pdn place cts route final views signoff ci clean

all: place

# Content stamps: a stage reruns when the content of its inputs changes,
# not their dates.  $(call stamp,NAME,FILES) gives a file whose date moves
# only when the hash of FILES changes.
STAMP_DIR := $(BUILD)/stamps
define stamp
$(STAMP_DIR)/$(1).sha
endef

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(STAMP_INPUTS_$*)) /dev/null | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

FORCE:

include flow/synth.mk
include flow/pnr.mk
include flow/power.mk
include flow/checks.mk
include flow/backend.mk
include flow/signoff.mk
include flow/views.mk
include flow/ci.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(STAMP_DIR)
