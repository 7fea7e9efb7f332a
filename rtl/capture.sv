// Capture of aligned pairs into two 256-word banks and read-out.
// Adapting pairs fill one bank at a time, and a full bank is handed to the
// reader, which sends a header word and the 256 pair words through an output
// skid buffer. A partly filled bank is discarded at a load, a restart or when
// capture is turned off, and pairs that find both banks busy are counted.
`default_nettype none

module capture #(
  parameter int FRONT_CYCLES = 7,
  parameter int CAPTURE_LAG = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        gate_test_enable,
  input  logic        capture_enable,
  input  logic        stream_run,
  input  logic        load,
  input  logic [2:0]  chain,
  input  logic        pair_strobe,
  input  logic        cap_strobe,
  input  logic [63:0] cap_word,
  input  logic [23:0] cap_delay,
  output logic [31:0] cap_drops,
  input  logic        cap_drops_clear,
  output logic [63:0] cap_data,
  output logic        cap_valid,
  input  logic        cap_ready
);

  localparam logic [7:0] HEADER_TAG = 8'hA5;

  logic [1:0]  bank_full;
  logic        write_bank;
  logic [7:0]  fill_count;
  logic        discard;
  logic        accept;
  logic [2:0]  header_chain [2];
  logic [15:0] header_pair [2];
  logic [23:0] header_delay [2];
  logic [FRONT_CYCLES-1:0] strobe_delay;
  logic [15:0] back_count;
  logic [15:0] capture_index;

  logic        read_bank;
  logic        reading;
  logic        header_phase;
  logic [8:0]  issued;
  logic [7:0]  delivered;
  logic [7:0]  sequence_number;
  logic        dout_valid;
  logic        pin_valid;
  logic        pin_advance;
  logic        dout_advance;
  logic        issue;
  logic        in_valid;
  logic        in_ready;
  logic        in_fire;
  logic [63:0] in_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        output_load;
  logic        skid_load;

  logic        bank_en [2];
  logic        bank_we [2];
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];
  logic [63:0] bank_pin [2];
  logic        pin_enable [2];
  logic        pin_clk [2];

  // Pair index of a captured pair. The aligner's front end takes FRONT_CYCLES
  // cycles from pair_strobe, and cap_strobe follows in the cycle after the
  // back end has moved CAPTURE_LAG further pairs, so the index is recovered
  // from a count of the pairs that left the front end.
  always_ff @(posedge clk) begin
    if (rst || !stream_run) begin
      strobe_delay <= '0;
      back_count <= '0;
    end else begin
      strobe_delay <= {strobe_delay[FRONT_CYCLES-2:0], pair_strobe};
      if (strobe_delay[FRONT_CYCLES-1]) begin
        back_count <= back_count + 16'd1;
      end
    end
  end

  assign capture_index = back_count - 16'(CAPTURE_LAG + 1);

  // writer
  assign discard = load || !capture_enable || !stream_run;
  assign accept = cap_strobe && capture_enable && !discard && !bank_full[write_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 1'b0;
      fill_count <= '0;
      for (int bank = 0; bank < 2; bank++) begin
        header_chain[bank] <= '0;
        header_pair[bank] <= '0;
        header_delay[bank] <= '0;
      end
    end else begin
      if (discard) begin
        fill_count <= '0;
      end

      if (accept) begin
        fill_count <= fill_count + 8'd1;
        if (fill_count == 8'd0) begin
          header_chain[write_bank] <= chain;
          header_pair[write_bank] <= capture_index;
          header_delay[write_bank] <= cap_delay;
        end
        if (fill_count == 8'd255) begin
          write_bank <= !write_bank;
        end
      end

    end
  end

  stat_counter u_drops (
    .clk(clk),
    .rst(rst),
    .clear(cap_drops_clear),
    .count(cap_strobe && capture_enable && bank_full[write_bank]),
    .value(cap_drops)
  );

  // bank ports
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (reading && read_bank == 1'(bank)) begin
        bank_en[bank] = issue;
        bank_we[bank] = 1'b0;
        bank_addr[bank] = issued[7:0];
      end else begin
        bank_en[bank] = accept && write_bank == 1'(bank);
        bank_we[bank] = 1'b1;
        bank_addr[bank] = fill_count;
      end
    end
  end

  sram_1p_256x64 u_bank0 (
    .clk(clk),
    .en(bank_en[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(cap_word),
    .rdata(bank_rdata[0])
  );

  sram_1p_256x64 u_bank1 (
    .clk(clk),
    .en(bank_en[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(cap_word),
    .rdata(bank_rdata[1])
  );

  // Landing registers. The macro output holds between reads, so a stalled
  // word waits there, and the register is gated and has no reset, which
  // leaves nothing between the macro output and its D pins.
  for (genvar bank = 0; bank < 2; bank++) begin : g_pin
    assign pin_enable[bank] = rst || (dout_advance && read_bank == 1'(bank));

    clock_gate u_pin_gate (
      .clk(clk),
      .enable(pin_enable[bank]),
      .test_enable(gate_test_enable),
      .gated_clk(pin_clk[bank])
    );

    logic [63:0] pin_word;

    always_ff @(posedge pin_clk[bank]) begin
      pin_word <= bank_rdata[bank];
    end

    assign bank_pin[bank] = pin_word;
  end

  // reader flow
  assign in_ready = !skid_valid;
  assign in_valid = header_phase || pin_valid;
  assign in_fire = in_valid && in_ready;
  assign in_data = header_phase ? {HEADER_TAG, 5'd0, header_chain[read_bank], sequence_number,
                                   header_pair[read_bank], header_delay[read_bank]}
                                : bank_pin[read_bank];
  assign pin_advance = !pin_valid || (in_fire && !header_phase);
  assign dout_advance = dout_valid && pin_advance;
  assign issue = reading && !header_phase && !issued[8] && (!dout_valid || pin_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full <= '0;
      read_bank <= 1'b0;
      reading <= 1'b0;
      header_phase <= 1'b0;
      issued <= '0;
      delivered <= '0;
      sequence_number <= '0;
      dout_valid <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      if (accept && fill_count == 8'd255) begin
        bank_full[write_bank] <= 1'b1;
      end

      if (!reading && bank_full[read_bank]) begin
        reading <= 1'b1;
        header_phase <= 1'b1;
        issued <= '0;
        delivered <= '0;
      end

      if (header_phase && in_fire) begin
        header_phase <= 1'b0;
      end

      if (issue) begin
        issued <= issued + 9'd1;
      end

      if (issue) begin
        dout_valid <= 1'b1;
      end else if (dout_advance) begin
        dout_valid <= 1'b0;
      end

      if (pin_advance) begin
        pin_valid <= dout_valid;
      end

      // last pair word handed to the output
      if (in_fire && !header_phase) begin
        delivered <= delivered + 8'd1;
        if (delivered == 8'd255) begin
          reading <= 1'b0;
          bank_full[read_bank] <= 1'b0;
          read_bank <= !read_bank;
          sequence_number <= sequence_number + 8'd1;
        end
      end
    end
  end

  // Output skid buffer. cap_ready only opens the register enables, and the
  // data select is the registered skid_valid, to keep the port path short.
  assign output_load = !cap_valid || cap_ready;
  assign skid_load = cap_valid && !cap_ready && !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      cap_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= in_valid;
    end
  end

  // The two data words sit behind clock gates of their own. Their enables come from
  // cap_ready late in the cycle, which synthesis leaves as multiplexers at 6.51 ns.
  logic output_clk;
  logic skid_clk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(rst || output_load),
    .test_enable(gate_test_enable),
    .gated_clk(output_clk)
  );

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(rst || skid_load),
    .test_enable(gate_test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      cap_data <= '0;
    end else begin
      cap_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (rst) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

endmodule

`default_nettype wire
