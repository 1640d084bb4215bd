# ----------------------------------------------------------------
# grade.mk  Speed grade g16: the final revision at 7.690 ns
# ----------------------------------------------------------------
# The grade is a new implementation of the final revision from its RTL.
# Its sources are the final revision's (the base sources with both ECO
# patches) with the patches in grade/g16 applied, and it runs the base
# flow in a build folder of its own with GRADE=g16, whose settings
# override the base's.

G16_DIR    := build/g16
G16_DESIGN := $(G16_DIR)/src/design.json
G16_MAKE    = $(MAKE) --no-print-directory BUILD_DIR=$(G16_DIR) DESIGN_JSON=$(G16_DESIGN) GRADE=g16

.PHONY: g16 g16-src g16-synth g16-place g16-cts g16-route g16-views

# ================================================================
# Sources
# ================================================================
$(G16_DIR)/0_source.stamp: eco/source.sh $(sort $(wildcard grade/g16/*.patch)) \
        $(ECO_DIR)/rounding/0_source.stamp $(ECO_DIR)/rounding/src/design.json FORCE
	$(eco_stamp)
$(G16_DESIGN): $(G16_DIR)/0_source.stamp
	@echo "== g16 0_source"
	@eco/source.sh $(G16_DIR) $(ECO_DIR)/rounding/src $(sort $(wildcard grade/g16/*.patch)) > $(G16_DIR)/logs/0_source.log 2>&1 \
	    || { cat $(G16_DIR)/logs/0_source.log; exit 1; }

g16-src: $(G16_DESIGN)

# ================================================================
# Flow stages, each in a make of its own that reads the grade's sources
# ================================================================
# The make that runs the stages has GRADE set and builds the folder with
# the base rules.
ifeq ($(GRADE),)
g16-synth: $(G16_DESIGN)
	@$(G16_MAKE) synth
g16-place: $(G16_DESIGN)
	@$(G16_MAKE) place
g16-cts: $(G16_DESIGN)
	@$(G16_MAKE) cts
g16-route: $(G16_DESIGN)
	@$(G16_MAKE) route
g16 $(G16_DIR)/6_final.gds: $(G16_DESIGN) FORCE
	@$(G16_MAKE) final
g16-views: $(G16_DIR)/6_final.gds
	@$(G16_MAKE) views
endif
