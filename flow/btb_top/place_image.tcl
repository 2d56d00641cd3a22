# btb_top placement picture

read_db $::env(IMAGE_DB)

# Draw the whole die with the cells visible
# The GUI leaves out cells smaller than about a pixel, so the top needs about 4 pixels a micron.
puts "image: writing $::env(IMAGE_FILE)"
save_image -width 880 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(IMAGE_FILE)
