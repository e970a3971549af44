diff --git a/model/aldhibah_model.py b/model/aldhibah_model.py
index 1dc86c3..b48c044 100644
--- a/model/aldhibah_model.py
+++ b/model/aldhibah_model.py
@@ -7,9 +7,10 @@ DOWNSTREAM_ENTRIES = 64
 LIMIT_MAX = 64
 COUNTER_MAX = 255
 FIRST_ACCEPTING_EDGE = 5
-INFO_ID = 0xA0
+INFO_ID = 0xB1
 
 ADDRESS_INFO = 0x00
+ADDRESS_OPEN = 0x01
 ADDRESS_LIMIT = 0x10
 ADDRESS_ROUTE = 0x20
 ADDRESS_DROP_GROUP = 0xC0
@@ -30,6 +31,10 @@ def reset_route(port, group):
     return (port + group) % NUM_PORTS
 
 
+def open_address(output):
+    return ADDRESS_OPEN + output
+
+
 def limit_address(group):
     return ADDRESS_LIMIT + group
 
@@ -188,7 +193,6 @@ class Tile:
 
         self.route = [[reset_route(i, g) for g in range(ng)] for i in range(NUM_PORTS)]
         self.limit = [reset_limit(ng)] * ng
-        self.limit_compared = list(self.limit)
         self.drop_group = [0] * NUM_PORTS
         self.drop_full = [0] * NUM_PORTS
         self.drop_credit = [0] * NUM_PORTS
@@ -200,6 +204,7 @@ class Tile:
         self.occupancy = [[0] * ng for _ in range(NUM_PORTS)]
         self.outstanding = [[0] * ng for _ in range(NUM_PORTS)]
         self.total = [0] * NUM_PORTS
+        self.open = [[False] * ng for _ in range(NUM_PORTS)]
 
         # pipeline registers
         self.input_register = [None] * NUM_PORTS
@@ -262,9 +267,7 @@ class Tile:
                 continue
             for g in range(ng):
                 o = self.route[i][g]
-                if (self.occupancy[i][g] > 0
-                        and self.outstanding[o][g] < self.limit_compared[g]
-                        and self.total[o] < DOWNSTREAM_ENTRIES):
+                if self.occupancy[i][g] > 0 and self.open[o][g]:
                     eligible[i][o].add(g)
         accepted = self.allocator.allocate(eligible)
 
@@ -310,9 +313,11 @@ class Tile:
         if accepting and cells is not None:
             input_register = [None if c is None else (self._group(c[0]), c[1] & (2**64 - 1)) for c in cells]
 
-        # the limit comparison is registered, so a limit write first binds
-        # the grant two edges later
-        self.limit_compared = list(self.limit)
+        # the open flags compare the counts after this edge with the limits
+        # before its write, so a limit write first binds the grant two edges
+        # later and first shows in an OPEN read two edges later
+        self.open = [[self.outstanding[o][g] < self.limit[g] and self.total[o] < DOWNSTREAM_ENTRIES
+                      for g in range(ng)] for o in range(NUM_PORTS)]
 
         # error counters take an event one edge after the drop; a clearing
         # write at that edge wins and the event is lost
@@ -387,9 +392,13 @@ class Tile:
         return None
 
     def read(self, address):
+        """What a read returns whose access edge is the next call of clock()."""
         ng = self.num_groups
         if address == ADDRESS_INFO:
             return (INFO_ID << 8) | ng
+        if ADDRESS_OPEN <= address < ADDRESS_OPEN + NUM_PORTS:
+            flags = self.open[address - ADDRESS_OPEN]
+            return sum(1 << g for g in range(ng) if flags[g])
         if ADDRESS_LIMIT <= address < ADDRESS_LIMIT + ng:
             return self.limit[address - ADDRESS_LIMIT]
         if ADDRESS_ROUTE <= address < ADDRESS_ROUTE + 16 * NUM_PORTS and (address & 0xF) < ng:
