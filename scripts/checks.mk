# ----------------------------------------------------------------
# checks.mk  Own checks of the routed design and their cases
# ----------------------------------------------------------------

CHECKS_DIR      ?= build/checks
CHECKS_OPENROAD := openroad -exit -no_init -threads 4

ROUTED          ?= $(BUILD_DIR)/6_final.odb
PARASITICS      ?= build/signoff-$(DESIGN)/parasitics
PIN_DESIGN      ?= $(DESIGN_JSON)
SCAN_SOURCE     ?= $(if $(wildcard $(BUILD_DIR)/6_final.v),$(BUILD_DIR)/6_final.v,$(BUILD_DIR)/4_cts.odb)
SCAN_DATABASE   ?= $(if $(wildcard $(BUILD_DIR)/6_final.odb),$(BUILD_DIR)/6_final.odb,$(BUILD_DIR)/4_cts.odb)

SCAN_CASE        := tests/cases/scan_swapped_links.tcl
UTILIZATION_CASE := tests/cases/utilization_removed_cells.tcl
CLOCKS_CASE      := tests/cases/clocks_lead_target.tcl
RESERVES_CASE    := tests/cases/reserves_loop_target.tcl
LISTED_CASE      := tests/cases/reserves_listed_row.txt
PINS_CASE        := tests/cases/pins_decision_enable.sed
LOOP_CASE        := tests/cases/loop_late_copies.sed

.PHONY: check-scan check-scan-case check-utilization check-utilization-case check-clocks check-clocks-case \
        check-reserves check-reserves-case check-reserves-listed check-reserves-listed-case check-pins check-pins-case check-loop-case

# Runs a check into its log and prints its verdict line. A check that
# stops without a verdict, or passes with an error status, fails.
define check_verdict
	@mkdir -p $(CHECKS_DIR)
	@{ $(2); } > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/$(1).log | tail -1); \
	if [ $$status -eq 0 ] && [ "$${verdict%% *}" = PASS ]; then echo "$$verdict"; exit 0; fi; \
	if [ "$${verdict%% *}" = FAIL ]; then echo "$$verdict"; \
	else echo "FAIL $(1): stopped without a verdict (status $$status), see $(CHECKS_DIR)/$(1).log"; fi; \
	exit 1
endef

# Runs a check on a bad case, which it must reject with the given line.
define check_rejects
	@mkdir -p $(CHECKS_DIR)
	@{ $(2); } > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E '$(strip $(3))' $(CHECKS_DIR)/$(1).log; then \
	    echo "PASS $(1): the check rejects $(4)"; \
	else \
	    echo "FAIL $(1): the check does not reject $(4) (status $$status), see $(CHECKS_DIR)/$(1).log"; exit 1; \
	fi
endef

# ================================================================
# Scan shift
# ================================================================
check-scan:
	$(call check_verdict,check-scan,SCAN_DIR=$(CHECKS_DIR)/scan scripts/scan_shift.sh $(SCAN_SOURCE))

# Two links of chain 3 swapped: the chain closes a loop and is short.
check-scan-case:
	$(call check_rejects,check-scan-case,\
	    mkdir -p $(CHECKS_DIR)/scan-case && \
	    SCAN_CASE_DATABASE=$(SCAN_DATABASE) SCAN_CASE_NETLIST=$(CHECKS_DIR)/scan-case/swapped.v \
	        $(CHECKS_OPENROAD) $(SCAN_CASE) && \
	    SCAN_DIR=$(CHECKS_DIR)/scan-case/run scripts/scan_shift.sh $(CHECKS_DIR)/scan-case/swapped.v,\
	    ^3 +clk .*FAIL$$,$(SCAN_CASE))

# ================================================================
# SRAM and clock-gate pins
# ================================================================
# The bench runs again with monitors bound inside the design, which the
# sign-off bench does not allow.
check-pins:
	$(call check_verdict,check-pins,PIN_DESIGN=$(PIN_DESIGN) PIN_DIR=$(CHECKS_DIR)/pins scripts/pin_bench.sh)

