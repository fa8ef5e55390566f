// Two-stage multiplier: four-bit slices of b, then their sum
module nlc_basis_mult #(
  parameter int A_WIDTH  = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter int B_WIDTH  = 16,
  parameter bit B_SIGNED = 1'b0
) (
  input  logic                         clk,
  input  logic [A_WIDTH-1:0]           a,
  input  logic [B_WIDTH-1:0]           b,
  output logic [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int SLICES = (B_WIDTH + 3) / 4;
  localparam int PART_WIDTH = A_WIDTH + 6;
  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH:0] a_ext;

  assign a_ext = A_SIGNED ? $signed({a[A_WIDTH-1], a}) : $signed({1'b0, a});

  // Slice products
  logic signed [PART_WIDTH-1:0] part_q [SLICES];

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int LOW = 4 * k;
    localparam int HIGH = (LOW + 3 < B_WIDTH) ? LOW + 3 : B_WIDTH - 1;
    localparam bit TOP = (k == SLICES - 1);

    logic [3:0]        bits;
    logic signed [4:0] slice;

    always_comb begin
      bits = '0;
      bits[HIGH-LOW:0] = b[HIGH:LOW];
      if (TOP && B_SIGNED) begin
        slice = 5'($signed(b[HIGH:LOW]));
      end else begin
        slice = $signed({1'b0, bits});
      end
    end

    always_ff @(posedge clk) begin
      part_q[k] <= PART_WIDTH'(a_ext * slice);
    end
  end

  // Sum of the shifted slices
  logic signed [SUM_WIDTH-1:0] sum;

  always_comb begin
    sum = '0;
    for (int k = 0; k < SLICES; k++) begin
      sum = sum + (SUM_WIDTH'(part_q[k]) <<< (4 * k));
    end
  end

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
