# Nyssa-BMU top level settings

include flow/common/platform.mk

export DESIGN_NAME = nyssa_bmu
export DESIGN_NICKNAME = nyssa_bmu
export NUM_CORES = 4
export TOP_FLOW = $(abspath flow/nyssa_bmu)

# Sources
export VERILOG_FILES ?= $(shell python3 flow/nyssa_bmu/rtl_files.py)
export SDC_FILE = constraints/nyssa_bmu.sdc
export SYNTH_BLACKBOXES = band_slice
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# Partition views
# The top is read against the slice's abstract and slow Liberty, so both must exist before the top's netlist
# is loaded into a database.
BAND_SLICE_VIEWS ?= build/band_slice/views
export ADDITIONAL_LEFS = $(wildcard $(BAND_SLICE_VIEWS)/band_slice.lef)
export ADDITIONAL_LIBS = $(wildcard $(BAND_SLICE_VIEWS)/band_slice_slow.lib)

# Timing corners
# Every stage after synthesis times the slow and the fast corner together, each with the slice's own view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(BAND_SLICE_VIEWS)/band_slice_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(BAND_SLICE_VIEWS)/band_slice_fast.lib)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl
export HOLD_SLACK_MARGIN = 10

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/partitions.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/rail_blockages.tcl
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# Placement
# The lower row's capture nets are driven from the hub and run through the column channels. The
# channel-feed layout of capture_feed.tcl, which sets the pin registers FIRM beside their pins and feeds
# the lower row from the foot of the column channels, routed worse (runs/nyssa_bmu_closure.rst), so it
# runs only with NYSSA_BMU_CAPTURE_FEED=1 and a build folder of its own.
NYSSA_BMU_CAPTURE_FEED ?= 0
ifeq ($(NYSSA_BMU_CAPTURE_FEED),1)
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/capture_feed.tcl
endif
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/placed_report.tcl
export PLACE_DENSITY = 0.55
export TOP_SCAN_CORE_CHAIN = 4
export TOP_SCAN_REPORT_CHAIN = 5

# Clock tree
# The tree builder balances the top's own clock gates against the free registers with delay buffers. The
# slice gates stay out of the tree (PRE_CTS_TCL) and get an early branch after it.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L

# The stock repair after the tree would run against the SDC as placed, so the post-tree script builds the
# early and late branches, reads the SDC again and repairs both corners itself.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export NYSSA_BMU_SDC = $(abspath constraints/nyssa_bmu.sdc)
# scan_en stays free in every stage, so that placement buffers its 5,900 loads. Held at 0, its net reached
# global routing unbuffered.
export NYSSA_BMU_SCAN_EN_FREE = 1
export NYSSA_BMU_SLICE_VIEWS = $(abspath $(BAND_SLICE_VIEWS))

# Routing
# The floorplan stores the platform's layer adjustment in the database, so the lower one is set again
# right before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_report.tcl

# Finishing
# The partition's GDS is merged into the top's, so the GDS stage needs the routed slice.
BAND_SLICE_GDS ?= build/band_slice/results/asap7/band_slice/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(BAND_SLICE_GDS))
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
