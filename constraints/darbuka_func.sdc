# ==============================================================================
# darbuka_func.sdc - functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core clock's period is set by each revision ahead of this file. The
# block runs at 160 MHz.
if {![info exists ::core_period]} {
    set ::core_period 6.25
}

create_clock -name clk  -period $::core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Derates and design rules
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in functional mode. The layout flow sets DARBUKA_SCAN_FREE to
# leave scan_en free, so that shift paths are also repaired for hold.
if {![info exists ::env(DARBUKA_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# The hand-off timing model is written with ideal input drive, because the
# chip times its own drivers. A driving cell here would be counted into every
# arc of the model, the clock's too.
if {![info exists ::env(DARBUKA_IDEAL_DRIVE)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: coefficient stream
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

set coef_in [get_ports {s_coef_tdata[*] s_coef_tvalid s_coef_tlast}]
set_input_delay  {*}$core -max 3.1 $coef_in
set_input_delay  {*}$core -min 0.0 $coef_in
set_output_delay {*}$core -max 3.1 [get_ports s_coef_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_coef_tready]

# ------------------------------------------------------------------------------
# clk: parameter stream
# ------------------------------------------------------------------------------

set param_in [get_ports {s_param_tdata[*] s_param_tvalid s_param_tlast}]
set_input_delay  {*}$core -max 2.5 $param_in
set_input_delay  {*}$core -min 0.0 $param_in
set_output_delay {*}$core -max 2.5 [get_ports s_param_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_param_tready]

# ------------------------------------------------------------------------------
# clk: solution stream
# ------------------------------------------------------------------------------

set sol_out [get_ports {m_sol_tdata[*] m_sol_tvalid m_sol_tlast}]
set_output_delay {*}$core -max 2.5 $sol_out
set_output_delay {*}$core -min 0.0 $sol_out
set_input_delay  {*}$core -max 2.5 [get_ports m_sol_tready]
set_input_delay  {*}$core -min 0.0 [get_ports m_sol_tready]

# ------------------------------------------------------------------------------
# clk: scan chains 0 to 18
# ------------------------------------------------------------------------------

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                              scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
                              scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                              scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]
                              scan_out[17] scan_out[18]}]
# scan_en is static in functional mode. The small budget only matters where
# the layout flow leaves it free and builds its buffer tree.
set_input_delay  {*}$core -max 0.5 [get_ports scan_en]
set_input_delay  {*}$core -min 0.0 [get_ports scan_en]
set_input_delay  {*}$core -max 2.5 $core_scan_in
set_input_delay  {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# ------------------------------------------------------------------------------
# pclk: APB
# ------------------------------------------------------------------------------

set bus [at_mean_arrival pclk]

set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay  {*}$bus -max 9.0 $apb_in
set_input_delay  {*}$bus -min 0.0 $apb_in
set apb_out [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$bus -max 9.0 $apb_out
set_output_delay {*}$bus -min 0.0 $apb_out

# ------------------------------------------------------------------------------
# pclk: scan chain 19
# ------------------------------------------------------------------------------

set_input_delay  {*}$bus -max 9.0 [get_ports {scan_in[19]}]
set_input_delay  {*}$bus -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$bus -max 9.0 [get_ports {scan_out[19]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[19]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and presetn assert asynchronously and reach only reset synchronizers,
# whose release is timed inside each domain. The wire from the pin is bounded
# to one clk period so that both domains see assertion within a cycle.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Assertion has no hold relation to any clock edge.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# clk and pclk crossings
# ------------------------------------------------------------------------------

# APB request and held address, flag and write data: the request passes a two
# flop synchronizer in clk, and the data are held while it is high, so they
# must settle within one clk period of the request.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The held data are not sampled at a fixed edge, so no hold relation exists.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# APB acknowledge, held read data and the clk reset state: each passes a two
# flop synchronizer in pclk, and the read data are held while the acknowledge
# is high. One clk period keeps the skew well inside a pclk cycle.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The held data are not sampled at a fixed edge, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
