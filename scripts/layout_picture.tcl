# Layout picture for the README

set odb $::env(PICTURE_ODB)
set png $::env(PICTURE_PNG)
puts "picture: reading $odb"
read_db $odb

# Render without supplies, 0.25 um a pixel by default, the coarsest that still draws the cells;
# a routed layout reads at 0.3 um a pixel (at 0.5 nothing is drawn)
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $png
puts "picture: wrote $png"
