OWN_BUILD := build/ownchecks
OWN_OPENROAD := openroad -no_init -no_splash -exit
CHECK_DB ?= build/ctx_cache/6_final.odb
CHECK_FLOORPLAN_DB ?= build/ctx_cache/2_floorplan.odb

.PHONY: four-state four-state-fault check-layout check-layout-fault

four-state:
	scripts/four_state.sh

# the check must fail with a tag macro model that ORs each write into unknown words
four-state-fault:
	@mkdir -p $(OWN_BUILD)
	@if scripts/four_state.sh --fault > $(OWN_BUILD)/four_state_fault.log 2>&1; then \
		echo "FAIL four-state-fault: the check passed"; exit 1; \
	elif grep -q "^FAIL four_state: .* is unknown in cycle" $(OWN_BUILD)/four_state_fault.log; then \
		echo "PASS four-state-fault: $$(grep -m1 "is unknown in cycle" $(OWN_BUILD)/four_state_fault.log)"; \
	else \
		echo "FAIL four-state-fault: stopped without an unknown output"; tail -5 $(OWN_BUILD)/four_state_fault.log; exit 1; \
	fi

check-layout: $(CHECK_DB) $(CHECK_FLOORPLAN_DB)
	CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) $(OWN_OPENROAD) scripts/check_layout.tcl

# the check must fail on each copy that tests/cases/layout_fault.tcl makes, with the message named
check-layout-fault: $(CHECK_DB) $(CHECK_FLOORPLAN_DB)
	@mkdir -p $(OWN_BUILD)
	CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) $(OWN_OPENROAD) tests/cases/layout_fault.tcl \
		> $(OWN_BUILD)/layout_fault.log 2>&1 || { tail -5 $(OWN_BUILD)/layout_fault.log; exit 1; }
	@for fault in slvt outline outline_scaled floorplan; do \
		final=$(CHECK_DB); floorplan=$(CHECK_FLOORPLAN_DB); copy=$(OWN_BUILD)/layout_fault/$$fault.odb; \
		case $$fault in \
			slvt) final=$$copy; says="FAIL slvt share";; \
			outline|outline_scaled) final=$$copy; says="FAIL outline";; \
			floorplan) floorplan=$$copy; says="FAIL starting utilization";; \
		esac; \
		log=$(OWN_BUILD)/layout_fault_$$fault.log; \
		if CHECK_DB=$$final CHECK_FLOORPLAN_DB=$$floorplan $(OWN_OPENROAD) scripts/check_layout.tcl > $$log 2>&1; then \
			echo "FAIL $$fault: the check passed"; exit 1; \
		elif grep -q "^$$says" $$log; then \
			echo "PASS $$fault: $$(grep -m1 "^$$says" $$log)"; \
		else \
			echo "FAIL $$fault: stopped without '$$says'"; tail -3 $$log; exit 1; \
		fi; \
	done
