// Madrona-NLC top level, structure only
module nlc (
  input  logic         clk_core,
  input  logic         clk_cfg,

  input  logic [111:0] adc_data,
  input  logic         adc_valid,
  output logic         adc_ready,

  output logic [35:0]  coef_data,
  output logic         coef_valid,
  input  logic         coef_ready,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         clk_scan
);

  // Clock roots
  logic core_clk;
  logic cfg_clk;

  nlc_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk      (core_clk)
  );

  nlc_clock_mux u_cfg_clock_mux (
    .clk_func (clk_cfg),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk      (cfg_clk)
  );

  // Resets
  logic core_reset_sync;
  logic cfg_reset_sync;
  logic rst_core;
  logic rst_cfg;

  nlc_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (rst_core_n),
    .q   (core_reset_sync)
  );

  nlc_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (rst_cfg_n),
    .q   (cfg_reset_sync)
  );

  assign rst_core = ~core_reset_sync;
  assign rst_cfg = ~cfg_reset_sync;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Register levels
  logic         enable;
  logic [3:0]   step_k;
  logic [3:0]   cond_m;
  logic [255:0] active_map;
  logic         active_fold;
  logic [3:0]   active_xshift;
  logic         commit_toggle;
  logic         cfg_in_reset;

  // Capture to basis
  logic [1:0]   buf_full;
  logic [3:0]   buf_seq0;
  logic [3:0]   buf_seq1;
  logic         buf_next;
  logic         buf_rd_en;
  logic         buf_rd_sel;
  logic [7:0]   buf_rd_addr;
  logic [127:0] buf_rd_data;
  logic [1:0]   buf_release;
  logic [3:0]   first_valid;
  logic [23:0]  stamp0;
  logic [23:0]  stamp1;
  logic [23:0]  stamp2;
  logic [23:0]  stamp3;
  logic [15:0]  abort_count;
  logic         event_abort;
  logic         capture_busy;

  nlc_capture u_capture (
    .clk           (core_clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .adc_ready     (adc_ready),
    .enable        (enable),
    .commit_toggle (commit_toggle),
    .cfg_in_reset  (cfg_in_reset),
    .buf_full      (buf_full),
    .buf_seq0      (buf_seq0),
    .buf_seq1      (buf_seq1),
    .buf_next      (buf_next),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_sel    (buf_rd_sel),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .buf_release   (buf_release),
    .first_valid   (first_valid),
    .stamp0        (stamp0),
    .stamp1        (stamp1),
    .stamp2        (stamp2),
    .stamp3        (stamp3),
    .abort_count   (abort_count),
    .abort_event   (event_abort),
    .busy          (capture_busy)
  );

  // Basis to FFT, window access
  logic         fft_busy;
  logic         fft_clock_enable;
  logic         fft_in_start;
  logic [15:0]  fft_in_data;
  logic [7:0]   fft_in_tag;
  logic         win_req;
  logic         win_we;
  logic [7:0]   win_addr;
  logic [31:0]  win_wdata;
  logic         win_ack;
  logic [31:0]  win_rdata;
  logic         basis_busy;

  nlc_basis u_basis (
    .clk              (core_clk),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .buf_full         (buf_full),
    .buf_seq0         (buf_seq0),
    .buf_seq1         (buf_seq1),
    .buf_next         (buf_next),
    .buf_rd_en        (buf_rd_en),
    .buf_rd_sel       (buf_rd_sel),
    .buf_rd_addr      (buf_rd_addr),
    .buf_rd_data      (buf_rd_data),
    .buf_release      (buf_release),
    .fft_busy         (fft_busy),
    .fft_clock_enable (fft_clock_enable),
    .fft_in_start     (fft_in_start),
    .fft_in_data      (fft_in_data),
    .fft_in_tag       (fft_in_tag),
    .win_req          (win_req),
    .win_we           (win_we),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_ack          (win_ack),
    .win_rdata        (win_rdata),
    .busy             (basis_busy)
  );

  // FFT on its own gated clock
  logic         fft_clk;
  logic         fft_out_valid;
  logic [1:0]   fft_out_stream;
  logic [7:0]   fft_out_bin;
  logic [15:0]  fft_out_re;
  logic [15:0]  fft_out_im;
  logic [7:0]   fft_out_tag;
  logic         fft_out_done;

  nlc_clock_gate u_fft_gate (
    .clk         (core_clk),
    .enable      (fft_clock_enable),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  nlc_fft u_fft (
    .clk            (fft_clk),
    .rst            (rst_core),
    .fft_in_start   (fft_in_start),
    .fft_in_data    (fft_in_data),
    .fft_in_tag     (fft_in_tag),
    .fft_busy       (fft_busy),
    .fft_out_valid  (fft_out_valid),
    .fft_out_stream (fft_out_stream),
    .fft_out_bin    (fft_out_bin),
    .fft_out_re     (fft_out_re),
    .fft_out_im     (fft_out_im),
    .fft_out_tag    (fft_out_tag),
    .fft_out_done   (fft_out_done)
  );

  // Spectrum banks
  logic         frame_ready;
  logic [6:0]   frame_tag;
  logic         spec_rd_en;
  logic [7:0]   spec_rd_addr;
  logic [31:0]  spec_r;
  logic [31:0]  spec_b2;
  logic [31:0]  spec_b3;

  nlc_spectrum u_spectrum (
    .clk            (core_clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .fft_out_valid  (fft_out_valid),
    .fft_out_stream (fft_out_stream),
    .fft_out_bin    (fft_out_bin),
    .fft_out_re     (fft_out_re),
    .fft_out_im     (fft_out_im),
    .fft_out_tag    (fft_out_tag),
    .fft_out_done   (fft_out_done),
    .frame_ready    (frame_ready),
    .frame_tag      (frame_tag),
    .spec_rd_en     (spec_rd_en),
    .spec_rd_addr   (spec_rd_addr),
    .spec_r         (spec_r),
    .spec_b2        (spec_b2),
    .spec_b3        (spec_b3)
  );

  // Bin sequencer
  logic         upd_valid;
  logic [2:0]   upd_pass;
  logic [6:0]   upd_entry;
  logic         upd_first;
  logic         upd_record_end;
  logic [3:0]   upd_seq;
  logic [7:0]   upd_count;
  logic         upd_overflow;
  logic [3:0]   upd_shift;
  logic         sequencer_busy;

  nlc_bin_seq u_bin_seq (
    .clk            (core_clk),
    .rst            (rst_core),
    .active_map     (active_map),
    .active_fold    (active_fold),
    .active_xshift  (active_xshift),
    .frame_ready    (frame_ready),
    .frame_tag      (frame_tag),
    .spec_rd_en     (spec_rd_en),
    .spec_rd_addr   (spec_rd_addr),
    .upd_valid      (upd_valid),
    .upd_pass       (upd_pass),
    .upd_entry      (upd_entry),
    .upd_first      (upd_first),
    .upd_record_end (upd_record_end),
    .upd_seq        (upd_seq),
    .upd_count      (upd_count),
    .upd_overflow   (upd_overflow),
    .upd_shift      (upd_shift),
    .busy           (sequencer_busy)
  );

  // Cross-spectrum products
  logic         prod_valid;
  logic [2:0]   prod_pass;
  logic [6:0]   prod_entry;
  logic         prod_first;
  logic         prod_record_end;
  logic [3:0]   prod_seq;
  logic [7:0]   prod_count;
  logic         prod_overflow;
  logic [31:0]  prod_re;
  logic [31:0]  prod_im;
  logic         xspec_busy;

  nlc_xspec u_xspec (
    .clk             (core_clk),
    .rst             (rst_core),
    .spec_r          (spec_r),
    .spec_b2         (spec_b2),
    .spec_b3         (spec_b3),
    .upd_valid       (upd_valid),
    .upd_pass        (upd_pass),
    .upd_entry       (upd_entry),
    .upd_first       (upd_first),
    .upd_record_end  (upd_record_end),
    .upd_seq         (upd_seq),
    .upd_count       (upd_count),
    .upd_overflow    (upd_overflow),
    .upd_shift       (upd_shift),
    .prod_valid      (prod_valid),
    .prod_pass       (prod_pass),
    .prod_entry      (prod_entry),
    .prod_first      (prod_first),
    .prod_record_end (prod_record_end),
    .prod_seq        (prod_seq),
    .prod_count      (prod_count),
    .prod_overflow   (prod_overflow),
    .prod_re         (prod_re),
    .prod_im         (prod_im),
    .busy            (xspec_busy)
  );

  // Accumulator banks
  logic         rec_ready;
  logic [7:0]   rec_count;
  logic [3:0]   rec_seq;
  logic         rec_saturated;
  logic         rec_overflow;
  logic         sol_rd_en;
  logic [6:0]   sol_rd_entry;
  logic [1:0]   sol_rd_word;
  logic [63:0]  sol_rd_data;
  logic         accum_busy;

  nlc_accum u_accum (
    .clk             (core_clk),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .prod_valid      (prod_valid),
    .prod_pass       (prod_pass),
    .prod_entry      (prod_entry),
    .prod_first      (prod_first),
    .prod_record_end (prod_record_end),
    .prod_seq        (prod_seq),
    .prod_count      (prod_count),
    .prod_overflow   (prod_overflow),
    .prod_re         (prod_re),
    .prod_im         (prod_im),
    .rec_ready       (rec_ready),
    .rec_count       (rec_count),
    .rec_seq         (rec_seq),
    .rec_saturated   (rec_saturated),
    .rec_overflow    (rec_overflow),
    .sol_rd_en       (sol_rd_en),
    .sol_rd_entry    (sol_rd_entry),
    .sol_rd_word     (sol_rd_word),
    .sol_rd_data     (sol_rd_data),
    .busy            (accum_busy)
  );

  // Solver and coefficient port
  logic [15:0]  record_count;
  logic [15:0]  drop_count;
  logic [17:0]  coef2;
  logic [17:0]  coef3;
  logic [17:0]  err2;
  logic [17:0]  err3;
  logic [39:0]  sum_a;
  logic [39:0]  sum_c;
  logic [39:0]  sum_b;
  logic [39:0]  sum_d;
  logic [39:0]  sum_e;
  logic [39:0]  sum_ib;
  logic [39:0]  sum_id;
  logic [39:0]  sum_ie;
  logic [5:0]   status_flags;
  logic [7:0]   entry_count;
  logic [23:0]  rec_start;
  logic         event_update;
  logic         event_reject;
  logic         event_drop;
  logic         solver_busy;

  nlc_solver u_solver (
    .clk           (core_clk),
    .rst           (rst_core),
    .rec_ready     (rec_ready),
    .rec_count     (rec_count),
    .rec_seq       (rec_seq),
    .rec_saturated (rec_saturated),
    .rec_overflow  (rec_overflow),
    .sol_rd_en     (sol_rd_en),
    .sol_rd_entry  (sol_rd_entry),
    .sol_rd_word   (sol_rd_word),
    .sol_rd_data   (sol_rd_data),
    .first_valid   (first_valid),
    .stamp0        (stamp0),
    .stamp1        (stamp1),
    .stamp2        (stamp2),
    .stamp3        (stamp3),
    .step_k        (step_k),
    .cond_m        (cond_m),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .record_count  (record_count),
    .drop_count    (drop_count),
    .coef2         (coef2),
    .coef3         (coef3),
    .err2          (err2),
    .err3          (err3),
    .sum_a         (sum_a),
    .sum_c         (sum_c),
    .sum_b         (sum_b),
    .sum_d         (sum_d),
    .sum_e         (sum_e),
    .sum_ib        (sum_ib),
    .sum_id        (sum_id),
    .sum_ie        (sum_ie),
    .status_flags  (status_flags),
    .entry_count   (entry_count),
    .rec_start     (rec_start),
    .event_update  (event_update),
    .event_reject  (event_reject),
    .event_drop    (event_drop),
    .busy          (solver_busy)
  );

  // Registers on clk_cfg
  logic core_busy;

  assign core_busy = capture_busy | basis_busy | fft_busy | sequencer_busy | xspec_busy | accum_busy | solver_busy;

  nlc_regs u_regs (
    .clk           (cfg_clk),
    .rst           (rst_cfg),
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
    .enable        (enable),
    .step_k        (step_k),
    .cond_m        (cond_m),
    .active_map    (active_map),
    .active_fold   (active_fold),
    .active_xshift (active_xshift),
    .commit_toggle (commit_toggle),
    .cfg_in_reset  (cfg_in_reset),
    .win_req       (win_req),
    .win_we        (win_we),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .win_ack       (win_ack),
    .win_rdata     (win_rdata),
    .core_in_reset (rst_core),
    .core_busy     (core_busy),
    .record_count  (record_count),
    .abort_count   (abort_count),
    .drop_count    (drop_count),
    .coef2         (coef2),
    .coef3         (coef3),
    .err2          (err2),
    .err3          (err3),
    .rec_start     (rec_start),
    .sum_a         (sum_a),
    .sum_c         (sum_c),
    .sum_b         (sum_b),
    .sum_d         (sum_d),
    .sum_e         (sum_e),
    .sum_ib        (sum_ib),
    .sum_id        (sum_id),
    .sum_ie        (sum_ie),
    .status_flags  (status_flags),
    .entry_count   (entry_count),
    .event_update  (event_update),
    .event_reject  (event_reject),
    .event_drop    (event_drop),
    .event_abort   (event_abort)
  );

endmodule
