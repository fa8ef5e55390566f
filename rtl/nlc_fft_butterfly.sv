// Radix-2 butterfly with halving, and the -j rotation of the line output
module nlc_fft_butterfly (
  input  logic        butterfly,
  input  logic        rotate,
  input  logic [15:0] early_re,
  input  logic [15:0] early_im,
  input  logic [15:0] late_re,
  input  logic [15:0] late_im,
  output logic [15:0] line_re,
  output logic [15:0] line_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // sat16(rne(s / 2)). Only s = 65,535 overflows, and then k is already 32,767.
  function automatic logic [15:0] half(input logic [16:0] sum);
    logic [15:0] truncated;
    truncated = sum[16:1];
    if (truncated == 16'h7fff) begin
      return truncated;
    end
    return truncated + {15'd0, sum[0] & sum[1]};
  endfunction

  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return -value;
  endfunction

  logic [15:0] sum_re;
  logic [15:0] sum_im;
  logic [15:0] difference_re;
  logic [15:0] difference_im;

  assign sum_re = half({early_re[15], early_re} + {late_re[15], late_re});
  assign sum_im = half({early_im[15], early_im} + {late_im[15], late_im});
  assign difference_re = half({early_re[15], early_re} - {late_re[15], late_re});
  assign difference_im = half({early_im[15], early_im} - {late_im[15], late_im});

  // Line input
  assign line_re = butterfly ? difference_re : late_re;
  assign line_im = butterfly ? difference_im : late_im;

  // Stage output
  always_comb begin
    if (butterfly) begin
      out_re = sum_re;
      out_im = sum_im;
    end else if (rotate) begin
      out_re = early_im;
      out_im = negate(early_re);
    end else begin
      out_re = early_re;
      out_im = early_im;
    end
  end

endmodule
