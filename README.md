# Ray-query batcher

The deferred ray-query batcher of a GPU ray-tracing core, in ASAP7 at 1.0 GHz.
It takes ray queries from the four shader quadrants of one streaming
multiprocessor on credit links, stages each warp's rays in one of four bank
partitions (two rings of 64x256 SRAM pairs each), gathers them into batches of
32 rays of one kind for the traversal unit on two lanes, and returns each
result through a reorder table to the quadrant that asked. The bank partition
`rqb_bank` is hardened once and placed four times under the top `rqb_top`.

![layout](doc/images/layout.png)

The top as placed in run top-30, on the RTL of this commit: the four banks in one row along the north
edge, the logic strip and the table row below them, and the lane column on
the east. The three sparser boxes south of the bank boundaries are the
patches that global placement held to 50%, 50% and 60% of its density; the
small square in the lane column holds the lane handshake's cones under a
fourth patch, a fifth holds the south edge row at the west, and a sixth, at
the last bank's south-east corner, thins the lane column where run top-27's
routes left most of their violations. The outline grew with the result
store, and the patches moved with the bank row. The picture is made by
`make images`.

![top routed](doc/images/top_final.png)

The top as finished in run top-20, on the RTL before the repairs, through its hold stage's delay cells
and new route, the routed hold stage's cells with every net but the
clock nets routed again (run top-17), and the threshold-voltage swaps after
each, with its signal routing; the banks show as their abstracts. Runs
top-18 to top-20 changed only threshold voltages on top-17's route, so the
picture is top-17's.

![bank layout](doc/images/bank_final.png)

