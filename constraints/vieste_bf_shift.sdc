# ============================================================================
# vieste_bf_shift.sdc  Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Shift mode holds scan enable at 1, which opens every clock gate and holds
# the SRAM enables off.
set_case_analysis 1 [get_ports scan_en]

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

# The tester drives and strobes every port at 40% of the shift period.
set core_in  [get_ports {smp_tdata* smp_tvalid smp_tlast smp_tuser* bm_tready wt_valid wt_addr* wt_data* wt_commit}]
set core_out [get_ports {smp_tready bm_tdata* bm_tvalid bm_tlast bm_tuser* wt_ready}]
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_in  [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 4000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out

# ----------------------------------------------------------------------------
# cfg_clk ports
# ----------------------------------------------------------------------------

set cfg_in  [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata* scan_in[36]}]
set cfg_out [get_ports {ctl_ack ctl_rdata* scan_out[36]}]
set_input_delay  {*}$cfg_outside -max 5000 $cfg_in
set_input_delay  {*}$cfg_outside -min 0    $cfg_in
set_output_delay {*}$cfg_outside -max 5000 $cfg_out
set_output_delay {*}$cfg_outside -min 0    $cfg_out

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The resets are asynchronous pins sampled by the reset synchronizers.
# Their release must settle within 1 ns, as in functional mode. The gate of
# core_rst_n on smp_tready, wt_ready and bm_tvalid has the shift period less
# the tester's strobe. Hold has no meaning here.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n] -to [get_ports {smp_tready wt_ready bm_tvalid}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# The register port is the only crossing. Request and acknowledge pass
# two-flop synchronizers, and address, data and read data are held while the
# level that qualifies them is up. The bound is kept at the functional 1 ns.
# Hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
