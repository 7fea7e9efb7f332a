// Register file in the core domain.
// An access arrives from cfg_port as a one-cycle start with a stable command.
// Plain registers answer in the next cycle. COEF_CMD, STATE_CMD and VALID
// writes are passed to the coefficient store or the state store, and the
// access completes when that unit reports done.
`default_nettype none

module cfg_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        access_start,
  input  logic        access_we,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        enable,
  output logic        lms_enable,
  output logic        track_enable,
  output logic        capture_enable,
  output logic        acquire,
  output logic [7:0]  chain_mask,
  output logic [19:0] dwell,
  output logic [9:0]  blank,
  output logic [4:0]  mu,
  output logic [4:0]  kp,
  output logic [4:0]  ki,
  output logic [3:0]  good_shift,
  output logic [3:0]  lock_shift,
  output logic [13:0] cold_delay,
  output logic        host_switch,
  input  logic [2:0]  chain,
  input  logic        in_dwell,
  input  logic        blanking,
  input  logic        swap_busy,
  input  logic        stream_run,
  input  logic        sweep_running,
  input  logic [7:0]  stale,
  input  logic [7:0]  good,
  input  logic [7:0]  lock_failed,
  input  logic [15:0] valid,
  input  logic [23:0] delay,
  input  logic        pair_strobe,
  input  logic        pair_ready,
  input  logic [31:0] cap_drops,
  output logic        cap_drops_clear,
  output logic        coef_req,
  output logic        coef_we,
  output logic [5:0]  coef_addr,
  output logic [63:0] coef_wdata,
  input  logic        coef_done,
  input  logic [63:0] coef_rdata,
  output logic        state_req,
  output logic        state_we,
  output logic        state_loop,
  output logic [5:0]  state_addr,
  output logic [63:0] state_wdata,
  output logic        valid_req,
  output logic [15:0] valid_wdata,
  input  logic        state_done,
  input  logic [63:0] state_rdata
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_CHAIN_MASK = 8'h02;
  localparam logic [7:0] ADDR_DWELL = 8'h03;
  localparam logic [7:0] ADDR_BLANK = 8'h04;
  localparam logic [7:0] ADDR_STEP = 8'h05;
  localparam logic [7:0] ADDR_COLD_DELAY = 8'h06;
  localparam logic [7:0] ADDR_SWITCH = 8'h07;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_VALID = 8'h09;
  localparam logic [7:0] ADDR_CAP_DROPS = 8'h0A;
  localparam logic [7:0] ADDR_STAT_PAIRS = 8'h0B;
  localparam logic [7:0] ADDR_STAT_CYCLES = 8'h0C;
  localparam logic [7:0] ADDR_DELAY = 8'h0D;
  localparam logic [7:0] ADDR_COEF_ADDR = 8'h10;
  localparam logic [7:0] ADDR_COEF_LO = 8'h11;
  localparam logic [7:0] ADDR_COEF_HI = 8'h12;
  localparam logic [7:0] ADDR_COEF_CMD = 8'h13;
  localparam logic [7:0] ADDR_STATE_ADDR = 8'h14;
  localparam logic [7:0] ADDR_STATE_LO = 8'h15;
  localparam logic [7:0] ADDR_STATE_HI = 8'h16;
  localparam logic [7:0] ADDR_STATE_CMD = 8'h17;

  localparam logic [31:0] BLOCK_ID = 32'h4C4F_5201;
  logic [31:0] stat_pairs;
  logic [31:0] stat_cycles;
  logic [9:0]  coef0;
  logic [9:0]  coef1;
  logic [9:0]  coef2;
  logic [9:0]  coef3;
  logic [31:0] coef_low;
  logic [31:0] coef_high;
  logic        stat_clear;
  logic        pair_counted;
  logic        ready_counted;
  logic [31:0] read_value;
  logic [31:0] state_low;
  logic [31:0] state_high;
  logic        sweep_shown;

  assign coef_low = {6'd0, coef1, 6'd0, coef0};
  assign coef_high = {6'd0, coef3, 6'd0, coef2};
  assign coef_wdata = {coef_high, coef_low};
  assign state_wdata = {state_high, state_low};

  // A sweep left by clearing CTRL.enable in its blank is not shown as running.
  assign sweep_shown = sweep_running && (in_dwell || blanking);

  // read multiplexer
  always_comb begin
    case (access_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {27'd0, acquire, capture_enable, track_enable, lms_enable, enable};
      ADDR_CHAIN_MASK: read_value = {24'd0, chain_mask};
      ADDR_DWELL: read_value = {12'd0, dwell};
      ADDR_BLANK: read_value = {22'd0, blank};
      ADDR_STEP: read_value = {lock_shift, good_shift, 3'd0, ki, 3'd0, kp, 3'd0, mu};
      ADDR_COLD_DELAY: read_value = {18'd0, cold_delay};
      ADDR_STATUS: read_value = {lock_failed, good, stale, sweep_shown, !stream_run, swap_busy, blanking, in_dwell, chain};
      ADDR_VALID: read_value = {16'd0, valid};
      ADDR_CAP_DROPS: read_value = cap_drops;
      ADDR_STAT_PAIRS: read_value = stat_pairs;
      ADDR_STAT_CYCLES: read_value = stat_cycles;
      ADDR_DELAY: read_value = {8'd0, delay};
      ADDR_COEF_ADDR: read_value = {26'd0, coef_addr};
      ADDR_COEF_LO: read_value = coef_low;
      ADDR_COEF_HI: read_value = coef_high;
      ADDR_STATE_ADDR: read_value = {23'd0, state_loop, 2'd0, state_addr};
      ADDR_STATE_LO: read_value = state_low;
      ADDR_STATE_HI: read_value = state_high;
      default: read_value = '0;
    endcase
  end

  // accesses
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      access_rdata <= '0;
      enable <= 1'b0;
      lms_enable <= 1'b0;
      track_enable <= 1'b0;
      capture_enable <= 1'b0;
      acquire <= 1'b0;
      chain_mask <= 8'h01;
      dwell <= 20'd4096;
      blank <= 10'd64;
      mu <= 5'd12;
      kp <= 5'd4;
      ki <= 5'd12;
      good_shift <= 4'd4;
      lock_shift <= 4'd6;
      cold_delay <= 14'h0A00;
      host_switch <= 1'b0;
      cap_drops_clear <= 1'b0;
      coef_req <= 1'b0;
      coef_we <= 1'b0;
      coef_addr <= '0;
      coef0 <= '0;
      coef1 <= '0;
      coef2 <= '0;
      coef3 <= '0;
      state_req <= 1'b0;
      state_we <= 1'b0;
      state_loop <= 1'b0;
      state_addr <= '0;
      state_low <= '0;
      state_high <= '0;
      valid_req <= 1'b0;
      valid_wdata <= '0;
    end else begin
      access_done <= 1'b0;
      host_switch <= 1'b0;
      cap_drops_clear <= 1'b0;

      if (access_start && !access_we) begin
        access_rdata <= read_value;
        access_done <= 1'b1;
      end

      if (access_start && access_we) begin
        access_rdata <= '0;
        access_done <= 1'b1;
        case (access_addr)
          ADDR_CTRL: begin
            enable <= access_wdata[0];
            lms_enable <= access_wdata[1];
            track_enable <= access_wdata[2];
            capture_enable <= access_wdata[3];
            acquire <= access_wdata[4];
          end
          ADDR_CHAIN_MASK: chain_mask <= access_wdata[7:0];
          ADDR_DWELL: dwell <= access_wdata[19:0];
          ADDR_BLANK: blank <= access_wdata[9:0];
          ADDR_STEP: begin
            mu <= access_wdata[4:0];
            kp <= access_wdata[12:8];
            ki <= access_wdata[20:16];
            good_shift <= access_wdata[27:24];
            lock_shift <= access_wdata[31:28];
          end
          ADDR_COLD_DELAY: cold_delay <= access_wdata[13:0];
          ADDR_SWITCH: host_switch <= access_wdata[0];
          ADDR_VALID: begin
            valid_req <= 1'b1;
            valid_wdata <= access_wdata[15:0];
            access_done <= 1'b0;
          end
          ADDR_CAP_DROPS: cap_drops_clear <= 1'b1;
          ADDR_COEF_ADDR: coef_addr <= access_wdata[5:0];
          ADDR_COEF_LO: begin
            coef0 <= access_wdata[9:0];
            coef1 <= access_wdata[25:16];
          end
          ADDR_COEF_HI: begin
            coef2 <= access_wdata[9:0];
            coef3 <= access_wdata[25:16];
          end
          ADDR_COEF_CMD: begin
            if (access_wdata[1:0] == 2'b01 || access_wdata[1:0] == 2'b10) begin
              coef_req <= 1'b1;
              coef_we <= access_wdata[0];
              access_done <= 1'b0;
            end
          end
          ADDR_STATE_ADDR: begin
            state_addr <= access_wdata[5:0];
            state_loop <= access_wdata[8];
          end
          ADDR_STATE_LO: state_low <= access_wdata;
          ADDR_STATE_HI: state_high <= access_wdata;
          ADDR_STATE_CMD: begin
            if (access_wdata[1:0] == 2'b01 || access_wdata[1:0] == 2'b10) begin
              state_req <= 1'b1;
              state_we <= access_wdata[0];
              access_done <= 1'b0;
            end
          end
          default: begin
          end
        endcase
      end

      // coefficient access
      if (coef_req && coef_done) begin
        coef_req <= 1'b0;
        access_done <= 1'b1;
        if (!coef_we) begin
          coef0 <= coef_rdata[9:0];
          coef1 <= coef_rdata[25:16];
          coef2 <= coef_rdata[41:32];
          coef3 <= coef_rdata[57:48];
        end
      end

      // state access
      if ((state_req || valid_req) && state_done) begin
        state_req <= 1'b0;
        valid_req <= 1'b0;
        access_done <= 1'b1;
        if (state_req && !state_we) begin
          state_low <= state_rdata[31:0];
          state_high <= state_rdata[63:32];
        end
      end
    end
  end

  // throughput counters
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_clear <= 1'b0;
    end else begin
      stat_clear <= access_start && access_we
                    && (access_addr == ADDR_STAT_PAIRS || access_addr == ADDR_STAT_CYCLES);
    end
  end

  // The events are registered first, which moves the counters a cycle later
  // and takes the aligner's pair strobe off their carry chains.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_counted <= 1'b0;
      ready_counted <= 1'b0;
    end else begin
      pair_counted <= pair_strobe && !blanking;
      ready_counted <= pair_ready && !blanking;
    end
  end

  stat_counter u_stat_pairs (
    .clk(clk),
    .rst(rst),
    .clear(stat_clear),
    .count(pair_counted),
    .value(stat_pairs)
  );

  stat_counter u_stat_cycles (
    .clk(clk),
    .rst(rst),
    .clear(stat_clear),
    .count(ready_counted),
    .value(stat_cycles)
  );

endmodule

`default_nettype wire
