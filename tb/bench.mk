ENGINES ?= $(shell sed -n "s/.*parameter int ENGINES = \([0-9]*\).*/\1/p" rtl/fcl.sv)
PYTHON ?= python3
VERILATOR ?= verilator
BENCH_THREADS ?= 4

BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/fcl_tb_sim

.PHONY: cases bench bench-sim

cases:
	$(PYTHON) model/gen_cases.py --engines $(ENGINES) --out tests/cases

bench: $(RAM_LIBS)
	signoff run signoff/fcl.toml --only lock,design,bench --out $(BENCH_DIR)/signoff

# PLAIN VERILATOR RUN
# Builds the bench as design.json states it and runs every plusargs entry, for
# work on the bench when the sign-off configuration is not wanted. The clock
# gate cell gets a behavioural model of its own, written under build/tb.

$(BENCH_DIR)/icg_model.v:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latched;' \
	  '  always @(*) if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

$(BENCH_BIN): design.json tb/fcl_tb.sv $(wildcard rtl/*.sv rtl/models/*.v rtl/models/*.sv) $(BENCH_DIR)/icg_model.v
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module fcl_tb \
	  -Mdir $(BENCH_DIR)/obj -o fcl_tb_sim -j $(BENCH_THREADS) --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  rtl/models/fcl_ram_reads.sv \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  rtl/models/fakeregfile_32x46.v rtl/models/fakeregfile_64x64.v $(BENCH_DIR)/icg_model.v tb/fcl_tb.sv

bench-sim: $(BENCH_BIN)
	$(PYTHON) -c 'import json; \
	  [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s%N); \
	  $(BENCH_BIN) $$arguments +period_ns=0.941 > $(BENCH_DIR)/$$name.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1); \
	  printf '%-44s %7d ms  %s\n' "$$name" $$milliseconds "$$verdict"; \
	done
