// Register access port: holds one table command and sends it to its bank as
// one operation, or two for an initialize (a check of the valid flag, then
// the write of the whole state). The response comes from the bank response.
module qrr_table_cfg
  import qrr_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           run,

  input  logic                           cfg_req_valid,
  output logic                           cfg_req_ready,
  input  logic [1:0]                     cfg_req_cmd,
  input  logic [CONN_BITS-1:0]           cfg_req_conn,
  input  logic [DCID_BITS-1:0]           cfg_req_dcid,
  input  logic [DCID_LEN_BITS-1:0]       cfg_req_dcid_len,
  input  logic [KEY_BITS-1:0]            cfg_req_key,
  input  logic                           cfg_req_conn_valid,
  input  logic [PN_BITS-1:0]             cfg_req_pn,
  input  logic [PN_BITS-1:0]             cfg_req_largest,
  input  logic                           cfg_req_acked,

  output logic                           cfg_rsp_valid,
  output logic                           cfg_rsp_refused,
  output logic [DCID_BITS-1:0]           cfg_rsp_dcid,
  output logic [DCID_LEN_BITS-1:0]       cfg_rsp_dcid_len,
  output logic [KEY_BITS-1:0]            cfg_rsp_key,
  output logic                           cfg_rsp_conn_valid,
  output logic                           cfg_rsp_conn_error,
  output logic [PN_BITS-1:0]             cfg_rsp_pn,
  output logic [PN_BITS-1:0]             cfg_rsp_largest,
  output logic                           cfg_rsp_acked,

  // Command operation register and held data
  output logic                           op_valid,
  output logic [CONN_BITS-1:0]           op_conn,
  output logic [1:0]                     op_kind,
  input  logic                           op_issue,
  output logic [DCID_BITS-1:0]           hold_dcid,
  output logic [KEY_BITS-1:0]            hold_key,
  output logic [DCID_LEN_BITS-1:0]       hold_dcid_len,
  output logic                           hold_conn_valid,
  output logic [PN_BITS-1:0]             hold_pn,
  output logic [PN_BITS-1:0]             hold_largest,
  output logic                           hold_acked,

  // Bank responses
  input  logic [BANKS-1:0]               bank_valid,
  input  logic [BANKS*2-1:0]             bank_kind,
  input  logic [BANKS*DCID_BITS-1:0]     bank_dcid,
  input  logic [BANKS*DCID_LEN_BITS-1:0] bank_dcid_len,
  input  logic [BANKS*KEY_BITS-1:0]      bank_key,
  input  logic [BANKS-1:0]               bank_conn_valid,
  input  logic [BANKS-1:0]               bank_conn_error,
  input  logic [BANKS*PN_BITS-1:0]       bank_pn,
  input  logic [BANKS*PN_BITS-1:0]       bank_largest,
  input  logic [BANKS-1:0]               bank_acked,

  output logic                           busy
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_CHECK = 2'd2;
  localparam logic [1:0] KIND_INIT = 2'd3;

  logic transfer;
  logic active;

  assign transfer = cfg_req_valid && cfg_req_ready;

  // Command register
  always_ff @(posedge clk) begin
    if (transfer) begin
      op_conn <= cfg_req_conn;
      hold_dcid <= cfg_req_dcid;
      hold_key <= cfg_req_key;
      hold_dcid_len <= cfg_req_dcid_len;
      hold_conn_valid <= cfg_req_conn_valid;
      hold_pn <= cfg_req_pn;
      hold_largest <= cfg_req_largest;
      hold_acked <= cfg_req_acked;
    end
  end

  // Bank response of this command
  logic                     result_valid;
  logic [1:0]               result_kind;
  logic [DCID_BITS-1:0]     result_dcid;
  logic [DCID_LEN_BITS-1:0] result_dcid_len;
  logic [KEY_BITS-1:0]      result_key;
  logic                     result_conn_valid;
  logic                     result_conn_error;
  logic [PN_BITS-1:0]       result_pn;
  logic [PN_BITS-1:0]       result_largest;
  logic                     result_acked;

  always_comb begin
    result_kind = '0;
    result_dcid = '0;
    result_dcid_len = '0;
    result_key = '0;
    result_conn_valid = 1'b0;
    result_conn_error = 1'b0;
    result_pn = '0;
    result_largest = '0;
    result_acked = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_valid[b]) begin
        result_kind = result_kind | bank_kind[2*b +: 2];
        result_dcid = result_dcid | bank_dcid[DCID_BITS*b +: DCID_BITS];
        result_dcid_len = result_dcid_len | bank_dcid_len[DCID_LEN_BITS*b +: DCID_LEN_BITS];
        result_key = result_key | bank_key[KEY_BITS*b +: KEY_BITS];
        result_conn_valid = result_conn_valid | bank_conn_valid[b];
        result_conn_error = result_conn_error | bank_conn_error[b];
        result_pn = result_pn | bank_pn[PN_BITS*b +: PN_BITS];
        result_largest = result_largest | bank_largest[PN_BITS*b +: PN_BITS];
        result_acked = result_acked | bank_acked[b];
      end
    end
  end

  assign result_valid = |bank_valid;

  // An initialize that finds the connection invalid goes round again
  logic second_pass;
  logic finish;

  assign second_pass = result_valid && (result_kind == KIND_CHECK) && !result_conn_valid;
  assign finish = result_valid && !second_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      op_valid <= 1'b0;
      op_kind <= KIND_READ;
      cfg_req_ready <= 1'b0;
    end else begin
      if (transfer) begin
        active <= 1'b1;
        op_valid <= 1'b1;
        case (cfg_req_cmd)
          CMD_WRITE: op_kind <= KIND_WRITE;
          CMD_INIT: op_kind <= KIND_CHECK;
          default: op_kind <= KIND_READ;
        endcase
      end else if (second_pass) begin
        op_valid <= 1'b1;
        op_kind <= KIND_INIT;
      end else if (op_issue) begin
        op_valid <= 1'b0;
      end
      if (finish) begin
        active <= 1'b0;
      end
      cfg_req_ready <= run && !(active && !finish) && !transfer;
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_refused <= 1'b0;
      cfg_rsp_conn_valid <= 1'b0;
      cfg_rsp_conn_error <= 1'b0;
      cfg_rsp_acked <= 1'b0;
    end else begin
      cfg_rsp_valid <= finish;
      cfg_rsp_refused <= finish && (result_kind == KIND_CHECK);
      if (finish) begin
        cfg_rsp_conn_valid <= result_conn_valid;
        cfg_rsp_conn_error <= result_conn_error;
        cfg_rsp_acked <= result_acked;
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_rsp_dcid <= result_dcid;
    cfg_rsp_dcid_len <= result_dcid_len;
    cfg_rsp_key <= result_key;
    cfg_rsp_pn <= result_pn;
    cfg_rsp_largest <= result_largest;
  end

  assign busy = active || cfg_rsp_valid;

endmodule
