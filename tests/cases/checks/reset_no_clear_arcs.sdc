# Mission mode with the flip-flops' clear arcs left out of the timing, as the
# timer leaves them by default: the assertion of rst_n then reaches no kept
# pin by a timed path.

source [file join [file dirname [info script]] .. .. .. constraints chebba_pid_func.sdc]

sta::set_preset_clr_arcs_enabled 0
