from collections import deque

NUM_PORTS = 10
NUM_GROUPS = 6
ENTRIES = 64
DOWNSTREAM_ENTRIES = 64
LIMIT_MAX = 64
COUNTER_MAX = 255
FIRST_ACCEPTING_EDGE = 5
INFO_ID = 0xA0

ADDRESS_INFO = 0x00
ADDRESS_LIMIT = 0x10
ADDRESS_ROUTE = 0x20
ADDRESS_DROP_GROUP = 0xC0
ADDRESS_DROP_FULL = 0xD0
ADDRESS_DROP_CREDIT = 0xE0
ADDRESS_BAD_WRITE = 0xF0


class ModelError(Exception):
    pass


def reset_limit(num_groups):
    return 64 // num_groups


def reset_route(port, group):
    return (port + group) % NUM_PORTS


def limit_address(group):
    return ADDRESS_LIMIT + group


def route_address(port, group):
    return ADDRESS_ROUTE + 16 * port + group


# arbitration choices


def round_robin(requests, pointer):
    """Index of the first true entry at or after pointer, wrapping, or None."""
    size = len(requests)
    for step in range(size):
        index = (pointer + step) % size
        if requests[index]:
            return index
    return None


class Allocator:
    """One iteration of request, grant and accept.

    Every pointer resets to 0 and moves only on an accepted grant, to one past
    the winner: the grant pointer of the output past the input, the accept
    pointer of the input past the output, and the group pointer of that input
    and output pair past the group sent. Each input and output pair has its
    own group pointer, so the queue an input offers to one output does not
    depend on what it sends elsewhere.
    """

    def __init__(self, num_groups):
        self.num_groups = num_groups
        self.grant_pointer = [0] * NUM_PORTS
        self.accept_pointer = [0] * NUM_PORTS
        self.group_pointer = [[0] * NUM_PORTS for _ in range(NUM_PORTS)]

    def allocate(self, eligible):
        """eligible[i][o] is the set of groups input i may send to output o.

        Returns the accepted (input, output, group) triples.
        """
        offer = [[None] * NUM_PORTS for _ in range(NUM_PORTS)]
        for i in range(NUM_PORTS):
            for o in range(NUM_PORTS):
                groups = eligible[i][o]
                if groups:
                    flags = [g in groups for g in range(self.num_groups)]
                    offer[i][o] = round_robin(flags, self.group_pointer[i][o])

        grant = [None] * NUM_PORTS
        for o in range(NUM_PORTS):
            requests = [offer[i][o] is not None for i in range(NUM_PORTS)]
            grant[o] = round_robin(requests, self.grant_pointer[o])

        accepted = []
        for i in range(NUM_PORTS):
            grants = [grant[o] == i for o in range(NUM_PORTS)]
            o = round_robin(grants, self.accept_pointer[i])
            if o is not None:
                accepted.append((i, o, offer[i][o]))

        for i, o, g in accepted:
            self.grant_pointer[o] = (i + 1) % NUM_PORTS
            self.accept_pointer[i] = (o + 1) % NUM_PORTS
            self.group_pointer[i][o] = (g + 1) % self.num_groups
        return accepted


class Ingress:
    def __init__(self, num_groups, tail_bypass=True):
        self.tail_bypass = tail_bypass
        self.free = deque(range(ENTRIES))
        self.next = [None] * ENTRIES
        self.sram = [None] * ENTRIES
        self.head = [None] * num_groups
        self.tail = [None] * num_groups
        self.empty = [True] * num_groups
        self.read_data = 0

    def edge(self, append, dequeue):
        """append is (group, data) or None, dequeue a group or None.

        The free list is popped before it is pushed, so an entry freed at
        this edge is not handed out at the same edge.
        """
        entry = None
        if append is not None:
            entry = self.free.popleft()

        head = list(self.head)
        tail = list(self.tail)
        empty = list(self.empty)

        leaving = None
        if dequeue is not None:
            g = dequeue
            if self.empty[g]:
                raise ModelError(f"dequeue from empty queue {g}")
            leaving = self.head[g]
            if leaving is None or self.sram[leaving] is None:
                raise ModelError(f"queue {g} heads an entry that holds no cell")
            if leaving == entry:
                raise ModelError("sram read and write of one entry at one edge")
            self.read_data = self.sram[leaving]
            joining = append is not None and append[0] == g
            if leaving == self.tail[g]:
                if joining and self.tail_bypass:
                    head[g] = entry
                elif joining:
                    head[g] = self.next[leaving]
                else:
                    empty[g] = True
            else:
                head[g] = self.next[leaving]

        if append is not None:
            g, data = append
            if self.empty[g]:
                head[g] = entry
                empty[g] = False
            else:
                self.next[self.tail[g]] = entry
            tail[g] = entry
            self.sram[entry] = data

        if leaving is not None:
            self.sram[leaving] = None
            self.free.append(leaving)

        self.head = head
        self.tail = tail
        self.empty = empty


