// Spectrum banks 0 and 1 between the FFT and the bin sequencer.
// The FFT writes the three spectra of a frame into one bank (address = bin)
// while the sequencer reads the previous frame from the other, and the banks
// swap at fft_out_done. Read data is registered beside each bank and reaches
// spec_r, spec_b2 and spec_b3 two cycles after spec_rd_en.
module nlc_spectrum (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        fft_out_valid,
  input  logic [1:0]  fft_out_stream,
  input  logic [7:0]  fft_out_bin,
  input  logic [15:0] fft_out_re,
  input  logic [15:0] fft_out_im,
  input  logic [7:0]  fft_out_tag,
  input  logic        fft_out_done,

  output logic        frame_ready,
  output logic [6:0]  frame_tag,

  input  logic        spec_rd_en,
  input  logic [7:0]  spec_rd_addr,
  output logic [31:0] spec_r,
  output logic [31:0] spec_b2,
  output logic [31:0] spec_b3
);

  // Bank swap
  // The bank that is not being written holds the last complete frame, so the
  // read bank is always the other one.
  logic       write_bank;
  logic [6:0] write_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 1'b0;
      frame_ready <= 1'b0;
    end else begin
      frame_ready <= fft_out_done;
      if (fft_out_done) begin
        write_bank <= ~write_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fft_out_valid) begin
      write_tag <= fft_out_tag[6:0];
    end
    if (fft_out_done) begin
      frame_tag <= write_tag;
    end
  end

  // Read side
  logic       read_pending;
  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= spec_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], ~write_bank};
  end

  // Banks
  logic [1:0][95:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        writing;
    logic        reading;
    logic        gate_enable;
    logic        gclk;
    logic [7:0]  address;
    logic [63:0] wdata;
    logic [63:0] rdata [3];

    assign writing = fft_out_valid & (write_bank == 1'(bank));
    assign reading = spec_rd_en & (write_bank != 1'(bank));
    assign address = writing ? fft_out_bin : spec_rd_addr;
    assign wdata = {32'b0, fft_out_re, fft_out_im};

    // The gate stays open one cycle after a read for the output register
    assign gate_enable = rst | writing | reading | (read_pending & (read_bank[0] == 1'(bank)));

    nlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    for (genvar stream = 0; stream < 3; stream++) begin : g_stream
      logic write_stream;

      assign write_stream = writing & (fft_out_stream == 2'(stream));

      nlc_sram_256x64 u_sram (
        .clk   (gclk),
        .ce    (write_stream | reading),
        .we    (write_stream),
        .addr  (address),
        .wdata (wdata),
        .rdata (rdata[stream])
      );
    end

    // Output registers beside the bank
    logic [95:0] held;

    always_ff @(posedge gclk) begin
      held <= {rdata[2][31:0], rdata[1][31:0], rdata[0][31:0]};
    end

    assign bank_data[bank] = held;
  end

  logic [95:0] read_data;

  assign read_data = bank_data[read_bank[1]];
  assign spec_r = read_data[31:0];
  assign spec_b2 = read_data[63:32];
  assign spec_b3 = read_data[95:64];

endmodule
