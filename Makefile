SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := fcl
BUILD ?= build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

# The engine count defaults to the RTL's own, so the netlist matches the RTL
# that sign-off simulates. make synth ENGINES=N counts other sizes.
ENGINES ?= $(shell sed -n 's/^ *parameter int ENGINES = \([0-9]*\).*/\1/p' rtl/fcl.sv)
# The flow's area script maps for delay with area recovery (map -B 0.9) and
# then sizes the gates, which suits a 941 ps clock at the slow corner.
ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_area.script
THREADS := 8

# CONTENT STAMPS
# The stages follow the content of their sources, not the dates of a fresh
# checkout: each source has a checksum file in the build, rewritten only when
# the content changes, and the stages depend on those files.
STAMPS := $(BUILD)/stamps
source = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETUP := $(call source,flow/fcl/setup.tcl flow/lib/flow.tcl)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
export TMPDIR := /tmp
export BUILD_DIR := $(BUILD)

.PHONY: synth floorplan pdn spares ir-grid bumps check-bumps place cts grt route eco final gds image all ci ci-flow signoff \
        check-floorplan check-floorplan-bad vcd-scope-check clock-skew clock-skew-bad signoff-early image-placed floorplan-image ram-libs clean

# RAM VIEWS FOR SIGN-OFF
# Timing views of the RAMs without their placeholder power, which sign-off
# replaces by the specification's figures.
RAM_LIBS := $(BUILD)/ram_libs/fakeregfile_32x46.lib $(BUILD)/ram_libs/fakeregfile_64x64.lib

$(BUILD)/ram_libs/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib $(call source,scripts/ram_power_lib.py)
	@mkdir -p $(@D)
	python3 scripts/ram_power_lib.py $< $@.tmp
	mv $@.tmp $@

ram-libs: $(RAM_LIBS)

# SYNTHESIS
# The engine count is kept in a stamp file, so a new ENGINES value rebuilds.
$(BUILD)/engines.txt: FORCE
	@mkdir -p $(BUILD)
	@echo $(ENGINES) | cmp -s - $@ || echo $(ENGINES) > $@

$(BUILD)/1_synth.v: $(call source,$(RTL_FILES)) $(call source,design.json) $(call source,flow/synth.tcl) $(SETUP) $(BUILD)/engines.txt
	@mkdir -p $(LOGS)
	ENGINES=$(ENGINES) RTL_FILES="$(RTL_FILES)" ABC_SCRIPT=$(ABC_SCRIPT) SYNTH_NETLIST=$@.tmp \
	    yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	python3 scripts/cell_count.py $(REPORTS)/synth_stat.txt $(ENGINES) | tee $(REPORTS)/synth_cells.txt
	mv $@.tmp $@

synth: $(BUILD)/1_synth.v

# FLOORPLAN AND POWER GRID
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(call source,flow/fcl/floorplan.tcl) $(call source,flow/lib/scan.tcl) $(SETUP)
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/fcl/floorplan.tcl

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb $(call source,flow/fcl/pdn.tcl) $(SETUP)
	$(OPENROAD) -log $(LOGS)/2_2_pdn.log flow/fcl/pdn.tcl

# SPARE CELLS
# Fixed clusters for metal-only ECOs, on the finished outline and grid.
$(BUILD)/2_3_spares.odb: $(BUILD)/2_2_pdn.odb $(call source,flow/fcl/spares.tcl) $(SETUP)
	$(OPENROAD) -log $(LOGS)/2_3_spares.log flow/fcl/spares.tcl

floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
spares: $(BUILD)/2_3_spares.odb

# BUMPS
# The bump map and the sign-off sources are committed. They are written to
# the build first and compared, so a stale copy fails the flow.
$(BUILD)/bumps.csv $(BUILD)/fcl.bumps.toml &: $(BUILD)/2_2_pdn.odb $(call source,scripts/bumps.tcl) $(SETUP)
	$(OPENROAD) -log $(LOGS)/bumps.log scripts/bumps.tcl

