# tclsh tools/drop_port.tcl IN OUT PORT
# turns an output of a flat netlist into a wire, for an equivalence check that leaves it out
lassign $argv source target port
set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
if {![regsub "(\[(,\]\\s*)(\\\\?$port)\\s*," $header {\1} header] &&
    ![regsub ",\\s*(\\\\?$port)\\s*\\)" $header ")" header]} {
    error "$port is not in the port list of $source"
}
set body [string range $text $header_end+1 end]
if {![regsub "\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+(\\\\?$port)\\s*;" $body "\n\\1wire\\2 \\3;" body]} {
    error "$port is not declared as an output in $source"
}

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
