// Accumulator banks 0 and 1, four register files each, one word per entry.
// An update reads its word at one edge, adds the product with saturation and
// writes the masked result at the next edge. Each bank has its own operand
// select, adders and forward register, so the one-cycle loop stays beside
// its own row of macros. After the record end the banks swap and the
// finished bank is read by the solver.
module nlc_accum (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        prod_valid,
  input  logic [2:0]  prod_pass,
  input  logic [6:0]  prod_entry,
  input  logic        prod_first,
  input  logic        prod_record_end,
  input  logic [3:0]  prod_seq,
  input  logic [7:0]  prod_count,
  input  logic        prod_overflow,
  input  logic [31:0] prod_re,
  input  logic [31:0] prod_im,

  output logic        rec_ready,
  output logic [7:0]  rec_count,
  output logic [3:0]  rec_seq,
  output logic        rec_saturated,
  output logic        rec_overflow,

  input  logic        sol_rd_en,
  input  logic [6:0]  sol_rd_entry,
  input  logic [1:0]  sol_rd_word,
  output logic [63:0] sol_rd_data,

  output logic        busy
);

  // Bank in use for updates, the other one belongs to the solver
  logic update_bank;

  // Update read
  // pass 0 word 0 high half, 1 word 0 low half, 2 to 4 words 1 to 3
  logic [1:0] prod_word;

  assign prod_word = (prod_pass == 3'd0) ? 2'd0 : 2'(prod_pass - 3'd1);

  // Update stage registers
  logic        update_valid;
  logic        update_end;
  logic [2:0]  update_pass;
  logic [1:0]  update_word;
  logic [6:0]  update_entry;
  logic [31:0] update_high;
  logic [31:0] update_low;
  logic [3:0]  update_seq;
  logic [7:0]  update_count;
  logic        update_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_end <= 1'b0;
    end else begin
      update_valid <= prod_valid;
      update_end <= prod_record_end;
    end
  end

  // Pass 1 keeps the real part in the low half
  always_ff @(posedge clk) begin
    update_pass <= prod_pass;
    update_word <= prod_word;
    update_entry <= prod_entry;
    update_high <= prod_re;
    update_low <= (prod_pass == 3'd1) ? prod_re : prod_im;
    update_seq <= prod_seq;
    update_count <= prod_count;
    update_overflow <= prod_overflow;
  end

  // Forwarding
  // The pass stands for word and half together. Matching the address alone
  // would hand the last sum of one pass to the first update of the next.
  logic forward_next;

  assign forward_next = update_valid & (update_pass == prod_pass) & (update_entry == prod_entry);

  // Write mask
  // Registered, because each half drives 256 macro pins
  logic        mask_high;
  logic        mask_low;
  logic [63:0] update_mask;

  always_ff @(posedge clk) begin
    mask_high <= (prod_pass != 3'd1);
    mask_low <= (prod_pass != 3'd0);
  end

  assign update_mask = {{32{mask_high}}, {32{mask_low}}};

  // Record end and bank swap
  logic [1:0] saturation_seen;
  logic       saturation;
  logic       sticky_saturated;

  assign saturation = |saturation_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_bank <= 1'b0;
      sticky_saturated <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= update_end;
      if (update_end) begin
        update_bank <= ~update_bank;
        sticky_saturated <= 1'b0;
      end else if (saturation) begin
        sticky_saturated <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_end) begin
      rec_count <= update_count;
      rec_seq <= update_seq;
      rec_overflow <= update_overflow;
      rec_saturated <= sticky_saturated | saturation;
    end
  end

  assign busy = update_end | rec_ready;

  // Solver read
  logic       solver_pending;
  logic [1:0] solver_word;
  logic       solver_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      solver_pending <= 1'b0;
    end else begin
      solver_pending <= sol_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    solver_word <= sol_rd_word;
    solver_bank <= ~update_bank;
  end

  // Banks
  logic [63:0] rdata [2][4];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic updating;
    logic solving;
    logic gate_enable;
    logic gclk;

    assign updating = (update_bank == 1'(bank));
    assign solving = ~updating;
    assign gate_enable = rst | (updating & (prod_valid | update_valid)) | (solving & sol_rd_en);

    nlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    // Operand select
    // Every select of the old sum is registered, so the path from the
    // register file is only an AND-OR of this bank's words, the add and the
    // saturation. A first update adds to zero instead of bypassing the adder.
    // The bank cannot swap between an update and the next one, because the
    // record end comes with no product.
    logic [3:0]  memory_select;
    logic        forward_select;
    logic [31:0] forward_high;
    logic [31:0] forward_low;

    always_ff @(posedge clk) begin
      forward_select <= updating & forward_next & ~prod_first;
      for (int word = 0; word < 4; word++) begin
        memory_select[word] <= updating & ~forward_next & ~prod_first & (prod_word == 2'(word));
      end
    end

    // Add and saturate
    logic [63:0]        old_word;
    logic signed [31:0] old_high;
    logic signed [31:0] old_low;
    logic signed [32:0] total_high;
    logic signed [32:0] total_low;
    logic               saturated_high;
    logic               saturated_low;
    logic [31:0]        new_high;
    logic [31:0]        new_low;

    always_comb begin
      old_word = forward_select ? {forward_high, forward_low} : '0;
      for (int word = 0; word < 4; word++) begin
        old_word = old_word | (memory_select[word] ? rdata[bank][word] : '0);
      end
    end

    assign old_high = old_word[63:32];
    assign old_low = old_word[31:0];
    assign total_high = 33'(old_high) + 33'($signed(update_high));
    assign total_low = 33'(old_low) + 33'($signed(update_low));
    assign saturated_high = (total_high[32] != total_high[31]);
    assign saturated_low = (total_low[32] != total_low[31]);

    always_comb begin
      if (saturated_high) begin
        new_high = total_high[32] ? 32'h8000_0000 : 32'h7fff_ffff;
      end else begin
        new_high = total_high[31:0];
      end
      if (saturated_low) begin
        new_low = total_low[32] ? 32'h8000_0000 : 32'h7fff_ffff;
      end else begin
        new_low = total_low[31:0];
      end
    end

    always_ff @(posedge clk) begin
      forward_high <= new_high;
      forward_low <= new_low;
    end

    // Saturation flag
    // Registered beside the bank, so it is counted a cycle after its update.
    // The record end comes at least a cycle after the last update, so the
    // flag still lands in its own record.
    always_ff @(posedge clk) begin
      if (rst) begin
        saturation_seen[bank] <= 1'b0;
      end else begin
        saturation_seen[bank] <= updating & update_valid & ((saturated_high & (update_pass != 3'd1)) | (saturated_low & (update_pass != 3'd0)));
      end
    end

    for (genvar word = 0; word < 4; word++) begin : g_word
      logic       read_update;
      logic       read_solver;
      logic       write_update;

      assign read_update = updating & prod_valid & ~prod_first & ~forward_next & (prod_word == 2'(word));
      assign read_solver = solving & sol_rd_en & (sol_rd_word == 2'(word));
      assign write_update = updating & update_valid & (update_word == 2'(word));

      nlc_regfile_128x64 u_regfile (
        .rclk  (gclk),
        .ren   (read_update | read_solver),
        .raddr (updating ? prod_entry : sol_rd_entry),
        .rdata (rdata[bank][word]),
        .wclk  (gclk),
        .wen   (write_update),
        .waddr (update_entry),
        .wdata ({new_high, new_low}),
        .wmask (update_mask)
      );
    end
  end

  always_ff @(posedge clk) begin
    if (solver_pending) begin
      sol_rd_data <= rdata[solver_bank][solver_word];
    end
  end

endmodule
