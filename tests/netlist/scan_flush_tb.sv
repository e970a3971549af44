`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int LEAD = 64;
  localparam int STREAM = 112;
  localparam int MAX_LENGTH = 8192;
  localparam int REPORT_LIMIT = 8;

  // shift at 100 MHz on both clocks
  localparam real HALF_PERIOD = 5.0;

  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_csr_n = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire [9:0] cell_out_valid;
  wire [39:0] cell_out_group;
  wire [639:0] cell_out_data;
  wire [9:0] credit_out_valid;
  wire [39:0] credit_out_group;
  wire [15:0] csr_rdata;
  wire csr_ack;

  aldhibah_rtr dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_csr(clk_csr),
    .rst_csr_n(rst_csr_n),
    .cell_in_valid(10'b0),
    .cell_in_group(40'b0),
    .cell_in_data(640'b0),
    .credit_out_valid(credit_out_valid),
    .credit_out_group(credit_out_group),
    .cell_out_valid(cell_out_valid),
    .cell_out_group(cell_out_group),
    .cell_out_data(cell_out_data),
    .credit_in_valid(10'b0),
    .credit_in_group(40'b0),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(8'b0),
    .csr_wdata(16'b0),
    .csr_rdata(csr_rdata),
    .csr_ack(csr_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  logic [0:MAX_LENGTH + STREAM - 1] seen [CHAINS];

  // 0011 repeated, shifted by one bit a chain, then zeros with one lone one at a place of its own,
  // so that a chain that takes another chain's data also fails
  function automatic logic stream_bit(int chain, int shift);
    if (shift < LEAD) begin
      return ((shift + chain) % 4) >= 2;
    end
    return shift == LEAD + 16 + 3 * chain;
  endfunction

  function automatic bit arrives(int chain, int source, int delay, logic invert);
    for (int shift = 0; shift < STREAM; shift++) begin
      if (seen[chain][delay + shift] !== (stream_bit(source, shift) ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic read_chains(string path);
    int file;
    int index;
    int count;
    int chain;
    int chain_length;
    string line;
    string clock;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan flush: cannot read %s", path);
    end
    foreach (length[chain_index]) begin
      length[chain_index] = 0;
    end
    count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 6 && line.substr(0, 5) == "chain ") begin
        if ($sscanf(line, "chain %d %s %d", chain, clock, chain_length) != 3 || chain < 0 || chain >= CHAINS) begin
          $fatal(1, "scan flush: unreadable line in %s: %s", path, line);
        end
        if (chain_length < 1 || chain_length > MAX_LENGTH) begin
          $fatal(1, "scan flush: chain %0d has length %0d", chain, chain_length);
        end
        length[chain] = chain_length;
        count++;
      end
    end
    $fclose(file);
    for (index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) begin
        $fatal(1, "scan flush: chain %0d is not listed in %s", index, path);
      end
    end
    if (count != CHAINS) begin
      $fatal(1, "scan flush: %s lists %0d chains, expected %0d", path, count, CHAINS);
    end
  endtask

  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_csr = ~clk_csr;

  initial begin
    string path;
    int longest;
    int cycles;
    int failures;
    int errors;
    logic invert;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan flush: give the chain order file with +chains=PATH");
    end
    read_chains(path);
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + STREAM;

    // shift: scan_in changes and scan_out is sampled at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < STREAM ? stream_bit(chain, cycle) : 1'b0;
      end
    end

    // compare
    // every SDFH stage inverts, so a chain of odd length gives the complement of its input
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      invert = length[chain] % 2;
      errors = 0;
      for (int shift = 0; shift < STREAM; shift++) begin
        logic expected;
        logic actual;
        expected = stream_bit(chain, shift) ^ invert;
        actual = seen[chain][length[chain] + shift];
        if (actual !== expected) begin
          if (errors < REPORT_LIMIT) begin
            $display("scan flush: chain %0d bit %0d out after %0d shifts is %b, expected %b",
                     chain, shift, length[chain], actual, expected);
          end
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan flush: chain %0d length %0d %s passed, %0d bits", chain, length[chain],
                 invert ? "inverting" : "non-inverting", STREAM);
      end else begin
        int found;
        found = 0;
        for (int source = 0; source < CHAINS && !found; source++) begin
          for (int delay = 0; delay + STREAM <= cycles && !found; delay++) begin
            for (int polarity = 0; polarity < 2 && !found; polarity++) begin
              if (arrives(chain, source, delay, polarity[0])) begin
                $display("scan flush: scan_out[%0d] gives the pattern of scan_in[%0d] %s after %0d shifts",
                         chain, source, polarity ? "inverted" : "true", delay);
                found = 1;
              end
            end
          end
        end
        if (!found) begin
          $display("scan flush: scan_out[%0d] gives no input's pattern after any number of shifts", chain);
        end
        $error("scan flush: chain %0d failed, %0d of %0d bits wrong", chain, errors, STREAM);
        failures++;
      end
    end

    if (failures != 0) begin
      $fatal(1, "scan flush: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan flush: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
