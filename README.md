# Ray-query batcher

The deferred ray-query batcher of a GPU ray-tracing core, in ASAP7 at 1.0 GHz.
It takes ray queries from the four shader quadrants of one streaming
multiprocessor on credit links, stages each warp's rays in one of four bank
partitions (two rings of 64x256 SRAM pairs each), gathers them into batches of
32 rays of one kind for the traversal unit on two lanes, and returns each
result through a reorder table to the quadrant that asked. The bank partition
`rqb_bank` is hardened once and placed four times under the top `rqb_top`.

![layout](doc/images/layout.png)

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
| core_clk at SS, bank placed | within about 5% of 1.0 ns | WNS +228.2 ps, TNS 0 | bank-2, bc428a7 RTL |
| core_clk at SS, top placed | within about 5% of 1.0 ns | WNS -560.1 ps, TNS -12,783 ps | top-4, 404d0a1 RTL |
| bank starting utilisation | 54% | 11.8% | bank-2 |
| top starting utilisation of free area | 48% | 47.8% | top-4 |
| top outline | 2:1 | 496.26 x 248.13 um | top-4 |
| channel between partitions | at most 12 um | 9.4 um | top-4 |
| SLVT share | at most 25% | bank 12.7%, top 7.3% | bank-2, top-4 |
| cells at synthesis | bank about 20,000 as placed, top about 17,000 (limits 40,000 and 34,000) | bank 10,807, top 70,210 (64,403 without buffers and ties) | top-4 synthesis |
| mutants (26 of 30, 14 of 20 control) | | top 30/30 and 17/20; bank passes | CI, e8c5002 |
| static IR drop, DRC, LVS, flat timing, hold | | not run: no level is routed yet | |

## Status

Closed: the full-size RTL (`SLOTS` = 128, four banks of four 64x256 and sixteen
128x64 macros) passes all twelve testbench runs, with mutants, in CI. Both
Murphi models pass (`make model`). Both levels are placed on their
floorplans with scan chains stitched, and early sign-off passes at both.

Open, each listed in `signoff/pending` with its figure:
- The workload gives 1,999 rays per 1,000 cycles, one short of the goal.
- The top misses placed timing by 560 ps on the two traversal paths from a
  lane's ready input to the other lane's valid output. Both of these paths
  are wire between the east-edge pins and the central column. The lane state
  paths miss by up to 304 ps. The cause and the next fix are in
  `runs/lane_paths.rst`. The bank meets timing with 228 ps to spare.
- The bank starts at 11.8% utilisation, not 54%, because its height
  follows the top's 2:1 outline. `doc/floorplan.rst` gives the rearrangement
  that would meet both levels' targets.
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
has 11,860 cells once placed, against an estimate of about 20,000 as placed.
That estimate includes the clock tree and hold repair, which have not run.
