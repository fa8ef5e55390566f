// 512-point radix-2^2 single-path delay feedback FFT, decimation in frequency.
// The residual and both basis streams are interleaved value by value, so every
// line holds three times the samples of one transform and the stage controls
// count samples as slots divided by three. Every point of the pipeline is a fixed
// number of slots behind the input, so each stage takes its control bits from
// the one slot counter, and the frame tags wait in a two-entry queue.
module nlc_fft (
  input  logic        clk,
  input  logic        rst,
  input  logic        fft_in_start,
  input  logic [15:0] fft_in_data,
  input  logic [7:0]  fft_in_tag,
  output logic        fft_out_valid,
  output logic [1:0]  fft_out_stream,
  output logic [7:0]  fft_out_bin,
  output logic [15:0] fft_out_re,
  output logic [15:0] fft_out_im,
  output logic [7:0]  fft_out_tag,
  output logic        fft_out_done,
  output logic        fft_busy
);

  localparam int TWIDDLE_LATENCY = 2;
  localparam int FRAME_SLOTS = 1536;

  // Slots from the input register to the input of a stage
  function automatic int stage_latency(input int stage);
    int latency;
    latency = 0;
    for (int s = 1; s < stage; s++) begin
      latency += 3 * (2 ** (9 - s)) + 1;
      if (s % 2 == 0) begin
        latency += TWIDDLE_LATENCY;
      end
    end
    return latency;
  endfunction

  localparam int OUTPUT_LATENCY = stage_latency(10);

  // Sample number of the value that is a given number of slots behind the input
  function automatic logic [8:0] sample_at(input logic [8:0] sample, input logic [1:0] stream,
                                           input int latency);
    int slots;
    slots = latency % FRAME_SLOTS;
    return sample - 9'(slots / 3) - 9'(stream < 2'(slots % 3));
  endfunction

  function automatic logic [1:0] stream_at(input logic [1:0] stream, input int latency);
    int shift;
    shift = (latency % FRAME_SLOTS) % 3;
    return (stream < 2'(shift)) ? stream + 2'(3 - shift) : stream - 2'(shift);
  endfunction

  // Slot counter
  logic [8:0]  sample;
  logic [1:0]  stream;
  logic [15:0] in_data;

  always_ff @(posedge clk) begin
    if (rst || fft_in_start) begin
      sample <= '0;
      stream <= '0;
    end else if (stream == 2'd2) begin
      sample <= sample + 1'b1;
      stream <= '0;
    end else begin
      stream <= stream + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= fft_in_data;
  end

  // Stage controls
  // Stage s adds in the second half of each 2^(9-s) samples. Odd stages rotate
  // the third quarter of the pairs they emit from the line.
  logic [9:1] butterfly;
  logic [9:1] rotate;

  assign butterfly[1] = sample[8];
  assign rotate[1] = ~sample[8] & sample[7];

  for (genvar s = 2; s <= 9; s++) begin : g_control
    if (s % 2 == 1 && s < 9) begin : g_odd
      logic [1:0] position;

      assign position = 2'(sample_at(sample, stream, stage_latency(s) - 1) >> (8 - s));

      logic add;
      logic turn;

      always_ff @(posedge clk) begin
        add <= position[1];
        turn <= ~position[1] & position[0];
      end

      assign butterfly[s] = add;
      assign rotate[s] = turn;
    end else begin : g_even
      logic position;

      assign position = 1'(sample_at(sample, stream, stage_latency(s) - 1) >> (9 - s));

      logic add;

      always_ff @(posedge clk) begin
        add <= position;
      end

      assign butterfly[s] = add;

      assign rotate[s] = 1'b0;
    end
  end

  // Stage values
  logic [15:0] stage_re [1:9];
  logic [15:0] stage_im [1:9];
  logic [15:0] rotated_re [1:4];
  logic [15:0] rotated_im [1:4];

  // Stages 1 to 4 with lines in SRAM
  nlc_fft_sram_stage #(
    .DEPTH       (768),
    .LARGE_MACRO (1'b1),
    .SMALL_MACRO (1'b1),
    .REAL_INPUT  (1'b1)
  ) u_stage1 (
    .clk       (clk),
    .rst       (rst),
    .butterfly (butterfly[1]),
    .rotate    (rotate[1]),
    .in_re     (in_data),
    .in_im     (16'd0),
    .out_re    (stage_re[1]),
    .out_im    (stage_im[1])
  );

  nlc_fft_sram_stage #(
    .DEPTH       (384),
    .LARGE_MACRO (1'b1)
  ) u_stage2 (
    .clk       (clk),
    .rst       (rst),
    .butterfly (butterfly[2]),
    .rotate    (rotate[2]),
    .in_re     (stage_re[1]),
    .in_im     (stage_im[1]),
    .out_re    (stage_re[2]),
    .out_im    (stage_im[2])
  );

  nlc_fft_twiddle #(
    .PAIR (0)
  ) u_twiddle2 (
    .clk      (clk),
    .position (9'(sample_at(sample, stream, stage_latency(3) - TWIDDLE_LATENCY - 2))),
    .in_re    (stage_re[2]),
    .in_im    (stage_im[2]),
    .out_re   (rotated_re[1]),
    .out_im   (rotated_im[1])
  );

  nlc_fft_sram_stage #(
    .DEPTH       (192),
    .LARGE_MACRO (1'b1)
  ) u_stage3 (
    .clk       (clk),
    .rst       (rst),
    .butterfly (butterfly[3]),
    .rotate    (rotate[3]),
    .in_re     (rotated_re[1]),
    .in_im     (rotated_im[1]),
    .out_re    (stage_re[3]),
    .out_im    (stage_im[3])
  );

  nlc_fft_sram_stage #(
    .DEPTH       (96),
    .LARGE_MACRO (1'b0),
    .SMALL_MACRO (1'b1)
  ) u_stage4 (
    .clk       (clk),
    .rst       (rst),
    .butterfly (butterfly[4]),
    .rotate    (rotate[4]),
    .in_re     (stage_re[3]),
    .in_im     (stage_im[3]),
    .out_re    (stage_re[4]),
    .out_im    (stage_im[4])
  );

  nlc_fft_twiddle #(
    .PAIR (1)
  ) u_twiddle4 (
    .clk      (clk),
    .position (7'(sample_at(sample, stream, stage_latency(5) - TWIDDLE_LATENCY - 2))),
    .in_re    (stage_re[4]),
    .in_im    (stage_im[4]),
    .out_re   (rotated_re[2]),
    .out_im   (rotated_im[2])
  );

  // Stages 5 to 9 with lines in flip-flops
  nlc_fft_flop_stage #(
    .DEPTH (48)
  ) u_stage5 (
    .clk       (clk),
    .butterfly (butterfly[5]),
    .rotate    (rotate[5]),
    .in_re     (rotated_re[2]),
    .in_im     (rotated_im[2]),
    .out_re    (stage_re[5]),
    .out_im    (stage_im[5])
  );

  nlc_fft_flop_stage #(
    .DEPTH (24)
  ) u_stage6 (
    .clk       (clk),
    .butterfly (butterfly[6]),
    .rotate    (rotate[6]),
    .in_re     (stage_re[5]),
    .in_im     (stage_im[5]),
    .out_re    (stage_re[6]),
    .out_im    (stage_im[6])
  );

  nlc_fft_twiddle #(
    .PAIR (2)
  ) u_twiddle6 (
    .clk      (clk),
    .position (5'(sample_at(sample, stream, stage_latency(7) - TWIDDLE_LATENCY - 2))),
    .in_re    (stage_re[6]),
    .in_im    (stage_im[6]),
    .out_re   (rotated_re[3]),
    .out_im   (rotated_im[3])
  );

  nlc_fft_flop_stage #(
    .DEPTH (12)
  ) u_stage7 (
    .clk       (clk),
    .butterfly (butterfly[7]),
    .rotate    (rotate[7]),
    .in_re     (rotated_re[3]),
    .in_im     (rotated_im[3]),
    .out_re    (stage_re[7]),
    .out_im    (stage_im[7])
  );

  nlc_fft_flop_stage #(
    .DEPTH (6)
  ) u_stage8 (
    .clk       (clk),
    .butterfly (butterfly[8]),
    .rotate    (rotate[8]),
    .in_re     (stage_re[7]),
    .in_im     (stage_im[7]),
    .out_re    (stage_re[8]),
    .out_im    (stage_im[8])
  );

  // Stage 8 twiddle exponent n3 f(q) one slot ahead, with n3 = p[0] and q = p[2:1]
  logic [2:0] eighth_position;
  logic [1:0] eighth_exponent;

  assign eighth_position = 3'(sample_at(sample, stream, stage_latency(9) - TWIDDLE_LATENCY - 1));

  always_ff @(posedge clk) begin
    eighth_exponent <= eighth_position[0] ? {eighth_position[1], eighth_position[2]} : 2'd0;
  end

  nlc_fft_twiddle8 u_twiddle8 (
    .clk      (clk),
    .exponent (eighth_exponent),
    .in_re    (stage_re[8]),
    .in_im    (stage_im[8]),
    .out_re   (rotated_re[4]),
    .out_im   (rotated_im[4])
  );

  nlc_fft_flop_stage #(
    .DEPTH (3)
  ) u_stage9 (
    .clk       (clk),
    .butterfly (butterfly[9]),
    .rotate    (rotate[9]),
    .in_re     (rotated_re[4]),
    .in_im     (rotated_im[4]),
    .out_re    (stage_re[9]),
    .out_im    (stage_im[9])
  );

  assign fft_out_re = stage_re[9];
  assign fft_out_im = stage_im[9];

  // Frame tags
  // A frame leaves OUTPUT_LATENCY slots after its slot 0, which lies in the next
  // frame set, so its tag moves to the second entry when that set starts.
  logic [8:0] out_sample;
  logic [1:0] out_stream;
  logic       out_first;
  logic       out_last;
  logic [7:0] tag_in;
  logic [7:0] tag_wait;
  logic       next_valid;

  assign out_sample = sample_at(sample, stream, OUTPUT_LATENCY - 1);
  assign out_stream = stream_at(stream, OUTPUT_LATENCY - 1);
  assign out_first = out_sample == 9'd0 && out_stream == 2'd0;
  assign out_last = out_sample == 9'd511 && out_stream == 2'd0;
  assign next_valid = out_first ? tag_wait[7] : fft_out_tag[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_in <= '0;
      tag_wait <= '0;
      fft_out_tag <= '0;
    end else begin
      if (fft_in_start) begin
        tag_in <= fft_in_tag;
        tag_wait <= tag_in;
      end else if (out_first) begin
        tag_wait[7] <= 1'b0;
      end
      if (out_first) begin
        fft_out_tag <= tag_wait;
      end else if (out_sample == 9'd511 && out_stream == 2'd1) begin
        fft_out_tag[7] <= 1'b0;
      end
    end
  end

  // Outputs
  // Only even positions hold bins 0 to 255. busy falls with done, so the one
  // edge that the clock gate still passes leaves every strobe low.
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_out_valid <= 1'b0;
      fft_out_done <= 1'b0;
      fft_busy <= 1'b0;
    end else begin
      fft_out_valid <= next_valid & ~out_sample[0];
      fft_out_done <= next_valid & out_last;
      fft_busy <= (fft_in_start ? fft_in_tag[7] : tag_in[7])
                | (fft_in_start ? tag_in[7] : tag_wait[7] & ~out_first)
                | (next_valid & ~(out_sample == 9'd511 && out_stream == 2'd1));
    end
  end

  always_ff @(posedge clk) begin
    fft_out_stream <= out_stream;
    fft_out_bin <= {out_sample[1], out_sample[2], out_sample[3], out_sample[4],
                    out_sample[5], out_sample[6], out_sample[7], out_sample[8]};
  end

endmodule
