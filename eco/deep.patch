diff --git a/rtl/aldhibah_rtr.sv b/rtl/aldhibah_rtr.sv
index f66ca49..f4d95f3 100644
--- a/rtl/aldhibah_rtr.sv
+++ b/rtl/aldhibah_rtr.sv
@@ -1,5 +1,6 @@
 module aldhibah_rtr #(
-  parameter int NUM_GROUPS = 6
+  parameter int NUM_GROUPS = 6,
+  parameter int BUFFER_ENTRIES = 128
 ) (
   input  logic         clk_core,
   input  logic         rst_core_n,
@@ -36,6 +37,7 @@ module aldhibah_rtr #(
 
   localparam int NUM_PORTS = 10;
   localparam int GROUP_BITS = $clog2(NUM_GROUPS);
+  localparam int COUNT_BITS = $clog2(BUFFER_ENTRIES + 1);
 
   assign scan_out = '0;
 
@@ -71,7 +73,8 @@ module aldhibah_rtr #(
   logic [NUM_PORTS-1:0] credit_valid;
   logic [NUM_PORTS*4-1:0] credit_group;
   logic [NUM_PORTS*NUM_GROUPS*NUM_PORTS-1:0] route_onehot;
-  logic [NUM_GROUPS*7-1:0] credit_limit;
+  logic [NUM_PORTS*NUM_GROUPS*COUNT_BITS-1:0] credit_limit;
+  logic [NUM_PORTS*COUNT_BITS-1:0] receiver_space;
   logic [NUM_PORTS-1:0] drop_group_event;
   logic [NUM_PORTS-1:0] drop_full_event;
   logic [NUM_PORTS-1:0] drop_credit_event;
@@ -82,7 +85,8 @@ module aldhibah_rtr #(
   for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
     rtr_ingress #(
       .NUM_GROUPS(NUM_GROUPS),
-      .GROUP_BITS(GROUP_BITS)
+      .GROUP_BITS(GROUP_BITS),
+      .BUFFER_ENTRIES(BUFFER_ENTRIES)
     ) u_ingress (
       .clk(clk_core),
       .rst_n(core_rst_n),
@@ -123,7 +127,9 @@ module aldhibah_rtr #(
   rtr_alloc #(
     .NUM_PORTS(NUM_PORTS),
     .NUM_GROUPS(NUM_GROUPS),
-    .GROUP_BITS(GROUP_BITS)
+    .GROUP_BITS(GROUP_BITS),
+    .BUFFER_ENTRIES(BUFFER_ENTRIES),
+    .COUNT_BITS(COUNT_BITS)
   ) u_alloc (
     .clk(clk_core),
     .rst_n(core_rst_n),
@@ -134,6 +140,7 @@ module aldhibah_rtr #(
     .credit_group,
     .route_onehot,
     .credit_limit,
+    .receiver_space,
     .dequeue_valid,
     .dequeue_group,
     .switch_select,
@@ -161,7 +168,9 @@ module aldhibah_rtr #(
 
   rtr_csr #(
     .NUM_PORTS(NUM_PORTS),
-    .NUM_GROUPS(NUM_GROUPS)
+    .NUM_GROUPS(NUM_GROUPS),
+    .BUFFER_ENTRIES(BUFFER_ENTRIES),
+    .COUNT_BITS(COUNT_BITS)
   ) u_csr (
     .clk_core,
     .core_rst_n,
@@ -175,6 +184,7 @@ module aldhibah_rtr #(
     .csr_ack,
     .route_onehot,
     .credit_limit,
+    .receiver_space,
     .drop_group_event,
     .drop_full_event,
     .drop_credit_event,
diff --git a/rtl/rtr_alloc.sv b/rtl/rtr_alloc.sv
index a477e18..61d6ca0 100644
--- a/rtl/rtr_alloc.sv
+++ b/rtl/rtr_alloc.sv
@@ -1,7 +1,9 @@
 module rtr_alloc #(
   parameter int NUM_PORTS = 10,
   parameter int NUM_GROUPS = 6,
-  parameter int GROUP_BITS = $clog2(NUM_GROUPS)
+  parameter int GROUP_BITS = $clog2(NUM_GROUPS),
+  parameter int BUFFER_ENTRIES = 128,
+  parameter int COUNT_BITS = $clog2(BUFFER_ENTRIES + 1)
 ) (
   input  logic                                   clk,
   input  logic                                   rst_n,
@@ -15,9 +17,10 @@ module rtr_alloc #(
   input  logic [NUM_PORTS-1:0]                   credit_valid,
   input  logic [NUM_PORTS*4-1:0]                 credit_group,
 
-  // tables
+  // tables, limit bits (o*NUM_GROUPS+g)*COUNT_BITS for output o and group g
   input  logic [NUM_PORTS*NUM_GROUPS*NUM_PORTS-1:0] route_onehot,
-  input  logic [NUM_GROUPS*7-1:0]                credit_limit,
+  input  logic [NUM_PORTS*NUM_GROUPS*COUNT_BITS-1:0] credit_limit,
+  input  logic [NUM_PORTS*COUNT_BITS-1:0]        receiver_space,
 
   // dequeue commands to the ingress
   output logic [NUM_PORTS-1:0]                   dequeue_valid,
@@ -35,8 +38,6 @@ module rtr_alloc #(
   output logic [NUM_PORTS-1:0]                   receiver_full
 );
 
