// Sleep handshake and root clock gate enable for one partition.
// After idle has been high for 16 cycles with sleep enabled, sleep_req rises;
// the gate closes only on sleep_ack, and the wake term or a cleared sleep
// enable cancels a pending request or reopens the gate. The gate enable is
// the flop itself, with nothing between it and the clock gate.
module qrr_top_sleep (
  input  logic clk,
  input  logic rst_n,

  input  logic sleep_enable,
  input  logic idle,
  input  logic wake,

  output logic sleep_req,
  input  logic sleep_ack,

  output logic gate_enable,
  output logic clock_ran,
  output logic asleep
);

  localparam int IDLE_CYCLES = 16;

  logic [4:0] idle_count;
  logic       stay_awake;

  assign stay_awake = wake || !sleep_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      sleep_req <= 1'b0;
      gate_enable <= 1'b1;
    end else if (!gate_enable) begin
      if (stay_awake) begin
        gate_enable <= 1'b1;
        sleep_req <= 1'b0;
        idle_count <= '0;
      end
    end else if (sleep_req) begin
      if (stay_awake || !idle) begin
        sleep_req <= 1'b0;
        idle_count <= '0;
      end else if (sleep_ack) begin
        gate_enable <= 1'b0;
      end
    end else if (idle && !stay_awake) begin
      if (idle_count == 5'(IDLE_CYCLES - 1)) begin
        sleep_req <= 1'b1;
      end else begin
        idle_count <= idle_count + 5'd1;
      end
    end else begin
      idle_count <= '0;
    end
  end

  // Partition outputs are fresh only after an edge that passed the gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_ran <= 1'b1;
    end else begin
      clock_ran <= gate_enable;
    end
  end

  assign asleep = !gate_enable;

endmodule
