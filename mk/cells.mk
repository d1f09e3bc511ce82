CELL_DIR := $(BUILD)/cells
APPROVED_FILE := $(CELL_DIR)/approved.txt
DONT_USE_FILE := $(CELL_DIR)/dont_use.txt
CTS_BUFFER_FILE := $(CELL_DIR)/cts_buffers.txt
HOLD_BUFFER_FILE := $(CELL_DIR)/hold_buffer.txt
CELL_COUNT := python3 scripts/cell_count.py --cells $(CELL_DIR)

# Recursive on purpose, so that a recipe depending on the files reads them after they are built.
CELL_DONT_USE = $(shell cat $(DONT_USE_FILE))
CELL_CTS_BUFFERS = $(shell cat $(CTS_BUFFER_FILE))
CELL_HOLD_BUFFER = $(shell cat $(HOLD_BUFFER_FILE))

CELL_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)

.PHONY: cells check-cells-bad count-cells

cells: $(APPROVED_FILE)

$(APPROVED_FILE) $(CELL_DIR)/physical.txt $(CELL_DIR)/removed.txt $(DONT_USE_FILE) $(CTS_BUFFER_FILE) $(HOLD_BUFFER_FILE) &: scripts/cell_list.py $(CELL_LIBERTY)
	python3 scripts/cell_list.py --platform $(FLOW_HOME)/platforms/asap7 --out $(CELL_DIR)

# the count must fail on a netlist with unapproved cells
check-cells-bad: $(APPROVED_FILE)
	@$(CELL_COUNT) tests/cases/cell_count_unapproved.v > $(CELL_DIR)/check-cells-bad.log 2>&1; \
	status=$$?; cat $(CELL_DIR)/check-cells-bad.log; \
	if [ $$status -eq 1 ] && grep -q "AOI211xp5_ASAP7_75t_R" $(CELL_DIR)/check-cells-bad.log \
	  && grep -q "HB1xp67_ASAP7_75t_R .*weakest drive of function" $(CELL_DIR)/check-cells-bad.log; then \
		echo "check-cells-bad: the count rejected the unapproved cells as expected"; \
	else \
		echo "check-cells-bad: the count did not reject tests/cases/cell_count_unapproved.v (exit $$status)"; exit 1; \
	fi

count-cells: $(APPROVED_FILE)
	@test -n "$(NETLIST)" || { echo "count-cells: give NETLIST=path"; exit 1; }
	$(CELL_COUNT) $(NETLIST) $(if $(TOP),--top $(TOP)) $(addprefix --macro ,$(MACROS))

# repair_timing against the dont-use list on a ring of four flops, all LVT, and with one flop already
# on an SLVT master that the list excludes
VT_CASE := tests/cases/vt_swap_dont_use
vt_case_libs = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/dmu_tile/config.mk \
  WORK_HOME=$(CURDIR)/$(CELL_DIR)/orfs print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')

.PHONY: vt-swap-case
vt-swap-case: $(DONT_USE_FILE)
	@mkdir -p $(CELL_DIR)/vt_swap; for netlist in vt_ring vt_ring_seeded; do \
	  log=$(CELL_DIR)/vt_swap/$$netlist.log; \
	  NETLIST=$$netlist.v PERIOD=200 SLOW_LIBS="$(call vt_case_libs,SLOW)" FAST_LIBS="$(call vt_case_libs,FAST)" \
	    DONT_USE_CELLS="$(CELL_DONT_USE) DFFHQx4_ASAP7_75t_*" \
	    openroad -exit -no_init -threads 1 $(VT_CASE)/vt_ring.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	  echo "$$netlist: $$(grep '^master SDFH' $$log | sed 's/^master //' | tr '\n' ' ')"; \
	done

# The setup pass of vt_swap.tcl on a routed ring whose worst setup path sits at +5 ps, under a 10 ps
# margin: the pass must find that path and leave the ring at 10 ps or more.
VT_MARGIN_CASE := tests/cases/vt_swap_margin
VT_MARGIN_DIR := $(CELL_DIR)/vt_margin

.PHONY: vt-margin-case
vt-margin-case: $(DONT_USE_FILE)
	@rm -rf $(VT_MARGIN_DIR); mkdir -p $(VT_MARGIN_DIR); \
	export SLOW_LIB_FILES="$(call vt_case_libs,SLOW)" FAST_LIB_FILES="$(call vt_case_libs,FAST)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(CURDIR)/$(VT_MARGIN_DIR); \
	NETLIST=$(CURDIR)/$(VT_CASE)/vt_ring.v SLACK=5 openroad -exit -no_init -threads 1 $(VT_MARGIN_CASE)/prep.tcl \
	  > $(VT_MARGIN_DIR)/prep.log 2>&1 || { cat $(VT_MARGIN_DIR)/prep.log; exit 1; }; \
	grep '^prep:' $(VT_MARGIN_DIR)/prep.log; \
	CORNERS="slow fast" SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$$RESULTS_DIR LOG_DIR=$$RESULTS_DIR OBJECTS_DIR=$$RESULTS_DIR \
	  OPENROAD_HIERARCHICAL=0 RCX_RULES=$$PLATFORM_DIR/rcx_patterns.rules VT_SOURCE=5_4_routed.odb ECO_SDC=$$RESULTS_DIR/5_route.sdc \
	  DONT_USE_CELLS="$(CELL_DONT_USE)" VT_HOLD_MARGIN=5 VT_SETUP_MARGIN=10 \
	  openroad -exit -no_init -threads 1 flow/common/vt_swap.tcl > $(VT_MARGIN_DIR)/vt_swap.log 2>&1 \
	  || { cat $(VT_MARGIN_DIR)/vt_swap.log; exit 1; }; \
	grep '^vt_swap' $(VT_MARGIN_DIR)/vt_swap.log; \
	after=$$(sed -n 's/^vt_swap after: setup \([-0-9.]*\) ps.*/\1/p' $(VT_MARGIN_DIR)/vt_swap.log); \
	if [ -n "$$after" ] && grep -q '^vt_swap setup:' $(VT_MARGIN_DIR)/vt_swap.log \
	  && awk -v slack="$$after" 'BEGIN { exit !(slack >= 10) }'; then \
	  echo "vt-margin-case: the setup pass kept the 10 ps margin ($$after ps)"; \
	else \
	  echo "vt-margin-case: the setup pass left the ring at $${after:-no} ps, under its 10 ps margin"; exit 1; \
	fi
