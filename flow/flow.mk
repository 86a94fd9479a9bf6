include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export GBX_ROOT
export FLOW_DIR ?= $(GBX_ROOT)/build/flow
ORFS_DIR = $(FLOW_DIR)/orfs
ORFS_RESULTS = $(ORFS_DIR)/results/asap7/$(DESIGN_NAME)/base
ORFS_REPORTS = $(ORFS_DIR)/reports/asap7/$(DESIGN_NAME)/base
OPENROAD = openroad -no_init -no_splash -exit
STAMP = $(GBX_ROOT)/scripts/stage_stamp.sh

# A stage runs again when the hash of its inputs and settings changes, not
# when a file is only touched. Each stage's inputs include the stamp of the
# stage before it.
run_stage = \
  export STAGE_SETTINGS="$(foreach name,$(2),$(name)=$($(name)))"; \
  if $(STAMP) check $(FLOW_DIR)/$(1).stamp $(3) $(4); then \
    echo "$(1): up to date"; \
  else \
    mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && rm -f $(FLOW_DIR)/$(1).stamp && \
    start=$$(date +%s) && \
    { $(5); } > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; echo "$(1): failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }; \
    $(STAMP) write $(FLOW_DIR)/$(1).stamp $(4) && \
    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
  fi

library_settings = FLOW_HOME PLATFORM_DIR TECH_LEF_FILE CELL_LEF_FILES MACRO_LEF_FILES \
  SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_PATTERNS RC_FILE TRACKS_FILE
stage_scripts = $(GBX_ROOT)/flow/open.tcl $(STAMP)

# SYNTHESIS
synth_settings = DESIGN_NAME ALIGN_DEPTH VERILOG_TOP_PARAMS ASAP7_USE_VT CORNER \
  CLOCK_GATE_MIN_FLOPS SYNTH_DONT_USE_CELLS DONT_USE_PATTERNS ADDITIONAL_LIBS ADDITIONAL_LEFS FLOW_HOME

.PHONY: synth
synth:
	@$(call run_stage,synth,$(synth_settings),$(FLOW_DIR)/1_synth.v, \
	  $(VERILOG_FILES) $(GBX_ROOT)/flow/synth.tcl $(GBX_ROOT)/constraints/func.sdc, \
	  TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(GBX_ROOT)/flow/config.mk WORK_HOME=$(ORFS_DIR) \
	    DONT_USE_CELLS="$(DONT_USE_PATTERNS)" do-yosys-canonicalize do-yosys && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(ORFS_REPORTS)/synth_instances.txt $(FLOW_DIR)/reports/)

# FLOORPLAN
floorplan_settings = $(library_settings) CORE_UTILIZATION DIE_ASPECT_RATIO CORE_MARGIN \
  MIDDLE_WIDTH MACRO_HALO TAP_CELL TAP_DISTANCE PIN_GAP PIN_DEPTH STRAP_M5 STRAP_M7

.PHONY: floorplan
floorplan: synth
	@$(call run_stage,floorplan,$(floorplan_settings),$(FLOW_DIR)/2_1_floorplan.odb, \
	  $(FLOW_DIR)/synth.stamp $(GBX_ROOT)/flow/floorplan.tcl $(GBX_ROOT)/constraints/func.sdc $(stage_scripts), \
	  $(OPENROAD) $(GBX_ROOT)/flow/floorplan.tcl)

# POWER GRID
pdn_settings = $(library_settings) STRAP_M5 STRAP_M6 STRAP_M7

.PHONY: pdn
pdn: floorplan
	@$(call run_stage,pdn,$(pdn_settings),$(FLOW_DIR)/2_2_pdn.odb, \
	  $(FLOW_DIR)/floorplan.stamp $(GBX_ROOT)/flow/pdn.tcl $(stage_scripts), \
	  $(OPENROAD) $(GBX_ROOT)/flow/pdn.tcl)

# SCAN FLOPS
.PHONY: scan
scan: pdn
	@$(call run_stage,scan,$(library_settings),$(FLOW_DIR)/2_3_scan.odb, \
	  $(FLOW_DIR)/pdn.stamp $(GBX_ROOT)/flow/scan.tcl $(stage_scripts), \
	  $(OPENROAD) $(GBX_ROOT)/flow/scan.tcl)

# GLOBAL PLACEMENT
global_place_settings = $(library_settings) PLACE_DENSITY

.PHONY: global_place
global_place: scan
	@$(call run_stage,global_place,$(global_place_settings),$(FLOW_DIR)/3_1_global_place.odb, \
	  $(FLOW_DIR)/scan.stamp $(GBX_ROOT)/flow/global_place.tcl $(GBX_ROOT)/constraints/func.sdc $(stage_scripts), \
	  $(OPENROAD) $(GBX_ROOT)/flow/global_place.tcl)

