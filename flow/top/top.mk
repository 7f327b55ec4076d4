# ----------------------------------------------------------------------------
# top.mk  Make rules of the slice top implementation flow
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------
TOP_DESIGN    ?= spgemm_slice
TOP_BUILD     ?= build/spgemm_slice
TOP_FILELISTS ?= rtl/tile.f rtl/cache.f rtl/top.f
TOP_THREADS   := 8

filelist_files = $(shell sed -e 's/\#.*//' -e '/^+/d' $(1) 2>/dev/null)
filelist_incs  = $(patsubst +incdir+%,%,$(shell grep -ho '^+incdir+[^ ]*' $(1) 2>/dev/null))
first_of_each  = $(if $(1),$(firstword $(1)) $(call first_of_each,$(filter-out $(firstword $(1)),$(1))))

# The lists share the package and the clock gate wrapper, so each file is
# read once, where it first appears.
TOP_RTL ?= $(call first_of_each,rtl/spgemm_pkg.sv $(call filelist_files,$(TOP_FILELISTS)))
TOP_INC ?= $(call filelist_incs,$(TOP_FILELISTS))

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
TOP_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR      := $(TOP_PLATFORM_DIR)/lib/NLDM

# $(call top_cell_libs,VT,CORNER)
top_cell_libs = $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
                $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
                $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
                $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
                $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# The clock gate wrapper instantiates the RVT ICG cell, so the RVT flops
# library is read beside the LVT and SLVT sets.
TOP_SLOW_CELLS := $(call top_cell_libs,LVT,SS) $(call top_cell_libs,SLVT,SS) \
                  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
TOP_FAST_CELLS := $(call top_cell_libs,LVT,FF) $(call top_cell_libs,SLVT,FF) \
                  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
TOP_TECH_LEF   := $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS  := $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# ----------------------------------------------------------------------------
# Hard blocks
# ----------------------------------------------------------------------------
# The tile views come from the tile flow and are needed from the floorplan on.
# The SRAM views are the kit's, with a typical corner only, so the same file
# serves both corners.
TOP_TILE_LEF      ?= build/merge_tile/merge_tile.lef
TOP_TILE_LIB_SLOW ?= build/merge_tile/merge_tile_slow.lib
TOP_TILE_LIB_FAST ?= build/merge_tile/merge_tile_fast.lib
TOP_TILE_GDS      ?= build/merge_tile/6_final.gds
TOP_TILE_NETLIST  ?= build/merge_tile/6_final.v
TOP_TILE_SPEF_SLOW ?= build/merge_tile/merge_tile_slow.spef
TOP_TILE_SPEF_FAST ?= build/merge_tile/merge_tile_fast.spef

TOP_SRAMS     := fakeram7_256x32 fakeram7_64x21 fakeram_256x64
TOP_SRAM_LEFS := $(foreach ram,$(TOP_SRAMS),$(TOP_PLATFORM_DIR)/lef/$(ram).lef)
TOP_SRAM_LIBS := $(foreach ram,$(TOP_SRAMS),$(TOP_LIB_DIR)/$(ram).lib)

TOP_BLOCK_COUNTS := merge_tile 16 fakeram7_256x32 16 fakeram7_64x21 16 fakeram_256x64 4

TOP_SLOW_LIBS := $(TOP_SLOW_CELLS) $(TOP_SRAM_LIBS) $(TOP_TILE_LIB_SLOW)
TOP_FAST_LIBS := $(TOP_FAST_CELLS) $(TOP_SRAM_LIBS) $(TOP_TILE_LIB_FAST)

TOP_KIT_ENV = PLATFORM_DIR='$(TOP_PLATFORM_DIR)' TECH_LEF='$(TOP_TECH_LEF)' \
              CELL_LEFS='$(TOP_CELL_LEFS)' BLOCK_LEFS='$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)' \
              SLOW_LIBS='$(TOP_SLOW_LIBS)' FAST_LIBS='$(TOP_FAST_LIBS)' \
              THREADS=$(TOP_THREADS) DESIGN_NAME=$(TOP_DESIGN) \
              REPORTS_DIR=$(TOP_BUILD)/reports STAGE_DIR=$(TOP_BUILD) \
              FLOW_DIR=$(TOP_FLOW_DIR) SDC_FILE=$(TOP_FLOW_DIR)/spgemm_slice.sdc

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
TOP_SYNTH_ENV = CELL_LIBS='$(TOP_SLOW_CELLS)' BLOCK_LIBS='$(TOP_SRAM_LIBS)' BLACKBOX_MODULES=merge_tile \
                BLOCK_COUNTS='$(TOP_BLOCK_COUNTS)' \
                SYNTH_LIBS='$(call top_cell_libs,LVT,SS)' \
                SYNTH_DFF_LIB='$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib' \
                DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
                ADDER_EXTRA_MAP='$(FLOW_HOME)/platforms/common/lcu_kogge_stone.v' \
                SYNTH_DRIVER_CELL=BUFx2_ASAP7_75t_L SYNTH_LOAD_FF=3.898 \
                TIEHI_CELL_PIN='TIEHIx1_ASAP7_75t_L H' TIELO_CELL_PIN='TIELOx1_ASAP7_75t_L L' \
                MIN_BUFFER_PINS='BUFx2_ASAP7_75t_L A Y' CLOCK_PERIOD_PS=1000 \
                RTL_FILES='$(TOP_RTL)' RTL_INCLUDE_DIRS='$(TOP_INC)'

