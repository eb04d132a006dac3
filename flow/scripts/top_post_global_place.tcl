source flow/scripts/top_regions.tcl
source flow/scripts/top_enable_cone.tcl
source scripts/scan_stitch.tcl