# SCAN CHAINS
stitch_settings = $(library_settings) SCAN_CHAINS SYNC_FIRST_STAGE

.PHONY: stitch
stitch: global_place
	@$(call run_stage,stitch,$(stitch_settings),$(FLOW_DIR)/3_2_scan_chains.odb, \
	  $(FLOW_DIR)/global_place.stamp $(GBX_ROOT)/flow/stitch.tcl $(GBX_ROOT)/constraints/func.sdc $(stage_scripts), \
	  $(OPENROAD) $(GBX_ROOT)/flow/stitch.tcl)

# DETAILED PLACEMENT AND REPAIR
place_settings = $(library_settings) SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: place
place: stitch
	@$(call run_stage,place,$(place_settings),$(FLOW_DIR)/3_place.odb, \
	  $(FLOW_DIR)/stitch.stamp $(GBX_ROOT)/flow/place.tcl $(GBX_ROOT)/constraints/func.sdc \
	  $(GBX_ROOT)/constraints/shift.sdc $(GBX_ROOT)/flow/shift_report.tcl $(stage_scripts), \
	  $(OPENROAD) $(GBX_ROOT)/flow/place.tcl && $(OPENROAD) $(GBX_ROOT)/flow/shift_report.tcl)

# FLOORPLAN AND SCAN CHECK
CHECK_DB ?= $(FLOW_DIR)/3_place.odb

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: place
	CHECK_PLACED=$(CHECK_DB) CHECK_FLOORPLAN=$(FLOW_DIR)/2_1_floorplan.odb \
	  $(OPENROAD) $(GBX_ROOT)/scripts/check_floorplan.tcl

# The bad floorplan must fail the check.
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)/logs
	@if CHECK_PLACED=$(GBX_ROOT)/tests/cases/floorplan_bad.def CHECK_FLOORPLAN=$(GBX_ROOT)/tests/cases/floorplan_bad.def \
	    $(OPENROAD) $(GBX_ROOT)/scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed tests/cases/floorplan_bad.def"; exit 1; \
	elif grep '^MISS' $(FLOW_DIR)/logs/check_floorplan_bad.log; then \
	  echo "check_floorplan failed tests/cases/floorplan_bad.def as expected"; \
	else \
	  tail -5 $(FLOW_DIR)/logs/check_floorplan_bad.log; exit 1; \
	fi

# LAYOUT PICTURE
.PHONY: place-image
place-image: place
	IMAGE_LEF_FILES="$(TECH_LEF_FILE) $(CELL_LEF_FILES) $(MACRO_LEF_FILES)" IMAGE_DEF=$(FLOW_DIR)/3_place.def \
	  IMAGE_FILE=$(FLOW_DIR)/3_place.png klayout -zz -r $(GBX_ROOT)/scripts/layout_image.py

# CLOCK TREE
cts_settings = $(library_settings) MACRO_HALO SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  MAX_ROUTING_LAYER CLOCK_PORT_BUFFER CLOCK_DIVIDER_REGISTER CLOCK_DIVIDER_INVERTER CLOCK_GENERATOR_BUFFER CLOCK_LOGIC_BUFFER \
  CLOCK_TRUNK_BUFFER CLOCK_PHY_TAP_STAGES CLOCK_DIVIDED_TRUNK_BUFFER CLOCK_MACRO_BUFFER CLOCK_GATE \
  CLOCK_BRANCH_BUFFER CLOCK_BRANCH_SINKS CLOCK_LEAF_BUFFER CLOCK_LEAF_SINKS CLOCK_TREE_BUFFERS \
  SCAN_CLOCK_DIVIDED_BUFFER SCAN_CLOCK_DIVIDED_STAGES SCAN_CLOCK_ACLK_STAGES DFI_CLOCK_STAGES

# SHIFT SESSION CONSTRAINTS
# The flow's shift sessions read shift.sdc without its scan_en case
# analysis (flow/mode_constraints.tcl). The source must hold that line
# exactly once.
export SHIFT_SESSION_SDC = $(GBX_ROOT)/build/shift_sessions.sdc
SHIFT_HELD_LINE = set_case_analysis 1 [get_ports scan_en]
SHIFT_SDC_BAD_MESSAGE = shift_sessions.sdc: not written
write_shift_sdc = \
  count=$$(grep -cxF '$(SHIFT_HELD_LINE)' $(1)); \
  if [ "$$count" != 1 ]; then echo "shift_sessions.sdc: not written, $(1) holds '$(SHIFT_HELD_LINE)' $$count times"; exit 1; fi; \
  mkdir -p $(dir $(2)) && \
  { echo "\# Written by flow/flow.mk from $(1) without '$(SHIFT_HELD_LINE)'"; \
    grep -vxF '$(SHIFT_HELD_LINE)' $(1); } > $(2).new && \
  mv $(2).new $(2)

