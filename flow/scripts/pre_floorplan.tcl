# CELL SELECTION
# The floorplan's own timing repair runs before any stage sets the list.
set_dont_use $::env(DONT_USE_CELLS)

# SCAN MARKERS
# The chain markers are buffers with one load until the chains are stitched, so
# keep the floorplan's repair and the placer's buffer removal off them.
foreach marker [get_cells -quiet -hierarchical {*u_scan_head_* *u_scan_tail_*}] {
    set_dont_touch $marker
}