bumps: $(BUILD)/bumps.csv $(BUILD)/fcl.bumps.toml
	cp $(BUILD)/bumps.csv flow/fcl/bumps.csv
	cp $(BUILD)/fcl.bumps.toml signoff/fcl.bumps.toml

check-bumps: $(BUILD)/bumps.csv $(BUILD)/fcl.bumps.toml
	diff -u flow/fcl/bumps.csv $(BUILD)/bumps.csv || { echo "the committed bump map is stale: run make bumps"; exit 1; }
	diff -u signoff/fcl.bumps.toml $(BUILD)/fcl.bumps.toml || { echo "the committed power sources are stale: run make bumps"; exit 1; }

# GRID-ONLY IR DROP
$(REPORTS)/ir_grid.txt: $(BUILD)/2_2_pdn.odb $(call source,flow/fcl/bumps.csv) $(call source,scripts/ir_grid.tcl) $(SETUP)
	$(OPENROAD) -log $(LOGS)/ir_grid.log scripts/ir_grid.tcl

ir-grid: check-bumps $(REPORTS)/ir_grid.txt

# PLACEMENT
$(BUILD)/3_1_global.odb: $(BUILD)/2_3_spares.odb $(call source,flow/fcl/global_place.tcl) $(call source,constraints/func.sdc) $(SETUP)
	$(OPENROAD) -log $(LOGS)/3_1_global.log flow/fcl/global_place.tcl

$(BUILD)/3_2_scan.odb: $(BUILD)/3_1_global.odb $(call source,flow/fcl/scan.tcl) $(call source,flow/lib/scan.tcl) $(call source,constraints/func.sdc) $(SETUP)
	$(OPENROAD) -log $(LOGS)/3_2_scan.log flow/fcl/scan.tcl

$(BUILD)/3_place.odb: $(BUILD)/3_2_scan.odb $(call source,flow/fcl/place.tcl) $(call source,constraints/func.sdc) $(SETUP)
	$(OPENROAD) -log $(LOGS)/3_place.log flow/fcl/place.tcl

place: $(BUILD)/3_place.odb check-floorplan

# CLOCK TREE
CLOCK_DEPS := $(call source,flow/fcl/eco.tcl flow/fcl/flow.sdc flow/lib/report.tcl constraints/func.sdc) $(SETUP)

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(call source,flow/fcl/clock.tcl flow/lib/scan_order.tcl) $(CLOCK_DEPS)
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/fcl/clock.tcl

cts: $(BUILD)/4_cts.odb $(REPORTS)/clock_skew_4_cts.txt

# ROUTING
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(call source,flow/fcl/global_route.tcl) $(CLOCK_DEPS)
	$(OPENROAD) -log $(LOGS)/5_1_grt.log flow/fcl/global_route.tcl

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(call source,flow/fcl/route.tcl) $(call source,flow/fcl/flow.sdc) $(call source,flow/lib/report.tcl) $(SETUP)
	$(OPENROAD) -log $(LOGS)/5_2_route.log flow/fcl/route.tcl

grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb

# ROUTED ECO
# Timing repair on the extracted routed block, with only the changed nets
# routed again.
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(call source,flow/fcl/route_eco.tcl) $(CLOCK_DEPS)
	$(OPENROAD) -log $(LOGS)/5_3_eco.log flow/fcl/route_eco.tcl

eco: $(BUILD)/5_3_eco.odb

# FILL AND FINAL VIEWS
# ROUTE_ECO=0 fills the routed block as it is, for a pass whose route is not
# clean enough to repair on.
ROUTE_ECO ?= 1
FILL_FROM := $(if $(filter 1,$(ROUTE_ECO)),5_3_eco,5_2_route)

$(BUILD)/5_4_fill.odb: $(BUILD)/$(FILL_FROM).odb $(call source,flow/fcl/fill.tcl) $(SETUP)
	FILL_FROM=$(FILL_FROM) $(OPENROAD) -log $(LOGS)/5_4_fill.log flow/fcl/fill.tcl

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final.sdc &: \
        $(BUILD)/5_4_fill.odb $(call source,flow/fcl/final.tcl) $(call source,flow/lib/report.tcl) $(call source,constraints/func.sdc) $(SETUP)
	$(OPENROAD) -log $(LOGS)/6_final.log flow/fcl/final.tcl

