FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export POTOROO_FLOW_DIR := $(FLOW_DIR)

# DESIGN
export DESIGN_NAME     = potoroo_dnr
export DESIGN_NICKNAME = potoroo_dnr
export PLATFORM        = asap7

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
# The nine-tap derivative (variant t9) is the same RTL with the define of its
# design file, DNR_TAPS9, which sets the top's default TAPS to 9.
ifeq ($(FLOW_VARIANT),t9)
export VERILOG_DEFINES     = -D DNR_TAPS9
else
export VERILOG_TOP_PARAMS  = TAPS 5
endif

# The flow SDC leaves scan_en free. POST_CTS_TCL sources it again once the
# tree is built, and SDC_FILE is gone by then, so it also travels as FLOW_SDC.
export SDC_FILE = $(PROJECT_DIR)/constraints/potoroo_dnr_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# MACROS
MACRO_MASTERS           = fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY  = fakeram.*

# LIBRARIES AND CORNERS
# RVT first: flops, clock buffers, ties and taps are RVT, which is what the
# stage budget was written for. LVT is free for logic. SLVT is kept out of
# synthesis (flow.mk adds it to DONT_USE_CELLS there) and left to repair.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock FAx1/HAxp5 adder map and the generic ABC pass inside 'synth' both
# give slow multipliers here, so both are off and only the final ABC maps.
# ABC_AREA selects the script that maps for delay: on this netlist it turned
# the worst unplaced slack at SS from -261 ps to +120 ps for 4% more cells.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Flat, because a hierarchical netlist of this RTL had 14% more cells and a
# worst unplaced slack 650 ps lower. flow.mk's unit_report counts the flat
# netlist's cells by unit.
export SYNTH_HIERARCHICAL    ?= 0
export SYNTH_MINIMUM_KEEP_SIZE ?= 0
export TMPDIR                 = /tmp

# FLOORPLAN
# The 3:2 outline is fixed from RTL freeze on (derived in the plan's RTL
# freeze section), so an added cell can no longer move the die. The core
# keeps a 2.16 um margin, four rows and forty sites.
export DIE_AREA           = 0 0 168.48 112.32
export CORE_AREA          = 2.16 2.16 166.32 110.16
# The nine-tap derivative's outline, derived once from its netlist in the
# plan (Nine-tap derivative, Size) and fixed.
ifeq ($(FLOW_VARIANT),t9)
export DIE_AREA           = 0 0 181.44 120.96
export CORE_AREA          = 2.16 2.16 179.28 118.80
endif
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_prepare.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
# Setup repair waits for placement: without wires it only slows this stage.
export REMOVE_ABC_BUFFERS = 1
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/slice.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY          = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1
export SLICE_TOLERANCE_UM     = 1.0
# Spare groups on a grid of 8 x 6 cells over the core (plan, Spare cells).
export SPARE_COLUMNS          = 8
export SPARE_ROWS             = 6
ifeq ($(FLOW_VARIANT),t9)
export SPARE_COLUMNS          = 9
endif

# Hold margins in ps over the SDC's 10 ps hold uncertainty, derived in the
# plan (Hold margins). SRAM inputs and the registers behind the data input
# ports keep the class margin (hold_margin.tcl). The SRAMs are clocked ahead
# of the registers' mean, within the plan's 30 ps, which eases their 50 ps
# input hold.
export HOLD_MARGIN_PS         = 11
export HOLD_CLASS_MARGIN_PS   = 20
export SRAM_CLOCK_ADVANCE_PS  = 20

# CLOCK TREE
# Port budgets follow the built tree, so timing repair waits for the SDC to
# be sourced again in POST_CTS_TCL. The tree is SLVT, with the clock gates
# swapped to SLVT in PRE_CTS_TCL, to bring the insertion under 350 ps.
# CTS_ARGS replaces the stock arguments. The builder's own root rule is off,
# because repair after the tree can stop on it (ODB-0445), and POST_CTS_TCL
# puts its own rule on the trunk instead. The builder gives every gated net
# a root buffer and two branch buffers whatever its size, all of the root
# buffer's type, so the root buffer is a BUFx6f and the leaves BUFx4. Sizes,
# clusters and the resulting slew are derived in the plan (Clock tree).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export CLOCK_VT               = SL
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_$(CLOCK_VT) BUFx6f_ASAP7_75t_$(CLOCK_VT)
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 32 \
  -sink_clustering_max_diameter 50 -repair_clock_nets -apply_ndr none -buf_list {$(CTS_BUF_LIST)} \
  -root_buf BUFx6f_ASAP7_75t_$(CLOCK_VT) -sink_clustering_buffer BUFx4_ASAP7_75t_$(CLOCK_VT)
# The trees' mean register arrivals at the slow corner, as the tree stage
# measures them on placement parasitics, are aimed so that the routed means
# equal release 1.0's (272.3 ps and 167.6 ps), and the block stays a drop-in.
# The targets add the new tree's own gap between that estimate and the
# routed mean (plan, Clock tree sizes). Gates whose registers lead the mean
# by more than GATE_BALANCE_PS are delayed.
export CLOCK_MEAN_TARGET_PS   = 279
export RING_CLOCK_MEAN_TARGET_PS = 177
export GATE_BALANCE_PS        = 30
# The derivative has no earlier release to match, so its trees get no pads.
ifeq ($(FLOW_VARIANT),t9)
export CLOCK_MEAN_TARGET_PS   = 0
export RING_CLOCK_MEAN_TARGET_PS = 0
endif
# Margins are in ps, the unit of the kit's Liberty and of the SDC. Power
# recovery sizes down only cells that keep this much setup slack.
export HOLD_SLACK_MARGIN      = 11
export POWER_RECOVERY_MARGIN_PS = 20
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/layer_rc.tcl
export SKIP_REPORT_METRICS  ?= 0

# ECO
# Routed slack below a target sends the ECO to repair_timing, setup with the
# target as its margin and hold with ECO_HOLD_MARGIN_PS. Both blocks have
# come out of their first route below the 4 to 6 ps of hold that a flat top
# level can take from a block (nine taps 2.6 ps in run 22, five taps 4.4 ps
# in run 24), so the targets are 10 ps.
export ECO_SETUP_TARGET_PS   = 10
export ECO_HOLD_TARGET_PS    = 10
export ECO_HOLD_MARGIN_PS    = 10
export ECO_SLEW_MARGIN_PCT   = 10
export ECO_SLEW_BUFFER       = BUFx8_ASAP7_75t_R
# Pad between the core_clk port and the tree, chosen on the routed block to
# bring the mean arrival and the clock-tree arcs to the earlier release's at
# SS, TT and FF (plan, Clock tree sizes). Empty for none.
export ECO_CLOCK_PAD         = BUFx2_ASAP7_75t_R
ifeq ($(FLOW_VARIANT),t9)
export ECO_CLOCK_PAD         =
endif
