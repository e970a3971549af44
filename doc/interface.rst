Aldhibah-RTR ports and registers
================================

Aldhibah-RTR is a 10-port virtual-output-queued router tile. Each of its ten
input ports takes one 64-bit cell a cycle under credit-based flow control and
returns a credit to its sender as each cell leaves its queue. Each of its ten
output ports sends one cell a cycle to a receiver that returns credits in the
same way. A register port on its own clock holds the group-to-output tables,
the credit limits and the error counters. This document specifies what is seen
at these ports and registers. The flow control follows the credit-based flow
control of "OpenSoC Fabric: An open source, parameterized, network generation
tool" (DAC 2015 slides, section "Hardware Models"), and the allocator follows the
allocator with requests, resources and chosen outputs of the same slides
(section "Developing").

``NUM_GROUPS`` is the number of destination groups, a parameter of 6 to 12.
``G`` stands for it below.


Ports
-----

All ports are packed vectors. Clocked ports are sampled and driven at the
rising edge of their clock.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - width
     - dir
     - meaning
   * - ``clk_core``
     - 1
     - in
     - core clock, 850 MHz (period 1.1765 ns)
   * - ``rst_core_n``
     - 1
     - in
     - core reset, active low, asserted asynchronously, released synchronously
       inside the tile
   * - ``clk_csr``
     - 1
     - in
     - register-port clock, 125 MHz (period 8 ns), asynchronous to ``clk_core``
   * - ``rst_csr_n``
     - 1
     - in
     - register-port reset, active low, asserted asynchronously, released
       synchronously inside the tile

.. list-table:: Cell and credit ports, all on ``clk_core``
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - width
     - dir
     - meaning
   * - ``cell_in_valid``
     - 10
     - in
     - a cell is offered on input ``p`` in this cycle
   * - ``cell_in_group``
     - 40
     - in
     - destination group of the cell
   * - ``cell_in_data``
     - 640
     - in
     - payload of the cell
   * - ``credit_out_valid``
     - 10
     - out
     - one credit is returned to the sender on input ``p``
   * - ``credit_out_group``
     - 40
     - out
     - group of that credit
   * - ``cell_out_valid``
     - 10
     - out
     - a cell is sent on output ``p`` in this cycle
   * - ``cell_out_group``
     - 40
     - out
     - destination group of the cell
   * - ``cell_out_data``
     - 640
     - out
     - payload of the cell
   * - ``credit_in_valid``
     - 10
     - in
     - the receiver on output ``p`` returns one credit
   * - ``credit_in_group``
     - 40
     - in
     - group of that credit

.. list-table:: Register port, all on ``clk_csr``
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - width
     - dir
     - meaning
   * - ``csr_req``
     - 1
     - in
     - access request, held high until ``csr_ack`` rises
   * - ``csr_we``
     - 1
     - in
     - 1 for a write, 0 for a read, held with ``csr_req``
   * - ``csr_addr``
     - 8
     - in
     - register address, held with ``csr_req``
   * - ``csr_wdata``
     - 16
     - in
     - write data, held with ``csr_req``
   * - ``csr_rdata``
     - 16
     - out
     - read data, valid while ``csr_ack`` is high
   * - ``csr_ack``
     - 1
     - out
     - acknowledge

.. list-table:: Scan
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - width
     - dir
     - meaning
   * - ``scan_en``
     - 1
     - in
     - 1 in the shift mode, where it also enables every clock gate, and 0 in
       operation
   * - ``scan_in``
     - 8
     - in
     - input of scan chain ``k`` on bit ``k``
   * - ``scan_out``
     - 8
     - out
     - output of scan chain ``k`` on bit ``k``

Port ``p`` (0 to 9) owns these bits of each vector:

.. list-table::
   :header-rows: 1

   * - vector
     - bits of port ``p``
     - port 7, for example
   * - ``*_valid``
     - ``[p]``
     - ``[7]``
   * - ``*_group``
     - ``[4p+3:4p]``
     - ``[31:28]``
   * - ``*_data``
     - ``[64p+63:64p]``
     - ``[511:448]``

Input ``p`` and output ``p`` face the same neighbour, so ``cell_in`` and
``credit_out`` of port ``p`` form the link from that neighbour and ``cell_out``
and ``credit_in`` of port ``p`` the link back to it.


Cells and credits
-----------------

A transfer is one rising ``clk_core`` edge at which a valid bit is 1. The group
and data bits of the port are sampled at that edge and carry no meaning while
the valid bit is 0. There is no ready signal. Each port takes or sends at most
one cell and one credit a cycle, and flow control rests on credits alone.

A sender keeps one credit counter for each group toward each input of the
tile. After a reset every counter holds ``floor(64 / G)``, so that the counters
of one input sum to no more than the 64 entries of that input's buffer. The
sender spends one credit of group ``g`` for each cell of group ``g`` and sends
only while it holds one. The tile returns one credit of group ``g`` on
``credit_out`` of the input for each cell of group ``g`` that leaves its queue,
and one credit for each cell dropped for a bad group (see `Errors`_). A cell is
never returned twice and never duplicated.

