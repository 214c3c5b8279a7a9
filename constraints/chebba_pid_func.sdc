# Chebba-PID mission mode
set sdc_mode func
set clk_period 7.5
source [file join [file dirname [info script]] chebba_pid_common.sdc]
