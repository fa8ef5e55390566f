// Self-checking top-level testbench of nlc; each run (+test=NAME) plays one scenario of model/scenarios.py
`timescale 1ns / 1ps

module nlc_tb;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] RECORD_COUNT = 12'h014;
  localparam logic [11:0] ABORT_COUNT = 12'h018;
  localparam logic [11:0] DROP_COUNT = 12'h01C;
  localparam logic [11:0] COEF2 = 12'h020;
  localparam logic [11:0] COEF3 = 12'h024;
  localparam logic [11:0] ERR2 = 12'h028;
  localparam logic [11:0] ERR3 = 12'h02C;
  localparam logic [11:0] REC_START = 12'h030;
  localparam logic [11:0] SUM_BASE = 12'h040;
  localparam logic [11:0] MAP_BASE = 12'h100;
  localparam logic [11:0] ACTIVE_BASE = 12'h120;
  localparam logic [11:0] WINDOW_BASE = 12'h800;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] IRQ_UPDATE = 32'h1;
  localparam logic [31:0] IRQ_REJECT = 32'h2;
  localparam logic [31:0] IRQ_DROP = 32'h4;
  localparam logic [31:0] IRQ_ABORT = 32'h8;

  localparam logic [31:0] CTRL_RESET = 32'h0000_8400;
  localparam logic [31:0] CTRL_MASK = 32'h0000_FFF3;

  localparam int RECORD_CYCLES = 10752;
  localparam int WORKLOAD_RECORDS = 17;
  localparam int POWER_RECORDS = 5;
  localparam int ROW_WORDS = 21;
  localparam int CFG_WORDS = 10;
  localparam int RECORD_WAIT = 40000;
  localparam int AXI_WAIT = 4000;
  localparam int SOLVE_WRITES = 6;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int ERROR_LIMIT = 10;
  localparam real SCAN_HALF_NS = 5.0;
  localparam real LOOSE_HALF_NS = 1.7;

  // Ports
  logic         clk_core;
  logic         clk_cfg;
  logic [111:0] adc_data;
  logic         adc_valid;
  logic         adc_ready;
  logic [35:0]  coef_data;
  logic         coef_valid;
  logic         coef_ready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         irq;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         clk_scan;

  nlc dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .adc_ready     (adc_ready),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_scan      (clk_scan)
  );

  // Scenario vectors
  logic [111:0] beat_mem [0:8191];
  logic [31:0]  window_mem [0:1023];
  logic [31:0]  cfg_mem [0:79];
  logic [31:0]  row_mem [0:8191];
  logic [31:0]  param_mem [0:31];
  string        test_name;
  int           rows;

  // Bench state
  real    period_ns;
  real    high_ns;
  real    low_ns;
  real    sample_ns;
  longint core_cycle;
  longint cfg_cycle;
  longint watchdog_cycles;
  int     errors;
  bit     finished;
  bit     armed;
  int     axi_stall;
  int     aborts_sent;
  bit     clocks_stopped;
  bit     scan_clock_on;

  // Arithmetic of the plan

  function automatic longint rne(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  function automatic longint square_basis(longint x);
    return sat(rne(x * x, 11), 16);
  endfunction

  function automatic longint cube_basis(longint x);
    return sat(rne(x * x * x, 24), 16);
  endfunction

  function automatic longint converter(longint x, longint k2, longint k3);
    return sat(x + rne(k2 * square_basis(x) + k3 * cube_basis(x), 19), 14);
  endfunction

  function automatic longint corrector(longint x, longint c2, longint c3);
    return sat(x - rne(c2 * square_basis(x) + c3 * cube_basis(x), 19), 14);
  endfunction

  function automatic logic [31:0] sext18(longint value);
    logic [17:0] field;
    field = value[17:0];
    return {{14{field[17]}}, field};
  endfunction

  // Reporting

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string text);
    if (finished) begin
      return;
    end
    errors++;
    $display("MISMATCH cycle %0d: %s", core_cycle, text);
    if (errors >= ERROR_LIMIT) begin
      finish_bench();
    end
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      fail(text);
    end
  endtask

  // Clocks and watchdog

  initial begin
    int period_ps;
    int high_ps;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    core_cycle = 0;
    cfg_cycle = 0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    high_ns = high_ps / 1000.0;
    low_ns = (period_ps - high_ps) / 1000.0;
    sample_ns = ((period_ps - high_ps) / 2) / 1000.0;
    forever begin
      #(low_ns);
      if (clocks_stopped) begin
        wait (!clocks_stopped);
        #(low_ns);
      end
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      core_cycle++;
      if (clk_cfg) begin
        cfg_cycle++;
      end
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_bench();
      end
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // 100 MHz on a fixed grid, so a pause never shortens a cycle
  initial begin
    forever begin
      #(SCAN_HALF_NS);
      clk_scan = scan_clock_on;
      #(SCAN_HALF_NS);
      clk_scan = 1'b0;
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
    end
  endtask

  // one clk_cfg cycle on: the clk_core falling edge before the next clk_cfg rising edge,
  // or the next clk_scan falling edge in test mode, where clk_scan clocks the registers
  task automatic cfg_wait(input int cycles = 1);
    repeat (cycles) begin
      if (test_mode) begin
        @(negedge clk_scan);
      end else begin
        @(negedge clk_core);
        while (clk_cfg) begin
          @(negedge clk_core);
        end
      end
    end
  endtask

  task automatic scan_wait(input int cycles);
    repeat (cycles) begin
      @(negedge clk_scan);
    end
  endtask

  // Sample source

  typedef struct {
    int line;
    int beats;
    int gap;
  } segment_t;

  typedef struct {
    longint stamp;
    longint first_edge;
    int     line;
    int     beats;
    longint c2;
    longint c3;
  } stamp_t;

  segment_t source_queue[$];
  segment_t segment;
  stamp_t   stamp_log[$];
  bit       segment_active;
  int       segment_index;
  int       gap_left;
  longint   beat_count;
  bit       repeat_on;
  int       toggles_left;
  int       repeat_blocks;
  int       repeat_next;
  bit       loop_on;
  longint   loop_k2;
  longint   loop_k3;
  longint   loop_c2;
  longint   loop_c3;
  longint   received_c2;
  longint   received_c3;

  function automatic logic [111:0] closed_loop_beat(logic [111:0] word);
    logic [111:0] result;
    longint x;
    longint y;
    for (int lane = 0; lane < 8; lane++) begin
      x = longint'(signed'(word[14 * lane +: 14]));
      y = corrector(converter(x, loop_k2, loop_k3), loop_c2, loop_c3);
      result[14 * lane +: 14] = y[13:0];
    end
    return result;
  endfunction

  task automatic source_drive();
    if (!segment_active && gap_left == 0) begin
      if (source_queue.size() == 0 && repeat_on) begin
        source_queue.push_back(segment_t'{repeat_next * 256, 256, 1});
        repeat_next = (repeat_next + 1) % repeat_blocks;
      end
      if (source_queue.size() == 0 && toggles_left > 0) begin
        source_queue.push_back(segment_t'{0, 1, 1});
        toggles_left--;
      end
      if (source_queue.size() > 0) begin
        segment = source_queue.pop_front();
        segment_active = 1'b1;
        segment_index = 0;
        if (loop_on) begin
          loop_c2 = received_c2;
          loop_c3 = received_c3;
        end
      end
    end
    if (segment_active) begin
      adc_valid = 1'b1;
      if (loop_on) begin
        adc_data = closed_loop_beat(beat_mem[segment.line + segment_index]);
      end else begin
        adc_data = beat_mem[segment.line + segment_index];
      end
    end else begin
      adc_valid = 1'b0;
      adc_data = 112'({$urandom, $urandom, $urandom, $urandom});
      if (gap_left > 0) begin
        gap_left--;
      end
    end
  endtask

  task automatic source_sample();
    if (adc_valid && adc_ready) begin
      if (segment_index == 0) begin
        stamp_log.push_back(stamp_t'{beat_count, core_cycle + 1, segment.line, segment.beats, loop_c2, loop_c3});
      end
      beat_count++;
      segment_index++;
      if (segment_index == segment.beats) begin
        segment_active = 1'b0;
        gap_left = segment.gap;
      end
    end
  endtask

  task automatic source_flush();
    source_queue.delete();
    segment_active = 1'b0;
    gap_left = 0;
    repeat_on = 1'b0;
    toggles_left = 0;
  endtask

  function automatic bit source_idle();
    return !segment_active && gap_left == 0 && source_queue.size() == 0 && !repeat_on && toggles_left == 0;
  endfunction

  task automatic send_block(input int block, input int gap = 1);
    source_queue.push_back(segment_t'{block * 256, 256, gap});
  endtask

  task automatic wait_source_idle();
    while (!source_idle()) begin
      core_wait(1);
    end
    core_wait(2);
  endtask

  // Core-side monitor: resets, sample port, coefficient port, scan

  // Pin level at the coming edge and the two before it, newest in bit 0. The two-stage
  // synchroniser holds the internal reset in every cycle whose edge two edges back saw the pin
  // low, so bit 2 marks a cycle in reset. The cfg monitor keeps the same on clk_cfg edges.
  int          core_high;
  logic [2:0]  core_pin_low;
  logic [35:0] load_queue[$];
  longint      transfer_cycles[$];
  bit          port_holding;
  logic        coef_valid_prev;
  logic [35:0] coef_data_prev;
  bit          coef_transfer_prev;
  bit          coef_tracking;
  longint      first_accept_after_reset;

  task automatic port_sample();
    bit new_load;
    core_high = rst_core_n ? core_high + 1 : 0;
    core_pin_low = {core_pin_low[1:0], !rst_core_n};
    if (!armed) begin
      return;
    end

    // reset behaviour of the core ports
    if (core_pin_low[2]) begin
      if (adc_ready) begin
        fail(adc_valid ? "beat accepted while the core is in reset" : "adc_ready high while the core is in reset");
      end
      if (coef_valid) begin
        fail("coef_valid high while the core is in reset");
      end
    end
    if (rst_core_n && core_high >= 5) begin
      if (!(adc_ready == 1'b1)) begin
        fail($sformatf("adc_ready low %0d cycles after rst_core_n rose", core_high - 1));
      end
    end
    if (rst_core_n && core_high <= 5 && adc_valid && adc_ready && first_accept_after_reset < 0) begin
      first_accept_after_reset = core_high;
    end
    if (!(scan_out == 16'h0)) begin
      fail("scan_out not low in functional mode");
    end

    // coefficient port
    if (!rst_core_n || core_high < 5) begin
      coef_tracking = 1'b0;
      port_holding = 1'b0;
      return;
    end
    if (!coef_tracking) begin
      coef_tracking = 1'b1;
      coef_valid_prev = 1'b0;
      coef_data_prev = coef_data;
      coef_transfer_prev = 1'b0;
    end
    new_load = coef_valid && (!coef_valid_prev || coef_transfer_prev);
    if (new_load) begin
      load_queue.push_back(coef_data);
      port_holding = 1'b1;
    end else if (coef_data !== coef_data_prev) begin
      fail($sformatf("coef_data changed from %h to %h without a new result", coef_data_prev, coef_data));
    end
    coef_transfer_prev = coef_valid && coef_ready;
    if (coef_transfer_prev) begin
      transfer_cycles.push_back(core_cycle + 1);
      port_holding = 1'b0;
      received_c2 = longint'(signed'(coef_data[17:0]));
      received_c3 = longint'(signed'(coef_data[35:18]));
    end
    coef_valid_prev = coef_valid;
    coef_data_prev = coef_data;
  endtask

  always @(negedge clk_core) begin
    source_drive();
    #(sample_ns);
    if (!rst_core_n) begin
      beat_count = 0;
    end
    source_sample();
    port_sample();
  end

  // Register-side monitor: no AXI handshake and no irq while the cfg domain is in reset

  int     cfg_low;
  logic [2:0] cfg_pin_low;
  logic   irq_prev;
  longint irq_rise_edge;
  longint irq_fall_edge;

  always @(negedge clk_core) begin
    if (!clk_cfg) begin
      #(sample_ns);
      cfg_low = rst_cfg_n ? 0 : cfg_low + 1;
      cfg_pin_low = {cfg_pin_low[1:0], !rst_cfg_n};
      if (armed && cfg_pin_low[2] && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b while the cfg domain is in reset",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if (armed && !rst_cfg_n && cfg_low >= 5 && irq) begin
        fail("irq high while the cfg domain is in reset");
      end
      if (irq && !irq_prev) begin
        irq_rise_edge = cfg_cycle;
      end
      if (!irq && irq_prev) begin
        irq_fall_edge = cfg_cycle;
      end
      irq_prev = irq;
    end
  end

  // AXI4-Lite master

  longint aw_edge;
  longint aw_cycle;
  longint aw_beat;
  longint b_edge;
  longint b_beat;

  task automatic axi_idle_inputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_araddr = 12'($urandom);
  endtask

  task automatic axi_write_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] resp, output bit done);
    int guard;
    bit reset_seen;
    bit holding;
    logic [1:0] held;
    done = 1'b0;
    resp = 2'b11;
    reset_seen = !rst_cfg_n;
    cfg_wait();
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = axi_stall == 0;

    // address and data
    guard = 0;
    forever begin
      #(sample_ns);
      if (!rst_cfg_n && !reset_seen) begin
        axi_idle_inputs();
        s_axi_bready = 1'b0;
        return;
      end
      reset_seen = reset_seen && !rst_cfg_n;
      if (s_axi_awready || s_axi_wready) begin
        break;
      end
      guard++;
      if (guard > AXI_WAIT) begin
        fail($sformatf("write to %h never accepted", addr));
        axi_idle_inputs();
        return;
      end
      cfg_wait();
    end
    check(s_axi_awready && s_axi_wready, $sformatf("awready and wready apart on a write to %h", addr));
    aw_edge = cfg_cycle + 1;
    aw_cycle = core_cycle + 1;
    aw_beat = beat_count;
    cfg_wait();
    axi_idle_inputs();

    // response
    guard = 0;
    holding = 1'b0;
    held = 2'b00;
    forever begin
      #(sample_ns);
      if (!rst_cfg_n) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (holding) begin
        check(s_axi_bvalid && s_axi_bresp == held, "write response not held until bready");
      end
      if (s_axi_bvalid && b_edge < aw_edge) begin
        b_edge = cfg_cycle;
        b_beat = beat_count;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        break;
      end
      if (s_axi_bvalid) begin
        held = s_axi_bresp;
        holding = 1'b1;
      end
      guard++;
      if (guard > AXI_WAIT) begin
        fail($sformatf("no write response from %h", addr));
        return;
      end
      cfg_wait();
      s_axi_bready = axi_stall == 0 || $urandom_range(axi_stall) == 0;
    end
    resp = s_axi_bresp;
    done = 1'b1;
    cfg_wait();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_body(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               output bit done);
    int guard;
    bit reset_seen;
    bit holding;
    logic [33:0] held;
    done = 1'b0;
    resp = 2'b11;
    data = 32'h0;
    reset_seen = !rst_cfg_n;
    cfg_wait();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = axi_stall == 0;

    // address
    guard = 0;
    forever begin
      #(sample_ns);
      if (!rst_cfg_n && !reset_seen) begin
        axi_idle_inputs();
        s_axi_rready = 1'b0;
        return;
      end
      reset_seen = reset_seen && !rst_cfg_n;
      if (s_axi_arready) begin
        break;
      end
      guard++;
      if (guard > AXI_WAIT) begin
        fail($sformatf("read of %h never accepted", addr));
        axi_idle_inputs();
        return;
      end
      cfg_wait();
    end
    cfg_wait();
    axi_idle_inputs();

    // data
    guard = 0;
    holding = 1'b0;
    held = '0;
    forever begin
      #(sample_ns);
      if (!rst_cfg_n) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (holding) begin
        check(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == held, "read response not held until rready");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        break;
      end
      if (s_axi_rvalid) begin
        held = {s_axi_rresp, s_axi_rdata};
        holding = 1'b1;
      end
      guard++;
      if (guard > AXI_WAIT) begin
        fail($sformatf("no read response from %h", addr));
        return;
      end
      cfg_wait();
      s_axi_rready = axi_stall == 0 || $urandom_range(axi_stall) == 0;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    done = 1'b1;
    cfg_wait();
    s_axi_rready = 1'b0;
  endtask

  // Tasks are inlined at every call, so the master and the record check each run as one
  // process that the callers hand requests to.
  bit          axi_pending;
  bit          axi_is_write;
  logic [11:0] axi_addr;
  logic [31:0] axi_data;
  logic [3:0]  axi_strobe;
  logic [1:0]  axi_resp;
  bit          axi_done;

  initial begin
    axi_pending = 1'b0;
    forever begin
      wait (axi_pending);
      if (axi_is_write) begin
        axi_write_body(axi_addr, axi_data, axi_strobe, axi_resp, axi_done);
      end else begin
        axi_read_body(axi_addr, axi_data, axi_resp, axi_done);
      end
      axi_pending = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output bit done);
    axi_is_write = 1'b1;
    axi_addr = addr;
    axi_data = data;
    axi_strobe = strobe;
    axi_pending = 1'b1;
    wait (!axi_pending);
    resp = axi_resp;
    done = axi_done;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    axi_is_write = 1'b0;
    axi_addr = addr;
    axi_pending = 1'b1;
    wait (!axi_pending);
    data = axi_data;
    resp = axi_resp;
    done = axi_done;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, strobe, resp, done);
    check(done && resp == OKAY, $sformatf("write of %h to %h: response %b", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    check(done && resp == OKAY, $sformatf("read of %h: response %b", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  task automatic wait_irq(input int cycles, output bit seen);
    seen = 1'b0;
    repeat (cycles / 2) begin
      cfg_wait();
      #(sample_ns);
      if (irq) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  // Model of the block as the bench sees it

  typedef struct {
    bit     stale;
    bit     accepted;
    bit     loaded;
    bit     dropped;
    int     line;
    int     cfg;
    longint stamp;
    logic [31:0] status;
    longint err2;
    longint err3;
    longint c2_used;
    longint c3_used;
  } record_t;

  longint c2;
  longint c3;
  longint err2_last;
  longint err3_last;
  int     drops_expected;
  int     records_seen;
  longint commit_beat;
  int     active_cfg;
  int     staged_cfg;
  int     window_loaded;
  int     step_k;
  bit     enable;
  logic [31:0] window_shadow [0:255];

  task automatic forget_core();
    c2 = 0;
    c3 = 0;
    err2_last = 0;
    err3_last = 0;
    drops_expected = 0;
    records_seen = 0;
    commit_beat = 0;
    load_queue.delete();
    stamp_log.delete();
    transfer_cycles.delete();
    received_c2 = 0;
    received_c3 = 0;
  endtask

  task automatic forget_cfg();
    active_cfg = -1;
    staged_cfg = -1;
    step_k = 4;
    enable = 1'b0;
    commit_beat = beat_count;
  endtask

  function automatic int line_of_stamp(longint stamp, output longint c2_used, output longint c3_used);
    c2_used = 0;
    c3_used = 0;
    foreach (stamp_log[i]) begin
      if (stamp >= stamp_log[i].stamp && stamp < stamp_log[i].stamp + stamp_log[i].beats) begin
        c2_used = stamp_log[i].c2;
        c3_used = stamp_log[i].c3;
        return stamp_log[i].line + int'(stamp - stamp_log[i].stamp);
      end
    end
    return -1;
  endfunction

  function automatic int find_row(int line, int cfg);
    for (int row = 0; row < rows; row++) begin
      if (row_mem[row * ROW_WORDS] == line && row_mem[row * ROW_WORDS + 1] == cfg) begin
        return row;
      end
    end
    return -1;
  endfunction

  // Vectors and configuration

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (param_mem[i]) param_mem[i] = 0;
    foreach (row_mem[i]) row_mem[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "params.hex"}, param_mem);
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "windows.hex"}, window_mem);
    $readmemh({folder, "configs.hex"}, cfg_mem);
    rows = param_mem[2];
    if (rows > 0) begin
      $readmemh({folder, "expect.hex"}, row_mem);
    end
    repeat_blocks = param_mem[0];
  endtask

  function automatic logic [31:0] ctrl_word(int cfg);
    logic [31:0] value;
    value = cfg >= 0 ? cfg_mem[cfg * CFG_WORDS + 8] & 32'h0000_F0F2 : 32'h0000_8000;
    value[11:8] = 4'(step_k);
    value[0] = enable;
    return value;
  endfunction

  task automatic write_window(input int window);
    for (int i = 0; i < 256; i++) begin
      reg_write(WINDOW_BASE + 12'(4 * i), window_mem[window * 256 + i]);
      window_shadow[i] = window_mem[window * 256 + i];
    end
    window_loaded = window;
  endtask

  task automatic restore_window();
    for (int i = 0; i < 256; i++) begin
      if (window_shadow[i] != window_mem[window_loaded * 256 + i]) begin
        reg_write(WINDOW_BASE + 12'(4 * i), window_mem[window_loaded * 256 + i]);
        window_shadow[i] = window_mem[window_loaded * 256 + i];
      end
    end
  endtask

  task automatic stage_cfg(input int cfg);
    if (cfg_mem[cfg * CFG_WORDS + 9] != window_loaded) begin
      write_window(cfg_mem[cfg * CFG_WORDS + 9]);
    end
    for (int i = 0; i < 8; i++) begin
      reg_write(MAP_BASE + 12'(4 * i), cfg_mem[cfg * CFG_WORDS + i]);
    end
    staged_cfg = cfg;
    reg_write(CTRL, ctrl_word(cfg));
  endtask

  task automatic set_enable(input bit on);
    enable = on;
    reg_write(CTRL, ctrl_word(staged_cfg));
  endtask

  // A record that leaves while the commit takes effect could go either way, so the bench commits
  // only while the solver is idle and checks that no record left meanwhile.
  task automatic commit();
    logic [31:0] count;
    reg_write(COMMIT, 32'h1);
    commit_beat = beat_count;
    core_wait(8);
    active_cfg = staged_cfg;
    reg_read(RECORD_COUNT, count);
    check(count[15:0] == 16'(records_seen), "bench: a record left while a commit took effect");
    for (int i = 0; i < 8; i++) begin
      reg_expect(ACTIVE_BASE + 12'(4 * i), cfg_mem[active_cfg * CFG_WORDS + i], "active map after COMMIT");
    end
    reg_expect(STATUS, cfg_mem[active_cfg * CFG_WORDS + 8], "active FOLD and XSHIFT after COMMIT", 32'h0000_00F2);
  endtask

  task automatic setup(input int cfg, input int k);
    step_k = k;
    enable = 1'b0;
    stage_cfg(cfg);
    commit();
    reg_write(IRQ_STATUS, 32'hF);
    reg_write(IRQ_ENABLE, IRQ_UPDATE | IRQ_REJECT | IRQ_DROP);
    set_enable(1'b1);
  endtask

  // Record checks

  task automatic read_sums(output logic [31:0] sums [16]);
    for (int i = 0; i < 16; i++) begin
      reg_read(SUM_BASE + 12'(4 * i), sums[i]);
    end
  endtask

  task automatic check_record_body(output record_t info, input bit closed_loop);
    logic [31:0] irq_bits;
    logic [31:0] count;
    logic [31:0] stamp;
    logic [31:0] status;
    logic [31:0] sums [16];
    logic [31:0] err2_reg;
    logic [31:0] err3_reg;
    logic [31:0] coef2_reg;
    logic [31:0] coef3_reg;
    logic [31:0] drops;
    logic [31:0] expected_status;
    logic [31:0] expected_irq;
    logic [35:0] load;
    longint c2_new;
    longint c3_new;
    int row;
    int base;
    bit seen;
    string where;

    info = '{default: 0};
    wait_irq(RECORD_WAIT, seen);
    if (!seen) begin
      fail($sformatf("no record left the solver within %0d cycles (%0d seen)", RECORD_WAIT, records_seen));
      finish_bench();
    end
    reg_read(IRQ_STATUS, irq_bits);
    reg_write(IRQ_STATUS, irq_bits & 32'h7);
    reg_read(RECORD_COUNT, count);
    reg_read(REC_START, stamp);
    reg_read(STATUS, status);
    read_sums(sums);
    reg_read(ERR2, err2_reg);
    reg_read(ERR3, err3_reg);
    reg_read(COEF2, coef2_reg);
    reg_read(COEF3, coef3_reg);
    reg_read(DROP_COUNT, drops);
    records_seen++;

    info.stamp = stamp;
    info.status = status;
    info.line = line_of_stamp(longint'(stamp), info.c2_used, info.c3_used);
    info.cfg = active_cfg;
    info.stale = longint'(stamp) < commit_beat;
    where = $sformatf("record %0d (REC_START %0d, line %0d)", records_seen, stamp, info.line);
    check(count == 32'(records_seen & 16'hFFFF), $sformatf("%s: RECORD_COUNT %0d", where, count));
    check(stamp[31:24] == 8'h0, $sformatf("%s: REC_START above 24 bits", where));
    if (info.line < 0) begin
      fail($sformatf("%s: the record began at a beat that the bench did not send as a record start", where));
    end
    expected_irq = IRQ_REJECT;

    if (info.stale) begin
      check(status[11] && !status[13], $sformatf("%s: STATUS %h, expected STALE and no update", where, status));
      check(load_queue.size() == 0, $sformatf("%s: a stale record loaded the coefficient port", where));
      load_queue.delete();
    end else if (closed_loop) begin
      info.accepted = 1'b1;
      info.err2 = longint'(signed'(err2_reg));
      info.err3 = longint'(signed'(err3_reg));
      check(status[13:8] == 6'b100000, $sformatf("%s: STATUS %h, the loop record did not update", where, status));
      c2_new = sat(c2 + rne(info.err2, step_k), 18);
      c3_new = sat(c3 + rne(info.err3, step_k), 18);
      err2_last = info.err2;
      err3_last = info.err3;
      if (load_queue.size() > 0) begin
        load = load_queue.pop_front();
        check(load == {c3_new[17:0], c2_new[17:0]},
              $sformatf("%s: coef_data %h, expected %h", where, load, {c3_new[17:0], c2_new[17:0]}));
        c2 = c2_new;
        c3 = c3_new;
        info.loaded = 1'b1;
        expected_irq = IRQ_UPDATE;
      end else begin
        fail($sformatf("%s: no coefficient load", where));
      end
    end else begin
      row = find_row(info.line, active_cfg);
      base = row * ROW_WORDS;
      if (row < 0) begin
        fail($sformatf("%s: no expectation for line %0d under configuration %0d", where, info.line, active_cfg));
      end else begin
        expected_status = row_mem[base + 2];
        info.accepted = expected_status[13];
        if (info.accepted) begin
          info.err2 = longint'(signed'(row_mem[base + 3]));
          info.err3 = longint'(signed'(row_mem[base + 4]));
          c2_new = sat(c2 + rne(info.err2, step_k), 18);
          c3_new = sat(c3 + rne(info.err3, step_k), 18);
          err2_last = info.err2;
          err3_last = info.err3;
          if (load_queue.size() > 0) begin
            load = load_queue.pop_front();
            check(load == {c3_new[17:0], c2_new[17:0]},
                  $sformatf("%s: coef_data %h, expected %h", where, load, {c3_new[17:0], c2_new[17:0]}));
            c2 = c2_new;
            c3 = c3_new;
            info.loaded = 1'b1;
            expected_irq = IRQ_UPDATE;
          end else if (port_holding) begin
            info.dropped = 1'b1;
            drops_expected++;
            expected_status[13] = 1'b0;
            expected_irq = IRQ_DROP;
          end else begin
            fail($sformatf("%s: accepted record gave no coefficient load and the port was free", where));
          end
        end else begin
          check(load_queue.size() == 0, $sformatf("%s: a rejected record loaded the coefficient port", where));
          load_queue.delete();
        end
        check(status[23:8] == expected_status[23:8],
              $sformatf("%s: STATUS[23:8] %h, expected %h", where, status[23:8], expected_status[23:8]));
        for (int i = 0; i < 16; i++) begin
          check(sums[i] == row_mem[base + 5 + i],
                $sformatf("%s: register %h reads %h, expected %h", where, SUM_BASE + 12'(4 * i), sums[i],
                          row_mem[base + 5 + i]));
        end
      end
    end

    check(err2_reg == 32'(err2_last) && err3_reg == 32'(err3_last),
          $sformatf("%s: ERR2/ERR3 %h %h, expected %h %h", where, err2_reg, err3_reg, 32'(err2_last), 32'(err3_last)));
    check(coef2_reg == sext18(c2) && coef3_reg == sext18(c3),
          $sformatf("%s: COEF2/COEF3 %h %h, expected %h %h", where, coef2_reg, coef3_reg, sext18(c2), sext18(c3)));
    check(drops == 32'(drops_expected), $sformatf("%s: DROP_COUNT %0d, expected %0d", where, drops, drops_expected));
    check(irq_bits[2:0] == expected_irq[2:0],
          $sformatf("%s: IRQ_STATUS %h, expected bits 2:0 = %b", where, irq_bits, expected_irq[2:0]));
    $display("record %0d: REC_START %0d line %0d cfg %0d STATUS %h %s", records_seen, stamp, info.line, active_cfg,
             status, info.stale ? "stale" : info.loaded ? "loaded" : info.dropped ? "dropped" : "rejected");
  endtask

  bit      record_pending;
  bit      record_loop;
  record_t record_result;

  initial begin
    record_pending = 1'b0;
    forever begin
      wait (record_pending);
      check_record_body(record_result, record_loop);
      record_pending = 1'b0;
    end
  end

  task automatic check_next_record(output record_t info, input bit closed_loop = 1'b0);
    record_loop = closed_loop;
    record_pending = 1'b1;
    wait (!record_pending);
    info = record_result;
  endtask

  task automatic expect_records(input int count);
    record_t info;
    repeat (count) begin
      check_next_record(info);
    end
  endtask

  // Processes records until the pipeline is empty; a record that leaves after BUSY fell is an error.
  task automatic drain();
    record_t info;
    logic [31:0] status;
    logic [31:0] count;
    int guard;
    wait_source_idle();
    guard = 0;
    forever begin
      cfg_wait();
      #(sample_ns);
      if (irq) begin
        check_next_record(info);
        guard = 0;
        continue;
      end
      reg_read(STATUS, status);
      if (!status[0]) begin
        reg_read(RECORD_COUNT, count);
        if (count[15:0] == 16'(records_seen)) begin
          break;
        end
      end
      guard++;
      if (guard > RECORD_WAIT / 200) begin
        fail("BUSY never fell");
        finish_bench();
      end
      cfg_wait(100);
    end
    core_wait(1500);
    reg_read(RECORD_COUNT, count);
    check(count[15:0] == 16'(records_seen) && !irq, "a record left the solver after BUSY fell");
  endtask

  // Resets

  task automatic reset_pulse(input bit core, input bit cfg, input int cycles);
    @(negedge clk_core);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
    end
    core_wait(cycles);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  task automatic note_reset(input bit core, input bit cfg);
    if (core) begin
      forget_core();
    end
    if (cfg) begin
      forget_cfg();
    end
  endtask

  task automatic check_reset_values(input bit core, input bit cfg, input string what);
    logic [31:0] value;
    if (cfg) begin
      reg_expect(CTRL, CTRL_RESET, {what, ": CTRL"});
      reg_expect(IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
      reg_expect(IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
      reg_expect(COMMIT, 32'h0, {what, ": COMMIT"});
      for (int i = 0; i < 8; i++) begin
        reg_expect(MAP_BASE + 12'(4 * i), 32'h0, {what, ": MAP"});
        reg_expect(ACTIVE_BASE + 12'(4 * i), 32'h0, {what, ": ACTIVE"});
      end
      reg_expect(STATUS, 32'h0, {what, ": STATUS active FOLD and XSHIFT"}, 32'h0000_00F2);
      check(!irq, {what, ": irq high after reset"});
    end
    if (core) begin
      reg_expect(RECORD_COUNT, 32'h0, {what, ": RECORD_COUNT"});
      reg_expect(ABORT_COUNT, 32'h0, {what, ": ABORT_COUNT"});
      reg_expect(DROP_COUNT, 32'h0, {what, ": DROP_COUNT"});
      reg_expect(COEF2, 32'h0, {what, ": COEF2"});
      reg_expect(COEF3, 32'h0, {what, ": COEF3"});
      reg_expect(ERR2, 32'h0, {what, ": ERR2"});
      reg_expect(ERR3, 32'h0, {what, ": ERR3"});
      reg_expect(REC_START, 32'h0, {what, ": REC_START"});
      for (int i = 0; i < 16; i++) begin
        reg_expect(SUM_BASE + 12'(4 * i), 32'h0, {what, ": SUM"});
      end
      reg_expect(STATUS, 32'h0, {what, ": STATUS core fields"}, 32'h00FF_FF00);
    end
  endtask

  // Runs

  task automatic run_workload();
    record_t info;
    longint first;
    longint last;
    int steady;
    load_case("workload");
    setup(0, 4);
    repeat_next = 0;
    repeat_on = 1'b1;

    // enough records for the sequence number to wrap with no further COMMIT
    for (int i = 0; i < WORKLOAD_RECORDS; i++) begin
      check_next_record(info);
      check(info.loaded, $sformatf("workload record %0d did not update the coefficients", i + 1));
    end

    // The power window stays at the five records after the first transfer, so the activity
    // that the power check reads does not grow with the run.
    steady = transfer_cycles.size() - 2;
    if (steady < POWER_RECORDS) begin
      fail($sformatf("only %0d coefficient transfers", transfer_cycles.size()));
    end else begin
      first = transfer_cycles[1];
      last = transfer_cycles[transfer_cycles.size() - 1];
      for (int i = 2; i < transfer_cycles.size(); i++) begin
        $display("transfer %0d after %0d cycles", i, transfer_cycles[i] - transfer_cycles[i - 1]);
      end
      $display("FIGURE record_cycles %0d", (last - first) / steady);
      $display("FIGURE steady_start_ns %0d", longint'(first * period_ns));
      $display("FIGURE steady_end_ns %0d", longint'(transfer_cycles[1 + POWER_RECORDS] * period_ns));
      check((last - first) == longint'(steady) * RECORD_CYCLES,
            $sformatf("sustained record period %0d/%0d cycles, expected %0d", last - first, steady, RECORD_CYCLES));
    end
    source_flush();
  endtask

  task automatic run_map_counts();
    record_t info;
    load_case("map_counts");
    setup(0, 4);

    // 100 entries, then 20 while the second record is in flight
    send_block(0);
    send_block(1);
    check_next_record(info);
    check(!info.stale && info.status[23:16] == 100, "first record is not an exact 100-entry record");
    stage_cfg(1);
    commit();
    send_block(2);
    send_block(3);
    check_next_record(info);
    check(info.stale, "record in flight at the commit is not STALE");
    drain();

    // 20 entries again, then 100
    stage_cfg(2);
    commit();
    send_block(0);
    check_next_record(info);
    check(info.status[23:16] == 20, "third map did not give 20 entries");
    stage_cfg(3);
    commit();
    send_block(1);
    send_block(2);
    expect_records(2);

    // 200 entries: the first 128 count
    stage_cfg(4);
    commit();
    send_block(3);
    check_next_record(info);
    check(info.status[12] && info.status[23:16] == 128 && info.loaded, "200-entry map did not give 128 entries and ENTRY_OVERFLOW");
  endtask

  task automatic run_one_entry();
    load_case("one_entry");
    setup(0, 4);
    send_block(0);
    expect_records(1);
    drain();
    stage_cfg(1);
    commit();
    send_block(1);
    send_block(2);
    expect_records(2);
  endtask

  task automatic run_saturation();
    record_t info;
    load_case("saturation");
    setup(0, 4);
    send_block(0);
    check_next_record(info);
    check(info.status[9] && !info.status[13], "full-scale tone did not saturate");
    drain();
    set_enable(1'b0);
    stage_cfg(1);
    commit();
    set_enable(1'b1);
    send_block(1);
    send_block(2);
    for (int i = 0; i < 2; i++) begin
      check_next_record(info);
      check(info.loaded, "small residual at XSHIFT 0 did not move the coefficients");
    end

    // large errors at STEP_K 2 until c2 and c3 clamp
    step_k = 2;
    set_enable(1'b1);
    send_block(3);
    send_block(4);
    for (int i = 0; i < param_mem[3]; i++) begin
      check_next_record(info);
      check(info.loaded, "large-error record did not update");
      if (i + 2 < param_mem[3]) begin
        send_block(5 + i);
      end
    end
    check(c2 == 131071 && c3 == -131072, $sformatf("coefficients %0d %0d did not reach the clamp", c2, c3));
  endtask

  task automatic run_ill();
    record_t info;
    load_case("ill");
    setup(0, 4);
    send_block(0);
    send_block(1);
    check_next_record(info);
    check(info.status[10] && !info.status[13], "nearly proportional basis did not give ILL");
    send_block(2);
    check_next_record(info);
    check(info.status[10] && !info.status[13], "quiet input did not give ILL");
    check_next_record(info);
    check(info.loaded, "record after the ILL records did not update");

    // an empty map
    drain();
    stage_cfg(1);
    commit();
    send_block(2);
    check_next_record(info);
    check(info.status[8] && info.status[23:16] == 0 && !info.status[13], "empty map did not give ZERO");
    drain();
    solve_writes();
  endtask

  // Offers a write, with the port idle, whose handshake falls at clk_core edge `target` or the one
  // before. `latency` is the handshake's distance from a start on a clk_cfg edge.
  task automatic write_at(input longint target, input longint latency, input logic [11:0] addr,
                          input logic [31:0] data);
    cfg_wait();
    while (core_cycle + latency < target - 1) begin
      cfg_wait();
    end
    reg_write(addr, data);
  endtask

  // CTRL written while a record is solved. Each record must be judged with COND_M and STEP_K as
  // they stood when its solve started, so lowering COND_M from 4 to 0 leaves the ill-conditioned
  // block 3 rejected, and lowering STEP_K from 4 to 2 leaves the update of blocks 4 and 5 at 4.
  task automatic solve_writes();
    record_t info;
    longint start;
    longint latency;
    longint load;
    longint due;
    longint offset;
    logic [31:0] ctrl;
    int step_leads [2];
    step_leads = '{200, 2};
    stage_cfg(2);
    commit();
    ctrl = ctrl_word(2);
    cfg_wait();
    start = core_cycle;
    reg_write(CTRL, ctrl);
    latency = aw_cycle - start;

    // records at the sustained rate, so each would load a whole number of records after the first
    send_block(4, RECORD_CYCLES - 256);
    repeat (SOLVE_WRITES) begin
      send_block(3, RECORD_CYCLES - 256);
    end
    send_block(5, RECORD_CYCLES - 256);
    send_block(4, RECORD_CYCLES - 256);
    check_next_record(info);
    check(info.loaded, "block 4 under COND_M 4 did not update");
    load = transfer_cycles[transfer_cycles.size() - 1] - 1;

    // COND_M lowered to 0 from 216 to 206 cycles before the load, while the conditioning test runs
    for (int i = 1; i <= SOLVE_WRITES; i++) begin
      due = load + i * RECORD_CYCLES;
      write_at(due - 216 + 2 * (i - 1), latency, CTRL, ctrl & ~32'h0000_F000);
      offset = due - aw_cycle;
      $display("COND_M 4 to 0 %0d cycles before the load", offset);
      check_next_record(info);
      check(info.status[10] && !info.status[13],
            $sformatf("COND_M lowered %0d cycles before the load: STATUS %h, expected ILL", offset, info.status));
      reg_write(CTRL, ctrl);
    end

    // STEP_K lowered to 2, once early in the solve and once at its end
    foreach (step_leads[i]) begin
      due = load + (SOLVE_WRITES + 1 + i) * RECORD_CYCLES;
      write_at(due - step_leads[i], latency, CTRL, (ctrl & ~32'h0000_0F00) | 32'h0000_0200);
      offset = due - aw_cycle;
      $display("STEP_K 4 to 2 %0d cycles before the load", offset);
      check_next_record(info);
      check(info.loaded, $sformatf("STEP_K lowered %0d cycles before the load: the record did not update", offset));
      reg_write(CTRL, ctrl);
    end
  endtask

  task automatic run_gaps();
    logic [31:0] value;
    record_t info;
    load_case("gaps");
    setup(0, 4);

    // four aborted fills, two whole records
    source_queue.push_back(segment_t'{0, 100, 1});
    source_queue.push_back(segment_t'{100, 156, 3});
    send_block(1);
    source_queue.push_back(segment_t'{512, 255, 2});
    source_queue.push_back(segment_t'{767, 1, 1});
    send_block(3);
    wait_source_idle();
    reg_expect(ABORT_COUNT, 32'd4, "aborted fills");
    reg_read(IRQ_STATUS, value);
    check(value[3], "IRQ_STATUS.ABORT not set after aborted fills");
    reg_write(IRQ_ENABLE, IRQ_ABORT);
    cfg_wait(2);
    check(irq == value[3], "irq does not follow IRQ_STATUS.ABORT");
    reg_write(IRQ_STATUS, IRQ_ABORT);
    reg_write(IRQ_ENABLE, IRQ_UPDATE | IRQ_REJECT | IRQ_DROP);
    reg_expect(IRQ_STATUS, 32'h0, "ABORT after W1C", IRQ_ABORT);
    for (int i = 0; i < 2; i++) begin
      check_next_record(info);
      check(info.line == 256 || info.line == 768, "a record other than blocks 1 and 3 was captured");
    end

    // a one-cycle gap just before the last beat, from idle
    source_queue.push_back(segment_t'{0, 255, 1});
    source_queue.push_back(segment_t'{255, 1, 1});
    send_block(2);
    wait_source_idle();
    reg_expect(ABORT_COUNT, 32'd6, "aborted fills after the second burst");
    expect_records(1);

    // ABORT_COUNT holds at 65,535
    toggles_left = 65535;
    wait_source_idle();
    reg_expect(ABORT_COUNT, 32'd65535, "ABORT_COUNT after 65,541 aborted fills");
  endtask

  task automatic run_stall();
    record_t info;
    load_case("stall");
    coef_ready = 1'b0;
    setup(0, 4);
    send_block(0);
    send_block(1);
    check_next_record(info);
    check(info.loaded, "first record did not load the port");
    send_block(2);
    check_next_record(info);
    check(info.dropped, "second record was not dropped at the stalled port");
    send_block(3);
    check_next_record(info);
    check(info.dropped, "third record was not dropped at the stalled port");
    check(coef_valid, "coef_valid fell without coef_ready");
    @(negedge clk_core);
    coef_ready = 1'b1;
    core_wait(4);
    check(!coef_valid && !port_holding, "the port did not drain when coef_ready rose");
    send_block(4);
    check_next_record(info);
    check(info.loaded, "record after the stall did not load the port");
    check_next_record(info);
    check(info.loaded, "second record after the stall did not load the port");

    // a core reset while the port holds a result
    coef_ready = 1'b0;
    send_block(0);
    check_next_record(info);
    check(info.loaded && coef_valid, "record before the core reset does not hold the port");
    reset_pulse(1'b1, 1'b0, CORE_RESET_CYCLES);
    note_reset(1'b1, 1'b0);
    core_wait(CORE_RESET_CYCLES);
    check(!coef_valid, "coef_valid high after a core reset");
    coef_ready = 1'b1;
  endtask

  task automatic run_closed_loop();
    record_t info;
    logic [31:0] value;
    longint error2;
    longint error3;
    longint start2;
    longint start3;
    longint bound2;
    longint bound3;
    longint estimate_tolerance;
    int records;
    load_case("closed_loop");
    loop_k2 = longint'(signed'(param_mem[3]));
    loop_k3 = longint'(signed'(param_mem[4]));
    estimate_tolerance = param_mem[5];
    records = param_mem[6];

    // STEP_K 0 stores 2
    step_k = 0;
    enable = 1'b0;
    stage_cfg(0);
    reg_expect(CTRL, 32'h0000_0200, "STEP_K written as 0", 32'h0000_0F00);
    step_k = 2;
    commit();
    reg_write(IRQ_STATUS, 32'hF);
    reg_write(IRQ_ENABLE, IRQ_UPDATE | IRQ_REJECT | IRQ_DROP);
    set_enable(1'b1);

    loop_on = 1'b1;
    repeat_next = 0;
    repeat_on = 1'b1;
    start2 = loop_k2 < 0 ? -loop_k2 : loop_k2;
    start3 = loop_k3 < 0 ? -loop_k3 : loop_k3;
    for (int n = 0; n < records; n++) begin
      check_next_record(info, 1'b1);

      // the estimate is the error left by the coefficients that the record was corrected with
      error2 = info.err2 - (loop_k2 - info.c2_used);
      error3 = info.err3 - (loop_k3 - info.c3_used);
      check((error2 < 0 ? -error2 : error2) <= estimate_tolerance && (error3 < 0 ? -error3 : error3) <= estimate_tolerance,
            $sformatf("loop record %0d: estimate %0d %0d, error left %0d %0d", n, info.err2, info.err3,
                      loop_k2 - info.c2_used, loop_k3 - info.c3_used));

      // the remaining error stays inside its envelope
      bound2 = (start2 * param_mem[8 + n]) / 1000 + estimate_tolerance;
      bound3 = (start3 * param_mem[8 + n]) / 1000 + estimate_tolerance;
      error2 = loop_k2 - c2;
      error3 = loop_k3 - c3;
      $display("loop record %0d: c2 %0d c3 %0d, k - c = %0d %0d, bound %0d %0d", n, c2, c3, error2, error3, bound2,
               bound3);
      check((error2 < 0 ? -error2 : error2) <= bound2 && (error3 < 0 ? -error3 : error3) <= bound3,
            $sformatf("loop record %0d: remaining error %0d %0d outside %0d %0d", n, error2, error3, bound2, bound3));
    end
    check((error2 < 0 ? -error2 : error2) <= longint'(param_mem[7]) && (error3 < 0 ? -error3 : error3) <= longint'(param_mem[7]),
          $sformatf("loop did not settle: remaining error %0d %0d, tolerance %0d", error2, error3, param_mem[7]));
    reg_read(CTRL, value);
    check(value[11:8] == 4'd2, "STEP_K changed during the loop");
    source_flush();
  endtask

  // Window access cut by a reset in every cycle of its handshake. A negative offset starts the
  // reset first, so that its end falls in each cycle of the access.
  task automatic window_sweep(input bit core, input bit cfg, input bit write, input int span);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [1:0]  resp;
    bit done;
    int address;
    for (int offset = -CORE_RESET_CYCLES; offset <= span; offset++) begin
      address = ((offset + CORE_RESET_CYCLES) * 37 + (write ? 11 : 5)) % 256;
      old_word = window_shadow[address];
      new_word = $urandom;
      fork
        begin
          core_wait(offset < 0 ? -offset : 0);
          if (write) begin
            axi_write(WINDOW_BASE + 12'(4 * address), new_word, 4'hF, resp, done);
          end else begin
            axi_read(WINDOW_BASE + 12'(4 * address), data, resp, done);
          end
        end
        begin
          core_wait(offset > 0 ? offset : 0);
          reset_pulse(core, cfg, CORE_RESET_CYCLES);
        end
      join
      note_reset(core, cfg);
      axi_idle_inputs();
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      core_wait(12);
      if (done) begin
        check(resp == OKAY || resp == SLVERR, $sformatf("window access cut at %0d: response %b", offset, resp));
      end
      if (write && done && resp == OKAY) begin
        window_shadow[address] = new_word;
      end
      if (!write && done && resp == OKAY) begin
        check(data == old_word, $sformatf("window read cut at %0d returned %h, expected %h", offset, data, old_word));
      end
      reg_read(WINDOW_BASE + 12'(4 * address), data);
      if (write && !done && data == new_word) begin
        window_shadow[address] = new_word;
      end
      $display("%s%s reset at cycle %0d of a window %s: %s", core ? "core" : "", cfg ? "cfg" : "", offset,
               write ? "write" : "read", done ? (resp == OKAY ? "OKAY" : "SLVERR") : "abandoned");
      check(data == window_shadow[address],
            $sformatf("window word %0d after a %s%s reset at cycle %0d of a %s (%s): %h, expected %h", address,
                      core ? "core" : "", cfg ? "cfg" : "", offset, write ? "write" : "read",
                      done ? (resp == OKAY ? "OKAY" : "SLVERR") : "abandoned", data, window_shadow[address]));
    end
  endtask

  // rst_cfg_n falls just after a clk_cfg edge, and the access is first seen at the next edge or up to
  // three later. The port may take it before the internal reset asserts and abandon it, or after the reset.
  task automatic reset_at_offer(input bit write);
    logic [31:0] data;
    logic [1:0]  resp;
    bit done;
    for (int delay = 0; delay < CFG_RESET_CYCLES; delay++) begin
      cfg_wait();
      core_wait(1);
      rst_cfg_n = 1'b0;
      fork
        begin
          core_wait(2 * CFG_RESET_CYCLES);
          rst_cfg_n = 1'b1;
        end
        begin
          cfg_wait(delay);
          if (write) begin
            axi_write(IRQ_ENABLE, IRQ_UPDATE | IRQ_DROP, 4'hF, resp, done);
          end else begin
            axi_read(CTRL, data, resp, done);
          end
        end
      join
      note_reset(1'b0, 1'b1);
      axi_idle_inputs();
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      cfg_wait(2);
      $display("%s first seen at clk_cfg edge %0d of a cfg reset: %s", write ? "write" : "read", delay + 1,
               done ? (resp == OKAY ? "OKAY" : "SLVERR") : "abandoned");
      if (write) begin
        check(!done || resp == OKAY, $sformatf("write seen at edge %0d of a cfg reset: %b", delay + 1, resp));
        reg_expect(IRQ_ENABLE, done ? IRQ_UPDATE | IRQ_DROP : 32'h0,
                   $sformatf("IRQ_ENABLE after a write seen at edge %0d of a cfg reset", delay + 1));
      end else begin
        check(!done || (resp == OKAY && data == CTRL_RESET),
              $sformatf("read seen at edge %0d of a cfg reset: %h %b", delay + 1, data, resp));
      end
    end
  endtask

  function automatic string reset_name(input bit core, input bit cfg);
    return core && cfg ? "core and cfg" : core ? "core" : "cfg";
  endfunction

  // COMMIT cut by a reset in every cycle from its write to the core's toggle detection
  task automatic commit_sweep(input bit core, input bit cfg, input int span);
    logic [31:0] map [8];
    logic [31:0] data;
    logic [1:0]  resp;
    bit done;
    for (int offset = -CORE_RESET_CYCLES; offset <= span; offset++) begin
      for (int i = 0; i < 8; i++) begin
        map[i] = $urandom;
        reg_write(MAP_BASE + 12'(4 * i), map[i]);
      end
      fork
        begin
          core_wait(offset < 0 ? -offset : 0);
          axi_write(COMMIT, 32'h1, 4'hF, resp, done);
        end
        begin
          core_wait(offset > 0 ? offset : 0);
          reset_pulse(core, cfg, CORE_RESET_CYCLES);
          note_reset(core, cfg);
        end
      join
      axi_idle_inputs();
      s_axi_bready = 1'b0;
      core_wait(12);
      $display("%s reset at cycle %0d of a COMMIT: %s", reset_name(core, cfg), offset,
               done ? (resp == OKAY ? "OKAY" : "SLVERR") : "abandoned");
      if (!cfg) begin
        check(done && resp == OKAY, $sformatf("COMMIT with a core reset at cycle %0d: response %b", offset, resp));
      end
      for (int i = 0; i < 8; i++) begin
        reg_read(ACTIVE_BASE + 12'(4 * i), data);
        check(data == (cfg ? 32'h0 : map[i]),
              $sformatf("ACTIVE%0d after a %s reset at cycle %0d of a COMMIT: %h, expected %h", i,
                        reset_name(core, cfg), offset, data, cfg ? 32'h0 : map[i]));
      end
    end
  endtask

  // ABORT from the core cut by a reset in every cycle of its way into IRQ_STATUS. A cfg reset clears
  // ENABLE, and a fill that it cuts restarts without an abort, so the bit can only survive a core reset.
  task automatic event_sweep(input bit core, input bit cfg, input int span);
    logic [31:0] count_before;
    logic [31:0] count;
    logic [31:0] flags;
    int counted;
    for (int offset = -CORE_RESET_CYCLES; offset <= span; offset++) begin
      set_enable(1'b1);
      reg_write(IRQ_STATUS, 32'hF);
      reg_read(ABORT_COUNT, count_before);
      fork
        begin
          core_wait(offset < 0 ? -offset : 0);
          send_abort();
        end
        begin
          core_wait(offset > 0 ? offset : 0);
          reset_pulse(core, cfg, CORE_RESET_CYCLES);
          note_reset(core, cfg);
        end
      join
      wait_source_idle();
      core_wait(12);
      reg_read(ABORT_COUNT, count);
      reg_read(IRQ_STATUS, flags);
      counted = core ? int'(count) : int'(count - count_before);
      $display("%s reset at cycle %0d of an abort: ABORT_COUNT +%0d, IRQ_STATUS.ABORT %b", reset_name(core, cfg),
               offset, counted, flags[3]);
      check(counted == 0 || counted == 1, $sformatf("%s reset at cycle %0d of an abort: ABORT_COUNT went up by %0d",
                                                    reset_name(core, cfg), offset, counted));
      if (cfg) begin
        check(!flags[3], $sformatf("%s reset at cycle %0d of an abort left IRQ_STATUS.ABORT set", reset_name(core, cfg),
                                   offset));
      end else if (counted == 1) begin
        check(flags[3], $sformatf("core reset at cycle %0d of an abort: counted but IRQ_STATUS.ABORT clear", offset));
      end
      if (core && cfg) begin
        check(counted == 0, $sformatf("both resets at cycle %0d of an abort: ABORT_COUNT %0d", offset, counted));
      end
    end
    reg_write(IRQ_STATUS, 32'hF);
  endtask

  // One AXI access of a random kind. A reset may cut it, so the response is not judged.
  int window_doubt;

  task automatic random_access();
    logic [31:0] data;
    logic [1:0]  resp;
    bit done;
    int address;
    case ($urandom_range(6))
      0: axi_write(CTRL, $urandom, 4'($urandom), resp, done);
      1: axi_write(MAP_BASE + 12'(4 * $urandom_range(7)), $urandom, 4'hF, resp, done);
      2: axi_write(COMMIT, 32'h1, 4'hF, resp, done);
      3: axi_write($urandom_range(1) ? IRQ_STATUS : IRQ_ENABLE, $urandom, 4'hF, resp, done);
      4: begin
        address = $urandom_range(255);
        data = $urandom;
        window_doubt = address;
        axi_write(WINDOW_BASE + 12'(4 * address), data, 4'hF, resp, done);
        if (done && resp == OKAY) begin
          window_shadow[address] = data;
        end
        if (done) begin
          window_doubt = -1;
        end
      end
      5: axi_read(WINDOW_BASE + 12'(4 * $urandom_range(255)), data, resp, done);
      default: axi_read(12'(4 * $urandom_range(31)), data, resp, done);
    endcase
  endtask

  // Beats with random gaps and splices and random register traffic, cut by a reset at its minimum
  // length in a random cycle. A beat and an access wait through the reset for its first cycle.
  task automatic random_state_reset(input bit core, input bit cfg);
    logic [31:0] data;
    logic [1:0]  resp;
    bit done;
    bit stop;
    bit held;
    int beats;
    int cut;
    int address;
    record_t info;
    repeat (10) begin
      beats = $urandom_range(1, 320);
      source_queue.push_back(segment_t'{$urandom_range(1024 - beats), beats, $urandom_range(2)});
    end
    cut = $urandom_range(300, 2500);
    stop = 1'b0;
    held = 1'b0;
    window_doubt = -1;
    fork
      begin
        while (!stop) begin
          random_access();
        end
        wait (held);
        address = (window_doubt + 1) % 256;
        if (core && !cfg) begin
          axi_read(WINDOW_BASE + 12'(4 * address), data, resp, done);
        end else begin
          axi_read(CTRL, data, resp, done);
        end
      end
      begin
        core_wait(cut);
        stop = 1'b1;
        reset_pulse(core, cfg, CORE_RESET_CYCLES);
        note_reset(core, cfg);
        first_accept_after_reset = -1;
      end
      begin
        core_wait(cut + 6);
        held = 1'b1;
        source_flush();
        send_block(1);
      end
    join
    core_wait(6);
    $display("%s reset %0d cycles into random traffic", reset_name(core, cfg), cut);

    // the access that waited
    if (core && !cfg) begin
      check(done && (resp == SLVERR || (resp == OKAY && data == window_shadow[address])),
            $sformatf("window read across a core reset from random traffic: %h %b, expected %h", data, resp,
                      window_shadow[address]));
    end else begin
      check(done && resp == OKAY && data == CTRL_RESET,
            $sformatf("read across a %s reset from random traffic: %h %b", reset_name(core, cfg), data, resp));
    end
    if (core) begin
      check(first_accept_after_reset >= 1 && first_accept_after_reset <= 5,
            $sformatf("first beat after a core reset from random traffic accepted at edge %0d",
                      first_accept_after_reset));
    end
    check_reset_values(core, cfg, {reset_name(core, cfg), " reset from random traffic"});

    // a record of random settings may still be in flight, and then one exact record
    if (window_doubt >= 0) begin
      reg_write(WINDOW_BASE + 12'(4 * window_doubt), window_shadow[window_doubt]);
    end
    restore_window();
    if (cfg) begin
      reg_write(IRQ_ENABLE, IRQ_UPDATE | IRQ_REJECT | IRQ_DROP);
    end else begin
      setup(0, 4);
    end
    drain();
    setup(0, 4);
    send_block(2);
    check_next_record(info);
    check(info.loaded && info.line == 512, {"record after a ", reset_name(core, cfg), " reset from random traffic"});
    drain();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    bit done;
    record_t info;
    longint start;
    int span;
    load_case("resets");
    check_reset_values(1'b1, 1'b1, "each reset alone from the power-up state");
    setup(0, 4);

    // core alone, mid-fill and mid-transform; a beat waits for the first cycle after it
    send_block(0);
    core_wait(3000);
    send_block(1);
    while (!(segment_active && segment_index > 100)) begin
      core_wait(1);
    end
    fork
      begin
        reset_pulse(1'b1, 1'b0, CORE_RESET_CYCLES);
        note_reset(1'b1, 1'b0);
        first_accept_after_reset = -1;
      end
      begin
        core_wait(5);
        source_flush();
        send_block(2);
        send_block(3);
      end
    join
    fork
      begin
        axi_write(WINDOW_BASE, 32'h1234_5678, 4'hF, resp, done);
        check(done && (resp == OKAY || resp == SLVERR), "window write after the core reset did not complete");
        if (resp == OKAY) begin
          window_shadow[0] = 32'h1234_5678;
        end
      end
      core_wait(8);
    join
    check(first_accept_after_reset >= 1 && first_accept_after_reset <= 5,
          $sformatf("first beat after the core reset accepted at edge %0d", first_accept_after_reset));
    reg_expect(WINDOW_BASE, window_shadow[0], "window word 0 after the write at the core reset");

    // put the word back before the basis reads it for the next record
    reg_write(WINDOW_BASE, window_mem[window_loaded * 256]);
    window_shadow[0] = window_mem[window_loaded * 256];
    check_reset_values(1'b1, 1'b0, "core reset");
    reg_expect(CTRL, ctrl_word(staged_cfg), "CTRL across a core reset");
    check_next_record(info);
    check(info.line == 512 && info.stamp == 0 && info.loaded, "first record after the core reset is not block 2");

    // cfg alone while a record is in flight, cutting a read; beats go on and are discarded
    fork
      axi_read(STATUS, data, resp, done);
      begin
        core_wait(2);
        reset_pulse(1'b0, 1'b1, 2 * CFG_RESET_CYCLES);
        note_reset(1'b0, 1'b1);
      end
      begin
        core_wait(8);
        send_block(2);
      end
    join
    axi_read(CTRL, data, resp, done);
    check(done && resp == OKAY && data == CTRL_RESET, $sformatf("first read after the cfg reset: %h %b", data, resp));
    check_reset_values(1'b0, 1'b1, "cfg reset");
    reg_expect(RECORD_COUNT, records_seen, "RECORD_COUNT across a cfg reset");
    reg_expect(COEF2, sext18(c2), "COEF2 across a cfg reset");
    reg_expect(COEF3, sext18(c3), "COEF3 across a cfg reset");
    reg_write(IRQ_ENABLE, IRQ_UPDATE | IRQ_REJECT | IRQ_DROP);
    check_next_record(info);
    check(info.stale, "record in flight at the cfg reset is not STALE");
    drain();
    stage_cfg(0);
    commit();
    set_enable(1'b1);
    send_block(0);
    send_block(1);
    check_next_record(info);
    check(info.loaded, "first record after the cfg reset did not update");

    // both together while a record is in flight; a beat and a read wait for the first cycle after them
    fork
      begin
        reset_pulse(1'b1, 1'b1, CORE_RESET_CYCLES);
        note_reset(1'b1, 1'b1);
      end
      begin
        core_wait(5);
        source_flush();
        axi_idle_inputs();
        send_block(3);
        axi_read(CTRL, data, resp, done);
        check(done && resp == OKAY && data == CTRL_RESET, $sformatf("first read after both resets: %h %b", data, resp));
      end
    join
    check_reset_values(1'b1, 1'b1, "both resets");
    wait_source_idle();
    setup(0, 4);
    send_block(2);
    check_next_record(info);
    check(info.line == 512 && info.loaded, "first record after both resets");
    drain();

    // window access during a long core reset
    fork
      begin
        reset_pulse(1'b1, 1'b0, 60);
        note_reset(1'b1, 1'b0);
      end
      begin
        core_wait(8);
        axi_write(WINDOW_BASE + 12'h10, 32'hCAFE_0001, 4'hF, resp, done);
        check(done && resp == SLVERR, $sformatf("window write during a core reset: %b", resp));
        axi_read(WINDOW_BASE + 12'h10, data, resp, done);
        check(done && resp == SLVERR, $sformatf("window read during a core reset: %b", resp));
      end
    join
    core_wait(8);
    reg_expect(WINDOW_BASE + 12'h10, window_shadow[4], "window word written during a core reset");

    // an access offered during a long cfg reset waits for its end
    fork
      begin
        reset_pulse(1'b0, 1'b1, 40);
        note_reset(1'b0, 1'b1);
      end
      begin
        core_wait(6);
        axi_read(CTRL, data, resp, done);
        check(done && resp == OKAY && data == CTRL_RESET, $sformatf("read offered during a cfg reset: %h %b", data, resp));
      end
    join

    // a write and a read offered in the first cycles of a cfg reset
    reset_at_offer(1'b1);
    reset_at_offer(1'b0);
    reg_write(IRQ_ENABLE, 32'h0);

    // every cycle of a window write and read
    start = core_cycle;
    reg_write(WINDOW_BASE + 12'h20, window_shadow[8]);
    span = int'(core_cycle - start) + 2;
    $display("window write takes %0d cycles", span - 2);
    window_sweep(1'b1, 1'b0, 1'b1, span);
    window_sweep(1'b1, 1'b0, 1'b0, span);
    window_sweep(1'b1, 1'b1, 1'b1, span);
    window_sweep(1'b1, 1'b1, 1'b0, span);
    window_sweep(1'b0, 1'b1, 1'b1, span);
    window_sweep(1'b0, 1'b1, 1'b0, span);

    // records are exact again
    core_wait(20);
    check_reset_values(1'b0, 1'b1, "after the sweep");
    restore_window();
    setup(0, 4);
    send_block(3);
    check_next_record(info);
    check(info.loaded && info.line == 768, "record after the sweep");
    drain();

    // every cycle of a COMMIT, and of an abort on its way to IRQ_STATUS
    commit_sweep(1'b1, 1'b0, span);
    commit_sweep(1'b1, 1'b1, span);
    commit_sweep(1'b0, 1'b1, span);
    event_sweep(1'b1, 1'b0, span);
    event_sweep(1'b1, 1'b1, span);
    event_sweep(1'b0, 1'b1, span);
    setup(0, 4);
    send_block(0);
    check_next_record(info);
    check(info.loaded && info.line == 0, "record after the COMMIT and abort sweeps");
    drain();

    // each reset alone and both from a random state of traffic
    random_state_reset(1'b1, 1'b0);
    random_state_reset(1'b1, 1'b1);
    random_state_reset(1'b0, 1'b1);
  endtask

  task automatic send_abort();
    source_queue.push_back(segment_t'{0, 1, 1});
    aborts_sent++;
  endtask

  // W1C of ABORT in the cycles around an abort. The bench measures both latencies through irq,
  // so the outcome is predicted without assuming the design's pipeline depths.
  task automatic w1c_sweep();
    logic [31:0] value;
    logic [1:0] resp;
    bit done;
    longint origin;
    longint rise;
    longint fall;
    longint write_edge;
    bit set;
    bit expected;
    bit previous;
    int transitions;

    reg_write(IRQ_ENABLE, IRQ_ABORT);
    reg_write(IRQ_STATUS, 32'hF);
    cfg_wait(4);
    check(!irq, "irq high with IRQ_STATUS clear");

    // abort to irq rising
    cfg_wait();
    #(sample_ns);
    origin = cfg_cycle;
    irq_rise_edge = -1;
    send_abort();
    cfg_wait(40);
    rise = irq_rise_edge - origin;
    check(irq_rise_edge > origin, "ABORT never raised irq");

    // clearing write to irq falling
    irq_fall_edge = -1;
    axi_write(IRQ_STATUS, IRQ_ABORT, 4'hF, resp, done);
    write_edge = aw_edge;
    cfg_wait(10);
    fall = irq_fall_edge - write_edge;
    check(irq_fall_edge >= write_edge, "W1C of ABORT never lowered irq");
    $display("irq rises %0d clk_cfg cycles after an abort and falls %0d after a clearing write", rise, fall);

    transitions = 0;
    previous = 1'b1;
    for (int offset = -6; offset <= 6; offset++) begin
      reg_write(IRQ_STATUS, 32'hF);
      cfg_wait(4);
      fork
        begin
          cfg_wait(12);
          #(sample_ns);
          origin = cfg_cycle;
          send_abort();
        end
        begin
          cfg_wait(12 + offset + int'(rise) - int'(fall) - 1);
          axi_write(IRQ_STATUS, IRQ_ABORT, 4'hF, resp, done);
          write_edge = aw_edge;
        end
      join
      cfg_wait(20);
      reg_read(IRQ_STATUS, value);
      set = value[3];

      // an event in the cycle of the clearing write keeps the bit
      expected = write_edge + fall <= origin + rise;
      check(set == expected, $sformatf("W1C at %0d clk_cfg cycles from an abort: ABORT %b, expected %b",
                                       write_edge - origin, set, expected));
      $display("W1C %0d clk_cfg cycles after an abort leaves ABORT %b", write_edge - origin, set);
      if (set != previous) begin
        transitions++;
      end
      previous = set;
    end
    check(transitions == 1, $sformatf("W1C sweep changed outcome %0d times", transitions));
    reg_write(IRQ_STATUS, 32'hF);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    logic [11:0] undecoded [8];
    logic [11:0] read_only [24];
    logic [31:0] value_now;
    check_reset_values(1'b1, 1'b1, "power-up reset");
    axi_stall = 3;

    // CTRL fields, strobes and the STEP_K clamp
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_expect(CTRL, CTRL_MASK, "CTRL after writing ones");
    reg_write(CTRL, 32'h0000_0000);
    reg_expect(CTRL, 32'h0000_0200, "STEP_K 0 stores 2");
    reg_write(CTRL, 32'h0000_0100);
    reg_expect(CTRL, 32'h0000_0200, "STEP_K 1 stores 2");
    reg_write(CTRL, 32'h0000_0300);
    reg_expect(CTRL, 32'h0000_0300, "STEP_K 3");
    reg_write(CTRL, 32'h0000_5F00, 4'b0010);
    reg_expect(CTRL, 32'h0000_5F00, "CTRL byte 1 alone");
    reg_write(CTRL, 32'h0000_00F2, 4'b0001);
    reg_expect(CTRL, 32'h0000_5FF2, "CTRL byte 0 alone");
    reg_write(CTRL, 32'hFFFF_FFFF, 4'b1100);
    reg_expect(CTRL, 32'h0000_5FF2, "CTRL upper bytes");
    reg_write(CTRL, 32'h0000_0100, 4'b0010);
    reg_expect(CTRL, 32'h0000_02F2, "STEP_K 1 through a strobe stores 2");
    reg_write(CTRL, CTRL_RESET);

    // IRQ_ENABLE and the map
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE, 32'hF, "IRQ_ENABLE after writing ones");
    reg_write(IRQ_ENABLE, 32'h0, 4'h0);
    reg_expect(IRQ_ENABLE, 32'hF, "IRQ_ENABLE with no strobe");
    reg_write(IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 8; i++) begin
      reg_write(MAP_BASE + 12'(4 * i), 32'h0101_0101 * (i + 1));
      reg_write(MAP_BASE + 12'(4 * i), 32'hA5A5_A5A5, 4'(1 << (i % 4)));
    end
    for (int i = 0; i < 8; i++) begin
      value_now = 32'h0101_0101 * (i + 1);
      value_now[8 * (i % 4) +: 8] = 8'hA5;
      reg_expect(MAP_BASE + 12'(4 * i), value_now, "MAP after a byte write");
      reg_expect(ACTIVE_BASE + 12'(4 * i), 32'h0, "ACTIVE before COMMIT");
    end
    reg_write(CTRL, CTRL_RESET | 32'h0000_0052);
    reg_expect(STATUS, 32'h0, "STATUS before COMMIT", 32'h0000_00F2);
    reg_write(COMMIT, 32'h1);
    core_wait(8);
    for (int i = 0; i < 8; i++) begin
      reg_read(MAP_BASE + 12'(4 * i), value_now);
      reg_expect(ACTIVE_BASE + 12'(4 * i), value_now, "ACTIVE after COMMIT");
    end
    reg_expect(STATUS, 32'h0000_0052, "active FOLD and XSHIFT after COMMIT", 32'h0000_00F2);

    // address and data without valid do nothing; the staged word keeps bit 0 set, like a COMMIT
    reg_read(ACTIVE_BASE, value_now);
    reg_write(MAP_BASE, (value_now ^ 32'h8000_0000) | 32'h1);
    cfg_wait();
    s_axi_awaddr = COMMIT;
    s_axi_araddr = COMMIT;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    cfg_wait(6);
    axi_idle_inputs();
    reg_expect(ACTIVE_BASE, value_now, "ACTIVE0 after COMMIT offered without valid");

    // reading COMMIT commits nothing
    reg_write(MAP_BASE, (value_now ^ 32'h8000_0000) | 32'h1);
    reg_expect(COMMIT, 32'h0, "COMMIT reads 0");
    core_wait(8);
    reg_expect(ACTIVE_BASE, value_now, "ACTIVE0 after reading COMMIT");
    reg_write(MAP_BASE, value_now);
    reg_write(COMMIT, 32'h0);
    reg_write(CTRL, CTRL_RESET);
    reg_write(COMMIT, 32'hFFFF_FFFE);
    core_wait(8);
    reg_expect(STATUS, 32'h0000_0052, "COMMIT with bit 0 clear", 32'h0000_00F2);

    // read-only registers ignore writes
    for (int i = 0; i < 8; i++) begin
      read_only[i] = ACTIVE_BASE + 12'(4 * i);
    end
    read_only[8] = STATUS;
    read_only[9] = RECORD_COUNT;
    read_only[10] = ABORT_COUNT;
    read_only[11] = DROP_COUNT;
    read_only[12] = COEF2;
    read_only[13] = COEF3;
    read_only[14] = ERR2;
    read_only[15] = ERR3;
    read_only[16] = REC_START;
    for (int i = 0; i < 7; i++) begin
      read_only[17 + i] = SUM_BASE + 12'(4 * i + 4);
    end
    foreach (read_only[i]) begin
      reg_read(read_only[i], value_now);
      reg_write(read_only[i], ~value_now);
      reg_expect(read_only[i], value_now, "read-only register after a write");
    end

    // undecoded addresses
    undecoded = '{12'h034, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h140, 12'h7FC, 12'hC00};
    foreach (undecoded[i]) begin
      axi_read(undecoded[i], data, resp, done);
      check(done && resp == SLVERR && data == 32'h0,
            $sformatf("read of undecoded %h: %h %b", undecoded[i], data, resp));
      axi_write(undecoded[i], 32'hFFFF_FFFF, 4'hF, resp, done);
      check(done && resp == SLVERR, $sformatf("write to undecoded %h: %b", undecoded[i], resp));
    end
    reg_expect(CTRL, CTRL_RESET, "CTRL after undecoded writes");

    // window
    for (int i = 0; i < 255; i += 51) begin
      reg_write(WINDOW_BASE + 12'(4 * i), 32'h1000_0001 * i + 32'h0F0F_0F0F);
    end
    reg_write(WINDOW_BASE + 12'h3FC, 32'hFFFF_0000);
    for (int i = 0; i < 255; i += 51) begin
      reg_expect(WINDOW_BASE + 12'(4 * i), 32'h1000_0001 * i + 32'h0F0F_0F0F, "window word");
    end
    reg_expect(WINDOW_BASE + 12'h3FC, 32'hFFFF_0000, "last window word");
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(WINDOW_BASE + 12'h3FC, 32'h0000_FFFF, 4'(strobe), resp, done);
      check(done && resp == SLVERR, $sformatf("window write with strobes %b: %b", 4'(strobe), resp));
    end
    reg_expect(WINDOW_BASE + 12'h3FC, 32'hFFFF_0000, "window word after partial-strobe writes");

    // a write and a read waiting in the same cycle
    axi_stall = 0;
    write_read_same_cycle(MAP_BASE + 12'h0C, 32'h5A5A_C3C3);
    write_read_same_cycle(WINDOW_BASE + 12'h100, 32'h7777_1111);

    // IRQ_STATUS: W1C, strobes, and a clear in the cycle of an event
    reg_write(CTRL, CTRL_RESET | 32'h1);
    w1c_sweep();
    send_abort();
    core_wait(40);
    reg_expect(IRQ_STATUS, IRQ_ABORT, "ABORT after an abort", 32'hF);
    reg_write(IRQ_STATUS, IRQ_ABORT, 4'b1110);
    reg_expect(IRQ_STATUS, IRQ_ABORT, "W1C with byte 0 strobe low", 32'hF);
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, IRQ_ABORT, "writing 0 to IRQ_STATUS", 32'hF);

    // irq follows IRQ_ENABLE
    reg_write(IRQ_ENABLE, 32'h7);
    cfg_wait(3);
    check(!irq, "irq high with ABORT masked");
    reg_write(IRQ_ENABLE, IRQ_ABORT);
    cfg_wait(3);
    check(irq, "irq low with ABORT set and enabled");
    reg_write(IRQ_ENABLE, 32'h0);
    cfg_wait(3);
    check(!irq, "irq high with every bit masked");
    reg_write(IRQ_STATUS, IRQ_ABORT);
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C", 32'hF);
    reg_expect(ABORT_COUNT, aborts_sent, "ABORT_COUNT after the single-beat fills");
  endtask

  // Write and read offered at the same edge; the write must be served first.
  task automatic write_read_same_cycle(input logic [11:0] addr, input logic [31:0] value);
    bit write_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    int guard;
    cfg_wait();
    s_axi_awaddr = addr;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    guard = 0;
    while (!(write_done && read_done) && guard < AXI_WAIT) begin
      #(sample_ns);
      if (s_axi_awvalid && s_axi_awready && s_axi_wready) begin
        write_taken = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_taken = 1'b1;
        check(write_taken, $sformatf("read of %h accepted before the waiting write", addr));
      end
      if (s_axi_bvalid) begin
        check(s_axi_bresp == OKAY, $sformatf("write of %h: %b", addr, s_axi_bresp));
        write_done = 1'b1;
      end
      if (s_axi_rvalid) begin
        check(s_axi_rresp == OKAY && s_axi_rdata == value,
              $sformatf("read waiting with a write to %h returned %h, expected %h", addr, s_axi_rdata, value));
        read_done = 1'b1;
      end
      cfg_wait();
      if (write_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_taken) begin
        s_axi_arvalid = 1'b0;
      end
      guard++;
    end
    check(write_done && read_done, $sformatf("write and read of %h did not both complete", addr));
    axi_idle_inputs();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // A COMMIT taken at each of the last beats of a fill, and just after it, from an idle pipeline.
  // Every beat belongs to the fill or to its restart, so the fill ends as exactly one STALE record
  // or one aborted fill. The first step puts the handshake a few beats past the fill, and each
  // later step starts the fill one cycle later, so the handshake moves one beat earlier.
  task automatic commit_at_fill_end();
    logic [31:0] aborts_before;
    logic [31:0] aborts;
    logic [31:0] flags;
    int records_before;
    int beat;
    int skew;
    int lead;
    bit covered;
    lead = 254;
    covered = 1'b0;
    skew = 0;
    do begin
      reg_read(ABORT_COUNT, aborts_before);
      records_before = records_seen;
      cfg_wait();
      fork
        begin
          core_wait(skew);
          send_block(0);
        end
        begin
          core_wait(lead);
          reg_write(COMMIT, 32'h1);
          commit_beat = aw_beat;
        end
      join
      beat = int'(aw_cycle - stamp_log[stamp_log.size() - 1].first_edge) + 1;
      covered = covered || beat == 255;
      wait_source_idle();
      core_wait(8);
      reg_read(ABORT_COUNT, aborts);
      reg_read(IRQ_STATUS, flags);
      drain();
      $display("COMMIT at beat %0d of a fill: %0d record, %0d aborted fill", beat, records_seen - records_before,
               aborts - aborts_before);
      check(records_seen - records_before + aborts - aborts_before == 1,
            $sformatf("COMMIT at beat %0d of a fill: %0d records and %0d aborted fills, expected one in all", beat,
                      records_seen - records_before, aborts - aborts_before));
      check(aborts == aborts_before || flags[3], $sformatf("COMMIT at beat %0d of a fill: abort without ABORT", beat));
      reg_write(IRQ_STATUS, IRQ_ABORT);
      skew++;
    end while (beat > 250 && skew < 16);
    check(covered, "no COMMIT handshake fell on the 255th beat of a fill");
  endtask

  task automatic run_commit();
    logic [31:0] count_before;
    logic [31:0] count_after;
    record_t info;
    longint response_beat;
    longint long_start;
    load_case("commit");
    setup(0, 4);

    // a map change rejects the record in flight; two commits act as one
    send_block(0);
    send_block(1);
    check_next_record(info);
    check(info.loaded, "record before the commit did not update");
    stage_cfg(1);
    commit();
    commit();
    send_block(2);
    check_next_record(info);
    check(info.stale && info.line == 256, "record in flight at the commit is not STALE");
    check_next_record(info);
    check(!info.stale && info.line == 512 && info.cfg == 1, "record after the commit");
    drain();
    commit_at_fill_end();

    // a commit during a fill restarts it without an abort
    reg_read(ABORT_COUNT, count_before);
    send_block(3);
    wait_source_idle();
    stage_cfg(0);
    source_queue.push_back(segment_t'{1024, 640, 1});
    while (!(segment_active && segment.line == 1024 && segment_index >= 100)) begin
      core_wait(1);
    end
    long_start = stamp_log[stamp_log.size() - 1].stamp;
    reg_write(COMMIT, 32'h1);
    response_beat = b_beat;
    commit_beat = aw_beat;
    active_cfg = staged_cfg;
    wait_source_idle();
    reg_read(ABORT_COUNT, count_after);
    check(count_after == count_before, $sformatf("ABORT_COUNT went from %0d to %0d across a commit during a fill",
                                                 count_before, count_after));
    check_next_record(info);
    check(info.stale && info.line == 768, "record captured before the second commit is not STALE");
    check_next_record(info);
    check(info.loaded && info.line >= 1024 && info.stamp >= commit_beat && info.stamp <= response_beat + 5,
          $sformatf("restarted fill began at beat %0d (line %0d), write response at beat %0d", info.stamp, info.line,
                    response_beat));
    $display("long segment from beat %0d, restart at %0d", long_start, info.stamp);
  endtask

  // Test mode

  // The functional clocks stop low, so the switch itself makes no edge on either clock root. They are
  // then held high, so a root that still passed them would stand still. The port monitors count
  // clk_core edges against the reset pins, so we disarm them until functional mode is back.
  task automatic enter_test_mode();
    cfg_wait();
    clocks_stopped = 1'b1;
    armed = 1'b0;
    test_mode = 1'b1;
    clk_core = 1'b1;
    clk_cfg = 1'b1;
    scan_clock_on = 1'b1;
  endtask

  task automatic leave_test_mode();
    scan_wait(1);
    scan_clock_on = 1'b0;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    test_mode = 1'b0;
    clocks_stopped = 1'b0;
  endtask

  // Functional clocks at an unrelated rate while clk_scan stands still; nothing may move
  task automatic loose_clocks(input int cycles);
    bit fell;
    fell = 1'b0;
    repeat (cycles) begin
      #(LOOSE_HALF_NS);
      clk_core = 1'b0;
      #(LOOSE_HALF_NS);
      fell = fell || !adc_ready;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
    end
    clk_cfg = 1'b1;
    check(!fell, "adc_ready fell on the functional clocks in test mode");
  endtask

  task automatic run_test_mode();
    record_t info;

    // the closing record reuses block 3 of the resets vectors
    load_case("resets");
    reg_write(CTRL, 32'h0000_5300);
    enter_test_mode();

    // registers on clk_scan
    reg_expect(CTRL, 32'h0000_5300, "CTRL written before test mode");
    reg_write(CTRL, 32'h0000_B7A2);
    reg_write(MAP_BASE, 32'hC3A5_0F96);
    reg_write(MAP_BASE + 12'h14, 32'h0000_8001);
    reg_write(IRQ_ENABLE, 32'h5);
    reg_expect(CTRL, 32'h0000_B7A2, "CTRL written on clk_scan");
    reg_expect(MAP_BASE, 32'hC3A5_0F96, "MAP0 written on clk_scan");
    reg_expect(MAP_BASE + 12'h14, 32'h0000_8001, "MAP5 written on clk_scan");
    reg_expect(IRQ_ENABLE, 32'h5, "IRQ_ENABLE written on clk_scan");
    check(adc_ready, "adc_ready low on entering test mode");
    check(scan_out == 16'h0, "scan_out not low with scan_en low in test mode");

    // resets that only the functional clocks would carry in
    scan_wait(1);
    scan_clock_on = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    loose_clocks(2 * CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    loose_clocks(2 * CORE_RESET_CYCLES);
    scan_clock_on = 1'b1;
    reg_expect(CTRL, 32'h0000_B7A2, "CTRL after a cfg reset clocked only by clk_cfg in test mode");
    reg_expect(MAP_BASE, 32'hC3A5_0F96, "MAP0 after a cfg reset clocked only by clk_cfg in test mode");
    check(adc_ready, "adc_ready low after a core reset clocked only by clk_core in test mode");

    // core reset on clk_scan
    scan_wait(1);
    rst_core_n = 1'b0;
    scan_wait(4);
    #(sample_ns);
    check(!adc_ready, "adc_ready high 4 clk_scan cycles into a core reset in test mode");
    scan_wait(CORE_RESET_CYCLES - 4);
    rst_core_n = 1'b1;
    #(sample_ns);
    check(!adc_ready, "adc_ready high at the end of a core reset in test mode");
    scan_wait(1);
    #(sample_ns);
    check(!adc_ready, "adc_ready high one clk_scan cycle after rst_core_n rose in test mode");
    scan_wait(3);
    #(sample_ns);
    check(adc_ready, "adc_ready low 4 clk_scan cycles after rst_core_n rose in test mode");

    // cfg reset on clk_scan
    scan_wait(1);
    rst_cfg_n = 1'b0;
    scan_wait(CFG_RESET_CYCLES);
    rst_cfg_n = 1'b1;
    check_reset_values(1'b0, 1'b1, "cfg reset on clk_scan");

    // functional mode again, from both resets
    leave_test_mode();
    core_wait(8);
    armed = 1'b1;
    reset_pulse(1'b1, 1'b1, CORE_RESET_CYCLES);
    note_reset(1'b1, 1'b1);
    core_wait(8);
    check_reset_values(1'b1, 1'b1, "reset after test mode");
    setup(0, 4);
    send_block(3);
    check_next_record(info);
    check(info.loaded && info.line == 768, "record after test mode");
  endtask

  // Power-up and run selection

  initial begin
    errors = 0;
    finished = 1'b0;
    armed = 1'b0;
    axi_stall = 0;
    watchdog_cycles = 400000;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    rst_core_n = 1'b0;
    rst_cfg_n = test_name == "resets";
    adc_valid = 1'b0;
    adc_data = '0;
    coef_ready = 1'b1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk_scan = 1'b0;
    clocks_stopped = 1'b0;
    scan_clock_on = 1'b0;
    source_queue.delete();
    segment_active = 1'b0;
    segment_index = 0;
    gap_left = 0;
    beat_count = 0;
    repeat_on = 1'b0;
    toggles_left = 0;
    repeat_blocks = 1;
    repeat_next = 0;
    loop_on = 1'b0;
    loop_k2 = 0;
    loop_k3 = 0;
    loop_c2 = 0;
    loop_c3 = 0;
    core_high = 0;
    cfg_low = 0;
    core_pin_low = '0;
    cfg_pin_low = '0;
    coef_tracking = 1'b0;
    port_holding = 1'b0;
    coef_valid_prev = 1'b0;
    coef_data_prev = '0;
    coef_transfer_prev = 1'b0;
    first_accept_after_reset = 0;
    aw_edge = 0;
    aw_cycle = 0;
    aw_beat = 0;
    b_edge = 0;
    b_beat = 0;
    irq_prev = 1'b0;
    irq_rise_edge = 0;
    irq_fall_edge = 0;
    aborts_sent = 0;
    window_loaded = -1;
    foreach (window_shadow[i]) window_shadow[i] = 32'h0;
    forget_core();
    forget_cfg();
    case (test_name)
      "workload": watchdog_cycles = 250000;
      "closed_loop": watchdog_cycles = 200000;
      "gaps": watchdog_cycles = 250000;
      "ill": watchdog_cycles = 250000;
      "commit": watchdog_cycles = 250000;
      "axi": watchdog_cycles = 60000;
      "resets": watchdog_cycles = 400000;
      default: watchdog_cycles = 150000;
    endcase

    // Both resets at their minimum length from whatever state power-up gave. The resets run takes
    // them one at a time instead, the core first while the cfg domain runs from its own start.
    core_wait(CORE_RESET_CYCLES - 1);
    armed = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_wait(8);
    if (test_name == "resets") begin
      reset_pulse(1'b0, 1'b1, 2 * CFG_RESET_CYCLES);
      core_wait(8);
    end

    case (test_name)
      "workload": run_workload();
      "map_counts": run_map_counts();
      "closed_loop": run_closed_loop();
      "one_entry": run_one_entry();
      "saturation": run_saturation();
      "ill": run_ill();
      "gaps": run_gaps();
      "stall": run_stall();
      "resets": run_resets();
      "axi": run_axi();
      "commit": run_commit();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