$(SHIFT_SESSION_SDC): $(GBX_ROOT)/constraints/shift.sdc $(GBX_ROOT)/flow/flow.mk
	@$(call write_shift_sdc,$<,$@)

# func.sdc holds scan_en at 0, so no copy may be written from it
.PHONY: shift-sdc-bad
shift-sdc-bad:
	@output=$$($(call write_shift_sdc,$(GBX_ROOT)/constraints/func.sdc,$(GBX_ROOT)/build/shift_sessions_bad.sdc) 2>&1); status=$$?; \
	  message=$$(printf '%s\n' "$$output" | grep -m 1 -F -- '$(SHIFT_SDC_BAD_MESSAGE)'); \
	  if [ $$status -eq 0 ]; then echo "CHECK shift-sdc-bad FAIL (a copy was written from func.sdc)"; exit 1; \
	  elif [ -z "$$message" ]; then printf '%s\n' "$$output" | tail -n 3; \
	    echo "CHECK shift-sdc-bad FAIL (failed without the expected message)"; exit 1; \
	  else echo "CHECK shift-sdc-bad PASS (failed as expected: $$message)"; fi

# One corner a session: $(1) input, $(2) output, $(3) mode, $(4) corner,
# $(5) steps, $(6) parasitics
repair = REPAIR_INPUT=$(1) REPAIR_OUTPUT=$(2) REPAIR_MODE=$(3) REPAIR_CORNER=$(4) REPAIR_STEPS="$(5)" \
  REPAIR_PARASITICS=$(6) $(OPENROAD) $(GBX_ROOT)/flow/repair.tcl

# $(1) stage, $(2) database, $(3) parasitics: one session for each mode and
# corner, two threads each. A routed database is extracted once, by a
# session of its own, and the reports read its SPEF. The braces keep the
# reports inside the stage's chain of commands, so that an earlier failure
# is not hidden by the reports of a previous run.
report_scripts = $(GBX_ROOT)/flow/timing_report.tcl $(GBX_ROOT)/flow/extract.tcl $(GBX_ROOT)/flow/mode_constraints.tcl
timing_reports = { \
  $(if $(filter extracted,$(3)),EXTRACT_INPUT=$(2) $(OPENROAD) $(GBX_ROOT)/flow/extract.tcl \
    > $(FLOW_DIR)/logs/$(1)_extract.log 2>&1 &&) \
  rm -f $(foreach mode,func shift,$(foreach corner,slow fast,$(FLOW_DIR)/reports/$(1)_$(mode)_$(corner).txt)) && \
  for mode in func shift; do for corner in slow fast; do \
    REPORT_STAGE=$(1) REPORT_DB=$(FLOW_DIR)/$(2).odb REPORT_PARASITICS=$(3) REPORT_MODE=$$mode \
    $(if $(filter extracted,$(3)),REPORT_SPEF=$(FLOW_DIR)/$(2).spef) \
    REPORT_CORNER=$$corner REPORT_FILE=$(FLOW_DIR)/reports/$(1)_$${mode}_$${corner}.txt NUM_CORES=2 \
    $(OPENROAD) $(GBX_ROOT)/flow/timing_report.tcl > $(FLOW_DIR)/logs/$(1)_$${mode}_$${corner}.log 2>&1 & \
  done; done; wait; \
  grep -hE '^(TIMING|  [A-Za-z0-9_]+->)' \
    $(foreach mode,func shift,$(foreach corner,slow fast,$(FLOW_DIR)/reports/$(1)_$(mode)_$(corner).txt)) \
    > $(FLOW_DIR)/reports/$(1)_timing.txt && \
  test $$(grep -c '^TIMING' $(FLOW_DIR)/reports/$(1)_timing.txt) -eq 8; }

.PHONY: cts
cts: place $(SHIFT_SESSION_SDC)
	@$(call run_stage,cts,$(cts_settings),$(FLOW_DIR)/4_cts.odb, \
	  $(FLOW_DIR)/place.stamp $(GBX_ROOT)/flow/cts.tcl $(GBX_ROOT)/flow/repair.tcl \
	  $(report_scripts) $(GBX_ROOT)/constraints/func.sdc $(GBX_ROOT)/constraints/shift.sdc \
	  $(stage_scripts), \
	  $(OPENROAD) $(GBX_ROOT)/flow/cts.tcl && \
	  $(call repair,4_1_tree,4_2_func_slow,func,slow,design setup hold,placement) && \
	  $(call repair,4_2_func_slow,4_3_func_fast,func,fast,hold,placement) && \
	  $(call repair,4_3_func_fast,4_4_shift_fast,shift,fast,hold,placement) && \
	  $(call repair,4_4_shift_fast,4_5_shift_slow,shift,slow,hold,placement) && \
	  $(call repair,4_5_shift_slow,4_cts,func,slow,setup_kept,placement) && \
	  $(call timing_reports,cts,4_cts,placement))

