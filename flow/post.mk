# Stages after global placement: scan chains, clock trees, routing, finishing and hand-off views.
# Included by the top Makefile, whose run macro, stamps and exports it uses.

# Scan chains. The enable's tree is built at stitching with a fanout limit,
# since one BUFx24 on 95 enables passed repair and routed to 408 ps of slew.
SCAN_MAX_FANOUT = 32
SCAN_SKEW_WINDOW_PS = 15
SCAN_SETTINGS = $(DONT_USE_CELLS) $(SCAN_MAX_FANOUT)

# Clock trees and repair
MIN_CLOCK_LAYER = M4
CLOCK_ROOT_CELL = BUFx12f_ASAP7_75t_SL
CLOCK_CORE_ROOT_CELL = BUFx24_ASAP7_75t_SL
# One centre buffer for each quadrant
CLOCK_CENTRE_SPLIT = 1
# Clock gates are copied for each group of registers of at most this many,
# spanning at most this width plus height (flow/clock_gates.tcl); with
# CLOCK_GATE_GROUP_TREE = 0 a copy drives its group without a tree of its own.
CLOCK_GATE_GROUP_SINKS = 16
CLOCK_GATE_GROUP_SPAN_UM = 30
CLOCK_GATE_GROUP_TREE = 0
# A leaf buffer of its own for each macro
CLOCK_MACRO_DRIVERS = 1
CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_SL
CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_SL
CLOCK_BUFFER_CELLS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CLOCK_GATE_TREE_CELL = ICGx4_ASAP7_75t_SL
CLOCK_REGISTER_DELAY_CELLS = BUFx12f_ASAP7_75t_SL
CLOCK_CLUSTER_SIZE = 10
CLOCK_CLUSTER_DIAMETER_UM = 20
# A leaf wider than this (width plus height) is split after the builder
CLOCK_LEAF_SPAN_UM = 40
# A leaf buffer of registers alone that stands further than this from the
# centre of the registers it keeps moves there (run 9: 52 um, 78 ps at TT)
CLOCK_LEAF_MOVE_UM = 15
# A clock gate's clock pin counts as this many registers in a leaf when a
# leaf is split (at 5, the ratio of the pin capacitances, the split added 622
# buffers on the gate taps' upper nets and the tree grew to 410 ps)
CLOCK_GATE_PIN_WEIGHT = 1
CLOCK_EARLY_GATE_SINKS = 100
CLOCK_BALANCE_CELL = BUFx12f_ASAP7_75t_SL
CLOCK_BALANCE_WINDOW_PS = 40
CLOCK_BALANCE_STEP_PS = 20
CLOCK_BALANCE_PASSES = 5
SETUP_MARGIN_PS = 30
HOLD_MARGIN_PS = 10
# Hold repair leaves a path alone that would fall below this setup slack
HOLD_SETUP_GUARD_PS = 50
HOLD_MAX_BUFFER_PERCENT = 25
CTS_SETTINGS = $(MIN_CLOCK_LAYER) $(CLOCK_ROOT_CELL) $(CLOCK_CORE_ROOT_CELL) $(CLOCK_CENTRE_SPLIT) \
    $(CLOCK_GATE_GROUP_SINKS) $(CLOCK_GATE_GROUP_SPAN_UM) $(CLOCK_GATE_GROUP_TREE) $(CLOCK_MACRO_DRIVERS) \
    $(CLOCK_TRUNK_CELL) $(CLOCK_TAP_CELL) \
    $(CLOCK_BUFFER_CELLS) $(CLOCK_GATE_TREE_CELL) $(CLOCK_REGISTER_DELAY_CELLS) $(CLOCK_CLUSTER_SIZE) \
    $(CLOCK_CLUSTER_DIAMETER_UM) $(CLOCK_LEAF_SPAN_UM) $(CLOCK_LEAF_MOVE_UM) $(CLOCK_GATE_PIN_WEIGHT) $(CLOCK_EARLY_GATE_SINKS) $(CLOCK_BALANCE_CELL) $(CLOCK_BALANCE_WINDOW_PS) \
    $(CLOCK_BALANCE_STEP_PS) $(CLOCK_BALANCE_PASSES) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) \
    $(HOLD_SETUP_GUARD_PS) $(HOLD_MAX_BUFFER_PERCENT) $(SCAN_SKEW_WINDOW_PS) $(DONT_USE_CELLS) $(NUM_THREADS)

