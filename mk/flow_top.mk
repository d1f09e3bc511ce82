TOP_WORK := $(BUILD)/dmu_top
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/asap7/dmu_top/base
TOP_THREADS ?= 8

# the tile is read as a module with ports only, made from its RTL, and blackboxed
TOP_VERILOG ?= rtl/dmu_pkg.sv rtl/dmu_top.sv $(sort $(wildcard rtl/top_*.sv)) \
  rtl/dmu_sync.sv rtl/dmu_reset_sync.sv rtl/dmu_reset_stage.sv rtl/dmu_clock_gate.sv $(TOP_WORK)/tile/dmu_tile.sv
TOP_SDC_SOURCE ?= constraints/flow_dmu_top.sdc
TOP_DONT_USE ?= $(BUILD)/cells/dont_use.txt

# Tile views: preliminary ones from the tile's clock tree. Views made from the tile's ports
# alone ($(TOP_WORK)/tile/dmu_tile.lef and .lib) can stand in before the tile is placed.
TOP_TILE_LEF ?= $(TOP_WORK)/tile_views/dmu_tile.lef
# The abstract whose obstructions the timing ECO's whole reroute respects (flow/dmu_top/tile_obs.tcl):
# the one read at synthesis unless a corrected abstract is named here.
TOP_TILE_ROUTE_LEF ?= $(TOP_TILE_LEF)
TOP_TILE_LIB ?= $(TOP_WORK)/tile_views/dmu_tile.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_LIB)
TOP_TILE_GDS ?= $(BUILD)/dmu_tile/results/asap7/dmu_tile/base/6_final.gds
TOP_TILE_CLOCK ?= $(TOP_WORK)/tile_views/dmu_tile_clock.txt
TOP_TILE_SIZE ?= $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/dmu_tile/config.mk))
TOP_TILE_PORTS ?= rtl/dmu_tile.sv

# inputs of each stage besides the stage before it
# The tile's footprint and pins (its LEF) enter at synthesis. Its timing views and clock insertion enter at the
# clock tree, which balances the top against them: placement runs against whatever views stood then, and the
# tree, global route and repairs against the current ones.
TOP_SYNTH_INPUTS = $(TOP_VERILOG) $(TOP_WORK)/flow.sdc $(TOP_TILE_LEF) $(TOP_DONT_USE) \
  flow/dmu_top/config.mk
TOP_FLOORPLAN_INPUTS = $(addprefix flow/dmu_top/,geometry.tcl outline.tcl pins.tcl tiles.tcl guides.tcl pdn.tcl scan_swap.tcl) \
  flow/common/scan.tcl flow/common/dont_use.tcl
TOP_PLACE_INPUTS = flow/dmu_top/edge_blockages.tcl flow/dmu_top/edge_buffers.tcl flow/dmu_top/grt_pre.tcl flow/dmu_top/scan_stitch.tcl flow/dmu_top/trace_stages.tcl flow/dmu_top/place_repair.tcl \
  flow/common/dont_use.tcl flow/common/approved.tcl
# Units held in boxes at their pins through global placement, on request (DMU_PLACE_PLAN=1). It spread
# the cells but not the hub's wiring, and setup at placement fell to -840.7 ps (top-place-7), so the
# placer is left to place them by default.
DMU_PLACE_PLAN ?= 0
ifeq ($(DMU_PLACE_PLAN),1)
TOP_PLACE_INPUTS += flow/dmu_top/place_plan.tcl flow/dmu_top/place_ports.tcl
TOP_PLACE_PLAN_ARGS = PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/dmu_top/place_plan.tcl \
  POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/dmu_top/place_ports.tcl GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
  DMU_PLAN_EDGE_GAP=1.08 DMU_PLAN_REPLY_HALF=25.0 DMU_PLAN_MIDDLE_HALF=30.0 DMU_PLAN_PIN_DENSITY=0.75
