# ===========================================================================
# synth.tcl  Yosys mapping steps common to both levels
# ===========================================================================

yosys -import
source $::env(TECH_DIR)/kit.tcl
source $::env(TECH_DIR)/cells.tcl

set period_ps $::env(CLOCK_PERIOD_PS)
set out       $::env(BLOCK_DIR)

# ---- Cell libraries -------------------------------------------------------
proc read_cells {} {
  read_liberty -overwrite -setattr liberty_cell -lib {*}$::libs(slow)
  foreach macro [array names ::macro_lib] {
    read_liberty -overwrite -setattr liberty_cell -lib $::macro_lib($macro)
  }
}

proc liberty_args {} {
  set args {}
  foreach lib $::libs(slow) {
    lappend args -liberty $lib
  }
  return $args
}

proc dont_use_args {} {
  set args {}
  foreach pattern $::synth_dont_use {
    lappend args -dont_use $pattern
  }
  return $args
}

# ---- Generic to cells -----------------------------------------------------
# Adders stay generic until ABC (no full-adder map), which maps for delay.
proc map_to_cells {top} {
  synth -top $top -flatten -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

  chformal -remove
  delete t:\$print
  yosys rename -wire
  opt -purge

  dfflibmap {*}[liberty_args] {*}[dont_use_args]
  opt
  setundef -zero

  set constraints [open $::out/abc.constr w]
  puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
  puts $constraints "set_load 3.898"
  close $constraints
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}[liberty_args] {*}[dont_use_args] \
    -constr $::out/abc.constr -D $::period_ps

  splitnets
  opt_clean -purge
  hilomap -singleton -hicell {*}$::tie_high -locell {*}$::tie_low
  insbuf -buf BUFx2_ASAP7_75t_L A Y
}

# ---- Reports --------------------------------------------------------------
proc report_cells {} {
  tee -o $::out/1_synth.check check -assert -mapped
  tee -o $::out/1_synth.stat stat {*}[liberty_args]
}
