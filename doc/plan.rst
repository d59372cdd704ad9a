Ray-query batcher design plan
=============================

The ray-query batcher sits between the four shader quadrants of one streaming
multiprocessor and its traversal unit. Quadrants send ray queries on credit
links. Each warp's rays are staged in one of four banked rings, gathered into
batches of 32 rays of one kind, and streamed to traversal on two lanes.
Results return by slot, find their return address in a reorder table and
leave on the quadrants' result links. The block is built in ASAP7 at
1.0 GHz. Its two levels are the bank partition ``rqb_bank``, hardened once
and placed four times, and the top ``rqb_top``. What is seen at the ports and
registers is specified in the interface document (Ray-query batcher
interface).

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``rqb_top``, ``rqb_bank``
   * - bank instances
     - ``u_bank0`` to ``u_bank3``, west to east in one row along the top's
       north edge
   * - bank pairs
     - pair 0 is ``u_bank0`` and ``u_bank1``, pair 1 is ``u_bank2`` and
       ``u_bank3``
   * - clocks
     - ``core_clk`` 1.0 GHz, ``ring_clk`` 200 MHz, asynchronous
   * - resets
     - ``core_rst_n``, ``ring_rst_n``
   * - modes
     - ``func``, and ``shift`` with both clocks at 100 MHz and ``scan_en``
       high
   * - kinds
     - kind 0 closest-hit, kind 1 shadow
   * - sizing parameter
     - ``SLOTS``, slots per ring, 128

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - top
     - ``rqb_quadrant_port`` (4)
     - 8-entry ingress queue written straight from the link, head register,
       credit register
   * - top
     - ``rqb_crossbar``
     - warp steering, per-bank arbitration, slot assignment, pads, table
       writes
   * - top
     - ``rqb_batch_former``
     - pair sizes per ring, batch kind and size, paced read requests, pair
       return buses, lane buffers and ordering, latency monitor
   * - top
     - ``rqb_reorder``
     - result inputs, outstanding bits, table reads, result store and quadrant lists, frees
   * - top
     - ``rqb_top_regs``
     - top registers
   * - top
     - ``rqb_regfile_128x64`` (16)
     - reorder table, one per bank, kind and result lane
   * - bank
     - ``rqb_bank_write``
     - write port register, pair assembly and write staging per kind
   * - bank
     - ``rqb_ring`` (2)
     - slot status, write address, head and credits, read pointer
   * - bank
     - ``rqb_bank_read``
     - read request register, pair read, serialisation onto the read port
   * - bank
     - ``rqb_bank_regs``
     - bank registers
   * - bank
     - ``rqb_sram_64x256`` (4)
     - ring storage
   * - both
     - ``rqb_csr_node``
     - register ring node and its handshake into ``core_clk``
   * - both
     - ``rqb_clock_gate``, ``rqb_sync``, ``rqb_reset_sync``
     - clock gate, two-flop synchroniser, reset synchroniser

Memories
--------

Each bank holds two rings, one per kind. A ring is two ``fakeram7_64x256``
wide, half 0 for even slots and half 1 for odd slots, so one address holds a
ray pair and 128 slots use all 64 addresses. The macro has a single port and
no write mask, so an address is written once, when its odd slot has arrived.
Both rings of a bank write at the edges that end odd cycles and read at the
edges that end even cycles. Kind changes therefore cost no read slot, and
each ring still completes a pair every two cycles, which is all that one ray
a cycle into the bank needs.

The reorder table is sixteen ``fakeregfile_128x64``, one per bank, kind and
result lane. Entry ``s`` holds the 24-bit return address of slot ``s``. Both
lane copies of a table are written when the slot is assigned, and lane ``l``
reads only its own copy, so each macro has one reader and one writer.

Neither macro ships a usable simulation model, so the project keeps its own
in ``tb/models``. The fakeram and fakeregfile Liberty views are typical only,
so timing derates them by 10%.

Slot protocol
-------------

1. Per bank and kind, the crossbar keeps the ring's tail and a count of free
   slots. The count starts at zero after reset and grows by two with each
   ``credit_valid`` pulse. A bank in reset sends no credit, so nothing is
   sent to it.
2. At a warp's first ray the crossbar gives the warp a bank, which it keeps
   to the warp's last ray. A bank's figure for a kind is its ring's free
   slots of that kind less the slots reserved for the warps given the bank,
   32 for each open warp less the rays that it has staged. A pair's figure
   for a kind is its two rings' free slots of that kind less the slots
   reserved for the open warps given the pair whose first ray was of that
   kind. A bank is free for a kind when no other warp goes on streaming
   into it, no pad waits for it, and its ring of that kind has at least two
   free slots. For each kind the banks rank first by being free, then by a
   figure of at least 32, then by their pair's figure, pair 0 first on a
   tie, and then by figure within the pair, the lower bank first on a tie.
   Each warp therefore goes to the pair with more room for its first ray's
   kind, and both pairs hold rays of each kind in step, which a batch needs
   since it reads both pairs at once. In each cycle two quadrants, the lead
   and the follow quadrant, hold a turn to start a warp and send its first
   ray in that cycle. A warp that starts alone takes the first bank of its
   kind's ranking. When the lead's and the follow quadrant's warps start
   together and their kinds rank the same bank first, the lead's warp takes
   it, and the follow quadrant's warp takes the first of the other banks in
   its kind's ranking. If both warps are of one kind, that ranking first
   charges the lead's pair 32 slots of the kind and gives a tie between the
   pairs to the other pair. Two warps that start together therefore
   never share a bank, and a warp joins one that streams only when no bank
   is free for its kind. A quadrant that sends one query a cycle is then
   taken at one a cycle, and two such quadrants at two rays a cycle in all,
   for any warp size and mix of kinds while the banks have room. A start
   without a turn waits, and the turns pass in rotating quadrant order to
   quadrants whose warp is ending or whose start waits. When the follow
   quadrant is the only one likely to start, the two turns swap.
3. Each bank takes at most one ray a cycle. The crossbar assigns slot
   ``tail``, sets the slot's outstanding bit, writes the return address into
   both lane copies of the table, and sends the ray to the bank. The credit
   to the quadrant names the ingress queue entry that the ray left.
4. Slots of a ring are assigned in pairs. An open pair whose second half has
   not come within ``PAD_TIMEOUT`` cycles is completed by a pad. A pad is
   also due at once when the batch former reports that the open batch of
   that kind can take no other ray and a lane would idle. The batch former
   also asks for one pad of a kind whose rings hold an odd number of one-ray
   pairs at full load, since a full batch reads an even number of them. Each
   cycle of a request pads one open pair, in the lowest bank that has one. A
   pad goes from the cycle after it falls due, in the first cycle in which
   its bank takes no ray, kind 0 first when both kinds' pads are due, so it
   never holds a ray back. A ray of its own kind that comes first completes
   the pair instead. A pad is never read and counts as freed.
   ``PAD_TIMEOUT`` defaults to 512 cycles: at full load every pad costs a
   lane cycle, the longest wait for a partner seen in the workload was 369
   cycles, and the early pad frees a lone ray at once whenever a lane would
   idle, so the timeout is only a backstop.
5. The batch former keeps each ring's pair sizes in write order, from the
   ready counts. A read request names one or two rays. A two-ray request is
   sent only at the even slot of a full pair, and the bank's read pointer
   moves by slot and steps over pads.
6. A batch holds 32 rays of one kind. Its last ray is named at the request,
   and the final readable ray is held back until the 32nd ray is known, or
   until ``BATCH_IDLE`` cycles pass without another readable ray of that
   kind. Each decision reads pair 0 before pair 1, and a batch may end after
   either, in which case pair 1 opens the next batch in the same decision.
   A kind may open a batch once each bank pair holds 8 readable pairs of
   it, so that the batch reads both pairs at once, once its rings hold 256
   readable rays, or once no ray of it has arrived for ``BATCH_IDLE``
   cycles. Rays that wait with no batch open also open one after
   ``BATCH_IDLE`` cycles that each end two cycles without an arriving ray,
   which bounds the wait at light load. At full load, where rays arrive in
   at least every other cycle, the lanes instead wait a few times after a
   core reset until the rings hold enough of each kind in both pairs to
   keep both lanes busy. Of two kinds that may open a batch, the one whose
   shallower bank pair holds more readable pairs opens it, then the one
   with more readable rays. A kind passed over for three batches opens it
   instead once its shallower pair holds 8 readable pairs, and one passed
   over for seven batches opens it in any case.
7. Read requests go out in odd cycles only, at most one to each bank pair
   every two cycles, and only while the lane buffer has room for every ray
   already requested.
8. A result whose slot is outstanding is delivered, its outstanding bit is
   cleared, and a free goes to the bank after the table read. Any other
   result is dropped and counted. The table is read for every result ahead
   of the outstanding check, and only an outstanding result uses the data.
9. The head of a ring is its oldest written address that holds a slot that
   is not free. It moves at most one address a cycle, and each move returns
   one credit. A ring whose tail reaches its head takes no more rays.

Read latency
------------

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - request register in the batch former, in an odd cycle
   * - 1
     - bank input register
   * - 2
     - macro read edge
   * - 3
     - bank read register, first ray on the bank's read port
   * - 4
     - top input register of the pair's return bus
   * - 5
     - lane output register, first ray offered
   * - 6
     - second ray of a pair offered

Every hop between the top and a bank is one cycle, so no stage can be added
for the far bank. The worst ray is offered at edge 6, two cycles inside the
bound of 8. Lane 1 runs one cycle behind lane 0, so the banks on lane 1
(``u_bank2`` and ``u_bank3``) measure 7 cycles and keep one cycle of margin.

Throughput
----------

Each bank takes one ray a cycle, so the four banks can take four. Each pair's
return bus carries one ray a cycle when the batch former sends it a two-ray
request every two cycles, so the two pairs together fill both lanes. The
lane ordering rules cost no cycle at a batch boundary, since the first ray of
the next batch may transfer in the cycle of the last ray of the current one.
Results return two a cycle and each quadrant's link carries one.

Resets
------

``core_rst_n`` is synchronised once, in the top. Two register stages per bank
carry the synchronised reset to each bank's ``core_rst_n`` port, and the bank
registers it once more. The top's own logic takes its reset from a chain of
three stages. Top and banks therefore leave reset in the same cycle, and
agree on the read and write phase whatever the release's timing against the
clock. ``ring_rst_n`` is synchronised at each level, since nothing on the
register ring depends on the phase.

Every functional flop has a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. Asynchronous assertion exists only inside
``rqb_reset_sync``, whose flops are kept off the scan chains.

Clocking
--------

``core_clk`` enters on the north edge over the lane column, east of the
bank row. The top's tree is built by the tree builder and then balanced by
groups of sinks: the registers behind each clock gate, the registers on each
leaf of the register tree, each table macro, and each bank, whose latency is
its clock pin's plus the insertion delay in the bank's timing model. The
builder's own delay chains are removed. Each bank clock pin is fed from the
tree's root by repeaters of its own, since on the builder's macro tree the
banks were the latest group. Every other group is padded with buffers, as
high in the tree as its sinks allow, until it meets the latest group.
``ring_clk`` has its own small tree at each level, balanced the same way at
the top.

Clock gates carry the wide data registers: ingress queues, pair and read
registers, lane buffers and result store entries. A register that takes a reset has
its gate opened during reset. ``scan_mode`` opens every gate.

Test
----

Full scan. Each bank has five chains, four on ``core_clk`` and one on
``ring_clk``. Each of the top's five chains runs through the top's own
segment and the matching chain of every bank. No chain crosses a clock domain
or ends on a synchroniser's first stage. Scan flops are swapped in and
stitched by location after global placement, by the project's own script.
At the top, each chain's own segment is stitched again after the clock tree,
leaf by leaf, so that neighbours in a chain share most of their clock path
and the shift paths need few hold buffers.

RTL freeze
----------

The RTL is frozen. After the freeze, a change to the RTL needs a reason from
a report, a review finding or a failing test, named in its commit. The
outlines below are those of the floorplans, and the core is the die less a
0.54 um margin on every side.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
   * - ``rqb_bank``
     - 87.642 x 116.100
     - 10,175.2
     - 86.562 x 115.020
     - 9,956.4
   * - ``rqb_top``
     - 402.300 x 201.150
     - 80,922.6
     - 401.220 x 200.070
     - 80,272.1
