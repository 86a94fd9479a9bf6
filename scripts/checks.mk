# OWN CHECKS
CHECK_DIR        := build/checks
CHECK_RUNNER     := scripts/xcheck/run_icarus.sh
CHECK_SECONDS    := 120
XCHECK_BENCH     := scripts/xcheck/fakeram_256x64.sv scripts/xcheck/xcheck_tb.sv
DIVIDER_BENCH    := scripts/xcheck/fakeram_256x64.sv scripts/divider_phase_tb.sv
DIVIDER_RESETS   ?= 500
DIVIDER_SEED     ?= 1
NETLIST          ?= build/flow/1_synth.v
SLVT_LIMIT_PCT   := 28

# Messages that each bad input must fail with
XCHECK_BAD_MESSAGE  := phy0_wr_valid is x at 0.101 ns (reset, clocks stopped): unknown
DIVIDER_BAD_MESSAGE := first rising edges of clk_d2 and clk_d4 are on clk_phy edges 5 and 6
SLVT_BAD_MESSAGE    := SLVT 30.00% of 10 cells, limit 28%

.PHONY: xcheck xcheck-bad divider-phase divider-phase-bad slvt-share slvt-share-bad

# $(1) check, $(2) directory, $(3) patch: a copy of rtl/ with the patch applied
define patched_rtl
rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/ \
  && patch -s -p1 -d $(2) < $(3) \
  || { echo "CHECK $(1)-bad FAIL ($(3) does not apply to rtl/)"; exit 1; }
endef

# $(1) check, $(2) expected message, $(3) command that must fail with it
define expect_failure
output=$$($(3) 2>&1); \
status=$$?; \
message=$$(printf '%s\n' "$$output" | grep -m 1 -F -- '$(2)'); \
if [ $$status -eq 0 ]; then \
  echo "CHECK $(1)-bad FAIL (the check passed the bad input)"; exit 1; \
elif [ -z "$$message" ]; then \
  printf '%s\n' "$$output" | tail -n 3; \
  echo "CHECK $(1)-bad FAIL (failed without the expected message: $(2))"; exit 1; \
else \
  echo "CHECK $(1)-bad PASS (failed as expected: $$(printf '%s' "$$message" | sed -E 's/^(CHECK [^ ]+ FAIL |[A-Z_]+ ERROR )//'))"; \
fi
endef

# FOUR-STATE RESET
xcheck:
	@$(CHECK_RUNNER) xcheck XCHECK rtl $(CHECK_DIR)/xcheck $(CHECK_SECONDS) xcheck_tb $(XCHECK_BENCH)

# phy_wr_valid without its reset forcing
xcheck-bad:
	@$(call patched_rtl,xcheck,$(CHECK_DIR)/xcheck-bad,tests/cases/xcheck_bad.patch)
	@$(call expect_failure,xcheck,$(XCHECK_BAD_MESSAGE),$(CHECK_RUNNER) xcheck XCHECK $(CHECK_DIR)/xcheck-bad/rtl \
	  $(CHECK_DIR)/xcheck-bad $(CHECK_SECONDS) xcheck_tb $(XCHECK_BENCH))

# DIVIDER PHASE
divider-phase:
	@$(CHECK_RUNNER) divider-phase DIVIDER_PHASE rtl $(CHECK_DIR)/divider-phase $(CHECK_SECONDS) divider_phase_tb \
	  $(DIVIDER_BENCH) -- +resets=$(DIVIDER_RESETS) +seed=$(DIVIDER_SEED)

# A divide-by-4 that restarts one clk_phy cycle after the divide-by-2
divider-phase-bad:
	@$(call patched_rtl,divider-phase,$(CHECK_DIR)/divider-phase-bad,tests/cases/divider_phase_bad.patch)
	@$(call expect_failure,divider-phase,$(DIVIDER_BAD_MESSAGE),$(CHECK_RUNNER) divider-phase DIVIDER_PHASE \
	  $(CHECK_DIR)/divider-phase-bad/rtl $(CHECK_DIR)/divider-phase-bad $(CHECK_SECONDS) divider_phase_tb \
	  $(DIVIDER_BENCH) -- +resets=$(DIVIDER_RESETS) +seed=$(DIVIDER_SEED))

# On the final netlist, with zero delay and with the SDF at each corner
DIVIDER_NETLIST         ?= build/flow/6_final.v
DIVIDER_DB              ?= build/flow/6_final.odb
DIVIDER_SPEF            ?= build/flow/6_final.spef
DIVIDER_RUN             ?= r11
DIVIDER_COMMIT          ?= $(shell git rev-parse --short HEAD)
DIVIDER_NETLIST_RESETS  ?= 250
DIVIDER_SDF_RESETS      ?= 100
DIVIDER_NETLIST_SECONDS := 3000   # twice the longest run (the bad netlist, 1,464 s in r20), to stop a hung simulation only
DIVIDER_SDF_SECONDS     := 600
DIVIDER_NETLIST_DIR     := $(CHECK_DIR)/divider-phase-netlist
DIVIDER_NETLIST_RUN     := scripts/divider_phase_netlist.sh
DIVIDER_NETLIST_ARGS    := +resets=$(DIVIDER_NETLIST_RESETS) +seed=$(DIVIDER_SEED) +unknown_power_up

