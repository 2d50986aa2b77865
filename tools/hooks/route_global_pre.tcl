# With two corners and two modes loaded the timer asks for a scene in the checks' own
# reports, and counts the unused inputs rot_phase[1:0] as untimed ends. The stage checks
# its constraints itself, with those two inputs passed over.
check_run -allow {STA-1556 {STA-9764:2 unconstrained endpoint(s), first rot_phase[0]}}
