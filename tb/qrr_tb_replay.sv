// Replay engine, one ingress stream
module qrr_tb_replay
  import qrr_pkg::*;
  import qrr_tb_model_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  longint                       cycle,
  output logic [127:0]                 tdata,
  output logic [15:0]                  tkeep,
  output logic                         tlast,
  output logic [INGRESS_USER_BITS-1:0] tuser,
  output logic                         tvalid,
  input  logic                         tready
);

  int current = -1;
  int beat = 0;
  int beats = 0;
  bit sending_garbage = 0;

  initial begin
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    tuser = '0;
  end

  function automatic void drive_packet_beat();
    logic [127:0] data = '0;
    logic [15:0] keep = '0;
    int length = ingress_length(current);
    logic [INGRESS_USER_BITS-1:0] user;
    for (int k = 0; k < 16; k++) begin
      if (16 * beat + k < length) begin
        data[8 * k +: 8] = ingress_byte(current, 16 * beat + k);
        keep[k] = 1;
      end
    end
    // Fields past the first beat are noise, because the block reads them on the first beat only
    user = {5'(random32()), 10'(random32()), 16'(random32()), 1'b0};
    if (beat == 0) begin
      user[0] = 1;
      user[IU_SEQ_LSB +: SEQ_BITS] = 16'(current);
      user[IU_CONN_LSB +: CONN_BITS] = 10'(packets[current].connection);
      user[IU_HLEN_LSB +: HLEN_BITS] = 5'(ingress_header_length(current));
    end
    tdata <= data;
    tkeep <= keep;
    tlast <= (beat == beats - 1);
    tuser <= user;
    tvalid <= 1;
  endfunction

  function automatic void drive_garbage_beat();
    tdata <= {random32(), random32(), random32(), random32()};
    tkeep <= chance(50) ? 16'hffff : 16'h00ff;
    tlast <= chance(50);
    tuser <= {5'(random32()), 10'(random32()), 16'(random32()), 1'b0};
    tvalid <= 1;
  endfunction

  always @(posedge clk) begin
    if ((!rst_n && !cfg_partners_ignore_reset) || flush) begin
      tvalid <= 0;
      current = -1;
      beat = 0;
      sending_garbage = 0;
      if (!rst_n) garbage_beats[LANE] = 0;
    end else begin
      if (tvalid && tready) begin
        if (trace) $display("trace %0d ingress%0d: %h keep %h last %b user %h", cycle, LANE, tdata, tkeep, tlast, tuser);
        if (sending_garbage) begin
          sending_garbage = 0;
          garbage_beats[LANE]--;
        end else begin
          if (beat == 0) ingress_first_beat(current, cycle, $realtime);
          beat++;
          if (beat == beats || beat == packets[current].cut_beats) begin
            void'(lane_send[LANE].pop_front());
            current = -1;
          end
        end
      end
      if (!tvalid || tready) begin
        if (current < 0 && garbage_beats[LANE] > 0) begin
          sending_garbage = 1;
          drive_garbage_beat();
        end else begin
          if (current < 0 && lane_send[LANE].size() > 0)
            if (cycle + 1 >= packets[lane_send[LANE][0]].not_before) begin
              current = lane_send[LANE][0];
              beat = 0;
              beats = (ingress_length(current) + 15) / 16;
            end
          if (current >= 0 && !chance(packets[current].gap_pct > 0 ? packets[current].gap_pct : cfg_ingress_gap_pct))
            drive_packet_beat();
          else tvalid <= 0;
        end
      end
    end
  end

endmodule
