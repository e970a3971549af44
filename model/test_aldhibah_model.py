import importlib.util
import pathlib
import random

import pytest

from aldhibah_model import (
    ADDRESS_BAD_WRITE,
    ADDRESS_DROP_CREDIT,
    ADDRESS_DROP_FULL,
    ADDRESS_DROP_GROUP,
    ADDRESS_INFO,
    COUNTER_MAX,
    FIRST_ACCEPTING_EDGE,
    NUM_GROUPS,
    NUM_PORTS,
    Allocator,
    Bench,
    ModelError,
    Sink,
    Source,
    Tile,
    limit_address,
    reset_limit,
    route_address,
)

RESET_LIMIT = reset_limit(NUM_GROUPS)

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


def payload(port, number):
    return (port << 56) | (0xC0DE << 32) | number


def keep_offering(bench, port, groups, depth=16):
    source = bench.sources[port]
    for group in groups:
        waiting = sum(1 for g, _ in source.pending if g == group)
        for _ in range(depth - waiting):
            source.offer(group, payload(port, len(source.sent) + len(source.pending)))


def rate(sink, first, last):
    return sum(1 for edge, *_ in sink.received if first <= edge < last) / (last - first)


# latency and reset


def test_idle_latency_is_six_and_credit_returns_at_four():
    bench = Bench(Tile())
    bench.settle()
    bench.sources[3].offer(2, 0x0123456789ABCDEF)
    bench.run(20)

    (sent_edge, _, _), = bench.sources[3].sent
    (received_edge, group, data), = bench.sinks[5].received
    assert received_edge - sent_edge == 6
    assert (group, data) == (2, 0x0123456789ABCDEF)
    assert bench.credits_seen[3] == [(sent_edge + 4, 2)]


def test_first_accepting_edge_after_reset():
    tile = Tile()
    seen = []
    for edge in range(1, 16):
        cells = [None] * NUM_PORTS
        if edge in (FIRST_ACCEPTING_EDGE - 1, FIRST_ACCEPTING_EDGE):
            cells[0] = (0, edge)
        cell_out, _ = tile.outputs()
        if cell_out[0] is not None:
            seen.append((edge, cell_out[0]))
        tile.clock(cells)
    assert seen == [(FIRST_ACCEPTING_EDGE + 6, (0, FIRST_ACCEPTING_EDGE))]


# throughput


def test_full_rate_with_limits_of_sixteen():
    bench = Bench(Tile())
    bench.settle()
    bench.write(limit_address(0), 16)
    for _ in range(300):
        for port in range(NUM_PORTS):
            keep_offering(bench, port, [0])
        bench.step()
    for port in range(NUM_PORTS):
        assert rate(bench.sinks[port], 100, 300) == 1.0
        assert all(group == 0 for _, group, _ in bench.sinks[port].received)


@pytest.mark.parametrize("num_groups, expected", [(8, 0.8), (6, 1.0), (12, 0.5)])
def test_one_group_at_reset_limit_runs_at_limit_over_round_trip(num_groups, expected):
    bench = Bench(Tile(num_groups))
    bench.settle()
    peak = 0
    for _ in range(400):
        keep_offering(bench, 0, [0])
        bench.step()
        peak = max(peak, bench.tile.outstanding[0][0])
    assert rate(bench.sinks[0], 200, 400) == pytest.approx(expected, abs=0.01)
    assert peak <= reset_limit(num_groups)


def test_hotspot_leaves_idle_output_at_its_rate():
    bench = Bench(Tile())
    bench.settle()
    for port in range(1, NUM_PORTS):
        bench.write(route_address(port, 0), 0)
    for group in range(NUM_GROUPS):
        bench.write(limit_address(group), 16)
    for _ in range(600):
        for port in range(1, NUM_PORTS):
            keep_offering(bench, port, [0])
        keep_offering(bench, 0, [0, 1], depth=32)
        bench.step()
    assert rate(bench.sinks[1], 200, 600) >= 0.85
    assert rate(bench.sinks[0], 200, 600) >= 0.95
    senders = {data >> 56 for _, _, data in bench.sinks[0].received}
    assert senders == set(range(NUM_PORTS))


def test_contending_inputs_are_served_in_turn():
    bench = Bench(Tile())
    bench.settle()
    for port in (2, 5, 7):
        bench.write(route_address(port, 0), 4)
    for _ in range(60):
        for port in (2, 5, 7):
            keep_offering(bench, port, [0])
        bench.step()
    order = [data >> 56 for _, _, data in bench.sinks[4].received[:9]]
    assert order == [2, 5, 7] * 3


