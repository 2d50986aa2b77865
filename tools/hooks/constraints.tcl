# area recovery (flow setting area_recovery)
# The router's sizing trades spare slack for area, and setup repair changes only the
# cells of failing paths instead of sizing every cell together.
if {[info exists ::area_recovery] && $::area_recovery} {
    set_opt_config -spend_slack 1
    set ::setup_repair_options -few_cells
}