# GLOBAL ROUTING
global_route_settings = $(library_settings) MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER \
  ROUTING_LAYER_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN

.PHONY: global_route
global_route: cts
	@$(call run_stage,global_route,$(global_route_settings),$(FLOW_DIR)/5_1_grt.odb, \
	  $(FLOW_DIR)/cts.stamp $(GBX_ROOT)/flow/global_route.tcl $(GBX_ROOT)/flow/repair.tcl \
	  $(report_scripts) $(GBX_ROOT)/constraints/func.sdc $(GBX_ROOT)/constraints/shift.sdc \
	  $(stage_scripts), \
	  $(OPENROAD) $(GBX_ROOT)/flow/global_route.tcl && \
	  $(call repair,5_1_1_grt,5_1_2_func_slow,func,slow,design setup hold,global_route) && \
	  $(call repair,5_1_2_func_slow,5_1_3_func_fast,func,fast,hold,global_route) && \
	  $(call repair,5_1_3_func_fast,5_1_4_shift_fast,shift,fast,hold,global_route) && \
	  $(call repair,5_1_4_shift_fast,5_1_grt,func,slow,setup_kept,global_route) && \
	  awk '/Final congestion report/ {keep = 1} keep {print} keep && /^Total/ {exit}' \
	    $(FLOW_DIR)/logs/global_route.log > $(FLOW_DIR)/reports/grt_overflow.txt && \
	  $(call timing_reports,grt,5_1_grt,global_route))

# DETAILED ROUTING
.PHONY: route
route: global_route
	@$(call run_stage,route,$(library_settings) MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER,$(FLOW_DIR)/5_2_route.odb, \
	  $(FLOW_DIR)/global_route.stamp $(GBX_ROOT)/flow/detail_route.tcl $(report_scripts) \
	  $(GBX_ROOT)/constraints/func.sdc $(GBX_ROOT)/constraints/shift.sdc $(stage_scripts), \
	  $(OPENROAD) $(GBX_ROOT)/flow/detail_route.tcl && \
	  $(call timing_reports,route,5_2_route,extracted))

# ECO ON THE ROUTED DESIGN
# Hold repair, one corner a session: $(1) input, $(2) output, $(3) mode,
# $(4) corner, $(5) steps. Each session's input is extracted first by a
# session of its own, and the nets that earlier sessions changed are
# estimated from their global routes. At the end every signal wire is
# routed again from the guides, since routing a thousand changed nets beside
# the kept wires stopped on pins without access points (DRT-1231).
extract_session = EXTRACT_INPUT=$(1) $(OPENROAD) $(GBX_ROOT)/flow/extract.tcl > $(FLOW_DIR)/logs/$(1)_extract.log 2>&1
eco_session = $(call extract_session,$(1)) && \
  ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_STEPS="$(5)" \
  $(OPENROAD) $(GBX_ROOT)/flow/eco.tcl
incremental_route = ROUTE_NAME=$(1) ROUTE_INPUT=$(2) ROUTE_OUTPUT=$(3) ROUTE_FULL=$(4) $(GBX_ROOT)/flow/incremental_route.sh
eco_settings = $(library_settings) MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN \
  ECO_HOLD_MARGIN
eco_scripts = $(GBX_ROOT)/flow/estimated_wires.tcl $(GBX_ROOT)/flow/incremental_route.tcl \
  $(GBX_ROOT)/flow/tile_edge_nets.tcl \
  $(GBX_ROOT)/flow/incremental_route.sh $(report_scripts) $(GBX_ROOT)/constraints/func.sdc \
  $(GBX_ROOT)/constraints/shift.sdc $(stage_scripts)

.PHONY: eco
eco: route
	@$(call run_stage,eco,$(eco_settings),$(FLOW_DIR)/5_3_eco.odb, \
	  $(FLOW_DIR)/route.stamp $(GBX_ROOT)/flow/eco.tcl $(eco_scripts), \
	  $(call eco_session,5_2_route,5_3_1_func_fast,func,fast,hold) && \
	  $(call eco_session,5_3_1_func_fast,5_3_2_shift_fast,shift,fast,hold) && \
	  $(call eco_session,5_3_2_shift_fast,5_3_3_shift_slow,shift,slow,hold) && \
	  $(call incremental_route,eco,5_3_3_shift_slow,5_3_eco,1) && \
	  $(call timing_reports,eco,5_3_eco,extracted))

