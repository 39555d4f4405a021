# The tree builder finds a clock net's root by the first output pin of use SIGNAL, so the PLL's CLKOUT,
# which its abstract declares as a clock pin, would leave the core tree unbuilt (CTS-0122). The pin is a
# signal pin while the tree is built, and post_cts.tcl gives it back its use.
[[[[ord::get_db_block] findInst u_pll] getMaster] findMTerm CLKOUT] setSigType SIGNAL

# The tree builder puts the SRAMs on the partitions' tree, where they arrive long before the registers
# that their read data goes to. Their clock pins leave the tree here, and post_cts.tcl hangs each on the
# register tree beside it.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clocks $iterm
    $iterm disconnect
  }
}
utl::info FLW 991 "[llength $::sram_clocks] SRAM clock pins held out of the tree"

# The tree builder balances the PLL's reference pin against the reference registers' tree with a chain of
# delay buffers (seven sg13g2_buf_16 in run top-08), which delays the core clock in shift mode and broke
# hold at the PLL's control pins. The pin leaves the tree here, and post_cts.tcl puts it back on the
# port's net.
set ::pll_ref [[[ord::get_db_block] findInst u_pll] findITerm REF]
set ::pll_ref_net [$::pll_ref getNet]
$::pll_ref disconnect
utl::info FLW 992 "u_pll/REF held out of the tree of [$::pll_ref_net getName]"

# repeaters at the vertical channel's mouth
# The north partitions' inputs are reached up the vertical channel and along the horizontal one, about
# 1,660 um from the mouth, and the channels hold no rows. A shared line driven from the strip carried all
# four partitions' loads and both channel runs (u_smp_router.bus_q[2] at 721 fF against 600 at sign-off in
# run top-10), while the flow's estimate kept it under the repair's limit. Each net into u_part2 and u_part3
# gets a buffer in the strip's top rows under the mouth, which takes the north loads off the strip's driver.
source $::env(DESIGN_DIR)/floorplan_util.tcl
set block [ord::get_db_block]
lassign [partition_array_box] array_x0 array_y0 array_x1 array_y1
set part0_box [inst_box [find_macro demod_part *u_part0]]
set mouth_x [expr {[lindex $part0_box 2] + $::env(TOP_VERTICAL_CHANNEL) / 2.0}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set mouth_y [expr {$array_y0 - 3.0 * $row_height}]
set north_loads {}
foreach index {2 3} {
  set part [find_macro demod_part *u_part$index]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set driven_by_tie 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set driven_by_tie 1
      }
    }
    if {$driven_by_tie} continue
    set pin_name [string map {[ \\[ ] \\]} "[$part getName]/[[$iterm getMTerm] getName]"]
    dict lappend north_loads [$net getName] [get_pins $pin_name]
  }
}
set repeaters 0
dict for {net pins} $north_loads {
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $mouth_x $mouth_y] \
    -buffer_name channel_repeater_$repeaters -net_name channel_repeater_net_$repeaters
  incr repeaters
}
detailed_placement
utl::info FLW 993 [format "%d repeaters for the north partitions' inputs at the channel's mouth (%.2f, %.2f)" \
  $repeaters $mouth_x $mouth_y]