-  localparam logic [6:0] DOWNSTREAM_ENTRIES = 7'd64;
-
   function automatic logic [GROUP_BITS-1:0] group_number(input logic [NUM_GROUPS-1:0] onehot);
     group_number = '0;
     for (int g = 0; g < NUM_GROUPS; g++) begin
@@ -46,12 +47,14 @@ module rtr_alloc #(
 
   // inputs as arrays
   logic [NUM_PORTS-1:0][NUM_GROUPS-1:0][NUM_PORTS-1:0] route;
-  logic [NUM_GROUPS-1:0][6:0] limit;
+  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0][COUNT_BITS-1:0] limit;
+  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] space;
   logic [NUM_PORTS-1:0][GROUP_BITS-1:0] arrival_group;
   logic [NUM_PORTS-1:0][3:0] return_group;
 
   assign route = route_onehot;
   assign limit = credit_limit;
+  assign space = receiver_space;
   assign arrival_group = enqueue_group;
   assign return_group = credit_group;
 
@@ -159,12 +162,12 @@ module rtr_alloc #(
   // queue occupancy
   for (genvar i = 0; i < NUM_PORTS; i++) begin : gen_input
     for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_group
-      logic [6:0] occupancy;
-      logic [6:0] filled;
+      logic [COUNT_BITS-1:0] occupancy;
+      logic [COUNT_BITS-1:0] filled;
       logic arriving;
 
       assign arriving = enqueue_valid[i] & (arrival_group[i] == GROUP_BITS'(g));
-      assign filled = occupancy + 7'(arriving);
+      assign filled = occupancy + COUNT_BITS'(arriving);
 
       // a bad-group cell takes the credit slot of the next allocation cycle, so its input requests nothing then
       always_ff @(posedge clk) begin
@@ -172,8 +175,8 @@ module rtr_alloc #(
           occupancy <= '0;
           ready[i][g] <= 1'b0;
         end else begin
-          occupancy <= departing[i][g] ? filled - 7'd1 : filled;
-          ready[i][g] <= ~request_mask[i] & (departing[i][g] ? (filled > 7'd1) : (filled != 7'd0));
+          occupancy <= departing[i][g] ? filled - 1'b1 : filled;
+          ready[i][g] <= ~request_mask[i] & (departing[i][g] ? (filled > COUNT_BITS'(1)) : (filled != '0));
         end
       end
     end
@@ -182,45 +185,45 @@ module rtr_alloc #(
   // cells sent and not yet credited, per output and group, and their total
   for (genvar o = 0; o < NUM_PORTS; o++) begin : gen_output
     logic [NUM_GROUPS-1:0] returned;
-    logic [6:0] in_flight;
-    logic [6:0] in_flight_settled;
-    logic [6:0] in_flight_raised;
+    logic [COUNT_BITS-1:0] in_flight;
+    logic [COUNT_BITS-1:0] in_flight_settled;
+    logic [COUNT_BITS-1:0] in_flight_raised;
     logic room_settled;
     logic room_raised;
 
-    // the count never exceeds 64, so its bit 6 alone marks a full receiver
-    assign receiver_full[o] = in_flight[6];
-
-    assign in_flight_settled = in_flight - 7'(|returned);
-    assign in_flight_raised = in_flight_settled + 7'd1;
-    assign room_settled = in_flight_settled < DOWNSTREAM_ENTRIES;
-    assign room_raised = in_flight_raised < DOWNSTREAM_ENTRIES;
+    assign in_flight_settled = in_flight - COUNT_BITS'(|returned);
+    assign in_flight_raised = in_flight_settled + 1'b1;
+    assign room_settled = in_flight_settled < space[o];
+    assign room_raised = in_flight_raised < space[o];
 
+    // the receiver-full bit comes from the same next count as the flags
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         in_flight <= '0;
+        receiver_full[o] <= 1'b0;
         drop_credit_event[o] <= 1'b0;
       end else begin
         in_flight <= taken[o] ? in_flight_raised : in_flight_settled;
+        receiver_full[o] <= ~(taken[o] ? room_raised : room_settled);
         drop_credit_event[o] <= credit_valid[o] & ~(|returned);
       end
     end
 
     for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_group
-      logic [6:0] outstanding;
-      logic [6:0] settled;
-      logic [6:0] raised;
+      logic [COUNT_BITS-1:0] outstanding;
+      logic [COUNT_BITS-1:0] settled;
+      logic [COUNT_BITS-1:0] raised;
       logic open_settled;
       logic open_sending;
 
       // a credit with nothing outstanding is dropped
-      assign returned[g] = credit_valid[o] & (return_group[o] == 4'(g)) & (outstanding != 7'd0);
-      assign settled = outstanding - 7'(returned[g]);
-      assign raised = settled + 7'd1;
+      assign returned[g] = credit_valid[o] & (return_group[o] == 4'(g)) & (outstanding != '0);
+      assign settled = outstanding - COUNT_BITS'(returned[g]);
+      assign raised = settled + 1'b1;
 
       // flag values for an idle output and for one whose grant is accepted
-      assign open_settled = (settled < limit[g]) & room_settled;
-      assign open_sending = (granted_group[o][g] ? (raised < limit[g]) : (settled < limit[g])) & room_raised;
+      assign open_settled = (settled < limit[o][g]) & room_settled;
+      assign open_sending = (granted_group[o][g] ? (raised < limit[o][g]) : (settled < limit[o][g])) & room_raised;
 
       always_ff @(posedge clk) begin
         if (!rst_n) begin
diff --git a/rtl/rtr_csr.sv b/rtl/rtr_csr.sv
index 1089512..f19f27f 100644
--- a/rtl/rtr_csr.sv
+++ b/rtl/rtr_csr.sv
@@ -1,6 +1,8 @@
 module rtr_csr #(
   parameter int NUM_PORTS = 10,
-  parameter int NUM_GROUPS = 8
+  parameter int NUM_GROUPS = 8,
+  parameter int BUFFER_ENTRIES = 128,
+  parameter int COUNT_BITS = $clog2(BUFFER_ENTRIES + 1)
 ) (
   input  logic clk_core,
   input  logic core_rst_n,
@@ -13,7 +15,8 @@ module rtr_csr #(
   output logic [15:0] csr_rdata,
   output logic csr_ack,
   output logic [NUM_PORTS*NUM_GROUPS*NUM_PORTS-1:0] route_onehot,
-  output logic [NUM_GROUPS*7-1:0] credit_limit,
+  output logic [NUM_PORTS*NUM_GROUPS*COUNT_BITS-1:0] credit_limit,
+  output logic [NUM_PORTS*COUNT_BITS-1:0] receiver_space,
   input  logic [NUM_PORTS-1:0] drop_group_event,
   input  logic [NUM_PORTS-1:0] drop_full_event,
   input  logic [NUM_PORTS-1:0] drop_credit_event,
@@ -22,8 +25,14 @@ module rtr_csr #(
 );
 
   localparam int NUM_COUNTERS = 3 * NUM_PORTS + 1;
