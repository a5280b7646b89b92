// Core: every unit, the ten top memories, test clock muxes and resets
module aenc_core (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       tdm_bclk,
  input  logic       tdm_fsync,
  input  logic [3:0] tdm_data,

  output logic       out_clk,
  output logic       out_valid,
  output logic       out_sync,
  output logic       out_last,
  output logic [3:0] out_data,

  input  logic       spi_sclk,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,

  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  output logic       err
);

  // ---------------------------------------------------------------------------
  // Clock roots and resets

  logic bclk_root;
  logic sclk_root;
  logic rst_sys_n;
  logic sys_west_rst_n;
  logic sys_east_rst_n;
  logic enc_window_rst_n;
  logic [5:0] enc_cap_rst_n;
  logic enc_xform_rst_n;
  logic enc_mask_rst_n;
  logic enc_quant_rst_n;
  logic enc_pack_rst_n;
  logic enc_port_rst_n;
  logic enc_ctrl_rst_n;
  logic link_rst_n;
  logic rx_rst_n;
  logic ctrl_enc_rst;
  logic ctrl_tdm_rst;

  aenc_clk_mux u_bclk_mux (
    .clk_func (tdm_bclk),
    .clk_test (clk),
    .test_mode(test_mode),
    .clk_out  (bclk_root)
  );

  aenc_clk_mux u_sclk_mux (
    .clk_func (spi_sclk),
    .clk_test (clk),
    .test_mode(test_mode),
    .clk_out  (sclk_root)
  );

  aenc_rst_sync u_rst_clk (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_sys_n)
  );

  aenc_resets u_resets (
    .clk         (clk),
    .bclk        (bclk_root),
    .rst_n           (rst_n),
    .rst_sys_n       (rst_sys_n),
    .test_mode       (test_mode),
    .ctrl_enc_rst    (ctrl_enc_rst),
    .ctrl_tdm_rst    (ctrl_tdm_rst),
    .sys_west_rst_n  (sys_west_rst_n),
    .sys_east_rst_n  (sys_east_rst_n),
    .enc_window_rst_n(enc_window_rst_n),
    .enc_cap_rst_n   (enc_cap_rst_n),
    .enc_xform_rst_n (enc_xform_rst_n),
    .enc_mask_rst_n  (enc_mask_rst_n),
    .enc_quant_rst_n (enc_quant_rst_n),
    .enc_pack_rst_n  (enc_pack_rst_n),
    .enc_port_rst_n  (enc_port_rst_n),
    .enc_ctrl_rst_n  (enc_ctrl_rst_n),
    .link_rst_n      (link_rst_n),
    .rx_rst_n        (rx_rst_n)
  );

  // ---------------------------------------------------------------------------
  // TDM receiver

  logic        slot_req;
  logic [2:0]  slot_index;
  logic [95:0] slot_data;
  logic        slot_ack;
  logic        rx_locked;
  logic        rx_sync_error;

  aenc_tdm_rx u_tdm_rx (
    .bclk      (bclk_root),
    .rst_n     (rx_rst_n),
    .tdm_fsync (tdm_fsync),
    .tdm_data  (tdm_data),
    .slot_req  (slot_req),
    .slot_index(slot_index),
    .slot_data (slot_data),
    .slot_ack  (slot_ack),
    .locked    (rx_locked),
    .sync_error(rx_sync_error)
  );

  // ---------------------------------------------------------------------------
  // Sample window and its strips

  logic [5:0]   strip_en;
  logic [5:0]   strip_we;
  logic [65:0]  strip_addr;
  logic [383:0] strip_wdata;
  logic [383:0] strip_wmask;
  logic [383:0] strip_rdata;
  logic         win_rd_en;
  logic [1:0]   win_rd_slot;
  logic [4:0]   win_rd_channel;
  logic [6:0]   win_rd_pair;
  logic         win_rd_valid;
  logic [47:0]  win_rd_data;
  logic         block_ready;
  logic [1:0]   block_slot;

  aenc_window u_window (
    .clk        (clk),
    .rst_n      (enc_window_rst_n),
    .cap_rst_n  (enc_cap_rst_n),
    .link_rst_n (link_rst_n),
    .slot_req   (slot_req),
    .slot_index (slot_index),
    .slot_data  (slot_data),
    .slot_ack   (slot_ack),
    .strip_en   (strip_en),
    .strip_we   (strip_we),
    .strip_addr (strip_addr),
    .strip_wdata(strip_wdata),
    .strip_wmask(strip_wmask),
    .strip_rdata(strip_rdata),
    .rd_en      (win_rd_en),
    .rd_slot    (win_rd_slot),
    .rd_channel (win_rd_channel),
    .rd_pair    (win_rd_pair),
    .rd_valid   (win_rd_valid),
    .rd_data    (win_rd_data),
    .block_ready(block_ready),
    .block_slot (block_slot)
  );

  aenc_sram_2048x64 u_win0 (
    .clk  (clk),
    .en   (strip_en[0]),
    .we   (strip_we[0]),
    .addr (strip_addr[10:0]),
    .wdata(strip_wdata[63:0]),
    .wmask(strip_wmask[63:0]),
    .rdata(strip_rdata[63:0])
  );

  aenc_sram_2048x64 u_win1 (
    .clk  (clk),
    .en   (strip_en[1]),
    .we   (strip_we[1]),
    .addr (strip_addr[21:11]),
    .wdata(strip_wdata[127:64]),
    .wmask(strip_wmask[127:64]),
    .rdata(strip_rdata[127:64])
  );

  aenc_sram_2048x64 u_win2 (
    .clk  (clk),
    .en   (strip_en[2]),
    .we   (strip_we[2]),
    .addr (strip_addr[32:22]),
    .wdata(strip_wdata[191:128]),
    .wmask(strip_wmask[191:128]),
    .rdata(strip_rdata[191:128])
  );

  aenc_sram_2048x64 u_win3 (
    .clk  (clk),
    .en   (strip_en[3]),
    .we   (strip_we[3]),
    .addr (strip_addr[43:33]),
    .wdata(strip_wdata[255:192]),
    .wmask(strip_wmask[255:192]),
    .rdata(strip_rdata[255:192])
  );

  aenc_sram_2048x64 u_win4 (
    .clk  (clk),
    .en   (strip_en[4]),
    .we   (strip_we[4]),
    .addr (strip_addr[54:44]),
    .wdata(strip_wdata[319:256]),
    .wmask(strip_wmask[319:256]),
    .rdata(strip_rdata[319:256])
  );

  aenc_sram_2048x64 u_win5 (
    .clk  (clk),
    .en   (strip_en[5]),
    .we   (strip_we[5]),
    .addr (strip_addr[65:55]),
    .wdata(strip_wdata[383:320]),
    .wmask(strip_wmask[383:320]),
    .rdata(strip_rdata[383:320])
  );

  // ---------------------------------------------------------------------------
  // Transform, its store and the tables

  logic        xf_start;
  logic [4:0]  xf_channel;
  logic [2:0]  xf_block;
  logic [1:0]  xf_old;
  logic [1:0]  xf_new;
  logic        xf_idle;
  logic [1:0]  cfg_block_mode;
  logic        xs_en;
  logic        xs_we;
  logic [7:0]  xs_addr;
  logic [47:0] xs_wdata;
  logic [47:0] xs_wmask;
  logic [47:0] xs_rdata;
  logic        xf_tbl_en;
  logic [8:0]  xf_tbl_addr;
  logic [63:0] tbl_rdata;
  logic        spec_valid;
  logic [95:0] spec_data;
  logic        spec_credit;
  logic        energy_ready;
  logic        energy_we;
  logic [5:0]  energy_band;
  logic [6:0]  energy_value;
  logic        energy_commit;
  logic [8:0]  energy_tag;

  aenc_xform u_xform (
    .clk          (clk),
    .rst_n        (enc_xform_rst_n),
    .start        (xf_start),
    .start_channel(xf_channel),
    .start_block  (xf_block),
    .start_old    (xf_old),
    .start_new    (xf_new),
    .block_mode   (cfg_block_mode),
    .idle         (xf_idle),
    .rd_en        (win_rd_en),
    .rd_slot      (win_rd_slot),
    .rd_channel   (win_rd_channel),
    .rd_pair      (win_rd_pair),
    .rd_valid     (win_rd_valid),
    .rd_data      (win_rd_data),
    .xs_en        (xs_en),
    .xs_we        (xs_we),
    .xs_addr      (xs_addr),
    .xs_wdata     (xs_wdata),
    .xs_wmask     (xs_wmask),
    .xs_rdata     (xs_rdata),
    .tbl_en       (xf_tbl_en),
    .tbl_addr     (xf_tbl_addr),
    .tbl_rdata    (tbl_rdata),
    .spec_valid   (spec_valid),
    .spec_data    (spec_data),
    .spec_credit  (spec_credit),
    .energy_ready (energy_ready),
    .energy_we    (energy_we),
    .energy_band  (energy_band),
    .energy_value (energy_value),
    .energy_commit(energy_commit),
    .energy_tag   (energy_tag)
  );

  aenc_sram_256x48 u_xstore (
    .clk  (clk),
    .en   (xs_en),
    .we   (xs_we),
    .addr (xs_addr),
    .wdata(xs_wdata),
    .wmask(xs_wmask),
    .rdata(xs_rdata)
  );

  // The SPI target owns u_tables while its enable is high. It acts only while
  // the engine is stopped and the transform only while it runs.
  logic        spi_tbl_en;
  logic        spi_tbl_we;
  logic [8:0]  spi_tbl_addr;
  logic [63:0] spi_tbl_wdata;

  aenc_sram_512x64 u_tables (
    .clk  (clk),
    .en   (spi_tbl_en | xf_tbl_en),
    .we   (spi_tbl_we),
    .addr (spi_tbl_en ? spi_tbl_addr : xf_tbl_addr),
    .wdata(spi_tbl_wdata),
    .wmask({64{1'b1}}),
    .rdata(tbl_rdata)
  );

  // ---------------------------------------------------------------------------
  // Masking and the band store

  logic [7:0]  cfg_thr_offset;
  logic        band_en;
  logic        band_we;
  logic [9:0]  band_addr;
  logic [63:0] band_wdata;
  logic [63:0] band_wmask;
  logic [63:0] band_rdata;
  logic        clearing;
  logic        thr_ready;
  logic        thr_we;
  logic [5:0]  thr_addr;
  logic [6:0]  thr_data;
  logic        thr_commit;
  logic [9:0]  thr_budget;
  logic [8:0]  thr_tag;

  aenc_mask u_mask (
    .clk          (clk),
    .rst_n        (enc_mask_rst_n),
    .thr_offset   (cfg_thr_offset),
    .energy_ready (energy_ready),
    .energy_we    (energy_we),
    .energy_band  (energy_band),
    .energy_value (energy_value),
    .energy_commit(energy_commit),
    .energy_tag   (energy_tag),
    .band_en      (band_en),
    .band_we      (band_we),
    .band_addr    (band_addr),
    .band_wdata   (band_wdata),
    .band_wmask   (band_wmask),
    .band_rdata   (band_rdata),
    .clearing     (clearing),
    .thr_ready    (thr_ready),
    .thr_we       (thr_we),
    .thr_addr     (thr_addr),
    .thr_data     (thr_data),
    .thr_commit   (thr_commit),
    .thr_budget   (thr_budget),
    .thr_tag      (thr_tag)
  );

  aenc_sram_1024x64 u_band (
    .clk  (clk),
    .en   (band_en),
    .we   (band_we),
    .addr (band_addr),
    .wdata(band_wdata),
    .wmask(band_wmask),
    .rdata(band_rdata)
  );

  // ---------------------------------------------------------------------------
  // Quantizer partition

  logic        emit_valid;
  logic        emit_ready;
  logic [19:0] emit_bits;
  logic [4:0]  emit_len;
  logic        emit_last;
  logic [8:0]  emit_tag;
  logic        job_done;
  logic [6:0]  job_passes;
  logic [13:0] job_span;
  logic [13:0] job_stage;
  logic [3:0]  quant_scan_out;

  aenc_quant u_quant (
    .clk        (clk),
    .rst_n      (enc_quant_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (quant_scan_out),
    .spec_valid (spec_valid),
    .spec_data  (spec_data),
    .spec_credit(spec_credit),
    .thr_ready  (thr_ready),
    .thr_we     (thr_we),
    .thr_addr   (thr_addr),
    .thr_data   (thr_data),
    .thr_commit (thr_commit),
    .thr_budget (thr_budget),
    .thr_tag    (thr_tag),
    .emit_valid (emit_valid),
    .emit_ready (emit_ready),
    .emit_bits  (emit_bits),
    .emit_len   (emit_len),
    .emit_last  (emit_last),
    .emit_tag   (emit_tag),
    .job_done   (job_done),
    .job_passes (job_passes),
    .job_span   (job_span),
    .job_stage  (job_stage)
  );

  // Every chain ends in the partition, and scan_out stays low out of test mode
  assign scan_out = {4{test_mode}} & quant_scan_out;

  // ---------------------------------------------------------------------------
  // Packer, output buffer and output port

  logic        obuf_en;
  logic        obuf_we;
  logic [9:0]  obuf_addr;
  logic [63:0] obuf_wdata;
  logic [63:0] obuf_rdata;
  logic        port_rd_en;
  logic [9:0]  port_rd_addr;
  logic        port_rd_valid;
  logic [63:0] port_rd_data;
  logic        burst_start;
  logic        burst_half;
  logic [2:0]  burst_block;
  logic        burst_busy;
  logic        burst_busy_half;
  logic        burst_done;
  logic [2:0]  burst_done_block;

  aenc_pack u_pack (
    .clk            (clk),
    .rst_n          (enc_pack_rst_n),
    .emit_valid     (emit_valid),
    .emit_ready     (emit_ready),
    .emit_bits      (emit_bits),
    .emit_len       (emit_len),
    .emit_last      (emit_last),
    .emit_tag       (emit_tag),
    .obuf_en        (obuf_en),
    .obuf_we        (obuf_we),
    .obuf_addr      (obuf_addr),
    .obuf_wdata     (obuf_wdata),
    .obuf_rdata     (obuf_rdata),
    .port_rd_en     (port_rd_en),
    .port_rd_addr   (port_rd_addr),
    .port_rd_valid  (port_rd_valid),
    .port_rd_data   (port_rd_data),
    .burst_start    (burst_start),
    .burst_half     (burst_half),
    .burst_block    (burst_block),
    .burst_busy     (burst_busy),
    .burst_busy_half(burst_busy_half),
    .frame_count    ()
  );

  aenc_sram_1024x64 u_obuf (
    .clk  (clk),
    .en   (obuf_en),
    .we   (obuf_we),
    .addr (obuf_addr),
    .wdata(obuf_wdata),
    .wmask({64{1'b1}}),
    .rdata(obuf_rdata)
  );

  aenc_outport u_outport (
    .clk             (clk),
    .rst_sys_n       (sys_east_rst_n),
    .rst_n           (enc_port_rst_n),
    .burst_start     (burst_start),
    .burst_half      (burst_half),
    .burst_block     (burst_block),
    .burst_busy      (burst_busy),
    .burst_busy_half (burst_busy_half),
    .rd_en           (port_rd_en),
    .rd_addr         (port_rd_addr),
    .rd_valid        (port_rd_valid),
    .rd_data         (port_rd_data),
    .out_clk         (out_clk),
    .out_valid       (out_valid),
    .out_sync        (out_sync),
    .out_last        (out_last),
    .out_data        (out_data),
    .burst_done      (burst_done),
    .burst_done_block(burst_done_block)
  );

  // ---------------------------------------------------------------------------
  // SPI target and control

  logic        ctrl_run;
  logic        ctrl_tables_loaded;
  logic [31:0] status;
  logic        stopped;
  logic [3:0]  err_bits;
  logic [3:0]  err_clear;
  logic        table_busy;
  logic        ev_block;
  logic        ev_frame;
  logic [15:0] frame_count;
  logic [6:0]  loop_passes;
  logic [13:0] loop_span;
  logic [13:0] loop_stage;
  logic [10:0] loop_where;

  aenc_spi u_spi (
    .sclk              (sclk_root),
    .spi_csn           (spi_csn),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .clk               (clk),
    .rst_n             (sys_west_rst_n),
    .test_mode         (test_mode),
    .test_rst_n        (rst_n),
    .scan_en           (scan_en),
    .irq               (irq),
    .ctrl_run          (ctrl_run),
    .ctrl_tables_loaded(ctrl_tables_loaded),
    .ctrl_enc_rst      (ctrl_enc_rst),
    .ctrl_tdm_rst      (ctrl_tdm_rst),
    .cfg_thr_offset    (cfg_thr_offset),
    .cfg_block_mode    (cfg_block_mode),
    .status            (status),
    .stopped           (stopped),
    .err_bits          (err_bits),
    .err_clear         (err_clear),
    .table_busy        (table_busy),
    .ev_block          (ev_block),
    .ev_frame          (ev_frame),
    .frame_count       (frame_count),
    .loop_passes       (loop_passes),
    .loop_span         (loop_span),
    .loop_stage        (loop_stage),
    .loop_where        (loop_where),
    .tbl_en            (spi_tbl_en),
    .tbl_we            (spi_tbl_we),
    .tbl_addr          (spi_tbl_addr),
    .tbl_wdata         (spi_tbl_wdata),
    .tbl_rdata         (tbl_rdata)
  );

  aenc_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (enc_ctrl_rst_n),
    .rst_sys_n       (sys_east_rst_n),
    .link_rst_n      (link_rst_n),
    .run             (ctrl_run),
    .tables_loaded   (ctrl_tables_loaded),
    .block_ready     (block_ready),
    .block_slot      (block_slot),
    .clearing        (clearing),
    .xf_idle         (xf_idle),
    .xf_start        (xf_start),
    .xf_channel      (xf_channel),
    .xf_block        (xf_block),
    .xf_old          (xf_old),
    .xf_new          (xf_new),
    .job_done        (job_done),
    .job_passes      (job_passes),
    .job_span        (job_span),
    .job_stage       (job_stage),
    .job_tag         (emit_tag[7:0]),
    .burst_done      (burst_done),
    .burst_done_block(burst_done_block),
    .rx_locked       (rx_locked),
    .rx_sync_error   (rx_sync_error),
    .table_busy      (table_busy),
    .err_clear       (err_clear),
    .err_bits        (err_bits),
    .err             (err),
    .status          (status),
    .stopped         (stopped),
    .ev_block        (ev_block),
    .ev_frame        (ev_frame),
    .frame_count     (frame_count),
    .loop_passes     (loop_passes),
    .loop_span       (loop_span),
    .loop_stage      (loop_stage),
    .loop_where      (loop_where)
  );

endmodule