def test_grant_pointer_moves_only_on_an_accepted_grant():
    allocator = Allocator(8)
    eligible = [[set() for _ in range(NUM_PORTS)] for _ in range(NUM_PORTS)]
    eligible[0][1] = {0}
    eligible[0][2] = {1}
    eligible[3][2] = {0}
    assert allocator.allocate(eligible) == [(0, 1, 0)]
    assert allocator.grant_pointer[2] == 0
    assert allocator.allocate(eligible) == [(0, 2, 1)]
    assert allocator.allocate(eligible) == [(0, 1, 0), (3, 2, 0)]


def test_group_pointer_belongs_to_one_input_and_output():
    allocator = Allocator(8)
    eligible = [[set() for _ in range(NUM_PORTS)] for _ in range(NUM_PORTS)]
    eligible[0][1] = {0, 1}
    eligible[0][2] = {2}
    sent = [allocator.allocate(eligible)[0] for _ in range(8)]
    assert [g for _, o, g in sent if o == 1] == [0, 1, 0, 1]
    assert [o for _, o, _ in sent] == [1, 2] * 4


# queue hazard


def send_pair(tile, gap):
    cells = {10: (0, 0xA), 10 + gap: (0, 0xB)}
    seen = []
    for edge in range(1, 30):
        cell_out, _ = tile.outputs()
        if cell_out[0] is not None:
            seen.append((edge, cell_out[0]))
        inputs = [None] * NUM_PORTS
        if edge in cells:
            inputs[0] = cells[edge]
        tile.clock(inputs)
    return seen


@pytest.mark.parametrize("gap", [1, 2, 3])
def test_two_cells_of_one_group_with_gaps(gap):
    assert send_pair(Tile(), gap) == [(16, (0, 0xA)), (16 + gap, (0, 0xB))]


def test_gap_of_two_needs_the_tail_bypass():
    with pytest.raises(ModelError):
        send_pair(Tile(tail_bypass=False), 2)
    assert send_pair(Tile(tail_bypass=False), 3) == [(16, (0, 0xA)), (19, (0, 0xB))]


# errors


def test_bad_group_cell_is_dropped_with_its_credit_returned():
    bench = Bench(Tile())
    bench.settle()
    bench.sources[3].offer(9, 0x55)
    bench.run(20)
    (sent_edge, _, _), = bench.sources[3].sent
    assert bench.credits_seen[3] == [(sent_edge + 4, 9)]
    assert all(not sink.received for sink in bench.sinks)
    assert bench.tile.read(ADDRESS_DROP_GROUP + 3) == 1
    assert sum(bench.tile.read(ADDRESS_DROP_GROUP + p) for p in range(NUM_PORTS)) == 1


def credits_with_bad_cell(bad_cell):
    tile = Tile()
    for _ in range(FIRST_ACCEPTING_EDGE - 1):
        tile.clock()
    tile.clock(write=(limit_address(0), 0))
    tile.clock([(0, 0xAA)] + [None] * 9)
    for _ in range(5):
        tile.clock()

    # the limit write at this edge first binds the grant two edges later,
    # the allocation cycle that the bad cell masks
    tile.clock([(12, 0xBB) if bad_cell else None] + [None] * 9, write=(limit_address(0), 1))
    credits = []
    for offset in range(1, 8):
        _, credit_out = tile.outputs()
        if credit_out[0] is not None:
            credits.append((offset, credit_out[0]))
        tile.clock()
    return credits


def test_bad_cell_credit_takes_the_slot_of_a_dequeue():
    assert credits_with_bad_cell(False) == [(4, 0)]
    assert credits_with_bad_cell(True) == [(4, 12), (5, 0)]


def test_route_write_binds_the_next_grant_and_limit_write_the_one_after():
    def switch_after(write):
        tile = Tile()
        for _ in range(FIRST_ACCEPTING_EDGE - 1):
            tile.clock()
        tile.clock([(0, 0xAA)] + [None] * 9)
        tile.clock(write=write)
        tile.clock()
        return tile.switch

    assert switch_after(None)[0] == (0, 0)
    assert switch_after((route_address(0, 0), 3))[3] == (0, 0)
    assert switch_after((limit_address(0), 0))[0] == (0, 0)


