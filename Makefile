# ------------------------------------------------------------------
# Makefile: build targets of oneseg_sync
# ------------------------------------------------------------------

include tools/tools.mk

DESIGN    := oneseg_sync
BUILD     := build/flow
RESULTS   := $(BUILD)/results
REPORTS   := $(BUILD)/reports
LOGS      := $(BUILD)/logs
# The layout closes at the 150 MHz grade, whose functional constraints
# are tighter than the requirements' 137.5 MHz in every setup budget and
# equal in hold, the shift mode and the clock window. Sign-off judges the
# one layout under both.
FUNC_SDC  := constraints/$(DESIGN)_150_func.sdc
FUNC_SDC_137 := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
NETLIST   := $(RESULTS)/synth/$(DESIGN).v

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEFS    := $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                $(PLATFORM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

SETUP_SCRIPTS     := flow/settings.tcl flow/setup.tcl flow/parasitics.tcl
FLOORPLAN_SCRIPTS := $(SETUP_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/power_grid.tcl
PLACE_SCRIPTS     := $(SETUP_SCRIPTS) flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl
CLOCK_SCRIPTS     := $(SETUP_SCRIPTS) flow/clock.tcl flow/port_registers.tcl
ROUTE_SCRIPTS     := $(SETUP_SCRIPTS) flow/route.tcl flow/endpoints.tcl flow/decap.tcl
ECO_SCRIPTS       := $(SETUP_SCRIPTS) flow/eco.tcl flow/endpoints.tcl flow/port_registers.tcl
FINISH_SCRIPTS    := $(SETUP_SCRIPTS) flow/finish.tcl flow/merge_gds.py flow/channel_fill.py

.PHONY: all synth floorplan place cts route eco finish gds handoff picture record-picture signoff signoff-release check-floorplan check-floorplan-test signoff-early ci-flow ci \
        model-tests unit-benches bench-four-state depth-regression equivalence signoff-record port-clock port-clock-test grade-design grade-design-test \
        slack-correlation slack-correlation-test decap-capacitance decap-budget clock-report clock-gates clock-gates-test \
        tool-versions clean-flow FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(REPORTS)/%.report.key

all: place

FORCE:

# ==================================================================
# Content keys
# ==================================================================

# A key holds the command and the checksums of what a stage reads. It is
# rewritten only when they change, so a stage reruns on new content and
# never on a new date alone.
define content_key
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A tool's log is kept, and its tail shown when it fails
define logged
	@mkdir -p $(LOGS)
	@echo "$(2)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }
endef

# ==================================================================
# Synthesis
# ==================================================================

synth: $(NETLIST) $(REPORTS)/cell_counts.txt

$(RESULTS)/synth/synth.key: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	$(call content_key,$(SYNTHESIZE),$(RTL_FILES) $(FUNC_SDC) tools/synthesize.tcl)

$(NETLIST): $(RESULTS)/synth/synth.key
	$(call logged,synth,$(SYNTHESIZE) $(RESULTS)/synth $(DESIGN) $(FUNC_SDC) $(TOOL_THREADS) $(RTL_FILES))

# Synthesis buffers and ties are left out of the count by unit
$(REPORTS)/cell_counts.txt: $(NETLIST) scripts/cell_counts.py
	@mkdir -p $(@D)
	python3 scripts/cell_counts.py $(NETLIST) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	    $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --skip 'sg13g2_buf_[0-9]+' --skip 'sg13g2_tie(hi|lo)' > $@
	@sed -n "1,/^$$/p" $@

# ==================================================================
# Floorplan and placement
# ==================================================================

floorplan: $(RESULTS)/floorplan.odb

$(RESULTS)/floorplan.key: FORCE $(NETLIST)
	$(call content_key,$(LAYOUT),$(NETLIST) $(FLOORPLAN_SCRIPTS) $(FUNC_SDC))

$(RESULTS)/floorplan.odb: $(RESULTS)/floorplan.key
	$(call logged,floorplan,env FLOW_NETLIST=$(NETLIST) FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=$(REPORTS) \
	    $(LAYOUT) flow/floorplan.tcl)

place: $(RESULTS)/place.odb $(REPORTS)/place_func.summary.txt $(REPORTS)/place_shift.summary.txt

$(RESULTS)/place.key: FORCE $(RESULTS)/floorplan.odb
	$(call content_key,$(LAYOUT),$(RESULTS)/floorplan.odb $(PLACE_SCRIPTS) $(FUNC_SDC))

$(RESULTS)/place.odb: $(RESULTS)/place.key
	$(call logged,place,env FLOW_INPUT_DB=$(RESULTS)/floorplan.odb FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=$(REPORTS) \
	    $(LAYOUT) flow/place.tcl)

# ==================================================================
# Clock tree and timing repair
# ==================================================================

cts: $(RESULTS)/cts.odb $(REPORTS)/cts_func.summary.txt $(REPORTS)/cts_shift.summary.txt

$(RESULTS)/cts.key: FORCE $(RESULTS)/place.odb
	$(call content_key,$(LAYOUT),$(RESULTS)/place.odb $(CLOCK_SCRIPTS) $(FUNC_SDC))

$(RESULTS)/cts.odb: $(RESULTS)/cts.key
	$(call logged,cts,env FLOW_INPUT_DB=$(RESULTS)/place.odb FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=$(REPORTS) \
	    $(LAYOUT) flow/clock.tcl)

# ==================================================================
# Routing
# ==================================================================

route: $(RESULTS)/route.odb $(REPORTS)/route_func.summary.txt $(REPORTS)/route_shift.summary.txt

$(RESULTS)/route.key: FORCE $(RESULTS)/cts.odb
	$(call content_key,$(LAYOUT),$(RESULTS)/cts.odb $(ROUTE_SCRIPTS) $(FUNC_SDC))

$(RESULTS)/route.odb: $(RESULTS)/route.key
	$(call logged,route,env FLOW_INPUT_DB=$(RESULTS)/cts.odb FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=$(REPORTS) \
	    $(LAYOUT) flow/route.tcl)
	@cat $(REPORTS)/route.txt

# ==================================================================
# Routed ECO
# ==================================================================

eco: $(RESULTS)/eco.odb

$(RESULTS)/eco.key: FORCE $(RESULTS)/route.odb
	$(call content_key,$(LAYOUT),$(RESULTS)/route.odb $(ECO_SCRIPTS) $(FUNC_SDC))

$(RESULTS)/eco.odb: $(RESULTS)/eco.key
	$(call logged,eco,env FLOW_INPUT_DB=$(RESULTS)/route.odb FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=$(REPORTS) \
	    $(LAYOUT) flow/eco.tcl)
	@sed -n '1,/^$$/p' $(REPORTS)/eco.txt

# ==================================================================
# Final views and GDS
# ==================================================================

finish: $(RESULTS)/final.odb $(REPORTS)/final_func.summary.txt $(REPORTS)/final_shift.summary.txt

$(RESULTS)/final.key: FORCE $(RESULTS)/eco.odb
	$(call content_key,$(LAYOUT),$(RESULTS)/eco.odb $(FINISH_SCRIPTS))

$(RESULTS)/final.odb: $(RESULTS)/final.key
	$(call logged,finish,env FLOW_INPUT_DB=$(RESULTS)/eco.odb FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=$(REPORTS) \
	    FLOW_MERGE_SCRIPT=flow/merge_gds.py FLOW_GDS_TECH=$(PLATFORM)/sg13g2.lyt FLOW_GDS_MAP=$(PLATFORM)/sg13g2.map \
	    FLOW_GDS_LEFS="$(abspath $(LAYOUT_LEFS))" FLOW_CELL_GDS="$(CELL_GDS)" \
	    $(LAYOUT) flow/finish.tcl)

# The kit's drawn cells and SRAMs replace the LEF abstracts
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_GDS   := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach bits,64 48 32,$(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_256x$(bits)_c2_bm_bist.gds)
LAYOUT_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEFS)

gds: $(RESULTS)/final.gds

# The DEF and netlist are written with the database, so the GDS and
# the picture depend on the database: make never saw a new DEF date.
$(RESULTS)/final.gds: $(RESULTS)/final.odb flow/merge_gds.py
	$(call logged,gds,klayout -zz -r flow/merge_gds.py -rd def=$(RESULTS)/final.def -rd gds=$@ \
	    -rd tech=$(PLATFORM)/sg13g2.lyt -rd map=$(PLATFORM)/sg13g2.map -rd top=$(DESIGN) \
	    -rd lefs="$(abspath $(LAYOUT_LEFS))" -rd cells="$(CELL_GDS)")
	@tail -1 $(LOGS)/gds.log

# ==================================================================
# Hand-off views
# ==================================================================

HANDOFF       := $(BUILD)/handoff
HANDOFF_LOGS   = $(HANDOFF)/logs
NOMINAL_SPEF   = $(HANDOFF)/parasitics/$(DESIGN)_nominal.spef
VIEW_SDC      := $(HANDOFF)/$(DESIGN)_func_views.sdc
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
                 $(foreach corner,slow fast,$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
                 $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_150_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/$(DESIGN).gds

# These sessions run beside sign-off at six threads. The settings are
# private, so that the stages' keys, which hold the command, keep theirs,
# and the logs stay beside the views.
$(HANDOFF_VIEWS) $(NOMINAL_SPEF) $(HANDOFF)/handoff.key: private LAYOUT_THREADS = 6
$(HANDOFF_VIEWS) $(NOMINAL_SPEF) $(HANDOFF)/handoff.key: private LOGS = $(HANDOFF_LOGS)

# The views read the routed database as it stands and never rebuild it,
# so a fresh checkout runs make finish first.
$(HANDOFF)/handoff.key: FORCE
	@test -f $(RESULTS)/final.odb || { echo "no routed database: run make finish first"; exit 1; }
	$(call content_key,$(LAYOUT),$(RESULTS)/final.odb $(RESULTS)/final.def flow/settings.tcl flow/handoff.tcl $(FUNC_SDC))

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v &: $(HANDOFF)/handoff.key
	$(call logged,handoff_abstract,env FLOW_INPUT_DB=$(RESULTS)/final.odb FLOW_HANDOFF=$(HANDOFF) \
	    $(LAYOUT) flow/handoff.tcl)

# The timing model counts the clock port's driving cell into every arc,
# so the timing views are made from a copy without set_driving_cell.
$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# OpenROAD extracts the nominal wires once, from the DEF as sign-off does
$(NOMINAL_SPEF): $(HANDOFF)/handoff.key
	@mkdir -p $(@D)
	$(call logged,handoff_extract,env FLOW_EXTRACT=1 FLOW_INPUT_DEF=$(RESULTS)/final.def FLOW_HANDOFF=$(HANDOFF) \
	    FLOW_SPEF=$@ openroad -no_splash -threads $(LAYOUT_THREADS) -exit flow/handoff.tcl)

# One session per corner, which scales the wires to the corner
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF)/handoff.key $(VIEW_SDC) $(NOMINAL_SPEF)
	$(call logged,handoff_$*,env FLOW_CORNER=$* FLOW_INPUT_DB=$(RESULTS)/final.odb FLOW_HANDOFF=$(HANDOFF) \
	    FLOW_VIEW_SDC=$(VIEW_SDC) FLOW_NOMINAL_SPEF=$(NOMINAL_SPEF) $(LAYOUT) flow/handoff.tcl)
	@grep "_wns_ns" $(HANDOFF_LOGS)/handoff_$*.log

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# make gds writes the GDS from the database. Depending on it here would
# rebuild the layout, so a GDS older than the database stops the copy.
$(HANDOFF)/$(DESIGN).gds: FORCE
	@test $(RESULTS)/final.gds -nt $(RESULTS)/final.odb || { echo "no GDS of the routed database: run make gds first"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(RESULTS)/final.gds $@ || cp $(RESULTS)/final.gds $@

# ==================================================================
# Hand-off check
# ==================================================================

.PHONY: handoff-check handoff-check-test footprint-check footprint-check-test handoff-check-run

PYTHON_EXE      ?= python3
HANDOFF_CHECK    = $(HANDOFF)_check
HANDOFF_BAD      = $(HANDOFF)_broken
HANDOFF_BAD_150  = $(HANDOFF)_broken_150
SIGNOFF_FULL    := build/signoff/full

# Speed grades in MHz. A grade's suffix names its functional SDC, its
# sign-off folder beside SIGNOFF_FULL and its check folder.
GRADE_SUFFIX_137.5 :=
GRADE_SUFFIX_150   := _150
HANDOFF_GRADE      ?= 137.5

# The views read into a chip-level test top, the routed layout timed flat
# with sign-off's parasitics, and the two held against each other, the
# layout, the GDS, sign-off and the budgets of one speed grade
define handoff_check
	@mkdir -p $(2)
	$(PYTHON_EXE) scripts/handoff_check.py top --lef $(1)/$(DESIGN).lef --design $(DESIGN) --verilog $(2)/top.v
	$(call logged_in,$(2),flat,env CHECK_STEP=flat CHECK_HANDOFF=$(1) CHECK_WORK=$(2) CHECK_DB=$(RESULTS)/final.odb \
	    CHECK_SDC=$(DESIGN)$(GRADE_SUFFIX_$(3))_func.sdc \
	    CHECK_SLOW_SPEF=$(SIGNOFF_FULL)$(GRADE_SUFFIX_$(3))/parasitics/slow_1p08V_125C.spef \
	    CHECK_FAST_SPEF=$(SIGNOFF_FULL)$(GRADE_SUFFIX_$(3))/parasitics/fast_1p32V_m40C.spef $(LAYOUT) flow/handoff_check.tcl)
	$(call logged_in,$(2),top,env CHECK_STEP=top CHECK_HANDOFF=$(1) CHECK_WORK=$(2) \
	    CHECK_SDC=$(DESIGN)$(GRADE_SUFFIX_$(3))_func.sdc $(LAYOUT) flow/handoff_check.tcl)
	@$(PYTHON_EXE) scripts/handoff_check.py check --design $(DESIGN) --grade $(3) --handoff $(1) --work $(2) \
	    --def $(RESULTS)/final.def --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef \
	    $(foreach lef,$(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEFS),--cell-lef $(lef)) \
	    --map $(PLATFORM)/sg13g2.map --settings flow/settings.tcl --constraints constraints \
	    --signoff $(SIGNOFF_FULL)$(GRADE_SUFFIX_$(3)) > $(2)/report.txt; status=$$?; cat $(2)/report.txt; exit $$status
endef

# A layout tool session whose log is kept in the check's folder
define logged_in
	@echo "$(3)"
	@$(3) > $(1)/$(2).log 2>&1 || { tail -40 $(1)/$(2).log; exit 1; }
endef

# Both grades, each against its own sign-off run
handoff-check: handoff
	$(call handoff_check,$(HANDOFF),$(HANDOFF_CHECK),137.5)
	$(call handoff_check,$(HANDOFF),$(HANDOFF_CHECK)_150,150)

# The check must fail at 137.5 MHz on a copy of the views with fft_valid
# moved to the east edge of the abstract, and with the fast model
# standing in for the slow one under the slow corner's name, voltage and
# temperature. At 150 MHz it must fail on a copy whose 150 MHz SDC gives
# the FFT link the 137.5 MHz grade's budget.
handoff-check-test: handoff
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	for view in $(notdir $(HANDOFF_VIEWS)) $(DESIGN).gds; do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_BAD)/$$view; done
	rm $(HANDOFF_BAD)/$(DESIGN).lef $(HANDOFF_BAD)/$(DESIGN)_slow.lib
	awk '$$1 == "SIZE" { width = $$2 } $$1 == "PIN" && $$2 == "fft_valid" { moved = 1 } \
	     moved && $$1 == "RECT" { $$0 = sprintf("        RECT  %.2f %s %.2f %s ;", width - 0.72, $$3, width, $$5) } \
	     $$1 == "END" && $$2 == "fft_valid" { moved = 0 } { print }' \
	    $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_BAD)/$(DESIGN).lef
	sed -e 's/$(DESIGN)_fast/$(DESIGN)_slow/' -e 's/nom_temperature : -40.0;/nom_temperature : 125.0;/' \
	    -e 's/nom_voltage : 1.32;/nom_voltage : 1.08;/' -e 's/"VDD", 1.32/"VDD", 1.08/' \
	    $(HANDOFF)/$(DESIGN)_fast.lib > $(HANDOFF_BAD)/$(DESIGN)_slow.lib
	@if $(MAKE) --no-print-directory handoff-check-run HANDOFF_RUN=$(HANDOFF_BAD) HANDOFF_GRADE=137.5 > $(HANDOFF_BAD)/check.txt 2>&1; then \
	    cat $(HANDOFF_BAD)/check.txt; echo "the hand-off check passed broken views"; exit 1; fi
	@grep -q "^FAIL pin fft_valid is on the east edge, the plan puts it west" $(HANDOFF_BAD)/check.txt
	@grep -q "^FAIL .*: the slow model gives .* setup slack, sign-off" $(HANDOFF_BAD)/check.txt
	@grep "^FAIL" $(HANDOFF_BAD)/check.txt | head -8
	@grep "^handoff check:" $(HANDOFF_BAD)/check.txt
	rm -rf $(HANDOFF_BAD_150) && mkdir -p $(HANDOFF_BAD_150)
	for view in $(notdir $(HANDOFF_VIEWS)) $(DESIGN).gds; do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_BAD_150)/$$view; done
	rm $(HANDOFF_BAD_150)/$(DESIGN)_150_func.sdc
	sed 's/ -max 4\.34 / -max 4.73 /' $(HANDOFF)/$(DESIGN)_150_func.sdc > $(HANDOFF_BAD_150)/$(DESIGN)_150_func.sdc
	@test "$$(grep -c -- ' -max 4\.73 ' $(HANDOFF_BAD_150)/$(DESIGN)_150_func.sdc)" -eq 2
	@if $(MAKE) --no-print-directory handoff-check-run HANDOFF_RUN=$(HANDOFF_BAD_150) HANDOFF_GRADE=150 \
	    > $(HANDOFF_BAD_150)/check.txt 2>&1; then \
	    cat $(HANDOFF_BAD_150)/check.txt; echo "the hand-off check passed a 150 MHz SDC with a 137.5 MHz budget"; exit 1; fi
	@grep -q "^FAIL fft_valid: constraints give .*, the 150 MHz grade's budget is 4.34 ns" $(HANDOFF_BAD_150)/check.txt
	@grep -q "^FAIL .*/$(DESIGN)_150_func.sdc differs from constraints/$(DESIGN)_150_func.sdc" $(HANDOFF_BAD_150)/check.txt
	@grep "^FAIL" $(HANDOFF_BAD_150)/check.txt | head -8
	@grep "^handoff check:" $(HANDOFF_BAD_150)/check.txt
	@echo "handoff-check-test: the broken views failed as they should"