# The die follows from the tile outline, the channel and the edge margin.
# The spine height follows global-route overflow in the spine.
TOP_SPINE_UM ?= 130
TOP_FLOORPLAN_ENV = TILE_CHANNEL_UM=10 EDGE_MARGIN_UM=10 SPINE_HEIGHT_UM=$(TOP_SPINE_UM) \
                    TILE_KEEPOUT_UM=1.0 SRAM_HALO_UM=2.0 TILE_SRAM_INSET_UM=20 \
                    TAP_CELL=TAPCELL_ASAP7_75t_L SITE=asap7sc7p5t

# The M7 straps over the spine and over every tile share one pattern, which
# joins the tiles' M6 straps. The bumps set the M9 pitch. The pitches are
# those of run P9b (runs/top_p9.rst, section 1): with P8's grid the
# project's IR estimate read 8.4% at the tag SRAMs and 4.6% in the spine's
# cells; with these, 1.4% and 1.5%. Over the tiles M7 keeps P8's pitch,
# which leaves the edge pins their M7 columns (P10).
TOP_GRID_ENV = M7_STRAP_WIDTH=0.544 M7_STRAP_PITCH=10.8 M7_TILE_PITCH=21.6 M7_STRAP_OFFSET=5.4 \
               M8_STRAP_WIDTH=1.6 M8_STRAP_PITCH=5.4 SRAM_M6_PITCH=4.32 TAG_M6_PITCH=2.16 SRAM_M7_PITCH=2.16 SPINE_M5_PITCH=5.4 \
               BUMP_PITCH_UM=50 BUMP_PAD_UM=16

# The scan helpers are the tile flow's. Columns of 20 um keep each chain's
# hops short inside its strip of the spine, and scan_en gets a tree of
# located clusters as in the tile.
TOP_SCAN_ENV = COMMON_FLOW_DIR=$(TOP_FLOW_DIR)/.. SCAN_COLUMN_WIDTH=20 \
               SCAN_TREE_BUFFER=BUFx4f_ASAP7_75t_L SCAN_TREE_FANOUT=24 SCAN_TREE_BRANCHING=8

TOP_PLACE_ENV = PLACE_DENSITY=0.35 SETUP_MARGIN_PS=0 MAX_WIRE_UM=250 GPL_TIMING_OVERFLOWS='60 30' PORT_BUFFER=BUFx6f_ASAP7_75t_L \
                DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# ----------------------------------------------------------------------------
# Stamps and runs
# ----------------------------------------------------------------------------
# $(call top_stamp,FILES,SETTINGS) rewrites the stamp only when the content
# hash changes, because the checkout is laid anew each session.
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call top_run,LOG,COMMAND)
define top_run
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "[top] $(notdir $(1))"
	@start=$$(date +%s); \
	if ! $(2) > $(1) 2>&1; then tail -n 30 $(1); echo "[top] failed, see $(1)"; exit 1; fi; \
	echo "[top] $(notdir $(1)) done in $$(( $$(date +%s) - start )) s"
endef

TOP_OPENROAD        = openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
TOP_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TOP_OPENROAD_PYTHON = openroad -python -no_splash -exit -threads $(TOP_THREADS)

.PHONY: TOP_FORCE
TOP_FORCE:

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------
$(TOP_BUILD)/stamps/1_synth: TOP_FORCE
	@for list in $(TOP_FILELISTS); do test -s $$list || { echo "[top] no file list $$list"; exit 1; }; done
	$(call top_stamp,$(TOP_FILELISTS) $(TOP_RTL) $(TOP_FLOW_DIR)/synth.tcl,$(TOP_SYNTH_ENV))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/1_synth
	$(call top_run,$(TOP_BUILD)/logs/1_synth.log,env $(TOP_KIT_ENV) $(TOP_SYNTH_ENV) yosys -c $(TOP_FLOW_DIR)/synth.tcl)

# The scan stage reads the tile abstract into the first database, so a new
# tile outline takes effect from here (P2 kept the T3 outline this way).
$(TOP_BUILD)/stamps/1_scan: TOP_FORCE
	@for view in $(TOP_TILE_LEF); do test -s $$view || { echo "[top] no tile view $$view"; exit 1; }; done
	$(call top_stamp,$(TOP_FLOW_DIR)/scan.py $(TOP_FLOW_DIR)/../scan_common.py $(TOP_TILE_LEF),$(TOP_SCAN_ENV))

$(TOP_BUILD)/1_scan.odb: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/stamps/1_scan
	$(call top_run,$(TOP_BUILD)/logs/1_scan.log,env $(TOP_KIT_ENV) $(TOP_SCAN_ENV) $(TOP_OPENROAD_PYTHON) $(TOP_FLOW_DIR)/scan.py insert)

