lassign $argv released_in patched_in released_out patched_out new_list

# registers by name without the cell-kind suffix
proc register_base {name} {
    regsub {\$_[A-Z0-9_]+_$} [string trimleft $name \\] {} base
    return $base
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc is_register_cell {cell} {
    return [regexp {^sg13g2_(s?dfr|dll|dlh)} $cell]
}

# flop instances of the top module, as name and pin list
proc flops_of {text} {
    set flops {}
    foreach {whole cell name body} [regexp -all -inline -line {^  (sg13g2_\S+) (\\\S+ |\S+) \(\n((?:    \..*\n)*)  \);} $text] {
        if {[is_register_cell $cell]} {
            lappend flops [list $cell [string trimright $name] $body $whole]
        }
    }
    return $flops
}

set released [read_text $released_in]
set patched [read_text $patched_in]

set released_names [dict create]
foreach flop [flops_of $released] {
    dict set released_names [register_base [lindex $flop 1]] 1
}

# new registers become free inputs of both designs
set free_ports {}
set assigns {}
set new_registers {}
set cut $patched
foreach flop [flops_of $patched] {
    lassign $flop cell name body whole
    set base [register_base $name]
    if {[dict exists $released_names $base]} {
        continue
    }
    lappend new_registers "$base $cell $name"
    foreach {line pin net} [regexp -all -inline -line {^    \.(Q|Q_N)\((.*)\),?$} $body] {
        set port eco_free_[llength $free_ports]
        lappend free_ports $port
        lappend assigns "  assign $net = $port;"
    }
    set at [string first $whole $cut]
    set cut [string replace $cut $at [expr {$at + [string length $whole] - 1}] ""]
}

proc add_inputs {text ports assigns} {
    if {![regexp -indices {module prc_top\(([^;]*)\);\n} $text whole list]} {
        error "no module prc_top"
    }
    set head [string range $text 0 [lindex $list 1]]
    set tail [string range $text [expr {[lindex $list 1] + 1}] end]
    if {[llength $ports] > 0} {
        append head ", [join $ports {, }]"
    }
    regexp -indices {\);\n} $tail end
    set declarations [join [lmap port $ports {format "  input %s;" $port}] \n]
    set body [string range $tail [expr {[lindex $end 1] + 1}] end]
    set close [string last "endmodule" $body]
    set body "[string range $body 0 [expr {$close - 1}]][join $assigns \n]\n[string range $body $close end]"
    return "$head[string range $tail 0 [lindex $end 1]]$declarations\n$body"
}

foreach {text out extra} [list $released $released_out {} $cut $patched_out $assigns] {
    set file [open $out w]
    puts -nonewline $file [add_inputs $text $free_ports $extra]
    close $file
}
set file [open $new_list w]
puts $file [join $new_registers \n]
close $file
puts "[llength $new_registers] new registers cut into [llength $free_ports] free inputs"
