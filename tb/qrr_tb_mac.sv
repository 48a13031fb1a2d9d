// MAC transmit buffer: one packet queue per lane, sent in sequence order over the port
module qrr_tb_mac
  import qrr_pkg::*;
  import qrr_tb_model_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  longint                      cycle,
  input  logic [LANES-1:0]            tvalid,
  input  logic [LANES-1:0]            tlast,
  input  logic [EGRESS_USER_BITS-1:0] tuser [LANES],
  output logic [LANES-1:0]            tready
);

  int queued [LANES][$];
  int next_sequence = 0;
  bit stall_reported = 0;

  initial tready = '0;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int l = 0; l < LANES; l++) queued[l].delete();
      next_sequence = 0;
      stall_reported = 0;
      tready <= '0;
    end else begin
      // Packets complete since the last edge leave first, so that the scoreboard has seen them
      for (bit found = 1; found;) begin
        found = 0;
        for (int l = 0; l < LANES; l++) begin
          if (queued[l].size() > 0 && queued[l][0] == (next_sequence & 16'hffff)) begin
            void'(queued[l].pop_front());
            delivered(next_sequence, l, cycle);
            next_sequence++;
            found = 1;
          end
        end
      end

      for (int l = 0; l < LANES; l++) begin
        if (tvalid[l] && tready[l] && tlast[l]) queued[l].push_back(int'(tuser[l][EU_SEQ_LSB +: SEQ_BITS]));
        tready[l] <= (queued[l].size() < cfg_mac_packets) && !chance(cfg_mac_stall_pct);
      end

      if (checks_on && !stall_reported && entered_count > delivered_count
          && cycle - last_delivery_cycle > MAC_STALL_LIMIT) begin
        stall_reported = 1;
        fail($sformatf("MAC: no delivery for %0d cycles, waiting for sequence %0d; lane heads %0d %0d %0d %0d",
                       MAC_STALL_LIMIT, next_sequence, queued[0].size() > 0 ? queued[0][0] : -1,
                       queued[1].size() > 0 ? queued[1][0] : -1, queued[2].size() > 0 ? queued[2][0] : -1,
                       queued[3].size() > 0 ? queued[3][0] : -1));
      end
    end
  end

endmodule
