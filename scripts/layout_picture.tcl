# Layout picture for the README

set odb $::env(PICTURE_ODB)
set png $::env(PICTURE_PNG)
puts "picture: reading $odb"
read_db $odb

# Render without supplies, 0.25 um a pixel, the coarsest that still draws the cells
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $png
puts "picture: wrote $png"