endif
# Row strips along the north and south die edges that hold the port buffers of those edges at
# their pins, on request (DMU_EDGE_STRIPS=1; runs/top_strips.rst): the floorplan extends the core
# into them, global placement keeps out of them, and a fence then holds the port buffers there.
# At global route they cost the link inputs more than they gave the outputs (strip-grt-7: setup
# -113.9 ps on the lrx inputs, TNS -2.03 ns, against -33.9 ps and -0.06 ns without them), so the
# flow leaves them out by default.
DMU_EDGE_STRIPS ?= 0
ifeq ($(DMU_EDGE_STRIPS),1)
TOP_STRIP_ARGS = DMU_EDGE_STRIPS=1 PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/dmu_top/edge_blockages.tcl \
  POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/dmu_top/edge_buffers.tcl PRE_DETAIL_PLACE_TCL=$(CURDIR)/flow/dmu_top/grt_pre.tcl
TOP_STRIP_SETTING = strips=1
else
TOP_STRIP_ARGS = DMU_EDGE_STRIPS=0
endif
TOP_CTS_INPUTS = flow/dmu_top/cts_pre.tcl flow/dmu_top/cts_post.tcl flow/dmu_top/clock_post.tcl flow/dmu_top/grt_pre.tcl flow/common/approved.tcl flow/dmu_top/tile_clock.tcl flow/dmu_top/gate_balance.tcl $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_CLOCK)
TOP_ROUTE_INPUTS = flow/dmu_top/grt_pre.tcl flow/dmu_top/grt_repair.tcl flow/dmu_top/grt_post.tcl flow/common/hold_cells.tcl flow/common/approved.tcl
TOP_FINAL_INPUTS = flow/dmu_top/final_pre.tcl $(TOP_TILE_GDS)

# NAND5xp2 and NOR5xp2 are the only listed cells with a fifth of a unit drive. In the top they
# drove the slot-write selection with 328 ps of slew (signoff-top-5), so its synthesis and repairs
# leave them out.
TOP_SLOW_CELLS := NAND5xp2_ASAP7_75t_* NOR5xp2_ASAP7_75t_*

# DFFHQx4 has no scan twin, so synthesis must not map to it.
# ORFS's stage targets depend on their order, so its make runs one job even under make -j.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dmu_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) \
  VERILOG_FILES="$(addprefix $(CURDIR)/,$(TOP_VERILOG))" \
  SDC_FILE=$(CURDIR)/$(TOP_WORK)/flow.sdc CONSTRAINTS_DIR=$(CURDIR)/constraints \
  DMU_TILE_LEF=$(abspath $(TOP_TILE_LEF)) DMU_TILE_LIB=$(abspath $(TOP_TILE_LIB)) DMU_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) DMU_TILE_CLOCK=$(abspath $(TOP_TILE_CLOCK)) \
  ADDITIONAL_GDS=$(abspath $(TOP_TILE_GDS)) \
  DONT_USE_CELLS="$(TOP_DONT_USE_CELLS) DFFHQx4_ASAP7_75t_* $(TOP_SLOW_CELLS)" $(TOP_STRIP_ARGS) $(TOP_PLACE_PLAN_ARGS)
TOP_DONT_USE_CELLS = $(if $(wildcard $(TOP_DONT_USE)),$(shell cat $(TOP_DONT_USE)),$(error $(TOP_DONT_USE) is missing, run make cells))

# A stage runs again only when the content of its inputs (scripts without their comment lines),
# its settings from the command line, or the stage before, changes. Arguments: stage, stage
# before, input files, ORFS targets, settings.
define top_stage
	@set -eo pipefail; mkdir -p $(TOP_STAMPS); \
	$(if $(3),cat $(3) >/dev/null;) \
	hash=$$( { $(if $(2),cat $(TOP_STAMPS)/$(2).hash;) $(if $(strip $(5)),echo '$(strip $(5))';) for file in $(3); do echo $$file; case $$file in \
	    *.tcl|*.mk|*.sdc) grep -v '^[[:space:]]*#' $$file || test $$? -eq 1 ;; \
	    *) cat $$file ;; \
	  esac; done; } | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "dmu_top $(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1).hash; \
	  $(TOP_ORFS) $(4) || exit 1; \
	  echo $$hash > $(TOP_STAMPS)/$(1).hash; \
	fi
endef

.PHONY: top-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-post top-master top-final top-power-sources top-place-report

$(TOP_WORK)/flow.sdc: $(TOP_SDC_SOURCE) flow/dmu_top/ocv.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

