module rtr_xbar #(
  parameter int NUM_PORTS = 10,
  parameter int GROUP_BITS = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // control from the allocator, select bit o*NUM_PORTS+i connects input i to output o
  input  logic [NUM_PORTS*NUM_PORTS-1:0]  select,
  input  logic [NUM_PORTS-1:0]            valid,
  input  logic [NUM_PORTS*GROUP_BITS-1:0] group,

  // sram read data of each input
  input  logic [NUM_PORTS*64-1:0]         read_data,

  // crossbar register
  output logic [NUM_PORTS-1:0]            out_valid,
  output logic [NUM_PORTS*GROUP_BITS-1:0] out_group,
  output logic [NUM_PORTS*64-1:0]         out_data
);

  logic [NUM_PORTS-1:0][63:0] source;

  assign source = read_data;

  for (genvar o = 0; o < NUM_PORTS; o++) begin : gen_output
    logic [NUM_PORTS-1:0] select_late;
    logic valid_late;
    logic [GROUP_BITS-1:0] group_late;
    logic [63:0] chosen;

    // control again beside the multiplexer, so that it meets its data from the sram
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_late <= '0;
        valid_late <= 1'b0;
      end else begin
        select_late <= select[o*NUM_PORTS +: NUM_PORTS];
        valid_late <= valid[o];
      end
    end

    always_ff @(posedge clk) begin
      group_late <= group[o*GROUP_BITS +: GROUP_BITS];
    end

    always_comb begin
      chosen = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        chosen = chosen | (source[i] & {64{select_late[i]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[o] <= 1'b0;
      end else begin
        out_valid[o] <= valid_late;
      end
    end

    always_ff @(posedge clk) begin
      out_group[o*GROUP_BITS +: GROUP_BITS] <= group_late;
      out_data[o*64 +: 64] <= chosen;
    end
  end

endmodule
