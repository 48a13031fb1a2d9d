// Control and status registers on the ungated core clock.
// Accesses arrive as one-cycle strobes from the register handshake. Table
// commands run from the staging registers through the table's cfg port, one
// at a time, and a read command copies the connection's state back into the
// staging registers, which ignore writes while a command is busy.
module qrr_top_csr
  import qrr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     por_n,

  // Register access
  input  logic                     access,
  input  logic                     access_write,
  input  logic [9:0]               access_addr,
  input  logic [31:0]              access_wdata,
  output logic [31:0]              access_rdata,

  // Control
  output logic [LANES-1:0]         lane_enable,
  output logic                     sleep_enable,

  // Status
  input  logic                     pll_locked,
  input  logic                     pll_running,
  input  logic                     table_ready,
  input  logic [LANES-1:0]         lane_asleep,
  input  logic                     table_asleep,

  // Counter events
  input  logic [LANES-1:0]         packet_sent,
  input  logic [LANES-1:0]         drop_sent,
  input  logic [LANES-1:0]         tag_drop,
  input  logic                     ack_ignored,
  input  logic                     ack_applied,

  // Table command
  output logic                     cfg_req_valid,
  input  logic                     cfg_req_ready,
  output logic [1:0]               cfg_req_cmd,
  output logic [CONN_BITS-1:0]     cfg_req_conn,
  output logic [DCID_BITS-1:0]     cfg_req_dcid,
  output logic [DCID_LEN_BITS-1:0] cfg_req_dcid_len,
  output logic [KEY_BITS-1:0]      cfg_req_key,
  output logic                     cfg_req_conn_valid,
  output logic [PN_BITS-1:0]       cfg_req_pn,
  output logic [PN_BITS-1:0]       cfg_req_largest,
  output logic                     cfg_req_acked,
  input  logic                     cfg_rsp_valid,
  input  logic                     cfg_rsp_refused,
  input  logic [DCID_BITS-1:0]     cfg_rsp_dcid,
  input  logic [DCID_LEN_BITS-1:0] cfg_rsp_dcid_len,
  input  logic [KEY_BITS-1:0]      cfg_rsp_key,
  input  logic                     cfg_rsp_conn_valid,
  input  logic                     cfg_rsp_conn_error,
  input  logic [PN_BITS-1:0]       cfg_rsp_pn,
  input  logic [PN_BITS-1:0]       cfg_rsp_largest,
  input  logic                     cfg_rsp_acked
);

  // Word addresses
  localparam logic [9:0] A_CAPABILITY = 10'h000;
  localparam logic [9:0] A_CONTROL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_PKT_COUNT = 10'h004;
  localparam logic [9:0] A_DROP_COUNT = 10'h008;
  localparam logic [9:0] A_TAG_DROP_COUNT = 10'h00C;
  localparam logic [9:0] A_ACK_IGNORED_COUNT = 10'h00D;
  localparam logic [9:0] A_ACK_COUNT = 10'h00E;
  localparam logic [9:0] A_TABLE_CMD = 10'h040;
  localparam logic [9:0] A_TABLE_FLAGS = 10'h041;
  localparam logic [9:0] A_TABLE_DCID = 10'h044;
  localparam logic [9:0] A_TABLE_KEY = 10'h04C;
  localparam logic [9:0] A_TABLE_PN_LO = 10'h050;
  localparam logic [9:0] A_TABLE_PN_HI = 10'h051;
  localparam logic [9:0] A_TABLE_LARGEST_LO = 10'h052;
  localparam logic [9:0] A_TABLE_LARGEST_HI = 10'h053;

  localparam logic [15:0] VERSION = 16'h0001;

  logic [31:0]              capability;
  logic                     write_strobe;
  logic [3:0]               control_q;
  logic                     sleep_enable_q;
  logic                     pll_started;
  logic                     pll_lost;
  logic [LANES-1:0]         packet_event;
  logic [LANES-1:0]         drop_event;
  logic [LANES-1:0]         tag_drop_event;
  logic                     ack_ignored_event;
  logic                     ack_applied_event;
  logic [LANES-1:0][31:0]   packet_count;
  logic [LANES-1:0][31:0]   drop_count;
  logic [31:0]              tag_drop_count;
  logic [31:0]              ack_ignored_count;
  logic [31:0]              ack_count;
  logic [2:0]               tag_drop_sum;
  logic                     cmd_busy;
  logic                     cmd_pending;
  logic                     cmd_refused;
  logic [1:0]               cmd_q;
  logic [CONN_BITS-1:0]     conn_q;
  logic                     staging_write;
  logic [DCID_BITS-1:0]     stage_dcid;
  logic [DCID_LEN_BITS-1:0] stage_dcid_len;
  logic                     stage_valid;
  logic                     stage_error;
  logic                     stage_acked;
  logic [KEY_BITS-1:0]      stage_key;
  logic [PN_BITS-1:0]       stage_pn;
  logic [PN_BITS-1:0]       stage_largest;

  assign capability = {VERSION, 4'd0, 4'(BANKS), 4'(LANES), 4'(AES_CYCLES_PER_ROUND)};
  assign write_strobe = access && access_write;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= 4'hF;
      sleep_enable_q <= 1'b1;
    end else if (write_strobe && access_addr == A_CONTROL) begin
      control_q <= access_wdata[3:0];
      sleep_enable_q <= access_wdata[4];
    end
  end

  assign lane_enable = control_q;
  assign sleep_enable = sleep_enable_q;

  // Lock-lost flag. The core reset that follows a loss of lock would clear
  // an ordinary register, so this one is cleared only by rst_core_n.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      pll_started <= 1'b0;
      pll_lost <= 1'b0;
    end else begin
      if (pll_running) begin
        pll_started <= 1'b1;
      end

      if (pll_started && !pll_running) begin
        pll_lost <= 1'b1;
      end else if (write_strobe && access_addr == A_STATUS && access_wdata[1]) begin
        pll_lost <= 1'b0;
      end
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_event <= '0;
      drop_event <= '0;
      tag_drop_event <= '0;
      ack_ignored_event <= 1'b0;
      ack_applied_event <= 1'b0;
    end else begin
      packet_event <= packet_sent;
      drop_event <= drop_sent;
      tag_drop_event <= tag_drop;
      ack_ignored_event <= ack_ignored;
      ack_applied_event <= ack_applied;
    end
  end

  // Counters
  always_comb begin
    tag_drop_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tag_drop_sum = tag_drop_sum + 3'(tag_drop_event[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        packet_count[lane] <= '0;
        drop_count[lane] <= '0;
      end
      tag_drop_count <= '0;
      ack_ignored_count <= '0;
      ack_count <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (packet_event[lane]) begin
          packet_count[lane] <= packet_count[lane] + 32'd1;
        end
        if (drop_event[lane]) begin
          drop_count[lane] <= drop_count[lane] + 32'd1;
        end
      end
      tag_drop_count <= tag_drop_count + 32'(tag_drop_sum);
      if (ack_ignored_event) begin
        ack_ignored_count <= ack_ignored_count + 32'd1;
      end
      if (ack_applied_event) begin
        ack_count <= ack_count + 32'd1;
      end
    end
  end

  // Table command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_busy <= 1'b0;
      cmd_pending <= 1'b0;
      cmd_refused <= 1'b0;
      cmd_q <= '0;
      conn_q <= '0;
    end else begin
      if (write_strobe && access_addr == A_TABLE_CMD && !cmd_busy && access_wdata[1:0] != 2'd3) begin
        cmd_q <= access_wdata[1:0];
        conn_q <= access_wdata[16 +: CONN_BITS];
        cmd_busy <= 1'b1;
        cmd_pending <= 1'b1;
      end

      if (cmd_pending && cfg_req_ready) begin
        cmd_pending <= 1'b0;
      end

      if (cmd_busy && !cmd_pending && cfg_rsp_valid) begin
        cmd_busy <= 1'b0;
        cmd_refused <= cfg_rsp_refused;
      end
    end
  end

  // Staging registers
  assign staging_write = write_strobe && !cmd_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_dcid <= '0;
      stage_dcid_len <= '0;
      stage_valid <= 1'b0;
      stage_error <= 1'b0;
      stage_acked <= 1'b0;
      stage_key <= '0;
      stage_pn <= '0;
      stage_largest <= '0;
    end else if (cmd_busy && !cmd_pending && cfg_rsp_valid && cmd_q == CMD_READ) begin
      stage_dcid <= cfg_rsp_dcid;
      stage_dcid_len <= cfg_rsp_dcid_len;
      stage_valid <= cfg_rsp_conn_valid;
      stage_error <= cfg_rsp_conn_error;
      stage_acked <= cfg_rsp_acked;
      stage_key <= cfg_rsp_key;
      stage_pn <= cfg_rsp_pn;
      stage_largest <= cfg_rsp_largest;
    end else if (staging_write) begin
      if (access_addr == A_TABLE_FLAGS) begin
        stage_dcid_len <= access_wdata[4:0];
        stage_valid <= access_wdata[8];
        stage_acked <= access_wdata[10];
      end
      for (int word = 0; word < DCID_BYTES / 4; word++) begin
        if (access_addr == A_TABLE_DCID + 10'(word)) begin
          stage_dcid[32 * word +: 32] <= access_wdata;
        end
      end
      for (int word = 0; word < KEY_BITS / 32; word++) begin
        if (access_addr == A_TABLE_KEY + 10'(word)) begin
          stage_key[32 * word +: 32] <= access_wdata;
        end
      end
      if (access_addr == A_TABLE_PN_LO) begin
        stage_pn[31:0] <= access_wdata;
      end
      if (access_addr == A_TABLE_PN_HI) begin
        stage_pn[PN_BITS-1:32] <= access_wdata[PN_BITS-33:0];
      end
      if (access_addr == A_TABLE_LARGEST_LO) begin
        stage_largest[31:0] <= access_wdata;
      end
      if (access_addr == A_TABLE_LARGEST_HI) begin
        stage_largest[PN_BITS-1:32] <= access_wdata[PN_BITS-33:0];
      end
    end
  end

  assign cfg_req_valid = cmd_pending;
  assign cfg_req_cmd = cmd_q;
  assign cfg_req_conn = conn_q;
  assign cfg_req_dcid = stage_dcid;
  assign cfg_req_dcid_len = stage_dcid_len;
  assign cfg_req_key = stage_key;
  assign cfg_req_conn_valid = stage_valid;
  assign cfg_req_pn = stage_pn;
  assign cfg_req_largest = stage_largest;
  assign cfg_req_acked = stage_acked;

  // Read data
  always_comb begin
    access_rdata = '0;
    case (access_addr)
      A_CAPABILITY: access_rdata = capability;
      A_CONTROL: access_rdata = {27'd0, sleep_enable_q, control_q};
      A_STATUS: access_rdata = {23'd0, table_asleep, lane_asleep, 1'b0, table_ready, pll_lost, pll_locked};
      A_PKT_COUNT + 10'd0: access_rdata = packet_count[0];
      A_PKT_COUNT + 10'd1: access_rdata = packet_count[1];
      A_PKT_COUNT + 10'd2: access_rdata = packet_count[2];
      A_PKT_COUNT + 10'd3: access_rdata = packet_count[3];
      A_DROP_COUNT + 10'd0: access_rdata = drop_count[0];
      A_DROP_COUNT + 10'd1: access_rdata = drop_count[1];
      A_DROP_COUNT + 10'd2: access_rdata = drop_count[2];
      A_DROP_COUNT + 10'd3: access_rdata = drop_count[3];
      A_TAG_DROP_COUNT: access_rdata = tag_drop_count;
      A_ACK_IGNORED_COUNT: access_rdata = ack_ignored_count;
      A_ACK_COUNT: access_rdata = ack_count;
      A_TABLE_CMD: access_rdata = {cmd_busy, cmd_refused, 30'd0};
      A_TABLE_FLAGS: access_rdata = {21'd0, stage_acked, stage_error, stage_valid, 3'd0, stage_dcid_len};
      A_TABLE_DCID + 10'd0: access_rdata = stage_dcid[31:0];
      A_TABLE_DCID + 10'd1: access_rdata = stage_dcid[63:32];
      A_TABLE_DCID + 10'd2: access_rdata = stage_dcid[95:64];
      A_TABLE_DCID + 10'd3: access_rdata = stage_dcid[127:96];
      A_TABLE_DCID + 10'd4: access_rdata = stage_dcid[159:128];
      A_TABLE_KEY + 10'd0: access_rdata = stage_key[31:0];
      A_TABLE_KEY + 10'd1: access_rdata = stage_key[63:32];
      A_TABLE_KEY + 10'd2: access_rdata = stage_key[95:64];
      A_TABLE_KEY + 10'd3: access_rdata = stage_key[127:96];
      A_TABLE_PN_LO: access_rdata = stage_pn[31:0];
      A_TABLE_PN_HI: access_rdata = {4'd0, stage_pn[PN_BITS-1:32]};
      A_TABLE_LARGEST_LO: access_rdata = stage_largest[31:0];
      A_TABLE_LARGEST_HI: access_rdata = {4'd0, stage_largest[PN_BITS-1:32]};
      default: access_rdata = '0;
    endcase
  end

endmodule
