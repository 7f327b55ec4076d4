# ----------------------------------------------------------------------------
# flow.mk  Make rules of the tile implementation flow
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------
TILE_DESIGN     ?= merge_tile
TILE_BUILD      ?= build/merge_tile
TILE_FILELIST   ?= rtl/tile.f
TILE_PARAMETERS ?=
THREADS         := 8

TILE_RTL = $(shell sed -e 's/\#.*//' -e '/^+/d' $(TILE_FILELIST) 2>/dev/null)
TILE_INC = $(patsubst +incdir+%,%,$(shell grep -o '^+incdir+[^ ]*' $(TILE_FILELIST) 2>/dev/null))

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# $(call cell_libs,VT,CORNER)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# Logic is LVT and SLVT. The RTL's clock gate wrapper instantiates the RVT
# gate, so the RVT sequential views come along.
SLOW_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) \
             $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
FAST_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) \
             $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
# The typical corner is used only for the tile's hand-off view, which the
# top's power and early checks read.
TYPICAL_LIBS := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) \
                $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

KIT_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
          SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' THREADS=$(THREADS) \
          DESIGN_NAME=$(TILE_DESIGN) REPORTS_DIR=$(TILE_BUILD)/reports \
          STAGE_DIR=$(TILE_BUILD) FLOW_DIR=$(FLOW_DIR)

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
# The flow times both modes at once from the base file, where scan_en is
# free. Sign-off and the mode reports read the mode files.
TILE_SDC       := $(FLOW_DIR)/sdc/$(TILE_DESIGN).sdc
TILE_FUNC_SDC  := $(FLOW_DIR)/sdc/$(TILE_DESIGN)_func.sdc
TILE_SHIFT_SDC := $(FLOW_DIR)/sdc/$(TILE_DESIGN)_shift.sdc

# Yosys maps every flop to DFFHQx4, which has no scan twin, so it joins the
# kit's own list of barred cells.
FLOW_ENV = $(KIT_ENV) SDC_FILE=$(TILE_SDC) PYTHONPATH=$(FLOW_DIR) \
           DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
           TIEHI_CELL_PIN='TIEHIx1_ASAP7_75t_L H' TIELO_CELL_PIN='TIELOx1_ASAP7_75t_L L' \
           SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 ROUTING_ADJUSTMENT=0.25 \
           CLOCK_WIRE_LAYER=M5

# Synthesis maps to LVT at the slow corner. SLVT is left to timing repair,
# which keeps it under the Vt limit.
SYNTH_ENV = CELL_LIBS='$(SLOW_LIBS) $(call cell_libs,RVT,SS)' \
            SYNTH_LIBS='$(call cell_libs,LVT,SS)' \
            SYNTH_DFF_LIB='$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib' \
            ADDER_EXTRA_MAP='$(FLOW_HOME)/platforms/common/lcu_kogge_stone.v' \
            SYNTH_DRIVER_CELL=BUFx2_ASAP7_75t_L SYNTH_LOAD_FF=3.898 \
            MIN_BUFFER_PINS='BUFx2_ASAP7_75t_L A Y' CLOCK_PERIOD_PS=1000 \
            DESIGN_PARAMETERS='$(TILE_PARAMETERS)' RTL_FILES='$(TILE_RTL)' \
            RTL_INCLUDE_DIRS='$(TILE_INC)'

SCAN_ENV = SCAN_CHAINS=4 SCAN_COLUMN_WIDTH=6 SCAN_TREE_BUFFER=BUFx4f_ASAP7_75t_L SCAN_OUT_BUFFER=BUFx2_ASAP7_75t_L \
           SCAN_TREE_FANOUT=24 SCAN_TREE_BRANCHING=8

