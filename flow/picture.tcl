set flow_dir [file dirname [file normalize [info script]]]
set layout_views_only 1
source $flow_dir/platform.tcl
read_def $::env(PICTURE_DEF)

# cells, macros and fences, without the supply straps that would hide them
# the viewer leaves out cells under about a pixel, so the picture is drawn large and scaled down
set picture $::env(PICTURE_PNG)
set large [file rootname $picture].large.png
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $large
exec convert $large -resize 800x -colors 64 -strip $picture
file delete $large
