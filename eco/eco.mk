# ----------------------------------------------------------------
# eco.mk  Functional ECOs on the routed database
# ----------------------------------------------------------------

ECO_DIR      := build/eco
ECO_THREADS  := 8
ECO_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)

# Start folders, each holding a routed 6_final.odb and the 1_synth.v it
# was built from. The erasure ECO starts from the base revision that
# make final builds, the rounding ECO from the erasure revision.
ERASURE_START  ?= $(BUILD_DIR)
ROUNDING_START ?= $(ECO_DIR)/erasure

.PHONY: eco eco-erasure eco-rounding signoff-erasure signoff-rounding

eco: eco-erasure eco-rounding

# A stage is redone when the content of its inputs changes, as in the
# base flow.
define eco_stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define eco_stage
	@echo "== $(1) $(2)"
	@$(3) > $(ECO_DIR)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(ECO_DIR)/$(1)/logs/$(2).log; exit 1; }
endef

BASE_SOURCES := design.json doc/specification.rst $(shell find rtl tb model tests/cases -type f 2>/dev/null | sort)

# ================================================================
# One revision
# ================================================================
# $(1) revision, $(2) start folder, $(3) start sources, $(4) their
# stamp or files, $(5) prefix of new cell names, $(6) start GDS that
# make knows how to build.
define eco_revision
eco-$(1): $(ECO_DIR)/$(1)/6_final.gds
eco-$(1)-synth: $(ECO_DIR)/$(1)/1_synth.v
eco-$(1)-patch: $(ECO_DIR)/$(1)/4_patch.odb
eco-$(1)-route: $(ECO_DIR)/$(1)/5_route.odb
.PHONY: eco-$(1)-synth eco-$(1)-patch eco-$(1)-route

# Patched sources
$(ECO_DIR)/$(1)/0_source.stamp: eco/source.sh $(sort $(wildcard eco/$(1)/*.patch)) $(4) FORCE
	$$(eco_stamp)
$(ECO_DIR)/$(1)/src/design.json: $(ECO_DIR)/$(1)/0_source.stamp
	@echo "== $(1) 0_source"
	@eco/source.sh $(ECO_DIR)/$(1) $(3) $(sort $(wildcard eco/$(1)/*.patch)) > $(ECO_DIR)/$(1)/logs/0_source.log 2>&1 \
	    || { cat $(ECO_DIR)/$(1)/logs/0_source.log; exit 1; }

# Synthesis of the patched RTL with the base script
$(ECO_DIR)/$(1)/1_synth.stamp: flow/synth.tcl flow/abc.script flow/settings.tcl $(ECO_DIR)/$(1)/0_source.stamp FORCE
	$$(eco_stamp)
$(ECO_DIR)/$(1)/1_synth.v: $(ECO_DIR)/$(1)/1_synth.stamp $(ECO_DIR)/$(1)/src/design.json
	$$(call eco_stage,$(1),1_synth,BUILD_DIR=$(ECO_DIR)/$(1) DESIGN_JSON=$(ECO_DIR)/$(1)/src/design.json $(YOSYS) -c flow/synth.tcl)

# Patch of the start database
$(ECO_DIR)/$(1)/4_patch.stamp: eco/patch.tcl eco/netlist.tcl flow/common.tcl flow/settings.tcl \
        $(2)/6_final.odb $(2)/1_synth.v $(ECO_DIR)/$(1)/1_synth.v FORCE
	$$(eco_stamp)
$(ECO_DIR)/$(1)/4_patch.odb: $(ECO_DIR)/$(1)/4_patch.stamp
	$$(call eco_stage,$(1),4_patch,ECO_START=$(2) ECO_PREFIX=$(5) ECO_THREADS=$(ECO_THREADS) BUILD_DIR=$(ECO_DIR)/$(1) $(ECO_OPENROAD) eco/patch.tcl)
	@grep -E "^(cells|nets|new flop)" $(ECO_DIR)/$(1)/summary.txt

# Incremental routing
$(ECO_DIR)/$(1)/5_2_route.stamp: eco/route.tcl flow/routing.tcl flow/extract.tcl flow/common.tcl flow/settings.tcl \
        constraints/func.sdc constraints/flow.sdc $(ECO_DIR)/$(1)/4_patch.odb FORCE
	$$(eco_stamp)
$(ECO_DIR)/$(1)/5_2_route.odb: $(ECO_DIR)/$(1)/5_2_route.stamp
	$$(call eco_stage,$(1),5_2_route,ECO_PREFIX=$(5) ECO_THREADS=$(ECO_THREADS) BUILD_DIR=$(ECO_DIR)/$(1) $(ECO_OPENROAD) eco/route.tcl)
	@grep -E "^(repair|nets rerouted|setup)" $(ECO_DIR)/$(1)/summary.txt

# Last limit violations on the routed wires, with the base flow's stage
$(ECO_DIR)/$(1)/5_3_last.stamp: flow/route_last.tcl flow/routing.tcl flow/extract.tcl flow/common.tcl flow/settings.tcl \
        constraints/func.sdc constraints/flow.sdc $(ECO_DIR)/$(1)/5_2_route.odb FORCE
	$$(eco_stamp)
$(ECO_DIR)/$(1)/5_route.odb: $(ECO_DIR)/$(1)/5_3_last.stamp
	$$(call eco_stage,$(1),5_3_last,LAST_PREFIX=$(5)last_ ECO_THREADS=$(ECO_THREADS) BUILD_DIR=$(ECO_DIR)/$(1) $(ECO_OPENROAD) flow/route_last.tcl)
	@grep -h -E "^(buffers added|setup wns)" $(ECO_DIR)/$(1)/reports/5_route.txt $(ECO_DIR)/$(1)/logs/5_3_last.log | head -3

# Final database, netlist and GDS with the base script
$(ECO_DIR)/$(1)/6_final.stamp: flow/final.tcl flow/routing.tcl flow/gds.py flow/common.tcl flow/settings.tcl $(ECO_DIR)/$(1)/5_route.odb FORCE
	$$(eco_stamp)
$(ECO_DIR)/$(1)/6_final.gds: $(ECO_DIR)/$(1)/6_final.stamp
	$$(call eco_stage,$(1),6_final,BUILD_DIR=$(ECO_DIR)/$(1) $(ECO_OPENROAD) flow/final.tcl)

# The start database comes with its GDS. Where that is a revision that
# make builds, its rule makes both.
$(2)/6_final.odb: $(6) ;
endef

# ================================================================
# Revisions
# ================================================================
$(eval $(call eco_revision,erasure,$(ERASURE_START),.,$(BASE_SOURCES),eco_a_,$(ERASURE_START)/6_final.gds))
$(eval $(call eco_revision,rounding,$(ROUNDING_START),$(ECO_DIR)/erasure/src,$(ECO_DIR)/erasure/0_source.stamp $(ECO_DIR)/erasure/src/design.json,eco_b_,$(ROUNDING_START)/6_final.gds))

# ================================================================
# Sign-off
# ================================================================
signoff-erasure: $(ECO_DIR)/erasure/6_final.gds
	signoff run signoff/$(DESIGN)_erasure.toml --out build/signoff-$(DESIGN)-erasure

signoff-rounding: $(ECO_DIR)/rounding/6_final.gds
	signoff run signoff/$(DESIGN)_rounding.toml --out build/signoff-$(DESIGN)-rounding
