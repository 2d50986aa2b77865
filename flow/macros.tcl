# capture macro along the north edge
# The macro keeps R0 so that its pins, all on its lower edge, face the logic below.
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

set macro_list [macro_instances]
if {[llength $macro_list] != 1} {
    fail "expected one macro in $design, found [llength $macro_list]"
}
set macro [lindex $macro_list 0]
set master [$macro getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

set macro_x [expr {$site_width * round(($core_left + $core_right - $macro_width) / 2.0 / $site_width)}]
set macro_y [expr {$core_top - $macro_height}]
place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] \
    -orientation $macro_orientation -exact
$macro setPlacementStatus FIRM

# keep-out round the macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo_box [list \
    [dbu [expr {$macro_x - $macro_halo}]] [dbu [expr {$macro_y - $macro_halo}]] \
    [dbu [expr {$macro_x + $macro_width + $macro_halo}]] [dbu $core_top]]
odb::dbBlockage_create [block] {*}$halo_box
