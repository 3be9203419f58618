# Minke-VXU layout picture

source [file join [file dirname [info script]] lib.tcl]
set stage $::env(STAGE)
open_stage $stage
file mkdir $report_dir

# Draw the cells and signal wires, without the power grid
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/$stage.png
puts "picture: wrote $report_dir/$stage.png"
