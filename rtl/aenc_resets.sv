// Reset distribution of clk, the slot link reset and the TDM receiver reset.
//
// Each region of the floorplan gets its own reset stage (aenc_rst_stage),
// which the floorplan places in the region, so that no reset net crosses the
// die. Every stage asserts at once from the synchronized reset and takes its
// input from a register on a whole-cycle path (doc/plan.rst, Resets).
//
// u_sys_*   the synchronized reset, one cycle after the synchronizer, for the
//           registers that only rst_n resets
// u_enc_*   encoder reset, held by CTRL.ENC_RST; copies of one register
// u_link    slot link reset, window side, held by either soft reset bit

// One stage: a kept kit flip-flop, asserted asynchronously, and a test mode
// bypass that passes rst_n, so that scan controls the reset it drives
module aenc_rst_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic d,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic q;

  (* keep *)
  sg13g2_dfrbpq_1 u_flop (
    .CLK    (clk),
    .RESET_B(rst_n_in),
    .D      (d),
    .Q      (q)
  );

  (* keep *)
  sg13g2_mux2_1 u_bypass (
    .A0(q),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule

module aenc_resets (
  input  logic       clk,
  input  logic       bclk,
  input  logic       rst_n,
  input  logic       rst_sys_n,
  input  logic       test_mode,
  input  logic       ctrl_enc_rst,
  input  logic       ctrl_tdm_rst,
  output logic       sys_west_rst_n,
  output logic       sys_east_rst_n,
  output logic       enc_window_rst_n,
  output logic [5:0] enc_cap_rst_n,
  output logic       enc_xform_rst_n,
  output logic       enc_mask_rst_n,
  output logic       enc_quant_rst_n,
  output logic       enc_pack_rst_n,
  output logic       enc_port_rst_n,
  output logic       enc_ctrl_rst_n,
  output logic       link_rst_n,
  output logic       rx_rst_n
);

  logic enc_d;
  logic link_d;

  assign enc_d = ~ctrl_enc_rst;
  assign link_d = ~ctrl_tdm_rst & ~ctrl_enc_rst;

  // Synchronized reset. A stage after the synchronizer rather than copies of
  // its second stage, since copies would give the first stage several loads.
  aenc_rst_stage u_sys_west (.clk(clk), .rst_n_in(rst_sys_n), .d(1'b1), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(sys_west_rst_n));
  aenc_rst_stage u_sys_east (.clk(clk), .rst_n_in(rst_sys_n), .d(1'b1), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(sys_east_rst_n));

  // Encoder reset, one stage a region
  aenc_rst_stage u_enc_window (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                               .test_mode(test_mode), .rst_n_out(enc_window_rst_n));
  aenc_rst_stage u_enc_cap0 (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(enc_cap_rst_n[0]));
  aenc_rst_stage u_enc_cap1 (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(enc_cap_rst_n[1]));
  aenc_rst_stage u_enc_cap2 (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(enc_cap_rst_n[2]));
  aenc_rst_stage u_enc_cap3 (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(enc_cap_rst_n[3]));
  aenc_rst_stage u_enc_cap4 (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(enc_cap_rst_n[4]));
  aenc_rst_stage u_enc_cap5 (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(enc_cap_rst_n[5]));
  aenc_rst_stage u_enc_xform (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                              .test_mode(test_mode), .rst_n_out(enc_xform_rst_n));
  aenc_rst_stage u_enc_mask (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(enc_mask_rst_n));
  aenc_rst_stage u_enc_quant (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                              .test_mode(test_mode), .rst_n_out(enc_quant_rst_n));
  aenc_rst_stage u_enc_pack (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(enc_pack_rst_n));
  aenc_rst_stage u_enc_port (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(enc_port_rst_n));
  aenc_rst_stage u_enc_ctrl (.clk(clk), .rst_n_in(rst_sys_n), .d(enc_d), .rst_n(rst_n),
                             .test_mode(test_mode), .rst_n_out(enc_ctrl_rst_n));

  // Slot link reset, window side. It takes ENC_RST in its data rather than
  // from an encoder stage, so that no register resets another and no runt
  // pulse can reach the receiver's synchronizer.
  aenc_rst_stage u_link (.clk(clk), .rst_n_in(rst_sys_n), .d(link_d), .rst_n(rst_n),
                         .test_mode(test_mode), .rst_n_out(link_rst_n));

  // Receiver reset. It is asserted together with link_rst_n and released two
  // bclk edges after it, so both ends of the slot handshake restart together.
  aenc_rst_sync u_rst_rx (
    .clk      (bclk),
    .rst_n_in (rst_n & link_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_rst_n)
  );

endmodule
