# cerredo_cfr on ASAP7, settings of OpenROAD-flow-scripts

CFR_HOOKS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CFR_ROOT := $(patsubst %/,%,$(dir $(CFR_HOOKS)))

export DESIGN_NAME = cerredo_cfr
export DESIGN_NICKNAME = cerredo_cfr
export PLATFORM = asap7

# Libraries
# LVT is the base flavour and gives flops, clock buffers, taps and fill. SLVT
# is offered to repair for late paths only. The memories have one typical view,
# which both corners read.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACROS = fakeram_256x64 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform sets this list after the design's settings, so it is overridden
# here. DFFHQx4 has no scan twin, and scan flops and clock gates only come from
# the netlist and the scan swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDFL*_ASAP7_75t_* ICG*_ASAP7_75t_* \
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

export SDC_FILE = $(CFR_ROOT)/constraints/cerredo_cfr_flow.sdc

# Floorplan
# The core starts at 62 % utilisation of the scan netlist with the spare
# cells, 1.6:1 with the long side east-west, 2.16 um inside the die. The flow
# sizes it from the synthesised netlist, before the scan swap adds about
# 2,030 um2 of scan flops and the spare groups about 250 um2, so it is given
# 58.7 % of that netlist (floorplan document, "Core size").
export CORE_UTILIZATION = 58.7
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2.16

# Rows stop this far from every macro edge. A fakeram_256x64 brings its 139
# signal pins out on M4 at 0.288 um pitch along one 42 um edge, and 2 um
# leaves 55 M3 tracks beside that edge for the vias that take them off,
# clear of the cell rails.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACEMENT_TCL = $(CFR_HOOKS)/macro_place.tcl
export IO_CONSTRAINTS = $(CFR_HOOKS)/pins.tcl
export PRE_FLOORPLAN_TCL = $(CFR_HOOKS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(CFR_HOOKS)/scan_swap.tcl
export PDN_TCL = $(CFR_HOOKS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.68

# Electrical repair
# Repair aims 15% inside the slew and capacitance limits. Routed wires came
# out up to 5% slower than the placement estimate on the scan enable tree,
# which the repair had left at the 320 ps limit.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export PRE_DETAIL_PLACE_TCL = $(CFR_HOOKS)/place_repair.tcl

# Spare cells
# Placed on the legal placement, then the logic is legalised around them.
export POST_DETAIL_PLACE_TCL = $(CFR_HOOKS)/spares.tcl

# Clock tree
# The stage's own repair is skipped and done in the hook once the constraints
# have been read again with the tree built. The flow unsets SDC_FILE before
# the hook runs, so the hook finds the constraints under CFR_SDC. The scan
# chains are stitched in the same hook, from the leaf nets of the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CFR_HOOKS)/cts_post.tcl
export CFR_SDC := $(SDC_FILE)
export CFR_SKEW_SCHEDULE := $(CFR_ROOT)/constraints/skew_schedule.tsv

# The constraints that the flow writes between stages lose the on-chip
# variation derates, so the stages that time after the tree read them again.
export CFR_DERATES := $(CFR_ROOT)/constraints/cerredo_cfr_derates.sdc

# Hold is repaired at both corners, after the tree and at global routing, at
# the ends that miss this margin only. The margin is derived in the clocking
# document, under hold margins.
export HOLD_SLACK_MARGIN = 5

# Global routing
# The macro clocks' leaf buffers are sized again on the global routes.
export PRE_GLOBAL_ROUTE_TCL = $(CFR_HOOKS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(CFR_HOOKS)/grt_schedule.tcl

# Clock ECO
# The stage also times the macro clock pins' slew at the typical corner, which
# the Makefile adds as a third corner for this stage alone.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Routing
# M8 and M9 carry only power, and the platform gives them no resistance, which
# stops the final drop analysis; the hook sets it. The memories have no
# layout in the kit and stay empty cells in the GDS.
export PRE_FINAL_REPORT_TCL = $(CFR_HOOKS)/final_report_pre.tcl
export GDS_ALLOW_EMPTY = fake.*
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