The tile sends a cell on an output only under the same rule toward its
receiver. It counts, for each output and group, the cells sent and not yet
credited (the outstanding count), and for each output the total of these. A
credit on ``credit_in`` of output ``o`` with group ``g`` lowers the count of
``o`` and ``g`` by one. The receiver must return exactly one credit, with the
cell's group, for each cell it takes, once the cell has left its buffer.

The group and data of a cell leave the tile unchanged. Cells of one group from
one input leave in the order in which they arrived. No order is kept between
groups or between inputs.

.. list-table:: Reset value of the credit limits, ``floor(64 / G)``
   :header-rows: 1

   * - ``G``
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - limit
     - 10
     - 9
     - 8
     - 7
     - 6
     - 5
     - 5


Allocation
----------

Each input holds one queue for each group. The table of input ``i`` maps each
group ``g`` to an output ``ROUTE[i][g]``. Allocation cycle ``n`` is the
``clk_core`` cycle that ends at edge ``n``, and its result (at most one cell for
each input and each output) is registered at that edge. It uses the state
registered at edge ``n-1``.

The queue of group ``g`` at input ``i`` is eligible in cycle ``n`` when all of
these hold at edge ``n-1``:

* the queue holds a cell that has not been granted,
* the outstanding count of output ``o = ROUTE[i][g]`` and group ``g`` is below
  ``LIMIT[g]``,
* the total outstanding count of output ``o`` is below 64,

and when input ``i`` did not drop a cell for a bad group at edge ``n-1`` (see
`Where requests meet`_).

Allocation is one iteration of request, grant and accept, with three kinds of
round-robin pointer. All of them reset to 0.

1. For each output ``o``, input ``i`` offers the first eligible group mapped to
   ``o`` in the order ``q[i][o]``, ``q[i][o]+1``, ... ``G-1``, ``0``, ...
   Input ``i`` requests ``o`` when it has such a group.
2. Each output ``o`` grants the first requesting input in the order ``r[o]``,
   ``r[o]+1``, ... 9, 0, ...
3. Each input ``i`` accepts the first granting output in the order ``a[i]``,
   ``a[i]+1``, ... 9, 0, ...

For each accepted grant of output ``o`` to input ``i`` with group ``g``, at edge
``n``: ``a[i]`` becomes ``o+1``, ``r[o]`` becomes ``i+1`` (both modulo 10),
``q[i][o]`` becomes ``g+1`` (modulo ``G``), the cell at the head of that queue
is dequeued, and the outstanding counts of ``o`` rise by one. An output whose
grant is not accepted keeps its pointer and sends nothing in that cycle.


Latency and throughput
----------------------

The pin-to-pin timing of one cell, with edge 0 the edge at which the tile
samples it and no other cell competing:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - the tile samples the cell on ``cell_in``
   * - 1
     - the cell is written to the queue
   * - 2
     - the grant is registered (the earliest allocation cycle that sees the cell)
   * - 3
     - the credit is registered on ``credit_out``
   * - 4
     - the sender samples the credit
   * - 5
     - the cell is registered on ``cell_out``
   * - 6
     - the receiver samples the cell

In general a grant registered at edge ``n`` puts its credit on ``credit_out``
in the cycle after edge ``n+1`` and its cell on ``cell_out`` in the cycle after
edge ``n+3``. The idle latency is therefore 6 cycles, within the bound of 8.
A credit sampled on ``credit_in`` at edge ``m`` lowers the outstanding count at
edge ``m+1``, and the earliest grant that relies on it is registered at edge
``m+2``.

**Throughput.** With every output busy the tile sends 10 cells a cycle, which
is 10 x 64 bits x 850 MHz = 544 Gb/s.

**Credit round trip between tiles.** A credit spent by a grant at edge 2 is
back in use for the grant at edge 12. The receiving tile samples the cell at
edge 6 (its own edge 0) and registers the credit on its ``credit_out`` at its
edge 3, our edge 9. Our ``credit_in`` samples it at edge 10, the count falls at
edge 11, and the next grant on that credit is registered at edge 12. One group
alone on an output therefore sends ``min(LIMIT[g], 10)`` cells every 10 cycles.
At the chosen 6 groups the reset limit is 10, so one group alone runs at the
full link rate. At 8 groups the reset limit of 8 would give 8/10 of the link,
and at 12 groups the limit of 5 gives 5/10.

**Hotspot.** Inputs 1 to 9 send only to output 0, input 0 holds cells for
outputs 0 and 1, and the limits of those groups are raised to 16, so that no
credit counter binds (16 is more than the round trip of 10). Output 1 has no
other requester and grants input 0 in every cycle. Output 0 moves its pointer
only when its grant is accepted, so it grants its ten inputs in turn and grants
input 0 once in every ten cycles. In that cycle input 0 holds both grants, and
its accept pointer stands at output 2 (one past output 1, which it accepted in
the cycle before), so the first grant it meets is that of output 0. Output 1
then idles one cycle in ten and carries 0.9 cells a cycle, while output 0
carries 1. The bench requires at least 0.85 cells a cycle on output 1, which
leaves room for the start of the measurement and for the phase of the
ten-cycle pattern within its window.

