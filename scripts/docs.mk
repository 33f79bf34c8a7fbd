DOC_LAYOUT ?= $(FLOW_BUILD)
DOC_SIGNOFF ?= build/signoff/ctx_cache
DOC_SCAN ?= build/scanshift/shift/simulation.log
DOC_COMMIT ?= $(shell git rev-parse --short HEAD)
DOC_BUILD := build/docs
DOC_FILES := README.md doc/macro_map.rst doc/integration.rst

.PHONY: picture doc-tables doc-run

# the run's name goes into every generated figure, so it has no default
doc-run:
	@test -n "$(DOC_RUN)" || { echo "name the run whose layout and report these are: DOC_RUN=..."; exit 1; }

picture:
	DOC_LAYOUT=$(DOC_LAYOUT) DOC_PICTURE=doc/images/layout.png $(OPENROAD) scripts/layout_picture.tcl

# the layout check prints its figures whether it passes or not, so its status is not read here
doc-tables: doc-run
	@mkdir -p $(DOC_BUILD)
	DOC_LAYOUT=$(DOC_LAYOUT) DOC_FACTS=$(DOC_BUILD)/layout_facts.txt $(OPENROAD) scripts/layout_facts.tcl \
		> $(DOC_BUILD)/layout_facts.log 2>&1 || { tail -5 $(DOC_BUILD)/layout_facts.log; exit 1; }
	-CHECK_DB=$(DOC_LAYOUT)/6_final.odb CHECK_FLOORPLAN_DB=$(DOC_LAYOUT)/2_floorplan.odb \
		$(OPENROAD) scripts/check_layout.tcl > $(DOC_BUILD)/check_layout.log 2>&1
	python3 scripts/doc_tables.py --run $(DOC_RUN) --commit $(DOC_COMMIT) --signoff $(DOC_SIGNOFF) \
		--facts $(DOC_BUILD)/layout_facts.txt --layout-check $(DOC_BUILD)/check_layout.log \
		--scan-log $(DOC_SCAN) $(DOC_FILES)
