# Layout picture

source flow/settings.tcl

# Read the layout
read_kit_views
set stage [env_or STAGE 3_place]
read_def $results/$stage.def

# Draw cells, their density and congestion
file mkdir $results/pictures
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double(max([$die dx], [$die dy])) / [[ord::get_db_block] getDbUnitsPerMicron] / $picture_pixels}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/pictures/$stage.png
save_image -resolution $resolution -display_option {{Heat Maps/Placement Density} true} \
  $results/pictures/${stage}_density.png
save_image -resolution $resolution -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $results/pictures/${stage}_congestion.png
puts "Pictures of $stage in $results/pictures"