**Receiver bound.** A queue is eligible only while the total outstanding count
of its output is below 64, so at most 64 cells sent on one output are ever
without their credit. A receiver with 64 entries for this link never
overflows, whatever the limits are.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two or more inputs request one output
     - the output grants one by round robin, and its pointer moves to one past
       the winner only if the winner accepts
   * - one input is granted by two or more outputs
     - the input accepts one by round robin, and the other outputs send
       nothing in that cycle
   * - one input has two or more eligible groups mapped to one output
     - the input offers one by round robin, whose pointer moves only when that
       offer is accepted
   * - a cell joins a queue at the edge at which the queue's last cell leaves
     - Both happen and the order holds. The joining cell becomes the new head
       (the tail bypass).
   * - a cell joins a queue and a cell of the queue is granted at one edge
     - both apply to the queue's count
   * - an entry is freed and a cell needs a free entry at one edge
     - The freed entry is usable from the next edge. With credits kept, a free
       entry is always found.
   * - a grant and a credit on one outstanding count at one edge
     - both apply, so the count is unchanged
   * - a grant and a credit on one outstanding count of 0 at one edge
     - the credit is judged against the count before the edge, so it is
       dropped and counted, and the count becomes 1
   * - a credit for a cell with a bad group and a dequeue credit of one input
     - see below
   * - a register write and traffic on one table entry or limit
     - see `Register access and traffic`_
   * - an error event and a clearing write on one counter at one edge
     - the write wins: the counter becomes 0 and the event is lost
   * - a register read and an error event on one counter at one edge
     - the read returns the count before the event, and the event is counted

``credit_out`` of an input carries one credit a cycle. A cell with a bad group
sampled at edge ``n`` is dropped when it would be written (edge ``n+1``), and
its credit is registered on ``credit_out`` at edge ``n+3``, the edge at which
the credit of a dequeue granted at edge ``n+2`` would be registered. The
requests of that input are masked in allocation cycle ``n+2``, so it is granted
nothing then and the slot is free. The credit carries the group as received
(``G`` to 15), and the sender samples it at edge ``n+4``. The cost is one
allocation cycle of that input for each cell with a bad group. Other inputs are
not affected, but an output that would have served that input in that cycle
may stay idle.


Errors
------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - event
     - action
     - counted in
   * - a cell on input ``i`` with group ``G`` or above
     - dropped, its credit returned as above, even when no entry is free
     - ``DROP_GROUP[i]``
   * - a cell on input ``i`` that finds no free entry (its sender broke its
       credits)
     - dropped, no credit returned
     - ``DROP_FULL[i]``
   * - a credit on output ``o`` with group ``G`` or above
     - dropped, no count changes
     - ``DROP_CREDIT[o]``
   * - a credit on output ``o`` for a group whose outstanding count is 0
     - dropped, the count stays 0
     - ``DROP_CREDIT[o]``
   * - a write of a value above 9 to ``ROUTE[i][g]``
     - ignored
     - ``BAD_WRITE``
   * - a write of a value above 64 to ``LIMIT[g]``
     - ignored
     - ``BAD_WRITE``

Every counter counts one for each event and stops at 255. Traffic continues
after every error. Writes to read-only or unused addresses are ignored and not
counted.


Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``clk_csr``:

1. The requester raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
   ``csr_wdata`` and holds all four until ``csr_ack`` rises.
2. The tile makes the access once and raises ``csr_ack``. For a read
   ``csr_rdata`` holds the register's contents, and for a write it holds the
   contents just before the write. ``csr_rdata`` is valid while ``csr_ack`` is
   high and carries no meaning otherwise.
3. The requester lowers ``csr_req``. ``csr_ack`` falls at the first
   ``clk_csr`` edge that samples ``csr_req`` low.
4. A new request may start once ``csr_ack`` is low.

Inside the tile the request crosses into ``clk_core`` through a two-flop
synchronizer, the core makes the access at one ``clk_core`` edge (the access
edge), and the acknowledge crosses back through another two-flop synchronizer.
The port takes a request at a ``clk_csr`` edge at which ``csr_req`` is 1,
``csr_ack`` is 0 and the acknowledge of the previous access has been seen low
inside the port.

.. list-table:: Handshake timing at the specified clock rates
   :header-rows: 1
   :widths: 22 78

   * - ``clk_csr`` edge
     - event
   * - C0
     - the port takes the request
   * - between C0 and C2
     - the core makes the access at its access edge
   * - C4
     - ``csr_ack`` rises with ``csr_rdata``
   * - the first edge after C4 that samples ``csr_req`` low
     - ``csr_ack`` falls
   * - C7 or the first edge after ``csr_ack`` fell, whichever is later
     - the port can take the next request

