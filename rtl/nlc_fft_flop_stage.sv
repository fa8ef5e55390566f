// FFT stage whose feedback line is a shift register of DEPTH values
module nlc_fft_flop_stage #(
  parameter int DEPTH = 48
) (
  input  logic        clk,
  input  logic        butterfly,
  input  logic        rotate,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  logic [31:0] line [DEPTH];
  logic [15:0] line_re;
  logic [15:0] line_im;
  logic [15:0] next_re;
  logic [15:0] next_im;

  nlc_fft_butterfly u_butterfly (
    .butterfly (butterfly),
    .rotate    (rotate),
    .early_re  (line[DEPTH-1][31:16]),
    .early_im  (line[DEPTH-1][15:0]),
    .late_re   (in_re),
    .late_im   (in_im),
    .line_re   (line_re),
    .line_im   (line_im),
    .out_re    (next_re),
    .out_im    (next_im)
  );

  always_ff @(posedge clk) begin
    line[0] <= {line_re, line_im};
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
    out_re <= next_re;
    out_im <= next_im;
  end

endmodule
