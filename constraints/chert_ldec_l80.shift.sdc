# ---------------------------------------------------------------------------
# chert_ldec_l80.shift.sdc : 80-lane top constraints, scan shift mode
# ---------------------------------------------------------------------------
# Units are ps and fF.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Both clocks shift at 100 MHz and stay asynchronous, because chains never
# mix them.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8   [get_clocks {clk pclk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan enable and scan mode are held high so that every chain shifts. The
# resets are held inactive while shifting.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The RAMs have a typical view only, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Bit 20 is the pclk chain, every other bit a clk chain.
set clk_at  [at_mean_arrival clk]
set pclk_at [at_mean_arrival pclk]
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                             scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
                             scan_in[17] scan_in[18] scan_in[19]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                             scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay  {*}$clk_at  -max 4000 $clk_scan_in
set_input_delay  {*}$clk_at  -min 0    $clk_scan_in
set_output_delay {*}$clk_at  -max 4000 $clk_scan_out
set_output_delay {*}$clk_at  -min 0    $clk_scan_out
set_input_delay  {*}$pclk_at -max 4000 [get_ports {scan_in[20]}]
set_input_delay  {*}$pclk_at -min 0    [get_ports {scan_in[20]}]
set_output_delay {*}$pclk_at -max 4000 [get_ports {scan_out[20]}]
set_output_delay {*}$pclk_at -min 0    [get_ports {scan_out[20]}]

# ---------------------------------------------------------------------------
# Functional ports (held by the tester while shifting)
# ---------------------------------------------------------------------------
set_input_delay  {*}$clk_at  -max 4000 [get_ports {ingest_valid ingest_data* ingest_last}]
set_input_delay  {*}$clk_at  -min 0    [get_ports {ingest_valid ingest_data* ingest_last}]
set_output_delay {*}$clk_at  -max 4000 [get_ports ingest_ready]
set_output_delay {*}$clk_at  -min 0    [get_ports ingest_ready]

# Scan mode holds the DFI outputs at fixed values, so they are timed against
# the mean arrival like the other ports and carry no path while shifting.
set dfi_outputs [get_ports {dfi_address* dfi_bank* dfi_bg* dfi_act_n dfi_cs_n* dfi_cke* dfi_odt*
                            dfi_reset_n dfi_wrdata_en dfi_wrdata* dfi_init_start}]
set_output_delay {*}$clk_at  -max 4000 $dfi_outputs
set_output_delay {*}$clk_at  -min 0    $dfi_outputs
set_input_delay  {*}$clk_at  -max 4000 [get_ports dfi_init_complete]
set_input_delay  {*}$clk_at  -min 0    [get_ports dfi_init_complete]

set_input_delay  {*}$pclk_at -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$pclk_at -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$pclk_at -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$pclk_at -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# ---------------------------------------------------------------------------
# Crossings between clk and pclk
# ---------------------------------------------------------------------------
# No chain crosses, but functional crossings stay bounded as in the
# functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