-  localparam logic [6:0] LIMIT_MAX = 7'd64;
-  localparam logic [6:0] LIMIT_RESET = 7'(64 / NUM_GROUPS);
+  localparam logic [15:0] VALUE_MAX = 16'(BUFFER_ENTRIES);
+  localparam logic [COUNT_BITS-1:0] SPACE_RESET = COUNT_BITS'(64);
+  localparam logic [COUNT_BITS-1:0] LIMIT_RESET = COUNT_BITS'(64 / NUM_GROUPS);
+
+  // the per-output limits fill the upper half of each table row, so above 8 groups they would meet the next
+  // row; the empty replication then stops elaboration
+  localparam int ROW_FITS = NUM_GROUPS <= 8 ? 1 : 0;
+  localparam logic [7:0] OUTPUT_LIMIT_BASE = {ROW_FITS{8'h28}};
 
   logic start_access;
   logic request_loaded;
@@ -34,16 +43,21 @@ module rtr_csr #(
   logic ack_returned;
   logic held_write;
   logic [7:0] held_address;
-  logic [6:0] held_data;
+  logic [15:0] held_data;
   logic access;
   logic access_done;
   logic write_access;
   logic info_hit;
   logic [NUM_GROUPS-1:0] limit_hit;
   logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] route_hit;
+  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] output_limit_hit;
+  logic [NUM_PORTS-1:0] space_hit;
   logic [NUM_COUNTERS-1:0] count_hit;
