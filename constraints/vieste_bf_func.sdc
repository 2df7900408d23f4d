# ============================================================================
# vieste_bf_func.sdc  Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM models have a typical view only, so their delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# Scan enable is 0 in functional operation. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

# sample stream from the FFT block
set sample_in  [get_ports {smp_tdata* smp_tvalid smp_tlast smp_tuser*}]
set sample_out [get_ports smp_tready]
set_input_delay  {*}$core_outside -max 400 $sample_in
set_input_delay  {*}$core_outside -min 0   $sample_in
set_output_delay {*}$core_outside -max 400 $sample_out
set_output_delay {*}$core_outside -min 0   $sample_out

# beam stream to the equalizer
set beam_in  [get_ports bm_tready]
set beam_out [get_ports {bm_tdata* bm_tvalid bm_tlast bm_tuser*}]
set_input_delay  {*}$core_outside -max 450 $beam_in
set_input_delay  {*}$core_outside -min 0   $beam_in
set_output_delay {*}$core_outside -max 450 $beam_out
set_output_delay {*}$core_outside -min 0   $beam_out

# weight port from the channel estimator
set weight_in  [get_ports {wt_valid wt_addr* wt_data* wt_commit}]
set weight_out [get_ports wt_ready]
set_input_delay  {*}$core_outside -max 550 $weight_in
set_input_delay  {*}$core_outside -min 0   $weight_in
set_output_delay {*}$core_outside -max 550 $weight_out
set_output_delay {*}$core_outside -min 0   $weight_out

# scan enable and chains 0 to 35
set core_scan_in  [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 500 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# cfg_clk ports
# ----------------------------------------------------------------------------

# register port
set control_in  [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set control_out [get_ports {ctl_ack ctl_rdata*}]
set_input_delay  {*}$cfg_outside -max 5000 $control_in
set_input_delay  {*}$cfg_outside -min 0    $control_in
set_output_delay {*}$cfg_outside -max 5000 $control_out
set_output_delay {*}$cfg_outside -min 0    $control_out

# scan chain 36
set cfg_scan_in  [get_ports {scan_in[36]}]
set cfg_scan_out [get_ports {scan_out[36]}]
set_input_delay  {*}$cfg_outside -max 5000 $cfg_scan_in
set_input_delay  {*}$cfg_outside -min 0    $cfg_scan_in
set_output_delay {*}$cfg_outside -max 5000 $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0    $cfg_scan_out

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The last register of each chain is a functional one, but the tester
# strobes scan_out only in shift mode, at 100 MHz, where the shift mode times
# it. Hold stays checked here.
set_false_path -setup -to [get_ports {scan_out[*]}]

# scan_in reaches only the SI pins of scan flops, in the top and through the
# tiles, and SI is not selected while scan_en is 0 in this mode. The tiles'
# timing models keep the SI checks without that condition, so the path from
# the west edge to the far tiles would be held to one core period. The tester
# drives scan_in only in shift mode, which times it. Hold stays checked here.
set_false_path -setup -from [get_ports {scan_in[*]}]

# The resets are asynchronous pins sampled by the reset synchronizers, and
# core_rst_n also gates smp_tready, wt_ready and bm_tvalid at the ports. Each
# path must settle within one core period, less the output budget where it
# ends at a port. Hold has no meaning here.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# The register port is the only crossing. Request and acknowledge pass
# two-flop synchronizers, and address, data and read data are held while the
# level that qualifies them is up, so each path must settle within one core
# period. Hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
