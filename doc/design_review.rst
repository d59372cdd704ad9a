Design review
=============

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. A second review of the plan added the
cases S1 to S6, and a review of the changed floorplan (the bank at 54% and
the banks in one row) added R14 to R18. F1 to F10 are faults found in the
design after both levels had been laid out. Each finding below has its failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Bench runs
are named by their ``+test`` argument. The status column says what the last
run of that test showed, and where nothing has run yet it says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - A closest-hit batch holds 20 rays and no more are readable. It
       cannot close, no shadow batch starts, the shadow rings wrap and the
       quadrant queues block. A 33rd ray at the end of traffic leaves a
       batch open for good.
     - serious
     - The last ray is named at the request. The final readable ray is held
       back until the 32nd ray is known or ``BATCH_IDLE`` cycles pass.
     - bench ``tail``; protocol model
     - pass at e8c5002
   * - R2
     - Both result lanes return to quadrant 0. Ready decided from a queue
       one cycle old, plus the table read, lets three cycles of results
       arrive together, and one is lost.
     - serious
     - ``trv<l>_result_ready`` is a register for each lane, high only when
       the lane's half of the result store has room for all of the lane's
       results taken and not stored, and for one more. A result takes its
       entry before its return address is read, so no half ever holds more
       than it can take.
     - bench ``one_quadrant``, with overflow assertions per lane and in
       all, each phase required to fill the store
     - ``one_quadrant`` passes: each phase fills both halves (24 and 24
       results waiting) and each lane's ready holds results back. Its run
       fails on ``own_quadrant``'s lane counts (see the README)
   * - R3
     - ``core_rst_n`` alone in mid-traffic. The quadrant keeps unused
       credits and gets 8 more, and a late result for a reassigned slot
       delivers a wrong hit and frees the slot twice.
     - serious
     - The partners are reset with the core. Initial credits follow the
       reset. An outstanding bit per slot drops and counts a stray result.
     - bench ``core_reset``
     - pass at e8c5002
   * - R4
     - Four quadrants start closest-hit warps in one cycle and all pick
       ``u_bank0``, so input falls to one ray a cycle.
     - serious
     - Steering subtracts reservations of open warps, takes the smaller
       kind figure, keeps both pairs supplied, and decides same-cycle warps
       in rotating order.
     - bench ``sync_warps``; the throughput figure of ``workload``
     - pass at e8c5002; sync_warps gives 1,931 rays per 1,000 cycles
   * - R5
     - No ASAP7 scan flop has a reset pin, so flops with an asynchronous
       reset would stay off the chains.
     - serious
     - Functional flops take a synchronous reset. Only the reset
       synchronisers assert asynchronously, and they stay off the chains.
     - scan insertion report of the flow; scan shift simulation
     - every scan flop is on a chain at both levels (floorplan check,
       runs bank-5 and top-6); ``make scan-shift`` shifts a pattern
       through all five chains of both placed levels, once the stitching
       removes the scan outputs' tie buffers
   * - R6
     - Unpaced read requests reach one bank on consecutive edges, and one is
       lost. A request queue instead makes the third request late.
     - serious
     - One request to a bank pair every two cycles, timed to the read
       phase. Lane buffers of 8 rays.
     - bench ``one_bank``; latency registers; pipeline model
     - pass at e8c5002; read latency at most 7 cycles
   * - R7
     - A padded pair gives one ray while reads take pairs, so a batch holds
       31 or 33 rays.
     - serious
     - A read names one or two rays and the read pointer moves by slot. The
       batch former keeps pair sizes.
     - bench ``odd_warps``
     - pass at e8c5002
   * - R8
     - The top's registers alone exceed the area first budgeted for all of
       the top's cells.
     - serious
     - The first synthesis sets the top's planned size and outline.
     - first synthesis of each level, in the run table
     - top 94,112 cells at first synthesis (run top-1), over its planned
       size; see the floorplan note
   * - R9
     - With the banks around an east-west strip, about 2,000 bits cross the
       middle of the outline against about 1,230 tracks.
     - serious
     - The banks stand in one row along the north edge, each with its ports
       facing the logic strip below, so that no bank's wires cross another
       bank. Banks of a pair share one return bus. A table of cuts under
       70%.
     - global route of the top, congestion per cut
     - table of cuts not run yet; the congestion estimate at placement shows
       no overflow (run top-6)
   * - R10
     - A 150 x 83 um bank leaves 51% utilisation, not 54%.
     - minor
     - The bank outline is derived from the first synthesis, at the
       narrowest width of its shape function.
     - floorplan check in CI
     - passes: the bank starts at 53.9% with both rings facing one pin
       channel (run bank-5); a single macro row at 54% overflowed (runs
       bank-3 and bank-4)
   * - R11
     - About 5,000 hold buffers a bank at the macro inputs, with no room in
       the pin channels.
     - minor
     - Pin channels beside each macro pair and table stack are sized for
       them. Hold repair may use the platform's delay cells, which take
       fewer cells than buffers.
     - hold repair count after the clock tree
     - bank: 2,380 delay cells closed hold at the fast corner in the 20 um
       channel (run bank-6), where 4,989 buffers had left -20.8 ps; the
       top's table not yet routed
   * - R12
     - ``ring_rst_n`` clears the node while a write handshake is raised, so
       a torn value is written.
     - minor
     - A raised handshake completes with its data held.
     - bench ``ring_reset``
     - pass at e8c5002
   * - R13
     - At 256 slots the tag grows and 64 macros do not fit. A one-kind
       workload covers only about 150 cycles of traversal latency.
     - minor
     - Both are stated. The block is built at 128 slots.
     - the plan; bench ``wrap``
     - pass at e8c5002
   * - S1
     - The top and each bank synchronise ``core_rst_n`` on their own. A
       release near a clock edge lets one bank leave reset a cycle later,
       so its read phase is opposite to the top's and its reads are lost or
       collide. Simulation releases all synchronisers together.
     - serious
     - One synchroniser in the top. The banks take a synchronous reset
       through equal register stages.
     - bench ``core_reset`` (release at a random offset); the structure
       check of the crossings
     - pass at e8c5002
   * - S2
     - One lane stalls while the other sends the last ray of a batch and
       the first of the next. The stalled lane's rays arrive after the next
       batch began, and nothing marks their batch.
     - serious
     - Lane ordering rules: first no later, last no earlier, the next batch
       only from the cycle of the last ray.
     - bench ``lane_stall``
     - pass at e8c5002, with short_batches, which found and now covers two batches ending in one cycle
   * - S3
     - Kind 0 rings read on odd cycles and kind 1 on even ones, so each
       change of kind costs a bus cycle: 1,882 rays per 1,000 cycles with
       alternating batches.
     - serious
     - Both rings of a bank share one read phase and one write phase.
     - bench ``alternating``
     - pass at e8c5002; alternating gives 1,995 rays per 1,000 cycles, under the goal of 2,000
   * - S4
     - A 4-cycle pad timeout pads a third of the pairs at full load with
       mixed kinds, and each padded pair takes a full read slot.
     - serious
     - Pads only after ``PAD_TIMEOUT`` (default 512), or at once when the
       batch former is starved of that kind and a lane would idle.
     - bench ``workload`` (mixed kinds at random)
     - pass at e8c5002; workload gives 1,999 rays per 1,000 cycles, under the goal of 2,000
   * - S5
     - A core reset during a register access leaves the request up, so the
       old value is written again after reset. The port could not refuse
       accesses during a core reset.
     - serious
     - Ready on every register ring link, low while either domain behind
       it is in reset. A core reset cancels the access, with done and error
       set.
     - bench ``core_reset``
     - pass at e8c5002
   * - S6
     - Credits carried ring slot tags, and the initial credits had no slot
       to name.
     - minor
     - A credit names the ingress queue entry that it grants. Initial
       credits carry 0 to 7.
     - every bench run (the credit checks of the reference model)
     - pass at e8c5002
   * - R14
     - The top's supply grid has no pins, so its IR drop has no feed and the
       top's abstract for chip integration carries no supply pins.
     - serious
     - The top's grid makes VDD and VSS pins on M9, and sign-off feeds the
       drop at a bump pattern of its own.
     - floorplan check (supply pins on M9); ``signoff run`` ir at the top
     - ir passes on top-10 (VDD 1.59%, VSS 1.74% against 2%)
   * - R15
     - On run top-6 the top side of some bank ports exceeds the 500 ps left
       to it: ``ready_count0[1]`` of ``u_bank0`` 595 ps (270 um to the
       four-bank adder), ``wr_slot[1]`` 541 ps, ``free_slot[5]`` 489 ps.
       The bank could use its whole share and the flat path miss by 95 ps.
     - serious
     - The bank's budgets are set per port group from the top's measured
       side: 650 ps outside for the ready counts, 600 ps for the write
       slot, 550 ps for the frees, and 500 ps for the rest.
     - bank sign-off against its port budgets; flat timing across both
       levels
     - flat timing fails on top-10 and bank-8: the top's side of
       ``free_slot[10]`` into ``u_bank0`` takes 661 ps, setup -134.1 ps
   * - R16
     - ``q1_credit_valid`` is gated by the synchronised core reset, whose
       second stage sits 290 um from the quadrant ports: +2.1 ps at run
       top-6, before the clock tree.
     - minor
     - None yet: the margin is watched after the clock tree and routing. A
       copy of the second stage beside the quadrant ports is the fix if it
       fails.
     - top sign-off, slack at the output ports
     - +2.1 ps at placement (run top-6)
   * - R17
     - Run top-6 was timed on bank views written from a placed bank with
       propagated clocks, whose clock-tree arcs of 767 ps hid the bank
       output paths from the top's repair.
     - minor
     - The bank's views are written from its routed database after its
       clock tree.
     - the flow's views stage; flat timing
     - top-6 figures rest on the placed bank's views
   * - R18
     - The documents said two cycles of read latency margin, macro clock
       pins on the register tree, and wires to the north edge in the bank
       channels, none of which the design does.
     - minor
     - Corrected in the plan and the floorplan note.
     - review of the documents
     - corrected
   * - F1
     - Quadrant 0 alone sends one-ray warps, each query one cycle after
       its credit. Steering picked one warp start every two cycles for all
       quadrants, and the warp's first ray could request its bank two
       cycles after its head was seen, so 327 queries were taken in 1,000
       cycles, and four quadrants got 125 each.
     - serious
     - The bank is chosen in the cycle of the first ray, and two quadrants
       hold a turn to start a warp in each cycle (the plan, Slot protocol).
     - bench ``sync_warps``, warp start rates
     - 1,000 a quadrant alone for warps of 1, 5 and 32 rays, 2,000 for two
       and four quadrants
   * - F2
     - A core reset pulse of 0.5 to 0.9 ns, with at most one rising edge of
       ``core_clk`` in it, let credits, rays and results of the traffic
       before it out in the second cycle after the release, since the
       outputs opened with the synchroniser before the registers behind
       them were cleared.
     - serious
     - The transfer outputs are gated by the synchroniser and all three
       reset stages of the top.
     - bench ``core_reset``, short pulses
     - passes
   * - F3
     - A core reset of 2 to 3 ns, 2 to 13 cycles after cycle 0 of the one
       before, could pass the register ring node's ring side unseen, and
       ``csr_in_ready`` rose during it.
     - serious
     - The core side flips a toggle in each reset and opens only once the
       ring side has echoed it.
     - bench ``core_reset``, core reset twice
     - passes
   * - F4
     - A ring reset asserted at the ``ring_clk`` edge that starts a
       register access could raise the request with part of the address,
       data and write bit of the access before.
     - serious
     - One register of the node takes the asynchronous assertion, and the
       node's other flops and its links take the reset from it one edge
       later, on timed paths.
     - ``make ring-reset-tear``
     - passes; fails on the node before the fix
   * - F5
     - The hand-off constraints were read with no parasitics, so the ports'
       budgets counted from another register than sign-off's, one clocked
       tens of picoseconds away.
     - moderate
     - ``make handoff-sdc`` reads them on sign-off's parasitics, one
       session a mode and corner, with the clock gates' test enables left
       undecided in shift mode as sign-off times the gated registers, and
       compares each whole reference register name with sign-off's.
     - ``make handoff-sdc``
     - bank (run bank-11 and its sign-off run): all six sessions name
       sign-off's registers, and a copy of sign-off's constraints with one
       register index changed fails; the top's half has not run on the
       repaired RTL's layout
   * - F6
     - Flat timing in shift mode left every register behind a clock gate
       untimed, since OpenSTA passes no edge through a gate whose test
       enable is held at 1, and still reported a figure.
     - moderate
     - The shift sessions leave the gates' test enables undecided, and
       every session fails on an endpoint that is neither timed nor held
       constant.
     - ``make flat-timing``
     - see the README
   * - F7
     - Quadrant 0 alone sending one-ray warps of random kind was taken at
       976 to 985 queries per 1,000 cycles, two such quadrants at 905 to
       932, two with 32-ray warps at 822 to 1,000, and quadrant 0 with
       32-ray warps of random kind per ray at 979 to 990. A pad went ahead
       of a ray into its bank, and two warps that streamed at the same time
       could be given one bank, which takes one ray a cycle.
     - serious
     - A pad waits for a cycle in which its bank takes no ray. Banks that
       another warp streams into or a pad waits for, and banks without
       room of the warp's kind, rank behind every other bank, and two warps
       that start together take different banks (the plan, Slot protocol).
     - bench ``full_rate``
     - at least 999 in every case; as low as 908 on the crossbar before
       the fix
   * - F8
     - A warp that started alone was ranked as if another warp had just
       taken the best bank, so it took the second best, and the sixteenth
       of sixteen lone 32-ray warps took a bank without a free slot of its
       kind while another had 32, and its quadrant was never served again.
     - serious
     - The follow quadrant's warp takes the second bank only when the
       lead's warp starts in the same cycle with the same first choice.
       Requests and grants are formed for both cases and the grant is
       selected last.
     - bench ``lone_warps``; ``make grant-proof``
     - passes; on the crossbar before the fix, 12 of 16 warps took another
       bank than the rule gives and quadrant 3 had no query taken for
       1,500 cycles. The proof shows by k-induction that the grant
       selected last equals the grant of requests formed from each
       quadrant's own route; a copy whose grant always takes the paired
       requests fails it in the third cycle
   * - F9
     - After two core resets less than 20 ns apart, ``csr_in_ready`` rose
       at the 7th ``ring_clk`` edge after cycle 0, while the interface
       gave 6.
     - minor
     - The interface now gives the bound of the node's toggle handshake
       for the worst clock phases and reset spacing: 8 edges after cycle 0
       when the reset came less than 40 ns after the one before, else 5.
     - derivation in the interface, Resets
     - corrected; nothing is lost, since the ring link is valid/ready
   * - F10
     - Two quadrants sending 32-ray warps at one query a cycle, each
       warp's kind at random, were served at the full rate only at first.
       Both streams' warps were often given banks of one pair, a bank was
       ranked by its smaller kind's count, and a batch was opened with a
       kind that one pair lacked, so one lane idled for tens of cycles and
       the lanes carried 1,844 to 2,000 rays per 1,000 cycles.
     - serious
     - Pairs rank by their figure for the first ray's kind, counting only
       open warps of that kind, and a follow quadrant's warp takes the
       other pair on a tie. A batch opens with a kind that each pair holds
       enough readable pairs of, and such a kind goes first (the plan, Slot
       protocol).
     - bench ``sustained_rate``
     - see the README
   * - F11
     - Two quadrants at one query a cycle, each result returned to the
       quadrant that asked. A batch drawn mostly from one quadrant filled
       its 8-entry result queue, the common ready fell for every queue,
       and the other quadrant's link ran dry, so queries fell to 512 per
       1,000 cycles.
     - serious
     - The four quadrants share a result store of 48 entries in two
       halves, one for each lane's results. Each quadrant keeps the store
       indices of its own results in order, two read ports serve up to two
       quadrants a cycle, and each lane's ready counts against its own half
       (the interface, Results).
     - bench ``own_quadrant``
     - see the README
   * - F12
     - Four quadrants of one kind gave 1,998.3 to 1,999.6 rays per 1,000
       cycles, because a kind waited for 12 readable pairs in its
       shallower bank pair although a full batch needs 8 from each.
     - minor
     - A kind may open a batch once each bank pair holds 8 readable pairs
       of it (the plan, Slot protocol).
     - bench ``one_kind``
     - see the README

