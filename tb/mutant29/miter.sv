// Mutant 29 against the unmutated reset logic: both synchronizers of clk
// feeding their own copy of aenc_resets, on the same pins
module miter (
  input logic clk,
  input logic bclk,
  input logic rst_n,
  input logic test_mode,
  input logic ctrl_enc_rst,
  input logic ctrl_tdm_rst
);

  logic        good_sys_n;
  logic        bad_sys_n;
  logic [16:0] good;
  logic [16:0] bad;

  aenc_rst_sync u_good_sync (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(good_sys_n));
  aenc_rst_sync_m29 u_bad_sync (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(bad_sys_n));

  aenc_resets u_good (
    .clk(clk), .bclk(bclk), .rst_n(rst_n), .rst_sys_n(good_sys_n), .test_mode(test_mode),
    .ctrl_enc_rst(ctrl_enc_rst), .ctrl_tdm_rst(ctrl_tdm_rst),
    .sys_west_rst_n(good[0]), .sys_east_rst_n(good[1]), .enc_window_rst_n(good[2]),
    .enc_cap_rst_n(good[8:3]), .enc_xform_rst_n(good[9]), .enc_mask_rst_n(good[10]),
    .enc_quant_rst_n(good[11]), .enc_pack_rst_n(good[12]), .enc_port_rst_n(good[13]),
    .enc_ctrl_rst_n(good[14]), .link_rst_n(good[15]), .rx_rst_n(good[16])
  );

  aenc_resets u_bad (
    .clk(clk), .bclk(bclk), .rst_n(rst_n), .rst_sys_n(bad_sys_n), .test_mode(test_mode),
    .ctrl_enc_rst(ctrl_enc_rst), .ctrl_tdm_rst(ctrl_tdm_rst),
    .sys_west_rst_n(bad[0]), .sys_east_rst_n(bad[1]), .enc_window_rst_n(bad[2]),
    .enc_cap_rst_n(bad[8:3]), .enc_xform_rst_n(bad[9]), .enc_mask_rst_n(bad[10]),
    .enc_quant_rst_n(bad[11]), .enc_pack_rst_n(bad[12]), .enc_port_rst_n(bad[13]),
    .enc_ctrl_rst_n(bad[14]), .link_rst_n(bad[15]), .rx_rst_n(bad[16])
  );

  // Every use of the chip begins with rst_n low, from any state of either copy
  initial assume (!rst_n);

  always @* begin
`ifdef SYNC
    assert (good_sys_n == bad_sys_n);
`else
    assert (good == bad);
`endif
  end

endmodule
