// Register master: four-phase handshake on reg_clk and table commands through the staging registers
module qrr_tb_reg_master
  import qrr_pkg::*;
  import qrr_tb_model_pkg::*;
(
  input  logic        reg_clk,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam logic [15:0] TABLE_CMD = 16'h0100;
  localparam logic [15:0] TABLE_FLAGS = 16'h0104;
  localparam logic [15:0] TABLE_DCID = 16'h0110;
  localparam logic [15:0] TABLE_KEY = 16'h0130;
  localparam logic [15:0] TABLE_PN = 16'h0140;
  localparam logic [15:0] TABLE_LARGEST = 16'h0148;

  // Reg_clk cycles that an access may take, the core in reset included
  localparam int ACCESS_LIMIT = 400;

  real issued_time;
  real completed_time;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // One access; completed is 0 when rst_reg_n cut it off. The master acts on the falling edge of reg_clk, so
  // the block's outputs are read half a cycle after they change and its inputs never move at its sampling edge.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit completed);
    int waited = 0;
    completed = 0;
    rdata = '0;
    @(negedge reg_clk);
    while (reg_ack === 1'b1 && rst_reg_n && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? wdata : 32'(random32());
    issued_time = $realtime;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && rst_reg_n && waited < ACCESS_LIMIT);
    if (!rst_reg_n) begin
      reg_req = 0;
      return;
    end
    if (waited >= ACCESS_LIMIT) begin
      fail($sformatf("register %s of %h: no reg_ack in %0d reg_clk cycles", write ? "write" : "read", address,
                     ACCESS_LIMIT));
      reg_req = 0;
      return;
    end
    rdata = reg_rdata;
    // A slower master holds reg_req for a few cycles after reg_ack
    if (cfg_reg_release_max > 0) repeat (random_range(0, cfg_reg_release_max)) if (rst_reg_n) @(negedge reg_clk);
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && rst_reg_n && waited < ACCESS_LIMIT);
    if (waited >= ACCESS_LIMIT) begin
      fail($sformatf("register access to %h: reg_ack stays high after reg_req fell", address));
      return;
    end
    completed_time = $realtime;
    completed = rst_reg_n;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    access(1, address, data, ignored, completed);
    if (!completed) fail($sformatf("register write of %h cut off", address));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    access(0, address, '0, data, completed);
    if (!completed) fail($sformatf("register read of %h cut off", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %s (%h): read %h, expected %h under mask %h", name, address, data, expected, mask));
  endtask

  // Table commands
  task automatic command(input logic [1:0] code, input int connection, output bit refused, output real issued,
                         output real done);
    logic [31:0] status;
    int polls = 0;
    table_command_active = 1;
    write(TABLE_CMD, {6'd0, 10'(connection), 14'd0, code});
    issued = issued_time;
    do begin
      read(TABLE_CMD, status);
      polls++;
    end while (status[31] && polls < 200);
    if (status[31]) fail($sformatf("table command %0d on connection %0d still busy after %0d polls", code, connection, polls));
    refused = status[30];
    done = completed_time;
    table_command_active = 0;
  endtask

  task automatic stage(input static_state_t state, input bit valid, input bit acked, input longint unsigned pn,
                       input longint unsigned largest);
    write(TABLE_FLAGS, {21'd0, acked, 1'b0, valid, 3'd0, state.dcid_length});
    for (int k = 0; k < 5; k++) write(TABLE_DCID + 16'(4 * k), state.dcid[32 * k +: 32]);
    for (int k = 0; k < 4; k++) write(TABLE_KEY + 16'(4 * k), state.key[32 * k +: 32]);
    write(TABLE_PN, pn[31:0]);
    write(TABLE_PN + 4, {4'd0, pn[59:32]});
    write(TABLE_LARGEST, largest[31:0]);
    write(TABLE_LARGEST + 4, {4'd0, largest[59:32]});
  endtask

  task automatic read_staging(output logic [31:0] flags, output logic [159:0] dcid, output logic [127:0] key,
                              output longint unsigned pn, output longint unsigned largest);
    logic [31:0] word;
    read(TABLE_FLAGS, flags);
    for (int k = 0; k < 5; k++) begin
      read(TABLE_DCID + 16'(4 * k), word);
      dcid[32 * k +: 32] = word;
    end
    for (int k = 0; k < 4; k++) begin
      read(TABLE_KEY + 16'(4 * k), word);
      key[32 * k +: 32] = word;
    end
    read(TABLE_PN, word);
    pn[31:0] = word;
    read(TABLE_PN + 4, word);
    pn[63:32] = {4'd0, word[27:0]};
    read(TABLE_LARGEST, word);
    largest[31:0] = word;
    read(TABLE_LARGEST + 4, word);
    largest[63:32] = {4'd0, word[27:0]};
  endtask

endmodule