# The decision memory enabled in every cycle without a write
check-pins-case:
	$(call check_rejects,check-pins-case,\
	    rm -rf $(CHECKS_DIR)/pins-case && mkdir -p $(CHECKS_DIR)/pins-case/rtl && \
	    cp rtl/*.sv $(CHECKS_DIR)/pins-case/rtl/ && \
	    sed -i -f $(PINS_CASE) $(CHECKS_DIR)/pins-case/rtl/slicer.sv && \
	    ! cmp -s rtl/slicer.sv $(CHECKS_DIR)/pins-case/rtl/slicer.sv && \
	    PIN_DIR=$(CHECKS_DIR)/pins-case/run scripts/pin_bench.sh $(CHECKS_DIR)/pins-case/rtl,\
	    SRAMs enabled during core reset,$(PINS_CASE))

# Decision copies loaded a cycle late, a loop of three cycles
check-loop-case:
	$(call check_rejects,check-loop-case,\
	    rm -rf $(CHECKS_DIR)/loop-case && mkdir -p $(CHECKS_DIR)/loop-case/rtl && \
	    cp rtl/*.sv $(CHECKS_DIR)/loop-case/rtl/ && \
	    sed -i -f $(LOOP_CASE) $(CHECKS_DIR)/loop-case/rtl/slicer.sv && \
	    ! cmp -s rtl/slicer.sv $(CHECKS_DIR)/loop-case/rtl/slicer.sv && \
	    PIN_DIR=$(CHECKS_DIR)/loop-case/run scripts/pin_bench.sh $(CHECKS_DIR)/loop-case/rtl,\
	    not the decision .* sliced in the cycle before,$(LOOP_CASE))

# ================================================================
# Utilization
# ================================================================
check-utilization:
	$(call check_verdict,check-utilization,ROUTED=$(ROUTED) $(CHECKS_OPENROAD) scripts/check_utilization.tcl)

# Half of the standard cells removed from the routed database
check-utilization-case:
	$(call check_rejects,check-utilization-case,\
	    mkdir -p $(CHECKS_DIR)/utilization-case && \
	    UTILIZATION_CASE_SOURCE=$(ROUTED) UTILIZATION_CASE_DATABASE=$(CHECKS_DIR)/utilization-case/removed.odb \
	        $(CHECKS_OPENROAD) $(UTILIZATION_CASE) && \
	    ROUTED=$(CHECKS_DIR)/utilization-case/removed.odb $(CHECKS_OPENROAD) scripts/check_utilization.tcl,\
	    ^FAIL utilization: ,$(UTILIZATION_CASE))

# ================================================================
# Clock tree
# ================================================================
# The fast corner gives figures only and runs first, so that the last
# verdict is the slow corner's.
check-clocks:
	$(call check_verdict,check-clocks,\
	    ROUTED=$(ROUTED) PARASITICS=$(PARASITICS) CORNER=fast $(CHECKS_OPENROAD) scripts/check_clocks.tcl && \
	    ROUTED=$(ROUTED) PARASITICS=$(PARASITICS) CORNER=slow $(CHECKS_OPENROAD) scripts/check_clocks.tcl)

# A lead target of 1.5 ns, which no SRAM of the tree meets
check-clocks-case:
	$(call check_rejects,check-clocks-case,\
	    CLOCK_SETTINGS=$(CLOCKS_CASE) ROUTED=$(ROUTED) PARASITICS=$(PARASITICS) CORNER=slow \
	        $(CHECKS_OPENROAD) scripts/check_clocks.tcl,\
	    ^FAIL clocks at slow: ([0-9]+) of \1 SRAM,$(CLOCKS_CASE))

# ================================================================
# Slack reserves
# ================================================================
# LOOP_RESERVE and ROUNDING_RESERVE drop to 0 in the revision whose ECO
# spends them.
check-reserves:
	$(call check_verdict,check-reserves,\
	    ROUTED=$(ROUTED) PARASITICS=$(PARASITICS) $(CHECKS_OPENROAD) scripts/check_reserves.tcl)

# A loop reserve of 1.0 ns, which cycle B does not keep
check-reserves-case:
	$(call check_rejects,check-reserves-case,\
	    RESERVE_SETTINGS=$(RESERVES_CASE) ROUTED=$(ROUTED) PARASITICS=$(PARASITICS) \
	        $(CHECKS_OPENROAD) scripts/check_reserves.tcl,\
	    ^FAIL reserves: ,$(RESERVES_CASE))

# The figure that signoff/pending lists for the revision's missed loop
# reserve, which no build may fall below
REVISION ?= base
check-reserves-listed:
	$(call check_verdict,check-reserves-listed,\
	    LISTED=1 REVISION=$(REVISION) ROUTED=$(ROUTED) PARASITICS=$(PARASITICS) \
	        $(CHECKS_OPENROAD) scripts/check_reserves.tcl)

# A row that lists 2.0 ns for the loop, which neither cycle keeps
check-reserves-listed-case:
	$(call check_rejects,check-reserves-listed-case,\
	    LISTED=1 REVISION=base PENDING=$(LISTED_CASE) ROUTED=$(ROUTED) PARASITICS=$(PARASITICS) \
	        $(CHECKS_OPENROAD) scripts/check_reserves.tcl,\
	    ^FAIL reserves-listed: ,$(LISTED_CASE))

# ================================================================
# Clock leaves that an ECO gave flops
# ================================================================
# ECO_SUMMARY is the ECO's summary, START_ROUTED and START_PARASITICS
# its start database and that database's sign-off parasitics. At each
# corner the start runs first and writes the window by which the
# revision is judged; the fast corner runs first, so that the last
# verdict is the slow corner's.
ECO_SUMMARY      ?=
START_ROUTED     ?=
START_PARASITICS ?=
LEAVES_CASE      := tests/cases/eco_leaves_root_clock.tcl
.PHONY: check-eco-leaves check-eco-leaves-case

define eco_leaves_start
ROUTED=$(START_ROUTED) PARASITICS=$(START_PARASITICS) ECO_SUMMARY=$(ECO_SUMMARY) CORNER=$(1) \
    WINDOW_OUT=$(2)/start_$(1).txt $(CHECKS_OPENROAD) scripts/check_eco_leaves.tcl
endef
define eco_leaves_judge
ROUTED=$(ROUTED) PARASITICS=$(PARASITICS) ECO_SUMMARY=$(ECO_SUMMARY) CORNER=$(1) \
    WINDOW_IN=$(2)/start_$(1).txt $(CHECKS_OPENROAD) scripts/check_eco_leaves.tcl
endef

check-eco-leaves:
	$(call check_verdict,check-eco-leaves,\
	    test -n "$(ECO_SUMMARY)" -a -n "$(START_ROUTED)" -a -n "$(START_PARASITICS)" && \
	    mkdir -p $(CHECKS_DIR)/eco-leaves && \
	    $(call eco_leaves_start,fast,$(CHECKS_DIR)/eco-leaves) && $(call eco_leaves_judge,fast,$(CHECKS_DIR)/eco-leaves) && \
	    $(call eco_leaves_start,slow,$(CHECKS_DIR)/eco-leaves) && $(call eco_leaves_judge,slow,$(CHECKS_DIR)/eco-leaves))

# A new flop clocked from the port, ahead of the tree
check-eco-leaves-case:
	$(call check_rejects,check-eco-leaves-case,\
	    test -n "$(ECO_SUMMARY)" -a -n "$(START_ROUTED)" -a -n "$(START_PARASITICS)" && \
	    mkdir -p $(CHECKS_DIR)/eco-leaves-case && \
	    $(call eco_leaves_start,slow,$(CHECKS_DIR)/eco-leaves-case) && \
	    LEAVES_CASE=$(LEAVES_CASE) $(call eco_leaves_judge,slow,$(CHECKS_DIR)/eco-leaves-case),\
	    ^FAIL eco-leaves at slow: [0-9]+ faults,$(LEAVES_CASE))

# ================================================================
# Antennas in the GDS
# ================================================================
# check_antennas sees only what an SRAM's abstract states. The kit's
# antenna deck reads the whole GDS, the SRAMs' own wires and gates too,
# and here counts a diode or driver only from the metal that joins it.
ANTENNA_GDS  ?= $(ROUTED:.odb=.gds)
ANTENNA_CASE := tests/cases/antenna_long_wire.py
.PHONY: check-antenna-gds check-antenna-gds-case

check-antenna-gds:
	$(call check_verdict,check-antenna-gds,\
	    THREADS=4 scripts/check_antenna_gds.sh $(ANTENNA_GDS) $(DESIGN) $(CHECKS_DIR)/antenna)

# A gate at the end of 320 um of Metal2 without a diode
check-antenna-gds-case:
	$(call check_rejects,check-antenna-gds-case,\
	    rm -rf $(CHECKS_DIR)/antenna-case && mkdir -p $(CHECKS_DIR)/antenna-case && \
	    $${PYTHON_EXE:?PYTHON_EXE names no Python with the klayout module} $(ANTENNA_CASE) $(CHECKS_DIR)/antenna-case/long_wire.gds && \
	    THREADS=1 scripts/check_antenna_gds.sh $(CHECKS_DIR)/antenna-case/long_wire.gds antenna_long_wire $(CHECKS_DIR)/antenna-case/run,\
	    ^FAIL antenna-gds: [0-9]+ of [0-9]+ markers above 220 \(largest 320.4 on Metal2\),$(ANTENNA_CASE))

# ================================================================
# Hand-off views of a speed grade
# ================================================================
# A grade replaces the revision's views in the chip, so its abstract and
# timing models must keep the revision's macro, cell and pins.
VIEWS_REFERENCE ?= build/eco/rounding/views
VIEWS_CANDIDATE ?= build/g16/views
VIEWS_CASE      := tests/cases/views_renamed_pin.sed
.PHONY: check-views check-views-case

check-views:
	$(call check_verdict,check-views,python3 scripts/check_views.py $(VIEWS_REFERENCE) $(VIEWS_CANDIDATE))

# The symbol ready pin renamed in a copy of the candidate's abstract
check-views-case:
	$(call check_rejects,check-views-case,\
	    rm -rf $(CHECKS_DIR)/views-case && mkdir -p $(CHECKS_DIR)/views-case && \
	    cp $(VIEWS_CANDIDATE)/$(DESIGN).lef $(VIEWS_CANDIDATE)/*.lib $(CHECKS_DIR)/views-case/ && \
	    sed -i -f $(VIEWS_CASE) $(CHECKS_DIR)/views-case/$(DESIGN).lef && \
	    ! cmp -s $(VIEWS_CANDIDATE)/$(DESIGN).lef $(CHECKS_DIR)/views-case/$(DESIGN).lef && \
	    python3 scripts/check_views.py $(VIEWS_CANDIDATE) $(CHECKS_DIR)/views-case,\
	    ^FAIL views: 2 differences$$,$(VIEWS_CASE))
