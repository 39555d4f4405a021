# supply pins on TopMetal1 alone, since pdngen also makes pins of the rails and memory straps that touch the die edge
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $shapes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer {*}$shape
    $bpin setPlacementStatus FIRM
  }
}

# every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      utl::warn FLW 911 "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 912 "$unconnected supply pins are unconnected"
}

# every grid reaches its pins and cells
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