-  logic limit_valid;
+  logic value_write;
+  logic value_valid;
   logic route_valid;
+  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0][COUNT_BITS-1:0] limit;
+  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] space;
   logic bad_write;
   logic [NUM_COUNTERS-1:0] error_event;
   logic [NUM_COUNTERS-1:0][7:0] error_count;
@@ -78,7 +92,7 @@ module rtr_csr #(
     if (start_access) begin
       held_write <= csr_we;
       held_address <= csr_addr;
-      held_data <= csr_wdata[6:0];
+      held_data <= csr_wdata;
     end
   end
 
@@ -89,9 +103,9 @@ module rtr_csr #(
     end
   end
 
-  // the upper byte is 0xb2 for INFO and 0 otherwise, so one bit carries it; from 8 groups on, OPEN's
+  // the upper byte is 0xd0 for INFO and 0 otherwise, so one bit carries it; from 8 groups on, OPEN's
   // bits 8 and up come from registers of their own, which read 0 at INFO
-  assign csr_rdata = {rdata_info, 1'b0, rdata_info, rdata_info, 2'b0, rdata_info, 1'b0, rdata_low} | open_high;
+  assign csr_rdata = {rdata_info, rdata_info, 1'b0, rdata_info, 4'b0, rdata_low} | open_high;
 
   // handshake crossings
   rtr_sync u_request_sync (
@@ -127,28 +141,48 @@ module rtr_csr #(
     for (int i = 0; i < NUM_PORTS; i++) begin
       for (int g = 0; g < NUM_GROUPS; g++) begin
         route_hit[i][g] = held_address == 8'('h20 + 16 * i + g);
+        output_limit_hit[i][g] = held_address == OUTPUT_LIMIT_BASE + 8'(16 * i + g);
       end
+      space_hit[i] = held_address == 8'('hf1 + i);
     end
     for (int c = 0; c < NUM_COUNTERS; c++) begin
       count_hit[c] = held_address == 8'('hc0 + 16 * (c / NUM_PORTS) + c % NUM_PORTS);
     end
   end
 
