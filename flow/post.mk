# Stages after global placement: scan chains, clock trees, routing, finishing and hand-off views.
# Included by the top Makefile, whose run macro, stamps and exports it uses.

# Scan chains
SCAN_SETTINGS = $(DONT_USE_CELLS)

# Clock trees and repair
MIN_CLOCK_LAYER = M4
CLOCK_ROOT_CELL = BUFx12f_ASAP7_75t_SL
CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_SL
CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_SL
CLOCK_BUFFER_CELLS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CLOCK_GATE_TREE_CELL = ICGx2_ASAP7_75t_SL
CLOCK_REGISTER_DELAY_CELLS = BUFx12f_ASAP7_75t_SL
CLOCK_CLUSTER_SIZE = 30
CLOCK_CLUSTER_DIAMETER_UM = 50
CLOCK_EARLY_GATE_SINKS = 100
CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_SL
CLOCK_BALANCE_WINDOW_PS = 55
CLOCK_BALANCE_STEP_PS = 20
CLOCK_BALANCE_PASSES = 5
SETUP_MARGIN_PS = 10
HOLD_MARGIN_PS = 10
HOLD_MAX_BUFFER_PERCENT = 25
CTS_SETTINGS = $(MIN_CLOCK_LAYER) $(CLOCK_ROOT_CELL) $(CLOCK_TRUNK_CELL) $(CLOCK_TAP_CELL) \
    $(CLOCK_BUFFER_CELLS) $(CLOCK_GATE_TREE_CELL) $(CLOCK_REGISTER_DELAY_CELLS) $(CLOCK_CLUSTER_SIZE) \
    $(CLOCK_CLUSTER_DIAMETER_UM) $(CLOCK_EARLY_GATE_SINKS) $(CLOCK_BALANCE_CELL) $(CLOCK_BALANCE_WINDOW_PS) \
    $(CLOCK_BALANCE_STEP_PS) $(CLOCK_BALANCE_PASSES) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) \
    $(HOLD_MAX_BUFFER_PERCENT) $(DONT_USE_CELLS) $(NUM_THREADS)

# Routing
ROUTING_LAYER_ADJUSTMENTS = M2 0.3 M3 0.25 M4 0.2 M5 0.2 M6 0.15 M7 0.15
# Each threshold flavour has its own implant, so each needs decap and fill of its own
FLAVOURS = L R SL
DECAP_CELLS = $(foreach flavour,$(FLAVOURS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(flavour)))
# Stop after the first stubborn-tiles pass (iteration 8): a full 64-iteration run at 12 threads
# was still at 21-30 violations after 5.5 hours (iterations 8-38 moved between 21 and 61).
DETAIL_ROUTE_ITERATIONS = 9
ROUTE_THREADS = 12
GRT_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_LAYER_ADJUSTMENTS) \
    $(DECAP_CELLS) $(FILL_CELLS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(HOLD_MAX_BUFFER_PERCENT) \
    $(DONT_USE_CELLS) $(NUM_THREADS)
ECO_SETUP_MARGIN_PS = 5
# Off for now. With it on, the clean build's ECO (36 resized cells, 30 hold
# and 7 slew buffers) reran the router over the whole die: DRT-1231 on two SE
# pins stopped the first round, and the second was still in iteration 1 after
# 50 minutes with 3,981 violations left by iteration 0 (runs/first_pass.rst).
ECO_REPAIR = 0
ECO_HOLD_MARGIN_PS = 5
ECO_SETTINGS = $(ECO_REPAIR) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_LAYER_ADJUSTMENTS) \
    $(DECAP_CELLS) $(FILL_CELLS) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(HOLD_MAX_BUFFER_PERCENT) \
    $(DETAIL_ROUTE_ITERATIONS) $(DONT_USE_CELLS) $(ROUTE_THREADS)
DROUTE_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(DETAIL_ROUTE_ITERATIONS) $(ROUTE_THREADS)

