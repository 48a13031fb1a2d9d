// Table stand-in for the top's unit testbench: an ACK sink, a four-entry
// connection store behind the cfg port, and the sleep handshake.
// An ACK frame with tuser bit 0 set counts as ignored, and the testbench can
// hold ack_tready low through ack_pause while the table stays idle.
module qrr_table
  import qrr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LANES-1:0]              lane_req_valid,
  output logic [LANES-1:0]              lane_req_ready,
  input  logic [LANES*CONN_BITS-1:0]    lane_req_conn,
  input  logic [LANES*SEQ_BITS-1:0]     lane_req_seq,
  output logic [LANES-1:0]              lane_rsp_valid,
  output logic [LANES-1:0]              lane_rsp_drop,
  output logic [LANES*DCID_BITS-1:0]    lane_rsp_dcid,
  output logic [LANES*DCID_LEN_BITS-1:0] lane_rsp_dcid_len,
  output logic [LANES*KEY_BITS-1:0]     lane_rsp_key,
  output logic [LANES*PN_BITS-1:0]      lane_rsp_pn,
  output logic [LANES*PN_BITS-1:0]      lane_rsp_largest,
  output logic [LANES-1:0]              lane_rsp_acked,
  input  logic [63:0]                   ack_tdata,
  input  logic [7:0]                    ack_tkeep,
  input  logic                          ack_tlast,
  input  logic [ACK_USER_BITS-1:0]      ack_tuser,
  input  logic                          ack_tvalid,
  output logic                          ack_tready,
  input  logic                          cfg_req_valid,
  output logic                          cfg_req_ready,
  input  logic [1:0]                    cfg_req_cmd,
  input  logic [CONN_BITS-1:0]          cfg_req_conn,
  input  logic [DCID_BITS-1:0]          cfg_req_dcid,
  input  logic [DCID_LEN_BITS-1:0]      cfg_req_dcid_len,
  input  logic [KEY_BITS-1:0]           cfg_req_key,
  input  logic                          cfg_req_conn_valid,
  input  logic [PN_BITS-1:0]            cfg_req_pn,
  input  logic [PN_BITS-1:0]            cfg_req_largest,
  input  logic                          cfg_req_acked,
  output logic                          cfg_rsp_valid,
  output logic                          cfg_rsp_refused,
  output logic [DCID_BITS-1:0]          cfg_rsp_dcid,
  output logic [DCID_LEN_BITS-1:0]      cfg_rsp_dcid_len,
  output logic [KEY_BITS-1:0]           cfg_rsp_key,
  output logic                          cfg_rsp_conn_valid,
  output logic                          cfg_rsp_conn_error,
  output logic [PN_BITS-1:0]            cfg_rsp_pn,
  output logic [PN_BITS-1:0]            cfg_rsp_largest,
  output logic                          cfg_rsp_acked,
  output logic                          cfg_ready,
  output logic                          cfg_ack_applied,
  output logic                          cfg_ack_ignored,
  output logic                          idle,
  input  logic                          sleep_req,
  output logic                          sleep_ack,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [TABLE_SCAN_CHAINS-1:0]  scan_in,
  output logic [TABLE_SCAN_CHAINS-1:0]  scan_out
);

  logic [DCID_BITS-1:0]     store_dcid [4];
  logic [DCID_LEN_BITS-1:0] store_dcid_len [4];
  logic [KEY_BITS-1:0]      store_key [4];
  logic [3:0]               store_valid;
  logic [PN_BITS-1:0]       store_pn [4];
  logic [PN_BITS-1:0]       store_largest [4];
  logic [3:0]               store_acked;
  logic [3:0]               sweep;
  logic [2:0]               delay;
  logic                     busy;
  logic                     in_frame;
  logic [1:0]               slot;
  int unsigned              edges;
  int unsigned              ack_edge [$];
  bit                       ack_pause = 1'b0;

  assign slot = cfg_req_conn[1:0];

  always_ff @(posedge clk) begin
    edges <= edges + 1;
    if (!rst_n) begin
      sweep <= '0;
      cfg_ready <= 1'b0;
      cfg_req_ready <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_refused <= 1'b0;
      busy <= 1'b0;
      delay <= '0;
      store_valid <= '0;
      ack_tready <= 1'b0;
      in_frame <= 1'b0;
      cfg_ack_applied <= 1'b0;
      cfg_ack_ignored <= 1'b0;
      sleep_ack <= 1'b0;
    end else begin
      if (sweep != 4'hF) begin
        sweep <= sweep + 4'd1;
      end
      cfg_ready <= sweep == 4'hF;
      cfg_req_ready <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      if (cfg_ready && cfg_req_valid && !busy && !cfg_req_ready && !sleep_req) begin
        cfg_req_ready <= 1'b1;
        busy <= 1'b1;
        delay <= 3'd3;
        cfg_rsp_refused <= 1'b0;
        case (cfg_req_cmd)
          CMD_READ: ;
          CMD_WRITE: begin
            store_dcid[slot] <= cfg_req_dcid;
            store_dcid_len[slot] <= cfg_req_dcid_len;
            store_key[slot] <= cfg_req_key;
            store_valid[slot] <= cfg_req_conn_valid;
          end
          default: begin
            if (store_valid[slot]) begin
              cfg_rsp_refused <= 1'b1;
            end else begin
              store_dcid[slot] <= cfg_req_dcid;
              store_dcid_len[slot] <= cfg_req_dcid_len;
              store_key[slot] <= cfg_req_key;
              store_valid[slot] <= 1'b1;
              store_pn[slot] <= cfg_req_pn;
              store_largest[slot] <= cfg_req_largest;
              store_acked[slot] <= cfg_req_acked;
            end
          end
        endcase
        cfg_rsp_dcid <= store_dcid[slot];
        cfg_rsp_dcid_len <= store_dcid_len[slot];
        cfg_rsp_key <= store_key[slot];
        cfg_rsp_conn_valid <= store_valid[slot];
        cfg_rsp_conn_error <= 1'b0;
        cfg_rsp_pn <= store_pn[slot];
        cfg_rsp_largest <= store_largest[slot];
        cfg_rsp_acked <= store_acked[slot];
      end else if (busy) begin
        delay <= delay - 3'd1;
        if (delay == 3'd1) begin
          cfg_rsp_valid <= 1'b1;
          busy <= 1'b0;
        end
      end

      ack_tready <= cfg_ready && !sleep_req && !ack_pause;
      cfg_ack_applied <= 1'b0;
      cfg_ack_ignored <= 1'b0;
      if (ack_tvalid && ack_tready) begin
        in_frame <= !ack_tlast;
        ack_edge.push_back(edges);
        if (ack_tlast) begin
          cfg_ack_applied <= !ack_tuser[0];
          cfg_ack_ignored <= ack_tuser[0];
        end
      end
      sleep_ack <= sleep_req && !busy && !cfg_req_valid && !in_frame;
    end
  end

  assign idle = !busy && !in_frame && !cfg_req_valid;

  assign lane_req_ready = '0;
  assign lane_rsp_valid = '0;
  assign lane_rsp_drop = '0;
  assign lane_rsp_dcid = '0;
  assign lane_rsp_dcid_len = '0;
  assign lane_rsp_key = '0;
  assign lane_rsp_pn = '0;
  assign lane_rsp_largest = '0;
  assign lane_rsp_acked = '0;
  assign scan_out = '0;

endmodule