diff --git a/model/test_aldhibah_model.py b/model/test_aldhibah_model.py
index 7934d4c..aa657a3 100644
--- a/model/test_aldhibah_model.py
+++ b/model/test_aldhibah_model.py
@@ -10,6 +10,7 @@ from aldhibah_model import (
     ADDRESS_DROP_FULL,
     ADDRESS_DROP_GROUP,
     ADDRESS_INFO,
+    ADDRESS_LIMIT,
     COUNTER_MAX,
     FIRST_ACCEPTING_EDGE,
     NUM_GROUPS,
@@ -21,6 +22,7 @@ from aldhibah_model import (
     Source,
     Tile,
     limit_address,
+    open_address,
     reset_limit,
     route_address,
 )
@@ -282,8 +284,8 @@ def test_bad_credits_are_dropped_and_counters_stay_at_zero():
 
 def test_register_writes_and_counters():
     tile = Tile(num_groups=8)
-    assert tile.read(ADDRESS_INFO) == 0xA008
-    assert Tile(num_groups=11).read(ADDRESS_INFO) == 0xA00B
+    assert tile.read(ADDRESS_INFO) == 0xB108
+    assert Tile(num_groups=11).read(ADDRESS_INFO) == 0xB10B
 
     tile.clock(write=(route_address(4, 3), 10))
     tile.clock(write=(limit_address(2), 65))
@@ -353,6 +355,156 @@ def test_limit_change_keeps_downstream_within_its_buffer():
     assert bench.tile.outstanding[0][0] == 8
 
 
+# open flags
+
+
+ALL_OPEN = (1 << NUM_GROUPS) - 1
+
+
+def open_flags(tile):
+    return [tile.read(open_address(o)) for o in range(NUM_PORTS)]
+
+
+def every_register(tile):
+    return [tile.read(address) for address in range(256)]
+
+
+def held_bench():
+    bench = Bench(Tile(), delay=10_000)
+    bench.settle()
+    return bench
+
+
+def full_receiver():
+    bench = held_bench()
+    for group in range(NUM_GROUPS):
+        bench.write(route_address(0, group), 0)
+        bench.write(limit_address(group), 16)
+    for number in range(16 * NUM_GROUPS):
+        bench.sources[0].offer(number % NUM_GROUPS, payload(0, number))
+    bench.run(200)
+    return bench
+
+
+def test_open_on_idle_outputs_at_reset_limits():
+    tile = Tile()
+    tile.clock()
+    assert open_flags(tile) == [0x3F] * NUM_PORTS
+    assert all(tile.read(address) == 0 for address in range(open_address(NUM_PORTS), ADDRESS_LIMIT))
+
+    wide = Tile(num_groups=11)
+    wide.clock()
+    assert open_flags(wide) == [0x7FF] * NUM_PORTS
+
+
+def test_open_clears_a_group_whose_credits_are_held():
+    bench = held_bench()
+    for number in range(RESET_LIMIT + 4):
+        bench.sources[0].offer(0, payload(0, number))
+    bench.run(40)
+    assert bench.tile.outstanding[0][0] == RESET_LIMIT
+    assert open_flags(bench.tile) == [ALL_OPEN & ~1] + [ALL_OPEN] * (NUM_PORTS - 1)
+
+
+def test_open_after_a_limit_is_lowered():
+    bench = held_bench()
+    for number in range(6):
+        bench.sources[0].offer(1, payload(0, number))
+    bench.run(30)
+    assert bench.tile.outstanding[1][1] == 6
+    assert open_flags(bench.tile) == [ALL_OPEN] * NUM_PORTS
+
+    # a write at access edge k shows from a read at edge k+2
+    bench.write(limit_address(1), 4)
+    assert open_flags(bench.tile) == [ALL_OPEN] * NUM_PORTS
+    bench.step()
+    assert open_flags(bench.tile) == [ALL_OPEN] + [ALL_OPEN & ~0b10] + [ALL_OPEN] * (NUM_PORTS - 2)
+
+    bench.write(limit_address(2), 0)
+    bench.step()
+    assert open_flags(bench.tile) == [ALL_OPEN & ~0b100] + [ALL_OPEN & ~0b110] + [ALL_OPEN & ~0b100] * (NUM_PORTS - 2)
+
+
+def test_open_clears_every_group_of_a_full_receiver():
+    bench = full_receiver()
+    assert bench.tile.total[0] == 64
+    assert all(count < 16 for count in bench.tile.outstanding[0])
+    assert open_flags(bench.tile) == [0] + [ALL_OPEN] * (NUM_PORTS - 1)
+
+
+def test_open_after_a_core_reset():
+    bench = full_receiver()
+    bench.write(limit_address(3), 0)
+    bench.step()
+    tile = bench.tile
+    assert tile.read(open_address(1)) == ALL_OPEN & ~0b1000
+
+    tile.reset()
+    assert open_flags(tile) == [0] * NUM_PORTS
+    tile.clock()
+    assert open_flags(tile) == [0x3F] * NUM_PORTS
+    assert tile.read(limit_address(3)) == RESET_LIMIT
+
+
+def test_open_writes_are_ignored_and_not_counted():
+    bench = held_bench()
+    for number in range(RESET_LIMIT):
+        bench.sources[0].offer(0, payload(0, number))
+    bench.run(30)
+    before = every_register(bench.tile)
+    assert before[open_address(0)] == ALL_OPEN & ~1
+
+    for address in range(open_address(0), ADDRESS_LIMIT):
+        for data in (0xFFFF, 0):
+            bench.write(address, data)
+            assert every_register(bench.tile) == before
+    bench.run(2)
+    assert every_register(bench.tile) == before
+    assert bench.tile.read(ADDRESS_BAD_WRITE) == 0
+
+
+def start_one_group_limit():
+    tile = Tile()
+    for _ in range(FIRST_ACCEPTING_EDGE - 1):
+        tile.clock()
+    tile.clock(write=(limit_address(0), 1))
+    tile.clock()
+    return tile
+
+
+def test_open_read_at_a_grant_returns_the_flags_before_it():
+    tile = start_one_group_limit()
+    tile.clock([(0, 0xAA)] + [None] * 9)
+    tile.clock()
+
+    before = tile.read(open_address(0))
+    tile.clock()
+    assert tile.switch[0] == (0, 0)
+    assert before == ALL_OPEN
+    assert tile.read(open_address(0)) == ALL_OPEN & ~1
+
+
+def test_open_read_sees_a_credit_two_edges_after_it_is_sampled():
+    tile = start_one_group_limit()
+    tile.clock([(0, 0xAA)] + [None] * 9)
+    tile.clock([(0, 0xBB)] + [None] * 9)
+    for _ in range(8):
+        tile.clock()
+    assert tile.outstanding[0][0] == 1
+    assert tile.occupancy[0][0] == 1
+
+    # credit sampled at edge n, count lowered at n+1, second cell granted at n+2
+    reads = []
+    grants = []
+    tile.clock(credits=[0] + [None] * 9)
+    for _ in range(3):
+        reads.append(tile.read(open_address(0)) & 1)
+        tile.clock()
+        grants.append(tile.switch[0])
+    assert reads == [0, 1, 0]
+    assert grants == [None, (0, 0), None]
+
+
 # random traffic
 
 
diff --git a/rtl/aldhibah_rtr.sv b/rtl/aldhibah_rtr.sv
index db86b34..8f858b5 100644
--- a/rtl/aldhibah_rtr.sv
+++ b/rtl/aldhibah_rtr.sv
@@ -75,6 +75,7 @@ module aldhibah_rtr #(
   logic [NUM_PORTS-1:0] drop_group_event;
   logic [NUM_PORTS-1:0] drop_full_event;
   logic [NUM_PORTS-1:0] drop_credit_event;
+  logic [NUM_PORTS*NUM_GROUPS-1:0] open_flags;
 
   // ports
   for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
@@ -137,7 +138,8 @@ module aldhibah_rtr #(
     .switch_select,
     .switch_valid,
     .switch_group,
-    .drop_credit_event
+    .drop_credit_event,
+    .open_flags
   );
 
   rtr_xbar #(