# The SDF edges land up to a clk_phy cycle after the port edge, so the
# pattern is sampled just before the next one.
DIVIDER_SDF_ARGS = +resets=$(DIVIDER_SDF_RESETS) +seed=$(DIVIDER_SEED) +unknown_power_up +settle_ns=0.95 \
  +edge_window_ns=0.9 +width_tolerance_ns=0.05

.PHONY: divider-phase-netlist divider-phase-netlist-bad divider-phase-sdf divider-phase-doc

divider-phase-netlist:
	@$(DIVIDER_NETLIST_RUN) divider-phase-netlist $(DIVIDER_NETLIST) $(DIVIDER_NETLIST_DIR) $(DIVIDER_NETLIST_SECONDS) \
	  none -- $(DIVIDER_NETLIST_ARGS)

# clk_d4 taken one clk_phy cycle after the divide-by-4 register
divider-phase-netlist-bad:
	@mkdir -p $(DIVIDER_NETLIST_DIR)-bad
	@python3 tests/cases/divider_phase_netlist_bad.py $(DIVIDER_NETLIST) $(DIVIDER_NETLIST_DIR)-bad/netlist.v \
	  > $(DIVIDER_NETLIST_DIR)-bad/edit.log 2>&1 \
	  || { cat $(DIVIDER_NETLIST_DIR)-bad/edit.log; echo "CHECK divider-phase-netlist-bad FAIL (the bad netlist was not written)"; exit 1; }
	@$(call expect_failure,divider-phase-netlist,$(DIVIDER_BAD_MESSAGE),$(DIVIDER_NETLIST_RUN) divider-phase-netlist \
	  $(DIVIDER_NETLIST_DIR)-bad/netlist.v $(DIVIDER_NETLIST_DIR)-bad $(DIVIDER_NETLIST_SECONDS) none -- \
	  $(DIVIDER_NETLIST_ARGS))

# One OpenROAD session per corner writes the SDF from the database and its
# SPEF, and the simulation annotates it.
divider-phase-sdf:
	@for corner in slow fast; do \
	  mkdir -p $(DIVIDER_NETLIST_DIR)-$$corner; \
	  SDF_CORNER=$$corner SDF_DB=$(DIVIDER_DB) SDF_SPEF=$(DIVIDER_SPEF) SDF_FILE=$(DIVIDER_NETLIST_DIR)-$$corner/design.sdf \
	    GBX_ROOT=$(CURDIR) openroad -no_init -no_splash -exit scripts/divider_phase_sdf.tcl \
	    > $(DIVIDER_NETLIST_DIR)-$$corner/sdf.log 2>&1 \
	    || { tail -3 $(DIVIDER_NETLIST_DIR)-$$corner/sdf.log; echo "CHECK divider-phase-sdf FAIL (no SDF at $$corner)"; exit 1; }; \
	  $(DIVIDER_NETLIST_RUN) divider-phase-sdf-$$corner $(DIVIDER_NETLIST) $(DIVIDER_NETLIST_DIR)-$$corner \
	    $(DIVIDER_SDF_SECONDS) $(DIVIDER_NETLIST_DIR)-$$corner/design.sdf -- $(DIVIDER_SDF_ARGS) +corner=$$corner \
	    || exit 1; \
	done

divider-phase-doc: divider-phase-netlist
	@python3 scripts/divider_phase_doc.py --log $(DIVIDER_NETLIST_DIR)/run.log --run $(DIVIDER_RUN) \
	  --commit $(DIVIDER_COMMIT) --netlist $(DIVIDER_NETLIST) --output doc/divider_phase.rst

# SLVT SHARE
slvt-share:
	@python3 scripts/slvt_share.py $(NETLIST) --limit $(SLVT_LIMIT_PCT)

# Three SLVT cells in ten, next to a tap and a macro that must not count
slvt-share-bad:
	@$(call expect_failure,slvt-share,$(SLVT_BAD_MESSAGE),python3 scripts/slvt_share.py tests/cases/slvt_share_bad.v \
	  --limit $(SLVT_LIMIT_PCT))

# LATENCY
LATENCY_BAD_MESSAGE := replay_loop_cycles 13 clk_phy cycles, limit 12

.PHONY: latency latency-bad
latency: bench-replay bench-readpath
	@scripts/latency_check.sh $(BENCH_DIR)

# A replay loop one cycle over its target
latency-bad:
	@$(call expect_failure,latency,$(LATENCY_BAD_MESSAGE),scripts/latency_check.sh tests/cases/latency_bad)

# HOLD CELLS BY SESSION AND CLASS
# The stage databases of one run, and the worst hold path through each hold
# cell of its final database at FF in both modes
HOLD_FLOW_DIR ?= $(FLOW_DIR)
HOLD_DIR ?= $(CHECK_DIR)/hold-classes
HOLD_BAD_MESSAGE := paths_func_fast.txt line 1 unparsed

