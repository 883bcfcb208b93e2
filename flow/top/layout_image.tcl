# Layout picture of the placed top: the placement density over the floorplan
read_db $::env(IMAGE_DB)
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(IMAGE_FILE)