.PHONY: top-synth top-scan
top-synth: $(TOP_BUILD)/1_synth.v
top-scan: $(TOP_BUILD)/1_scan.odb

# ----------------------------------------------------------------------------
# 2 Floorplan, tiles, SRAMs and pins
# ----------------------------------------------------------------------------
$(TOP_BUILD)/stamps/2_floorplan: TOP_FORCE
	@for view in $(TOP_TILE_LEF); do test -s $$view || { echo "[top] no tile view $$view"; exit 1; }; done
	$(call top_stamp,$(TOP_TILE_LEF) $(TOP_FLOW_DIR)/floorplan.py,$(TOP_FLOORPLAN_ENV) $(TOP_GRID_ENV))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_scan.odb $(TOP_BUILD)/stamps/2_floorplan
	$(call top_run,$(TOP_BUILD)/logs/2_floorplan.log,env $(TOP_KIT_ENV) $(TOP_FLOORPLAN_ENV) $(TOP_GRID_ENV) $(TOP_OPENROAD_PYTHON) $(TOP_FLOW_DIR)/floorplan.py)

.PHONY: top-floorplan
top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# ----------------------------------------------------------------------------
# 3 Power grid, pins and bump sites
# ----------------------------------------------------------------------------
$(TOP_BUILD)/stamps/3_pdn: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/pdn.tcl,$(TOP_GRID_ENV))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/stamps/3_pdn
	$(call top_run,$(TOP_BUILD)/logs/3_pdn.log,env $(TOP_KIT_ENV) $(TOP_GRID_ENV) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/pdn.tcl)

$(TOP_BUILD)/stamps/3_pins: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/pins.py,$(TOP_GRID_ENV))

$(TOP_BUILD)/3_pins.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/stamps/3_pins
	$(call top_run,$(TOP_BUILD)/logs/3_pins.log,env $(TOP_KIT_ENV) $(TOP_GRID_ENV) $(TOP_OPENROAD_PYTHON) $(TOP_FLOW_DIR)/pins.py)

$(TOP_BUILD)/logs/3_grid_check.log: $(TOP_BUILD)/3_pins.odb $(TOP_FLOW_DIR)/grid_check.tcl
	$(call top_run,$@.new,env $(TOP_KIT_ENV) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/grid_check.tcl)
	@mv $@.new $@

.PHONY: top-pdn top-grid-check
top-pdn: $(TOP_BUILD)/3_pins.odb
top-grid-check: $(TOP_BUILD)/logs/3_grid_check.log

# ----------------------------------------------------------------------------
# 4 Placement, chain order and repair
# ----------------------------------------------------------------------------
$(TOP_BUILD)/stamps/4_place: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/global_place.tcl $(TOP_FLOW_DIR)/regions.tcl $(TOP_FLOW_DIR)/place.tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_FLOW_DIR)/spgemm_slice.sdc $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST),$(TOP_PLACE_ENV))

$(TOP_BUILD)/4_1_global.odb: $(TOP_BUILD)/3_pins.odb $(TOP_BUILD)/stamps/4_place
	$(call top_run,$(TOP_BUILD)/logs/4_1_global.log,env $(TOP_KIT_ENV) $(TOP_PLACE_ENV) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/global_place.tcl)

# The stitch, then the scan output ports joined straight to their buffers
# (scan_outputs.py).
$(TOP_BUILD)/stamps/4_stitch: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/scan_outputs.py,$(TOP_SCAN_ENV))

$(TOP_BUILD)/4_2_stitch.odb: $(TOP_BUILD)/4_1_global.odb $(TOP_BUILD)/stamps/1_scan $(TOP_BUILD)/stamps/4_stitch
	@rm -f $@
	$(call top_run,$(TOP_BUILD)/logs/4_2_stitch.log,env $(TOP_KIT_ENV) $(TOP_SCAN_ENV) $(TOP_OPENROAD_PYTHON) $(TOP_FLOW_DIR)/scan.py stitch)
	$(call top_run,$(TOP_BUILD)/logs/4_2_scan_outputs.log,env $(TOP_KIT_ENV) $(TOP_SCAN_ENV) $(TOP_OPENROAD_PYTHON) $(TOP_FLOW_DIR)/scan_outputs.py)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_2_stitch.odb
	$(call top_run,$(TOP_BUILD)/logs/4_3_place.log,env $(TOP_KIT_ENV) $(TOP_PLACE_ENV) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/place.tcl)

$(TOP_BUILD)/reports/4_congestion.rpt: $(TOP_BUILD)/4_place.odb $(TOP_FLOW_DIR)/congestion.tcl $(TOP_FLOW_DIR)/congestion.py
	$(call top_run,$(TOP_BUILD)/logs/4_route_estimate.log,env $(TOP_KIT_ENV) $(TOP_PLACE_ENV) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/congestion.tcl)
	$(call top_run,$(TOP_BUILD)/logs/4_congestion.log,env $(TOP_KIT_ENV) $(TOP_OPENROAD_PYTHON) $(TOP_FLOW_DIR)/congestion.py)

