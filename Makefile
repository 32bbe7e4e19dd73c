FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# Thread counts are pinned per level, since the router's result depends on
# them: four for the channel, eight for the top, whose detailed route is the
# longest step.
NUM_CORES ?= 4
TOP_CORES ?= 8
export TQA_ROOT := $(CURDIR)

BUILD ?= build/flow
ORFS_RESULTS := results/ihp-sg13g2

# ORFS runs from the project's root, so that every SDC finds flow/grade.tcl
# and the kit's sdc.tcl by the same paths as sign-off.
# The top is synthesized against the placed channel's views, which give only
# its ports, and built from its synthesized database on with the routed
# channel's views and GDS.
# The channel's release is the hold ECO's variant of its routed database.
CHANNEL_BUILD := $(TQA_ROOT)/$(BUILD)/tqa_channel/$(ORFS_RESULTS)/tqa_channel/base
CHANNEL_FINAL_BUILD := $(TQA_ROOT)/$(BUILD)/tqa_channel/$(ORFS_RESULTS)/tqa_channel/eco
CHANNEL_PLACED_VIEWS := $(CHANNEL_BUILD)
CHANNEL_VIEWS ?= $(CHANNEL_FINAL_BUILD)/routed
CHANNEL_GDS ?= $(CHANNEL_FINAL_BUILD)/6_final.gds
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(if $(filter dwarka_tqa,$(1)),$(TOP_CORES),$(NUM_CORES)) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	CHANNEL_VIEWS=$(CHANNEL_VIEWS) CHANNEL_GDS=$(CHANNEL_GDS)

# CONTENT STAMPS
# Each stage depends on a stamp of its source files rather than on the files,
# so a fresh checkout with an earlier build redoes only the stages whose
# inputs changed in content.
sources = $(shell flow/stamp.sh $(BUILD)/stamps/$(1) $(2))

# Hooks of the stages after placement, which the floorplan does not read.
BACKEND_HOOKS := %/pre_cts.tcl %/pre_global_route.tcl %/eco_hold.tcl %/eco.tcl \
	%/route_post.tcl %/trunk_reroute.tcl

FLOW_COMMON := flow/common.mk flow/grade.tcl flow/tracks.tcl flow/fastroute.tcl \
	flow/rows.tcl flow/scan_replace.tcl flow/scan_stitch.tcl flow/global_connect.tcl

# LEVEL RULES
# Each stage restarts from the first one whose inputs changed. A new SDC alone
# is copied into the synthesized database without a new synthesis.
define level_rules
$(1)_RESULTS := $(BUILD)/$(1)/$(ORFS_RESULTS)/$(1)/base
$(1)_RTL = $$(shell flow/rtl_files.py $(1))

$$($(1)_RESULTS)/1_2_yosys.v: $$(call sources,$(1)_synth,$$($(1)_RTL) flow/common.mk flow/$(1)/config.mk) $(2)
	$$(call orfs,$(1)) CHANNEL_VIEWS=$(CHANNEL_PLACED_VIEWS) do-yosys-canonicalize do-yosys

# The synthesized database holds the partition's LEF as its master, which
# every later stage keeps, so the top's is made with the routed channel's
# views (the fourth top run was routed against the placed channel's LEF and
# shorted to the channel's own wires).
$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RESULTS)/1_2_yosys.v $$(call sources,$(1)_sdc,constraints/$(1).flow.sdc constraints/$(1).func.sdc flow/grade.tcl) $(3)
	cp constraints/$(1).flow.sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call orfs,$(1)) CHANNEL_VIEWS=$(if $(3),$(CHANNEL_VIEWS),$(CHANNEL_PLACED_VIEWS)) do-1_synth

$(BUILD)/$(1)/floorplan.mk: $$($(1)_RESULTS)/1_synth.odb $$(call sources,$(1)_size,flow/$(1)/size.tcl)
	$$(call orfs,$(1)) run RUN_SCRIPT=$(TQA_ROOT)/flow/$(1)/size.tcl

