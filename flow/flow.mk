FLOW_THREADS ?= 8
DEPTH ?= 12
export FLOW_THREADS DEPTH

FLOW_BUILD := build/ctx_cache
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := sdc/ctx_cache_func.sdc sdc/ctx_cache_shift.sdc
FLOW_SETUP := design.json flow/ctx_cache/setup.tcl flow/lib/kit.tcl
FLOW_LIB := flow/lib/database.tcl flow/lib/checks.tcl flow/lib/scan.tcl
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: synth floorplan gpl place cts grt route eco final handoff flow-clean FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
gpl: $(FLOW_BUILD)/3_1_gpl.odb
place: $(FLOW_BUILD)/3_place.odb

# a stage's stamp holds the hash of its inputs' content and of the settings that change its result,
# and is rewritten only when that hash changes, so that make's date comparison follows content
define flow_stamp
	@mkdir -p $(FLOW_BUILD)/logs
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(FLOW_BUILD)/synth.stamp: FORCE
	$(call flow_stamp,$(FLOW_SETUP) $(FLOW_RTL) flow/stages/synth.tcl,DEPTH=$(DEPTH))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.stamp
	TMPDIR=/tmp yosys -c flow/stages/synth.tcl > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	@grep -A3 "Chip area" $(FLOW_BUILD)/reports/synth_stat.txt | head -1
	@grep -E "^ +[0-9]+ +[-0-9.E+]+ +cells$$" $(FLOW_BUILD)/reports/synth_stat.txt

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/1_synth.v FORCE
	$(call flow_stamp,$(FLOW_SETUP) $(FLOW_LIB) $(FLOW_SDC) $< $(FLOW_BUILD)/1_synth.synchronizers.tcl \
		flow/ctx_cache/floorplan.tcl flow/stages/floorplan.tcl,)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(OPENROAD) flow/stages/floorplan.tcl > $(FLOW_BUILD)/logs/2_floorplan.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/2_floorplan.log; exit 1; }
	@grep "^floorplan:" $(FLOW_BUILD)/logs/2_floorplan.log

$(FLOW_BUILD)/gpl.stamp: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call flow_stamp,$(FLOW_SETUP) $(FLOW_LIB) $(FLOW_SDC) $< flow/stages/gpl.tcl,)

$(FLOW_BUILD)/3_1_gpl.odb: $(FLOW_BUILD)/gpl.stamp
	$(OPENROAD) flow/stages/gpl.tcl > $(FLOW_BUILD)/logs/3_1_gpl.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/3_1_gpl.log; exit 1; }
	@grep -c . $(FLOW_BUILD)/reports/scan_chains.txt

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/3_1_gpl.odb FORCE
	$(call flow_stamp,$(FLOW_SETUP) $(FLOW_LIB) $(FLOW_SDC) $< flow/lib/picture.py flow/stages/place.tcl,)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.stamp
	$(OPENROAD) flow/stages/place.tcl > $(FLOW_BUILD)/logs/3_place.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/3_place.log; exit 1; }
	@head -3 $(FLOW_BUILD)/reports/place_timing.txt

flow-clean:
	rm -rf $(FLOW_BUILD)

FORCE:

.PHONY: check-floorplan check-floorplan-fault

check-floorplan: $(FLOW_BUILD)/3_1_gpl.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on the copies that tests/cases/floorplan_fault.tcl makes, in exactly the
# verdicts named, each with the line named
FLOORPLAN_FAILS := utilization macros keep-outs pins layers macros keep-outs pins chains layers
FLOORPLAN_SAYS := "utilization [0-9.]+% is outside" "low.macro is MY, expected R0" "row fault_row enters the keep-out" \
	"scan_in\[0\] is on the west edge" "an M7 strap of VDD" "/SI comes from"