$(TOP_WORK)/tile/dmu_tile.lef $(TOP_WORK)/tile/dmu_tile.lib $(TOP_WORK)/tile/dmu_tile.sv &: scripts/tile_stub_views.py $(TOP_TILE_PORTS) rtl/dmu_pkg.sv
	@mkdir -p $(dir $@)
	python3 scripts/tile_stub_views.py --verilog $(TOP_TILE_PORTS) --package rtl/dmu_pkg.sv \
	  --width $(word 1,$(TOP_TILE_SIZE)) --height $(word 2,$(TOP_TILE_SIZE)) --lef $(TOP_WORK)/tile/dmu_tile.lef \
	  --lib $(TOP_WORK)/tile/dmu_tile.lib --ports $(TOP_WORK)/tile/dmu_tile.sv

# preliminary abstract and timing model from the tile's clock tree
# The placed tile's clock is one unbuffered net, which gave the view over 500 ps of clock delay that
# the routed tile will not have. The tree's database carries the insertion delay the top must balance.
TOP_TILE_ODB ?= $(BUILD)/dmu_tile/results/asap7/dmu_tile/base/4_cts.odb
TOP_SLOW_LIBS = $(foreach group,AO OA INVBUF SIMPLE SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

$(TOP_WORK)/tile_views/dmu_tile.lef $(TOP_WORK)/tile_views/dmu_tile.lib $(TOP_WORK)/tile_views/dmu_tile_clock.txt &: \
  $(TOP_TILE_ODB) flow/dmu_top/tile_views.tcl flow/common/tile_lef.tcl constraints/flow_dmu_tile.sdc constraints/dmu_tile_ports.tcl
	@mkdir -p $(TOP_WORK)/tile_views
	SDC_WITHOUT_DRIVERS=1 DMU_TILE_ODB=$(TOP_TILE_ODB) DMU_TILE_SDC=constraints/flow_dmu_tile.sdc CONSTRAINTS_DIR=$(CURDIR)/constraints \
	  DMU_TILE_LIBS="$(TOP_SLOW_LIBS)" DMU_TILE_VIEWS=$(TOP_WORK)/tile_views PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit -threads $(TOP_THREADS) flow/dmu_top/tile_views.tcl

top-views: $(TOP_TILE_LEF) $(TOP_TILE_ROUTE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_CLOCK) $(TOP_WORK)/tile/dmu_tile.sv $(TOP_WORK)/flow.sdc

top-synth: top-views
	$(call top_stage,synth,,$(TOP_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,dont_use=$(TOP_SLOW_CELLS))

top-floorplan: top-synth
	$(call top_stage,floorplan,synth,$(TOP_FLOORPLAN_INPUTS),do-floorplan,$(TOP_STRIP_SETTING))

top-place: top-floorplan
	$(call top_stage,place,floorplan,$(TOP_PLACE_INPUTS),do-place)

top-cts: top-place
	$(call top_stage,cts,place,$(TOP_CTS_INPUTS),do-cts)

# The detailed router runs to its own end (no markers, or its 64 passes). TOP_ROUTE_PASSES stops it
# earlier, to read the markers of a route that does not converge; it names the last pass, counted
# from 0 (a limit of 1 went on into a second pass, top-route-1).
TOP_ROUTE_PASSES ?=

# The global route with its repairs takes over an hour, so it keeps a stamp of its own and a
# detailed route that is stopped starts again from its database.
top-grt: top-cts
	$(call top_stage,grt,cts,$(TOP_ROUTE_INPUTS),do-grt PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/dmu_top/grt_repair.tcl)

top-route: top-grt
	$(call top_stage,route,grt,,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_PASSES) && cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_routed.odb,$(if $(TOP_ROUTE_PASSES),passes=$(TOP_ROUTE_PASSES)))

# Timing repair on the routed database, part of the flow (TOP_ECO=0 leaves it out). Routing the new
# cells alone stopped on the top with DRT-1231 (top-eco-7 to -9, runs/top_eco_1.rst), so
# TOP_ECO_REROUTE=1 routes the whole repaired top again, to the router's own end unless
# TOP_ECO_PASSES names a last pass (top-eco-10 stopped after six, with 2 markers left). At most
# TOP_ECO_STRAIGHTEN endpoints get their failing paths straightened (flow/common/eco_paths.tcl).
TOP_ECO ?= 1
TOP_ECO_PASSES ?=
TOP_ECO_REROUTE ?= 1
TOP_ECO_STRAIGHTEN ?= 20

# The whole reroute respects the obstructions of TOP_TILE_ROUTE_LEF, which are first added to the tile
# master of the routed database; a route that keeps wires cannot take a changed abstract.
top-eco: top-route
	@if ! cmp -s $(TOP_TILE_LEF) $(TOP_TILE_ROUTE_LEF) && [ "$(TOP_ECO_REROUTE)" != 1 ]; then \
	  echo "top-eco: TOP_TILE_ROUTE_LEF differs from TOP_TILE_LEF, which needs TOP_ECO_REROUTE=1"; exit 1; fi
	$(call top_stage,eco,route,flow/common/eco_extract.tcl flow/common/eco.tcl flow/common/hold_cells.tcl flow/common/eco_paths.tcl scripts/spef_drop_nets.py flow/common/approved.tcl flow/dmu_top/grt_pre.tcl flow/dmu_top/clock_eco.tcl flow/dmu_top/tile_obs.tcl $(TOP_TILE_ROUTE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_CLOCK),\
	  run RUN_SCRIPT=$(CURDIR)/flow/dmu_top/tile_obs.tcl RUN_LOG_NAME_STEM=5_4_eco_obstructions \
	  DMU_TILE_OBS_DB=$(CURDIR)/$(TOP_RESULTS)/5_4_routed.odb DMU_TILE_ROUTE_LEF=$(abspath $(TOP_TILE_ROUTE_LEF)) && $(TOP_ORFS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && $(TOP_ORFS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_PLACE_TCL=$(CURDIR)/flow/dmu_top/grt_pre.tcl ECO_CLOCK_TCL=$(CURDIR)/flow/dmu_top/clock_eco.tcl ECO_SDC=$(CURDIR)/$(TOP_WORK)/flow.sdc ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=5 DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_PASSES) \
	  ECO_REROUTE=$(TOP_ECO_REROUTE) ECO_STRAIGHTEN=$(TOP_ECO_STRAIGHTEN) \
	  && cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco_routed.odb,passes=$(TOP_ECO_PASSES) reroute=$(TOP_ECO_REROUTE) straighten=$(TOP_ECO_STRAIGHTEN))

# Second timing ECO, on the first one's route (TOP_ECO_POST=0 leaves it out): repair on the wires of
# that route and route again only the nets it touched, with the cells beside them
# (flow/common/eco_post.tcl, eco_post_route.tcl). Where the router stops with DRT-1231 on a pin, the
# recipe lists the pin, whose net's wires then go too, and routes again, TOP_ECO_POST_ATTEMPTS times at most.
# On request (TOP_ECO_POST=1). Its route ran to its end once, on top-final-8 (top-eco-post-1):
# 4,543 nets in 8 passes and 2 h 58 min on 6 threads, no shorter than a whole reroute; sign-off of
# the result read hold -8.2 ps and 47 slew pins, but setup -55.0 ps (signoff-top-11,
# runs/top_eco_3.rst).
TOP_ECO_POST ?= 0
TOP_ECO_POST_ATTEMPTS ?= 3
TOP_ECO_POST_INPUTS = flow/common/eco_post_extract.tcl flow/common/eco_post.tcl flow/common/hold_cells.tcl flow/common/eco_post_route.tcl \
  scripts/spef_drop_nets.py flow/common/approved.tcl flow/dmu_top/grt_pre.tcl flow/dmu_top/clock_post.tcl
TOP_LOGS := $(TOP_WORK)/logs/asap7/dmu_top/base
TOP_ECO_POST_ENV = ECO_POST_DB=5_4_eco_routed.odb ECO_SDC=$(CURDIR)/$(TOP_WORK)/flow.sdc

top-eco-post: top-eco
	$(call top_stage,eco_post,eco,$(TOP_ECO_POST_INPUTS),\
	  run RUN_SCRIPT=$(CURDIR)/flow/common/eco_post_extract.tcl RUN_LOG_NAME_STEM=5_5_post_extract $(TOP_ECO_POST_ENV) \
	  && $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_post.tcl RUN_LOG_NAME_STEM=5_5_post $(TOP_ECO_POST_ENV) \
	  ECO_PLACE_TCL=$(CURDIR)/flow/dmu_top/grt_pre.tcl ECO_CLOCK_TCL=$(CURDIR)/flow/dmu_top/clock_post.tcl \
	  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_POST_SLEW_MARGIN=15 \
	  && rm -f $(TOP_RESULTS)/5_5_post_pins.txt && attempt=1 && while true; do \
	    if $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_post_route.tcl RUN_LOG_NAME_STEM=5_5_post_route_$$attempt \
	      $(TOP_ECO_POST_ENV) DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_PASSES); then break; fi; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) .*/\1/p' $(TOP_LOGS)/5_5_post_route_$$attempt.log | head -n 1); \
	    test -n "$$pin" && test $$attempt -lt $(TOP_ECO_POST_ATTEMPTS) || exit 1; \
	    echo "$$pin" >> $(TOP_RESULTS)/5_5_post_pins.txt; attempt=$$((attempt + 1)); \
	  done,passes=$(TOP_ECO_PASSES) setup=10 hold=5 slew=15)

TOP_FINAL_AFTER = $(if $(filter 1,$(TOP_ECO)),$(if $(filter 1,$(TOP_ECO_POST)),eco_post,eco),route)

# the routed top read back with the route's tile abstract (flow/dmu_top/tile_master.tcl)
TOP_MASTER_ENV = DMU_TILE_ROUTE_LEF=$(abspath $(TOP_TILE_ROUTE_LEF))
top-master: top-$(subst _,-,$(TOP_FINAL_AFTER))
	@if [ "$(TOP_ECO)" != 1 ] && ! cmp -s $(TOP_TILE_LEF) $(TOP_TILE_ROUTE_LEF); then \
	  echo "top-master: without the timing ECO the route keeps the abstract of synthesis; TOP_TILE_ROUTE_LEF differs"; exit 1; fi
	$(call top_stage,master,$(TOP_FINAL_AFTER),flow/dmu_top/tile_master.tcl $(TOP_TILE_ROUTE_LEF),\
	  run RUN_SCRIPT=$(CURDIR)/flow/dmu_top/tile_master.tcl RUN_LOG_NAME_STEM=5_6_tile_master_write DMU_TILE_MASTER_STEP=write $(TOP_MASTER_ENV) \
	  && $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dmu_top/tile_master.tcl RUN_LOG_NAME_STEM=5_6_tile_master_read DMU_TILE_MASTER_STEP=read $(TOP_MASTER_ENV))

top-final: top-master
	$(call top_stage,final,master,$(TOP_FINAL_INPUTS),do-finish do-gds)

# hand-off views of the routed top: its abstract and a timing model per corner, one session a corner,
# with the routed tile's view of the same corner
.PHONY: top-abstract
top-abstract: top-final
	set -eo pipefail; for corner in slow fast typical; do \
	  case $$corner in \
	    slow) names=WC_NLDM_LIB_FILES ;; \
	    fast) names=BC_NLDM_LIB_FILES ;; \
	    typical) names=TC_NLDM_LIB_FILES ;; \
	  esac; \
	  libs="$$($(TOP_ORFS) print-$$names | sed 's/^[A-Z_]*: //') $(TILE_VIEWS)/dmu_tile_$$corner.lib"; \
	  SDC_WITHOUT_DRIVERS=1 ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs" \
	    ABSTRACT_SDC=constraints/dmu_top_func.sdc ABSTRACT_DIR=$(TOP_RESULTS) \
	    openroad -exit -no_init -threads $(TOP_THREADS) flow/common/abstract.tcl 2>&1 \
	    | tee $(TOP_WORK)/logs/asap7/dmu_top/base/7_abstract_$$corner.log; \
	done

