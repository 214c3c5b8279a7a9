# Chebba-PID implementation constraints
# The flow times mission mode with scan_en and test_mode left free, so that
# shift paths are repaired for hold as well.
set sdc_mode flow
set clk_period 7.5

# ORFS reads a copy of this file from its results folder, so its make passes
# the folder of the common file in CONSTRAINTS_DIR.
set constraints_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}
source [file join $constraints_dir chebba_pid_common.sdc]
