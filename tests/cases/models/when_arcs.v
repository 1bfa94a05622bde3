module when_arcs (clk, se, d, q_mode, q_shared, q_default);
  input clk, se, d;
  output q_mode, q_shared, q_default;
  wire se_buffered;
  BUFx4_ASAP7_75t_L u_buffer (.A(se), .Y(se_buffered));
  when_block u_block (.clk(clk), .se(se_buffered), .d(d), .q_mode(q_mode), .q_shared(q_shared),
                      .q_default(q_default));
endmodule
