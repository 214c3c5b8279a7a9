# No clock

set_load 0.020 [all_outputs]