# The outline keeps the 105 x 79 um aspect ratio of the first estimate, and
# its area follows the scan netlist. The tile-wide nets (scan_en, clk,
# rst_n) enter at the middle of the pin edge.
FLOORPLAN_ENV = TILE_UTILIZATION=0.58 TILE_GROWTH=0.15 TILE_ASPECT=1.33 \
                TILE_CORE_MARGIN=1.08 PLACE_SITE=asap7sc7p5t \
                PIN_GROUPS='test_mode scan_in dsp_ req_ scan_en clk rst_n rsp_ par_ out_ perf_ scan_out' \
                PIN_LAYER=M5 PIN_CORNER_KEEPOUT=2.0 PIN_GROUP_GAP_TRACKS=8 PIN_MAX_STEP_TRACKS=4 \
                TAP_CELL=TAPCELL_ASAP7_75t_L TAP_DISTANCE=25

PDN_ENV = PDN_M5_PITCH=5.4 PDN_M5_OFFSET=0.3 PDN_M6_PITCH=5.4 PDN_M6_OFFSET=0.513

PLACE_ENV = PLACE_DENSITY=0.65 PLACE_PAD=0

# Hold is repaired 15 ps beyond zero: extraction took 4 ps of a 10 ps
# margin, and the tile loses 4 to 6 ps more when timed flat in the top.
REPAIR_ENV = SETUP_MARGIN=10 HOLD_MARGIN=15 FAST_VT_SUFFIX=SL SLOW_VT_SUFFIX=L FAST_VT_LIMIT=0.25

DETAIL_ENV = $(REPAIR_ENV) PORT_BUFFER=BUFx4_ASAP7_75t_L SLEW_MARGIN=20 CAP_MARGIN=20

CTS_ENV = $(REPAIR_ENV) CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
          CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L'

ROUTE_ENV = $(DETAIL_ENV) ROUTE_ITERATIONS=64

CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Fillers only: the decap cells' metal could break spacing to the routed
# wires. Each flavour needs its own, because the filler must match the
# implant of its neighbours.
FINAL_ENV = FILL_CELLS='$(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))' \
            PHYSICAL_CELLS='FILLER* TAPCELL*' RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
            CELL_GDS='$(CELL_GDS)'

IMAGE_ENV = IMAGE_LAYERS='M2 M3 M4 M5 M6' IMAGE_WIDTH=640 IMAGE_HEIGHT=490

# $(call shift_report,STAGE,TREE_BUILT)
shift_report = env $(FLOW_ENV) SDC_FILE=$(TILE_SHIFT_SDC) REPORT_STAGE=$(1) REPORT_MODE=shift \
               CLOCK_TREE_BUILT=$(2) $(OPENROAD) $(FLOW_DIR)/mode_report.tcl

# $(call final_report,MODE) times the final database in a sign-off mode.
final_report = env $(FLOW_ENV) SDC_FILE=$(FLOW_DIR)/sdc/$(TILE_DESIGN)_$(1).sdc REPORT_STAGE=6_final \
               REPORT_MODE=$(1) CLOCK_TREE_BUILT=1 REPORT_SPEF=$(TILE_BUILD)/$(TILE_DESIGN) \
               $(OPENROAD) $(FLOW_DIR)/mode_report.tcl

# ----------------------------------------------------------------------------
# Stamps and runs
# ----------------------------------------------------------------------------
# $(call stamp,FILES,SETTINGS) rewrites the stamp only when the content hash
# changes, because the checkout is laid anew each session while build/ stays.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,LOG,COMMAND) keeps the log and removes the target on failure.
define run
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@echo "[flow] $(notdir $(1:.log=))"
	@start=$$(date +%s); \
	if ! $(2) > $(1) 2>&1; then rm -f $@; tail -n 30 $(1); echo "[flow] failed, see $(1)"; exit 1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(notdir $(1:.log=)) $$seconds" >> $(TILE_BUILD)/logs/run_times.txt; \
	echo "[flow] $(notdir $(1:.log=)) done in $$seconds s"
endef

OPENROAD        = openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -no_splash -exit -threads $(THREADS)
STAMPS          = $(TILE_BUILD)/stamps
LOGS            = $(TILE_BUILD)/logs
COMMON          = $(FLOW_DIR)/common.tcl $(TILE_SDC) /opt/signoff/sdc.tcl

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------
$(STAMPS)/1_synth: FORCE
	@test -s $(TILE_FILELIST) || { echo "[flow] no file list $(TILE_FILELIST)"; exit 1; }
	$(call stamp,$(TILE_FILELIST) $(TILE_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/import.tcl $(COMMON),$(FLOW_ENV) $(SYNTH_ENV))

$(TILE_BUILD)/1_synth.odb: $(STAMPS)/1_synth
	$(call run,$(LOGS)/1_synth.log,env $(FLOW_ENV) $(SYNTH_ENV) yosys -c $(FLOW_DIR)/synth.tcl)
	$(call run,$(LOGS)/1_import.log,env $(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/import.tcl)

# ----------------------------------------------------------------------------
# 2 Scan
# ----------------------------------------------------------------------------
$(STAMPS)/2_scan: $(TILE_BUILD)/1_synth.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/scan_insert.py $(FLOW_DIR)/scan_common.py,$(FLOW_ENV) $(SCAN_ENV))

$(TILE_BUILD)/2_scan.odb: $(STAMPS)/2_scan
	$(call run,$(LOGS)/2_scan.log,env $(FLOW_ENV) $(SCAN_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/scan_insert.py)

# ----------------------------------------------------------------------------
# 3 Floorplan
# ----------------------------------------------------------------------------
$(STAMPS)/3_floorplan: $(TILE_BUILD)/2_scan.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/floorplan.py $(COMMON),$(FLOW_ENV) $(FLOORPLAN_ENV))

$(TILE_BUILD)/3_floorplan.odb: $(STAMPS)/3_floorplan
	$(call run,$(LOGS)/3_floorplan.log,env $(FLOW_ENV) $(FLOORPLAN_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/floorplan.py)

# ----------------------------------------------------------------------------
# 4 Power grid
# ----------------------------------------------------------------------------
$(STAMPS)/4_pdn: $(TILE_BUILD)/3_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/pdn.tcl $(COMMON),$(FLOW_ENV) $(PDN_ENV))

$(TILE_BUILD)/4_pdn.odb: $(STAMPS)/4_pdn
	$(call run,$(LOGS)/4_pdn.log,env $(FLOW_ENV) $(PDN_ENV) $(OPENROAD) $(FLOW_DIR)/pdn.tcl)

# ----------------------------------------------------------------------------
# 5 Global placement and scan chains
# ----------------------------------------------------------------------------
$(STAMPS)/5_place: $(TILE_BUILD)/4_pdn.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.py $(FLOW_DIR)/scan_common.py $(COMMON),$(FLOW_ENV) $(PLACE_ENV) $(SCAN_ENV))

$(TILE_BUILD)/5_place.odb: $(STAMPS)/5_place
	$(call run,$(LOGS)/5_1_global_place.log,env $(FLOW_ENV) $(PLACE_ENV) $(OPENROAD) $(FLOW_DIR)/global_place.tcl)
	$(call run,$(LOGS)/5_2_scan_stitch.log,env $(FLOW_ENV) $(SCAN_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/scan_stitch.py)

# ----------------------------------------------------------------------------
# 6 Detailed placement and timing repair
# ----------------------------------------------------------------------------
$(STAMPS)/6_place: $(TILE_BUILD)/5_place.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/mode_report.tcl $(FLOW_DIR)/layout_image.py $(TILE_SHIFT_SDC) $(COMMON),$(FLOW_ENV) $(DETAIL_ENV))

$(TILE_BUILD)/6_place.odb: $(STAMPS)/6_place
	$(call run,$(LOGS)/6_place.log,env $(FLOW_ENV) $(DETAIL_ENV) $(OPENROAD) $(FLOW_DIR)/detail_place.tcl)
	$(call run,$(LOGS)/6_shift.log,$(call shift_report,6_place,0))
	$(call run,$(LOGS)/6_image.log,env $(FLOW_ENV) $(PYTHON_EXE) $(FLOW_DIR)/layout_image.py $(TILE_BUILD)/6_place.def $(TILE_BUILD)/$(TILE_DESIGN)_placed.png)

# ----------------------------------------------------------------------------
# 7 Clock tree and repair
# ----------------------------------------------------------------------------
$(STAMPS)/7_cts: $(TILE_BUILD)/6_place.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/mode_report.tcl $(TILE_SHIFT_SDC) $(COMMON),$(FLOW_ENV) $(CTS_ENV))

$(TILE_BUILD)/7_cts.odb: $(STAMPS)/7_cts
	$(call run,$(LOGS)/7_cts.log,env $(FLOW_ENV) $(CTS_ENV) $(OPENROAD) $(FLOW_DIR)/cts.tcl)
	$(call run,$(LOGS)/7_shift.log,$(call shift_report,7_cts,1))

# ----------------------------------------------------------------------------
# 8 Global route and repair
# ----------------------------------------------------------------------------
$(STAMPS)/8_grt: $(TILE_BUILD)/7_cts.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/global_route.tcl $(COMMON),$(FLOW_ENV) $(ROUTE_ENV))

$(TILE_BUILD)/8_grt.odb: $(STAMPS)/8_grt
	$(call run,$(LOGS)/8_grt.log,env $(FLOW_ENV) $(ROUTE_ENV) $(OPENROAD) $(FLOW_DIR)/global_route.tcl)

# ----------------------------------------------------------------------------
# 9 Detailed route
# ----------------------------------------------------------------------------
$(STAMPS)/9_route: $(TILE_BUILD)/8_grt.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/detail_route.tcl $(COMMON),$(FLOW_ENV) $(ROUTE_ENV))

$(TILE_BUILD)/9_route.odb: $(STAMPS)/9_route
	$(call run,$(LOGS)/9_route.log,env $(FLOW_ENV) $(ROUTE_ENV) $(OPENROAD) $(FLOW_DIR)/detail_route.tcl)

# ----------------------------------------------------------------------------
# 9 ECO on the routed database
# ----------------------------------------------------------------------------
# Sign-off read setup about 4 ps below the flow's figure on T3 and T4, so
# the swap aims 8 ps above zero.
ECO_ENV = ECO_SETUP_TARGET_PS=8 ECO_ROUNDS=6 RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

$(STAMPS)/9_eco: $(TILE_BUILD)/9_route.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_apply.py $(COMMON),$(FLOW_ENV) $(ROUTE_ENV) $(ECO_ENV))

$(TILE_BUILD)/9_eco.odb: $(STAMPS)/9_eco
	$(call run,$(LOGS)/9_eco.log,env $(FLOW_ENV) $(ROUTE_ENV) $(ECO_ENV) $(OPENROAD) $(FLOW_DIR)/eco.tcl)
	$(call run,$(LOGS)/9_eco_apply.log,env $(FLOW_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/eco_apply.py)

# ----------------------------------------------------------------------------
# 10 Fill, final database, GDS and netlist
# ----------------------------------------------------------------------------
FINAL_FILES := $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v \
               $(TILE_BUILD)/$(TILE_DESIGN)_slow.spef $(TILE_BUILD)/$(TILE_DESIGN)_fast.spef

FINAL_SCRIPTS := $(FLOW_DIR)/final.tcl $(FLOW_DIR)/stream_gds.py $(FLOW_DIR)/mode_report.tcl \
                 $(FLOW_DIR)/layout_image.py $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC)

$(STAMPS)/10_final: $(TILE_BUILD)/9_eco.odb FORCE
	$(call stamp,$< $(FINAL_SCRIPTS) $(COMMON),$(FLOW_ENV) $(FINAL_ENV))

$(TILE_BUILD)/6_final.odb: $(STAMPS)/10_final
	@rm -f $(TILE_BUILD)/6_final.gds
	$(call run,$(LOGS)/10_final.log,env $(FLOW_ENV) $(FINAL_ENV) $(OPENROAD) $(FLOW_DIR)/final.tcl)
	$(call run,$(LOGS)/10_func.log,$(call final_report,func))
	$(call run,$(LOGS)/10_shift.log,$(call final_report,shift))

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb
	$(call run,$(LOGS)/10_gds.log,env $(FLOW_ENV) $(FINAL_ENV) $(PYTHON_EXE) $(FLOW_DIR)/stream_gds.py $(TILE_BUILD)/6_final.def $@)

