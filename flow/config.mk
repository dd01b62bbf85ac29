# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = orcas_epc
export DESIGN_NICKNAME = orcas_epc

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export NUM_CORES ?= 4

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Placement and repair must also see the shift paths, so the flow reads the
# functional constraints with scan_en left free.
export FLOW_SCAN_ENABLE_FREE = 1

export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# The platform's adder map puts every full adder on a weak FAx1 or HAxp5
# cell, too slow at 1 GHz. ABC maps them instead, and carries take the
# Kogge-Stone network.
export ADDER_MAP_FILE =
export SYNTH_OPERATIONS_ARGS = -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -booth

# MACROS
MACRO_MASTERS = fakeregfile_128x64 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(LIB_DIR)/$(master).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_m8.tcl

# M9 straps in pairs, 2.0 um wide with 1.0 um between them, VSS centred at
# the offset from the core's west edge and VDD beside it. The macro
# placement puts one whole pair across every macro, so it reads the straps
# from here as the power grid does. At an offset of 1.2 um two whole VSS
# straps lie over each dose macro on the west edge, the worst point of the
# VSS drop (runs/11). M8 straps of 0.22 um lie over the rails, 0.05 um apart.
export POWER_STRAP_WIDTH = 2.0
export POWER_STRAP_SPACING = 1.0
export POWER_STRAP_PITCH = 6.0
export POWER_STRAP_OFFSET = 1.2
export POWER_M8_WIDTH = 0.22

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location on the first placement, so that the pin
# placement and the timing-driven placement after it see the chain nets, and
# the flow buffers the scan ports with the others.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Repair adds buffers with their supply pins open.
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# CLOCK TREE
# A trunk buffer at the clk pin, the stock builder's root near the core
# centre and its tree of SLVT buffers down to the clock gates and the
# ungated registers. Gates are split so that each drives at most 16
# registers with no tree below it. Timing is repaired after the SDC is read
# again on the built tree, so that port budgets count from the mean clock
# arrival.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# The builder's sinks are clustered in groups of 30 within 50 um, its own
# choice for release 1.1, and its branches carry a buffer at
# least every 60 um. On the placement with spares the builder's search chose
# groups of 20 and fed the west registers and the dose macros from buffers
# 102 to 123 um away, which put the dose macros' clock at 351.8 ps after
# routing (route_80e58c1, runs/17). At the tree stage the estimate of
# insertion fell from 381.5 ps to 362.8 ps with the clustering and to
# 349.8 ps with the buffer distance as well (343.2 ps for release 1.1).
# The POST_CTS hook then rebuilds the tree of the ungated registers, which
# these settings left with branch nets of up to 144 um (runs/19).
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_repair.tcl
export FLOW_SDC_FILE := $(PROJECT_DIR)/constraints/func.sdc

# Hold is repaired to 10 ps beyond the check at both corners. A margin of
# 20 ps took 14,900 hold buffers, most of them on scan shift paths between
# neighbouring flops. At 10 ps, with each SRAM clocked by its own buffer,
# it took 7,700.
export HOLD_SLACK_MARGIN = 10

# ROUTING
# The hook sets the layers' capacity, the clock layers and the clock nets'
# rule.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/routing.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/routing_post.tcl

# The router reaches one CLK access point of the clock gates by a VIA12
# 20.5 nm corner to corner from the pin's own V1, under the deck's 23 nm
# (V1.S.2) and over the technology LEF's rule. A V1 keep-out stands there
# while the router runs.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_keepout.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_keepout_remove.tcl

# FINAL REPORT
# ECO on the routed design by swaps between LVT and SLVT twins, for hold,
# slew and setup, which move no wire (the hook writes 6_1_fill.odb again).
export POST_DENSITY_FILL_TCL = $(FLOW_SCRIPTS)/eco_vt.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
