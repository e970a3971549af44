diff --git a/model/aldhibah_model.py b/model/aldhibah_model.py
index b48c044..bca8649 100644
--- a/model/aldhibah_model.py
+++ b/model/aldhibah_model.py
@@ -7,7 +7,7 @@ DOWNSTREAM_ENTRIES = 64
 LIMIT_MAX = 64
 COUNTER_MAX = 255
 FIRST_ACCEPTING_EDGE = 5
-INFO_ID = 0xB1
+INFO_ID = 0xB2
 
 ADDRESS_INFO = 0x00
 ADDRESS_OPEN = 0x01
@@ -205,6 +205,7 @@ class Tile:
         self.outstanding = [[0] * ng for _ in range(NUM_PORTS)]
         self.total = [0] * NUM_PORTS
         self.open = [[False] * ng for _ in range(NUM_PORTS)]
+        self.receiver_full = [False] * NUM_PORTS
 
         # pipeline registers
         self.input_register = [None] * NUM_PORTS
@@ -318,6 +319,7 @@ class Tile:
         # later and first shows in an OPEN read two edges later
         self.open = [[self.outstanding[o][g] < self.limit[g] and self.total[o] < DOWNSTREAM_ENTRIES
                       for g in range(ng)] for o in range(NUM_PORTS)]
+        self.receiver_full = [total >= DOWNSTREAM_ENTRIES for total in self.total]
 
         # error counters take an event one edge after the drop; a clearing
         # write at that edge wins and the event is lost
@@ -397,8 +399,9 @@ class Tile:
         if address == ADDRESS_INFO:
             return (INFO_ID << 8) | ng
         if ADDRESS_OPEN <= address < ADDRESS_OPEN + NUM_PORTS:
-            flags = self.open[address - ADDRESS_OPEN]
-            return sum(1 << g for g in range(ng) if flags[g])
+            output = address - ADDRESS_OPEN
+            flags = self.open[output]
+            return sum(1 << g for g in range(ng) if flags[g]) | (self.receiver_full[output] << ng)
         if ADDRESS_LIMIT <= address < ADDRESS_LIMIT + ng:
             return self.limit[address - ADDRESS_LIMIT]
         if ADDRESS_ROUTE <= address < ADDRESS_ROUTE + 16 * NUM_PORTS and (address & 0xF) < ng:
diff --git a/model/test_aldhibah_model.py b/model/test_aldhibah_model.py
index aa657a3..a3224fd 100644
--- a/model/test_aldhibah_model.py
+++ b/model/test_aldhibah_model.py
@@ -284,8 +284,8 @@ def test_bad_credits_are_dropped_and_counters_stay_at_zero():
 
 def test_register_writes_and_counters():
     tile = Tile(num_groups=8)
-    assert tile.read(ADDRESS_INFO) == 0xB108
-    assert Tile(num_groups=11).read(ADDRESS_INFO) == 0xB10B
+    assert tile.read(ADDRESS_INFO) == 0xB208
+    assert Tile(num_groups=11).read(ADDRESS_INFO) == 0xB20B
 
     tile.clock(write=(route_address(4, 3), 10))
     tile.clock(write=(limit_address(2), 65))
@@ -358,7 +358,15 @@ def test_limit_change_keeps_downstream_within_its_buffer():
 # open flags
 
 
-ALL_OPEN = (1 << NUM_GROUPS) - 1
+OPEN_GROUPS = [6, 8, 12]
+
+
+def all_open(num_groups):
+    return (1 << num_groups) - 1
+
+
+def full_bit(num_groups):
+    return 1 << num_groups
 
 
 def open_flags(tile):
@@ -369,27 +377,38 @@ def every_register(tile):
     return [tile.read(address) for address in range(256)]
 
 
-def held_bench():
-    bench = Bench(Tile(), delay=10_000)
+def held_bench(num_groups=NUM_GROUPS):
+    bench = Bench(Tile(num_groups), delay=10_000)
     bench.settle()
     return bench
 
 
-def full_receiver():
-    bench = held_bench()
-    for group in range(NUM_GROUPS):
+def fill_receiver(bench):
+    ng = bench.tile.num_groups
+    for group in range(ng):
         bench.write(route_address(0, group), 0)
         bench.write(limit_address(group), 16)
-    for number in range(16 * NUM_GROUPS):
-        bench.sources[0].offer(number % NUM_GROUPS, payload(0, number))
+    for number in range(16 * ng):
+        bench.sources[0].offer(number % ng, payload(0, number))
     bench.run(200)
     return bench
 
 
-def test_open_on_idle_outputs_at_reset_limits():
-    tile = Tile()
+def full_receiver(num_groups=NUM_GROUPS):
+    return fill_receiver(held_bench(num_groups))
+
+
+def test_info_reads_the_b2_revision():
+    assert Tile().read(ADDRESS_INFO) == 0xB206
+    assert Tile(num_groups=8).read(ADDRESS_INFO) == 0xB208
+    assert Tile(num_groups=12).read(ADDRESS_INFO) == 0xB20C
+
+
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_on_idle_outputs_at_reset_limits(num_groups):
+    tile = Tile(num_groups)
     tile.clock()
