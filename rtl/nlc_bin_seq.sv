// Bin sequencer: five passes over bins 0 to 255 for every frame of a record.
// Frame 0 copies the active map, FOLD and XSHIFT into shadows that the whole
// record uses. Each cycle looks at one bin, numbers it into an entry, and for a
// selected bin of an entry below 128 reads the spectra and issues an update.
// The bundle leaves two cycles after the read, aligned with the spectrum data.
module nlc_bin_seq (
  input  logic         clk,
  input  logic         rst,

  input  logic [255:0] active_map,
  input  logic         active_fold,
  input  logic [3:0]   active_xshift,

  input  logic         frame_ready,
  input  logic [6:0]   frame_tag,

  output logic         spec_rd_en,
  output logic [7:0]   spec_rd_addr,

  output logic         upd_valid,
  output logic [2:0]   upd_pass,
  output logic [6:0]   upd_entry,
  output logic         upd_first,
  output logic         upd_record_end,
  output logic [3:0]   upd_seq,
  output logic [7:0]   upd_count,
  output logic         upd_overflow,
  output logic [3:0]   upd_shift,

  output logic         busy
);

  // Frame control
  logic         scanning;
  logic         record_open;
  logic         end_pending;
  logic [2:0]   pass;
  logic [7:0]   bin;
  logic [2:0]   frame;
  logic [3:0]   seq;
  logic         last_bin;
  logic         last_pass;
  logic         frame_start;

  assign last_bin = (bin == 8'd255);
  assign last_pass = (pass == 3'd4);
  assign frame_start = frame_ready & ~scanning & ((frame_tag[2:0] == 3'd0) | record_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      record_open <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      end_pending <= scanning & last_bin & last_pass & (frame == 3'd6);
      if (frame_start) begin
        scanning <= 1'b1;
        record_open <= 1'b1;
      end else if (scanning & last_bin & last_pass) begin
        scanning <= 1'b0;
        if (frame == 3'd6) begin
          record_open <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      pass <= 3'd0;
      bin <= 8'd0;
      frame <= frame_tag[2:0];
      seq <= frame_tag[6:3];
    end else if (scanning) begin
      bin <= bin + 8'd1;
      if (last_bin) begin
        pass <= pass + 3'd1;
      end
    end
  end

  // Map shadow
  // The map rotates by one bin a cycle, so bit 0 is the current bin and bit
  // 255 the previous one. After whole passes it is back in place.
  logic [255:0] map_shadow;
  logic         fold;
  logic [3:0]   xshift;

  always_ff @(posedge clk) begin
    if (frame_start & (frame_tag[2:0] == 3'd0)) begin
      map_shadow <= active_map;
      fold <= active_fold;
      xshift <= active_xshift;
    end else if (scanning) begin
      map_shadow <= {map_shadow[0], map_shadow[255:1]};
    end
  end

  // Entry numbering
  logic       selected;
  logic       starts_entry;
  logic [7:0] entries;
  logic [6:0] current_entry;
  logic       current_kept;
  logic       overflow;
  logic       issue;
  logic [6:0] entry;

  assign selected = map_shadow[0];
  assign starts_entry = selected & (~fold | (bin == 8'd0) | ~map_shadow[255]);
  assign issue = scanning & (starts_entry ? ~entries[7] : selected & current_kept);
  assign entry = starts_entry ? entries[6:0] : current_entry;

  // Counting restarts with every pass, and the count of the last pass stays
  // until the record end leaves.
  always_ff @(posedge clk) begin
    if (frame_start | (scanning & last_bin & ~last_pass)) begin
      entries <= 8'd0;
      overflow <= 1'b0;
    end else if (scanning & starts_entry) begin
      if (entries[7]) begin
        overflow <= 1'b1;
      end else begin
        entries <= entries + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scanning & starts_entry) begin
      current_entry <= entries[6:0];
      current_kept <= ~entries[7];
    end
  end

  // Spectrum read and bundle
  logic       bundle_valid     [2];
  logic       bundle_end       [2];
  logic [2:0] bundle_pass      [2];
  logic [6:0] bundle_entry     [2];
  logic       bundle_first     [2];
  logic [3:0] bundle_seq       [2];
  logic [7:0] bundle_count     [2];
  logic       bundle_overflow  [2];
  logic [3:0] bundle_shift     [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_rd_en <= 1'b0;
      bundle_valid[0] <= 1'b0;
      bundle_end[0] <= 1'b0;
      bundle_valid[1] <= 1'b0;
      bundle_end[1] <= 1'b0;
      upd_valid <= 1'b0;
      upd_record_end <= 1'b0;
    end else begin
      spec_rd_en <= issue;
      bundle_valid[0] <= issue;
      bundle_end[0] <= end_pending;
      bundle_valid[1] <= bundle_valid[0];
      bundle_end[1] <= bundle_end[0];
      upd_valid <= bundle_valid[1];
      upd_record_end <= bundle_end[1];
    end
  end

  always_ff @(posedge clk) begin
    spec_rd_addr <= bin;
    bundle_pass[0] <= pass;
    bundle_entry[0] <= entry;
    bundle_first[0] <= (frame == 3'd0) & starts_entry;
    bundle_seq[0] <= seq;
    bundle_count[0] <= entries;
    bundle_overflow[0] <= overflow;
    bundle_shift[0] <= xshift;

    bundle_pass[1] <= bundle_pass[0];
    bundle_entry[1] <= bundle_entry[0];
    bundle_first[1] <= bundle_first[0];
    bundle_seq[1] <= bundle_seq[0];
    bundle_count[1] <= bundle_count[0];
    bundle_overflow[1] <= bundle_overflow[0];
    bundle_shift[1] <= bundle_shift[0];

    upd_pass <= bundle_pass[1];
    upd_entry <= bundle_entry[1];
    upd_first <= bundle_first[1];
    upd_seq <= bundle_seq[1];
    upd_count <= bundle_count[1];
    upd_overflow <= bundle_overflow[1];
    upd_shift <= bundle_shift[1];
  end

  assign busy = record_open | end_pending | bundle_end[0] | bundle_end[1] | upd_record_end;

endmodule
