# Placement and congestion pictures

read_db $::env(IMAGE_ODB)
set prefix $::env(IMAGE_PREFIX)

# Placement: cells, memories, channel limits and pins, without wires or the power grid
save_image -width 2400 \
  -display_option {Nets/* false} \
  -display_option {Misc/Instances/Names false} \
  ${prefix}_placement.png

# Routing congestion estimated from the placed pins
save_image -width 2400 \
  -display_option {Nets/* false} \
  -display_option {Layers/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  ${prefix}_congestion.png
puts "Pictures: ${prefix}_placement.png ${prefix}_congestion.png"

# Whole layout with signal wires, without the power grid
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  ${prefix}_layout.png
puts "Picture: ${prefix}_layout.png"
