# The run record ends a strict run on these checks. The stage checks its timing ends
# itself.
check_run -last {placement power_grid clocked}
