# ===========================================================================
# interfaces.sdc  Cluster port budgets by interface
# ===========================================================================

# ---- Drivers and loads ----------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival     [at_mean_arrival clk]
set fab_clk_arrival [at_mean_arrival fab_clk]

# ---- Core ports -----------------------------------------------------------
set core_inputs  [get_ports {core*_psum_valid core*_psum_data* core*_psum_addr*
                             core*_psum_dest* core*_psum_seg* core*_psum_last
                             core*_out_ready}]
set core_outputs [get_ports {core*_psum_ready core*_out_valid core*_out_data*
                             core*_out_seg* core*_out_last}]

set_input_delay  {*}$clk_arrival -max 360 $core_inputs
set_input_delay  {*}$clk_arrival -min   0 $core_inputs
set_output_delay {*}$clk_arrival -max 360 $core_outputs
set_output_delay {*}$clk_arrival -min   0 $core_outputs

# ---- Interrupt ------------------------------------------------------------
set_output_delay {*}$clk_arrival -max 360 [get_ports err_irq]
set_output_delay {*}$clk_arrival -min   0 [get_ports err_irq]

# ---- Fabric configuration port --------------------------------------------
set fabric_inputs [get_ports {fab_cfg_valid fab_cfg_data*}]

set_input_delay  {*}$fab_clk_arrival -max 625 $fabric_inputs
set_input_delay  {*}$fab_clk_arrival -min   0 $fabric_inputs
set_output_delay {*}$fab_clk_arrival -max 625 [get_ports fab_cfg_ready]
set_output_delay {*}$fab_clk_arrival -min   0 [get_ports fab_cfg_ready]

# ---- Resets ---------------------------------------------------------------
# Both resets are asynchronous and bounded in crossings.sdc. A zero delay on
# the clock of their own domain keeps every input clocked.
set_input_delay  {*}$clk_arrival     0 [get_ports rst_n]
set_input_delay  {*}$fab_clk_arrival 0 [get_ports fab_rst_n]

# ---- Test -----------------------------------------------------------------
set test_inputs [get_ports {scan_en test_mode}]

set_input_delay  {*}$clk_arrival -max 200 $test_inputs
set_input_delay  {*}$clk_arrival -min   0 $test_inputs

# Bits 0 to 32 are the slice chains and the spine's core chain, bit 33 the
# spine's fabric chain.
set_input_delay  {*}$clk_arrival     -max 360 [get_ports {scan_in[0:32]}]
set_input_delay  {*}$clk_arrival     -min   0 [get_ports {scan_in[0:32]}]
set_output_delay {*}$clk_arrival     -max 360 [get_ports {scan_out[0:32]}]
set_output_delay {*}$clk_arrival     -min   0 [get_ports {scan_out[0:32]}]
set_input_delay  {*}$fab_clk_arrival -max 625 [get_ports {scan_in[33]}]
set_input_delay  {*}$fab_clk_arrival -min   0 [get_ports {scan_in[33]}]
set_output_delay {*}$fab_clk_arrival -max 625 [get_ports {scan_out[33]}]
set_output_delay {*}$fab_clk_arrival -min   0 [get_ports {scan_out[33]}]
