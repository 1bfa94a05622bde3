foreach lib $env(FIGURES_LIBS) {
  read_liberty $lib
}
if {$env(FIGURES_SOURCE) eq "model"} {
  foreach lef $env(FIGURES_LEFS) {
    read_lef $lef
  }
  read_liberty $env(FIGURES_VIEW)
  read_verilog $env(FIGURES_NETLIST)
  link_design $env(FIGURES_LEVEL)_boundary

  # The top's scan constraints measure a lane's chain from the lane's clock
  # pin, which the view does not have. The top's clock port drives that pin
  # straight, so the port stands in for it.
  rename get_pins get_design_pins
  proc get_pins {args} {
    if {[regexp {^u_lane(\d)/rx_clk$} [lindex $args end] -> link]} {
      return [get_ports rx_clk$link]
    }
    get_design_pins {*}$args
  }
} else {
  read_db $env(FIGURES_DB)
  read_spef $env(FIGURES_SPEF)
}

# Both sources read the views constraints with the clock tree not marked as
# built, so every port delay counts from the clock edge at the clock pin,
# where the view's arcs start, and not from the mean register arrival.
set ::clock_tree_built 0
read_sdc $env(FIGURES_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PORT GROUPS
set groups(tsb_lane) {
  input  configuration {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}
  input  link          {rx_data[*] rx_frame}
  input  scan          {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}
  output samples       {sample_data[*] sample_level[*] sample_valid}
  output read          {cfg_rdata[*] cfg_rvalid}
  output scan          {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
}
set groups(tsb) {
  input  command       {cmd_data[*] cmd_valid}
  input  record_ready  {rec_ready}
  input  link          {rx_data0[*] rx_frame0}
  input  scan          {scan_in[20] scan_in[21] scan_in[22] scan_in[23]}
  output command_ready {cmd_ready}
  output record        {rec_data[*] rec_valid}
  output samples       {smp_data[*] smp_trig}
  output trigger       {trig_out}
  output scan          {scan_out[20] scan_out[21] scan_out[22] scan_out[23]}
}

# FIGURES
# Inputs give the worst setup and hold slack from the group, outputs the
# latest and earliest arrival, which is the clock-to-output from the clock
# pin. A group with no path prints a dash.
proc worst {side args} {
  set found ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    if {$found eq "" || [get_property $end slack] < [get_property $found slack]} {
      set found $end
    }
  }
  return $found
}

set tag "FIGURE $env(FIGURES_LEVEL) $env(FIGURES_MODE) $env(FIGURES_CORNER) $env(FIGURES_SOURCE)"
foreach {direction name ports} $groups($env(FIGURES_LEVEL)) {
  set pins [get_ports $ports]
  foreach {side figure} {max late min early} {
    if {$direction eq "input"} {
      set end [worst $side -from $pins]
      set value [expr {$end eq "" ? "-" : [format %.1f [get_property $end slack]]}]
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
    } else {
      set end [worst $side -to $pins]
      set value [expr {$end eq "" ? "-" : [format %.1f [sta::time_sta_ui [$end data_arrival_time]]]}]
      set kind $figure
    }
    puts "$tag $direction $name $kind $value"
  }
}