@@ -173,7 +175,8 @@ module aldhibah_rtr #(
     .credit_limit,
     .drop_group_event,
     .drop_full_event,
-    .drop_credit_event
+    .drop_credit_event,
+    .open_flags
   );
 
 endmodule
diff --git a/rtl/rtr_alloc.sv b/rtl/rtr_alloc.sv
index 075e838..203055e 100644
--- a/rtl/rtr_alloc.sv
+++ b/rtl/rtr_alloc.sv
@@ -28,7 +28,10 @@ module rtr_alloc #(
   output logic [NUM_PORTS-1:0]                   switch_valid,
   output logic [NUM_PORTS*GROUP_BITS-1:0]        switch_group,
 
-  output logic [NUM_PORTS-1:0]                   drop_credit_event
+  output logic [NUM_PORTS-1:0]                   drop_credit_event,
+
+  // the registered flags of the loop, bit o*NUM_GROUPS+g for output o and group g, for the OPEN registers
+  output logic [NUM_PORTS*NUM_GROUPS-1:0]        open_flags
 );
 
   localparam logic [6:0] DOWNSTREAM_ENTRIES = 7'd64;
@@ -55,6 +58,8 @@ module rtr_alloc #(
   logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] ready;
   logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] open;
 
+  assign open_flags = open;
+
   // loop
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_GROUPS-1:0] eligible;
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_GROUPS-1:0] pick;
diff --git a/rtl/rtr_csr.sv b/rtl/rtr_csr.sv
index 5c77b74..cf6bb98 100644
--- a/rtl/rtr_csr.sv
+++ b/rtl/rtr_csr.sv
@@ -16,7 +16,8 @@ module rtr_csr #(
   output logic [NUM_GROUPS*7-1:0] credit_limit,
   input  logic [NUM_PORTS-1:0] drop_group_event,
   input  logic [NUM_PORTS-1:0] drop_full_event,
