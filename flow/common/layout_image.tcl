# Small layout picture of a database for the run records
read_db $::env(IMAGE_DB)
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
