# -----------------------------------------------------------------------------
# place_repair.tcl : setup repair of the placed top
# -----------------------------------------------------------------------------

# Setup is repaired once the cells are legal, so that the placed slack shows
# what is left for the RTL. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 960 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
