# Minke-VXU timing views

source [file join [file dirname [info script]] lib.tcl]
set corner $::env(CORNER)
set_thread_count $threads
read_libraries $corner
read_db $build_dir/$::env(FINAL).odb
add_repair_flavor $corner
set ::clock_tree_built 1
read_constraints func

# Drop the clock ports' drivers
# A driving cell on a clock port would count its delay into every arc of the view.
set_input_transition 0 [get_ports {clk apb_pclk}]

# Extract and write the view
# Each corner takes a session of its own, since a session with several corners gives every view the slow clock-to-output.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"
