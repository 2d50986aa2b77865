package require json
lassign $argv report_path changes_path

set file [open $report_path]
set report [json::json2dict [read $file]]
close $file

# exit 0 (equal) or 1 (differences, every one refuted) is read; any other verdict stops
set code [dict get $report exit_code]
if {$code ni {0 1}} {
    puts stderr "comparison ended with exit $code ([dict get $report verdict]), so the changed points are not proved"
    exit 1
}
if {$code == 1} {
    set diagnosis [dict get $report diagnosis]
    set undecided [dict get $diagnosis undecided]
    set found [dict get $diagnosis failing_found]
    set failing [dict get $diagnosis failing]
    if {$undecided != 0 || [llength $failing] != $found} {
        puts stderr "comparison left $undecided points undecided and listed [llength $failing] of $found differences"
        exit 1
    }
} else {
    set failing {}
}

proc point_name {point} {
    set colon [string last : $point]
    if {$colon < 0} {
        return [list port $point]
    }
    set owner [string range $point 0 [expr {$colon - 1}]]
    set pin [string range $point [expr {$colon + 1}] end]
    set register_pins {data D clock CLK clear RESET_B}
    if {[dict exists $register_pins $pin]} {
        return [list register $owner [dict get $register_pins $pin]]
    }
    return [list instance $owner $pin]
}

set lines {}
foreach point $failing {
    set golden [point_name [dict get $point golden]]
    set candidate [point_name [dict get $point candidate]]
    if {[lindex $golden 0] ne [lindex $candidate 0]} {
        puts stderr "point [dict get $point golden] pairs with a point of another kind, [dict get $point candidate]"
        exit 1
    }
    lappend lines [list {*}$golden [lindex $candidate 1]]
}
set out [open $changes_path w]
foreach line [lsort $lines] {
    puts $out $line
}
close $out
puts "[llength $lines] points changed"