final: $(BUILD)/6_final.odb $(REPORTS)/clock_skew_6_final.txt

# GDS
# The cells keep their own layouts as instances. The RAMs have no GDS and
# stay empty cells.
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
            $(PLATFORM)/lef/fakeregfile_32x46.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach flavor,L R,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(call source,flow/lib/gds.py)
	klayout -zz -rd design=$(DESIGN) -rd def_file=$(BUILD)/6_final.def -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='fakeregfile_.*' \
	    -rd out_file=$(BUILD)/6_final.tmp.gds -r flow/lib/gds.py 2>&1 | tee $(LOGS)/6_gds.log
	mv $(BUILD)/6_final.tmp.gds $@

gds: $(BUILD)/6_final.gds

# The routed picture shows the signal layers M2 to M7, one colour each.
$(REPORTS)/layout.png: $(BUILD)/6_final.gds $(call source,scripts/layout_image.py)
	klayout -zz -rd gds=$< -rd lyp=$(PLATFORM)/KLayout/asap7.lyp -rd width=800 -rd show="20 30 40 50 60 70" \
	    -rd out_file=$@ -r scripts/layout_image.py

image: $(REPORTS)/layout.png

# The floorplan picture colours the cells by unit over the RAMs and the M7
# bands, from a text dump of the final database. Cells that synthesis left
# unnamed take the unit of most of their neighbours on small nets.
$(REPORTS)/floorplan.png: $(BUILD)/6_final.odb $(call source,scripts/floorplan_dump.tcl scripts/floorplan_image.py)
	FLOORPLAN_DB=$< FLOORPLAN_TEXT=$(BUILD)/floorplan.txt $(OPENROAD) -log $(LOGS)/floorplan_dump.log scripts/floorplan_dump.tcl
	klayout -zz -rd dump=$(BUILD)/floorplan.txt -rd width=800 -rd out_file=$@ -r scripts/floorplan_image.py

floorplan-image: $(REPORTS)/floorplan.png

# The placed picture streams the placed database the same way, for a record
# made before routing.
$(BUILD)/3_place.def: $(BUILD)/3_place.odb
	echo "read_db $<; write_def $@" | $(OPENROAD) -log $(LOGS)/3_place_def.log

$(BUILD)/3_place.gds: $(BUILD)/3_place.def $(call source,flow/lib/gds.py)
	klayout -zz -rd design=$(DESIGN) -rd def_file=$< -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='fakeregfile_.*' \
	    -rd out_file=$@ -r flow/lib/gds.py

$(REPORTS)/layout_placed.png: $(BUILD)/3_place.gds $(call source,scripts/layout_image.py)
	klayout -zz -rd gds=$< -rd lyp=$(PLATFORM)/KLayout/asap7.lyp -rd width=800 -rd out_file=$@ -r scripts/layout_image.py

image-placed: $(REPORTS)/layout_placed.png

all: gds image final cts

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from an OpenROAD session of their own.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
              $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
              $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN)_scan_chains.txt $(VIEWS)/$(DESIGN)_bumps.csv \
              $(VIEWS)/$(DESIGN)_ir.txt $(VIEWS)/$(DESIGN)_ir.png $(VIEWS)/$(DESIGN)_budgets.txt \
              $(VIEWS)/$(DESIGN)_port_timing_slow.txt $(VIEWS)/$(DESIGN)_port_timing_fast.txt
VIEW_DEPS := $(BUILD)/6_final.odb $(call source,flow/fcl/views.tcl) $(SETUP)

# write_timing_model counts the clock port's driving cell into every arc, so
# the models read a copy of the function constraints without it. The rule
# fails when the copy is unchanged or still drives a port.
$(VIEWS)/func_undriven.sdc: $(call source,constraints/func.sdc)
	@mkdir -p $(VIEWS)
	sed '/^ *set_driving_cell /d' constraints/func.sdc > $@.tmp
	if cmp -s constraints/func.sdc $@.tmp || grep -q set_driving_cell $@.tmp; then echo "no set_driving_cell line dropped from constraints/func.sdc"; exit 1; fi
	mv $@.tmp $@

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(VIEW_DEPS) $(VIEWS)/func_undriven.sdc
	@mkdir -p $(LOGS)
	VIEW=$* VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/func_undriven.sdc $(OPENROAD) -log $(LOGS)/views_$*.log flow/fcl/views.tcl