$(TILE_BUILD)/$(TILE_DESIGN)_routed.png: $(TILE_BUILD)/6_final.odb
	$(call run,$(LOGS)/10_image.log,env $(FLOW_ENV) $(IMAGE_ENV) $(PYTHON_EXE) $(FLOW_DIR)/layout_image.py $(TILE_BUILD)/6_final.def $@)

# ----------------------------------------------------------------------------
# 11 Views for the top
# ----------------------------------------------------------------------------
VIEW_FILES := $(TILE_BUILD)/$(TILE_DESIGN).lef $(TILE_BUILD)/$(TILE_DESIGN).v $(TILE_BUILD)/$(TILE_DESIGN).sdc \
              $(TILE_BUILD)/$(TILE_DESIGN)_slow.lib $(TILE_BUILD)/$(TILE_DESIGN)_fast.lib

# Each corner's model is written in a session of its own.
$(STAMPS)/11_views: $(TILE_BUILD)/6_final.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/views.tcl $(COMMON),$(FLOW_ENV) $(FINAL_ENV) $(TYPICAL_LIBS))

$(TILE_BUILD)/views.done: $(STAMPS)/11_views
	$(call run,$(LOGS)/11_views_slow.log,env $(FLOW_ENV) $(FINAL_ENV) VIEW_CORNER=slow $(OPENROAD) $(FLOW_DIR)/views.tcl)
	$(call run,$(LOGS)/11_views_fast.log,env $(FLOW_ENV) $(FINAL_ENV) VIEW_CORNER=fast $(OPENROAD) $(FLOW_DIR)/views.tcl)
	$(call run,$(LOGS)/11_views_typical.log,env $(FLOW_ENV) $(FINAL_ENV) VIEW_CORNER=typical TYPICAL_LIBS='$(TYPICAL_LIBS)' $(OPENROAD) $(FLOW_DIR)/views.tcl)
	@for view in $(VIEW_FILES) $(FINAL_FILES); do test -s $$view || { echo "[flow] no view $$view"; exit 1; }; done
	@touch $@

.PHONY: tile-summary
tile-summary:
	@python3 $(FLOW_DIR)/stage_summary.py $(TILE_BUILD)

# ----------------------------------------------------------------------------
# Own checks of the routed tile
# ----------------------------------------------------------------------------
.PHONY: tile-checks
tile-checks: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/views.done
	bash tests/checks/run.sh
	bash tests/scan/run.sh

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK_STAGE ?= 5_place

.PHONY: tile-check
tile-check: $(TILE_BUILD)/$(CHECK_STAGE).odb
	@env $(FLOW_ENV) $(FLOORPLAN_ENV) $(SCAN_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/check_floorplan.py $< 2>&1 | grep -v "memory leak"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: tile-synth tile-scan tile-floorplan tile-pdn tile-gpl tile-place tile-cts tile-grt tile-route \
        tile-final tile-views tile-image
tile-synth:     $(TILE_BUILD)/1_synth.odb
tile-scan:      $(TILE_BUILD)/2_scan.odb
tile-floorplan: $(TILE_BUILD)/3_floorplan.odb
tile-pdn:       $(TILE_BUILD)/4_pdn.odb
tile-gpl:       $(TILE_BUILD)/5_place.odb
tile-place:     $(TILE_BUILD)/6_place.odb
tile-cts:       $(TILE_BUILD)/7_cts.odb
tile-grt:       $(TILE_BUILD)/8_grt.odb
tile-route:     $(TILE_BUILD)/9_route.odb
tile-final:     $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/$(TILE_DESIGN)_routed.png
tile-views:     $(TILE_BUILD)/views.done
tile-image:     $(TILE_BUILD)/$(TILE_DESIGN)_routed.png
