# Galena-RMP build
#
# Each stage runs again only when the content of its inputs changes: a stamp
# under build/flow/ holds the hash of the stage's scripts, settings and the
# checkpoint before it, and is rewritten only when that hash differs.

SHELL := /bin/bash
.DEFAULT_GOAL := place

include flow/config.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
FLOW_DIR := build/flow
NUM_CORES ?= 4
NUM_THREADS ?= $(NUM_CORES)
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS := yosys -q -c

export TMPDIR := /tmp
export FLOW_HOME PLATFORM_DIR FLOW_DIR DESIGN NUM_THREADS

# RTL, from design.json once it exists
RTL_FILES := $(shell python3 flow/rtl_files.py files)
RTL_INC := $(shell python3 flow/rtl_files.py inc)
RTL_DEFINES := $(shell python3 flow/rtl_files.py defines)

# Views
MACRO_LIBS := $(KIT_LIB)/fakeregfile_64x64.lib $(KIT_LIB)/fakeram7_64x28.lib
GZ_GROUPS := AO INVBUF OA SIMPLE
unzipped = $(foreach group,$(GZ_GROUPS),$(FLOW_DIR)/lib/$(notdir $(basename $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(1)_SS_*.lib.gz))))
SYNTH_CELL_LIBS := $(call unzipped,LVT)
SYNTH_SEQ_LIB := $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# RVT cells that the RTL instantiates (clock gates, the forwarded clock path)
SYNTH_RVT_LIBS := $(call unzipped,RVT) $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Constraints by mode
FUNC_SDC := flow/constraints/$(DESIGN)_func.sdc
SDC_FILES := $(sort $(FUNC_SDC) $(wildcard flow/constraints/*.sdc))

export HAZARD_ENTRIES CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS ABC_DELAY_PS ABC_DRIVER_CELL \
    ABC_LOAD_FF TIEHI_CELL TIELO_CELL MIN_BUF_CELL DONT_USE_CELLS CORE_UTILIZATION \
    DIE_WIDTH_UM DIE_HEIGHT_UM CORE_MARGIN_UM CHANNEL_MIN_UM MACRO_HALO_UM CENTRE_UNITS SOUTH_SHARE \
    PIN_LAYER_NORTH_SOUTH PIN_LAYER_WEST TAP_CELL TAP_DISTANCE_UM PLACE_DENSITY \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_LIBS FUNC_SDC RTL_FILES RTL_INC RTL_DEFINES \
    SYNTH_CELL_LIBS SYNTH_SEQ_LIB SYNTH_RVT_LIBS

# Settings that each stage's stamp holds, since make's command line can override them
SYNTH_SETTINGS = $(HAZARD_ENTRIES) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_FLOPS) $(ABC_DELAY_PS) \
    $(ABC_DRIVER_CELL) $(ABC_LOAD_FF) $(TIEHI_CELL) $(TIELO_CELL) $(MIN_BUF_CELL) $(DONT_USE_CELLS) \
    $(RTL_INC) $(RTL_DEFINES)
FLOORPLAN_SETTINGS = $(DIE_WIDTH_UM) $(DIE_HEIGHT_UM) $(CORE_MARGIN_UM) $(TIEHI_CELL) $(TIELO_CELL)
MACRO_SETTINGS = $(CORE_UTILIZATION) $(CHANNEL_MIN_UM) $(MACRO_HALO_UM) $(CENTRE_UNITS) $(SOUTH_SHARE)
PIN_SETTINGS = $(PIN_LAYER_NORTH_SOUTH) $(PIN_LAYER_WEST)
PDN_SETTINGS = $(MACRO_HALO_UM) $(TAP_CELL) $(TAP_DISTANCE_UM)
PLACE_SETTINGS = $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) $(NUM_THREADS)

# Runs a stage with its log under build/flow/logs and its time in times.txt
define run
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@start=$$(date +%s); \
	$(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FLOW_DIR)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -n 30 $(FLOW_DIR)/logs/$(1).log; fi; \
	exit $$status
endef

STAMP = flow/stamp.sh

.PHONY: synth floorplan macros pins pdn scan place picture ci-flow check-floorplan \
    cell-count model model-bugs clean-flow FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_5_scan.odb
macros: $(FLOW_DIR)/2_2_macros.odb
pins: $(FLOW_DIR)/2_3_pins.odb
pdn: $(FLOW_DIR)/2_4_pdn.odb
scan: $(FLOW_DIR)/2_5_scan.odb
place: $(FLOW_DIR)/3_place.odb

# Liberty for Yosys and ABC, which read no gzip
$(FLOW_DIR)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(dir $@)
	zcat $< > $@

# Synthesis
$(FLOW_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl $(MACRO_LIBS) -- $(SYNTH_SETTINGS)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp | $(SYNTH_CELL_LIBS) $(SYNTH_RVT_LIBS)
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	$(call run,1_synth,$(YOSYS) flow/synth.tcl)
	@python3 flow/cell_count.py $(FLOW_DIR)/reports/synth_stat.json | tee $(FLOW_DIR)/reports/cell_count.txt

cell-count: $(FLOW_DIR)/1_synth.v
	@cat $(FLOW_DIR)/reports/cell_count.txt

# Floorplan, macros, pins, grid and scan flops, one checkpoint each
COMMON_TCL := flow/settings.tcl flow/config.mk

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(COMMON_TCL) $(MACRO_LIBS) -- $(FLOORPLAN_SETTINGS)

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/macros.stamp: $(FLOW_DIR)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/2_1_floorplan.odb flow/macros.tcl $(COMMON_TCL) -- $(MACRO_SETTINGS)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/macros.stamp
	$(call run,2_2_macros,$(OPENROAD) flow/macros.tcl)

$(FLOW_DIR)/pins.stamp: $(FLOW_DIR)/2_2_macros.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/2_2_macros.odb flow/pins.tcl $(COMMON_TCL) -- $(PIN_SETTINGS)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/pins.stamp
	$(call run,2_3_pins,$(OPENROAD) flow/pins.tcl)

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_3_pins.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/2_3_pins.odb flow/pdn.tcl flow/macro_rails.tcl $(COMMON_TCL) -- $(PDN_SETTINGS)

$(FLOW_DIR)/2_4_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run,2_4_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/2_4_pdn.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/2_4_pdn.odb flow/scan_swap.tcl $(COMMON_TCL)

$(FLOW_DIR)/2_5_scan.odb: $(FLOW_DIR)/scan.stamp
	$(call run,2_5_scan,$(OPENROAD) flow/scan_swap.tcl)

# Global placement, timing driven, at the slow corner
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/2_5_scan.odb $(FUNC_SDC) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/2_5_scan.odb $(SDC_FILES) flow/place.tcl flow/timing_report.tcl $(COMMON_TCL) -- $(PLACE_SETTINGS)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	$(call run,3_place,$(OPENROAD) flow/place.tcl)

picture: $(FLOW_DIR)/3_place.png

# OpenROAD's GUI writes no image on this machine, so the picture is drawn by klayout from the DEF.
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
    $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb flow/picture.py
	$(call run,3_place_picture,klayout -zz -r flow/picture.py -rd def_file=$(FLOW_DIR)/3_place.def \
	    -rd "lef_files=$(PICTURE_LEFS)" -rd out_file=$@ -rd width_px=1600)

# Landing checks on the placed design: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies
ci-flow: $(FLOW_DIR)/3_place.odb
	$(call run,ci_flow,$(OPENROAD) flow/ci_checks.tcl)
	@if grep -E 'STA-[0-9]+' $(FLOW_DIR)/logs/ci_flow.log $(FLOW_DIR)/logs/3_place.log | grep -i 'not found'; then \
	    echo "ci-flow: the SDC names objects that do not exist"; exit 1; fi
	@echo "ci-flow: passed"

check-floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def \
	    --start $(FLOW_DIR)/reports/floorplan.json --settings flow/config.mk

model:
	$(MAKE) -C model

model-bugs:
	$(MAKE) -C model model-bugs

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
include flow/post.mk
include checks/checks.mk

# Every result from the sources to GDS and the hand-off views, then the whole
# sign-off and the project's own checks
.PHONY: signoff
signoff:
	$(MAKE) gds views picture-final NUM_CORES=$(NUM_CORES)
	NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh
