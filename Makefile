SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/ctx_cache.toml
SIGNOFF_CORES ?= 4
# extra flags for the whole sign-off run, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all test unit rtl-checks early

all: test

include flow/flow.mk
include model/model.mk
include scripts/own_checks.mk
include scripts/scan_shift.mk
include scripts/docs.mk

# the landing test: sources, then the flow through placement
test: unit rtl-checks four-state four-state-fault place check-floorplan check-floorplan-fault check-flow-faults early

unit:
	tests/unit/run

rtl-checks:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/rtl

early: $(FLOW_BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# sign-off: the whole command on the final layout, then the project's own checks, each of which
# is also run once on a bad input; every part runs, and the target fails if any part failed
SIGNOFF_PARTS := signoff-run scan-shift four-state check-layout scan-shift-fault four-state-fault check-layout-fault

.PHONY: signoff signoff-run
signoff: $(FLOW_BUILD)/6_final.gds
	@failed=""; for part in $(SIGNOFF_PARTS); do \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

signoff-run: $(FLOW_BUILD)/6_final.gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/ctx_cache
