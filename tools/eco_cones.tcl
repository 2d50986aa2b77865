package require json
lassign $argv netlist_json changes_path new_path cones_path

set file [open $netlist_json]
set modules [dict get [json::json2dict [read $file]] modules]
close $file
set top [dict get $modules prc_top]
set cells [dict get $top cells]

proc read_lines {path} {
    set file [open $path]
    set lines [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    return $lines
}

proc register_base {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {} base
    return $base
}

# cell kinds
# Named cells that are neither registers nor of synthesis' own numbering come from the
# RTL's wrappers (clock muxes, reset bypasses) and stand in the layout under their names.
proc cell_kind {name type} {
    if {[string match keep_net* $type]} {
        return keep
    }
    if {![string match sg13g2_* $type]} {
        return instance
    }
    if {[regexp {^sg13g2_(s?dfr|dll|dlh)} $type]} {
        return register
    }
    if {$type in {sg13g2_tiehi sg13g2_tielo}} {
        return tie
    }
    if {![regexp {^_[0-9]+_$} $name]} {
        return instance
    }
    if {[string match sg13g2_buf_* $type]} {
        return buffer
    }
    return logic
}

# drivers and loads of every bit
set drivers [dict create]
set loads [dict create]
dict for {port info} [dict get $top ports] {
    set index 0
    foreach bit [dict get $info bits] {
        if {[dict get $info direction] eq "input"} {
            dict set drivers $bit [list port $port $index [llength [dict get $info bits]]]
        }
        incr index
    }
}
dict for {name cell} $cells {
    set directions [dict get $cell port_directions]
    dict for {pin bits} [dict get $cell connections] {
        set index 0
        foreach bit $bits {
            if {[dict get $directions $pin] eq "output"} {
                dict set drivers $bit [list cell $name $pin $index]
            } else {
                dict lappend loads $bit [list $name $pin $index]
            }
            incr index
        }
    }
}

# pin name of one bit of a cell's port
proc bit_pin {cell pin index} {
    set width [llength [dict get $cell connections $pin]]
    return [expr {$width > 1 ? "$pin\[$index\]" : $pin}]
}

# changed points and new registers
set endpoints {}
foreach line [read_lines $changes_path] {
    lassign $line kind golden pin candidate
    lappend endpoints [list $kind $golden $pin $candidate]
}
set new_registers [dict create]
foreach line [read_lines $new_path] {
    lassign $line base master name
    dict set new_registers [string trimleft $name \\] $base
}

# Each bit of a pass-through instance belongs to the one changed point that its output
# reaches, found forward through the new logic.
proc reached_points {bit} {
    global loads cells new_registers
    set pending [list $bit]
    set seen [dict create]
    set points {}
    while {[llength $pending] > 0} {
        set bit [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $bit] || ![dict exists $loads $bit]} {
            continue
        }
        dict set seen $bit 1
        foreach load [dict get $loads $bit] {
            lassign $load name pin index
            set cell [dict get $cells $name]
            set kind [cell_kind $name [dict get $cell type]]
            if {$kind in {logic buffer}} {
                dict for {out bits} [dict get $cell connections] {
                    if {[dict get $cell port_directions $out] eq "output"} {
                        lappend pending {*}$bits
                    }
                }
            } elseif {$kind eq "register" && ![dict exists $new_registers $name]} {
                lappend points [list register $name $pin]
            } elseif {$kind eq "instance"} {
                lappend points [list instance $name [bit_pin $cell $pin $index]]
            }
        }
    }
    return [lsort -unique $points]
}

set point_by_candidate [dict create]
foreach endpoint $endpoints {
    lassign $endpoint kind golden pin candidate
    dict set point_by_candidate [list $kind $candidate $pin] [list $kind $golden $pin]
}

set keep_outputs [dict create]
dict for {name cell} $cells {
    if {[cell_kind $name [dict get $cell type]] ne "keep"} {
        continue
    }
    set outputs {}
    set inputs {}
    dict for {pin bits} [dict get $cell connections] {
        if {[dict get $cell port_directions $pin] eq "output"} {
            lappend outputs {*}$bits
        } else {
            lappend inputs {*}$bits
        }
    }
    if {[llength $outputs] != [llength $inputs]} {
        puts stderr "$name has [llength $inputs] inputs and [llength $outputs] outputs"
        exit 1
    }
    foreach bit $outputs {
        dict set keep_outputs $bit $name
    }
}

