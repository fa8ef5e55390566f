`timescale 1ns / 1ps

// Scan shift through every chain of the stitched nlc netlist
module nlc_scan_tb #(
  parameter int FLOPS = 1
);

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 10.0;
  localparam int REPORT_LIMIT = 4;
  localparam int STATE_CHECKS = 16;

  // Shift mode: clk_scan on both clock roots, functional clocks still
  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_scan = 1'b0;
  logic [111:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic         coef_ready = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;

  logic         adc_ready;
  logic [35:0]  coef_data;
  logic         coef_valid;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         irq;
  logic [CHAINS-1:0] scan_out;

  nlc_scan_ports dut (.*);

  // QN of every listed flop, chain by chain in listed order
  nlc_scan_flops flops ();

  // Chain table
  // One word a chain, {inverted, length}, where inverted says whether
  // scan_out carries the complement of the bit shifted in. Each flop's bit
  // says whether it holds the complement.
  logic [16:0] chain_table [CHAINS];
  int          chain_length [CHAINS];
  logic        chain_inverted [CHAINS];
  logic        flop_inverted [FLOPS];
  int          longest;
  int          cycles;

  // Pattern
  // A single one, zeros for the longest chain, then random bits, so the one
  // marks the exact length and the random part tells the chains apart.
  logic [CHAINS-1:0] sent [];

  // Results
  int checked [CHAINS];
  int mismatches [CHAINS];
  int state_errors [CHAINS];
  int total_mismatches = 0;
  int total_state_errors = 0;
  int gated_errors = 0;

  task automatic check_outputs(input int cycle);
    logic [CHAINS-1:0] word;
    logic expected;
    int   entered;

    for (int chain = 0; chain < CHAINS; chain++) begin
      entered = cycle - chain_length[chain] + 1;
      if (entered >= 0) begin
        word = sent[entered];
        expected = word[chain] ^ chain_inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          total_mismatches++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $display("chain %0d: scan_out is %b after shift %0d, expected %b (bit %0d)",
                     chain, scan_out[chain], cycle + 1, expected, entered);
          end
        end
      end
    end
  endtask

  // Over the last cycles every flop holds a random bit, so a flop out of its
  // listed place or polarity shows within a few cycles.
  task automatic check_flops(input int cycle);
    logic [FLOPS-1:0]  state;
    logic [CHAINS-1:0] word;
    logic expected;
    int   index;

    state = flops.qn;
    index = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        word = sent[cycle - position];
        expected = ~(word[chain] ^ flop_inverted[index]);
        if (state[index] !== expected) begin
          state_errors[chain]++;
          total_state_errors++;
          if (state_errors[chain] <= REPORT_LIMIT) begin
            $display("chain %0d: flop %0d has QN %b after shift %0d, expected %b",
                     chain, position, state[index], cycle + 1, expected);
          end
        end
        index++;
      end
    end
  endtask

  initial begin
    string table_file;
    string flop_file;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    if (!$value$plusargs("flops=%s", flop_file)) begin
      $fatal(1, "no +flops=FILE");
    end
    $readmemh(table_file, chain_table);
    $readmemb(flop_file, flop_inverted);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = chain_table[chain][15:0];
      chain_inverted[chain] = chain_table[chain][16];
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end

    cycles = 2 * longest + 32;
    sent = new[cycles];
    sent[0] = '1;
    for (int cycle = 1; cycle < cycles; cycle++) begin
      sent[cycle] = (cycle <= longest) ? '0 : CHAINS'($urandom);
    end

    // Shift
    // scan_in changes while clk_scan is low, and scan_out is read after the
    // falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = sent[cycle];
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b0;
      check_outputs(cycle);
      if (cycle >= cycles - STATE_CHECKS) begin
        check_flops(cycle);
      end
    end

    // scan_out is gated low outside shift
    #(SCAN_PERIOD / 2);
    scan_en = 1'b0;
    #(SCAN_PERIOD / 2);
    if (scan_out !== '0) begin
      gated_errors++;
      $display("scan_out is %b with scan_en low", scan_out);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %4d bits checked at scan_out, %0d wrong, %0d flop states wrong",
               chain, chain_length[chain], chain_inverted[chain] ? "inverting" : "true", checked[chain],
               mismatches[chain], state_errors[chain]);
    end
    $display("shifted %0d cycles, longest chain %0d", cycles, longest);
    if (total_mismatches == 0 && total_state_errors == 0 && gated_errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "scan shift check failed");
  end

endmodule
