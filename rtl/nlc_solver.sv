// Solver: totals, Cramer's rule, the coefficient loop and the coefficient port.
// After rec_ready it reads the four words of every entry of the finished bank
// into exact 40-bit totals, then forms det, N2 and N3 with a shift-and-add
// multiplier and e2, e3 with a restoring divider, all on one 81-bit adder.
// When the record leaves, its flags, totals and counters are updated together
// and an accepted result is loaded into the port or dropped if it is busy.
module nlc_solver (
  input  logic        clk,
  input  logic        rst,

  input  logic        rec_ready,
  input  logic [7:0]  rec_count,
  input  logic [3:0]  rec_seq,
  input  logic        rec_saturated,
  input  logic        rec_overflow,

  output logic        sol_rd_en,
  output logic [6:0]  sol_rd_entry,
  output logic [1:0]  sol_rd_word,
  input  logic [63:0] sol_rd_data,

  input  logic [3:0]  first_valid,
  input  logic [23:0] stamp0,
  input  logic [23:0] stamp1,
  input  logic [23:0] stamp2,
  input  logic [23:0] stamp3,
  input  logic [3:0]  step_k,
  input  logic [3:0]  cond_m,

  output logic [35:0] coef_data,
  output logic        coef_valid,
  input  logic        coef_ready,

  output logic [15:0] record_count,
  output logic [15:0] drop_count,
  output logic [17:0] coef2,
  output logic [17:0] coef3,
  output logic [17:0] err2,
  output logic [17:0] err3,
  output logic [39:0] sum_a,
  output logic [39:0] sum_c,
  output logic [39:0] sum_b,
  output logic [39:0] sum_d,
  output logic [39:0] sum_e,
  output logic [39:0] sum_ib,
  output logic [39:0] sum_id,
  output logic [39:0] sum_ie,
  output logic [5:0]  status_flags,
  output logic [7:0]  entry_count,
  output logic [23:0] rec_start,
  output logic        event_update,
  output logic        event_reject,
  output logic        event_drop,
  output logic        busy
);

  localparam int Width = 81;

  typedef enum logic [3:0] {
    Idle,
    Read,
    Drain,
    Load,
    Multiply,
    CondSub,
    CondShift,
    CondCompare,
    Absolute,
    Compare,
    Divide,
    Sign,
    Round,
    Leave
  } state_t;

  state_t state;

  // Step counters
  logic [5:0] step;
  logic [2:0] term;
  logic       last_step;

  // Record, with the CTRL fields that judge it
  logic [7:0]  count;
  logic [3:0]  seq;
  logic        saturated;
  logic        overflow;
  logic [23:0] stamp;
  logic [3:0]  record_step_k;
  logic [3:0]  record_cond_m;

  always_ff @(posedge clk) begin
    if ((state == Idle) & rec_ready) begin
      count <= rec_count;
      seq <= rec_seq;
      saturated <= rec_saturated;
      overflow <= rec_overflow;
      record_step_k <= step_k;
      record_cond_m <= cond_m;
      case (rec_seq[1:0])
        2'd0:    stamp <= stamp0;
        2'd1:    stamp <= stamp1;
        2'd2:    stamp <= stamp2;
        default: stamp <= stamp3;
      endcase
    end
  end

  assign last_step = (state == Multiply) ? (step == 6'd39)
                   : (state == Divide) ? (step == 6'd16)
                   : (step == 6'(record_cond_m));

  // Entry reads
  logic       read_last;
  logic [1:0] read_pending;
  logic [1:0] data_word [2];

  assign read_last = (sol_rd_word == 2'd3) & ({1'b0, sol_rd_entry} == count - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      sol_rd_en <= 1'b0;
      read_pending <= 2'b00;
    end else begin
      read_pending <= {read_pending[0], sol_rd_en};
      if ((state == Idle) & rec_ready) begin
        sol_rd_en <= (rec_count != 8'd0);
      end else if (sol_rd_en & read_last) begin
        sol_rd_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == Idle) & rec_ready) begin
      sol_rd_entry <= 7'd0;
      sol_rd_word <= 2'd0;
    end else if (sol_rd_en) begin
      sol_rd_word <= sol_rd_word + 2'd1;
      if (sol_rd_word == 2'd3) begin
        sol_rd_entry <= sol_rd_entry + 7'd1;
      end
    end
    data_word[0] <= sol_rd_word;
    data_word[1] <= data_word[0];
  end

  // Totals
  // Word 0 holds A and C, words 1 to 3 hold B, D and E with their imaginary
  // parts. Each returned word adds into one pair of totals.
  logic signed [39:0] total_a;
  logic signed [39:0] total_c;
  logic signed [39:0] total_b;
  logic signed [39:0] total_d;
  logic signed [39:0] total_e;
  logic signed [39:0] total_ib;
  logic signed [39:0] total_id;
  logic signed [39:0] total_ie;
  logic signed [39:0] high_total;
  logic signed [39:0] low_total;
  logic signed [39:0] high_sum;
  logic signed [39:0] low_sum;

  always_comb begin
    case (data_word[1])
      2'd0: begin
        high_total = total_a;
        low_total = total_c;
      end
      2'd1: begin
        high_total = total_b;
        low_total = total_ib;
      end
      2'd2: begin
        high_total = total_d;
        low_total = total_id;
      end
      default: begin
        high_total = total_e;
        low_total = total_ie;
      end
    endcase
  end

  assign high_sum = high_total + 40'($signed(sol_rd_data[63:32]));
  assign low_sum = low_total + 40'($signed(sol_rd_data[31:0]));

  always_ff @(posedge clk) begin
    if ((state == Idle) & rec_ready) begin
      total_a <= '0;
      total_c <= '0;
      total_b <= '0;
      total_d <= '0;
      total_e <= '0;
      total_ib <= '0;
      total_id <= '0;
      total_ie <= '0;
    end else if (read_pending[1]) begin
      case (data_word[1])
        2'd0: begin
          total_a <= high_sum;
          total_c <= low_sum;
        end
        2'd1: begin
          total_b <= high_sum;
          total_ib <= low_sum;
        end
        2'd2: begin
          total_d <= high_sum;
          total_id <= low_sum;
        end
        default: begin
          total_e <= high_sum;
          total_ie <= low_sum;
        end
      endcase
    end
  end

  // Product terms
  // det = A C - B B, N2 = D C - B E, N3 = A E - B D. Odd terms subtract.
  logic signed [39:0] multiplicand_total;
  logic signed [39:0] multiplier_total;
  logic [39:0]        multiplier_magnitude;

  always_comb begin
    case (term)
      3'd0: begin
        multiplicand_total = total_a;
        multiplier_total = total_c;
      end
      3'd1: begin
        multiplicand_total = total_b;
        multiplier_total = total_b;
      end
      3'd2: begin
        multiplicand_total = total_d;
        multiplier_total = total_c;
      end
      3'd3: begin
        multiplicand_total = total_b;
        multiplier_total = total_e;
      end
      3'd4: begin
        multiplicand_total = total_a;
        multiplier_total = total_e;
      end
      default: begin
        multiplicand_total = total_b;
        multiplier_total = total_d;
      end
    endcase
  end

  assign multiplier_magnitude = multiplier_total[39] ? 40'(-multiplier_total) : multiplier_total;

  // Datapath registers
  logic signed [Width-1:0] accumulator;
  logic signed [Width-1:0] multiplicand;
  logic [39:0]             multiplier;
  logic                    subtract;
  logic signed [Width-1:0] product_ac;
  logic signed [Width-1:0] det;
  logic [16:0]             quotient;
  logic                    numerator_negative;

  // Shared adder
  logic [Width-1:0] adder_a;
  logic [Width-1:0] adder_b;
  logic             adder_carry;
  logic [Width-1:0] adder_sum;
  logic             adder_negative;

  always_comb begin
    adder_a = accumulator;
    adder_b = ~det;
    adder_carry = 1'b1;
    case (state)
      Multiply: begin
        adder_b = subtract ? ~multiplicand : multiplicand;
        adder_carry = subtract;
      end
      CondSub: begin
        adder_a = product_ac;
        adder_b = {Width{1'b1}};
        adder_carry = 1'b0;
      end
      Absolute: begin
        adder_a = '0;
        adder_b = ~accumulator;
      end
      Divide: begin
        adder_a = accumulator <<< 1;
      end
      default: begin
      end
    endcase
  end

  assign adder_sum = adder_a + adder_b + Width'(adder_carry);
  assign adder_negative = adder_sum[Width-1];

  // Conditioning results
  logic det_not_positive;
  logic cond_fail;
  logic big2;
  logic big3;

  // Solve sequence
  logic signed [17:0] error2;
  logic signed [17:0] error3;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= Idle;
    end else begin
      case (state)
        Idle: begin
          if (rec_ready & (rec_count == 8'd0)) begin
            state <= Drain;
          end else if (rec_ready) begin
            state <= Read;
          end
        end
        Read: begin
          if (read_last) begin
            state <= Drain;
          end
        end
        Drain: begin
          if (~read_pending[0] & ~read_pending[1]) begin
            state <= Load;
          end
        end
        Load: begin
          state <= Multiply;
        end
        Multiply: begin
          if (last_step) begin
            case (term)
              3'd1:    state <= CondSub;
              3'd3:    state <= Absolute;
              3'd5:    state <= Absolute;
              default: state <= Load;
            endcase
          end
        end
        CondSub: begin
          if (record_cond_m == 4'd0) begin
            state <= CondCompare;
          end else begin
            state <= CondShift;
          end
        end
        CondShift: begin
          if (last_step) begin
            state <= CondCompare;
          end
        end
        CondCompare: begin
          state <= Load;
        end
        Absolute: begin
          state <= Compare;
        end
        Compare: begin
          state <= Divide;
        end
        Divide: begin
          if (last_step) begin
            state <= Sign;
          end
        end
        Sign: begin
          if (term == 3'd4) begin
            state <= Load;
          end else begin
            state <= Round;
          end
        end
        Round: begin
          state <= Leave;
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      Idle: begin
        term <= 3'd0;
        accumulator <= '0;
      end
      Load: begin
        // Even terms start a new value, term 1 keeps A C for the conditioning test
        if (~term[0]) begin
          accumulator <= '0;
        end
        if (term == 3'd1) begin
          product_ac <= accumulator;
        end
        multiplicand <= Width'(multiplicand_total);
        multiplier <= multiplier_magnitude;
        subtract <= term[0] ^ multiplier_total[39];
        step <= 6'd0;
      end
      Multiply: begin
        if (multiplier[0]) begin
          accumulator <= adder_sum;
        end
        multiplicand <= multiplicand <<< 1;
        multiplier <= multiplier >> 1;
        step <= step + 6'd1;
        if (last_step) begin
          term <= term + 3'd1;
        end
      end
      CondSub: begin
        // det 2^m < A C is tested as det <= floor((A C - 1) / 2^m)
        det <= accumulator;
        accumulator <= adder_sum;
        step <= 6'd1;
      end
      CondShift: begin
        accumulator <= accumulator >>> 1;
        step <= step + 6'd1;
      end
      CondCompare: begin
        det_not_positive <= det[Width-1] | (det == '0);
        cond_fail <= ~adder_negative;
      end
      Absolute: begin
        numerator_negative <= accumulator[Width-1];
        if (accumulator[Width-1]) begin
          accumulator <= adder_sum;
        end
      end
      Compare: begin
        if (term == 3'd4) begin
          big2 <= ~adder_negative;
        end else begin
          big3 <= ~adder_negative;
        end
        step <= 6'd0;
      end
      Divide: begin
        if (adder_negative) begin
          accumulator <= accumulator <<< 1;
        end else begin
          accumulator <= adder_sum;
        end
        quotient <= {quotient[15:0], ~adder_negative};
        step <= step + 6'd1;
      end
      Sign: begin
        if (term == 3'd4) begin
          error2 <= numerator_negative ? -18'(quotient) : 18'(quotient);
        end else begin
          error3 <= numerator_negative ? -18'(quotient) : 18'(quotient);
        end
      end
      default: begin
      end
    endcase
  end

  // Loop step
  // rne(e / 2^k) by floor and the bits shifted out
  logic signed [17:0] step2;
  logic signed [17:0] step3;
  logic [17:0]        half_mask;
  logic [17:0]        sticky_mask;
  logic signed [17:0] floor2;
  logic signed [17:0] floor3;
  logic               round2;
  logic               round3;

  assign half_mask = (18'd1 << record_step_k) >> 1;
  assign sticky_mask = half_mask - 18'd1;
  assign floor2 = error2 >>> record_step_k;
  assign floor3 = error3 >>> record_step_k;
  assign round2 = |(error2 & half_mask) & (|(error2 & sticky_mask) | floor2[0]);
  assign round3 = |(error3 & half_mask) & (|(error3 & sticky_mask) | floor3[0]);

  always_ff @(posedge clk) begin
    if (state == Round) begin
      step2 <= floor2 + 18'(round2);
      step3 <= floor3 + 18'(round3);
    end
  end

  // New coefficients
  logic signed [18:0] next2_wide;
  logic signed [18:0] next3_wide;
  logic [17:0]        next2;
  logic [17:0]        next3;

  assign next2_wide = 19'($signed(coef2)) + 19'(step2);
  assign next3_wide = 19'($signed(coef3)) + 19'(step3);
  assign next2 = (next2_wide[18] != next2_wide[17]) ? (next2_wide[18] ? 18'h20000 : 18'h1ffff) : next2_wide[17:0];
  assign next3 = (next3_wide[18] != next3_wide[17]) ? (next3_wide[18] ? 18'h20000 : 18'h1ffff) : next3_wide[17:0];

  // Decision
  logic [3:0] stale_distance;
  logic       zero;
  logic       stale;
  logic       ill;
  logic       reject;
  logic       drop;
  logic       leaving;
  logic       coef_full;

  assign stale_distance = first_valid - seq;
  assign zero = (count == 8'd0);
  assign stale = (stale_distance != 4'd0) & ~stale_distance[3];
  assign ill = det_not_positive | cond_fail | big2 | big3;
  assign reject = zero | saturated | stale | ill;
  assign drop = ~reject & coef_full;
  assign leaving = (state == Leave);

  // Coefficient port
  always_ff @(posedge clk) begin
    if (rst) begin
      coef2 <= '0;
      coef3 <= '0;
      coef_full <= 1'b0;
    end else if (leaving & ~reject & ~coef_full) begin
      coef2 <= next2;
      coef3 <= next3;
      coef_full <= 1'b1;
    end else if (coef_ready) begin
      coef_full <= 1'b0;
    end
  end

  // coef_valid drops in the cycle that rst rises, so no result leaves in reset
  assign coef_data = {coef3, coef2};
  assign coef_valid = coef_full & ~rst;

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= '0;
      drop_count <= '0;
    end else begin
      if (rec_ready) begin
        record_count <= record_count + 16'd1;
      end
      if (leaving & drop & (drop_count != 16'hffff)) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // Diagnostics
  // STATUS bits 13 to 8: UPDATED, ENTRY_OVERFLOW, STALE, ILL, SATURATED, ZERO
  always_ff @(posedge clk) begin
    if (rst) begin
      err2 <= '0;
      err3 <= '0;
      sum_a <= '0;
      sum_c <= '0;
      sum_b <= '0;
      sum_d <= '0;
      sum_e <= '0;
      sum_ib <= '0;
      sum_id <= '0;
      sum_ie <= '0;
      status_flags <= '0;
      entry_count <= '0;
      rec_start <= '0;
    end else if (leaving) begin
      if (~reject) begin
        err2 <= error2;
        err3 <= error3;
      end
      sum_a <= total_a;
      sum_c <= total_c;
      sum_b <= total_b;
      sum_d <= total_d;
      sum_e <= total_e;
      sum_ib <= total_ib;
      sum_id <= total_id;
      sum_ie <= total_ie;
      status_flags <= {~reject & ~drop, overflow, stale, ill, saturated, zero};
      entry_count <= count;
      rec_start <= stamp;
    end
  end

  // Events, held for two cycles so that one clk_cfg edge sees each
  logic [1:0] update_hold;
  logic [1:0] reject_hold;
  logic [1:0] drop_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_hold <= '0;
      reject_hold <= '0;
      drop_hold <= '0;
    end else begin
      update_hold <= {update_hold[0], leaving & ~reject & ~drop};
      reject_hold <= {reject_hold[0], leaving & reject};
      drop_hold <= {drop_hold[0], leaving & drop};
    end
  end

  assign event_update = |update_hold;
  assign event_reject = |reject_hold;
  assign event_drop = |drop_hold;
  assign busy = (state != Idle);

endmodule