# One grade's check on the views in HANDOFF_RUN
handoff-check-run:
	$(call handoff_check,$(HANDOFF_RUN),$(HANDOFF_RUN)_check$(GRADE_SUFFIX_$(HANDOFF_GRADE)),$(HANDOFF_GRADE))

# The footprint (outline, pins, supply pins) must equal release 1.0's, so
# the chip places this release into the same site. The test moves one
# pin by a track and takes one supply strap away.
.PHONY: footprint-check footprint-check-test
FOOTPRINT     := flow/footprint.txt
FOOTPRINT_BAD := $(BUILD)/footprint_broken

footprint-check: handoff
	python3 scripts/lef_footprint.py --check $(FOOTPRINT) $(HANDOFF)/$(DESIGN).lef

footprint-check-test: handoff
	@mkdir -p $(FOOTPRINT_BAD)
	awk '$$1 == "PIN" && $$2 == "sync_locked" { moved = 1 } \
	     moved && $$1 == "RECT" { $$2 = sprintf("%.2f", $$2 + 0.48); $$4 = sprintf("%.2f", $$4 + 0.48); moved = 0 } { print }' \
	    $(HANDOFF)/$(DESIGN).lef > $(FOOTPRINT_BAD)/moved.lef
	awk '$$1 == "PIN" && $$2 == "VSS" { supply = 1 } supply && $$1 == "RECT" && !gone { gone = 1; next } { print }' \
	    $(HANDOFF)/$(DESIGN).lef > $(FOOTPRINT_BAD)/strap.lef
	@for lef in moved strap; do \
	    if python3 scripts/lef_footprint.py --check $(FOOTPRINT) $(FOOTPRINT_BAD)/$$lef.lef > $(FOOTPRINT_BAD)/$$lef.txt; then \
	        echo "the footprint check passed $$lef.lef"; exit 1; fi; \
	    grep -q "^FAIL footprint differs" $(FOOTPRINT_BAD)/$$lef.txt || { cat $(FOOTPRINT_BAD)/$$lef.txt; exit 1; }; done
	@grep -q "sync_locked" $(FOOTPRINT_BAD)/moved.txt && grep -q "VSS" $(FOOTPRINT_BAD)/strap.txt
	@echo "footprint-check-test: a moved pin and a missing strap failed as they should"

