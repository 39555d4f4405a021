# constant inputs share their tie cells
# The floorplan gives every constant input a tie cell of its own: in run part-17, 1,568 ties for 1,577 inputs,
# 1,088 of them the reset inputs of flip-flops without a reset and 441 the memories' unused test inputs,
# 11,380 um2 in all. Once placed, the ties that lie in one square of PART_TIE_SQUARE um give their inputs to
# the first of them by name, up to the Liberty's default fanout limit of 8 a tie, and the others are
# removed. A tie that drives a port is left alone. On part-17's placement this keeps 355 ties.
proc share_ties {master_name pin_name square limit} {
  set block [ord::get_db_block]
  set side [ord::microns_to_dbu $square]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend ties [list [$inst getName] $inst]
    }
  }
  set groups {}
  foreach entry [lsort -index 0 $ties] {
    set inst [lindex $entry 1]
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    lassign [$inst getLocation] x y
    dict lappend groups "[expr {$x / $side}] [expr {$y / $side}]" $inst
  }
  set removed 0
  dict for {square_key members} $groups {
    set keeper ""
    foreach inst $members {
      set net [[$inst findITerm $pin_name] getNet]
      set inputs [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $pin_name]]
      if {$keeper ne ""} {
        set keeper_net [[$keeper findITerm $pin_name] getNet]
        set room [expr {$limit - ([llength [$keeper_net getITerms]] - 1)}]
        if {[llength $inputs] <= $room} {
          foreach iterm $inputs {
            $iterm disconnect
            $iterm connect $keeper_net
          }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed
          continue
        }
      }
      set keeper $inst
    }
  }
  utl::info FLW 1150 "$master_name: [llength $ties] ties, $removed removed by sharing"
  return $removed
}
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  share_ties $master $pin $::env(PART_TIE_SQUARE) 8
}

# scan_en and rst_n reach every flip-flop, and repair_design leaves their trees of buf_1 too weak for the
# 5.0 ns that the port budget leaves, so setup is repaired once here instead of only after the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max
