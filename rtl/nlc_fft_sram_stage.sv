// FFT stage whose feedback line is held in single-port SRAM.
// The macro reads a word of two values in one cycle and writes one in the next, so
// the line runs at one value a cycle. Five registers sit inside the loop (butterfly
// output, two write-side, two read-side), and the SRAM holds the rest of DEPTH.
// A word read at one address is overwritten in the next cycle, so one address
// counter serves both ports.
module nlc_fft_sram_stage #(
  parameter int    DEPTH = 96,
  parameter bit    LARGE_MACRO = 1'b1,
  parameter bit    SMALL_MACRO = 1'b0,
  parameter bit    REAL_INPUT = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        butterfly,
  input  logic        rotate,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int WORDS = (DEPTH - 4) / 2;
  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic                    write_phase;
  logic [ADDRESS_BITS-1:0] address;
  logic [63:0]             write_word;
  logic [63:0]             read_word;
  logic [15:0]             early_re;
  logic [15:0]             early_im;
  logic [15:0]             pair_re;
  logic [15:0]             pair_im;
  logic [31:0]             line_first;
  logic [31:0]             line_second;
  logic [31:0]             line_third;
  logic [15:0]             line_re;
  logic [15:0]             line_im;
  logic [15:0]             late_im;
  logic [15:0]             next_re;
  logic [15:0]             next_im;

  // Read and write cycles alternate
  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= 1'b0;
      address <= '0;
    end else begin
      write_phase <= ~write_phase;
      if (write_phase) begin
        address <= (address == ADDRESS_BITS'(WORDS - 1)) ? '0 : address + 1'b1;
      end
    end
  end

  assign write_word = {line_third, line_second};

  // Macros
  if (LARGE_MACRO && SMALL_MACRO) begin : g_split
    logic [63:0] read_low;
    logic [63:0] read_high;

    // Words 0 to 255 in the first macro, the rest in the second
    nlc_sram_256x64 u_line_low (
      .clk   (clk),
      .ce    (~address[8]),
      .we    (write_phase),
      .addr  (address[7:0]),
      .wdata (write_word),
      .rdata (read_low)
    );

    nlc_sram_128x64 u_line_high (
      .clk   (clk),
      .ce    (address[8]),
      .we    (write_phase),
      .addr  (address[6:0]),
      .wdata (write_word),
      .rdata (read_high)
    );

    // The address holds through the write cycle, when the read data is taken.
    assign read_word = address[8] ? read_high : read_low;
  end else if (LARGE_MACRO) begin : g_large
    nlc_sram_256x64 u_line (
      .clk   (clk),
      .ce    (1'b1),
      .we    (write_phase),
      .addr  (8'(address)),
      .wdata (write_word),
      .rdata (read_word)
    );
  end else begin : g_small
    nlc_sram_128x64 u_line (
      .clk   (clk),
      .ce    (1'b1),
      .we    (write_phase),
      .addr  (7'(address)),
      .wdata (write_word),
      .rdata (read_word)
    );
  end

  // Read side
  // The macro output is valid only in the cycle after the read, so both values
  // are taken then and the second waits one cycle in pair_re/pair_im.
  always_ff @(posedge clk) begin
    early_re <= write_phase ? read_word[63:48] : pair_re;
    early_im <= write_phase ? read_word[47:32] : pair_im;
    pair_re <= read_word[31:16];
    pair_im <= read_word[15:0];
  end

  // Butterfly
  // Stage 1 carries real values only, so its imaginary parts are tied to zero.
  assign late_im = REAL_INPUT ? 16'd0 : in_im;

  nlc_fft_butterfly u_butterfly (
    .butterfly (butterfly),
    .rotate    (rotate),
    .early_re  (early_re),
    .early_im  (REAL_INPUT ? 16'd0 : early_im),
    .late_re   (in_re),
    .late_im   (late_im),
    .line_re   (line_re),
    .line_im   (line_im),
    .out_re    (next_re),
    .out_im    (next_im)
  );

  // Write side
  always_ff @(posedge clk) begin
    line_first <= {line_re, REAL_INPUT ? 16'd0 : line_im};
    line_second <= line_first;
    line_third <= line_second;
    out_re <= next_re;
    out_im <= next_im;
  end

endmodule