$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.odb $(TOP_FLOW_DIR)/picture.py
	$(call top_run,$(TOP_BUILD)/logs/4_picture.log,env $(TOP_KIT_ENV) $(TOP_KLAYOUT_PYTHON) $(TOP_FLOW_DIR)/picture.py $(TOP_BUILD)/4_place.def $@)

.PHONY: top-place
top-place: $(TOP_BUILD)/logs/3_grid_check.log $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/reports/4_congestion.rpt $(TOP_BUILD)/4_place.png

# ----------------------------------------------------------------------------
# 5 Clock tree and repair
# ----------------------------------------------------------------------------
# Hold is repaired 10 ps beyond zero, because extraction and the flat view
# of the tiles each took a few ps of it in the tile's own runs. Setup repair
# works on the worst endpoint only: with 7,755 failing endpoints at -809 ps
# in P2, full repair made no visible progress in 20 minutes.
# The tree is built of SLVT buffers: in P2 the LVT tree reached the top's
# registers 1.1 ns after the clock port. Hold repair is capped at 10% of the
# cells; P2 spent its whole 20% cap (21,544 buffers). The trunk buffers
# stand 3 um off the SRAM row (P9b), where global route in P8 had sent a
# trunk branch on detours. The clock nets get no non-default rule: with the
# builder's default (double spacing on about 470 tree nets) global route
# ended 82 ps worse in P9b than P9c, and in P11 it routed the answer nets
# of u_tile_4 on detours of up to 1.3 ns (-1,046.7 ps, against -363.1 ps
# in P11n without the rule).
TOP_CTS_ENV = $(TOP_PLACE_ENV) CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_SL \
              CTS_BUFFERS='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL' \
              CLOCK_NET=clk SRAM_CLOCK_PIN=clk SRAM_CLOCK_BUFFER_OFFSET_UM=3 SETUP_MARGIN_PS=0 HOLD_MARGIN_PS=10 \
              REPAIR_TNS_PERCENT=0 HOLD_BUFFER_PERCENT=10 TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) \
              TILE_DELAY_BUFFER=BUFx4_ASAP7_75t_L TILE_DELAY_STEP_PS=12 TILE_DELAY_ROUNDS=6 \
              GATE_DELAY_BUFFER=BUFx2_ASAP7_75t_L GATE_DELAY_STEP_PS=15 GATE_DELAY_ROUNDS=5 \
              GATE_DELAY_CHAIN=6 CTS_SINK_CLUSTER_SIZE=8 CTS_SINK_CLUSTER_DIAMETER_UM=30 CTS_TRUNK_CLEARANCE_UM=3 CTS_APPLY_NDR=none \
              HOLD_DELAY_CELLS='HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L' \
              SCAN_RESTITCH=1

$(TOP_BUILD)/stamps/5_cts: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/cts.tcl $(TOP_FLOW_DIR)/restitch.tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_FLOW_DIR)/spgemm_slice.sdc $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST),$(TOP_CTS_ENV))

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/stamps/5_cts
	$(call top_run,$(TOP_BUILD)/logs/5_cts.log,env $(TOP_KIT_ENV) $(TOP_CTS_ENV) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/cts.tcl)

.PHONY: top-cts
top-cts: $(TOP_BUILD)/5_cts.odb

# ----------------------------------------------------------------------------
# 6 Global route, detailed route
# ----------------------------------------------------------------------------
# Design rules and hold are repaired on the routed parasitics: in P12r design
# repair there took 25 minutes and P12n's worst path from -506.3 to -291.4 ps,
# and hold had fallen from -187.3 ps after the tree to -241.5 ps as global
# route spread the registers' clock arrivals. Setup repair there printed no
# progress in 30 minutes (P12r) and is left out. Layers are assigned with
# the wires' resistance in view: on P12n's tree the route then ended at
# -150.2 ps and hold -138.2 ps, against -506.3 ps and -241.5 ps without it
# (run P12a; 32 minutes against 14), with M6 and M7 taking 26% and 6% of
# their tracks against 19% and 3%.
TOP_ROUTE_ENV = $(TOP_CTS_ENV) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 ROUTING_ADJUSTMENT=0.25 \
                CONGESTION_ITERATIONS=30 GRT_RESISTANCE_AWARE=1 GRT_REPAIR=1 GRT_REPAIR_STEPS='design hold'

# The iterations are capped so that the route ends in bounded time, with
# whatever markers are left reported. In P3 the first iteration took 37
# minutes on 14 threads and left 66,758 markers, and the second 49 minutes,
# leaving 18,743. The router counts its iterations from 0 and runs the last
# one named, so ROUTE_ITERATIONS = 9 runs ten; it stops early when no marker
# is left. P5's four iterations took 128 minutes and left 4,369 markers, the
# last two 26 and 29 minutes each. P13's six took 52 minutes and left 2,321,
# the last three 5, 3 and 2.5 minutes. The detailed route has a thread count of
# its own, fixed like the other, because the router's result depends on it.
TOP_ROUTE_THREADS := 12
TOP_DETAIL_ENV = SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 MAX_OVERFLOW=100 ROUTE_ITERATIONS=9 \
                 THREADS=$(TOP_ROUTE_THREADS)

