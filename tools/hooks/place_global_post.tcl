# The run record ends a strict run on these checks.
check_run -last {clocked timed}