Surviving mutants
-----------------

The mutant runs leave these survivors at the top. All but the last are
shown to change no output, and the last changes only the time that a
register ring reply takes, which no rule bounds. The bank's runs kill all
of their mutants. The three earlier
survivors that needed a test (the ring head compare at address 60, the
bypass of the ring reset synchroniser, and ``u_bank3``'s written compare at
address 20) are killed by new steps of the ``wrap``, ``ring_reset`` and
``tail`` runs, and a later one (bit 3 of the slots reserved for a bank's
open warps, left out of the bank's figure) by the ``reserved_slots`` step of
the ``lone_warps`` run, where a warp must choose between the two banks of a
pair by their reservations, with each bank in turn holding the larger one,
for each kind.

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - status
   * - ``u_bank2.g_ring[1].u_ring.initial_left``, bit 6 of the decrement
       inverted
     - top
     - changes no output: the count still reaches 0 after exactly 64
       steps, and it is used only through its compare with 0
   * - ``u_regs.g_latency[0].lane1_above`` stuck at 0
     - top
     - changes no output: lane 1 carries only banks 2 and 3, so bank 0's
       lane 1 figure is always 0
   * - ``u_bank0.u_ring_reset_sync.sync_stage1`` never reset
     - top
     - changes no output: bank 0's node leaves ring reset one edge early,
       while the top's node upstream is still in reset
   * - ``u_crossbar.follow_next``, the compare ``follow != lead`` stuck
       at 1
     - top
     - changes no output: after reset the lead and follow turns are never
       on the same quadrant, since they reset apart and each update puts
       the follow turn on another quadrant than the next lead
   * - ``u_bank1.u_csr_node.core_running`` stuck at 1
     - top
     - not killed: during a core reset longer than the echo loop the
       node's toggle keeps flipping, so after the reset bank 1's node can
       wait up to two more round trips before it opens. At the top's ports
       only a later register ring reply shows it, and the specification
       bounds the opening only at the bank's own ``csr_in_ready``, which
       the top's bench does not see