class Tile:
    """The tile at its ports, one call of clock() per rising clk_core edge.

    outputs() gives what the neighbours sample at the next edge. clock()
    takes what the tile samples at this edge: cells[p] is (group, data) or
    None, credits[p] a group or None, and write an (address, data) register
    write that the core makes at this edge.
    """

    def __init__(self, num_groups=NUM_GROUPS, tail_bypass=True):
        if not 1 <= num_groups <= 16:
            raise ValueError("num_groups must be 1..16")
        self.num_groups = num_groups
        self.tail_bypass = tail_bypass
        self.reset()

    def reset(self):
        ng = self.num_groups
        self.edge_number = 0

        self.route = [[reset_route(i, g) for g in range(ng)] for i in range(NUM_PORTS)]
        self.limit = [reset_limit(ng)] * ng
        self.limit_compared = list(self.limit)
        self.drop_group = [0] * NUM_PORTS
        self.drop_full = [0] * NUM_PORTS
        self.drop_credit = [0] * NUM_PORTS
        self.bad_write = 0
        self.pending_events = []

        self.ingress = [Ingress(ng, self.tail_bypass) for _ in range(NUM_PORTS)]
        self.allocator = Allocator(ng)
        self.occupancy = [[0] * ng for _ in range(NUM_PORTS)]
        self.outstanding = [[0] * ng for _ in range(NUM_PORTS)]
        self.total = [0] * NUM_PORTS

        # pipeline registers
        self.input_register = [None] * NUM_PORTS
        self.bad_cell = [None] * NUM_PORTS
        self.bad_credit = [None] * NUM_PORTS
        self.command = [None] * NUM_PORTS
        self.switch = [None] * NUM_PORTS
        self.switch_late = [None] * NUM_PORTS
        self.crossbar = [None] * NUM_PORTS
        self.cell_out = [None] * NUM_PORTS
        self.credit_out = [None] * NUM_PORTS
        self.credit_register = [None] * NUM_PORTS

    def outputs(self):
        return list(self.cell_out), list(self.credit_out)

    def clock(self, cells=None, credits=None, write=None):
        ng = self.num_groups
        self.edge_number += 1
        accepting = self.edge_number >= FIRST_ACCEPTING_EDGE
        events = []

        # S5 output register
        cell_out = list(self.crossbar)

        # S4 crossbar register
        crossbar = [None] * NUM_PORTS
        for o, selected in enumerate(self.switch_late):
            if selected is not None:
                i, g = selected
                crossbar[o] = (g, self.ingress[i].read_data)

        # S3 dequeue command and credit slot
        dequeue = [None] * NUM_PORTS
        credit_out = [None] * NUM_PORTS
        for i in range(NUM_PORTS):
            if self.command[i] is not None and self.bad_credit[i] is not None:
                raise ModelError(f"input {i}: two credits in one slot")
            if self.command[i] is not None:
                dequeue[i] = self.command[i]
                credit_out[i] = self.command[i]
            elif self.bad_credit[i] is not None:
                credit_out[i] = self.bad_credit[i]
        switch_late = list(self.switch)

        # credits from downstream, judged on the counters before this edge
        returned = []
        for o, g in enumerate(self.credit_register):
            if g is None:
                continue
            if g >= ng or self.outstanding[o][g] == 0:
                events.append(("drop_credit", o))
            else:
                returned.append((o, g))

        # S2 allocation
        eligible = [[set() for _ in range(NUM_PORTS)] for _ in range(NUM_PORTS)]
        for i in range(NUM_PORTS):
            if self.bad_cell[i] is not None:
                continue
            for g in range(ng):
                o = self.route[i][g]
                if (self.occupancy[i][g] > 0
                        and self.outstanding[o][g] < self.limit_compared[g]
                        and self.total[o] < DOWNSTREAM_ENTRIES):
                    eligible[i][o].add(g)
        accepted = self.allocator.allocate(eligible)

        command = [None] * NUM_PORTS
        switch = [None] * NUM_PORTS
        for i, o, g in accepted:
            command[i] = g
            switch[o] = (i, g)
            self.occupancy[i][g] -= 1
            self.outstanding[o][g] += 1
            self.total[o] += 1
        for o, g in returned:
            self.outstanding[o][g] -= 1
            self.total[o] -= 1
        bad_credit = list(self.bad_cell)

        # credit input register
        credit_register = [None] * NUM_PORTS
        if accepting and credits is not None:
            credit_register = [None if c is None else self._group(c) for c in credits]

        # S1 admission
        append = [None] * NUM_PORTS
        bad_cell = [None] * NUM_PORTS
        for i, cell in enumerate(self.input_register):
            if cell is None:
                continue
            g, data = cell
            if g >= ng:
                bad_cell[i] = g
                events.append(("drop_group", i))
            elif not self.ingress[i].free:
                events.append(("drop_full", i))
            else:
                append[i] = (g, data)
                self.occupancy[i][g] += 1

        for i in range(NUM_PORTS):
            self.ingress[i].edge(append[i], dequeue[i])

        # S0 input register
        input_register = [None] * NUM_PORTS
        if accepting and cells is not None:
            input_register = [None if c is None else (self._group(c[0]), c[1] & (2**64 - 1)) for c in cells]

        # the limit comparison is registered, so a limit write first binds
        # the grant two edges later
        self.limit_compared = list(self.limit)

        # error counters take an event one edge after the drop; a clearing
        # write at that edge wins and the event is lost
        cleared = None
        if write is not None:
            cleared, refused = self._write(write)
            if refused:
                self.bad_write = min(self.bad_write + 1, COUNTER_MAX)
        for kind, index in self.pending_events:
            if (kind, index) != cleared:
                counters = getattr(self, kind)
                counters[index] = min(counters[index] + 1, COUNTER_MAX)
        self.pending_events = events

        self.input_register = input_register
        self.bad_cell = bad_cell
        self.bad_credit = bad_credit
        self.command = command
        self.switch = switch
        self.switch_late = switch_late
        self.crossbar = crossbar
        self.cell_out = cell_out
        self.credit_out = credit_out
        self.credit_register = credit_register

    @staticmethod
    def _group(value):
        if not 0 <= value <= 15:
            raise ValueError("a group field is 4 bits")
        return value

    # register port

    def _write(self, write):
        """Apply a register write. Returns the counter it clears, if any, and
        whether it was refused. Only the field bits of the data are read."""
        address, data = write
        ng = self.num_groups
        if ADDRESS_LIMIT <= address < ADDRESS_LIMIT + ng:
            value = data & 0x7F
            if value > LIMIT_MAX:
                return None, True
            self.limit[address - ADDRESS_LIMIT] = value
            return None, False
        if ADDRESS_ROUTE <= address < ADDRESS_ROUTE + 16 * NUM_PORTS and (address & 0xF) < ng:
            value = data & 0xF
            if value >= NUM_PORTS:
                return None, True
            self.route[(address - ADDRESS_ROUTE) >> 4][address & 0xF] = value
            return None, False
        counter = self._counter(address)
        if counter is not None:
            kind, index = counter
            if kind == "bad_write":
                self.bad_write = 0
            else:
                getattr(self, kind)[index] = 0
        return counter, False

    @staticmethod
    def _counter(address):
        index = address & 0xF
        base = address & 0xF0
        if base == ADDRESS_DROP_GROUP and index < NUM_PORTS:
            return ("drop_group", index)
        if base == ADDRESS_DROP_FULL and index < NUM_PORTS:
            return ("drop_full", index)
        if base == ADDRESS_DROP_CREDIT and index < NUM_PORTS:
            return ("drop_credit", index)
        if address == ADDRESS_BAD_WRITE:
            return ("bad_write", 0)
        return None

    def read(self, address):
        ng = self.num_groups
        if address == ADDRESS_INFO:
            return (INFO_ID << 8) | ng
        if ADDRESS_LIMIT <= address < ADDRESS_LIMIT + ng:
            return self.limit[address - ADDRESS_LIMIT]
        if ADDRESS_ROUTE <= address < ADDRESS_ROUTE + 16 * NUM_PORTS and (address & 0xF) < ng:
            return self.route[(address - ADDRESS_ROUTE) >> 4][address & 0xF]
        counter = self._counter(address)
        if counter is not None:
            kind, index = counter
            if kind == "bad_write":
                return self.bad_write
            return getattr(self, kind)[index]
        return 0

    def idle(self):
        """True when the tile holds no cell and owes no credit upstream."""
        return (not any(any(row) for row in self.occupancy)
                and all(all(port.empty) for port in self.ingress)
                and all(len(port.free) == ENTRIES for port in self.ingress)
                and not any(c is not None for c in self.input_register + self.bad_cell + self.bad_credit
                            + self.command + self.switch + self.switch_late + self.crossbar
                            + self.cell_out + self.credit_out))


