// One connection table bank: four macros, a write-back buffer and the
// A/R/X read-modify-write pipeline. Stage A issues one operation a cycle and
// looks up the buffer, reading the live macro and allocating an entry on a
// miss. Stage R accesses the static macros and registers the live word, and
// stage X updates it and loads the bank response.
module qrr_table_bank
  import qrr_pkg::*;
#(
  parameter int ENTRIES = 4
)
(
  input  logic                     clk,
  input  logic                     reset,

  // Candidates for issue
  input  logic                     sweep_valid,
  input  logic [7:0]               sweep_addr,
  input  logic                     ack_valid,
  input  logic [7:0]               ack_addr,
  input  logic [PN_BITS-1:0]       ack_value,
  input  logic                     ack_over,
  input  logic                     cfg_valid,
  input  logic [7:0]               cfg_addr,
  input  logic [1:0]               cfg_kind,
  input  logic                     lane_valid,
  input  logic [7:0]               lane_addr,
  input  logic [1:0]               lane_id,
  output logic                     ack_issue,
  output logic                     cfg_issue,
  output logic                     lane_issue,
  output logic                     stall,

  // Register command data, held while the command is in the table
  input  logic [DCID_BITS-1:0]     cfg_dcid,
  input  logic [KEY_BITS-1:0]      cfg_key,
  input  logic [DCID_LEN_BITS-1:0] cfg_dcid_len,
  input  logic                     cfg_conn_valid,
  input  logic [PN_BITS-1:0]       cfg_pn,
  input  logic [PN_BITS-1:0]       cfg_largest,
  input  logic                     cfg_acked,

  // Bank response
  output logic                     rsp_lane_valid,
  output logic [1:0]               rsp_lane_id,
  output logic                     rsp_cfg_valid,
  output logic [1:0]               rsp_cfg_kind,
  output logic                     rsp_drop,
  output logic [DCID_BITS-1:0]     rsp_dcid,
  output logic [DCID_LEN_BITS-1:0] rsp_dcid_len,
  output logic [KEY_BITS-1:0]      rsp_key,
  output logic [PN_BITS-1:0]       rsp_pn,
  output logic [PN_BITS-1:0]       rsp_largest,
  output logic                     rsp_acked,
  output logic                     rsp_conn_valid,
  output logic                     rsp_conn_error,
  output logic                     ack_applied,
  output logic                     ack_ignored,
  output logic                     busy
);

  localparam int IDX_BITS = $clog2(ENTRIES);

  // Register command kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd3;

  // Write-back buffer
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_dirty;
  logic [7:0]         entry_addr [ENTRIES];
  logic [127:0]       entry_word [ENTRIES];

  // Pipeline registers, A to R
  logic                r_valid;
  logic                r_lane;
  logic                r_ack;
  logic                r_cfg;
  logic                r_sweep;
  logic                r_live;
  logic                r_hit;
  logic [1:0]          r_cfg_kind;
  logic [7:0]          r_addr;
  logic [IDX_BITS-1:0] r_idx;
  logic [1:0]          r_lane_id;
  logic [PN_BITS-1:0]  r_ack_value;
  logic                r_ack_over;

  // Pipeline registers, R to X
  logic                x_valid;
  logic                x_lane;
  logic                x_ack;
  logic                x_cfg;
  logic                x_live;
  logic [1:0]          x_cfg_kind;
  logic [IDX_BITS-1:0] x_idx;
  logic [1:0]          x_lane_id;
  logic [PN_BITS-1:0]  x_ack_value;
  logic                x_ack_over;
  logic [127:0]        x_word;

  // Issue priority
  logic       top_sweep;
  logic       top_ack;
  logic       top_cfg;
  logic       top_lane;
  logic       top_valid;
  logic       top_live;
  logic [7:0] top_addr;

  assign top_sweep = sweep_valid;
  assign top_ack = !sweep_valid && ack_valid;
  assign top_cfg = !sweep_valid && !ack_valid && cfg_valid;
  assign top_lane = !sweep_valid && !ack_valid && !cfg_valid && lane_valid;
  assign top_valid = sweep_valid || ack_valid || cfg_valid || lane_valid;
  assign top_live = top_ack || top_cfg || top_lane;

  always_comb begin
    top_addr = lane_addr;
    if (top_cfg) begin
      top_addr = cfg_addr;
    end
    if (top_ack) begin
      top_addr = ack_addr;
    end
    if (top_sweep) begin
      top_addr = sweep_addr;
    end
  end

  // Buffer lookup and allocation
  logic [ENTRIES-1:0]  hit_vec;
  logic [ENTRIES-1:0]  inflight_vec;
  logic [ENTRIES-1:0]  free_vec;
  logic [ENTRIES-1:0]  replace_vec;
  logic                hit;
  logic [IDX_BITS-1:0] hit_idx;
  logic                can_allocate;
  logic [IDX_BITS-1:0] alloc_idx;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit_vec[i] = entry_valid[i] && (entry_addr[i] == top_addr);
      inflight_vec[i] = (r_valid && r_live && (r_idx == IDX_BITS'(i))) || (x_valid && x_live && (x_idx == IDX_BITS'(i)));
      free_vec[i] = !entry_valid[i];
      replace_vec[i] = entry_valid[i] && !entry_dirty[i] && !inflight_vec[i];
    end
  end

  always_comb begin
    hit_idx = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (hit_vec[i]) begin
        hit_idx = IDX_BITS'(i);
      end
    end
  end

  always_comb begin
    alloc_idx = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (replace_vec[i]) begin
        alloc_idx = IDX_BITS'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_vec[i]) begin
        alloc_idx = IDX_BITS'(i);
      end
    end
  end

  assign hit = |hit_vec;
  assign can_allocate = |free_vec || |replace_vec;

  // Issue
  logic issue;
  logic live_read;

  assign stall = top_live && !hit && !can_allocate;
  assign issue = top_valid && !stall;
  assign live_read = issue && top_live && !hit;
  assign ack_issue = issue && top_ack;
  assign cfg_issue = issue && top_cfg;
  assign lane_issue = issue && top_lane;

  // Write-back in a cycle without a live read
  logic                writeback;
  logic [IDX_BITS-1:0] writeback_idx;

  always_comb begin
    writeback_idx = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_dirty[i]) begin
        writeback_idx = IDX_BITS'(i);
      end
    end
  end

  assign writeback = |entry_dirty && !live_read && !top_sweep;

  // Live macro, accessed in A
  logic         live_enable;
  logic         live_write;
  logic [7:0]   live_addr;
  logic [127:0] live_wdata;
  logic [127:0] live_rdata;

  assign live_enable = live_read || writeback || top_sweep;
  assign live_write = writeback || top_sweep;
  assign live_addr = writeback ? entry_addr[writeback_idx] : top_addr;
  assign live_wdata = writeback ? entry_word[writeback_idx] : '0;

  qrr_sram_256x128 u_live (
    .clk   (clk),
    .enable(live_enable),
    .write (live_write),
    .addr  (live_addr),
    .wdata (live_wdata),
    .rdata (live_rdata)
  );

  // Static macros, accessed in R
  logic                 static_read;
  logic                 static_write;
  logic                 static_enable;
  logic [DCID_BITS-1:0] static_dcid;
  logic [KEY_BITS-1:0]  static_key;
  logic [127:0]         dcid_low_rdata;
  logic [31:0]          dcid_high_rdata;
  logic [127:0]         key_rdata;

  assign static_read = r_lane || (r_cfg && (r_cfg_kind == KIND_READ));
  assign static_write = r_sweep || (r_cfg && ((r_cfg_kind == KIND_WRITE) || (r_cfg_kind == KIND_INIT)));
  assign static_enable = r_valid && (static_read || static_write);
  assign static_dcid = r_sweep ? '0 : cfg_dcid;
  assign static_key = r_sweep ? '0 : cfg_key;

  qrr_sram_256x128 u_dcid_low (
    .clk   (clk),
    .enable(static_enable),
    .write (static_write),
    .addr  (r_addr),
    .wdata (static_dcid[127:0]),
    .rdata (dcid_low_rdata)
  );

  qrr_sram_256x32 u_dcid_high (
    .clk   (clk),
    .enable(static_enable),
    .write (static_write),
    .addr  (r_addr),
    .wdata (static_dcid[159:128]),
    .rdata (dcid_high_rdata)
  );

  qrr_sram_256x128 u_key (
    .clk   (clk),
    .enable(static_enable),
    .write (static_write),
    .addr  (r_addr),
    .wdata (static_key),
    .rdata (key_rdata)
  );

  // A to R
  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_lane <= 1'b0;
      r_ack <= 1'b0;
      r_cfg <= 1'b0;
      r_sweep <= 1'b0;
      r_live <= 1'b0;
    end else begin
      r_valid <= issue;
      r_lane <= issue && top_lane;
      r_ack <= issue && top_ack;
      r_cfg <= issue && top_cfg;
      r_sweep <= issue && top_sweep;
      r_live <= issue && top_live;
    end
  end

  // Wide stage registers load every cycle, because only a valid stage is read
  always_ff @(posedge clk) begin
    r_hit <= hit;
    r_addr <= top_addr;
    r_idx <= hit ? hit_idx : alloc_idx;
    r_cfg_kind <= cfg_kind;
    r_lane_id <= lane_id;
    r_ack_value <= ack_value;
    r_ack_over <= ack_over;
  end

  // Read-modify-write in X
  logic [127:0] new_word;
  logic         changed;
  logic         drop;
  logic         applied;
  logic         ignored;

  qrr_table_update u_update (
    .op_lane       (x_lane),
    .op_ack        (x_ack),
    .op_write      (x_cfg && (x_cfg_kind == KIND_WRITE)),
    .op_init       (x_cfg && (x_cfg_kind == KIND_INIT)),
    .old_word      (x_word),
    .ack_value     (x_ack_value),
    .ack_over      (x_ack_over),
    .cfg_dcid_len  (cfg_dcid_len),
    .cfg_conn_valid(cfg_conn_valid),
    .cfg_pn        (cfg_pn),
    .cfg_largest   (cfg_largest),
    .cfg_acked     (cfg_acked),
    .new_word      (new_word),
    .changed       (changed),
    .drop          (drop),
    .ack_applied   (applied),
    .ack_ignored   (ignored)
  );

  // R to X
  logic x_writes_r_entry;

  assign x_writes_r_entry = x_valid && x_live && (x_idx == r_idx);

  always_ff @(posedge clk) begin
    if (reset) begin
      x_valid <= 1'b0;
      x_lane <= 1'b0;
      x_ack <= 1'b0;
      x_cfg <= 1'b0;
      x_live <= 1'b0;
    end else begin
      x_valid <= r_valid;
      x_lane <= r_lane;
      x_ack <= r_ack;
      x_cfg <= r_cfg;
      x_live <= r_live;
    end
  end

  // The live word enters X from the macro on a miss, else from the entry. An
  // update of that entry in X in the same cycle is forwarded here, because the
  // entry flops take it only at the end of the cycle.
  always_ff @(posedge clk) begin
    x_idx <= r_idx;
    x_cfg_kind <= r_cfg_kind;
    x_lane_id <= r_lane_id;
    x_ack_value <= r_ack_value;
    x_ack_over <= r_ack_over;
    if (!r_hit) begin
      x_word <= live_rdata;
    end else if (x_writes_r_entry) begin
      x_word <= new_word;
    end else begin
      x_word <= entry_word[r_idx];
    end
  end

  // Buffer state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_dirty <= '0;
    end else begin
      if (live_read) begin
        entry_valid[alloc_idx] <= 1'b1;
        entry_dirty[alloc_idx] <= 1'b0;
      end
      if (writeback) begin
        entry_dirty[writeback_idx] <= 1'b0;
      end
      if (x_valid && x_live && changed) begin
        entry_dirty[x_idx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live_read) begin
      entry_addr[alloc_idx] <= top_addr;
    end
    if (x_valid && x_live) begin
      entry_word[x_idx] <= new_word;
    end
  end

  // Bank response
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_lane_valid <= 1'b0;
      rsp_cfg_valid <= 1'b0;
      ack_applied <= 1'b0;
      ack_ignored <= 1'b0;
    end else begin
      rsp_lane_valid <= x_valid && x_lane;
      rsp_cfg_valid <= x_valid && x_cfg;
      ack_applied <= x_valid && applied;
      ack_ignored <= x_valid && ignored;
    end
  end

  // Response data is taken every cycle and read only with a valid flag. The
  // static macro outputs are registered here straight from the macro pins.
  always_ff @(posedge clk) begin
    rsp_lane_id <= x_lane_id;
    rsp_cfg_kind <= x_cfg_kind;
    rsp_drop <= drop;
    rsp_pn <= x_word[59:0];
    rsp_largest <= x_word[119:60];
    rsp_acked <= x_word[120];
    rsp_dcid_len <= x_word[125:121];
    rsp_conn_valid <= x_word[126];
    rsp_conn_error <= x_word[127];
    rsp_dcid <= {dcid_high_rdata, dcid_low_rdata};
    rsp_key <= key_rdata;
  end

  assign busy = r_valid || x_valid || rsp_lane_valid || rsp_cfg_valid || ack_applied || ack_ignored;

  // Buffer invariants: one entry per connection, and a dirty entry is valid
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_check
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      a_single_owner: assert property (@(posedge clk) disable iff (reset)
        !(entry_valid[i] && entry_valid[j] && (entry_addr[i] == entry_addr[j])));
    end
    a_dirty_valid: assert property (@(posedge clk) disable iff (reset)
      !entry_dirty[i] || entry_valid[i]);
  end

  // The live macro serves one access a cycle
  a_live_port: assert property (@(posedge clk) disable iff (reset)
    !(live_read && writeback));

  // A stall frees an entry through the write-back that it lets run, so it
  // never lasts 6 cycles
  a_stall_bounded: assert property (@(posedge clk) disable iff (reset)
    !(stall && $past(stall, 1) && $past(stall, 2) && $past(stall, 3) && $past(stall, 4) && $past(stall, 5)));

endmodule