def test_cells_without_free_entry_are_dropped_without_credit():
    bench = Bench(Tile())
    bench.settle()
    bench.write(limit_address(0), 0)
    bench.ignore_credits[0] = True
    for number in range(66):
        bench.sources[0].offer(0, payload(0, number))
    bench.run(80)
    assert bench.tile.read(ADDRESS_DROP_FULL + 0) == 2
    assert bench.tile.occupancy[0][0] == 64

    bench.write(limit_address(0), 16)
    bench.run(120)
    datas = [data for _, _, data in bench.sinks[0].received]
    assert datas == [payload(0, n) for n in range(64)]
    assert len(bench.credits_seen[0]) == 64
    assert bench.tile.idle()


def test_bad_credits_are_dropped_and_counters_stay_at_zero():
    bench = Bench(Tile())
    bench.settle()
    bench.step(extra_credits={2: 9, 3: 0})
    bench.run(3)
    assert bench.tile.read(ADDRESS_DROP_CREDIT + 2) == 1
    assert bench.tile.read(ADDRESS_DROP_CREDIT + 3) == 1
    assert bench.tile.outstanding[3][0] == 0
    assert bench.tile.total[3] == 0

    # a wrapped counter would block group 0 on output 3
    bench.write(limit_address(0), 1)
    for number in range(4):
        bench.sources[3].offer(0, payload(3, number))
    bench.run(60)
    assert len(bench.sinks[3].received) == 4
    assert bench.tile.outstanding[3][0] == 0


def test_register_writes_and_counters():
    tile = Tile(num_groups=8)
    assert tile.read(ADDRESS_INFO) == 0xA008
    assert Tile(num_groups=11).read(ADDRESS_INFO) == 0xA00B

    tile.clock(write=(route_address(4, 3), 10))
    tile.clock(write=(limit_address(2), 65))
    assert tile.read(route_address(4, 3)) == 7
    assert tile.read(limit_address(2)) == 8
    assert tile.read(ADDRESS_BAD_WRITE) == 2

    tile.clock(write=(limit_address(2), 64))
    tile.clock(write=(limit_address(3), 0xFF05))
    tile.clock(write=(route_address(4, 3), 0x0012))
    assert tile.read(limit_address(2)) == 64
    assert tile.read(limit_address(3)) == 5
    assert tile.read(route_address(4, 3)) == 2
    assert tile.read(ADDRESS_BAD_WRITE) == 2

    tile.clock(write=(0x18, 1))
    tile.clock(write=(route_address(1, 8), 1))
    tile.clock(write=(ADDRESS_INFO, 0))
    assert tile.read(0x18) == 0
    assert tile.read(route_address(1, 8)) == 0
    assert tile.read(0x7F) == 0
    assert tile.read(ADDRESS_BAD_WRITE) == 2

    for _ in range(300):
        tile.clock(write=(limit_address(0), 100))
    assert tile.read(ADDRESS_BAD_WRITE) == COUNTER_MAX
    tile.clock(write=(ADDRESS_BAD_WRITE, 0))
    assert tile.read(ADDRESS_BAD_WRITE) == 0


def test_clearing_write_wins_over_an_event_at_the_same_edge():
    def run(clear_offset):
        tile = Tile()
        for _ in range(FIRST_ACCEPTING_EDGE - 1):
            tile.clock()
        tile.clock([(13, 1)] + [None] * 9)
        for offset in range(1, 5):
            write = (ADDRESS_DROP_GROUP, 0) if offset == clear_offset else None
            tile.clock(write=write)
        return tile.read(ADDRESS_DROP_GROUP)

    # the cell reaches S1 one edge after its sampling edge, the counter one later
    assert run(None) == 1
    assert run(1) == 1
    assert run(2) == 0
    assert run(3) == 0


def test_limit_change_keeps_downstream_within_its_buffer():
    bench = Bench(Tile(num_groups=8), delay=10_000)
    bench.settle()
    for group in range(8):
        bench.write(route_address(0, group), 0)
    for _ in range(200):
        keep_offering(bench, 0, list(range(8)), depth=16)
        bench.step()
    assert bench.tile.total[0] == 64
    assert bench.tile.outstanding[0][1] == 8

    bench.write(limit_address(1), 1)
    bench.write(limit_address(0), 15)
    for _ in range(100):
        keep_offering(bench, 0, list(range(8)), depth=16)
        bench.step()
    assert bench.sinks[0].held == 64
    assert bench.tile.total[0] == 64
    assert bench.tile.outstanding[0][0] == 8


# random traffic


