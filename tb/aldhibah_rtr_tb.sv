module aldhibah_rtr_tb;
  import aldhibah_rtr_tb_pkg::*;

  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_csr_n = 1'b1;

  logic [9:0] cell_in_valid = '0;
  logic [39:0] cell_in_group = '0;
  logic [639:0] cell_in_data = '0;
  logic [9:0] credit_out_valid;
  logic [39:0] credit_out_group;
  logic [9:0] cell_out_valid;
  logic [39:0] cell_out_group;
  logic [639:0] cell_out_data;
  logic [9:0] credit_in_valid = '0;
  logic [39:0] credit_in_group = '0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [15:0] csr_wdata = '0;
  logic [15:0] csr_rdata;
  logic csr_ack;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  aldhibah_rtr dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_csr(clk_csr),
    .rst_csr_n(rst_csr_n),
    .cell_in_valid(cell_in_valid),
    .cell_in_group(cell_in_group),
    .cell_in_data(cell_in_data),
    .credit_out_valid(credit_out_valid),
    .credit_out_group(credit_out_group),
    .cell_out_valid(cell_out_valid),
    .cell_out_group(cell_out_group),
    .cell_out_data(cell_out_data),
    .credit_in_valid(credit_in_valid),
    .credit_in_group(credit_in_group),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .csr_ack(csr_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.1765;
  localparam real CSR_PERIOD_NS = 8.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1765;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // the register clock starts at an offset that no multiple of the core period meets
  initial begin
    #3.31;
    forever #(CSR_PERIOD_NS / 2.0) clk_csr = ~clk_csr;
  end

  // index of the current clk_core rising edge, or of the next one between edges
  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // failures
  int failures = 0;
  string test_name = "workload";

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL: %s (clk_core edge %0d)", reason, cycle);
  endfunction

  always @(posedge clk_core)
    if (failures >= 20) begin
      $display("BENCH FAIL: stopped after %0d mismatches in test %s", failures, test_name);
      $finish;
    end

  // Random numbers are the bench's own, one stream for each process that draws them, so that a
  // seed gives the same traffic whatever order the simulator runs the processes in.
  localparam int STREAM_TEST = 0;
  localparam int STREAM_SENDERS = 1;
  localparam int STREAM_RECEIVERS = 2;
  localparam int STREAM_PORT = 3;
  logic [63:0] random_state [4] = '{64'h9e37_79b9_7f4a_7c15, 64'hbf58_476d_1ce4_e5b9, 64'h94d0_49bb_1331_11eb,
                                    64'h2545_f491_4f6c_dd1d};

  function automatic logic [63:0] random64(int stream = STREAM_TEST);
    logic [63:0] state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int draw(int range, int stream = STREAM_TEST);
    logic [63:0] value;
    if (range <= 1) return 0;
    value = random64(stream);
    return int'(value[62:31] % 32'(range));
  endfunction

  // Loop bounds are variables, so that the simulator compiles loops rather than unrolling them.
  int ports = PORTS;
  int group_codes = GROUP_CODES;

  // tile configuration as the bench knows it
  int groups = 0;
  int reset_limit = 0;
  longint accept_edge = NEVER;
  bit models_on = 1'b0;

  // transfers offered while the core is in reset, which the tile must not take
  bit reset_noise = 1'b0;

  int route_old [PORTS][GROUP_CODES];
  int route_new [PORTS][GROUP_CODES];
  longint route_from [PORTS][GROUP_CODES];
  longint route_until [PORTS][GROUP_CODES];

  int limit_value [GROUP_CODES];
  int group_bound [PORTS][GROUP_CODES];
  longint bound_settle [GROUP_CODES];

  int expected_drop_group [PORTS];
  int expected_drop_full [PORTS];
  int expected_drop_credit [PORTS];
  int expected_bad_write = 0;

  function automatic int reset_route(int port, int group);
    return (port + group) % PORTS;
  endfunction

  function automatic void reset_register_model();
    for (int port = 0; port < ports; port++) begin
      for (int group = 0; group < group_codes; group++) begin
        route_old[port][group] = reset_route(port, group);
        route_new[port][group] = reset_route(port, group);
        route_from[port][group] = 0;
        route_until[port][group] = NEVER;
        group_bound[port][group] = reset_limit;
      end
      expected_drop_group[port] = 0;
      expected_drop_full[port] = 0;
      expected_drop_credit[port] = 0;
    end
    for (int group = 0; group < group_codes; group++) begin
      limit_value[group] = reset_limit;
      bound_settle[group] = 0;
    end
    expected_bad_write = 0;
  endfunction

  // A cell was allocated ALLOCATION_LEAD edges before the receiver saw it. A table write may act
  // from its request to one edge past its acknowledge.
  function automatic bit route_allowed(int port, int group, int output_port, longint allocated);
    if (output_port == route_new[port][group] && allocated >= route_from[port][group]) return 1'b1;
    if (output_port == route_old[port][group] && allocated <= route_until[port][group] + 1) return 1'b1;
    return 1'b0;
  endfunction

  // Arrays of queues have 16 slots and are indexed through 4-bit casts, because the simulator
  // drops queue writes made through an index that it cannot prove in range.

  // scoreboard
  queued_cell_t expected [GROUP_CODES][GROUP_CODES][$];
  longint credit_seen [GROUP_CODES][GROUP_CODES][$];
  bad_cell_t bad_pending [GROUP_CODES][$];
  int cells_waiting = 0;
  longint last_delivery = 0;

  longint delivered [PORTS];
  longint delivered_from [PORTS][PORTS];
  int last_source [PORTS];
  longint last_arrival [PORTS];
  int repeats [PORTS];
  int latency_min = 1000;
  int latency_max = 0;

  function automatic string locate(logic [63:0] data);
    for (int port = 0; port < ports; port++)
      for (int group = 0; group < group_codes; group++)
        for (int position = 0; position < expected[4'(port)][4'(group)].size(); position++)
          if (expected[4'(port)][4'(group)][position].data == data)
            return $sformatf("input %0d group %0d at queue position %0d", port, group, position);
    return "no waiting cell";
  endfunction

  // upstream senders
  int credits [PORTS][GROUP_CODES];
  directed_cell_t directed [GROUP_CODES][$];
  int stream_rate [PORTS];
  logic [GROUP_CODES-1:0] stream_groups [PORTS];

  // downstream receivers
  credit_t pending_credits [GROUP_CODES][$];
  credit_t directed_credits [GROUP_CODES][$];
  longint last_due [PORTS];
  int held [PORTS][GROUP_CODES];
  int held_total [PORTS];
  int held_peak [PORTS][GROUP_CODES];
  int total_peak [PORTS];
  int credit_delay_max [PORTS];
  bit hold [PORTS];
  longint release_at [PORTS];

  function automatic void flush_models();
    for (int port = 0; port < ports; port++) begin
      for (int group = 0; group < group_codes; group++) begin
        expected[4'(port)][4'(group)].delete();
        credit_seen[4'(port)][4'(group)].delete();
        credits[port][group] = reset_limit;
        held[port][group] = 0;
      end
      bad_pending[4'(port)].delete();
      directed[4'(port)].delete();
      pending_credits[4'(port)].delete();
      directed_credits[4'(port)].delete();
      held_total[port] = 0;
      last_due[port] = 0;
      release_at[port] = NEVER;
    end
    cells_waiting = 0;
    reset_allocation_model();
  endfunction

  function automatic void clear_statistics();
    for (int port = 0; port < ports; port++) begin
      delivered[port] = 0;
      for (int source = 0; source < ports; source++) delivered_from[port][source] = 0;
      for (int group = 0; group < group_codes; group++) held_peak[port][group] = 0;
      total_peak[port] = 0;
      last_source[port] = -1;
      last_arrival[port] = -10;
      repeats[port] = 0;
    end
    latency_min = 1000;
    latency_max = 0;
  endfunction

  function automatic void init_models();
    for (int port = 0; port < ports; port++) begin
      stream_rate[port] = 0;
      stream_groups[port] = '0;
      credit_delay_max[port] = 0;
      hold[port] = 1'b0;
    end
    flush_models();
    clear_statistics();
  endfunction

  function automatic longint total_delivered();
    longint total = 0;
    for (int port = 0; port < ports; port++) total += delivered[port];
    return total;
  endfunction

  // reset ages, in rising edges of the own clock seen while the reset is low
  int core_reset_age = 0;
  int csr_reset_age = 0;

  always @(posedge clk_core) core_reset_age <= rst_core_n ? 0 : core_reset_age + 1;

  always @(posedge clk_csr) csr_reset_age <= rst_csr_n ? 0 : csr_reset_age + 1;

  // replay of the reference model's vectors: line k is sampled by the tile at edge
  // replay_start + k, and the outputs sampled at that edge must equal expected line k
  localparam int VECTOR_LINES = 4096;
  localparam int REGISTER_LINES = 256;
  logic [743:0] vector_stimulus [VECTOR_LINES];
  logic [743:0] vector_expected [VECTOR_LINES];
  logic [27:0] vector_writes [REGISTER_LINES];
  logic [27:0] vector_reads [REGISTER_LINES];
  bit replay_on = 1'b0;
  longint replay_start = NEVER;
  int replay_lines = 0;

  function automatic logic [743:0] stimulus_line(longint edge_index);
    longint line = edge_index - replay_start;
    if (line < 0 || line >= replay_lines) return '0;
    return vector_stimulus[int'(line)];
  endfunction

  function automatic void compare_line(longint edge_index);
    longint line = edge_index - replay_start;
    logic [743:0] wanted = line >= 0 && line < replay_lines ? vector_expected[int'(line)] : '0;
    for (int port = 0; port < ports; port++) begin
      logic [3:0] group = wanted[12 + 4*port +: 4];
      logic [63:0] data = wanted[52 + 64*port +: 64];
      logic [3:0] credit_group = wanted[704 + 4*port +: 4];
      if (cell_out_valid[port] != wanted[port]
          || (wanted[port] && (cell_out_group[4*port +: 4] != group || cell_out_data[64*port +: 64] != data)))
        fail($sformatf("vector line %0d, output %0d: expected %s, the tile sent %s", line, port,
                       wanted[port] ? $sformatf("group %0d payload %016h", group, data) : "no cell",
                       cell_out_valid[port] ? $sformatf("group %0d payload %016h", cell_out_group[4*port +: 4],
                                                        cell_out_data[64*port +: 64]) : "no cell"));
      if (credit_out_valid[port] != wanted[692 + port]
          || (wanted[692 + port] && credit_out_group[4*port +: 4] != credit_group))
        fail($sformatf("vector line %0d, input %0d: expected %s, the tile returned %s", line, port,
                       wanted[692 + port] ? $sformatf("a credit of group %0d", credit_group) : "no credit",
                       credit_out_valid[port] ? $sformatf("a credit of group %0d", credit_out_group[4*port +: 4]) : "no credit"));
    end
  endfunction

  // upstream senders: take credits back and pick the next cell
  function automatic void take_credit(int port, int group);
    bad_cell_t bad;
    if (group < groups) begin
      credits[port][group]++;
      if (credits[port][group] > reset_limit)
        fail($sformatf("input %0d: credit for group %0d with none spent (%0d held by the sender)",
                       port, group, credits[port][group]));
      credit_seen[4'(port)][4'(group)].push_back(cycle);
      return;
    end
    if (bad_pending[4'(port)].size() == 0) begin
      fail($sformatf("input %0d: credit for bad group %0d that no cell asked for", port, group));
      return;
    end
    bad = bad_pending[4'(port)].pop_front();
    if (bad.group != group)
      fail($sformatf("input %0d: credit for group %0d where bad group %0d was due", port, group, bad.group));
    if (cycle != bad.sampled + BAD_CREDIT_DELAY)
      fail($sformatf("input %0d: credit of the bad-group cell sampled at edge %0d came at edge %0d, expected %0d",
                     port, bad.sampled, cycle, bad.sampled + BAD_CREDIT_DELAY));
  endfunction

  function automatic void accept_cell(int port, int group, logic [63:0] data, bit charge);
    queued_cell_t stored;
    stored.data = data;
    stored.sampled = cycle + 1;
    expected[4'(port)][4'(group)].push_back(stored);
    if (cells_waiting == 0) last_delivery = cycle;
    cells_waiting++;
    if (charge) credits[port][group]--;
  endfunction

  always @(posedge clk_core) begin : upstream
    logic [743:0] word;
    logic [9:0] valid_next;
    logic [39:0] group_next;
    logic [639:0] data_next;
    directed_cell_t entry;
    int start;
    int group;
    bit sent;
    valid_next = '0;
    group_next = '0;
    data_next = '0;
    if (!rst_core_n) begin
      flush_models();
      if (reset_noise) begin
        valid_next = 10'(random64(STREAM_SENDERS));
        group_next = 40'(random64(STREAM_SENDERS));
        for (int port = 0; port < ports; port++) data_next[64*port +: 64] = random64(STREAM_SENDERS);
      end
    end else if (replay_on) begin
      word = stimulus_line(cycle + 1);
      valid_next = word[9:0];
      group_next = word[51:12];
      data_next = word[691:52];
    end else if (models_on) begin
      for (int port = 0; port < ports; port++) begin
        if (credit_out_valid[port]) take_credit(port, int'(credit_out_group[4*port +: 4]));
        if (cycle + 1 < accept_edge) continue;
        sent = 1'b0;
        if (directed[4'(port)].size() > 0 && directed[4'(port)][0].at <= cycle + 1) begin
          entry = directed[4'(port)][0];
          case (entry.kind)
            SEND_NORMAL: begin
              if (credits[port][entry.group] > 0) begin
                accept_cell(port, entry.group, entry.data, 1'b1);
                sent = 1'b1;
              end
            end
            SEND_FORCED: begin
              accept_cell(port, entry.group, entry.data, 1'b1);
              sent = 1'b1;
            end
            SEND_BAD_GROUP: begin
              bad_pending[4'(port)].push_back('{group: entry.group, sampled: cycle + 1});
              masked_cycle[4'(port)].push_back(cycle + 3);
              sent = 1'b1;
            end
            default: sent = 1'b1;
          endcase
          if (sent) begin
            void'(directed[4'(port)].pop_front());
            valid_next[port] = 1'b1;
            group_next[4*port +: 4] = 4'(entry.group);
            data_next[64*port +: 64] = entry.data;
          end else begin
            continue;
          end
        end
        if (!sent && stream_rate[port] > 0 && draw(1024, STREAM_SENDERS) < stream_rate[port]) begin
          start = draw(groups, STREAM_SENDERS);
          for (int step = 0; step < groups; step++) begin
            group = (start + step) % groups;
            if (stream_groups[port][group] && credits[port][group] > 0) begin
              valid_next[port] = 1'b1;
              group_next[4*port +: 4] = 4'(group);
              data_next[64*port +: 64] = random64(STREAM_SENDERS);
              accept_cell(port, group, data_next[64*port +: 64], 1'b1);
              break;
            end
          end
        end
      end
    end
    cell_in_valid <= valid_next;
    cell_in_group <= group_next;
    cell_in_data <= data_next;
  end

  // allocation model: it runs ALLOCATION_LEAD edges behind the pins, predicts the grants of each
  // allocation cycle from the state the tile held, and then follows the grants it saw
  int model_count [PORTS][GROUP_CODES];
  int offer_pointer [PORTS][PORTS];
  int grant_pointer [PORTS];
  int accept_pointer [PORTS];
  credit_t credit_log [GROUP_CODES][$];
  longint masked_cycle [GROUP_CODES][$];
  int seen_source [PORTS];
  int seen_group [PORTS];
  longint exact_skip_from = NEVER;
  longint exact_skip_until = NEVER;
  longint grants_checked = 0;

  function automatic void reset_allocation_model();
    for (int port = 0; port < ports; port++) begin
      for (int group = 0; group < group_codes; group++) model_count[port][group] = 0;
      for (int other = 0; other < ports; other++) offer_pointer[port][other] = 0;
      grant_pointer[port] = 0;
      accept_pointer[port] = 0;
      credit_log[4'(port)].delete();
      masked_cycle[4'(port)].delete();
      seen_source[port] = -1;
      seen_group[port] = -1;
    end
  endfunction

  function automatic string grant_text(int source, int group);
    return source < 0 ? "nothing" : $sformatf("input %0d group %0d", source, group);
  endfunction

  function automatic void model_step(longint allocation);
    int offer [PORTS][PORTS];
    int granted [PORTS];
    int accepted [PORTS];
    int total [PORTS];
    int seen_at_input [PORTS];
    bit masked [PORTS];
    bit eligible [PORTS][GROUP_CODES];
    int predicted;
    int predicted_group;
    int output_port;
    credit_t credit;

    for (int port = 0; port < ports; port++) seen_at_input[port] = -1;
    for (int port = 0; port < ports; port++)
      if (seen_source[port] >= 0) seen_at_input[seen_source[port]] = seen_group[port];

    for (int port = 0; port < ports; port++) begin
      masked[port] = 1'b0;
      while (masked_cycle[4'(port)].size() > 0 && masked_cycle[4'(port)][0] < allocation) void'(masked_cycle[4'(port)].pop_front());
      if (masked_cycle[4'(port)].size() > 0 && masked_cycle[4'(port)][0] == allocation) begin
        masked[port] = 1'b1;
        void'(masked_cycle[4'(port)].pop_front());
      end
      total[port] = 0;
      for (int group = 0; group < groups; group++) total[port] += model_count[port][group];
    end

    // eligibility from the state at the edge before
    for (int port = 0; port < ports; port++)
      for (int group = 0; group < groups; group++) begin
        bit has_cell = seen_at_input[port] == group
                       || (expected[4'(port)][4'(group)].size() > 0 && expected[4'(port)][4'(group)][0].sampled <= allocation - 2);
        output_port = route_new[port][group];
        eligible[port][group] = has_cell && !masked[port] && model_count[output_port][group] < limit_value[group]
                                && total[output_port] < DOWNSTREAM_ENTRIES;
      end

    // request, grant, accept
    for (int port = 0; port < ports; port++)
      for (int target = 0; target < ports; target++) begin
        offer[port][target] = -1;
        for (int step = 0; step < groups; step++) begin
          int group = (offer_pointer[port][target] + step) % groups;
          if (eligible[port][group] && route_new[port][group] == target) begin
            offer[port][target] = group;
            break;
          end
        end
      end
    for (int target = 0; target < ports; target++) begin
      granted[target] = -1;
      for (int step = 0; step < ports; step++) begin
        int port = (grant_pointer[target] + step) % PORTS;
        if (offer[port][target] >= 0) begin
          granted[target] = port;
          break;
        end
      end
    end
    for (int port = 0; port < ports; port++) begin
      accepted[port] = -1;
      for (int step = 0; step < ports; step++) begin
        int target = (accept_pointer[port] + step) % PORTS;
        if (granted[target] == port) begin
          accepted[port] = target;
          break;
        end
      end
    end

    if (!(allocation >= exact_skip_from && allocation <= exact_skip_until)) begin
      for (int target = 0; target < ports; target++) begin
        predicted = granted[target] >= 0 && accepted[granted[target]] == target ? granted[target] : -1;
        predicted_group = predicted >= 0 ? offer[predicted][target] : -1;
        if (predicted != seen_source[target] || predicted_group != seen_group[target])
          fail($sformatf("allocation cycle %0d, output %0d: expected a grant to %s, the tile sent %s",
                         allocation, target, grant_text(predicted, predicted_group),
                         grant_text(seen_source[target], seen_group[target])));
        else if (predicted >= 0) grants_checked++;
      end
    end

    // follow what the tile did
    for (int target = 0; target < ports; target++) begin
      if (seen_source[target] < 0) continue;
      accept_pointer[seen_source[target]] = (target + 1) % PORTS;
      grant_pointer[target] = (seen_source[target] + 1) % PORTS;
      offer_pointer[seen_source[target]][target] = (seen_group[target] + 1) % groups;
    end

    // outstanding counts: a credit is judged against the count before the edge
    for (int target = 0; target < ports; target++) begin
      while (credit_log[4'(target)].size() > 0 && credit_log[4'(target)][0].due < allocation - 1) void'(credit_log[4'(target)].pop_front());
      if (credit_log[4'(target)].size() > 0 && credit_log[4'(target)][0].due == allocation - 1) begin
        credit = credit_log[4'(target)].pop_front();
        if (credit.group >= groups || model_count[target][credit.group] == 0) expected_drop_credit[target]++;
        else model_count[target][credit.group]--;
      end
      if (seen_source[target] >= 0) model_count[target][seen_group[target]]++;
    end
  endfunction

  // downstream receivers: check each cell and return its credit a tile later
  function automatic void receive(int output_port, int group, logic [63:0] data);
    queued_cell_t stored;
    credit_t credit;
    longint credit_edge;
    int source = -1;
    int latency;
    if (group >= groups) begin
      fail($sformatf("output %0d: cell with group %0d at %0d groups", output_port, group, groups));
      return;
    end
    for (int port = 0; port < ports; port++)
      if (expected[4'(port)][4'(group)].size() > 0 && expected[4'(port)][4'(group)][0].data == data) source = port;
    if (source < 0) begin
      fail($sformatf("output %0d: group %0d payload %016h is no queue's next cell (%s)",
                     output_port, group, data, locate(data)));
      return;
    end
    stored = expected[4'(source)][4'(group)].pop_front();
    cells_waiting--;
    seen_source[output_port] = source;
    seen_group[output_port] = group;
    last_delivery = cycle;

    if (!route_allowed(source, group, output_port, cycle - ALLOCATION_LEAD))
      fail($sformatf("input %0d group %0d: cell left on output %0d, table names %0d",
                     source, group, output_port, route_new[source][group]));

    if (credit_seen[4'(source)][4'(group)].size() == 0) begin
      fail($sformatf("input %0d group %0d: cell on output %0d without its credit upstream", source, group, output_port));
    end else begin
      credit_edge = credit_seen[4'(source)][4'(group)].pop_front();
      if (credit_edge != cycle - CREDIT_LEAD)
        fail($sformatf("input %0d group %0d: credit at edge %0d for the cell that left at edge %0d",
                       source, group, credit_edge, cycle));
    end

    latency = int'(cycle - stored.sampled);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;

    held[output_port][group]++;
    held_total[output_port]++;
    if (held[output_port][group] > held_peak[output_port][group]) held_peak[output_port][group] = held[output_port][group];
    if (held_total[output_port] > total_peak[output_port]) total_peak[output_port] = held_total[output_port];
    if (held[output_port][group] > group_bound[output_port][group])
      fail($sformatf("output %0d: downstream holds %0d cells of group %0d, limit %0d",
                     output_port, held[output_port][group], group, group_bound[output_port][group]));
    if (held_total[output_port] > DOWNSTREAM_ENTRIES)
      fail($sformatf("output %0d: downstream buffer of %0d entries overflows with %0d cells",
                     output_port, DOWNSTREAM_ENTRIES, held_total[output_port]));

    delivered[output_port]++;
    delivered_from[output_port][source]++;
    if (last_source[output_port] == source && last_arrival[output_port] == cycle - 1) repeats[output_port]++;
    last_source[output_port] = source;
    last_arrival[output_port] = cycle;

    credit.group = group;
    credit.due = cycle + LINK_DELAY + draw(credit_delay_max[output_port] + 1, STREAM_RECEIVERS);
    if (credit.due < last_due[output_port]) credit.due = last_due[output_port];
    last_due[output_port] = credit.due;
    pending_credits[4'(output_port)].push_back(credit);
  endfunction

  always @(posedge clk_core) begin : downstream
    logic [743:0] word;
    logic [9:0] valid_next;
    logic [39:0] group_next;
    credit_t credit;
    valid_next = '0;
    group_next = '0;
    if (!rst_core_n) begin
      if (core_reset_age >= 1 && (cell_out_valid != '0 || credit_out_valid != '0))
        fail($sformatf("valid output during core reset (cells %b, credits %b)", cell_out_valid, credit_out_valid));
      if (reset_noise) begin
        valid_next = 10'(random64(STREAM_RECEIVERS));
        group_next = 40'(random64(STREAM_RECEIVERS));
      end
    end else if (replay_on) begin
      word = stimulus_line(cycle + 1);
      compare_line(cycle);
      valid_next = word[701:692];
      group_next = word[743:704];
    end else if (models_on) begin
      for (int port = 0; port < ports; port++) begin
        seen_source[port] = -1;
        seen_group[port] = -1;
      end
      for (int port = 0; port < ports; port++)
        if (cell_out_valid[port]) receive(port, int'(cell_out_group[4*port +: 4]), cell_out_data[64*port +: 64]);
      model_step(cycle - ALLOCATION_LEAD);

      for (int port = 0; port < ports; port++) begin
        if (cycle + 1 < accept_edge) continue;
        if (directed_credits[4'(port)].size() > 0 && directed_credits[4'(port)][0].due <= cycle + 1) begin
          credit = directed_credits[4'(port)].pop_front();
          valid_next[port] = 1'b1;
          group_next[4*port +: 4] = 4'(credit.group);
        end else if (pending_credits[4'(port)].size() > 0 && pending_credits[4'(port)][0].due <= cycle + 1
                     && (!hold[port] || release_at[port] == cycle + 1)) begin
          credit = pending_credits[4'(port)].pop_front();
          valid_next[port] = 1'b1;
          group_next[4*port +: 4] = 4'(credit.group);
          held[port][credit.group]--;
          held_total[port]--;
        end
        if (valid_next[port]) credit_log[4'(port)].push_back('{group: int'(group_next[4*port +: 4]), due: cycle + 1});
      end

      // a lowered limit binds once the cells granted under the old one have landed
      for (int group = 0; group < groups; group++) begin
        if (cycle < bound_settle[group]) continue;
        for (int port = 0; port < ports; port++)
          if (group_bound[port][group] > limit_value[group])
            group_bound[port][group] = held[port][group] > limit_value[group] ? held[port][group] : limit_value[group];
      end
    end
    credit_in_valid <= valid_next;
    credit_in_group <= group_next;
  end

  // watchdogs
  longint cycle_limit = 60000;
  longint stall_limit = 3000;

  always @(posedge clk_core) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d clk_core cycles", cycle_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (models_on && cells_waiting > 0 && cycle - last_delivery > stall_limit) begin
      fail($sformatf("watchdog: %0d cells waiting and none delivered for %0d cycles", cells_waiting, stall_limit));
      for (int port = 0; port < ports; port++)
        for (int group = 0; group < groups; group++)
          if (expected[4'(port)][4'(group)].size() > 0)
            $display("note: input %0d group %0d holds %0d cells, the first sampled at edge %0d", port, group,
                     expected[4'(port)][4'(group)].size(), expected[4'(port)][4'(group)][0].sampled);
      last_delivery = cycle;
    end
  end

  // The register port is driven and sampled at the falling edge of clk_csr. The values seen
  // there are the ones that the tile samples at the next rising edge and registered at the last
  // one, so no ordering between the bench's processes and the tile's can change them.
  logic csr_ack_before = 1'b0;
  logic csr_req_before = 1'b0;
  logic [15:0] csr_rdata_before = '0;

  always @(negedge clk_csr) begin
    if (!rst_csr_n) begin
      if (csr_reset_age >= 1 && csr_ack) fail("csr_ack high during clk_csr reset");
    end else if (models_on) begin
      if (csr_ack && !csr_ack_before && !csr_req_before) fail("csr_ack rose without a request");
      if (!csr_ack && csr_ack_before && csr_req_before) fail("csr_ack fell while csr_req was still high");
      if (csr_ack && csr_ack_before && !csr_req_before) fail("csr_ack stayed high after an edge that sampled csr_req low");
      if (csr_ack && csr_ack_before && csr_rdata != csr_rdata_before) fail("csr_rdata changed while csr_ack was high");
    end
    csr_ack_before = csr_ack;
    csr_req_before = csr_req;
    csr_rdata_before = csr_rdata;
  end

  // register port driver
  localparam int CSR_TIMEOUT = 400;
  localparam int CSR_ACK_EDGES = 5;
  longint csr_ack_edge = 0;
  realtime core_release_time = -1000.0;
  int core_resets = 0;
  int csr_resets = 0;
  int resets_seen_by_port = 0;

  // A request raised after a falling edge is taken at the next rising edge (C0), and csr_ack is
  // seen at the fifth falling edge after that (C4). The next request is raised one falling edge
  // after csr_ack is seen low, so that it meets C7. The first access after any reset may wait
  // for the previous acknowledge to fall inside the port, so it is not timed. at_once raises the
  // request at once, so that a reset release can be followed by an access in the very next
  // clk_csr cycle. persistent keeps the request high through a clk_csr reset, after which the
  // port takes it as a new access.
  task automatic csr_handshake(input bit write, input logic [7:0] address, input logic [15:0] value,
                               output logic [15:0] data, output bit completed, input bit at_once,
                               input bit persistent);
    int waited;
    int resets_core;
    int resets_csr;
    bit timed;
    completed = 1'b0;
    data = '0;
    if (!at_once) begin
      @(negedge clk_csr);
      while (csr_ack || !rst_csr_n) @(negedge clk_csr);
    end
    timed = !at_once && rst_core_n && $realtime - core_release_time > 4.0 * CSR_PERIOD_NS
            && resets_seen_by_port == core_resets + csr_resets;
    resets_core = core_resets;
    resets_csr = csr_resets;
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = value;
    waited = 0;
    do begin
      @(negedge clk_csr);
      waited++;
      if (!rst_csr_n && !persistent) begin
        csr_req = 1'b0;
        return;
      end
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("register port: no csr_ack for %s of 0x%02h", write ? "write" : "read", address));
        csr_req = 1'b0;
        return;
      end
    end while (!csr_ack);
    data = csr_rdata;
    csr_ack_edge = cycle;
    if (timed && resets_core == core_resets && resets_csr == csr_resets && waited != CSR_ACK_EDGES)
      fail($sformatf("register port: csr_ack for 0x%02h seen %0d clk_csr cycles after the request, expected %0d",
                     address, waited, CSR_ACK_EDGES));
    csr_req = 1'b0;
    csr_we = 1'(random64(STREAM_PORT));
    csr_addr = 8'(random64(STREAM_PORT));
    csr_wdata = 16'(random64(STREAM_PORT));
    waited = 0;
    do begin
      @(negedge clk_csr);
      waited++;
      if (!rst_csr_n) begin
        completed = 1'b1;
        return;
      end
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("register port: csr_ack stays high after 0x%02h", address));
        return;
      end
    end while (csr_ack);
    if (resets_core == core_resets && resets_csr == csr_resets) resets_seen_by_port = core_resets + csr_resets;
    completed = 1'b1;
  endtask

  // One process owns the port, so that the handshake is compiled once. Requests queue up in
  // order, and each caller waits for its own ticket.
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [15:0] value;
    bit at_once;
    bit persistent;
  } csr_request_t;

  csr_request_t csr_queue [$];
  logic [15:0] csr_results [int];
  bit csr_outcomes [int];
  int csr_submitted = 0;
  int csr_finished = 0;

  initial begin : register_port_driver
    csr_request_t request;
    logic [15:0] data;
    bit completed;
    forever begin
      wait (csr_queue.size() > 0);
      request = csr_queue[0];
      csr_handshake(request.write, request.address, request.value, data, completed, request.at_once, request.persistent);
      csr_results[csr_finished + 1] = data;
      csr_outcomes[csr_finished + 1] = completed;
      void'(csr_queue.pop_front());
      csr_finished++;
    end
  end

  function automatic int csr_submit(bit write, logic [7:0] address, logic [15:0] value, bit at_once,
                                    bit persistent = 1'b0);
    csr_queue.push_back('{write: write, address: address, value: value, at_once: at_once, persistent: persistent});
    csr_submitted++;
    return csr_submitted;
  endfunction

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [15:0] value,
                            output logic [15:0] data, output bit completed, input bit at_once = 1'b0);
    int ticket = csr_submit(write, address, value, at_once);
    wait (csr_finished >= ticket);
    data = csr_results[ticket];
    completed = csr_outcomes[ticket];
  endtask

  // a write returns the contents just before it
  task automatic csr_write(input logic [7:0] address, input logic [15:0] value, input int old = -1, input string what = "");
    logic [15:0] data;
    bit completed;
    csr_access(1'b1, address, value, data, completed);
    if (!completed) fail($sformatf("register write of 0x%02h did not complete", address));
    else if (old >= 0 && data !== 16'(old))
      fail($sformatf("write of %s (0x%02h) returned %0d, expected its old contents %0d", what, address, data, old));
  endtask

  // a read carries random write data, which the tile must not take
  task automatic csr_read(input logic [7:0] address, output logic [15:0] data);
    bit completed;
    csr_access(1'b0, address, 16'(random64()), data, completed);
    if (!completed) fail($sformatf("register read of 0x%02h did not complete", address));
  endtask

  task automatic csr_expect(input logic [7:0] address, input int value, input string what);
    logic [15:0] data;
    csr_read(address, data);
    if (data !== 16'(value)) fail($sformatf("%s (0x%02h) reads %0d, expected %0d", what, address, data, value));
  endtask

  // one access in the background, while the test drives resets around it
  int background_ticket = 0;
  logic [15:0] background_data = '0;
  bit background_completed = 1'b0;

  function automatic void start_background_access(bit write, logic [7:0] address, logic [15:0] value,
                                                  bit persistent = 1'b0);
    background_ticket = csr_submit(write, address, value, 1'b0, persistent);
  endfunction

  task automatic wait_background();
    wait (csr_finished >= background_ticket);
    background_data = csr_results[background_ticket];
    background_completed = csr_outcomes[background_ticket];
  endtask

  // exact grant checks pause while a table or limit write may act
  function automatic void pause_exact();
    exact_skip_from = cycle - ALLOCATION_LEAD;
    exact_skip_until = NEVER;
  endfunction

  function automatic void resume_exact(longint last_uncertain);
    exact_skip_until = last_uncertain;
  endfunction

  // table and limit writes carry random bits above their field, which the tile must not read
  task automatic write_route(int port, int group, int output_port);
    logic [15:0] value = 16'(output_port) | (16'(draw(4096)) << 4);
    string what = $sformatf("ROUTE[%0d][%0d]", port, group);
    if (output_port >= PORTS) begin
      csr_write(addr_route(port, group), value, route_new[port][group], what);
      expected_bad_write++;
      return;
    end
    route_old[port][group] = route_new[port][group];
    route_new[port][group] = output_port;
    route_from[port][group] = cycle;
    route_until[port][group] = NEVER;
    pause_exact();
    csr_write(addr_route(port, group), value, route_old[port][group], what);
    route_until[port][group] = csr_ack_edge;
    resume_exact(csr_ack_edge + 2);
  endtask

  task automatic write_limit(int group, int limit);
    logic [15:0] value = 16'(limit) | (16'(draw(512)) << 7);
    string what = $sformatf("LIMIT[%0d]", group);
    int old = limit_value[group];
    if (limit > DOWNSTREAM_ENTRIES) begin
      csr_write(addr_limit(group), value, old, what);
      expected_bad_write++;
      return;
    end
    for (int port = 0; port < ports; port++)
      if (group_bound[port][group] < limit) group_bound[port][group] = limit;
    limit_value[group] = limit;
    bound_settle[group] = NEVER;
    pause_exact();
    csr_write(addr_limit(group), value, old, what);
    bound_settle[group] = csr_ack_edge + 12;
    resume_exact(csr_ack_edge + 2);
  endtask

  task automatic check_tables();
    for (int group = 0; group < groups; group++) csr_expect(addr_limit(group), limit_value[group], $sformatf("LIMIT[%0d]", group));
    for (int port = 0; port < ports; port++)
      for (int group = 0; group < groups; group++)
        csr_expect(addr_route(port, group), route_new[port][group], $sformatf("ROUTE[%0d][%0d]", port, group));
  endtask

  task automatic check_counters(input string when);
    for (int port = 0; port < ports; port++)
      csr_expect(addr_drop_group(port), saturated(expected_drop_group[port]), $sformatf("DROP_GROUP[%0d] %s", port, when));
    for (int port = 0; port < ports; port++)
      csr_expect(addr_drop_full(port), saturated(expected_drop_full[port]), $sformatf("DROP_FULL[%0d] %s", port, when));
    for (int port = 0; port < ports; port++)
      csr_expect(addr_drop_credit(port), saturated(expected_drop_credit[port]), $sformatf("DROP_CREDIT[%0d] %s", port, when));
    csr_expect(ADDR_BAD_WRITE, saturated(expected_bad_write), $sformatf("BAD_WRITE %s", when));
  endtask

  // any data clears a counter
  task automatic clear_counters();
    for (int port = 0; port < ports; port++) begin
      csr_write(addr_drop_group(port), 16'(random64()), saturated(expected_drop_group[port]), $sformatf("DROP_GROUP[%0d]", port));
      csr_write(addr_drop_full(port), 16'(random64()), saturated(expected_drop_full[port]), $sformatf("DROP_FULL[%0d]", port));
      csr_write(addr_drop_credit(port), 16'(random64()), saturated(expected_drop_credit[port]), $sformatf("DROP_CREDIT[%0d]", port));
      expected_drop_group[port] = 0;
      expected_drop_full[port] = 0;
      expected_drop_credit[port] = 0;
    end
    csr_write(ADDR_BAD_WRITE, 16'(random64()), saturated(expected_bad_write), "BAD_WRITE");
    expected_bad_write = 0;
  endtask

  // traffic helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic void send_cell(int port, int group, longint at, send_kind_t kind = SEND_NORMAL);
    directed_cell_t entry;
    entry.group = group;
    entry.data = random64();
    entry.at = at;
    entry.kind = kind;
    directed[4'(port)].push_back(entry);
  endfunction

  function automatic void send_credit(int port, int group, longint at);
    credit_t credit;
    credit.group = group;
    credit.due = at;
    directed_credits[4'(port)].push_back(credit);
  endfunction

  function automatic void stream(int port, logic [GROUP_CODES-1:0] group_mask, int rate);
    stream_groups[port] = group_mask;
    stream_rate[port] = rate;
  endfunction

  function automatic void stop_traffic();
    for (int port = 0; port < ports; port++) stream_rate[port] = 0;
  endfunction

  function automatic logic [GROUP_CODES-1:0] all_groups();
    return GROUP_CODES'((1 << groups) - 1);
  endfunction

  function automatic bit quiet();
    for (int port = 0; port < ports; port++) begin
      if (directed[4'(port)].size() > 0 || directed_credits[4'(port)].size() > 0) return 1'b0;
      if (pending_credits[4'(port)].size() > 0 || held_total[port] != 0) return 1'b0;
      if (bad_pending[4'(port)].size() > 0) return 1'b0;
      for (int group = 0; group < groups; group++) begin
        if (credits[port][group] != reset_limit) return 1'b0;
        if (credit_seen[4'(port)][4'(group)].size() > 0) return 1'b0;
      end
    end
    return cells_waiting == 0;
  endfunction

  function automatic void report_leftovers();
    for (int port = 0; port < ports; port++) begin
      for (int group = 0; group < groups; group++) begin
        if (expected[4'(port)][4'(group)].size() > 0)
          fail($sformatf("input %0d group %0d: %0d cells never delivered", port, group, expected[4'(port)][4'(group)].size()));
        if (credits[port][group] != reset_limit)
          fail($sformatf("input %0d group %0d: sender holds %0d of %0d credits", port, group, credits[port][group], reset_limit));
        if (credit_seen[4'(port)][4'(group)].size() > 0)
          fail($sformatf("input %0d group %0d: %0d credits returned for cells that never left", port, group,
                         credit_seen[4'(port)][4'(group)].size()));
      end
      if (bad_pending[4'(port)].size() > 0)
        fail($sformatf("input %0d: %0d credits of bad-group cells never returned", port, bad_pending[4'(port)].size()));
      if (held_total[port] != 0 || pending_credits[4'(port)].size() > 0)
        fail($sformatf("output %0d: %0d credits still held downstream", port, pending_credits[4'(port)].size()));
    end
  endfunction

  task automatic drain(int budget = 3000);
    int waited = 0;
    stop_traffic();
    for (int port = 0; port < ports; port++) hold[port] = 1'b0;
    while (!quiet() && waited < budget) begin
      @(posedge clk_core);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("traffic did not drain within %0d cycles", budget));
      report_leftovers();
      flush_models();
    end
    wait_cycles(12);
  endtask

  // resets
  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    accept_edge = cycle + ACCEPTING_EDGE - 1;
  endtask

  task automatic assert_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_resets++;
    accept_edge = NEVER;
    reset_register_model();
  endtask

  task automatic pulse_csr_reset(int csr_cycles);
    @(negedge clk_csr);
    rst_csr_n = 1'b0;
    csr_resets++;
    repeat (csr_cycles) @(posedge clk_csr);
    @(negedge clk_csr);
    rst_csr_n = 1'b1;
  endtask

  task automatic start_run();
    logic [15:0] info;
    #0.1;
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    init_models();
    reset_register_model();
    repeat (3) @(posedge clk_csr);
    @(negedge clk_csr);
    rst_csr_n = 1'b1;
    repeat (8) @(posedge clk_csr);
    models_on = 1'b1;
    release_core_reset();

    csr_read(ADDR_INFO, info);
    if (info[15:8] != INFO_ID || info[7:4] != 4'd0)
      fail($sformatf("INFO reads %04h, expected A0 in [15:8] and 0 in [7:4]", info));
    groups = int'(info[3:0]);
    if (groups < 6 || groups > 12) begin
      fail($sformatf("INFO gives %0d groups, outside 6 to 12", groups));
      groups = 8;
    end
    reset_limit = BUFFER_ENTRIES / groups;
    reset_register_model();
    flush_models();
    while (cycle < accept_edge) @(posedge clk_core);
  endtask

  task automatic finish_run();
    wait_cycles(30);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches in test %s", failures, test_name);
    $finish;
  endtask

  `include "aldhibah_rtr_tests.svh"

  // each test runs in a process of its own, which keeps every compiled process small
  localparam string TESTS [11] = '{"workload", "latency", "contention", "hotspot", "random", "errors", "reconfig",
                                   "core_reset", "csr_reset", "gaps", "vectors"};
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin : main
    int seed;
    bit known;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int index = 0; index < 4; index++) begin
      random_state[index] = random_state[index] ^ (64'(seed) * 64'h1000_0000_01b3);
      for (int step = 0; step < 8; step++) void'(random64(index));
    end
    known = 1'b0;
    foreach (TESTS[index]) if (TESTS[index] == test_name) known = 1'b1;
    if (!known) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
    start_run();
    test_started = 1'b1;
    wait (test_finished);
    finish_run();
  end

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_latency
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1'b1;
    end
  end

  initial begin : run_contention
    wait (test_started);
    if (test_name == "contention") begin
      test_contention();
      test_finished = 1'b1;
    end
  end

  initial begin : run_hotspot
    wait (test_started);
    if (test_name == "hotspot") begin
      test_hotspot();
      test_finished = 1'b1;
    end
  end

  initial begin : run_random
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin : run_errors
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reconfig
    wait (test_started);
    if (test_name == "reconfig") begin
      test_reconfig();
      test_finished = 1'b1;
    end
  end

  initial begin : run_core_reset
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_csr_reset
    wait (test_started);
    if (test_name == "csr_reset") begin
      test_csr_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_vectors
    wait (test_started);
    if (test_name == "vectors") begin
      test_vectors();
      test_finished = 1'b1;
    end
  end

  initial begin : run_gaps
    wait (test_started);
    if (test_name == "gaps") begin
      test_gaps();
      test_finished = 1'b1;
    end
  end

endmodule