# Routing
# Run route_7 left 26,793 violations after the router's first pass, mostly
# M2 end-of-line and M3 spacing, with M5 to M7 at 30% or less: the lower
# layers give up more of their tracks.
ROUTING_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.15 M7 0.15
# Each threshold flavour has its own implant, so each needs decap and fill of its own
FLAVOURS = L R SL
DECAP_CELLS = $(foreach flavour,$(FLAVOURS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(flavour)))
# Stop after the first stubborn-tiles pass (iteration 8): a full 64-iteration run at 12 threads
# was still at 21-30 violations after 5.5 hours (iterations 8-38 moved between 21 and 61).
DETAIL_ROUTE_ITERATIONS = 9
ROUTE_THREADS = 12
# Repair at global route aims at the loss to extraction that run final_7
# measured on its worst path (63 ps), and at 80% of the slew limit.
GRT_SETUP_MARGIN_PS = 50
GRT_SLEW_MARGIN_PERCENT = 20
GRT_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_LAYER_ADJUSTMENTS) \
    $(DECAP_CELLS) $(FILL_CELLS) $(GRT_SETUP_MARGIN_PS) $(GRT_SLEW_MARGIN_PERCENT) $(HOLD_MARGIN_PS) \
    $(HOLD_SETUP_GUARD_PS) $(HOLD_MAX_BUFFER_PERCENT) \
    $(DONT_USE_CELLS) $(NUM_THREADS)
ECO_SETUP_MARGIN_PS = 5
# The ECO repairs by threshold swaps alone (ECO_ROUTE = 0), which need no
# placement or routing. With rerouting, the clean build's ECO (36 resized
# cells, 30 hold and 7 slew buffers) sent the router over the whole die: its
# second round was still in iteration 1 after 50 minutes (runs/first_pass.rst).
ECO_REPAIR = 1
ECO_ROUTE = 0
ECO_HOLD_MARGIN_PS = 5
# Pins that stay over their slew limit after the swaps: their nets are split
# by a buffer of ECO_SPLIT_CELL that takes the loads above
# ECO_SPLIT_SLEW_FRACTION of the limit, and only those nets are rerouted
# (flow/eco_split.tcl).
ECO_SPLIT = 1
ECO_SPLIT_CELL = BUFx6f_ASAP7_75t_SL
ECO_SPLIT_SLEW_FRACTION = 0.75
ECO_SETTINGS = $(ECO_REPAIR) $(ECO_ROUTE) $(ECO_SPLIT) $(ECO_SPLIT_CELL) $(ECO_SPLIT_SLEW_FRACTION) \
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_LAYER_ADJUSTMENTS) \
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

export MIN_CLOCK_LAYER CLOCK_ROOT_CELL CLOCK_CORE_ROOT_CELL CLOCK_CENTRE_SPLIT CLOCK_GATE_GROUP_SINKS \
    CLOCK_GATE_GROUP_SPAN_UM CLOCK_GATE_GROUP_TREE CLOCK_MACRO_DRIVERS CLOCK_TRUNK_CELL CLOCK_TAP_CELL CLOCK_BUFFER_CELLS \
    CLOCK_GATE_TREE_CELL CLOCK_REGISTER_DELAY_CELLS CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER_UM CLOCK_LEAF_SPAN_UM CLOCK_LEAF_MOVE_UM CLOCK_GATE_PIN_WEIGHT \
    CLOCK_EARLY_GATE_SINKS CLOCK_BALANCE_CELL CLOCK_BALANCE_WINDOW_PS CLOCK_BALANCE_STEP_PS \
    CLOCK_BALANCE_PASSES SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_MAX_BUFFER_PERCENT HOLD_SETUP_GUARD_PS \
    SCAN_MAX_FANOUT SCAN_SKEW_WINDOW_PS GRT_SETUP_MARGIN_PS GRT_SLEW_MARGIN_PERCENT \
    ROUTING_LAYER_ADJUSTMENTS ECO_REPAIR ECO_ROUTE ECO_SPLIT ECO_SPLIT_CELL ECO_SPLIT_SLEW_FRACTION ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS DECAP_CELLS DETAIL_ROUTE_ITERATIONS FILL_CELLS PHYSICAL_ONLY_CELLS \
    GDS_ALLOW_EMPTY CLOCK_INSERTION_MAX_PS CLOCK_SKEW_MAX_PS TX_MARGIN_PS

# Each stage's settings enter its stamp as values, so an edit elsewhere in
# these files reruns nothing.
POST_TCL := flow/settings.tcl flow/corners.tcl flow/stage_report.tcl

.PHONY: scan-stitch cts grt route eco tx finish gds views views-commit doc-pins clock-report macro-report picture-final

