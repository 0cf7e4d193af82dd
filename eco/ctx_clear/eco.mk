# Release 1.3: context clear, as an ECO on release 1.2's routed layout

# The ECO's rules serve the release build only: a sub-make in the ECO's own build folder runs the
# release's stage rules there.
ifeq ($(FLOW_BUILD),build/flow)

ECO := build/eco/ctx_clear
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/ctx_clear/*.patch)
ECO_NEW_FILES := $(wildcard eco/ctx_clear/tb/*.sv eco/ctx_clear/model/tests/*.py)
ECO_SIGNOFF := signoff run signoff/huambo_rbf-ctx_clear.toml -j $(THREADS)

.PHONY: eco-sources eco-model-test eco-function
eco-sources: $(ECO_SRC)/done

# Patch a copy of the release 1.2 sources
$(ECO_SRC)/done: $(ECO_PATCHES) $(ECO_NEW_FILES) $(wildcard rtl/*.sv tb/*.sv model/*.py model/tests/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for part in rtl model tb; do \
	    if [ -f eco/ctx_clear/$$part.patch ]; then patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/ctx_clear/$$part.patch || exit 1; fi; \
	done
	if [ -d eco/ctx_clear/tb ]; then cp eco/ctx_clear/tb/*.sv $(ECO_SRC)/tb/; fi
	if [ -d eco/ctx_clear/model/tests ]; then cp eco/ctx_clear/model/tests/*.py $(ECO_SRC)/model/tests/; fi
	touch $@

eco-model-test: $(ECO_SRC)/done
	cd $(ECO_SRC) && python3 -m pytest -q model/tests

eco-function: $(ECO_SRC)/done
	$(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/eco_function

# Synthesis of the patched RTL, the netlist that the equivalence check proves the ECO against
# The release's synthesis script runs on the patched copy in a build folder of its own. Its numbered
# clock gates and flops then take release 1.2's names where they match one to one, because the layout
# keeps those names and the check pairs registers by name (eco/ctx_clear/keep_names.py).
$(ECO)/synth/1_synth.v: $(ECO_SRC)/done
	$(MAKE) FLOW_BUILD=$(ECO)/synth RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" $@

$(ECO)/flow/1_synth.v: $(ECO)/synth/1_synth.v $(B)/1_synth.v eco/ctx_clear/keep_names.py
	@mkdir -p $(@D)
	python3 eco/ctx_clear/keep_names.py $(B)/1_synth.v $< $@

# New logic on release 1.2's routed layout, routed
$(ECO)/hash/insert: FORCE
	$(call fingerprint,flow/setup.tcl eco/ctx_clear/insert.sh eco/ctx_clear/insert.tcl $(FLOW_SDC),$(THREADS))

$(ECO)/flow/8_route.odb: $(B)/9_eco.odb $(B)/scan_chains.txt $(ECO)/hash/insert
	@mkdir -p $(ECO)/flow/logs $(ECO)/flow/reports
	@echo "Context clear: new logic on the routed layout of release 1.2"
	rm -f $(ECO)/flow/9_eco.odb
	FLOW_BUILD=$(ECO)/flow ECO_BASE=$(B)/9_eco.odb ECO_BASE_CHAINS=$(B)/scan_chains.txt \
	    eco/ctx_clear/insert.sh $(THREADS) $(ECO)/flow/logs/8_ctx_clear.log

# Repair rounds, fill and hand-off views of the ECO layout
# The release's own stage rules run in the ECO's build folder, where the routed layout with the new
# logic stands in for detailed routing, so the sub-make takes it as it is.
ECO_STAGES := $(MAKE) FLOW_BUILD=$(ECO)/flow -o $(ECO)/flow/8_route.odb
.PHONY: eco-views eco-count eco-image eco-own-checks
eco-views: $(ECO)/flow/8_route.odb
	$(ECO_STAGES) views

# Added cells by kind, against release 1.2's routed layout
ECO_LOGIC_LIMIT := 400
eco-count: eco-views
	COUNT_BASE=$(B)/9_eco.odb COUNT_ODB=$(ECO)/flow/10_final.odb COUNT_LIMIT=$(ECO_LOGIC_LIMIT) \
	    $(OPENROAD) eco/ctx_clear/count_cells.tcl > $(ECO)/flow/logs/count_cells.log 2>&1 || { tail -20 $(ECO)/flow/logs/count_cells.log; exit 1; }
	@grep -E "^(FIGURE|PASS|FAIL)" $(ECO)/flow/logs/count_cells.log

# The count on the ECO layout with a limit of 10 cells must fail
eco-count-fault: eco-views
	@if COUNT_BASE=$(B)/9_eco.odb COUNT_ODB=$(ECO)/flow/10_final.odb COUNT_LIMIT=10 \
	    $(OPENROAD) eco/ctx_clear/count_cells.tcl > $(ECO)/flow/logs/count_cells_fault.log 2>&1; then \
	    echo "count_cells passed with a limit of 10 cells"; exit 1; \
	fi
	@grep "^FAIL count_cells" $(ECO)/flow/logs/count_cells_fault.log
	@echo "count_cells failed with a limit of 10 cells, as it must"

# Routed picture with the added cells marked
eco-image: eco-views
	IMAGE_ODB=$(ECO)/flow/10_final.odb IMAGE_BASE=$(B)/9_eco.odb IMAGE_PNG=doc/images/eco_routed.png \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(TMPDIR) \
	    openroad -no_init -no_splash -gui eco/ctx_clear/image.tcl > $(ECO)/flow/logs/eco_image.log 2>&1 || { tail -5 $(ECO)/flow/logs/eco_image.log; exit 1; }

eco-own-checks: eco-views
	scripts/own_checks.sh $(ECO)/flow

# Release 1.3 sign-off: every check of the sign-off command under the ECO's configuration, with the
# own checks on the ECO layout beside it
signoff: eco-views $(ECO)/flow/1_synth.v
	@mkdir -p build/signoff
	status=0; \
	{ scripts/own_checks.sh $(ECO)/flow; $(MAKE) --no-print-directory eco-count; } > build/signoff/own_checks_ctx_clear.log 2>&1 & own=$$!; \
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) > build/signoff/huambo_rbf-ctx_clear.log 2>&1 || status=1; \
	grep -vE "^ +(PASS|ok)" build/signoff/huambo_rbf-ctx_clear.log | tail -80; \
	wait $$own || status=1; \
	cat build/signoff/own_checks_ctx_clear.log; \
	exit $$status

# Continuous integration of the ECO's function: the patched model's tests and the patched bench
.PHONY: eco-ci
eco-ci:
	$(MAKE) eco-model-test
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/ci_eco

endif
