# -----------------------------------------------------------------------------
# layout_image.tcl : placement picture of the routed bank pair
# -----------------------------------------------------------------------------

# Libraries and layout
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Placement only
# Every net class is turned off, not just the wire shapes, because the port
# and supply pin shapes follow the net visibility. Instance pins and
# obstructions are off so that the memories show as outlines, and the detailed
# view is on because cells smaller than a pixel are otherwise skipped.
save_image -resolution 0.3 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Reset false} \
  -display_option {{Nets/Tie off} false} \
  -display_option {Nets/Scan false} \
  -display_option {Nets/Analog false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_PNG)
