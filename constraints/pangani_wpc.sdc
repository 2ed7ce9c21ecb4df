# ============================================================================
# pangani_wpc.sdc    Clocks, port budgets and exceptions of both modes
# ============================================================================

source /opt/signoff/sdc.tcl

# The mode file names the mode and the functional cclk period of its grade
# (1000 ps for the block of the specification, 909 ps for the 1.1 GHz
# grade). Shift mode runs both clocks at 100 MHz in every grade.
set cclk_period [dict get [list func $::wpc_cclk_period shift 10000] $::wpc_mode]
set hclk_period [dict get {func 2500 shift 10000} $::wpc_mode]
set cclk_setup_uncertainty 30
set hclk_setup_uncertainty 75

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name cclk -period $cclk_period [get_ports cclk]
create_clock -name hclk -period $hclk_period [get_ports s_hclk]

set_clock_uncertainty -setup $cclk_setup_uncertainty [get_clocks cclk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {cclk hclk}]

if {$::wpc_mode eq "shift"} {
  # Shift mode holds both test controls high. Capture is timed by the
  # functional mode, which leaves scan_en free so that shift paths get hold
  # repair in the flow.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # test_mode is tied low in functional use. Free, it would time the reset
  # bypass and the memory disable as if they switched at 1 GHz.
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both SRAM models exist only at the typical corner, so their own delays
# carry twice the on-chip variation margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Compute clock interfaces
# ----------------------------------------------------------------------------

set cclk_outside [at_mean_arrival cclk]

set write_data   [get_ports {wr_valid wr_sos wr_nrz[*]}]
set readback     [get_ports {rb_valid rb_err[*]}]
set stream_in    [get_ports {ts_tdata[*] ts_tvalid ts_tlast ts_tdest}]
set stream_ready [get_ports ts_tready]
set codes        [get_ports {tc_code[*] tc_valid[*]}]

set_input_delay  {*}$cclk_outside -min 0   $write_data
set_input_delay  {*}$cclk_outside -max 450 $write_data
set_input_delay  {*}$cclk_outside -min 0   $readback
set_input_delay  {*}$cclk_outside -max 500 $readback
set_input_delay  {*}$cclk_outside -min 0   $stream_in
set_input_delay  {*}$cclk_outside -max 550 $stream_in

# ts_tready returns across the die to the buffer manager, so it gets the
# stream's 550 ps rather than the timing codes' 400 ps.
set_output_delay {*}$cclk_outside -min 0   $stream_ready
set_output_delay {*}$cclk_outside -max 550 $stream_ready
set_output_delay {*}$cclk_outside -min 0   $codes
set_output_delay {*}$cclk_outside -max 400 $codes

# ----------------------------------------------------------------------------
# Fabric clock interfaces
# ----------------------------------------------------------------------------

set hclk_outside [at_mean_arrival hclk]

set ahb_request_max  1120
set ahb_response_max 1400

set south_requests  [get_ports {s_hresetn s_hsel s_haddr[*] s_htrans[*] s_hwrite s_hsize[*] s_hwdata[*] s_hready}]
set south_responses [get_ports {s_hrdata[*] s_hreadyout s_hresp s_irq}]
set north_requests  [get_ports {n_hresetn n_hsel n_haddr[*] n_htrans[*] n_hwrite n_hsize[*] n_hwdata[*] n_hready}]
set north_responses [get_ports {n_hrdata[*] n_hreadyout n_hresp n_irq}]

# The request window of -20 to 1120 ps covers an upper instance whose clock
# and requests pass through matched chains of the lower one.
set_input_delay  {*}$hclk_outside -min -20               $south_requests
set_input_delay  {*}$hclk_outside -max $ahb_request_max  $south_requests
set_output_delay {*}$hclk_outside -min 0                 $south_responses
set_output_delay {*}$hclk_outside -max $ahb_response_max $south_responses

# The strap is tied at the SoC and never changes. It is compared with
# s_haddr[12], so it is timed like the address.
set_input_delay  {*}$hclk_outside -min 0                 [get_ports id_strap]
set_input_delay  {*}$hclk_outside -max $ahb_request_max  [get_ports id_strap]

# ----------------------------------------------------------------------------
# Feedthrough
# ----------------------------------------------------------------------------

set feedthrough 200

# The clock feedthrough to the upper instance is bounded from the clock
# port to its north twin.
set_max_delay $feedthrough -from [get_ports s_hclk] -to [get_ports n_hclk]

# Requests pass north without a register. set_max_delay counts the south
# port's input delay, which after the tree starts at the mean clock
# arrival, so the bound adds both to the feedthrough. The flow loads two
# corners and names the slow one; sign-off loads one corner at a time.
if {[catch {mean_clock_arrival hclk} hclk_arrival]} {
  set hclk_arrival [mean_clock_arrival hclk slow]
}
set_max_delay [expr {$hclk_arrival + $ahb_request_max + $feedthrough}] -from $south_requests -to $north_requests

# The upper instance's response passes through the merge multiplexer alone,
# and the north inputs carry no input delay. set_max_delay counts the south
# port's output delay and the setup uncertainty of hclk, so the bound adds
# both to the feedthrough. The block's own registers keep their 1400 ps.
set_max_delay [expr {$ahb_response_max + $hclk_setup_uncertainty + $feedthrough}] \
  -from $north_responses -to $south_responses

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# One period of the faster clock bounds every crossing and asynchronous
# input, so the bound follows the mode. In shift mode the reset
# synchronizers pass their reset ports straight through.
set crossing_max $cclk_period

# crst_n is asynchronous to both clocks and reaches only reset synchronizers
# and their test bypass, so it gets one cclk period and no hold check.
set_max_delay $crossing_max -ignore_clock_latency -from [get_ports crst_n]
set_false_path -hold -from [get_ports crst_n]

# In the compute domain s_hresetn reaches only the clear pins of its reset
# synchronizer, whose level the compute logic takes two flops later. That
# path starts at the port's 1120 ps arrival, so its bound adds one crossing
# allowance to it.
set_max_delay [expr {$ahb_request_max + $crossing_max}] -ignore_clock_latency -from [get_ports s_hresetn] -to [get_clocks cclk]
set_false_path -hold -from [get_ports s_hresetn] -to [get_clocks cclk]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Every crossing between the clocks goes through a synchronizer or a held,
# qualified register. One cclk period bounds the skew between held bits.
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks hclk]
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cclk]

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# scan_en fans out to every scan flop and clock gate, so the SoC drives it
# from a register beside the block and leaves most of the cycle to its tree.
set test_in_max  300
set test_out_max 500

set test_controls  [get_ports {test_mode scan_en}]
set cclk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set cclk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set hclk_scan_in   [get_ports {scan_in[6] scan_in[7]}]
set hclk_scan_out  [get_ports {scan_out[6] scan_out[7]}]

set_input_delay  {*}$cclk_outside -min 0             $test_controls
set_input_delay  {*}$cclk_outside -max $test_in_max  $test_controls
set_input_delay  {*}$cclk_outside -min 0             $cclk_scan_in
set_input_delay  {*}$cclk_outside -max $test_in_max  $cclk_scan_in
set_output_delay {*}$cclk_outside -min 0             $cclk_scan_out
set_output_delay {*}$cclk_outside -max $test_out_max $cclk_scan_out
set_input_delay  {*}$hclk_outside -min 0             $hclk_scan_in
set_input_delay  {*}$hclk_outside -max $test_in_max  $hclk_scan_in
set_output_delay {*}$hclk_outside -min 0             $hclk_scan_out
set_output_delay {*}$hclk_outside -max $test_out_max $hclk_scan_out
