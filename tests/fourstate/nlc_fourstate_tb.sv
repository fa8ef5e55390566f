`timescale 1ps / 100fs

// Four-state reset check of nlc: no control output unknown once the resets have acted
module nlc_fourstate_tb;

  localparam real CORE_PERIOD = 909.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam int CORE_RESET_MIN = 8;
  localparam int RESET_CYCLES = 12;
  localparam int STREAM_CYCLES = 2000;
  localparam int IDLE_CYCLES = 4000;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int REPORT_LIMIT = 20;

  // Inputs, every one known from time 0
  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_scan = 1'b0;
  logic [111:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic         coef_ready = 1'b1;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  // Outputs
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
  logic [15:0]  scan_out;

  nlc dut (.*);

  // Clocks
  // clk_cfg toggles on every rising edge of clk_core, so the two stay edge-aligned.
  always begin
    #(CORE_PERIOD / 2);
    clk_core = 1'b1;
    clk_cfg = ~clk_cfg;
    #(CORE_PERIOD / 2);
    clk_core = 1'b0;
  end

  initial begin
    #1234;
    forever begin
      #(SCAN_PERIOD / 2);
      clk_scan = ~clk_scan;
    end
  end

  // Output checks
  // Outputs are sampled a quarter period after each rising edge of clk_core.
  // Data outputs are judged only while their valid is high.
  logic checking = 1'b0;
  int   cycles_checked = 0;
  int   unknown_count = 0;

  task automatic report_unknown(input string name, input string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("unknown: %s = %s at %0t", name, value, $realtime);
    end
  endtask

  always @(posedge clk_core) begin
    #(CORE_PERIOD / 4);
    if (checking) begin
      cycles_checked++;
      if ($isunknown(adc_ready)) report_unknown("adc_ready", $sformatf("%b", adc_ready));
      if ($isunknown(coef_valid)) report_unknown("coef_valid", $sformatf("%b", coef_valid));
      if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready)) report_unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_bvalid)) report_unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_rvalid)) report_unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      if (coef_valid === 1'b1 && $isunknown(coef_data)) report_unknown("coef_data", $sformatf("%b", coef_data));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) report_unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) report_unknown("s_axi_rresp", $sformatf("%b", s_axi_rresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) report_unknown("s_axi_rdata", $sformatf("%b", s_axi_rdata));
    end
  end

  // AXI4-Lite accesses
  // Inputs change on falling edges of clk_core. Handshakes are sampled on
  // falling edges of clk_cfg, where the port's outputs are settled.
  string problem = "";

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;

    @(negedge clk_core);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(posedge clk_cfg);
    @(negedge clk_core);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    response = s_axi_bresp;
    @(posedge clk_cfg);
    @(negedge clk_core);
    s_axi_bready = 1'b0;
    if (waited >= HANDSHAKE_LIMIT && problem == "") begin
      problem = $sformatf("write to 0x%03h got no response", address);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;

    @(negedge clk_core);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(posedge clk_cfg);
    @(negedge clk_core);
    s_axi_arvalid = 1'b0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge clk_cfg);
    @(negedge clk_core);
    s_axi_rready = 1'b0;
    if (waited >= HANDSHAKE_LIMIT && problem == "") begin
      problem = $sformatf("read of 0x%03h got no response", address);
    end
  endtask

  // Sequence
  logic [31:0] read_data;
  logic [1:0]  response;

  initial begin
    $timeformat(-12, 1, " ps", 0);

    // Both resets are low from time 0 and released together mid-cycle.
    // Checking starts once both have been low for their minimum length, as
    // that alone must clear every control register.
    repeat (CORE_RESET_MIN) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - CORE_RESET_MIN) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk_core);
    if (adc_ready !== 1'b1) begin
      problem = "adc_ready did not rise after reset";
    end

    // Registers and one window word
    axi_write(12'h010, 32'h0000_000f, response);
    axi_write(12'h800, 32'h8000_7fff, response);
    axi_read(12'h800, read_data, response);
    if (read_data !== 32'h8000_7fff && problem == "") begin
      problem = $sformatf("window word reads 0x%08h", read_data);
    end
    axi_write(12'h100, 32'h0000_0f00, response);
    axi_write(12'h004, 32'h0000_0001, response);
    axi_write(12'h000, 32'h0000_8401, response);
    axi_read(12'h008, read_data, response);

    // Samples for two records, with one gap in the second that aborts its
    // fill and raises irq
    for (int cycle = 0; cycle < STREAM_CYCLES; cycle++) begin
      @(negedge clk_core);
      adc_valid = (cycle != 400);
      adc_data = {$urandom, $urandom, $urandom, $urandom};
    end

    @(negedge clk_core);
    adc_valid = 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    axi_read(12'h008, read_data, response);
    axi_write(12'h00c, 32'h0000_000f, response);
    repeat (16) @(posedge clk_core);

    $display("checked %0d cycles from the %0dth clk_core edge of reset, %0d unknown values",
             cycles_checked, CORE_RESET_MIN, unknown_count);
    if (problem != "") begin
      $display("problem: %s", problem);
    end
    if (unknown_count == 0 && problem == "") begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL");
    $fatal(1, "four-state check failed");
  end

endmodule
