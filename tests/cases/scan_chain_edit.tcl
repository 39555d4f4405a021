# copy of a netlist with one scan chain cut or one flop taken out of it
# usage: tclsh scan_chain_edit.tcl cut|skip NETLIST COPY
# With cut, the scan input of a flop in the middle of the netlist is tied low, so nothing passes it. With
# skip, that flop takes the scan input of the flop before it, so its chain is one flop shorter.
lassign $argv edit source copy
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# scan flops whose scan input is the output of another one
set flops {}
set current ""
set index 0
foreach line $lines {
  if {[regexp {^\s*sg13g2_sdf\w+\s+(\S+)} $line -> name]} {
    set current $name
  }
  if {$current ne ""} {
    if {[regexp {\.Q\((.*?)\s*\)} $line -> net]} {
      set output($net) $current
    }
    if {[regexp {\.SCD\((.*?)\s*\)} $line -> net]} {
      set scan_input($current) [list $net $index]
      lappend flops $current
    }
    if {[string match {*);} $line]} {
      set current ""
    }
  }
  incr index
}
set linked [lmap flop $flops {
  if {![info exists output([lindex $scan_input($flop) 0])]} continue
  set flop
}]
if {[llength $linked] == 0} {
  puts stderr "$source: no scan flop fed by another"
  exit 1
}

set victim [lindex $linked [expr {[llength $linked] / 2}]]
lassign $scan_input($victim) net line_index
set previous $output($net)
switch -- $edit {
  cut { set replacement "1'b0" }
  skip { set replacement [lindex $scan_input($previous) 0] }
  default {
    puts stderr "unknown edit $edit"
    exit 1
  }
}
set line [lindex $lines $line_index]
set lines [lreplace $lines $line_index $line_index [string map [list ".SCD($net" ".SCD($replacement"] $line]]
puts "$edit: $victim, scan input $net from $previous, now $replacement"

set channel [open $copy w]
puts -nonewline $channel [join $lines \n]
close $channel
