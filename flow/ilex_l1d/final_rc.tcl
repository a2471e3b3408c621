# -----------------------------------------------------------------------------
# final_rc.tcl : M8 and M9 resistance for the drop analysis
# -----------------------------------------------------------------------------

# Values of the platform's extraction rules, per square
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