-  input  logic [NUM_PORTS-1:0] drop_credit_event
+  input  logic [NUM_PORTS-1:0] drop_credit_event,
+  input  logic [NUM_PORTS*NUM_GROUPS-1:0] open_flags
 );
 
   localparam int NUM_COUNTERS = 3 * NUM_PORTS + 1;
@@ -48,6 +49,8 @@ module rtr_csr #(
   logic [NUM_PORTS-1:0] route_selected;
   logic [3:0] route_value;
   logic [7:0] read_value;
+  logic [NUM_GROUPS-1:0] open_value;
+  logic [15:0] open_high;
   logic [7:0] read_low;
   logic read_info;
   logic [7:0] rdata_low;
@@ -85,8 +88,9 @@ module rtr_csr #(
     end
   end
 
-  // the upper byte is 0xa0 for INFO and 0 otherwise, so one bit carries it
-  assign csr_rdata = {rdata_info, 1'b0, rdata_info, 5'b0, rdata_low};
+  // the upper byte is 0xb1 for INFO and 0 otherwise, so one bit carries it; above 8 groups, OPEN's
+  // bits 8 and up come from registers of their own, which read 0 at INFO
+  assign csr_rdata = {rdata_info, 1'b0, rdata_info, rdata_info, 3'b0, rdata_info, rdata_low} | open_high;
 
   // handshake crossings
   rtr_sync u_request_sync (
@@ -173,6 +177,16 @@ module rtr_csr #(
     end
   end
 
+  // OPEN registers: the allocator's flags of one output as they stand at the access edge
+  rtr_open_read #(
+    .NUM_PORTS(NUM_PORTS),
+    .NUM_GROUPS(NUM_GROUPS)
+  ) u_open_read (
+    .address(held_address),
+    .open_flags,
+    .value(open_value)
+  );
+
   // read multiplexer
   always_comb begin
     route_selected = '0;
@@ -192,7 +206,7 @@ module rtr_csr #(
   end
 
   always_comb begin
-    read_value = {4'd0, route_value};
+    read_value = {4'd0, route_value} | 8'(open_value);
     if (info_hit) begin
       read_value |= 8'(NUM_GROUPS);
     end
@@ -216,4 +230,26 @@ module rtr_csr #(
     end
   end
 
+  // OPEN's bits 8 and up, for more than 8 groups; held and crossed as read_low is
+  if (NUM_GROUPS > 8) begin : gen_open_high
+    logic [NUM_GROUPS-9:0] read_high;
+    logic [NUM_GROUPS-9:0] rdata_high;
+
+    always_ff @(posedge clk_core) begin
+      if (access) begin
+        read_high <= open_value[NUM_GROUPS-1:8];
+      end
+    end
+
+    always_ff @(posedge clk_csr) begin
+      if (ack_returned) begin
+        rdata_high <= read_high;
+      end
+    end
+
+    assign open_high = 16'({rdata_high, 8'd0});
+  end else begin : gen_no_open_high
+    assign open_high = '0;
+  end
+
 endmodule