-  assign limit_valid = held_data <= LIMIT_MAX;
-  assign route_valid = held_data[3:0] < 4'(NUM_PORTS);
-  assign bad_write = write_access && ((|limit_hit && !limit_valid) || (|route_hit && !route_valid));
+  // every data bit is judged
+  assign value_write = |limit_hit || |output_limit_hit || |space_hit;
+  assign value_valid = held_data <= VALUE_MAX;
+  assign route_valid = held_data < 16'(NUM_PORTS);
+  assign bad_write = write_access && ((value_write && !value_valid) || (|route_hit && !route_valid));
 
-  // credit limits
+  // credit limits of each output, also set at every output by a LIMIT[g] write
   always_ff @(posedge clk_core) begin
-    for (int g = 0; g < NUM_GROUPS; g++) begin
+    for (int o = 0; o < NUM_PORTS; o++) begin
+      for (int g = 0; g < NUM_GROUPS; g++) begin
+        if (!core_rst_n) begin
+          limit[o][g] <= LIMIT_RESET;
+        end else if (write_access && (limit_hit[g] || output_limit_hit[o][g]) && value_valid) begin
+          limit[o][g] <= held_data[COUNT_BITS-1:0];
+        end
+      end
+    end
+  end
+
+  // receiver space of each output
+  always_ff @(posedge clk_core) begin
+    for (int o = 0; o < NUM_PORTS; o++) begin
       if (!core_rst_n) begin
-        credit_limit[7*g +: 7] <= LIMIT_RESET;
-      end else if (write_access && limit_hit[g] && limit_valid) begin
-        credit_limit[7*g +: 7] <= held_data;
+        space[o] <= SPACE_RESET;
+      end else if (write_access && space_hit[o] && value_valid) begin
+        space[o] <= held_data[COUNT_BITS-1:0];
       end
     end
   end
 
+  assign credit_limit = limit;
+  assign receiver_space = space;
+
   // group to output tables
   always_ff @(posedge clk_core) begin
     for (int i = 0; i < NUM_PORTS; i++) begin
@@ -214,7 +248,17 @@ module rtr_csr #(
     end
     for (int g = 0; g < NUM_GROUPS; g++) begin
       if (limit_hit[g]) begin
-        read_value |= {1'b0, credit_limit[7*g +: 7]};
+        read_value |= 8'(limit[0][g]);
+      end
+    end
+    for (int o = 0; o < NUM_PORTS; o++) begin
+      for (int g = 0; g < NUM_GROUPS; g++) begin
+        if (output_limit_hit[o][g]) begin
+          read_value |= 8'(limit[o][g]);
+        end
+      end
+      if (space_hit[o]) begin
+        read_value |= 8'(space[o]);
       end
     end
     for (int c = 0; c < NUM_COUNTERS; c++) begin
diff --git a/rtl/rtr_ingress.sv b/rtl/rtr_ingress.sv
index 5cf29b8..588b4e2 100644
--- a/rtl/rtr_ingress.sv
+++ b/rtl/rtr_ingress.sv
@@ -1,6 +1,7 @@
 module rtr_ingress #(
   parameter int NUM_GROUPS = 6,
-  parameter int GROUP_BITS = $clog2(NUM_GROUPS)
+  parameter int GROUP_BITS = $clog2(NUM_GROUPS),
+  parameter int BUFFER_ENTRIES = 128
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
@@ -30,8 +31,7 @@ module rtr_ingress #(
   output logic                  drop_full_event
 );
 
-  localparam int ENTRIES = 64;
-  localparam int ENTRY_BITS = 6;
+  localparam int ENTRY_BITS = $clog2(BUFFER_ENTRIES);
 
   // input register
   logic arrival_valid;
@@ -55,7 +55,7 @@ module rtr_ingress #(
   logic [ENTRY_BITS:0] free_read;
   logic [ENTRY_BITS:0] free_write;
   logic fresh;
