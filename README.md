# Ray-query batcher

The deferred ray-query batcher of a GPU ray-tracing core, in ASAP7 at 1.0 GHz.
It takes ray queries from the four shader quadrants of one streaming
multiprocessor on credit links, stages each warp's rays in one of four bank
partitions (two rings of 64x256 SRAM pairs each), gathers them into batches of
32 rays of one kind for the traversal unit on two lanes, and returns each
result through a reorder table to the quadrant that asked. The bank partition
`rqb_bank` is hardened once and placed four times under the top `rqb_top`.

![layout](doc/images/layout.png)

The top as placed in run top-13: the four banks in one row along the north
edge, the logic strip and the table row below them, and the lane column on
the east. The three sparser boxes south of the bank boundaries are the
patches that global placement held to 50%, 50% and 60% of its density; the
small square in the lane column holds the lane handshake's cones under a
fourth patch, and a fifth holds the south edge row at the west. The picture
is made by `make images`.

![top routed](doc/images/top_final.png)

The top as finished in run top-20, through its hold stage's delay cells
and new route, the routed hold stage's cells with every net but the
clock nets routed again (run top-17), and the threshold-voltage swaps after
each, with its signal routing; the banks show as their abstracts. Runs
top-18 to top-20 changed only threshold voltages on top-17's route, so the
picture is top-17's.

![bank layout](doc/images/bank_final.png)

