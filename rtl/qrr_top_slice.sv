// Two-entry register slice with registered valid and ready.
// A beat that arrives while the output is stalled goes to the skid entry,
// so the input ready can be a flop and the stream still moves every cycle.
module qrr_top_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready,

  output logic             holding
);

  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             main_valid;
  logic             skid_valid;
  logic             ready_q;
  logic             in_take;
  logic             main_free;

  assign in_take = in_valid && ready_q;
  assign main_free = !main_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_data <= '0;
      skid_data <= '0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        if (skid_valid) begin
          main_data <= skid_data;
          main_valid <= 1'b1;
          skid_valid <= 1'b0;
        end else begin
          main_valid <= in_take;
          if (in_take) begin
            main_data <= in_data;
          end
        end
        ready_q <= 1'b1;
      end else if (in_take) begin
        skid_data <= in_data;
        skid_valid <= 1'b1;
        ready_q <= 1'b0;
      end else begin
        ready_q <= !skid_valid;
      end
    end
  end

  assign in_ready = ready_q;
  assign out_data = main_data;
  assign out_valid = main_valid;
  assign holding = main_valid || skid_valid;

endmodule
