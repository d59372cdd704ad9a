Run table
=========

Every run of the physical flow that decided something, at the slow corner
(SS) with 5% derate and 30 ps setup uncertainty, from the stage's own timing
report. Hold, overflow and DRC are not reached before the clock tree and
routing, and are marked so. Area is the standard-cell area of the placed
design, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - bank-1
     - bank
     - bc428a7
     - placement
     - -435.8
     - -170,598
     - not run
     - not run
     - not run
     - 12,183
     - 1,738
   * - bank-2
     - bank
     - bc428a7
     - placement
     - +228.2
     - 0
     - not run
     - 1 gcell (RUDY estimate)
     - not run
     - 11,860
     - 1,677
   * - top-1
     - top
     - a28c790
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 94,112
     - 18,471 with table macros
   * - top-2
     - top
     - ab672d2
     - placement
     - -577.1
     - -11,455
     - not run
     - not run
     - not run
     - 78,890
     - 14,683
   * - top-3
     - top
     - working tree of 06:15, after 8ab5e9f
     - placement
     - -522.3
     - -4,717
     - not run
     - not run
     - not run
     - 79,487
     - 14,727

   * - top-4
     - top
     - working tree of 06:46, the logic of 404d0a1
     - placement
     - -560.1
     - -12,783
     - not run
     - not run
     - not run
     - 76,432
     - 14,996
   * - top-5
     - top
     - e8c5002, with an uncommitted placement step
     - placement
     - -547.5
     - -21,447
     - not run
     - not run
     - not run
     - 76,466
     - 15,005
   * - bank-3
     - bank
     - 7c04bc5, floorplan not committed
     - placement
     - +184.5
     - 0
     - not run
     - 29,251 (congestion estimate)
     - not run
     - 12,048
     - 1,730
   * - bank-4
     - bank
     - 7c04bc5, floorplan not committed
     - placement
     - +98.9
     - 0
     - not run
     - 22,971 (congestion estimate)
     - not run
     - not recorded
     - not recorded
   * - bank-5
     - bank
     - cf8385d, placement before its setup repair step
     - placement
     - +204.7
     - 0
     - not run
     - 0 (congestion estimate)
     - not run
     - 11,337
     - 1,661
   * - top-6
     - top
     - cf8385d
     - placement
     - -4.0
     - -12.0
     - not run
     - 0 (congestion estimate)
     - not run
     - 74,694
     - 14,752
   * - bank-6
     - bank
     - f44945f with the stages of 16:55
     - GDS
     - -21.6
     - -140.6
     - +0.9 (FF)
     - 0
     - 0 (router); DRC check passes
     - 14,059
     - 1,972
   * - top-7
     - top
     - 322ff77 (stages), on the views of bank-6
     - clock tree; global route without overflow
     - -122.4
     - -37,497
     - -98.3 (FF)
     - 0 with adjustments of 0.1 to 0.15
     - not reached
     - 97,160
     - 17,444
   * - bank-7
     - bank
     - 322ff77 with a setup margin of 30 ps
     - GDS
     - -6.7
     - -9.5
     - -18.0 (FF)
     - 0
     - 0 (router)
     - 14,215
     - 1,989
   * - bank-8
     - bank
     - 23a9dd7 (RTL), with the repair stage after routing
     - GDS, ``signoff run``
     - -4.2
     - -5.4
     - -8.1 (SS, one input path)
     - 0
     - 0 (router); DRC check passes
     - 14,355
     - 2,002
   * - bank-9
     - bank
     - 23a9dd7 (RTL), flow of 11cadab, from bank-8's repair stage: threshold-voltage swaps with setup aimed at +5 ps and slew repair by swaps (``make bank-eco-vt``)
     - GDS, ``signoff run`` (SIGNOFF OPEN, port skew 61.6 ps)
     - +22.0
     - 0
     - +0.7 (FF)
     - 0 (bank-8's route)
     - 0 (router); DRC check passes
     - 14,355
     - 2,002
   * - bank-10
     - bank
     - 23a9dd7 (RTL), flow of 228a4ff, from bank-8's repair stage: bank-9's swaps after the write port's clock gate and four of its leaf buffers with their driver went to faster versions
     - GDS, ``signoff run``: SIGNOFF PASS
     - +7.8
     - 0
     - +6.4 (FF)
     - 0 (bank-8's route)
     - 0 (router); DRC check passes
     - 14,355
     - 2,002
   * - top-8
     - top
     - 23a9dd7 (RTL), tree balanced by groups, on the views of bank-8
     - global route; detailed routing not converged (1,147 violations after 11 passes)
     - -48.6 functional (-134.5 at a scan input)
     - -435.0 at global route
     - -54.9 (FF)
     - 0
     - not reached
     - 99,356
     - 17,800
   * - top-9
     - top
     - 23a9dd7 (RTL), chains stitched again by clock leaf after the tree, on the views of bank-8
     - GDS, ``signoff run`` (detailed routing held to eight passes)
     - -162.8 (-61.3 functional at global route)
     - -88,450
     - -47.9 (SS), -45.0 (FF, 1,503 endpoints)
     - 0
     - 1,869 (router); routing and LVS checks fail
     - 82,911
     - 16,124
   * - top-10
     - top
     - 23a9dd7 (RTL), density 0.52, new top grid and bumps, bank model input limits, input hold margin, on the views of bank-8
     - GDS, ``signoff run`` (detailed routing held to eleven passes)
     - -108.3 (-2.8 at global route)
     - see the setup item of ``signoff/pending`` (1,087 endpoints)
     - -48.0 (SS), -47.6 (FF, 1,202 endpoints)
     - 0
     - 706 (router); routing, DRC and LVS checks fail
     - 83,419
     - 15,908
   * - top-10-eco
     - top
     - 23a9dd7 (RTL), top-10's routed database through the new repair stage (``flow/scripts/eco_top.tcl``)
     - GDS, ``signoff run`` (the stage's route held to 17 passes)
     - -1,622.8 (-10.0 in the stage before its new route)
     - see the setup item of ``signoff/pending`` (3,380 endpoints)
     - -84.3 (SS), -146.5 (FF, 7,825 endpoints)
     - 0
     - 65 (router), all against the grid; DRC passes, 2 LVS shorts
     - 85,858
     - 16,155
   * - top-10-eco2
     - top
     - 23a9dd7 (RTL), top-10's routed database through the repair stage of 21ed781, top-10's global routes kept
     - detailed routing, stopped in its seventh pass
     - -10.5 in the stage before its new route; -57.4 on its global route
     - -66.3 before the new route
     - -26.3 before the new route
     - 0
     - 20,135 (router, after six passes), 14,130 in the patch south of the first two banks
     - not finished
     - not finished
   * - top-10-vt
     - top
     - 23a9dd7 (RTL), top-10's routed database through ``make top-vt`` (threshold-voltage swaps only)
     - GDS; ``signoff run`` not run on its final database
     - -90.1 (the stage's own timing on extracted parasitics)
     - -5,937.5 (the stage's own timing)
     - -47.6 (the stage's own timing)
     - 0
     - top-10's route unchanged (706 router violations)
     - 83,419
     - not read
   * - top-11
     - top
     - 23a9dd7 (RTL), flow of ae54d4d: partial blockage south of the first two banks for global placement, a tie cell per load, the test mode net repaired at placement
     - GDS through ``make top-vt``, and ``signoff run``
     - -99.8 at sign-off (a scan input; functional -12.8)
     - -215.3 at sign-off (7 endpoints)
     - -7.1 at SS, -41.7 at FF (sign-off)
     - 0
     - 516 router violations, 376 in x 140 to 200 um, y 40 to 80 um
     - 86,521
     - 16,380.8
   * - top-12
     - top
     - 23a9dd7 (RTL), flow of 28d3094: partial blockages south of all three bank boundaries, scan chains ordered from their ports' side, test mode net repaired at the route stage
     - GDS through ``make top-vt``, and ``signoff run``
     - -227.6 at sign-off (a scan input; functional -36.2)
     - -3,545 at sign-off (561 endpoints)
     - -13.3 at SS, -37.7 at FF (sign-off)
     - 0
     - 121 router violations
     - 86,551 (after global route)
     - 16,373.8 (after global route)
   * - top-13
     - top
     - 23a9dd7 (RTL), flow of 0ff9e38: scan chains headed at their ports, the lane cones spread under a fourth patch, a fifth patch along the south edge row
     - GDS through ``make top-vt``, and ``signoff run``
     - -31.9 at sign-off (the lane handshake, 5 endpoints)
     - -45.6 at sign-off (5 endpoints)
     - -47.7 at SS, -78.0 at FF (sign-off, 2,519 endpoints at FF)
     - 0
     - 50 router violations; DRC clean on the windows checked
     - 86,070 (after global route)
     - 16,318.3 (after global route)
   * - top-14
     - top
     - 23a9dd7 (RTL), flow of 03c5701, from top-13's tree stage: constraints read again on the route's parasitics, setup repair on the global route keeping every buffer
     - GDS through ``make top-vt``, and ``signoff run``
     - -8.8 at sign-off (the lane handshake, 1 endpoint)
     - -8.8 at sign-off (1 endpoint)
     - -34.6 at SS, -77.6 at FF (sign-off, 670 endpoints at FF)
     - 0
     - 43 router violations; DRC clean on the windows checked
     - 86,854 (after global route)
     - 16,394.8 (after global route)
   * - top-15a
     - top
     - 23a9dd7 (RTL), from top-14's vt stage: hold stage with only the changed nets' wires removed, then a second detailed route in the same session
     - detailed route of the hold stage, set aside
     - not timed
     - not timed
     - not timed
     - not reported (incremental global route)
     - 10,016 router violations after eleven passes
     - not counted
     - not counted
   * - top-15
     - top
     - 23a9dd7 (RTL), from top-14's vt stage: hold stage (2,996 delay cells, new global routes of the changed nets, every net routed again in detail), then threshold-voltage swaps again
     - GDS through ``make top-hold-vt``, and ``signoff run``
     - -5.5 at sign-off (the lane handshake, 1 endpoint)
     - -5.5 at sign-off (1 endpoint)
     - met at SS and TT, -4.8 at FF (sign-off, 12 endpoints)
     - not reported (incremental global route)
     - 53 router violations; DRC clean on the windows checked
     - 89,850 (finish stage)
     - 16,592.6 (finish stage)
   * - top-16
     - top
     - 23a9dd7 (RTL), flow of 8a755cc, from top-14's vt stage: hold stage with a 15 ps target, a new global route of every net, slew repair on it and 25 detailed passes, then threshold-voltage swaps again
     - GDS through ``make top-hold-vt``, and ``signoff run``
     - -1.7 at sign-off (a quadrant input into a port entry, 2 endpoints)
     - -2.0 at sign-off (2 endpoints)
     - met at SS, -6.5 at TT, -16.9 at FF (sign-off, 20 endpoints at FF)
     - 0
     - 1 router violation; DRC clean on the windows checked
     - 94,162 (finish stage)
     - 16,858.5 (finish stage)
   * - top-17
     - top
     - 23a9dd7 (RTL), flow of 14ffce8, from top-16's second vt stage: routed hold stage (327 delay cells at the failing endpoints or on their paths, clock wires kept, every other net routed again in detail), then threshold-voltage swaps again
     - GDS through ``make top-hold-routed-vt``, and ``signoff run``
     - -1.6 at sign-off (a quadrant input into a port entry, 2 endpoints)
     - -2.2 at sign-off (2 endpoints)
     - met at SS, TT and FF (sign-off)
     - not reported (incremental global route)
     - 1 router violation; DRC clean on the windows checked
     - 94,489 (finish stage)
     - 16,877.8 (finish stage)
   * - top-18
     - top
     - 23a9dd7 (RTL), flow of 131ad59, from top-17's routed hold stage: the last threshold-voltage stage again, with setup aimed at +5 ps, delay cells among the cells that may go faster, and slew repair by swaps, at SS, TT and FF
     - GDS through ``make top-hold-routed-vt``, and ``signoff run``
     - +3.0 at sign-off
     - 0
     - met at SS, TT and FF (sign-off, +0.2 at FF)
     - not reported (top-17's route)
     - 1 router violation (top-17's route); DRC clean on the windows checked
     - 94,489 (finish stage)
     - 16,877.8 (finish stage)
   * - top-19
     - top
     - 23a9dd7 (RTL), flow of 228a4ff: top-18's database finished again with bank-10's layout, on bank-10's views
     - GDS through ``make top-hold-routed-vt``, and ``signoff run``
     - +3.0 at sign-off
     - 0
     - met at SS, TT and FF (sign-off, +0.2 at FF)
     - not reported (top-17's route)
     - 1 router violation (top-17's route); DRC clean on the windows checked
     - 94,489 (finish stage)
     - 16,877.8 (finish stage)
   * - top-20
     - top
     - 23a9dd7 (RTL), flow of 0e73d91, from top-17's routed hold stage: the last vt stage with one lane leaf buffer to SLVT first, on bank-10's views
     - GDS through ``make top-hold-routed-vt``, and ``signoff run``
     - +1.4 at sign-off
     - 0
     - met at SS, TT and FF (sign-off, +0.2 at FF)
     - not reported (top-17's route)
     - 1 router violation (top-17's route); DRC clean on the windows checked
     - 94,489 (finish stage)
     - 16,877.8 (finish stage)
   * - bank-11
     - bank
     - repaired RTL (register ring node), flow of 0bcde19: route at 30 passes, repair stage at 40
     - GDS and views; ``signoff run`` (SIGNOFF FAIL, 23 passing)
     - met at sign-off
     - 0
     - -21.3 ps at FF (sign-off, 1 endpoint: an SRAM address pin), -0.2 ps at SS
     - not reported
     - 1 router violation (M3 spacing to a supply via stack); DRC clean on the windows checked
     - not counted
     - not counted
   * - bank-12
     - bank
     - repaired RTL, from bank-11's vt stage: routed hold stage (slew repair, 11 delay cells, every net but the clock nets routed again at 40 passes), then a last vt stage
     - GDS and views; ``signoff run`` (SIGNOFF FAIL, 23 passing)
     - +19.1 at sign-off
     - 0
     - -12.9 ps at SS, -5.3 at TT, -1.8 at FF (sign-off, 1 scan input)
     - not reported
     - 7 router violations (M3 at the supply via stacks, 2 of them shorts, also in LVS); DRC clean on the windows checked
     - not counted
     - not counted
   * - bank-13
     - bank
     - repaired RTL, flow of 07f6e94: every other strap pair over the macro channel with every fourth M2 to M5 stack
     - GDS and views; ``signoff run`` stopped after the function checks (grid failed: the stacks' M3 pads floated)
     - met at sign-off
     - 0
     - met at sign-off
     - not reported
     - 0 router violations at every stage; DRC clean on the windows checked
     - not counted
     - not counted
   * - bank-14
     - bank
     - repaired RTL, flow of b65acf4: the thinned stacks' pads removed too
     - GDS and views; ``signoff run --record`` (SIGNOFF FAIL, 24 passing; failed: IR drop, clock slew)
     - +7.9 at sign-off
     - 0
     - +7.7 ps at sign-off, met at SS, TT and FF
     - not reported
     - 0 router violations; DRC clean on the windows checked; LVS passes
     - 10,812 (synthesis)
     - 2,008.2 (sign-off)
   * - bank-15
     - bank
     - repaired RTL, flow of 3042356: every stack kept within 12 um of the macro channel's ends, a buffer of its own for each register on a branch of the tree
     - GDS and views; ``signoff run`` (SIGNOFF FAIL, 23 passing; failed: slack, and IR drop and clocks on their unused pending rows)
     - +33.6 at sign-off
     - 0
     - -2.7 ps at SS (2 endpoints), -0.8 ps at FF (1 endpoint), all scan inputs fed straight from a flip-flop
     - not reported
     - 0 router violations; DRC clean on the windows checked; LVS passes
     - 10,812 (synthesis)
     - not recorded
   * - bank-16
     - bank
     - repaired RTL, the flow of bank-15 with the last vt stage free to take a launching flip-flop one step slower
     - GDS and views; ``signoff run --record`` (SIGNOFF PASS, 27 passing)
     - +33.6 at sign-off
     - 0
     - +6.2 ps at sign-off, met at SS, TT and FF
     - not reported
     - 0 router violations; DRC clean on the windows checked; LVS passes
     - 10,812 (synthesis)
     - 1,989.1 (sign-off)
   * - top-24
     - top
     - repaired RTL, committed flow on bank-14's views, from top-22's placement
     - tree stage, then stopped in global routing for the bank's next views
     - -36.5 after the tree
     - not reported
     - -49.4 ps with the flow's margin (tree stage)
     - not reported
     - not routed
     - not counted
     - not counted
   * - top-25
     - top
     - repaired RTL, committed flow on bank-15's views, from top-22's placement
     - tree stage, cut by the end of a session
     - not reached
     - not reached
     - not reached
     - not reported
     - not routed
     - not counted
     - not counted
   * - top-21
     - top
     - repaired RTL (crossbar steering, output gating, register ring node)
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 71,580
     - 16,607.2 with the bank abstracts unknown
   * - top-22
     - top
     - repaired RTL, committed flow on bank-11's views
     - global route and six passes of detailed routing, then stopped for the bank's runs
     - -18.7 at global route (-35.3 after the tree)
     - -64.5 at global route
     - -69.5 ps with the flow's margin (global route)
     - not reported
     - 426 router violations after the sixth pass
     - 86,734 (global route)
     - 16,122.5 (global route)
   * - top-23
     - top
     - repaired RTL, committed flow on bank-12's views, from top-22's placement (its floorplan came out the same)
     - global route and eight passes of detailed routing, then stopped for the top on bank-14's views
     - -6.5 at global route
     - -6.5 at global route (1 endpoint)
     - -85.3 ps with the flow's margin (global route)
     - not reported
     - 95 router violations after the eighth pass
     - 86,379 (global route)
     - 16,096.2 (global route)
   * - top-26
     - top
     - crossbar steering repaired again (pads wait for a cycle without a ray, streaming warps keep banks of their own, a lone warp takes the best bank), before its grants were formed for both pairings; flow of fc94577 on bank-16's views
     - global route and part of the first detailed pass, then stopped for top-27
     - -25.9 at global route (-44.8 after the tree)
     - -96.4 at global route
     - -73.9 ps with the flow's margin (global route)
     - not reported
     - not routed
     - 86,556 (global route)
     - 16,133.0 (global route)
   * - top-27
     - top
     - RTL of e933be7 (top-26's steering with the grants formed for both pairings and selected last), flow of fc94577 on bank-16's views; from the tree stage on at twelve threads
     - route and vt stages; the hold stage stopped in its thirteenth detailed pass (the flow's hold stage now ends after twelve)
     - -23.9 after the vt stage on the route's extraction, slow and fast corners loaded (-10.5 with the slow corner alone; -69.1 before the swaps, -4.9 at global route, -33.9 after the tree)
     - -97.7 after the vt stage (13 endpoints)
     - -35.0 ps after the vt stage, 349 endpoints (-73.7 ps with the flow's margin at global route)
     - not reported
     - 49 router violations after the route stage's eleven passes; 75 after the hold stage's twelfth
     - 94,060 (vt stage)
     - 16,576.4 (global route)
   * - top-28
     - top
     - RTL of 464fb1f (steering and batch opening of review finding F10), flow of 464fb1f on bank-16's views, at twelve threads
     - tree stage, stopped in its repair for a change of the crossbar's logic
     - -51.3 in the tree stage's repair (the crossbar's route_paired registers and a bank's data clock gate; at placement -40.2 on a quadrant output, -5.2 on route_paired)
     - -22,939.6 over endpoints in the tree stage's repair
     - not reported
     - not routed
     - not routed
     - 67,120 logic cells at synthesis
     - 14,228.7 (cells at floorplan)
   * - top-29
     - top
     - RTL of fa10011 (entries 1 and 2 of the crossbar's lists formed per candidate entry 0, data gate enabled by requests), flow of fa10011 on bank-16's views, at twelve threads
     - route and vt stages; the hold stage was stopped, and the databases went with the machine that held them
     - -61.9 after the vt stage, both corners loaded (-37.0 with the slow corner alone at global route; -71.3 after the tree)
     - -8,723 after the vt stage (441 endpoints)
     - -24.0 ps after the vt stage
     - not reported
     - 60 router violations after the route stage's eleven passes
     - 67,260 logic cells at synthesis; 96,737 after the vt stage
     - 14,244.5 (cells at floorplan)
   * - bank-17
     - bank
     - the RTL and flow of bank-16 again, from synthesis, on a new machine, at seven threads
     - GDS and views; ``signoff run --record`` with the RTL and bench of F11 and F12 around it (SIGNOFF PASS, 27 passing)
     - +33.6 at sign-off
     - 0
     - +6.2 ps at sign-off, met at SS, TT and FF
     - not reported
     - 0 router violations
     - 14,232 (final)
     - 1,989.0 (final)
   * - top-30
     - top
     - RTL of 1ceaa05 (shared result store with a registered read selection, opening depth of 8 pairs, review findings F11 and F12), flow of 48b2c66 on bank-17's views, at twelve threads; a first try on 4781d85 stalled in placement
     - global route; detailed routing was in its first pass when this record was written
     - -66.6 at global route, both corners loaded (-158.2 before its repair, -49.8 after the tree, -53.3 at placement)
     - -9,050.8 at global route
     - -76.4 ps at global route
     - not reached
     - not routed
     - 84,905 logic cells at synthesis
     - 17,390.9 (cells at floorplan)

Records: ``lane_paths.rst`` (top-2 to top-6 and the lane logic),
``floorplan_54.rst`` (bank-3 to bank-5 and top-6: the bank at its target
utilisation and the top rearranged around it), ``closure.rst`` (bank-6 to
bank-17 and top-7 to top-30: clock trees, routing, repair after routing and
sign-off), ``throughput.rst`` (the bench's
throughput figure and its causes).