# SLEW AND HOLD FIX ON THE ROUTED DESIGN
# A small repair on the ECO's database in the same way: slew and setup at
# SS, then hold at FF. The changed nets are routed beside the kept wires,
# since routing every net again left hold at -4.5 ps at FF in r15. A stop
# on an untouched pin (DRT-1231) routes that pin's net again as well.
fix_settings = $(eco_settings) SLEW_MARGIN FIX_SETUP_MARGIN
fix_session = $(call extract_session,$(1)) && \
  FIX_INPUT=$(1) FIX_OUTPUT=$(2) FIX_CORNER=$(3) $(OPENROAD) $(GBX_ROOT)/flow/eco_fix.tcl

.PHONY: fix
fix: eco
	@$(call run_stage,fix,$(fix_settings),$(FLOW_DIR)/5_4_fix.odb, \
	  $(FLOW_DIR)/eco.stamp $(GBX_ROOT)/flow/eco_fix.tcl $(eco_scripts), \
	  $(call fix_session,5_3_eco,5_4_1_slew,slow) && \
	  $(call fix_session,5_4_1_slew,5_4_2_hold,fast) && \
	  $(call incremental_route,fix,5_4_2_hold,5_4_fix,0) && \
	  $(call timing_reports,fix,5_4_fix,extracted))

# SPARE HOLD CELLS AND HOLD ON THE ROUTED WIRES
# Hold cells that every mode and corner can spare go, and hold is repaired
# again on the routed wires until it reaches its target (flow/trim.sh).
trim_settings = $(fix_settings) SPARE_GUARD TRIM_HOLD_MARGIN TRIM_HOLD_TARGET TRIM_PASSES PATCH_CELL PATCH_SETUP_ROOM

.PHONY: trim
trim: fix
	@$(call run_stage,trim,$(trim_settings),$(FLOW_DIR)/5_5_trim.odb, \
	  $(FLOW_DIR)/fix.stamp $(GBX_ROOT)/flow/trim.sh $(GBX_ROOT)/flow/spare_hold.tcl $(GBX_ROOT)/flow/spare_hold.py \
	  $(GBX_ROOT)/flow/remove_hold.tcl $(GBX_ROOT)/flow/hold_patch.tcl $(GBX_ROOT)/flow/eco.tcl $(eco_scripts), \
	  TRIM_INPUT=5_4_fix $(GBX_ROOT)/flow/trim.sh)

# FILL, FINAL VIEWS AND GDS
# The KLayout technology names the LEF files relative to the DEF's folder,
# or the stream loses its vias.
FINAL_INPUT ?= 5_5_trim
final_stage = $(if $(filter 5_5_trim,$(FINAL_INPUT)),trim,$(if $(filter 5_4_fix,$(FINAL_INPUT)),fix,$(if $(filter 5_3_eco,$(FINAL_INPUT)),eco,route)))
final_settings = $(library_settings) FILL_CELLS FINAL_INPUT

.PHONY: final
final: $(final_stage)
	@$(call run_stage,final,$(final_settings),$(FLOW_DIR)/6_final.odb, \
	  $(FLOW_DIR)/$(final_stage).stamp $(GBX_ROOT)/flow/final.tcl $(report_scripts) \
	  $(GBX_ROOT)/constraints/func.sdc $(GBX_ROOT)/constraints/shift.sdc $(stage_scripts), \
	  FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD) $(GBX_ROOT)/flow/final.tcl && \
	  mkdir -p $(FLOW_DIR)/objects && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FLOW_DIR)/objects/klayout.lyt --reference-dir $(FLOW_DIR) --use-relative-paths \
	    --lef-files $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_DIR)/6_final.def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(FLOW_DIR)/6_final.gds \
	    -rd tech_file=$(FLOW_DIR)/objects/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py && \
	  $(call timing_reports,final,6_final,extracted))

# CLOCK SKEW
# Insertion delay, skew per domain and between taps, and skew at the
# registers of every crossing, at SS and FF in both modes; aclk against the
# other trees in shift.
SKEW_DB ?= $(FLOW_DIR)/6_final.odb
SKEW_DIR = $(GBX_ROOT)/build/checks/clock-skew
SKEW_BAD_MESSAGE = MISS func slow clk_phy skew
SKEW_ACLK_BAD_MESSAGE = MISS func slow aclk skew

.PHONY: clock-skew clock-skew-bad clock-skew-aclk-bad
clock-skew:
	@mkdir -p $(SKEW_DIR)
	@$(GBX_ROOT)/scripts/clock_skew.sh $(SKEW_DB) $(SKEW_DIR) > $(SKEW_DIR).txt; status=$$?; \
	  cat $(SKEW_DIR).txt; exit $$status

