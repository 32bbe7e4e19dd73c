# HAND-OFF
# The top's release and both levels' sign-off outputs, gathered for chip
# integration with a manifest. The views come from their own targets, so a
# new release writes them again first; the sign-off outputs must be those of
# the release, which the collector checks against each report's inputs.
HANDOFF := build/handoff
HANDOFF_READ := build/handoff_read
HANDOFF_TESTS := build/handoff_tests
HANDOFF_LEVELS := dwarka_tqa tqa_channel
KIT_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

HANDOFF_SIGNOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(SIGNOFF_OUT)/$(level)/report.json \
	$(SIGNOFF_OUT)/$(level)/layout/final.v $(wildcard $(SIGNOFF_OUT)/$(level)/parasitics/*.spef))
HANDOFF_CHECKOUT_FILES := constraints/dwarka_tqa.func.sdc constraints/dwarka_tqa.shift.sdc flow/grade.tcl \
	doc/integration.rst signoff/dwarka_tqa.toml $(wildcard scripts/handoff/*.py scripts/handoff/*.tcl scripts/handoff/*.mk)

# The doc's generated tables are read from the top's database, its views, its
# sign-off report and the chain orders that both levels' base variants
# stitched.
INTEGRATION_TABLE_INPUTS = $(dwarka_tqa_FINAL)/6_final.odb $(BUILD)/dwarka_tqa/abstract_routed.done \
	$(SIGNOFF_OUT)/dwarka_tqa/report.json $(dwarka_tqa_REPORTS)/scan_chains.txt $(tqa_channel_REPORTS)/scan_chains.txt
integration_tables = openroad -python -no_splash -exit scripts/handoff/integration_tables.py \
	--odb $(1) --views $(dwarka_tqa_FINAL)/routed --report $(SIGNOFF_OUT)/dwarka_tqa/report.json \
	--chains $(dwarka_tqa_REPORTS)/scan_chains.txt --channel-chains $(tqa_channel_REPORTS)/scan_chains.txt

$(HANDOFF)/MANIFEST: $(BUILD)/dwarka_tqa/abstract_routed.done $(BUILD)/tqa_channel/abstract_routed.done \
		$(dwarka_tqa_FINAL)/6_final.gds $(HANDOFF_SIGNOFF_FILES) $(HANDOFF_CHECKOUT_FILES) \
		$(INTEGRATION_TABLE_INPUTS)
	rm -rf $(HANDOFF_READ)/collect && mkdir -p $(HANDOFF_READ)/collect
	$(MAKE) --no-print-directory check-clock-trunks-dwarka_tqa > $(HANDOFF_READ)/collect/clock_trunks_dwarka_tqa.log 2>&1 || true
	$(call integration_tables,$(dwarka_tqa_FINAL)/6_final.odb) --doc doc/integration.rst --check \
		--pins-out $(HANDOFF_READ)/collect/pin_order.rst
	python3 scripts/handoff/collect.py --out $(HANDOFF) --top $(dwarka_tqa_FINAL) --signoff $(SIGNOFF_OUT) \
		--levels $(HANDOFF_LEVELS) --trunks $(HANDOFF_READ)/collect/clock_trunks_dwarka_tqa.log \
		--pins $(HANDOFF_READ)/collect/pin_order.rst

.PHONY: handoff
handoff: views-dwarka_tqa abstract-routed-tqa_channel $(HANDOFF)/MANIFEST

# INTEGRATION TABLES
# Writes the generated tables of doc/integration.rst, or checks them.
.PHONY: integration-tables check-integration-tables test-check-integration-tables
integration-tables: $(INTEGRATION_TABLE_INPUTS)
	$(call integration_tables,$(dwarka_tqa_FINAL)/6_final.odb) --doc doc/integration.rst

check-integration-tables: $(INTEGRATION_TABLE_INPUTS)
	$(call integration_tables,$(dwarka_tqa_FINAL)/6_final.odb) --doc doc/integration.rst --check

# smp0_data[5] moved half a pin pitch up the notch's east edge in a copy of
# the database.
test-check-integration-tables: $(INTEGRATION_TABLE_INPUTS)
	rm -rf $(HANDOFF_TESTS)/moved_pin && mkdir -p $(HANDOFF_TESTS)/moved_pin
	openroad -python -no_splash -exit scripts/handoff/move_pin.py $(dwarka_tqa_FINAL)/6_final.odb \
		$(HANDOFF_TESTS)/moved_pin/6_final.odb "smp0_data[5]" 0.63
	! $(call integration_tables,$(HANDOFF_TESTS)/moved_pin/6_final.odb) --doc doc/integration.rst --check \
		> $(HANDOFF_TESTS)/moved_pin/check.log 2>&1
	grep -q "^FAIL pins: 2 lines differ" $(HANDOFF_TESTS)/moved_pin/check.log
	grep -q '^  +[0-9]* *``smp0_data\[5\]`` *Metal3 ' $(HANDOFF_TESTS)/moved_pin/check.log
	grep -q "^PASS outline" $(HANDOFF_TESTS)/moved_pin/check.log
	@echo "test-check-integration-tables: the moved pin was caught"

# READINGS
# Each handed-off view read once by the tool that will use it: the LEF and
# GDS together in KLayout, each Liberty view in OpenSTA, the netlists with
# their SPEF in the flat timing check, whose lines must equal the release's,
# and the Liberty views' port margins against sign-off's.
.PHONY: handoff-readings handoff-read-layout handoff-read-liberty handoff-read-timing handoff-port-margins \
	handoff-clock-insertion
handoff-readings: handoff-read-layout handoff-read-liberty handoff-read-timing handoff-port-margins \
	handoff-clock-insertion

handoff-read-layout: $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF_READ)
	$(PYTHON_EXE) scripts/handoff/read_layout.py $(HANDOFF)/lef/dwarka_tqa.lef $(HANDOFF)/gds/dwarka_tqa.gds \
		$(KIT_LAYER_MAP) --block-gds $(CHANNEL_GDS) > $(HANDOFF_READ)/layout.log 2>&1; \
		status=$$?; cat $(HANDOFF_READ)/layout.log; exit $$status

handoff-read-liberty: $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF_READ)
	status=0; for lib in $(HANDOFF)/lib/*.lib; do \
		HANDOFF_LIB=$$lib HANDOFF_LEF=$(HANDOFF)/lef/dwarka_tqa.lef sta -no_init -exit \
			scripts/handoff/read_liberty.tcl > $(HANDOFF_READ)/liberty_$$(basename $$lib .lib).log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|INFO|Warning|Error|read_liberty)" $(HANDOFF_READ)/liberty_$$(basename $$lib .lib).log; \
		if grep -qE "^(Warning|Error)" $(HANDOFF_READ)/liberty_$$(basename $$lib .lib).log; then status=1; fi; \
		grep -q "^read_liberty .*: PASS" $(HANDOFF_READ)/liberty_$$(basename $$lib .lib).log || status=1; \
	done; exit $$status

# The release's figures come from the sign-off outputs, the hand-off's from
# its own copies, read from the hand-off folder so that its constraints and
# grade script are the ones used. Flat timing may fail; its lines must agree.
$(HANDOFF_READ)/flat_timing_release.log: $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF_READ)
	$(MAKE) --no-print-directory check-flat-timing-dwarka_tqa > $@ 2>&1 || true

$(HANDOFF_READ)/flat_timing_handoff.log: $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF_READ)
	cd $(HANDOFF) && CHECK_LEVEL=dwarka_tqa CHECK_NETLIST=netlist/dwarka_tqa.v \
		CHECK_SPEF=spef/dwarka_tqa_%CORNER%.spef CHECK_CHANNEL_NETLIST=netlist/tqa_channel.v \
		CHECK_CHANNEL_SPEF=spef/tqa_channel_%CORNER%.spef sta -no_init -exit $(CURDIR)/scripts/checks/flat_timing.tcl \
		> $(CURDIR)/$@ 2>&1 || true

handoff-read-timing: $(HANDOFF_READ)/flat_timing_release.log $(HANDOFF_READ)/flat_timing_handoff.log
	python3 scripts/handoff/same_timing.py $^

# The views' port margins against sign-off's, with the same budgets timed
# flat on the top twice: underated on the Liberty files and extraction that
# the views were written from, and derated on sign-off's.
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLAT_MACROS := $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_%SHORT%_*.lib,$(CHANNEL_VIEWS)/tqa_channel_%SHORT%.lib
PORT_MARGINS = python3 scripts/handoff/port_margins.py --config signoff/dwarka_tqa.toml \
	--signoff $(SIGNOFF_OUT)/dwarka_tqa --stdcells "$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_%CORNER%.lib" \
	--own "$(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_%CORNER%.lib,$(FLAT_MACROS);$(HANDOFF)/netlist/dwarka_tqa.v;$(dwarka_tqa_FINAL)/6_final.spef" \
	--derated "$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_%CORNER%.lib,$(FLAT_MACROS);$(HANDOFF)/netlist/dwarka_tqa.v;$(HANDOFF)/spef/dwarka_tqa_%CORNER%.spef"

handoff-port-margins: $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF_READ)
	$(PORT_MARGINS) --views $(HANDOFF)/lib --out $(HANDOFF_READ)/port_margins > $(HANDOFF_READ)/port_margins.log 2>&1; \
		status=$$?; cat $(HANDOFF_READ)/port_margins.log; exit $$status

# Each clock's insertion read flat on the hand-off at both corners, against
# the latest insertion that doc/integration.rst budgets (its Clocks section).
CLOCK_BUDGETS_fast := clk_ro=1.07
CLOCK_BUDGETS_slow :=
clock_insertion = CHECK_DIR=$(HANDOFF) CHECK_CORNER=$(1) CHECK_BUDGETS="$(2)" \
	sta -no_init -exit scripts/handoff/clock_insertion.tcl
handoff-clock-insertion: $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF_READ)
	status=0; for corner in fast slow; do \
		budgets="$(CLOCK_BUDGETS_fast)"; [ $$corner = fast ] || budgets="$(CLOCK_BUDGETS_slow)"; \
		$(call clock_insertion,$$corner,$$budgets) > $(HANDOFF_READ)/clock_insertion_$$corner.log 2>&1 || status=1; \
		grep -E "^(Liberty|INFO|PASS|FAIL|clock_insertion)" $(HANDOFF_READ)/clock_insertion_$$corner.log; \
		grep -q "^clock_insertion dwarka_tqa $$corner: PASS" $(HANDOFF_READ)/clock_insertion_$$corner.log || status=1; \
	done; exit $$status

# READING TESTS
# Each reading fails once on a bad copy of its input.
.PHONY: test-handoff test-handoff-missing test-handoff-trunk-verdict test-handoff-read-layout \
	test-handoff-read-liberty test-handoff-read-timing test-handoff-port-margins test-handoff-clock-insertion
test-handoff: test-check-integration-tables test-handoff-missing test-handoff-trunk-verdict \
	test-handoff-read-layout test-handoff-read-liberty test-handoff-read-timing test-handoff-port-margins \
	test-handoff-clock-insertion
	@echo "test-handoff: every hand-off check failed on its bad input"

# A sign-off output folder without the top's slow extraction.
test-handoff-missing: $(HANDOFF)/MANIFEST
	rm -rf $(HANDOFF_TESTS)/missing && mkdir -p $(HANDOFF_TESTS)/missing/signoff
	cp -r $(SIGNOFF_OUT)/tqa_channel $(HANDOFF_TESTS)/missing/signoff/
	mkdir -p $(HANDOFF_TESTS)/missing/signoff/dwarka_tqa/layout $(HANDOFF_TESTS)/missing/signoff/dwarka_tqa/parasitics
	cp $(SIGNOFF_OUT)/dwarka_tqa/report.json $(HANDOFF_TESTS)/missing/signoff/dwarka_tqa/
	cp $(SIGNOFF_OUT)/dwarka_tqa/layout/final.v $(HANDOFF_TESTS)/missing/signoff/dwarka_tqa/layout/
	cp $(filter-out %/slow_1p08V_125C.spef,$(wildcard $(SIGNOFF_OUT)/dwarka_tqa/parasitics/*.spef)) \
		$(HANDOFF_TESTS)/missing/signoff/dwarka_tqa/parasitics/
	! python3 scripts/handoff/collect.py --out $(HANDOFF_TESTS)/missing/handoff --top $(dwarka_tqa_FINAL) \
		--signoff $(HANDOFF_TESTS)/missing/signoff --levels $(HANDOFF_LEVELS) \
		--trunks $(HANDOFF)/reports/clock_trunks_dwarka_tqa.log --pins $(HANDOFF)/pin_order.rst \
		> $(HANDOFF_TESTS)/missing/check.log 2>&1
	grep -q "^handoff: FAIL, 1 inputs are missing: .*dwarka_tqa/parasitics/slow_1p08V_125C.spef" \
		$(HANDOFF_TESTS)/missing/check.log
	test ! -e $(HANDOFF_TESTS)/missing/handoff
	@echo "test-handoff-missing: the missing extraction stopped the hand-off"

# The clock trunk report of the hand-off without its last line, the verdict.
test-handoff-trunk-verdict: $(HANDOFF)/MANIFEST
	rm -rf $(HANDOFF_TESTS)/trunk_verdict && mkdir -p $(HANDOFF_TESTS)/trunk_verdict
	sed '$$d' $(HANDOFF)/reports/clock_trunks_dwarka_tqa.log > $(HANDOFF_TESTS)/trunk_verdict/clock_trunks.log
	! python3 scripts/handoff/collect.py --out $(HANDOFF_TESTS)/trunk_verdict/handoff --top $(dwarka_tqa_FINAL) \
		--signoff $(SIGNOFF_OUT) --levels $(HANDOFF_LEVELS) \
		--trunks $(HANDOFF_TESTS)/trunk_verdict/clock_trunks.log --pins $(HANDOFF)/pin_order.rst \
		> $(HANDOFF_TESTS)/trunk_verdict/check.log 2>&1
	grep -q "^handoff: FAIL, .*clock_trunks.log gives no verdict" $(HANDOFF_TESTS)/trunk_verdict/check.log
	test ! -e $(HANDOFF_TESTS)/trunk_verdict/handoff
	@echo "test-handoff-trunk-verdict: the report without a verdict stopped the hand-off"

# The LEF with the pin trig_valid renamed.
test-handoff-read-layout: $(HANDOFF)/MANIFEST
	rm -rf $(HANDOFF_TESTS)/layout && mkdir -p $(HANDOFF_TESTS)/layout
	sed -e 's/^\(  PIN\|  END\) trig_valid$$/\1 trig_valid_x/' $(HANDOFF)/lef/dwarka_tqa.lef > $(HANDOFF_TESTS)/layout/dwarka_tqa.lef
	! $(PYTHON_EXE) scripts/handoff/read_layout.py $(HANDOFF_TESTS)/layout/dwarka_tqa.lef $(HANDOFF)/gds/dwarka_tqa.gds \
		$(KIT_LAYER_MAP) > $(HANDOFF_TESTS)/layout/check.log 2>&1
	grep -q "^FAIL pin names: [0-9]* in the LEF, [0-9]* labelled in the GDS; only in the LEF: trig_valid_x; only in the GDS: trig_valid" \
		$(HANDOFF_TESTS)/layout/check.log
	@echo "test-handoff-read-layout: the renamed pin was caught"

# The slow view cut off in the middle of its pins.
test-handoff-read-liberty: $(HANDOFF)/MANIFEST
	rm -rf $(HANDOFF_TESTS)/liberty && mkdir -p $(HANDOFF_TESTS)/liberty
	head -c $$(( $$(stat -c %s $(HANDOFF)/lib/dwarka_tqa_slow.lib) / 2 )) $(HANDOFF)/lib/dwarka_tqa_slow.lib \
		> $(HANDOFF_TESTS)/liberty/dwarka_tqa_slow.lib
	! HANDOFF_LIB=$(HANDOFF_TESTS)/liberty/dwarka_tqa_slow.lib HANDOFF_LEF=$(HANDOFF)/lef/dwarka_tqa.lef \
		sta -no_init -exit scripts/handoff/read_liberty.tcl > $(HANDOFF_TESTS)/liberty/check.log 2>&1
	grep -q "^Error: .*dwarka_tqa_slow.lib" $(HANDOFF_TESTS)/liberty/check.log
	@echo "test-handoff-read-liberty: the cut view was rejected"

# The hand-off's slow func setup WNS changed by one picosecond.
test-handoff-read-timing: $(HANDOFF_READ)/flat_timing_release.log
	rm -rf $(HANDOFF_TESTS)/timing && mkdir -p $(HANDOFF_TESTS)/timing
	awk '/^(PASS|FAIL) slow func kit setup: WNS/ && !done {sub(/WNS -?[0-9.]+/, "&1"); done = 1} {print}' \
		$(HANDOFF_READ)/flat_timing_release.log > $(HANDOFF_TESTS)/timing/flat_timing_handoff.log
	! python3 scripts/handoff/same_timing.py $(HANDOFF_READ)/flat_timing_release.log \
		$(HANDOFF_TESTS)/timing/flat_timing_handoff.log > $(HANDOFF_TESTS)/timing/check.log 2>&1
	grep -q "^FAIL slow func kit setup" $(HANDOFF_TESTS)/timing/check.log
	@echo "test-handoff-read-timing: the changed figure was caught"

# The slow view with every setup constraint of smp0_data[3] 2 ns later.
test-handoff-port-margins: $(HANDOFF)/MANIFEST
	rm -rf $(HANDOFF_TESTS)/margins && mkdir -p $(HANDOFF_TESTS)/margins/lib
	cp $(HANDOFF)/lib/*.lib $(HANDOFF_TESTS)/margins/lib/
	python3 scripts/handoff/shift_setup.py $(HANDOFF)/lib/dwarka_tqa_slow.lib "smp0_data[3]" 2.0 \
		$(HANDOFF_TESTS)/margins/lib/dwarka_tqa_slow.lib
	! $(PORT_MARGINS) --views $(HANDOFF_TESTS)/margins/lib --out $(HANDOFF_TESTS)/margins/out \
		> $(HANDOFF_TESTS)/margins/check.log 2>&1
	grep -q "^func   slow   smp\* in  *setup .* FAIL .* worst smp0_data\[3\]" $(HANDOFF_TESTS)/margins/check.log
	@echo "test-handoff-port-margins: the late setup was caught"

# A budget of 0.5 ns on clk_ro at the fast corner, under its insertion.
test-handoff-clock-insertion: $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF_TESTS)
	! $(call clock_insertion,fast,clk_ro=0.5) > $(HANDOFF_TESTS)/clock_insertion.log 2>&1
	grep -q "^FAIL clk_ro fast: insertion .* (budget 0.500 ns)" $(HANDOFF_TESTS)/clock_insertion.log
	@echo "test-handoff-clock-insertion: the short budget was caught"
