// Sequencer with a register that no function names

module mac_lane(clk);
  input clk;
endmodule

module mac_array(clk);
  input clk;
  mac_lane \lanes[0].u_lane  (.clk(clk));
endmodule

module column_store(clk);
  input clk;
endmodule

module entry_scaler(clk);
  input clk;
endmodule

module lane_drain(clk);
  input clk;
endmodule

module back_substitution(clk);
  input clk;
endmodule

module block_table(clk);
  input clk;
endmodule

module power_scaler(clk);
  input clk;
endmodule

module residual_format(clk);
  input clk;
endmodule

module loop_sequencer(clk, ev_count, seq_idle);
  input clk;
  input ev_count;
  output seq_idle;
  wire phase_next;
  wire spare_next;
  sky130_fd_sc_hd__inv_1 _1_ (.A(ev_count), .Y(phase_next));
  sky130_fd_sc_hd__dfxtp_1 \phase[0]$_DFF_P_  (.CLK(clk), .D(phase_next), .Q(seq_idle));
  sky130_fd_sc_hd__inv_1 _2_ (.A(seq_idle), .Y(spare_next));
  sky130_fd_sc_hd__dfxtp_1 \spare_count[0]$_DFF_P_  (.CLK(clk), .D(spare_next), .Q());
  column_store u_column (.clk(clk));
  entry_scaler u_entry (.clk(clk));
  lane_drain u_drain (.clk(clk));
  back_substitution u_solve (.clk(clk));
  block_table u_blocks (.clk(clk));
  power_scaler u_scaler (.clk(clk));
  residual_format u_residual (.clk(clk));
endmodule

module kyanite_sue(clk_core, s_axis_tvalid, s_axis_tready);
  input clk_core;
  input s_axis_tvalid;
  output s_axis_tready;
  loop_sequencer u_seq (.clk(clk_core), .ev_count(s_axis_tvalid), .seq_idle(s_axis_tready));
  mac_array u_mac_array (.clk(clk_core));
endmodule
