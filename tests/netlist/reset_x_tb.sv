`timescale 1ns/1ps

module reset_x_tb;

  localparam int PORTS = 10;
  localparam int CELLS_PER_INPUT = 2;
  localparam int CREDIT_DELAY = 4;
  localparam int SETTLE_CYCLES = 40;
  localparam int ACK_TIMEOUT = 64;

  localparam real CORE_HALF_PERIOD = 1.1765 / 2.0;
  localparam real CSR_HALF_PERIOD = 4.0;

  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;

  logic [9:0] cell_in_valid = '0;
  logic [39:0] cell_in_group = '0;
  logic [639:0] cell_in_data = '0;
  logic [9:0] credit_in_valid = '0;
  logic [39:0] credit_in_group = '0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [15:0] csr_wdata = '0;

  wire [9:0] cell_out_valid;
  wire [39:0] cell_out_group;
  wire [639:0] cell_out_data;
  wire [9:0] credit_out_valid;
  wire [39:0] credit_out_group;
  wire [15:0] csr_rdata;
  wire csr_ack;
  wire [7:0] scan_out;

  aldhibah_rtr dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_csr(clk_csr),
    .rst_csr_n(rst_csr_n),
    .cell_in_valid(cell_in_valid),
    .cell_in_group(cell_in_group),
    .cell_in_data(cell_in_data),
    .credit_out_valid(credit_out_valid),
    .credit_out_group(credit_out_group),
    .cell_out_valid(cell_out_valid),
    .cell_out_group(cell_out_group),
    .cell_out_data(cell_out_data),
    .credit_in_valid(credit_in_valid),
    .credit_in_group(credit_in_group),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .csr_ack(csr_ack),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  // clk_csr starts a third of its period late, so that its edges miss those of clk_core
  initial begin
    #(CSR_HALF_PERIOD * 2.0 / 3.0);
    forever #(CSR_HALF_PERIOD) clk_csr = ~clk_csr;
  end

  // unknown control outputs
  bit checking = 0;
  int unknown = 0;
  int cells_out = 0;
  int credits_out = 0;

  task automatic flag(string name, logic [9:0] value);
    if (unknown < 10) begin
      $error("reset x: %s is %b at %0t", name, value, $realtime);
    end
    unknown++;
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(cell_out_valid)) flag("cell_out_valid", cell_out_valid);
      if ($isunknown(credit_out_valid)) flag("credit_out_valid", credit_out_valid);
      if ($isunknown(csr_ack)) flag("csr_ack", {9'b0, csr_ack});
      if (!$isunknown(cell_out_valid)) cells_out += $countones(cell_out_valid);
      if (!$isunknown(credit_out_valid)) credits_out += $countones(credit_out_valid);
    end
  end

  // downstream: a credit for each cell, CREDIT_DELAY cycles after it was seen
  logic [9:0] returned_valid [CREDIT_DELAY];
  logic [39:0] returned_group [CREDIT_DELAY];

  initial begin
    foreach (returned_valid[stage]) begin
      returned_valid[stage] = '0;
      returned_group[stage] = '0;
    end
  end

  always @(negedge clk_core) begin
    for (int stage = CREDIT_DELAY - 1; stage > 0; stage--) begin
      returned_valid[stage] = returned_valid[stage - 1];
      returned_group[stage] = returned_group[stage - 1];
    end
    returned_valid[0] = $isunknown(cell_out_valid) ? '0 : cell_out_valid;
    returned_group[0] = $isunknown(cell_out_group) ? '0 : cell_out_group;
    credit_in_valid <= returned_valid[CREDIT_DELAY - 1];
    credit_in_group <= returned_group[CREDIT_DELAY - 1];
  end

  // a missing acknowledge is counted, and the access given up, so that the run still ends on its unknowns
  int stuck = 0;

  task automatic csr_access(logic write, logic [7:0] address, logic [15:0] data, output logic [15:0] read_data);
    int waited;
    read_data = 'x;
    @(negedge clk_csr);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk_csr);
      waited++;
    end
    if (csr_ack === 1'b1) begin
      read_data = csr_rdata;
    end else begin
      $error("reset x: no acknowledge for address %h after %0d clk_csr cycles", address, waited);
      stuck++;
    end
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_csr);
      waited++;
    end
    if (csr_ack !== 1'b0) begin
      $error("reset x: acknowledge for address %h does not fall", address);
      stuck++;
    end
  endtask

  initial begin
    logic [15:0] info;
    logic [15:0] limit;

    $timeformat(-9, 3, " ns", 12);

    // both resets low for eight clk_csr cycles, then released away from either edge
    #(CSR_HALF_PERIOD * 16.0 + 0.3);
    rst_csr_n = 1'b1;
    rst_core_n = 1'b1;
    checking = 1;

    // transfers start well past the fifth clk_core edge after the release
    repeat (8) @(negedge clk_core);
    for (int number = 0; number < CELLS_PER_INPUT; number++) begin
      @(negedge clk_core);
      cell_in_valid = '1;
      cell_in_group = '0;
      for (int port = 0; port < PORTS; port++) begin
        cell_in_data[64 * port +: 64] = {16'hce11, 8'(port), 8'(number), 32'h0123_4567 ^ (port << 8)};
      end
    end
    @(negedge clk_core);
    cell_in_valid = '0;

    // register port: INFO, then group 0's limit written and read back
    csr_access(1'b0, 8'h00, 16'h0000, info);
    csr_access(1'b1, 8'h10, 16'h0004, limit);
    csr_access(1'b0, 8'h10, 16'h0000, limit);

    repeat (SETTLE_CYCLES) @(negedge clk_core);
    checking = 0;

    $display("reset x: %0d cells and %0d credits out of %0d cells in; INFO %h, LIMIT[0] %h",
             cells_out, credits_out, PORTS * CELLS_PER_INPUT, info, limit);
    if (unknown != 0 || stuck != 0) begin
      $fatal(1, "reset x: %0d samples of an unknown control output after reset, %0d register accesses stuck",
             unknown, stuck);
    end
    $display("reset x: PASS, cell_out_valid, credit_out_valid and csr_ack known after reset");
    $finish;
  end

endmodule