$$($(1)_RESULTS)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.mk \
		$$(call sources,$(1)_floorplan,$(FLOW_COMMON) $$(filter-out $(BACKEND_HOOKS),$$(wildcard flow/$(1)/*.tcl)))
	$$(call orfs,$(1)) do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb
	$$(call orfs,$(1)) do-place

.PHONY: synth-$(1) floorplan-$(1) place-$(1) place-check-$(1)
synth-$(1): $$($(1)_RESULTS)/1_synth.odb
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1): $$($(1)_RESULTS)/3_place.odb
place-check-$(1): $$($(1)_RESULTS)/3_place.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(TQA_ROOT)/flow/check_place.tcl \
		CHECK_MODE=func RUN_LOG_NAME_STEM=check_place_func
	$$(call orfs,$(1)) run RUN_SCRIPT=$(TQA_ROOT)/flow/check_place.tcl \
		CHECK_MODE=shift RUN_LOG_NAME_STEM=check_place_shift
	$$(call orfs,$(1)) run RUN_SCRIPT=$(TQA_ROOT)/scripts/check_floorplan.py \
		RUN_LOG_NAME_STEM=check_floorplan
endef

$(eval $(call level_rules,tqa_channel,))
# The top is built again from its synthesized database when the routed
# channel's LEF changes in content. New timing views alone, such as a hold
# ECO inside the channel gives, are judged by the top's sign-off without a
# new layout.
$(eval $(call level_rules,dwarka_tqa,$(BUILD)/tqa_channel/abstract.done,\
	$$(call sources,dwarka_tqa_channel_lef,$$(wildcard $(CHANNEL_VIEWS)/tqa_channel.lef)) | $(BUILD)/tqa_channel/abstract_routed.done))

# STAGES AFTER PLACEMENT
# These stages read the level's backend.mk, which adds their settings to
# config.mk without making synthesis and placement stale.
orfs_backend = $(call orfs,$(1)) DESIGN_CONFIG=flow/$(1)/backend.mk

define backend_rules
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb \
		$$(call sources,$(1)_cts,flow/$(1)/backend.mk $$(wildcard flow/$(1)/pre_cts.tcl) flow/post_cts.tcl constraints/$(1).flow.sdc constraints/$(1).func.sdc)
	$$(call orfs_backend,$(1)) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$(call sources,$(1)_grt,flow/pre_global_route.tcl $$(wildcard flow/$(1)/pre_global_route.tcl))
	$$(call orfs_backend,$(1)) do-5_1_grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$(call orfs_backend,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$(call orfs_backend,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb $(2)
	$$(call orfs_backend,$(1)) do-gds

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1)
cts-$(1): $$($(1)_RESULTS)/4_cts.odb
grt-$(1): $$($(1)_RESULTS)/5_1_grt.odb
route-$(1): $$($(1)_RESULTS)/5_route.odb
final-$(1): $$($(1)_RESULTS)/6_final.odb
gds-$(1): $$($(1)_RESULTS)/6_final.gds
endef

$(eval $(call backend_rules,tqa_channel))
$(eval $(call backend_rules,dwarka_tqa,$(CHANNEL_GDS)))

# TIMING ECO
# Each level's release is its flow variant "eco": timing is repaired on the
# routed base variant against sign-off's own extraction of it, and the flow's
# detailed route, fill, final and GDS steps follow. The channel's stage
# repairs hold, and on its own global route sizes cells for setup
# (flow/tqa_channel/eco_hold.tcl); the top's repairs setup, hold, slew and
# its output port buffers (flow/dwarka_tqa/eco.tcl). After the detailed
# route, flow/antenna_pins.tcl puts a diode at each gate pin that the router's
# antenna ratio and the pin's own metal bring to 90% of the limit, and routes
# again. Arguments: the level, its ECO script, the sign-off variable that
# names the base layout, further variables of the ECO step, the GDS files
# that the level merges, the variables of flow/trunk_guides.tcl, which both
# the ECO and its route step read, further files that the ECO script runs
# (the top's flow/layer_rc.py). After the detailed route, both levels' route
# steps run flow/route_post.tcl: the diodes, then the trunks over the trunk
# report's allowance routed again (flow/trunk_reroute.tcl).
ROUTE_POST := flow/route_post.tcl flow/trunk_reroute.tcl flow/trunk_blocks.py
define eco_rules
$(1)_ECO := $(BUILD)/$(1)/$(ORFS_RESULTS)/$(1)/eco
$(1)_FINAL := $$($(1)_ECO)
$(1)_BASE_SIGNOFF := build/signoff/$(1)_base

$(BUILD)/$(1)/base_parasitics.done: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.gds
	signoff run signoff/$(1).toml --only parasitics -D $(3)=$$($(1)_RESULTS) \
		--out $$($(1)_BASE_SIGNOFF) -j 4
	touch $$@

# The trunk guide variables are written to a file, so that the stamps
# follow them too.
$$(shell mkdir -p $(BUILD)/stamps)
$$(file >$(BUILD)/stamps/$(1)_trunk_guides.vars,$(6))
$$($(1)_ECO)/5_1_grt.odb: $(BUILD)/$(1)/base_parasitics.done \
		$$(call sources,$(1)_eco,$(2) $(7) flow/trunk_guides.tcl $(BUILD)/stamps/$(1)_trunk_guides.vars)
	mkdir -p $$($(1)_ECO)
	$$(call orfs_backend,$(1)) FLOW_VARIANT=eco $(4) $(6) run RUN_SCRIPT=$(TQA_ROOT)/$(2) \
		RUN_LOG_NAME_STEM=5_0_eco ECO_SPEF_DIR=$(TQA_ROOT)/$$($(1)_BASE_SIGNOFF)/parasitics

$$($(1)_ECO)/5_route.odb: $$($(1)_ECO)/5_1_grt.odb $$(call sources,$(1)_eco_route,flow/antenna_pins.tcl \
		flow/trunk_guides.tcl $(BUILD)/stamps/$(1)_trunk_guides.vars $(ROUTE_POST))
	$$(call orfs_backend,$(1)) FLOW_VARIANT=eco \
		POST_DETAIL_ROUTE_TCL=$(TQA_ROOT)/flow/route_post.tcl $(6) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_ECO)/6_final.odb: $$($(1)_ECO)/5_route.odb
	$$(call orfs_backend,$(1)) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_ECO)/6_final.gds: $$($(1)_ECO)/6_final.odb $(5)
	$$(call orfs_backend,$(1)) FLOW_VARIANT=eco do-gds

.PHONY: eco-$(1)
eco-$(1): $$($(1)_ECO)/6_final.gds
endef

# LIBERTY OF THE ECO STAGES
# Each ECO repairs against both standard-cell revisions as corners of one
# session: slow and fast take the kit's files (0.1.4), on which the block
# ships, slow_platform and fast_platform the flow platform's copy (0.1.3),
# which sign-off reads. The top's corners add the channel's views.
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_STDCELL_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
ECO_LIB = $(1)/sg13g2_stdcell_$(2).lib \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(3)_*.lib) \
	$(if $(4),$(CHANNEL_VIEWS)/tqa_channel_$(3).lib)
eco_corners = CORNERS="slow fast slow_platform fast_platform" \
	SLOW_LIB_FILES="$(call ECO_LIB,$(KIT_STDCELL_LIBS),slow_1p08V_125C,slow,$(1))" \
	FAST_LIB_FILES="$(call ECO_LIB,$(KIT_STDCELL_LIBS),fast_1p32V_m40C,fast,$(1))" \
	SLOW_PLATFORM_LIB_FILES="$(call ECO_LIB,$(PLATFORM_LIBS),slow_1p08V_125C,slow,$(1))" \
	FAST_PLATFORM_LIB_FILES="$(call ECO_LIB,$(PLATFORM_LIBS),fast_1p32V_m40C,fast,$(1))"

$(eval $(call eco_rules,tqa_channel,flow/tqa_channel/eco_hold.tcl,FINAL,$(call eco_corners,),))
$(eval $(call eco_rules,dwarka_tqa,flow/dwarka_tqa/eco.tcl,FINAL,$(call eco_corners,top),$(CHANNEL_GDS),\
	TRUNK_GUIDES_KEEP_RUNS=1 TRUNK_GUIDES_PIN_ENDS=1 ECO_CHANNEL_ODB=$(tqa_channel_FINAL)/6_final.odb,\
	flow/layer_rc.py flow/dwarka_tqa/edge_blocks.py $(tqa_channel_FINAL)/6_final.odb))

# VIEWS OF A LEVEL
# flow/abstract.tcl writes a level's LEF and its Liberty view for one corner
# a session, slow, typical and fast in turn. Arguments: the ORFS command with
# its variables, the database stage, and the logs' name stem.
abstract_views = for corner in slow typ fast; do \
	$(1) run RUN_SCRIPT=$(TQA_ROOT)/flow/abstract.tcl ABSTRACT_STAGE=$(2) \
		CORNERS=$$corner RUN_LOG_NAME_STEM=$(3)_$$corner || exit 1; done

# CHANNEL ABSTRACT
# The top's synthesis reads the placed channel's views for its ports. Each
# Liberty view is written in a session with one corner loaded, since with both
# the fast view takes the slow clock-to-output.
$(BUILD)/tqa_channel/abstract.done: $(tqa_channel_RESULTS)/3_place.odb \
		$(call sources,tqa_channel_abstract,flow/abstract.tcl flow/abstract_lef.py)
	$(call abstract_views,$(call orfs,tqa_channel),3_place,abstract)
	touch $@

# ROUTED CHANNEL ABSTRACT
# The same views from the channel's released database and its extracted
# parasitics, in that variant's routed folder.
$(BUILD)/tqa_channel/abstract_routed.done: $(tqa_channel_FINAL)/6_final.odb $(tqa_channel_FINAL)/6_final.gds \
		$(call sources,tqa_channel_abstract_routed,flow/abstract.tcl flow/abstract_lef.py)
	$(call abstract_views,$(call orfs_backend,tqa_channel) FLOW_VARIANT=eco,6_final,abstract_routed)
	touch $@

.PHONY: abstract-routed-tqa_channel
abstract-routed-tqa_channel: $(BUILD)/tqa_channel/abstract_routed.done

# TOP HAND-OFF VIEWS
# The chip's views of the top, written as the channel's are: LEF and one
# Liberty file per corner, each in a session of its own, in the top's
# results under routed. The LEF writer gives the bounding box, so the notch
# is cut out of the LEF afterwards, which leaves it to the ADC block.
$(BUILD)/dwarka_tqa/abstract_routed.done: $(dwarka_tqa_FINAL)/6_final.odb \
		$(call sources,dwarka_tqa_abstract_routed,flow/abstract.tcl flow/abstract_lef.py flow/dwarka_tqa/notch_lef.py)
	$(call abstract_views,$(call orfs_backend,dwarka_tqa) FLOW_VARIANT=eco,6_final,abstract_routed)
	python3 flow/dwarka_tqa/notch_lef.py $(dwarka_tqa_FINAL)/routed/dwarka_tqa.lef $(BUILD)/dwarka_tqa/floorplan.mk
	touch $@

.PHONY: views-dwarka_tqa
views-dwarka_tqa: $(BUILD)/dwarka_tqa/abstract_routed.done

# STAGES OF BOTH LEVELS
.PHONY: synth floorplan place place-check
synth: synth-tqa_channel synth-dwarka_tqa
floorplan: floorplan-tqa_channel floorplan-dwarka_tqa
place: place-tqa_channel place-dwarka_tqa
place-check: place-check-tqa_channel place-check-dwarka_tqa

# CI
# The channel through global placement, held to its constraints, macros,
# supplies and floorplan targets.
.PHONY: ci-flow
ci-flow: place-check-tqa_channel

# FLOORPLAN CHECK TEST
# A channel floorplan with unmirrored SRAMs must fail the floorplan check on
# their orientation.
WRONG := $(BUILD)/tests/floorplan_wrong_orientation
WRONG_RESULTS := $(WRONG)/$(ORFS_RESULTS)/tqa_channel/base

.PHONY: test-check-floorplan
test-check-floorplan: $(tqa_channel_RESULTS)/1_synth.odb $(BUILD)/tqa_channel/floorplan.mk
	rm -rf $(WRONG) && mkdir -p $(WRONG_RESULTS)
	cp $(BUILD)/tqa_channel/floorplan.mk $(WRONG)/
	cp $(tqa_channel_RESULTS)/1_synth.odb $(tqa_channel_RESULTS)/1_synth.sdc $(WRONG_RESULTS)/
	$(call orfs,tqa_channel) WORK_HOME=$(WRONG) \
		MACRO_PLACEMENT_TCL=$(TQA_ROOT)/tests/cases/floorplan_wrong_orientation.tcl \
		do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	! $(call orfs,tqa_channel) WORK_HOME=$(WRONG) run RUN_SCRIPT=$(TQA_ROOT)/scripts/check_floorplan.py \
		CHECK_ODB=$(TQA_ROOT)/$(WRONG_RESULTS)/2_3_floorplan_tapcell.odb \
		CHECK_FLOORPLAN_ODB=$(TQA_ROOT)/$(WRONG_RESULTS)/2_3_floorplan_tapcell.odb \
		RUN_LOG_NAME_STEM=check_floorplan > $(WRONG)/check.log 2>&1
	grep -q "FAIL SRAM .* has orientation R0, not MX" $(WRONG)/check.log
	@echo "test-check-floorplan: the wrong orientation was rejected"

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/tqa_channel $(BUILD)/dwarka_tqa

# LANDING CHECKS
# The bench, coverage and mutants of each level, the channel through
# placement with its checks, the early sign-off of both levels, the four-state
# reset check, and the failing cases of the floorplan and four-state checks.
CI := build/ci

.PHONY: ci ci-function-tqa_channel ci-function-dwarka_tqa ci-early-tqa_channel ci-early-dwarka_tqa
ci: ci-function-tqa_channel ci-function-dwarka_tqa equiv test-equiv ci-flow ci-early-tqa_channel ci-early-dwarka_tqa test-check-floorplan xcheck test-xcheck
	@echo "ci: every landing check passed"

ci-function-tqa_channel:
	signoff run signoff/tqa_channel.toml --only lock,design,bench,coverage,mutants --out $(CI)/tqa_channel -j 4

ci-function-dwarka_tqa:
	signoff run signoff/dwarka_tqa.toml --only lock,design,bench,coverage,mutants --out $(CI)/dwarka_tqa -j 4

ci-early-tqa_channel: place-check-tqa_channel
	signoff run signoff/tqa_channel.toml --early $(tqa_channel_RESULTS)/3_place.odb --out $(CI)/tqa_channel.early -j 4

ci-early-dwarka_tqa: $(dwarka_tqa_RESULTS)/1_2_yosys.v
	signoff run signoff/dwarka_tqa.toml --early $(dwarka_tqa_RESULTS)/1_2_yosys.v --out $(CI)/dwarka_tqa.early -j 4

# MUTANT PROOFS
# Each channel mutant that survives the bench and that no input can bring to
# the ports is proved equal to the channel at the ports of the instances that
# absorb its change, with every other instance cut into free inputs. Mutant
# 104 shows only where clk_ring rises twice without a clk_core rise between,
# which the clocks' periods exclude, so its proof keeps that order.
EQUIV := build/equiv
EQUIV_MUTANTS := 17 92 99 102 104
EQUIV_UNITS_17 := u_compactor u_overflow_delay u_qualifier
EQUIV_UNITS_92 := u_ring
EQUIV_UNITS_99 := u_input u_detector u_compactor
EQUIV_UNITS_102 := 'g_div[2].u_div' u_sorter u_qualifier
EQUIV_UNITS_104 := u_regs u_former
EQUIV_RING_104 := 1

.PHONY: equiv test-equiv $(addprefix equiv-,$(EQUIV_MUTANTS))
equiv:
	$(MAKE) --no-print-directory -j 4 $(addprefix equiv-,$(EQUIV_MUTANTS))

$(addprefix equiv-,$(EQUIV_MUTANTS)): equiv-%:
	tests/equiv/run_equiv.sh tests/equiv/mutant_$*.patch $(EQUIV)/$* $(or $(EQUIV_RING_$*),0) $(EQUIV_UNITS_$*)

# The failing case is mutant 19 in the units and clocks of mutant 104. The
# sweep run kills it, and its proof must end in a counterexample.
test-equiv:
	mkdir -p $(EQUIV)
	! tests/equiv/run_equiv.sh tests/equiv/mutant_19.patch $(EQUIV)/19 $(EQUIV_RING_104) $(EQUIV_UNITS_104) \
		> $(EQUIV)/19.log 2>&1
	grep "^EQUIV" $(EQUIV)/19.log
	grep -q "^EQUIV FAIL mutant_19: counterexample" $(EQUIV)/19.log
	@echo "test-equiv: the observable mutant 19 was caught"

# LAYOUT PICTURES
# doc/layout_LEVEL.png are committed; this remakes them from the final
# layouts of both levels.
.PHONY: pictures
pictures: $(tqa_channel_FINAL)/6_final.odb $(dwarka_tqa_FINAL)/6_final.odb
	PICTURE_ODB=$(tqa_channel_FINAL)/6_final.odb PICTURE_PNG=doc/layout_tqa_channel.png \
		openroad -python -exit scripts/layout_picture.py
	PICTURE_ODB=$(dwarka_tqa_FINAL)/6_final.odb PICTURE_PNG=doc/layout_dwarka_tqa.png \
		openroad -python -exit scripts/layout_picture.py

# FOUR-STATE CHECK
# The failing case removes the reset of the skid buffer's head valid in a
# copy of the RTL, which must leave ro_valid unknown.
XCHECK := build/xcheck
XCHECK_BAD := $(XCHECK)/skid_valid_no_reset

.PHONY: xcheck test-xcheck
xcheck:
	tests/xcheck/run_xcheck.sh . $(XCHECK)/rtl

test-xcheck:
	rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)
	cp -r rtl designs $(XCHECK_BAD)/
	patch -d $(XCHECK_BAD) -p1 --no-backup-if-mismatch < tests/xcheck/skid_valid_no_reset.patch
	! tests/xcheck/run_xcheck.sh $(XCHECK_BAD) $(XCHECK_BAD)/sim > $(XCHECK_BAD)/check.log 2>&1
	grep "^XCHECK FAIL" $(XCHECK_BAD)/check.log
	grep -q "^XCHECK FAIL ro_valid = x" $(XCHECK_BAD)/check.log
	@echo "test-xcheck: the unknown ro_valid was caught"

# LAYOUT CHECKS
# Each check reads a level's databases, netlist and parasitics or its
# sign-off outputs, prints a line for each item and a last PASS or FAIL line,
# and fails when it can't read what it needs. Clock slew, flat timing, IR
# drop and current density read the sign-off's own export, parasitics and
# grid results, so they follow a full sign-off run of the level.
CHECKS := build/checks
SIGNOFF_OUT ?= build/signoff
LAYOUT_LEVELS := tqa_channel dwarka_tqa

# The top is timed flat with the routed channel in each partition, and its
# clock slew with the channel's timing views.
# Flat timing reads the netlists and per-corner extractions of the sign-off
# runs.
flat_channel = $(if $(filter dwarka_tqa,$(1)),CHECK_CHANNEL_NETLIST=$(SIGNOFF_OUT)/tqa_channel/layout/final.v \
	CHECK_CHANNEL_SPEF=$(SIGNOFF_OUT)/tqa_channel/parasitics/%CORNER%.spef)
block_views = $(if $(filter dwarka_tqa,$(1)),CHECK_BLOCK_VIEWS=$(CHANNEL_VIEWS))

define layout_checks
.PHONY: layout-checks-$(1) check-clock-trunks-$(1) check-clock-slew-$(1) check-flat-timing-$(1) \
	check-hold-area-$(1) check-ir-drop-$(1) check-current-density-$(1) check-channels-$(1) \
	check-antenna-strict-$(1)
layout-checks-$(1): check-clock-trunks-$(1) check-clock-slew-$(1) check-flat-timing-$(1) \
	check-hold-area-$(1) check-ir-drop-$(1) check-current-density-$(1) check-channels-$(1) \
	check-antenna-strict-$(1)

check-clock-trunks-$(1):
	openroad -python -no_splash -exit scripts/checks/clock_trunks.py $$($(1)_FINAL)/6_final.odb

check-clock-slew-$(1):
	CHECK_LEVEL=$(1) CHECK_SIGNOFF=$(SIGNOFF_OUT)/$(1) $(call block_views,$(1)) \
		sta -no_init -exit scripts/checks/clock_slew.tcl

check-flat-timing-$(1):
	CHECK_LEVEL=$(1) CHECK_NETLIST=$(SIGNOFF_OUT)/$(1)/layout/final.v \
		CHECK_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/%CORNER%.spef \
		$(call flat_channel,$(1)) sta -no_init -exit scripts/checks/flat_timing.tcl

check-hold-area-$(1):
	openroad -python -no_splash -exit scripts/checks/hold_area.py $$($(1)_FINAL)/6_final.odb

check-ir-drop-$(1):
	python3 scripts/checks/ir_drop.py signoff/$(1).limits.toml $(SIGNOFF_OUT)/$(1)/ir

check-current-density-$(1):
	openroad -python -no_splash -exit scripts/checks/current_density.py \
		$(SIGNOFF_OUT)/$(1)/layout/final.odb $(SIGNOFF_OUT)/$(1)/ir

check-channels-$(1):
	openroad -python -no_splash -exit scripts/checks/channels.py \
		$$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/3_place.odb

check-antenna-strict-$(1):
	python3 scripts/checks/antenna_strict.py $$($(1)_FINAL)/6_final.gds $(1) $(CHECKS)/antenna_strict_$(1)
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_checks,$(level))))

# LAYOUT CHECK TESTS
# Each check fails once on a bad copy of the channel's data (and of the
# top's placed database for the channels; a kit inverter for the strict
# antenna check), and the log must give the planted reason.
.PHONY: test-layout-checks test-check-clock-trunks test-check-clock-slew test-check-flat-timing \
	test-check-hold-area test-check-ir-drop test-check-current-density test-check-channels \
	test-check-antenna-strict
test-layout-checks: test-check-clock-trunks test-check-clock-slew test-check-flat-timing \
	test-check-hold-area test-check-ir-drop test-check-current-density test-check-channels \
	test-check-antenna-strict
	@echo "test-layout-checks: every layout check failed on its bad input"

# The root trunk clk_core without its rule.
test-check-clock-trunks:
	rm -rf $(CHECKS)/clock_trunks && mkdir -p $(CHECKS)/clock_trunks
	openroad -python -no_splash -exit tests/checks/drop_trunk_rule.py \
		$(tqa_channel_FINAL)/6_final.odb $(CHECKS)/clock_trunks/6_final.odb
	! openroad -python -no_splash -exit scripts/checks/clock_trunks.py $(CHECKS)/clock_trunks/6_final.odb \
		> $(CHECKS)/clock_trunks/check.log 2>&1
	grep -q "^FAIL clk_core: .*; no rule; lacks a rule of 0.40 um width and 0.42 um spacing" \
		$(CHECKS)/clock_trunks/check.log
	@echo "test-check-clock-trunks: the trunk without its rule was caught"

# The buffer that drives the widest clock net swapped for sg13g2_buf_1, with
# the sign-off's parasitics.
test-check-clock-slew:
	rm -rf $(CHECKS)/clock_slew && mkdir -p $(CHECKS)/clock_slew/layout
	ln -s $(CURDIR)/$(SIGNOFF_OUT)/tqa_channel/parasitics $(CHECKS)/clock_slew/parasitics
	CHECK_SOURCE_ODB=$(SIGNOFF_OUT)/tqa_channel/layout/final.odb \
		CHECK_TARGET_NETLIST=$(CHECKS)/clock_slew/layout/final.v \
		openroad -no_splash -exit tests/checks/weak_trunk_driver.tcl
	! CHECK_LEVEL=tqa_channel CHECK_SIGNOFF=$(CHECKS)/clock_slew sta -no_init -exit scripts/checks/clock_slew.tcl \
		> $(CHECKS)/clock_slew/check.log 2>&1
	grep -Eq "^FAIL slow func (kit|platform) clk_[a-z]+: .* worst slew (0\.[5-9]|[1-9])" $(CHECKS)/clock_slew/check.log
	@echo "test-check-clock-slew: the slow clock edge was caught"

# A delay cell in front of the sample register u_input/out_samples[50].
test-check-flat-timing:
	rm -rf $(CHECKS)/flat_timing && mkdir -p $(CHECKS)/flat_timing
	CHECK_SOURCE_ODB=$(tqa_channel_FINAL)/6_final.odb CHECK_TARGET_NETLIST=$(CHECKS)/flat_timing/6_final.v \
		openroad -no_splash -exit tests/checks/slow_sample_input.tcl
	! CHECK_LEVEL=tqa_channel CHECK_NETLIST=$(CHECKS)/flat_timing/6_final.v \
		CHECK_SPEF=$(tqa_channel_FINAL)/6_final.spef sta -no_init -exit scripts/checks/flat_timing.tcl \
		> $(CHECKS)/flat_timing/check.log 2>&1
	grep -q "^FAIL slow func kit setup: WNS -.* at u_input/out_samples\\[50\\]" $(CHECKS)/flat_timing/check.log
	grep -q "^FAIL slow func platform setup: WNS -.* at u_input/out_samples\\[50\\]" $(CHECKS)/flat_timing/check.log
	@echo "test-check-flat-timing: the negative setup slack was caught"

# 1,600 more hold delay cells.
test-check-hold-area:
	rm -rf $(CHECKS)/hold_area && mkdir -p $(CHECKS)/hold_area
	openroad -python -no_splash -exit tests/checks/add_hold_cells.py \
		$(tqa_channel_FINAL)/6_final.odb $(CHECKS)/hold_area/6_final.odb
	! openroad -python -no_splash -exit scripts/checks/hold_area.py $(CHECKS)/hold_area/6_final.odb \
		> $(CHECKS)/hold_area/check.log 2>&1
	grep -q "^hold_area tqa_channel: FAIL, .* of hold cells is" $(CHECKS)/hold_area/check.log
	@echo "test-check-hold-area: the excess of hold cells was caught"

# One VDD node lowered to 1.185 V, a drop of 1.25%.
test-check-ir-drop:
	rm -rf $(CHECKS)/ir_drop && mkdir -p $(CHECKS)/ir_drop/ir
	cp $(SIGNOFF_OUT)/tqa_channel/ir/VSS.voltage.csv $(CHECKS)/ir_drop/ir/
	awk -F, -v OFS=, 'NR == 2 {$$6 = "1.185000"} {print}' $(SIGNOFF_OUT)/tqa_channel/ir/VDD.voltage.csv \
		> $(CHECKS)/ir_drop/ir/VDD.voltage.csv
	! python3 scripts/checks/ir_drop.py signoff/tqa_channel.limits.toml $(CHECKS)/ir_drop/ir \
		> $(CHECKS)/ir_drop/check.log 2>&1
	grep -q "^FAIL VDD drop 15.00 mV (1.250% " $(CHECKS)/ir_drop/check.log
	@echo "test-check-ir-drop: the lowered VDD node was caught"

# One Metal1 segment of VDD carrying 2 mA.
test-check-current-density:
	rm -rf $(CHECKS)/current_density && mkdir -p $(CHECKS)/current_density/ir
	cp $(SIGNOFF_OUT)/tqa_channel/ir/VSS.current.csv $(CHECKS)/current_density/ir/
	awk -F, -v OFS=, 'NR == 2 {$$7 = "2.000e-03"} {print}' $(SIGNOFF_OUT)/tqa_channel/ir/VDD.current.csv \
		> $(CHECKS)/current_density/ir/VDD.current.csv
	! openroad -python -no_splash -exit scripts/checks/current_density.py \
		$(SIGNOFF_OUT)/tqa_channel/layout/final.odb $(CHECKS)/current_density/ir \
		> $(CHECKS)/current_density/check.log 2>&1
	grep -q "^FAIL Metal1: worst [0-9.]*% of 1.0 mA/um, 2.0000 mA" $(CHECKS)/current_density/check.log
	@echo "test-check-current-density: the overloaded Metal1 segment was caught"

# The top's trigger log SRAMs 15 um further south, which widens the plain
# channel under u_ch1 to 45.24 um. Then the channel without the logic cells
# of a 100 um stretch above its east SRAM, whose rows keep only tie cells.
test-check-channels:
	rm -rf $(CHECKS)/channels && mkdir -p $(CHECKS)/channels
	openroad -python -no_splash -exit tests/checks/move_log_srams.py \
		$(dwarka_tqa_RESULTS)/3_place.odb $(CHECKS)/channels/3_place.odb
	! openroad -python -no_splash -exit scripts/checks/channels.py \
		$(dwarka_tqa_RESULTS)/2_floorplan.odb $(CHECKS)/channels/3_place.odb > $(CHECKS)/channels/check.log 2>&1
	grep -q "^FAIL plain channel u_ch1 to u_log/u_ram/u_ram_lo: 45.24 um" $(CHECKS)/channels/check.log
	openroad -python -no_splash -exit tests/checks/clear_band_logic.py \
		$(tqa_channel_RESULTS)/3_place.odb $(CHECKS)/channels/tqa_channel_3_place.odb
	! openroad -python -no_splash -exit scripts/checks/channels.py $(tqa_channel_RESULTS)/2_floorplan.odb \
		$(CHECKS)/channels/tqa_channel_3_place.odb > $(CHECKS)/channels/check_stretch.log 2>&1
	grep -q "^FAIL plain channel u_ring/u_ram/u_ram_hi to the core's north edge: 407.35 um at x .* rows without logic" \
		$(CHECKS)/channels/check_stretch.log
	@echo "test-check-channels: the wide plain channel and the logic-free stretch were caught"

# A kit inverter whose input carries 1,000 um of Metal1 and no diode.
test-check-antenna-strict:
	rm -rf $(CHECKS)/antenna_strict && mkdir -p $(CHECKS)/antenna_strict
	$(PYTHON_EXE) tests/checks/antenna_gate.py $(CHECKS)/antenna_strict/antenna_gate.gds
	! python3 scripts/checks/antenna_strict.py $(CHECKS)/antenna_strict/antenna_gate.gds antenna_gate \
		$(CHECKS)/antenna_strict/out > $(CHECKS)/antenna_strict/check.log 2>&1
	grep -q "^FAIL gate at .*Ant.b_Metal1" $(CHECKS)/antenna_strict/check.log
	@echo "test-check-antenna-strict: the long Metal1 wire on the gate was caught"

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level with
# its release bars, and the project's own checks with their failing cases.
# Each step runs, and the target fails at the end if any of them failed. It
# runs outside CI. SIGNOFF_FLAGS= (empty) gives a plain sign-off run.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --release
OWN_CHECKS := layout-checks-tqa_channel layout-checks-dwarka_tqa scan-shift xcheck \
	check-func-scan-out check-func-scan-in check-coupling test-layout-checks test-scan-shift \
	test-xcheck test-check-func-scan-out test-check-func-scan-in test-check-coupling

# The own checks' make is named through OWN_CHECKS_MAKE, not $(MAKE) itself:
# make runs a recipe line that names $(MAKE) even under -n, and a dry run of
# this target with SIGNOFF_FLAGS=--record once ran both sign-off commands
# and rewrote runs/signoff.csv. Sign-off refuses --record with --release,
# so a new record is written by a run with SIGNOFF_FLAGS=--record and then
# judged by one with the default --release.
OWN_CHECKS_MAKE = $(MAKE)

.PHONY: signoff check-func-scan-out test-check-func-scan-out check-func-scan-in test-check-func-scan-in
signoff: eco-tqa_channel abstract-routed-tqa_channel eco-dwarka_tqa views-dwarka_tqa
	status=0; \
	signoff run signoff/tqa_channel.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tqa_channel -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/dwarka_tqa.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dwarka_tqa -j $(SIGNOFF_JOBS) || status=1; \
	$(OWN_CHECKS_MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# SCAN SHIFT
# The top's chains run through the four channels, so the shift reads the
# released netlists of both levels and the chain orders that their base
# variants stitched, which the ECOs keep.
tqa_channel_REPORTS := $(BUILD)/tqa_channel/reports/ihp-sg13g2/tqa_channel/base
dwarka_tqa_REPORTS := $(BUILD)/dwarka_tqa/reports/ihp-sg13g2/dwarka_tqa/base
SCAN_INPUTS = $(dwarka_tqa_FINAL)/6_final.v $(dwarka_tqa_REPORTS)/scan_chains.txt \
	$(tqa_channel_FINAL)/6_final.v $(tqa_channel_REPORTS)/scan_chains.txt
SCAN := build/scan
SCAN_CROSSED := $(SCAN)/crossed

.PHONY: scan-shift test-scan-shift
scan-shift:
	tests/scan/run_shift.sh dwarka_tqa $(SCAN)/shift $(SCAN_INPUTS)

# CHANNEL SCAN OUTPUTS IN FUNC
# The top's sign-off sets the channels' scan outputs to 0 in func, which
# their timing views can't derive; this proves it on the channel's netlist.
# The failing case turns the AND that gates scan_out[0] into an OR.
check-func-scan-out:
	tests/scan/func_scan_out.sh $(tqa_channel_FINAL)/6_final.v $(SCAN)/func_scan_out

test-check-func-scan-out:
	rm -rf $(SCAN)/func_scan_out_bad && mkdir -p $(SCAN)/func_scan_out_bad
	sed 's/sg13g2_and2_1 scan_out_gate_0 /sg13g2_or2_1 scan_out_gate_0 /' $(tqa_channel_FINAL)/6_final.v \
		> $(SCAN)/func_scan_out_bad/6_final.v
	grep -q "sg13g2_or2_1 scan_out_gate_0 " $(SCAN)/func_scan_out_bad/6_final.v
	! tests/scan/func_scan_out.sh $(SCAN)/func_scan_out_bad/6_final.v $(SCAN)/func_scan_out_bad \
		> $(SCAN)/func_scan_out_bad/check.log 2>&1
	grep -q "^FUNC SCAN OUT FAIL: scan_out" $(SCAN)/func_scan_out_bad/check.log
	@echo "test-check-func-scan-out: the ungated scan output was caught"

# TOP SCAN INPUTS IN FUNC
# The top's func constraints make the paths from the scan inputs false, since
# they reach no register, macro or output while scan_en and test_mode are 0;
# this proves it on both levels' released netlists. The failing case ties the
# top's scan_en buffers high, wherever the netlist writer puts their input pin.
check-func-scan-in:
	tests/scan/func_scan_in.sh $(dwarka_tqa_FINAL)/6_final.v $(tqa_channel_FINAL)/6_final.v $(SCAN)/func_scan_in

test-check-func-scan-in:
	rm -rf $(SCAN)/func_scan_in_bad && mkdir -p $(SCAN)/func_scan_in_bad
	sed 's/[.]A(scan_en)\([,)]\)/.A(1'"'"'b1)\1/' $(dwarka_tqa_FINAL)/6_final.v > $(SCAN)/func_scan_in_bad/6_final.v
	grep -q "[.]A(1'b1)[,)]" $(SCAN)/func_scan_in_bad/6_final.v
	! tests/scan/func_scan_in.sh $(SCAN)/func_scan_in_bad/6_final.v $(tqa_channel_FINAL)/6_final.v \
		$(SCAN)/func_scan_in_bad > $(SCAN)/func_scan_in_bad/check.log 2>&1
	grep -q "^FUNC SCAN IN FAIL: scan_in reaches" $(SCAN)/func_scan_in_bad/check.log
	@echo "test-check-func-scan-in: the scan enable tied high was caught"

# The failing case swaps the scan inputs of two of the top's own flops in
# chains 0 and 1, which must break both flushes and leave chain 2's intact.
test-scan-shift:
	rm -rf $(SCAN_CROSSED) && mkdir -p $(SCAN_CROSSED)
	tests/scan/cross_link.py $(dwarka_tqa_FINAL)/6_final.v $(dwarka_tqa_REPORTS)/scan_chains.txt \
		$(SCAN_CROSSED)/6_final.v
	! SCAN_RUNS=flush tests/scan/run_shift.sh dwarka_tqa $(SCAN_CROSSED)/sim $(SCAN_CROSSED)/6_final.v \
		$(wordlist 2,4,$(SCAN_INPUTS)) > $(SCAN_CROSSED)/check.log 2>&1
	grep "^SCAN FAIL" $(SCAN_CROSSED)/check.log
	grep -q "^SCAN FAIL chain 0 flush: " $(SCAN_CROSSED)/check.log
	grep -q "^SCAN FAIL chain 1 flush: " $(SCAN_CROSSED)/check.log
	grep -q "^SCAN PASS chain 2 flush: " $(SCAN_CROSSED)/check.log
	@echo "test-scan-shift: the crossed scan link was caught"

include scripts/handoff/handoff.mk
include scripts/checks/coupling.mk