-  logic [ENTRIES-1:0][ENTRY_BITS-1:0] free_entry;
+  logic [BUFFER_ENTRIES-1:0][ENTRY_BITS-1:0] free_entry;
   logic space;
   logic [ENTRY_BITS-1:0] entry;
 
@@ -63,7 +63,7 @@ module rtr_ingress #(
   logic [NUM_GROUPS-1:0][ENTRY_BITS-1:0] head;
   logic [NUM_GROUPS-1:0][ENTRY_BITS-1:0] tail;
   logic [NUM_GROUPS-1:0] empty;
-  logic [ENTRIES-1:0][ENTRY_BITS-1:0] next_entry;
+  logic [BUFFER_ENTRIES-1:0][ENTRY_BITS-1:0] next_entry;
   logic [ENTRY_BITS-1:0] departing_entry;
   logic departing_last;
   logic [ENTRY_BITS-1:0] successor;
@@ -87,7 +87,7 @@ module rtr_ingress #(
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       free_read <= '0;
-      free_write <= (ENTRY_BITS + 1)'(ENTRIES);
+      free_write <= (ENTRY_BITS + 1)'(BUFFER_ENTRIES);
       fresh <= 1'b1;
     end else begin
       if (admit) begin
diff --git a/rtl/rtr_sram_2p.sv b/rtl/rtr_sram_2p.sv
index a91aebd..115a4fd 100644
--- a/rtl/rtr_sram_2p.sv
+++ b/rtl/rtr_sram_2p.sv
@@ -2,10 +2,10 @@ module rtr_sram_2p (
   input  logic        clk,
   input  logic        scan_en,
   input  logic        read_enable,
-  input  logic [5:0]  read_address,
+  input  logic [6:0]  read_address,
   output logic [63:0] read_data,
   input  logic        write_enable,
-  input  logic [5:0]  write_address,
+  input  logic [6:0]  write_address,
   input  logic [63:0] write_data
 );
 
@@ -26,7 +26,7 @@ module rtr_sram_2p (
     .gated_clk(write_clk)
   );
 
-  fakeregfile_64x64 u_regfile (
+  fakeregfile_128x64 u_regfile (
     .rclk(read_clk),
     .wclk(write_clk),
     .ren_in(read_enable),
diff --git a/tb/models/fakeregfile_128x64.sv b/tb/models/fakeregfile_128x64.sv
new file mode 100644
index 0000000..9143b9c
--- /dev/null
+++ b/tb/models/fakeregfile_128x64.sv
@@ -0,0 +1,55 @@
+module fakeregfile_128x64 (
+  input  logic        rclk,
+  input  logic        wclk,
+  input  logic        ren_in,
+  input  logic        wen_in,
+  input  logic [6:0]  raddr_in,
+  input  logic [6:0]  waddr_in,
+  input  logic [63:0] wdata_in,
+  input  logic [63:0] wmask_in,
+  output logic [63:0] rdata_out
+);
+
+  logic [63:0] memory [128];
+  logic [63:0] read_word;
+
+  // last access of each port, to find a read and a write of one word at one edge
+  realtime read_time;
+  realtime write_time;
+  realtime clash_time;
+  logic [6:0] read_address;
+  logic [6:0] write_address;
+
+  initial begin
+    read_time = -1.0;
+    write_time = -1.0;
+    clash_time = -2.0;
+  end
+
+  always @(posedge rclk) begin
+    if (ren_in) begin
+      read_time = $realtime;
+      read_address = raddr_in;
+      if (write_time == read_time && write_address == read_address) begin
+        read_word <= 'x;
+      end else begin
+        read_word <= memory[raddr_in];
+      end
+    end
+  end
+
+  always @(posedge wclk) begin
+    if (wen_in) begin
+      write_time = $realtime;
+      write_address = waddr_in;
+      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+      if (read_time == write_time && read_address == write_address) begin
+        clash_time = write_time;
+      end
+    end
+  end
+
+  // a clash found after the read spoils the word until the next read
+  assign rdata_out = clash_time == read_time ? 'x : read_word;
+
+endmodule
