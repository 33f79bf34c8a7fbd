SCAN_NETLIST ?= build/ctx_cache/6_final.v
SCAN_CHAINS ?= build/ctx_cache/reports/scan_chains.txt
SCAN_DATABASE ?= build/ctx_cache/3_place.odb
SCAN_BUILD := build/scanshift
SCAN_FAULT_CHAIN := 5

.PHONY: scan-shift scan-shift-fault

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_BUILD)/shift

# the check must fail on a copy in which one chain skips 200 of its stages, and on that chain alone
scan-shift-fault: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BUILD)
	python3 tests/cases/scan_shift_fault.py $(SCAN_NETLIST) $(SCAN_BUILD)/fault.v --chain $(SCAN_FAULT_CHAIN)
	@if python3 scripts/scan_shift.py --netlist $(SCAN_BUILD)/fault.v --chains $(SCAN_CHAINS) \
			--work $(SCAN_BUILD)/fault > $(SCAN_BUILD)/fault.log 2>&1; then \
		echo "FAIL scan-shift-fault: the check passed a netlist with a broken chain"; exit 1; \
	elif grep -q "^ERROR chain $(SCAN_FAULT_CHAIN) cycle" $(SCAN_BUILD)/fault.log \
			&& [ "$$(grep -c '^chain .* PASS$$' $(SCAN_BUILD)/fault.log)" -eq 15 ]; then \
		echo "PASS scan-shift-fault: $$(grep -m1 "^ERROR chain $(SCAN_FAULT_CHAIN) cycle" $(SCAN_BUILD)/fault.log)"; \
	else \
		echo "FAIL scan-shift-fault: the check failed without a mismatch on chain $(SCAN_FAULT_CHAIN) alone"; \
		tail -20 $(SCAN_BUILD)/fault.log; exit 1; \
	fi

# the finish stage writes the netlist beside the GDS
build/ctx_cache/6_final.v: build/ctx_cache/6_final.gds
	@test -f $@ || { echo "scan shift: FAIL the finish stage wrote no $@"; exit 1; }

# a netlist of the placed database, for runs before the final one exists
$(SCAN_BUILD)/3_place.v: $(SCAN_DATABASE) scripts/scan_shift_netlist.tcl
	@mkdir -p $(SCAN_BUILD)
	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_PLACED_NETLIST=$@ openroad -no_init -no_splash -exit \
		scripts/scan_shift_netlist.tcl > $(SCAN_BUILD)/3_place.log 2>&1 || { tail -20 $(SCAN_BUILD)/3_place.log; exit 1; }