# Finishing and GDS. The macros have no layout, so their empty cells are let through.
FILL_CELLS = $(foreach flavour,$(FLAVOURS),FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
PHYSICAL_ONLY_CELLS = TAPCELL* FILLER* DECAP*
GDS_ALLOW_EMPTY = fake.*
KIT_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

# Clock limits of the specification
CLOCK_INSERTION_MAX_PS = 350
CLOCK_SKEW_MAX_PS = 80

export MIN_CLOCK_LAYER CLOCK_ROOT_CELL CLOCK_TRUNK_CELL CLOCK_TAP_CELL CLOCK_BUFFER_CELLS \
    CLOCK_GATE_TREE_CELL CLOCK_REGISTER_DELAY_CELLS CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER_UM \
    CLOCK_EARLY_GATE_SINKS CLOCK_BALANCE_CELL CLOCK_BALANCE_WINDOW_PS CLOCK_BALANCE_STEP_PS \
    CLOCK_BALANCE_PASSES SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_MAX_BUFFER_PERCENT \
    ROUTING_LAYER_ADJUSTMENTS ECO_REPAIR ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS DECAP_CELLS DETAIL_ROUTE_ITERATIONS FILL_CELLS PHYSICAL_ONLY_CELLS \
    GDS_ALLOW_EMPTY CLOCK_INSERTION_MAX_PS CLOCK_SKEW_MAX_PS

# Each stage's settings enter its stamp as values, so an edit elsewhere in
# these files reruns nothing.
POST_TCL := flow/settings.tcl flow/corners.tcl flow/stage_report.tcl

.PHONY: scan-stitch cts grt route eco finish gds views clock-report picture-final

scan-stitch: $(FLOW_DIR)/4_1_scan.odb
cts: $(FLOW_DIR)/4_2_cts.odb
grt: $(FLOW_DIR)/5_1_grt_repair.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
views: $(FLOW_DIR)/$(DESIGN)_slow.lib $(FLOW_DIR)/$(DESIGN)_fast.lib

# Scan chains by location, then legal again
$(FLOW_DIR)/scan_stitch.stamp: $(FLOW_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/3_place.odb flow/scan_stitch.tcl $(SDC_FILES) $(POST_TCL) -- $(SCAN_SETTINGS)

$(FLOW_DIR)/4_1_scan.odb: $(FLOW_DIR)/scan_stitch.stamp
	$(call run,4_1_scan,$(OPENROAD) flow/scan_stitch.tcl)

# Clock trees, then setup and hold repair at SS and FF
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/4_1_scan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/4_1_scan.odb flow/cts.tcl $(SDC_FILES) $(POST_TCL) -- $(CTS_SETTINGS)

$(FLOW_DIR)/4_2_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run,4_2_cts,$(OPENROAD) flow/cts.tcl)

# Global route, repair on its parasitics, decap and fill
$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/4_2_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/4_2_cts.odb flow/grt.tcl $(SDC_FILES) $(POST_TCL) -- $(GRT_SETTINGS)

$(FLOW_DIR)/5_1_grt_repair.odb: $(FLOW_DIR)/grt.stamp
	$(call run,5_1_grt,$(OPENROAD) flow/grt.tcl)

# Detailed route. It is most of the run and scales with threads, so it has a
# thread count of its own, pinned, since its result depends on it.
$(FLOW_DIR)/droute.stamp: $(FLOW_DIR)/5_1_grt_repair.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/5_1_grt_repair.odb flow/droute.tcl flow/settings.tcl -- $(DROUTE_SETTINGS)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/droute.stamp
	$(call run,5_2_route,openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/droute.tcl)

# ECO on the routed database, which repairs only when extracted timing misses
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/5_2_route.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/5_2_route.odb flow/extract.tcl flow/eco.tcl $(SDC_FILES) $(POST_TCL) -- $(ECO_SETTINGS)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/eco.stamp
	$(call run,5_2_extract,EXTRACT_DB=$(FLOW_DIR)/5_2_route.odb EXTRACT_SPEF=$(FLOW_DIR)/5_2_route.spef \
	    $(OPENROAD) flow/extract.tcl)
	$(call run,5_3_eco,openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco.tcl)

# Fill, final database, DEF, netlist and abstract
$(FLOW_DIR)/finish.stamp: $(FLOW_DIR)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/5_3_eco.odb flow/finish.tcl $(POST_TCL) -- $(FILL_CELLS) $(PHYSICAL_ONLY_CELLS)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/finish.stamp
	$(call run,6_finish,$(OPENROAD) flow/finish.tcl)

# GDS by the kit's layer map. The technology file names its LEFs relative to
# the DEF's folder, or the vias are lost with only a warning.
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	$(call run,6_gds,klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FLOW_DIR)/6_final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# Picture of the routed layout from the GDS, with the wiring layers shown
picture-final: $(FLOW_DIR)/6_final.png
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.gds flow/gds_picture.py
	$(call run,6_picture,klayout -zz -rd gds_file=$< -rd png_file=$@ -rd width=1600 -rd height=820 -r flow/gds_picture.py)

# Hand-off views, one session a corner. Their SDC is the functional one without
# driving cells, beside a copy of the crossings that it sources.
$(FLOW_DIR)/handoff/$(DESIGN)_func.sdc: $(SDC_FILES)
	@mkdir -p $(dir $@)
	cp flow/constraints/*.sdc $(dir $@)
	sed -i '/^set_driving_cell/d' $@

$(FLOW_DIR)/$(DESIGN)_%.lib: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/handoff/$(DESIGN)_func.sdc flow/views.tcl
	$(call run,6_views_$*,VIEW_CORNER=$* VIEW_SDC=$(FLOW_DIR)/handoff/$(DESIGN)_func.sdc $(OPENROAD) flow/views.tcl)

# Clock insertion and skew at each corner, on the routed database once it exists
CLOCK_CHECKPOINT ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.odb) $(FLOW_DIR)/4_2_cts.odb)

# It reads the checkpoint and never builds it, so a missing one fails.
clock-report:
	@test -f $(CLOCK_CHECKPOINT) || { echo "clock-report: $(CLOCK_CHECKPOINT) is missing"; exit 1; }
	@status=0; for corner in slow fast; do \
	    spef=$(FLOW_DIR)/6_final_$$corner.spef; \
	    [[ $(CLOCK_CHECKPOINT) == *6_final.odb && -f $$spef ]] || spef=; \
	    CLOCK_CORNER=$$corner CLOCK_CHECKPOINT=$(CLOCK_CHECKPOINT) CLOCK_SPEF=$$spef \
	    CLOCK_REPORT_DIR=$(FLOW_DIR)/reports $(OPENROAD) flow/clock_report.tcl \
	        > $(FLOW_DIR)/logs/clock_report_$$corner.log 2>&1 || status=1; \
	    cat $(FLOW_DIR)/reports/clock_$$corner.txt 2>/dev/null || { tail -n 5 $(FLOW_DIR)/logs/clock_report_$$corner.log; status=1; }; \
	done; exit $$status
