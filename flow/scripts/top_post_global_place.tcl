source flow/scripts/top_regions.tcl
source scripts/scan_stitch.tcl
