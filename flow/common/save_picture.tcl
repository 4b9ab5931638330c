# Layout picture

# Write a PNG of a database with the supply nets hidden, so that macros,
# cells and pins stand out. Run it with QT_QPA_PLATFORM=offscreen and with
# PICTURE_DB and PICTURE_PNG set, and PICTURE_WIDTH in pixels if not 900.
read_db $::env(PICTURE_DB)

set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900 }]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
puts "save_picture: $::env(PICTURE_PNG)"
