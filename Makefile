# ----------------------------------------------------------------
# Makefile  Flow stages, checks and sign-off of ici_canceller
# ----------------------------------------------------------------

DESIGN      := ici_canceller
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/$(DESIGN)
CONFIG      := signoff/$(DESIGN).toml
THREADS     := 8

OPENROAD    := openroad -exit -no_init -threads $(THREADS)
YOSYS       := yosys
SIGNOFF     := signoff run $(CONFIG)

export BUILD_DIR DESIGN_JSON

include scripts/checks.mk
include eco/eco.mk
include grade/grade.mk

.PHONY: all synth floorplan place cts route final views ci signoff check-floorplan \
        ci-function ci-model ci-xprop ci-xprop-case ci-flow ci-early ci-floorplan ci-floorplan-case FORCE
.DELETE_ON_ERROR:

all: final

# ================================================================
# Stage inputs
# ================================================================
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SETTINGS  := flow/settings.tcl flow/common.tcl constraints/func.sdc constraints/flow.sdc
# A speed grade's settings and period join every stage's inputs.
GRADE     ?=
GRADE_SETTINGS := $(if $(GRADE),grade/$(GRADE)/settings.tcl grade/$(GRADE)/period.sdc)
SETTINGS  += $(GRADE_SETTINGS)
export GRADE

SYNTH_INPUTS     := flow/synth.tcl flow/abc.script flow/settings.tcl $(GRADE_SETTINGS) $(DESIGN_JSON) $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl $(SETTINGS) $(BUILD_DIR)/1_synth.v
MACROS_INPUTS    := flow/macros.tcl $(SETTINGS) $(BUILD_DIR)/2_1_floorplan.odb
PINS_INPUTS      := flow/pins.tcl flow/pins/south.order flow/pins/west.order $(SETTINGS) $(BUILD_DIR)/2_2_macros.odb
GRID_INPUTS      := flow/grid.tcl $(SETTINGS) $(BUILD_DIR)/2_3_pins.odb
GLOBAL_INPUTS    := flow/global_place.tcl flow/scan_stitch.tcl $(SETTINGS) $(BUILD_DIR)/2_4_grid.odb
DETAIL_INPUTS    := flow/detail_place.tcl $(SETTINGS) $(BUILD_DIR)/3_1_global_place.odb
CTS_INPUTS       := flow/cts.tcl $(SETTINGS) $(BUILD_DIR)/3_2_detail_place.odb
ROUTE_INPUTS     := flow/route.tcl flow/routing.tcl $(SETTINGS) $(BUILD_DIR)/4_cts.odb
REPAIR_INPUTS    := flow/route_repair.tcl flow/routing.tcl flow/extract.tcl $(SETTINGS) $(BUILD_DIR)/5_1_route.odb
LAST_INPUTS      := flow/route_last.tcl flow/clock_balance.tcl flow/routing.tcl flow/extract.tcl $(SETTINGS) $(BUILD_DIR)/5_2_route.odb
FINAL_INPUTS     := flow/final.tcl flow/routing.tcl flow/gds.py $(SETTINGS) $(BUILD_DIR)/5_route.odb

