# Ray-query batcher

The deferred ray-query batcher of a GPU ray-tracing core, in ASAP7 at 1.0 GHz.
It takes ray queries from the four shader quadrants of one streaming
multiprocessor on credit links, stages each warp's rays in one of four bank
partitions (two rings of 64x256 SRAM pairs each), gathers them into batches of
32 rays of one kind for the traversal unit on two lanes, and returns each
result through a reorder table to the quadrant that asked. The bank partition
`rqb_bank` is hardened once and placed four times under the top `rqb_top`.

![layout](doc/images/layout.png)

The top as placed in run top-10: the four banks in one row along the north
edge, the logic strip and the table row below them, and the lane column on
the east. The picture is made by `make images`.

![top routed](doc/images/top_final.png)

The top as finished in run top-10-eco, with its signal routing; the banks
show as their abstracts. The repair stage after routing routed every signal
net again in 17 passes and left 65 violations, all against the power grid.

![bank layout](doc/images/bank_final.png)

The bank as finished in run bank-8, with its signal routing: the four SRAMs
in two stacks facing the pin channel, and the ports on the south edge.

The specification is in `doc/`: the design plan with its floorplan and
clocking (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the
protocol models (`doc/protocol_model.rst`) and the review table
(`doc/design_review.rst`). Runs that decided something are recorded in
`runs/`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput | at least 2,000 rays per 1,000 cycles | 1,999 (workload); 1,995 alternating kinds; 1,931 four warps at once | testbench, e8c5002 |
| read latency, every bank | at most 8 cycles | 6, 6, 7, 7 (banks 0 to 3) | testbench workload, e8c5002 |
| core_clk at SS, bank placed | within about 5% of 1.0 ns | WNS +204.7 ps, TNS 0 | bank-5, cf8385d |
| core_clk at SS, top placed | within about 5% of 1.0 ns | WNS -4.0 ps, TNS -12.0 ps | top-6, cf8385d |
| bank starting utilisation | 54% | 53.9% | bank-5, cf8385d |
| top starting utilisation of free area | 48% | 47.8% | top-6, cf8385d |
| top outline | 2:1 | 401.76 x 200.88 um; bank 87.64 x 116.10 um | top-6, bank-5 |
| channel between partitions | at most 12 um | 5.4 um | top-6 |
| SLVT share | at most 25% | bank 13.2%, top 7.6% | bank-5, top-6 |
| cells at synthesis | bank about 20,000 as placed, top about 17,000 (limits 40,000 and 34,000) | bank 10,807, top 70,210 (64,403 without buffers and ties) | top-4 synthesis |
| mutants (26 of 30, 14 of 20 control) | | top 30/30 and 17/20; bank 30/30 and 20/20 | `signoff run --only mutants`, ccbf3ef; CI |
| coverage | 90% of lines and branches | bank 99.3% and 98.6%, top 99.8% and 98.2% | `signoff run --only coverage`, ccbf3ef; CI |
| core_clk at SS, bank routed and extracted | setup and hold slack not negative | setup -4.2 ps (2 endpoints), hold -8.1 ps (1 endpoint) | `signoff run`, bank-8, 1bfb365 |
| bank DRC and LVS | clean | DRC 0 violations, LVS passes | `signoff run`, bank-8 |
| bank static IR drop | at most 1% (the bank's share of 3%) | 0.64% (4.5 mV) at 28.4 mW | `signoff run`, bank-8 |
| bank clock skew, slew | limits of the specification | port skew 61.6 ps (limit 50); 22 pins over the slew limit | `signoff run`, bank-8 |
| top after its clock tree | setup and hold slack not negative | setup -48.1 ps, hold -48.5 ps with the flow's 25 ps input hold margin (estimated parasitics) | top-10 |
| top after global routing | | setup -2.8 ps (top-9: -90.0 ps); hold -69.0 ps with the margin; no overflow | top-10 |
| top detailed routing | no violations | 706 violations after the eleven passes of the route stage, 604 of them in one patch south of the first two banks (top-10); 65 after the repair stage's new route of 17 passes, all against VDD or VSS (top-10-eco) | top-10, top-10-eco |
| top setup and hold, routed and extracted | not negative | top-10: setup -108.3 ps at SS (1,087 endpoints), hold -48.0 ps at SS, -47.6 ps at FF; top-10-eco: setup -1,622.8 ps at SS (3,380 endpoints), hold -146.5 ps at FF (7,825 endpoints) | `signoff run`, top-10 and top-10-eco |
| top LVS, DRC | clean | top-10: 31 shorts, 4 DRC rules fail; top-10-eco: 2 shorts, DRC passes | `signoff run`, top-10 and top-10-eco |
| top static IR drop | at most 2% | VDD 1.59%, VSS 1.74% (top-9: 7.1% and 10.3%) | `signoff run`, top-10 |
| top equivalence with the synthesised netlist and with the RTL | proved | both pass | `signoff run`, top-10 |
| flat timing, both levels | setup and hold not negative | func SS setup -134.1 ps (a top-to-bank input), hold -63.6 ps; func FF hold -51.9 ps (top-9: -482.5, -60.8, -51.6) | `make flat-timing`, top-10 and bank-8 |

## Status

Closed: the full-size RTL (`SLOTS` = 128, four banks of four 64x256 and sixteen
128x64 macros) passes all twelve testbench runs, with mutants, in CI. Both
Murphi models pass (`make model`). Both levels are placed on their
floorplans with scan chains stitched, at their target utilisations, with
placed timing at the slow corner within 5% of the period (top WNS -4.0 ps,
bank +204.7 ps), and early sign-off passes at both. The floorplans and how
they were reached are in `doc/floorplan.rst` and `runs/floorplan_54.rst`.

The bank is routed to GDS with a repair stage on its extracted parasitics
after routing (run bank-8), and its full `signoff run` passes 24 checks,
DRC, LVS, equivalence, crossings, IR drop, gate simulation and mutants among
them. The design is not signed off.

Open, each listed in `signoff/pending` with its figure:
- The workload gives 1,999 rays per 1,000 cycles, one short of the goal.
- The top has 64,403 logic cells at synthesis. The specification's planned
  size allows 51,000. Its required registers alone come to about 25,000
  flops.
- The bank misses setup by 4.2 ps on 2 write paths into the SRAMs and hold
  by 8.1 ps on one write port input. Its write port registers are clocked
  up to 61.6 ps from the mean of the port registers (limit 50), and 22 pins
  exceed the slew limit (run bank-8). `runs/closure.rst` has the record.

The top's tree is balanced by groups of sinks after the tree builder
(`flow/scripts/balance.tcl`), and its scan chains are then stitched again
leaf by leaf (`flow/scripts/scan_order.tcl`), which took the tree stage's
hold buffers from 21,471 to 4,898 (runs top-8 and top-9). Run top-10 went to
GDS and a full `signoff run` with a placement density of 0.52, the top's M8
and M9 straps widened to 2 um at a 5.4 um pitch, bumps in five rows a rail
that feed every strap under a pad, a 120 ps transition limit on the bank
model's inputs, and input hold repaired 25 ps early in the flow
(`runs/closure.rst`). Global routing left no overflow at -2.8 ps of setup,
and detailed routing, stopped after eleven passes, left 706 violations, 604
of them in one patch just south of the first two banks' write-port pins.

Top-10's `signoff run` passed lock, design, bench, coverage, mutants, gate
simulation, structure, equivalence with both the synthesised netlist and
the RTL, crossings, placement, macros, grid, IR drop (VDD 1.59%, VSS 1.74%
against 2%), corners, parasitics, power, SDC, constraints and exceptions. It
missed setup by 108.3 ps and hold by 48.0 ps at SS, had 31 LVS shorts, and
failed routing and 4 DRC rules where the router left its violations.
`make ir-shared` passes (VDD 2.22%, VSS 2.38% against 3%), and flat timing
across both levels still fails (setup -134.1 ps at SS on the reorder table's
free slot into the first bank, hold -63.6 ps). The scan shift on top-10's
final netlists passes through all five chains of both levels.

The top now has a repair stage after routing (`flow/scripts/eco_top.tcl`,
`make top-eco`), run as top-10-eco on top-10's routed database. It buffers
the long clock leaf wires and the test mode port, repairs slew, setup and
hold on extracted parasitics (setup -10.0 ps and hold -25.6 ps with its
margin, in its own timing), and routes every net again, holding back half
of M2 and M3 in the tiles where top-10's router had left its violations.
That route left 65 violations, all against the grid, and in sign-off DRC
passes and LVS has 2 shorts. But the new global route took bank pin nets
and the clock nets round the held tiles: setup fell to -1,622.8 ps and hold
to -146.5 ps, and the port registers' clock arrivals spread to 108.1 ps from
the mean. Its `signoff run` ends in SIGNOFF FAIL with 20 checks passing.
drc reads FAIL only because its pending row no longer has anything under it,
and the row is now removed; slack and electrical read FAIL because of three
new misses (one output's setup, 40 outputs' hold at FF and one flop output's
capacitance), now listed. Flat timing, the shared drop and the scan shift
were not run again on this database. `runs/closure.rst` has the record and
what the next try of the stage should change.

Runs top-10-eco2 and top-10-vt (`runs/closure.rst`) followed. The repair
stage kept top-10's global routes and rerouted only the nets it changed,
after giving every tie load its own tie cell and buffering the test mode
net. Before the new route its own timing read setup -10.5 ps and hold
-26.3 ps. But the detailed router did not converge in the crowded patch:
20,135 violations after six passes, 14,130 of them in the patch. The run
was stopped in its seventh pass. Neither form of that stage closes the top
on this placement, so the top's GDS no longer goes through it. The new
stage `make top-vt` swaps cells between threshold-voltage versions of
identical abstract on top-10's extracted route, and checks that no wire
changed. On top-10's route it took setup from -108.3 to -90.1 ps and TNS
from -40,456 to -5,938 ps in its own timing. Hold stayed at -47.6 ps, and
SLVT went to 7.7%. `make` now builds the top this way, but that database
has not been through `signoff run`. The top's pending rows still give
top-10-eco's sign-off figures.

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
simulation, and `signoff run --early` at both levels. Other targets:

| target | what it does |
|---|---|
| `make` | both levels to GDS, the bank through its repair stage after routing and the top through threshold-voltage swaps on its route (`make top-vt`), and the hand-off views (`make handoff`, in `build/handoff`) |
| `make top-eco` | the top's repair stage with a new route, kept for its records (runs top-10-eco and top-10-eco2) and not on the way to the top's GDS |
| `make signoff` | the above, `signoff run` at each level, and every own check below; it has not yet run to its end as one target |
| `make flat-timing` | timing of the top with every bank copy flat, from both levels' sign-off runs |
| `make ir-shared` | the bank's and the top's static drop added per rail, against 3% |
| `make grid-trial` | a static drop trial of the top's grid and bumps on its placed database, power spread by area, for sizing ahead of sign-off |
| `make model` | the two Murphi models (outside CI, about 6 minutes) |
| `make check-floorplan` | the floorplan, scan and SLVT check of both placed levels |
| `make reset-x` | the four-state reset simulation of the top in Icarus |
| `make scan-shift` | a pattern through every scan chain of both placed levels |
| `make images` | the pictures in `doc/images` from the last placement runs |

`BUILD_DIR` (default `build`) takes a run's results elsewhere, and
`THREADS` pins the thread count, so that a run repeats exactly.

## Tools

The project needs these installed tools: `signoff`, the machine's sign-off
command, which is the project's only sign-off (only its SIGNOFF PASS counts
as signed off); OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with its
ASAP7 platform; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout;
`rumur` and a C compiler for `make model`; ImageMagick's `convert` for
`make images`; and `make`, `jq`, `python3` and `git`.
