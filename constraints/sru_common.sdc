# Bacolod-SRU constraints shared by all modes
# Units are ps and fF, as in the cell libraries.

source /opt/signoff/sdc.tcl

if {![info exists sru_mode]} {
    set sru_mode func
}

# Clocks
if {$sru_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]

foreach clock {clk pclk tck} {
    set_clock_uncertainty -setup 30 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so they carry 10% on their own delays.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile*]

# Mode selection
# Functional and BIST modes run with scan off; shift mode holds scan on. The layout flow
# leaves scan_en free so that shift paths get hold repair.
if {$sru_mode eq "flow"} {
    # Layout flow: reset synchronizers are in the path.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$sru_mode eq "shift"} {
    # Scan shift: every flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: reset synchronizers pass the reset pin.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Function and BIST: scan logic is idle.
    set_case_analysis 0 [get_ports scan_en]
    # Function and BIST: reset synchronizers are in the path.
    set_case_analysis 0 [get_ports scan_mode]
}

# The BIST collar select is one kit buffer in the sequencer. It is a quasi-static mode
# signal, held at 0 in function so that collar paths are not timed against functional ones,
# and at 1 in BIST mode so that only collar paths reach the macros.
set bist_select [get_pins -hierarchical *u_bist_sel_buf/Y]
if {$sru_mode eq "func"} {
    # Function: the collars are bypassed.
    set_case_analysis 0 $bist_select
} elseif {$sru_mode eq "mbist"} {
    # Memory BIST: the collars own the macros.
    set_case_analysis 1 $bist_select
}

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Edge input stream from the sampler
set core_outside [at_mean_arrival clk]
set edge_inputs [get_ports {s_edge_tvalid s_edge_tdata[*] s_edge_tkeep[*] s_edge_tlast}]
set_input_delay {*}$core_outside -max 400 $edge_inputs
set_input_delay {*}$core_outside -min 0 $edge_inputs
set_output_delay {*}$core_outside -max 400 [get_ports s_edge_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_edge_tready]

# Scan enable in the layout flow, counted from the mean clock arrival like the other inputs
if {$sru_mode eq "flow"} {
    set_input_delay {*}$core_outside -max 200 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# Node map and CSR streams to the feature loader
set loader_outputs [get_ports {m_node_tvalid m_node_tdata[*] m_node_tkeep[*] m_node_tlast m_csr_tvalid m_csr_tdata[*] m_csr_tkeep[*] m_csr_tuser[*] m_csr_tlast}]
set loader_inputs [get_ports {m_node_tready m_csr_tready}]
set_output_delay {*}$core_outside -max 500 $loader_outputs
set_output_delay {*}$core_outside -min 0 $loader_outputs
set_input_delay {*}$core_outside -max 500 $loader_inputs
set_input_delay {*}$core_outside -min 0 $loader_inputs

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Test access port
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 16000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 16000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Scan data
# The tester drives chain inputs and samples chain outputs with 30% of the shift clock's
# period on each side; chain 7 shifts on pclk, the others on clk.
set scan_core_delay [expr {0.3 * $clk_period}]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_core_delay $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max $scan_core_delay $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Each reset pin reaches only its reset synchronizer and the ready gate of its own port.
# Assertion is asynchronous, so the path gets the crossing bound and no hold check.
set reset_pins [get_ports {rst_n preset_n trst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# Reset pins are asynchronous: no hold relation to any clock.
set_false_path -hold -from $reset_pins
# preset_n pulls apb_pready low without a clock edge so that no transfer completes in reset.
# The APB master is reset by the same pin and samples pready only after its own reset ends,
# so the 4.5 ns output budget of apb_pready does not apply to this path.
set_false_path -from [get_ports preset_n] -to [get_ports apb_pready]

# Clock domain crossings
# Every crossing goes through a two-flop synchronizer or is held data qualified by a
# synchronized handshake, so its delay is bounded to one core period and its hold is not timed.
foreach {from to} {clk pclk pclk clk clk tck tck clk} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Asynchronous clocks: no hold relation.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