# target, edit script, expected message
define skew_bad
@output=$$($(GBX_ROOT)/scripts/clock_skew.sh $(SKEW_DB) $(GBX_ROOT)/build/checks/$(1) $(2) 2>&1); status=$$?; \
  message=$$(printf '%s\n' "$$output" | grep -m 1 -F -- '$(3)'); \
  if [ $$status -eq 0 ]; then echo "CHECK $(1) FAIL (the check passed the bad input)"; exit 1; \
  elif [ -z "$$message" ]; then printf '%s\n' "$$output" | tail -n 3; \
    echo "CHECK $(1) FAIL (failed without the expected message)"; exit 1; \
  else echo "CHECK $(1) PASS (failed as expected: $$message)"; fi
endef

# tap 7 of clk_phy four buffers late
clock-skew-bad:
	$(call skew_bad,clock-skew-bad,$(GBX_ROOT)/tests/cases/clock_skew_bad.tcl,$(SKEW_BAD_MESSAGE))

# one aclk leaf buffer's registers six buffers late
clock-skew-aclk-bad:
	$(call skew_bad,clock-skew-aclk-bad,$(GBX_ROOT)/tests/cases/clock_skew_aclk_bad.tcl,$(SKEW_ACLK_BAD_MESSAGE))

# The crossing skew document, from a skew folder, its run and the commit
# at which the skew script ran
CROSSING_DOC = $(GBX_ROOT)/doc/crossing_skew.rst
CROSSING_DOC_BAD_DIR = $(SKEW_DIR)-doc-bad
CROSSING_DOC_BAD_MESSAGE = crossing_skew_doc: FAIL line 5: not understood

.PHONY: crossing-skew-doc crossing-skew-doc-bad
crossing-skew-doc:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] || { echo "crossing-skew-doc: give RUN and COMMIT"; exit 1; }
	@python3 $(GBX_ROOT)/scripts/crossing_skew_doc.py $(SKEW_DIR) --run $(RUN) --commit $(COMMIT) --output $(CROSSING_DOC)

