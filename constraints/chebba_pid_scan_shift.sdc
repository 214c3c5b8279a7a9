# Chebba-PID scan shift
set sdc_mode scan_shift
set clk_period 40.0
source [file join [file dirname [info script]] chebba_pid_common.sdc]
