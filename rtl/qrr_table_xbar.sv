// Registered crossbar from the bank responses to the four lane ports
module qrr_table_xbar
  import qrr_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  input  logic [BANKS-1:0]                bank_valid,
  input  logic [BANKS*2-1:0]              bank_lane,
  input  logic [BANKS-1:0]                bank_drop,
  input  logic [BANKS*DCID_BITS-1:0]      bank_dcid,
  input  logic [BANKS*DCID_LEN_BITS-1:0]  bank_dcid_len,
  input  logic [BANKS*KEY_BITS-1:0]       bank_key,
  input  logic [BANKS*PN_BITS-1:0]        bank_pn,
  input  logic [BANKS*PN_BITS-1:0]        bank_largest,
  input  logic [BANKS-1:0]                bank_acked,

  output logic [LANES-1:0]                lane_rsp_valid,
  output logic [LANES-1:0]                lane_rsp_drop,
  output logic [LANES*DCID_BITS-1:0]      lane_rsp_dcid,
  output logic [LANES*DCID_LEN_BITS-1:0]  lane_rsp_dcid_len,
  output logic [LANES*KEY_BITS-1:0]       lane_rsp_key,
  output logic [LANES*PN_BITS-1:0]        lane_rsp_pn,
  output logic [LANES*PN_BITS-1:0]        lane_rsp_largest,
  output logic [LANES-1:0]                lane_rsp_acked
);

  // A lane has one request outstanding, so at most one bank selects it
  logic [BANKS-1:0] select [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        select[l][b] = bank_valid[b] && (bank_lane[2*b +: 2] == 2'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_rsp_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_rsp_valid[l] <= |select[l];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                     drop;
    logic [DCID_BITS-1:0]     dcid;
    logic [DCID_LEN_BITS-1:0] dcid_len;
    logic [KEY_BITS-1:0]      key;
    logic [PN_BITS-1:0]       pn;
    logic [PN_BITS-1:0]       largest;
    logic                     acked;

    always_comb begin
      drop = 1'b0;
      dcid = '0;
      dcid_len = '0;
      key = '0;
      pn = '0;
      largest = '0;
      acked = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (select[l][b]) begin
          drop = drop | bank_drop[b];
          dcid = dcid | bank_dcid[DCID_BITS*b +: DCID_BITS];
          dcid_len = dcid_len | bank_dcid_len[DCID_LEN_BITS*b +: DCID_LEN_BITS];
          key = key | bank_key[KEY_BITS*b +: KEY_BITS];
          pn = pn | bank_pn[PN_BITS*b +: PN_BITS];
          largest = largest | bank_largest[PN_BITS*b +: PN_BITS];
          acked = acked | bank_acked[b];
        end
      end
    end

    // One-bit fields are reset so that no port flag is unknown
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_rsp_drop[l] <= 1'b0;
        lane_rsp_acked[l] <= 1'b0;
      end else if (|select[l]) begin
        lane_rsp_drop[l] <= drop;
        lane_rsp_acked[l] <= acked;
      end
    end

    // Data is zero between responses, because the mux selects nothing
    always_ff @(posedge clk) begin
      lane_rsp_dcid[DCID_BITS*l +: DCID_BITS] <= dcid;
      lane_rsp_dcid_len[DCID_LEN_BITS*l +: DCID_LEN_BITS] <= dcid_len;
      lane_rsp_key[KEY_BITS*l +: KEY_BITS] <= key;
      lane_rsp_pn[PN_BITS*l +: PN_BITS] <= pn;
      lane_rsp_largest[PN_BITS*l +: PN_BITS] <= largest;
    end

    a_one_bank: assert property (@(posedge clk) disable iff (reset) $onehot0(select[l]));
  end

endmodule
