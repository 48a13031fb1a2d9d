// Register port front end on reg_clk.
// An access is captured, then passed by a request and acknowledge handshake
// with held data to the core domain (addresses 0x0000 to 0x0FFF) or the
// reference domain (0x1000 to 0x1FFF); other addresses complete here with
// read data 0. An access to a domain in reset, or one whose domain enters
// reset while it waits, completes with read data 0 and no effect.
module qrr_top_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  // Byte address; bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Held access for both domains
  output logic        held_write,
  output logic [11:2] held_addr,
  output logic [31:0] held_wdata,

  // Core domain
  output logic        core_req,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_reset_n,

  // Reference domain
  output logic        ref_req,
  input  logic        ref_ack,
  input  logic [31:0] ref_rdata,
  input  logic        ref_reset_n
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_CORE,
    WAIT_REF,
    CHECK_CORE,
    CHECK_REF,
    DONE
  } state_t;

  state_t      state;
  logic [15:12] held_page;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        core_ack_sync;
  logic        ref_ack_sync;
  logic        core_in_reset;
  logic        ref_in_reset;

  // Acknowledges read as high after a reset until seen low
  qrr_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b1)
  ) u_core_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_ack),
    .q    (core_ack_sync)
  );

  qrr_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b1)
  ) u_ref_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ref_ack),
    .q    (ref_ack_sync)
  );

  // Domain resets
  qrr_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (!core_reset_n),
    .q    (core_in_reset)
  );

  qrr_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_ref_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (!ref_reset_n),
    .q    (ref_in_reset)
  );

  // Quiet time after an unanswered request
  // A target that caught a request just before it was dropped unanswered can
  // still copy the held access two of its own cycles later, 192 ns at the
  // slowest core clock that PLL_CONFIG allows. After this port's reset, or
  // after a request dropped because its domain entered reset, no new access
  // is taken for 63 cycles (315 ns).
  logic [5:0] quiet;
  logic       abandon;

  assign abandon = (state == WAIT_CORE && !core_ack_sync && core_in_reset)
                || (state == WAIT_REF && !ref_ack_sync && ref_in_reset);

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      quiet <= '1;
    end else if (quiet != '0) begin
      quiet <= quiet - 6'd1;
    end
  end

  // Held access
  // No reset here, because a target can still copy it after this port's
  // reset has dropped the request. Only a new access loads it.
  always_ff @(posedge clk) begin
    if (rst_n && state == IDLE && reg_req && quiet == '0) begin
      held_write <= reg_write;
      held_addr <= reg_addr[11:2];
      held_wdata <= reg_wdata;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      held_page <= '0;
      core_req <= 1'b0;
      ref_req <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && quiet == '0) begin
            held_page <= reg_addr[15:12];
            state <= DECODE;
          end
        end

        DECODE: begin
          if (held_page == 4'h0) begin
            if (core_in_reset) begin
              rdata_q <= '0;
              ack_q <= 1'b1;
              state <= DONE;
            end else if (!core_ack_sync) begin
              core_req <= 1'b1;
              state <= WAIT_CORE;
            end
          end else if (held_page == 4'h1) begin
            if (ref_in_reset) begin
              rdata_q <= '0;
              ack_q <= 1'b1;
              state <= DONE;
            end else if (!ref_ack_sync) begin
              ref_req <= 1'b1;
              state <= WAIT_REF;
            end
          end else begin
            rdata_q <= '0;
            ack_q <= 1'b1;
            state <= DONE;
          end
        end

        WAIT_CORE: begin
          if (core_ack_sync) begin
            rdata_q <= core_rdata;
            core_req <= 1'b0;
            state <= CHECK_CORE;
          end else if (core_in_reset) begin
            rdata_q <= '0;
            core_req <= 1'b0;
            ack_q <= 1'b1;
            state <= DONE;
          end
        end

        WAIT_REF: begin
          if (ref_ack_sync) begin
            rdata_q <= ref_rdata;
            ref_req <= 1'b0;
            state <= CHECK_REF;
          end else if (ref_in_reset) begin
            rdata_q <= '0;
            ref_req <= 1'b0;
            ack_q <= 1'b1;
            state <= DONE;
          end
        end

        // An acknowledge that a target's reset raised carries the data of an
        // earlier access. The domain's reset enters this port's synchronizer
        // before that acknowledge leaves the target, so it is seen by now.
        CHECK_CORE: begin
          if (core_in_reset) begin
            rdata_q <= '0;
          end
          ack_q <= 1'b1;
          state <= DONE;
        end

        CHECK_REF: begin
          if (ref_in_reset) begin
            rdata_q <= '0;
          end
          ack_q <= 1'b1;
          state <= DONE;
        end

        // DONE
        default: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // reg_ack falls as soon as the port reset is asserted, not at the next edge
  assign reg_ack = ack_q && port_reset_n;
  assign reg_rdata = rdata_q;

endmodule
