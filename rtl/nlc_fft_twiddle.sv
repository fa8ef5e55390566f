// Twiddle multiplier after stages 2, 4 and 6 (PAIR 0, 1, 2), two cycles.
// C and S are looked up and Booth-recoded ahead of the data, so the data path
// starts at the partial products. Both products of a part and the rounding
// constant share one carry-save tree, and the round-to-even tie is fixed after
// the final add.
module nlc_fft_twiddle #(
  parameter int PAIR = 0
) (
  input  logic        clk,
  input  logic [8-2*PAIR:0] position,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int OFFSET_BITS = 7 - 2 * PAIR;

  // Radix-4 Booth digits of a 15-bit magnitude with a sign, as {one, two, negative}
  function automatic logic [23:0] booth(input logic [14:0] magnitude, input logic negative);
    logic [16:0] bits;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  flip;
    bits = {1'b0, magnitude, 1'b0};
    for (int j = 0; j < 8; j++) begin
      one[j] = bits[2*j+1] ^ bits[2*j];
      two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j])
             | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      flip[j] = bits[2*j+2] ^ negative;
    end
    return {one, two, flip};
  endfunction

  // Sign-extension constant of the 16 rows, weight 2^(2j+17) twice for each j
  function automatic logic [31:0] sign_constant();
    logic [31:0] total;
    total = '0;
    for (int j = 0; j < 8; j++) begin
      total = total - (32'd2 << (2 * j + 17));
    end
    return total;
  endfunction

  // Booth rows of x times C plus y times S, the rounding constant 2^14 and the
  // negation carries. A row's sign bit is inverted and its extension folded into
  // the constant row.
  typedef logic [16:0][31:0] rows_t;

  function automatic rows_t product_rows(input logic [15:0] x, input logic [23:0] x_digits,
                                         input logic [15:0] y, input logic [23:0] y_digits);
    rows_t       rows;
    logic [7:0]  x_negative;
    logic [7:0]  y_negative;
    logic [17:0] x_row;
    logic [17:0] y_row;
    x_negative = x_digits[7:0];
    y_negative = y_digits[7:0];
    for (int j = 0; j < 8; j++) begin
      x_row = x_digits[16+j] ? {{2{x[15]}}, x} : x_digits[8+j] ? {x[15], x, 1'b0} : 18'd0;
      y_row = y_digits[16+j] ? {{2{y[15]}}, y} : y_digits[8+j] ? {y[15], y, 1'b0} : 18'd0;
      x_row = x_row ^ {18{x_negative[j]}};
      y_row = y_row ^ {18{y_negative[j]}};
      rows[2*j] = {14'd0, ~x_row[17], x_row[16:0]} << (2 * j);
      rows[2*j+1] = {14'd0, ~y_row[17], y_row[16:0]} << (2 * j);
      if (j > 0) begin
        rows[2*j] = rows[2*j] | ({31'd0, x_negative[j-1]} << (2 * j - 2));
        rows[2*j+1] = rows[2*j+1] | ({31'd0, y_negative[j-1]} << (2 * j - 2));
      end
    end
    rows[16] = sign_constant();
    rows[16][15] = x_negative[7] | y_negative[7];
    rows[16][14] = ~(x_negative[7] ^ y_negative[7]);
    return rows;
  endfunction

  // Carry-save adder, three rows to two
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] c);
    logic [30:0] carry;
    carry = 31'((a & b) | (a & c) | (b & c));
    return {a ^ b ^ c, carry, 1'b0};
  endfunction

  // Rows down to three: 17, 12, 8, 6, 4, 3
  typedef logic [2:0][31:0] partial_t;

  function automatic partial_t reduce(input rows_t rows);
    logic [11:0][31:0] level1;
    logic [7:0][31:0]  level2;
    logic [5:0][31:0]  level3;
    logic [3:0][31:0]  level4;
    partial_t          result;
    for (int i = 0; i < 5; i++) begin
      {level1[2*i], level1[2*i+1]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int i = 0; i < 4; i++) begin
      {level2[2*i], level2[2*i+1]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2*i], level3[2*i+1]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2*i], level4[2*i+1]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    {result[0], result[1]} = compress(level4[0], level4[1], level4[2]);
    result[2] = level4[3];
    return result;
  endfunction

  // Angle
  logic [1:0]             quarter;
  logic [OFFSET_BITS-1:0] offset;
  logic [8:0]             exponent;
  logic [8:0]             angle;

  assign quarter = position[OFFSET_BITS +: 2];
  assign offset = position[OFFSET_BITS-1:0];
  assign exponent = (quarter[1] ? 9'(offset) : 9'd0) + (quarter[0] ? 9'(offset) << 1 : 9'd0);
  assign angle = exponent << (2 * PAIR);

  logic [1:0] quadrant;
  logic [7:0] cos_index;
  logic [7:0] sin_index;
  logic       identity;

  always_ff @(posedge clk) begin
    quadrant <= angle[8:7];
    cos_index <= {1'b0, angle[6:0]};
    sin_index <= 8'd128 - {1'b0, angle[6:0]};
    identity <= angle == 9'd0;
  end

  // Coefficient digits
  // W^0 passes the value unchanged, so C becomes 2^15 (one digit of +2 at 4^7).
  logic [14:0] cos_value;
  logic [14:0] sin_value;
  logic [23:0] c_digits;
  logic [23:0] s_digits;
  logic [23:0] minus_s_digits;

  nlc_twiddle_rom u_cos_rom (
    .index (cos_index),
    .value (cos_value)
  );

  nlc_twiddle_rom u_sin_rom (
    .index (sin_index),
    .value (sin_value)
  );

  always_ff @(posedge clk) begin
    if (identity) begin
      c_digits <= {8'h00, 8'h80, 8'h00};
    end else begin
      c_digits <= booth(quadrant[0] ? sin_value : cos_value, quadrant[0] ^ quadrant[1]);
    end
    s_digits <= booth(quadrant[0] ? cos_value : sin_value, quadrant[1]);
  end

  assign minus_s_digits = {s_digits[23:8], ~s_digits[7:0]};

  // Partial products
  partial_t partial_re;
  partial_t partial_im;

  always_ff @(posedge clk) begin
    partial_re <= reduce(product_rows(in_re, c_digits, in_im, s_digits));
    partial_im <= reduce(product_rows(in_im, c_digits, in_re, minus_s_digits));
  end

  // Sum, round to even and saturate
  // The tree adds 2^14, so an exact half shows as zero low bits and the result
  // bit 0 is cleared to get the even neighbour.
  function automatic logic [15:0] finish(input logic [31:0] total);
    if (total[31] != total[30]) begin
      return total[31] ? 16'h8000 : 16'h7fff;
    end
    return {total[30:16], total[15] & (total[14:0] != 15'd0)};
  endfunction

  logic [63:0] last_re;
  logic [63:0] last_im;

  assign last_re = compress(partial_re[0], partial_re[1], partial_re[2]);
  assign last_im = compress(partial_im[0], partial_im[1], partial_im[2]);

  always_ff @(posedge clk) begin
    out_re <= finish(last_re[63:32] + last_re[31:0]);
    out_im <= finish(last_im[63:32] + last_im[31:0]);
  end

endmodule
