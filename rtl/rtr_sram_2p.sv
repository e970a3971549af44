module rtr_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  rtr_clock_gate u_read_gate (
    .clk,
    .enable(read_enable),
    .scan_en,
    .gated_clk(read_clk)
  );

  rtr_clock_gate u_write_gate (
    .clk,
    .enable(write_enable),
    .scan_en,
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_regfile (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
