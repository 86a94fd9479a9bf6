# TESTBENCH
BENCH_DIR     := build/bench
BENCH_BIN     := $(BENCH_DIR)/gbx_tb
BENCH_PERIOD  := 1.0
BENCH_RUNS    := workload ecc replay readpath reset_phy reset_dfi reset_axi reset_random_1 reset_random_2 reset_sweep registers register_traffic
BENCH_SOURCES := tb/gbx_ref_pkg.sv tb/gbx_axi_master.sv tb/gbx_channel_agent.sv tb/fakeram_256x64.sv tb/gbx_tb.sv
BENCH_RTL     := rtl/gbx_pkg.sv $(filter-out rtl/gbx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Kit cells that the RTL instantiates by name, taken from the files that define them
KIT_STDCELL     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_KIT_CELLS := $(sort $(shell grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' $(BENCH_RTL)))
BENCH_KIT_FILES := $(sort $(foreach cell,$(BENCH_KIT_CELLS),$(shell grep -lE '^module $(cell)\b' $(KIT_STDCELL)/*.v)))

bench_args = $(if $(filter reset_random_%,$(1)),+test=reset_random +seed=$(patsubst reset_random_%,%,$(1)),+test=$(1))

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gbx_tb -Mdir $(BENCH_DIR)/obj -o ../gbx_tb \
	  $(BENCH_KIT_FILES) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line of its own, after the simulator's report,
# is BENCH PASS
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@start=$$(date +%s%N); \
	$(BENCH_BIN) $(call bench_args,$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1); \
	printf '%-16s %3d.%03d s  %s\n' $* $$((milliseconds / 1000)) $$((milliseconds % 1000)) "$$last"; \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log; then \
	  grep -m 1 '^ERROR' $(BENCH_DIR)/$*.log; \
	  exit 1; \
	fi

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0
