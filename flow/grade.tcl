# speed grade
# PRC_GRADE selects the grade: 170 is release 1.3's design at 5.882 ns, 200 the 200 MHz
# grade at 5.0 ns, whose configurations and limits take the suffix _200. The constraints
# read the period from PRC_PERIOD, which the Makefile sets with the grade; the RTL's
# changes for 200 MHz sit behind the define PRC_GRADE_200.
set grade [expr {[info exists ::env(PRC_GRADE)] ? $::env(PRC_GRADE) : 170}]
switch -- $grade {
    170 {set grade_period 5.882; set grade_suffix ""; set rtl_defines {}}
    200 {set grade_period 5.0; set grade_suffix _200; set rtl_defines {-define PRC_GRADE_200}}
    default {error "PRC_GRADE is 170 or 200, not $grade"}
}
if {[info exists ::env(PRC_PERIOD)] && $::env(PRC_PERIOD) != $grade_period} {
    error "PRC_PERIOD $::env(PRC_PERIOD) is not grade $grade's period $grade_period"
}
