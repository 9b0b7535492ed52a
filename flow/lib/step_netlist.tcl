source [file join [file dirname [info script]] setup.tcl]

read_db $results/12_fill.odb
set out $::env(HANDOFF_DIR)/netlist

# Fill cells have no signal pin and no logic, so the netlist without supplies leaves them
# out. The netlist with supplies keeps every instance of the layout.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "netlist: left out of $design.v: [lsort $physical]"

write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v
