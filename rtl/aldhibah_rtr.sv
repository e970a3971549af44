module aldhibah_rtr #(
  parameter int NUM_GROUPS = 6
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_csr,
  input  logic         rst_csr_n,

  // cell input and credit return
  input  logic [9:0]   cell_in_valid,
  input  logic [39:0]  cell_in_group,
  input  logic [639:0] cell_in_data,
  output logic [9:0]   credit_out_valid,
  output logic [39:0]  credit_out_group,

  // cell output and credit input
  output logic [9:0]   cell_out_valid,
  output logic [39:0]  cell_out_group,
  output logic [639:0] cell_out_data,
  input  logic [9:0]   credit_in_valid,
  input  logic [39:0]  credit_in_group,

  // register port
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [15:0]  csr_wdata,
  output logic [15:0]  csr_rdata,
  output logic         csr_ack,

  // scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int NUM_PORTS = 10;
  localparam int GROUP_BITS = $clog2(NUM_GROUPS);

  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic csr_rst_n;

  rtr_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rst_sync_n(core_rst_n)
  );

  rtr_reset_sync u_csr_reset (
    .clk(clk_csr),
    .rst_n(rst_csr_n),
    .rst_sync_n(csr_rst_n)
  );

  // between the units
  logic [NUM_PORTS-1:0] enqueue_valid;
  logic [NUM_PORTS*GROUP_BITS-1:0] enqueue_group;
  logic [NUM_PORTS-1:0] request_mask;
  logic [NUM_PORTS-1:0] dequeue_valid;
  logic [NUM_PORTS*GROUP_BITS-1:0] dequeue_group;
  logic [NUM_PORTS*64-1:0] read_data;
  logic [NUM_PORTS*NUM_PORTS-1:0] switch_select;
  logic [NUM_PORTS-1:0] switch_valid;
  logic [NUM_PORTS*GROUP_BITS-1:0] switch_group;
  logic [NUM_PORTS-1:0] crossbar_valid;
  logic [NUM_PORTS*GROUP_BITS-1:0] crossbar_group;
  logic [NUM_PORTS*64-1:0] crossbar_data;
  logic [NUM_PORTS-1:0] credit_valid;
  logic [NUM_PORTS*4-1:0] credit_group;
  logic [NUM_PORTS*NUM_GROUPS*NUM_PORTS-1:0] route_onehot;
  logic [NUM_GROUPS*7-1:0] credit_limit;
  logic [NUM_PORTS-1:0] drop_group_event;
  logic [NUM_PORTS-1:0] drop_full_event;
  logic [NUM_PORTS-1:0] drop_credit_event;

  // ports
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    rtr_ingress #(
      .NUM_GROUPS(NUM_GROUPS),
      .GROUP_BITS(GROUP_BITS)
    ) u_ingress (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en,
      .cell_valid(cell_in_valid[p]),
      .cell_group(cell_in_group[4*p +: 4]),
      .cell_data(cell_in_data[64*p +: 64]),
      .credit_valid(credit_out_valid[p]),
      .credit_group(credit_out_group[4*p +: 4]),
      .enqueue_valid(enqueue_valid[p]),
      .enqueue_group(enqueue_group[GROUP_BITS*p +: GROUP_BITS]),
      .request_mask(request_mask[p]),
      .dequeue_valid(dequeue_valid[p]),
      .dequeue_group(dequeue_group[GROUP_BITS*p +: GROUP_BITS]),
      .read_data(read_data[64*p +: 64]),
      .drop_group_event(drop_group_event[p]),
      .drop_full_event(drop_full_event[p])
    );

    rtr_egress #(
      .GROUP_BITS(GROUP_BITS)
    ) u_egress (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .switch_valid(crossbar_valid[p]),
      .switch_group(crossbar_group[GROUP_BITS*p +: GROUP_BITS]),
      .switch_data(crossbar_data[64*p +: 64]),
      .cell_valid(cell_out_valid[p]),
      .cell_group(cell_out_group[4*p +: 4]),
      .cell_data(cell_out_data[64*p +: 64]),
      .credit_in_valid(credit_in_valid[p]),
      .credit_in_group(credit_in_group[4*p +: 4]),
      .credit_valid(credit_valid[p]),
      .credit_group(credit_group[4*p +: 4])
    );
  end

  rtr_alloc #(
    .NUM_PORTS(NUM_PORTS),
    .NUM_GROUPS(NUM_GROUPS),
    .GROUP_BITS(GROUP_BITS)
  ) u_alloc (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enqueue_valid,
    .enqueue_group,
    .request_mask,
    .credit_valid,
    .credit_group,
    .route_onehot,
    .credit_limit,
    .dequeue_valid,
    .dequeue_group,
    .switch_select,
    .switch_valid,
    .switch_group,
    .drop_credit_event
  );

  rtr_xbar #(
    .NUM_PORTS(NUM_PORTS),
    .GROUP_BITS(GROUP_BITS)
  ) u_xbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .select(switch_select),
    .valid(switch_valid),
    .group(switch_group),
    .read_data,
    .out_valid(crossbar_valid),
    .out_group(crossbar_group),
    .out_data(crossbar_data)
  );

  rtr_csr #(
    .NUM_PORTS(NUM_PORTS),
    .NUM_GROUPS(NUM_GROUPS)
  ) u_csr (
    .clk_core,
    .core_rst_n,
    .clk_csr,
    .csr_rst_n,
    .csr_req,
    .csr_we,
    .csr_addr,
    .csr_wdata,
    .csr_rdata,
    .csr_ack,
    .route_onehot,
    .credit_limit,
    .drop_group_event,
    .drop_full_event,
    .drop_credit_event
  );

endmodule
