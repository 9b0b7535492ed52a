source $::env(FLOW_LIB)/setup.tcl
source $flow_dir/lib/report.tcl
source [file join [file dirname [info script]] metal.tcl]

# The spliced layout as the final database of the level, under the fill stage's name
# too, which the view and hand-off scripts read
read_physical
read_def $results/final.def
set block [ord::get_db_block]
check_placement
check_antennas -report_file $results/eco2.antenna.rpt
write_db $results/final.odb
write_db $results/12_fill.odb
write_verilog $results/final.v

# NEW WIRES
set channel [open $results/eco2_nets.txt]
set routed [split [string trim [read $channel]] "\n"]
close $channel
set upper 0
foreach name $routed {
  set net [find_net $name]
  set layers [wire_layers $net]
  puts "eco2: routed $name on [join $layers { }]"
  if {[llength [upper_layers_of $net]]} {
    incr upper
  }
}
puts "eco2: [llength $routed] nets routed again, $upper of them with shapes above Metal3"

# TIMING OF THE CHANGED ENDS
# Extracted wires at both corners, func and shift
set clock_tree_built 1
read_timing $repair_corners
read_constraints extracted $repair_corners
proc through_slacks {mode} {
  foreach corner $::repair_corners {
    foreach delay {max min} {
      set worst 1e9
      set where ""
      foreach name $::routed {
        set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -scene $corner -group_path_count 1]
        foreach path $paths {
          if {[get_property $path slack] < $worst} {
            set worst [get_property $path slack]
            set where $name
          }
        }
      }
      puts [format "eco2: %s %s %s worst slack through the routed nets %.3f ns (%s)" $mode $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] $worst $where]
    }
  }
}

through_slacks func
report_summary eco2_func

regsub {\.func\.sdc$} $::env(SDC_FILE) .shift.sdc shift_sdc
set_mode shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
through_slacks shift
report_summary eco2_shift

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final_nominal.spef
foreach corner $repair_corners {
  corner_spef $results/final_nominal.spef $corner $results/final_$corner.spef
}
file delete $results/final_nominal.spef
