# Mission mode with rst_n arriving 6.0 ns after the clock edge, far beyond
# its budget, so that its assertion reaches the kept pins too late.

source [file join [file dirname [info script]] .. .. .. constraints chebba_pid_func.sdc]

set_input_delay {*}$outside -max 6.0 [get_ports rst_n]