scan-stitch: $(FLOW_DIR)/4_1_scan.odb
cts: $(FLOW_DIR)/4_2_cts.odb
grt: $(FLOW_DIR)/5_1_grt_repair.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
tx: $(FLOW_DIR)/5_4_tx.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# Scan chains by location, then legal again
$(FLOW_DIR)/scan_stitch.stamp: $(FLOW_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/3_place.odb flow/scan_stitch.tcl $(SDC_FILES) $(POST_TCL) -- $(SCAN_SETTINGS)

$(FLOW_DIR)/4_1_scan.odb: $(FLOW_DIR)/scan_stitch.stamp
	$(call run,4_1_scan,$(OPENROAD) flow/scan_stitch.tcl)

# Clock trees, then setup and hold repair at SS and FF
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/4_1_scan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/4_1_scan.odb flow/cts.tcl flow/clock_gates.tcl flow/scan_reorder.tcl $(SDC_FILES) $(POST_TCL) -- $(CTS_SETTINGS)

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
	@$(STAMP) $@ $(FLOW_DIR)/5_2_route.odb flow/extract.tcl flow/eco.tcl flow/eco_vt.tcl flow/eco_split.tcl $(SDC_FILES) $(POST_TCL) -- $(ECO_SETTINGS)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/eco.stamp
	$(call run,5_2_extract,EXTRACT_DB=$(FLOW_DIR)/5_2_route.odb EXTRACT_SPEF=$(FLOW_DIR)/5_2_route.spef \
	    $(OPENROAD) flow/extract.tcl)
	$(call run,5_3_eco,openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco.tcl)

# Forwarded clocks centred on their lanes by threshold swaps, from the
# spreads measured at each corner in a session of its own, then the bits of
# each row evened out to TX_MARGIN_PS against the window at SS and then at FF
TX_MARGIN_PS = 2
$(FLOW_DIR)/tx.stamp: $(FLOW_DIR)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/5_3_eco.odb flow/tx_centre.tcl $(SDC_FILES) $(POST_TCL) -- $(TX_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS)

$(FLOW_DIR)/5_4_tx.odb: $(FLOW_DIR)/tx.stamp
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@start=$$(date +%s); \
	TX_STEP=measure TX_CORNER=slow $(OPENROAD) flow/tx_centre.tcl > $(FLOW_DIR)/logs/5_4_tx_slow.log 2>&1 & slow=$$!; \
	TX_STEP=measure TX_CORNER=fast $(OPENROAD) flow/tx_centre.tcl > $(FLOW_DIR)/logs/5_4_tx_fast.log 2>&1 & fast=$$!; \
	wait $$slow; slow_status=$$?; wait $$fast; fast_status=$$?; \
	echo "5_4_tx_measure: $$(( $$(date +%s) - start )) s, exit $$slow_status $$fast_status" | tee -a $(FLOW_DIR)/logs/times.txt; \
	[ $$slow_status -eq 0 ] && [ $$fast_status -eq 0 ]
	$(call run,5_4_tx,TX_STEP=apply $(OPENROAD) flow/tx_centre.tcl)
	$(call run,5_4_tx_equalize,TX_STEP=equalize TX_CORNER=slow $(OPENROAD) flow/tx_centre.tcl)
	$(call run,5_4_tx_equalize_fast,TX_STEP=equalize TX_CORNER=fast $(OPENROAD) flow/tx_centre.tcl)
	@cat $(FLOW_DIR)/reports/5_4_tx.txt $(FLOW_DIR)/reports/5_4_tx.equalize_slow.txt $(FLOW_DIR)/reports/5_4_tx.equalize_fast.txt

# Fill, final database, DEF, netlist and abstract
$(FLOW_DIR)/finish.stamp: $(FLOW_DIR)/5_4_tx.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/5_4_tx.odb flow/finish.tcl $(POST_TCL) -- $(FILL_CELLS) $(PHYSICAL_ONLY_CELLS)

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

# Floorplan picture of the final database: cells, clock cells, macros, top
# straps and pins, legible at the README's size
picture-final: $(FLOW_DIR)/6_final.png
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.odb flow/picture.py
	$(call run,6_picture,klayout -zz -r flow/picture.py -rd def_file=$(FLOW_DIR)/6_final.def \
	    -rd "lef_files=$(PICTURE_LEFS)" -rd out_file=$@ -rd width_px=800)

# Parasitics of the final database. The kit has one set of extraction rules,
# so both corners get the same RC.
$(FLOW_DIR)/6_final_%.spef: $(FLOW_DIR)/6_final.odb
	$(call run,6_extract_$*,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

# Hand-off views
HANDOFF_DIR = $(FLOW_DIR)/handoff
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

views: $(HANDOFF_VIEWS)

# The final SPEFs serve the own checks too, so make keeps them.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/6_final_$(corner).spef)

$(HANDOFF_DIR)/$(DESIGN).gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# The finishing stage writes the abstract and the netlist beside its database.
$(HANDOFF_DIR)/$(DESIGN).lef: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(dir $@)
	{ echo "# Generated by flow/finish.tcl (write_abstract_lef) and copied by make views"; \
	    cat $(FLOW_DIR)/$(DESIGN).lef; } > $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(FLOW_DIR)/6_final.v $@

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(FLOW_DIR)/6_final_%.spef
	@mkdir -p $(dir $@)
	cp $< $@

# One stand-alone SDC a mode, with the sign-off helper's port references resolved
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(addprefix $(FLOW_DIR)/6_final_,$(addsuffix .spef,$(VIEW_CORNERS))) \
        $(SDC_FILES) flow/handoff_sdc.tcl
	@mkdir -p $(dir $@)
	$(call run,6_handoff_$*,HANDOFF_MODE=$* HANDOFF_SDC=$@ $(OPENROAD) flow/handoff_sdc.tcl)

# Liberty, one session a corner, from the functional SDC without driving cells
$(FLOW_DIR)/$(DESIGN)_views.sdc: $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(FLOW_DIR)/6_final_%.spef $(FLOW_DIR)/$(DESIGN)_views.sdc flow/views.tcl flow/lib_order.tcl
	$(call run,6_views_$*,VIEW_CORNER=$* VIEW_SDC=$(FLOW_DIR)/$(DESIGN)_views.sdc VIEW_LIB=$@ \
	    $(OPENROAD) flow/views.tcl)

# Committed copies of the abstract and the Liberty models, which sign-off
# compares with the ones just built. It copies what is built and builds nothing.
COMMITTED_VIEWS = $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib

views-commit:
	@for view in $(COMMITTED_VIEWS); do \
	    test -f $(HANDOFF_DIR)/$$view || { echo "views-commit: $(HANDOFF_DIR)/$$view is missing"; exit 1; }; \
	done
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/

# The pin map page in doc/, from the final DEF of the run named by RUN
doc-pins:
	@test -n "$(RUN)" || { echo "doc-pins: name the run of runs/runs.csv, as RUN=NAME"; exit 1; }
	@test -f $(FLOW_DIR)/6_final.def || { echo "doc-pins: $(FLOW_DIR)/6_final.def is missing"; exit 1; }
	python3 flow/pin_map.py --def $(FLOW_DIR)/6_final.def --run $(RUN) --out doc/pin_map.rst

# Macro timing at one stage (flow/macro_report.tcl), one corner a session:
# make macro-report MACRO_STAGE=4_2_cts|5_1_grt_repair|5_2_route|5_3_eco|6_final.
# It reads the checkpoint and never builds it, so a missing one fails.
MACRO_STAGE ?= 6_final
macro_parasitics = $(if $(filter 4_2_cts,$(MACRO_STAGE)),placement,$(if $(filter 5_1_grt 5_1_grt_repair,$(MACRO_STAGE)),global,$(if $(filter 6_final,$(MACRO_STAGE)),$(FLOW_DIR)/6_final_$(1).spef,$(FLOW_DIR)/$(MACRO_STAGE).spef)))
MACRO_REPORT = $(FLOW_DIR)/reports/macro_$(MACRO_STAGE).txt

macro-report:
	@test -f $(FLOW_DIR)/$(MACRO_STAGE).odb || { echo "macro-report: $(FLOW_DIR)/$(MACRO_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs; rm -f $(MACRO_REPORT)
	@status=0; for corner in slow fast typical; do \
	    MACRO_REPORT_CORNER=$$corner MACRO_REPORT_ODB=$(FLOW_DIR)/$(MACRO_STAGE).odb MACRO_REPORT_OUT=$(MACRO_REPORT) \
	    MACRO_REPORT_PARASITICS=$(call macro_parasitics,$$([[ $$corner == fast ]] && echo fast || echo slow)) \
	    $(OPENROAD) flow/macro_report.tcl > $(FLOW_DIR)/logs/macro_report_$(MACRO_STAGE)_$$corner.log 2>&1 \
	        || { tail -n 5 $(FLOW_DIR)/logs/macro_report_$(MACRO_STAGE)_$$corner.log; status=1; }; \
	done; cat $(MACRO_REPORT); exit $$status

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