The access edge falls between C0 and C2 because four ``clk_core`` periods
(4.7 ns) fit in one ``clk_csr`` period. A requester that answers ``csr_ack`` at
the next edge completes one access every eight ``clk_csr`` cycles.

Register access and traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``ROUTE`` write made at access edge ``k`` is used by allocation cycle ``k+1``,
so the first grant under the new table is registered at edge ``k+1``. The limit
comparison is registered, so a ``LIMIT`` write made at edge ``k`` first binds
the grant registered at edge ``k+2``. Seen from the ports, every grant
registered after ``csr_ack`` rises uses the new value, and grants registered
between C0 and that edge may use either. A cell already queued goes to the
output that the table names when the cell is granted, and its credit later
lowers the outstanding count of that output. After a table change the cells of
one queue can leave through two outputs, so the order between them is not
kept. A limit lowered below a group's outstanding count stops new grants of
that group on that output until enough credits have returned. Nothing already
sent is withdrawn, and the 64-cell receiver bound holds throughout.

Register map
~~~~~~~~~~~~

Addresses are 8 bits and data 16 bits. Only the bits of a register's field are
written. Unused bits and unused addresses read 0, and writes to them are
ignored. The tables, limits and counters belong to the core and are reset by
``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 14 44

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x00``
     - ``INFO``
     - RO
     - constant
     - ``[15:8]`` 0xA0, ``[7:4]`` 0, ``[3:0]`` ``G`` (``0xA006`` at the chosen 6 groups)
   * - ``0x10 + g``, ``g < G``
     - ``LIMIT[g]``
     - RW
     - ``floor(64 / G)``
     - ``[6:0]`` credit limit of group ``g`` on every output, 0 to 64
   * - ``0x20 + 16i + g``, ``i < 10``, ``g < G``
     - ``ROUTE[i][g]``
     - RW
     - ``(i + g) mod 10``
     - ``[3:0]`` output of group ``g`` at input ``i``, 0 to 9
   * - ``0xC0 + i``, ``i < 10``
     - ``DROP_GROUP[i]``
     - RO, write clears
     - 0
     - ``[7:0]`` cells dropped at input ``i`` for a bad group
   * - ``0xD0 + i``, ``i < 10``
     - ``DROP_FULL[i]``
     - RO, write clears
     - 0
     - ``[7:0]`` cells dropped at input ``i`` for want of a free entry
   * - ``0xE0 + o``, ``o < 10``
     - ``DROP_CREDIT[o]``
     - RO, write clears
     - 0
     - ``[7:0]`` credits dropped at output ``o``
   * - ``0xF0``
     - ``BAD_WRITE``
     - RO, write clears
     - 0
     - ``[7:0]`` ignored ``ROUTE`` and ``LIMIT`` writes

A write to ``LIMIT[g]`` is judged on ``csr_wdata[6:0]`` and a write to
``ROUTE[i][g]`` on ``csr_wdata[3:0]``, and the other data bits are not read. A
write of any data to a counter clears it. A limit of 0 stops its group. The
limits of the groups that reach one output should sum to 64 or less, so that a
congested group holds only its own share of the receiver's buffer.


Revision B1 registers
~~~~~~~~~~~~~~~~~~~~~

Revision B1 adds one read-only register for each output, so that the switch's
management can see which groups an output holds back, and a revision byte in
``INFO``. Its pins, traffic and every other register are as above.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 14 44

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x00``
     - ``INFO``
     - RO
     - constant
     - ``[15:8]`` 0xB1, ``[7:4]`` 0, ``[3:0]`` ``G`` (``0xB106`` at the chosen 6 groups)
   * - ``0x01 + o``, ``o < 10``
     - ``OPEN[o]``
     - RO
     - 0, then see below
     - bit ``g`` (``g < G``) is 1 while output ``o`` may be granted a cell of
       group ``g``; the other bits read 0

Bit ``g`` of ``OPEN[o]`` is the allocator's registered flag for output ``o``
and group ``g`` (see `Allocation`_). The flag registered at edge ``n`` is 1
when both of these hold after edge ``n``:

- the outstanding count of group ``g`` on output ``o`` is below ``LIMIT[g]``
  as it stood before edge ``n``
- the total outstanding count of output ``o`` is below 64

A read returns the flags as they stand at its access edge, that is as
registered at the edge before it. Addresses 0x0B to 0x0F stay unused. A write
to ``OPEN[o]`` is ignored and not counted, and ``csr_rdata`` then holds the
flags, as for a read.

