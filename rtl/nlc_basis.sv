// Basis streams for the FFT.
// We read the older full record buffer as seven half-overlapping frames and
// send r, b2 and b3 of every sample, each times the window, one value per FFT
// slot. The datapath runs ten slots ahead of the slot counter that the FFT
// sees, so a frame set is chosen at lookahead slot 0 and appears at slot 0.
// AXI window accesses take the window macro in cycles that the basis leaves free.
module nlc_basis (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [1:0]   buf_full,
  input  logic [3:0]   buf_seq0,
  input  logic [3:0]   buf_seq1,
  input  logic         buf_next,
  output logic         buf_rd_en,
  output logic         buf_rd_sel,
  output logic [7:0]   buf_rd_addr,
  input  logic [127:0] buf_rd_data,
  output logic [1:0]   buf_release,

  input  logic         fft_busy,
  output logic         fft_clock_enable,
  output logic         fft_in_start,
  output logic [15:0]  fft_in_data,
  output logic [7:0]   fft_in_tag,

  input  logic         win_req,
  input  logic         win_we,
  input  logic [7:0]   win_addr,
  input  logic [31:0]  win_wdata,
  output logic         win_ack,
  output logic [31:0]  win_rdata,

  output logic         busy
);

  localparam int LEAD = 10;
  localparam logic [10:0] LAST_SLOT = 11'd1535;

  logic       look_valid;
  logic       look_sel;
  logic [3:0] look_seq;
  logic [2:0] look_frame;

  // FFT clock enable, registered
  logic advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_clock_enable <= 1'b1;
    end else begin
      fft_clock_enable <= fft_busy | buf_full[buf_next] | look_valid | fft_in_tag[7];
    end
  end

  assign advance = fft_clock_enable;

  // Slot counter seen by the FFT
  // The registered enable is still high in the first cycle after reset, so the
  // FFT's first edge out of reset takes slot 0, with an invalid tag.
  logic [10:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      fft_in_start <= 1'b1;
    end else if (advance) begin
      if (slot == LAST_SLOT) begin
        slot <= '0;
      end else begin
        slot <= slot + 11'd1;
      end
      fft_in_start <= (slot == LAST_SLOT);
    end
  end

  // Lookahead slot, as sample and part
  logic [8:0] look_sample;
  logic [1:0] look_part;
  logic       look_last;

  assign look_last = (look_sample == 9'd511) && (look_part == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      look_sample <= 9'(LEAD / 3);
      look_part <= 2'(LEAD % 3);
    end else if (advance) begin
      if (look_part == 2'd2) begin
        look_part <= '0;
        look_sample <= look_sample + 9'd1;
      end else begin
        look_part <= look_part + 2'd1;
      end
    end
  end

  // Frame set choice at lookahead slot 0
  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
      look_sel <= 1'b0;
      look_seq <= '0;
      look_frame <= '0;
    end else if (advance && look_last) begin
      if (look_valid && look_frame != 3'd6) begin
        look_frame <= look_frame + 3'd1;
      end else if (buf_full[buf_next]) begin
        look_valid <= 1'b1;
        look_sel <= buf_next;
        look_seq <= buf_next ? buf_seq1 : buf_seq0;
        look_frame <= '0;
      end else begin
        look_valid <= 1'b0;
      end
    end
  end

  // Tag shown for the whole frame set
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_in_tag <= '0;
    end else if (advance && slot == LAST_SLOT) begin
      fft_in_tag <= {look_valid, look_seq, look_frame};
    end
  end

  assign busy = look_valid | fft_in_tag[7];

  // Buffer reads, one word per eight samples
  logic issue;

  assign issue = advance & look_valid & (look_part == 2'd0);
  assign buf_rd_en = issue & (look_sample[2:0] == 3'd0);
  assign buf_rd_sel = look_sel;
  assign buf_rd_addr = {look_frame, 5'd0} + {2'd0, look_sample[8:3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_release <= '0;
    end else begin
      buf_release[0] <= buf_rd_en & (look_frame == 3'd6) & (look_sample == 9'd504) & ~look_sel;
      buf_release[1] <= buf_rd_en & (look_frame == 3'd6) & (look_sample == 9'd504) & look_sel;
    end
  end

  // Window macro, basis reads first
  logic        basis_window_read;
  logic        access_go;
  logic        access_read_pending;
  logic        window_ce;
  logic        window_clk;
  logic [31:0] window_rdata;

  assign basis_window_read = issue & ~look_sample[0];
  assign access_go = win_req & ~win_ack & ~access_read_pending & ~basis_window_read & ~rst;
  assign window_ce = basis_window_read | access_go;

  nlc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_ce | rst),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  nlc_sram_256x32 u_window (
    .clk   (window_clk),
    .ce    (window_ce),
    .we    (access_go & win_we),
    .addr  (access_go ? win_addr : look_sample[8:1]),
    .wdata (win_wdata),
    .rdata (window_rdata)
  );

  // Window access handshake
  // The acknowledge is kept through a core reset until the request drops, so
  // a write that reached the macro is never answered with SLVERR.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_read_pending <= 1'b0;
      win_ack <= win_ack & win_req;
    end else begin
      access_read_pending <= access_go & ~win_we;
      if (win_ack) begin
        win_ack <= win_req;
      end else begin
        win_ack <= (access_go & win_we) | (access_read_pending & win_req);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_read_pending) begin
      win_rdata <= window_rdata;
    end
  end

  // Datapath control, by stage
  logic [8:0] valid_pipe;
  logic [1:0] part_pipe [1:6];
  logic [2:0] lane_pipe [1:2];
  logic       half_pipe [1:2];
  logic       window_read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      window_read_q <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[7:0], look_valid};
      window_read_q <= basis_window_read;
    end
  end

  always_ff @(posedge clk) begin
    part_pipe[1] <= look_part;
    lane_pipe[1] <= look_sample[2:0];
    half_pipe[1] <= look_sample[0];
    lane_pipe[2] <= lane_pipe[1];
    half_pipe[2] <= half_pipe[1];
    for (int s = 2; s < 7; s++) begin
      part_pipe[s] <= part_pipe[s-1];
    end
  end

  // Sample and window word
  logic [31:0]        window_word;
  logic signed [13:0] sample [3:6];
  logic [15:0]        weight [3:6];

  always_ff @(posedge clk) begin
    if (window_read_q) begin
      window_word <= window_rdata;
    end
  end

  always_ff @(posedge clk) begin
    sample[3] <= buf_rd_data[16*lane_pipe[2] +: 14];
    weight[3] <= half_pipe[2] ? window_word[31:16] : window_word[15:0];
    for (int s = 4; s < 7; s++) begin
      sample[s] <= sample[s-1];
      weight[s] <= weight[s-1];
    end
  end

  // Square, stages 4 and 5
  logic [27:0] square;

  nlc_basis_mult #(
    .A_WIDTH  (14),
    .A_SIGNED (1'b1),
    .B_WIDTH  (14),
    .B_SIGNED (1'b1)
  ) u_square (
    .clk     (clk),
    .a       (sample[3]),
    .b       (sample[3]),
    .product (square)
  );

  // b2 = sat16(rne(x^2 / 2^11)), stage 6
  logic [15:0] b2_quotient;
  logic        b2_up;
  logic [15:0] b2_value;

  assign b2_quotient = square[26:11];
  assign b2_up = square[10] & ((|square[9:0]) | b2_quotient[0]);

  always_ff @(posedge clk) begin
    if (b2_quotient[15]) begin
      b2_value <= 16'h7fff;
    end else begin
      b2_value <= b2_quotient + 16'(b2_up);
    end
  end

  // Cube, stages 6 and 7
  logic [40:0] cube;

  nlc_basis_mult #(
    .A_WIDTH  (27),
    .A_SIGNED (1'b0),
    .B_WIDTH  (14),
    .B_SIGNED (1'b1)
  ) u_cube (
    .clk     (clk),
    .a       (square[26:0]),
    .b       (sample[5]),
    .product (cube)
  );

  // b3 = rne(x^3 / 2^24), stage 8; the range of x keeps it inside 16 bits
  logic [15:0] b3_quotient;
  logic        b3_up;
  logic [15:0] b3_value;

  assign b3_quotient = cube[39:24];
  assign b3_up = cube[23] & ((|cube[22:0]) | b3_quotient[0]);

  always_ff @(posedge clk) begin
    b3_value <= b3_quotient + 16'(b3_up);
  end

  // Value select by part, stage 7
  logic [15:0] value;
  logic [15:0] value_weight;

  always_ff @(posedge clk) begin
    case (part_pipe[6])
      2'd0: value <= {sample[6], 2'b00};
      2'd1: value <= b2_value;
      default: value <= b3_value;
    endcase
    value_weight <= weight[6];
  end

  // Windowing, stages 8 and 9
  logic [31:0] windowed;

  nlc_basis_mult #(
    .A_WIDTH  (16),
    .A_SIGNED (1'b1),
    .B_WIDTH  (16),
    .B_SIGNED (1'b0)
  ) u_window_mult (
    .clk     (clk),
    .a       (value),
    .b       (value_weight),
    .product (windowed)
  );

  // rne(v x w / 2^16), stage 10
  logic [15:0] out_quotient;
  logic        out_up;

  assign out_quotient = windowed[31:16];
  assign out_up = windowed[15] & ((|windowed[14:0]) | out_quotient[0]);

  always_ff @(posedge clk) begin
    if (valid_pipe[8]) begin
      fft_in_data <= out_quotient + 16'(out_up);
    end else begin
      fft_in_data <= '0;
    end
  end

endmodule