diff --git a/rtl/rtr_open_read.sv b/rtl/rtr_open_read.sv
new file mode 100644
index 0000000..4fecc23
--- /dev/null
+++ b/rtl/rtr_open_read.sv
@@ -0,0 +1,21 @@
+// OPEN register read of revision B1: the allocator's registered flags of output o at address 0x01 + o,
+// bit g for group g, and 0 at every other address; combinational, sampled by the core's read-data registers
+module rtr_open_read #(
+  parameter int NUM_PORTS = 10,
+  parameter int NUM_GROUPS = 6
+) (
+  input  logic [7:0] address,
+  input  logic [NUM_PORTS*NUM_GROUPS-1:0] open_flags,
+  output logic [NUM_GROUPS-1:0] value
+);
+
+  always_comb begin
+    value = '0;
+    for (int o = 0; o < NUM_PORTS; o++) begin
+      if (address == 8'(1 + o)) begin
+        value |= open_flags[o*NUM_GROUPS +: NUM_GROUPS];
+      end
+    end
+  end
+
+endmodule
diff --git a/tb/aldhibah_rtr_tb.sv b/tb/aldhibah_rtr_tb.sv
index fb99462..85961a6 100644
--- a/tb/aldhibah_rtr_tb.sv
+++ b/tb/aldhibah_rtr_tb.sv
@@ -869,6 +869,62 @@ module aldhibah_rtr_tb;
     if (data !== 16'(value)) fail($sformatf("%s (0x%02h) reads %0d, expected %0d", what, address, data, value));
   endtask
 
+  // OPEN flags from the outstanding counts that the allocation model keeps
+  function automatic int expected_open(int output_port);
+    int total = 0;
+    int flags = 0;
+    for (int group = 0; group < groups; group++) total += model_count[output_port][group];
+    for (int group = 0; group < groups; group++)
+      if (model_count[output_port][group] < limit_value[group] && total < DOWNSTREAM_ENTRIES) flags |= 1 << group;
+    return flags;
+  endfunction
+
+  // An OPEN read is judged only on a still tile: no cell on cell_out and no credit on credit_in from
+  // STILL_SPAN edges before the request until the model has followed the access edge. Counts and
+  // flags then cannot change between the last motion and the read.
+  localparam int STILL_SPAN = 8;
+  longint last_motion = 0;
+
+  always @(posedge clk_core) if (cell_out_valid != '0 || credit_in_valid != '0) last_motion <= cycle;
+
+  task automatic wait_still();
+    int waited = 0;
+    while (cycle - last_motion <= STILL_SPAN && waited < 2000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (cycle - last_motion <= STILL_SPAN) fail("cells or credits still moving before an OPEN access");
+  endtask
+
+  task automatic check_open(int output_port, int wanted, string what, longint asked, bit write, logic [15:0] data,
+                            bit completed);
+    int flags;
+    string kind = "read";
+    if (write) kind = "write";
+    wait_cycles(ALLOCATION_LEAD + 2);
+    flags = expected_open(output_port);
+    if (!completed)
+      fail($sformatf("%s of OPEN[%0d] %s did not complete", kind, output_port, what));
+    else if (last_motion >= asked - STILL_SPAN)
+      fail($sformatf("cells or credits moved around the access to OPEN[%0d] %s", output_port, what));
+    else if (flags != wanted)
+      fail($sformatf("OPEN[%0d] %s: the counts give flags %04h where the test set up %04h", output_port, what, flags, wanted));
+    else if (data !== 16'(flags))
+      fail($sformatf("%s of OPEN[%0d] (0x%02h) %s returns %04h, expected %04h", kind, output_port,
+                     addr_open(output_port), what, data, flags));
+  endtask
+
+  // a write to OPEN is ignored and returns the flags, as a read does
+  task automatic expect_open(int output_port, int wanted, string what, bit write = 1'b0);
+    logic [15:0] data;
+    bit completed;
+    longint asked;
+    wait_still();
+    asked = cycle;
+    csr_access(write, addr_open(output_port), 16'(random64()), data, completed);
+    check_open(output_port, wanted, what, asked, write, data, completed);
+  endtask
+
   // one access in the background, while the test drives resets around it
   int background_ticket = 0;
   logic [15:0] background_data = '0;
@@ -1086,7 +1142,7 @@ module aldhibah_rtr_tb;
 
     csr_read(ADDR_INFO, info);
     if (info[15:8] != INFO_ID || info[7:4] != 4'd0)
-      fail($sformatf("INFO reads %04h, expected A0 in [15:8] and 0 in [7:4]", info));
+      fail($sformatf("INFO reads %04h, expected %02h in [15:8] and 0 in [7:4]", info, INFO_ID));
     groups = int'(info[3:0]);
     if (groups < 6 || groups > 12) begin
       fail($sformatf("INFO gives %0d groups, outside 6 to 12", groups));
diff --git a/tb/aldhibah_rtr_tb_pkg.sv b/tb/aldhibah_rtr_tb_pkg.sv
index 05cbd9d..362d4ef 100644
--- a/tb/aldhibah_rtr_tb_pkg.sv
+++ b/tb/aldhibah_rtr_tb_pkg.sv
@@ -21,7 +21,11 @@ package aldhibah_rtr_tb_pkg;
   // register map
   localparam logic [7:0] ADDR_INFO = 8'h00;
   localparam logic [7:0] ADDR_BAD_WRITE = 8'hF0;
-  localparam logic [7:0] INFO_ID = 8'hA0;
+  localparam logic [7:0] INFO_ID = 8'hB1;
+
+  function automatic logic [7:0] addr_open(int port);
+    return 8'(8'h01 + port);
+  endfunction
 
   function automatic logic [7:0] addr_limit(int group);
     return 8'(8'h10 + group);
diff --git a/tb/aldhibah_rtr_tests.svh b/tb/aldhibah_rtr_tests.svh
index 541d614..1e29820 100644
--- a/tb/aldhibah_rtr_tests.svh
+++ b/tb/aldhibah_rtr_tests.svh
@@ -248,6 +248,10 @@
     end
     expected_drop_group[7] += overflow[7];
     wait_cycles(BUFFER_ENTRIES + 2 * overflow[0] + 20);
+    for (int port = 0; port < ports; port++) begin
+      expect_open(port, int'(all_groups()) & ~1, "with LIMIT[0] at 0", 1'b1);
+      expect_open(port, int'(all_groups()) & ~1, "after a write, with LIMIT[0] at 0");
+    end
     write_limit(0, reset_limit);
     drain();
 
@@ -277,6 +281,8 @@
     if (held_peak[5][0] != limit_value[0] || held_peak[6][1] != limit_value[1])
       fail($sformatf("after stray credits outputs 5 and 6 hold %0d and %0d cells, limits %0d and %0d",
                      held_peak[5][0], held_peak[6][1], limit_value[0], limit_value[1]));
+    for (int port = 0; port < ports; port++)
+      expect_open(port, int'(all_groups()) & ~(port == 5 ? 1 : port == 6 ? 2 : 0), "with the credits of a full group held");
     drain();
 
     // out-of-range register writes are ignored and counted
@@ -293,8 +299,8 @@
     write_limit(2, reset_limit);
     write_route(4, 1, reset_route(4, 1));
 
-    // read-only and unused addresses ignore writes, read 0 and count nothing
-    unused = '{8'h01, 8'h0f, 8'h1f, 8'h2f, 8'hbf, 8'hca, 8'hcf, 8'hda, 8'hea, 8'hef, 8'hf1, 8'hff};
+    // read-only and unused addresses ignore writes and count nothing, and unused ones read 0
+    unused = '{8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h1f, 8'h2f, 8'hbf, 8'hca, 8'hcf, 8'hda, 8'hea, 8'hef, 8'hf1, 8'hff};
     unused.push_back(addr_limit(groups));
     unused.push_back(addr_route(0, groups));
     unused.push_back(addr_route(9, groups));
@@ -304,6 +310,10 @@
       csr_write(unused[index], 16'(random64()), 0, $sformatf("unused 0x%02h", unused[index]));
       csr_expect(unused[index], 0, $sformatf("unused 0x%02h", unused[index]));
     end
+    for (int port = 0; port < ports; port++) begin
+      expect_open(port, int'(all_groups()), "at rest", 1'b1);
+      expect_open(port, int'(all_groups()), "after a write at rest");
+    end
 
     check_counters("after error injection");
     clear_counters();
@@ -385,6 +395,7 @@
       if (held_total[port] != groups * reset_limit)
         fail($sformatf("output %0d holds %0d cells with every group at its limit, expected %0d",
                        port, held_total[port], groups * reset_limit));
+    for (int port = 0; port < ports; port++) expect_open(port, 0, "with every group at its limit");
     raised = DOWNSTREAM_ENTRIES - (groups - 2) * reset_limit + 3;
     if (raised > DOWNSTREAM_ENTRIES) raised = DOWNSTREAM_ENTRIES;
     write_limit(1, 1);
@@ -398,6 +409,7 @@
       if (total_peak[port] != DOWNSTREAM_ENTRIES)
         fail($sformatf("output %0d reached %0d outstanding cells with limits summing past %0d",
                        port, total_peak[port], DOWNSTREAM_ENTRIES));
+    for (int port = 0; port < ports; port++) expect_open(port, 0, "with the receiver full");
     drain();
     write_limit(0, reset_limit);
     write_limit(1, reset_limit);
@@ -416,10 +428,42 @@
       wait_cycles(20);
       if (held_peak[3][2] != limit)
         fail($sformatf("group 2 at limit %0d reached %0d cells on output 3", limit, held_peak[3][2]));
+      expect_open(3, limit < DOWNSTREAM_ENTRIES ? int'(all_groups()) & ~4 : 0,
+                  $sformatf("with %0d cells of group 2 held at its limit", limit));
       drain();
     end
     write_limit(2, reset_limit);
 
+    // a limit lowered below a held count, then credits returned one at a time
+    hold[3] = 1'b1;
+    hold[4] = 1'b1;
+    for (int count = 0; count < 5; count++) send_cell(3, 2, cycle + 1);
+    for (int count = 0; count < reset_limit; count++) send_cell(4, 4, cycle + 1);
+    waited = 0;
+    while ((held[3][2] < 5 || held[4][4] < reset_limit) && waited < 400) begin
+      wait_cycles(1);
+      waited++;
+    end
+    expect_open(3, int'(all_groups()), "with 5 cells of group 2 held");
+    expect_open(4, int'(all_groups()) & ~16, "with group 4 at its limit");
+    write_limit(2, 3);
+    expect_open(3, int'(all_groups()) & ~4, "after LIMIT[2] fell to 3 below 5 held cells");
+    for (int count = 4; count >= 2; count--) begin
+      release_at[3] = cycle + 2;
+      wait_cycles(4);
+      expect_open(3, count < 3 ? int'(all_groups()) : int'(all_groups()) & ~4,
+                  $sformatf("with %0d cells of group 2 held at LIMIT[2] of 3", count));
+    end
+    write_limit(2, 0);
+    for (int port = 0; port < ports; port++)
+      expect_open(port, int'(all_groups()) & ~4 & ~(port == 4 ? 16 : 0), "with LIMIT[2] at 0");
+    write_limit(2, reset_limit);
+    expect_open(3, int'(all_groups()), "with LIMIT[2] back at its reset value");
+    release_at[4] = cycle + 2;
+    wait_cycles(4);
+    expect_open(4, int'(all_groups()), "after one credit of a full group returned");
+    drain();
+
     for (int group = 0; group < groups; group++) csr_expect(addr_limit(group), limit_value[group], $sformatf("LIMIT[%0d]", group));
     for (int port = 0; port < ports; port += 3)
       for (int group = 0; group < groups; group += 2)
@@ -432,6 +476,7 @@
   task automatic test_core_reset();
     logic [15:0] data;
     longint released;
+    int open_ticket;
 
     write_route(3, 1, 7);
     write_limit(2, 12);
@@ -475,12 +520,15 @@
     stream(8, all_groups(), 600);
     wait_cycles(200);
 
-    // an access made during the reset waits for its end, while cells and credits offered in
-    // the reset are not taken
+    // Accesses made during the reset wait for its end, while cells and credits offered in the
+    // reset are not taken. Traffic stops for the reset, so that the OPEN read sees the flags
+    // of a tile with nothing outstanding wherever its access edge falls.
+    stop_traffic();
     assert_core_reset();
     wait_cycles(1);
     reset_noise = 1'b1;
     repeat (2) @(posedge clk_csr);
+    open_ticket = csr_submit(1'b0, addr_open(7), 16'(random64()), 1'b0);
     fork
       write_limit(5, 3);
     join_none
@@ -489,13 +537,24 @@
     @(posedge clk_csr);
     release_core_reset();
     released = cycle;
+    wait (csr_finished >= open_ticket);
+    if (csr_ack_edge <= released)
+      fail($sformatf("OPEN[7] read acknowledged at edge %0d, before the core reset ended at %0d", csr_ack_edge, released));
+    if (!csr_outcomes[open_ticket]) fail("OPEN[7] read made during the core reset did not complete");
+    else if (csr_results[open_ticket] !== 16'(all_groups()))
+      fail($sformatf("OPEN[7] read made during the core reset returns %04h, expected %04h",
+                     csr_results[open_ticket], 16'(all_groups())));
     wait (csr_finished == csr_submitted);
     if (csr_ack_edge <= released)
       fail($sformatf("register write acknowledged at edge %0d, before the core reset ended at %0d", csr_ack_edge, released));
     csr_expect(addr_limit(5), 3, "LIMIT[5] written during the core reset");
+    for (int port = 0; port < ports; port++) stream(port, all_groups(), 600);
     wait_cycles(200);
 
-    // an access in the first clk_csr cycle after the reset
+    // an access in the first clk_csr cycle after the reset, with a limit of 0 before it
+    drain();
+    write_limit(3, 0);
+    expect_open(0, int'(all_groups()) & ~8, "with LIMIT[3] at 0 before a core reset");
     assert_core_reset();
     wait_cycles(1);
     reset_noise = 1'b1;
@@ -503,7 +562,11 @@
     reset_noise = 1'b0;
     @(posedge clk_csr);
     release_core_reset();
+    csr_read(addr_open(9), data);
+    if (data !== 16'(all_groups()))
+      fail($sformatf("OPEN[9] at the first access after a core reset reads %04h, expected %04h", data, 16'(all_groups())));
     write_route(6, 2, 1);
+    for (int port = 0; port < ports; port++) stream(port, all_groups(), 600);
     wait_cycles(200);
     check_counters("after cells and credits offered during a core reset");
 
@@ -539,6 +602,8 @@
     logic [15:0] first_data;
     bit first_completed;
     longint delivered_before;
+    longint asked;
+    int waited;
     int raised = reset_limit + 4;
 
     for (int port = 0; port < ports; port++) begin
@@ -635,6 +700,23 @@
 
     wait_cycles(300);
     drain();
+
+    // the flags as they stand at the first access after a clk_csr reset
+    hold[2] = 1'b1;
+    for (int count = 0; count < reset_limit; count++) send_cell(2, 0, cycle + 1);
+    write_limit(3, 0);
+    waited = 0;
+    while (held[2][0] < reset_limit && waited < 400) begin
+      wait_cycles(1);
+      waited++;
+    end
+    wait_still();
+    asked = cycle;
+    pulse_csr_reset(2);
+    csr_access(1'b0, addr_open(2), 16'(random64()), data, first_completed, 1'b1);
+    check_open(2, int'(all_groups()) & ~1 & ~8, "at the first access after a clk_csr reset", asked, 1'b0, data, first_completed);
+    write_limit(3, reset_limit);
+    drain();
     check_counters("after the clk_csr resets");
   endtask
 
@@ -708,13 +790,13 @@
       vector_writes[line] = '0;
       vector_reads[line] = '0;
     end
-    $readmemh("tests/cases/vectors_stim.hex", vector_stimulus);
-    $readmemh("tests/cases/vectors_expect.hex", vector_expected);
-    $readmemh("tests/cases/vectors_csr.hex", vector_writes);
-    $readmemh("tests/cases/vectors_final.hex", vector_reads);
+    $readmemh("build/b1/tests/cases/vectors_stim.hex", vector_stimulus);
+    $readmemh("build/b1/tests/cases/vectors_expect.hex", vector_expected);
+    $readmemh("build/b1/tests/cases/vectors_csr.hex", vector_writes);
+    $readmemh("build/b1/tests/cases/vectors_final.hex", vector_reads);
     while (replay_lines < VECTOR_LINES && vector_stimulus[replay_lines][11] && vector_expected[replay_lines][11]) replay_lines++;
     if (replay_lines == 0 || !vector_reads[0][24]) begin
-      fail("no vectors found in tests/cases");
+      fail("no vectors found in build/b1/tests/cases");
       return;
     end
     vector_groups = int'(vector_reads[0][3:0]);
diff --git a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
index 7aba09e..bd44ddc 100755
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -20,9 +20,12 @@ from aldhibah_model import (  # noqa: E402
     Source,
     Tile,
     limit_address,
+    open_address,
     route_address,
 )
 
+# the revision's copy of the generator, as named in the file headers
+SCRIPT = "build/b1/tests/cases/gen_vectors.py"
 SEED = 1
 GROUPS = NUM_GROUPS
 EDGES = 2000
@@ -103,8 +106,9 @@ def generate(seed=SEED, num_groups=GROUPS, edges=EDGES, drain=DRAIN):
     if not (tile.idle() and not any(tile.total) and not any(s.pending for s in sources)):
         raise RuntimeError("traffic did not drain; lengthen the drain")
 
-    # reads after traffic
+    # reads after traffic, with every outstanding count back at 0
     addresses = [ADDRESS_INFO]
+    addresses += [open_address(o) for o in range(NUM_PORTS)]
     addresses += [limit_address(g) for g in range(num_groups)]
     addresses += [route_address(i, g) for i in range(NUM_PORTS) for g in range(num_groups)]
     for base in (ADDRESS_DROP_GROUP, ADDRESS_DROP_FULL, ADDRESS_DROP_CREDIT):
@@ -142,7 +146,7 @@ def register_word(address, data):
 
 
 def render(result):
-    header = (f"// generated by tests/cases/gen_vectors.py --seed {result['seed']} "
+    header = (f"// generated by {SCRIPT} --seed {result['seed']} "
               f"--groups {result['num_groups']} --edges {result['edges']}\n")
     return {
         "vectors_csr.hex": header + "".join(register_word(a, d) + "\n" for a, d in result["writes"]),
