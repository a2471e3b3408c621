# -----------------------------------------------------------------------------
# layout_image.tcl : small picture of the routed bank pair
# -----------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, memories and signal wires; supply straps and fill stay hidden
save_image -resolution 0.3 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_PNG)
