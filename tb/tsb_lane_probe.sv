module tsb_lane_probe (
  input        core_clk,
  input [47:0] sample_data,
  input [15:0] sample_level,
  input        sample_valid
);
  int lane = -1;

  // The netlists rename the lane instances (u_lane0 becomes u_u_lane0), so
  // the lane is the last digit of the instance path before the probe.
  initial begin
    automatic string path = $sformatf("%m");
    automatic int    probe_at = path.len();
    for (int i = path.len() - 13; i >= 0; i--)
      if (path.substr(i, i + 12) == ".u_lane_probe")
        probe_at = i;
    for (int i = 0; i < probe_at; i++)
      if (path[i] >= "0" && path[i] <= "9")
        lane = path[i] - "0";
    if (lane >= 0 && lane < 4)
      tsb_probe::bound[lane] = 1;
  end

  always @(negedge core_clk)
    if (lane >= 0 && lane < 4 && tsb_probe::now >= 0) begin
      automatic int slot = tsb_probe::now % tsb_probe::DEPTH;
      tsb_probe::stamp[lane][slot] = tsb_probe::now;
      tsb_probe::data[lane][slot] = sample_data;
      tsb_probe::level[lane][slot] = sample_level;
      tsb_probe::valid[lane][slot] = sample_valid;
    end
endmodule

// Only ports of tsb_lane are used, because they alone survive synthesis. The
// three sample outputs are driven straight from the lane's output register.
bind tsb_lane tsb_lane_probe u_lane_probe (
  .core_clk     (core_clk),
  .sample_data  (sample_data),
  .sample_level (sample_level),
  .sample_valid (sample_valid)
);