# ==================================================================
# Reports by stage and mode
# ==================================================================

$(REPORTS)/%.report.key: FORCE $(RESULTS)/%.odb
	$(call content_key,$(LAYOUT),$(RESULTS)/$*.odb $(SETUP_SCRIPTS) flow/report.tcl flow/clock_report.tcl flow/endpoints.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(REPORTS)/%_func.summary.txt: $(REPORTS)/%.report.key
	$(call logged,$*_func,env FLOW_INPUT_DB=$(RESULTS)/$*.odb FLOW_REPORTS=$(REPORTS) FLOW_STAGE=$* \
	    FLOW_MODE=func FLOW_MODE_SDC=$(FUNC_SDC) $(LAYOUT) flow/report.tcl)
	@sed -n "1,/^$$/p" $@

$(REPORTS)/%_shift.summary.txt: $(REPORTS)/%.report.key
	$(call logged,$*_shift,env FLOW_INPUT_DB=$(RESULTS)/$*.odb FLOW_REPORTS=$(REPORTS) FLOW_STAGE=$* \
	    FLOW_MODE=shift FLOW_MODE_SDC=$(SHIFT_SDC) $(LAYOUT) flow/report.tcl)
	@sed -n "1,/^$$/p" $@

# ==================================================================
# Checks and picture
# ==================================================================

# Units listed here may lie beyond the adjacency bound; the check fails
# once a listed unit comes within it, so that the list is kept true
ADJACENCY_MISSES =

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --netlist $(NETLIST) \
                  --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
                  $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
                  $(foreach unit,$(ADJACENCY_MISSES),--adjacency-miss $(unit))

check-floorplan: $(RESULTS)/place.odb
	$(CHECK_FLOORPLAN) --def $(RESULTS)/place.def

# The check must fail on a copy of the placed layout with the east
# tracker SRAM unmirrored, the west one stripped of its halo and the
# clock pin moved off the south edge, and on one with the register file
# moved away from the execution units.
check-floorplan-test: $(RESULTS)/place.odb check-adjacency-test
	sed -e '/u_state_memory_1[^ ]* RM_IHPSG13/s/ FS / N /' \
	    -e '/u_state_memory_0[^ ]* RM_IHPSG13/s/ + HALO [0-9 ]*;/ ;/' \
	    -e '/^    - clk + NET clk /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 500000 )/' \
	    $(RESULTS)/place.def > $(BUILD)/bad_floorplan.def
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/bad_floorplan.def > $(BUILD)/bad_floorplan.txt; then \
	    echo "the floorplan check passed a bad layout"; exit 1; fi
	@grep -q "u_state_memory_1.* is N, south strip wants FS" $(BUILD)/bad_floorplan.txt
	@grep -q "u_state_memory_0.* halo" $(BUILD)/bad_floorplan.txt
	@grep -q "pin clk .* south stretch" $(BUILD)/bad_floorplan.txt
	@grep "^FAIL" $(BUILD)/bad_floorplan.txt
	@echo "check-floorplan-test: the bad layout failed as it should"

.PHONY: check-adjacency-test

# The register file, its fence and its buffers 70 rows (264.6 um) north,
# which leaves u_mac_unit_0 beyond the bound and breaks no other rule (the
# release 1.0 layout left both MACs beyond it)
check-adjacency-test: $(RESULTS)/place.odb
	@mkdir -p $(REGFILE_WORK)
	awk -v shift=264600 -f scripts/move_register_file.awk $(RESULTS)/place.def $(RESULTS)/place.def \
	    > $(REGFILE_WORK)/bad_adjacency.def
	@if $(CHECK_FLOORPLAN) --def $(REGFILE_WORK)/bad_adjacency.def > $(REGFILE_WORK)/bad_adjacency.txt; then \
	    echo "the floorplan check passed a register file away from the execution units"; exit 1; fi
	@grep -q "u_mac_unit_0 is .* over" $(REGFILE_WORK)/bad_adjacency.txt
	@test "$$(grep -c '^FAIL' $(REGFILE_WORK)/bad_adjacency.txt)" -eq \
	      "$$(grep -c '^FAIL .* from the register file, over' $(REGFILE_WORK)/bad_adjacency.txt)"
	@grep "^adjacency\|^FAIL" $(REGFILE_WORK)/bad_adjacency.txt
	@echo "check-adjacency-test: the moved register file failed as it should"

# The whole sign-off on a layout rebuilt from the sources
# The whole sign-off, then the own checks of what it does not measure
# The project's own checks of what the sign-off does not measure, each
# on the routed layout and the sign-off's parasitics, with the tests that
# show the routed-layout checks failing on broken inputs
OWN_CHECKS = check-floorplan scan-shift four-state port-clock port-clock-test fill-timing fill-timing-test \
             clock-gates clock-gates-test regfile-paths regfile-paths-test \
             handoff handoff-check handoff-check-test footprint-check footprint-check-test \
             random-start random-start-test stall-test

# Sign-off judges the one layout twice: under the requirements' limits at
# 137.5 MHz (signoff/oneseg_sync.toml, folder build/signoff/NAME) and under
# the 150 MHz grade's (signoff/oneseg_sync_150.toml, folder NAME_150). The
# two runs go side by side, SIGNOFF_THREADS cores each, and both finish
# before make reports a failure. The project's checks read the first
# run's parasitics, which both runs extract alike from the one layout.
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_150
SIGNOFF_JOBS    ?= 2
SIGNOFF_THREADS ?= 7
SIGNOFF_FOLDER  ?= build/signoff/full
SIGNOFF_FLAGS   ?=

.PHONY: signoff-configs $(foreach config,$(SIGNOFF_CONFIGS),signoff-config-$(config))

signoff-configs: $(foreach config,$(SIGNOFF_CONFIGS),signoff-config-$(config))

$(foreach config,$(SIGNOFF_CONFIGS),signoff-config-$(config)):
	signoff run signoff/$(patsubst signoff-config-%,%,$@).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_FOLDER)$(patsubst $(DESIGN)%,%,$(patsubst signoff-config-%,%,$@))