# A bit that reaches only unchanged registers is never part of a cone.
proc keep_point {bit} {
    global point_by_candidate keep_outputs
    set points {}
    foreach point [reached_points $bit] {
        if {[dict exists $point_by_candidate $point]} {
            lappend points [dict get $point_by_candidate $point]
        }
    }
    if {[llength $points] != 1} {
        puts stderr "[dict get $keep_outputs $bit]: output bit $bit reaches [llength $points] changed points: $points"
        exit 1
    }
    return [lindex $points 0]
}

# cones, backwards from each changed point to registers, ports, named instances, ties and
# the pass-through instances
set boundaries [dict create]
set copied [dict create]
proc visit {bit} {
    global drivers cells boundaries copied new_registers
    if {[dict exists $boundaries $bit] || $bit in {0 1 x z}} {
        return
    }
    if {![dict exists $drivers $bit]} {
        puts stderr "net $bit has no driver"
        exit 1
    }
    set driver [dict get $drivers $bit]
    if {[lindex $driver 0] eq "port"} {
        lassign $driver - port index width
        dict set boundaries $bit [list port [expr {$width > 1 ? "$port\[$index\]" : $port}]]
        return
    }
    lassign $driver - name pin index
    set cell [dict get $cells $name]
    set type [dict get $cell type]
    switch [cell_kind $name $type] {
        keep {
            dict set boundaries $bit [list keep {*}[keep_point $bit]]
        }
        register {
            if {[dict exists $new_registers $name]} {
                dict set boundaries $bit [list new_register $name $pin]
            } else {
                dict set boundaries $bit [list register [register_base $name] $pin]
            }
        }
        instance {
            dict set boundaries $bit [list instance $name [bit_pin $cell $pin $index]]
        }
        tie {
            dict set boundaries $bit [list const [expr {$type eq "sg13g2_tiehi"}]]
        }
        buffer {
            set input [lindex [dict get $cell connections A] 0]
            visit $input
            dict set boundaries $bit [list same $input]
        }
        logic {
            if {[dict exists $copied $name]} {
                return
            }
            dict set copied $name 1
            dict for {cell_pin bits} [dict get $cell connections] {
                if {[dict get $cell port_directions $cell_pin] eq "input"} {
                    visit [lindex $bits 0]
                }
            }
        }
    }
}

set out [open $cones_path w]
foreach endpoint $endpoints {
    lassign $endpoint kind golden pin candidate
    if {$kind eq "port"} {
        puts stderr "output port $golden changed, which a layout patch cannot reach by a register"
        exit 1
    }
    if {![regexp {^(.*)\[([0-9]+)\]$} $pin -> bus index]} {
        set bus $pin
        set index 0
    }
    set bit [lindex [dict get $cells $candidate connections $bus] $index]
    visit $bit
    puts $out [list point $kind $golden $pin $bit]
}
dict for {name base} $new_registers {
    set cell [dict get $cells $name]
    set pins {}
    dict for {pin bits} [dict get $cell connections] {
        set bit [lindex $bits 0]
        if {[dict get $cell port_directions $pin] eq "input"} {
            visit $bit
        }
        lappend pins $pin $bit
    }
    puts $out [list register $name [dict get $cell type] $pins]
}
foreach name [dict keys $copied] {
    set cell [dict get $cells $name]
    set pins {}
    dict for {pin bits} [dict get $cell connections] {
        lappend pins $pin [lindex $bits 0]
    }
    puts $out [list cell $name [dict get $cell type] $pins]
}
dict for {bit boundary} $boundaries {
    puts $out [list boundary $bit {*}$boundary]
}
close $out
puts "[llength $endpoints] changed points, [dict size $new_registers] new registers, [dict size $copied] cells in their cones, [dict size $boundaries] boundary nets"
