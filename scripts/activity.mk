# WORKLOAD ACTIVITY
# The final netlist runs the workload test in Verilator and dumps a steady
# window of back-to-back records as VCD, which the peak-load IR report reads.
NETLIST ?= $(BUILD)/6_final.v
VERILATOR ?= verilator
ACTIVITY_DIR ?= $(BUILD)/activity
ACTIVITY_CYCLES ?= 4000
ACTIVITY_THREADS ?= 2
ACTIVITY_KIT := $(foreach flavor,R L SL,build/checks/cells/asap7_$(flavor).v)
ACTIVITY_RAMS := rtl/models/fcl_ram_reads.sv rtl/models/fakeregfile_32x46.v rtl/models/fakeregfile_64x64.v
ACTIVITY_CELLS := $(ACTIVITY_DIR)/cells.v
ACTIVITY_BIN := $(ACTIVITY_DIR)/obj/fcl_activity_sim
ACTIVITY_VCD := $(ACTIVITY_DIR)/workload.vcd
ACTIVITY_LOG := $(ACTIVITY_DIR)/workload.log

.PHONY: activity

# The kit's flop models give Verilator several triggers a flop (notifier,
# delayed clock, delayed output), which held the table load to about 13
# cycles a second, so the sequential cells take zero-delay models of their
# own. Their outputs change in the nonblocking region, after every clock leaf
# has risen, so they do not race the clock tree.
$(ACTIVITY_CELLS): $(NETLIST) $(ACTIVITY_KIT) scripts/activity_cells.v scripts/activity_cells.py
	@mkdir -p $(@D)
	python3 scripts/activity_cells.py $(NETLIST) scripts/activity_cells.v $@.tmp $(ACTIVITY_KIT)
	mv $@.tmp $@

# Names starting with an underscore are traced too, because most cells that
# synthesis made are called _<number>_. With tracing on, Verilator 5.046 stops
# with an internal error in V3Localize on the clock fork of the testbench
# unless its gate optimization is off (-fno-gate).
$(ACTIVITY_BIN): $(NETLIST) $(ACTIVITY_CELLS) scripts/activity_cells.v $(ACTIVITY_RAMS) tb/fcl_tb.sv scripts/activity_dump.svh
	rm -rf $(ACTIVITY_DIR)/obj
	$(VERILATOR) --binary --timing --trace-vcd --trace-underscore -Wno-fatal -Wno-lint -Wno-style --top-module fcl_tb -fno-gate +define+ACTIVITY_DUMP -Iscripts \
	  -Mdir $(ACTIVITY_DIR)/obj -o fcl_activity_sim -j $(ACTIVITY_THREADS) --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(NETLIST) $(ACTIVITY_CELLS) scripts/activity_cells.v $(ACTIVITY_RAMS) tb/fcl_tb.sv > $(ACTIVITY_DIR)/compile.log 2>&1 \
	  || { tail -n 20 $(ACTIVITY_DIR)/compile.log; echo "activity: Verilator failed ($(ACTIVITY_DIR)/compile.log)"; exit 1; }

# The log starts with the netlist's name. The run must pass and report its
# window, or the dump is deleted.
$(ACTIVITY_VCD) $(ACTIVITY_LOG) &: $(ACTIVITY_BIN) $(wildcard tests/cases/main/*.hex)
	rm -f $(ACTIVITY_VCD) $(ACTIVITY_LOG)
	echo "netlist $(NETLIST)" > $(ACTIVITY_LOG).tmp
	timeout 7200 $(ACTIVITY_BIN) +test=workload +period_ns=0.941 +activity_file=$(ACTIVITY_VCD) \
	  +activity_cycles=$(ACTIVITY_CYCLES) >> $(ACTIVITY_LOG).tmp 2>&1 \
	  || { status=$$?; tail -n 20 $(ACTIVITY_LOG).tmp; echo "activity: the simulation stopped with status $$status"; \
	       rm -f $(ACTIVITY_VCD); exit 1; }
	grep -E '^(ACTIVITY|BENCH) ' $(ACTIVITY_LOG).tmp || true
	grep -q '^ACTIVITY test workload, ' $(ACTIVITY_LOG).tmp && grep -q '^BENCH PASS$$' $(ACTIVITY_LOG).tmp \
	  || { echo "activity: no passing window in $(ACTIVITY_LOG).tmp"; rm -f $(ACTIVITY_VCD); exit 1; }
	test -s $(ACTIVITY_VCD)
	mv $(ACTIVITY_LOG).tmp $(ACTIVITY_LOG)

activity: $(ACTIVITY_VCD) $(ACTIVITY_LOG)
