# a level's extracted parasitics at the capacitance of one corner
# The kit's extraction rules hold one corner. Sign-off times slow with the maximum RC and fast with the
# minimum, which are the flow's extraction with its capacitance at 1.12 and 0.88 times (the C_UNIT line of
# sign-off's parasitics in runs part-08 and top-10, whose bodies equal the flow's SPEF). The copy differs
# from the SPEF in that line alone, and is written again only when the source is newer.
proc corner_spef {spef corner folder} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  if {$scale == 1.0} {
    return $spef
  }
  file mkdir $folder
  # named after the whole path, since both levels' SPEFs are called 6_final.spef
  set stem [string trim [string map {/ _} [file rootname [file normalize $spef]]] _]
  set copy [file join $folder ${stem}_$corner.spef]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $spef]} {
    return $copy
  }
  set source [open $spef]
  set target [open $copy.part w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $target [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
      set scaled 1
      break
    }
    puts $target $line
    if {[string match "\*NAME_MAP*" $line] || [string match "\*D_NET*" $line]} break
  }
  if {!$scaled} {
    close $source
    close $target
    file delete $copy.part
    error "$spef has no *C_UNIT line in its header"
  }
  fcopy $source $target
  close $source
  close $target
  file rename -force $copy.part $copy
  return $copy
}
