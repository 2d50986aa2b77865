# chain lengths from the stitching report in a placement log

lassign $argv output level_log block_log block_count

proc read_chains {log} {
    set chains [dict create]
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[regexp {^scan chain (\d+): (\d+) flops} $line -> index length]} {
            dict set chains $index $length
        }
    }
    close $file
    if {[dict size $chains] == 0} {
        puts stderr "no scan chains reported in $log"
        exit 1
    }
    return $chains
}

set chains [read_chains $level_log]

# block k of a hardened block's copies takes the scan ports from k times its chain count
if {$block_log ne ""} {
    set block_chains [read_chains $block_log]
    set per_block [dict size $block_chains]
    for {set block 0} {$block < $block_count} {incr block} {
        dict for {index length} $block_chains {
            set port [expr {$block * $per_block + $index}]
            if {[dict exists $chains $port]} {
                puts stderr "chain $port is reported by both levels"
                exit 1
            }
            dict set chains $port $length
        }
    }
}

set file [open $output w]
for {set port 0} {$port < [dict size $chains]} {incr port} {
    if {![dict exists $chains $port]} {
        puts stderr "no chain on scan port $port"
        exit 1
    }
    puts $file "$port [dict get $chains $port]"
}
close $file
