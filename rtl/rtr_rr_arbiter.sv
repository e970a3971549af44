module rtr_rr_arbiter #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // requesters at or after the pointer, as a thermometer mask
  logic [WIDTH-1:0] favoured;
  logic [WIDTH-1:0] ahead;
  logic [WIDTH-1:0] chosen;
  logic [WIDTH-1:0] covered;
  logic [WIDTH-1:0] earlier;

  // requests at or after the pointer first, else all of them
  assign ahead = request & favoured;
  assign chosen = (|ahead) ? ahead : request;

  // prefix or in log depth
  always_comb begin
    covered = chosen;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      covered = covered | (covered << step);
    end
  end

  assign earlier = covered << 1;
  assign grant = chosen & ~earlier;

  // pointer one past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favoured <= '1;
    end else if (advance) begin
      favoured <= earlier;
    end
  end

endmodule