.. list-table:: What an ``OPEN[o]`` read returns
   :header-rows: 1
   :widths: 40 60

   * - case
     - bit ``g`` read
   * - no cell of group ``g`` outstanding on ``o``, ``LIMIT[g]`` above 0 and
       fewer than 64 cells outstanding on ``o`` in all groups
     - 1
   * - ``LIMIT[g]`` cells of group ``g`` outstanding on ``o`` (its credits
       held by the receiver)
     - 0. A credit sampled at edge ``n`` makes the bit 1 for a read at access
       edge ``n+2``. If a cell of the group waits for the output, its grant at
       edge ``n+2`` takes the count back to the limit, and later reads give 0
       again.
   * - 64 cells outstanding on ``o`` in all groups (the receiver full)
     - 0 for every group
   * - ``LIMIT[g]`` is 0
     - 0 on every output
   * - during the core reset
     - the flags are 0, and the read waits until the reset ends
   * - the first access after a core reset
     - the flags are registered at the first ``clk_core`` edge after the
       reset ends, two edges before the earliest access, so the read returns
       1 for each group whose reset limit is above 0 (``0x003F`` at the chosen
       6 groups)
   * - the first access after a register-port reset alone
     - the flags as they stand, since that reset does not reach the core

Where a read meets other events:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - an ``OPEN[o]`` read and a grant of output ``o`` at the access edge
     - the read returns the flags before the grant, which counts from the
       next read on
   * - an ``OPEN[o]`` read and a credit on output ``o`` at one edge
     - a credit sampled on ``credit_in`` at edge ``n`` lowers the count at
       edge ``n+1`` and the flag at that edge, so a read whose access edge is
       ``n+2`` or later sees it and an earlier one does not
   * - an ``OPEN`` read after a ``LIMIT[g]`` write
     - A write made at access edge ``k`` is used by the flags registered at
       edge ``k+1``, which a read first returns at access edge ``k+2``. Two
       accesses are always several ``clk_csr`` cycles apart, so every read
       that follows the write returns flags judged against the new limit.
   * - a ``LIMIT[g]`` write below a group's outstanding count
     - bit ``g`` reads 0 on the outputs concerned until enough credits have
       returned

Seen from the ports, a read whose request follows a change by more than one
``clk_csr`` cycle always returns the flags after it. Grants and credits that
fall between C0 and C2 of the read's own handshake may be seen or not.

``INFO``'s bits 7 to 0, the register-port timing, the resets and the errors are
as in A0 and B0.

Revision B2 registers
~~~~~~~~~~~~~~~~~~~~~

Revision B2 adds one bit to each ``OPEN[o]``, so that the management can tell
an output held back by its receiver's space from one held back by its credits,
and the revision byte 0xB2 in ``INFO``. Its pins, traffic and every other
register are as in B1.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 14 44

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x00``
     - ``INFO``
     - RO
     - constant
     - ``[15:8]`` 0xB2, ``[7:4]`` 0, ``[3:0]`` ``G`` (``0xB206`` at the chosen 6 groups)
   * - ``0x01 + o``, ``o < 10``
     - ``OPEN[o]``
     - RO
     - 0, then see below
     - bit ``g`` (``g < G``) as in B1; bit ``G`` is 1 while 64 cells sent on
       output ``o`` are not yet credited; the bits above ``G`` read 0

Bit ``G`` (bit 6 at the chosen 6 groups, bit 8 at 8 groups and bit 12 at 12)
is registered at the same edge and from the same count as the group flags: it
is 1 when the in-flight count of output ``o`` (cells sent and not yet
credited, in all groups) stands at 64 after edge ``n``. A read returns it as
registered at the edge before its access edge. The group flags need fewer
than 64 cells in flight, so a 1 in bit ``G`` always comes with 0 in every
group bit. A group bit at 0 with bit ``G`` at 0 is held by that group's
credits, that is by ``LIMIT[g]``. A write to ``OPEN[o]`` is still ignored and
not counted.

.. list-table:: What bit ``G`` of an ``OPEN[o]`` read returns
   :header-rows: 1
   :widths: 40 60

   * - case
     - bit ``G`` read
   * - fewer than 64 cells outstanding on ``o``
     - 0
   * - 64 cells outstanding on ``o`` (the receiver full, its credits
       withheld)
     - 1, with every group bit 0
   * - one credit returned to a full receiver
     - a credit sampled on ``credit_in`` at edge ``n`` lowers the count at
       edge ``n+1``, so a read whose access edge is ``n+2`` or later returns
       0 and an earlier one returns 1. If a cell waits for the output, its
       grant at edge ``n+2`` can fill the receiver again, and later reads
       give 1 again.
   * - ``LIMIT[g]`` is 0 for every group
     - 0 once the cells sent before the limits fell are credited, since no
       cell is sent at a limit of 0; every group bit reads 0
   * - during the core reset
     - the count is 0, and the read waits until the reset ends
   * - the first access after a core reset
     - 0, since the reset clears the count
   * - the first access after a register-port reset alone
     - the bit as it stands, since that reset does not reach the core

Where a read meets other events:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - an ``OPEN[o]`` read and a grant of output ``o`` at the access edge
     - the read returns the bit before the grant, which counts from the
       next read on
   * - an ``OPEN[o]`` read and a credit on output ``o`` at one edge
     - as in the table above: seen from access edge ``n+2`` on, for bit
       ``G`` and the group bits alike
   * - an ``OPEN`` read after a ``LIMIT[g]`` write
     - bit ``G`` does not depend on the limits; the group bits follow B1's
       rule (a write at access edge ``k`` is first returned at access edge
       ``k+2``)

