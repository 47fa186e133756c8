set path build/flow/8_final.v
set file [open $path]
set text [read $file]
close $file

# scan input of the first scan flop, left open
if {![regexp -indices {\mSDF\w*\s+(\\\S+|\w+)\s*\([^;]*?\.SI\(\s*(\\\S+|[^()\s]+)\s*\)} $text -> name net]} {
  error "no scan flop in $path"
}
puts "[string range $text {*}$name] loses [string range $text {*}$net] on its scan input"
set text [string replace $text {*}$net scan_cut]

# the open net is declared with the module's wires
regexp -indices {\mmodule\s+tpd\M[^;]*;} $text header
set text [string replace $text [lindex $header 1] [lindex $header 1] ";\n  wire scan_cut;"]

set file [open $path w]
puts -nonewline $file $text
close $file
