# ===========================================================================
# interfaces.sdc  Slice port budgets by interface
# ===========================================================================

# ---- Drivers and loads ----------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# ---- Core partial sums and outputs ----------------------------------------
set core_inputs  [get_ports {core_psum_valid core_psum_data* core_psum_addr*
                             core_psum_dest* core_psum_seg* core_psum_last
                             core_out_ready}]
set core_outputs [get_ports {core_psum_ready core_out_valid core_out_data*
                             core_out_seg* core_out_last}]

set_input_delay  {*}$clk_arrival -max 420 $core_inputs
set_input_delay  {*}$clk_arrival -min   0 $core_inputs
set_output_delay {*}$clk_arrival -max 420 $core_outputs
set_output_delay {*}$clk_arrival -min   0 $core_outputs

# ---- Exchange out ---------------------------------------------------------
set exchange_out [get_ports {xo_data* xo_addr* xo_seg* xo_last}]

set_output_delay {*}$clk_arrival -max 600 $exchange_out
set_output_delay {*}$clk_arrival -min   0 $exchange_out

# Each destination stage of the spine's switch takes xo_valid and xo_dest into
# its round robin, and the grant returns to the hold register and ready flop
# of every competing source, up to about 380 um of wire and ten gates within
# the cycle. These pins keep the larger share of the cycle for that spine
# path. xo_ready leaves the spine's ready flop.
set exchange_request [get_ports {xo_valid xo_dest*}]

set_output_delay {*}$clk_arrival -max 700 $exchange_request
set_output_delay {*}$clk_arrival -min   0 $exchange_request
set_input_delay  {*}$clk_arrival -max 350 [get_ports xo_ready]
set_input_delay  {*}$clk_arrival -min   0 [get_ports xo_ready]

# ---- Exchange in ----------------------------------------------------------
set exchange_in [get_ports {xi_valid xi_data* xi_addr* xi_seg* xi_src*
                            xi_last}]

set_input_delay  {*}$clk_arrival -max 350 $exchange_in
set_input_delay  {*}$clk_arrival -min   0 $exchange_in

# xi_ready enables the switch register and, through the grant, the hold
# registers of the sources, so it keeps the same share as the request.
set_output_delay {*}$clk_arrival -max 700 [get_ports xi_ready]
set_output_delay {*}$clk_arrival -min   0 [get_ports xi_ready]

# ---- Drained tokens -------------------------------------------------------
set tokens_in  [get_ports {dtk_in_valid* dtk_in_seg*}]
set tokens_out [get_ports {dtk_out_valid dtk_out_seg*}]

set_input_delay  {*}$clk_arrival -max 350 $tokens_in
set_input_delay  {*}$clk_arrival -min   0 $tokens_in
set_output_delay {*}$clk_arrival -max 600 $tokens_out
set_output_delay {*}$clk_arrival -min   0 $tokens_out

# ---- Configuration and status ---------------------------------------------
set configuration [get_ports {cfg_valid cfg_addr* cfg_data*}]

set_input_delay  {*}$clk_arrival -max 450 $configuration
set_input_delay  {*}$clk_arrival -min   0 $configuration
set_output_delay {*}$clk_arrival -max 600 [get_ports err]
set_output_delay {*}$clk_arrival -min   0 [get_ports err]

# ---- Reset and identity ---------------------------------------------------
# rst_n comes from a spine register beside the slice and is used
# synchronously, so it is timed like data and leaves room for its tree.
set_input_delay  {*}$clk_arrival -max 200 [get_ports rst_n]
set_input_delay  {*}$clk_arrival -min   0 [get_ports rst_n]

# slice_id is tied at the top and never switches. It is given the reset's
# budget so that its compare with the destination is still timed.
set_input_delay  {*}$clk_arrival -max 200 [get_ports slice_id*]
set_input_delay  {*}$clk_arrival -min   0 [get_ports slice_id*]

# ---- Test -----------------------------------------------------------------
set test_inputs [get_ports {scan_en test_mode}]

set_input_delay  {*}$clk_arrival -max 450 $test_inputs
set_input_delay  {*}$clk_arrival -min   0 $test_inputs
set_input_delay  {*}$clk_arrival -max 610 [get_ports scan_in*]
set_input_delay  {*}$clk_arrival -min   0 [get_ports scan_in*]
set_output_delay {*}$clk_arrival -max 610 [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min   0 [get_ports scan_out*]