-    assert open_flags(tile) == [0x3F] * NUM_PORTS
+    assert open_flags(tile) == [all_open(num_groups)] * NUM_PORTS
     assert all(tile.read(address) == 0 for address in range(open_address(NUM_PORTS), ADDRESS_LIMIT))
 
     wide = Tile(num_groups=11)
@@ -397,62 +416,132 @@ def test_open_on_idle_outputs_at_reset_limits():
     assert open_flags(wide) == [0x7FF] * NUM_PORTS
 
 
-def test_open_clears_a_group_whose_credits_are_held():
-    bench = held_bench()
-    for number in range(RESET_LIMIT + 4):
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_clears_a_group_whose_credits_are_held(num_groups):
+    everything = all_open(num_groups)
+    bench = held_bench(num_groups)
+    for number in range(reset_limit(num_groups) + 4):
         bench.sources[0].offer(0, payload(0, number))
     bench.run(40)
-    assert bench.tile.outstanding[0][0] == RESET_LIMIT
-    assert open_flags(bench.tile) == [ALL_OPEN & ~1] + [ALL_OPEN] * (NUM_PORTS - 1)
+    assert bench.tile.outstanding[0][0] == reset_limit(num_groups)
+    assert open_flags(bench.tile) == [everything & ~1] + [everything] * (NUM_PORTS - 1)
 
 
-def test_open_after_a_limit_is_lowered():
-    bench = held_bench()
-    for number in range(6):
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_after_a_limit_is_lowered(num_groups):
+    everything = all_open(num_groups)
+    held = min(6, reset_limit(num_groups) - 1)
+    bench = held_bench(num_groups)
+    for number in range(held):
         bench.sources[0].offer(1, payload(0, number))
     bench.run(30)
-    assert bench.tile.outstanding[1][1] == 6
-    assert open_flags(bench.tile) == [ALL_OPEN] * NUM_PORTS
+    assert bench.tile.outstanding[1][1] == held
+    assert open_flags(bench.tile) == [everything] * NUM_PORTS
 
     # a write at access edge k shows from a read at edge k+2
     bench.write(limit_address(1), 4)
-    assert open_flags(bench.tile) == [ALL_OPEN] * NUM_PORTS
+    assert open_flags(bench.tile) == [everything] * NUM_PORTS
     bench.step()
-    assert open_flags(bench.tile) == [ALL_OPEN] + [ALL_OPEN & ~0b10] + [ALL_OPEN] * (NUM_PORTS - 2)
+    assert open_flags(bench.tile) == [everything] + [everything & ~0b10] + [everything] * (NUM_PORTS - 2)
 
     bench.write(limit_address(2), 0)
     bench.step()
-    assert open_flags(bench.tile) == [ALL_OPEN & ~0b100] + [ALL_OPEN & ~0b110] + [ALL_OPEN & ~0b100] * (NUM_PORTS - 2)
+    assert open_flags(bench.tile) == ([everything & ~0b100] + [everything & ~0b110]
+                                      + [everything & ~0b100] * (NUM_PORTS - 2))
 
 
-def test_open_clears_every_group_of_a_full_receiver():
-    bench = full_receiver()
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_clears_every_group_of_a_full_receiver(num_groups):
+    bench = full_receiver(num_groups)
     assert bench.tile.total[0] == 64
     assert all(count < 16 for count in bench.tile.outstanding[0])
-    assert open_flags(bench.tile) == [0] + [ALL_OPEN] * (NUM_PORTS - 1)
+    assert open_flags(bench.tile) == [full_bit(num_groups)] + [all_open(num_groups)] * (NUM_PORTS - 1)
+
+
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_full_bit_falls_two_edges_after_a_credit(num_groups):
+    full = full_bit(num_groups)
+    bench = full_receiver(num_groups)
+    tile = bench.tile
+    assert sum(tile.occupancy[0]) > 0
+
+    # the sink returns its oldest credit at edge n
+    schedule = bench.sinks[0].schedule
+    group = schedule.pop(min(schedule))
+    schedule[tile.edge_number + 1] = group
+    bench.step()
+
+    # count lowered at n+1, a waiting cell granted at n+2
+    reads = []
+    totals = []
+    for _ in range(3):
+        reads.append(tile.read(open_address(0)))
+        bench.step()
+        totals.append(tile.total[0])
+    assert reads == [full, all_open(num_groups), full]
+    assert totals == [63, 64, 64]
+
+
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_full_bit_is_0_with_limits_of_0(num_groups):
+    bench = held_bench(num_groups)
+    for group in range(num_groups):
+        bench.write(limit_address(group), 0)
+    bench.step()
+    assert open_flags(bench.tile) == [0] * NUM_PORTS
 
+    for number in range(4):
+        bench.sources[0].offer(0, payload(0, number))
+    bench.run(30)
+    assert not any(bench.tile.total)
+    assert open_flags(bench.tile) == [0] * NUM_PORTS
 
-def test_open_after_a_core_reset():
-    bench = full_receiver()
+
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_after_a_core_reset(num_groups):
+    everything = all_open(num_groups)
+    bench = full_receiver(num_groups)
     bench.write(limit_address(3), 0)
     bench.step()
     tile = bench.tile
