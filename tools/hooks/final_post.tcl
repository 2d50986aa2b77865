# The run record ends a strict run on these checks, timed on the extracted wires. The check
# timed is left to the stage, which checks its constraints itself.
check_run -allow {DRT-9890}
check_run -last {placement power_grid routed route_violations antennas clocked setup hold limits}
