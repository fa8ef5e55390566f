// Record capture into ping-pong buffers A and B.
// Beats are registered at the pin, then written one word a cycle into the
// buffer that fills next. A record needs 256 beats without a gap; a gap aborts
// it and a commit restarts it, both back to word 0 of the same buffer. A full
// buffer waits for the basis unit, which reads it and releases it.
module nlc_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [111:0] adc_data,
  input  logic         adc_valid,
  output logic         adc_ready,

  input  logic         enable,
  input  logic         commit_toggle,
  input  logic         cfg_in_reset,

  output logic [1:0]   buf_full,
  output logic [3:0]   buf_seq0,
  output logic [3:0]   buf_seq1,
  output logic         buf_next,
  input  logic         buf_rd_en,
  input  logic         buf_rd_sel,
  input  logic [7:0]   buf_rd_addr,
  output logic [127:0] buf_rd_data,
  input  logic [1:0]   buf_release,

  output logic [3:0]   first_valid,
  output logic [23:0]  stamp0,
  output logic [23:0]  stamp1,
  output logic [23:0]  stamp2,
  output logic [23:0]  stamp3,

  output logic [15:0]  abort_count,
  output logic         abort_event,
  output logic         busy
);

  // Port registers
  logic         ready_q;
  logic         in_valid;
  logic [111:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      in_valid <= adc_valid & adc_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= adc_data;
  end

  // adc_ready drops in the cycle that rst rises, so no beat is taken in reset
  assign adc_ready = ready_q & ~rst;

  // Accepted beats
  logic [23:0] beat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (in_valid) begin
      beat_count <= beat_count + 24'd1;
    end
  end

  // Commit detection
  logic toggle_seen;
  logic commit_now;

  always_ff @(posedge clk) begin
    toggle_seen <= commit_toggle;
    if (rst) begin
      commit_now <= 1'b0;
    end else begin
      commit_now <= (commit_toggle ^ toggle_seen) | cfg_in_reset;
    end
  end

  // Fill control
  logic        filling;
  logic        fill_sel;
  logic [7:0]  fill_addr;
  logic [23:0] fill_stamp;
  logic [3:0]  next_seq;
  logic        buffer_free;
  logic        fill_start;
  logic        fill_write;
  logic        fill_abort;
  logic        fill_done;
  logic [7:0]  write_addr;

  // A commit ends the fill, and the beat of that cycle starts it again at word 0
  assign buffer_free = ~buf_full[fill_sel];
  assign fill_start = (~filling | commit_now) & in_valid & buffer_free & enable;
  assign fill_write = fill_start | (~commit_now & filling & in_valid);
  assign fill_abort = ~commit_now & filling & ~in_valid;
  assign write_addr = commit_now ? 8'd0 : fill_addr;
  assign fill_done = fill_write & (write_addr == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      fill_sel <= 1'b0;
      fill_addr <= '0;
      next_seq <= '0;
      first_valid <= '0;
    end else begin
      if (fill_abort | fill_done) begin
        filling <= 1'b0;
        fill_addr <= '0;
      end else if (fill_write) begin
        filling <= 1'b1;
        fill_addr <= write_addr + 8'd1;
      end else if (commit_now) begin
        filling <= 1'b0;
        fill_addr <= '0;
      end

      if (fill_done) begin
        fill_sel <= ~fill_sel;
        next_seq <= next_seq + 4'd1;
      end

      // first_valid trails next_seq by at most eight, so the solver's 4-bit
      // distance stays exact however many records follow a commit
      if (commit_now) begin
        first_valid <= next_seq;
      end else if (fill_done && (next_seq - first_valid) == 4'd8) begin
        first_valid <= first_valid + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_stamp <= beat_count;
    end
  end

  // Start stamps by seq[1:0]
  always_ff @(posedge clk) begin
    if (fill_done) begin
      case (next_seq[1:0])
        2'd0: stamp0 <= fill_stamp;
        2'd1: stamp1 <= fill_stamp;
        2'd2: stamp2 <= fill_stamp;
        default: stamp3 <= fill_stamp;
      endcase
    end
  end

  // Buffer state
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_full <= '0;
      buf_next <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (fill_done && fill_sel == i[0]) begin
          buf_full[i] <= 1'b1;
        end else if (buf_release[i]) begin
          buf_full[i] <= 1'b0;
        end
      end
      if (|buf_release) begin
        buf_next <= ~buf_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done && !fill_sel) begin
      buf_seq0 <= next_seq;
    end
    if (fill_done && fill_sel) begin
      buf_seq1 <= next_seq;
    end
  end

  // Abort count and event
  logic abort_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_count <= '0;
      abort_first <= 1'b0;
      abort_event <= 1'b0;
    end else begin
      if (fill_abort && abort_count != 16'hffff) begin
        abort_count <= abort_count + 16'd1;
      end
      abort_first <= fill_abort;
      abort_event <= fill_abort | abort_first;
    end
  end

  assign busy = filling | (|buf_full);

  // Buffer word, sample i of the beat in bits 16i+15:16i
  logic [127:0] write_word;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_word[16*i +: 16] = {{2{in_data[14*i+13]}}, in_data[14*i +: 14]};
    end
  end

  // Buffers A and B
  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [1:0]   ram_clk;
  logic [127:0] ram_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign ram_we[b] = fill_write & (fill_sel == b[0]);
    assign ram_ce[b] = ram_we[b] | (buf_rd_en & (buf_rd_sel == b[0]));

    nlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (ram_ce[b] | rst),
      .test_enable (scan_en),
      .gclk        (ram_clk[b])
    );

    nlc_sram_256x128 u_ram (
      .clk   (ram_clk[b]),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_we[b] ? write_addr : buf_rd_addr),
      .wdata (write_word),
      .rdata (ram_rdata[b])
    );
  end

  // Read register, holds until the next read returns
  logic read_pending;
  logic read_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= buf_rd_en;
    end
    read_sel <= buf_rd_sel;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      buf_rd_data <= ram_rdata[read_sel];
    end
  end

endmodule
