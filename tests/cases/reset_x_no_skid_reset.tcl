# copy of the rtl whose sample input skid buffer count has no reset, which leaves smp_ready unknown
# usage: tclsh reset_x_no_skid_reset.tcl RTL_DIR COPY_DIR
lassign $argv source copy
file mkdir $copy
foreach path [glob [file join $source *.v]] {
  file copy -force $path $copy
}

set path [file join $copy smp_in.v]
set channel [open $path]
set text [read $channel]
close $channel

set reset "  always @(posedge clk or negedge rst_n)\n    if (!rst_n)\n      count <= 2'd0;\n    else\n      count <= count_next;\n"
set plain "  always @(posedge clk)\n    count <= count_next;\n"
if {[string first $reset $text] < 0} {
  puts stderr "smp_in.v: reset of count not found"
  exit 1
}
set channel [open $path w]
puts -nonewline $channel [string map [list $reset $plain] $text]
close $channel
