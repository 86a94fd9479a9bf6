# TESTBENCH
BENCH_DIR     := build/bench
BENCH_BIN     := $(BENCH_DIR)/gbx_tb
BENCH_PERIOD  := 1.0
BENCH_RUNS    := workload ecc replay readpath reset_phy reset_dfi reset_axi reset_random_1 reset_random_2 reset_sweep registers register_traffic
BENCH_SOURCES := tb/gbx_ref_pkg.sv tb/gbx_axi_master.sv tb/gbx_channel_agent.sv tb/fakeram_256x64.sv tb/gbx_tb.sv
BENCH_RTL     := rtl/gbx_pkg.sv $(filter-out rtl/gbx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Checks bound to internal signals of the RTL. The sign-off bench sees the
# ports only and runs on netlists, so these run in make bench alone.
BENCH_BOUND   := tb/gbx_bound_checks.sv

# Kit cells that the RTL instantiates by name, taken from the files that define them
KIT_STDCELL     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_KIT_CELLS := $(sort $(shell grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' $(BENCH_RTL)))
BENCH_KIT_FILES := $(sort $(foreach cell,$(BENCH_KIT_CELLS),$(shell grep -lE '^module $(cell)\b' $(KIT_STDCELL)/*.v)))

bench_args = $(if $(filter reset_random_%,$(1)),+test=reset_random +seed=$(patsubst reset_random_%,%,$(1)),+test=$(1))

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_BOUND) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gbx_tb -Mdir $(BENCH_DIR)/obj -o ../gbx_tb \
	  $(BENCH_KIT_FILES) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_BOUND) > $(BENCH_DIR)/build.log 2>&1 \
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

# RESET RACE
# The register block's aclk flops that take an input asserting with
# rst_phy_n as data are found in its netlist after proc and flatten, and the
# testbench lets each of them take the value before or after the fall. The
# inputs are those that the reset controller clears without a clock, and
# rst_phy_n where the block takes it. The same bench then stops aclk, gives
# a PHY reset inside the stop and starts aclk again at each phase. The second
# run has aclk slower than clk_d2. Like the bound checks, this unit test runs
# in make bench alone.
RACE_DIR       := $(BENCH_DIR)/reset_race
RACE_BIN       := $(RACE_DIR)/gbx_reset_race_tb
RACE_TB        := tb/gbx_reset_race_tb.sv
RACE_SEED      := 1
RACE_ASSERTING := rst_phy_n d2_rst phy_rst
RACE_REQUIRED  := d2_rst phy_rst
RACE_RUNS      := reset_race reset_race_aclk385

reset_race_aclk_period         := 2.0
reset_race_aclk385_aclk_period := 2.6

$(RACE_DIR)/register_block.json: $(BENCH_RTL)
	@mkdir -p $(RACE_DIR)
	yosys -q -l $(RACE_DIR)/yosys.log \
	  -p 'read_slang $(BENCH_RTL) --top gbx_register_block; proc; flatten; opt_clean; write_json $@' > /dev/null \
	  || { tail -n 20 $(RACE_DIR)/yosys.log; exit 1; }

$(RACE_DIR)/gbx_reset_race_flops.svh: $(RACE_DIR)/register_block.json tb/gbx_reset_race_flops.py
	python3 tb/gbx_reset_race_flops.py $< --top gbx_register_block --clock aclk \
	  --asserting $(RACE_ASSERTING) --required $(RACE_REQUIRED) \
	  --old 'g_copy[0].u_regs' --new 'g_copy[1].u_regs' --output $@

$(RACE_BIN): $(RACE_TB) $(RACE_DIR)/gbx_reset_race_flops.svh $(BENCH_RTL)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gbx_reset_race_tb -Mdir $(RACE_DIR)/obj -o ../gbx_reset_race_tb +incdir+$(RACE_DIR) \
	  $(BENCH_KIT_FILES) $(BENCH_RTL) $(RACE_TB) > $(RACE_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(RACE_DIR)/build.log; exit 1; }

.PHONY: $(addprefix bench-,$(RACE_RUNS))

$(addprefix bench-,$(RACE_RUNS)): bench-%: $(RACE_BIN)
	@start=$$(date +%s%N); \
	$(RACE_BIN) +seed=$(RACE_SEED) +aclk_period_ns=$($*_aclk_period) > $(BENCH_DIR)/$*.log 2>&1; \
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
	for run in $(BENCH_RUNS) $(RACE_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS) $(RACE_RUNS)) runs failed"; \
	test $$failed -eq 0

# BAD INPUTS
# Each case patches a copy of rtl/ and tb/, builds the bench there and
# expects one run to fail with its message. The configuration and counter
# patches hold mutants that survived the sign-off draw. The counter one also
# cuts an axi_rst_n to one cycle, below its minimum, because no legal reset
# reaches that mutant. The reset race patch gives the register block an aclk
# copy of rst_phy_n that is cleared without a clock, and the owed patch
# narrows the owed-burst count to 8 bits. The aclk stop patch takes the aclk
# copy from d2_rst through the plain synchronizer alone, which misses a PHY
# reset that begins and ends while aclk is stopped, in the full bench and in
# the reset race bench. The counter refire patch lets the clk_d2 side serve
# a counter request again when it is still raised at the end of a PHY reset
# that aclk was stopped through, and the late clear patch lets it serve a
# request raised before the aclk side has seen such a reset. The ECC column
# patch holds a surviving decoder mutant: syndrome bit 2 is inverted in the
# comparison for data bit 17. The source has no lane or pseudo-channel to
# single out, so every codeword of both pseudo-channels takes it.
BENCH_BAD_DIR := $(BENCH_DIR)-bad
BENCH_BAD     := config-edge bound-config-edge bound-counter-start reset-race late-owed aclk-stop aclk-stop-race counter-refire late-clear ecc-column

config-edge_patch   := tests/cases/config_edge_bad.patch
config-edge_bound   :=
config-edge_run     := register_traffic
config-edge_message := ENABLE and REPLAY_EN changed at different edges

bound-config-edge_patch   := tests/cases/config_edge_bad.patch
bound-config-edge_bound   := $(BENCH_BOUND)
bound-config-edge_run     := reset_phy
bound-config-edge_message := configuration word changed at a clk_phy edge where

bound-counter-start_patch   := tests/cases/counter_start_bad.patch
bound-counter-start_bound   := $(BENCH_BOUND)
bound-counter-start_run     := reset_axi
bound-counter-start_message := counter operation started with the last handshake open

reset-race_patch   := tests/cases/reset_race_bad.patch
reset-race_bound   :=
reset-race_run     := reset_race
reset-race_message := read of COUNT_0: data 00000000, expected 00000003

late-owed_patch   := tests/cases/late_owed_bad.patch
late-owed_bound   :=
late-owed_run     := readpath
late-owed_message := expected poison 0 data

aclk-stop_patch   := tests/cases/aclk_stop_bad.patch
aclk-stop_bound   :=
aclk-stop_run     := reset_phy
aclk-stop_message := dfi_init_complete did not rise within 100 ns of the start of aclk

aclk-stop-race_patch   := tests/cases/aclk_stop_bad.patch
aclk-stop-race_bound   :=
aclk-stop-race_run     := reset_race
aclk-stop-race_message := read of STATUS taken at aclk edge 2 after the start: response 00, data 00000000, expected OKAY with PHY_RESET 1

counter-refire_patch   := tests/cases/counter_refire_bad.patch
counter-refire_bound   :=
counter-refire_run     := reset_race
counter-refire_message := response 00, data 00000000, expected SLVERR or OKAY with 00000003

late-clear_patch   := tests/cases/late_clear_bad.patch
late-clear_bound   :=
late-clear_run     := reset_race
late-clear_message := read of 110: data 00000000, expected 00000001

ecc-column_patch   := tests/cases/ecc_column_bad.patch
ecc-column_bound   :=
ecc-column_run     := ecc
ecc-column_message := pc0 data bits 1 9 17 25 of codewords 0 to 3: single errors delivered poisoned

.PHONY: bench-bad $(foreach case,$(BENCH_BAD),bench-$(case)-bad)

bench-bad: $(foreach case,$(BENCH_BAD),bench-$(case)-bad)

$(foreach case,$(BENCH_BAD),bench-$(case)-bad): bench-%-bad:
	@rm -rf $(BENCH_BAD_DIR)/$* && mkdir -p $(BENCH_BAD_DIR)/$* && cp -r rtl tb $(BENCH_BAD_DIR)/$*/ \
	  && patch -s -p1 -d $(BENCH_BAD_DIR)/$* < $($*_patch) \
	  || { echo "CHECK bench-$*-bad FAIL ($($*_patch) does not apply)"; exit 1; }
	@$(call expect_failure,bench-$*,$($*_message),$(MAKE) --no-print-directory -C $(BENCH_BAD_DIR)/$* \
	  -f tb/bench.mk BENCH_DIR=build/bench BENCH_BOUND='$($*_bound)' bench-$($*_run))
