// AXI4-Lite registers on clk_cfg.
// The port serves one access at a time, a waiting write before a waiting
// read, and answers every access from registers. The staged map, FOLD and
// XSHIFT move to the active set on COMMIT, which also flips commit_toggle for
// the core. Window words are reached through a four-phase handshake with the
// basis unit, and core values are read directly because the clocks are
// synchronous.
module nlc_regs (
  input  logic         clk,
  input  logic         rst,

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

  output logic         enable,
  output logic [3:0]   step_k,
  output logic [3:0]   cond_m,
  output logic [255:0] active_map,
  output logic         active_fold,
  output logic [3:0]   active_xshift,
  output logic         commit_toggle,
  output logic         cfg_in_reset,

  output logic         win_req,
  output logic         win_we,
  output logic [7:0]   win_addr,
  output logic [31:0]  win_wdata,
  input  logic         win_ack,
  input  logic [31:0]  win_rdata,
  input  logic         core_in_reset,

  input  logic         core_busy,
  input  logic [15:0]  record_count,
  input  logic [15:0]  abort_count,
  input  logic [15:0]  drop_count,
  input  logic [17:0]  coef2,
  input  logic [17:0]  coef3,
  input  logic [17:0]  err2,
  input  logic [17:0]  err3,
  input  logic [23:0]  rec_start,
  input  logic [39:0]  sum_a,
  input  logic [39:0]  sum_c,
  input  logic [39:0]  sum_b,
  input  logic [39:0]  sum_d,
  input  logic [39:0]  sum_e,
  input  logic [39:0]  sum_ib,
  input  logic [39:0]  sum_id,
  input  logic [39:0]  sum_ie,
  input  logic [5:0]   status_flags,
  input  logic [7:0]   entry_count,

  input  logic         event_update,
  input  logic         event_reject,
  input  logic         event_drop,
  input  logic         event_abort
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  assign cfg_in_reset = rst;

  // Access state
  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    WRITE_WINDOW,
    WRITE_RESPONSE,
    READ_TAKE,
    READ_WINDOW,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic [3:0]  wstrb;

  // Address decode
  logic [9:0] word;
  logic       is_window;
  logic       is_map;
  logic       is_active;
  logic       is_sum;
  logic       decoded;

  assign word = addr[11:2];
  assign is_window = (addr[11:10] == 2'b10);
  assign is_map = (word[9:3] == 7'h08);
  assign is_active = (word[9:3] == 7'h09);
  assign is_sum = (word[9:4] == 6'h01);
  assign decoded = is_window | is_map | is_active | is_sum | (word <= 10'd12);

  // Register writes at the handshake edge
  logic do_write;
  logic       fold_stage;
  logic [3:0] xshift_stage;
  logic [3:0] irq_enable;
  logic [3:0] irq_status;
  logic [3:0] irq_clear;
  logic [3:0] irq_status_next;
  logic [31:0] map_word [8];

  assign do_write = (state == WRITE_TAKE) & ~is_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      fold_stage <= 1'b0;
      xshift_stage <= '0;
      step_k <= 4'd4;
      cond_m <= 4'd8;
      irq_enable <= '0;
    end else if (do_write && word == 10'd0) begin
      if (wstrb[0]) begin
        enable <= wdata[0];
        fold_stage <= wdata[1];
        xshift_stage <= wdata[7:4];
      end
      if (wstrb[1]) begin
        step_k <= (wdata[11:8] < 4'd2) ? 4'd2 : wdata[11:8];
        cond_m <= wdata[15:12];
      end
    end else if (do_write && word == 10'd4 && wstrb[0]) begin
      irq_enable <= wdata[3:0];
    end
  end

  // Staged map, byte strobes
  for (genvar i = 0; i < 8; i++) begin : g_map
    always_ff @(posedge clk) begin
      if (rst) begin
        map_word[i] <= '0;
      end else if (do_write && is_map && word[2:0] == 3'(i)) begin
        for (int b = 0; b < 4; b++) begin
          if (wstrb[b]) begin
            map_word[i][8*b +: 8] <= wdata[8*b +: 8];
          end
        end
      end
    end
  end

  // Commit
  logic commit;

  assign commit = do_write & (word == 10'd1) & wstrb[0] & wdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_map <= '0;
      active_fold <= 1'b0;
      active_xshift <= '0;
      commit_toggle <= 1'b0;
    end else if (commit) begin
      for (int i = 0; i < 8; i++) begin
        active_map[32*i +: 32] <= map_word[i];
      end
      active_fold <= fold_stage;
      active_xshift <= xshift_stage;
      commit_toggle <= ~commit_toggle;
    end
  end

  // Interrupts, an event in the cycle of its clearing write wins
  always_comb begin
    irq_clear = '0;
    if (do_write && word == 10'd3 && wstrb[0]) begin
      irq_clear = wdata[3:0];
    end
    irq_status_next = (irq_status & ~irq_clear) | {event_abort, event_drop, event_reject, event_update};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      if (do_write && word == 10'd4 && wstrb[0]) begin
        irq <= |(irq_status_next & wdata[3:0]);
      end else begin
        irq <= |(irq_status_next & irq_enable);
      end
    end
  end

  // Read mux
  logic [31:0] read_value;
  logic [39:0] sum_value;
  logic [31:0] map_value;

  always_comb begin
    case (word[3:1])
      3'd0: sum_value = sum_a;
      3'd1: sum_value = sum_c;
      3'd2: sum_value = sum_b;
      3'd3: sum_value = sum_d;
      3'd4: sum_value = sum_e;
      3'd5: sum_value = sum_ib;
      3'd6: sum_value = sum_id;
      default: sum_value = sum_ie;
    endcase

    if (is_active) begin
      map_value = active_map[32*word[2:0] +: 32];
    end else begin
      map_value = map_word[word[2:0]];
    end

    read_value = '0;
    if (is_sum) begin
      if (word[0]) begin
        read_value = {{24{sum_value[39]}}, sum_value[39:32]};
      end else begin
        read_value = sum_value[31:0];
      end
    end else if (is_map || is_active) begin
      read_value = map_value;
    end else begin
      case (word)
        10'd0: read_value = {16'd0, cond_m, step_k, xshift_stage, 2'd0, fold_stage, enable};
        10'd2: read_value = {8'd0, entry_count, 2'd0, status_flags, active_xshift, 2'd0, active_fold, core_busy};
        10'd3: read_value = {28'd0, irq_status};
        10'd4: read_value = {28'd0, irq_enable};
        10'd5: read_value = {16'd0, record_count};
        10'd6: read_value = {16'd0, abort_count};
        10'd7: read_value = {16'd0, drop_count};
        10'd8: read_value = {{14{coef2[17]}}, coef2};
        10'd9: read_value = {{14{coef3[17]}}, coef3};
        10'd10: read_value = {{14{err2[17]}}, err2};
        10'd11: read_value = {{14{err3[17]}}, err3};
        10'd12: read_value = {8'd0, rec_start};
        default: read_value = '0;
      endcase
    end
  end

  // Handshake outputs
  // Each drops in the cycle that rst rises, because the registers behind them
  // clear only at the next edge.
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  assign s_axi_awready = awready_q & ~rst;
  assign s_axi_wready = wready_q & ~rst;
  assign s_axi_arready = arready_q & ~rst;
  assign s_axi_bvalid = bvalid_q & ~rst;
  assign s_axi_rvalid = rvalid_q & ~rst;

  // Access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      win_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            state <= WRITE_TAKE;
          end else if (s_axi_arvalid) begin
            arready_q <= 1'b1;
            state <= READ_TAKE;
          end
        end

        WRITE_TAKE: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          if (is_window && wstrb == 4'hf) begin
            state <= WRITE_WINDOW;
          end else begin
            bvalid_q <= 1'b1;
            s_axi_bresp <= (decoded && !is_window) ? OKAY : SLVERR;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_WINDOW: begin
          if (win_req && win_ack) begin
            win_req <= 1'b0;
            bvalid_q <= 1'b1;
            s_axi_bresp <= OKAY;
            state <= WRITE_RESPONSE;
          end else if (core_in_reset) begin
            win_req <= 1'b0;
            bvalid_q <= 1'b1;
            s_axi_bresp <= SLVERR;
            state <= WRITE_RESPONSE;
          end else if (!win_ack) begin
            win_req <= 1'b1;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            bvalid_q <= 1'b0;
            state <= IDLE;
          end
        end

        READ_TAKE: begin
          arready_q <= 1'b0;
          if (is_window) begin
            state <= READ_WINDOW;
          end else begin
            rvalid_q <= 1'b1;
            s_axi_rresp <= decoded ? OKAY : SLVERR;
            state <= READ_RESPONSE;
          end
        end

        READ_WINDOW: begin
          if (win_req && win_ack) begin
            win_req <= 1'b0;
            rvalid_q <= 1'b1;
            s_axi_rresp <= OKAY;
            state <= READ_RESPONSE;
          end else if (core_in_reset) begin
            win_req <= 1'b0;
            rvalid_q <= 1'b1;
            s_axi_rresp <= SLVERR;
            state <= READ_RESPONSE;
          end else if (!win_ack) begin
            win_req <= 1'b1;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            rvalid_q <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Captured request and response values
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (s_axi_awvalid && s_axi_wvalid) begin
        addr <= s_axi_awaddr;
        wdata <= s_axi_wdata;
        wstrb <= s_axi_wstrb;
      end else begin
        addr <= s_axi_araddr;
      end
    end

    if (state == READ_TAKE) begin
      s_axi_rdata <= read_value;
    end
    if (state == READ_WINDOW) begin
      s_axi_rdata <= (win_req && win_ack) ? win_rdata : '0;
    end

    if (state == WRITE_TAKE || state == READ_TAKE) begin
      win_we <= (state == WRITE_TAKE);
      win_addr <= word[7:0];
      win_wdata <= wdata;
    end
  end

endmodule
