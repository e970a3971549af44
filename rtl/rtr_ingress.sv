module rtr_ingress #(
  parameter int NUM_GROUPS = 6,
  parameter int GROUP_BITS = $clog2(NUM_GROUPS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // cell port
  input  logic                  cell_valid,
  input  logic [3:0]            cell_group,
  input  logic [63:0]           cell_data,

  // credit return upstream
  output logic                  credit_valid,
  output logic [3:0]            credit_group,

  // allocator
  output logic                  enqueue_valid,
  output logic [GROUP_BITS-1:0] enqueue_group,
  output logic                  request_mask,
  input  logic                  dequeue_valid,
  input  logic [GROUP_BITS-1:0] dequeue_group,

  // cell read toward the crossbar
  output logic [63:0]           read_data,

  // error events
  output logic                  drop_group_event,
  output logic                  drop_full_event
);

  localparam int ENTRIES = 64;
  localparam int ENTRY_BITS = 6;

  // input register
  logic arrival_valid;
  logic [3:0] arrival_group;
  logic [63:0] arrival_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_group <= cell_group;
    arrival_data <= cell_data;
  end

  // free list, a fifo of entry numbers whose pointers carry a wrap bit
  logic [ENTRY_BITS:0] free_read;
  logic [ENTRY_BITS:0] free_write;
  logic fresh;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] free_entry;
  logic space;
  logic [ENTRY_BITS-1:0] entry;

  // queues
  logic [NUM_GROUPS-1:0][ENTRY_BITS-1:0] head;
  logic [NUM_GROUPS-1:0][ENTRY_BITS-1:0] tail;
  logic [NUM_GROUPS-1:0] empty;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] next_entry;
  logic [ENTRY_BITS-1:0] departing_entry;
  logic departing_last;
  logic [ENTRY_BITS-1:0] successor;
  logic [GROUP_BITS-1:0] joining_group;

  // admission
  logic group_ok;
  logic admit;

  assign group_ok = arrival_group < 4'(NUM_GROUPS);
  assign space = free_read != free_write;
  assign admit = arrival_valid & group_ok & space;
  assign joining_group = arrival_group[GROUP_BITS-1:0];

  assign enqueue_valid = admit;
  assign enqueue_group = joining_group;

  // the first pass through the list hands out entries in order, so the slots need no reset
  assign entry = fresh ? free_read[ENTRY_BITS-1:0] : free_entry[free_read[ENTRY_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_read <= '0;
      free_write <= (ENTRY_BITS + 1)'(ENTRIES);
      fresh <= 1'b1;
    end else begin
      if (admit) begin
        free_read <= free_read + 1'b1;
      end
      if (dequeue_valid) begin
        free_write <= free_write + 1'b1;
      end
      if (admit & (&free_read[ENTRY_BITS-1:0])) begin
        fresh <= 1'b0;
      end
    end
  end

  // the leaving entry is freed at the edge where the sram samples its address
  always_ff @(posedge clk) begin
    if (dequeue_valid) begin
      free_entry[free_write[ENTRY_BITS-1:0]] <= departing_entry;
    end
  end

  // dequeue at the head of the commanded queue
  assign departing_entry = head[dequeue_group];
  assign departing_last = departing_entry == tail[dequeue_group];
  assign successor = next_entry[departing_entry];

  // link behind the tail
  always_ff @(posedge clk) begin
    if (admit & ~empty[joining_group]) begin
      next_entry[tail[joining_group]] <= entry;
    end
  end

  // head, tail and empty flag per queue
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_queue
    logic joining;
    logic leaving;

    assign joining = admit & (joining_group == GROUP_BITS'(g));
    assign leaving = dequeue_valid & (dequeue_group == GROUP_BITS'(g));

    // the only cell leaves as another arrives: the head takes the new entry
    always_ff @(posedge clk) begin
      if (joining & (empty[g] | (leaving & departing_last))) begin
        head[g] <= entry;
      end else if (leaving) begin
        head[g] <= successor;
      end
      if (joining) begin
        tail[g] <= entry;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        empty[g] <= 1'b1;
      end else if (joining) begin
        empty[g] <= 1'b0;
      end else if (leaving & departing_last) begin
        empty[g] <= 1'b1;
      end
    end
  end

  // payload store
  rtr_sram_2p u_sram (
    .clk,
    .scan_en,
    .read_enable(dequeue_valid),
    .read_address(departing_entry),
    .read_data,
    .write_enable(admit),
    .write_address(entry),
    .write_data(arrival_data)
  );

  // a refused cell's credit takes the slot of a dequeue, so the allocator masks this input's requests in that cycle
  assign request_mask = arrival_valid & ~group_ok;

  // dropped cells
  logic refused_valid;
  logic refused_valid_late;
  logic [3:0] refused_group;
  logic [3:0] refused_group_late;
  logic overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_valid <= 1'b0;
      refused_valid_late <= 1'b0;
      overflow <= 1'b0;
    end else begin
      refused_valid <= request_mask;
      refused_valid_late <= refused_valid;
      overflow <= arrival_valid & group_ok & ~space;
    end
  end

  always_ff @(posedge clk) begin
    refused_group <= arrival_group;
    refused_group_late <= refused_group;
  end

  assign drop_group_event = refused_valid;
  assign drop_full_event = overflow;

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= dequeue_valid | refused_valid_late;
    end
  end

  always_ff @(posedge clk) begin
    credit_group <= ({4{dequeue_valid}} & 4'(dequeue_group)) | ({4{refused_valid_late}} & refused_group_late);
  end

endmodule