def random_run(seed, edges=1500):
    rng = random.Random(seed)
    bench = Bench(Tile())
    bench.settle()
    for port in range(NUM_PORTS):
        for group in range(NUM_GROUPS):
            bench.write(route_address(port, group), rng.randrange(NUM_PORTS))
    for group in range(NUM_GROUPS):
        bench.write(limit_address(group), rng.randrange(2, 17))

    count = 0
    offered = {}
    for edge in range(edges + 400):
        for port, source in enumerate(bench.sources):
            if edge < edges and len(source.pending) < 8 and rng.random() < 0.6:
                group = rng.randrange(NUM_GROUPS)
                source.offer(group, payload(port, count))
                offered.setdefault((port, group), []).append(payload(port, count))
                count += 1
        for sink in bench.sinks:
            sink.delay = rng.choice([4, 4, 5, 7, 12, 30])
        bench.step()
    return bench, offered


def test_random_traffic_delivers_every_cell_once_in_order():
    bench, offered = random_run(seed=7)
    delivered = {}
    for output, sink in enumerate(bench.sinks):
        for _, group, data in sink.received:
            port = data >> 56
            assert bench.tile.route[port][group] == output
            delivered.setdefault((port, group), []).append(data)
    assert delivered == offered
    assert bench.tile.idle()
    assert all(total == 0 for total in bench.tile.total)
    assert all(source.credits == [RESET_LIMIT] * NUM_GROUPS for source in bench.sources)


# chain of three tiles


class StallingSink(Sink):
    def __init__(self):
        super().__init__(delay=4)
        self.stalled = False
        self.backlog = []

    def drive(self, edge):
        due = super().drive(edge)
        if due is not None:
            self.held += 1
            self.backlog.append(due)
        if self.stalled or not self.backlog:
            return None
        self.held -= 1
        return self.backlog.pop(0)


class Chain:
    def __init__(self):
        self.tiles = [Tile() for _ in range(3)]
        self.source = Source(NUM_GROUPS)
        self.sink = StallingSink()
        self.edge = 0

    def reset_endpoints(self):
        self.source = Source(NUM_GROUPS)
        self.sink = StallingSink()

    def step(self):
        self.edge += 1
        first, middle, last = self.tiles
        outputs = [tile.outputs() for tile in self.tiles]
        accepting = first.edge_number + 1 >= FIRST_ACCEPTING_EDGE
        cell = self.source.drive(self.edge) if accepting else None
        inputs = [
            ([cell] + [None] * 9, [outputs[1][1][0]] + [None] * 9),
            ([outputs[0][0][0]] + [None] * 9, [outputs[2][1][0]] + [None] * 9),
            ([outputs[1][0][0]] + [None] * 9, [self.sink.drive(self.edge)] + [None] * 9),
        ]
        self.source.observe(outputs[0][1][0])
        self.sink.observe(self.edge, outputs[2][0][0])
        for tile, (cells, credits) in zip(self.tiles, inputs):
            tile.clock(cells, credits)

    def run(self, edges, offer=True):
        for _ in range(edges):
            if offer and len(self.source.pending) < 4:
                self.source.offer(0, self.edge)
            self.step()


def backed_up_chain():
    chain = Chain()
    chain.run(50)
    chain.sink.stalled = True
    chain.run(150)
    first, middle, last = chain.tiles
    assert first.outstanding[0][0] == middle.outstanding[0][0] == last.outstanding[0][0] == RESET_LIMIT
    assert middle.occupancy[0][0] == RESET_LIMIT
    return chain


def test_chain_reset_together_keeps_its_credits():
    chain = backed_up_chain()
    for tile in chain.tiles:
        tile.reset()
    chain.reset_endpoints()
    chain.run(300)
    before = len(chain.sink.received)
    chain.run(100)
    assert len(chain.sink.received) - before == 10 * min(RESET_LIMIT, 10)
    chain.run(100, offer=False)
    assert all(tile.idle() and not any(tile.total) for tile in chain.tiles)
    assert chain.source.credits == [RESET_LIMIT] * NUM_GROUPS


def test_chain_with_one_tile_reset_hangs_its_link():
    chain = backed_up_chain()
    first, middle, last = chain.tiles
    middle.reset()
    chain.run(10)
    chain.sink.stalled = False
    chain.run(400)
    before = len(chain.sink.received)
    chain.run(200)
    assert len(chain.sink.received) == before
    assert first.outstanding[0][0] == RESET_LIMIT
    assert first.occupancy[0][0] == RESET_LIMIT
    assert middle.read(ADDRESS_DROP_CREDIT) == RESET_LIMIT


# generated vectors


def test_committed_vectors_match_the_model():
    path = REPOSITORY / "tests" / "cases" / "gen_vectors.py"
    spec = importlib.util.spec_from_file_location("gen_vectors", path)
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    for name, text in generator.render(generator.generate()).items():
        assert (REPOSITORY / "tests" / "cases" / name).read_text() == text, name
