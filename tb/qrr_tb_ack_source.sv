// ACK source: opened ACK frames from the AEAD engine, one frame per transfer
module qrr_tb_ack_source
  import qrr_pkg::*;
  import qrr_tb_model_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  longint                   cycle,
  output logic [63:0]              tdata,
  output logic [7:0]               tkeep,
  output logic                     tlast,
  output logic [ACK_USER_BITS-1:0] tuser,
  output logic                     tvalid,
  input  logic                     tready
);

  ack_frame_t frame;
  bit sending = 0;
  int beat = 0;
  int frames_sent = 0;

  initial begin
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    tuser = '0;
  end

  function automatic void drive_beat();
    logic [63:0] data = '0;
    logic [7:0] keep = '0;
    for (int k = 0; k < 8 && 8 * beat + k < frame.length; k++) begin
      data[8 * k +: 8] = ack_byte(frame, 8 * beat + k);
      keep[k] = 1;
    end
    tdata <= data;
    tkeep <= keep;
    tlast <= (8 * beat + 8 >= frame.length);
    tuser <= ACK_USER_BITS'(frame.connection);
    tvalid <= 1;
  endfunction

  always @(posedge clk) begin
    if ((!rst_n && !cfg_partners_ignore_reset) || flush) begin
      tvalid <= 0;
      sending = 0;
      beat = 0;
    end else begin
      if (tvalid && tready) begin
        if (tlast) begin
          ack_accepted(frame, cycle);
          frames_sent++;
          sending = 0;
        end else begin
          beat++;
        end
      end
      if (!tvalid || tready) begin
        if (!sending && ack_queue.size() > 0 && cycle + 1 >= ack_queue[0].not_before
            && !chance(cfg_ack_gap_pct)) begin
          frame = ack_queue.pop_front();
          sending = 1;
          beat = 0;
        end
        if (sending && !(beat > 0 && chance(cfg_ack_gap_pct))) drive_beat();
        else tvalid <= 0;
      end
    end
  end

endmodule