The bank as finished in run bank-10 (bank-8's route with threshold-voltage swaps only), with its signal routing: the four SRAMs
in two stacks facing the pin channel, and the ports on the south edge.

The specification is in `doc/`: the design plan with its floorplan and
clocking (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the
protocol models (`doc/protocol_model.rst`) and the review table
(`doc/design_review.rst`). Runs that decided something are recorded in
`runs/`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput | at least 2,000 rays per 1,000 cycles | 1,986 (workload); 1,991 alternating kinds; 1,976 four warps at once (before the repairs: 1,999, 1,995, 1,931) | testbench, repaired RTL |
| queries taken at warp starts | one a cycle from a quadrant, two rays a cycle in all | one quadrant alone: 1,000 per 1,000 cycles for warps of 1, 5 and 32 rays; two quadrants of 32-ray warps and four of one-ray warps: 2,000 (before the repairs: 327, 710, 940, 1,880 and 500) | testbench `sync_warps`, repaired RTL |
| read latency, every bank | at most 8 cycles | 6, 6, 7, 7 (banks 0 to 3) | testbench workload, repaired RTL |
| core_clk at SS, bank placed | within about 5% of 1.0 ns | WNS +204.7 ps, TNS 0 | bank-5, cf8385d |
| core_clk at SS, top placed | within about 5% of 1.0 ns | WNS -4.0 ps, TNS -12.0 ps | top-6, cf8385d |
| bank starting utilisation | 54% | 53.9% | bank-5, cf8385d |
| top starting utilisation of free area | 48% | 47.8% | top-6, cf8385d |
| top outline | 2:1 | 401.76 x 200.88 um; bank 87.64 x 116.10 um | top-6, bank-5 |
| channel between partitions | at most 12 um | 5.4 um | top-6 |
| SLVT share | at most 25% | bank 13.2%, top 7.6% | bank-5, top-6 |
| cells at synthesis | bank about 20,000 as placed, top about 17,000 (limits 40,000 and 34,000) | bank 10,807, top 71,580 (65,750 without buffers and ties; top-4, before the repairs: 70,210 and 64,403) | top-21 synthesis, repaired RTL |
| mutants (26 of 30, 14 of 20 control) | | top 29/30 and 16/20 (two of the control survivors proved equivalent); bank 30/30 and 20/20 | `signoff run --only mutants`, repaired RTL; CI |
| coverage | 90% of lines and branches | bank 99.3% and 98.7%, top 99.8% and 98.4% | `signoff run --only coverage`, repaired RTL; CI |
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passing, on the RTL before the repairs; the repaired RTL's layout (bank-11) stopped at its repair stage with 7 router violations | `signoff run`, bank-10, 228a4ff |
| core_clk, bank routed and extracted | setup and hold slack not negative | setup +7.8 ps, hold +6.4 ps at SS, TT and FF (bank-9: +22.0 and +0.7 ps; bank-8: -4.2 ps on 2 endpoints and -8.1 ps on 1) | `signoff run`, bank-10 |
| bank DRC and LVS | clean | DRC 0 violations, LVS passes | `signoff run`, bank-8 to bank-10 |
| bank static IR drop | at most 1% (the bank's share of 3%) | 0.64% (4.5 mV) at 28.4 mW | `signoff run`, bank-8 to bank-10 |
| bank clock skew, slew | limits of the specification | port skew 31.9, 35.7 and 39.6 ps at SS, TT and FF (limit 50; bank-8 and bank-9: 61.6 ps at SS); no pin over the slew limit (bank-8: 22), clock slew 41.3 ps | `signoff run`, bank-10 |
| top after its clock tree | setup and hold slack not negative | setup -36.2 ps, hold -60.5 ps with the flow's 25 ps input hold margin (estimated parasitics) | top-13 (top-14 starts from its tree stage) |
| top after global routing | | setup +6.3 ps, TNS 0 (top-13: -36.0 ps, TNS -6,459.4 ps); hold -88.9 ps with the margin; no overflow | top-14 |
| top detailed routing | no violations | 1 violation after the 25 passes of the routed hold stage (top-17 and top-18; top-16: 1 after the hold stage's 25 passes, top-15: 53 after eleven, top-14: 43 after the route stage's, top-13: 50, top-12: 121, top-11: 516, top-10: 706) | top-17 to top-10 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks passing; open: size, routing, clocks (clock slew only), electrical and goals (top-19: the same with port skew open too; top-18 with bank-8: 23, levels open) | `signoff run`, top-20 |
| top port skew | at most 50 ps | 40.1, 45.5 and 48.6 ps at SS, TT and FF (top-19: 49.6, 51.7 and 52.2 ps) | `signoff run`, top-20 |
| top setup and hold, routed and extracted | not negative | setup +1.4 ps, hold +0.2 ps, met at SS, TT and FF in both modes (top-18 and top-19: +3.0 and +0.2 ps; top-17: setup -1.6 ps at SS on 2 endpoints; top-16: setup -1.7 ps on 2, hold -16.9 ps at FF on 20; top-15: -5.5 ps and -4.8 ps; top-14: -8.8 ps and -77.6 ps at FF on 670) | `signoff run`, top-20 |
| top slew | limits of the specification | 3 pins over at SS, 2 at TT, 1 at FF (top-17: 17, 2 and 1; top-16: 32, 6 and 5; top-15: 227, 137 and 105, most at the hold stage's delay cells; top-14: 70, 16 and 23) | `signoff run`, top-18 |
| top LVS, DRC | clean | LVS passes; DRC clean on the 173 of 861 windows that the deck ran on (top-16: 1 short; top-15: 6; top-14: 2; top-13: 3) | `signoff run`, top-17 and top-18 |
| top static IR drop | at most 2% | VDD 1.59%, VSS 1.74%; with the bank's, 2.223% and 2.381% against 3% (top-9: 7.1% and 10.3%) | `signoff run` and `make ir-shared`, top-12 to top-19 |
| top equivalence with the synthesised netlist and with the RTL | proved | both pass | `signoff run`, top-10 to top-18 |
| flat timing, both levels | setup and hold not negative | func SS setup -40.1 ps (the crossbar into the second bank), hold met; func FF hold -13.2 ps (a quadrant input into a port entry), setup met; shift hold -2.0 ps at SS and -19.1 ps at FF, the hold misses from the register that the budgets count from, which flat timing picks among the banks' registers too (top-18 and bank-8: -40.1, -12.1, -1.4 and -19.1 ps; top-16: -47.0, -12.1, -28.3, -26.0 and -42.7 ps) | `make flat-timing`, top-19 and top-20, each with bank-10 |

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
(F6).

The layout of the repaired RTL is not finished. Run bank-11 rebuilt the bank
from the committed flow through routing; its repair stage after routing left
7 router violations after 30 passes, M3 spacing faults to the supply via
stacks in the pin channel beside the write port, and stopped there. A second run with the 64 passes that bank-8's repair stage
had reached one violation at the 39th pass and kept it. The stage now stops
at 40 passes and leaves what remains to sign-off, and was started again on
the same route. The top
has been synthesised on the repaired RTL and not laid out. The layout
figures below, of bank-8 to bank-10 and top-17 to top-20, are of the RTL of
23a9dd7, before the repairs. On that RTL the bank's full `signoff run` read
SIGNOFF PASS with 27 checks passing (bank-10); the top was not signed off.
`make handoff-sdc` and the new checks of `make flat-timing` have not yet
run on a layout.

Open, each listed in `signoff/pending` with its figure:
- The workload gives 1,986 rays per 1,000 cycles on the repaired RTL (1,999
  before the repairs), short of the goal of 2,000.
- The top has 65,750 logic cells at synthesis of the repaired RTL (64,403
  before). The specification's planned size allows 51,000. Its required
  registers alone come to about 25,000 flops.
- On the RTL before the repairs, the top (run top-20) met setup, hold and
  port skew at every corner. 3 pins exceeded the slew limit at SS, each
  behind a long wire from a cell already at SLVT; routing left one spacing
  fault on M3; clock slew was 88.7 ps at TT on 25 pins (limit 60), in the
  wire of one reorder queue leaf. Flat timing across both levels failed.
- Neither level is laid out on the repaired RTL.
- Quadrant 0 alone, sending one-ray warps of random kind, is taken at 976
  to 982 queries per 1,000 cycles on the repaired RTL, since a pad goes
  ahead of a ray into the same bank, as the interface allows. The bench
  checks the warp start rate with one kind at a time. Three or four
  quadrants that start warps in the same cycle share the two turns.

The top's tree is balanced by groups of sinks after the tree builder
(`flow/scripts/balance.tcl`), and its scan chains are then stitched again
leaf by leaf (`flow/scripts/scan_order.tcl`), which took the tree stage's
hold buffers from 21,471 to 4,898 (runs top-8 and top-9). Runs top-9 and
top-10 went to GDS and a full `signoff run`; top-10 brought the top's
static drop under its limit (VDD 1.59%, VSS 1.74% against 2%) with a wider
M8 and M9 mesh and bumps in five rows a rail. Every top route left most of
its violations in one patch just south of the first two banks, where the
first bank's read pins and the second bank's write pins meet (top-10: 604 of
706). Two forms of a repair stage with a new route after routing
(`make top-eco`, runs top-10-eco and top-10-eco2) did not close the top on
that placement and are kept only for their records. The top's GDS goes
through `make top-vt`, which swaps cells between threshold-voltage versions
of identical abstract on the extracted route and checks that no wire
changed. `runs/closure.rst` has each run.

Run top-11 (`runs/closure.rst`) rebuilt both levels from the committed flow;
the bank came out as bank-8, to the picosecond at sign-off. The top's global
placement was held to half its density over that patch by a partial
blockage, each tie load got a tie cell of its own, and the test mode net was
repaired at placement. Routing left 516 violations (top-10: 706), but the
crowding moved east with the cells: 376 of them lie between the second
bank's read pins and the third bank's write pins, x 140 to 200 um. Its
`signoff run` passed lock, design, bench, coverage, mutants, gate
simulation, structure, equivalence with both the synthesised netlist and
the RTL, crossings, placement, macros, grid, IR drop, corners, parasitics
and power. Setup misses by 99.8 ps on 7 endpoints, the worst two being scan
inputs that cross the die to the first flops of their chains; the worst
functional path misses by 12.8 ps (top-10: -108.3 ps on 1,087 endpoints).
Hold misses by 7.1 ps at SS and 41.7 ps at FF (1,266 endpoints, mostly the
last bank's read data into the batch former). 201 pins exceed the slew
limit at SS (top-10: 311), the worst on the test mode net. LVS has 25
shorts and DRC fails 3 rules, all where the router left violations.
Port skew is 50.6 ps at SS against 50 ps (15 registers; top-10: 56.7 ps),
and no clock pin exceeds the clock slew limit (top-10: 15). The run ends in
SIGNOFF FAIL with 20 checks passing: drc had no pending row, and slack,
clocks and electrical each kept a row of top-10-eco with nothing under it
any more. The pending rows now give top-11's figures. Flat timing across both
levels still fails (setup -83.9 ps at SS on the reorder table's delivery
into the first bank, hold -49.6 ps at FF on the last bank's read data);
`make ir-shared` passes (VDD 2.22%, VSS 2.38% against 3%), and the scan
shift on top-11's and bank-8's final netlists passes through every chain.
The next top run needs room for the logic between each bank's read pins
and the next bank's write pins, not only south of the first two banks.

Run top-12 (`runs/closure.rst`, flow of 28d3094) held all three bank
boundaries light, ordered the scan chains from their scan input ports' side
and repaired the test mode net's slew at the route stage. Routing left 121
violations (top-11: 516), LVS 7 shorts (25), DRC fails one rule (3), and 101
pins exceed the slew limit at SS (201). Hold misses by 37.7 ps at FF on 477
endpoints (top-11: 41.7 ps, 1,266). Setup got worse: -227.6 ps at SS on
scan_in[0] into chain 0's first flop, still 205 um from its port, and the
worst functional path is -36.2 ps (561 endpoints in all; top-11: -12.8 ps),
with placement density raised to 0.645 by the blockages. Its `signoff run`
ends in SIGNOFF FAIL with 20 checks passing: the new misses (one output, 8
clock pins over the clock slew limit at TT) had no pending row, and port
skew no longer fails; signoff/pending now gives top-12's figures. On
top-12 and bank-8, flat timing fails (func SS setup -206.1 ps on the same
scan input and -47.4 ps on the reorder table's delivery into the first bank,
func FF hold -37.7 ps), `make ir-shared` passes (VDD 2.222%, VSS 2.380%
against 3%) and the scan shift passes through every chain of both levels.

Run top-13 (`runs/closure.rst`, flow of 0ff9e38) gave each core-clock scan
chain the flop nearest its scan input port as its head, fed from the port's
input buffer, spread the lane handshake's cones under a fourth patch and
held the south edge row under a fifth. Setup now misses by 31.9 ps at SS on
5 endpoints of the lane handshake and the crossbar's write path (top-12:
-227.6 ps on 561), and TT and FF meet it; the scan inputs no longer fail.
Routing left 50 violations (121), LVS has 3 shorts (7), and DRC is clean
on the windows the deck ran on. 79 pins exceed the slew limit at SS (101).
Hold got worse: -47.7 ps at SS and -78.0 ps at FF on 2,519 endpoints
(top-12: -13.3 and -37.7 ps, 477), mostly quadrant inputs into the port
entries and the last bank's read data into the batch former; the tree
stage's hold repair stopped at -60.5 ps (top-12: -11.8 ps). Port skew fails
again (63.9 ps at SS against 50 ps, on the lane buffers' output registers)
and 23 clock pins exceed the clock slew limit at TT. `signoff run` read
SIGNOFF FAIL with 20 checks passing, because of the DRC row with nothing
under it and the port skew miss with none; signoff/pending now gives
top-13's figures, and a second run on the same results reads SIGNOFF OPEN
with 21 checks passing (DRC now passes), every miss under a pending row.
`make ir-shared` passes (VDD 2.222%, VSS 2.380% against 3%) and the scan
shift passes through every chain of both levels on top-13. Moving the heads
left the top's core chain segments at 6,281, 6,281, 6,282 and 6,277 flops, a
spread of five against the two that `make check-floorplan` holds them to;
that check reads the placed database, before the heads move, and passed.
Flat timing across both levels still fails: func SS setup -45.8 ps on the
crossbar's write slot into the second bank and hold -68.7 ps on a quadrant
input, func FF hold -87.5 ps on the last bank's read data.

Run top-14 (`runs/closure.rst`, flow of 03c5701) started again from top-13's
tree stage. The constraints count the ports' budgets from the register
nearest the mean clock arrival, which they pick when they are read; the
flow had read them only at loading, with no wire parasitics, and took a
lane register that the routed tree clocks about 50 ps after the mean, where
sign-off takes a port entry register at the mean. The route stage had
therefore seen the quadrant inputs fail setup, and its setup repair had
removed 834 of the tree stage's hold buffers: most of top-13's hold misses
were on those inputs.
The top's route and threshold-voltage stages now read the constraints again
on their parasitics, and the setup repair on the global route keeps every
buffer. Setup now misses by 8.8 ps at SS on one lane handshake endpoint
(top-13: -31.9 ps on 5), and the outputs meet their budget. Hold misses on
670 endpoints at FF (top-13: 2,519), by 77.6 ps at worst: the banks' read
data into the batch former's bus register (296) and quadrant inputs into
the port entries (326, worst -34.3 ps). At SS 26 endpoints miss, by 34.6 ps
at worst. Routing left 43 violations (50), LVS has 2 shorts (3), DRC is clean
on the windows checked, and 70 pins exceed the slew limit at SS (79). Port
skew still fails (62.4 ps at SS), and 24 clock pins exceed the clock slew
limit at TT. Its `signoff run` read SIGNOFF FAIL with 21 checks passing,
because the pending row of the output budget had nothing under it any
more; signoff/pending now gives top-14's figures and that row is gone, and
a second run on the same results reads SIGNOFF OPEN with 21 checks passing,
every miss under a pending row.
`make ir-shared` and the scan shift pass; flat timing fails (func SS setup
-41.2 ps, func FF hold -86.8 ps on the last bank's read data). A hold
repair on the global route was tried first (run top-14a) and stopped: each
hold cell it put in was routed again by the global router before the next.

Run top-15 (`runs/closure.rst`) adds two stages after top-14's
threshold-voltage swaps. The hold stage (`make top-hold`,
`flow/scripts/eco_hold.tcl`) reads the extracted route, puts a delay cell
in front of each failing endpoint's data pin where its setup slack leaves
room, in rounds, legalises the cells with every other cell held, routes
the changed nets again globally and every net again in detail; a second
round of threshold-voltage swaps (`make top-hold-vt`) then runs on its
route. The hold stage put in 2,996 cells (197.7 um2) and routing left 53
violations (43). Hold now misses only at FF, by 4.8 ps on 12 endpoints
(top-14: 670, by 77.6 ps), and setup by 5.5 ps at SS on one lane handshake
endpoint. The slew misses tripled (227 pins at SS, most at the delay
cells' inputs at the end of long nets that the hold stage routed again),
and LVS has 6 shorts (2). Its `signoff run` reads SIGNOFF OPEN with 21
checks passing, every miss under a pending row. `make scan-shift` and
`make ir-shared` pass; flat timing fails (func SS setup -46.1 ps on the
crossbar into the second bank, func FF hold -19.9 ps on a quadrant input;
top-14: -41.2 and -86.8 ps).
Two earlier forms of the hold stage, which kept the wires of the nets
that they did not change, stopped in detailed routing (run top-15a).

Run top-16 (`runs/closure.rst`, flow of 8a755cc) runs the hold stage again
from top-14's swaps with four changes: every net gets a new global route
after the delay cells (in top-15's incremental route, 236 of the 1,808
nets into the cells spread 20 um or more beyond their pins, and the worst
slew pin sat on one of them), the route stage's slew repair runs on that
route, the hold target is 15 ps instead of 8, and the detailed route runs
25 passes. It put in 7,262 cells; routing left 1 violation (53), the slew
misses fell to 32 pins at SS (227), LVS has 1 short (6), and port skew is
52.2 ps with 2 registers over (62.9 ps, 222). Setup misses by 1.7 ps on 2
endpoints, and hold by 16.9 ps at FF on 20 endpoints and 6.5 ps at TT on
2: `u_batch_former.go_q[0]` from a traversal input, whose data pin has no
room for a cell, lane bus registers' scan inputs that the new route with
its new clock wires moved, and quadrant port registers. `signoff run`
reads SIGNOFF OPEN with 21 checks passing, every miss under a pending row;
`make scan-shift` and `make ir-shared` pass; flat timing fails (func SS
setup -47.0 ps, func FF hold -28.3 ps). Flat timing's worst setup path
meets at the top with the bank's timing model, whose input setup
constraints, scalars taken at ideal transitions, are about 60 ps short of
the bank's own at the transitions that the top's nets give.

Run top-17 (`runs/closure.rst`, flow of 14ffce8) adds a routed hold stage
after top-16's (`make top-hold-routed`, `flow/scripts/eco_hold_routed.tcl`):
on the extracted route, each endpoint below 10 ps gets a delay cell at its
data pin or, where that pin has no setup room, at the nearest input pin back
along its hold path that has; the clock nets keep their wires and every
other net is routed again in detail; the threshold-voltage stage runs once
more after it. It put in 327 cells, none left without room, and routing
left one spacing fault. Hold is now met at SS, TT and FF (top-16: -16.9 ps
at FF on 20 endpoints); setup misses by 1.6 ps at SS on 2 quadrant input
paths, 17 pins exceed the slew limit at SS (32), and LVS passes (1 short).
`signoff run` reads SIGNOFF OPEN with 22 checks passing (open: size, routing, slack, clocks, electrical, levels and goals), every
miss under a pending row; `make scan-shift` and `make ir-shared` pass;
flat timing fails (func SS setup -40.1 ps, func FF hold -12.1 ps, shift FF
hold -19.1 ps, on the crossbar into the second bank and on quadrant inputs).
Two side runs of the stage that kept more wires stopped in detailed routing
on a pin without an access point.

Run top-18 (`runs/closure.rst`, flow of 131ad59) ran the last
threshold-voltage stage again on top-17's route, now aiming setup at +5 ps
in the flow's timing, letting the delay cells go faster where they keep
15 ps of hold slack, and first taking the driver of each pin over its slew
limit one step faster, at SS, TT and FF. Its 38 swaps took setup at
sign-off from -1.6 ps to +3.0 ps and the pins over the slew limit at SS
from 17 to 3; hold stays met (+0.2 ps). `signoff run` reads SIGNOFF OPEN
with 23 checks passing (open: size, routing, clocks, electrical, levels and
goals); `make scan-shift` and `make ir-shared` pass. Flat timing fails as
on top-17; its quadrant input hold misses come from the register that the
ports' budgets count from, which flat timing picks among the banks' own
registers too, 12.2 ps (func FF) and 25.7 ps (shift FF) earlier than the
top's sign-off's. The three slew pins and the spacing fault want a new
route of a few nets; four side runs that kept the other wires stopped in
detailed routing on pins without an access point.

Runs bank-9 and bank-10 (`runs/closure.rst`) put the bank through the same
last threshold-voltage stage (`make bank-eco-vt`) on bank-8's route. Bank-9
met setup (+22.0 ps), hold (+0.7 ps) and slew, and left port skew at
61.6 ps: the write port's registers on four of its clock gate's fourteen
leaves, behind one heavily loaded buffer, were clocked about 45 ps after the
others. Bank-10 first takes that gate to LVT and the buffer and the four
leaves to SLVT (`VT_CLOCK_SWAPS`), and the passes then repair the write
inputs' setup through their delay cells. Its `signoff run` reads SIGNOFF
PASS with 27 checks passing: port skew 31.9 ps at SS, setup +7.8 ps, hold
+6.4 ps. Run top-19 is top-18's layout finished again with bank-10's
layout and signed off on bank-10's views: SIGNOFF OPEN with 24 checks
passing, levels now among them; its figures are top-18's. Run top-20 takes
the leaf buffer of two late lane output registers to SLVT in the top's last
vt stage: port skew is now met (48.6 ps at FF against 52.2), setup +1.4 ps,
and the top's sign-off reads SIGNOFF OPEN with 24 checks passing, clocks
open on clock slew alone.

RTL freeze is declared: the RTL is frozen as of commit 1bfb365, and a later
change needs a reason from a report, a review finding or a failing test.
The outlines are given in the plan (`doc/plan.rst`, RTL freeze): bank die
87.642 x 116.100 um, top die 401.760 x 200.880 um.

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
simulation, the ring reset tearing simulation, and `signoff run --early` at
both levels. Other targets:

| target | what it does |
|---|---|
| `make` | both levels to GDS, the bank through its repair stage after routing and its threshold-voltage stage (`make bank-eco-vt`), and the top through threshold-voltage swaps on its route (`make top-vt`), hold cells with a new route (`make top-hold`) and hold cells on that route with every wire but the clock wires routed again (`make top-hold-routed`), and the hand-off views (`make handoff`, in `build/handoff`) |
| `make top-hold` | the top's hold stage: delay cells at the failing endpoints on the extracted route, a new global route of every net with slew repair on it, and a new detailed route (runs top-15 and top-16) |
| `make top-hold-vt` | threshold-voltage swaps again, on the hold stage's route |
| `make top-hold-routed` | delay cells at the endpoints still below 10 ps on that route, or on their paths, with the clock wires kept and every other net routed again in detail (run top-17) |
| `make top-hold-routed-vt` | threshold-voltage swaps again, on that route, with setup aimed at +5 ps, delay cells among the cells that may go faster, and slew repair by swaps, at SS, TT and FF (run top-18) |
| `make bank-eco-vt` | the bank's threshold-voltage stage on its repair stage's route, with the clock swaps of its write port's tree first (run bank-10) |
| `make top-eco` | the top's repair stage with a new route, kept for its records (runs top-10-eco and top-10-eco2) and not on the way to the top's GDS |
| `make signoff` | the above, `signoff run` at each level, and every own check below; it has not yet run to its end as one target |
| `make flat-timing` | timing of the top with every bank copy flat, from both levels' sign-off runs |
| `make ir-shared` | the bank's and the top's static drop added per rail, against 3% |
| `make grid-trial` | a static drop trial of the top's grid and bumps on its placed database, power spread by area, for sizing ahead of sign-off |
| `make model` | the two Murphi models (outside CI, about 6 minutes) |
| `make check-floorplan` | the floorplan, scan and SLVT check of both placed levels |
| `make reset-x` | the four-state reset simulation of the top in Icarus |
| `make ring-reset-tear` | two copies of the register ring node in Icarus, with the ring reset reaching their flops on either side of the edge that starts an access, mixed flop by flop |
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
`rumur` and a C compiler for `make model`; ImageMagick's `convert` for
`make images`; and `make`, `jq`, `python3` and `git`.