The bank as finished in run bank-17 (bank-16's RTL and flow, built again), with its signal routing: the four SRAMs
in two stacks facing the channel between them, and the ports on the south edge.

The specification is in `doc/`: the design plan with its floorplan and
clocking (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the
protocol models (`doc/protocol_model.rst`) and the review table
(`doc/design_review.rst`). Runs that decided something are recorded in
`runs/`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput | at least 2,000 rays per 1,000 cycles | 1,994 (workload; seeds 2 to 4: 1,994 to 1,997); 1,990 alternating kinds; 1,976 four warps at once; 2,000 for four quadrants of one kind (`one_kind`: 60,000 rays in 30,000 cycles for each kind; 1,998.3 to 1,999.6 at the opening depth of 12); on the lanes, `sustained_rate` and `own_quadrant` carry fewer than 1,998 in some windows, 1,962 to 1,982 with the default seed (listed under Open) (before F11 and F12: 1,999, 1,990, 1,954; before F10: 1,984, 1,993, 1,978; before the first repairs: 1,999, 1,995, 1,931) | testbench, RTL of this commit |
| queries taken at warp starts | one a cycle from a quadrant, two rays a cycle in all | at least 999 per quadrant per 1,000 cycles, one or two quadrants, warps of 1 or 32 rays, kinds at random per ray or per warp, queries 1 to 6 cycles after their credits, and after rings left part full (before the steering repair: 908 to 1,000); one quadrant alone 1,000 for warps of 1, 5 and 32 rays of one kind, four quadrants of one-ray warps 2,000 in all (before the first repairs: 327, 710, 940 and 500); two quadrants of 32-ray warps of a random kind per warp, 1,000 each in every 1,000-cycle window of cycles 300 to 5,300, credit delays 1 to 6, with results returned to random quadrants (`sustained_rate`) and to the quadrant that asked, also with one kind per quadrant and with one-ray warps (`own_quadrant`; before F11: 512) | testbench `full_rate`, `sync_warps`, `sustained_rate` and `own_quadrant`, RTL of this commit |
| read latency, every bank | at most 8 cycles | 6, 6, 7, 7 (banks 0 to 3) | testbench workload, repaired RTL |
| core_clk at SS, bank placed | within about 5% of 1.0 ns | WNS +204.7 ps, TNS 0 | bank-5, cf8385d |
| core_clk at SS, top placed | within about 5% of 1.0 ns | WNS -4.0 ps, TNS -12.0 ps | top-6, cf8385d |
| bank starting utilisation | 54% | 53.9% | bank-5, cf8385d |
| top starting utilisation of free area | 48% | 47.8% | top-6, cf8385d |
| top outline | 2:1 | 402.30 x 201.15 um (top-6: 401.76 x 200.88 um); bank 87.64 x 116.10 um | top-22 to top-26, bank-5 |
| channel between partitions | at most 12 um | 5.4 um | top-6 |
| SLVT share | at most 25% | bank 13.2%, top 7.6% | bank-5, top-6 |
| cells at synthesis | bank about 20,000 as placed, top about 17,000 (limits 40,000 and 34,000) | bank 10,807, top 92,289 (84,905 without buffers and ties; top-29, before the result store of F11: 73,095 and 67,260; top-4, before the repairs: 70,210 and 64,403) | `signoff run --only size` on top-30's synthesis, RTL of this commit |
| mutants (26 of 30, 14 of 20 control) | | bank 30/30 and 20/20 on this commit's RTL; top not judged, since the check needs every bench run to pass and two fail on their lane counts (on e933be7: top 29/30 and 17/20, three more control mutants proved equivalent) | `signoff run --only mutants`, RTL of this commit; CI |
| coverage | 90% of lines and branches | bank 99.3% and 98.7% on this commit's RTL; top not judged, for the same reason (on e933be7: 99.8% and 98.4%) | `signoff run --only coverage`; CI |
| bank sign-off | SIGNOFF PASS | bank-16: SIGNOFF PASS, 27 checks passing, on the RTL before F11 (bank-15: SIGNOFF FAIL on hold, -2.7 ps at SS on two scan inputs; bank-14: FAIL on IR drop and clock slew); bank-17, the same RTL and flow built again on a new machine: SIGNOFF PASS, 27 checks passing, with this commit's RTL and bench around it | `signoff run --record`, bank-16, fc94577; bank-17, RTL of this commit |
| core_clk, bank routed and extracted | setup and hold slack not negative | setup +33.6 ps, hold +6.2 ps, met at SS, TT and FF (bank-15: hold -2.7 ps at SS; bank-14: +7.9 and +7.7 ps) | `signoff run`, bank-16 |
| bank DRC and LVS | clean | no router violation, DRC clean on the windows checked, LVS passes (bank-12: 7 router violations and an LVS short; bank-11: 1 router violation) | `signoff run`, bank-16 |
| bank static IR drop | at most 1% (the bank's share of 3%) | VDD 0.935% (6.54 mV), VSS 0.833%, at 28.3 mW (bank-14: 1.156% and 0.981%) | `signoff run`, bank-16 |
| bank clock skew, slew | limits of the specification | port skew 25.7, 22.7 and 27.6 ps at SS, TT and FF (limit 50); no pin over the slew limit; clock slew 40.9 ps at TT (limit 60; bank-14: 74.4 ps on one pin) | `signoff run`, bank-16 |
| top after its clock tree | setup and hold slack not negative | setup -33.9 ps (TNS -3,696 ps), hold -64.1 ps with the flow's 25 ps input hold margin (estimated parasitics), top-27; top-26: -44.8 ps (TNS -20,023 ps); top-22: -35.3 ps (TNS -6,740 ps); before the repairs -36.2 and -60.5 ps (top-13) | top-27, RTL of e933be7 |
| top after global routing | | setup -4.9 ps, TNS -7.5 ps on 2 endpoints (a quadrant input into its entry clock gates), hold -73.7 ps with the margin, on bank-16's views (top-27); top-26: -25.9 ps, TNS -96.4 ps; top-23: -6.5 ps; top-22: -18.7 ps; before the repairs +6.3 ps (top-14) | top-27, RTL of e933be7 |
| top routed and extracted, before hold repair | | setup -23.9 ps (TNS -97.7 ps, 13 endpoints) with the slow and fast corners loaded, -10.5 ps (8 endpoints) with the slow corner alone, hold -35.0 ps on 349 endpoints, after the vt stage's 2,292 swaps (-69.1 ps before them) | top-27, RTL of e933be7 |
| top detailed routing | no violations | repaired RTL: 49 violations after the route stage's eleven passes, 75 after the twelfth pass of the hold stage's first try, which was stopped (top-27, not finished); before the repairs, 1 violation after the 25 passes of the routed hold stage (top-17 and top-18; top-16: 1 after the hold stage's 25 passes, top-15: 53 after eleven, top-14: 43 after the route stage's, top-13: 50, top-12: 121, top-11: 516, top-10: 706) | top-27, RTL of e933be7; top-17 to top-10, RTL of 23a9dd7 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks passing; open: size, routing, clocks (clock slew only), electrical and goals (top-19: the same with port skew open too; top-18 with bank-8: 23, levels open) | `signoff run`, top-20, RTL of 23a9dd7 |
| top port skew | at most 50 ps | 40.1, 45.5 and 48.6 ps at SS, TT and FF (top-19: 49.6, 51.7 and 52.2 ps) | `signoff run`, top-20, RTL of 23a9dd7 |
| top setup and hold, routed and extracted | not negative | setup +1.4 ps, hold +0.2 ps, met at SS, TT and FF in both modes (top-18 and top-19: +3.0 and +0.2 ps; top-17: setup -1.6 ps at SS on 2 endpoints; top-16: setup -1.7 ps on 2, hold -16.9 ps at FF on 20; top-15: -5.5 ps and -4.8 ps; top-14: -8.8 ps and -77.6 ps at FF on 670) | `signoff run`, top-20, RTL of 23a9dd7 |
| top slew | limits of the specification | 3 pins over at SS, 2 at TT, 1 at FF (top-17: 17, 2 and 1; top-16: 32, 6 and 5; top-15: 227, 137 and 105, most at the hold stage's delay cells; top-14: 70, 16 and 23) | `signoff run`, top-18, RTL of 23a9dd7 |
| top LVS, DRC | clean | LVS passes; DRC clean on the 173 of 861 windows that the deck ran on (top-16: 1 short; top-15: 6; top-14: 2; top-13: 3) | `signoff run`, top-17 and top-18, RTL of 23a9dd7 |
| top static IR drop | at most 2% | VDD 1.59%, VSS 1.74%; with the bank's, 2.223% and 2.381% against 3% (top-9: 7.1% and 10.3%) | `signoff run` and `make ir-shared`, top-12 to top-19, RTL of 23a9dd7 |
| top equivalence with the synthesised netlist and with the RTL | proved | both pass | `signoff run`, top-10 to top-18, RTL of 23a9dd7 |
| flat timing, both levels | setup and hold not negative | func SS setup -40.1 ps (the crossbar into the second bank), hold met; func FF hold -13.2 ps (a quadrant input into a port entry), setup met; shift hold -2.0 ps at SS and -19.1 ps at FF, the hold misses from the register that the budgets count from, which flat timing picks among the banks' registers too (top-18 and bank-8: -40.1, -12.1, -1.4 and -19.1 ps; top-16: -47.0, -12.1, -28.3, -26.0 and -42.7 ps) | `make flat-timing`, top-19 and top-20, each with bank-10, RTL of 23a9dd7 |

## Status

Closed: the full-size RTL (`SLOTS` = 128, four banks of four 64x256 and sixteen
128x64 macros) passes all twelve testbench runs, with mutants and coverage,
in CI. Both Murphi models pass (`make model`). Both levels are placed on
their floorplans with scan chains stitched, at their target utilisations,
and early sign-off passes at both. The floorplans and how they were reached
are in `doc/floorplan.rst` and `runs/floorplan_54.rst`.

The RTL was repaired after both levels had been laid out (review findings F1
to F4 in `doc/design_review.rst`): the crossbar now takes a quadrant's
queries at one a cycle for any warp size and gives two warps a bank in each
cycle, the transfer outputs stay closed from a core reset's assertion to
cycle 0 however short the pulse, the register ring node sees every core
reset through a toggle that its ring side echoes, and only one register of
each node takes the ring reset's asynchronous assertion. The hand-off
constraints are now read on sign-off's parasitics and checked against its
reference registers (`make handoff-sdc`, F5), and flat timing times the
registers behind clock gates in shift mode and fails on an untimed endpoint
(F6). The crossbar's steering was then repaired again (F7, F8): a pad waits
for a cycle in which its bank takes no ray, a warp is given a bank that no
other warp streams into and no pad waits for while one with room is left,
and a warp that starts alone takes the best bank. The steering and the
batch former were then changed again (F10): a pair ranks by its figure for
the first ray's kind, counting only open warps of that kind, a follow
quadrant's warp takes the other pair on a tie, and a batch opens with a kind
that each bank pair holds enough readable pairs of, so that two quadrants at
one query a cycle keep both lanes full. The interface's bound on
`csr_in_ready` after two close core resets is now derived from the node's
handshake (F9). Results then moved from four result queues of 8 behind one
common ready into a result store of 48 entries shared by the quadrants, in
two halves of 24 (one for each lane's results) with two read ports and a
ready for each lane (F11): with each result returned to the quadrant that
asked, a batch drawn mostly from one quadrant had filled that quadrant's
queue and held both lanes, so the other quadrant's link ran dry. A kind now
opens a batch once each bank pair holds 8 readable pairs of it, a full
batch's share, in place of 12 (F12).

Layout of the repaired RTL:

- The bank, run bank-16 (flow of fc94577): SIGNOFF PASS with 27 checks
  passing, on the RTL before F11 (its bench runs the whole top). Setup
  +33.6 ps and hold +6.2 ps, met at SS, TT and FF; static drop 0.935% on VDD
  and 0.833% on VSS against 1%; clock slew 40.9 ps at TT; port skew 25.7,
  22.7 and 27.6 ps at SS, TT and FF; no router violation, DRC clean on the
  windows checked, and LVS passes. The machine that held it was replaced,
  and run bank-17 built the same RTL and flow again from synthesis:
  SIGNOFF PASS with 27 checks passing (`signoff run --record`), with this
  commit's RTL and bench around it. Setup +33.6 ps and hold +6.2 ps, static
  drop 0.930% on VDD and 0.819% on VSS, clock slew 40.9 ps at TT, port skew
  25.7, 22.7 and 27.6 ps at SS, TT and FF, and no router violation.
- How the bank got there: its grid keeps only every fourth M2 to M5 stack
  on every other strap pair over the macro channel, where every earlier
  route of the repaired RTL left its last violations, and keeps every stack
  within 12 um of the channel's ends, where the write port registers draw
  their current. The tree stage gives each register that the tree builder
  hung on a branch net a buffer of its own. After routing, the repair stage
  routes every net again, a vt stage swaps threshold voltages, and the
  routed hold stage (`make bank-hold-routed`) repairs slew, puts delay cells
  where hold is within 5 ps and routes every net but the clock nets again.
  A last vt stage follows, which may take a flip-flop that launches a hold
  miss one step slower (three in bank-16, on scan inputs fed straight from
  a flip-flop).
- The top of this commit's RTL is being laid out as run top-30, from
  synthesis, with bank-17's views at twelve threads: 84,905 logic cells,
  and an outline of 419.580 x 209.790 um, which the result store grew from
  402.300 x 201.150 um. Placement read -53.3 ps on
  `q0_result_valid` and -38.0 ps on `q0_credit_valid`, outputs whose
  budgets count from the clock's latency, which the tree stage sets, and
  -11.4 ps at the worst register (a ring's pair count in the batch
  former); no path of the result store was among the misses. When this
  commit was made the run was in its first detailed routing pass. The tree
  stage read -49.8 ps on quadrant 0's query data inputs into its entries,
  and global route -66.6 ps after its repair (top-29: -51.4 ps), on the
  result and credit valid outputs behind the one `transfer_enable`
  register and on the quadrant lists' counts behind the table read
  (`runs/closure.rst`).
  Its first try, before the read port's selection was registered, stalled
  in placement at -362 ps on the result store's read path.
- Run top-29, on the RTL before F11, reached its vt stage at -61.9 ps with
  both corners loaded (-37.0 ps at global route with the slow corner alone,
  on a quadrant's valid input into its entry clock gates and on the
  crossbar's lists) and 60 router violations; its hold stage was stopped
  and its databases went with the replaced machine. Run top-27, on the RTL
  before F10, reached -23.9 ps after its vt stage and left 49 router
  violations.
- The routed hold stage, the last vt stage, finishing and sign-off have not
  run on the repaired RTL, and the top's rows in the table above and in
  `signoff/pending` that name run top-20 are those of the RTL of 23a9dd7
  with bank-10, before the repairs.
- `make handoff-sdc`, bank half: on bank-11, bank-14 and bank-16, each
  with its sign-off run, all six sessions name sign-off's reference
  registers, and a copy of sign-off's constraints with one register index
  changed fails the check. The top's half and `make flat-timing` have not
  run on the repaired RTL, since both need the top's sign-off run.

Open, each listed in `signoff/pending` with its figure:
- Two bench runs fail on the lanes' count alone: `own_quadrant` (in the run
  with `one_quadrant` and `one_kind`) and `sustained_rate` (in the run with
  `full_rate`) take 1,000 queries per quadrant in every window, but some
  windows carry fewer than 1,998 rays on the lanes. With the default seed,
  `own_quadrant` carries 1,970 (32-ray warps, credit delay 6, cycles 1,300
  to 2,300), 1,962 and 1,968 (one-ray warps, credit delays 3 and 6, cycles
  300 to 1,300), and `sustained_rate` 1,982, 1,982, 1,970 and 1,970 (credit
  delays 1, 2, 4 and 5). With seeds 1 to 4, `own_quadrant` misses three or
  four windows each (1,956 to 1,996), and `sustained_rate` misses with
  seeds 1 and 2 and passes with 3 and 4. A cycle trace of the batch
  former in one such window (`sustained_rate`, credit delay 2, cycles 300
  to 1,300, on a scratch build with the first form of the store and this
  batch former) shows a warp whose kind no other warp shared leaving its 32
  rays in one bank; its batch read one pair only, when the overdue rule
  opened it after seven batches of the other kind, and the other lane idled
  for 16 cycles. The one-ray misses fall in the first window after a core
  reset, where the lanes wait for depth while the rings fill; that cause is
  inferred from where they fall and was not traced.
- The workload gives 1,994 rays per 1,000 cycles on this commit's RTL
  (seeds 2 to 4: 1,994 to 1,997; 1,999 before F11 and F12, 1,999 before
  the repairs), short of the goal of 2,000.
- The top has 84,905 logic cells at synthesis of this commit's RTL (67,260
  before the result store, 64,403 before the repairs). The specification's
  planned size allows 51,000. Its required registers alone come to about
  29,500 flops.
- The top's routing, slew, clock slew and flat timing rows give the figures
  of top-20, on the RTL before the repairs: 3 pins over the slew limit at
  SS behind long wires from cells already at SLVT, one M3 spacing fault,
  clock slew 88.7 ps at TT on 25 pins (limit 60) in one reorder queue
  leaf's wire, and flat timing's misses.

Also open, and not in `signoff/pending`:
- Three or four quadrants that start warps in the same cycle share the two
  turns, and a warp that starts while every bank with room of its kind has
  another warp streaming into it or a pad waiting joins one of them.
- The top's last vt stage takes one clock leaf buffer to SLVT
  (`TOP_CLOCK_SWAPS` in `flow/flow.mk`), chosen on top-18's port skew. In
  the trees of runs top-26 and top-27 that buffer still drives lane 1's
  `out_batch_q[0]` to `out_batch_q[4]`, `out_data_q[266]` and
  `out_data_q[267]`, the registers it was chosen for; whether the swap
  still helps port skew there is known only once the top is signed off.
- The routed hold stage's new route moves hold slack by tens of
  picoseconds (run bank-12: a scan input at -12.9 ps at SS after the stage,
  which the stage had read above 5 ps; bank-15: -2.7 ps): cells near the
  new ones move, and the detailed router changes clock wires too. The write
  port has no room for a delay cell at each of its registers' inputs within
  10 ps, so the stage aims at 5 ps, and the last vt stage takes the rest.

How the top reaches GDS: after routing, threshold-voltage swaps on the
extracted route (`make top-vt`), delay cells at the failing endpoints with a
new route of every net (`make top-hold`), swaps again, delay cells at the
endpoints still below 10 ps with every net but the clock nets routed again
(`make top-hold-routed`), and a last vt stage that aims setup at +5 ps and
repairs slew by swaps at SS, TT and FF. The top's tree is balanced by groups
of sinks after the tree builder (`flow/scripts/balance.tcl`), and its scan
chains are then stitched again leaf by leaf (`flow/scripts/scan_order.tcl`).
Two forms of a repair stage with a new route (`make top-eco`) did not close
the top and are kept only for their records. Every run, what it changed and
what it gave are in `runs/runs.rst` and `runs/closure.rst` (bank-6 to
bank-16, top-7 to top-29).

RTL freeze is declared: the RTL is frozen as of commit 1bfb365, and a later
change needs a reason from a report, a review finding or a failing test.
The outlines are given in the plan (`doc/plan.rst`, RTL freeze): bank die
87.642 x 116.100 um, top die 402.300 x 201.150 um.

`SLOTS` stays at 128, the plan's value. The levels were not synthesised at
96 or 256, so how far `SLOTS` moves the count is not measured. The top's
required queues and buffers make it far larger than its estimate. The bank
has 11,337 cells once placed (run bank-5), against an estimate of about
20,000 as placed.
That estimate includes the clock tree and hold repair, which have not run.

## Use

The test command, which CI runs from an empty checkout, is:

    make ci THREADS=8

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the bank's flow through global placement with its constraint, supply
and macro checks, the floorplan check on the placed bank, the four-state reset
simulation, the ring reset tearing simulation, the proof of the crossbar's
grant selection, and `signoff run --early` at
both levels. Other targets:

| target | what it does |
|---|---|
| `make` | both levels to GDS, the bank through its repair stage after routing, its threshold-voltage stage (`make bank-eco-vt`), the routed hold stage (`make bank-hold-routed`) and a last threshold-voltage stage (`make bank-hold-routed-vt`), and the top through threshold-voltage swaps on its route (`make top-vt`), hold cells with a new route (`make top-hold`) and hold cells on that route with every net but the clock nets routed again (`make top-hold-routed`), and the hand-off views (`make handoff`, in `build/handoff`) |
| `make top-hold` | the top's hold stage: delay cells at the failing endpoints on the extracted route, a new global route of every net with slew repair on it, and a new detailed route of twelve passes (runs top-15, top-16 and top-27) |
| `make top-hold-vt` | threshold-voltage swaps again, on the hold stage's route |
| `make top-hold-routed` | delay cells at the endpoints still below 10 ps on that route, or on their paths, with every net but the clock nets routed again in detail (run top-17) |
| `make top-hold-routed-vt` | threshold-voltage swaps again, on that route, with setup aimed at +5 ps, delay cells among the cells that may go faster, and slew repair by swaps, at SS, TT and FF (run top-18) |
| `make bank-eco-vt` | the bank's threshold-voltage stage on its repair stage's route, with the clock swaps of its write port's tree first (run bank-10) |
| `make bank-hold-routed` | on that stage's extraction: slew repair, delay cells where hold is within 5 ps, every net but the clock nets routed again (run bank-12) |
| `make bank-hold-routed-vt` | the last threshold-voltage stage on that route, as the top's |
| `make top-eco` | the top's repair stage with a new route, kept for its records (runs top-10-eco and top-10-eco2) and not on the way to the top's GDS |
| `make signoff` | the above, `signoff run` at each level, and every own check below; it has not yet run to its end as one target |
| `make flat-timing` | timing of the top with every bank copy flat, from both levels' sign-off runs |
| `make ir-shared` | the bank's and the top's static drop added per rail, against 3% |
| `make grid-trial` | a static drop trial of the top's grid and bumps on its placed database, power spread by area, for sizing ahead of sign-off |
| `make model` | the two Murphi models (outside CI, about 6 minutes) |
| `make check-floorplan` | the floorplan, scan and SLVT check of both placed levels |
| `make reset-x` | the four-state reset simulation of the top in Icarus |
| `make ring-reset-tear` | two copies of the register ring node in Icarus, with the ring reset reaching their flops on either side of the edge that starts an access, mixed flop by flop |
| `make grant-proof` | a k-induction proof (SymbiYosys, Yices) that the crossbar's grant, formed for the three pairings and selected last, equals the grant of requests formed from each quadrant's own route, with the properties that make it so; then a bounded search on a copy whose grant always takes the paired requests, which must fail |
| `make handoff-sdc` | the hand-off constraints of each level, mode and corner, read on the parasitics of the level's sign-off run, checked against the reference registers that sign-off used |
| `make scan-shift` | a pattern through every scan chain of both placed levels |
| `make images` | the pictures in `doc/images` from the last placement runs |
| `GUIDE_ODB=build/rqb_top/5_1_grt.odb openroad -exit -no_init flow/scripts/guide_tiles.tcl` | the global-route guides per 10 um tile on M2 to M4 in the logic strip, and the cell area in the patch south of the first two banks (analysis only) |

`BUILD_DIR` (default `build`) takes a run's results elsewhere, and
`THREADS` pins the thread count, so that a run repeats exactly.

## Tools

The project needs these installed tools: `signoff`, the machine's sign-off
command, which is the project's only sign-off (only its SIGNOFF PASS counts
as signed off); OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with its
ASAP7 platform; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout;
SymbiYosys (`sby`) with Yices for `make grant-proof`; `rumur` and a C compiler for `make model`; ImageMagick's `convert` for
`make images`; and `make`, `jq`, `python3` and `git`.
