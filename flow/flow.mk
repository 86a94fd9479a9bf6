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
