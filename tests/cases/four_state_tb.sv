// Control outputs of qrr_top known after reset, from an all-X start
`define LANE_PORTS(L) \
  logic [127:0] ingress``L``_tdata = '0; \
  logic [15:0] ingress``L``_tkeep = '0; \
  logic ingress``L``_tlast = 1'b0; \
  logic [INGRESS_USER_BITS-1:0] ingress``L``_tuser = '0; \
  logic ingress``L``_tvalid = 1'b0; \
  logic ingress``L``_tready; \
  logic [127:0] egress``L``_tdata; \
  logic [15:0] egress``L``_tkeep; \
  logic egress``L``_tlast; \
  logic [EGRESS_USER_BITS-1:0] egress``L``_tuser; \
  logic egress``L``_tvalid; \
  logic egress``L``_tready = 1'b0; \
  logic [127:0] seal_req``L``_tdata; \
  logic [15:0] seal_req``L``_tkeep; \
  logic seal_req``L``_tlast; \
  logic [SEAL_REQ_USER_BITS-1:0] seal_req``L``_tuser; \
  logic seal_req``L``_tvalid; \
  logic seal_req``L``_tready = 1'b0; \
  logic [127:0] seal_rsp``L``_tdata = '0; \
  logic [15:0] seal_rsp``L``_tkeep = '0; \
  logic seal_rsp``L``_tlast = 1'b0; \
  logic [SEAL_RSP_USER_BITS-1:0] seal_rsp``L``_tuser = '0; \
  logic seal_rsp``L``_tvalid = 1'b0; \
  logic seal_rsp``L``_tready;

`define LANE_CONTROLS(L) \
  `KNOWN(ingress``L``_tready) \
  `KNOWN(egress``L``_tvalid) \
  `KNOWN(egress``L``_tlast) \
  `KNOWN(seal_req``L``_tvalid) \
  `KNOWN(seal_req``L``_tlast) \
  `KNOWN(seal_rsp``L``_tready)

`define KNOWN(signal) if ($isunknown(signal)) unknown(`"signal`");

module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import qrr_pkg::*;

  localparam real RESET_NS = 16.0;
  localparam int CORE_CYCLES = 400;
  localparam real TIMEOUT_NS = 5000.0;

  // Clocks as in the top-level testbench
  logic ref_clk = 1'b0;
  logic reg_clk = 1'b0;
  always #3.2 ref_clk = ~ref_clk;
  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // Idle ports: no valid anywhere, and the partners' readies low for the
  // first half of the window, so that a register that holds its value shows
  // a missing reset
  logic rst_core_n;
  logic rst_ref_n;
  logic rst_reg_n;
  logic core_clk_out;
  logic core_rst_out_n;
  `LANE_PORTS(0)
  `LANE_PORTS(1)
  `LANE_PORTS(2)
  `LANE_PORTS(3)
  logic [63:0] ack_tdata = '0;
  logic [7:0] ack_tkeep = '0;
  logic ack_tlast = 1'b0;
  logic [ACK_USER_BITS-1:0] ack_tuser = '0;
  logic ack_tvalid = 1'b0;
  logic ack_tready;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  qrr_top dut (.*);

  // Unknown controls by name
  int unknown_samples [string];
  realtime first_unknown [string];
  int reg_samples;
  int core_samples;
  bit reg_checks;
  bit core_checks;
  int scan_high;
  int reset_edges;

  function automatic void unknown(string name);
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_samples[name]++;
  endfunction

  // Register port and core reset output, mid-cycle of reg_clk
  always @(negedge reg_clk) begin
    if (reg_checks) begin
      reg_samples++;
      `KNOWN(reg_ack)
      `KNOWN(core_rst_out_n)
      if (core_checks) begin
        `KNOWN(core_clk_out)
      end
    end
  end

  // Stream controls and scan outputs, mid-cycle of the core clock
  task automatic check_core();
    core_samples++;
    `LANE_CONTROLS(0)
    `LANE_CONTROLS(1)
    `LANE_CONTROLS(2)
    `LANE_CONTROLS(3)
    `KNOWN(ack_tready)
    `KNOWN(core_rst_out_n)
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      `KNOWN(scan_out[chain])
    end
  endtask

  // The design's assertions hold from its first reset on, so they are armed
  // once the core reset has been seen over four core clock edges, as in the
  // top-level testbench
  initial begin
    $assertoff(0, dut);
    while (reset_edges < 4) begin
      @(posedge core_clk_out);
      reset_edges += core_rst_out_n === 1'b0;
    end
    $asserton(0, dut);
  end

  initial begin
    #(TIMEOUT_NS);
    $error("FOUR STATE FAIL: no result after %0.0f ns (core_rst_out_n %b, %0d core samples)",
      TIMEOUT_NS, core_rst_out_n, core_samples);
    $finish;
  end

  initial begin
    // Every reset low together, as the top-level testbench brings the block
    // up. They fall from X at time 0 rather than start low, so that the
    // asynchronous resets see a falling edge.
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_ref_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;

    // The register port has left reset after its synchronizer
    repeat (4) @(posedge reg_clk);
    reg_checks = 1'b1;

    // The core leaves reset once the PLL has locked
    wait (core_rst_out_n === 1'b1);
    $display("core out of reset at %0.1f ns", $realtime);
    @(negedge core_clk_out);
    core_checks = 1'b1;
    repeat (CORE_CYCLES) begin
      @(negedge core_clk_out);
      check_core();
      if (core_samples == CORE_CYCLES / 2) begin
        {egress0_tready, egress1_tready, egress2_tready, egress3_tready} = '1;
        {seal_req0_tready, seal_req1_tready, seal_req2_tready, seal_req3_tready} = '1;
      end
    end

    // Scan outputs stay low outside test mode
    scan_high = $countones(scan_out);

    // Results
    foreach (unknown_samples[name]) begin
      $display("unknown: %s in %0d samples, first at %0.1f ns", name, unknown_samples[name], first_unknown[name]);
    end
    $display("data outputs with unknown bits at the end: reg_rdata %0d, egress0_tdata %0d, seal_req0_tuser %0d",
      $countbits(reg_rdata, 'x, 'z), $countbits(egress0_tdata, 'x, 'z), $countbits(seal_req0_tuser, 'x, 'z));
    if (unknown_samples.size() != 0 || scan_high != 0 || core_samples != CORE_CYCLES || reg_samples == 0) begin
      $error("FOUR STATE FAIL: %0d control outputs unknown, %0d scan outputs high, %0d core and %0d register samples",
        unknown_samples.size(), scan_high, core_samples, reg_samples);
    end else begin
      $display("FOUR STATE PASS: %0d core cycles and %0d register cycles sampled, every control output known",
        core_samples, reg_samples);
    end
    $finish;
  end
endmodule
