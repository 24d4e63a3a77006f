# ---------------------------------------------------------------------------
# chert_ldec_l80.func.sdc : 80-lane top constraints, functional mode
# ---------------------------------------------------------------------------
# Units are ps and fF.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk  -period 833   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8   [get_clocks {clk pclk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan enable and scan mode are held low, so flops capture their data pins
# and both reset synchronizers drive their own domains.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# Flash ingest (clk)
# ---------------------------------------------------------------------------
set ingest_at [at_mean_arrival clk]
set_input_delay  {*}$ingest_at -max 375 [get_ports {ingest_valid ingest_data* ingest_last}]
set_input_delay  {*}$ingest_at -min 0   [get_ports {ingest_valid ingest_data* ingest_last}]
set_output_delay {*}$ingest_at -max 375 [get_ports ingest_ready]
set_output_delay {*}$ingest_at -min 0   [get_ports ingest_ready]

# ---------------------------------------------------------------------------
# DFI (clk, counted from the clock pin)
# ---------------------------------------------------------------------------
# The PHY is clocked at the die edge, so these delays have no reference pin
# and the DFI row's own early clock branch carries the budget.
set dfi_outputs [get_ports {dfi_address* dfi_bank* dfi_bg* dfi_act_n dfi_cs_n* dfi_cke*
                            dfi_odt* dfi_reset_n dfi_wrdata_en dfi_wrdata* dfi_init_start}]
set_output_delay -clock clk -max 455 $dfi_outputs
set_output_delay -clock clk -min 0   $dfi_outputs
set_input_delay  -clock clk -max 455 [get_ports dfi_init_complete]
set_input_delay  -clock clk -min 0   [get_ports dfi_init_complete]

# ---------------------------------------------------------------------------
# APB (pclk)
# ---------------------------------------------------------------------------
set apb_at [at_mean_arrival pclk]
set_input_delay  {*}$apb_at -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb_at -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_at -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_at -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# ---------------------------------------------------------------------------
# Scan ports (idle in this mode)
# ---------------------------------------------------------------------------
# The ports are idle, but each chain's first and last flop still time them
# against its clock. The clk chains run up to about 240 um between the
# partitions' control pins and the top edge inside the 580 ps that a
# partition leaves to the spine, and keep the 160-lane budgets of 100 ps
# for an input and 150 ps for an output. Bit 20 is the pclk chain.
set scan_clk_at  [at_mean_arrival clk]
set scan_pclk_at [at_mean_arrival pclk]
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                             scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
                             scan_in[17] scan_in[18] scan_in[19]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                             scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay  {*}$scan_clk_at  -max 100  $clk_scan_in
set_input_delay  {*}$scan_clk_at  -min 0    $clk_scan_in
set_output_delay {*}$scan_clk_at  -max 150  $clk_scan_out
set_output_delay {*}$scan_clk_at  -min 0    $clk_scan_out
set_input_delay  {*}$scan_pclk_at -max 4000 [get_ports {scan_in[20]}]
set_input_delay  {*}$scan_pclk_at -min 0    [get_ports {scan_in[20]}]
set_output_delay {*}$scan_pclk_at -max 4000 [get_ports {scan_out[20]}]
set_output_delay {*}$scan_pclk_at -min 0    [get_ports {scan_out[20]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets assert asynchronously and reach only two-flop synchronizers.
# Their bound is one clk period, the faster of the two domains, and they
# have no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---------------------------------------------------------------------------
# Crossings between clk and pclk
# ---------------------------------------------------------------------------
# Every crossing ends in a synchronizer or in data held static while its
# qualifier is synchronized. The bound of one clk period keeps the skew
# between bits of one held word inside a cycle of the receiver.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
