# -----------------------------------------------------------------------------
# layout_image.tcl : small picture of the routed top
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(IMAGE_PAIR_LEF)
read_def $::env(IMAGE_DEF)

# Cells, macros and signal wires; the supply mesh is left out
save_image -resolution 0.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} \
  -display_option {Layers/V8 false} \
  $::env(IMAGE_PNG)
