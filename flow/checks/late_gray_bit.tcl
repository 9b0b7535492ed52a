# Bit 2 of lane b's skew FIFO pointer reaches its synchronizer 1.5 ns late
set sink [get_pins -hierarchical {*u_align*u_sync_write_pointer_b*sync_stage1\[2\]*/D}]
set ends [find_timing_paths -to $sink -path_delay max]
set points [get_property [lindex $ends 0] points]
set driver [get_property [lindex $points end-1] pin]
set_assigned_delay -net -from $driver -to $sink 1.5
puts "late bit: [get_full_name $driver] to [get_full_name $sink] takes 1.5 ns"
