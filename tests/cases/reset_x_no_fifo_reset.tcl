# copy of the rtl whose register fifo pointers have no reset, which leaves the partition's smp_credit unknown
# usage: tclsh reset_x_no_fifo_reset.tcl RTL_DIR COPY_DIR
lassign $argv source copy
file mkdir $copy
foreach path [glob [file join $source *.v]] {
  file copy -force $path $copy
}

set path [file join $copy reg_fifo.v]
set channel [open $path]
set text [read $channel]
close $channel

set reset "  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= {(DEPTH_LOG2 + 1){1'b0}};
      read_pointer <= {(DEPTH_LOG2 + 1){1'b0}};
    end else begin
"
set plain "  always @(posedge clk) begin
"
if {[string first $reset $text] < 0} {
  puts stderr "reg_fifo.v: reset of the pointers not found"
  exit 1
}
set channel [open $path w]
puts -nonewline $channel [string map [list $reset $plain] $text]
close $channel
