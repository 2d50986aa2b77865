# netlist copy with the scan data inputs of two flops exchanged

lassign $argv source copy first second

set file [open $source]
set text [read $file]
close $file

set pins [regexp -all -inline -indices {\.SCD\(([^)]*)\)} $text]
set nets {}
foreach {whole net} $pins {
    lappend nets $net
}
if {$second >= [llength $nets]} {
    puts stderr "$source has [llength $nets] scan data pins"
    exit 1
}

set first_range [lindex $nets $first]
set second_range [lindex $nets $second]
set first_net [string range $text {*}$first_range]
set second_net [string range $text {*}$second_range]

# the later pin first, so that the earlier range still holds
set text [string replace $text {*}$second_range $first_net]
set text [string replace $text {*}$first_range $second_net]

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "scan data pins $first and $second exchanged: [string trim $first_net] and [string trim $second_net]"