check-floorplan-fault: $(FLOW_BUILD)/3_1_gpl.odb
	$(OPENROAD) tests/cases/floorplan_fault.tcl > $(FLOW_BUILD)/logs/floorplan_fault.log 2>&1 \
		|| { tail -5 $(FLOW_BUILD)/logs/floorplan_fault.log; exit 1; }
	@log=$(FLOW_BUILD)/logs/check_floorplan_fault.log; \
	if CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/fault/2_floorplan.odb CHECK_PLACED_DB=$(FLOW_BUILD)/fault/3_1_gpl.odb \
			$(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
		echo "FAIL check-floorplan-fault: the check passed"; exit 1; \
	fi; \
	fails="$$(sed -n 's/^FAIL \([-a-z]*\)$$/\1/p' $$log | xargs)"; \
	if [ "$$fails" != "$(FLOORPLAN_FAILS)" ]; then \
		echo "FAIL check-floorplan-fault: failed '$$fails', expected '$(FLOORPLAN_FAILS)'"; tail -5 $$log; exit 1; \
	fi; \
	for says in $(FLOORPLAN_SAYS); do \
		if ! grep -Eq "$$says" $$log; then echo "FAIL check-floorplan-fault: no line with '$$says'"; exit 1; fi; \
	done; \
	echo "PASS check-floorplan-fault: $$fails"

# the flow must stop on each of these, with the message named
FLOW_FAULTS := unmatched:rsp2_valid unconstrained:unconstrained overlap:overlaps outside:outside supply:unconnected guides:reaches pass:ECO_PASS

.PHONY: check-flow-faults
check-flow-faults: $(FLOW_BUILD)/2_floorplan.odb
	@for entry in $(FLOW_FAULTS); do \
		fault=$${entry%%:*}; says=$${entry#*:}; \
		if FLOW_FAULT=$$fault $(OPENROAD) tests/cases/flow_faults.tcl > $(FLOW_BUILD)/logs/fault_$$fault.log 2>&1; then \
			echo "FAIL $$fault: the flow went on"; exit 1; \
		elif grep -q "$$says" $(FLOW_BUILD)/logs/fault_$$fault.log; then \
			echo "PASS $$fault: $$(grep -m1 "$$says" $(FLOW_BUILD)/logs/fault_$$fault.log)"; \
		else \
			echo "FAIL $$fault: stopped without '$$says'"; tail -3 $(FLOW_BUILD)/logs/fault_$$fault.log; exit 1; \
		fi; \
	done

cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/3_place.odb FORCE
	$(call flow_stamp,$(FLOW_SETUP) $(FLOW_LIB) flow/lib/clock.tcl $(FLOW_SDC) $< flow/ctx_cache/clock.tcl \
		flow/stages/cts.tcl,)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.stamp
	$(OPENROAD) flow/stages/cts.tcl > $(FLOW_BUILD)/logs/4_cts.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/4_cts.log; exit 1; }
	@grep "^cts:" $(FLOW_BUILD)/logs/4_cts.log
	@head -6 $(FLOW_BUILD)/reports/cts_timing.txt

grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_5_eco.odb
final: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call flow_stamp,$(FLOW_SETUP) $(FLOW_LIB) flow/lib/clock.tcl $(FLOW_SDC) $< flow/stages/grt.tcl,)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/grt.stamp
	$(OPENROAD) flow/stages/grt.tcl > $(FLOW_BUILD)/logs/5_1_grt.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/5_1_grt.log; exit 1; }
	@head -6 $(FLOW_BUILD)/reports/grt_timing.txt

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/5_1_grt.odb FORCE
	$(call flow_stamp,$(FLOW_SETUP) $(FLOW_LIB) flow/lib/wires.tcl $< flow/stages/route.tcl,)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.stamp
	$(OPENROAD) flow/stages/route.tcl > $(FLOW_BUILD)/logs/5_route.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/5_route.log; exit 1; }
	@grep -E "Number of violations|Total wire length" $(FLOW_BUILD)/logs/5_route.log | tail -2

# The ECO stage runs in three passes (flow/lib/eco_pass.tcl), each on the last one's database, the
# third without a route; in each, the edits are decided on extracted wires in one session and made
# on the routed database in another. Arguments: stamp, input database, output database, pass.
define eco_stage
$(FLOW_BUILD)/$(1).stamp: $(FLOW_BUILD)/$(2).odb FORCE
	$$(call flow_stamp,$$(FLOW_SETUP) $$(FLOW_LIB) flow/lib/clock.tcl flow/lib/extracted.tcl flow/lib/wires.tcl \
		$$(FLOW_SDC) $$< flow/ctx_cache/eco.tcl flow/stages/eco_extract.tcl flow/stages/eco.tcl flow/stages/eco_apply.tcl \
		flow/lib/guides.tcl flow/lib/eco_pass.tcl,ECO_PASS=$(4))