# A stage is redone when the content of its inputs changes. Each stamp
# holds a hash of the inputs and is rewritten only when the hash differs.
define stamp
	@mkdir -p $(BUILD_DIR)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(DESIGN_JSON) $(THREADS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage script and shows the end of its log on failure.
define run_stage
	@echo "== $(1)"
	@$(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -40 $(BUILD_DIR)/logs/$(1).log; exit 1; }
	@grep -h "setup wns" $(BUILD_DIR)/logs/$(1).log || true
endef

# ================================================================
# Synthesis
# ================================================================
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.stamp: $(SYNTH_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)
	@cat $(BUILD_DIR)/reports/synth_counts.txt

# ================================================================
# Floorplan, macros, pins and grid
# ================================================================
floorplan: $(BUILD_DIR)/2_4_grid.odb

$(BUILD_DIR)/2_1_floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/2_1_floorplan.stamp
	$(call run_stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/2_2_macros.stamp: $(MACROS_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/2_2_macros.odb: $(BUILD_DIR)/2_2_macros.stamp
	$(call run_stage,2_2_macros,$(OPENROAD) flow/macros.tcl)

$(BUILD_DIR)/2_3_pins.stamp: $(PINS_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/2_3_pins.odb: $(BUILD_DIR)/2_3_pins.stamp
	$(call run_stage,2_3_pins,$(OPENROAD) flow/pins.tcl)

$(BUILD_DIR)/2_4_grid.stamp: $(GRID_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/2_4_grid.odb: $(BUILD_DIR)/2_4_grid.stamp
	$(call run_stage,2_4_grid,$(OPENROAD) flow/grid.tcl)

# ================================================================
# Placement
# ================================================================
place: $(BUILD_DIR)/3_2_detail_place.odb

$(BUILD_DIR)/3_1_global_place.stamp: $(GLOBAL_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/3_1_global_place.stamp
	$(call run_stage,3_1_global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD_DIR)/3_2_detail_place.stamp: $(DETAIL_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/3_2_detail_place.odb: $(BUILD_DIR)/3_2_detail_place.stamp
	$(call run_stage,3_2_detail_place,$(OPENROAD) flow/detail_place.tcl)

# ================================================================
# Clock tree, routing and GDS
# ================================================================
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/4_cts.stamp: $(CTS_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp
	$(call run_stage,4_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD_DIR)/5_1_route.stamp: $(ROUTE_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/5_1_route.odb: $(BUILD_DIR)/5_1_route.stamp
	$(call run_stage,5_1_route,$(OPENROAD) flow/route.tcl)

$(BUILD_DIR)/5_2_repair.stamp: $(REPAIR_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_2_repair.stamp
	$(call run_stage,5_2_repair,$(OPENROAD) flow/route_repair.tcl)

$(BUILD_DIR)/5_3_last.stamp: $(LAST_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_3_last.stamp
	$(call run_stage,5_3_last,$(OPENROAD) flow/route_last.tcl)
	@grep -h -E "^(buffers added|hold cells)" $(BUILD_DIR)/reports/5_route.txt

$(BUILD_DIR)/6_final.stamp: $(FINAL_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.stamp
	$(call run_stage,6_final,$(OPENROAD) flow/final.tcl)

# ================================================================
# Hand-off views
# ================================================================
# One session a corner, so that each timing model holds only its own
# corner's delays.
VIEW_CORNERS := slow typ fast

# Views of one revision, from its 6_final.gds: $(1) is the revision's
# build folder, $(2) the speed grade, if any.
define revision_views
$(1)/7_views.stamp: flow/views.tcl flow/settings.tcl constraints/func.sdc $(if $(2),grade/$(2)/settings.tcl grade/$(2)/period.sdc) \
        $(1)/6_final.gds FORCE
	$$(stamp)
$(1)/views/$(DESIGN).lef: $(1)/7_views.stamp
	@mkdir -p $(1)/logs
	@for corner in $(VIEW_CORNERS); do \
	    echo "== 7_views_$$$$corner ($(1))"; \
	    GRADE=$(2) BUILD_DIR=$(1) VIEW_CORNER=$$$$corner $(OPENROAD) flow/views.tcl > $(1)/logs/7_views_$$$$corner.log 2>&1 \
	        || { tail -40 $(1)/logs/7_views_$$$$corner.log; exit 1; }; \
	done
endef

$(eval $(call revision_views,$(BUILD_DIR),$(GRADE)))

views: $(BUILD_DIR)/views/$(DESIGN).lef

# ================================================================
# Hand-off
# ================================================================
# The base revision and the final one, which carries both ECOs. Each
# gets its GDS, netlist, abstract, Liberty and SPEF at every corner, the
# SDC of both modes and the pin order.
FINAL_DIR   ?= build/eco/rounding
HANDOFF_DIR := build/handoff

$(eval $(call revision_views,$(FINAL_DIR)))
$(eval $(call revision_views,$(ECO_DIR)/erasure))
ifeq ($(GRADE),)
$(eval $(call revision_views,$(G16_DIR),g16))
endif

define handoff_copy
	@rm -rf $(HANDOFF_DIR)/$(2)
	@mkdir -p $(HANDOFF_DIR)/$(2)
	cp $(1)/6_final.gds $(HANDOFF_DIR)/$(2)/$(DESIGN).gds
	cp $(1)/6_final.v $(HANDOFF_DIR)/$(2)/$(DESIGN).v
	cp $(1)/views/$(DESIGN).lef $(1)/views/*.lib $(1)/views/*.spef $(HANDOFF_DIR)/$(2)/
	cp constraints/func.sdc constraints/shift.sdc flow/pins/south.order flow/pins/west.order $(HANDOFF_DIR)/$(2)/
endef

.PHONY: handoff handoff-base handoff-final handoff-g16
handoff: handoff-base handoff-final handoff-g16

handoff-base: $(BUILD_DIR)/views/$(DESIGN).lef
	$(call handoff_copy,$(BUILD_DIR),base)

handoff-final: $(FINAL_DIR)/views/$(DESIGN).lef
	$(call handoff_copy,$(FINAL_DIR),final)

handoff-g16: $(G16_DIR)/views/$(DESIGN).lef
	$(call handoff_copy,$(G16_DIR),g16)
	cp grade/g16/period.sdc $(HANDOFF_DIR)/g16/

# ================================================================
# Floorplan and scan check
# ================================================================
PLACED      ?= $(BUILD_DIR)/3_2_detail_place.odb
CHECK_CASE  := tests/cases/floorplan_west_bin.order

check-floorplan: $(PLACED)
	PLACED=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# ================================================================
# Continuous integration
# ================================================================
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci-function

ci-model:
	python3 model/test_model.py

ci-xprop:
	scripts/xprop.sh

# The check must flag a reset to an unknown value on bin_ready.
XPROP_CASE := tests/cases/xprop_unknown_reset.sed
ci-xprop-case:
	@rm -rf build/xprop-case && mkdir -p build/xprop-case
	@cp rtl/*.sv build/xprop-case/
	@sed -i -f $(XPROP_CASE) build/xprop-case/bin_writer.sv
	@! scripts/xprop.sh "$$(python3 -c 'import json; print(" ".join(f.replace("rtl/", "build/xprop-case/") for f in json.load(open("$(DESIGN_JSON)"))["files"]))')" \
	    > build/xprop-case.log 2>&1
	@grep -q "XPROP FAIL" build/xprop-case.log
	@echo "the check rejects $(XPROP_CASE)"

ci-flow: $(BUILD_DIR)/3_2_detail_place.odb

ci-early:
	$(SIGNOFF) --early $(PLACED) --out build/signoff-ci-early

ci-floorplan:
	PLACED=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a pin order that puts a bin input on the west edge.
ci-floorplan-case:
	@! PLACED=$(PLACED) PIN_ORDER_WEST=$(CHECK_CASE) $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/logs/check_floorplan_case.log 2>&1
	@grep -q "FAIL pin sides" $(BUILD_DIR)/logs/check_floorplan_case.log
	@echo "the check rejects $(CHECK_CASE)"

ci:
	@passed=0; failed=0; \
	for step in ci-function ci-model ci-xprop ci-xprop-case check-pins check-pins-case check-loop-case check-antenna-gds-case ci-flow ci-early ci-floorplan ci-floorplan-case; do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "PASS $$step"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ================================================================
# Sign-off
# ================================================================
# Each revision is judged as soon as its GDS and views are built: the
# base's sign-off runs while the ECOs are made on its routed database,
# and the erasure revision's while the rounding ECO is made. So at most
# two sign-off runs overlap, and only early in the second: three side by
# side on this machine's 47 GB ran out of memory in their DRC (R17).
# A sign-off run takes seven cores and an ECO stage eight threads.
# Each revision's own checks follow its sign-off
# run, since the clock and reserve checks read its parasitics; the bad
# inputs of the own checks run once, on the base, and that of the ECO
# leaf check on the erasure revision. The ECO leaf check of each change
# reads its start revision's parasitics too. A revision's summary names
# every step that failed.
REVISIONS     := base erasure rounding g16
SIGNOFF_CORES := 7
OWN_CHECKS    := check-scan check-utilization check-clocks check-reserves check-reserves-listed check-pins check-antenna-gds
OWN_CASES     := check-scan-case check-utilization-case check-clocks-case check-reserves-case check-reserves-listed-case \
                 check-pins-case check-loop-case check-antenna-gds-case

# make signoff applies the release bars (--release): nothing may be open,
# every figure must lie within 2% of runs/signoff.csv (the record check),
# and on a block of over 10,000 cells the kit's extra DRC rules are left
# out. signoff refuses --record with --release, so figures are written to
# runs/signoff.csv by a run of their own (make signoff-record). A side run
# clears SIGNOFF_FLAGS.
SIGNOFF_FLAGS ?= --release

# Per revision: configuration, sign-off folder, routed build, checks
# folder, design description and the reserves that its ECO spends.
rev_config_base      := $(CONFIG)
rev_config_erasure   := signoff/$(DESIGN)_erasure.toml
rev_config_rounding  := signoff/$(DESIGN)_rounding.toml
rev_config_g16       := signoff/$(DESIGN)_g16.toml
rev_out_base         := build/signoff-$(DESIGN)
rev_out_erasure      := build/signoff-$(DESIGN)-erasure
rev_out_rounding     := build/signoff-$(DESIGN)-rounding
rev_out_g16          := build/signoff-$(DESIGN)-g16
rev_build_base       := $(BUILD_DIR)
rev_build_erasure    := $(ECO_DIR)/erasure
rev_build_rounding   := $(ECO_DIR)/rounding
rev_build_g16        := $(G16_DIR)
rev_checks_base      := build/checks
rev_checks_erasure   := build/checks-erasure
rev_checks_rounding  := build/checks-rounding
rev_checks_g16       := build/checks-g16
rev_design_base      := $(DESIGN_JSON)
rev_design_erasure   := $(ECO_DIR)/erasure/src/design.json
rev_design_rounding  := $(ECO_DIR)/rounding/src/design.json
rev_design_g16       := $(G16_DESIGN)
rev_reserves_base    :=
rev_reserves_erasure := LOOP_RESERVE=0
rev_reserves_rounding:= LOOP_RESERVE=0 ROUNDING_RESERVE=0
rev_reserves_g16     := GRADE=g16 LOOP_RESERVE=0 ROUNDING_RESERVE=0 CLOCK_WINDOW=0.2
rev_inputs_base      := $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/views/$(DESIGN).lef
rev_inputs_erasure   := $(ECO_DIR)/erasure/6_final.gds $(ECO_DIR)/erasure/views/$(DESIGN).lef
rev_inputs_rounding  := $(ECO_DIR)/rounding/6_final.gds $(ECO_DIR)/rounding/views/$(DESIGN).lef
rev_inputs_g16       := $(G16_DIR)/6_final.gds $(G16_DIR)/views/$(DESIGN).lef $(FINAL_DIR)/views/$(DESIGN).lef
rev_steps_base       := $(OWN_CHECKS) $(OWN_CASES)
rev_steps_erasure    := $(OWN_CHECKS) check-eco-leaves check-eco-leaves-case
rev_steps_rounding   := $(OWN_CHECKS) check-eco-leaves
rev_steps_g16        := $(OWN_CHECKS) check-views
rev_leaves_base      :=
rev_leaves_erasure   := ECO_SUMMARY=$(ECO_DIR)/erasure/summary.txt START_ROUTED=$(BUILD_DIR)/6_final.odb \
                        START_PARASITICS=$(rev_out_base)/parasitics
rev_leaves_g16       := VIEWS_REFERENCE=$(FINAL_DIR)/views VIEWS_CANDIDATE=$(G16_DIR)/views
rev_leaves_rounding  := ECO_SUMMARY=$(ECO_DIR)/rounding/summary.txt START_ROUTED=$(ECO_DIR)/erasure/6_final.odb \
                        START_PARASITICS=$(rev_out_erasure)/parasitics

SIGNED_REVISIONS ?= $(REVISIONS)
SIGNOFF_GOALS    ?=

signoff:
	@rm -f $(foreach r,$(SIGNED_REVISIONS),build/signoff-summary-$(r).txt)
	@$(MAKE) --no-print-directory -k -j 3 $(addprefix signoff-revision-,$(SIGNED_REVISIONS)) $(SIGNOFF_GOALS); status=$$?; \
	echo "== sign-off summary"; cat $(foreach r,$(SIGNED_REVISIONS),build/signoff-summary-$(r).txt) 2>/dev/null; \
	for r in $(SIGNED_REVISIONS); do [ -f build/signoff-summary-$$r.txt ] || { echo "$$r: no summary"; status=1; }; done; \
	exit $$status

# The same work in two parts, for a grade whose record row comes from a
# build of its own: the release revisions with the grade's layout and
# views, then the grade's sign-off in the same build folder.
.PHONY: signoff-release signoff-grade
signoff-release:
	@$(MAKE) --no-print-directory signoff SIGNED_REVISIONS="base erasure rounding" SIGNOFF_GOALS=g16-views
signoff-grade:
	@$(MAKE) --no-print-directory signoff SIGNED_REVISIONS=g16

# One revision: its sign-off run, then its own checks with its folders.
# A failed own check whose step and revision key a row of signoff/pending
# is reported as a listed miss and does not fail the revision.
# checks-revision-X runs only the own checks, on a revision whose
# sign-off run has written its parasitics. $(2) is the list of steps,
# $(3) the summary file.
define revision_steps
	@passed=0; failed=0; failures=; missed=; \
	for step in $(2); do \
	    if [ $$$$step = signoff-run-$(1) ]; then \
	        $$(MAKE) --no-print-directory $$$$step; \
	    else \
	        $$(rev_reserves_$(1)) REVISION=$(1) $$(MAKE) --no-print-directory $$$$step \
	            ROUTED=$$(rev_build_$(1))/6_final.odb SCAN_SOURCE=$$(rev_build_$(1))/6_final.v \
	            SCAN_DATABASE=$$(rev_build_$(1))/6_final.odb CHECKS_DIR=$$(rev_checks_$(1)) \
	            PARASITICS=$$(rev_out_$(1))/parasitics PIN_DESIGN=$$(rev_design_$(1)) $$(rev_leaves_$(1)); \
	    fi && passed=$$$$((passed + 1)) || { \
	        if grep -q "^$$$$step-$(1) " signoff/pending; then missed="$$$$missed $$$$step"; \
	        else failed=$$$$((failed + 1)); failures="$$$$failures $$$$step"; fi; }; \
	done; \
	echo "$(1): $$$$passed passed, $$$$failed failed$$$${failures:+:$$$$failures}$$$${missed:+, missed as listed in signoff/pending:$$$$missed}" > $(3); \
	cat $(3); test $$$$failed -eq 0
endef

define signoff_revision
.PHONY: signoff-revision-$(1) signoff-run-$(1) checks-revision-$(1)
signoff-revision-$(1): $$(rev_inputs_$(1))
$(call revision_steps,$(1),signoff-run-$(1) $$(rev_steps_$(1)),build/signoff-summary-$(1).txt)

checks-revision-$(1):
$(call revision_steps,$(1),$$(rev_steps_$(1)),build/checks-summary-$(1).txt)

signoff-run-$(1):
	signoff run $$(rev_config_$(1)) -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS) --out $$(rev_out_$(1))
endef

$(foreach r,$(REVISIONS),$(eval $(call signoff_revision,$(r))))

# Each configuration with --record, to write its figures to runs/signoff.csv
# after a change that moves them; it needs the revisions' builds. Only the
# checks that give the recorded figures run, one configuration at a time,
# since each run rewrites the file.
RECORD_CHECKS := bench,size,placement,routing,parasitics,slack,power,sdc,constrained,exceptions,clocks,electrical,corners

.PHONY: signoff-record
signoff-record:
	$(MAKE) --no-print-directory $(addprefix signoff-run-,$(REVISIONS)) SIGNOFF_FLAGS="--record --only $(RECORD_CHECKS)"

# The base configuration alone, on every core
signoff-run:
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff-$(DESIGN)

FORCE:
