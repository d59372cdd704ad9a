Ray-query batcher interface
===========================

The batcher (``rqb_top``) takes ray queries from the four shader quadrants of
one streaming multiprocessor, stages them in four bank partitions
(``u_bank0`` to ``u_bank3``, each an ``rqb_bank``), gathers them into batches
of 32 rays of one kind for the traversal unit, and returns each result to the
quadrant that sent the query. This document gives what is seen at the ports
and registers of both levels. Widths are given for ``SLOTS = 128``, where a
ring index is 7 bits wide (``IDX = $clog2(SLOTS)``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``core_clk``
     - 1.0 GHz. Every data port is timed on its rising edge.
   * - ``ring_clk``
     - 200 MHz, asynchronous to ``core_clk``. Register ring ports only.
   * - ``core_rst_n``
     - Core reset, asserted low. Assertion is asynchronous. Release is
       synchronised once, in the top, and reaches the top's logic and every
       bank in the same ``core_clk`` cycle. A pulse of any width is a full
       reset.
   * - ``ring_rst_n``
     - Register ring reset, asserted low, asynchronous assertion,
       release synchronised to ``ring_clk`` at each level. A pulse of any
       width is a full reset.

Cycle 0 is the first ``core_clk`` cycle in which the core logic is out of
reset. It begins at most 6 cycles after ``core_rst_n`` rises. The top and all
four banks agree on it, because the bank's ``core_rst_n`` is a synchronous
reset driven by the top through the same number of register stages for every
bank.

Top ports
---------

``<n>`` is the quadrant, 0 to 3. ``<l>`` is the traversal lane, 0 or 1.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - content
   * - ``q<n>_query_valid``
     - in
     - 1
     - a query is on ``q<n>_query_data``
   * - ``q<n>_query_data``
     - in
     - 290
     - query, see `Query`_
   * - ``q<n>_credit_valid``
     - out
     - 1
     - one credit
   * - ``q<n>_credit_slot``
     - out
     - 3
     - ingress queue entry that the credit grants
   * - ``q<n>_result_valid``
     - out
     - 1
     - a result is on ``q<n>_result_data``
   * - ``q<n>_result_data``
     - out
     - 152
     - result, see `Result to a quadrant`_
   * - ``trv<l>_ray_valid``
     - out
     - 1
     - a ray is offered on lane ``l``
   * - ``trv<l>_ray_ready``
     - in
     - 1
     - traversal takes the ray
   * - ``trv<l>_ray_data``
     - out
     - 268
     - ray, see `Ray to traversal`_
   * - ``trv<l>_result_valid``
     - in
     - 1
     - a result is offered
   * - ``trv<l>_result_ready``
     - out
     - 1
     - the batcher takes the result
   * - ``trv<l>_result_data``
     - in
     - 140
     - result, see `Result from traversal`_
   * - ``csr_in_valid``, ``csr_in_data``
     - in
     - 1, 16
     - register ring flit into the top
   * - ``csr_in_ready``
     - out
     - 1
     - the ring takes the flit
   * - ``csr_out_valid``, ``csr_out_data``
     - out
     - 1, 16
     - register ring flit out of the top
   * - ``csr_out_ready``
     - in
     - 1
     - the next node takes the flit
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - scan chains

A transfer on a valid/ready pair happens in a cycle in which both are high.
``q<n>_query``, ``q<n>_credit`` and ``q<n>_result`` have no ready: a
transfer happens in every cycle in which valid is high.

Field layouts
-------------

Query
~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:0
     - ray: origin x, y, z (31:0, 63:32, 95:64), direction x, y, z (127:96,
       159:128, 191:160), tmin (223:192), tmax (255:224), FP32 each
   * - 256
     - kind: 0 closest-hit, 1 shadow
   * - 280:257
     - return address, 24 bits. Its bits 23:22 name the destination quadrant
   * - 288:281
     - warp id
   * - 289
     - last ray of the warp

The batcher does not read the ray fields. It carries them unchanged.

Ray to traversal
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:0
     - ray, as in the query
   * - 265:256
     - slot tag: bank (265:264), kind (263), ring index (262:256)
   * - 266
     - first ray of the batch
   * - 267
     - last ray of the batch

Result from traversal
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - slot tag, as on the ray
   * - 139:10
     - hit record, 130 bits, opaque to the batcher

Result to a quadrant
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 21:0
     - return address bits 21:0
   * - 151:22
     - hit record, unchanged

Quadrant link
-------------

Each quadrant has an ingress queue of 8 entries. A query may be sent only
against a credit that the quadrant holds, and each query uses up one credit.
A credit can be used from the cycle in which it is sent.
Every credit names the queue entry that it grants in ``q<n>_credit_slot``.
The queue fills and drains in entry order, so the quadrant can ignore the
number or use it to check its count.

After the core reset ends, each quadrant receives exactly 8 credits, one a
cycle from cycle 1, carrying entries 0 to 7 in order. After that, each query
that leaves its entry for a bank returns a credit carrying that entry.
Credits leave in entry order, at most one a cycle, no earlier than the cycle
after their query left. Only while the initial credits are still being sent
can a credit wait longer. The batcher takes a query at full rate when the quadrant sends it
within 6 cycles of the credit, which covers the round trip of the link
(credit register, 500 ps of wire each way, the quadrant's own register and
the queue entry, which takes the query straight from the link).

A query sent without a credit, from cycle 0 on, finds its queue full. It is
dropped and counted in ``OVERRUN_COUNT``. Queries are never reordered within a quadrant.

Steering. The rays of one warp are staged in one bank. A warp starts with the
first query after a query with the last bit set, or with a query whose warp
id differs from the one before. A warp holds at most 32 rays. Warps from
different quadrants may be staged in the same bank and interleave there.
Which bank a warp takes is not visible at the ports, except in the bank field
of the slot tag.

Traversal lanes
---------------

Rays leave in batches. A batch holds 32 rays of one kind. A batch closes
early, with fewer rays, only when no ray of its kind has become readable for
``BATCH_IDLE`` cycles. A batch never stays open without a ray of its kind
waiting in the batcher for longer than that. A batch may wait to open until
each bank pair holds enough rays of its kind to feed both lanes, while rays
keep arriving. Once ``BATCH_IDLE`` cycles that each end two cycles without
an arriving ray have passed while rays wait and no batch is open, a batch
opens.

Exactly one ray of each batch carries the first bit and exactly one the last
bit. A batch of one ray carries both. The two lanes together carry a batch.
Rays transfer in an order that traversal can rebuild from the flags alone:

1. The ray with the first bit transfers no later than any other ray of its
   batch.
2. The ray with the last bit transfers no earlier than any other ray of its
   batch.
3. No ray of the next batch transfers before the last ray of the current one.
   In the cycle in which the last ray transfers on one lane, the other lane
   can transfer only the first ray of the next batch.

So within one cycle, a ray with the first bit that meets a ray with the last
bit on the other lane belongs to the next batch, and in every other case both
rays of the cycle belong to the same batch. The last ray of a batch never
shares its cycle with another ray of its own batch. At full load a batch is normally
split 16 and 16 between the lanes, and 17 and 15 where it holds a pair that
was read as one ray.

To keep these rules while one lane stalls, ``trv<l>_ray_valid`` depends on
the other lane's ``trv<l>_ray_ready`` in the same cycle for three rays: a ray
with the last bit, the first ray of the next batch, and a ray whose batch's
first ray is still waiting on the other lane. The third is first offered only
in a cycle in which that first ray transfers, and once offered it stays
offered. Only the first two can fall without a transfer. Traversal must not make ``trv<l>_ray_ready`` depend on either
lane's ``trv<l>_ray_valid``. Every other ray, once offered, stays offered
with unchanged data until it transfers.

Pads. A ray waits in its ring until the other slot of its address is
filled. If no ray of its kind comes for that address, a pad fills it after
``PAD_TIMEOUT`` cycles. With ``CONTROL`` bit 0 set, the pad is due at once
while a lane holds fewer than 4 rays and either the open batch of that kind
has at most one readable ray, or no batch is open and no ray of either kind
is readable. At full load one pad of a kind is also sent when its rings hold
an odd number of one-ray pairs. A due pad waits for a cycle in which its bank
takes no ray.

Read latency. Every ray is offered on its lane within 8 cycles of the read
request that named it, measured from the edge that loads the request
register in the batch former to the edge that loads the lane output
register, while the lane is ready. The batch former records the largest
figure for each bank in ``LATENCY_BANK0`` to ``LATENCY_BANK3``. A ray that
waits for its lane counts its wait too. A lane whose buffer is full receives
no further read request, so rays of a stalled lane wait in the rings, where
the monitor does not count them.

Results
-------

Traversal returns each ray's result once, on either lane, in any order. A
result transfers when ``trv<l>_result_valid`` and ``trv<l>_result_ready`` are
both high.

A result is matched to its slot by the tag. A slot is outstanding from the
cycle its query is staged until its result is taken. A taken result whose
slot is not outstanding is dropped and counted in ``STRAY_COUNT``. When both
lanes carry results for the same outstanding slot in one cycle, lane 0's is
delivered and lane 1's is dropped as stray.

A delivered result waits in the result store and leaves on
``q<n>_result_*`` of the quadrant named by bits 23:22 of the slot's return
address, in the order in which the results were taken. Results taken in one
cycle on both lanes for the same quadrant leave lane 0's first. The store
holds 48 results in two halves of 24, one for each lane's results, shared by
the four quadrants. It has two read ports, which serve up to two quadrants
that hold results in each cycle, the first two from a turn that moves by
one every cycle. A result taken in cycle c can be chosen from cycle c+3 on,
the link register takes it at the end of the next cycle, and it is on
``q<n>_result_*`` from cycle c+5 at the earliest. A quadrant therefore sends
one result in every cycle while at most two quadrants hold results. With three or four holding results, it sends at
least two in every four cycles and never misses more than two cycles in a
row.
The slot is freed in the bank after its return address has been read, and
its ring space returns to the crossbar as a credit once the ring's head
passes it.

``trv<l>_result_ready`` is a register output for each lane. It is high in a
cycle only if, in the cycle before, the lane's half of the store, less the
results that it sent in that cycle, had room for all of the lane's results
already taken and not yet stored, those taken in that cycle included, and
for one more. At most 24 results of each lane, 48 in all, are therefore
taken and not yet on a result link, and any one quadrant can hold all of
them.

Register ring
-------------

The register ring is a chain of 16-bit flits on ``ring_clk``, through a node
in the top and a node in each bank, in the order top, ``u_bank0``,
``u_bank1``, ``u_bank2``, ``u_bank3``. ``csr_in_*`` enter the top's node and
``csr_out_*`` leave after ``u_bank3``. Each link is valid/ready. A packet is
two flits, a header and then a data flit. Flits alternate from the end of
the ring reset, so the first flit sent after it is a header.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - 15
     - write (1) or read (0)
   * - 14
     - done: set by the node that performed the access
   * - 13
     - error: the access was cancelled by a core reset
   * - 12:10
     - hop count: 0 is the top, 1 to 4 are ``u_bank0`` to ``u_bank3``
   * - 9:8
     - reserved, sent as 0 and carried unchanged
   * - 7:0
     - register address

A node performs a packet whose done bit is clear and whose hop count is 0. It
holds the packet until the access is complete, then sends it on with done
set and, for a read, the register value in the data flit. A node forwards a
packet with done clear and a nonzero hop count with the count less one. A
packet with done set passes unchanged. A packet whose count runs past the
last bank leaves with done clear. The data flit of a write, and of any packet
that a node only forwards, is carried unchanged. A read of an address that a node does not
define returns 0, and a write to it is ignored. Both are done without error.

Each node is in the ``ring_clk`` domain and performs the access through a
request and acknowledge handshake into the ``core_clk`` registers of its
level, holding address and data stable while the request is up. A node holds
one packet at a time.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x5251
     - identifies the top
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0001
     - bit 0: early pad enable. Other bits read 0
   * - 0x02
     - ``PAD_TIMEOUT``
     - RW
     - 512
     - cycles that an open pair waits before a pad is sent into it, 1 to
       65535. A write of 0 is taken as 1
       and reads back as 1
   * - 0x03
     - ``BATCH_IDLE``
     - RW
     - 16
     - cycles without a readable ray of the batch's kind before the batch
       closes early, and cycles without a recent arriving ray before
       waiting rays open a batch, 1 to 65535. A write of 0 is taken as 1
       and reads back as 1
   * - 0x04
     - ``STRAY_COUNT``
     - RC
     - 0
     - results dropped as stray, saturating
   * - 0x05 to 0x08
     - ``LATENCY_BANK0`` to ``LATENCY_BANK3``
     - RC
     - 0
     - largest read latency seen for each bank, in cycles, saturating at
       255
   * - 0x09
     - ``RAYS_IN``
     - RO
     - 0
     - queries staged in banks, wrapping
   * - 0x0A
     - ``RAYS_OUT``
     - RO
     - 0
     - rays transferred on both lanes, wrapping
   * - 0x0B
     - ``RESULTS_OUT``
     - RO
     - 0
     - results sent to quadrants, wrapping
   * - 0x0C
     - ``BATCHES_OUT``
     - RO
     - 0
     - batches whose last ray transferred, wrapping
   * - 0x0D
     - ``OVERRUN_COUNT``
     - RC
     - 0
     - queries dropped at a full ingress queue, saturating
   * - 0x0E
     - ``SCRATCH``
     - RW
     - 0
     - no function

RC registers clear to 0 on any write. A read leaves them unchanged. A count that meets a clearing write in
the same cycle starts again from 0 and takes the event, so it reads 1.

Bank registers (hop 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x5242
     - identifies a bank
   * - 0x01
     - ``RAYS_WRITTEN``
     - RO
     - 0
     - rays written into both rings, pads excluded, wrapping
   * - 0x02
     - ``RAYS_READ``
     - RO
     - 0
     - rays sent on the read port, wrapping
   * - 0x03
     - ``SLOTS_FREED``
     - RO
     - 0
     - frees taken, wrapping
   * - 0x04
     - ``RING0_STATUS``
     - RO
     - 0
     - kind 0 ring: head address (7:0), next address to be written
       (15:8)
   * - 0x05
     - ``RING1_STATUS``
     - RO
     - 0
     - kind 1 ring, as ``RING0_STATUS``
   * - 0x06
     - ``SCRATCH``
     - RW
     - 0
     - no function

Access during traffic. A read returns the register as it stands in the
``core_clk`` cycle in which the access is performed. A configuration write
takes effect from the next cycle, including for a timer already running,
which compares its count with the new value.

Resets
------

``core_rst_n`` alone. Its quadrant, traversal and result partners are reset
with it, since it is the streaming multiprocessor's core reset. It empties
every queue, ring, pair register, outstanding bit and lane buffer, returns
every core register to its reset value, and loses every query and result in
flight. While it is asserted, and until cycle 0, no credit, result or ray is
sent, ``trv<l>_result_ready`` is low, and ``q<n>_query_valid`` and
``trv<l>_result_valid`` are ignored. The initial credits then follow from
cycle 1, and a query sent in the first cycle that a new credit allows is
taken. The register ring keeps running: every node holds ``csr_in_ready``
low while the core logic of its level is in reset, and a packet that a node
holds when the core reset arrives leaves with done and error set and, for a
read, data 0. A write so cancelled may or may not have been performed, and
the core reset then clears it anyway.

``ring_rst_n`` alone. It clears every node's flit registers and packet
counter and loses the packets in flight. A handshake that a node had already
raised toward ``core_clk`` completes, and so can one that the node raises
in the ``ring_clk`` cycle in which the reset is asserted. The register is
written exactly once with the data held, or read and the value discarded,
and no packet carries the outcome. While the reset is asserted, ``csr_in_ready`` and
``csr_out_valid`` are low. After it, a node accepts a new packet within 4
``ring_clk`` cycles, and
performs it once the earlier handshake has completed. The core logic and all
traffic are not affected.

Ports whose logic is in reset take no transfer. ``csr_in_ready`` is low while
either domain behind the top's node is in reset. It falls within 3
``ring_clk`` cycles of the assertion of either reset, and rises again within
4 ``ring_clk`` cycles of the release of ``ring_rst_n``. After a core reset it
rises again within 5 ``ring_clk`` cycles of cycle 0, or within 8 when that
reset was asserted less than 40 ns after the one before. The node opens only
after its ring side has acknowledged the core reset, and a core reset that
arrives while the one before is still being acknowledged waits for that
acknowledgement and then for its own. Only a packet that a node performs is
cancelled by a core reset. It leaves with hop count 0, and packets that the
node only forwards pass unchanged. A packet whose access was already
performed may leave as performed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - two quadrants whose warps start in one cycle
     - the two quadrants that hold a turn take different banks, the second
       ranked after the first's reservation
   * - a warp that starts while another streams
     - it takes a bank that no other warp streams into and no pad waits for,
       while any such bank has room of its kind
   * - several quadrants with rays for one bank in one cycle
     - one ray a cycle is staged in the bank, in rotating order among the
       quadrants with a ray for it. The order is otherwise free
   * - a ray and a pad for one bank in one cycle
     - the ray goes first. The pad goes in the next cycle without a ray for
       that bank, unless a ray of its kind has completed the pair
   * - a ray for a bank with no free slot of its kind
     - it waits at the head of its queue, and the quadrant's later rays wait
       behind it
   * - one slot: the next ray and the slot's result
     - a slot is assigned again only after its result was delivered and the
       ring's head passed it, so they never meet
   * - one slot: a result for a slot that is not outstanding
     - dropped and counted in ``STRAY_COUNT``
   * - one slot on both result lanes in one cycle
     - lane 0's is delivered, lane 1's is stray
   * - one quadrant's results on both lanes in one cycle
     - lane 0's result leaves first
   * - a table read and write on one entry
     - cannot happen: the entry is written when its slot is assigned, the
       slot is assigned only after the previous result was read, and a stray
       result that names the entry written in the same cycle does not read
       it
   * - one bank port: two read requests to the banks of one pair
     - the batch former sends at most one request to a pair every two cycles
   * - a register access during traffic
     - as under `Register ring`_, with no effect on traffic
   * - a register write and a counter event in one cycle
     - as under `Top registers (hop 0)`_

Bank partition ports
--------------------

These are the ports of ``rqb_bank``. They are timed on ``core_clk`` and lie
on the edge that faces the crossbar.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - content
   * - ``wr_valid``
     - in
     - 1
     - a ray or a pad for slot ``wr_slot`` of ring ``wr_kind``
   * - ``wr_pad``
     - in
     - 1
     - the slot holds a pad, which is never read
   * - ``wr_kind``
     - in
     - 1
     - ring
   * - ``wr_slot``
     - in
     - IDX
     - slot index
   * - ``wr_ray``
     - in
     - 256
     - ray
   * - ``credit_valid``
     - out
     - 2
     - per kind, one ring address (two slots) released
   * - ``ready_count0``, ``ready_count1``
     - out
     - 2, 2
     - per kind, rays that became readable (0, 1 or 2)
   * - ``rd_req_valid``, ``rd_req_kind``, ``rd_req_count``
     - in
     - 1, 1, 1
     - read the next ray (count 0) or the next two rays (count 1) of a ring
   * - ``rd_valid``, ``rd_kind``, ``rd_slot``, ``rd_ray``
     - out
     - 1, 1, IDX, 256
     - one ray a cycle. All four are 0 while ``rd_valid`` is low
   * - ``free_valid``, ``free_kind``, ``free_slot``
     - in
     - 2, 2, 2 IDX
     - per result lane, a slot whose result was delivered
   * - ``csr_in_*``, ``csr_out_*``
     -
     -
     - register ring, as at the top. The bank's node keeps the same bounds
       on ``csr_in_ready``, counted from the first cycle in which
       ``core_rst_n`` is low and from the bank's cycle 0, the cycle after
       the first in which ``core_rst_n`` is high. After a core reset it
       rises again within 5 ``ring_clk`` cycles of that cycle 0, or within
       8 when ``core_rst_n`` fell less than 40 cycles after it last fell.
       ``csr_in_ready`` and ``csr_out_valid`` fall at the first
       ``ring_clk`` edge after ``ring_rst_n`` falls, not with it
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 5, 5
     - test
   * - ``core_clk``, ``ring_clk``, ``ring_rst_n``
     - in
     -
     - as at the top
   * - ``core_rst_n``
     - in
     - 1
     - synchronous core reset from the top, asserted low

Bank protocol
~~~~~~~~~~~~~

The top assigns slots of each ring in order from index 0 after reset, even
slot then odd slot, so the two slots of one address are written by
consecutive writes to that ring. An
odd slot may hold a pad, an even slot never does. The bank writes both halves
of an address in one macro write once its odd slot has arrived.

Phase. A bank's macros write at the edges that end odd cycles and read at
the edges that end even cycles, counted from cycle 0, for both rings. The
batch former sends a read request only in an odd cycle, so the bank's input
register takes it at the end of that cycle and the macro reads at the end of
the next. The first ray appears on ``rd_*`` three cycles after the request
cycle and the second, for a count of 1, in the cycle after. Requests to the
two banks of a pair are at least two cycles apart, so their read ports can
be ORed onto one bus.

Ready counts. ``ready_count<k>`` is 2 for a full pair and 1 for a pair whose
odd slot is a pad, in the cycle after its macro write. That is 2 cycles after the cycle in
which ``wr_valid`` brought the odd slot when that cycle is even, and 3 when
it is odd. A read request in an even cycle is ignored. The batch former keeps
each ring's pair sizes in that order. A request for two rays is sent only
when the ring's read pointer stands on an even slot of a full pair. A request
for one ray reads the slot at the read pointer. The read pointer moves by
slot and steps over pads.

Credits. After cycle 0 each ring sends ``SLOTS/2`` credits, one a cycle
from cycle 1, for its empty ring. Head credits start after them. After that, the head of a ring is the oldest written address
with a slot that is not free. When both slots of the head address are free,
the head moves on by one address and one credit is sent, at most one a cycle.
Pads count as free from their write. The top counts two free slots per
credit and sends a ray only against a free slot, so the ring never
overwrites a slot that is not free.

Frees. Each lane can free one slot a cycle. Two frees in one cycle name two
different slots.

Scan. ``scan_out`` is driven low in the RTL and stitched after synthesis.
