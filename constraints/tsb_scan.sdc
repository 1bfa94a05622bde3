# SCAN
# Lane k owns scan_in[5k+4:5k], and its first chain holds the lane's rx_clk
# flops. The top's own chains 20 to 23 are in core_clk. The chain ports take a
# fifth of the period in every mode, which is 2 ns in shift at 100 MHz.
set scan_delay [expr {$period / 5}]

# The rx_clk registers of the first chain all sit inside the lane. Where the
# lane is read as a block, the top has none to measure from, so these ports are
# timed from the lane's clock pin. The chain starts on a falling-edge capture
# flop, so its input is launched on the falling edge and keeps a whole period.
foreach link {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$link]
    if {[llength $outside] == 2} {
        lappend outside -reference_pin [get_pins u_lane$link/rx_clk]
    }
    set bit [expr {5 * $link}]
    set_input_delay {*}$outside -clock_fall -max $scan_delay [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -clock_fall -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max $scan_delay [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}

set inputs {}
set outputs {}
for {set bit 0} {$bit < 24} {incr bit} {
    if {$bit < 20 && $bit % 5 == 0} continue
    lappend inputs "scan_in\[$bit\]"
    lappend outputs "scan_out\[$bit\]"
}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $scan_delay [get_ports $inputs]
set_input_delay {*}$outside -min 0 [get_ports $inputs]
set_output_delay {*}$outside -max $scan_delay [get_ports $outputs]
set_output_delay {*}$outside -min 0 [get_ports $outputs]