.PHONY: hold-classes hold-classes-bad
hold-classes:
	@$(MAKE) --no-print-directory -s $(SHIFT_SESSION_SDC)
	@scripts/hold_classes.sh $(HOLD_FLOW_DIR) $(HOLD_DIR)

# The results of hold-classes with the first path record cut short, as a
# session that stops while writing leaves it
hold-classes-bad:
	@rm -rf $(HOLD_DIR)-bad && mkdir -p $(HOLD_DIR)-bad
	@cp -r $(HOLD_DIR)/names $(HOLD_DIR)/paths_func_fast.txt $(HOLD_DIR)/paths_shift_fast.txt $(HOLD_DIR)-bad/ \
	  || { echo "CHECK hold-classes-bad FAIL (no results in $(HOLD_DIR); run hold-classes first)"; exit 1; }
	@sed -i '1s/ [^ ]* [^ ]* [^ ]*$$//' $(HOLD_DIR)-bad/paths_func_fast.txt
	@$(call expect_failure,hold-classes,$(HOLD_BAD_MESSAGE),python3 scripts/hold_classes.py $(HOLD_DIR)-bad --source $(HOLD_FLOW_DIR))

# WORST PATHS
# Ten worst setup endpoints at SS and ten worst hold endpoints at SS and FF
# in both modes, on a final database and its SPEF
WORST_DB ?= $(FLOW_DIR)/6_final.odb
WORST_SPEF ?= $(basename $(WORST_DB)).spef
WORST_DIR ?= $(CHECK_DIR)/worst-paths
WORST_BAD_MESSAGE := WORST_PATHS ERROR

.PHONY: worst-paths worst-paths-bad
worst-paths:
	@$(MAKE) --no-print-directory -s $(SHIFT_SESSION_SDC)
	@scripts/worst_paths.sh $(WORST_DB) $(WORST_SPEF) $(WORST_DIR)

# The routed design's SPEF, from before the hold ECO, against the final
# database
worst-paths-bad:
	@$(call expect_failure,worst-paths,$(WORST_BAD_MESSAGE),scripts/worst_paths.sh $(WORST_DB) \
	  $(dir $(WORST_DB))5_2_route.spef $(WORST_DIR)-bad)

# POWER BY GROUP
# Sign-off's power figures on the bench workload, with the hold cells split
# out of the combinational logic. The activity and the replay buffer Liberty
# are the files that sign-off's power run writes under its output folder.
POWER_DB ?= $(FLOW_DIR)/6_final.odb
POWER_SPEF ?= $(basename $(POWER_DB)).spef
POWER_SIGNOFF ?= build/signoff/shannon_gbx
POWER_DIR ?= $(CHECK_DIR)/power-groups
POWER_TOLERANCE_MW := 0.01
POWER_ACTIVITY = $(POWER_SIGNOFF)/activity/activity.tcl

# The kit's replay buffer Liberty gives rd_out a rising_edge arc, and the
# timer then takes the activity of the read data loads from the macro instead
# of the workload. Sign-off's own copy has a combinational arc there.
POWER_MACRO_LIB = $(POWER_SIGNOFF)/power/macro0.lib
POWER_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*))) \
  $(POWER_MACRO_LIB)
POWER_BAD_MESSAGE := POWER_GROUPS ERROR

.PHONY: power-groups power-groups-bad
power-groups:
	@for file in $(POWER_ACTIVITY) $(POWER_MACRO_LIB) $(POWER_SIGNOFF)/report.json; do \
	  [ -f $$file ] || { echo "CHECK power-groups FAIL (no $$file, which sign-off's power run writes)"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR) && rm -f $(POWER_DIR)/results.txt $(POWER_DIR)/power_groups.txt
	@POWER_LIB_FILES="$(POWER_LIB_FILES)" POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_RESULTS=$(POWER_DIR)/results.txt GBX_ROOT=$(CURDIR) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_groups.tcl > $(POWER_DIR)/session.log 2>&1; \
	grep -q '^POWER_GROUPS DONE' $(POWER_DIR)/session.log \
	  || { echo "CHECK power-groups FAIL ($$(grep -m 1 -E 'POWER_GROUPS ERROR|ERROR|Error' $(POWER_DIR)/session.log \
	  || echo 'no result'), see $(POWER_DIR)/session.log)"; exit 1; }
	@python3 scripts/power_groups.py $(POWER_DIR)/results.txt --report $(POWER_SIGNOFF)/report.json \
	  --limits signoff/shannon_gbx.limits.toml --tolerance-mw $(POWER_TOLERANCE_MW) \
	  --source "Database $(POWER_DB) and SPEF $(POWER_SPEF); activity, macro Liberty and figures from $(POWER_SIGNOFF)"

# The routed design's SPEF, from before the hold ECO, against the final
# database
power-groups-bad:
	@$(call expect_failure,power-groups,$(POWER_BAD_MESSAGE),$(MAKE) --no-print-directory power-groups \
	  POWER_SPEF=$(dir $(POWER_DB))5_2_route.spef POWER_DIR=$(POWER_DIR)-bad)