# a line that the generator does not know, in a copy of a good folder
crossing-skew-doc-bad:
	@rm -rf $(CROSSING_DOC_BAD_DIR) && mkdir -p $(CROSSING_DOC_BAD_DIR) && cp $(SKEW_DIR)/*.txt $(CROSSING_DOC_BAD_DIR)/ && \
	  sed -i '5i func slow clk_phy 10429 310.9' $(CROSSING_DOC_BAD_DIR)/report.txt && \
	  output=$$(python3 $(GBX_ROOT)/scripts/crossing_skew_doc.py $(CROSSING_DOC_BAD_DIR) --run bad --commit bad \
	    --output $(CROSSING_DOC_BAD_DIR)/crossing_skew.rst 2>&1); status=$$?; \
	  message=$$(printf '%s\n' "$$output" | grep -m 1 -F -- '$(CROSSING_DOC_BAD_MESSAGE)'); \
	  if [ $$status -eq 0 ]; then echo "CHECK crossing-skew-doc-bad FAIL (the generator took the bad report)"; exit 1; \
	  elif [ -z "$$message" ]; then printf '%s\n' "$$output" | tail -n 3; \
	    echo "CHECK crossing-skew-doc-bad FAIL (failed without the expected message)"; exit 1; \
	  else echo "CHECK crossing-skew-doc-bad PASS (failed as expected: $$message)"; fi

# SCAN FLUSH
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_DB ?= $(FLOW_DIR)/6_final.odb
SCAN_DIR = $(GBX_ROOT)/build/checks/scan-flush
SCAN_SECONDS = 900
SCAN_BAD_MESSAGE = CHECK scan-flush FAIL chain 5: the pattern at scan_in[5] never reaches scan_out[5]

.PHONY: scan-flush scan-flush-bad
scan-flush:
	@$(GBX_ROOT)/scripts/scan_flush.sh $(SCAN_NETLIST) $(SCAN_DIR) $(SCAN_SECONDS)

# chain 5 with its first flop on chain 6's input
scan-flush-bad:
	@mkdir -p $(SCAN_DIR)-bad
	@SCAN_BAD_DB=$(SCAN_DB) SCAN_BAD_NETLIST=$(SCAN_DIR)-bad/netlist.v \
	  $(OPENROAD) $(GBX_ROOT)/tests/cases/scan_flush_bad.tcl > $(SCAN_DIR)-bad/edit.log 2>&1 \
	  || { tail -3 $(SCAN_DIR)-bad/edit.log; echo "CHECK scan-flush-bad FAIL (the bad netlist was not written)"; exit 1; }
	@output=$$($(GBX_ROOT)/scripts/scan_flush.sh $(SCAN_DIR)-bad/netlist.v $(SCAN_DIR)-bad $(SCAN_SECONDS) 2>&1); \
	  status=$$?; message=$$(printf '%s\n' "$$output" | grep -m 1 -F -- '$(SCAN_BAD_MESSAGE)'); \
	  if [ $$status -eq 0 ]; then echo "CHECK scan-flush-bad FAIL (the check passed the bad input)"; exit 1; \
	  elif [ -z "$$message" ]; then printf '%s\n' "$$output" | tail -n 3; \
	    echo "CHECK scan-flush-bad FAIL (failed without the expected message)"; exit 1; \
	  else echo "CHECK scan-flush-bad PASS (failed as expected: $$message)"; fi

# HAND-OFF VIEWS
# GDS, netlist, LEF abstract, Liberty and SPEF for each corner, and the
# constraints as written and as resolved on the extracted wires.
# handoff-views writes them from an existing final database, for instance
# FLOW_DIR of an earlier run, without building it.
HANDOFF_DIR = $(GBX_ROOT)/build/handoff
HANDOFF_CORES = 4
handoff_session = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) \
  NUM_CORES=$(HANDOFF_CORES) $(OPENROAD) $(GBX_ROOT)/flow/handoff.tcl > $(HANDOFF_DIR)/logs/handoff_$(1)_$(2)_$(3).log 2>&1

.PHONY: handoff handoff-views
handoff: final
	@$(MAKE) --no-print-directory handoff-views

# The shift model sessions and the constraint sessions read the SPEF that
# the functional model sessions write.
handoff-views:
	@mkdir -p $(HANDOFF_DIR)/logs
	@for mode in func shift; do \
	  grep -v '^set_driving_cell' $(GBX_ROOT)/constraints/$$mode.sdc | \
	    sed 's/\[at_mean_arrival \([a-z_0-9]*\)\]/[list -clock \1]/' > $(HANDOFF_DIR)/model_$$mode.sdc; \
	  test $$(grep -c 'list -clock' $(HANDOFF_DIR)/model_$$mode.sdc) -eq $$(grep -c 'at_mean_arrival [a-z]' $(GBX_ROOT)/constraints/$$mode.sdc) || \
	    { echo "handoff: model_$$mode.sdc kept a reference register"; exit 1; }; \
	done
	@cp $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/
	@cp $(GBX_ROOT)/constraints/func.sdc $(GBX_ROOT)/constraints/shift.sdc $(HANDOFF_DIR)/
	@rm -f $(HANDOFF_DIR)/*.lib $(HANDOFF_DIR)/ports_*.tsv
	@$(call handoff_session,model,slow,func) & $(call handoff_session,model,fast,func) & wait; \
	  $(call handoff_session,model,slow,shift) & $(call handoff_session,model,fast,shift) & wait; \
	  for corner in slow fast; do \
	    for table in ports_$$corner.tsv ports_shift_$$corner.tsv; do \
	      test -s $(HANDOFF_DIR)/$$table || { echo "handoff: no $$table, see $(HANDOFF_DIR)/logs"; exit 1; }; \
	    done; \
	    python3 $(GBX_ROOT)/flow/handoff_liberty.py --model $(HANDOFF_DIR)/timing_model_$$corner.lib \
	      --ports $(HANDOFF_DIR)/ports_$$corner.tsv --shift-ports $(HANDOFF_DIR)/ports_shift_$$corner.tsv \
	      --name $(DESIGN_NAME)_$$corner --out $(HANDOFF_DIR) \
	      --source "the final database in $(FLOW_DIR), flow at $$(git -C $(GBX_ROOT) rev-parse --short HEAD)" || exit 1; \
	  done; \
	  $(call handoff_session,sdc,both,func) && $(call handoff_session,sdc,both,shift) && \
	  for view in $(DESIGN_NAME)_slow_max.lib $(DESIGN_NAME)_slow_min.lib $(DESIGN_NAME)_fast_max.lib \
	      $(DESIGN_NAME)_fast_min.lib $(DESIGN_NAME)_slow.spef \
	      $(DESIGN_NAME)_fast.spef $(DESIGN_NAME).lef $(DESIGN_NAME)_pg.v $(DESIGN_NAME)_func.sdc \
	      $(DESIGN_NAME)_shift.sdc pin_order.txt; do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view was not written, see $(HANDOFF_DIR)/logs"; exit 1; }; \
	  done
	@ls -l $(HANDOFF_DIR)

# The pin order in doc/handoff is a copy of the list that handoff-views
# reads from the final database, with the run and the commit of the flow
# that made it: make pin-order HANDOFF_RUN=r11 HANDOFF_COMMIT=8765332
.PHONY: pin-order
pin-order:
	@test -n "$(HANDOFF_RUN)" -a -n "$(HANDOFF_COMMIT)" || { echo "pin-order: give HANDOFF_RUN and HANDOFF_COMMIT"; exit 1; }
	@test -s $(HANDOFF_DIR)/pin_order.txt || { echo "pin-order: no $(HANDOFF_DIR)/pin_order.txt, run make handoff-views"; exit 1; }
	@{ echo "# Pin order of both long edges: edge, port, layer, x in um. Generated by flow/handoff.tcl from the final database of run $(HANDOFF_RUN) (flow at $(HANDOFF_COMMIT)) and copied here by make pin-order; do not edit."; \
	  cat $(HANDOFF_DIR)/pin_order.txt; } > $(GBX_ROOT)/doc/handoff/pin_order.txt
	@echo "pin-order: doc/handoff/pin_order.txt written from $(HANDOFF_DIR)/pin_order.txt"

# HAND-OFF CHECK
HANDOFF_CHECK_DIR = $(GBX_ROOT)/build/checks/handoff
HANDOFF_BAD_MESSAGE = MISS ports: phy0_derr is in the LEF, the netlist, the slow min Liberty, the fast max Liberty, the fast min Liberty but not in the slow max Liberty
HANDOFF_SCAN_BAD_MESSAGE = MISS scan arcs: scan_out[5] has no rising_edge arc on scan_clk in the fast min Liberty

.PHONY: handoff-check handoff-check-bad handoff-check-scan-bad
handoff-check:
	@$(GBX_ROOT)/scripts/handoff_check.sh $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)

# the views with phy0_derr taken out of the slow late Liberty
handoff-check-bad:
	@rm -rf $(HANDOFF_CHECK_DIR)-bad && mkdir -p $(HANDOFF_CHECK_DIR)-bad/views
	@for view in $(HANDOFF_DIR)/*; do ln -s $$view $(HANDOFF_CHECK_DIR)-bad/views/; done
	@rm $(HANDOFF_CHECK_DIR)-bad/views/$(DESIGN_NAME)_slow_max.lib
	@awk '/^    pin\("phy0_derr"\)/ {skip = 1} !skip {print} skip && /^    }$$/ {skip = 0}' \
	  $(HANDOFF_DIR)/$(DESIGN_NAME)_slow_max.lib > $(HANDOFF_CHECK_DIR)-bad/views/$(DESIGN_NAME)_slow_max.lib
	@$(call expect_failure,handoff-check,$(HANDOFF_BAD_MESSAGE),$(GBX_ROOT)/scripts/handoff_check.sh \
	  $(HANDOFF_CHECK_DIR)-bad/views $(HANDOFF_CHECK_DIR)-bad)

# the views with the shift arc of scan_out[5] taken out of the fast early Liberty
handoff-check-scan-bad:
	@rm -rf $(HANDOFF_CHECK_DIR)-scan-bad && mkdir -p $(HANDOFF_CHECK_DIR)-scan-bad/views
	@for view in $(HANDOFF_DIR)/*; do ln -s $$view $(HANDOFF_CHECK_DIR)-scan-bad/views/; done
	@rm $(HANDOFF_CHECK_DIR)-scan-bad/views/$(DESIGN_NAME)_fast_min.lib
	@awk '/^    pin\("scan_out\[5\]"\)/ {pin = 1} pin && /^      timing\(\) \{/ {skip = 1} !skip {print} \
	    skip && /^      }$$/ {skip = 0} pin && /^    }$$/ {pin = 0}' \
	  $(HANDOFF_DIR)/$(DESIGN_NAME)_fast_min.lib > $(HANDOFF_CHECK_DIR)-scan-bad/views/$(DESIGN_NAME)_fast_min.lib
	@$(call expect_failure,handoff-check-scan,$(HANDOFF_SCAN_BAD_MESSAGE),$(GBX_ROOT)/scripts/handoff_check.sh \
	  $(HANDOFF_CHECK_DIR)-scan-bad/views $(HANDOFF_CHECK_DIR)-scan-bad)

# LAYOUT PICTURE OF THE ROUTED DESIGN
.PHONY: final-image
final-image: final
	IMAGE_LEF_FILES="$(TECH_LEF_FILE) $(CELL_LEF_FILES) $(MACRO_LEF_FILES)" IMAGE_DEF=$(FLOW_DIR)/6_final.def \
	  IMAGE_STYLE=routed IMAGE_FILE=$(FLOW_DIR)/6_final.png klayout -zz -r $(GBX_ROOT)/scripts/layout_image.py
