# CHECK SETTINGS
CHECKS := build/checks
CHECK_FROM := $(if $(BUILD),$(BUILD),build/fcl)
CHECK_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
NETLIST ?= $(CHECK_FROM)/6_final.v
CHAIN_REPORT ?= $(CHECK_FROM)/reports/scan_order.txt
DB ?= $(CHECK_FROM)/6_final.odb
RAM_MODELS := rtl/models/fcl_ram_reads.sv rtl/models/fakeregfile_32x46.v rtl/models/fakeregfile_64x64.v

.PHONY: scan-sim scan-sim-bad xcheck xcheck-rtl xcheck-netlist xcheck-bad check-layout check-layout-bad

# CELL MODELS
# The kit has Verilog for its RVT cells only. LVT and SLVT cells have the same
# functions, so their models are the RVT ones renamed. Flop and latch outputs
# get 100 ps, because with no delay anywhere a flop behind a much longer clock
# path can take its neighbour's new value at the same edge.
STDCELL_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECKS)/cells/asap7_R.v $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v

$(CHECKS)/cells/asap7_%.v: $(wildcard $(STDCELL_VERILOG)/asap7sc7p5t_*.v) $(STDCELL_VERILOG)/empty.v
	@mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	    -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.1 (\2, /' > $@.tmp
	test "$$(grep -c 'buf #0.1 (' $@.tmp)" -gt 0
	mv $@.tmp $@

# EARLIER NETLISTS
# A stage's database written out as Verilog, for example
# NETLIST=build/checks/netlists/3_place.v before the final netlist exists.
$(CHECKS)/netlists/%.v: $(CHECK_FROM)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< NETLIST_FILE=$@ $(CHECK_OPENROAD) -log $(@D)/$*.log scripts/write_netlist.tcl

# SCAN SHIFT
scan-sim: $(NETLIST) $(CELL_MODELS)
	scripts/scan_sim.sh $(NETLIST) $(CHAIN_REPORT) $(CHECKS)/scan_sim $(CELL_MODELS) $(RAM_MODELS)

# The damaged copy must fail in simulation on chain 7 alone and against the
# chain report on chain 3.
scan-sim-bad: $(NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_sim_bad
	NETLIST=$(NETLIST) CHAIN_REPORT=$(CHAIN_REPORT) BAD_DIR=$(CHECKS)/scan_sim_bad/input \
	    $(CHECK_OPENROAD) -log $(CHECKS)/scan_sim_bad/input.log tests/cases/scan_sim/bad_netlist.tcl
	if scripts/scan_sim.sh $(CHECKS)/scan_sim_bad/input/netlist.v $(CHECKS)/scan_sim_bad/input/scan_chains.txt \
	    $(CHECKS)/scan_sim_bad/run $(CELL_MODELS) $(RAM_MODELS) > /dev/null; then \
	    echo "scan-sim passed a damaged netlist"; exit 1; \
	fi
	grep -q '^FAIL  chain 3 has [0-9]* flops in the netlist and [0-9]* in the chain report$$' $(CHECKS)/scan_sim_bad/run.txt
	grep -q '^SCAN SHIFT FAIL: chains 7$$' $(CHECKS)/scan_sim_bad/run.txt
	grep -q '^CHECK SCAN-SIM FAIL: chain trace faults, chains 7$$' $(CHECKS)/scan_sim_bad/run.txt
	@echo "scan-sim refused the damaged netlist"

# FOUR-STATE RESET CHECK
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CHECKS)/cells/asap7_R.v
	scripts/xcheck.sh XCHECK-RTL $(CHECKS)/xcheck_rtl -DRTL_ENGINES=$(ENGINES) $(RTL_FILES) $(RAM_MODELS) $<

xcheck-netlist: $(NETLIST) $(CELL_MODELS)
	scripts/xcheck.sh XCHECK-NETLIST $(CHECKS)/xcheck_netlist $(NETLIST) $(RAM_MODELS) $(CELL_MODELS)

xcheck-bad: $(CHECKS)/cells/asap7_R.v
	rm -rf $(CHECKS)/xcheck_bad
	mkdir -p $(CHECKS)/xcheck_bad/rtl
	cp $(RTL_FILES) $(CHECKS)/xcheck_bad/rtl/
	sed -f tests/cases/xcheck/no_credit_reset.sed rtl/fcl_ingress.sv > $(CHECKS)/xcheck_bad/rtl/fcl_ingress.sv
	! cmp -s rtl/fcl_ingress.sv $(CHECKS)/xcheck_bad/rtl/fcl_ingress.sv
	if scripts/xcheck.sh XCHECK-RTL $(CHECKS)/xcheck_bad/run -DRTL_ENGINES=$(ENGINES) \
	    $(addprefix $(CHECKS)/xcheck_bad/rtl/,$(notdir $(RTL_FILES))) $(RAM_MODELS) $< > /dev/null; then \
	    echo "xcheck passed the RTL without the credit reset"; exit 1; \
	fi
	grep -q '^CHECK XCHECK-RTL FAIL: unknown .*s_axis_tready' $(CHECKS)/xcheck_bad/run.txt
	@echo "xcheck refused the RTL without the credit reset"

# LAYOUT
# The routed mode of check_floorplan writes the report. A run that stops
# before its verdict line gets a FAIL line here.
check-layout: $(DB) scripts/check_floorplan.tcl
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/layout.txt
	CHECK_MODE=routed CHECK_DB=$(DB) CHECK_REPORT=$(CHECKS)/layout.txt \
	    timeout 900 $(CHECK_OPENROAD) -log $(CHECKS)/layout.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	status=$$?; \
	if ! tail -n 1 $(CHECKS)/layout.txt 2>/dev/null | grep -q '^CHECK LAYOUT '; then \
	    echo "CHECK LAYOUT FAIL: openroad stopped with status $$status ($(CHECKS)/layout.log)" >> $(CHECKS)/layout.txt; \
	fi; \
	cat $(CHECKS)/layout.txt; \
	tail -n 1 $(CHECKS)/layout.txt | grep -q '^CHECK LAYOUT PASS$$'

check-layout-bad: $(DB) tests/cases/layout/bad_layout.tcl scripts/check_floorplan.tcl
	@mkdir -p $(CHECKS)/layout_bad
	CHECK_DB=$(DB) BAD_DB=$(CHECKS)/layout_bad/bad.odb \
	    $(CHECK_OPENROAD) -log $(CHECKS)/layout_bad/damage.log tests/cases/layout/bad_layout.tcl
	if CHECK_MODE=routed CHECK_DB=$(CHECKS)/layout_bad/bad.odb CHECK_REPORT=$(CHECKS)/layout_bad.txt \
	    timeout 900 $(CHECK_OPENROAD) -log $(CHECKS)/layout_bad/check.log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "check-layout passed a damaged database"; exit 1; \
	fi
	grep -q '^FAIL  slvt: .* over 28%' $(CHECKS)/layout_bad.txt
	grep -q '^FAIL  layers: .*has routed metal on M8' $(CHECKS)/layout_bad.txt
	grep -q '^FAIL  m7-bands: .*lies in a band' $(CHECKS)/layout_bad.txt
	grep -q '^FAIL  spares: .*spare_00_xor2_1 is XOR2x2_ASAP7_75t_R [0-9]* [0-9]* [A-Z0-9]*, placed as ' $(CHECKS)/layout_bad.txt
	grep -q '^FAIL  spares: .*spare_01_sdfh_1/CLK is open' $(CHECKS)/layout_bad.txt
	grep -q '^CHECK LAYOUT FAIL: ' $(CHECKS)/layout_bad.txt
	@echo "check-layout refused the damaged database"
