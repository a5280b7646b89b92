// SPI target, register file, table loads and irq.
// The shifter runs on sclk and is held in reset while spi_csn is high, and after
// rst_n until spi_csn has been high, so it always starts on a transfer
// boundary. Each complete write word and each read fetch is handed to
// clk by a toggle, with its address and data held in request registers. The clk
// side executes it on the registers or u_tables and leaves read data in a held
// register, which the shifter loads as the word starts.
module aenc_spi
  import aenc_cfg_pkg::*;
(
  input  logic        sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_rst_n,
  input  logic        scan_en,
  output logic        irq,

  output logic        ctrl_run,
  output logic        ctrl_tables_loaded,
  output logic        ctrl_enc_rst,
  output logic        ctrl_tdm_rst,
  output logic [7:0]  cfg_thr_offset,
  output logic [1:0]  cfg_block_mode,

  input  logic [31:0] status,
  input  logic        stopped,
  input  logic [3:0]  err_bits,
  output logic [3:0]  err_clear,
  output logic        table_busy,
  input  logic        ev_block,
  input  logic        ev_frame,
  input  logic [15:0] frame_count,
  input  logic [6:0]  loop_passes,
  input  logic [13:0] loop_span,
  input  logic [13:0] loop_stage,
  input  logic [10:0] loop_where,

  output logic        tbl_en,
  output logic        tbl_we,
  output logic [8:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  input  logic [63:0] tbl_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;

  localparam logic [31:0] ID_VALUE   = 32'h4145_4E43;
  localparam logic [31:0] CAPS_VALUE = {16'd0, 8'd1, 4'd0, 4'(LANES)};

  // Register addresses
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CAPS        = 16'h0001;
  localparam logic [15:0] ADDR_CTRL        = 16'h0002;
  localparam logic [15:0] ADDR_CFG         = 16'h0003;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_ERR         = 16'h0005;
  localparam logic [15:0] ADDR_IRQ_EN      = 16'h0006;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h0007;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_LOOP_PASSES = 16'h0009;
  localparam logic [15:0] ADDR_LOOP_SPAN   = 16'h000A;
  localparam logic [15:0] ADDR_LOOP_STAGE  = 16'h000B;
  localparam logic [15:0] ADDR_LOOP_WHERE  = 16'h000C;
  localparam logic [5:0]  TABLE_PAGE       = 6'b000100;

  typedef enum logic [2:0] {
    PH_COMMAND,
    PH_WRITE_ADDR,
    PH_READ_ADDR,
    PH_WRITE_DATA,
    PH_READ_DATA,
    PH_IGNORE
  } phase_t;

  // ---------------------------------------------------------------------------
  // Shifter reset

  logic armed;
  logic armed_set_n;
  logic shift_rst_n;

  // Armed flag. rst_n clears it and spi_csn high sets it, both asynchronously,
  // so spi_csn stays in the sclk domain. Its set is off in test mode, where
  // the flag is only a scan cell.
  assign armed_set_n = ~spi_csn | test_mode;

  aenc_flag_sr u_armed (
    .clk    (sclk),
    .rst_n  (rst_n),
    .set_n  (armed_set_n),
    .scan_en(scan_en),
    .q      (armed)
  );

  // Kit mux, so that the reset net is one known cell in test mode
  sg13g2_mux2_1 u_shift_rst_mux (
    .A0(armed & ~spi_csn),
    .A1(test_rst_n),
    .S (test_mode),
    .X (shift_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Shifter (sclk)

  phase_t      phase_q;
  logic [4:0]  bit_count_q;
  logic [30:0] shift_q;
  logic [15:0] addr_q;
  logic [31:0] out_q;
  logic [31:0] word;
  logic [15:0] addr_next;
  logic [31:0] rd_hold_q;

  logic        fire;
  logic        fire_write;
  logic [15:0] fire_addr;

  assign word = {shift_q, spi_mosi};
  assign addr_next = addr_q + 16'd1;

  always_comb begin
    fire = 1'b0;
    fire_write = 1'b0;
    fire_addr = addr_q;
    case (phase_q)
      PH_READ_ADDR: begin
        fire = (bit_count_q == 5'd23);
        fire_addr = word[15:0];
      end
      PH_WRITE_DATA: begin
        fire = (bit_count_q == 5'd23);
        fire_write = 1'b1;
      end
      PH_READ_DATA: begin
        fire = (bit_count_q == 5'd31);
        fire_addr = addr_next;
      end
      default: ;
    endcase
  end

  always_ff @(posedge sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      phase_q <= PH_COMMAND;
      bit_count_q <= '0;
      shift_q <= '0;
      addr_q <= '0;
      out_q <= '0;
    end else begin
      bit_count_q <= bit_count_q + 5'd1;
      shift_q <= word[30:0];

      case (phase_q)
        PH_COMMAND: begin
          if (bit_count_q == 5'd7) begin
            if (word[7:0] == CMD_WRITE) begin
              phase_q <= PH_WRITE_ADDR;
            end else if (word[7:0] == CMD_READ) begin
              phase_q <= PH_READ_ADDR;
            end else begin
              phase_q <= PH_IGNORE;
            end
          end
        end
        PH_WRITE_ADDR: begin
          if (bit_count_q == 5'd23) begin
            addr_q <= word[15:0];
            phase_q <= PH_WRITE_DATA;
          end
        end
        PH_READ_ADDR: begin
          if (bit_count_q == 5'd23) begin
            addr_q <= word[15:0];
            phase_q <= PH_READ_DATA;
          end
        end
        PH_WRITE_DATA, PH_READ_DATA: begin
          if (fire) begin
            addr_q <= addr_next;
          end
        end
        default: ;
      endcase

      // Read word out, MSB first. The held word is loaded as the word starts.
      // It was written from clk at least seven bit times before, so it is
      // still here and needs no synchronizer.
      if (phase_q == PH_READ_DATA && fire) begin
        out_q <= rd_hold_q;
      end else begin
        out_q <= {out_q[30:0], 1'b0};
      end
    end
  end

  assign spi_miso = out_q[31];

  // Request registers. They sit on rst_n rather than the shifter reset so that
  // spi_csn rising right after the last bit cannot undo a request in flight.
  logic        req_toggle_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_data_q;

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle_q <= 1'b0;
      req_write_q <= 1'b0;
      req_addr_q <= '0;
      req_data_q <= '0;
    end else if (fire) begin
      req_toggle_q <= ~req_toggle_q;
      req_write_q <= fire_write;
      req_addr_q <= fire_addr;
      req_data_q <= word;
    end
  end

  // ---------------------------------------------------------------------------
  // Request hand-over to clk

  logic req_toggle_sync;
  logic req_seen_q;
  logic req_pulse;

  aenc_sync u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_toggle_q),
    .q    (req_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q <= 1'b0;
    end else begin
      req_seen_q <= req_toggle_sync;
    end
  end

  assign req_pulse = req_toggle_sync ^ req_seen_q;

  // Address decode
  logic is_table;
  logic reg_write;
  logic reg_read;

  assign is_table = (req_addr_q[15:10] == TABLE_PAGE);
  assign reg_write = req_pulse & req_write_q;
  assign reg_read = req_pulse & ~req_write_q;

  // ---------------------------------------------------------------------------
  // Registers (clk)

  logic       run_q;
  logic       tables_loaded_q;
  logic       enc_rst_q;
  logic       tdm_rst_q;
  logic [7:0] thr_offset_q;
  logic [1:0] block_mode_q;
  logic [1:0] irq_en_q;
  logic       irq_en_err_q;
  logic [1:0] irq_status_q;
  logic [1:0] irq_status_next;
  logic [2:0] err_clear_q;
  logic       table_busy_q;
  logic       irq_q;

  always_comb begin
    irq_status_next = irq_status_q;
    if (reg_write && req_addr_q == ADDR_IRQ_STATUS) begin
      irq_status_next = irq_status_next & ~req_data_q[1:0];
    end
    irq_status_next = irq_status_next | {ev_block, ev_frame};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      tables_loaded_q <= 1'b0;
      enc_rst_q <= 1'b0;
      tdm_rst_q <= 1'b0;
      thr_offset_q <= '0;
      block_mode_q <= '0;
      irq_en_q <= '0;
      irq_en_err_q <= 1'b0;
      irq_status_q <= '0;
      err_clear_q <= '0;
      table_busy_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      if (reg_write && req_addr_q == ADDR_CTRL) begin
        run_q <= req_data_q[0];
        tables_loaded_q <= req_data_q[1];
        enc_rst_q <= req_data_q[4];
        tdm_rst_q <= req_data_q[5];
      end
      if (reg_write && req_addr_q == ADDR_CFG) begin
        thr_offset_q <= req_data_q[7:0];
        block_mode_q <= req_data_q[9:8];
      end
      if (reg_write && req_addr_q == ADDR_IRQ_EN) begin
        irq_en_q <= req_data_q[1:0];
        irq_en_err_q <= req_data_q[8];
      end

      irq_status_q <= irq_status_next;
      irq_q <= |(irq_status_next & irq_en_q) | (irq_en_err_q & |err_bits);

      // ERR has no bit 1
      err_clear_q <= (reg_write && req_addr_q == ADDR_ERR) ? {req_data_q[3:2], req_data_q[0]} : 3'd0;
      table_busy_q <= reg_write & is_table & ~stopped;
    end
  end

  assign ctrl_run = run_q;
  assign ctrl_tables_loaded = tables_loaded_q;
  assign ctrl_enc_rst = enc_rst_q;
  assign ctrl_tdm_rst = tdm_rst_q;
  assign cfg_thr_offset = thr_offset_q;
  assign cfg_block_mode = block_mode_q;
  assign err_clear = {err_clear_q[2:1], 1'b0, err_clear_q[0]};
  assign table_busy = table_busy_q;
  assign irq = irq_q;

  // ---------------------------------------------------------------------------
  // Table access, only while stopped

  logic [31:0] table_high_q;
  logic        tbl_en_q;
  logic        tbl_we_q;
  logic        tbl_capture_q;
  logic        tbl_done_q;
  logic        tbl_low_half_q;
  logic [63:0] tbl_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_high_q <= '0;
      tbl_en_q <= 1'b0;
      tbl_we_q <= 1'b0;
      tbl_capture_q <= 1'b0;
      tbl_done_q <= 1'b0;
      tbl_low_half_q <= 1'b0;
      tbl_data_q <= '0;
    end else begin
      if (reg_write && is_table && stopped && !req_addr_q[0]) begin
        table_high_q <= req_data_q;
      end

      tbl_en_q <= req_pulse & is_table & stopped & (~req_write_q | req_addr_q[0]);
      tbl_we_q <= req_pulse & req_write_q;

      // Read data is captured at the macro's pins before the half is chosen
      tbl_capture_q <= tbl_en_q & ~tbl_we_q;
      if (tbl_capture_q) begin
        tbl_data_q <= tbl_rdata;
      end
      tbl_done_q <= tbl_capture_q;
      if (reg_read) begin
        tbl_low_half_q <= req_addr_q[0];
      end
    end
  end

  // Address and data come straight from the request registers, which hold
  // still until the next request, microseconds later.
  assign tbl_en = tbl_en_q;
  assign tbl_we = tbl_en_q & tbl_we_q;
  assign tbl_addr = req_addr_q[9:1];
  assign tbl_wdata = {table_high_q, req_data_q};

  // ---------------------------------------------------------------------------
  // Read data. The register index is taken on the read pulse and the mux
  // reads it in the next cycle, so that the mux and its sources across the
  // die have a whole clk cycle, and the request word meets only address
  // decodes within its one-period bound. The word is held a byte ahead of
  // use, so the cycle costs nothing.

  logic [3:0]  rd_index_q;
  logic        rd_other_q;
  logic        rd_load_q;
  logic [15:0] rd_addr;
  logic [31:0] reg_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_index_q <= '0;
      rd_other_q <= 1'b0;
      rd_load_q <= 1'b0;
    end else begin
      rd_load_q <= reg_read && !(is_table && stopped);
      if (reg_read) begin
        rd_index_q <= req_addr_q[3:0];
        rd_other_q <= |req_addr_q[15:4];
      end
    end
  end

  // Registers sit at 0x0000 to 0x000C; every other address reads zero
  assign rd_addr = rd_other_q ? 16'hffff : {12'd0, rd_index_q};

  always_comb begin
    case (rd_addr)
      ADDR_ID:          reg_value = ID_VALUE;
      ADDR_CAPS:        reg_value = CAPS_VALUE;
      ADDR_CTRL:        reg_value = {26'd0, tdm_rst_q, enc_rst_q, 2'd0, tables_loaded_q, run_q};
      ADDR_CFG:         reg_value = {22'd0, block_mode_q, thr_offset_q};
      ADDR_STATUS:      reg_value = status;
      ADDR_ERR:         reg_value = {28'd0, err_bits};
      ADDR_IRQ_EN:      reg_value = {23'd0, irq_en_err_q, 6'd0, irq_en_q};
      ADDR_IRQ_STATUS:  reg_value = {30'd0, irq_status_q};
      ADDR_FRAME_COUNT: reg_value = {16'd0, frame_count};
      ADDR_LOOP_PASSES: reg_value = {25'd0, loop_passes};
      ADDR_LOOP_SPAN:   reg_value = {18'd0, loop_span};
      ADDR_LOOP_STAGE:  reg_value = {18'd0, loop_stage};
      ADDR_LOOP_WHERE:  reg_value = {21'd0, loop_where};
      default:          reg_value = '0;
    endcase
  end

  // A table read while the engine runs takes the default arm and returns zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_hold_q <= '0;
    end else begin
      if (rd_load_q) begin
        rd_hold_q <= reg_value;
      end else if (tbl_done_q) begin
        rd_hold_q <= tbl_low_half_q ? tbl_data_q[31:0] : tbl_data_q[63:32];
      end
    end
  end

endmodule
