// Cross-spectrum multiplier: a conj(b) of the pair that the pass selects.
// Each 16 x 16 product is formed in two stages from two 16 x 8 halves, the
// parts are summed exactly, then scaled by 2^-s with rounding to nearest even
// and saturated to 32 bits. The update bundle travels alongside, so the
// products leave five cycles after the spectrum data.
module nlc_xspec (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] spec_r,
  input  logic [31:0] spec_b2,
  input  logic [31:0] spec_b3,

  input  logic        upd_valid,
  input  logic [2:0]  upd_pass,
  input  logic [6:0]  upd_entry,
  input  logic        upd_first,
  input  logic        upd_record_end,
  input  logic [3:0]  upd_seq,
  input  logic [7:0]  upd_count,
  input  logic        upd_overflow,
  input  logic [3:0]  upd_shift,

  output logic        prod_valid,
  output logic [2:0]  prod_pass,
  output logic [6:0]  prod_entry,
  output logic        prod_first,
  output logic        prod_record_end,
  output logic [3:0]  prod_seq,
  output logic [7:0]  prod_count,
  output logic        prod_overflow,
  output logic [31:0] prod_re,
  output logic [31:0] prod_im,

  output logic        busy
);

  localparam int Stages = 5;

  // Bundle delay
  logic       stage_valid    [Stages-1];
  logic       stage_end      [Stages-1];
  logic [2:0] stage_pass     [Stages-1];
  logic [6:0] stage_entry    [Stages-1];
  logic       stage_first    [Stages-1];
  logic [3:0] stage_seq      [Stages-1];
  logic [7:0] stage_count    [Stages-1];
  logic       stage_overflow [Stages-1];
  logic [3:0] stage_shift    [Stages-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < Stages - 1; i++) begin
        stage_valid[i] <= 1'b0;
        stage_end[i] <= 1'b0;
      end
      prod_valid <= 1'b0;
      prod_record_end <= 1'b0;
    end else begin
      stage_valid[0] <= upd_valid;
      stage_end[0] <= upd_record_end;
      for (int i = 1; i < Stages - 1; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_end[i] <= stage_end[i-1];
      end
      prod_valid <= stage_valid[Stages-2];
      prod_record_end <= stage_end[Stages-2];
    end
  end

  always_ff @(posedge clk) begin
    stage_pass[0] <= upd_pass;
    stage_entry[0] <= upd_entry;
    stage_first[0] <= upd_first;
    stage_seq[0] <= upd_seq;
    stage_count[0] <= upd_count;
    stage_overflow[0] <= upd_overflow;
    stage_shift[0] <= upd_shift;
    for (int i = 1; i < Stages - 1; i++) begin
      stage_pass[i] <= stage_pass[i-1];
      stage_entry[i] <= stage_entry[i-1];
      stage_first[i] <= stage_first[i-1];
      stage_seq[i] <= stage_seq[i-1];
      stage_count[i] <= stage_count[i-1];
      stage_overflow[i] <= stage_overflow[i-1];
      stage_shift[i] <= stage_shift[i-1];
    end
    prod_pass <= stage_pass[Stages-2];
    prod_entry <= stage_entry[Stages-2];
    prod_first <= stage_first[Stages-2];
    prod_seq <= stage_seq[Stages-2];
    prod_count <= stage_count[Stages-2];
    prod_overflow <= stage_overflow[Stages-2];
  end

  always_comb begin
    busy = prod_valid | prod_record_end;
    for (int i = 0; i < Stages - 1; i++) begin
      busy = busy | stage_valid[i] | stage_end[i];
    end
  end

  // Pair select
  // pass 0 b2 b2, 1 b3 b3, 2 b3 b2, 3 r b2, 4 r b3
  logic        a_is_b2;
  logic        a_is_b3;
  logic        b_is_b2;
  logic [31:0] a_word;
  logic [31:0] b_word;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_is_b2 = (upd_pass == 3'd0);
  assign a_is_b3 = (upd_pass == 3'd1) | (upd_pass == 3'd2);
  assign b_is_b2 = (upd_pass == 3'd0) | (upd_pass == 3'd2) | (upd_pass == 3'd3);
  assign a_word = a_is_b2 ? spec_b2 : (a_is_b3 ? spec_b3 : spec_r);
  assign b_word = b_is_b2 ? spec_b2 : spec_b3;

  always_ff @(posedge clk) begin
    a_re <= a_word[31:16];
    a_im <= a_word[15:0];
    b_re <= b_word[31:16];
    b_im <= b_word[15:0];
  end

  // Half products
  // The low byte of b is taken unsigned and the high byte signed, so
  // a * b = (a * b_high) * 256 + a * b_low exactly.
  logic signed [24:0] re_re_low;
  logic signed [23:0] re_re_high;
  logic signed [24:0] im_im_low;
  logic signed [23:0] im_im_high;
  logic signed [24:0] im_re_low;
  logic signed [23:0] im_re_high;
  logic signed [24:0] re_im_low;
  logic signed [23:0] re_im_high;

  always_ff @(posedge clk) begin
    re_re_low <= a_re * $signed({1'b0, b_re[7:0]});
    re_re_high <= a_re * $signed(b_re[15:8]);
    im_im_low <= a_im * $signed({1'b0, b_im[7:0]});
    im_im_high <= a_im * $signed(b_im[15:8]);
    im_re_low <= a_im * $signed({1'b0, b_re[7:0]});
    im_re_high <= a_im * $signed(b_re[15:8]);
    re_im_low <= a_re * $signed({1'b0, b_im[7:0]});
    re_im_high <= a_re * $signed(b_im[15:8]);
  end

  // Exact parts
  // re = a.re b.re + a.im b.im, im = a.im b.re - a.re b.im
  logic signed [32:0] part_re;
  logic signed [32:0] part_im;

  always_ff @(posedge clk) begin
    part_re <= (33'(re_re_high) <<< 8) + 33'(re_re_low) + (33'(im_im_high) <<< 8) + 33'(im_im_low);
    part_im <= (33'(im_re_high) <<< 8) + 33'(im_re_low) - (33'(re_im_high) <<< 8) - 33'(re_im_low);
  end

  // Scale by 2^-s
  // Floor by the arithmetic shift, and keep the half bit and the bits below
  // it for the rounding in the next stage.
  logic [3:0]         shift;
  logic [32:0]        half_mask;
  logic [32:0]        sticky_mask;
  logic signed [32:0] floor_re;
  logic signed [32:0] floor_im;
  logic               half_re;
  logic               half_im;
  logic               sticky_re;
  logic               sticky_im;

  assign shift = stage_shift[2];
  assign half_mask = (33'd1 << shift) >> 1;
  assign sticky_mask = half_mask - 33'd1;

  always_ff @(posedge clk) begin
    floor_re <= part_re >>> shift;
    floor_im <= part_im >>> shift;
    half_re <= |(part_re & half_mask);
    half_im <= |(part_im & half_mask);
    sticky_re <= |(part_re & sticky_mask);
    sticky_im <= |(part_im & sticky_mask);
  end

  // Round to nearest even and saturate
  logic               up_re;
  logic               up_im;
  logic signed [32:0] round_re;
  logic signed [32:0] round_im;

  assign up_re = half_re & (sticky_re | floor_re[0]);
  assign up_im = half_im & (sticky_im | floor_im[0]);
  assign round_re = floor_re + 33'(up_re);
  assign round_im = floor_im + 33'(up_im);

  always_ff @(posedge clk) begin
    if (round_re[32] != round_re[31]) begin
      prod_re <= round_re[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      prod_re <= round_re[31:0];
    end
    if (round_im[32] != round_im[31]) begin
      prod_im <= round_im[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      prod_im <= round_im[31:0];
    end
  end

endmodule
