# Ray-query batcher

The deferred ray-query batcher of a GPU ray-tracing core, in ASAP7 at 1.0 GHz.
It takes ray queries from the four shader quadrants of one streaming
multiprocessor on credit links, stages each warp's rays in one of four bank
partitions (two rings of 64x256 SRAM pairs each), gathers them into batches of
32 rays of one kind for the traversal unit on two lanes, and returns each
result through a reorder table to the quadrant that asked. The bank partition
`rqb_bank` is hardened once and placed four times under the top `rqb_top`.

![layout](doc/images/layout.png)

The top as placed in run top-6: the four banks in one row along the north
edge, the logic strip and the table row below them, and the lane column on
the east. The picture is made by `make images`.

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
| mutants (26 of 30, 14 of 20 control) | | top 30/30 and 17/20; bank passes | CI, e8c5002 |
| static IR drop, DRC, LVS, flat timing, hold | | not run: no level is routed yet | |

## Status

Closed: the full-size RTL (`SLOTS` = 128, four banks of four 64x256 and sixteen
128x64 macros) passes all twelve testbench runs, with mutants, in CI. Both
Murphi models pass (`make model`). Both levels are placed on their
floorplans with scan chains stitched, at their target utilisations, with
placed timing at the slow corner within 5% of the period (top WNS -4.0 ps,
bank +204.7 ps), and early sign-off passes at both. The floorplans and how
they were reached are in `doc/floorplan.rst` and `runs/floorplan_54.rst`.

Open, each listed in `signoff/pending` with its figure:
- The workload gives 1,999 rays per 1,000 cycles, one short of the goal.
- The top has 64,403 logic cells at synthesis. The specification's planned
  size allows 51,000. Its required registers alone come to about 25,000
  flops.

Not yet built: clock trees, routing, GDS, a full `signoff run` at either
level, flat timing across the levels, the scan shift simulation, the
four-state reset simulation, IR drop and the table of wire cuts at global
route. The design is not signed off. Surviving mutants not yet answered by a
test are listed in `doc/design_review.rst`. One is the bank's ring head
compare at address 60. The other is the scan bypass of the ring reset
synchroniser.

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
| `make` | both levels through the flow, and the bank's views |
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
