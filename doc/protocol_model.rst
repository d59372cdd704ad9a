Slot protocol models
====================

The slot protocol between the crossbar, the bank rings, the batch former and
the reorder table is checked by two Murphi models. ``model/protocol.m``
follows the messages between these units at the smallest size at which
requests collide. ``model/pipeline.m`` follows one bank cycle by cycle, with
its status bits, pointers and registers, and the top around it reduced to
the rules of the bank ports. Both are translated by rumur and run by
``make model``, which fails on an error, a deadlock or a run that does not
finish within 300 s.

Message model
-------------

The model holds two quadrants, two banks, both kinds, rings of 4 slots
(2 addresses), a batch size of 2, lane buffers of 2 rays and a traversal
unit that holds 2 rays and returns their results in any order. Quadrants,
banks and kinds are symmetric, and the checker reduces by that symmetry.

.. list-table:: Steps of the message model
   :header-rows: 1

   * - step
     - from, to
     - content
   * - query
     - quadrant, crossbar
     - kind, last ray of warp, mark. At most 4 queries a run
   * - steering
     - crossbar
     - a bank for the warp, any bank
   * - assignment
     - crossbar, bank and table
     - slot ``tail``, free count less one, outstanding bit set, return
       address written, ray sent with its slot
   * - pad
     - crossbar, bank
     - into the odd slot of an open pair, after the pad timeout or at once
       while the batch former asks for an early pad of that kind
   * - pair write
     - bank, batch former
     - both halves once the odd slot has arrived, ready count 1 or 2
   * - batch open
     - batch former
     - a kind with a readable ray
   * - read request
     - batch former, bank
     - one or two rays with first and last, read from the read pointer
       into the lane of that bank
   * - transfer
     - lane, traversal
     - under the ordering rules of the lanes
   * - result
     - traversal, reorder table, bank
     - outstanding bit checked and cleared, return address read, free to
       the bank, head advance and credit
   * - stray
     - traversal, reorder table
     - the same tag on the other lane in the same cycle

Every step checks that the receiving state expects it, and stops with an
error otherwise. The checks are these.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - group
     - check
   * - ownership
     - a ray is assigned only a free slot whose outstanding bit is clear.
       A write finds its slot free, an even slot is never a pad, an odd
       slot finds its open pair. A free names an outstanding slot. The
       free count plus the slots held and written equals the ring size.
       A slot holds a live ray exactly when its outstanding bit is set
   * - data
     - one query at a time is marked. Its mark travels in the ray and in
       the return address, and a result is delivered only with the return
       address of the slot's own query and to that query's quadrant
   * - order
     - rays of one warp are staged in one bank (warp variant). Traversal
       rebuilds the batches from first and last alone and finds one kind,
       at most 2 rays and no ray outside a batch. An open batch always
       has a readable ray held back. A two-ray read starts on an even slot
       of a full pair
   * - drain
     - traffic may stop in any state. After that, a state from which no
       step leads on is reported as a deadlock unless everything has
       drained: every query delivered, every credit returned, no batch
       open. Every step after the stop moves a ray or a batch forward, so
       a state that cannot drain ends in such a dead end

The model leaves out the following. Credits, the write port register,
ready counts and read data take effect in the step that sends them, so the
top always sees the bank's present state. The bank-side timing of these
paths is in the pipeline model. Quadrant credits and the ingress queue
are reduced to one query waiting per quadrant. The result store and
``trv<l>_result_ready`` are left out. The lane rule for two rays in the
same cycle (the last ray on one lane with the first ray of the next batch
on the other) is not modelled, since steps are taken one at a time. In
the main run every ray is its own warp, so the bank choice is free for
every ray, which covers every steering choice. The warp variant restores
warps at 3 queries, because warps at 4 queries took 279 s for 9.7 million
states, too close to the limit. Stray results are limited to a tag
repeated on the other lane in the same cycle. The batch kind is chosen
freely among kinds with a readable ray. Read pacing, read latency and the
16 and 16 split of a full batch are left to the testbench.

Pipeline model
--------------

The pipeline model holds one bank with both rings of 4 slots. Each step is
one ``core_clk`` cycle, and the bank's inputs in that cycle are the rule's
parameters. The top sends a ray only against a free slot that a credit
announced, a pad only into an open pair, a read request only in an odd
cycle for rays that the ready counts announced, and frees for rays that
have left the read port, two a cycle on different slots. A run writes at
most 6 rays, which fills a ring and wraps it. Each further ray multiplies
the states by four to five (64,375 states at 4 rays, 342,807 at 5), so 7
rays would not finish within the limit.

.. list-table:: Bank pipeline as modelled (input at the port in cycle c)
   :header-rows: 1

   * - event
     - register or flop
     - cycle
   * - write
     - write register
     - c+1
   * - even slot
     - pair register of the ring
     - from c+2
   * - odd slot or pad
     - staging register of the ring, macro write at the next edge that
       ends an odd cycle
     - from c+2
   * - macro write
     - status: live bit per slot (clear for a pad), written and pad bit per
       address. ``ready_count`` in the cycle after
     - end of an odd cycle
   * - free
     - free register, then the slot's live bit clears
     - c+1, cleared at the end of c+1
   * - head window
     - written and both live bits of the head address, loaded at every
       edge from the status flops
     - every cycle
   * - head advance
     - decided from the window. The head moves one address, the credit
       register is set, the written bit clears
     - at most one address a cycle
   * - read request
     - request register at the end of the odd cycle c, macro read at the
       end of c+1 from the read pointer
     - c+1
   * - read data
     - first ray on ``rd_*`` in c+3, second in c+4
     - c+3, c+4

The model writes an odd slot or pad one cycle later than the bank, which
writes it straight from its write register when c+1 is odd. The model's
``ready_count`` therefore follows the odd slot by 3 or 4 cycles, and the
bank's by 2 or 3.

The model checks that the head never passes an address with a live bit
set or with a ray that the top has not freed, that a credit never exceeds
the ring, that every written ray is read exactly once and carries its own
payload on the read port, that an even slot is never a pad, that the
staging register is never overwritten and that the read port never
carries two rays at once. It leaves out the register ring, scan and
``rd_*`` being zero while idle, and it holds the ray payload in kind 0
only, which is enough to catch a wrong address.

Runs
----

``make model`` translates each model with
``rumur --threads 4 --pack-state off --deadlock-detection stuck``, compiles
it with ``cc -O2 -mcx16 -pthread`` and runs it with a limit of 300 s. The
variants are made from the two models by changing one constant. Three of
them remove a timer or the window bypass and must end in the stated
error, so that the checks are shown to bite. Each model also states, as
cover properties, the cases that its checks are meant for (a full ring, a
wrapped ring, an expired batch idle timer, an early pad request with a
pair open, a later batch waiting in a lane, two frees in one cycle, a free
that meets a window still showing its slot live, and others). A cover that
is never reached fails the run.

.. list-table:: Measured runs, 4 threads on the shared build machine
   :header-rows: 1

   * - run
     - change
     - states
     - time
     - result
   * - ``protocol``
     - none
     - 1,977,457
     - 60 s
     - no error
   * - ``protocol_warps``
     - warps, 3 queries
     - 341,416
     - 9 s
     - no error
   * - ``protocol_pad_timeout``
     - early pads disabled
     - 1,977,457
     - 55 s
     - no error
   * - ``protocol_early_pad``
     - pad timeout never expires
     - 1,705,548
     - 48 s
     - no error
   * - ``protocol_no_idle``
     - batch idle timer never expires
     - 2,242
     - below 1 s
     - deadlock, as required
   * - ``protocol_no_pad``
     - neither pad
     - 216
     - below 1 s
     - deadlock, as required
   * - ``pipeline``
     - none
     - 1,317,397
     - 85 s
     - no error
   * - ``pipeline_stale_window``
     - window reloaded from the old head
     - 46,236
     - 1 s
     - head passes an address with a live ray, as required

The whole target took 5 min 36 s from a clean ``build/model`` including
translation and compilation. The state counts of the failing runs change
from run to run, because the four threads race to the first error. The
stale window variant ends either with the head passing a live ray or
with a credit beyond the ring size, and both count as the required
error.

Findings
--------

With the rules below, neither model finds an error. The counterexamples
come from the variants, and each one shows a rule that the RTL must keep.

The interface specification is incomplete on one point that is visible at
the ports. It enables early pads (``CONTROL`` bit 0) but does not say when
a pad is sent early, so a testbench cannot predict when a lone ray leaves.
The rule that the model uses, and which drains every state without the
pad timeout, is given under `Decisions`_ as the early pad rule. It should
be added to the Ray-query batcher interface, section Bank protocol.

Decisions
---------

Writing the models forced these rules, and the runs above hold the models
to them.

.. list-table::
   :header-rows: 1

   * - case
     - rule
   * - a pad and a ray for one bank in one cycle
     - the pad goes first, as the specification states, also when the ray
       has the pad's kind. The ray then takes the next even slot and waits
       for a free slot if there is none. Both orders are safe
   * - the odd slot of an open pair
     - it is always free at the crossbar, because the credit granted both
       slots of the address, so a pad or the second ray never waits for a
       credit
   * - early pad rule
     - with ``CONTROL`` bit 0 set, an open pair of kind k is padded at once
       while the batch former has an open batch of kind k with at most one
       readable ray of that kind, or has no open batch and no readable ray
       of either kind
   * - the last readable ray
     - a request without ``last`` is sent only if, after it, at least one
       more readable ray of the batch's kind remains in the batch former's
       view of both banks. A two-ray request counts two
   * - the batch idle timer
     - it restarts on every ready count of the batch's kind, pads
       included, and runs from the cycle the batch opens. Once it has
       expired, the next request carries ``last`` and may be a two-ray
       request
   * - a batch with one readable ray
     - it opens on that ray and sends it as a one-ray batch (first and last)
       when the idle timer expires
   * - the read pointer at a padded pair
     - it steps over the pad in the cycle that reads the even slot, from
       the pad bit stored with the address, so a one-ray request at the
       pad never occurs
   * - a free and the head window in one cycle
     - the status bits are written at the end of the cycle after the free
       register, and the window is loaded from the flops without a bypass,
       so the head sees a free two edges after it reaches the free
       register. ``credit_valid`` follows a free on the port by 4 cycles at
       the earliest
   * - the head advance and its window
     - in a cycle in which the head advances, the window is loaded from the
       next address, not the current one. Otherwise the next cycle sees the
       passed address again and moves the head over a live ray
   * - a pair written while the head window looks at its address
     - the window sees the old written bit and the head waits one cycle
   * - initial credits
     - one a cycle in cycles 1 and 2 (``SLOTS/2`` at full size) per ring.
       The head cannot move during them, because no address is written
   * - lane order
     - first and last alone do not tell the batch former which batch a
       lane's front ray belongs to. Each lane entry carries its batch's
       number counted from the batch now transferring, and the last ray
       waits until every other ray of its batch has transferred. With two
       lanes of 8 at most 15 later batches are waiting, so 4 bits are enough
   * - one tag on both result lanes in one cycle
     - the outstanding bit clears with lane 0's result, so lane 1's is
       dropped as stray and sends no free

Testbench cases
---------------

The first three cases are the counterexamples of the runs above. The
others come from the decisions. Each must become a case in the top-level
testbench.

1. One closest-hit ray and one shadow ray, in any order, then no further
   query. Each must leave as a one-ray batch with first and last set,
   after its pad and the batch idle time, and every slot and credit must
   return (``protocol_no_idle``).
2. A single query with ``CONTROL`` bit 0 cleared, then no further query. The
   ray must reach traversal after ``PAD_TIMEOUT``. With bit 0 set it must
   leave without waiting for the timeout (``protocol_no_pad``).
3. One ray into an empty ring, padded, read and freed. Exactly one credit
   must follow. Then the same with the next address holding an unread
   ray: again exactly one credit, and no second one until that address is
   freed (``pipeline_stale_window``, which finds the extra credit in the
   first form and a credit over a live ray in the second).
4. A free that reaches a bank in the cycle in which the head loads the
   window of that slot's address. At the bank ports, ``credit_valid`` must
   follow the free by 4 cycles at the earliest.
5. A pad timeout that expires in the cycle in which a ray of the same kind
   for the same bank reaches the crossbar. The pad is written first and
   the ray takes the next even slot.
6. A batch whose last ray waits on lane 0 behind other rays, a following
   one-ray batch on lane 0, and the first ray of the batch after that on
   lane 1. Traversal must receive the three batches in order.
7. Both result lanes return the same tag in one cycle. Lane 0's result is
   delivered, lane 1's is counted in ``STRAY_COUNT``, and the slot is freed
   once.
8. A padded pair followed by a full pair in one ring, read with one-ray and
   two-ray requests. The pad is never read and the second request starts
   on the even slot.
