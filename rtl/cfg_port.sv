// Register port crossing from clk_cfg to clk_core.
// The host's four-phase request is registered at the pins and passed to the
// core as a level with its command held stable. The core answers with a
// two-bit Gray state, so the host side never sees a mixed value, and a
// synchronizer reset to the state that is neither idle nor acknowledge keeps
// the host side waiting after its own reset until the core state is known.
// A core reset walks the core state to clear. A host side that waits and sees
// clear withdraws its request, and once the core is idle after its reset it
// acknowledges the dropped access with read data 0, so the access never runs
// after the reset and no acknowledge comes while the core is in reset.
// The request pin and the record of a passed request are outside the host
// side's reset, so that a request that the host holds through that reset is
// acknowledged with read data 0 once the core is idle and not passed again.
`default_nettype none

module cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        access_start,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] CORE_IDLE = 2'b10;
  localparam logic [1:0] CORE_BUSY = 2'b11;
  localparam logic [1:0] CORE_ACK = 2'b01;
  localparam logic [1:0] CORE_CLEAR = 2'b00;

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        command_req;
  logic        command_we;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic        waiting;
  logic [1:0]  core_state;
  logic [1:0]  core_state_sync;
  logic        command_req_sync;
  logic [31:0] read_hold;
  logic        request_passed;

  // The request pin is sampled in the host side's reset too, so that the
  // record below sees a request dropped during the reset.
  always_ff @(posedge clk_cfg) begin
    req_q <= cfg_req;
  end

  // Set while the request that the host holds has been passed, and cleared
  // once the host drops it. It has no reset, because it must carry a passed
  // request across rst_cfg_n. It follows command_req, which the core sees,
  // since a reset that falls at the passing edge may reach command_req and
  // waiting on different sides of that edge. At power-up with cfg_req high it
  // starts random.
  always_ff @(posedge clk_cfg) begin
    request_passed <= req_q && (request_passed || command_req);
  end

  // host pins
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      we_q <= cfg_we;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  sync_2ff #(.WIDTH(2)) u_state_sync (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .d(core_state),
    .q(core_state_sync)
  );

  // host side
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      command_req <= 1'b0;
      command_we <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
      waiting <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      // A held request that was passed before a reset is not passed again. The
      // host side only waits, and acknowledges it as a dropped access.
      if (req_q && !waiting && !cfg_ack && core_state_sync == CORE_IDLE) begin
        if (!request_passed) begin
          command_req <= 1'b1;
        end
        command_we <= we_q;
        command_addr <= addr_q;
        command_wdata <= wdata_q;
        waiting <= 1'b1;
      end

      if (waiting && core_state_sync == CORE_ACK) begin
        command_req <= 1'b0;
        waiting <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_rdata <= read_hold;
      end

      // dropped by a core reset
      if (waiting && core_state_sync == CORE_CLEAR) begin
        command_req <= 1'b0;
      end

      if (waiting && !command_req && core_state_sync == CORE_IDLE) begin
        waiting <= 1'b0;
        cfg_ack <= 1'b1;
      end

      if (cfg_ack && !req_q) begin
        cfg_ack <= 1'b0;
        cfg_rdata <= '0;
      end
    end
  end

  // Core side. The request synchronizer has no reset, so that the core, clear
  // after its reset, sees a request that is still up and waits for the host
  // side to withdraw it.
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk(clk_core),
    .rst(1'b0),
    .d(command_req),
    .q(command_req_sync)
  );

  // A reset from busy passes through idle, so that every step changes one bit.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_state <= (core_state == CORE_BUSY) ? CORE_IDLE : CORE_CLEAR;
      access_start <= 1'b0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_start <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (command_req_sync) begin
            core_state <= CORE_BUSY;
            access_start <= 1'b1;
            access_we <= command_we;
            access_addr <= command_addr;
            access_wdata <= command_wdata;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            core_state <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!command_req_sync) begin
            core_state <= CORE_CLEAR;
          end
        end
        default: begin
          if (!command_req_sync) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The read data has no reset, because an acknowledge that was on its way to
  // the host when the core reset fell must still carry its data.
  always_ff @(posedge clk_core) begin
    if (!rst_core && core_state == CORE_BUSY && access_done) begin
      read_hold <= access_rdata;
    end
  end

endmodule

`default_nettype wire
