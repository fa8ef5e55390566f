// Twiddle multiplier after stage 8, two cycles. W_8^1 and W_8^3 need only
// 23170 (a + b) and 23170 (b - a), which are formed as constant shift-add trees.
// W_8^2 scales by 32767 / 32768, which moves a value by at most one step, so it
// is done with a compare and an increment.
module nlc_fft_twiddle8 (
  input  logic        clk,
  input  logic [1:0]  exponent,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1
  localparam logic [29:0] SHIFTS = {5'd14, 5'd12, 5'd11, 5'd9, 5'd7, 5'd1};

  // Sign-extension and rounding constant of twelve shifted rows
  function automatic logic [31:0] row_constant(input logic [31:0] extra);
    logic [31:0] total;
    total = extra + 32'h0000_4000;
    for (int i = 0; i < 6; i++) begin
      total = total - (32'd2 << (SHIFTS[5*i +: 5] + 5'd15));
    end
    return total;
  endfunction

  function automatic logic [31:0] shifted_row(input logic [15:0] value, input logic [4:0] shift);
    return {16'd0, ~value[15], value[14:0]} << shift;
  endfunction

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] c);
    logic [30:0] carry;
    carry = 31'((a & b) | (a & c) | (b & c));
    return {a ^ b ^ c, carry, 1'b0};
  endfunction

  // Rows 13, 9, 6, 4, 3, 2
  typedef logic [12:0][31:0] rows_t;

  function automatic logic [63:0] reduce(input rows_t rows);
    logic [8:0][31:0] level1;
    logic [5:0][31:0] level2;
    logic [3:0][31:0] level3;
    logic [2:0][31:0] level4;
    for (int i = 0; i < 4; i++) begin
      {level1[2*i], level1[2*i+1]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[8] = rows[12];
    for (int i = 0; i < 3; i++) begin
      {level2[2*i], level2[2*i+1]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2*i], level3[2*i+1]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  // 23170 (re + im) and 23170 (im - re), with -re = ~re + 1
  rows_t sum_rows;
  rows_t difference_rows;

  for (genvar i = 0; i < 6; i++) begin : g_rows
    assign sum_rows[2*i] = shifted_row(in_re, SHIFTS[5*i +: 5]);
    assign sum_rows[2*i+1] = shifted_row(in_im, SHIFTS[5*i +: 5]);
    assign difference_rows[2*i] = shifted_row(~in_re, SHIFTS[5*i +: 5]);
    assign difference_rows[2*i+1] = shifted_row(in_im, SHIFTS[5*i +: 5]);
  end

  assign sum_rows[12] = row_constant(32'd0);
  assign difference_rows[12] = row_constant(32'd23170);

  // 32767 x / 2^15 rounds to x, one step toward zero above 16384 in magnitude
  function automatic logic [1:0] step(input logic [15:0] value);
    if ($signed(value) > 16'sd16384) begin
      return 2'b11;
    end
    if ($signed(value) < -16'sd16384) begin
      return 2'b01;
    end
    return 2'b00;
  endfunction

  // Trees
  logic [63:0] sum_partial;
  logic [63:0] difference_partial;
  logic [15:0] held_re;
  logic [15:0] held_im;
  logic [1:0]  step_re;
  logic [1:0]  step_im;
  logic [1:0]  exponent_1;

  always_ff @(posedge clk) begin
    sum_partial <= reduce(sum_rows);
    difference_partial <= reduce(difference_rows);
    held_re <= in_re;
    held_im <= in_im;
    step_re <= step(in_re);
    step_im <= step(in_im);
    exponent_1 <= exponent;
  end

  // Sums
  // The trees add 2^14, so an exact half shows as zero low bits and the
  // result bit 0 is cleared to get the even neighbour.
  function automatic logic [16:0] round_even(input logic [31:0] total);
    return {total[31:16], total[15] & (total[14:0] != 15'd0)};
  endfunction

  logic [16:0] sum_value;
  logic [16:0] difference_value;

  assign sum_value = round_even(sum_partial[63:32] + sum_partial[31:0]);
  assign difference_value = round_even(difference_partial[63:32] + difference_partial[31:0]);

  // Select and saturate
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] negate(input logic [16:0] value);
    if ($signed(value) < -17'sd32767) begin
      return 16'h7fff;
    end
    if ($signed(value) > 17'sd32768) begin
      return 16'h8000;
    end
    return -value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    case (exponent_1)
      2'd1: begin
        out_re <= saturate(sum_value);
        out_im <= saturate(difference_value);
      end
      2'd2: begin
        out_re <= held_im + {{14{step_im[1]}}, step_im};
        out_im <= ~held_re + 16'd1 - {{14{step_re[1]}}, step_re};
      end
      2'd3: begin
        out_re <= saturate(difference_value);
        out_im <= negate(sum_value);
      end
      default: begin
        out_re <= held_re;
        out_im <= held_im;
      end
    endcase
  end

endmodule
