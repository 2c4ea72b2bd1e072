# Project checks beside sign-off, included by the top Makefile after flow/post.mk.
# They read the flow's checkpoints and never build them: a missing one fails the check.
# CHECK_DB (with CHECK_SPEF for routed timing) and CHECK_SCAN_DB with CHECK_SCAN_CHAINS
# point them at copies while the flow rewrites its folder.

CHECKS_DIR := build/checks
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4
CHECK_CORNERS := slow fast

.PHONY: own-checks check-xcheck check-scan check-gray check-vt check-lanes check-views doc-lanes

own-checks:
	@status=0; for target in check-xcheck check-scan check-gray check-vt check-lanes check-views; do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || { echo "$$target: FAIL"; status=1; }; \
	done; exit $$status

check-xcheck:
	checks/xcheck

# Chains of the final database once it exists, else of the stitched one
check-scan:
	checks/scan_shift $(CHECK_SCAN_DB) $(CHECK_SCAN_CHAINS)

# Routed database with extracted parasitics once it exists, else the clock
# tree database with placement parasitics (timing_setup.tcl picks and labels it)
check-gray:
	@mkdir -p $(CHECKS_DIR)/timing
	@status=0; for corner in $(CHECK_CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_DIR)/timing $(CHECK_OPENROAD) checks/gray_bus.tcl \
	        > $(CHECKS_DIR)/timing/gray_bus_$$corner.log 2>&1 || status=1; \
	    grep -v 'STA-1010' $(CHECKS_DIR)/timing/gray_bus_$$corner.log | tail -n +2; \
	done; exit $$status

check-lanes:
	@mkdir -p $(CHECKS_DIR)/timing
	@rm -f $(CHECKS_DIR)/timing/lane_table_*.tsv $(CHECKS_DIR)/lane_table.rst
	@status=0; for corner in $(CHECK_CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_DIR)/timing $(CHECK_OPENROAD) checks/lane_table.tcl \
	        > $(CHECKS_DIR)/timing/lane_table_$$corner.log 2>&1 || status=1; \
	    sed -n '/^Lane timing/,$$p' $(CHECKS_DIR)/timing/lane_table_$$corner.log; \
	done; \
	for corner in $(CHECK_CORNERS); do \
	    [[ -f $(CHECKS_DIR)/timing/lane_table_$$corner.tsv ]] || { echo "check-lanes: no rows at $$corner"; status=1; }; \
	done; \
	echo "check-lanes: table in $(CHECKS_DIR)/lane_table.rst"; exit $$status

# Final DEF once it exists, else a DEF of the clock tree database
check-vt:
	@mkdir -p $(CHECKS_DIR)
	@def=$(FLOW_DIR)/6_final.def; \
	if [[ ! -f $$def ]]; then \
	    echo "check-vt: no 6_final.def yet, counting $${CHECK_DB:-$(FLOW_DIR)/4_2_cts.odb}"; \
	    def=$(CHECKS_DIR)/4_2_cts.def; \
	    CHECK_DB=$${CHECK_DB:-$(FLOW_DIR)/4_2_cts.odb} CHECK_DEF=$$def $(CHECK_OPENROAD) checks/write_def.tcl \
	        > $(CHECKS_DIR)/write_def.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/write_def.log; exit 1; }; \
	fi; \
	python3 checks/vt_util.py --def $$def --floorplan $(FLOW_DIR)/reports/floorplan.json

# Hand-off views: each Liberty model against the block's own timing at the
# fabric and APB ports (sta on the final netlist and parasitics, one corner a
# session), and the abstract against the GDS. CHECK_VIEWS_DIR points them at
# other copies of the views.
# Seen to fail on a copy of the slow model with the setup of fab_req_valid
# 5 ps higher, and on a copy of the abstract with apb_paddr[0] moved 1 um.
CHECK_VIEWS_DIR ?= $(FLOW_DIR)/handoff

check-views:
	@mkdir -p $(CHECKS_DIR)/views
	@status=0; for corner in $(CHECK_CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_LIB=$(CHECK_VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	    CHECK_VIEWS_SDC=$(FLOW_DIR)/$(DESIGN)_views.sdc CHECK_OUT=$(CHECKS_DIR)/views \
	    sta -no_init -no_splash -exit checks/liberty_ports.tcl \
	        > $(CHECKS_DIR)/views/liberty_ports_$$corner.log 2>&1 || status=1; \
	    grep -v '^DIFFERS\|^MISSING' $(CHECKS_DIR)/views/liberty_ports_$$corner.log | tail -n 12; \
	    grep -m 20 '^DIFFERS\|^MISSING' $(CHECKS_DIR)/views/liberty_ports_$$corner.log; \
	done; \
	python3 checks/lef_gds.py --lef $(CHECK_VIEWS_DIR)/$(DESIGN).lef --gds $(CHECK_VIEWS_DIR)/$(DESIGN).gds || status=1; \
	exit $$status

# The lane table's page in doc/, from the last check-lanes run
doc-lanes: check-lanes
	@test -n "$(RUN)" || { echo "doc-lanes: name the run of runs/runs.csv, as RUN=NAME"; exit 1; }
	sed '/^This page is generated/a\
Its figures are from run $(RUN), with the flow at commit $(shell git rev-parse --short HEAD).\
No path in it passes through an SRAM macro, so none rests on the typical-only\
SRAM model.' $(CHECKS_DIR)/lane_table.rst > doc/lane_table.rst

# The Liberty models' fixed arc order (flow/lib_order.tcl): the same arcs in
# another order must sort to the same file, a changed value or an unbalanced
# group must not. With the sorting taken out, the first case fails.
.PHONY: test-lib-order
test-lib-order:
	@cases=tests/cases; \
	tclsh tests/lib_order.tcl $$cases/lib_order_a.lib $$cases/lib_order_b.lib || exit 1; \
	tclsh tests/lib_order.tcl $$cases/lib_order_a.lib $$cases/lib_order_changed.lib; \
	    [ $$? -eq 1 ] || { echo "test-lib-order: a changed value sorted to the same model"; exit 1; }; \
	tclsh tests/lib_order.tcl $$cases/lib_order_a.lib $$cases/lib_order_unbalanced.lib; \
	    [ $$? -eq 2 ] || { echo "test-lib-order: an unbalanced model was not refused"; exit 1; }; \
	echo "test-lib-order: passed"
