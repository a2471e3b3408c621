# -----------------------------------------------------------------------------
# ilex_l1d-950_func.sdc : top-level constraints, functional mode
# -----------------------------------------------------------------------------

# Functional mode holds the scan enable low, so shift paths are not timed.
set_case_analysis 0 [get_ports scan_en]

source constraints/ilex_l1d-950_flow.sdc
