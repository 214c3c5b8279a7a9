# Register names

# Split every register into flip-flops named after the register's own bits.
# Without this, a flip-flop that drives a module output is named after the
# port, and the stage prefix of its register is lost.
simplemap {t:$*ff*} {t:$dffsr*}
renames -wire -suffix _reg {t:$_*FF*}