TOP_CONGESTION_ENV = CONGESTION_DB=6_1_grt.odb CONGESTION_GUIDE=6_grt.guide \
                     CONGESTION_OVERFLOW=6_grt_overflow.rpt CONGESTION_REPORT=6_grt_congestion.rpt

$(TOP_BUILD)/stamps/6_grt: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/global_route.tcl $(TOP_FLOW_DIR)/clock_report.tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_FLOW_DIR)/spgemm_slice.sdc,$(TOP_ROUTE_ENV))

$(TOP_BUILD)/6_1_grt.odb: $(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/stamps/6_grt
	$(call top_run,$(TOP_BUILD)/logs/6_1_grt.log,env $(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/global_route.tcl)

$(TOP_BUILD)/reports/6_grt_congestion.rpt: $(TOP_BUILD)/6_1_grt.odb $(TOP_FLOW_DIR)/congestion.py
	$(call top_run,$(TOP_BUILD)/logs/6_congestion.log,env $(TOP_KIT_ENV) $(TOP_CONGESTION_ENV) $(TOP_OPENROAD_PYTHON) $(TOP_FLOW_DIR)/congestion.py)

$(TOP_BUILD)/stamps/6_route: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/detail_route.tcl,$(TOP_DETAIL_ENV))

$(TOP_BUILD)/6_2_route.odb: $(TOP_BUILD)/6_1_grt.odb $(TOP_BUILD)/stamps/6_route
	$(call top_run,$(TOP_BUILD)/logs/6_2_route.log,env $(TOP_KIT_ENV) $(TOP_DETAIL_ENV) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/detail_route.tcl)

$(TOP_BUILD)/reports/6_grt_endpoint_classes.rpt: $(TOP_BUILD)/6_1_grt.odb $(TOP_FLOW_DIR)/endpoint_classes.py
	python3 $(TOP_FLOW_DIR)/endpoint_classes.py $(TOP_BUILD)/reports/6_grt_endpoints.rpt $@

.PHONY: top-grt top-route
top-grt: $(TOP_BUILD)/6_1_grt.odb $(TOP_BUILD)/reports/6_grt_congestion.rpt $(TOP_BUILD)/reports/6_grt_endpoint_classes.rpt
top-route: $(TOP_BUILD)/6_2_route.odb

# ----------------------------------------------------------------------------
# 6a Repair and reroute on extracted parasitics (ECO stage)
# ----------------------------------------------------------------------------
# Three sessions, because the SPEF of both corners and the router together
# took 21 GB: the detailed route's parasitics, repair on them, and a route
# of every signal net again from the guides. On P13 (run E1) the stage took
# setup from -214.0 to -127.1 ps and the slew misses from 3,283 to 228, and
# the route lost 17 ps of hold at FF against the repaired figure. Hold is
# repaired 15 ps beyond zero: on P14's extracted layout 2,188 inputs of
# registers had less hold slack than that, and 23,916 less than 25 ps, most
# of them scan inputs (a trial at 25 ps added 21,194 cells). Setup takes
# eight passes (-195.2 to -93.0 ps on P14, 3.9 minutes). The route gets as
# many iterations as the detailed route stage: P14 needed eight to reach no
# marker. Ahead of setup repair, the drivers of register clock pins over
# 60 ps of slew at SS take the next buffer size (P14: 62.5 ps at TT on four
# pins), and the port registers are brought within 35 ps of the mean clock
# arrival at SS (port_skew.tcl; P14: 70 of 1,700 beyond 50 ps, worst 79.4):
# early clock gates get delay buffers of about 21.6 ps each (the tree
# stage's measure on P14), then single registers move to a leaf net of the
# same gate within 40 um. The scan inputs and outputs count as ports there:
# sign-off's worst port register on F1 (S25, 78.4 ps early) was
# dsp_data[64]_reg, the first register of chain 7 behind scan_in[7].
TOP_ECO_ENV = ECO_SETUP_PASSES=8 ECO_ROUTE_ITERATIONS=9 ECO_HOLD_MARGIN_PS=15 ECO_CLOCK_SLEW_PS=60 \
              ECO_PORT_SKEW_PS=35 ECO_PORT_SKEW_RADIUS_UM=40 ECO_GATE_DELAY_PS=21.6 ECO_PORT_SKEW_SKIP='scan_en test_mode' \
              ECO_CLOCK_BUFFERS='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL' \
              RCX_RULES=$(TOP_PLATFORM_DIR)/rcx_patterns.rules

$(TOP_BUILD)/stamps/6_eco: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/port_skew.tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_FLOW_DIR)/spgemm_slice.sdc,$(TOP_ROUTE_ENV) $(TOP_ECO_ENV))

$(TOP_BUILD)/6_3_eco.odb: $(TOP_BUILD)/6_2_route.odb $(TOP_BUILD)/stamps/6_eco
	$(call top_run,$(TOP_BUILD)/logs/6_3_eco_spef.log,env $(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) ECO_PHASE=spef $(TOP_OPENROAD) $(TOP_FLOW_DIR)/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/6_3_eco_repair.log,env $(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) ECO_PHASE=repair $(TOP_OPENROAD) $(TOP_FLOW_DIR)/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/6_3_eco_route.log,env $(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) ECO_PHASE=route THREADS=$(TOP_ROUTE_THREADS) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/eco.tcl)

