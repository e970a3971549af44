module rtr_alloc #(
  parameter int NUM_PORTS = 10,
  parameter int NUM_GROUPS = 6,
  parameter int GROUP_BITS = $clog2(NUM_GROUPS)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // arrivals, and the mask of a bad-group cell's credit slot, from the ingress
  input  logic [NUM_PORTS-1:0]                   enqueue_valid,
  input  logic [NUM_PORTS*GROUP_BITS-1:0]        enqueue_group,
  input  logic [NUM_PORTS-1:0]                   request_mask,

  // credits from the egress registers
  input  logic [NUM_PORTS-1:0]                   credit_valid,
  input  logic [NUM_PORTS*4-1:0]                 credit_group,

  // tables
  input  logic [NUM_PORTS*NUM_GROUPS*NUM_PORTS-1:0] route_onehot,
  input  logic [NUM_GROUPS*7-1:0]                credit_limit,

  // dequeue commands to the ingress
  output logic [NUM_PORTS-1:0]                   dequeue_valid,
  output logic [NUM_PORTS*GROUP_BITS-1:0]        dequeue_group,

  // crossbar control, select bit o*NUM_PORTS+i connects input i to output o
  output logic [NUM_PORTS*NUM_PORTS-1:0]         switch_select,
  output logic [NUM_PORTS-1:0]                   switch_valid,
  output logic [NUM_PORTS*GROUP_BITS-1:0]        switch_group,

  output logic [NUM_PORTS-1:0]                   drop_credit_event
);

  localparam logic [6:0] DOWNSTREAM_ENTRIES = 7'd64;

  function automatic logic [GROUP_BITS-1:0] group_number(input logic [NUM_GROUPS-1:0] onehot);
    group_number = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_number = group_number | (GROUP_BITS'(g) & {GROUP_BITS{onehot[g]}});
    end
  endfunction

  // inputs as arrays
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0][NUM_PORTS-1:0] route;
  logic [NUM_GROUPS-1:0][6:0] limit;
  logic [NUM_PORTS-1:0][GROUP_BITS-1:0] arrival_group;
  logic [NUM_PORTS-1:0][3:0] return_group;

  assign route = route_onehot;
  assign limit = credit_limit;
  assign arrival_group = enqueue_group;
  assign return_group = credit_group;

  // flags of the loop, registered from next-state values
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] ready;
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] open;

  // loop
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_GROUPS-1:0] eligible;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_GROUPS-1:0] pick;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][GROUP_BITS-1:0] pick_number;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] granted;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] offered;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] accepted;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] winner;
  logic [NUM_PORTS-1:0] busy;
  logic [NUM_PORTS-1:0] taken;
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] granted_group;
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] departing;
  logic [NUM_PORTS-1:0][GROUP_BITS-1:0] departing_number;
  logic [NUM_PORTS-1:0][GROUP_BITS-1:0] sent_number;

  // requests
  for (genvar i = 0; i < NUM_PORTS; i++) begin : gen_request
    for (genvar o = 0; o < NUM_PORTS; o++) begin : gen_output
      for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_group
        assign eligible[i][o][g] = ready[i][g] & route[i][g][o] & open[o][g];
      end
      assign request[o][i] = |eligible[i][o];
      assign offered[i][o] = granted[o][i];
      assign winner[o][i] = accepted[i][o];
    end
  end

  // queue each input offers to each output
  for (genvar i = 0; i < NUM_PORTS; i++) begin : gen_pick
    for (genvar o = 0; o < NUM_PORTS; o++) begin : gen_output
      rtr_rr_arbiter #(
        .WIDTH(NUM_GROUPS)
      ) u_arbiter (
        .clk,
        .rst_n,
        .request(eligible[i][o]),
        .advance(accepted[i][o]),
        .grant(pick[i][o])
      );
      assign pick_number[i][o] = group_number(pick[i][o]);
    end
  end

  // grant per output
  for (genvar o = 0; o < NUM_PORTS; o++) begin : gen_grant
    rtr_rr_arbiter #(
      .WIDTH(NUM_PORTS)
    ) u_arbiter (
      .clk,
      .rst_n,
      .request(request[o]),
      .advance(taken[o]),
      .grant(granted[o])
    );
    assign taken[o] = |winner[o];
  end

  // accept per input
  for (genvar i = 0; i < NUM_PORTS; i++) begin : gen_accept
    rtr_rr_arbiter #(
      .WIDTH(NUM_PORTS)
    ) u_arbiter (
      .clk,
      .rst_n,
      .request(offered[i]),
      .advance(busy[i]),
      .grant(accepted[i])
    );
    assign busy[i] = |offered[i];
  end

  // the group each output sends if its grant is accepted, known beside the accept
  always_comb begin
    granted_group = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        granted_group[o] = granted_group[o] | (pick[i][o] & {NUM_GROUPS{granted[o][i]}});
      end
      sent_number[o] = group_number(granted_group[o]) & {GROUP_BITS{taken[o]}};
    end
  end

  // the queue each input sends from
  always_comb begin
    departing = '0;
    departing_number = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        departing[i] = departing[i] | (pick[i][o] & {NUM_GROUPS{accepted[i][o]}});
        departing_number[i] = departing_number[i] | (pick_number[i][o] & {GROUP_BITS{accepted[i][o]}});
      end
    end
  end

  // queue occupancy
  for (genvar i = 0; i < NUM_PORTS; i++) begin : gen_input
    for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_group
      logic [6:0] occupancy;
      logic [6:0] filled;
      logic arriving;

      assign arriving = enqueue_valid[i] & (arrival_group[i] == GROUP_BITS'(g));
      assign filled = occupancy + 7'(arriving);

      // a bad-group cell takes the credit slot of the next allocation cycle, so its input requests nothing then
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          occupancy <= '0;
          ready[i][g] <= 1'b0;
        end else begin
          occupancy <= departing[i][g] ? filled - 7'd1 : filled;
          ready[i][g] <= ~request_mask[i] & (departing[i][g] ? (filled > 7'd1) : (filled != 7'd0));
        end
      end
    end
  end

  // cells sent and not yet credited, per output and group, and their total
  for (genvar o = 0; o < NUM_PORTS; o++) begin : gen_output
    logic [NUM_GROUPS-1:0] returned;
    logic [6:0] in_flight;
    logic [6:0] in_flight_settled;
    logic [6:0] in_flight_raised;
    logic room_settled;
    logic room_raised;

    assign in_flight_settled = in_flight - 7'(|returned);
    assign in_flight_raised = in_flight_settled + 7'd1;
    assign room_settled = in_flight_settled < DOWNSTREAM_ENTRIES;
    assign room_raised = in_flight_raised < DOWNSTREAM_ENTRIES;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight <= '0;
        drop_credit_event[o] <= 1'b0;
      end else begin
        in_flight <= taken[o] ? in_flight_raised : in_flight_settled;
        drop_credit_event[o] <= credit_valid[o] & ~(|returned);
      end
    end

    for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_group
      logic [6:0] outstanding;
      logic [6:0] settled;
      logic [6:0] raised;
      logic open_settled;
      logic open_sending;

      // a credit with nothing outstanding is dropped
      assign returned[g] = credit_valid[o] & (return_group[o] == 4'(g)) & (outstanding != 7'd0);
      assign settled = outstanding - 7'(returned[g]);
      assign raised = settled + 7'd1;

      // flag values for an idle output and for one whose grant is accepted
      assign open_settled = (settled < limit[g]) & room_settled;
      assign open_sending = (granted_group[o][g] ? (raised < limit[g]) : (settled < limit[g])) & room_raised;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          outstanding <= '0;
          open[o][g] <= 1'b0;
        end else begin
          outstanding <= (taken[o] & granted_group[o][g]) ? raised : settled;
          open[o][g] <= taken[o] ? open_sending : open_settled;
        end
      end
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeue_valid <= '0;
      switch_select <= '0;
      switch_valid <= '0;
    end else begin
      dequeue_valid <= busy;
      switch_select <= winner;
      switch_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    dequeue_group <= departing_number;
    switch_group <= sent_number;
  end

endmodule