class Source:
    """Upstream sender toward one tile input, keeping per-group credits."""

    def __init__(self, num_groups, credits=None):
        self.num_groups = num_groups
        start = reset_limit(num_groups) if credits is None else credits
        self.credits = [start] * num_groups
        self.pending = deque()
        self.sent = []

    def offer(self, group, data):
        self.pending.append((group, data))

    def drive(self, edge, ignore_credits=False):
        """Cell to be sampled at this edge: the oldest pending cell whose
        group has a credit. A bad group needs no credit."""
        for index, (group, data) in enumerate(self.pending):
            if group >= self.num_groups:
                del self.pending[index]
                self.sent.append((edge, group, data))
                return (group, data)
            if ignore_credits or self.credits[group] > 0:
                if not ignore_credits:
                    self.credits[group] -= 1
                del self.pending[index]
                self.sent.append((edge, group, data))
                return (group, data)
        return None

    def observe(self, credit):
        if credit is not None and credit < self.num_groups:
            self.credits[credit] += 1


class Sink:
    """Downstream receiver on one tile output. It returns each credit so that
    the tile samples it delay edges after the cell was sampled, one credit an
    edge at most, and holds at most DOWNSTREAM_ENTRIES cells."""

    def __init__(self, delay=4):
        self.delay = delay
        self.received = []
        self.schedule = {}
        self.held = 0

    def observe(self, edge, cell, delay=None):
        if cell is None:
            return
        self.received.append((edge,) + tuple(cell))
        self.held += 1
        if self.held > DOWNSTREAM_ENTRIES:
            raise ModelError("downstream buffer overflow")
        due = edge + (self.delay if delay is None else delay)
        while due in self.schedule:
            due += 1
        self.schedule[due] = cell[0]

    def drive(self, edge):
        group = self.schedule.pop(edge, None)
        if group is not None:
            self.held -= 1
        return group


