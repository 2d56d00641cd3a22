# Placement picture

read_db $::env(IMAGE_DB)

# Show cells, memories and pins without the grid
puts "image: writing $::env(IMAGE_FILE)"
save_image -width 400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  $::env(IMAGE_FILE)
