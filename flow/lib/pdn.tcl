# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach {layer width pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_boundary
}
foreach pair $core_connects {
  add_pdn_connect -grid core -layers $pair
}

# MACRO GRIDS
foreach master $macro_masters {
  define_pdn_grid -macro -name $master -cells $master -halo {2 2 2 2} -voltage_domains CORE
  foreach {layer width pitch offset} $macro_straps {
    add_pdn_stripe -grid $master -layer $layer -width $width -pitch $pitch -offset $offset
  }
  foreach pair $macro_connects {
    add_pdn_connect -grid $master -layers $pair
  }
}

pdngen

# Rails and SRAM straps that end on the die edge become pin shapes as well. Only the
# supply pin layer stays, so that the level above sees one set of supply pins.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $supply_pin_layer} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      if {[llength $kept]} {
        set pin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus FIRM
      }
    }
  }
}