# bump feed points for sign-off's [power] sources, from the grid of the floorplan; the file is committed
top-power-sources: top-floorplan
	DMU_TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb DMU_TOP_SOURCES=signoff/dmu_top.power.toml \
	  openroad -no_init -exit -threads $(TOP_THREADS) flow/dmu_top/power_sources.tcl

# congestion, timing and a picture of the placed top
top-place-report: top-place
	QT_QPA_PLATFORM=offscreen DMU_TOP_PICTURE=$(CURDIR)/$(TOP_WORK)/place.png \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dmu_top/place_report.tcl RUN_LOG_NAME_STEM=place_report

# the placement figure of the documents, drawn by the place report
.PHONY: top-place-figure
top-place-figure: top-place-report
	cp $(TOP_WORK)/place.png doc/figures/dmu_top_place.png

# ORFS steps with the top's settings, to resume inside a stage (ORFS_TARGETS)
.PHONY: top-orfs
top-orfs:
	$(TOP_ORFS) $(ORFS_TARGETS)

# picture of the routed top
.PHONY: top-final-picture
top-final-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(TOP_RESULTS)/6_final.odb PICTURE_FILE=$(TOP_WORK)/final.png \
	  PICTURE_WIDTH=1600 openroad -gui -no_init flow/common/picture.tcl > $(TOP_WORK)/final_picture.log 2>&1
	@test -s $(TOP_WORK)/final.png || { echo "no picture written"; exit 1; }

