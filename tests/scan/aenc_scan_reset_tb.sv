// Scan load, reset pulse and unload of a stitched netlist of aenc_chip or aenc_quant
`timescale 1ns/1ps

module aenc_scan_reset_tb;

  localparam realtime PERIOD = 50.0;
  localparam int CHAINS = 4;
  localparam int MAX_STEPS = 1 << 18;
  localparam logic [1:0] SHIFT = 2'd0;
  localparam logic [1:0] HOLD = 2'd1;
  localparam logic [1:0] PULSE = 2'd2;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef AENC_SCAN_CHIP
  aenc_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tdm_bclk  (1'b0),
    .tdm_fsync (1'b0),
    .tdm_data  (4'b0000),
    .out_clk   (),
    .out_valid (),
    .out_sync  (),
    .out_last  (),
    .out_data  (),
    .spi_sclk  (1'b0),
    .spi_csn   (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (),
    .irq       (),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .err       ()
  );
`else
  aenc_quant dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .spec_valid  (1'b0),
    .spec_data   ('0),
    .spec_credit (),
    .thr_ready   (),
    .thr_we      (1'b0),
    .thr_addr    ('0),
    .thr_data    ('0),
    .thr_commit  (1'b0),
    .thr_budget  ('0),
    .thr_tag     ('0),
    .emit_valid  (),
    .emit_ready  (1'b0),
    .emit_bits   (),
    .emit_len    (),
    .emit_last   (),
    .emit_tag    (),
    .job_done    (),
    .job_passes  (),
    .job_span    (),
    .job_stage   ()
  );
`endif

  logic [5:0] steps [MAX_STEPS];
  int         step_count;
  string      step_file;
  string      sample_file;
  int         samples;

  initial begin
    if (!$value$plusargs("steps=%d", step_count) || step_count < 1 || step_count > MAX_STEPS ||
        !$value$plusargs("step_file=%s", step_file) || !$value$plusargs("sample_file=%s", sample_file)) begin
      $display("RESET FAIL: +steps, +step_file and +sample_file are required");
      $finish;
    end
    $readmemb(step_file, steps, 0, step_count - 1);
    samples = $fopen(sample_file, "w");
    if (samples == 0) begin
      $display("RESET FAIL: cannot write %s", sample_file);
      $finish;
    end

    #(PERIOD);
    for (int step = 0; step < step_count; step++) begin
      case (steps[step][5:4])
        // Input set with clk low, output read just before the rising edge
        SHIFT: begin
          scan_in = steps[step][3:0];
          #(PERIOD / 2.0 - 1.0);
          $fdisplay(samples, "%b", scan_out);
          #1.0;
          clk = 1'b1;
          #(PERIOD / 2.0);
          clk = 1'b0;
        end

        // clk stays low, so that only the asynchronous reset can change a register
        HOLD, PULSE: begin
          scan_en = 1'b0;
          #(PERIOD);
          if (steps[step][5:4] == PULSE)
            rst_n = 1'b0;
          #(4.0 * PERIOD);
          rst_n = 1'b1;
          #(PERIOD);
          scan_en = 1'b1;
          #(PERIOD);
        end

        default: begin
          $display("RESET FAIL: step %0d has no meaning (%b)", step, steps[step]);
          $finish;
        end
      endcase
    end

    $fclose(samples);
    $display("RESET steps %0d done", step_count);
    $finish;
  end

endmodule
