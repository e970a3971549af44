module rtr_csr #(
  parameter int NUM_PORTS = 10,
  parameter int NUM_GROUPS = 8
) (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic clk_csr,
  input  logic csr_rst_n,
  input  logic csr_req,
  input  logic csr_we,
  input  logic [7:0] csr_addr,
  input  logic [15:0] csr_wdata,
  output logic [15:0] csr_rdata,
  output logic csr_ack,
  output logic [NUM_PORTS*NUM_GROUPS*NUM_PORTS-1:0] route_onehot,
  output logic [NUM_GROUPS*7-1:0] credit_limit,
  input  logic [NUM_PORTS-1:0] drop_group_event,
  input  logic [NUM_PORTS-1:0] drop_full_event,
  input  logic [NUM_PORTS-1:0] drop_credit_event
);

  localparam int NUM_COUNTERS = 3 * NUM_PORTS + 1;
  localparam logic [6:0] LIMIT_MAX = 7'd64;
  localparam logic [6:0] LIMIT_RESET = 7'(64 / NUM_GROUPS);

  logic start_access;
  logic request_loaded;
  logic cross_request;
  logic cross_request_sync;
  logic cross_ack;
  logic cross_ack_sync;
  logic ack_returned;
  logic held_write;
  logic [7:0] held_address;
  logic [6:0] held_data;
  logic access;
  logic access_done;
  logic write_access;
  logic info_hit;
  logic [NUM_GROUPS-1:0] limit_hit;
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] route_hit;
  logic [NUM_COUNTERS-1:0] count_hit;
  logic limit_valid;
  logic route_valid;
  logic bad_write;
  logic [NUM_COUNTERS-1:0] error_event;
  logic [NUM_COUNTERS-1:0][7:0] error_count;
  logic [NUM_PORTS-1:0] route_selected;
  logic [3:0] route_value;
  logic [7:0] read_value;
  logic [7:0] read_low;
  logic read_info;
  logic [7:0] rdata_low;
  logic rdata_info;

  // register port side
  assign start_access = csr_req && !csr_ack && !request_loaded && !cross_request && !cross_ack_sync;
  assign ack_returned = cross_request && cross_ack_sync;

  always_ff @(posedge clk_csr) begin
    if (!csr_rst_n) begin
      request_loaded <= 1'b0;
      cross_request <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      request_loaded <= start_access;
      cross_request <= request_loaded || (cross_request && !cross_ack_sync);
      csr_ack <= ack_returned || (csr_ack && csr_req);
    end
  end

  // address and data stay put from a cycle before the request until the acknowledge
  always_ff @(posedge clk_csr) begin
    if (start_access) begin
      held_write <= csr_we;
      held_address <= csr_addr;
      held_data <= csr_wdata[6:0];
    end
  end

  always_ff @(posedge clk_csr) begin
    if (ack_returned) begin
      rdata_low <= read_low;
      rdata_info <= read_info;
    end
  end

  // the upper byte is 0xa0 for INFO and 0 otherwise, so one bit carries it
  assign csr_rdata = {rdata_info, 1'b0, rdata_info, 5'b0, rdata_low};

  // handshake crossings
  rtr_sync u_request_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(cross_request),
    .q(cross_request_sync)
  );

  rtr_sync u_ack_sync (
    .clk(clk_csr),
    .rst_n(csr_rst_n),
    .d(cross_ack),
    .q(cross_ack_sync)
  );

  // core side, one access per request
  assign access = cross_request_sync && !access_done;
  assign write_access = access && held_write;

  // no reset: both follow the synchronized request, which the core reset clears
  always_ff @(posedge clk_core) begin
    access_done <= cross_request_sync;
    cross_ack <= access_done;
  end

  // address decode
  always_comb begin
    info_hit = held_address == 8'h00;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      limit_hit[g] = held_address == 8'('h10 + g);
    end
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        route_hit[i][g] = held_address == 8'('h20 + 16 * i + g);
      end
    end
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      count_hit[c] = held_address == 8'('hc0 + 16 * (c / NUM_PORTS) + c % NUM_PORTS);
    end
  end

  assign limit_valid = held_data <= LIMIT_MAX;
  assign route_valid = held_data[3:0] < 4'(NUM_PORTS);
  assign bad_write = write_access && ((|limit_hit && !limit_valid) || (|route_hit && !route_valid));

  // credit limits
  always_ff @(posedge clk_core) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (!core_rst_n) begin
        credit_limit[7*g +: 7] <= LIMIT_RESET;
      end else if (write_access && limit_hit[g] && limit_valid) begin
        credit_limit[7*g +: 7] <= held_data;
      end
    end
  end

  // group to output tables
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int o = 0; o < NUM_PORTS; o++) begin
          if (!core_rst_n) begin
            route_onehot[(i*NUM_GROUPS+g)*NUM_PORTS+o] <= o == (i + g) % NUM_PORTS;
          end else if (write_access && route_hit[i][g] && route_valid) begin
            route_onehot[(i*NUM_GROUPS+g)*NUM_PORTS+o] <= held_data[3:0] == 4'(o);
          end
        end
      end
    end
  end

  // error counters
  assign error_event = {bad_write, drop_credit_event, drop_full_event, drop_group_event};

  // a clearing write beats an event at the same edge
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (!core_rst_n || (write_access && count_hit[c])) begin
        error_count[c] <= 8'd0;
      end else if (error_event[c] && error_count[c] != 8'hff) begin
        error_count[c] <= error_count[c] + 8'd1;
      end
    end
  end

  // read multiplexer
  always_comb begin
    route_selected = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (route_hit[i][g]) begin
          route_selected |= route_onehot[(i*NUM_GROUPS+g)*NUM_PORTS +: NUM_PORTS];
        end
      end
    end
    route_value = 4'd0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (route_selected[o]) begin
        route_value |= 4'(o);
      end
    end
  end

  always_comb begin
    read_value = {4'd0, route_value};
    if (info_hit) begin
      read_value |= 8'(NUM_GROUPS);
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (limit_hit[g]) begin
        read_value |= {1'b0, credit_limit[7*g +: 7]};
      end
    end
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (count_hit[c]) begin
        read_value |= error_count[c];
      end
    end
  end

  // read data has no reset so that an acknowledge already in flight returns the value read
  always_ff @(posedge clk_core) begin
    if (access) begin
      read_low <= read_value;
      read_info <= info_hit;
    end
  end

endmodule