At 8 groups and more, bit ``G`` lies in ``csr_rdata[15:8]`` and is held and
crossed by the upper read registers as the lower byte is, so a read returns
all of ``OPEN[o]`` from one access edge. ``INFO``'s bits 7 to 0, the
register-port timing, the resets and the errors are as in A0, B0 and B1.

Deep-buffer derivative registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deep-buffer derivative (``aldhibah_rtr_deep``) holds 128 cells at each
input, lets each output's receiver space be set, and gives each output its own
credit limits, so that one tile can drive a deep receiver over a long link and
an A0-class receiver at once. Its pins, the register port's timing, the
errors and every register not named here are as in B2. The derivative is
built for 6 to 8 groups (6 as released): above 8 its limit addresses would
meet the next table row, so the RTL does not elaborate there.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 14 44

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x00``
     - ``INFO``
     - RO
     - constant
     - ``[15:8]`` 0xD0, ``[7:4]`` 0, ``[3:0]`` ``G`` (``0xD006`` at the chosen 6 groups)
   * - ``0x01 + o``, ``o < 10``
     - ``OPEN[o]``
     - RO
     - 0, then see below
     - bit ``g`` (``g < G``) is 1 while output ``o`` may be granted a cell of
       group ``g``; bit ``G`` is 1 while the in-flight count of ``o`` is at or
       above ``SPACE[o]``; the bits above ``G`` read 0
   * - ``0x10 + g``, ``g < G``
     - ``LIMIT[g]``
     - RW
     - ``floor(64 / G)``
     - write: ``[15:0]``, 0 to 128, sets ``LIMIT[o][g]`` of every output;
       read: ``[7:0]`` ``LIMIT[0][g]``
   * - ``0x20 + 16i + g``, ``i < 10``, ``g < G``
     - ``ROUTE[i][g]``
     - RW
     - ``(i + g) mod 10``
     - ``[3:0]`` output of group ``g`` at input ``i``, 0 to 9, judged on ``[15:0]``
   * - ``0x28 + 16o + g``, ``o < 10``, ``g < G``
     - ``LIMIT[o][g]``
     - RW
     - ``floor(64 / G)``
     - ``[7:0]`` credit limit of group ``g`` on output ``o``, 0 to 128, judged
       on ``[15:0]``
   * - ``0xC0 + i``, ``0xD0 + i``, ``0xE0 + o``
     - ``DROP_GROUP[i]``, ``DROP_FULL[i]``, ``DROP_CREDIT[o]``
     - RO, write clears
     - 0
     - as in A0; ``DROP_FULL[i]`` counts cells that find all 128 entries taken
   * - ``0xF0``
     - ``BAD_WRITE``
     - RO, write clears
     - 0
     - ``[7:0]`` ignored ``ROUTE``, ``LIMIT`` and ``SPACE`` writes
   * - ``0xF1 + o``, ``o < 10``
     - ``SPACE[o]``
     - RW
     - 64
     - ``[7:0]`` buffer entries of output ``o``'s receiver, 0 to 128, judged
       on ``[15:0]``

**Writes.** A write to ``SPACE[o]``, ``LIMIT[o][g]`` or ``LIMIT[g]`` is taken
when ``csr_wdata[15:0]``, read as one unsigned number, is 128 or less. A write
to ``ROUTE[i][g]`` is taken when ``csr_wdata[15:0]`` is 9 or less. Any other
such write is ignored, leaves the register as it was, and raises ``BAD_WRITE``
by one (saturating at 255). So 129, 0x0100, 0x0180 and 0xFFFF are all
ignored and counted, and so is a table write of 0x0010, which A0 would have
taken as output 0. Every ``csr_wdata`` bit is thus read. A write of any data to
a counter clears it. Writes to ``INFO``, ``OPEN[o]`` and unused addresses are
ignored and not counted. For every write ``csr_rdata`` holds the register's
contents just before the write, as in A0.

**The limits.** A group of input ``i`` queued for output ``o`` is eligible
only while the outstanding count of ``o`` and that group is below
``LIMIT[o][g]`` and the in-flight count of ``o`` (its outstanding cells in
all groups) is below ``SPACE[o]``. A write to ``LIMIT[g]`` at access edge ``k``
sets ``LIMIT[o][g]`` of all ten outputs at that edge, so that A0's software,
which writes only ``LIMIT[g]``, still works. A read of ``LIMIT[g]`` returns
output 0's limit, ``LIMIT[0][g]``, which after such a write is the value
written to every output; after per-output writes it says nothing of the other
outputs. A limit of 0 stops its group on its output, and a ``SPACE`` of 0
stops the output. An output's limits should sum to ``SPACE[o]`` or less, so
that a congested group holds only its own share of the receiver.