class Bench:
    """One tile between ten sources and ten sinks."""

    def __init__(self, tile, delay=4):
        self.tile = tile
        self.sources = [Source(tile.num_groups) for _ in range(NUM_PORTS)]
        self.sinks = [Sink(delay) for _ in range(NUM_PORTS)]
        self.edge = 0
        self.writes = {}
        self.credits_seen = [[] for _ in range(NUM_PORTS)]
        self.ignore_credits = [False] * NUM_PORTS

    def settle(self):
        """Run past the first accepting edge after reset."""
        while self.tile.edge_number < FIRST_ACCEPTING_EDGE - 1:
            self.step()

    def write(self, address, data):
        self.step(write=(address, data))

    def step(self, write=None, extra_credits=None):
        self.edge = self.tile.edge_number + 1
        edge = self.edge
        cells = [s.drive(edge, ignore) if self.tile.edge_number + 1 >= FIRST_ACCEPTING_EDGE else None
                 for s, ignore in zip(self.sources, self.ignore_credits)]
        credits = [k.drive(edge) for k in self.sinks]
        if extra_credits:
            for port, group in extra_credits.items():
                credits[port] = group
        cell_out, credit_out = self.tile.outputs()
        for p in range(NUM_PORTS):
            self.sinks[p].observe(edge, cell_out[p])
            self.sources[p].observe(credit_out[p])
            if credit_out[p] is not None:
                self.credits_seen[p].append((edge, credit_out[p]))
        self.tile.clock(cells, credits, write)
        return cell_out, credit_out

    def run(self, edges):
        for _ in range(edges):
            self.step()
