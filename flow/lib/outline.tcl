# Usage: tclsh outline.tcl AREA_UM2 UTILIZATION BAND_UM STRIP_UM
lassign $argv area utilization band strip
set row 3.78
set site 0.48

# W * H = area / utilization with W = H + band + strip - 30 um
set need [expr {$area / $utilization}]
set extra [expr {$band + $strip - 30.0}]
set height [expr {(-$extra + sqrt($extra * $extra + 4.0 * $need)) / 2.0}]
set rows [expr {int(ceil($height / $row))}]
set height [expr {$rows * $row}]
set sites [expr {int(ceil(($height + $extra) / $site))}]
set width [expr {$sites * $site}]

puts [format "area %.0f um2 at %.2f needs %.0f um2" $area $utilization $need]
puts [format "outline %.2f x %.2f um (%d sites, %d rows), %.2f %% at the freeze" \
  $width $height $sites $rows [expr {100.0 * $area / ($width * $height)}]]
