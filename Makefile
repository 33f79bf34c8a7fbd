SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/ctx_cache.toml
SIGNOFF_CORES ?= 4

.PHONY: all test unit rtl-checks early

all: test

include flow/flow.mk
include model/model.mk

# the landing test: sources, then the flow through placement
test: unit rtl-checks place check-floorplan check-floorplan-fault check-flow-faults early

unit:
	tests/unit/run

rtl-checks:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/rtl

early: $(FLOW_BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early
