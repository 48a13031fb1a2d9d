// Unit testbench of qrr_top with stand-in partitions
`timescale 1ns / 1ps
module qrr_top_unit_tb;
  import qrr_pkg::*;

  localparam real REF_PERIOD = 6.4;
  localparam real REG_PERIOD = 5.0;
  localparam real RESET_NS = 16.0;
  localparam logic [31:0] CAPABILITY = {16'h0001, 4'd0, 4'd4, 4'd4, 4'(AES_CYCLES_PER_ROUND)};
  localparam logic [31:0] PLL_DEFAULT = 32'h0000_0522;

  typedef struct packed {
    logic [INGRESS_USER_BITS-1:0] user;
    logic                         last;
    logic [15:0]                  keep;
    logic [127:0]                 data;
  } beat_t;

  // Ports
  logic                          ref_clk = 1'b0;
  logic                          reg_clk = 1'b0;
  logic                          rst_core_n;
  logic                          rst_ref_n;
  logic                          rst_reg_n;
  logic                          core_clk_out;
  logic                          core_rst_out_n;
  logic [127:0]                  in_tdata [LANES];
  logic [15:0]                   in_tkeep [LANES];
  logic [LANES-1:0]              in_tlast;
  logic [INGRESS_USER_BITS-1:0]  in_tuser [LANES];
  logic [LANES-1:0]              in_tvalid;
  logic [LANES-1:0]              in_tready;
  logic [127:0]                  out_tdata [LANES];
  logic [15:0]                   out_tkeep [LANES];
  logic [LANES-1:0]              out_tlast;
  logic [EGRESS_USER_BITS-1:0]   out_tuser [LANES];
  logic [LANES-1:0]              out_tvalid;
  logic [LANES-1:0]              out_tready;
  logic [LANES-1:0]              seal_rsp_tvalid;
  logic [LANES-1:0]              seal_rsp_tready;
  logic [SEAL_RSP_USER_BITS-1:0] seal_rsp_tuser [LANES];
  logic [63:0]                   ack_tdata;
  logic [7:0]                    ack_tkeep;
  logic                          ack_tlast;
  logic [ACK_USER_BITS-1:0]      ack_tuser;
  logic                          ack_tvalid;
  logic                          ack_tready;
  logic                          reg_req;
  logic                          reg_write;
  logic [15:0]                   reg_addr;
  logic [31:0]                   reg_wdata;
  logic                          reg_ack;
  logic [31:0]                   reg_rdata;
  logic                          test_mode;
  logic                          scan_en;
  logic [SCAN_CHAINS-1:0]        scan_out;

  // Bench state
  int          errors = 0;
  int          checks = 0;
  beat_t       send_queue [LANES][$];
  beat_t       expect_queue [LANES][$];
  int unsigned core_edges = 0;
  int          egress_stall_pct = 30;
  int          sent_packets [LANES];
  int          sent_drops [LANES];
  int          received_beats [LANES];

  always #(REF_PERIOD / 2.0) ref_clk = !ref_clk;
  always #(REG_PERIOD / 2.0) reg_clk = !reg_clk;
  always @(posedge core_clk_out) core_edges <= core_edges + 1;

  qrr_top dut (
    .ref_clk          (ref_clk),
    .reg_clk          (reg_clk),
    .rst_core_n       (rst_core_n),
    .rst_ref_n        (rst_ref_n),
    .rst_reg_n        (rst_reg_n),
    .core_clk_out     (core_clk_out),
    .core_rst_out_n   (core_rst_out_n),
    .ingress0_tdata   (in_tdata[0]),
    .ingress0_tkeep   (in_tkeep[0]),
    .ingress0_tlast   (in_tlast[0]),
    .ingress0_tuser   (in_tuser[0]),
    .ingress0_tvalid  (in_tvalid[0]),
    .ingress0_tready  (in_tready[0]),
    .ingress1_tdata   (in_tdata[1]),
    .ingress1_tkeep   (in_tkeep[1]),
    .ingress1_tlast   (in_tlast[1]),
    .ingress1_tuser   (in_tuser[1]),
    .ingress1_tvalid  (in_tvalid[1]),
    .ingress1_tready  (in_tready[1]),
    .ingress2_tdata   (in_tdata[2]),
    .ingress2_tkeep   (in_tkeep[2]),
    .ingress2_tlast   (in_tlast[2]),
    .ingress2_tuser   (in_tuser[2]),
    .ingress2_tvalid  (in_tvalid[2]),
    .ingress2_tready  (in_tready[2]),
    .ingress3_tdata   (in_tdata[3]),
    .ingress3_tkeep   (in_tkeep[3]),
    .ingress3_tlast   (in_tlast[3]),
    .ingress3_tuser   (in_tuser[3]),
    .ingress3_tvalid  (in_tvalid[3]),
    .ingress3_tready  (in_tready[3]),
    .egress0_tdata    (out_tdata[0]),
    .egress0_tkeep    (out_tkeep[0]),
    .egress0_tlast    (out_tlast[0]),
    .egress0_tuser    (out_tuser[0]),
    .egress0_tvalid   (out_tvalid[0]),
    .egress0_tready   (out_tready[0]),
    .egress1_tdata    (out_tdata[1]),
    .egress1_tkeep    (out_tkeep[1]),
    .egress1_tlast    (out_tlast[1]),
    .egress1_tuser    (out_tuser[1]),
    .egress1_tvalid   (out_tvalid[1]),
    .egress1_tready   (out_tready[1]),
    .egress2_tdata    (out_tdata[2]),
    .egress2_tkeep    (out_tkeep[2]),
    .egress2_tlast    (out_tlast[2]),
    .egress2_tuser    (out_tuser[2]),
    .egress2_tvalid   (out_tvalid[2]),
    .egress2_tready   (out_tready[2]),
    .egress3_tdata    (out_tdata[3]),
    .egress3_tkeep    (out_tkeep[3]),
    .egress3_tlast    (out_tlast[3]),
    .egress3_tuser    (out_tuser[3]),
    .egress3_tvalid   (out_tvalid[3]),
    .egress3_tready   (out_tready[3]),
    .seal_req0_tdata  (),
    .seal_req0_tkeep  (),
    .seal_req0_tlast  (),
    .seal_req0_tuser  (),
    .seal_req0_tvalid (),
    .seal_req0_tready (1'b1),
    .seal_rsp0_tdata  ('0),
    .seal_rsp0_tkeep  ('0),
    .seal_rsp0_tlast  (1'b1),
    .seal_rsp0_tuser  (seal_rsp_tuser[0]),
    .seal_rsp0_tvalid (seal_rsp_tvalid[0]),
    .seal_rsp0_tready (seal_rsp_tready[0]),
    .seal_req1_tdata  (),
    .seal_req1_tkeep  (),
    .seal_req1_tlast  (),
    .seal_req1_tuser  (),
    .seal_req1_tvalid (),
    .seal_req1_tready (1'b1),
    .seal_rsp1_tdata  ('0),
    .seal_rsp1_tkeep  ('0),
    .seal_rsp1_tlast  (1'b1),
    .seal_rsp1_tuser  (seal_rsp_tuser[1]),
    .seal_rsp1_tvalid (seal_rsp_tvalid[1]),
    .seal_rsp1_tready (seal_rsp_tready[1]),
    .seal_req2_tdata  (),
    .seal_req2_tkeep  (),
    .seal_req2_tlast  (),
    .seal_req2_tuser  (),
    .seal_req2_tvalid (),
    .seal_req2_tready (1'b1),
    .seal_rsp2_tdata  ('0),
    .seal_rsp2_tkeep  ('0),
    .seal_rsp2_tlast  (1'b1),
    .seal_rsp2_tuser  (seal_rsp_tuser[2]),
    .seal_rsp2_tvalid (seal_rsp_tvalid[2]),
    .seal_rsp2_tready (seal_rsp_tready[2]),
    .seal_req3_tdata  (),
    .seal_req3_tkeep  (),
    .seal_req3_tlast  (),
    .seal_req3_tuser  (),
    .seal_req3_tvalid (),
    .seal_req3_tready (1'b1),
    .seal_rsp3_tdata  ('0),
    .seal_rsp3_tkeep  ('0),
    .seal_rsp3_tlast  (1'b1),
    .seal_rsp3_tuser  (seal_rsp_tuser[3]),
    .seal_rsp3_tvalid (seal_rsp_tvalid[3]),
    .seal_rsp3_tready (seal_rsp_tready[3]),
    .ack_tdata        (ack_tdata),
    .ack_tkeep        (ack_tkeep),
    .ack_tlast        (ack_tlast),
    .ack_tuser        (ack_tuser),
    .ack_tvalid       (ack_tvalid),
    .ack_tready       (ack_tready),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // Checking
  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR %t: %s", $realtime, what);
    end
  endtask

  initial begin
    #2ms;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Port rules that hold at every instant
  always @(reg_ack or rst_reg_n) begin
    #0.001;
    if (reg_ack && !rst_reg_n) begin
      check(1'b0, "reg_ack high while rst_reg_n is asserted");
    end
  end

  always @(in_tready or ack_tready or seal_rsp_tready or core_rst_out_n) begin
    #0.001;
    if (!core_rst_out_n && (in_tready != '0 || ack_tready || seal_rsp_tready != '0)) begin
      check(1'b0, "a ready is high while the core is in reset");
    end
  end

  always @(rst_core_n or rst_ref_n or core_rst_out_n) begin
    #0.001;
    if ((!rst_core_n || !rst_ref_n) && core_rst_out_n) begin
      check(1'b0, "core_rst_out_n high while rst_core_n or rst_ref_n is asserted");
    end
  end

  // The core must be in reset with its clock running before the PLL loses lock
  realtime core_reset_fell = 0.0;
  bit      forcing_lock = 1'b0;

  always @(negedge core_rst_out_n) core_reset_fell = $realtime;

  always @(negedge dut.u_pll.lock) begin
    if (!forcing_lock && $realtime > 0.0) begin
      // Two reference cycles after a PLL_CONFIG write, at least one after rst_ref_n
      check(!core_rst_out_n && $realtime - core_reset_fell >= (dut.ref_logic_rst_n ? 2.0 : 1.0) * REF_PERIOD - 0.1,
            $sformatf("PLL lock fell %0.1f ns after the core reset", $realtime - core_reset_fell));
    end
  end

  always @(posedge dut.u_pll.lock) begin
    if (dut.u_pll_config.pll_fbdiv != dut.u_pll_config.fbdiv_q || dut.u_pll_config.pll_refdiv != dut.u_pll_config.refdiv_q) begin
      check(1'b0, "PLL locked to a stale configuration");
    end
  end

  // Register port
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles = 0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 4000);
    check(reg_ack, $sformatf("no reg_ack for address %h", addr));
    rdata = reg_rdata;
    reg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack && cycles < 100);
    check(!reg_ack, "reg_ack stuck high");
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    check(rdata == value, $sformatf("%s: read %h from %h, expected %h", what, rdata, addr, value));
  endtask

  // Stream partners restart with the core reset
  for (genvar lane = 0; lane < LANES; lane++) begin : g_partner
    initial begin
      in_tvalid[lane] = 1'b0;
      in_tdata[lane] = '0;
      in_tkeep[lane] = '0;
      in_tlast[lane] = 1'b0;
      in_tuser[lane] = '0;
      out_tready[lane] = 1'b0;
      seal_rsp_tvalid[lane] = 1'b0;
      seal_rsp_tuser[lane] = '0;
      sent_packets[lane] = 0;
      sent_drops[lane] = 0;
      received_beats[lane] = 0;
    end

    always @(posedge core_clk_out or negedge core_rst_out_n) begin
      if (!core_rst_out_n) begin
        in_tvalid[lane] <= 1'b0;
        send_queue[lane].delete();
        expect_queue[lane].delete();
      end else begin
        if (in_tvalid[lane] && in_tready[lane]) begin
          expect_queue[lane].push_back({in_tuser[lane], in_tlast[lane], in_tkeep[lane], in_tdata[lane]});
          if (in_tlast[lane]) begin
            if (in_tuser[lane][IU_CONN_LSB +: CONN_BITS] == '1) begin
              sent_drops[lane]++;
            end else begin
              sent_packets[lane]++;
            end
          end
        end
        if (!in_tvalid[lane] || in_tready[lane]) begin
          if (send_queue[lane].size() != 0) begin
            beat_t beat;
            beat = send_queue[lane].pop_front();
            {in_tuser[lane], in_tlast[lane], in_tkeep[lane], in_tdata[lane]} <= beat;
            in_tvalid[lane] <= 1'b1;
          end else begin
            in_tvalid[lane] <= 1'b0;
          end
        end

        if (out_tvalid[lane] && out_tready[lane]) begin
          received_beats[lane]++;
          if (expect_queue[lane].size() == 0) begin
            check(1'b0, $sformatf("egress %0d: beat with nothing sent", lane));
          end else begin
            beat_t sent;
            sent = expect_queue[lane].pop_front();
            check(out_tdata[lane] == sent.data && out_tkeep[lane] == sent.keep && out_tlast[lane] == sent.last,
                  $sformatf("egress %0d: beat differs from ingress", lane));
          end
        end
        out_tready[lane] <= ($urandom_range(99) >= egress_stall_pct);
      end
    end
  end

  // Packet making
  int unsigned next_seq = 0;

  task automatic queue_packet(input int lane, input int beats, input bit drop);
    for (int index = 0; index < beats; index++) begin
      beat_t beat;
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.keep = (index == beats - 1) ? 16'h00FF : 16'hFFFF;
      beat.last = index == beats - 1;
      beat.user = '0;
      beat.user[IU_SOP] = index == 0;
      beat.user[IU_SEQ_LSB +: SEQ_BITS] = 16'(next_seq);
      beat.user[IU_CONN_LSB +: CONN_BITS] = drop ? '1 : 10'($urandom_range(1000));
      send_queue[lane].push_back(beat);
    end
    next_seq++;
  endtask

  task automatic wait_drained(input int limit_cycles);
    int cycles = 0;
    while (cycles < limit_cycles) begin
      @(posedge core_clk_out);
      cycles++;
      if (send_queue[0].size() + send_queue[1].size() + send_queue[2].size() + send_queue[3].size() == 0 &&
          expect_queue[0].size() + expect_queue[1].size() + expect_queue[2].size() + expect_queue[3].size() == 0 &&
          in_tvalid == '0) begin
        break;
      end
    end
    check(cycles < limit_cycles, "streams did not drain");
  endtask

  // Clock measurement at core_clk_out
  task automatic measure_period(output real period);
    realtime start;
    repeat (8) @(posedge core_clk_out);
    start = $realtime;
    repeat (200) @(posedge core_clk_out);
    period = ($realtime - start) / 200.0;
  endtask

  task automatic wait_core_running(input string what);
    realtime start = $realtime;
    wait (core_rst_out_n === 1'b1 || $realtime - start > 20000.0);
    check(core_rst_out_n === 1'b1, {what, ": core never left reset"});
  endtask

  // ACK frames
  task automatic send_ack(input int beats, input bit ignored);
    for (int index = 0; index < beats; index++) begin
      @(posedge core_clk_out);
      ack_tvalid <= 1'b1;
      ack_tdata <= {$urandom, $urandom};
      ack_tkeep <= 8'hFF;
      ack_tlast <= index == beats - 1;
      ack_tuser <= {9'd0, ignored};
      do @(posedge core_clk_out); while (!ack_tready);
      ack_tvalid <= 1'b0;
    end
  endtask

  // Sections
  task automatic power_up();
    real period;
    int edges_before_lock;
    test_mode = 1'b0;
    scan_en = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ack_tvalid = 1'b0;
    ack_tdata = '0;
    ack_tkeep = '0;
    ack_tlast = 1'b0;
    ack_tuser = '0;

    // Resets fall from unknown so that the synchronizers see an edge
    #1;
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    rst_reg_n = 1'b0;
    #(3 * RESET_NS);
    rst_ref_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    edges_before_lock = core_edges;
    check(core_rst_out_n == 1'b0, "core left reset before the PLL locked");
    wait_core_running("power-up");
    check(dut.u_pll.lock, "core released without lock");
    measure_period(period);
    $display("FIGURE core_period_ns %0.4f", period);
    check(period > 0.941176 * 0.99 && period < 0.941176 * 1.01, $sformatf("core period %0.4f ns at the reset configuration", period));
  endtask

  task automatic registers();
    logic [31:0] rdata;
    expect_read(16'h0000, CAPABILITY, "CAPABILITY");
    expect_read(16'h0004, 32'h1F, "CONTROL reset");
    reg_read(16'h0008, rdata);
    check(rdata[0] == 1'b1 && rdata[1] == 1'b0, $sformatf("STATUS after power-up %h", rdata));
    expect_read(16'h1000, PLL_DEFAULT, "PLL_CONFIG reset");
    expect_read(16'h1004, 32'h0, "unmapped reference address");
    expect_read(16'h2000, 32'h0, "unmapped page");
    expect_read(16'h0200, 32'h0, "unmapped core address");
    reg_write_word(16'h0004, 32'h0000_001A);
    expect_read(16'h0004, 32'h1A, "CONTROL written");
    reg_write_word(16'h0004, 32'h0000_001F);
    reg_write_word(16'h2000, 32'hFFFF_FFFF);
    reg_write_word(16'h0000, 32'h0);
    expect_read(16'h0000, CAPABILITY, "CAPABILITY is read-only");
    expect_read(16'h0007, 32'h1F, "byte address bits ignored");
  endtask

  task automatic table_commands();
    logic [31:0] rdata;
    int polls;
    reg_read(16'h0008, rdata);
    check(rdata[2], "table ready");
    for (int word = 0; word < 5; word++) reg_write_word(16'h0110 + 16'(4 * word), 32'hD0D0_0000 + word);
    for (int word = 0; word < 4; word++) reg_write_word(16'h0130 + 16'(4 * word), 32'hC0C0_0000 + word);
    reg_write_word(16'h0104, 32'h0000_0108);
    reg_write_word(16'h0140, 32'h1234_5678);
    reg_write_word(16'h0144, 32'h0ABC_DEF0);
    reg_write_word(16'h0148, 32'h0000_0010);
    reg_write_word(16'h014C, 32'h0000_0001);
    expect_read(16'h0144, 32'h0ABC_DEF0, "TABLE_PN_HI");
    reg_write_word(16'h0100, 32'h0006_0002);
    polls = 0;
    do begin reg_read(16'h0100, rdata); polls++; end while (rdata[31] && polls < 50);
    check(rdata[31:30] == 2'b00, $sformatf("initialize accepted %h", rdata));
    reg_write_word(16'h0100, 32'h0006_0002);
    polls = 0;
    do begin reg_read(16'h0100, rdata); polls++; end while (rdata[31] && polls < 50);
    check(rdata[31:30] == 2'b01, $sformatf("second initialize refused %h", rdata));
    for (int word = 0; word < 5; word++) reg_write_word(16'h0110 + 16'(4 * word), '0);
    reg_write_word(16'h0140, '0);
    reg_write_word(16'h0104, '0);
    reg_write_word(16'h0100, 32'h0006_0000);
    polls = 0;
    do begin reg_read(16'h0100, rdata); polls++; end while (rdata[31] && polls < 50);
    for (int word = 0; word < 5; word++) expect_read(16'h0110 + 16'(4 * word), 32'hD0D0_0000 + word, "DCID read back");
    expect_read(16'h0140, 32'h1234_5678, "PN_LO read back");
    expect_read(16'h0148, 32'h0000_0010, "LARGEST_LO read back");
    expect_read(16'h0104, 32'h0000_0108, "TABLE_FLAGS read back");
    reg_write_word(16'h0100, 32'h0006_0003);
    expect_read(16'h0100, 32'h0, "command 3 ignored");
  endtask

  task automatic traffic();
    int first_edge;
    int last_edge;
    logic [31:0] rdata;
    int base_packets [LANES];
    int base_drops [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      base_packets[lane] = sent_packets[lane];
      base_drops[lane] = sent_drops[lane];
    end
    egress_stall_pct = 30;
    for (int packet = 0; packet < 40; packet++) begin
      queue_packet(packet % LANES, 1 + $urandom_range(11), packet % 7 == 3);
    end
    wait_drained(5000);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(16'h0010 + 16'(4 * lane), 32'(sent_packets[lane]), $sformatf("PKT_COUNT%0d", lane));
      expect_read(16'h0020 + 16'(4 * lane), 32'(sent_drops[lane]), $sformatf("DROP_COUNT%0d", lane));
    end

    // Full throughput through both slices
    egress_stall_pct = 0;
    repeat (4) @(posedge core_clk_out);
    queue_packet(1, 16, 1'b0);
    queue_packet(1, 16, 1'b0);
    queue_packet(1, 16, 1'b0);
    queue_packet(1, 16, 1'b0);
    wait (out_tvalid[1] && out_tready[1]);
    first_edge = core_edges;
    wait_drained(2000);
    last_edge = core_edges;
    $display("FIGURE slice_cycles_for_64_beats %0d", last_edge - first_edge);
    check(last_edge - first_edge <= 66, $sformatf("64 beats took %0d cycles", last_edge - first_edge));
    egress_stall_pct = 30;
  endtask

  task automatic counters_from_partitions();
    logic [31:0] count_before;
    logic [31:0] count_after;
    // Seal responses reach only a lane that is awake, so sleep is off here
    reg_write_word(16'h0004, 32'h0000_000F);
    reg_read(16'h0030, count_before);
    for (int lane = 0; lane < LANES; lane++) begin
      @(posedge core_clk_out);
      seal_rsp_tvalid[lane] <= 1'b1;
      seal_rsp_tuser[lane] <= 4'hF;
      do @(posedge core_clk_out); while (!seal_rsp_tready[lane]);
      seal_rsp_tvalid[lane] <= 1'b0;
    end
    repeat (4) @(posedge core_clk_out);
    reg_read(16'h0030, count_after);
    check(count_after - count_before == 4, $sformatf("TAG_DROP_COUNT moved by %0d", count_after - count_before));
    reg_read(16'h0038, count_before);
    send_ack(2, 1'b0);
    send_ack(1, 1'b1);
    send_ack(1, 1'b0);
    repeat (6) @(posedge core_clk_out);
    expect_read(16'h0038, count_before + 2, "ACK_COUNT");
    reg_read(16'h0034, count_after);
    check(count_after == 1, "ACK_IGNORED_COUNT");
    reg_write_word(16'h0004, 32'h0000_001F);
  endtask

  task automatic wait_all_asleep(input string what);
    logic [31:0] rdata;
    int polls = 0;
    do begin reg_read(16'h0008, rdata); polls++; end while (rdata[8:4] != 5'h1F && polls < 40);
    check(rdata[8:4] == 5'h1F, $sformatf("%s: STATUS %h, every partition should sleep", what, rdata));
  endtask

  task automatic sleep_wake();
    int lane_edges;
    int table_edges;
    int port_edge;
    int lane_edge;
    wait_all_asleep("idle");
    lane_edges = dut.u_lane2.edges;
    table_edges = dut.u_table.edges;
    repeat (100) @(posedge core_clk_out);
    check(dut.u_lane2.edges == lane_edges && dut.u_table.edges == table_edges, "clocks of sleeping partitions still run");

    // One beat to a sleeping lane
    egress_stall_pct = 0;
    queue_packet(2, 1, 1'b0);
    @(posedge core_clk_out iff (in_tvalid[2] && in_tready[2]));
    port_edge = core_edges;
    @(posedge core_clk_out iff dut.u_lane2.push);
    lane_edge = core_edges;
    $display("FIGURE lane_wake_wait_cycles %0d", lane_edge - port_edge - 1);
    check(lane_edge - port_edge - 1 <= 2, $sformatf("first ingress transfer after wake waited %0d cycles", lane_edge - port_edge - 1));
    wait_drained(200);

    // One-beat ACK to a sleeping table
    wait_all_asleep("before ACK");
    fork
      send_ack(1, 1'b0);
    join_none
    @(posedge core_clk_out iff (ack_tvalid && ack_tready));
    port_edge = core_edges;
    @(posedge core_clk_out iff (dut.u_table.ack_tvalid && dut.u_table.ack_tready));
    lane_edge = core_edges;
    $display("FIGURE table_wake_wait_cycles %0d", lane_edge - port_edge - 1);
    check(lane_edge - port_edge - 1 <= 2, $sformatf("first ACK transfer after wake waited %0d cycles", lane_edge - port_edge - 1));
    egress_stall_pct = 30;
  endtask

  // Beats that arrive as the partition goes to sleep must not stay in the slice
  task automatic stranded();
    int start;
    int port_edge;
    int lane_edge;
    beat_t first_beat;
    beat_t second_beat;
    logic [31:0] count_before;
    logic [31:0] rdata;
    egress_stall_pct = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      wait_all_asleep("before stranded case");
      queue_packet(lane, 1, 1'b0);
      wait_drained(200);
      // The first beat is at the slice input in the cycle after sleep_req rises
      queue_packet(lane, 2, 1'b0);
      first_beat = send_queue[lane].pop_front();
      second_beat = send_queue[lane].pop_front();
      @(posedge dut.lane_sleep_req[lane]);
      {in_tuser[lane], in_tlast[lane], in_tkeep[lane], in_tdata[lane]} = first_beat;
      in_tvalid[lane] = 1'b1;
      send_queue[lane].push_back(second_beat);
      @(posedge core_clk_out iff (in_tvalid[lane] && in_tready[lane]));
      port_edge = core_edges;
      @(posedge core_clk_out iff (dut.ingress_lane_valid[lane] && dut.ingress_lane_ready[lane]));
      lane_edge = core_edges;
      $display("FIGURE lane%0d_wait_at_sleep_cycles %0d", lane, lane_edge - port_edge - 1);
      check(lane_edge - port_edge - 1 <= 2, $sformatf("lane %0d: beat arriving at sleep waited %0d cycles", lane, lane_edge - port_edge - 1));
      wait_drained(200);
      check(core_edges - port_edge < 40, $sformatf("lane %0d: two-beat packet arriving at sleep took %0d cycles", lane, core_edges - port_edge));
    end

    // A disabled lane holding beats must not sleep on them
    wait_all_asleep("before disabled lane");
    reg_write_word(16'h0004, 32'h0000_0017);
    queue_packet(3, 2, 1'b0);
    repeat (200) @(posedge core_clk_out);
    reg_write_word(16'h0004, 32'h0000_001F);
    start = core_edges;
    wait_drained(400);
    check(core_edges - start < 100, "beats held for a disabled lane were not delivered once enabled");

    // ACK beats held while the table is idle and not ready must keep it awake
    wait_all_asleep("before held ACK");
    reg_read(16'h0038, count_before);
    dut.u_table.ack_pause = 1'b1;
    send_ack(1, 1'b0);
    @(posedge core_clk_out);
    ack_tvalid <= 1'b1;
    ack_tlast <= 1'b1;
    @(posedge core_clk_out iff ack_tready);
    ack_tvalid <= 1'b0;
    repeat (200) @(posedge core_clk_out);
    dut.u_table.ack_pause = 1'b0;
    repeat (40) @(posedge core_clk_out);
    reg_read(16'h0038, rdata);
    check(rdata == count_before + 2, $sformatf("ACKs held for a paused table: ACK_COUNT %0d, expected %0d", rdata, count_before + 2));

    // ACK arriving as the table goes to sleep
    wait_all_asleep("before ACK at sleep");
    reg_read(16'h0038, count_before);
    send_ack(1, 1'b0);
    @(posedge dut.table_sleep_req);
    ack_tvalid = 1'b1;
    ack_tlast = 1'b0;
    ack_tuser = '0;
    @(posedge core_clk_out iff ack_tready);
    port_edge = core_edges;
    ack_tlast <= 1'b1;
    @(posedge core_clk_out iff ack_tready);
    ack_tvalid <= 1'b0;
    @(posedge core_clk_out iff (dut.u_table.ack_tvalid && dut.u_table.ack_tready));
    lane_edge = core_edges;
    $display("FIGURE table_wait_at_sleep_cycles %0d", lane_edge - port_edge - 1);
    check(lane_edge - port_edge - 1 <= 2, $sformatf("ACK arriving at table sleep waited %0d cycles", lane_edge - port_edge - 1));
    repeat (40) @(posedge core_clk_out);
    reg_read(16'h0038, rdata);
    check(rdata == count_before + 2, $sformatf("ACK arriving at table sleep: ACK_COUNT %0d, expected %0d", rdata, count_before + 2));
    egress_stall_pct = 30;
  endtask

  // A reset of each domain at each cycle of a register transfer
  task automatic reset_sweep(input int domain);
    logic [31:0] rdata;
    logic [15:0] addr;
    logic [31:0] value;
    addr = domain == 2 ? 16'h1000 : 16'h0000;
    value = domain == 2 ? PLL_DEFAULT : CAPABILITY;
    for (int offset = 0; offset < 24; offset++) begin
      fork
        reg_read(addr, rdata);
        begin
          repeat (offset) @(posedge reg_clk);
          #1.3;
          case (domain)
            0: rst_reg_n = 1'b0;
            1: rst_core_n = 1'b0;
            default: rst_ref_n = 1'b0;
          endcase
          #(RESET_NS);
          rst_reg_n = 1'b1;
          rst_core_n = 1'b1;
          rst_ref_n = 1'b1;
        end
      join
      if (domain == 0) begin
        check(rdata == value, $sformatf("reg reset at cycle %0d: read %h", offset, rdata));
      end else begin
        check(rdata == value || rdata == 0, $sformatf("domain %0d reset at cycle %0d: read %h", domain, offset, rdata));
      end
      wait_core_running("reset sweep");
      repeat (40) @(posedge reg_clk);
      expect_read(16'h0000, CAPABILITY, $sformatf("core access after reset %0d at cycle %0d", domain, offset));
      expect_read(16'h1000, PLL_DEFAULT, $sformatf("reference access after reset %0d at cycle %0d", domain, offset));
    end
  endtask

  // An access that starts k cycles after a reset of one domain ends
  task automatic access_after_reset(input int domain);
    logic [31:0] rdata;
    logic [15:0] addr;
    logic [31:0] value;
    realtime start;
    for (int delay = 0; delay < 14; delay++) begin
      for (int target = 0; target < 4; target++) begin
        addr = target[0] ? 16'h1000 : 16'h0000;
        value = target[0] ? PLL_DEFAULT : CAPABILITY;
        @(posedge reg_clk);
        #($urandom_range(6400) / 1000.0);
        case (domain)
          0: rst_reg_n = 1'b0;
          1: rst_core_n = 1'b0;
          default: rst_ref_n = 1'b0;
        endcase
        #(RESET_NS);
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;
        rst_ref_n = 1'b1;
        repeat (delay) @(posedge reg_clk);
        start = $realtime;
        reg_read(addr, rdata);
        check(rdata == value || (rdata == 0 && domain != 0), $sformatf("read of %h %0d cycles after reset %0d: %h", addr, delay, domain, rdata));
        check($realtime - start < 400.0, $sformatf("read of %h %0d cycles after reset %0d took %0.1f ns", addr, delay, domain, $realtime - start));
        wait_core_running("access after reset");
        repeat (30) @(posedge reg_clk);
        expect_read(addr, value, $sformatf("second read after reset %0d", domain));
      end
    end
  endtask

  task automatic reset_first_cycle();
    logic [31:0] rdata;
    // rst_reg_n alone, then an access in the first cycle count_after it
    @(posedge reg_clk);
    rst_reg_n = 1'b0;
    #(RESET_NS);
    @(negedge reg_clk);
    rst_reg_n = 1'b1;
    reg_read(16'h0004, rdata);
    check(rdata == 32'h1F, $sformatf("access right after rst_reg_n read %h", rdata));

    // rst_core_n alone in mid-traffic at its minimum length
    reg_write_word(16'h0004, 32'h0000_001B);
    for (int packet = 0; packet < 40; packet++) queue_packet(packet % LANES, 1 + $urandom_range(11), 1'b0);
    repeat (60) @(posedge core_clk_out);
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    reg_read(16'h0004, rdata);
    check(rdata == 32'h1F || rdata == 0, $sformatf("access right after rst_core_n read %h", rdata));
    wait_core_running("rst_core_n");
    repeat (20) @(posedge reg_clk);
    expect_read(16'h0004, 32'h1F, "CONTROL after rst_core_n");
    expect_read(16'h0010, 32'h0, "PKT_COUNT0 after rst_core_n");
    for (int packet = 0; packet < 12; packet++) queue_packet(packet % LANES, 1 + $urandom_range(5), 1'b0);
    wait_drained(3000);
  endtask

  task automatic pll_changes();
    logic [31:0] rdata;
    real period;
    realtime start;

    // PLL_CONFIG change holds the core until relock
    reg_write_word(16'h0004, 32'h0000_0015);
    reg_write_word(16'h1000, 32'h0000_0520);
    start = $realtime;
    wait (core_rst_out_n == 1'b0);
    check($realtime - start < 2 * REF_PERIOD + 1.0, $sformatf("core reset %0.1f ns after the PLL_CONFIG write", $realtime - start));
    reg_read(16'h0000, rdata);
    check(rdata == 0 || core_rst_out_n, $sformatf("core access during the hold read %h", rdata));
    wait_core_running("PLL_CONFIG change");
    check(dut.u_pll.lock, "core released before relock");
    measure_period(period);
    $display("FIGURE core_period_ns_fbdiv32 %0.4f", period);
    check(period > 0.99 && period < 1.01, $sformatf("period %0.4f ns at fbdiv 32", period));
    repeat (20) @(posedge reg_clk);
    expect_read(16'h1000, 32'h0520, "PLL_CONFIG written");
    expect_read(16'h0004, 32'h1F, "CONTROL after the PLL hold");
    reg_read(16'h0008, rdata);
    check(rdata[1:0] == 2'b11, $sformatf("STATUS after the PLL change %h", rdata));
    reg_write_word(16'h0008, 32'h2);
    reg_read(16'h0008, rdata);
    check(rdata[1:0] == 2'b01, $sformatf("STATUS after clearing lock lost %h", rdata));

    // Writing the same value changes nothing
    reg_write_word(16'h1000, 32'h0000_0520);
    repeat (20) @(posedge ref_clk);
    check(core_rst_out_n == 1'b1, "rewriting PLL_CONFIG unchanged reset the core");

    // rst_ref_n alone with a non-default setting
    for (int packet = 0; packet < 12; packet++) queue_packet(packet % LANES, 1 + $urandom_range(5), 1'b0);
    repeat (30) @(posedge core_clk_out);
    rst_ref_n = 1'b0;
    #0.2;
    check(core_rst_out_n == 1'b0, "core not reset at once by rst_ref_n");
    #(RESET_NS - 0.2);
    rst_ref_n = 1'b1;
    wait_core_running("rst_ref_n");
    check(dut.u_pll.lock, "core released before relock after rst_ref_n");
    measure_period(period);
    check(period > 0.941176 * 0.99 && period < 0.941176 * 1.01, $sformatf("period %0.4f ns after rst_ref_n", period));
    repeat (20) @(posedge reg_clk);
    expect_read(16'h1000, PLL_DEFAULT, "PLL_CONFIG after rst_ref_n");
    reg_read(16'h0008, rdata);
    check(rdata[1], "lock lost after rst_ref_n");
    reg_write_word(16'h0008, 32'h2);

    // Loss of lock with no cause at the top
    repeat (10) @(posedge core_clk_out);
    forcing_lock = 1'b1;
    force dut.u_pll.lock = 1'b0;
    #100;
    check(core_rst_out_n == 1'b0, "core not reset on loss of lock");
    release dut.u_pll.lock;
    forcing_lock = 1'b0;
    start = $realtime;
    wait_core_running("loss of lock");
    check($realtime - start > 4 * REF_PERIOD, $sformatf("core released %0.1f ns after relock", $realtime - start));
    repeat (20) @(posedge reg_clk);
    reg_read(16'h0008, rdata);
    check(rdata[1:0] == 2'b11, $sformatf("STATUS after loss of lock %h", rdata));

    // Loss of lock while a core access waits: it completes without the core clock
    repeat (20) @(posedge reg_clk);
    fork
      begin
        realtime access_start = $realtime;
        reg_read(16'h0000, rdata);
        check(rdata == 0 || rdata == CAPABILITY, $sformatf("access across loss of lock read %h", rdata));
        check($realtime - access_start < 200.0, $sformatf("access across loss of lock took %0.1f ns", $realtime - access_start));
      end
      begin
        wait (dut.u_reg_port.core_req);
        forcing_lock = 1'b1;
        force dut.u_pll.lock = 1'b0;
        #600;
        release dut.u_pll.lock;
        forcing_lock = 1'b0;
      end
    join
    wait_core_running("loss of lock during an access");
    repeat (20) @(posedge reg_clk);
    expect_read(16'h0000, CAPABILITY, "access after loss of lock during an access");
    reg_write_word(16'h0008, 32'h2);

    // rst_core_n clears the lock-lost flag
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    wait_core_running("rst_core_n");
    repeat (20) @(posedge reg_clk);
    reg_read(16'h0008, rdata);
    check(rdata[1] == 1'b0, "lock lost survives rst_core_n");
  endtask

  task automatic all_resets();
    logic [31:0] rdata;
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ref_n = 1'b1;
    rst_reg_n = 1'b1;
    reg_read(16'h0000, rdata);
    check(rdata == 0, $sformatf("access right after all resets, with the core held for relock, read %h", rdata));
    wait_core_running("all resets");
    repeat (20) @(posedge reg_clk);
    expect_read(16'h0000, CAPABILITY, "CAPABILITY after all resets");
    expect_read(16'h1000, PLL_DEFAULT, "PLL_CONFIG after all resets");
  endtask

  task automatic section(input string name);
    $display("%t: %s", $realtime, name);
  endtask

  task automatic scan_outputs();
    check(scan_out == '0, "scan_out not constant in functional mode");
  endtask

  initial begin
    string test;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test)) test = "all";
    section("power_up");
    power_up();
    section("registers");
    registers();
    if (test == "all" || test == "streams") begin
      section("traffic");
      traffic();
      section("counters");
      counters_from_partitions();
      section("table_commands");
      table_commands();
    end
    if (test == "all" || test == "sleep") begin
      section("sleep_wake");
      sleep_wake();
      section("stranded");
      stranded();
    end
    if (test == "all" || test == "resets") begin
      section("reset_first_cycle");
      reset_first_cycle();
      section("access_after_reset reg");
      access_after_reset(0);
      section("access_after_reset core");
      access_after_reset(1);
      section("access_after_reset ref");
      access_after_reset(2);
      section("reset_sweep reg");
      reset_sweep(0);
      section("reset_sweep core");
      reset_sweep(1);
      section("reset_sweep ref");
      reset_sweep(2);
      section("pll_changes");
      pll_changes();
      section("all_resets");
      all_resets();
    end
    scan_outputs();
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