signoff: synth gds finish
	$(MAKE) -k -j $(SIGNOFF_JOBS) signoff-configs SIGNOFF_FOLDER=build/signoff/full
	$(MAKE) $(OWN_CHECKS)

# The same at the sign-off command's release bars, in folders of their own
signoff-release: synth gds finish
	$(MAKE) -k -j $(SIGNOFF_JOBS) signoff-configs SIGNOFF_FOLDER=build/signoff/release SIGNOFF_FLAGS=--release
	$(MAKE) $(OWN_CHECKS) SIGNOFF_FULL=build/signoff/release SIGNOFF_OUT=build/signoff/release

# The same runs, renewing the recorded figures in runs/signoff.csv one
# configuration after the other, since both write the one file
signoff-record: synth gds finish
	$(MAKE) -k -j 1 signoff-configs SIGNOFF_FOLDER=build/signoff/full SIGNOFF_FLAGS=--record

PORT_CLOCK = python3 scripts/check_port_clock.py --config signoff/$(DESIGN).toml --config signoff/$(DESIGN)_150.toml

port-clock: $(RESULTS)/final.odb
	$(PORT_CLOCK) $(REPORTS)/final_func.port_clock.txt

# The check must fail on a copy of the report whose first slow-corner
# register that is no listed offset arrives 0.6 ns before the rest
port-clock-test: $(RESULTS)/final.odb
	mkdir -p $(BUILD)/port_clock_test
	awk '!done && $$1 == "slow" && $$3 !~ /fft_ready/ {$$2 = sprintf("%.3f", $$2 - 0.6); done = 1} {print}' \
	    $(REPORTS)/final_func.port_clock.txt > $(BUILD)/port_clock_test/early_register.txt
	! $(PORT_CLOCK) $(BUILD)/port_clock_test/early_register.txt
	@echo "port-clock-test: the early register failed the check as it should"

# The sign-off extracts without the metal fill, so the flow's final
# report, whose extraction reads it, holds the timing with the fill: met
# setup and hold in both modes at the 150 MHz grade, whose setup budgets
# are the tighter ones
FILL_TIMING     = python3 scripts/check_fill_timing.py
FILL_TIMING_BAD = $(BUILD)/fill_timing_broken

.PHONY: fill-timing fill-timing-test
fill-timing: $(REPORTS)/final_func.summary.txt $(REPORTS)/final_shift.summary.txt
	$(FILL_TIMING) $^

# The check must fail on a copy of the functional report with 10 ps of
# hold missed, and on a copy of the shift report that holds no fill
fill-timing-test: $(REPORTS)/final_func.summary.txt $(REPORTS)/final_shift.summary.txt
	@mkdir -p $(FILL_TIMING_BAD)
	awk '$$1 == "hold_wns_ns" { $$2 = "-0.010" } { print }' $(REPORTS)/final_func.summary.txt \
	    > $(FILL_TIMING_BAD)/final_func.summary.txt
	awk '$$1 == "metal_fill_shapes" { $$2 = "0" } { print }' $(REPORTS)/final_shift.summary.txt \
	    > $(FILL_TIMING_BAD)/final_shift.summary.txt
	@for report in final_func final_shift; do \
	    if $(FILL_TIMING) $(FILL_TIMING_BAD)/$$report.summary.txt; then \
	        echo "the fill timing check passed the broken $$report report"; exit 1; fi; done
	@echo "fill-timing-test: both broken reports failed the check as they should"

# Each gate's flops against the ungated tree, and its enable timed at
# both corners, in both modes
CLOCK_GATES     = python3 scripts/check_clock_gates.py
CLOCK_GATES_BAD = $(BUILD)/clock_gates_broken

clock-gates: $(REPORTS)/final_func.summary.txt $(REPORTS)/final_shift.summary.txt
	$(CLOCK_GATES) --mode func $(REPORTS)/final_func.clock_tree.txt
	$(CLOCK_GATES) --mode shift $(REPORTS)/final_shift.clock_tree.txt

# The check must fail on a copy of the functional report whose first gate
# has its flops 0.8 ns late and its enable untimed for setup, whose second
# gate misses hold at the fast corner and whose third gate's test enable
# is untimed for setup and misses hold, and on a copy of the shift report
# whose fourth gate's test enable is timed instead of held at 1
clock-gates-test: $(REPORTS)/final_func.summary.txt $(REPORTS)/final_shift.summary.txt
	@mkdir -p $(CLOCK_GATES_BAD)
	awk '$$1 == "gate" { table = 1; print; next } \
	     table && $$1 != "(ungated)" && NF == 20 && ++row == 1 { $$6 += 0.8; $$7 += 0.8; $$8 += 0.8; $$13 = "untimed" } \
	     table && $$1 != "(ungated)" && NF == 20 && row == 2 { $$15 = "-0.050" } \
	     table && $$1 != "(ungated)" && NF == 20 && row == 3 { $$17 = "untimed"; $$19 = "-0.020" } { print }' \
	    $(REPORTS)/final_func.clock_tree.txt > $(CLOCK_GATES_BAD)/final_func.clock_tree.txt
	awk '$$1 == "gate" { table = 1; print; next } \
	     table && $$1 != "(ungated)" && NF == 20 && ++row == 4 { $$17 = "5.000" } { print }' \
	    $(REPORTS)/final_shift.clock_tree.txt > $(CLOCK_GATES_BAD)/final_shift.clock_tree.txt
	@if $(CLOCK_GATES) --mode func $(CLOCK_GATES_BAD)/final_func.clock_tree.txt > $(CLOCK_GATES_BAD)/check.txt; then \
	    cat $(CLOCK_GATES_BAD)/check.txt; echo "the clock gate check passed a broken report"; exit 1; fi
	@grep -q "^FAIL slow: the [0-9]* flops of .* arrive +0\.[6-9]" $(CLOCK_GATES_BAD)/check.txt
	@grep -q "^FAIL .*: enable not timed for setup slow" $(CLOCK_GATES_BAD)/check.txt
	@grep -q "^FAIL .*: gating hold fast slack -0.050 ns" $(CLOCK_GATES_BAD)/check.txt
	@grep -q "^FAIL .*: test enable not timed for setup slow (untimed)" $(CLOCK_GATES_BAD)/check.txt
	@grep -q "^FAIL .*: test enable hold fast slack -0.020 ns" $(CLOCK_GATES_BAD)/check.txt
	@if $(CLOCK_GATES) --mode shift $(CLOCK_GATES_BAD)/final_shift.clock_tree.txt > $(CLOCK_GATES_BAD)/check_shift.txt; then \
	    cat $(CLOCK_GATES_BAD)/check_shift.txt; echo "the clock gate check passed a broken shift report"; exit 1; fi
	@grep -q "^FAIL .*: test enable not held at 1 in the shift mode (setup slow: 5.000)" $(CLOCK_GATES_BAD)/check_shift.txt
	@grep -h "^FAIL" $(CLOCK_GATES_BAD)/check.txt $(CLOCK_GATES_BAD)/check_shift.txt
	@echo "clock-gates-test: the broken reports failed as they should"

