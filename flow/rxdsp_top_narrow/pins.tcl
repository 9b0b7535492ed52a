# ABOVE LANE PINS
# A port wired straight to a lane's north pin sits on the north edge above that pin, on
# the nearest free track, so that the wire only crosses the band
foreach name [port_names $above_lane_ports] {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set pin_x ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set box [$iterm getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {$pin_x eq ""} continue
  set pattern [string map {[ \\[ ] \\]} $name]
  set placed [place_pin_row north $pin_layer_vertical [list [list $pattern]] [expr {$pin_x - 0.01}] $north_pin_pitch \
    [expr {$pin_x + 20.0}] $placed]
}

# PAIRS
# Each pair's group is centred on its lane
set pair 0
foreach lane $lanes {
  set name [string index [$lane getName] end]
  set groups [string map [list PAIR $name] $pair_pin_groups]
  set count [llength [port_names [concat {*}$groups]]]
  set lane_centre [expr {[microns [[$lane getBBox] xMin]] + $lane_width / 2}]
  set start [expr {$lane_centre - $count * $north_pin_pitch / 2}]
  set placed [place_pin_row north $pin_layer_vertical $groups $start $north_pin_pitch \
    [expr {$lane_centre + $lane_width / 2}] $placed]
}

# CENTRE SLICE
set count [llength [port_names [concat {*}$centre_pin_groups]]]
set start [expr {$centre - $count * $north_pin_pitch / 2 - 20.0}]
set placed [place_pin_row north $pin_layer_vertical $centre_pin_groups $start $north_pin_pitch \
  [expr {$centre + $lane_width / 2}] $placed]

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