**Pairing.** An output joined by a long link to a deep tile keeps ``SPACE[o]``
at 128 and its limits at 21 (6 x 21 = 126): a group alone then runs at the full
link rate over a credit round trip of up to 21 cycles, that is five register
stages each way on the link. An output to an A0-class tile keeps
``SPACE[o]`` at 64 and its limits at 10 (the reset values), which carries a
round trip of up to 10 cycles, the A0-class tiles' own. Both settings can
stand in one tile at once, on different outputs. A tile's inputs always hold
128 entries, so its upstream sender's ``SPACE`` and limits for this link may
describe 128.

**Bit G of OPEN.** Bit ``G`` of ``OPEN[o]`` is registered at the same edge and
from the same next count as the group flags: it is 1 when the in-flight count
of ``o`` after edge ``n`` is at or above ``SPACE[o]`` as it stood before edge
``n``. The group flags need the count below ``SPACE[o]``, so a 1 in bit ``G``
always comes with 0 in every group bit, and a group bit at 0 with bit ``G`` at
0 is held by ``LIMIT[o][g]``.

.. list-table:: What a read returns
   :header-rows: 1
   :widths: 40 60

   * - case
     - read
   * - ``SPACE[o]``, ``LIMIT[o][g]``, ``LIMIT[g]`` or ``ROUTE[i][g]`` in
       mid-traffic
     - the register's value; traffic never changes it
   * - ``OPEN[o]`` in mid-traffic
     - the flags as registered at the edge before the access edge, as in B1
       and B2, with ``LIMIT[o][g]`` and ``SPACE[o]`` in place of ``LIMIT[g]``
       and 64
   * - ``OPEN[o]`` with ``SPACE[o]`` cells in flight on ``o`` (the receiver
       full)
     - bit ``G`` 1, every group bit 0; a credit sampled on ``credit_in`` at
       edge ``n`` is seen from access edge ``n+2`` on
   * - during the core reset
     - the read waits until the reset ends
   * - the first access after a core reset
     - ``SPACE[o]`` 64 (``0x0040``), ``LIMIT[o][g]`` and ``LIMIT[g]`` 10
       (``0x000A``), ``ROUTE`` the reset table, counters 0, ``OPEN[o]``
       ``0x003F`` (flags registered at the first ``clk_core`` edge after the
       reset, two edges before the earliest access; bit ``G`` 0), ``INFO``
       ``0xD006``
   * - the first access after a register-port reset alone
     - every register as it stands, since that reset does not reach the core

Where a write meets traffic:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a ``SPACE[o]`` or limit write at access edge ``k``
     - the register holds the new value after edge ``k``; the flags
       registered at edge ``k+1`` are judged against it, so the first grant
       that it binds is registered at edge ``k+2``, and an ``OPEN`` read first
       returns it at access edge ``k+2``. Seen from the ports, every grant
       registered after ``csr_ack`` rises uses the new value, and grants
       registered between C0 and that edge may use either
   * - such a write and a grant of output ``o`` at edge ``k``
     - the grant was judged on the flags before the write and stands; it
       counts against the new value from edge ``k+1``
   * - such a write and a credit sampled on ``credit_in`` at edge ``k``
     - the credit lowers the count at edge ``k+1``, where the flags are
       judged against the new value, so both are seen together from access
       edge ``k+2``
   * - a ``SPACE[o]`` write below the in-flight count of ``o``
     - nothing already sent is withdrawn; ``o`` sends nothing, its group bits
       read 0 and bit ``G`` reads 1 until credits bring the count below the
       new ``SPACE[o]``. If the receiver is really that small, the cells
       already in flight beyond it are the writer's fault: lower ``SPACE``
       only while the output is idle and its credits are home
   * - a limit write below a group's outstanding count
     - that group's bit reads 0 on the outputs concerned until enough
       credits have returned

After a core reset every output is set for an A0-class receiver (``SPACE``
64, limits 10), so that a tile fresh from reset cannot overflow one; software
raises ``SPACE`` and the limits of its long-link outputs after every core
reset, as it writes the tables.


Resets
------

Each reset is asserted asynchronously, released through a two-flop
synchronizer on its own clock, and then acts on the logic at clock edges. Both
clocks must run while either reset is low. Either clock may stop while both
resets are high (``clk_core`` only for the whole fabric, since it is one clock
for all tiles). Nothing is lost, and an access in flight completes once, with
its data, after both clocks run again; the table of handshake timing (Register
port) holds while both clocks run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Queues, counts, pointers, pipelines, tables, limits and error counters
       return to their reset values, and the cells held in the tile are lost
       without credits. From the second rising ``clk_core`` edge after
       ``rst_core_n`` falls, ``cell_out_valid`` and ``credit_out_valid`` are 0
       and no transfer is taken. A register access waits and completes after
       the reset ends (see below). The ``clk_csr`` side is not affected.
   * - ``rst_csr_n`` alone
     - The ``clk_csr`` side returns to idle and ``csr_ack`` is 0 from the
       second rising ``clk_csr`` edge after ``rst_csr_n`` falls. An access that
       has not been acknowledged is either made once in the core or not made,
       and is never acknowledged. Traffic, tables and counters are not affected.
   * - both
     - both of the above, and an access in flight is lost

