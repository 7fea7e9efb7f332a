// Chain state store and swap.
// The tap and loop RAMs hold two copies of every chain's state, guarded by
// valid and good flip-flops. A swap first reads the incoming chain's copy,
// which does not depend on the outgoing state, then waits for the aligner to
// go quiet, writes back one or both copies and pulses load. Host accesses use
// the same RAM ports and run only while no swap is in progress. A dwell whose
// delay sweep did not lock writes nothing back, and a load asks for a sweep
// when acquisition is on and the chain is cold or stale.
`default_nettype none

module state_store #(
  parameter int EQ_TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 gate_test_enable,
  input  logic                 swap_start,
  input  logic                 pair_strobe,
  input  logic                 writeback,
  input  logic [2:0]           out_chain,
  input  logic [2:0]           in_chain,
  output logic                 swap_busy,
  input  logic                 quiet,
  input  logic [EQ_TAPS*64-1:0] taps_out,
  input  logic [23:0]          delay_out,
  input  logic [23:0]          integ_out,
  input  logic [19:0]          dwell_adapted,
  input  logic [39:0]          dwell_err_sum,
  input  logic [39:0]          dwell_obs_sum,
  input  logic                 acquire,
  input  logic                 swept,
  input  logic                 locked,
  input  logic                 sweep_lock,
  input  logic                 sweep_fail,
  output logic                 load,
  output logic                 load_next,
  output logic                 load_sweep,
  output logic [EQ_TAPS*64-1:0] taps_in,
  output logic [23:0]          delay_in,
  output logic [23:0]          integ_in,
  input  logic [3:0]           good_shift,
  input  logic [13:0]          cold_delay,
  input  logic                 restarted,
  input  logic                 host_req,
  input  logic                 host_we,
  input  logic                 host_loop,
  input  logic [5:0]           host_addr,
  input  logic [63:0]          host_wdata,
  input  logic                 valid_req,
  input  logic [15:0]          valid_wdata,
  output logic                 host_done,
  output logic [63:0]          host_rdata,
  output logic [15:0]          valid,
  output logic [7:0]           good,
  output logic [7:0]           stale,
  output logic [7:0]           lock_failed
);

  localparam int CENTER_TAP = (EQ_TAPS - 1) / 2;
  localparam logic [1:0] LAST_TAP = 2'(EQ_TAPS - 1);
  localparam logic [1:0] LAST_WORD = (EQ_TAPS > 2) ? 2'(EQ_TAPS - 1) : 2'd1;
  localparam logic [63:0] UNIT_TAP = 64'h0000_0000_4000_0000;
  localparam logic [EQ_TAPS*64-1:0] COLD_TAPS = {{(EQ_TAPS * 64 - 64){1'b0}}, UNIT_TAP} << (64 * CENTER_TAP);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    WRITE,
    FINISH
  } swap_state_t;

  swap_state_t state;

  logic [1:0]  word;
  logic        copy;
  logic        writeback_q;
  logic [2:0]  out_q;
  logic [2:0]  in_q;
  logic        source_copy;
  logic        source_cold;
  logic        same_chain;
  logic        good_q;
  logic        locked_q;
  logic [2:0]  dwell_chain;
  logic        good_test;
  logic        good_test_q;
  logic [54:0] err_scaled;

  logic        tap_en;
  logic        tap_we;
  logic [5:0]  tap_addr;
  logic [63:0] tap_wdata;
  logic [63:0] tap_rdata;
  logic [63:0] tap_pin;
  logic        loop_en;
  logic        loop_we;
  logic [5:0]  loop_addr;
  logic [63:0] loop_wdata;
  logic [63:0] loop_rdata;
  logic [63:0] loop_pin;
  logic        tap_land_clk;
  logic        loop_land_clk;

  logic        host_accept;
  logic        host_active;
  logic        host_read_d1;
  logic        host_read_d2;
  logic        host_loop_q;
  logic        host_write_done;
  logic        tap_read_d1;
  logic        tap_read_d2;
  logic        loop_read_d1;
  logic        loop_read_d2;
  logic        reads_done;
  logic        valid_set;
  logic [3:0]  valid_set_index;
  logic        good_set;
  logic        cold_load;
  logic        override;
  logic        taps_enable;
  logic        taps_clk;
  logic        flags_enable;
  logic        flags_clk;
  logic        lock_enable;
  logic        lock_clk;
  logic [63:0] tap_out_word;
  logic [5:0]  swap_age;
  logic [1:0]  pairless;

  // RAMs
  sram_1p_64x64 u_tap_ram (
    .clk(clk),
    .en(tap_en),
    .we(tap_we),
    .addr(tap_addr),
    .wdata(tap_wdata),
    .rdata(tap_rdata)
  );

  sram_1p_64x64 u_loop_ram (
    .clk(clk),
    .en(loop_en),
    .we(loop_we),
    .addr(loop_addr),
    .wdata(loop_wdata),
    .rdata(loop_rdata)
  );

  // The landing registers have no reset, so nothing sits between the macro
  // output and their D pins. A macro output moves only after a read, so each
  // register is clocked in the cycle after one. The reset opens both gates,
  // because a read in the first cycle of a reset loses its d1 flag.
  clock_gate u_tap_land_gate (
    .clk(clk),
    .enable(tap_read_d1 || host_read_d1 || rst),
    .test_enable(gate_test_enable),
    .gated_clk(tap_land_clk)
  );

  clock_gate u_loop_land_gate (
    .clk(clk),
    .enable(loop_read_d1 || host_read_d1 || rst),
    .test_enable(gate_test_enable),
    .gated_clk(loop_land_clk)
  );

  always_ff @(posedge tap_land_clk) begin
    tap_pin <= tap_rdata;
  end

  always_ff @(posedge loop_land_clk) begin
    loop_pin <= loop_rdata;
  end

  // dwell quality
  assign err_scaled = {15'd0, dwell_err_sum} << good_shift;
  assign good_test = (dwell_adapted >= 20'd256) && (err_scaled < {15'd0, dwell_obs_sum});

  // The quality compare is registered ahead of its use. quiet comes a cycle after the
  // last sum update, so the registered result is already final when the drain ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      good_test_q <= 1'b0;
    end else begin
      good_test_q <= good_test;
    end
  end

  // outgoing tap word
  always_comb begin
    tap_out_word = '0;
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      if (word == 2'(tap)) begin
        tap_out_word = taps_out[64 * tap +: 64];
      end
    end
  end

  // RAM port control
  assign host_accept = (host_req || valid_req) && !host_active && state == IDLE && !swap_start;

  always_comb begin
    tap_en = 1'b0;
    tap_we = 1'b0;
    tap_addr = host_addr;
    tap_wdata = host_wdata;
    loop_en = 1'b0;
    loop_we = 1'b0;
    loop_addr = host_addr;
    loop_wdata = host_wdata;

    case (state)
      READ: begin
        tap_en = !source_cold;
        tap_addr = {source_copy, in_q, word};
        loop_en = !source_cold && word == 2'd0;
        loop_addr = {source_copy, in_q, 2'd0};
      end
      WRITE: begin
        tap_en = {1'b0, word} < 3'(EQ_TAPS);
        tap_we = 1'b1;
        tap_addr = {copy, out_q, word};
        tap_wdata = tap_out_word;
        loop_en = word <= 2'd1;
        loop_we = 1'b1;
        loop_addr = {copy, out_q, word};
        if (word == 2'd0) begin
          loop_wdata = {16'd0, integ_out, delay_out};
        end else begin
          loop_wdata = {31'd0, good_q, 12'd0, dwell_adapted};
        end
      end
      default: begin
        if (host_accept && host_req) begin
          tap_en = !host_loop;
          tap_we = host_we;
          loop_en = host_loop;
          loop_we = host_we;
        end
      end
    endcase
  end

  // Swap sequence. After a write-back of the same chain its copy 0 is the live
  // state, which the override takes instead of a RAM read whenever the reload
  // rule picks copy 0.
  assign reads_done = !tap_read_d1 && !tap_read_d2 && !loop_read_d1 && !loop_read_d2;
  assign cold_load = state == READ && source_cold;
  assign override = state == FINISH && reads_done && same_chain && writeback_q && (good_q || locked_q || source_cold);

  // A load waits for the end of a restart, and a restart waits for a load that is
  // due in the next cycle, so that no unit that holds a delay sees both at once.
  assign load_next = state == FINISH && reads_done && !restarted;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      word <= '0;
      copy <= 1'b0;
      writeback_q <= 1'b0;
      out_q <= '0;
      in_q <= '0;
      source_copy <= 1'b0;
      source_cold <= 1'b0;
      same_chain <= 1'b0;
      good_q <= 1'b0;
      locked_q <= 1'b0;
      dwell_chain <= '0;
      load <= 1'b0;
      load_sweep <= 1'b0;
      valid_set <= 1'b0;
      valid_set_index <= '0;
      good_set <= 1'b0;
    end else begin
      load <= 1'b0;
      load_sweep <= 1'b0;
      valid_set <= 1'b0;
      good_set <= 1'b0;

      case (state)
        IDLE: begin
          if (swap_start) begin
            // The same chain after a dwell without a sweep reads copy 1 when it
            // is valid, and the override covers every case that picks copy 0.
            state <= READ;
            word <= '0;
            writeback_q <= writeback;
            out_q <= out_chain;
            in_q <= in_chain;
            same_chain <= writeback && out_chain == in_chain;
            if (valid[{in_chain, 1'b0}] && (good[in_chain] || !valid[{in_chain, 1'b1}])
                && !(writeback && out_chain == in_chain && !swept)) begin
              source_copy <= 1'b0;
              source_cold <= 1'b0;
            end else if (valid[{in_chain, 1'b1}]) begin
              source_copy <= 1'b1;
              source_cold <= 1'b0;
            end else begin
              source_copy <= 1'b0;
              source_cold <= 1'b1;
            end
          end
        end

        READ: begin
          if (source_cold || word == LAST_TAP) begin
            state <= DRAIN;
          end else begin
            word <= word + 2'd1;
          end
        end

        DRAIN: begin
          if (quiet) begin
            good_q <= good_test_q;
            locked_q <= locked;
            writeback_q <= writeback_q && (!swept || locked);
            word <= '0;
            copy <= 1'b0;
            state <= (writeback_q && (!swept || locked)) ? WRITE : FINISH;
          end
        end

        WRITE: begin
          if (word == LAST_WORD) begin
            valid_set <= 1'b1;
            valid_set_index <= {out_q, copy};
            good_set <= copy;
            word <= '0;
            if (!copy && good_q) begin
              copy <= 1'b1;
            end else begin
              state <= FINISH;
            end
          end else begin
            word <= word + 2'd1;
          end
        end

        FINISH: begin
          if (load_next) begin
            load <= 1'b1;
            load_sweep <= acquire && ((source_cold && !override) || stale[in_q]);
            dwell_chain <= in_q;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign swap_busy = state != IDLE || load;

  // read pipelines
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_read_d1 <= 1'b0;
      tap_read_d2 <= 1'b0;
      loop_read_d1 <= 1'b0;
      loop_read_d2 <= 1'b0;
      host_read_d1 <= 1'b0;
      host_read_d2 <= 1'b0;
      host_loop_q <= 1'b0;
      host_write_done <= 1'b0;
      host_active <= 1'b0;
    end else begin
      tap_read_d1 <= state == READ && !source_cold;
      tap_read_d2 <= tap_read_d1;
      loop_read_d1 <= state == READ && !source_cold && word == 2'd0;
      loop_read_d2 <= loop_read_d1;
      host_read_d1 <= host_accept && host_req && !host_we;
      host_read_d2 <= host_read_d1;
      host_write_done <= host_accept && (valid_req || host_we);
      if (host_accept) begin
        host_loop_q <= host_loop;
        host_active <= 1'b1;
      end else if (host_done) begin
        host_active <= 1'b0;
      end
    end
  end

  assign host_done = host_read_d2 || host_write_done;
  assign host_rdata = host_loop_q ? loop_pin : tap_pin;

  // valid, good and stale bits, clocked only in the cycles that can write one
  assign flags_enable = rst || (host_accept && valid_req) || (state == WRITE && word == 2'd0) || valid_set || good_set
    || restarted;

  clock_gate u_flags_gate (
    .clk(clk),
    .enable(flags_enable),
    .test_enable(gate_test_enable),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (rst) begin
      valid <= '0;
      good <= '0;
      stale <= '0;
    end else begin
      if (host_accept && valid_req) begin
        valid <= valid_wdata;
      end

      if (state == WRITE && word == 2'd0) begin
        valid[{out_q, copy}] <= 1'b0;
        if (!copy) begin
          good[out_q] <= 1'b0;
          stale[out_q] <= 1'b0;
        end
        if (!copy && locked_q && !good_q) begin
          valid[{out_q, 1'b1}] <= 1'b0;
        end
      end

      if (valid_set) begin
        valid[valid_set_index] <= 1'b1;
      end

      if (good_set) begin
        good[valid_set_index[3:1]] <= 1'b1;
      end

      // The stale bits are set in every cycle of a restart, so a write-back that
      // falls in it leaves the outgoing chain stale too.
      if (restarted) begin
        stale <= '1;
      end
    end
  end

  // lock-failed bits of the chain whose dwell the sweep ran in
  assign lock_enable = rst || sweep_fail || sweep_lock;

  clock_gate u_lock_gate (
    .clk(clk),
    .enable(lock_enable),
    .test_enable(gate_test_enable),
    .gated_clk(lock_clk)
  );

  always_ff @(posedge lock_clk) begin
    if (rst) begin
      lock_failed <= '0;
    end else if (sweep_fail) begin
      lock_failed[dwell_chain] <= 1'b1;
    end else if (sweep_lock) begin
      lock_failed[dwell_chain] <= 1'b0;
    end
  end

  // incoming state, shifted in from the tap RAM's pin register
  assign taps_enable = rst || tap_read_d2 || cold_load || override;

  clock_gate u_taps_gate (
    .clk(clk),
    .enable(taps_enable),
    .test_enable(gate_test_enable),
    .gated_clk(taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    if (rst) begin
      taps_in <= '0;
    end else if (override) begin
      taps_in <= taps_out;
    end else if (cold_load) begin
      taps_in <= COLD_TAPS;
    end else begin
      taps_in <= {tap_pin, taps_in[EQ_TAPS*64-1:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_in <= '0;
      integ_in <= '0;
    end else if (override) begin
      delay_in <= delay_out;
      integ_in <= integ_out;
    end else if (cold_load) begin
      delay_in <= {cold_delay, 10'd0};
      integ_in <= '0;
    end else if (loop_read_d2) begin
      delay_in <= loop_pin[23:0];
      integ_in <= loop_pin[47:24];
    end
  end

  // Swap length check. The count starts when pair n_s is formed and must not pass
  // 32 while the swap is busy. A cycle after two in a row without a pair is not
  // counted, because the sample clocks are then stopped (while they run, at most one
  // core cycle in a row has no pair) and the drain waits for them.
  always_ff @(posedge clk) begin
    if (rst || pair_strobe) begin
      pairless <= '0;
    end else if (pairless != 2'd3) begin
      pairless <= pairless + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || swap_start) begin
      swap_age <= '0;
    end else if (swap_busy && swap_age == '0 && pair_strobe) begin
      swap_age <= 6'd1;
    end else if (swap_busy && swap_age != '0 && swap_age != '1 && pairless < 2'd2) begin
      swap_age <= swap_age + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && swap_busy) begin
      swap_within_32: assert (swap_age <= 6'd32)
        else $error("state swap busy for more than 32 core cycles");
    end
  end

  // Restart check. A restart that begins in a swap must last until the
  // write-back has passed its first word, or that word would clear the stale
  // bit of a delay from before the restart. The pipelines clear when the
  // restart begins, so the drain ends a few cycles later, well inside the
  // handshake with the two write sides.
  logic swap_restart;

  always_ff @(posedge clk) begin
    if (rst || swap_start) begin
      swap_restart <= 1'b0;
    end else if (swap_busy && restarted) begin
      swap_restart <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && state == WRITE && word == 2'd0 && !copy) begin
      restart_covers_writeback: assert (!swap_restart || restarted)
        else $error("a restart that began in the swap ended before its write-back");
    end
  end

endmodule

`default_nettype wire
