# -----------------------------------------------------------------------------
# config.mk: flow settings of the accumulator, by stage
# -----------------------------------------------------------------------------

TDA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TDA_FLOW := $(TDA_ROOT)/flow
TDA_OUT  ?= $(TDA_ROOT)/build/tda/flow

export DESIGN_NAME     = tda
export DESIGN_NICKNAME = tda
export PLATFORM        = sky130hd

# -----------------------------------------------------------------------------
# Libraries and macros
# -----------------------------------------------------------------------------

CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_HOME = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS     = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8

# Run-time copies: Liberty without the 0.04 ns pin limit, LEF with gate areas
SRAM_LIBS = $(foreach macro,$(SRAMS),$(TDA_ROOT)/build/tda/lib/$(macro).lib)
SRAM_LEFS = $(foreach macro,$(SRAMS),$(TDA_OUT)/lef/$(macro).lef)

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAMS),$(SRAM_HOME)/gds/$(macro).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

export SDC_FILE = $(TDA_ROOT)/constraints/tda_func.sdc
export TDA_SDC  = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline: utilization of the L core, notch share of width and height,
# margins from die to core in x and y
export TDA_UTILIZATION   = 44
export TDA_NOTCH_SHARE   = 0.40
export TDA_CORE_MARGIN   = 10.12 10.88
export TDA_INTERFACE     = $(TDA_ROOT)/doc/interface.rst

# Outline once the RTL is frozen, die width and height in microns
export TDA_FROZEN_OUTLINE = 2866.72 2866.88

# The outline is sized on the netlist's cells. Placement adds port, fanout
# and timing buffers, which the tolerance of the placed figure allows for.
export TDA_UTILIZATION_TOLERANCE = 1.5

# Macro spacing in microns: least channel where pins face, margin to the die
# and notch edges, window strip beside the pixel edges, channel between
# neighbouring macros of a group, and the grid of the macros' top edges
export TDA_CHANNEL        = 60
export TDA_EDGE_MARGIN    = 30
export TDA_WINDOW_STRIP   = 150
export TDA_STACK_CHANNEL  = 80
export TDA_MACRO_ROW_GRID = 6.9 0.8

# The stock macro step keeps no halo: the update loops sit at the read pins
export MACRO_PLACE_HALO   = 0 0

# Pins: horizontal and vertical layer, one pin per this many tracks
export TDA_PIN_LAYERS     = met3 met2
export TDA_PIN_TRACKS     = 8

# Taps: the kit's greatest distance from a cell to a tap
export TDA_TAP_REACH      = 15

export PRE_FLOORPLAN_TCL    = $(TDA_FLOW)/floorplan.tcl
export FOOTPRINT_TCL        = $(TDA_FLOW)/notch.tcl
export POST_FLOORPLAN_TCL   = $(TDA_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TDA_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TDA_FLOW)/pins.tcl
export POST_TAPCELL_TCL     = $(TDA_FLOW)/tap_check.tcl
export PDN_TCL              = $(TDA_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(TDA_FLOW)/grid_check.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The densest setting whose tightest global routing cell stays under full,
# so that logic gathers at the macro pins it serves
export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1

# Soft blockages over the channel mouths, only once global routing overflows.
# It did at the west mouth of the rear banks' channel (sign-off run 1).
export TDA_CHANNEL_BLOCKAGES  = 1
export PRE_GLOBAL_PLACE_TCL   = $(TDA_FLOW)/channel_mouths.tcl

# Scan chains: seven on clk and one on ring_clk, stitched by location before
# the placement is repaired, so that repair buffers the chains' long wires.
# Each chain reaches its scan_out through an AND gate with scan_en.
export TDA_SCAN_CHAINS_CLK    = 7
export TDA_SCAN_OUT_GATE      = sky130_fd_sc_hd__and2_2
export TDA_TIE_CELL           = sky130_fd_sc_hd__conb_1
export TDA_SCAN_CHAINS        = $(TDA_OUT)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL  = $(TDA_FLOW)/scan_stitch.tcl

export PRE_DETAIL_PLACE_TCL   = $(TDA_FLOW)/padding.tcl

# -----------------------------------------------------------------------------
# Clock tree and timing repair
# -----------------------------------------------------------------------------

# The repair after the tree runs in the hook, once the constraints have been
# read again with propagated clocks
# Skew bound of the tree builder in ns. Hold between neighbouring registers
# rests on a fast-corner clock-to-output against skew plus the 0.05 ns hold
# uncertainty, and 0.15 ns leaves a reserve for the routed clock wires, so
# hold repair stays at some tens of buffers. The arguments replace the
# builder's stock ones, so the sinks are not clustered first.
export TDA_CLOCK_SKEW = 0.15
export CTS_ARGS       = -max_skew $(TDA_CLOCK_SKEW)

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TDA_FLOW)/padding.tcl
export POST_CTS_TCL           = $(TDA_FLOW)/cts_repair.tcl
export TDA_SHIFT_SDC          = $(TDA_ROOT)/constraints/tda_shift.sdc
export TDA_CLOCK_ROOT_BUFFER  = sky130_fd_sc_hd__clkbuf_8

# Slew margin in percent for the scan enable tree, which is repaired apart
# because both modes hold scan_en constant
export TDA_SCAN_ENABLE_SLEW_MARGIN = 20

# Margins in ns
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# Share of each layer's tracks held back in global routing, set from the
# congestion map of the global routes. The layers are used to 7 to 15%, and
# the routes overflowed by single tracks only, at the edges of the rear banks'
# channel and of front_line0, while the detailed routes came out clean, so
# little is held back.
export TDA_LAYER_ADJUSTMENTS = met1 0.15 met2 0.20 met3 0.10 met4 0.10
export PRE_GLOBAL_ROUTE_TCL  = $(TDA_FLOW)/route_layers.tcl

# Antennas are repaired in the hook, with a margin below the rule, after
# the scan enable tree
export SKIP_ANTENNA_REPAIR   = 1
export TDA_ANTENNA_DIODE     = sky130_fd_sc_hd__diode_2
export POST_GLOBAL_ROUTE_TCL = $(TDA_FLOW)/grt_repair.tcl
