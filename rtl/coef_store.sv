// Coefficient RAM, filter coefficient banks and host access.
// The filter reads its coefficients from two bank registers, one for the phase
// in use and one for the phase that a pending delay update will switch to. A
// bank is filled by a RAM read that the aligner requests with bank_set. Fetches
// take the RAM first and a host access runs in a cycle without one. A host
// write to a phase that a bank holds fetches that bank again.
`default_nettype none

module coef_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        gate_test_enable,
  input  logic        bank_set,
  input  logic        bank_set_index,
  input  logic [5:0]  bank_set_phase,
  output logic [39:0] bank0_coef,
  output logic [39:0] bank1_coef,
  output logic [1:0]  bank_ready,
  input  logic        coef_req,
  input  logic        coef_we,
  input  logic [5:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  output logic        coef_done,
  output logic [63:0] coef_rdata
);

  logic [5:0]  bank_phase [2];
  logic [39:0] bank_coef [2];
  logic [1:0]  want;

  logic        req_seen;
  logic        host_pending;
  logic        host_we;
  logic [5:0]  host_addr;
  logic [63:0] host_wdata;

  logic        fetch_go;
  logic        fetch_bank;
  logic        host_go;

  logic        ram_en;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic [63:0] ram_land;
  logic        land_clk;

  // operation pipeline: RAM cycle, data cycle, landed
  logic [2:0]  op_fetch;
  logic [2:0]  op_host;
  logic        op_write;
  logic [2:0]  op_bank;
  logic [5:0]  op_phase [3];
  logic [5:0]  op_addr;

  logic        land_match;
  logic [39:0] land_coef;

  // arbitration
  assign fetch_go = want[0] || want[1];
  assign fetch_bank = !want[0];
  assign host_go = !fetch_go && host_pending;

  // host request latch, taken on the rising edge of coef_req
  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen <= 1'b0;
      host_pending <= 1'b0;
      host_we <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
    end else begin
      req_seen <= coef_req;
      if (coef_req && !req_seen) begin
        host_pending <= 1'b1;
        host_we <= coef_we;
        host_addr <= coef_addr;
        host_wdata <= coef_wdata;
      end else if (host_go) begin
        host_pending <= 1'b0;
      end
    end
  end

  // RAM pins from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_en <= fetch_go || host_go;
      ram_we <= host_go && host_we;
      ram_addr <= fetch_go ? bank_phase[fetch_bank] : host_addr;
    end
  end

  // host_wdata moves only at a request, which leaves host_pending high for a cycle at least
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_wdata <= '0;
    end else if (host_pending) begin
      ram_wdata <= host_wdata;
    end
  end

  sram_1p_64x64 u_ram (
    .clk(clk),
    .en(ram_en),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // The read data is registered at the macro pins without a reset, because a
  // reset gate would be logic on the macro's clock-to-output path. The macro
  // output moves only after an access, so the register is clocked in the
  // cycle after one, and in a reset, which clears op_fetch and op_host behind
  // an access made in its first cycle.
  clock_gate u_land_gate (
    .clk(clk),
    .enable(op_fetch[1] || op_host[1] || rst),
    .test_enable(gate_test_enable),
    .gated_clk(land_clk)
  );

  always_ff @(posedge land_clk) begin
    ram_land <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_fetch <= '0;
      op_host <= '0;
      op_write <= '0;
      op_bank <= '0;
      op_phase[0] <= '0;
      op_phase[1] <= '0;
      op_phase[2] <= '0;
      op_addr <= '0;
    end else begin
      op_fetch <= {op_fetch[1:0], fetch_go};
      op_host <= {op_host[1:0], host_go};
      op_write <= host_go && host_we;
      op_bank <= {op_bank[1:0], fetch_bank};
      op_phase[0] <= bank_phase[fetch_bank];
      op_phase[1] <= op_phase[0];
      op_phase[2] <= op_phase[1];
      op_addr <= host_addr;
    end
  end

  // landed fetch
  assign land_match = op_fetch[2] && (op_phase[2] == bank_phase[op_bank[2]]);
  assign land_coef = {ram_land[57:48], ram_land[41:32], ram_land[25:16], ram_land[9:0]};

  // banks
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_phase[0] <= '0;
      bank_phase[1] <= '0;
      bank_coef[0] <= '0;
      bank_coef[1] <= '0;
      want <= 2'b01;
      bank_ready <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (fetch_go && fetch_bank == bank[0]) begin
          want[bank] <= 1'b0;
        end

        // a host write in the RAM this cycle makes a matching bank stale
        if (op_write && op_addr == bank_phase[bank]) begin
          want[bank] <= 1'b1;
        end

        if (land_match && op_bank[2] == bank[0]) begin
          bank_coef[bank] <= land_coef;
          bank_ready[bank] <= 1'b1;
        end

        if (bank_set && bank_set_index == bank[0]) begin
          bank_phase[bank] <= bank_set_phase;
          want[bank] <= 1'b1;
          bank_ready[bank] <= 1'b0;
        end
      end
    end
  end

  assign bank0_coef = bank_coef[0];
  assign bank1_coef = bank_coef[1];

  // host result
  assign coef_done = op_host[2];
  assign coef_rdata = ram_land;

endmodule

`default_nettype wire
