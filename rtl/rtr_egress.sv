module rtr_egress #(
  parameter int GROUP_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // from the crossbar register
  input  logic                  switch_valid,
  input  logic [GROUP_BITS-1:0] switch_group,
  input  logic [63:0]           switch_data,

  // cell port
  output logic                  cell_valid,
  output logic [3:0]            cell_group,
  output logic [63:0]           cell_data,

  // credit port
  input  logic                  credit_in_valid,
  input  logic [3:0]            credit_in_group,

  // credit register toward the allocator
  output logic                  credit_valid,
  output logic [3:0]            credit_group
);

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= switch_valid;
    end
  end

  always_ff @(posedge clk) begin
    cell_group <= 4'(switch_group);
    cell_data <= switch_data;
  end

  // credit input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= credit_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_group <= credit_in_group;
  end

endmodule
