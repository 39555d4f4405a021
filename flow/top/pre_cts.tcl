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