# The top's grid rebuilt on a routed database, so that the ir check can read a new grid before the
# top is routed again (the check extracts the signal nets for power, so a placed database will not
# do). The signal routes stay and overlap the new straps. Not a stage of the flow: nothing reads it.
TOP_REGRID_IN ?= $(TOP_RESULTS)/6_final.odb
TOP_REGRID_OUT ?= $(TOP_WORK)/grid/6_final_grid.odb

.PHONY: top-regrid
top-regrid:
	@mkdir -p $(dir $(TOP_REGRID_OUT))
	DMU_REGRID_PDN=flow/dmu_top/pdn.tcl DMU_REGRID_IN=$(TOP_REGRID_IN) DMU_REGRID_OUT=$(TOP_REGRID_OUT) \
	  openroad -no_init -exit -threads $(TOP_THREADS) flow/dmu_top/regrid.tcl

# The kit's deck on a window of the grid across the north-east corner of tile 5, the channel to tile 6
# and the spine. The deck's M1 and V1 enclosure rules take most of its time, about 2 s per um2.
# The bad case builds the old grid of tests/cases/pdn_stacked.tcl (M5 to M8 via stacks under the wide
# M8 straps) on the same floorplan, and must fail.
TOP_GRID_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
TOP_GRID_WINDOW ?= 284 95 304 125
TOP_GRID_GDS_FILES = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) $(abspath $(TOP_TILE_GDS))
TOP_GRID_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(abspath $(TOP_TILE_LEF))

