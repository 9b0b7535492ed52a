# Pins in a row along the south or north edge, on the upright pin layer's tracks. Each
# group's ports go in the order given, bus bits by index, one pitch apart from start,
# stepping over the spans where a supply strap's via stack meets the edge. Returns the
# x after the last pin.
proc sorted_ports {pattern} {
  set names [port_names [list $pattern]]
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[([0-9]+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[([0-9]+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
  }}} $names
}

proc excluded_spans {edge} {
  set spans {}
  foreach {flag span} [strap_exclusions [list $edge]] {
    regexp {^[a-z]+:([0-9.]+)-([0-9.]+)$} $span -> from to
    lappend spans [list $from $to]
  }
  return $spans
}

proc place_pin_row {edge layer groups start pitch limit {placed_names {}}} {
  set tracks [track_step $layer]
  set spans [excluded_spans $edge]
  set y [expr {$edge eq "south" ? 0.36 : $::die_height - 0.36}]
  set x [expr {ceil($start / $tracks - 1e-6) * $tracks}]
  set placed 0
  foreach group $groups {
    foreach pattern $group {
      foreach name [sorted_ports $pattern] {
        if {$name in $placed_names} continue
        while {1} {
          set clear 1
          foreach span $spans {
            lassign $span from to
            if {$x >= $from - 0.1 && $x <= $to + 0.1} {
              set clear 0
              set x [expr {ceil(($to + 0.2) / $tracks) * $tracks}]
            }
          }
          # Two tracks from any pin placed before on this edge
          foreach used [expr {[info exists ::pin_row_used($edge)] ? $::pin_row_used($edge) : {}}] {
            if {abs($x - $used) < 2 * $tracks - 1e-6} {
              set clear 0
              set x [expr {$used + 2 * $tracks}]
            }
          }
          if {$clear} break
        }
        if {$x > $limit} {
          error "pins: no room for $name on the $edge edge before [format %.2f $limit] um"
        }
        place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] $y] -pin_size {0.2 0.72}
        lappend ::pin_row_used($edge) $x
        lappend placed_names $name
        incr placed
        set x [expr {$x + $pitch}]
      }
    }
  }
  puts "floorplan: $placed pins on the $edge edge from [format %.2f $start] to [format %.2f [expr {$x - $pitch}]] um"
  return $placed_names
}