# Clock tree, gates and gating checks after the tree and at the end
clock-report: $(REPORTS)/cts_func.summary.txt $(REPORTS)/final_func.summary.txt $(REPORTS)/final_shift.summary.txt
	@for report in cts_func final_func final_shift; do echo "$$report: $$(head -1 $(REPORTS)/$$report.clock_tree.txt)"; done

signoff-early: $(RESULTS)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/place.def --out build/signoff/early
	signoff run signoff/$(DESIGN)_150.toml --early $(RESULTS)/place.def --out build/signoff/early_150

# Continuous integration: the sign-off command's source checks, the
# benches, and the flow through placement with its checks and the early
# constraint check on the placed layout
ci:
	$(MAKE) -j 3 --output-sync=target ci-source ci-benches ci-layout

# The three groups share no build folder and run side by side
.PHONY: ci-source ci-benches ci-layout

ci-source:
	signoff run signoff/$(DESIGN).toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run signoff/$(DESIGN)_150.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci_150

ci-benches:
	$(MAKE) grade-design grade-design-test
	$(MAKE) model-tests
	$(MAKE) unit-benches
	$(MAKE) bench-four-state
	$(MAKE) depth-regression
	$(MAKE) random-start-ci random-start-test stall-test

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) scan-shift scan-shift-test four-state four-state-test
	$(MAKE) signoff-early

# ==================================================================
# Own checks
# ==================================================================

# The 150 MHz grade's design description is design.json at its own period
GRADE_DESIGN = python3 scripts/check_grade_design.py design.json

grade-design:
	$(GRADE_DESIGN) designs/$(DESIGN)_150.json --period 6.666

# The check must fail on a copy whose file list has lost a unit
grade-design-test:
	mkdir -p build/grade_design_test
	python3 -c "import json; d = json.load(open('designs/$(DESIGN)_150.json')); d['files'].pop(); \
	    json.dump(d, open('build/grade_design_test/lost_unit.json', 'w'))"
	! $(GRADE_DESIGN) build/grade_design_test/lost_unit.json --period 6.666
	@echo "grade-design-test: the copy without a unit failed the check as it should"

# Reference model: bit-exact rules, tracking error and case replay
model-tests:
	python3 -m pytest -q tests/model

# Unit benches of the time-domain units, the correction port and the
# tracker, each against its own expected results
unit-benches:
	bash tb/unit/run_timedomain.sh build/timedomain/unit
	bash tb/unit/run_tracker.sh build/tracker/unit

# Register-file read, write and bypass paths on the routed layout at each
# grade, with sign-off's parasitics: setup at the slow corner, hold at the
# fast one
.PHONY: regfile-paths regfile-paths-test

REGFILE_WORK   ?= build/regfile_dev
SIGNOFF_OUT    := build/signoff/full
REGFILE_CHECK   = python3 scripts/regfile_paths.py --work $(1) --signoff $(SIGNOFF_OUT)$(2)/timing/func

regfile-paths regfile-paths-test: private LAYOUT_THREADS = 4

define regfile_session
	@rm -f $(1)/paths_$(2).tsv $(1)/paths_$(2).rpt $(1)/constraints_$(2).sdc
	@mkdir -p $(1)
	env REGFILE_CORNER=$(2) REGFILE_DB=$(RESULTS)/final.odb REGFILE_SDC=$(3) REGFILE_OUT=$(1) \
	    REGFILE_SPEF=$(SIGNOFF_OUT)/parasitics/$(4).spef \
	    $(LAYOUT) scripts/regfile_paths.tcl > $(1)/$(2).log 2>&1 || { tail -40 $(1)/$(2).log; exit 1; }
endef

regfile-paths:
	@test -f $(RESULTS)/final.odb || { echo "no routed database: run make finish first"; exit 1; }
	@test -d $(SIGNOFF_OUT)/parasitics || { echo "no sign-off parasitics: run make signoff first"; exit 1; }
	$(call regfile_session,$(REGFILE_WORK),slow,$(FUNC_SDC_137),slow_1p08V_125C)
	$(call regfile_session,$(REGFILE_WORK),fast,$(FUNC_SDC_137),fast_1p32V_m40C)
	$(call REGFILE_CHECK,$(REGFILE_WORK),)
	$(call regfile_session,$(REGFILE_WORK)_150,slow,$(FUNC_SDC),slow_1p08V_125C)
	$(call regfile_session,$(REGFILE_WORK)_150,fast,$(FUNC_SDC),fast_1p32V_m40C)
	$(call REGFILE_CHECK,$(REGFILE_WORK)_150,_150)

# The check must fail on constraints with a multicycle path into the
# read registers, a false path into the entries and 5 ns of setup
# uncertainty
REGFILE_BAD = $(REGFILE_WORK)/bad

regfile-paths-test:
	@test -f $(RESULTS)/final.odb || { echo "no routed database: run make finish first"; exit 1; }
	@test -d $(SIGNOFF_OUT)/parasitics || { echo "no sign-off parasitics: run make signoff first"; exit 1; }
	@mkdir -p $(REGFILE_BAD)
	{ cat $(FUNC_SDC); \
	  echo 'set_multicycle_path 2 -setup -to [get_cells u_doppler_tracker.u_register_file.read_data*]'; \
	  echo 'set_false_path -to [get_cells u_doppler_tracker.u_register_file.g_entry*.value*]'; \
	  echo 'set_clock_uncertainty -setup 5.0 [get_clocks clk]'; } > $(REGFILE_BAD)/bad.sdc
	$(call regfile_session,$(REGFILE_BAD),slow,$(REGFILE_BAD)/bad.sdc,slow_1p08V_125C)
	$(call regfile_session,$(REGFILE_BAD),fast,$(REGFILE_BAD)/bad.sdc,fast_1p32V_m40C)
	@if $(call REGFILE_CHECK,$(REGFILE_BAD),_150) > $(REGFILE_BAD)/check.txt; then \
	    echo "the register-file check passed bad constraints"; exit 1; fi
	@grep -q "^FAIL read: .* paths with an exception" $(REGFILE_BAD)/check.txt
	@grep -q "^FAIL write: [0-9]* of [0-9]* endpoints timed" $(REGFILE_BAD)/check.txt
	@grep -q "^FAIL slow: exception names u_doppler_tracker.u_register_file" $(REGFILE_BAD)/check.txt
	@grep -q "^FAIL operand: setup slack -" $(REGFILE_BAD)/check.txt
	@grep "^FAIL" $(REGFILE_BAD)/check.txt | cut -c1-160
	@echo "regfile-paths-test: the bad constraints failed as they should"

# Flow slack by endpoint against sign-off's: setup at the slow corner,
# hold at the fast and the slow one. The final reports are compared in
# both modes, and the estimates of the last repair, whose constraints
# leave scan_en free, in the functional mode.
.PHONY: slack-correlation slack-correlation-test

CORRELATION_SIGNOFF ?= $(SIGNOFF_OUT)
CORRELATION_WORK    ?= build/slack_correlation
CORRELATION_BAD      = $(CORRELATION_WORK)/bad
SLACK_CORRELATION    = python3 scripts/slack_correlation.py