# arguments: database, work folder, prefix of the deck's step ("!" where it must fail)
define top_grid_drc
	@mkdir -p $(2)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(TOP_GRID_LEFS) --reference-dir $(2) --map-files
	echo 'read_db $(1); write_def $(2)/grid.def' > $(2)/def.tcl
	openroad -no_init -exit -threads $(TOP_THREADS) $(2)/def.tcl > $(2)/def.log 2>&1
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=dmu_top -rd in_def=$(2)/grid.def -rd in_files="$(TOP_GRID_GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(2)/grid.gds -rd tech_file=$(2)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1
	$(PYTHON_EXE) scripts/grid_drc.py --gds $(2)/grid.gds --top dmu_top --window $(TOP_GRID_WINDOW) \
	  --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --work $(2) > $(2)/result.txt 2>&1; \
	  status=$$?; cat $(2)/result.txt; $(3) test $$status -eq 0
endef

.PHONY: top-grid-drc top-grid-drc-bad
top-grid-drc:
	$(call top_grid_drc,$(TOP_GRID_ODB),$(TOP_WORK)/grid_drc,)

top-grid-drc-bad:
	@mkdir -p $(TOP_WORK)/grid_drc_bad
	DMU_REGRID_PDN=tests/cases/pdn_stacked.tcl DMU_REGRID_IN=$(TOP_RESULTS)/2_3_floorplan_tapcell.odb \
	  DMU_REGRID_OUT=$(TOP_WORK)/grid_drc_bad/stacked.odb \
	  openroad -no_init -exit -threads $(TOP_THREADS) flow/dmu_top/regrid.tcl > $(TOP_WORK)/grid_drc_bad/regrid.log 2>&1
	$(call top_grid_drc,$(TOP_WORK)/grid_drc_bad/stacked.odb,$(TOP_WORK)/grid_drc_bad,!)
	grep -q "markers of grid rules" $(TOP_WORK)/grid_drc_bad/result.txt