# Port slack and reset delays on the final database at one corner a session,
# for the integration notes.
$(VIEWS)/$(DESIGN)_port_timing_%.txt: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(call source,scripts/port_timing.tcl constraints/func.sdc) $(SETUP)
	@mkdir -p $(VIEWS) $(LOGS)
	PORT_DB=$(BUILD)/6_final.odb PORT_SPEF=$(BUILD)/6_final.spef PORT_CORNER=$* PORT_REPORT=$@.tmp \
	    $(OPENROAD) -log $(LOGS)/port_timing_$*.log scripts/port_timing.tcl
	mv $@.tmp $@

# The constraint views are written from the sign-off corners with their
# port delays resolved, so they read without the sign-off scripts.
$(VIEWS)/$(DESIGN)_%.sdc: $(call source,constraints/%.sdc) $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef $(VIEW_DEPS)
	VIEW=$* VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(LOGS)/views_$*.log flow/fcl/views.tcl

$(VIEWS)/$(DESIGN).lef: $(VIEW_DEPS)
	@mkdir -p $(LOGS)
	VIEW=abstract VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(LOGS)/views_abstract.log flow/fcl/views.tcl

$(VIEWS)/$(DESIGN).v: $(BUILD)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# The clock stage writes the last chain order.
$(VIEWS)/$(DESIGN)_scan_chains.txt: $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(REPORTS)/scan_order.txt $@

# The netlist with supply pins holds the same cells as the one without.
$(VIEWS)/$(DESIGN)_pg.v: $(VIEW_DEPS)
	@mkdir -p $(LOGS)
	VIEW=netlist VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(LOGS)/views_netlist.log flow/fcl/views.tcl

$(VIEWS)/$(DESIGN)_bumps.csv: $(VIEW_DEPS) $(call source,flow/fcl/bumps.csv)
	@mkdir -p $(LOGS)
	VIEW=bumps VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(LOGS)/views_bumps.log flow/fcl/views.tcl

include scripts/activity.mk

# PEAK-LOAD IR DROP
# The activity is that of the final netlist in the workload test.
$(VIEWS)/$(DESIGN)_ir.txt $(VIEWS)/$(DESIGN)_ir.png &: $(BUILD)/6_final.odb $(VIEWS)/$(DESIGN)_typical.spef \
        $(VIEWS)/$(DESIGN)_bumps.csv $(RAM_LIBS) $(ACTIVITY_VCD) $(ACTIVITY_LOG) \
        $(call source,scripts/ir_report.tcl scripts/vcd_scope.awk constraints/func.sdc) $(SETUP)
	IR_SPEF=$(VIEWS)/$(DESIGN)_typical.spef IR_BUMPS=$(VIEWS)/$(DESIGN)_bumps.csv IR_REPORT=$(VIEWS)/$(DESIGN)_ir.txt \
	    IR_PICTURE=$(VIEWS)/$(DESIGN)_ir.png IR_ACTIVITY=$(ACTIVITY_VCD) IR_ACTIVITY_LOG=$(ACTIVITY_LOG) \
	    $(OPENROAD) -log $(LOGS)/views_ir.log scripts/ir_report.tcl

# PORT BUDGETS
MODEL_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

$(VIEWS)/$(DESIGN)_budgets.txt: $(MODEL_VIEWS) $(call source,scripts/view_budgets.py)
	python3 scripts/view_budgets.py $@ $(MODEL_VIEWS)

# Damaged copies of the models must be refused at exactly their faults: an
# arc made too long at SS, an unclosed library at TT and a port dropped at FF.
BUDGETS_BAD := $(BUILD)/tmp/views_bad

