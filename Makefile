# Kimolos-ATC implementation
#
# make test       what CI runs
# make model      protocol models (rumur), outside CI
# make signoff    every level from a clean checkout to GDS and sign-off

SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all test model signoff clean
all: test

include $(wildcard tb/bench.mk)
include $(wildcard tb/partition_bench.mk)
include $(wildcard model/model.mk)
include $(wildcard flow/common/common.mk)
include $(wildcard scripts/eco.mk)
include $(wildcard flow/atc_slice/level.mk)
include $(wildcard flow/atc_table/level.mk)
include $(wildcard flow/atc_top/level.mk)
include $(wildcard scripts/checks.mk)
include $(wildcard scripts/scan.mk)
include $(wildcard scripts/signoff.mk)
include $(wildcard scripts/handoff.mk)
include $(wildcard scripts/flat.mk)

clean:
	rm -rf $(BUILD)/*

test:
	bash scripts/ci.sh
