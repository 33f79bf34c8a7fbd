SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/ctx_cache.toml
SIGNOFF_CORES ?= 4
# extra flags for the whole sign-off run, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all test test-sources test-flow unit rtl-checks early

all: test

include flow/flow.mk
include model/model.mk
include scripts/own_checks.mk
include scripts/scan_shift.mk
include scripts/docs.mk

# the landing test: the source checks and the flow through global placement side by side, each
# group in the background, and the test fails if either group failed
test:
	@$(MAKE) --no-print-directory test-sources & sources=$$!; \
	$(MAKE) --no-print-directory test-flow & flow=$$!; \
	failed=""; \
	wait $$sources || failed="$$failed sources"; \
	wait $$flow || failed="$$failed flow"; \
	if [ -n "$$failed" ]; then echo "make test: failed:$$failed"; exit 1; fi; \
	echo "make test: both groups passed"

# steps run in order, and parts joined by + run together in one make, so that no stamp is
# rewritten by two makes at once
test-sources: TEST_STEPS := unit four-state four-state-fault rtl-checks
test-flow: TEST_STEPS := gpl+check-flow-faults check-floorplan+check-floorplan-fault+early

# the flow group's sign-off run gets the flow's threads, so that both groups together use
# FLOW_THREADS plus SIGNOFF_CORES
test-flow: TEST_SETTINGS := SIGNOFF_CORES=$(FLOW_THREADS)

test-sources test-flow:
	@set -o pipefail; group=$(@:test-%=%); \
	for step in $(TEST_STEPS); do \
		parts=$${step//+/ }; start=$$SECONDS; \
		if ! $(MAKE) --no-print-directory -j $$(wc -w <<< "$$parts") $$parts $(TEST_SETTINGS) 2>&1 \
				| sed -u "s/^/$$group: /"; then \
			echo "$$group: $$step failed after $$((SECONDS - start)) s"; exit 1; \
		fi; \
		echo "$$group: $$step passed in $$((SECONDS - start)) s"; \
	done

unit:
	tests/unit/run

rtl-checks:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/rtl

# constraints and taps on the globally placed database, whose scan chains are stitched
early: $(FLOW_BUILD)/3_1_gpl.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_1_gpl.odb -j $(SIGNOFF_CORES) --out build/signoff/early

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