.PHONY: top-eco
top-eco: $(TOP_BUILD)/6_3_eco.odb

# ----------------------------------------------------------------------------
# 6b Last fixes on the ECO stage's own extraction (fix.tcl)
# ----------------------------------------------------------------------------
# The ECO stage's route moves what its clock steps measured (P15: clock slew
# 110.2 ps at TT on 14 pins, port skew 78.2 ps, hold -9.6 ps at FF after
# it). This stage extracts the routed layout, upsizes the clock drivers over
# 60 ps at SS, delays tiles whose registers run more than 12 ps early
# against their spine neighbours (P15 final: u_tile_1's pin 77 ps earlier
# than at the tree), moves port registers beyond 35 ps, upsizes drivers over
# their slew or capacitance limit and repairs hold 10 ps beyond zero at both
# corners (sign-off read hold 17.6 ps worse at SS than the final stage on
# P15), then destroys every signal wire and routes every net from its guide
# (FIX_ROUTE_MODE=full; P16's incremental route of the changed nets alone
# stopped at 1,540 markers).
#
# What these steps leave on the extraction (P16r in sign-off run S28: three
# register clock pins over the clock slew limit on a leaf whose BUFx16f
# stands 120 um from them, two port registers 132 ps late on a leaf at the
# west edge, 60 pins over the slew limit that repair_design left) gets the
# edits of late_steps.tcl. Such clock pins move to a leaf within 40 um whose
# registers take their clock within 10 ps of theirs, or else take a buffer
# of their own fed from the level above their leaf. Late port registers
# take their clock through a BUFx4 of their own from the tree net within
# 150 um whose estimated arrival (20 ps for the buffer, 0.25 ps a micron of
# wire) is nearest the mean. Pins over their slew or capacitance limit get
# a BUFx6f halfway from their driver. Run P17 also moved the registers that launch failing setup
# paths late to earlier leaves, or gave them a buffer of their own from an
# earlier tree net; its first pass lost 58 ps of setup on the route and its
# second pass stopped at 2,313 router markers, so that step is gone (the
# run record of P17, section 4).
TOP_FIX_ENV = FIX_CLOCK_SLEW_PS=60 FIX_TILE_STEP_PS=12 FIX_TILE_ROUNDS=6 FIX_PORT_SKEW_PS=35 \
              FIX_HOLD_MARGIN_PS=10 FIX_ROUTE_MODE=full FIX_ROUTE_ITERATIONS=9 FIX_ROUTE_RETRIES=6 \
              FIX_MARKER_ROUNDS=1 FIX_CLOCK_MOVE_UM=40 FIX_CLOCK_MOVE_PS=10 \
              FIX_TAP_RADIUS_UM=150 FIX_TAP_BUFFER=BUFx4_ASAP7_75t_SL FIX_TAP_BUFFER_PS=20 FIX_TAP_PS_PER_UM=0.25 \
              FIX_SPLIT_BUFFER=BUFx6f_ASAP7_75t_L

$(TOP_BUILD)/stamps/6_fix: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/fix.tcl $(TOP_FLOW_DIR)/eco_steps.tcl $(TOP_FLOW_DIR)/late_steps.tcl $(TOP_FLOW_DIR)/tile_balance.tcl $(TOP_FLOW_DIR)/port_skew.tcl $(TOP_FLOW_DIR)/clock_report.tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_FLOW_DIR)/spgemm_slice.sdc $(TOP_TILE_LIB_SLOW),$(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_FIX_ENV))

$(TOP_BUILD)/6_4_fix.odb: $(TOP_BUILD)/6_3_eco.odb $(TOP_BUILD)/stamps/6_fix
	$(call top_run,$(TOP_BUILD)/logs/6_4_fix_spef.log,env $(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_FIX_ENV) FIX_PHASE=spef $(TOP_OPENROAD) $(TOP_FLOW_DIR)/fix.tcl)
	$(call top_run,$(TOP_BUILD)/logs/6_4_fix_repair.log,env $(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_FIX_ENV) FIX_PHASE=repair $(TOP_OPENROAD) $(TOP_FLOW_DIR)/fix.tcl)
	$(call top_run,$(TOP_BUILD)/logs/6_4_fix_route.log,env $(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_FIX_ENV) FIX_PHASE=route FIX_ROUTE_LOG=$(TOP_BUILD)/logs/6_4_fix_route.log THREADS=$(TOP_ROUTE_THREADS) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/fix.tcl)

.PHONY: top-fix
top-fix: $(TOP_BUILD)/6_4_fix.odb

# ----------------------------------------------------------------------------
# 6c Second pass of the fix stage on the first pass's routed layout
# ----------------------------------------------------------------------------
# The first pass routes every signal net again, clock nets among them, so
# what it measured moves once more: P16r's final stage read hold -9.4 ps
# (SS) and -11.3 ps (FF) on the A inputs, where the first pass had left
# +12.1 and +8.8 ps. The same steps run on the first pass's own extraction
# and route only the nets that they change (probe F3 on P16r: 175 nets,
# no router marker, hold +12.6 and +5.8 ps after the final stage).
TOP_FIX2_ENV = FIX_INPUT=6_4_fix FIX_OUTPUT=6_5_fix2 FIX_ROUTE_MODE=incremental

