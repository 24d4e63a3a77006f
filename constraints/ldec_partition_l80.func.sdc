# ---------------------------------------------------------------------------
# ldec_partition_l80.func.sdc : 80-lane partition constraints, functional mode
# ---------------------------------------------------------------------------
# Units are ps and fF.

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan enable is held low so that every scan flop captures its data pin.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files and RAMs have a typical view only, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------------------
# Spine interface
# ---------------------------------------------------------------------------
# Inputs and outputs are registered at the edge, so the spine keeps 580 ps
# of the cycle and the partition 253 ps on either side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_inputs  [get_ports {rst_n ctl_* lane_wdata*}]
set spine_outputs [get_ports {bank_rdata* lane_check*}]

set_input_delay  {*}$outside -max 580 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 580 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# A chain's last flop drives scan_out in this mode too, so the scan ports
# keep the spine budget like every other port.
set_input_delay  {*}$outside -max 580 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 580 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