slack-correlation:
	@test -f $(REPORTS)/final_func.endpoints.tsv || { echo "no final endpoint table: run make finish first"; exit 1; }
	@test -d $(CORRELATION_SIGNOFF)/timing || { echo "no sign-off timing in $(CORRELATION_SIGNOFF)"; exit 1; }
	@mkdir -p $(CORRELATION_WORK)
	@for run in final_func:func final_shift:shift route_repaired:func; do \
	    table=$${run%:*}; mode=$${run#*:}; \
	    extra=$$(test $$table = route_repaired && echo --flow-only-allowed); \
	    $(SLACK_CORRELATION) --flow $(REPORTS)/$$table.endpoints.tsv --signoff $(CORRELATION_SIGNOFF)/timing/$$mode \
	        $$extra > $(CORRELATION_WORK)/$$table.txt; status=$$?; \
	    echo "== $$table against sign-off's $$mode mode"; \
	    grep -E "^(setup|hold)|flow - sign-off|worst slack|sign-off [+-]|left out|^FAIL|^slack" $(CORRELATION_WORK)/$$table.txt; \
	    test $$status -eq 0 || exit 1; \
	done

# The script must fail on a flow table with an unreadable slack, one
# without its hold section, one with rows cut out, and a sign-off table
# without its worst hold row
define correlation_fails
	@if $(SLACK_CORRELATION) --flow $(1) --signoff $(2) > $(1).txt 2>&1; then \
	    echo "the slack correlation passed $(1)"; exit 1; fi
	@grep -q "^FAIL .*$(3)" $(1).txt || { cat $(1).txt | tail -5; exit 1; }
	@grep "^FAIL" $(1).txt
endef

slack-correlation-test:
	@test -f $(REPORTS)/final_func.endpoints.tsv || { echo "no final endpoint table: run make finish first"; exit 1; }
	@test -d $(CORRELATION_SIGNOFF)/timing || { echo "no sign-off timing in $(CORRELATION_SIGNOFF)"; exit 1; }
	rm -rf $(CORRELATION_BAD) && mkdir -p $(CORRELATION_BAD)/slow_1p08V_125C $(CORRELATION_BAD)/fast_1p32V_m40C
	awk -F'\t' -v OFS='\t' 'NR == 10 { $$5 = $$5 "x" } { print }' $(REPORTS)/final_func.endpoints.tsv \
	    > $(CORRELATION_BAD)/unreadable.tsv
	awk -F'\t' '$$1 != "min" && !($$1 == "count" && $$3 == "min")' $(REPORTS)/final_func.endpoints.tsv \
	    > $(CORRELATION_BAD)/no_hold.tsv
	awk 'NR < 2 || NR > 6' $(REPORTS)/final_func.endpoints.tsv > $(CORRELATION_BAD)/cut.tsv
	cp $(CORRELATION_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv $(CORRELATION_BAD)/slow_1p08V_125C/sta.tsv
	grep -v -P '^worst\tmin\t' $(CORRELATION_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv \
	    > $(CORRELATION_BAD)/fast_1p32V_m40C/sta.tsv
	$(call correlation_fails,$(CORRELATION_BAD)/unreadable.tsv,$(CORRELATION_SIGNOFF)/timing/func,:10: unparsed line)
	$(call correlation_fails,$(CORRELATION_BAD)/no_hold.tsv,$(CORRELATION_SIGNOFF)/timing/func,no min section at the fast corner)
	$(call correlation_fails,$(CORRELATION_BAD)/cut.tsv,$(CORRELATION_SIGNOFF)/timing/func,its count row says)
	cp $(REPORTS)/final_func.endpoints.tsv $(CORRELATION_BAD)/flow.tsv
	$(call correlation_fails,$(CORRELATION_BAD)/flow.tsv,$(CORRELATION_BAD),no worst min row)
	@echo "slack-correlation-test: the broken reports failed as they should"

# Decoupling budget: the kit's decap cells in the circuit simulator, and
# each unit's charge in its busiest window of the workload and quiet load
# from sign-off's power and parasitics
.PHONY: decap-capacitance decap-budget decap-budget-test

DECAP_WORK      := build/decap
DECAP_SIGNOFF   ?= $(SIGNOFF_OUT)
DECAP_NETLIST   ?= $(DECAP_SIGNOFF)/layout/final.v
DECAP_TRACE     := $(DECAP_WORK)/workload.vcd
DECAP_WINDOW_NS := 2.0
DECAP_CYCLES    := 64
DECAP_DROOP_MV  := 60
DECAP_SETTING    = $(shell awk '$$2 == "$(1)" { print $$3 }' flow/settings.tcl)
DECAP_UNITS     := register_file='u_doppler_tracker\.u_register_file\.' \
                   mac_unit_0='u_doppler_tracker\.u_mac_unit_0\.' \
                   mac_unit_1='u_doppler_tracker\.u_mac_unit_1\.' \
                   complex_multiplier='u_doppler_tracker\.u_complex_multiplier\.' \
                   reciprocal_unit='u_doppler_tracker\.u_reciprocal_unit\.' \
                   clock_root=clock_root

# Release 1.1's decap by unit, which no later budget goes below
DECAP_FLOOR     := register_file=2449 mac_unit_0=1428 mac_unit_1=1349 complex_multiplier=2651 \
                   reciprocal_unit=3761 clock_root=579

# The kit's models are found through its simulator start file, which is
# copied beside the run and never into the repository
decap-capacitance:
	@mkdir -p $(DECAP_WORK)
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(DECAP_WORK)/.spiceinit
	cd $(DECAP_WORK) && PDK=ihp-sg13g2 ngspice -b $(abspath scripts/decap_capacitance.sp) > capacitance.log 2>&1 \
	    || { tail -20 capacitance.log; exit 1; }
	@grep -E "^decap_[48]_ff" $(DECAP_WORK)/capacitance.log || { echo "no capacitance in the simulator's log"; exit 1; }

# The workload is traced on the RTL of this tree, and its flops are those
# of the netlist that the sign-off's power was computed on, so the RTL
# must be that of the sign-off run or the trace misses the netlist's
# registers. DECAP_NETLIST may name this tree's synthesis netlist, which
# gives the windows and ratios of new RTL ahead of its sign-off.
$(DECAP_WORK)/activity.tsv: FORCE
	@test -f $(DECAP_NETLIST) || { echo "no netlist $(DECAP_NETLIST)"; exit 1; }
	$(SIMULATE_TRACE) $(DECAP_TRACE) +test=workload
	python3 scripts/decap_activity.py --trace $(DECAP_TRACE) --netlist $(DECAP_NETLIST) \
	    $(foreach unit,$(DECAP_UNITS),--unit $(unit)) --out $@

# The layout is the one that the sign-off run read, so that its power,
# parasitics and instances agree. Its database is OpenROAD's own, which
# the router cannot read.
$(DECAP_WORK)/loads.tsv: FORCE
	@test -f $(DECAP_SIGNOFF)/power/instances.tsv || { echo "no sign-off power in $(DECAP_SIGNOFF)"; exit 1; }
	@mkdir -p $(DECAP_WORK)
	$(call logged_in,$(DECAP_WORK),loads,env DECAP_DB=$(DECAP_SIGNOFF)/layout/final.odb DECAP_SDC=$(FUNC_SDC) \
	    DECAP_SPEF=$(DECAP_SIGNOFF)/parasitics/typ_1p20V_25C.spef DECAP_OUT=$@ \
	    openroad -no_splash -threads 2 -exit scripts/decap_loads.tcl)

DECAP_BUDGET = python3 scripts/decap_budget.py --power $(DECAP_SIGNOFF)/power/instances.tsv \
               --loads $(DECAP_WORK)/loads.tsv --window $(DECAP_WINDOW_NS) --cycles $(DECAP_CYCLES) \
               --droop $(DECAP_DROOP_MV) --decap $(call DECAP_SETTING,decap_cell)=$(call DECAP_SETTING,decap_capacitance_ff) \
               $(foreach unit,$(DECAP_UNITS),--unit $(unit)) $(foreach unit,$(DECAP_FLOOR),--floor $(unit))

decap-budget: $(DECAP_WORK)/activity.tsv $(DECAP_WORK)/loads.tsv
	@$(DECAP_BUDGET) --activity $(DECAP_WORK)/activity.tsv > $(DECAP_WORK)/budget.txt; \
	    status=$$?; cat $(DECAP_WORK)/budget.txt; exit $$status

# The budget must fail on a trace that is missing, a trace with a line
# cut short, an activity table whose reciprocal unit never has a flop
# clocked, and one with an unreadable count
DECAP_BAD = $(DECAP_WORK)/bad

define decap_fails
	@if $(1) > $(2) 2>&1; then cat $(2); echo "the decoupling budget passed $(2)"; exit 1; fi
	@grep -q "^FAIL .*$(3)" $(2) || { tail -5 $(2); exit 1; }
	@grep "^FAIL" $(2)
endef

decap-budget-test:
	@test -f $(DECAP_WORK)/activity.tsv -a -f $(DECAP_WORK)/loads.tsv -a -f $(DECAP_TRACE) \
	    || { echo "no activity, loads or trace: run make decap-budget first"; exit 1; }
	rm -rf $(DECAP_BAD) && mkdir -p $(DECAP_BAD)
	awk '{ print } /^\$$enddefinitions/ { cut = NR + 200 } cut && NR == cut { print "b10x"; exit }' $(DECAP_TRACE) \
	    > $(DECAP_BAD)/cut.vcd
	awk -F'\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "reciprocal_unit_clocked") column = i } \
	     NR > 1 { $$column = 0 } { print }' $(DECAP_WORK)/activity.tsv > $(DECAP_BAD)/idle.tsv
	awk -F'\t' -v OFS='\t' 'NR == 2000 { $$5 = $$5 "x" } { print }' $(DECAP_WORK)/activity.tsv > $(DECAP_BAD)/unreadable.tsv
	$(call decap_fails,python3 scripts/decap_activity.py --trace $(DECAP_BAD)/missing.vcd --netlist $(DECAP_NETLIST) \
	    $(foreach unit,$(DECAP_UNITS),--unit $(unit)) --out $(DECAP_BAD)/missing.tsv,$(DECAP_BAD)/missing.txt,missing.vcd: no trace)
	$(call decap_fails,python3 scripts/decap_activity.py --trace $(DECAP_BAD)/cut.vcd --netlist $(DECAP_NETLIST) \
	    $(foreach unit,$(DECAP_UNITS),--unit $(unit)) --out $(DECAP_BAD)/cut.tsv,$(DECAP_BAD)/cut.txt,unparsed line)
	$(call decap_fails,$(DECAP_BUDGET) --activity $(DECAP_BAD)/idle.tsv,$(DECAP_BAD)/idle.txt,unit reciprocal_unit has no cycles)
	$(call decap_fails,$(DECAP_BUDGET) --activity $(DECAP_BAD)/unreadable.tsv,$(DECAP_BAD)/unreadable.txt,:2000: unparsed line)
	@echo "decap-budget-test: the broken inputs failed as they should"

# Power of the sign-off's workload by unit, class, register group and
# clock gate, from its power by instance, activity and netlist
.PHONY: power-table power-table-test

POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_WORK    := build/power
POWER_BAD      = $(POWER_WORK)/bad
POWER_FILES   := power/instances.tsv activity/activity.tcl report.json layout/final.v
POWER_TABLE    = python3 scripts/power_table.py --expand u_doppler_tracker

power-table:
	@test -f $(POWER_SIGNOFF)/power/instances.tsv || { echo "no sign-off power in $(POWER_SIGNOFF)"; exit 1; }
	@rm -f $(POWER_WORK)/power_table.rst
	$(POWER_TABLE) $(POWER_SIGNOFF) --output $(POWER_WORK)/power_table.rst
	@sed -n '/^1 Power/,/^2 Register/{/^2 Register/!p}' $(POWER_WORK)/power_table.rst

# A copy of the run's inputs as links, less the file given
define power_copy
	@mkdir -p $(1)/power $(1)/activity $(1)/layout
	@for file in $(filter-out $(2),$(POWER_FILES)); do ln -s $(abspath $(POWER_SIGNOFF))/$$file $(1)/$$file; done
endef

define power_table_fails
	@if $(POWER_TABLE) $(1) > $(1).txt 2>&1; then echo "the power table passed $(1)"; exit 1; fi
	@grep -q "^FAIL .*$(2)" $(1).txt || { tail -5 $(1).txt; exit 1; }
	@grep "^FAIL" $(1).txt
endef

# The script must fail on a power table with a renamed column, one with
# an unreadable figure, one cut short, one without rows, one whose clock
# root draws twice its power, on an activity cut short and on a run
# without its report, and must pass the run itself.
power-table-test:
	@test -f $(POWER_SIGNOFF)/power/instances.tsv || { echo "no sign-off power in $(POWER_SIGNOFF)"; exit 1; }
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	$(call power_copy,$(POWER_BAD)/header,power/instances.tsv)
	sed '1s/total_w/total_mw/' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/header/power/instances.tsv
	$(call power_copy,$(POWER_BAD)/unreadable,power/instances.tsv)
	awk -F'\t' -v OFS='\t' 'NR == 5000 { $$4 = $$4 "x" } { print }' $(POWER_SIGNOFF)/power/instances.tsv \
	    > $(POWER_BAD)/unreadable/power/instances.tsv
	$(call power_copy,$(POWER_BAD)/cut,power/instances.tsv)
	head -n 100000 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/cut/power/instances.tsv
	$(call power_copy,$(POWER_BAD)/empty,power/instances.tsv)
	head -1 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/empty/power/instances.tsv
	$(call power_copy,$(POWER_BAD)/doubled,power/instances.tsv)
	awk -F'\t' -v OFS='\t' '$$1 == "clkbuf_0_clk" { for (i = 3; i <= 6; i++) $$i = 2 * $$i } { print }' \
	    $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/doubled/power/instances.tsv
	$(call power_copy,$(POWER_BAD)/activity,activity/activity.tcl)
	head -n 100000 $(POWER_SIGNOFF)/activity/activity.tcl > $(POWER_BAD)/activity/activity/activity.tcl
	$(call power_copy,$(POWER_BAD)/report,report.json)
	$(call power_table_fails,$(POWER_BAD)/header,unexpected header)
	$(call power_table_fails,$(POWER_BAD)/unreadable,instances.tsv:5000: unparsed line)
	$(call power_table_fails,$(POWER_BAD)/cut,netlist instances have no power row)
	$(call power_table_fails,$(POWER_BAD)/empty,instances.tsv: no rows)
	$(call power_table_fails,$(POWER_BAD)/doubled,the sign-off's power_mw is)
	$(call power_table_fails,$(POWER_BAD)/activity,no closing loop)
	$(call power_table_fails,$(POWER_BAD)/report,cannot read .*report.json)
	$(POWER_TABLE) $(POWER_SIGNOFF) --output $(POWER_BAD)/good.rst
	@test "$$(grep -c '^[1-4] [A-Z]' $(POWER_BAD)/good.rst)" -eq 4
	@echo "power-table-test: the broken inputs failed and the run's own passed, as they should"

# Testbench at the smallest and largest register-file depths
depth-regression:
	python3 scripts/regfile_depth.py 16 32 --threads $(TOOL_THREADS) --work build/regfile_depth

# Placed netlist, scan held off, against the RTL
equivalence: $(RESULTS)/place.odb
	$(EQUIVALENCE) $(RESULTS)/place.v $(RESULTS)/synth/stages $(BUILD)/equivalence $(RTL_FILES)

# Every testbench case in the four-state simulator
bench-four-state:
	$(SIMULATE_BENCH) build/bench_four_state

# Scan shift through the stitched netlist, the routed one where it exists
SCAN_NETLIST ?= $(if $(wildcard $(RESULTS)/final.v),$(RESULTS)/final.v,$(RESULTS)/place.v)
SCAN_SHIFT    = python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(REPORTS)/scan_chains.txt \
                --work build/scan --simulator "$(SIMULATE_SCAN)"
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE    = python3 scripts/four_state.py --work build/fourstate --design $(FOUR_STATE_DESIGN) \
                --simulator "$(SIMULATE_FOUR_STATE)"

.PHONY: scan-shift scan-shift-test four-state four-state-test

scan-shift:
	$(SCAN_SHIFT)

# The check must fail on a copy with chain 2 cut and two neighbours of
# chain 5 swapped, and on no other chain
scan-shift-test:
	$(SCAN_SHIFT) --broken

# Control outputs known after a minimum reset from X, idle and with traffic
four-state:
	$(FOUR_STATE)

# The check must fail on a copy of the RTL whose sticky error flags have
# no reset
four-state-test:
	$(FOUR_STATE) --mutant

.PHONY: random-start random-start-ci random-start-test stall-test

# Design file of the runs, and two runs of three threads side by side
RUN_DESIGN            ?= design.json
RUN_JOBS              := 2
RANDOM_START_SEEDS    ?= $(shell seq 1 20)
RANDOM_START_CI_SEEDS := 1 2 8 12
RANDOM_START_WORK     := build/random_start
RANDOM_START           = python3 scripts/random_start.py --simulator "$(SIMULATE_RUN)" --jobs $(RUN_JOBS)
RTL_VARIANT            = python3 scripts/rtl_variant.py --design $(RUN_DESIGN)

# The workload from random register states must pass bit-exact
random-start:
	$(RANDOM_START) --design $(RUN_DESIGN) --work $(RANDOM_START_WORK)/rtl --seeds $(RANDOM_START_SEEDS)

random-start-ci:
	$(RANDOM_START) --design $(RUN_DESIGN) --work $(RANDOM_START_WORK)/ci --seeds $(RANDOM_START_CI_SEEDS)

# The check must fail on a copy whose gates take scan_en alone as their
# test enable, in the bench and at the top's assertion, on a copy whose
# gate cell ignores its test enable, at the wrapper's assertion, and on
# two copies whose gate cell takes the inverted test enable, at the
# wrapper's closed-gate assertion. Seed 1 passes the bench on the second
# copy, so the assertion alone fails it there. The last copy inverts it
# only at the first place of the frequency interpolator's alignment line,
# where the bench passes and only the wrapper's assertions fail.
random-start-test:
	$(RTL_VARIANT) --work $(RANDOM_START_WORK)/scan_enable --edit rtl/oneseg_sync.sv \
	    'assign gate_test_enable = scan_en | ~reset_n;' 'assign gate_test_enable = scan_en;'
	$(RANDOM_START) --design $(RANDOM_START_WORK)/scan_enable/design.json --work $(RANDOM_START_WORK)/scan_enable \
	    --seeds 2 12 --expect-fail --expect-message '^BENCH FAIL workload' \
	    --expect-message '^ASSERTION FAIL .*\.gates_open_in_reset '
	$(RTL_VARIANT) --work $(RANDOM_START_WORK)/gate_cell --edit rtl/clock_gate.sv \
	    '.SCE  (test_enable),' ".SCE  (1'b0),"
	$(RANDOM_START) --design $(RANDOM_START_WORK)/gate_cell/design.json --work $(RANDOM_START_WORK)/gate_cell \
	    --seeds 1 12 --expect-fail --expect-message '^ASSERTION FAIL .*\.test_enable_passes_edge '
	$(RTL_VARIANT) --work $(RANDOM_START_WORK)/inverted_test_enable --edit rtl/clock_gate.sv \
	    '.SCE  (test_enable),' '.SCE  (~test_enable),'
	$(RANDOM_START) --design $(RANDOM_START_WORK)/inverted_test_enable/design.json \
	    --work $(RANDOM_START_WORK)/inverted_test_enable \
	    --seeds 1 12 --expect-fail --expect-message '^ASSERTION FAIL .*\.closed_gate_holds_edge '
	$(RTL_VARIANT) --work $(RANDOM_START_WORK)/place_gate \
	    --edit rtl/clock_gate.sv 'module clock_gate (' "module clock_gate #(parameter bit INVERTED = 1'b0) (" \
	    --edit rtl/clock_gate.sv '.SCE  (test_enable),' '.SCE  (test_enable ^ INVERTED),' \
	    --edit rtl/frequency_interpolator.sv 'clock_gate u_place_gate (' 'clock_gate #(.INVERTED(i == 0)) u_place_gate ('
	$(RANDOM_START) --design $(RANDOM_START_WORK)/place_gate/design.json --work $(RANDOM_START_WORK)/place_gate \
	    --seeds 1 12 --expect-fail --expect-message '^BENCH PASS' \
	    --expect-message '^ASSERTION FAIL .*\.g_place\[0\]\.u_place_gate\.closed_gate_holds_edge '
	@echo "random-start-test: the four broken copies failed as they should"

STALL_WORK := build/stall_test

# Every bench run on a copy with release 1.2's load condition of the
# spare word: the stalls run must fail in a held correction word, and
# every other run must pass
stall-test:
	$(RTL_VARIANT) --work $(STALL_WORK) --edit rtl/correction_loops.sv \
	    'assign spare_load = pop ? spare_valid : corr_valid;' \
	    'assign spare_load = pop ? spare_valid : corr_valid & ~spare_valid;'
	python3 scripts/bench_runs.py --design $(STALL_WORK)/design.json --work $(STALL_WORK) \
	    --simulator "$(SIMULATE_RUN)" --jobs $(RUN_JOBS) \
	    --expect-fail '+test=stalls +seed=1' 'correction word [0-9]+ mismatch'
	@echo "stall-test: the stalls run failed on release 1.2's load condition, and no other run did"

.PHONY: link-timing-probe lock-draw

PROBE_WORK := build/probe

# Edge counts of the FFT, estimate, status and sample links in directed
# traffic, which the interface description's rules give (runs r34 and
# r37). A measurement that judges nothing: it fails only where a run does
# not reach its end.
link-timing-probe:
	mkdir -p $(PROBE_WORK)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["bench"] = {"top": "link_timing_probe", "files": ["tb/probe/link_timing_probe.sv"], "timescale": "1ns/1ps"}; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(RUN_DESIGN) $(PROBE_WORK)/design.json
	$(SIMULATE_RUN) $(PROBE_WORK) fft $(PROBE_WORK)/design.json - +scenario=fft
	$(SIMULATE_RUN) $(PROBE_WORK) samples $(PROBE_WORK)/design.json - +scenario=samples
	$(SIMULATE_RUN) $(PROBE_WORK) pair $(PROBE_WORK)/design.json - +scenario=pair +pair_gap=28
	$(SIMULATE_RUN) $(PROBE_WORK) joined1 $(PROBE_WORK)/design.json - +scenario=joined +second_words=1 +gap_step=7
	$(SIMULATE_RUN) $(PROBE_WORK) joined2 $(PROBE_WORK)/design.json - +scenario=joined +second_words=2 +gap_step=7
	@for run in fft samples pair joined1 joined2; do \
	    grep -q '^PROBE done' $(PROBE_WORK)/$$run.log || { echo "link-timing-probe: run $$run did not finish"; exit 1; }; \
	    grep '^PROBE' $(PROBE_WORK)/$$run.log; \
	done

# Streams of the lock study's description with other seeds (specification,
# section 4.2; run r34), through the model. A study: no rate is promised.
lock-draw:
	python3 scripts/lock_draw.py

# The flow through placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply
ci-flow: synth place check-floorplan check-floorplan-test
	@grep -q "^check_setup *clean" $(REPORTS)/place_func.summary.txt || { echo "func mode: check_setup is not clean"; exit 1; }
	@grep -q "^check_setup *clean" $(REPORTS)/place_shift.summary.txt || { echo "shift mode: check_setup is not clean"; exit 1; }
	@grep -q "^open_supply_pins *0" $(REPORTS)/place_supply.txt || { echo "supply pins left open"; exit 1; }
	@echo "ci-flow: passed"

picture: $(BUILD)/$(DESIGN).png $(BUILD)/$(DESIGN)_routed.png $(BUILD)/$(DESIGN)_metal2_fill.png

$(BUILD)/$(DESIGN).png: $(RESULTS)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

$(BUILD)/$(DESIGN)_routed.png: $(RESULTS)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1

# The routed picture with 256 colours, as committed with a run record
record-picture: $(BUILD)/$(DESIGN)_routed.png $(BUILD)/$(DESIGN)_metal2_fill.png
	convert $< -colors 256 PNG8:$(BUILD)/$(DESIGN)_record.png
	convert $(BUILD)/$(DESIGN)_metal2_fill.png -colors 16 PNG8:$(BUILD)/$(DESIGN)_metal2_fill_record.png

# Metal2, the sparsest layer, with its fill, from the final GDS
$(BUILD)/$(DESIGN)_metal2_fill.png: $(RESULTS)/final.gds flow/fill_picture.py
	klayout -zz -r flow/fill_picture.py -rd gds=$(RESULTS)/final.gds -rd png=$@ -rd layer=10 -rd width=1200 \
	    > $(LOGS)/picture_fill.log 2>&1

tool-versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/handoff
