# ORFS synthesis with a last round of optimization across the kept modules
# synth -hieropt optimizes across module boundaries only in its coarse pass. Constants
# that appear once adders and ROMs are mapped to gates (bit 9 of the accumulator file's
# read address, for one) reach a kept module after that, and the logic behind them
# would stay. ORFS calls synth three times, the last with -run fine:, so the extra
# passes follow that call, ahead of flop mapping and ABC. They keep internal wire
# names (no -purge): where two equal registers were merged, the register is named
# after a wire it drives, and a purge would leave only the port's name
# (u_apb_registers start_request for start_waiting, which the crossings name).
proc synth {args} {
  yosys synth {*}$args
  if {"fine:" in $args} {
    yosys opt -hier -full
    yosys opt -hier
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl
