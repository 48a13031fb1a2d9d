// Two-entry register slice with a registered ready on its input side
module qrr_lane_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             accept;
  logic             main_free;
  logic             spare_valid_next;

  assign accept = in_valid && ready_q;
  assign main_free = !main_valid || out_ready;

  // The spare entry holds the beat that arrives while the output is stalled,
  // because the ready seen by the sender is one cycle old.
  assign spare_valid_next = main_free ? 1'b0 : (spare_valid || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid || accept;
      end
      spare_valid <= spare_valid_next;
      ready_q <= accept ? (allow && main_free) : (allow && (main_free || !spare_valid));
    end
  end

  // The spare entry follows in_data while it is empty, so in_valid selects no
  // data. It is read only once spare_valid has risen.
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign empty = !main_valid && !spare_valid;

endmodule