-    assert tile.read(open_address(1)) == ALL_OPEN & ~0b1000
+    assert tile.read(open_address(0)) == full_bit(num_groups)
+    assert tile.read(open_address(1)) == everything & ~0b1000
 
     tile.reset()
     assert open_flags(tile) == [0] * NUM_PORTS
     tile.clock()
-    assert open_flags(tile) == [0x3F] * NUM_PORTS
-    assert tile.read(limit_address(3)) == RESET_LIMIT
+    assert open_flags(tile) == [everything] * NUM_PORTS
+    assert tile.read(limit_address(3)) == reset_limit(num_groups)
+
+
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_full_bit_at_reset_and_after_each_reset(num_groups):
+    everything = all_open(num_groups)
+    tile = Tile(num_groups)
+    assert open_flags(tile) == [0] * NUM_PORTS
+    tile.clock()
+    assert open_flags(tile) == [everything] * NUM_PORTS
+
+    for _ in range(2):
+        bench = Bench(tile, delay=10_000)
+        bench.settle()
+        fill_receiver(bench)
+        assert tile.read(open_address(0)) == full_bit(num_groups)
+
+        tile.reset()
+        assert open_flags(tile) == [0] * NUM_PORTS
+        tile.clock()
+        assert open_flags(tile) == [everything] * NUM_PORTS
 
 
-def test_open_writes_are_ignored_and_not_counted():
-    bench = held_bench()
-    for number in range(RESET_LIMIT):
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_writes_are_ignored_and_not_counted(num_groups):
+    bench = held_bench(num_groups)
+    for number in range(reset_limit(num_groups)):
         bench.sources[0].offer(0, payload(0, number))
     bench.run(30)
     before = every_register(bench.tile)
-    assert before[open_address(0)] == ALL_OPEN & ~1
+    assert before[open_address(0)] == all_open(num_groups) & ~1
 
     for address in range(open_address(0), ADDRESS_LIMIT):
         for data in (0xFFFF, 0):
@@ -463,8 +552,21 @@ def test_open_writes_are_ignored_and_not_counted():
     assert bench.tile.read(ADDRESS_BAD_WRITE) == 0
 
 
-def start_one_group_limit():
-    tile = Tile()
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_writes_leave_a_full_receiver_full(num_groups):
+    bench = full_receiver(num_groups)
+    before = every_register(bench.tile)
+    assert before[open_address(0)] == full_bit(num_groups)
+
+    for address in range(open_address(0), ADDRESS_LIMIT):
+        for data in (0xFFFF, 0):
+            bench.write(address, data)
+            assert every_register(bench.tile) == before
+    assert bench.tile.read(ADDRESS_BAD_WRITE) == 0
+
+
+def start_one_group_limit(num_groups):
+    tile = Tile(num_groups)
     for _ in range(FIRST_ACCEPTING_EDGE - 1):
         tile.clock()
     tile.clock(write=(limit_address(0), 1))
@@ -472,20 +574,23 @@ def start_one_group_limit():
     return tile
 
 
-def test_open_read_at_a_grant_returns_the_flags_before_it():
-    tile = start_one_group_limit()
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_read_at_a_grant_returns_the_flags_before_it(num_groups):
+    everything = all_open(num_groups)
+    tile = start_one_group_limit(num_groups)
     tile.clock([(0, 0xAA)] + [None] * 9)
     tile.clock()
 
     before = tile.read(open_address(0))
     tile.clock()
     assert tile.switch[0] == (0, 0)
-    assert before == ALL_OPEN
-    assert tile.read(open_address(0)) == ALL_OPEN & ~1
+    assert before == everything
+    assert tile.read(open_address(0)) == everything & ~1
 
 
-def test_open_read_sees_a_credit_two_edges_after_it_is_sampled():
-    tile = start_one_group_limit()
+@pytest.mark.parametrize("num_groups", OPEN_GROUPS)
+def test_open_read_sees_a_credit_two_edges_after_it_is_sampled(num_groups):
+    tile = start_one_group_limit(num_groups)
     tile.clock([(0, 0xAA)] + [None] * 9)
     tile.clock([(0, 0xBB)] + [None] * 9)
     for _ in range(8):
diff --git a/rtl/aldhibah_rtr.sv b/rtl/aldhibah_rtr.sv
index 8f858b5..f66ca49 100644
--- a/rtl/aldhibah_rtr.sv
+++ b/rtl/aldhibah_rtr.sv
@@ -76,6 +76,7 @@ module aldhibah_rtr #(
   logic [NUM_PORTS-1:0] drop_full_event;
   logic [NUM_PORTS-1:0] drop_credit_event;
   logic [NUM_PORTS*NUM_GROUPS-1:0] open_flags;
+  logic [NUM_PORTS-1:0] receiver_full;
 
   // ports
   for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
@@ -139,7 +140,8 @@ module aldhibah_rtr #(
     .switch_valid,
     .switch_group,
     .drop_credit_event,
-    .open_flags
+    .open_flags,
+    .receiver_full
   );
 
   rtr_xbar #(
