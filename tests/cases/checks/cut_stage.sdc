# Mission mode with stage cl2 cut away

source [file join [file dirname [info script]] .. .. .. constraints chebba_pid_func.sdc]

# Remove every path into the cl2 registers, so that the stage has no endpoint
set_false_path -to [get_cells -hierarchical *cl2_*]