views-budgets-bad: $(MODEL_VIEWS) $(call source,scripts/view_budgets.py)
	@mkdir -p $(BUDGETS_BAD)
	sed -f tests/cases/views/long_setup.sed $(VIEWS)/$(DESIGN)_slow.lib > $(BUDGETS_BAD)/$(DESIGN)_slow.lib
	sed -f tests/cases/views/unclosed.sed $(VIEWS)/$(DESIGN)_typical.lib > $(BUDGETS_BAD)/$(DESIGN)_typical.lib
	sed -f tests/cases/views/no_ring_frame.sed $(VIEWS)/$(DESIGN)_fast.lib > $(BUDGETS_BAD)/$(DESIGN)_fast.lib
	for corner in $(VIEW_CORNERS); do \
	    if cmp -s $(VIEWS)/$(DESIGN)_$$corner.lib $(BUDGETS_BAD)/$(DESIGN)_$$corner.lib; then echo "the $$corner copy is not damaged"; exit 1; fi; \
	done
	if python3 scripts/view_budgets.py $(BUDGETS_BAD)/budgets.txt $(foreach corner,$(VIEW_CORNERS),$(BUDGETS_BAD)/$(DESIGN)_$(corner).lib) \
	        > $(BUDGETS_BAD)/budgets.log; then \
	    echo "view_budgets passed damaged models"; exit 1; \
	fi
	grep -q '^FAIL  SS result ready setup: m_axis_tready counts [0-9.]* ps against 441.0 ps$$' $(BUDGETS_BAD)/budgets.txt
	grep -q '^FAIL  .*_typical.lib: unparsed: library(fcl_TT) is not closed$$' $(BUDGETS_BAD)/budgets.txt
	grep -q '^FAIL  FF ring_in_frame: missing, present at SS$$' $(BUDGETS_BAD)/budgets.txt
	grep -q '^VIEW BUDGETS FAIL: ' $(BUDGETS_BAD)/budgets.txt
	@echo "view_budgets refused the damaged models"

.PHONY: views views-budgets-bad
views: $(VIEW_FILES)

# CLOCK SKEW
# Port registers and RAM clock pins against the mean register arrival, at
# every corner: estimated after the tree, extracted on the final database.
SKEW_DEPS := $(call source,scripts/clock_skew.tcl constraints/func.sdc) $(SETUP)

$(REPORTS)/clock_skew_4_cts.txt: $(BUILD)/4_cts.odb $(SKEW_DEPS)
	SKEW_DB=$< SKEW_REPORT=$@ $(OPENROAD) -log $(LOGS)/clock_skew_4_cts.log scripts/clock_skew.tcl

$(REPORTS)/clock_skew_6_final.txt: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SKEW_DEPS)
	SKEW_DB=$< SKEW_SPEF=$(BUILD)/6_final.spef SKEW_REPORT=$@ $(OPENROAD) -log $(LOGS)/clock_skew_6_final.log scripts/clock_skew.tcl

clock-skew: $(REPORTS)/clock_skew_4_cts.txt

# The damaged copy must fail at exactly its port register and its RAM's two
# clock pins.
clock-skew-bad: $(BUILD)/4_cts.odb tests/cases/clock_skew/bad_tree.tcl $(SKEW_DEPS)
	SKEW_DB=$< $(OPENROAD) -log $(LOGS)/bad_tree.log tests/cases/clock_skew/bad_tree.tcl
	if SKEW_DB=$(BUILD)/tmp/bad_tree.odb SKEW_REPORT=$(BUILD)/tmp/clock_skew_bad.txt \
	        $(OPENROAD) -log $(LOGS)/clock_skew_bad.log scripts/clock_skew.tcl; then \
	    echo "clock_skew passed a damaged tree"; exit 1; \
	fi
	grep -q "^FAIL  slow     clk port registers .* 1 of [0-9]* over (u_ingress" $(LOGS)/clock_skew_bad.log
	grep -q "^FAIL  slow     clk RAM clock pins .* 2 of [0-9]* over (g_lane.*3.*u_ram" $(LOGS)/clock_skew_bad.log
	@echo "clock_skew refused the damaged tree"