@@ -176,7 +178,8 @@ module aldhibah_rtr #(
     .drop_group_event,
     .drop_full_event,
     .drop_credit_event,
-    .open_flags
+    .open_flags,
+    .receiver_full
   );
 
 endmodule
diff --git a/rtl/rtr_alloc.sv b/rtl/rtr_alloc.sv
index 203055e..a477e18 100644
--- a/rtl/rtr_alloc.sv
+++ b/rtl/rtr_alloc.sv
@@ -31,7 +31,8 @@ module rtr_alloc #(
   output logic [NUM_PORTS-1:0]                   drop_credit_event,
 
   // the registered flags of the loop, bit o*NUM_GROUPS+g for output o and group g, for the OPEN registers
-  output logic [NUM_PORTS*NUM_GROUPS-1:0]        open_flags
+  output logic [NUM_PORTS*NUM_GROUPS-1:0]        open_flags,
+  output logic [NUM_PORTS-1:0]                   receiver_full
 );
 
   localparam logic [6:0] DOWNSTREAM_ENTRIES = 7'd64;
@@ -187,6 +188,9 @@ module rtr_alloc #(
     logic room_settled;
     logic room_raised;
 
+    // the count never exceeds 64, so its bit 6 alone marks a full receiver
+    assign receiver_full[o] = in_flight[6];
+
     assign in_flight_settled = in_flight - 7'(|returned);
     assign in_flight_raised = in_flight_settled + 7'd1;
     assign room_settled = in_flight_settled < DOWNSTREAM_ENTRIES;
diff --git a/rtl/rtr_csr.sv b/rtl/rtr_csr.sv
index cf6bb98..1089512 100644
--- a/rtl/rtr_csr.sv
+++ b/rtl/rtr_csr.sv
@@ -17,7 +17,8 @@ module rtr_csr #(
   input  logic [NUM_PORTS-1:0] drop_group_event,
   input  logic [NUM_PORTS-1:0] drop_full_event,
   input  logic [NUM_PORTS-1:0] drop_credit_event,
-  input  logic [NUM_PORTS*NUM_GROUPS-1:0] open_flags
+  input  logic [NUM_PORTS*NUM_GROUPS-1:0] open_flags,
+  input  logic [NUM_PORTS-1:0] receiver_full
 );
 
   localparam int NUM_COUNTERS = 3 * NUM_PORTS + 1;
@@ -49,7 +50,7 @@ module rtr_csr #(
   logic [NUM_PORTS-1:0] route_selected;
   logic [3:0] route_value;
   logic [7:0] read_value;
-  logic [NUM_GROUPS-1:0] open_value;
+  logic [NUM_GROUPS:0] open_value;
   logic [15:0] open_high;
   logic [7:0] read_low;
   logic read_info;
@@ -88,9 +89,9 @@ module rtr_csr #(
     end
   end
 
-  // the upper byte is 0xb1 for INFO and 0 otherwise, so one bit carries it; above 8 groups, OPEN's
+  // the upper byte is 0xb2 for INFO and 0 otherwise, so one bit carries it; from 8 groups on, OPEN's
   // bits 8 and up come from registers of their own, which read 0 at INFO