$(TOP_BUILD)/stamps/6_fix2: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/fix.tcl $(TOP_FLOW_DIR)/eco_steps.tcl $(TOP_FLOW_DIR)/late_steps.tcl $(TOP_FLOW_DIR)/tile_balance.tcl $(TOP_FLOW_DIR)/port_skew.tcl $(TOP_FLOW_DIR)/clock_report.tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_FLOW_DIR)/spgemm_slice.sdc $(TOP_TILE_LIB_SLOW),$(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_FIX_ENV) $(TOP_FIX2_ENV))

$(TOP_BUILD)/6_5_fix2.odb: $(TOP_BUILD)/6_4_fix.odb $(TOP_BUILD)/stamps/6_fix2
	$(call top_run,$(TOP_BUILD)/logs/6_5_fix2_spef.log,env $(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_FIX_ENV) $(TOP_FIX2_ENV) FIX_PHASE=spef $(TOP_OPENROAD) $(TOP_FLOW_DIR)/fix.tcl)
	$(call top_run,$(TOP_BUILD)/logs/6_5_fix2_repair.log,env $(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_FIX_ENV) $(TOP_FIX2_ENV) FIX_PHASE=repair $(TOP_OPENROAD) $(TOP_FLOW_DIR)/fix.tcl)
	$(call top_run,$(TOP_BUILD)/logs/6_5_fix2_route.log,env $(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_ECO_ENV) $(TOP_FIX_ENV) $(TOP_FIX2_ENV) FIX_PHASE=route FIX_ROUTE_LOG=$(TOP_BUILD)/logs/6_5_fix2_route.log THREADS=$(TOP_ROUTE_THREADS) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/fix.tcl)

.PHONY: top-fix2
top-fix2: $(TOP_BUILD)/6_5_fix2.odb

# ----------------------------------------------------------------------------
# 7 Fill, final database, GDS, parasitics and pictures
# ----------------------------------------------------------------------------
TOP_CELL_GDS := $(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                $(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Fillers only, in every flavour, because a filler must match the implant of
# its neighbours. The kit ships no layout for its fakeram macros.
TOP_FINAL_ENV = FILL_CELLS='$(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))' \
                PHYSICAL_CELLS='FILLER* TAPCELL*' RCX_RULES=$(TOP_PLATFORM_DIR)/rcx_patterns.rules \
                CELL_GDS='$(TOP_CELL_GDS)' BLOCK_GDS='$(TOP_TILE_GDS)' GDS_ALLOW_EMPTY='^fakeram'

TOP_FINAL_FILES := $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v \
                   $(TOP_BUILD)/$(TOP_DESIGN)_slow.spef $(TOP_BUILD)/$(TOP_DESIGN)_fast.spef

$(TOP_BUILD)/stamps/7_final: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/final.tcl $(TOP_FLOW_DIR)/common.tcl $(TOP_FLOW_DIR)/spgemm_slice.sdc,$(TOP_FINAL_ENV))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_5_fix2.odb $(TOP_BUILD)/stamps/7_final
	@rm -f $(TOP_BUILD)/6_final.gds
	$(call top_run,$(TOP_BUILD)/logs/7_final.log,env $(TOP_KIT_ENV) $(TOP_FINAL_ENV) $(TOP_CTS_ENV) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/final.tcl)
	@for file in $(TOP_FINAL_FILES); do test -s $$file || { echo "[top] no final file $$file"; exit 1; }; done

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_FLOW_DIR)/stream_gds.py $(TOP_TILE_GDS)
	$(call top_run,$(TOP_BUILD)/logs/7_gds.log,env $(TOP_KIT_ENV) $(TOP_FINAL_ENV) $(TOP_KLAYOUT_PYTHON) $(TOP_FLOW_DIR)/stream_gds.py $(TOP_BUILD)/6_final.def $@)

$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.odb $(TOP_FLOW_DIR)/picture.py
	$(call top_run,$(TOP_BUILD)/logs/7_picture.log,env $(TOP_KIT_ENV) PICTURE_WIRES='M6 M7' $(TOP_KLAYOUT_PYTHON) $(TOP_FLOW_DIR)/picture.py $(TOP_BUILD)/6_final.def $@)

# Constraint views, one mode a session, for chip integration
TOP_SDC_VIEWS := $(TOP_BUILD)/$(TOP_DESIGN)_func.sdc $(TOP_BUILD)/$(TOP_DESIGN)_shift.sdc

.PRECIOUS: $(TOP_BUILD)/stamps/7_sdc_%

$(TOP_BUILD)/stamps/7_sdc_%: TOP_FORCE
	$(call top_stamp,$(TOP_FLOW_DIR)/sdc_view.tcl $(TOP_FLOW_DIR)/spgemm_slice.sdc $(TOP_FLOW_DIR)/spgemm_slice_$*.sdc,$*)