$(FLOW_BUILD)/$(3).odb: $(FLOW_BUILD)/$(1).stamp
	ECO_PASS=$(4) $$(OPENROAD) flow/stages/eco_extract.tcl > $$(FLOW_BUILD)/logs/$(3)_extract.log 2>&1 \
		|| { tail -20 $$(FLOW_BUILD)/logs/$(3)_extract.log; exit 1; }
	ECO_PASS=$(4) $$(OPENROAD) flow/stages/eco.tcl > $$(FLOW_BUILD)/logs/$(3).log 2>&1 \
		|| { tail -20 $$(FLOW_BUILD)/logs/$(3).log; exit 1; }
	@grep "^eco:" $$(FLOW_BUILD)/logs/$(3).log
	ECO_PASS=$(4) $$(OPENROAD) flow/stages/eco_apply.tcl > $$(FLOW_BUILD)/logs/$(3)_apply.log 2>&1 \
		|| { tail -20 $$(FLOW_BUILD)/logs/$(3)_apply.log; exit 1; }
	@grep -E "^(eco_apply|wires):" $$(FLOW_BUILD)/logs/$(3)_apply.log
endef
$(eval $(call eco_stage,eco,5_route,5_3_eco,1))
$(eval $(call eco_stage,eco2,5_3_eco,5_4_eco,2))
$(eval $(call eco_stage,eco3,5_4_eco,5_5_eco,3))

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/5_5_eco.odb FORCE
	$(call flow_stamp,$(FLOW_SETUP) $(FLOW_LIB) flow/lib/wires.tcl $(FLOW_BUILD)/5_5_eco.wires $< \
		flow/lib/eco_pass.tcl flow/stages/finish.tcl flow/lib/routed_picture.py,)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/final.stamp
	$(OPENROAD) flow/stages/finish.tcl > $(FLOW_BUILD)/logs/6_final.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/6_final.log; exit 1; }
	@grep -E "ERROR|All LEF cells|orphan" $(FLOW_BUILD)/logs/6_final.log | tail -3

# hand-off views, each built from the final database
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(HANDOFF)/ctx_cache.gds $(HANDOFF)/ctx_cache.v $(HANDOFF)/ctx_cache.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ctx_cache_$(corner).lib $(HANDOFF)/ctx_cache_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/ctx_cache_$(mode).sdc)
HANDOFF_SCRIPTS := flow/lib/handoff.tcl flow/stages/handoff.tcl

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF)/ctx_cache.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/ctx_cache.v: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/6_final.v $@

$(HANDOFF)/ctx_cache_%.sdc: sdc/ctx_cache_%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/ctx_cache.lef: $(FLOW_BUILD)/6_final.gds flow/stages/handoff_abstract.tcl
	@mkdir -p $(HANDOFF) $(FLOW_BUILD)/logs
	@start=$$(date +%s); \
	$(OPENROAD) flow/stages/handoff_abstract.tcl > $(FLOW_BUILD)/logs/handoff_abstract.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/handoff_abstract.log; exit 1; }; \
	echo "handoff: $@ in $$(( $$(date +%s) - start )) s"

# the timing models are written from a copy of the func constraints without the driving cell on
# the clock ports, because the writer would count that cell into every arc
$(FLOW_BUILD)/handoff_func.sdc: sdc/ctx_cache_func.sdc
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@.partial
	grep -q '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $@.partial
	mv $@.partial $@

$(HANDOFF)/ctx_cache_%.lib $(HANDOFF)/ctx_cache_%.spef: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/handoff_func.sdc $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF) $(FLOW_BUILD)/logs
	@start=$$(date +%s); \
	HANDOFF_CORNER=$* HANDOFF_SDC=$(FLOW_BUILD)/handoff_func.sdc $(OPENROAD) flow/stages/handoff.tcl \
		> $(FLOW_BUILD)/logs/handoff_$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/handoff_$*.log; exit 1; }; \
	echo "handoff: ctx_cache_$*.lib and ctx_cache_$*.spef in $$(( $$(date +%s) - start )) s"

# read-back of the views, which rebuilds nothing, so that a missing view fails it
SIGNOFF_REPORT ?= build/signoff/ctx_cache/report.json
HANDOFF_TOLERANCE_PS ?= 5
export SIGNOFF_REPORT HANDOFF_TOLERANCE_PS
HANDOFF_PARTS := gds $(foreach corner,$(HANDOFF_CORNERS),macro:$(corner)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing:$(mode):$(corner)))

.PHONY: handoff-check handoff-check-fault
handoff-check:
	scripts/handoff_check.sh $(HANDOFF) $(FLOW_BUILD)/handoff_check $(HANDOFF_PARTS)

# the read-back must fail on a model of the wrong corner, an abstract without some pins, a missing
# corner and a sign-off figure beyond the tolerance
handoff-check-fault:
	tests/cases/handoff_fault.sh $(HANDOFF) $(FLOW_BUILD)/handoff_fault $(SIGNOFF_REPORT)
