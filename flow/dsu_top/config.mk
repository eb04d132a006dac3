export DESIGN_NAME = dsu_top
export PLATFORM = asap7

# SYNTHESIS
export SDC_FILE = constraints/dsu_top/flow.sdc
export CONSTRAINTS_SDC = constraints/dsu_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# The partition is hardened. Its RTL stays out of the top's netlist, and its
# views come from its own placed run.
# Yosys reads the SRAM views only to check the hierarchy before the partition
# is made a black box.
export SYNTH_BLACKBOXES = dsu_partition
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export PARTITION_RESULTS ?= build/flow/dsu_partition/results
export ADDITIONAL_LEFS = $(PARTITION_RESULTS)/dsu_partition.lef
export ADDITIONAL_GDS = $(PARTITION_RESULTS)/6_final.gds

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_RESULTS)/dsu_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_RESULTS)/dsu_partition_fast.lib

# FLOORPLAN
# Two rows of four partitions about the spine, with 10 um channels between the
# partitions and at the west and east edges, and 2.5 um at the north and south
# edges. The spine started at 65 um, from its wires. Global routing of the
# placed top overflowed there (132,956 in total, M2, M4 and M6 above 50%), so
# it is 90 um.
partition_die := $(shell sed -n 's/^export DIE_AREA = //p' flow/dsu_partition/config.mk)
export PARTITION_WIDTH = $(word 3,$(partition_die))
export PARTITION_HEIGHT = $(word 4,$(partition_die))
export CHANNEL = 10.0
export EDGE_MARGIN = 2.5
export SPINE_HEIGHT = 90.0
die_width := $(shell awk 'BEGIN { print 5 * $(CHANNEL) + 4 * $(PARTITION_WIDTH) }')
die_height := $(shell awk 'BEGIN { print 2 * $(EDGE_MARGIN) + 2 * $(PARTITION_HEIGHT) + $(SPINE_HEIGHT) }')
export DIE_AREA = 0 0 $(die_width) $(die_height)
# The core ends within a row of the partitions' north and south edges, on the
# row grid, so that place_macro finds them inside it. Rows above and below them
# would be cut by the macro halo, and the placer, which sees core area but not
# rows, would fill those strips with cells pulled toward the pins.
core_bottom := $(shell awk 'BEGIN { print int($(EDGE_MARGIN) / 0.27) * 0.27 }')
core_top := $(shell awk 'BEGIN { print $(die_height) - $(EDGE_MARGIN) + 0.54 }')
export CORE_AREA = 1.0 $(core_bottom) $(shell awk 'BEGIN { print $(die_width) - 1 }') $(core_top)
export PRE_FLOORPLAN_TCL = flow/scripts/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = flow/scripts/top_channels.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = flow/scripts/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PINS
export IO_PLACER_H = M4 M6
# Sample and L2 pins share 10 um channels, so they take every vertical layer
# and adjacent tracks.
export IO_PLACER_V = M3 M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL = flow/scripts/top_pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_post_global_place.tcl
export ASYNCHRONOUS_PORTS = rst_n hresetn tap_trst_n
export SLVT_LIMIT = 0.35
export POST_DETAIL_PLACE_TCL = flow/scripts/post_detail_place.tcl

# Repeaters on the north and south pins' nets can land over a partition, up to
# 105 um from the nearest row, so legalization may move cells that far.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 450}

# CLOCK TREE
export HOLD_SLACK_MARGIN = 5
export PRE_CTS_TCL = flow/scripts/top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/top_post_cts.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/scripts/layer_rc.tcl