$(TOP_BUILD)/$(TOP_DESIGN)_%.sdc: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/stamps/7_sdc_%
	$(call top_run,$(TOP_BUILD)/logs/7_sdc_$*.log,env $(TOP_KIT_ENV) STAGE_INPUT=6_final.odb SDC_SPEF=$(TOP_BUILD)/$(TOP_DESIGN)_slow.spef SDC_MODE=$* SDC_VIEW=$@ $(TOP_OPENROAD) $(TOP_FLOW_DIR)/sdc_view.tcl)
	@test -s $@ || { echo "[top] no constraint view $@"; exit 1; }

.PHONY: top-final top-sdc
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.png $(TOP_SDC_VIEWS)
top-sdc: $(TOP_SDC_VIEWS)

# ----------------------------------------------------------------------------
# 8 Flat timing across tiles and top
# ----------------------------------------------------------------------------
# One corner a session. Both corners run even when the first fails.
TOP_FLAT_ENV = DESIGN_NAME=$(TOP_DESIGN) REPORTS_DIR=$(TOP_BUILD)/reports \
               TOP_NETLIST=$(TOP_BUILD)/6_final.v TILE_NETLIST=$(TOP_TILE_NETLIST) \
               FLAT_SDC=$(TOP_FLOW_DIR)/spgemm_slice_func.sdc SKEW_LIMIT_PS=100 PORT_SKEW_LIMIT_PS=30

# $(call top_flat,CORNER,CELLS,TILE_SPEF)
top_flat = env $(TOP_FLAT_ENV) FLAT_CORNER=$(1) FLAT_LIBS='$(2) $(TOP_SRAM_LIBS)' \
           TOP_SPEF=$(TOP_BUILD)/$(TOP_DESIGN)_$(1).spef TILE_SPEF=$(3) \
           sta -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW_DIR)/flat_timing.tcl

.PHONY: top-flat-timing
top-flat-timing: $(TOP_BUILD)/6_final.odb
	@mkdir -p $(TOP_BUILD)/logs
	@status=0; \
	$(call top_flat,slow,$(TOP_SLOW_CELLS),$(TOP_TILE_SPEF_SLOW)) > $(TOP_BUILD)/logs/8_flat_slow.log 2>&1 || status=1; \
	tail -n 3 $(TOP_BUILD)/logs/8_flat_slow.log; \
	$(call top_flat,fast,$(TOP_FAST_CELLS),$(TOP_TILE_SPEF_FAST)) > $(TOP_BUILD)/logs/8_flat_fast.log 2>&1 || status=1; \
	tail -n 3 $(TOP_BUILD)/logs/8_flat_fast.log; \
	exit $$status

# ----------------------------------------------------------------------------
# 9 SRAM views for sign-off
# ----------------------------------------------------------------------------
# Copies of the kit's SRAM views without their placeholder power, so that
# sign-off counts each SRAM at the specification's estimate (see
# sram_views.py). The flow itself reads the kit's views.
TOP_SRAM_VIEW_DIR := build/sram_views
TOP_SRAM_VIEWS    := $(foreach ram,$(TOP_SRAMS),$(TOP_SRAM_VIEW_DIR)/$(ram).lib)

$(TOP_SRAM_VIEW_DIR)/%.lib: $(TOP_LIB_DIR)/%.lib $(TOP_FLOW_DIR)/sram_views.py
	python3 $(TOP_FLOW_DIR)/sram_views.py $(TOP_SRAM_VIEW_DIR) $<

.PHONY: top-sram-views
top-sram-views: $(TOP_SRAM_VIEWS)

# ----------------------------------------------------------------------------
# 10 IR estimate at placement (not a sign-off figure)
# ----------------------------------------------------------------------------
# The project's own estimate of static drop on the placed top, for judging a
# grid before routing (ir_estimate.tcl). Tiles count at 11.1 mW each (the
# tile's sign-off power), SRAMs at the integration notes' estimates, cells at
# their typical Liberty power with an input activity of 0.1.
TOP_TYPICAL_CELLS := $(call top_cell_libs,LVT,TT) $(call top_cell_libs,SLVT,TT) \
                     $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
TOP_IR_ENV = IR_DB=$(TOP_BUILD)/4_place.odb IR_SOURCES=$(TOP_BUILD)/reports/3_power_sources.toml \
             IR_REPORT=$(TOP_BUILD)/reports/4_ir_estimate.rpt IR_NETS='VDD VSS' IR_ACTIVITY=0.1 \
             IR_SRAM_POWER=spec IR_TILE_MW=11.1 SDC_FILE=$(TOP_FLOW_DIR)/spgemm_slice.sdc \
             TYPICAL_LIBS='$(TOP_TYPICAL_CELLS) $(TOP_SRAM_LIBS) build/merge_tile/merge_tile_typical.lib'

.PHONY: top-ir-estimate
top-ir-estimate: $(TOP_BUILD)/4_place.odb
	$(call top_run,$(TOP_BUILD)/logs/4_ir_estimate.log,env $(TOP_KIT_ENV) $(TOP_IR_ENV) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/ir_estimate.tcl)
	@cat $(TOP_BUILD)/reports/4_ir_estimate.rpt