# CHECKS
# check_floorplan reads the placed database, or in CI the globally placed
# one (CHECK_STAGE=3_2_scan).
CHECK_STAGE ?= 3_place
CHECK_DB := $(BUILD)/$(CHECK_STAGE).odb

check-floorplan: $(CHECK_DB) scripts/check_floorplan.tcl $(SETUP)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# The damaged copy must be refused by exactly the sections that its faults hit.
check-floorplan-bad: $(CHECK_DB) tests/cases/floorplan/bad_floorplan.tcl scripts/check_floorplan.tcl $(SETUP)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(LOGS)/bad_floorplan.log tests/cases/floorplan/bad_floorplan.tcl
	if CHECK_DB=$(BUILD)/tmp/bad_floorplan.odb $(OPENROAD) -log $(LOGS)/check_floorplan_bad.log scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a damaged database"; exit 1; \
	fi
	grep -q "^FAIL  macros: .*is MY" $(LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  m7-bands" $(LOGS)/check_floorplan_bad.log
	grep -q "^FAIL  chains: chain 4" $(LOGS)/check_floorplan_bad.log
	@echo "check_floorplan refused the damaged database"

# The IR report's scope filter keeps the block's scope of a small dump, drops
# the testbench's reals (one with a code that begins with '#'), and refuses a
# scope that the dump does not hold.
VCD_CASE := tests/cases/views/tb_real.vcd
vcd-scope-check: $(VCD_CASE) scripts/vcd_scope.awk
	@mkdir -p $(BUILD)/tmp
	awk -v scope=fcl_tb.dut -f scripts/vcd_scope.awk $(VCD_CASE) > $(BUILD)/tmp/vcd_scope.vcd
	test "$$(grep -c '^ *\$$var ' $(BUILD)/tmp/vcd_scope.vcd)" = 3
	test "$$(grep -c -E '^(0|1|b)' $(BUILD)/tmp/vcd_scope.vcd)" = 7
	! grep -q -E '^r|high|first_time|module main' $(BUILD)/tmp/vcd_scope.vcd
	if awk -v scope=fcl_tb.missing -f scripts/vcd_scope.awk $(VCD_CASE) > /dev/null 2> $(BUILD)/tmp/vcd_scope_missing.txt; then \
	    echo "vcd_scope.awk took a scope that is not in the dump"; exit 1; \
	fi
	grep -q 'scope fcl_tb.missing is not in the dump' $(BUILD)/tmp/vcd_scope_missing.txt
	@echo "vcd-scope-check: the block's scope kept, the testbench's reals dropped, a missing scope refused"

# CI
ci-flow: $(BUILD)/3_2_scan.odb check-bumps $(REPORTS)/ir_grid.txt

# The README's test command. Any failing step stops the run, and the last
# line counts the steps.
ci: $(RAM_LIBS)
	signoff run signoff/fcl.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) check-floorplan check-floorplan-bad CHECK_STAGE=3_2_scan
	$(MAKE) signoff-early EARLY_STAGE=3_2_scan
	$(MAKE) xcheck-rtl xcheck-bad
	$(MAKE) vcd-scope-check
	@echo "ci: 6 passed, 0 failed"

EARLY_STAGE ?= 3_place
signoff-early: $(BUILD)/$(EARLY_STAGE).odb $(RAM_LIBS)
	signoff run signoff/fcl.toml --early $(BUILD)/$(EARLY_STAGE).odb --out build/signoff-early

# SIGN-OFF
# The whole flow to GDS and the hand-off views, the signoff command (its
# figures written to runs/signoff.csv), and the project's own checks on the
# final database and netlist. Every step runs, and the target fails if any
# of them failed.
OWN_CHECKS := scan-sim xcheck-netlist check-layout $(REPORTS)/clock_skew_6_final.txt

signoff: gds views image $(RAM_LIBS)
	failed=""; \
	signoff run signoff/fcl.toml --record || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

clean:
	rm -rf $(BUILD)

FORCE:

# BENCH AND OWN CHECKS
include tb/bench.mk
include scripts/checks.mk