The cell and credit ports take transfers from the fifth rising ``clk_core``
edge after ``rst_core_n`` rises, edge 1 being the first rising edge after the
release. Transfers before it may be ignored and must not be sent. The fifth
edge is the first that is safe in silicon. The release can reach the
synchronizer up to one core period late, since that path is bounded by one
period, so it may miss edge 1 and fall into the setup window of edge 2. The
first stage is then certain to hold 1 only at edge 3, the second stage at edge
4, and the port registers, which take the synchronized reset at a clock edge,
leave reset at edge 5. In a simulation without delays the ports already take
transfers at edge 3, so edges 3 and 4 are not checked.

``rst_core_n`` must stay low for at least six ``clk_csr`` cycles (48 ns). A
shorter core reset can make the core repeat an access that the ``clk_csr`` side
has already acknowledged. After the core raises its acknowledge, the
``clk_csr`` side needs up to four ``clk_csr`` cycles to act on it (up to one
cycle until the first synchronizer stage samples it, one more if that stage
resolves late, one for the second stage and one edge to act), and it lowers its internal request at that edge without waiting for ``csr_req`` to
fall. A core reset of six cycles outlasts that request, with two cycles to
spare for the raw reset paths and the core's own synchronizers, so the core
never meets it again after the reset. ``rst_csr_n`` needs one ``clk_csr`` cycle
low. Its synchronizer then holds the internal request low for at least two
more ``clk_csr`` cycles (16 ns), far longer than the core needs to lower its
acknowledge (four ``clk_core`` cycles, 4.7 ns).

A register access meets a core reset in one of three ways:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - state at the core reset
     - outcome
   * - the core has not made the access
     - the access waits and is made after the reset ends, on the reset
       values. A request that the port took at least one ``clk_csr`` cycle
       before the release is made at the fifth rising ``clk_core`` edge after
       ``rst_core_n`` rises in a simulation without delays, at the seventh at
       the latest in silicon (the two edges of the first transfer's margin).
       One taken later is made at the later of that edge and the third rising
       ``clk_core`` edge after C1 of its handshake (the ``clk_csr`` edge after
       C0) in such a simulation, the fifth at the latest in silicon (the same
       two edges of margin on the request's crossing): at the fifth to the
       tenth edge after the release in such a simulation, the twelfth at the
       latest in silicon, and always between C0 and C2 of its handshake.
       ``csr_ack`` rises at the third or fourth rising ``clk_csr`` edge after
       the release in such a simulation and at the fifth at the latest
   * - the core has made the access, and the ``clk_csr`` side sees the
       acknowledge
     - ``csr_ack`` rises with the value read before the reset (the core's
       read-data register has no reset), and a write made before the reset has
       been undone by it
   * - the core has made the access, and the reset clears the acknowledge
       before the ``clk_csr`` side sees it
     - the access is made again after the reset, on the reset values, and
       acknowledged once

The requester cannot tell the last two apart, so tables and limits must be
written again after every core reset.

The ``clk_csr`` side leaves reset at the third rising ``clk_csr`` edge after
``rst_csr_n`` rises (the fourth if its synchronizer resolves late) and takes a
request from that edge; for a request held through the release ``csr_ack``
rises at the seventh edge in a simulation without delays. A request that is
high when the side leaves reset is taken as a new access, so a requester lowers
``csr_req`` while ``rst_csr_n`` is low unless it wants the access repeated. A
request raised in the first ``clk_csr`` cycle after ``rst_csr_n`` rises is taken
once the side leaves reset and completes normally.

**Resets in a fabric.** All tiles and endpoints of a connected fabric must be
held in core reset together and released together. A tile reset alone loses
the cells it holds, and their credits never return. Its upstream neighbour
then keeps those cells outstanding for good, so a group whose count has reached
its limit never sends on that link again. Its downstream neighbour still holds
cells from it, whose credits the reset tile drops as credits with nothing
outstanding, and meanwhile the reset tile may send another 64 cells into that
neighbour's buffer, which overflows. The integration notes give the rule for
the level above.


Modes and scan
--------------

In operation (the ``func`` mode) ``scan_en`` must be 0. In the ``shift`` mode
``scan_en`` is 1, both clocks run at 100 MHz, and the eight chains shift from
``scan_in[k]`` to ``scan_out[k]``. The cell, credit and register ports carry no
meaning in that mode. After power-up and after the shift mode every register
holds an arbitrary value, so both resets are needed before traffic or register
accesses. The RTL drives ``scan_out`` to 0 and does not read ``scan_in``. The
chains are inserted after synthesis.

The outputs that carry control are ``cell_out_valid``, ``credit_out_valid``
and ``csr_ack``. They are never unknown from the edge at which their reset
acts. Group and data outputs may be unknown until their first transfer.
