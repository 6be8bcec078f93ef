# Abstract with one cache pin moved to the south edge

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# find the pin's block in the abstract
set pin {dc_rresp_data[0]}
set start [string first "  PIN $pin\n" $text]
set end [string first "  END $pin\n" $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
  error "no pin $pin in $source"
}
set block [string range $text $start $end]
if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $block rect x1 y1 x2 y2]} {
  error "no shape of $pin in $source"
}

# put its shape against the die's lower edge, same layer and size
set moved [format "RECT  %s 0 %s %.3f ;" $x1 $x2 [expr {$y2 - $y1}]]
set block [string map [list $rect $moved] $block]
set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$block[string range $text [expr {$end + 1}] end]
close $channel
puts "faults: $pin moved from y $y1 to the south edge in $target"
