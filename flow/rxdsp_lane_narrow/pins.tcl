# NORTH
set north_start [expr {$column_east + $macro_halo + 2.0}]
set placed [place_pin_row north Metal4 $north_pin_groups $north_start $north_pin_pitch [expr {$die_width - 2.0}]]

# SOUTH
set placed [place_pin_row south Metal4 {afe_phase* smp afe_adc*} $south_pin_start $south_pin_pitch $die_width $placed]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [lrange $unplaced 0 9]"
}
