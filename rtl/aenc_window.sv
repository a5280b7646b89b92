// Sample window: writes each TDM slot into the strips and serves the transform's reads.
// A slot handed over by the receiver is written in two cycles, lines 0 and 2 and then
// lines 1 and 3, into the two strips of the window slot being filled. After slot 7 the
// frame count advances, and after 256 frames the block is ready and the writer moves on.
// A read passes a request register, the strip, a capture register at the strip's pins
// and a strip select register, and returns zero for a window slot that is not filled.
module aenc_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   cap_rst_n,
  input  logic         link_rst_n,
  input  logic         slot_req,
  input  logic [2:0]   slot_index,
  input  logic [95:0]  slot_data,
  output logic         slot_ack,
  output logic [5:0]   strip_en,
  output logic [5:0]   strip_we,
  output logic [65:0]  strip_addr,
  output logic [383:0] strip_wdata,
  output logic [383:0] strip_wmask,
  input  logic [383:0] strip_rdata,
  input  logic         rd_en,
  input  logic [1:0]   rd_slot,
  input  logic [4:0]   rd_channel,
  input  logic [6:0]   rd_pair,
  output logic         rd_valid,
  output logic [47:0]  rd_data,
  output logic         block_ready,
  output logic [1:0]   block_slot
);

  typedef enum logic [1:0] {
    W_IDLE,
    W_LOW,
    W_HIGH
  } write_t;

  // slot handshake
  logic       req_sync;
  logic       synced_q;
  logic       ack_q;
  logic       pending;
  write_t     write_q;
  logic [2:0] index_q;
  logic       writing;
  logic       write_high;
  logic       frame_done;

  // fill state
  logic [7:0] frame_q;
  logic [1:0] fill_q;
  logic [1:0] fill_next;
  logic [2:0] filled_q;
  logic       ready_q;
  logic [1:0] block_slot_q;

  // strip commands
  logic [10:0] write_addr;
  logic [10:0] read_addr;
  logic [2:0]  read_strip;
  logic        read_ok;
  logic [5:0]  en_d;
  logic [5:0]  we_d;
  logic [65:0] addr_d;
  logic [5:0]  en_q;
  logic [5:0]  we_q;
  logic [65:0] addr_q;
  logic [23:0] even_sample_q;
  logic [23:0] odd_sample_q;
  logic        upper_q;

  // read pipeline
  logic [2:0]  valid_q;
  logic [2:0]  ok_q;
  logic [2:0]  strip_q [3];
  logic [47:0] captured [6];
  logic        rd_valid_q;
  logic [47:0] rd_data_q;

  // ------------------------------------------------------------------
  // Slot handshake on link_rst_n

  aenc_sync u_req_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .d(slot_req),
    .q(req_sync)
  );

  // After a reset slots are taken only from the next slot 0. The rest of a frame in
  // transfer, or a request left standing by the receiver, is acknowledged without a
  // write, so a frame is never counted twice or with a slot missing.
  assign pending = req_sync != ack_q;
  assign writing = write_q != W_IDLE;
  assign write_high = write_q == W_HIGH;
  assign frame_done = write_high && index_q == 3'd7;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      synced_q <= 1'b0;
      ack_q <= 1'b0;
      write_q <= W_IDLE;
      index_q <= '0;
    end else begin
      case (write_q)
        W_IDLE: begin
          if (pending && (synced_q || slot_index == 3'd0)) begin
            synced_q <= 1'b1;
            write_q <= W_LOW;
            index_q <= slot_index;
          end else if (pending) begin
            ack_q <= !ack_q;
          end
        end
        W_LOW: write_q <= W_HIGH;
        default: begin
          write_q <= W_IDLE;
          ack_q <= !ack_q;
        end
      endcase
    end
  end

  assign slot_ack = ack_q;

  // ------------------------------------------------------------------
  // Frame count, filled flags and block readiness

  assign fill_next = (fill_q == 2'd2) ? 2'd0 : fill_q + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
      fill_q <= '0;
      filled_q <= '0;
      ready_q <= 1'b0;
      block_slot_q <= '0;
    end else begin
      ready_q <= 1'b0;
      if (frame_done) begin
        frame_q <= frame_q + 8'd1;
        if (frame_q == 8'd255) begin
          ready_q <= 1'b1;
          block_slot_q <= fill_q;
          filled_q[fill_q] <= 1'b1;
          filled_q[fill_next] <= 1'b0;
          fill_q <= fill_next;
        end
      end
    end
  end

  assign block_ready = ready_q;
  assign block_slot = block_slot_q;

  // ------------------------------------------------------------------
  // Strip commands: a write takes both strips of the slot being filled and wins over a read

  assign write_addr = {write_high, index_q, frame_q[7:1]};
  assign read_addr = {rd_channel[3:0], rd_pair};
  assign read_strip = {rd_slot, rd_channel[4]};
  assign read_ok = rd_slot != 2'd3 && filled_q[rd_slot] && !(writing && fill_q == rd_slot);

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic write_here;
      logic read_here;
      write_here = writing && fill_q == 2'(k / 2);
      read_here = rd_en && read_strip == 3'(k);
      en_d[k] = write_here || read_here;
      we_d[k] = write_here;
      addr_d[11 * k +: 11] = write_here ? write_addr : read_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= '0;
      we_q <= '0;
      addr_q <= '0;
      even_sample_q <= '0;
      odd_sample_q <= '0;
      upper_q <= 1'b0;
    end else begin
      en_q <= en_d;
      we_q <= we_d;
      addr_q <= addr_d;
      if (writing) begin
        even_sample_q <= write_high ? slot_data[47:24] : slot_data[23:0];
        odd_sample_q <= write_high ? slot_data[95:72] : slot_data[71:48];
        upper_q <= frame_q[0];
      end
    end
  end

  assign strip_en = en_q;
  assign strip_we = we_q;
  assign strip_addr = addr_q;

  // even sample in bits 23:0, odd in 55:32; the mask also writes the spare byte as zero
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic [23:0] sample;
      sample = (k % 2 == 0) ? even_sample_q : odd_sample_q;
      strip_wdata[64 * k +: 64] = {8'd0, sample, 8'd0, sample};
      strip_wmask[64 * k +: 64] = upper_q ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};
    end
  end

  // ------------------------------------------------------------------
  // Capture registers at the strips

  aenc_strip_capture u_cap0 (.clk(clk), .rst_n(cap_rst_n[0]), .rdata(strip_rdata[63:0]), .samples(captured[0]));
  aenc_strip_capture u_cap1 (.clk(clk), .rst_n(cap_rst_n[1]), .rdata(strip_rdata[127:64]), .samples(captured[1]));
  aenc_strip_capture u_cap2 (.clk(clk), .rst_n(cap_rst_n[2]), .rdata(strip_rdata[191:128]), .samples(captured[2]));
  aenc_strip_capture u_cap3 (.clk(clk), .rst_n(cap_rst_n[3]), .rdata(strip_rdata[255:192]), .samples(captured[3]));
  aenc_strip_capture u_cap4 (.clk(clk), .rst_n(cap_rst_n[4]), .rdata(strip_rdata[319:256]), .samples(captured[4]));
  aenc_strip_capture u_cap5 (.clk(clk), .rst_n(cap_rst_n[5]), .rdata(strip_rdata[383:320]), .samples(captured[5]));

  // ------------------------------------------------------------------
  // Read pipeline: request, strip, capture, select

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      ok_q <= '0;
      for (int i = 0; i < 3; i++)
        strip_q[i] <= '0;
      rd_valid_q <= 1'b0;
      rd_data_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], rd_en};
      ok_q <= {ok_q[1:0], read_ok};
      strip_q[0] <= read_strip;
      strip_q[1] <= strip_q[0];
      strip_q[2] <= strip_q[1];
      rd_valid_q <= valid_q[2];
      if (valid_q[2])
        rd_data_q <= ok_q[2] ? captured[strip_q[2]] : 48'd0;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = rd_data_q;

endmodule
