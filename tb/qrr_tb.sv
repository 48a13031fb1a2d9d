// Top-level testbench of qrr_top
module qrr_tb;
  import qrr_pkg::*;
  import qrr_tb_model_pkg::*;

  localparam real REG_PERIOD = 5.0;
  localparam real RESET_MIN = 16.0;
  localparam logic [15:0] CAPABILITY = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] PKT_COUNT = 16'h0010;
  localparam logic [15:0] DROP_COUNT = 16'h0020;
  localparam logic [15:0] TAG_DROP_COUNT = 16'h0030;
  localparam logic [15:0] ACK_IGNORED_COUNT = 16'h0034;
  localparam logic [15:0] ACK_COUNT = 16'h0038;
  localparam logic [15:0] TABLE_CMD = 16'h0100;
  localparam logic [15:0] TABLE_FLAGS = 16'h0104;
  localparam logic [15:0] TABLE_DCID = 16'h0110;
  localparam logic [15:0] TABLE_PN = 16'h0140;
  localparam logic [15:0] PLL_CONFIG = 16'h1000;
  localparam logic [31:0] PLL_CONFIG_RESET = 32'h0000_0522;

  // Clocks
  real ref_period = 6.4;
  logic ref_clk = 0;
  logic reg_clk = 0;

  // +period_ns is the period of the first clock of the level being judged:
  // ref_clk at the top, but the core clock (0.941 ns) in a partition, which
  // the PLL makes from ref_clk at its reset ratio of 34/5.
  real given_period;

  initial begin
    if ($value$plusargs("period_ns=%f", given_period) && given_period > 0) begin
      ref_period = (given_period < 2.0) ? given_period * 34.0 / 5.0 : given_period;
    end
    forever #(ref_period / 2) ref_clk = ~ref_clk;
  end

  initial begin
    #1.37;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Resets and block ports
  logic rst_core_n = 1;
  logic rst_ref_n = 1;
  logic rst_reg_n = 1;
  // test_mode is high for the first nanosecond only. In silicon a flop held in
  // reset clears whatever state it powered up in; in simulation the RTL's
  // asynchronous reset acts on a falling edge alone. The core hold is low from
  // power-up wherever the run-permission register powers up low, and then gave
  // the core reset synchronizers no edge: with random power-up state
  // core_rst_out_n stood high 22.4 ns after the resets (gate-level runs of the
  // lane, seeds 2 and 3). With test_mode high, the hold follows rst_core_n
  // alone, so that asserting the resets at 1 ns gives every reset net a
  // falling edge.
  logic test_mode = 1;
  logic core_clk_out;
  logic core_rst_out_n;

  logic [127:0] in_tdata [LANES];
  logic [15:0] in_tkeep [LANES];
  logic in_tlast [LANES];
  logic [INGRESS_USER_BITS-1:0] in_tuser [LANES];
  logic in_tvalid [LANES];
  logic in_tready [LANES];

  logic [127:0] eg_tdata [LANES];
  logic [15:0] eg_tkeep [LANES];
  logic [LANES-1:0] eg_tlast;
  logic [EGRESS_USER_BITS-1:0] eg_tuser [LANES];
  logic [LANES-1:0] eg_tvalid;
  logic [LANES-1:0] eg_tready;

  logic [127:0] req_tdata [LANES];
  logic [15:0] req_tkeep [LANES];
  logic req_tlast [LANES];
  logic [SEAL_REQ_USER_BITS-1:0] req_tuser [LANES];
  logic req_tvalid [LANES];
  logic req_tready [LANES];

  logic [127:0] rsp_tdata [LANES];
  logic [15:0] rsp_tkeep [LANES];
  logic rsp_tlast [LANES];
  logic [SEAL_RSP_USER_BITS-1:0] rsp_tuser [LANES];
  logic rsp_tvalid [LANES];
  logic rsp_tready [LANES];

  logic [63:0] ack_tdata;
  logic [7:0] ack_tkeep;
  logic ack_tlast;
  logic [ACK_USER_BITS-1:0] ack_tuser;
  logic ack_tvalid;
  logic ack_tready;

  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [SCAN_CHAINS-1:0] scan_out;

  qrr_top dut (
    .ref_clk(ref_clk),
    .reg_clk(reg_clk),
    .rst_core_n(rst_core_n),
    .rst_ref_n(rst_ref_n),
    .rst_reg_n(rst_reg_n),
    .core_clk_out(core_clk_out),
    .core_rst_out_n(core_rst_out_n),
    .ingress0_tdata(in_tdata[0]),
    .ingress0_tkeep(in_tkeep[0]),
    .ingress0_tlast(in_tlast[0]),
    .ingress0_tuser(in_tuser[0]),
    .ingress0_tvalid(in_tvalid[0]),
    .ingress0_tready(in_tready[0]),
    .ingress1_tdata(in_tdata[1]),
    .ingress1_tkeep(in_tkeep[1]),
    .ingress1_tlast(in_tlast[1]),
    .ingress1_tuser(in_tuser[1]),
    .ingress1_tvalid(in_tvalid[1]),
    .ingress1_tready(in_tready[1]),
    .ingress2_tdata(in_tdata[2]),
    .ingress2_tkeep(in_tkeep[2]),
    .ingress2_tlast(in_tlast[2]),
    .ingress2_tuser(in_tuser[2]),
    .ingress2_tvalid(in_tvalid[2]),
    .ingress2_tready(in_tready[2]),
    .ingress3_tdata(in_tdata[3]),
    .ingress3_tkeep(in_tkeep[3]),
    .ingress3_tlast(in_tlast[3]),
    .ingress3_tuser(in_tuser[3]),
    .ingress3_tvalid(in_tvalid[3]),
    .ingress3_tready(in_tready[3]),
    .egress0_tdata(eg_tdata[0]),
    .egress0_tkeep(eg_tkeep[0]),
    .egress0_tlast(eg_tlast[0]),
    .egress0_tuser(eg_tuser[0]),
    .egress0_tvalid(eg_tvalid[0]),
    .egress0_tready(eg_tready[0]),
    .egress1_tdata(eg_tdata[1]),
    .egress1_tkeep(eg_tkeep[1]),
    .egress1_tlast(eg_tlast[1]),
    .egress1_tuser(eg_tuser[1]),
    .egress1_tvalid(eg_tvalid[1]),
    .egress1_tready(eg_tready[1]),
    .egress2_tdata(eg_tdata[2]),
    .egress2_tkeep(eg_tkeep[2]),
    .egress2_tlast(eg_tlast[2]),
    .egress2_tuser(eg_tuser[2]),
    .egress2_tvalid(eg_tvalid[2]),
    .egress2_tready(eg_tready[2]),
    .egress3_tdata(eg_tdata[3]),
    .egress3_tkeep(eg_tkeep[3]),
    .egress3_tlast(eg_tlast[3]),
    .egress3_tuser(eg_tuser[3]),
    .egress3_tvalid(eg_tvalid[3]),
    .egress3_tready(eg_tready[3]),
    .seal_req0_tdata(req_tdata[0]),
    .seal_req0_tkeep(req_tkeep[0]),
    .seal_req0_tlast(req_tlast[0]),
    .seal_req0_tuser(req_tuser[0]),
    .seal_req0_tvalid(req_tvalid[0]),
    .seal_req0_tready(req_tready[0]),
    .seal_rsp0_tdata(rsp_tdata[0]),
    .seal_rsp0_tkeep(rsp_tkeep[0]),
    .seal_rsp0_tlast(rsp_tlast[0]),
    .seal_rsp0_tuser(rsp_tuser[0]),
    .seal_rsp0_tvalid(rsp_tvalid[0]),
    .seal_rsp0_tready(rsp_tready[0]),
    .seal_req1_tdata(req_tdata[1]),
    .seal_req1_tkeep(req_tkeep[1]),
    .seal_req1_tlast(req_tlast[1]),
    .seal_req1_tuser(req_tuser[1]),
    .seal_req1_tvalid(req_tvalid[1]),
    .seal_req1_tready(req_tready[1]),
    .seal_rsp1_tdata(rsp_tdata[1]),
    .seal_rsp1_tkeep(rsp_tkeep[1]),
    .seal_rsp1_tlast(rsp_tlast[1]),
    .seal_rsp1_tuser(rsp_tuser[1]),
    .seal_rsp1_tvalid(rsp_tvalid[1]),
    .seal_rsp1_tready(rsp_tready[1]),
    .seal_req2_tdata(req_tdata[2]),
    .seal_req2_tkeep(req_tkeep[2]),
    .seal_req2_tlast(req_tlast[2]),
    .seal_req2_tuser(req_tuser[2]),
    .seal_req2_tvalid(req_tvalid[2]),
    .seal_req2_tready(req_tready[2]),
    .seal_rsp2_tdata(rsp_tdata[2]),
    .seal_rsp2_tkeep(rsp_tkeep[2]),
    .seal_rsp2_tlast(rsp_tlast[2]),
    .seal_rsp2_tuser(rsp_tuser[2]),
    .seal_rsp2_tvalid(rsp_tvalid[2]),
    .seal_rsp2_tready(rsp_tready[2]),
    .seal_req3_tdata(req_tdata[3]),
    .seal_req3_tkeep(req_tkeep[3]),
    .seal_req3_tlast(req_tlast[3]),
    .seal_req3_tuser(req_tuser[3]),
    .seal_req3_tvalid(req_tvalid[3]),
    .seal_req3_tready(req_tready[3]),
    .seal_rsp3_tdata(rsp_tdata[3]),
    .seal_rsp3_tkeep(rsp_tkeep[3]),
    .seal_rsp3_tlast(rsp_tlast[3]),
    .seal_rsp3_tuser(rsp_tuser[3]),
    .seal_rsp3_tvalid(rsp_tvalid[3]),
    .seal_rsp3_tready(rsp_tready[3]),
    .ack_tdata(ack_tdata),
    .ack_tkeep(ack_tkeep),
    .ack_tlast(ack_tlast),
    .ack_tuser(ack_tuser),
    .ack_tvalid(ack_tvalid),
    .ack_tready(ack_tready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Core cycles, counted on the clock that the partners see
  longint cycle = 0;

  always @(posedge core_clk_out) cycle <= cycle + 1;

  logic stream_quiet;

  assign stream_quiet = !core_rst_out_n || flush || !checks_on;

  // Stream partners
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    qrr_tb_replay #(.LANE(l)) u_replay (
      .clk(core_clk_out),
      .rst_n(core_rst_out_n),
      .cycle(cycle),
      .tdata(in_tdata[l]),
      .tkeep(in_tkeep[l]),
      .tlast(in_tlast[l]),
      .tuser(in_tuser[l]),
      .tvalid(in_tvalid[l]),
      .tready(in_tready[l])
    );

    qrr_tb_aead #(.LANE(l)) u_aead (
      .clk(core_clk_out),
      .rst_n(core_rst_out_n),
      .cycle(cycle),
      .req_tdata(req_tdata[l]),
      .req_tkeep(req_tkeep[l]),
      .req_tlast(req_tlast[l]),
      .req_tuser(req_tuser[l]),
      .req_tvalid(req_tvalid[l]),
      .req_tready(req_tready[l]),
      .rsp_tdata(rsp_tdata[l]),
      .rsp_tkeep(rsp_tkeep[l]),
      .rsp_tlast(rsp_tlast[l]),
      .rsp_tuser(rsp_tuser[l]),
      .rsp_tvalid(rsp_tvalid[l]),
      .rsp_tready(rsp_tready[l])
    );

    qrr_tb_lane_monitor #(.LANE(l)) u_monitor (
      .clk(core_clk_out),
      .rst_n(core_rst_out_n),
      .quiet(stream_quiet),
      .cycle(cycle),
      .seal_tdata(req_tdata[l]),
      .seal_tkeep(req_tkeep[l]),
      .seal_tlast(req_tlast[l]),
      .seal_tuser(req_tuser[l]),
      .seal_tvalid(req_tvalid[l]),
      .seal_tready(req_tready[l]),
      .egress_tdata(eg_tdata[l]),
      .egress_tkeep(eg_tkeep[l]),
      .egress_tlast(eg_tlast[l]),
      .egress_tuser(eg_tuser[l]),
      .egress_tvalid(eg_tvalid[l]),
      .egress_tready(eg_tready[l])
    );
  end

  qrr_tb_mac u_mac (
    .clk(core_clk_out),
    .rst_n(core_rst_out_n),
    .cycle(cycle),
    .tvalid(eg_tvalid),
    .tlast(eg_tlast),
    .tuser(eg_tuser),
    .tready(eg_tready)
  );

  qrr_tb_ack_source u_ack (
    .clk(core_clk_out),
    .rst_n(core_rst_out_n),
    .cycle(cycle),
    .tdata(ack_tdata),
    .tkeep(ack_tkeep),
    .tlast(ack_tlast),
    .tuser(ack_tuser),
    .tvalid(ack_tvalid),
    .tready(ack_tready)
  );

  qrr_tb_reg_master u_reg (
    .reg_clk(reg_clk),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Port rules in reset, and the core clock while the core runs
  logic core_rst_sampled = 0;
  logic reg_rst_sampled = 0;
  bit expect_core_reset = 1;
  int core_reset_falls = 0;
  int ready_in_reset_reports = 0;
  int core_low_cycles = 0;
  real expected_core_period = 0.0;
  real last_core_edge = -1.0;
  real core_period;
  int core_edges = 0;

  // From a random start the core hold can be low from power-up on. The reset synchronizers then see no falling
  // edge, and the RTL's asynchronous reset acts only on one, so they clear on the first core clock edge instead of
  // at once. A flop held in reset in silicon needs no edge, so the readies are judged from the fourth edge on.
  always @(posedge core_clk_out) begin
    if (core_edges < 4) core_edges++;
    if (checks_on && core_edges >= 4 && !core_rst_out_n && !core_rst_sampled && ready_in_reset_reports < 4) begin
      for (int l = 0; l < LANES; l++) begin
        if (in_tready[l] !== 1'b0 || rsp_tready[l] !== 1'b0) begin
          ready_in_reset_reports++;
          fail($sformatf("lane %0d: ingress tready %b, seal_rsp tready %b while core_rst_out_n is low", l, in_tready[l],
                         rsp_tready[l]));
        end
        // Output flops take their synchronous reset within a few edges of the assertion
        if (core_low_cycles >= 4 && (eg_tvalid[l] !== 1'b0 || req_tvalid[l] !== 1'b0)) begin
          ready_in_reset_reports++;
          fail($sformatf("lane %0d: egress tvalid %b, seal_req tvalid %b while core_rst_out_n is low", l, eg_tvalid[l],
                         req_tvalid[l]));
        end
      end
      if (ack_tready !== 1'b0) begin
        ready_in_reset_reports++;
        fail("ack_tready high while core_rst_out_n is low");
      end
    end
    core_low_cycles = core_rst_out_n ? 0 : core_low_cycles + 1;
    core_period = $realtime - last_core_edge;
    if (checks_on && core_rst_out_n && core_rst_sampled && !flush && last_core_edge >= 0 && expected_core_period > 0
        && (core_period > expected_core_period * 1.01 || core_period < expected_core_period * 0.99))
      fail($sformatf("core_clk_out period %.4f ns while the core runs, expected %.4f ns", core_period,
                     expected_core_period));
    last_core_edge = $realtime;
    core_rst_sampled <= core_rst_out_n;
  end

  always @(negedge core_rst_out_n) begin
    core_reset_falls++;
    if (checks_on && !expect_core_reset)
      fail("core_rst_out_n fell with no core reset, rst_ref_n assertion or PLL_CONFIG change");
  end

  always @(posedge reg_clk) begin
    if (checks_on && !rst_reg_n && !reg_rst_sampled && reg_ack !== 1'b0) fail("reg_ack high while rst_reg_n is asserted");
    reg_rst_sampled <= rst_reg_n;
  end

  // Core hold against the PLL's lock
  // The hold follows a loss of lock through the two-stage lock synchronizer
  // and the run permission register, so the core can still see three
  // ref_clk edges of an unlocked clock. The model stops its clock at once.
  localparam int LOCK_STEADY_CYCLES = 4;
  localparam int LOCK_HOLD_EDGES = 3;
  real lock_fell_at = -1.0;
  real lock_rose_at = -1.0;
  real ref_reset_ended_at = -1.0;
  bit lock_drop_expected = 0;
  bit unheld_reported = 0;

  always @(qrr_tb_pll_pkg::pll_locked) begin
    if (qrr_tb_pll_pkg::pll_locked) begin
      lock_rose_at = $realtime;
    end else begin
      lock_fell_at = $realtime;
      if (checks_on && !lock_drop_expected && core_rst_out_n !== 1'b0)
        fail("PLL lost lock after its pins moved while core_rst_out_n was high");
      lock_drop_expected = 0;
    end
  end

  always @(posedge rst_ref_n) ref_reset_ended_at = $realtime;

  always @(posedge ref_clk) begin
    if (checks_on && !qrr_tb_pll_pkg::pll_locked && lock_fell_at >= 0.0 && core_rst_out_n === 1'b1 && !unheld_reported
        && $realtime - lock_fell_at > LOCK_HOLD_EDGES * ref_period + 1.0) begin
      unheld_reported = 1;
      fail($sformatf("core_rst_out_n still high %.1f ns after the PLL lost lock", $realtime - lock_fell_at));
    end
  end

  always @(posedge core_rst_out_n) begin
    if (checks_on && !qrr_tb_pll_pkg::pll_locked) fail("core_rst_out_n rose while the PLL is out of lock");
    else if (checks_on && $realtime - lock_rose_at < LOCK_STEADY_CYCLES * ref_period)
      fail($sformatf("core_rst_out_n rose %.1f ns after the PLL locked, under four ref_clk cycles",
                     $realtime - lock_rose_at));
    if (checks_on && ref_reset_ended_at >= 0.0 && $realtime - ref_reset_ended_at < LOCK_STEADY_CYCLES * ref_period)
      fail($sformatf("core_rst_out_n rose %.1f ns after rst_ref_n ended, under four ref_clk cycles",
                     $realtime - ref_reset_ended_at));
  end

  // Four-phase register handshake
  logic reg_quiet;

  assign reg_quiet = !rst_reg_n || !checks_on;

  reg_ack_follows_req: assert property (@(posedge reg_clk) disable iff (reg_quiet) $rose(reg_ack) |-> $past(reg_req))
    else fail("reg_ack rose without reg_req");

  reg_ack_held: assert property (@(posedge reg_clk) disable iff (reg_quiet) $fell(reg_ack) |-> !$past(reg_req))
    else fail("reg_ack fell while reg_req was high");

  reg_data_stable: assert property (@(posedge reg_clk) disable iff (reg_quiet)
    reg_ack && $past(reg_ack) && $past(reg_req) |-> $stable(reg_rdata))
    else fail("reg_rdata changed while reg_ack was high");

  // Sleep entry per lane: seal_rsp tready falls when the lane drops its readies
  longint last_egress_cycle [LANES];
  longint ready_fall_cycle [LANES];
  int ready_rises [LANES];
  logic rsp_ready_before [LANES];

  always @(posedge core_clk_out) begin
    for (int l = 0; l < LANES; l++) begin
      if (eg_tvalid[l] && eg_tready[l]) last_egress_cycle[l] = cycle;
      if (rsp_ready_before[l] === 1'b1 && rsp_tready[l] === 1'b0) ready_fall_cycle[l] = cycle;
      if (rsp_ready_before[l] === 1'b0 && rsp_tready[l] === 1'b1) ready_rises[l]++;
      rsp_ready_before[l] = rsp_tready[l];
    end
  end

  // Traffic counts for the figures
  longint egress_done = 0;
  longint ingress_valid_cycles [LANES];
  longint ingress_beats [LANES];

  always @(posedge core_clk_out) begin
    if (core_rst_out_n && !flush) begin
      for (int l = 0; l < LANES; l++) begin
        if (eg_tvalid[l] && eg_tready[l] && eg_tlast[l] && !eg_tuser[l][EU_DROP]) egress_done++;
        if (in_tvalid[l]) ingress_valid_cycles[l]++;
        if (in_tvalid[l] && in_tready[l]) ingress_beats[l]++;
      end
    end
  end

  // Run control
  string test_name = "workload";
  int unsigned seed = 1;
  real watchdog_ns = 400000.0;
  logic [31:0] capability_word = '0;
  int cycles_per_round = 1;
  logic [31:0] pll_config = PLL_CONFIG_RESET;
  int active [$];
  longint ack_then_packet_gap = -1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk_out);
  endtask

  function automatic real pll_period(input logic [31:0] config_word);
    return ref_period * real'(config_word[11:8]) / real'(config_word[6:0]);
  endfunction

  task automatic poll_core_running(input real limit_ns, input string cause);
    real start = $realtime;
    while (core_rst_out_n !== 1'b1 && $realtime - start < limit_ns) #5;
    if (core_rst_out_n !== 1'b1) fail($sformatf("core_rst_out_n still low %.0f ns after %s", limit_ns, cause));
  endtask

  task automatic wait_for_core_reset(input int falls_before, input real limit_ns, input string cause);
    real start = $realtime;
    while (core_reset_falls == falls_before && core_rst_out_n !== 1'b0 && $realtime - start < limit_ns) #1;
    if (core_reset_falls == falls_before && core_rst_out_n !== 1'b0)
      fail($sformatf("core_rst_out_n did not show a core reset within %.0f ns of %s", limit_ns, cause));
  endtask

  task automatic wait_table_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      u_reg.read(STATUS, status);
      polls++;
    end while ((!status[0] || !status[2]) && polls < 200);
    if (!status[0] || !status[2]) fail($sformatf("STATUS %h: PLL locked and table ready not both set", status));
  endtask

  // After a core reset the partners restart at sequence 0 and software sets the table up again
  task automatic core_comes_up(input string cause);
    poll_core_running(200000.0, cause);
    wait_cycles(2);
    reset_session();
    active.delete();
    expect_core_reset = 0;
    flush = 0;
    wait_table_ready();
  endtask

  task automatic check_capability();
    u_reg.read(CAPABILITY, capability_word);
    cycles_per_round = capability_word[3:0];
    if (capability_word[7:4] != 4'd4 || capability_word[11:8] != 4'd4 || capability_word[31:16] != 16'h0001)
      fail($sformatf("CAPABILITY %h: expected 4 lanes, 4 banks, version 0x0001", capability_word));
    if (cycles_per_round < 1 || cycles_per_round > 2) begin
      fail($sformatf("CAPABILITY %h: AES cycles per round %0d outside 1 to 2", capability_word, cycles_per_round));
      cycles_per_round = 1;
    end
  endtask

  task automatic bring_up();
    flush = 1;
    expect_core_reset = 1;
    #1;
    test_mode = 0;
    rst_core_n = 0;
    rst_ref_n = 0;
    rst_reg_n = 0;
    #(RESET_MIN);
    checks_on = 1;
    rst_ref_n = 1;
    rst_reg_n = 1;
    rst_core_n = 1;
    pll_config = PLL_CONFIG_RESET;
    expected_core_period = pll_period(pll_config);
    core_comes_up("power-up reset");
    check_capability();
    u_reg.expect_read(CONTROL, 32'h1f, 32'h1f, "CONTROL");
    u_reg.expect_read(PLL_CONFIG, PLL_CONFIG_RESET, 32'h0f7f, "PLL_CONFIG");
  endtask

  // Each reset alone at its minimum length, in random order, from whatever state the block powered up in. Checks
  // start once every domain has been reset.
  task automatic bring_up_one_by_one();
    int order [3] = '{0, 1, 2};
    test_mode = 0;
    flush = 1;
    expect_core_reset = 1;
    for (int k = 2; k > 0; k--) begin
      int other = random_range(0, k);
      int held = order[k];
      order[k] = order[other];
      order[other] = held;
    end
    for (int k = 0; k < 3; k++) begin
      #(real'(random_range(100, 4000)) / 100.0);
      if (order[k] == 0) rst_core_n = 0;
      else if (order[k] == 1) rst_ref_n = 0;
      else rst_reg_n = 0;
      #(RESET_MIN);
      rst_core_n = 1;
      rst_ref_n = 1;
      rst_reg_n = 1;
    end
    $display("qrr_tb: power-up resets one at a time: %s, %s, %s", reset_name(order[0]), reset_name(order[1]),
             reset_name(order[2]));

    // A core hold that is low from power-up on gives the reset synchronizers no falling edge, and the RTL's
    // asynchronous reset acts only on one, so they clear on the first core clock edges after the PLL locks.
    // A flop held in reset in silicon needs no edge, so checks start after four of them.
    repeat (4) @(posedge core_clk_out);
    checks_on = 1;
    pll_config = PLL_CONFIG_RESET;
    expected_core_period = pll_period(pll_config);
    core_comes_up("power-up resets one at a time");
    clear_lock_lost();
    check_capability();
    u_reg.expect_read(CONTROL, 32'h1f, 32'h1f, "CONTROL");
    u_reg.expect_read(PLL_CONFIG, PLL_CONFIG_RESET, 32'h0f7f, "PLL_CONFIG");
  endtask

  function automatic string reset_name(input int kind);
    return (kind == 0) ? "rst_core_n" : (kind == 1) ? "rst_ref_n" : "rst_reg_n";
  endfunction

  task automatic quiet_partners();
    cfg_ingress_gap_pct = 0;
    cfg_aead_latency_min = 4;
    cfg_aead_latency_max = 12;
    cfg_aead_stall_pct = 0;
    cfg_mac_stall_pct = 0;
    cfg_ack_pct = 50;
    cfg_ack_gap_pct = 0;
    cfg_bad_tag_pct = 0;
    cfg_mac_packets = 8;
    cfg_aead_cut_through = 0;
  endtask

  task automatic busy_partners();
    cfg_ingress_gap_pct = 15;
    cfg_aead_latency_min = 2;
    cfg_aead_latency_max = 40;
    cfg_aead_stall_pct = 20;
    cfg_mac_stall_pct = 25;
    cfg_ack_pct = 40;
    cfg_ack_gap_pct = 20;
    cfg_bad_tag_pct = 0;
    cfg_mac_packets = 4;
    cfg_aead_cut_through = 0;
  endtask

  // AEAD engine returning sealed beats while the lane still sends the request
  task automatic cut_through_partners();
    cfg_aead_cut_through = 1;
    cfg_aead_latency_min = 1;
    cfg_aead_latency_max = 3;
  endtask

  task automatic expect_cut_through();
    if (cut_through_beats == 0) fail("bench: no sealed beat left the AEAD engine before its request had ended");
    $display("qrr_tb: %0d sealed beats returned while their request was still arriving", cut_through_beats);
  endtask

  // Connection table through the staging registers
  function automatic static_state_t random_state(input int dcid_length);
    static_state_t state;
    state.dcid = {random32(), random32(), random32(), random32(), random32()};
    state.dcid_length = 5'(dcid_length);
    state.key = {random32(), random32(), random32(), random32()};
    return state;
  endfunction

  function automatic int unused_connection(input int bank);
    int c;
    do c = 4 * random_range(0, 255) + bank;
    while (connections[c].valid || versions[c].size() > 0);
    return c;
  endfunction

  task automatic setup_connection(input int c, input int dcid_length, input longint unsigned pn,
                                  input longint unsigned largest, input bit acked);
    static_state_t state = random_state(dcid_length);
    bit refused;
    real issued;
    real done;
    u_reg.stage(state, 1, acked, pn, largest);
    u_reg.command(CMD_INIT, c, refused, issued, done);
    if (refused) fail($sformatf("initialize of invalid connection %0d refused", c));
    else table_initialized(c, state, pn, largest, acked, issued, done);
    active.push_back(c);
  endtask

  task automatic setup_random_connections(input int count);
    for (int i = 0; i < count; i++) begin
      int c = unused_connection(i % BANKS);
      longint unsigned pn = chance(25) ? 0 : random_range(1, 60000);
      bit acked = pn > 0 && chance(60);
      longint unsigned largest = acked ? pn - random_range(1, pn > 3000 ? 3000 : int'(pn)) : 0;
      setup_connection(c, random_range(0, 20), pn, largest, acked);
    end
  endtask

  task automatic check_connection(input int c);
    logic [31:0] flags;
    logic [159:0] dcid;
    logic [127:0] key;
    longint unsigned pn;
    longint unsigned largest;
    bit refused;
    real issued;
    real done;
    static_state_t state = current_state(c);
    u_reg.command(CMD_READ, c, refused, issued, done);
    u_reg.read_staging(flags, dcid, key, pn, largest);
    if (flags[8] !== connections[c].valid)
      fail($sformatf("table read of connection %0d: valid %b, expected %b", c, flags[8], connections[c].valid));
    if (!connections[c].valid) return;
    if (flags[4:0] !== state.dcid_length || flags[9] !== connections[c].error || flags[10] !== connections[c].acked)
      fail($sformatf("table read of connection %0d: flags %h, expected dcid length %0d, error %b, acknowledged %b", c,
                     flags, state.dcid_length, connections[c].error, connections[c].acked));
    if (dcid !== state.dcid || key !== state.key)
      fail($sformatf("table read of connection %0d: DCID or key differs from what was written", c));
    if (!connections[c].error && (pn > connections[c].next_pn || pn + connections[c].broken < connections[c].next_pn))
      fail($sformatf("table read of connection %0d: next packet number %0d, expected %0d%s", c, pn,
                     connections[c].next_pn,
                     connections[c].broken > 0 ? $sformatf(" or up to %0d less", connections[c].broken) : ""));
    if (largest !== connections[c].largest)
      fail($sformatf("table read of connection %0d: largest acknowledged %0d, expected %0d", c, largest,
                     connections[c].largest));
  endtask

  task automatic check_counters();
    wait_cycles(64);
    for (int l = 0; l < LANES; l++) begin
      u_reg.expect_read(PKT_COUNT + 16'(4 * l), expected_packets[l], '1, $sformatf("PKT_COUNT%0d", l));
      u_reg.expect_read(DROP_COUNT + 16'(4 * l), expected_drops[l], '1, $sformatf("DROP_COUNT%0d", l));
    end
    u_reg.expect_read(TAG_DROP_COUNT, expected_tag_drops, '1, "TAG_DROP_COUNT");
    u_reg.expect_read(ACK_IGNORED_COUNT, expected_acks_ignored, '1, "ACK_IGNORED_COUNT");
    u_reg.expect_read(ACK_COUNT, expected_acks_applied, '1, "ACK_COUNT");
  endtask

  // Replay engine: packets dealt in sequence order, to the emptiest lane unless one is named
  localparam int LANE_QUEUE_LIMIT = 3;

  task automatic deal(input int c, input int lane, input int max_beats, input int payload_min, input int payload_max,
                      input int old_dcid, input int old_pn, input longint not_before);
    packet_t p;
    int chosen = lane;
    int old_dcid_length = (old_dcid >= 0) ? old_dcid : random_range(0, 20);
    int old_pn_length = (old_pn > 0) ? old_pn : random_range(1, 4);
    int new_header = 1 + (connections[c].valid ? int'(current_state(c).dcid_length) : 0) + 4;
    int old_header = 1 + old_dcid_length + old_pn_length;
    int limit = 16 * max_beats - 16 - ((old_header > new_header) ? old_header : new_header);
    int low;
    int high;
    while (chosen < 0) begin
      int fewest = LANE_QUEUE_LIMIT;
      int start = random_range(0, LANES - 1);
      for (int k = 0; k < LANES; k++) begin
        int l = (start + k) % LANES;
        if (lane_send[l].size() < fewest) begin
          fewest = lane_send[l].size();
          chosen = l;
        end
      end
      if (chosen < 0) begin
        @(posedge core_clk_out);
        if (flush) return;
      end
    end
    while (lane_send[chosen].size() >= LANE_QUEUE_LIMIT) begin
      @(posedge core_clk_out);
      if (flush) return;
    end
    if (limit > 255) limit = 255;
    high = (payload_max < limit) ? payload_max : limit;
    low = (payload_min < high) ? payload_min : high;
    if (low < 1 || high < 1) fail($sformatf("bench: no payload fits %0d beats", max_beats));
    p = '{default: 0};
    p.lane = chosen;
    p.connection = c;
    p.first_byte = 8'h40 | 8'(random_range(0, 63));
    p.old_dcid_length = old_dcid_length;
    p.old_pn_length = old_pn_length;
    p.payload_length = random_range(low, high);
    p.salt = {random32(), random32()};
    p.not_before = not_before;
    if (packets.size() >= 65536) fail("bench: more than 65536 packets in one session");
    packets.push_back(p);
    lane_send[chosen].push_back(packets.size() - 1);
  endtask

  task automatic traffic(input int count, input int max_beats);
    for (int i = 0; i < count && !flush; i++)
      deal(active[random_range(0, active.size() - 1)], -1, max_beats, 1, 255, -1, -1, 0);
  endtask

  // Dealt in turn, as a replay engine that keeps every lane busy does. Dealing to the emptiest lane instead
  // couples the lanes through the sequence-ordered grants and lowers the packet rate.
  task automatic traffic_in_turn(input int count, input int max_beats);
    for (int i = 0; i < count && !flush; i++)
      deal(active[random_range(0, active.size() - 1)], packets.size() % LANES, max_beats, 1, 255, -1, -1, 0);
  endtask

  task automatic drain(input int limit_cycles);
    int waited = 0;
    while ((delivered_count < packets.size() || ack_queue.size() > 0 || u_ack.sending) && waited < limit_cycles) begin
      @(posedge core_clk_out);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("traffic did not drain in %0d cycles: %0d of %0d packets delivered, %0d entered, %0d ACKs waiting",
                     limit_cycles, delivered_count, packets.size(), entered_count, ack_queue.size()));
  endtask

  task automatic send_ack(input int c, input logic [7:0] frame_type, input longint unsigned value, input bit one_beat);
    ack_frame_t frame = make_ack(c, frame_type, value);
    if (one_beat) begin
      frame.varint_length = varint_length(value);
      frame.length = 1 + frame.varint_length + 3;
      if (frame.length > 8) frame.length = 8;
    end
    ack_queue.push_back(frame);
  endtask

  task automatic wait_acks_sent();
    int waited = 0;
    while ((ack_queue.size() > 0 || u_ack.sending) && waited < 5000) begin
      @(posedge core_clk_out);
      waited++;
    end
    if (waited >= 5000) fail("ACK source: frames not accepted in 5000 cycles");
  endtask

  // An ACK that turns a 2-byte encoding into 1 byte, then a packet whose first beat is offered exactly 7 cycles later
  task automatic ack_then_packet(input int c, input int lane);
    int id;
    int frames = u_ack.frames_sent;
    longint unsigned value = connections[c].next_pn - 1;
    if (pn_length(connections[c].next_pn, connections[c].acked, connections[c].largest) < 2)
      fail("bench: ack_then_packet needs a connection with a 2-byte encoding");
    send_ack(c, 8'h02, value, 1);
    while (u_ack.frames_sent == frames) @(posedge core_clk_out);
    id = packets.size();
    deal(c, lane, 3, 1, 12, -1, -1, last_ack_accept_cycle + ACK_VISIBLE_CYCLES);
    drain(4000);
    ack_then_packet_gap = packets[id].in_cycle - last_ack_accept_cycle;
    if (packets[id].pn_length != 1)
      fail($sformatf("conn %0d: packet %0d cycles after the ACK's final beat encoded in %0d bytes, expected 1", c,
                     ack_then_packet_gap, packets[id].pn_length));
    $display("qrr_tb: ACK to packet on lane %0d: first beat %0d cycles after the ACK, encoded in %0d byte", lane,
             ack_then_packet_gap, packets[id].pn_length);
  endtask

  task automatic expect_asleep(input string when);
    logic [31:0] status;
    u_reg.read(STATUS, status);
    if (status[8:4] !== 5'h1f) fail($sformatf("STATUS %h %s: lanes asleep %b, table asleep %b, expected all asleep", status,
                                              when, status[7:4], status[8]));
  endtask

  // Window over egress completions, in lane-cycles per packet
  task automatic measure_interval(input int first, input int last, output real interval);
    longint start_cycle;
    longint start_done;
    while (egress_done < first) @(posedge core_clk_out);
    start_cycle = cycle;
    start_done = egress_done;
    while (egress_done < last) @(posedge core_clk_out);
    interval = real'(cycle - start_cycle) * LANES / real'(egress_done - start_done);
  endtask

  task automatic run_workload();
    real interval;
    quiet_partners();
    setup_random_connections(24);
    fork
      traffic_in_turn(4 * 8200 + 100, 12);
    join_none
    // packet_interval_cycles is lane-cycles per packet: core cycles times 4 lanes over the packets that left
    measure_interval(500, 3500, interval);
    drain(200000);
    check_counters();
    $display("FIGURE packet_interval_cycles %.3f", interval);
    $display("FIGURE aes_rounds_per_cycle %.3f", 1.0 / real'(cycles_per_round));
  endtask

  task automatic run_idle();
    logic [31:0] status;
    quiet_partners();
    setup_random_connections(8);
    traffic(64, 12);
    drain(20000);
    check_counters();
    wait_cycles(100);
    expect_asleep("before the quiet window");

    // Every lane is put to sleep the same number of cycles after its last egress beat, and no earlier than 16
    for (int l = 0; l < LANES; l++) begin
      longint delay = ready_fall_cycle[l] - last_egress_cycle[l];
      $display("qrr_tb: lane %0d: seal_rsp tready fell %0d cycles after its last egress beat", l, delay);
      if (delay < 16 || delay != ready_fall_cycle[0] - last_egress_cycle[0])
        fail($sformatf("lane %0d went to sleep %0d cycles after its last egress beat, lane 0 after %0d", l, delay,
                       ready_fall_cycle[0] - last_egress_cycle[0]));
      ready_rises[l] = 0;
    end
    $display("FIGURE idle_start_ns %.1f", $realtime);
    #20000;
    $display("FIGURE idle_end_ns %.1f", $realtime);
    expect_asleep("after the quiet window");
    for (int l = 0; l < LANES; l++)
      if (ready_rises[l] != 0) fail($sformatf("lane %0d woke %0d times in the quiet window", l, ready_rises[l]));
    traffic(16, 12);
    drain(20000);
    check_counters();

    // Nothing is put to sleep while sleep is disabled
    u_reg.write(CONTROL, 32'h0f);
    traffic(16, 12);
    drain(20000);
    wait_cycles(100);
    u_reg.read(STATUS, status);
    if (status[8:4] !== 5'h00) fail($sformatf("STATUS %h: a partition asleep with sleep disabled", status));
    u_reg.write(CONTROL, 32'h1f);
    wait_cycles(100);
    expect_asleep("with sleep enabled again");
    check_counters();
  endtask

  // Two operations on one connection in adjacent cycles, for every pair of lane request and ACK. Two packets
  // enter two lanes in the same cycle, and two one-beat ACKs follow each other k cycles from them. The second
  // ACK is the smaller one, so largest acknowledged shows whether the maximum was kept.
  task automatic operation_pairs(input int c);
    cfg_ack_pct = 0;
    for (int k = -10; k <= 10; k++) begin
      longint unsigned next = connections[c].next_pn;
      longint start = cycle + 30;
      int lane = (k + 10) % LANES;
      deal(c, lane, 3, 1, 12, -1, -1, start);
      deal(c, (lane + 1) % LANES, 3, 1, 12, -1, -1, start);
      send_ack(c, 8'h02, next - 1, 1);
      ack_queue[ack_queue.size() - 1].not_before = start + k;
      send_ack(c, 8'h03, next - 2, 1);
      ack_queue[ack_queue.size() - 1].not_before = start + k;
      drain(4000);
    end
    check_connection(c);
  endtask

  // Eight connections of one bank, so that misses meet the other entries in flight and replace clean ones
  task automatic bank_misses();
    int bank = random_range(0, BANKS - 1);
    int crowd [$];
    cfg_ack_pct = 100;
    for (int i = 0; i < 8; i++) begin
      int c = unused_connection(bank);
      setup_connection(c, random_range(0, 20), random_range(0, 60000), 0, 0);
      crowd.push_back(c);
    end
    for (int i = 0; i < 240; i++)
      deal(crowd[(i + random_range(0, 1)) % crowd.size()], i % LANES, 3, 1, 30, -1, -1, 0);
    drain(40000);
    foreach (crowd[i]) check_connection(crowd[i]);
    check_counters();
  endtask

  // Six connections in each bank read twice in turn, so that the second pass misses in the buffer again. A read
  // changes nothing, neither in the live word nor in the DCID and key, whatever the staging registers hold.
  task automatic reads_in_every_bank();
    int crowd [$];
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 6; i++) begin
        int c = unused_connection(b);
        longint unsigned pn = random_range(1000, 60000);
        setup_connection(c, random_range(0, 20), pn, pn - random_range(1, 999), 1);
        void'(active.pop_back());
        crowd.push_back(c);
      end
    for (int pass = 0; pass < 2; pass++)
      foreach (crowd[i]) check_connection(crowd[i]);
  endtask

  task automatic run_one_connection();
    real interval;
    real goal = 2.0 + 10.0 * real'(cycles_per_round);
    int c;
    quiet_partners();
    cfg_ack_pct = 100;
    c = unused_connection(random_range(0, BANKS - 1));
    setup_connection(c, random_range(0, 20), 0, 0, 0);
    fork
      traffic_in_turn(2000, 12);
    join_none
    measure_interval(300, 1700, interval);
    drain(40000);
    $display("FIGURE one_connection_interval_cycles %.3f", interval);
    if (interval > goal)
      fail($sformatf("one connection with one ACK per packet: %.2f lane-cycles per packet, target %.1f", interval, goal));
    check_counters();
    check_connection(c);
    operation_pairs(c);
    check_counters();
    bank_misses();
    reads_in_every_bank();
  endtask

  task automatic run_long_packets();
    real ratio;
    longint beats_start;
    longint valid_start;
    longint beats_end = 0;
    longint valid_end = 0;
    quiet_partners();
    cut_through_partners();
    cfg_ack_pct = 0;
    // Two-byte packet numbers throughout, so that old and new headers are equally long
    for (int i = 0; i < 8; i++) setup_connection(unused_connection(i % BANKS), random_range(0, 20), 10000, 9000, 1);
    fork
      for (int round = 0; round < 120 && !flush; round++) begin
        int beats = random_range(12, 18);
        for (int l = 0; l < LANES; l++) begin
          int c = active[random_range(0, active.size() - 1)];
          int header = 3 + current_state(c).dcid_length;
          int payload = 16 * beats - header - 16 - random_range(0, 15);
          deal(c, l, 18, payload, payload, current_state(c).dcid_length, 2, 0);
        end
      end
    join_none
    while (entered_count < 40) @(posedge core_clk_out);
    beats_start = 0;
    valid_start = 0;
    for (int l = 0; l < LANES; l++) begin
      beats_start += ingress_beats[l];
      valid_start += ingress_valid_cycles[l];
    end
    while (entered_count < 400) @(posedge core_clk_out);
    for (int l = 0; l < LANES; l++) begin
      beats_end += ingress_beats[l];
      valid_end += ingress_valid_cycles[l];
    end
    ratio = real'(beats_end - beats_start) / real'(valid_end - valid_start);
    $display("FIGURE ingress_beats_per_cycle %.4f", ratio);
    if (ratio < 0.99) fail($sformatf("long packets: ingress took %.3f beats per offered cycle, expected one", ratio));
    drain(40000);
    check_counters();
    expect_cut_through();
    shrinking_headers();
    growing_headers();
  endtask

  // Lane 0 at full rate: low cycles of its ingress tready and seal_req tvalid while a rate case runs
  bit rate_watch = 0;
  longint ready_low_cycles [$];
  longint request_low_cycles [$];

  always @(posedge core_clk_out) begin
    if (rate_watch && !in_tready[0]) ready_low_cycles.push_back(cycle);
    if (rate_watch && !req_tvalid[0]) request_low_cycles.push_back(cycle);
  end

  function automatic int low_cycles_between(input longint low_cycles [$], input longint first, input longint last);
    int count = 0;
    foreach (low_cycles[k])
      if (low_cycles[k] >= first && low_cycles[k] < last) count++;
    return count;
  endfunction

  // Steady window of a rate case on lane 0, from packet first + 3 to the last: each packet must take its ingress
  // beat count or the mask engine's cycles, whichever is more, with tready low only for that difference and
  // seal_req tvalid low only where egress is shorter than ingress
  task automatic rate_window(input int first, input int count, input int in_beats, input int out_beats,
                             input string label);
    int settle = 3;
    int goal = 2 + 10 * cycles_per_round;
    int expected = (in_beats > goal) ? in_beats : goal;
    int intervals = count - 1 - settle;
    longint in_span;
    longint out_span;
    int ready_low;
    int request_low;
    in_span = packets[first + count - 1].in_cycle - packets[first + settle].in_cycle;
    out_span = packets[first + count - 1].seal_cycle - packets[first + settle].seal_cycle;
    ready_low = low_cycles_between(ready_low_cycles, packets[first + settle].in_cycle,
                                   packets[first + count - 1].in_cycle);
    request_low = low_cycles_between(request_low_cycles, packets[first + settle].seal_cycle,
                                     packets[first + count - 1].seal_cycle);
    $display("qrr_tb: lane 0, %s, %0d beats to %0d: %.2f cycles a packet, tready low %0d and seal_req tvalid low %0d cycles in %0d packets",
             label, in_beats, out_beats, real'(in_span) / intervals, ready_low, request_low, intervals);
    if (in_span != longint'(expected) * intervals || out_span != longint'(expected) * intervals)
      fail($sformatf("lane 0, %s: %0d ingress and %0d seal_req cycles for %0d packets, expected %0d a packet",
                     label, in_span, out_span, intervals, expected));
    if (ready_low != (expected - in_beats) * intervals)
      fail($sformatf("lane 0, %s: ingress tready low %0d cycles in %0d packets, expected %0d", label, ready_low,
                     intervals, (expected - in_beats) * intervals));
    if (request_low != (expected - out_beats) * intervals)
      fail($sformatf("lane 0, %s, leaving as %0d beats: seal_req tvalid low %0d cycles in %0d packets, expected %0d",
                     label, out_beats, request_low, intervals, (expected - out_beats) * intervals));
  endtask

  // Back-to-back packets on lane 0 alone, of one beat count in and one out, whose old DCID length may change
  // from even to odd packets
  task automatic rate_case(input int c, input int old_dcid, input int odd_dcid, input int old_pn, input int payload);
    int count = 16;
    int first = packets.size();
    int old_header = 1 + old_dcid + old_pn;
    int odd_header = 1 + odd_dcid + old_pn;
    int in_beats = (old_header + payload + 16 + 15) / 16;
    int new_header;
    int out_beats;
    ready_low_cycles.delete();
    request_low_cycles.delete();
    rate_watch = 1;
    fork
      for (int i = 0; i < count && !flush; i++)
        deal(c, 0, 19, payload, payload, (i % 2 == 0) ? old_dcid : odd_dcid, old_pn, 0);
    join_none
    while (packets.size() < first + count) @(posedge core_clk_out);
    drain(4000);
    rate_watch = 0;
    new_header = 1 + current_state(c).dcid_length + packets[first].pn_length;
    out_beats = (new_header + payload + 16 + 15) / 16;
    rate_window(first, count, in_beats, out_beats,
                $sformatf("%0d and %0d-byte headers to %0d bytes", old_header, odd_header, new_header));
  endtask

  // Back-to-back packets on lane 0 alone, each of the given beat count in and out, with captured and new header
  // lengths drawn at random from every pair that keeps that count
  task automatic rate_mix(input int choices [$], input int beats, input int count);
    int first = packets.size();
    ready_low_cycles.delete();
    request_low_cycles.delete();
    rate_watch = 1;
    fork
      for (int i = 0; i < count && !flush; i++) begin
        int c = choices[random_range(0, choices.size() - 1)];
        int new_header = 1 + current_state(c).dcid_length
                         + pn_length(connections[c].next_pn, connections[c].acked, connections[c].largest);
        int old_dcid;
        int old_pn;
        int old_header;
        int shorter;
        int longer;
        do begin
          old_dcid = random_range(0, 20);
          old_pn = random_range(1, 4);
          old_header = 1 + old_dcid + old_pn;
        end while (old_header - new_header > 15 || new_header - old_header > 15);
        shorter = (old_header < new_header) ? old_header : new_header;
        longer = (old_header > new_header) ? old_header : new_header;
        deal(c, 0, 19, 16 * beats - 31 - shorter, 16 * beats - 16 - longer, old_dcid, old_pn, 0);
      end
    join_none
    while (packets.size() < first + count) @(posedge core_clk_out);
    drain(4000);
    rate_watch = 0;
    for (int id = first; id < first + count; id++)
      if ((ingress_length(id) + 15) / 16 != beats
          || (rebuilt_length(id, current_state(packets[id].connection).dcid_length, packets[id].pn_length) + 15) / 16
             != beats)
        fail($sformatf("bench: mixed-header packet %0d is not %0d beats in and out", id, beats));
    rate_window(first, count, beats, beats, "random header lengths");
  endtask

  // Headers that shrink at the same beat count, each packet ending with a flush beat, shrinking and same-length
  // headers in turn, a header that shrinks by over 16 bytes (two input beats before the first output beat) and
  // loses a beat, and shrinking and growing headers mixed at one beat count
  task automatic shrinking_headers();
    int eight = unused_connection(0);
    int two = unused_connection(1);
    int twenty = unused_connection(2);
    int fourteen = unused_connection(3);
    quiet_partners();
    cfg_ack_pct = 0;
    cfg_aead_latency_min = 10;
    cfg_aead_latency_max = 10;
    u_reg.write(CONTROL, 32'h0f);
    setup_connection(eight, 8, 1000, 0, 0);
    setup_connection(two, 2, 1000, 0, 0);
    rate_case(eight, 9, 9, 4, 154);
    rate_case(eight, 7, 7, 4, 160);
    rate_case(eight, 9, 9, 3, 175);
    rate_case(eight, 9, 9, 4, 250);
    rate_case(eight, 9, 6, 4, 154);
    rate_case(two, 20, 20, 4, 146);

    // Shrinking and growing headers at one beat count, in turn and at random
    rate_case(eight, 9, 4, 4, 154);
    rate_case(eight, 4, 9, 4, 154);
    setup_connection(twenty, 20, 1000, 0, 0);
    setup_connection(fourteen, 14, 1000, 0, 0);
    rate_mix('{eight, two, twenty, fourteen}, 12, 40);
    u_reg.write(CONTROL, 32'h1f);
    check_counters();
  endtask

  // Cycles that a packet may take on lane 0: its ingress or seal_req beats, or the mask engine's cycles
  function automatic int packet_bound(input int id);
    int goal = 2 + 10 * cycles_per_round;
    int in_beats = (ingress_length(id) + 15) / 16;
    int out_beats = (rebuilt_length(id, current_state(packets[id].connection).dcid_length, packets[id].pn_length) + 15) / 16;
    int longest = (in_beats > out_beats) ? in_beats : out_beats;
    return (longest > goal) ? longest : goal;
  endfunction

  function automatic int header_growth(input int id);
    return 1 + current_state(packets[id].connection).dcid_length + packets[id].pn_length
           + padding_length(packets[id].pn_length, packets[id].payload_length) - ingress_header_length(id);
  endfunction

  // Ingress and seal_req first beats on lane 0 from packet first to packet last, held to the sum of the bounds of
  // the packets in between
  task automatic bounded_window(input int first, input int last, input int packets_per_step, input string label);
    longint in_span = packets[last].in_cycle - packets[first].in_cycle;
    longint out_span = packets[last].seal_cycle - packets[first].seal_cycle;
    int bound = 0;
    int steps = (last - first) / packets_per_step;
    string unit = (packets_per_step == 2) ? "pair" : "packet";
    for (int id = first; id < last; id++) bound += packet_bound(id);
    $display("qrr_tb: lane 0, %s: ingress %.2f and seal_req %.2f cycles a %s over %0d, bound %.2f",
             label, real'(in_span) / steps, real'(out_span) / steps, unit, steps, real'(bound) / steps);
    if (in_span > bound || out_span > bound)
      fail($sformatf("lane 0, %s: %0d ingress and %0d seal_req cycles from packet %0d to %0d, bound %0d", label,
                     in_span, out_span, first, last, bound));
  endtask

  // Pairs on lane 0 alone: a growing header, then a shrinking one
  task automatic rate_pair(input int grow_connection, input int grow_dcid, input int grow_pn, input int grow_payload,
                           input int shrink_connection, input int shrink_dcid, input int shrink_pn,
                           input int shrink_payload);
    int pairs = 10;
    int settle = 2;
    int first = packets.size();
    string label;
    fork
      for (int i = 0; i < pairs && !flush; i++) begin
        deal(grow_connection, 0, 19, grow_payload, grow_payload, grow_dcid, grow_pn, 0);
        deal(shrink_connection, 0, 19, shrink_payload, shrink_payload, shrink_dcid, shrink_pn, 0);
      end
    join_none
    while (packets.size() < first + 2 * pairs) @(posedge core_clk_out);
    drain(4000);
    label = $sformatf("%0d to %0d-byte headers, %0d beats to %0d, then %0d to %0d bytes, %0d beats to %0d",
                      ingress_header_length(first), ingress_header_length(first) + header_growth(first),
                      (ingress_length(first) + 15) / 16,
                      (rebuilt_length(first, current_state(grow_connection).dcid_length, packets[first].pn_length) + 15) / 16,
                      ingress_header_length(first + 1), ingress_header_length(first + 1) + header_growth(first + 1),
                      (ingress_length(first + 1) + 15) / 16,
                      (rebuilt_length(first + 1, current_state(shrink_connection).dcid_length,
                                      packets[first + 1].pn_length) + 15) / 16);
    if (header_growth(first) < 16 || header_growth(first + 1) >= 0)
      fail($sformatf("bench: pair %s does not grow by 16 bytes or more and then shrink", label));
    bounded_window(first + 2 * settle, first + 2 * pairs - 2, 2, label);
  endtask

  // Back-to-back packets on lane 0 alone of 12 to 19 beats, with captured header lengths drawn at random against
  // each connection's new header, two thirds of them at least 16 bytes shorter where the new header allows. Four
  // equal-length packets at each end give the window the same state at its first and last packet.
  task automatic rate_growth_mix(input int steady_connection, input int choices [$], input int count);
    int first = packets.size();
    int growing = 0;
    fork
      for (int i = 0; i < count && !flush; i++) begin
        int c = choices[random_range(0, choices.size() - 1)];
        int new_header = 1 + current_state(c).dcid_length
                         + pn_length(connections[c].next_pn, connections[c].acked, connections[c].largest);
        int old_dcid;
        int old_pn;
        int old_header;
        int shorter;
        bit grow = (new_header >= 18) && (random_range(0, 2) != 0);
        if (i < 4 || i >= count - 4) begin
          deal(steady_connection, 0, 19, 161, 161, 8, 2, 0);
          continue;
        end
        do begin
          old_dcid = random_range(0, 20);
          old_pn = random_range(1, 4);
          old_header = 1 + old_dcid + old_pn;
        end while (grow && new_header - old_header < 16);
        shorter = (old_header < new_header) ? old_header : new_header;
        deal(c, 0, 19, 161 - shorter, 255, old_dcid, old_pn, 0);
      end
    join_none
    while (packets.size() < first + count) @(posedge core_clk_out);
    drain(4000);
    for (int id = first + 3; id < first + count - 1; id++)
      if (header_growth(id) >= 16) growing++;
    $display("qrr_tb: lane 0, random header lengths: %0d of %0d packets grow by 16 bytes or more", growing,
             count - 4);
    if (growing < count / 6) fail($sformatf("bench: only %0d packets in the random mix grow by 16 bytes or more", growing));
    bounded_window(first + 3, first + count - 1, 1, "random header lengths with growth");
  endtask

  // Headers that grow by 16 bytes or more, each in turn with one that shrinks
  task automatic growing_headers();
    int long_four = unused_connection(0);
    int eight_two = unused_connection(1);
    int long_two = unused_connection(2);
    int empty_two = unused_connection(3);
    int fourteen_four;
    quiet_partners();
    cfg_ack_pct = 0;
    cfg_aead_latency_min = 10;
    cfg_aead_latency_max = 10;
    u_reg.write(CONTROL, 32'h0f);
    setup_connection(long_four, 20, 64'd1 << 23, 0, 0);
    setup_connection(eight_two, 8, 1000, 0, 0);

    // 9 bytes to 25 in 11 beats to 12, then 12 bytes to 11 in 12 beats
    rate_pair(long_four, 4, 4, 151, eight_two, 7, 4, 164);

    // Growth of 16 to 23 bytes against shrinking by 1, 3 and 14 bytes, 12 to 19 beats
    rate_pair(long_four, 4, 4, 162, eight_two, 7, 4, 170);
    rate_pair(long_four, 4, 3, 179, eight_two, 9, 4, 190);
    rate_pair(long_four, 4, 2, 197, eight_two, 7, 4, 205);
    rate_pair(long_four, 4, 1, 222, eight_two, 9, 4, 235);
    rate_pair(long_four, 3, 1, 212, eight_two, 9, 4, 220);
    rate_pair(long_four, 3, 1, 183, eight_two, 7, 4, 190);
    rate_pair(long_four, 3, 1, 212, eight_two, 20, 4, 210);
    rate_pair(long_four, 2, 1, 241, eight_two, 7, 4, 230);
    rate_pair(long_four, 1, 1, 253, eight_two, 9, 4, 250);
    rate_pair(long_four, 0, 1, 164, eight_two, 7, 4, 170);
    rate_pair(long_four, 0, 1, 255, eight_two, 7, 4, 255);
    rate_pair(long_four, 4, 4, 255, eight_two, 9, 4, 250);

    // Random header lengths against new headers of 25, 23, 19, 11 and 3 bytes
    setup_connection(long_two, 20, 1000, 0, 0);
    setup_connection(empty_two, 0, 1000, 0, 0);
    fourteen_four = unused_connection(0);
    setup_connection(fourteen_four, 14, 64'd1 << 23, 0, 0);
    rate_growth_mix(eight_two, '{long_four, long_two, fourteen_four, eight_two, empty_two}, 60);
    u_reg.write(CONTROL, 32'h1f);
    check_counters();
  endtask

  // In every bank: packet number 2^60 - 1 and the refused packet after it, and ACKs whose Largest Acknowledged
  // uses all 60 bits, alternating ones and zeros in both phases
  task automatic limits_in_every_bank();
    longint unsigned patterns [2] = '{64'h0aaa_aaaa_aaaa_aaaa, 64'h0555_5555_5555_5555};
    for (int b = 0; b < BANKS; b++) begin
      int c = unused_connection(b);
      int id;
      setup_connection(c, random_range(0, 20), PN_LIMIT, PN_LIMIT - 5000, 1);
      id = packets.size();
      deal(c, -1, 4, 1, 20, -1, -1, 0);
      deal(c, -1, 4, 1, 20, -1, -1, 0);
      drain(20000);
      if (packets[id].drop || packets[id].pn != PN_LIMIT || !packets[id + 1].drop)
        fail("bench: 2^60 - 1 not expected to be sent, or the packet after it not expected to drop");
      check_connection(c);
      foreach (patterns[k]) begin
        c = unused_connection(b);
        setup_connection(c, random_range(0, 20), patterns[k] + 9, patterns[k] - 2000, 1);
        send_ack(c, 8'h02, patterns[k], 0);
        wait_acks_sent();
        wait_cycles(20);
        check_connection(c);
      end
    end
    check_counters();
  endtask

  task automatic run_short_packets();
    longint unsigned gaps [11] = '{1, 126, 127, 128, 32766, 32767, 32768, 8388606, 8388607, 8388608, 2147483645};
    int boundary [11];
    int unacked_limit;
    int pn_limit;
    int last_number;
    int last_id;
    int ack_limit;
    int invalid;
    busy_partners();
    cfg_ack_pct = 0;

    // Shortest packets at every packet-number length, across the length boundaries
    for (int i = 0; i < 11; i++) begin
      longint unsigned largest = 5000 + random_range(0, 100000);
      boundary[i] = unused_connection(i % BANKS);
      setup_connection(boundary[i], (i % 3 == 0) ? 0 : (i % 3 == 1) ? 20 : random_range(1, 19), largest + gaps[i],
                       largest, 1);
    end

    // Unacknowledged count reaching 2^31 before any ACK
    unacked_limit = unused_connection(0);
    setup_connection(unacked_limit, 8, 64'h7fff_fffd, 0, 0);

    for (int round = 0; round < 4; round++)
      for (int i = 0; i < 11; i++)
        if (round < 3 || i == 10) deal(boundary[i], -1, 4, 1, 3, -1, -1, 0);
    for (int round = 0; round < 4; round++) deal(unacked_limit, -1, 4, 1, 3, -1, -1, 0);
    drain(20000);
    check_connection(boundary[10]);
    check_connection(unacked_limit);
    if (!connections[unacked_limit].error || !connections[boundary[10]].error)
      fail("bench: unacknowledged-limit connections not in error");

    // ACKs at and above the next packet number are ignored
    ack_limit = unused_connection(2);
    setup_connection(ack_limit, 12, 600, 100, 1);
    send_ack(ack_limit, 8'h02, 600, 0);
    send_ack(ack_limit, 8'h03, 1000, 0);
    wait_acks_sent();
    ack_then_packet(ack_limit, random_range(0, LANES - 1));

    // Drop markers keep their lane's order behind packets at the AEAD engine
    cfg_aead_latency_min = 60;
    cfg_aead_latency_max = 90;
    invalid = unused_connection(3);
    for (int i = 0; i < 48; i++)
      deal(chance(50) ? invalid : (chance(20) ? unacked_limit : boundary[random_range(1, 8)]), i % LANES, 4, 1, 40, -1,
           -1, 0);
    drain(40000);
    check_counters();

    // The packet-number limit: 2^60 - 2 and 2^60 - 1 are sent, the next one is refused
    cfg_aead_latency_min = 4;
    cfg_aead_latency_max = 40;
    pn_limit = unused_connection(1);
    setup_connection(pn_limit, 4, 64'h0fff_ffff_ffff_fffe, 64'h0fff_ffff_ffff_ffc4, 1);
    for (int round = 0; round < 4; round++) deal(pn_limit, -1, 4, 1, 3, -1, -1, 0);
    drain(20000);
    check_connection(pn_limit);
    if (!connections[pn_limit].error) fail("bench: packet-number limit connection not in error");
    check_counters();

    // 2^60 - 1 alone: it is sent and sets the error flag at once, and the next packet is refused
    last_number = unused_connection(2);
    setup_connection(last_number, 9, PN_LIMIT, PN_LIMIT - 1000, 1);
    last_id = packets.size();
    deal(last_number, -1, 4, 1, 20, -1, -1, 0);
    drain(20000);
    if (packets[last_id].drop || packets[last_id].pn != PN_LIMIT)
      fail("bench: packet number 2^60 - 1 not expected to be sent");
    check_connection(last_number);
    deal(last_number, -1, 4, 1, 20, -1, -1, 0);
    drain(20000);
    if (!packets[last_id + 1].drop) fail("bench: packet after 2^60 - 1 not expected to drop");
    check_connection(last_number);
    check_counters();
    limits_in_every_bank();
  endtask

  task automatic run_sleep_wake();
    int wake;
    int stranded;
    int late_ack;
    int wake_late;
    quiet_partners();
    cfg_ack_pct = 0;
    setup_random_connections(4);
    traffic(24, 8);
    drain(20000);
    wake = unused_connection(0);
    setup_connection(wake, 8, 1000, 0, 1);
    wake_late = unused_connection(1);
    setup_connection(wake_late, 16, 2000, 10, 1);
    stranded = unused_connection(2);
    setup_connection(stranded, 8, 0, 0, 0);
    late_ack = unused_connection(3);
    setup_connection(late_ack, 4, 5000, 0, 1);
    wait_cycles(100);
    expect_asleep("after traffic");

    // A one-beat ACK to the sleeping table, then one packet 7 cycles after it
    ack_then_packet(wake, 0);

    // A two-beat packet offered as its lane goes to sleep
    for (int k = 0; k <= 40; k++) begin
      int lane = k % LANES;
      int id;
      deal(stranded, lane, 2, 3, 3, 8, 1, 0);
      drain(4000);
      id = packets.size();
      deal(stranded, lane, 2, 3, 3, 8, 1, cycle + k);
      drain(4000);
      if (ingress_length(id) != 29) fail("bench: the late packet is not 29 bytes");
    end

    // An ACK arriving as the table goes to sleep
    for (int k = 0; k <= 40; k++) begin
      send_ack(late_ack, 8'h02, 10 + 2 * k, 1);
      wait_acks_sent();
      send_ack(late_ack, 8'h02, 11 + 2 * k, 1);
      ack_queue[ack_queue.size() - 1].not_before = last_ack_accept_cycle + 1 + k;
      wait_acks_sent();
      wait_cycles(40);
      u_reg.expect_read(ACK_COUNT, expected_acks_applied, '1, "ACK_COUNT after an ACK at sleep entry");
    end
    check_connection(late_ack);

    // The bounds again after every partition has slept
    wait_cycles(200);
    expect_asleep("before the second wake");
    ack_then_packet(wake_late, 3);
    check_counters();
    if (seal_latency_checks < 10) fail($sformatf("only %0d uncontended packets after wake", seal_latency_checks));
  endtask

  // A table write lands among packets and ACKs of its connection. The command is written a little later in each
  // round, so that its bank operation meets lane and ACK operations on either side.
  task automatic write_next_to_traffic(input int target);
    for (int round = 0; round < 12; round++) begin
      static_state_t state = current_state(target);
      longint unsigned next;
      longint start;
      bit refused;
      real issued;
      real done;
      state.dcid = {random32(), random32(), random32(), random32(), random32()};
      state.dcid_length = 5'(random_range(0, 20));
      for (int k = 0; k < 5; k++) u_reg.write(16'h0110 + 16'(4 * k), state.dcid[32 * k +: 32]);
      u_reg.write(TABLE_FLAGS, {23'd0, 1'b1, 3'd0, state.dcid_length});
      next = connections[target].next_pn;
      start = cycle + 40;
      for (int i = 0; i < 8; i++) deal(target, i % LANES, 6, 1, 60, -1, -1, start + i / LANES);
      for (int i = 0; i < 6; i++) begin
        send_ack(target, 8'h02, next - 7 + i, 1);
        ack_queue[ack_queue.size() - 1].not_before = start + 2 * i;
      end
      while (cycle < start - 6 + round) @(posedge core_clk_out);
      table_written(target, state, 1, $realtime, 1.0e30);
      u_reg.command(CMD_WRITE, target, refused, issued, done);
      if (refused) fail("table write of a valid connection refused");
      version_done[target][version_done[target].size() - 1] = done;
      drain(4000);
    end
    check_connection(target);
  endtask

  // Command code 3 leaves the connection and the staging registers alone
  task automatic unused_command(input int target);
    static_state_t staged = random_state(7);
    logic [31:0] flags;
    logic [159:0] dcid;
    logic [127:0] key;
    longint unsigned pn;
    longint unsigned largest;
    bit refused;
    real issued;
    real done;
    u_reg.stage(staged, 1, 1, 1234, 1000);
    u_reg.command(2'd3, target, refused, issued, done);
    u_reg.read_staging(flags, dcid, key, pn, largest);
    if (flags[4:0] !== 5'd7 || flags[8] !== 1'b1 || flags[10] !== 1'b1 || dcid !== staged.dcid || key !== staged.key
        || pn !== 1234 || largest !== 1000)
      fail($sformatf("TABLE_CMD code 3 on connection %0d changed the staging registers (flags %h, pn %0d, largest %0d)",
                     target, flags, pn, largest));
    check_connection(target);
  endtask

  // A lane disabled in CONTROL finishes the packet that it is taking, then holds its ingress off (the top's
  // two-entry slice may still take two beats) while the other lanes run on. Re-enabled, it carries on.
  task automatic lane_disable(input int c);
    int lane = random_range(0, LANES - 1);
    int slow;
    int held;
    int slow_beats;
    int others [$];
    longint beats_before;
    longint taken;
    quiet_partners();
    cfg_ack_pct = 0;
    beats_before = ingress_beats[lane];
    slow = packets.size();
    deal(c, lane, 19, 200, 255, -1, -1, 0);
    packets[slow].gap_pct = 90;
    slow_beats = (ingress_length(slow) + 15) / 16;
    while (!packets[slow].entered) @(posedge core_clk_out);
    u_reg.write(CONTROL, 32'h10 | (32'h0f & ~(32'd1 << lane)));
    if (lane_send[lane].size() == 0 || lane_send[lane][0] != slow)
      fail("bench: the slow packet ended before the lane was disabled");
    for (int i = 0; i < 6; i++) begin
      others.push_back(packets.size());
      deal(c, (lane + 1 + i % 3) % LANES, 3, 1, 30, -1, -1, 0);
    end
    held = packets.size();
    deal(c, lane, 8, 100, 110, -1, -1, 0);
    while (lane_send[lane].size() > 0 && lane_send[lane][0] == slow) @(posedge core_clk_out);
    wait_cycles(400);
    packets[held].uncontended = 0;
    taken = ingress_beats[lane] - beats_before;
    if (!packets[slow].delivered) fail($sformatf("lane %0d disabled: the packet it was taking did not leave", lane));
    foreach (others[i])
      if (!packets[others[i]].delivered)
        fail($sformatf("lane %0d disabled: seq %0d on lane %0d did not leave", lane, others[i], packets[others[i]].lane));
    if (taken > slow_beats + 2)
      fail($sformatf("lane %0d disabled: ingress took %0d beats of the next packet", lane, taken - slow_beats));
    if (in_tready[lane] !== 1'b0) fail($sformatf("lane %0d disabled: ingress tready high", lane));
    if (packets[held].sealed || packets[held].egressed)
      fail($sformatf("lane %0d disabled: seq %0d went on while the lane was disabled", lane, held));
    u_reg.write(CONTROL, 32'h1f);
    drain(20000);
    if (!packets[held].delivered) fail($sformatf("lane %0d enabled again: seq %0d did not leave", lane, held));
    check_counters();
  endtask

  // Table reads of connections that carry no traffic, while packets and ACKs of one connection in every bank
  // flow. Every read must return its own connection's state, whichever bank answers other operations meanwhile.
  task automatic reads_among_traffic();
    int quiet [BANKS];
    int busy [BANKS];
    quiet_partners();
    cfg_ack_pct = 50;
    for (int b = 0; b < BANKS; b++) begin
      quiet[b] = unused_connection(b);
      setup_connection(quiet[b], random_range(0, 20), random_range(1, 60000), 0, 0);
      void'(active.pop_back());
      busy[b] = unused_connection(b);
      setup_connection(busy[b], random_range(0, 20), 0, 0, 0);
      void'(active.pop_back());
    end
    fork
      for (int i = 0; i < 600 && !flush; i++) deal(busy[i % BANKS], i % LANES, 3, 1, 20, -1, -1, 0);
    join_none
    while (delivered_count < 20) @(posedge core_clk_out);
    for (int round = 0; round < 3; round++)
      foreach (quiet[b]) check_connection(quiet[b]);
    drain(40000);
    foreach (busy[b]) check_connection(busy[b]);
    check_counters();
  endtask

  task automatic run_register_traffic();
    int target;
    static_state_t state;
    bit refused;
    real issued;
    real done;
    busy_partners();
    cfg_ack_pct = 30;
    target = unused_connection(random_range(0, BANKS - 1));
    setup_connection(target, 8, 0, 0, 0);
    setup_random_connections(3);
    fork
      for (int i = 0; i < 1500 && !flush; i++)
        deal(chance(75) ? target : active[random_range(1, 3)], -1, 6, 1, 255, -1, -1, 0);
    join_none

    // DCID and its length changed by read, modify and write while the connection's packets flow in every lane
    for (int change = 0; change < 3; change++) begin
      while (delivered_count < 200 + 400 * change) @(posedge core_clk_out);
      state = current_state(target);
      u_reg.command(CMD_READ, target, refused, issued, done);
      state.dcid = {random32(), random32(), random32(), random32(), random32()};
      state.dcid_length = (change == 0) ? 5'd20 : (change == 1) ? 5'd3 : 5'd0;
      for (int k = 0; k < 5; k++) u_reg.write(16'h0110 + 16'(4 * k), state.dcid[32 * k +: 32]);
      u_reg.write(16'h0104, {23'd0, 1'b1, 3'd0, state.dcid_length});
      // The new version may be used from the moment the command is written
      table_written(target, state, 1, $realtime, 1.0e30);
      u_reg.command(CMD_WRITE, target, refused, issued, done);
      if (refused) fail("table write of a valid connection refused");
      version_done[target][version_done[target].size() - 1] = done;
    end

    // Initialize of a valid connection is refused and changes nothing
    u_reg.stage(random_state(5), 1, 0, 7, 0);
    u_reg.command(CMD_INIT, target, refused, issued, done);
    if (!refused) fail($sformatf("initialize of valid connection %0d not refused", target));
    drain(40000);
    check_connection(target);
    check_counters();

    quiet_partners();
    cut_through_partners();
    cfg_ack_pct = 0;
    write_next_to_traffic(target);
    unused_command(target);
    drain(4000);
    check_counters();
    expect_cut_through();
    lane_disable(active[1]);
    reads_among_traffic();
  endtask

  // A core reset from rst_core_n alone, at its minimum length, with an access in the first reg_clk cycle after it
  task automatic pulse_core_reset(input string cause);
    logic [31:0] data;
    bit completed;
    int falls = core_reset_falls;
    flush = 1;
    expect_core_reset = 1;
    rst_core_n = 0;
    #(RESET_MIN);
    rst_core_n = 1;
    u_reg.access(0, CAPABILITY, '0, data, completed);
    if (!completed || (data !== '0 && data !== capability_word))
      fail($sformatf("CAPABILITY read in the first cycle after rst_core_n: completed %b data %h, expected 0 or %h",
                     completed, data, capability_word));
    wait_for_core_reset(falls, 500.0, cause);
    core_comes_up(cause);
    u_reg.expect_read(STATUS, 32'h0, 32'h2, "STATUS lock lost after rst_core_n");
  endtask

  // Core reset just after packets of one connection were granted, while its buffer entry may still be dirty.
  // A table write then makes the swept connection valid without an initialize. The stale packet number in the
  // staging registers must not be applied, so the next packet carries packet number 0.
  task automatic reset_with_dirty_entry(input int round);
    int c = unused_connection(random_range(0, BANKS - 1));
    int first_entered;
    int id;
    longint unsigned stale;
    static_state_t state = random_state(6);
    bit refused;
    real issued;
    real done;
    setup_connection(c, 8, 40000 + random_range(0, 1000), 0, 0);
    first_entered = entered_count;
    fork
      for (int i = 0; i < 24 && !flush; i++) deal(c, i % LANES, 3, 1, 30, -1, -1, 0);
    join_none
    while (entered_count < first_entered + 5 + 2 * round) @(posedge core_clk_out);
    wait_cycles(round);
    stale = connections[c].next_pn;
    pulse_core_reset("rst_core_n with a dirty buffer entry");

    u_reg.stage(state, 1, 1, stale, stale - 5);
    u_reg.command(CMD_WRITE, c, refused, issued, done);
    if (refused) fail($sformatf("table write of swept connection %0d refused", c));
    table_written(c, state, 1, issued, done);
    id = packets.size();
    deal(c, random_range(0, LANES - 1), 3, 1, 30, -1, -1, 0);
    drain(4000);
    if (!packets[id].sealed || packets[id].pn != 0)
      fail($sformatf("conn %0d made valid by a write after the core reset: first packet not sent with packet number 0",
                     c));
    check_connection(c);
    check_counters();
  endtask

  // A command written during the reset sweep stays busy until the sweep ends. Staging writes and a second
  // command written meanwhile are ignored.
  task automatic command_during_sweep();
    int first = unused_connection(random_range(0, BANKS - 1));
    int second = unused_connection(random_range(0, BANKS - 1));
    int falls = core_reset_falls;
    int id;
    logic [31:0] status;
    flush = 1;
    expect_core_reset = 1;
    rst_core_n = 0;
    #(RESET_MIN);
    rst_core_n = 1;
    wait_for_core_reset(falls, 500.0, "rst_core_n before a command in the sweep");
    poll_core_running(200000.0, "rst_core_n before a command in the sweep");
    status = '0;
    for (int attempt = 0; attempt < 4 && !status[31]; attempt++) begin
      u_reg.write(TABLE_CMD, {6'd0, 10'(first), 14'd0, CMD_WRITE});
      u_reg.read(TABLE_CMD, status);
    end
    if (!status[31]) fail("bench: no table command seen busy during the reset sweep");
    u_reg.write(TABLE_FLAGS, 32'h0000_0109);
    u_reg.write(TABLE_CMD, {6'd0, 10'(second), 14'd0, CMD_INIT});
    u_reg.read(TABLE_CMD, status);
    if (!status[31]) fail("bench: the table command ended before the writes made while it was busy");
    core_comes_up("rst_core_n before a command in the sweep");
    u_reg.expect_read(TABLE_FLAGS, 32'h0, 32'h0000_071f, "TABLE_FLAGS after a staging write while busy");
    check_connection(first);
    check_connection(second);
    id = packets.size();
    deal(second, random_range(0, LANES - 1), 3, 1, 30, -1, -1, 0);
    drain(4000);
    if (!packets[id].drop) fail("bench: packet to a connection never set up not expected to drop");
    check_counters();
  endtask

  // A long core reset: register accesses in the middle of it complete with no effect and read 0. The partners
  // are primed before the release, so that every stream offers its first beat as soon as the core may take it.
  task automatic long_core_reset();
    logic [31:0] data;
    bit completed;
    int falls = core_reset_falls;
    int invalid;
    u_reg.expect_read(CAPABILITY, capability_word, '1, "CAPABILITY before a long rst_core_n");
    flush = 1;
    expect_core_reset = 1;
    rst_core_n = 0;
    wait_for_core_reset(falls, 500.0, "a long rst_core_n");
    #50;
    u_reg.access(0, CAPABILITY, '0, data, completed);
    if (!completed || data !== '0)
      fail($sformatf("CAPABILITY read while the core is in reset: completed %b data %h, expected 0", completed, data));
    u_reg.access(1, CONTROL, 32'h0, data, completed);
    if (!completed) fail("CONTROL write while the core is in reset did not complete");
    u_reg.access(0, PKT_COUNT, '0, data, completed);
    if (!completed || data !== '0)
      fail($sformatf("PKT_COUNT0 read while the core is in reset: completed %b data %h, expected 0", completed, data));

    reset_session();
    active.delete();
    invalid = unused_connection(random_range(0, BANKS - 1));
    for (int l = 0; l < LANES; l++) deal(invalid, l, 3, 1, 30, -1, -1, 0);
    ack_queue.push_back(make_ack(invalid, 8'h02, 3));
    flush = 0;
    #(RESET_MIN);
    rst_core_n = 1;
    poll_core_running(200000.0, "a long rst_core_n");
    wait_cycles(2);
    expect_core_reset = 0;
    wait_table_ready();
    drain(4000);
    u_reg.expect_read(CONTROL, 32'h1f, 32'h1f, "CONTROL after a write while the core was in reset");
    check_counters();
  endtask

  // The last and first addresses of the reset sweep in every bank, read back as invalid with packet number 0.
  // The buffer entries held valid words before the reset, and none of them may answer for a swept address. The
  // last addresses go first, because a read that misses takes an entry and overwrites what it held.
  task automatic sweep_ends_cleared();
    int addresses [8] = '{255, 254, 253, 252, 0, 1, 2, 3};
    for (int b = 0; b < BANKS; b++) begin
      foreach (addresses[i]) begin
        int c = 4 * addresses[i] + b;
        logic [31:0] flags;
        logic [31:0] pn_low;
        logic [31:0] pn_high;
        bit refused;
        real issued;
        real done;
        u_reg.command(CMD_READ, c, refused, issued, done);
        u_reg.read(TABLE_FLAGS, flags);
        u_reg.read(TABLE_PN, pn_low);
        u_reg.read(TABLE_PN + 16'h4, pn_high);
        if (flags[10:8] !== 3'b000 || pn_low !== '0 || pn_high[27:0] !== '0)
          fail($sformatf("table read of connection %0d after the core reset: flags %h, packet number %h_%h, expected invalid at 0",
                         c, flags, pn_high[27:0], pn_low));
      end
    end
  endtask

  task automatic run_reset_core();
    int old;
    int old_lane;
    logic [31:0] data;
    bit completed;
    int falls;
    busy_partners();
    setup_random_connections(6);
    old = active[0];
    fork
      traffic(400, 12);
    join_none
    while (delivered_count < 80) @(posedge core_clk_out);
    #(real'(random_range(0, 1000)) / 100.0);

    falls = core_reset_falls;
    flush = 1;
    expect_core_reset = 1;
    rst_core_n = 0;
    #(RESET_MIN);
    rst_core_n = 1;
    u_reg.access(1, CONTROL, 32'h0f, data, completed);
    if (!completed) fail("CONTROL write in the first cycle after rst_core_n did not complete");
    u_reg.access(0, CAPABILITY, '0, data, completed);
    if (!completed || (data !== '0 && data !== capability_word))
      fail($sformatf("CAPABILITY read just after rst_core_n: %h, expected 0 or %h", data, capability_word));
    wait_for_core_reset(falls, 500.0, "rst_core_n");
    core_comes_up("rst_core_n");
    u_reg.read(CONTROL, data);
    if (data[4:0] !== 5'h1f && data[4:0] !== 5'h0f)
      fail($sformatf("CONTROL %h after a write during core reset: expected the reset value or the written one", data));
    u_reg.write(CONTROL, 32'h1f);
    sweep_ends_cleared();

    // Valid flags cleared: the old connection drops, at sequence 0, and takes an initialize
    check_connection(old);
    old_lane = random_range(0, LANES - 1);
    deal(old, old_lane, 4, 1, 30, -1, -1, 0);
    drain(4000);
    if (expected_drops[old_lane] != 1) fail("packet to a connection valid before the core reset did not drop");
    setup_connection(old, 10, 77, 0, 0);
    setup_random_connections(3);
    traffic(150, 12);
    drain(40000);
    check_counters();

    // Once more at another phase
    fork
      traffic(200, 8);
    join_none
    while (delivered_count < 40) @(posedge core_clk_out);
    #(real'(random_range(0, 1000)) / 100.0);
    pulse_core_reset("second rst_core_n");
    setup_random_connections(4);
    traffic(100, 12);
    drain(40000);
    check_counters();

    for (int round = 0; round < 3; round++) reset_with_dirty_entry(round);
    command_during_sweep();
    setup_random_connections(4);
    traffic_then(300, 60);
    reset_with_first_accesses(0, "rst_core_n");
    long_core_reset();
  endtask

  // A beat waits on every stream port before the reset ends, so each is offered in the first cycle after it. The
  // packets go to a connection that the reset left invalid and leave as drop markers, the ACK frame is ignored
  // and the seal responses, which no packet asked for, are dropped and counted.
  task automatic prime_partners();
    int invalid;
    reset_session();
    active.delete();
    quiet_partners();
    invalid = unused_connection(random_range(0, BANKS - 1));
    for (int l = 0; l < LANES; l++) begin
      deal(invalid, l, 3, 1, 30, -1, -1, 0);
      stray_responses[l] = 1;
    end
    ack_queue.push_back(make_ack(invalid, 8'h02, 3));
    cfg_partners_ignore_reset = 1;
    flush = 0;
  endtask

  task automatic expect_offers_waiting(input string cause);
    @(posedge core_clk_out);
    for (int l = 0; l < LANES; l++)
      if (in_tvalid[l] !== 1'b1 || rsp_tvalid[l] !== 1'b1)
        fail($sformatf("bench: lane %0d: ingress tvalid %b, seal_rsp tvalid %b at the first edge after %s", l,
                       in_tvalid[l], rsp_tvalid[l], cause));
    if (ack_tvalid !== 1'b1) fail($sformatf("bench: ack_tvalid low at the first edge after %s", cause));
  endtask

  // rst_core_n or rst_ref_n alone in mid-traffic, with every port accessed in the first cycle after it ends
  task automatic reset_with_first_accesses(input bit reference, input string cause);
    logic [31:0] data;
    bit completed;
    int falls = core_reset_falls;
    // The partners are primed on the core edge at which the reset is asserted, so that their beats wait through
    // the whole reset. After rst_ref_n the PLL's clock can stop a ref_clk cycle later, and a partner moves only
    // on its edges.
    flush = 1;
    expect_core_reset = 1;
    wait_cycles(2);
    if (reference) rst_ref_n = 0;
    else rst_core_n = 0;
    prime_partners();
    #(RESET_MIN);
    rst_core_n = 1;
    rst_ref_n = 1;
    if (reference) begin
      pll_config = PLL_CONFIG_RESET;
      expected_core_period = pll_period(pll_config);
    end
    fork
      expect_offers_waiting(cause);
      begin
        if (reference) begin
          u_reg.access(0, PLL_CONFIG, '0, data, completed);
          if (!completed || ((data & 32'h0f7f) !== '0 && (data & 32'h0f7f) !== PLL_CONFIG_RESET))
            fail($sformatf("PLL_CONFIG read in the first cycle after %s: completed %b data %h", cause, completed, data));
        end
        u_reg.access(0, CAPABILITY, '0, data, completed);
        if (!completed || (data !== '0 && data !== capability_word))
          fail($sformatf("CAPABILITY read just after %s: completed %b data %h", cause, completed, data));
      end
    join
    wait_for_core_reset(falls, 500.0, cause);
    poll_core_running(200000.0, cause);
    wait_cycles(2);
    expect_core_reset = 0;
    wait_table_ready();
    drain(4000);
    cfg_partners_ignore_reset = 0;
    check_counters();
    if (expected_tag_drops != LANES) fail($sformatf("bench: %0d stray seal responses taken, expected %0d",
                                                    expected_tag_drops, LANES));
    clear_lock_lost();
  endtask

  // Loss of lock in mid-traffic. The core is held in reset until relock, and STATUS keeps the loss.
  task automatic lose_lock();
    logic [31:0] status;
    int falls = core_reset_falls;
    flush = 1;
    expect_core_reset = 1;
    lock_drop_expected = 1;
    qrr_tb_pll_pkg::lock_drop_request = 1;
    wait_for_core_reset(falls, 500.0, "a loss of lock");
    core_comes_up("a loss of lock");
    u_reg.read(STATUS, status);
    if (!status[1]) fail($sformatf("STATUS %h after a loss of lock: lock lost not set", status));
    u_reg.write(STATUS, 32'h2);
    u_reg.expect_read(STATUS, 32'h0, 32'h2, "STATUS lock lost after writing 1");
  endtask

  task automatic traffic_then(input int count, input int delivered);
    fork
      traffic(count, 12);
    join_none
    while (delivered_count < delivered) @(posedge core_clk_out);
    #(real'(random_range(0, 1000)) / 100.0);
  endtask

  task automatic change_pll(input logic [31:0] setting);
    int falls = core_reset_falls;
    flush = 1;
    expect_core_reset = 1;
    u_reg.write(PLL_CONFIG, setting);
    if (setting != pll_config && core_rst_out_n !== 1'b0)
      fail($sformatf("core_rst_out_n high when the PLL_CONFIG change to %h was acknowledged", setting));
    pll_config = setting;
    expected_core_period = pll_period(setting);
    wait_for_core_reset(falls, 2000.0, "a PLL_CONFIG change");
    core_comes_up("a PLL_CONFIG change");
    u_reg.expect_read(PLL_CONFIG, setting, 32'h0f7f, "PLL_CONFIG");
    clear_lock_lost();
  endtask

  // STATUS lock-was-lost bit: written 1 to clear
  task automatic clear_lock_lost();
    logic [31:0] status;
    u_reg.read(STATUS, status);
    $display("qrr_tb: STATUS %h after relock", status);
    if (status[1]) begin
      u_reg.write(STATUS, 32'h2);
      u_reg.expect_read(STATUS, 32'h0, 32'h2, "STATUS lock lost after writing 1");
    end
  endtask

  task automatic pulse_ref_reset(input string cause);
    logic [31:0] data;
    bit completed;
    int falls = core_reset_falls;
    flush = 1;
    expect_core_reset = 1;
    rst_ref_n = 0;
    #(RESET_MIN);
    rst_ref_n = 1;
    pll_config = PLL_CONFIG_RESET;
    expected_core_period = pll_period(pll_config);
    u_reg.access(0, PLL_CONFIG, '0, data, completed);
    if (!completed || ((data & 32'h0f7f) !== '0 && (data & 32'h0f7f) !== PLL_CONFIG_RESET))
      fail($sformatf("PLL_CONFIG read in the first cycle after rst_ref_n: completed %b data %h", completed, data));
    wait_for_core_reset(falls, 500.0, cause);
    core_comes_up(cause);
    u_reg.expect_read(PLL_CONFIG, PLL_CONFIG_RESET, 32'h0f7f, "PLL_CONFIG after rst_ref_n");
    clear_lock_lost();
  endtask

  // A long rst_ref_n: PLL_CONFIG and the core registers read 0 in the middle of it and ignore writes
  task automatic long_ref_reset();
    logic [31:0] data;
    bit completed;
    int falls = core_reset_falls;
    u_reg.expect_read(PLL_CONFIG, pll_config, 32'h0f7f, "PLL_CONFIG before a long rst_ref_n");
    flush = 1;
    expect_core_reset = 1;
    rst_ref_n = 0;
    #50;
    u_reg.access(0, PLL_CONFIG, '0, data, completed);
    if (!completed || data !== '0)
      fail($sformatf("PLL_CONFIG read while rst_ref_n is asserted: completed %b data %h, expected 0", completed, data));
    u_reg.access(1, PLL_CONFIG, 32'h0000_0a44, data, completed);
    if (!completed) fail("PLL_CONFIG write while rst_ref_n is asserted did not complete");
    u_reg.access(0, CAPABILITY, '0, data, completed);
    if (!completed || data !== '0)
      fail($sformatf("CAPABILITY read while the core is held for rst_ref_n: completed %b data %h, expected 0",
                     completed, data));
    rst_ref_n = 1;
    pll_config = PLL_CONFIG_RESET;
    expected_core_period = pll_period(pll_config);
    wait_for_core_reset(falls, 500.0, "a long rst_ref_n");
    core_comes_up("a long rst_ref_n");
    u_reg.expect_read(PLL_CONFIG, PLL_CONFIG_RESET, 32'h0f7f, "PLL_CONFIG after a write during rst_ref_n");
    clear_lock_lost();
  endtask

  task automatic run_reset_ref();
    busy_partners();
    change_pll(32'h0000_0521);
    setup_random_connections(6);
    traffic(60, 12);
    drain(40000);
    fork
      traffic(300, 12);
    join_none
    while (delivered_count < 120) @(posedge core_clk_out);
    #(real'(random_range(0, 1000)) / 100.0);
    reset_with_first_accesses(1, "rst_ref_n");
    setup_random_connections(4);
    traffic(120, 12);
    drain(40000);
    check_counters();
    pulse_ref_reset("rst_ref_n at the reset setting");

    // PLL_CONFIG change and loss of lock, each in traffic
    setup_random_connections(4);
    traffic_then(300, 60);
    change_pll(32'h0000_0a44);
    setup_random_connections(4);
    traffic_then(300, 60);
    lose_lock();
    setup_random_connections(2);
    traffic(40, 12);
    drain(40000);
    check_counters();
    long_ref_reset();
    setup_random_connections(2);
    traffic(40, 12);
    drain(40000);
    check_counters();
  endtask

  // rst_reg_n alone, in the middle of an access, then an access in the first cycle after it
  task automatic reg_reset_in_access(input bit write);
    logic [31:0] data;
    bit completed;
    longint beats_before = 0;
    longint beats_after = 0;
    for (int l = 0; l < LANES; l++) beats_before += ingress_beats[l];
    fork
      begin
        u_reg.access(write, write ? CONTROL : CAPABILITY, 32'h1f, data, completed);
      end
      begin
        while (reg_req !== 1'b1) #1;
        #(real'(random_range(100, 800)) / 100.0);
        rst_reg_n = 0;
        #(RESET_MIN);
        rst_reg_n = 1;
      end
    join
    for (int l = 0; l < LANES; l++) beats_after += ingress_beats[l];
    if (beats_after == beats_before) fail("no ingress beat taken while rst_reg_n was asserted");
    if (write) begin
      u_reg.access(0, PLL_CONFIG, '0, data, completed);
      if (!completed || (data & 32'h0f7f) !== pll_config)
        fail($sformatf("PLL_CONFIG read in the first cycle after rst_reg_n: completed %b data %h, expected %h",
                       completed, data, pll_config));
    end else begin
      u_reg.access(0, CAPABILITY, '0, data, completed);
      if (!completed || data !== capability_word)
        fail($sformatf("CAPABILITY read in the first cycle after rst_reg_n: completed %b data %h, expected %h",
                       completed, data, capability_word));
    end
    u_reg.expect_read(CONTROL, 32'h1f, 32'h1f, "CONTROL after rst_reg_n");
  endtask

  task automatic run_reset_reg();
    busy_partners();
    setup_random_connections(6);
    fork
      traffic(400, 12);
    join_none
    while (delivered_count < 60) @(posedge core_clk_out);
    reg_reset_in_access(0);
    while (delivered_count < 160) @(posedge core_clk_out);
    reg_reset_in_access(1);
    drain(40000);
    check_counters();
    check_connection(active[0]);
    reg_crossing_sweep();
  endtask

  localparam int RESET_REG = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_REF = 2;
  logic [31:0] staged_word;

  task automatic pulse_at(input int kind, input real offset);
    #(offset);
    if (kind == RESET_REG) rst_reg_n = 0;
    else if (kind == RESET_CORE) rst_core_n = 0;
    else rst_ref_n = 0;
    #(RESET_MIN);
    rst_reg_n = 1;
    rst_core_n = 1;
    rst_ref_n = 1;
  endtask

  // A register access with a reset asserted offset ns after it starts: a read of CAPABILITY (target 0) or
  // PLL_CONFIG (1), or a write of the first staging DCID word (2), which changes nothing else
  task automatic register_across_reset(input int kind, input int target, input real offset);
    logic [15:0] address = (target == 0) ? CAPABILITY : (target == 1) ? PLL_CONFIG : TABLE_DCID;
    logic [31:0] value = random32();
    logic [31:0] data;
    logic [31:0] after;
    bit completed;
    bit core_held = (kind != RESET_REG);
    int falls = core_reset_falls;
    string cause = $sformatf("%s %.2f ns into an access to %h", reset_name(kind == RESET_CORE ? 0 : kind == RESET_REF ? 1 : 2),
                             offset, address);
    if (core_held) begin
      flush = 1;
      expect_core_reset = 1;
    end
    fork
      u_reg.access(target == 2, address, value, data, completed);
      pulse_at(kind, offset);
    join
    if (kind != RESET_REG && !completed) fail($sformatf("access cut off by %s", cause));
    if (target == 0 && completed && data !== capability_word && !(core_held && data === '0))
      fail($sformatf("CAPABILITY read %h with %s", data, cause));
    if (target == 1 && completed && (data & 32'h0f7f) !== pll_config && !(kind == RESET_REF && data === '0))
      fail($sformatf("PLL_CONFIG read %h with %s", data, cause));
    if (kind == RESET_REF) begin
      pll_config = PLL_CONFIG_RESET;
      expected_core_period = pll_period(pll_config);
    end
    if (core_held) begin
      wait_for_core_reset(falls, 500.0, cause);
      core_comes_up(cause);
    end
    if (target == 2) begin
      u_reg.read(TABLE_DCID, after);
      if (after !== value && !(core_held ? after === '0 : after === staged_word))
        fail($sformatf("staging DCID word %h after a write of %h with %s, expected it or %h", after, value, cause,
                       core_held ? 32'h0 : staged_word));
      staged_word = after;
    end
    if (target == 1) u_reg.expect_read(PLL_CONFIG, pll_config, 32'h0f7f, $sformatf("PLL_CONFIG after %s", cause));
    else u_reg.expect_read(CAPABILITY, capability_word, '1, $sformatf("CAPABILITY after %s", cause));
  endtask

  task automatic reset_twice(input int kind, input real gap);
    string cause = $sformatf("two %s pulses %.1f ns apart", reset_name(kind == RESET_CORE ? 0 : 1), gap);
    int falls = core_reset_falls;
    flush = 1;
    expect_core_reset = 1;
    pulse_at(kind, 0.0);
    pulse_at(kind, gap);
    pll_config = (kind == RESET_REF) ? PLL_CONFIG_RESET : pll_config;
    expected_core_period = pll_period(pll_config);
    wait_for_core_reset(falls, 500.0, cause);
    core_comes_up(cause);
    u_reg.expect_read(CAPABILITY, capability_word, '1, $sformatf("CAPABILITY after %s", cause));
    u_reg.expect_read(PLL_CONFIG, pll_config, 32'h0f7f, $sformatf("PLL_CONFIG after %s", cause));
  endtask

  // A PLL_CONFIG write that moves the PLL, with a reset offset ns after it starts (none for kind -1). The write
  // may be lost to rst_reg_n and undone by rst_ref_n, and the core runs again at whichever setting is left.
  task automatic pll_write_across_reset(input int kind, input real offset, output real transfer, output real relock);
    logic [31:0] setting = (pll_config == PLL_CONFIG_RESET) ? 32'h0000_0521 : PLL_CONFIG_RESET;
    logic [31:0] data;
    logic [31:0] after;
    bit completed;
    real start = $realtime;
    string cause = (kind < 0) ? "a PLL_CONFIG write" : $sformatf("%s %.2f ns into a PLL_CONFIG write of %h",
                                                              reset_name(kind == RESET_CORE ? 0 : kind == RESET_REF ? 1 : 2),
                                                              offset, setting);
    flush = 1;
    expect_core_reset = 1;
    expected_core_period = 0.0;
    fork
      begin
        u_reg.access(1, PLL_CONFIG, setting, data, completed);
        transfer = $realtime - start;
      end
      if (kind >= 0) pulse_at(kind, offset);
    join
    if (kind != RESET_REG && !completed) fail($sformatf("access cut off by %s", cause));
    poll_core_running(200000.0, cause);
    relock = $realtime - start;
    u_reg.read(PLL_CONFIG, after);
    after &= 32'h0f7f;
    if (after !== setting && !(kind == RESET_REG && after === pll_config)
        && !(kind == RESET_REF && after === PLL_CONFIG_RESET))
      fail($sformatf("PLL_CONFIG %h after %s (it was %h)", after, cause, pll_config));
    pll_config = after;
    expected_core_period = pll_period(after);
    core_comes_up(cause);
    clear_lock_lost();
  endtask

  task automatic run_reset_random();
    real core_transfer;
    real ref_transfer;
    real write_transfer;
    real relock;
    real start;
    logic [31:0] data;
    busy_partners();

    // Resets alone and together, at their minimum length, in random traffic
    for (int round = 0; round < 8; round++) begin
      int kinds = (round < 3) ? (1 << round) : (round == 3) ? 7 : 3 + 2 * random_range(0, 1);
      int falls = core_reset_falls;
      setup_random_connections(3);
      fork
        traffic(120, 10);
      join_none
      wait_cycles(random_range(100, 1500));
      #(real'(random_range(0, 1000)) / 100.0);
      if (kinds[1:0] != 0) begin
        flush = 1;
        expect_core_reset = 1;
      end
      if (kinds[0]) rst_core_n = 0;
      if (kinds[1]) rst_ref_n = 0;
      if (kinds[2]) rst_reg_n = 0;
      #(RESET_MIN);
      rst_core_n = 1;
      rst_ref_n = 1;
      rst_reg_n = 1;
      if (kinds[1]) begin
        pll_config = PLL_CONFIG_RESET;
        expected_core_period = pll_period(pll_config);
      end
      $display("qrr_tb: reset round %0d: core %0d ref %0d reg %0d", round, kinds[0], kinds[1], kinds[2]);
      if (kinds[1:0] != 0) begin
        wait_for_core_reset(falls, 500.0, "a random reset");
        core_comes_up("a random reset");
      end else begin
        drain(40000);
        check_counters();
      end
    end

    // A reset in each cycle of each transfer between clocks. The step is under half the period of the clocks
    // that the reset clears (0.9 ns for rst_core_n on a core access), and the span runs on past the acknowledge
    // until both handshakes are idle.
    cfg_reg_release_max = 2;
    u_reg.read(TABLE_DCID, staged_word);
    start = $realtime;
    u_reg.read(CAPABILITY, data);
    core_transfer = $realtime - start;
    start = $realtime;
    u_reg.read(PLL_CONFIG, data);
    ref_transfer = $realtime - start;
    $display("qrr_tb: core register read %.1f ns, PLL_CONFIG read %.1f ns (at %.0f ns)", core_transfer, ref_transfer, $realtime);
    for (int kind = RESET_REG; kind <= RESET_REF; kind++)
      for (int target = 0; target < 3; target++) begin
        real span = ((target == 1) ? ref_transfer : core_transfer) + 30.0;
        real step = (kind == RESET_CORE && target != 1) ? 0.9 : 2.5;
        for (real offset = 0.0; offset <= span; offset += step) register_across_reset(kind, target, offset);
      end

    // A second reset of the same domain in each cycle just after the first has ended, while a target's
    // acknowledge is still high from its reset and it waits to see the request low
    for (int kind = RESET_CORE; kind <= RESET_REF; kind++) begin
      real step = (kind == RESET_CORE) ? 0.9 : 2.5;
      real span = (kind == RESET_CORE) ? 12.0 : 50.0;
      for (real gap = 0.5; gap <= span; gap += step) reset_twice(kind, gap);
    end

    // The same for a PLL_CONFIG write, then one reset in each ref_clk cycle of the pin change, the relock and
    // the lock synchronizers, where rst_reg_n has nothing to clear
    pll_write_across_reset(-1, 0.0, write_transfer, relock);
    $display("qrr_tb: PLL_CONFIG write %.1f ns, core running again %.1f ns after it started (at %.0f ns)", write_transfer, relock, $realtime);
    for (int kind = RESET_REG; kind <= RESET_REF; kind++) begin
      real phase = real'(random_range(0, 639)) / 100.0;
      real ignored_transfer;
      real ignored_relock;
      for (real offset = 0.0; offset <= write_transfer + 30.0; offset += 2.5)
        pll_write_across_reset(kind, offset, ignored_transfer, ignored_relock);
      for (real offset = write_transfer + 30.0 + phase; kind != RESET_REG && offset <= relock + 10.0;
           offset += ref_period)
        pll_write_across_reset(kind, offset, ignored_transfer, ignored_relock);
    end
    cfg_reg_release_max = 0;
    if (pll_config != PLL_CONFIG_RESET) change_pll(PLL_CONFIG_RESET);

    setup_random_connections(4);
    traffic(100, 12);
    drain(40000);
    check_counters();
  endtask

  // Register crossings under reset, in steps finer than any clock's period across a whole transfer:
  // rst_reg_n through a PLL_CONFIG write and a CAPABILITY read, and the core hold from rst_core_n and from
  // rst_ref_n through a CAPABILITY read. Each outcome is checked here, and the register targets' own assertions
  // check the held access and the read data at every step.
  task automatic reg_crossing_sweep();
    real core_transfer;
    real write_transfer;
    real relock;
    real ignored_transfer;
    real ignored_relock;
    real start;
    logic [31:0] data;
    start = $realtime;
    u_reg.read(CAPABILITY, data);
    core_transfer = $realtime - start;
    pll_write_across_reset(-1, 0.0, write_transfer, relock);
    $display("qrr_tb: crossing sweep: core register read %.1f ns, PLL_CONFIG write %.1f ns (at %.0f ns)", core_transfer,
             write_transfer, $realtime);
    for (real offset = 0.0; offset <= write_transfer + 30.0; offset += 0.5)
      pll_write_across_reset(RESET_REG, offset, ignored_transfer, ignored_relock);
    for (real offset = 0.0; offset <= core_transfer + 30.0; offset += 0.25) register_across_reset(RESET_REG, 0, offset);
    for (real offset = 0.0; offset <= core_transfer + 30.0; offset += 0.3) register_across_reset(RESET_CORE, 0, offset);
    for (real offset = 0.0; offset <= core_transfer + 30.0; offset += 1.1) register_across_reset(RESET_REF, 0, offset);

    // At a 4 ns core clock the core target's request synchronizer is still high well after the register port's
    // reset has dropped the request
    change_pll(32'h0000_0508);
    start = $realtime;
    u_reg.read(CAPABILITY, data);
    core_transfer = $realtime - start;
    for (real offset = 0.0; offset <= core_transfer + 30.0; offset += 0.25) register_across_reset(RESET_REG, 0, offset);

    // The slowest core clock that PLL_CONFIG allows (feedback divider 1, reference divider 15, 96 ns), where two
    // core cycles outlast the port's reset and the next access together
    change_pll(32'h0000_0f01);
    start = $realtime;
    u_reg.read(CAPABILITY, data);
    core_transfer = $realtime - start;
    for (real offset = 0.0; offset <= core_transfer + 100.0; offset += 7.3) register_across_reset(RESET_REG, 0, offset);
    change_pll(PLL_CONFIG_RESET);
    $display("qrr_tb: crossing sweep done at %.0f ns", $realtime);
  endtask

  // A start flag in the middle of a packet: the broken packet leaves as a drop marker with its own sequence
  // number, and the flagged beat starts the next packet of the lane. The broken packets have a connection of their
  // own, because whether their request took a packet number is not specified.
  task automatic start_flag_mid_packet();
    int broken = unused_connection(random_range(0, BANKS - 1));
    setup_connection(broken, 5, 100, 0, 0);
    void'(active.pop_back());
    for (int k = 0; k < 12; k++) begin
      int lane = k % LANES;
      int id = packets.size();
      deal(broken, lane, 6, 40, 80, -1, -1, 0);
      packets[id].cut_beats = random_range(1, (ingress_length(id) + 15) / 16 - 1);
      deal(active[random_range(0, active.size() - 1)], lane, 4, 1, 40, -1, -1, 0);
    end
    drain(20000);
    check_connection(broken);
    check_counters();
  endtask

  // Addresses outside the map in every page read 0 and ignore writes. The writes carry values that would
  // disable every lane or change the PLL setting if they reached CONTROL or PLL_CONFIG.
  task automatic unmapped_pages();
    logic [15:0] addresses [6] = '{16'h1004, 16'h10fc, 16'h2004, 16'h8004, 16'h9000, 16'hf000};
    foreach (addresses[i]) begin
      u_reg.expect_read(addresses[i], 32'h0, '1, $sformatf("unmapped address %h", addresses[i]));
      u_reg.write(addresses[i], (addresses[i][12] == 1'b1) ? 32'h0000_0a44 : 32'h0000_0000);
    end
    u_reg.expect_read(CONTROL, 32'h1f, 32'h1f, "CONTROL after writes to unmapped pages");
    u_reg.expect_read(PLL_CONFIG, PLL_CONFIG_RESET, 32'h0f7f, "PLL_CONFIG after writes to unmapped addresses");
  endtask

  // ACK frames whose Largest Acknowledged is cut short by tkeep and tlast are ignored and counted
  task automatic truncated_acks();
    for (int k = 0; k < 8; k++) begin
      ack_frame_t frame = make_ack(active[k % 6], 8'h02, 5);
      frame.varint_length = (k % 3 == 0) ? 8 : (k % 3 == 1) ? 4 : 2;
      frame.length = 1 + random_range(0, frame.varint_length - 1);
      ack_queue.push_back(frame);
    end
    wait_acks_sent();
    check_counters();
  endtask

  // A broken packet whose seal response is held back while the packets behind it fill the lane's context FIFO
  task automatic broken_at_full_context();
    int broken = unused_connection(random_range(0, BANKS - 1));
    setup_connection(broken, 3, 500, 0, 0);
    void'(active.pop_back());
    cfg_aead_cut_through = 0;
    cfg_aead_latency_min = 400;
    cfg_aead_latency_max = 400;
    cfg_aead_stall_pct = 0;
    cfg_bad_tag_pct = 0;
    for (int l = 0; l < LANES; l++) begin
      int id = packets.size();
      deal(broken, l, 5, 30, 60, -1, -1, 0);
      packets[id].cut_beats = random_range(1, (ingress_length(id) + 15) / 16 - 1);
    end
    for (int i = 0; i < 24 * LANES; i++) deal(active[random_range(0, active.size() - 1)], i % LANES, 3, 1, 8, -1, -1, 0);
    drain(40000);
    check_connection(broken);
    check_counters();
  endtask

  // A 5-byte captured header broken after its first beat, against a 2-byte header and 3 PADDING bytes, so that the
  // first request beat takes every byte that entered. Then breaks after one to three beats against every captured
  // header length, with new headers of 2 to 25 bytes. Every broken request must come and hold only its packet's
  // bytes.
  task automatic broken_requests();
    int dcid_lengths [3] = '{0, 8, 20};
    int checks = broken_checks;
    int first = packets.size();
    int swept = 1;
    int short_header = unused_connection(2);
    cfg_aead_cut_through = 0;
    cfg_aead_latency_min = 4;
    cfg_aead_latency_max = 12;
    cfg_aead_stall_pct = 0;
    cfg_bad_tag_pct = 0;
    cfg_ingress_gap_pct = 0;
    setup_connection(short_header, 0, 20, 0, 0);
    void'(active.pop_back());
    deal(short_header, 0, 19, 100, 100, 3, 1, 0);
    packets[first].cut_beats = 1;
    deal(active[random_range(0, active.size() - 1)], 0, 4, 1, 40, -1, -1, 0);

    foreach (dcid_lengths[k]) begin
      int broken = unused_connection(k % BANKS);
      setup_connection(broken, dcid_lengths[k], 20, 0, 0);
      void'(active.pop_back());
      for (int header = 2; header <= 25; header++) begin
        for (int cut = 1; cut <= 3; cut++) begin
          int lane = swept % LANES;
          int old_pn = (header >= 5) ? 1 + (header + cut) % 4 : header - 1;
          int old_dcid = header - 1 - old_pn;
          int id = packets.size();
          if (old_dcid > 20) begin
            old_pn = 4;
            old_dcid = header - 5;
          end
          deal(broken, lane, 19, 100, 100, old_dcid, old_pn, 0);
          packets[id].cut_beats = cut;
          deal(active[random_range(0, active.size() - 1)], lane, 4, 1, 40, -1, -1, 0);
          swept++;
        end
      end
    end
    drain(40000);
    for (int id = first; id < packets.size(); id++)
      if (packets[id].cut_beats > 0 && !packets[id].sealed)
        fail($sformatf("broken packet seq %0d (%0d-byte header, cut after %0d beats) sent no seal request", id,
                       ingress_header_length(id), packets[id].cut_beats));
    $display("qrr_tb: %0d broken packets swept, %0d broken requests checked", swept, broken_checks - checks);
    check_counters();
  endtask

  task automatic run_guards();
    int invalid;
    logic [31:0] data;
    busy_partners();
    cut_through_partners();
    cfg_bad_tag_pct = 25;
    for (int l = 0; l < LANES; l++) garbage_beats[l] = random_range(1, 4);
    setup_random_connections(6);
    invalid = unused_connection(1);
    fork
      traffic(600, 10);
    join_none
    while (delivered_count < 60) @(posedge core_clk_out);
    for (int k = 0; k < 6; k++) begin
      logic [7:0] frame_type = (k % 3 == 0) ? 8'h01 : (k % 3 == 1) ? 8'h1e : 8'h04;
      ack_queue.push_back(make_ack(active[k], frame_type, 3));
      ack_queue.push_back(make_ack(invalid, 8'h02, 1));
    end
    drain(40000);
    for (int l = 0; l < LANES; l++)
      if (garbage_beats[l] != 0) fail($sformatf("ingress%0d: beats before the first start of packet not taken", l));
    check_counters();
    if (expected_tag_drops == 0) fail("bench: no seal response with a wrong tag was sent");
    u_reg.expect_read(16'h0050, 32'h0, '1, "an address outside the map");
    u_reg.write(16'h0050, 32'hffff_ffff);
    u_reg.expect_read(CONTROL, 32'h1f, 32'h1f, "CONTROL after a write outside the map");
    unmapped_pages();
    truncated_acks();
    start_flag_mid_packet();
    expect_cut_through();
    broken_at_full_context();
    broken_requests();
  endtask

  // Design assertions
  // The design's own assertions hold from its first reset on, not from an
  // arbitrary start state (+verilator+rand+reset+2), so they are switched on
  // once the core reset has been seen over four core clock edges. The
  // reference and register domains have been reset by then.
  initial begin
    $assertoff(0, dut);
    repeat (4) @(posedge core_clk_out iff core_rst_out_n === 1'b0);
    $asserton(0, dut);
  end

  // Watchdog
  initial begin
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog: run %s still going at %.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Runs
  // The first process reads the plusargs and brings the block up; each run
  // then goes on in a process of its own. The simulator builds each process
  // as one function with every task that it calls written into it, so that
  // with all runs in one process the bench compiled as one function of about
  // 250,000 lines on one core for over 20 minutes (CI record, run C1), and
  // the instrumented build for coverage passed the sign-off command's hour
  // on a loaded machine (runs C5 and C6). The runs and their order of events
  // are the same.
  event brought_up;

  task automatic end_of_run();
    $display("qrr_tb: %0d packets in the last session, %0d uncontended packets (%0d to %0d cycles to seal_req), %0d ACK windows, %0d cycles",
             packets.size(), seal_latency_checks, seal_latency_shortest, seal_latency_longest, ack_bound_checks, cycle);
    check_seal_latency_spread();
    if (error_count == 0 && delivered_count == packets.size()) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_random(seed);
    self_test();
    $display("qrr_tb: run %s, seed %0d, ref_clk %.3f ns", test_name, seed, ref_period);
    if (test_name inside {"reset_reg", "reset_random"}) watchdog_ns = 800000.0;
    if (test_name == "reset_random") bring_up_one_by_one();
    else bring_up();
    if (!(test_name inside {"workload", "idle", "one_connection", "long_packets", "short_packets", "sleep_wake",
                            "register_traffic", "reset_core", "reset_ref", "reset_reg", "reset_random", "guards"})) begin
      fail($sformatf("unknown run %s", test_name));
      end_of_run();
    end
    -> brought_up;
  end

  initial begin @brought_up; if (test_name == "workload") begin run_workload(); end_of_run(); end end
  initial begin @brought_up; if (test_name == "idle") begin run_idle(); end_of_run(); end end
  initial begin @brought_up; if (test_name == "one_connection") begin run_one_connection(); end_of_run(); end end
  initial begin @brought_up; if (test_name == "long_packets") begin run_long_packets(); end_of_run(); end end
  initial begin @brought_up; if (test_name == "short_packets") begin run_short_packets(); end_of_run(); end end
  initial begin @brought_up; if (test_name == "sleep_wake") begin run_sleep_wake(); end_of_run(); end end
  initial begin @brought_up; if (test_name == "register_traffic") begin run_register_traffic(); end_of_run(); end end
  initial begin @brought_up; if (test_name == "reset_core") begin run_reset_core(); end_of_run(); end end
  initial begin @brought_up; if (test_name == "reset_ref") begin run_reset_ref(); end_of_run(); end end
  initial begin @brought_up; if (test_name == "reset_reg") begin run_reset_reg(); end_of_run(); end end
  initial begin @brought_up; if (test_name == "reset_random") begin run_reset_random(); end_of_run(); end end
  initial begin @brought_up; if (test_name == "guards") begin run_guards(); end_of_run(); end end

endmodule
