# The run record ends a strict run on these checks.
check_run -last {placement power_grid clocked timed}
