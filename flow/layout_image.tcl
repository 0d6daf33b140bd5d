# Draws the database at 0.1 um a pixel, where every cell shows, and scales the picture down, since the
# viewer leaves out cells smaller than a pixel. Supply nets are hidden so that cells and signal wires show.
read_db $::env(DATABASE)
set full [file rootname $::env(IMAGE)]_full.png
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $full
exec klayout -zz -r $::env(FLOW_DIR)/shrink_image.py -rd source=$full -rd target=$::env(IMAGE) -rd width=800
file delete $full