-  assign csr_rdata = {rdata_info, 1'b0, rdata_info, rdata_info, 3'b0, rdata_info, rdata_low} | open_high;
+  assign csr_rdata = {rdata_info, 1'b0, rdata_info, rdata_info, 2'b0, rdata_info, 1'b0, rdata_low} | open_high;
 
   // handshake crossings
   rtr_sync u_request_sync (
@@ -177,13 +178,14 @@ module rtr_csr #(
     end
   end
 
-  // OPEN registers: the allocator's flags of one output as they stand at the access edge
+  // OPEN registers: the allocator's flags and receiver-full bit of one output as they stand at the access edge
   rtr_open_read #(
     .NUM_PORTS(NUM_PORTS),
     .NUM_GROUPS(NUM_GROUPS)
   ) u_open_read (
     .address(held_address),
     .open_flags,
+    .receiver_full,
     .value(open_value)
   );
 
@@ -230,14 +232,14 @@ module rtr_csr #(
     end
   end
 
-  // OPEN's bits 8 and up, for more than 8 groups; held and crossed as read_low is
-  if (NUM_GROUPS > 8) begin : gen_open_high
-    logic [NUM_GROUPS-9:0] read_high;
-    logic [NUM_GROUPS-9:0] rdata_high;
+  // OPEN's bits 8 and up, from 8 groups on; held and crossed as read_low is
+  if (NUM_GROUPS >= 8) begin : gen_open_high
+    logic [NUM_GROUPS-8:0] read_high;
+    logic [NUM_GROUPS-8:0] rdata_high;
 
     always_ff @(posedge clk_core) begin
       if (access) begin
-        read_high <= open_value[NUM_GROUPS-1:8];
+        read_high <= open_value[NUM_GROUPS:8];
       end
     end
 
diff --git a/rtl/rtr_open_read.sv b/rtl/rtr_open_read.sv
index 4fecc23..3ad6e7b 100644
--- a/rtl/rtr_open_read.sv
+++ b/rtl/rtr_open_read.sv
@@ -1,19 +1,21 @@
-// OPEN register read of revision B1: the allocator's registered flags of output o at address 0x01 + o,
-// bit g for group g, and 0 at every other address; combinational, sampled by the core's read-data registers
+// OPEN register read: the allocator's registered flags of output o at address 0x01 + o, bit g for group g
+// and bit NUM_GROUPS for a full receiver, and 0 at every other address; combinational, sampled by the core's
+// read-data registers
 module rtr_open_read #(
   parameter int NUM_PORTS = 10,
   parameter int NUM_GROUPS = 6
 ) (
   input  logic [7:0] address,
   input  logic [NUM_PORTS*NUM_GROUPS-1:0] open_flags,
-  output logic [NUM_GROUPS-1:0] value
+  input  logic [NUM_PORTS-1:0] receiver_full,
+  output logic [NUM_GROUPS:0] value
 );
 
   always_comb begin
     value = '0;
     for (int o = 0; o < NUM_PORTS; o++) begin
       if (address == 8'(1 + o)) begin
-        value |= open_flags[o*NUM_GROUPS +: NUM_GROUPS];
+        value |= {receiver_full[o], open_flags[o*NUM_GROUPS +: NUM_GROUPS]};
       end
     end
   end
diff --git a/tb/aldhibah_rtr_tb.sv b/tb/aldhibah_rtr_tb.sv
index 85961a6..aad86fc 100644
--- a/tb/aldhibah_rtr_tb.sv
+++ b/tb/aldhibah_rtr_tb.sv
@@ -651,6 +651,7 @@ module aldhibah_rtr_tb;
       for (int port = 0; port < ports; port++)
         if (cell_out_valid[port]) receive(port, int'(cell_out_group[4*port +: 4]), cell_out_data[64*port +: 64]);
       model_step(cycle - ALLOCATION_LEAD);
+      if (cycle >= ALLOCATION_LEAD) record_open(cycle - ALLOCATION_LEAD);
 
       for (int port = 0; port < ports; port++) begin
         if (cycle + 1 < accept_edge) continue;
@@ -732,6 +733,18 @@ module aldhibah_rtr_tb;
   int csr_resets = 0;
   int resets_seen_by_port = 0;
 
+  // The access edge of a timed access is a clk_core edge between C0 and C2. csr_window_from and
+  // csr_window_to give the first and last such edge of the last access.
+  longint csr_rise_cycle [3];
+  longint csr_window_from = 0;
+  longint csr_window_to = 0;
+
+  always @(posedge clk_csr) begin
+    csr_rise_cycle[2] <= csr_rise_cycle[1];
+    csr_rise_cycle[1] <= csr_rise_cycle[0];
+    csr_rise_cycle[0] <= cycle;
+  end
+
   // A request raised after a falling edge is taken at the next rising edge (C0), and csr_ack is
   // seen at the fifth falling edge after that (C4). The next request is raised one falling edge
   // after csr_ack is seen low, so that it meets C7. The first access after any reset may wait
@@ -764,6 +777,10 @@ module aldhibah_rtr_tb;
     do begin
       @(negedge clk_csr);
       waited++;
+      if (waited == 3) begin
+        csr_window_from = csr_rise_cycle[2];
+        csr_window_to = csr_rise_cycle[0] - 1;
+      end
       if (!rst_csr_n && !persistent) begin
         csr_req = 1'b0;
         return;
@@ -869,16 +886,45 @@ module aldhibah_rtr_tb;
     if (data !== 16'(value)) fail($sformatf("%s (0x%02h) reads %0d, expected %0d", what, address, data, value));
   endtask
 
-  // OPEN flags from the outstanding counts that the allocation model keeps
+  // OPEN flags from the outstanding counts that the allocation model keeps, and bit G for a full
+  // receiver
+  function automatic int full_flag();
+    return 1 << groups;
+  endfunction
+
   function automatic int expected_open(int output_port);
     int total = 0;
     int flags = 0;
     for (int group = 0; group < groups; group++) total += model_count[output_port][group];
     for (int group = 0; group < groups; group++)
       if (model_count[output_port][group] < limit_value[group] && total < DOWNSTREAM_ENTRIES) flags |= 1 << group;
+    if (total >= DOWNSTREAM_ENTRIES) flags |= full_flag();
     return flags;
   endfunction
 
+  // A read at access edge a returns the flags from the counts after edge a-1. The model's flags
+  // are kept edge by edge, so that a read can be judged while a credit or grant meets its
+  // handshake. Limits are taken as the bench last wrote them, so a limit write must not fall in
+  // the span judged.
+  localparam int OPEN_HISTORY = 64;
+  int open_history [PORTS][OPEN_HISTORY];
+  longint open_history_edge [OPEN_HISTORY];
+
+  function automatic void record_open(longint allocation);
+    int slot = int'(allocation % OPEN_HISTORY);
+    for (int port = 0; port < ports; port++) open_history[port][slot] = expected_open(port);
+    open_history_edge[slot] = allocation;
+  endfunction
+
+  // the flags a read at access edge a returns, or -1 once the model has not kept them
+  function automatic int open_at_access(int output_port, longint access_edge);
+    int slot;
+    if (access_edge < 1) return -1;
+    slot = int'((access_edge - 1) % OPEN_HISTORY);
+    if (open_history_edge[slot] != access_edge - 1) return -1;
+    return open_history[output_port][slot];
+  endfunction
+
   // An OPEN read is judged only on a still tile: no cell on cell_out and no credit on credit_in from
   // STILL_SPAN edges before the request until the model has followed the access edge. Counts and
   // flags then cannot change between the last motion and the read.
@@ -925,6 +971,41 @@ module aldhibah_rtr_tb;
     check_open(output_port, wanted, what, asked, write, data, completed);
   endtask
 
+  // An OPEN read that a credit or a grant may meet is judged against the model's flags at each
+  // clk_core edge between C0 and C2 of its handshake, one of which is its access edge. first and
+  // last give the flags at the two ends of that span.
+  task automatic judge_open_window(input int output_port, input logic [15:0] data, input bit completed,
+                                   input string what, output int first, output int last);
+    longint from = csr_window_from;
+    longint to = csr_window_to;
+    int flags;
+    bit matched = 1'b0;
+    string seen = "";
+    wait_cycles(ALLOCATION_LEAD + 2);
+    first = open_at_access(output_port, from);
+    last = open_at_access(output_port, to);
+    if (!completed) begin
+      fail($sformatf("read of OPEN[%0d] %s did not complete", output_port, what));
+      return;
+    end
+    if (to < from) begin
+      fail($sformatf("read of OPEN[%0d] %s has no access edge between C0 and C2", output_port, what));
+      return;
+    end
+    for (longint edge_index = from; edge_index <= to; edge_index++) begin
+      flags = open_at_access(output_port, edge_index);
+      if (flags < 0) begin
+        fail($sformatf("read of OPEN[%0d] %s: the model kept no flags for access edge %0d", output_port, what, edge_index));
+        return;
+      end
+      seen = {seen, $sformatf(" %0d:%04h", edge_index, flags)};
+      if (data === 16'(flags)) matched = 1'b1;
+    end
+    if (!matched)
+      fail($sformatf("read of OPEN[%0d] (0x%02h) %s returns %04h, the flags of no access edge from C0 to C2 (edge:flags%s)",
+                     output_port, addr_open(output_port), what, data, seen));
+  endtask
+
   // one access in the background, while the test drives resets around it
   int background_ticket = 0;
   logic [15:0] background_data = '0;
@@ -1101,6 +1182,26 @@ module aldhibah_rtr_tb;
     wait_cycles(12);
   endtask
 
+  // An output's receiver is held full by 64 cells of group 0, with LIMIT[0] raised to 64, from
+  // the first input routed to it.
+  task automatic fill_receiver(int output_port, string what);
+    int source = -1;
+    int waited = 0;
+    for (int port = ports - 1; port >= 0; port--) if (route_new[port][0] == output_port) source = port;
+    if (source < 0) begin
+      fail($sformatf("no input sends group 0 to output %0d", output_port));
+      return;
+    end
+    write_limit(0, DOWNSTREAM_ENTRIES);
+    hold[output_port] = 1'b1;
+    for (int count = 0; count < DOWNSTREAM_ENTRIES; count++) send_cell(source, 0, cycle + 1);
+    while (held_total[output_port] < DOWNSTREAM_ENTRIES && waited < 600) begin
+      wait_cycles(1);
+      waited++;
+    end
+    expect_open(output_port, full_flag(), $sformatf("with the receiver full %s", what));
+  endtask
+
   // resets
   task automatic release_core_reset();
     @(negedge clk_core);
diff --git a/tb/aldhibah_rtr_tb_pkg.sv b/tb/aldhibah_rtr_tb_pkg.sv
index 362d4ef..2d61109 100644
--- a/tb/aldhibah_rtr_tb_pkg.sv
+++ b/tb/aldhibah_rtr_tb_pkg.sv
@@ -21,7 +21,7 @@ package aldhibah_rtr_tb_pkg;
   // register map
   localparam logic [7:0] ADDR_INFO = 8'h00;
   localparam logic [7:0] ADDR_BAD_WRITE = 8'hF0;
-  localparam logic [7:0] INFO_ID = 8'hB1;
+  localparam logic [7:0] INFO_ID = 8'hB2;
 
   function automatic logic [7:0] addr_open(int port);
     return 8'(8'h01 + port);
diff --git a/tb/aldhibah_rtr_tests.svh b/tb/aldhibah_rtr_tests.svh
index 1e29820..06af507 100644
--- a/tb/aldhibah_rtr_tests.svh
+++ b/tb/aldhibah_rtr_tests.svh
@@ -353,6 +353,12 @@
   task automatic test_reconfig();
     int raised;
     int waited;
+    int ticket;
+    int first;
+    int last;
+    int returned_group;
+    longint sampled;
+    int straddled [2][2];
 
     for (int port = 0; port < ports; port++) begin
       stream(port, all_groups(), 720);
@@ -395,7 +401,8 @@
       if (held_total[port] != groups * reset_limit)
         fail($sformatf("output %0d holds %0d cells with every group at its limit, expected %0d",
                        port, held_total[port], groups * reset_limit));
-    for (int port = 0; port < ports; port++) expect_open(port, 0, "with every group at its limit");
+    for (int port = 0; port < ports; port++)
+      expect_open(port, groups * reset_limit < DOWNSTREAM_ENTRIES ? 0 : full_flag(), "with every group at its limit");
     raised = DOWNSTREAM_ENTRIES - (groups - 2) * reset_limit + 3;
     if (raised > DOWNSTREAM_ENTRIES) raised = DOWNSTREAM_ENTRIES;
     write_limit(1, 1);
@@ -409,7 +416,7 @@
       if (total_peak[port] != DOWNSTREAM_ENTRIES)
         fail($sformatf("output %0d reached %0d outstanding cells with limits summing past %0d",
                        port, total_peak[port], DOWNSTREAM_ENTRIES));
-    for (int port = 0; port < ports; port++) expect_open(port, 0, "with the receiver full");
+    for (int port = 0; port < ports; port++) expect_open(port, full_flag(), "with the receiver full");
     drain();
     write_limit(0, reset_limit);
     write_limit(1, reset_limit);
@@ -428,7 +435,7 @@
       wait_cycles(20);
       if (held_peak[3][2] != limit)
         fail($sformatf("group 2 at limit %0d reached %0d cells on output 3", limit, held_peak[3][2]));
-      expect_open(3, limit < DOWNSTREAM_ENTRIES ? int'(all_groups()) & ~4 : 0,
+      expect_open(3, limit < DOWNSTREAM_ENTRIES ? int'(all_groups()) & ~4 : full_flag(),
                   $sformatf("with %0d cells of group 2 held at its limit", limit));
       drain();
     end
@@ -464,6 +471,68 @@
     expect_open(4, int'(all_groups()), "after one credit of a full group returned");
     drain();
 
+    // one receiver held full below its group limits, beside outputs that are not
+    write_limit(0, 40);
+    write_limit(1, 40);
+    hold[3] = 1'b1;
+    for (int count = 0; count < DOWNSTREAM_ENTRIES; count++) send_cell(3, count % 2, cycle + 1);
+    waited = 0;
+    while (held_total[3] < DOWNSTREAM_ENTRIES && waited < 400) begin
+      wait_cycles(1);
+      waited++;
+    end
+    expect_open(3, full_flag(), "with 64 cells held below the limits of groups 0 and 1");
+    expect_open(3, full_flag(), "after a write with the receiver full", 1'b1);
+    for (int port = 0; port < ports; port++)
+      if (port != 3) expect_open(port, int'(all_groups()), "beside the full receiver of output 3");
+    csr_expect(ADDR_BAD_WRITE, saturated(expected_bad_write), "BAD_WRITE after writes to OPEN");
+
+    // A credit, then a cell to refill the receiver, is placed at each edge of a read's handshake
+    // in turn. Each read must return the flags of one access edge, before the change or after it.
+    straddled = '{'{0, 0}, '{0, 0}};
+    for (int offset = 1; offset <= 20; offset++) begin
+      wait_still();
+      ticket = csr_submit(1'b0, addr_open(3), 16'(random64()), 1'b0);
+      wait (csr_req);
+      returned_group = pending_credits[4'(3)][0].group;
+      release_at[3] = cycle + offset;
+      wait (csr_finished >= ticket);
+      judge_open_window(3, csr_results[ticket], csr_outcomes[ticket],
+                        $sformatf("with a credit sampled at edge %0d", release_at[3]), first, last);
+      if (first == full_flag() && last == int'(all_groups())) begin
+        if (csr_results[ticket] === 16'(first)) straddled[0][0]++;
+        if (csr_results[ticket] === 16'(last)) straddled[0][1]++;
+      end
+
+      wait_still();
+      ticket = csr_submit(1'b0, addr_open(3), 16'(random64()), 1'b0);
+      wait (csr_req);
+      sampled = cycle + offset;
+      send_cell(3, returned_group, sampled);
+      wait (csr_finished >= ticket);
+      judge_open_window(3, csr_results[ticket], csr_outcomes[ticket],
+                        $sformatf("with a cell of group %0d sampled at edge %0d", returned_group, sampled), first, last);
+      if (first == int'(all_groups()) && last == full_flag()) begin
+        if (csr_results[ticket] === 16'(first)) straddled[1][0]++;
+        if (csr_results[ticket] === 16'(last)) straddled[1][1]++;
+      end
+    end
+    $display("OPEN[3] reads meeting a change between C0 and C2: a credit %0d before and %0d after, a cell %0d before and %0d after",
+             straddled[0][0], straddled[0][1], straddled[1][0], straddled[1][1]);
+    if (straddled[0][0] + straddled[0][1] == 0 || straddled[1][0] + straddled[1][1] == 0)
+      fail("no OPEN[3] read met a credit, or no read met a grant, between C0 and C2");
+    if (held_total[3] != DOWNSTREAM_ENTRIES)
+      fail($sformatf("output 3 holds %0d cells after the refills, expected %0d", held_total[3], DOWNSTREAM_ENTRIES));
+
+    // limits of 0 close every group with fewer than 64 cells held
+    release_at[3] = cycle + 2;
+    wait_cycles(4);
+    for (int group = 0; group < groups; group++) write_limit(group, 0);
+    for (int port = 0; port < ports; port++)
+      expect_open(port, 0, port == 3 ? "with 63 cells held and every LIMIT at 0" : "with every LIMIT at 0");
+    for (int group = 0; group < groups; group++) write_limit(group, reset_limit);
+    drain();
+
     for (int group = 0; group < groups; group++) csr_expect(addr_limit(group), limit_value[group], $sformatf("LIMIT[%0d]", group));
     for (int port = 0; port < ports; port += 3)
       for (int group = 0; group < groups; group += 2)
@@ -522,8 +591,10 @@
 
     // Accesses made during the reset wait for its end, while cells and credits offered in the
     // reset are not taken. Traffic stops for the reset, so that the OPEN read sees the flags
-    // of a tile with nothing outstanding wherever its access edge falls.
+    // of a tile with nothing outstanding wherever its access edge falls. Output 7 enters the
+    // reset with its receiver full.
     stop_traffic();
+    fill_receiver(7, "before a core reset");
     assert_core_reset();
     wait_cycles(1);
     reset_noise = 1'b1;
@@ -537,6 +608,7 @@
     @(posedge clk_csr);
     release_core_reset();
     released = cycle;
+    hold[7] = 1'b0;
     wait (csr_finished >= open_ticket);
     if (csr_ack_edge <= released)
       fail($sformatf("OPEN[7] read acknowledged at edge %0d, before the core reset ended at %0d", csr_ack_edge, released));
@@ -551,10 +623,12 @@
     for (int port = 0; port < ports; port++) stream(port, all_groups(), 600);
     wait_cycles(200);
 
-    // an access in the first clk_csr cycle after the reset, with a limit of 0 before it
+    // an access in the first clk_csr cycle after the reset, with a limit of 0 and a full receiver
+    // before it
     drain();
     write_limit(3, 0);
     expect_open(0, int'(all_groups()) & ~8, "with LIMIT[3] at 0 before a core reset");
+    fill_receiver(9, "before a core reset");
     assert_core_reset();
     wait_cycles(1);
     reset_noise = 1'b1;
@@ -562,6 +636,7 @@
     reset_noise = 1'b0;
     @(posedge clk_csr);
     release_core_reset();
+    hold[9] = 1'b0;
     csr_read(addr_open(9), data);
     if (data !== 16'(all_groups()))
       fail($sformatf("OPEN[9] at the first access after a core reset reads %04h, expected %04h", data, 16'(all_groups())));
@@ -717,6 +792,17 @@
     check_open(2, int'(all_groups()) & ~1 & ~8, "at the first access after a clk_csr reset", asked, 1'b0, data, first_completed);
     write_limit(3, reset_limit);
     drain();
+
+    // and with the receiver full
+    fill_receiver(2, "before a clk_csr reset");
+    wait_still();
+    asked = cycle;
+    pulse_csr_reset(2);
+    csr_access(1'b0, addr_open(2), 16'(random64()), data, first_completed, 1'b1);
+    check_open(2, full_flag(), "with the receiver full at the first access after a clk_csr reset", asked, 1'b0, data,
+               first_completed);
+    write_limit(0, reset_limit);
+    drain();
     check_counters("after the clk_csr resets");
   endtask
 
@@ -790,13 +876,13 @@
       vector_writes[line] = '0;
       vector_reads[line] = '0;
     end
-    $readmemh("build/b1/tests/cases/vectors_stim.hex", vector_stimulus);
-    $readmemh("build/b1/tests/cases/vectors_expect.hex", vector_expected);
-    $readmemh("build/b1/tests/cases/vectors_csr.hex", vector_writes);
-    $readmemh("build/b1/tests/cases/vectors_final.hex", vector_reads);
+    $readmemh("build/b2/tests/cases/vectors_stim.hex", vector_stimulus);
+    $readmemh("build/b2/tests/cases/vectors_expect.hex", vector_expected);
+    $readmemh("build/b2/tests/cases/vectors_csr.hex", vector_writes);
+    $readmemh("build/b2/tests/cases/vectors_final.hex", vector_reads);
     while (replay_lines < VECTOR_LINES && vector_stimulus[replay_lines][11] && vector_expected[replay_lines][11]) replay_lines++;
     if (replay_lines == 0 || !vector_reads[0][24]) begin
-      fail("no vectors found in build/b1/tests/cases");
+      fail("no vectors found in build/b2/tests/cases");
       return;
     end
     vector_groups = int'(vector_reads[0][3:0]);
diff --git a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
index bd44ddc..e0efcf3 100755
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -25,7 +25,7 @@ from aldhibah_model import (  # noqa: E402
 )
 
 # the revision's copy of the generator, as named in the file headers
-SCRIPT = "build/b1/tests/cases/gen_vectors.py"
+SCRIPT = "build/b2/tests/cases/gen_vectors.py"
 SEED = 1
 GROUPS = NUM_GROUPS
 EDGES = 2000
