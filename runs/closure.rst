Clock tree, routing and sign-off
================================

Run bank-6 takes the bank of the 54% floorplan from placement to GDS with
the clock tree, routing and finishing stages, on the working tree of 16:55
(commit f44945f with the clock tree, routing and finishing stages as they
stood then; the stages were changed afterwards, as the commit that records
this run says). Run top-7 starts the top
on the views of bank-6's global route, written before its detailed routing
ended, and takes over the final views from the stage after its placement.

Bank hold at the SRAM inputs
----------------------------

The first clock tree of the bank stopped in hold repair::

    worst slack min -64.6
    [INFO RSZ-0046] Found 1525 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4989 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The SRAM data inputs need about 50 ps of hold, and the write registers sit
in the channel a few microns from the pins, so each input took several
buffers and 4,989 still left -20.8 ps. The platform bars its delay cells
(``HB1xp67`` to ``HB4xp67``) with its other ``*xp*`` cells. Freed for hold
repair alone, and barred again after it, they closed hold at the fast corner
with 2,380 cells::

    [INFO RSZ-0032] Inserted 2380 hold buffers.
    worst slack max 12.1
    worst slack min 7.6

Bank route and sign-off
-----------------------

.. list-table:: Run bank-6 by stage, SS setup and FF hold
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - note
   * - clock tree
     - +12.1
     - +7.6
     - 13,902
     - 2,380 hold cells
   * - global route, after repair
     - 0.0
     - -2.2
     - 14,059
     - no overflow, 189 mm of wire
   * - detailed route
     -
     -
     - 14,059
     - 0 violations after 30 minutes
   * - final, extracted
     - -21.6 (TNS -140.6)
     - +0.9
     - 14,059
     - 1,972 um2, SLVT 10.8%

The full ``signoff run`` of the bank on bank-6 passed 22 checks, DRC and LVS
among them, and failed six. Three were settings: ``equiv`` and ``rtl``
compared the scan muxes in functional mode without knowing that scan is
inserted, and ``crossings`` had no entries for the register ring node. With
``[[inserted]]`` and three ``[[crossing]]`` entries all three pass. The
others stand::

    fail setup/func/SS: -0.021644 ns (at least 0), u_write.hold_kind$_DFFE_PP_/QN to
      g_ring[1].g_half[1].g_depth[0].u_sram.u_macro/wd_in[202]; 14 of 5764 endpoints miss
    fail slew/func/SS: 30 pins over; worst u_write.g_pair[1].u_even_gate.u_icg/SE 0.3489 ns (at most 0.32)

The setup miss is the write kind register's fan-out to all 1,024 SRAM data
inputs through their hold cells, once the routed parasitics are extracted.
The slew miss is the scan enable net at the clock gates. Both need repair
on extracted parasitics after routing. An ECO stage that locked the routed
cells, repaired on OpenRCX parasitics and routed the touched nets again was
tried on a copy of bank-6: its detailed route reported broken connectivity
on untouched nets and stopped with a segmentation fault, so it was not kept.

Setup margin in the bank
------------------------

Run bank-7 repeated bank-6 on the stages of commit 322ff77 (repair with a
20% slew and capacitance margin, tree buffers moved off the macros) with a
setup margin of 30 ps instead of 10::

    final: setup (slow corner binds)
    worst slack max -6.7
    final: hold (fast corner binds)
    worst slack min -18.0
    hold3507/Y                            320.0  411.5  -91.5 (VIOLATED)

The larger margin bought 15 ps of setup and lost 19 ps of hold at the SRAM
inputs, and a hold cell on a long wire broke the slew limit. The margin went
back to 10 ps. The stages as committed have not been run on the bank with
that margin, and bank-6's figures come from the stages before those two
changes. The misses of both runs need repair on extracted parasitics after
routing.

Top to its clock tree
---------------------

Run top-7 places the top on the views of bank-6's global route and takes
the tree on the final views. Placement repaired setup to -23.5 ps (TNS -50.3
ps, 74,610 cells), with the bank outputs now timed against their real clock
arcs. The clock tree left the top far from closure::

    cts: setup (slow corner binds)
    worst slack max -122.4
    tns max -37497.0
    cts: hold (fast corner binds)
    worst slack min -98.3
    cts: cells 97160, 17444.2 um2, SLVT 6419 (6.6%)
      836.4 source latency u_batch_former.bank_rd_req_kind[0]$_SDFF_PN0_/CLK ^
     -355.8 target latency u_bank0/core_clk ^

The tree reaches the batch former's registers 836 ps after the clock port
and the bank clock pins after 356 ps, so the paths into the banks lose
about 480 ps of skew.

The route stage's global route with the bank's layer adjustments at 0.25 on
every layer was still rerouting overflow after 25 of 50 rounds and was
stopped. With 0.15 on M2, M4 and M6 and 0.1 on M3, M5 and M7 it finished
without overflow::

    Total          6426530       2192003           34.11%             0 /  0 /  0

Its setup repair on global-route parasitics was still running at -85 ps
with 4,264 endpoints when this record was written. The top has no routed
database, GDS or sign-off run yet.

Top clock tree by groups
------------------------

The clock arrival at every register of top-7's tree, grouped by the gate or
port above it, showed where the skew came from. Each gated group was tight,
but the groups were not::

    676.5 u_batch_former.g_lane[0].u_out_gate.u_icg   n=272 min 665.4 max 688.0
    705.4 u_reorder.g_queue[0].u_output_gate.u_icg    n=152 min 701.0 max 707.7
    776.3 port:core_clk                                n=3429 min 522.7 max 845.4
    819.8 u_reorder.g_queue[0].g_entry[0].u_gate.u_icg n=152 min 815.5 max 825.1

The tree builder treats the clock gates like macros and balances them with
chains of delay buffers, up to 21 ``BUFx12f`` in a row (about 350 ps) ahead
of the register tree. Its estimate of each gated branch was off by up to
150 ps, and the chains made the tree about 770 ps deep, where the 5% derate
on the unshared part costs hold and setup alike.

``flow/scripts/balance.tcl`` now runs after the tree builder at the top. It
removes the builder's delay buffers, feeds each bank clock pin from the
tree's root by repeaters of its own (the banks, at their pin latency plus
the model's 281 ps of insertion delay, were the latest group), and then pads
every group with buffers, as high in the tree as its sinks allow, until it
meets the latest one. Three passes correct what the first misjudges.

.. list-table:: Top clock tree at SS, after the tree stage's repair
   :header-rows: 1

   * - run
     - register latency (ps)
     - middle 98% (ps)
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - top-7, tree builder alone
     - 523 to 845
     - about 300
     - -122.4
     - -98.3
     - 97,160
   * - top-8, balanced by groups
     - 638 to 691
     - 648 to 677
     - -59.5
     - -21.9
     - 99,647

Run top-8 places the top on the views of the bank routed on the committed
flow (run bank-8). Its worst setup paths after the tree are quadrant inputs
into the ingress entries (``q0_query_data[284]`` to
``g_port[0].u_port.queue_fields[4]``, -59.5 ps), which keep 500 ps of the
period for the wire from the pin to the register.

Bank repair after routing
-------------------------

Run bank-8 rebuilds the bank on the committed flow and adds a repair stage
between routing and finishing (``flow/scripts/eco.tcl``). It extracts the
routed bank with OpenRCX, buffers ``scan_mode`` at its port (``buffer_ports``
skips inputs under case analysis, so 30 clock-gate pins hung on the bare
port net), repairs slew, setup and hold on the extracted parasitics, and
routes every signal net again from a new global route, the supply grid
kept.

Three trials shaped it. Rerouting only the changed nets had crashed the
router before (run bank-6). With every unchanged cell locked, 142 hold cells
from a 25 ps hold margin found no room at the write registers (DPL-0036).
With none locked and a wide legalising reach, they were spread so far that
the new global route overflowed (4,948). The stage now keeps the flow's
hold margin, widens the setup margin to 30 ps and the slew margin to 30%,
and lets only cells within 10 um of a changed cell move.

.. list-table:: Bank at SS on extracted parasitics, ``signoff run``
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - pins over the slew limit
     - clock port skew (ps)
     - cells
   * - bank-6, no repair after routing
     - -21.6 (14 endpoints)
     - +3.9 (FF)
     - 30
     - 32.6
     - 14,059
   * - bank-8, with the repair stage
     - -4.2 (2 endpoints)
     - -8.1 (1 endpoint)
     - 22
     - 61.6 (limit 50)
     - 14,355

The repair stage took 16 minutes at eight threads, most of it in detailed
routing, which ended with no violations. The full ``signoff run`` passes 24
checks, DRC, LVS, equivalence, crossings, gate simulation and IR drop
(0.64% at 28.4 mW) among them, and fails slack and clocks; the four misses
are listed with their causes in ``signoff/pending``::

    fail setup/func/SS: -0.004191 ns (at least 0), u_write.hold_kind$_DFFE_PP_/QN to
      g_ring[0].g_half[1].g_depth[0].u_sram.u_macro/wd_in[154]; 2 of 5764 endpoints miss
    fail hold/func/SS: -0.008082 ns (at least 0), wr_ray[162] to u_write.port_ray[162]$_DFF_P_/D
    fail port_skew/func/SS/core_clk: 0.061567 ns (at most 0.05), u_write.port_ray[23]$_DFF_P_/CLK
      at 0.3705, mean 0.3089; 67 of 564 port registers over
    fail slew/func/SS: 22 pins over; worst _08968_/A 0.3533 ns (at most 0.32)

The port skew rose from 32.6 to 61.6 ps. The repair stage routes the clock
nets again too, and the flow changed between the two runs (tree buffers
moved off the macros, repair margins); which of them moved the port
registers' clock was not isolated. The bank's route stage ran with the route script as it was before
the top's hold repair switch was added; that switch leaves the bank's route
unchanged.

Top route
---------

The first route of top-8 met no overflow in global routing, and its setup
repair on global-route parasitics reached -33.7 ps. Its hold repair then
found 6,340 endpoints with 52,947 ps of total negative slack, against about
100 ps after the tree stage's own repair::

    [INFO RSZ-0046] Found 6340 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -63.164 | -52946.848 | g_port[0]...entry_data[201]
        350 |       0 |       5 |            0 |    +0.0% | -36.908 | -36582.141 | u_batch_former.g_lane[1].bus_q[189]

Each round legalised and routed again, and the run was stopped after about
20 minutes of it. A second try balanced the tree's groups once more on
global-route parasitics before repair. Its first pass did not end within 15
minutes, because each timing query after an inserted buffer routes the
changed nets again, and it was stopped too. The route stage now leaves hold
repair out at the top (``ROUTE_HOLD_REPAIR``), and the misses are left to
sign-off and to a repair after routing like the bank's.

The third try ran on the bank's views from after its repair stage. Before
repair, global routing gave setup -127.4 ps and hold -32.7 ps; after
repair, setup -134.5 ps at a scan input (a shift path, which the flow times
at the functional period while ``scan_en`` is free) and hold -54.9 ps, with
99,356 cells. The worst functional paths are the quadrant's valid input
into the enables of its entries' clock gates (``q3_query_valid`` to
``g_port[3].u_port.g_entry[1].u_entry_gate.u_icg``, -48.6 ps). After the tree
of top-8 a gate was clocked 112 to 172 ps (median 133) before its
registers, by the depth of the tree below it, so the input's 500 ps budget leaves the enable logic too little. Gates
cloned down to the leaves of their trees would shorten that lead; it has
not been tried.

Its detailed routing did not converge within the session. The violations
after each pass, from the first, were::

    83788 32161 29275 9469 5494 3844 2883 2199 1873 1576 1147

The passes took 20 minutes at first and still 9 to 18 minutes at the end,
two and a half hours in all at eight threads, and the run was left going
when this record was written. After the eleventh pass, 1,006 of the 1,147
violations lay in one patch of the logic strip, x 50 to 150 um and y 50 to
75 um, 10 to 35 um south of the first two banks' pin edges (at about
y = 84 um), and 746 were on M2::

    520 Lef58EolKeepOut   302 Short   144 Metal Spacing   125 Lef58SpacingEndOfLine

The global route had no overflow there, so the adjustments it ran with
(0.15 on M2) did not show the crowding that the detailed router met beside
the banks' pin fields. The
next run needs more room there before routing (a lower placement density
under the bank pins, or a larger M2 adjustment in that region) and should be
judged at global route by that patch's use.

Scan order after the tree
-------------------------

Top-8's tree stage inserted 21,471 hold buffers, a fifth of its cells. With
them taken out of its database again, the tree's hold misses (10 ps margin)
were 28,927 endpoints, and 18,000 of the buffers sat on scan inputs. The
chains are stitched by location before the tree exists, so neighbours in a
chain mostly hang on different leaves of a tree about 680 ps deep, and each
shift path then carries the 5% derate on the unshared part of two long
clock paths.

``flow/scripts/scan_order.tcl`` now stitches each chain's own segment of the
top again once the tree is balanced, ahead of the tree stage's repair. The
flops are ordered by the net that clocks them: the leaves follow one
another along the same serpentine as before, and the flops of a leaf by
nearest neighbour. A synchroniser pair stays together and falling-edge
flops still lead, so the chains' clocks, lengths and ends are unchanged.
On top-8's tree, with its hold buffers taken out, the endpoints within the
margin fell from 28,927 to 12,032, and most of those left are quadrant
inputs into the ingress entries (9,300 of them, eight entries to an input
bit).

.. list-table:: Top after the tree stage, at SS (hold at FF)
   :header-rows: 1

   * - run
     - hold buffers
     - cells
     - area (um2)
     - setup WNS (ps)
     - hold WNS (ps)
   * - top-8, chains by location
     - 21,471
     - 99,647
     - 17,805
     - -59.5
     - -21.9
   * - top-9, chains by leaf
     - 4,898
     - 83,085
     - 16,115
     - -55.3
     - -23.8

Run top-9 took the tree stage 13 minutes at twelve threads. Its balance
target was 685.6 ps, against 668.8 ps in top-8, which had been built on the
bank's views from before its repair stage. The global route had no
overflow, and its guides in the crowded patch south of the first two banks
were much as in top-8 (2,700 to 2,900 guides on M2 in each 10 um square at
y 70 to 80 um, against 2,700 to 3,000), so the hold buffers were not what
crowded it.

The first route of top-9, on the flow of commit a0828ea, had no overflow
and the same crowding as top-8: its global route gave setup -90.0 ps at a
scan input timed at the functional period, -61.3 ps on functional paths
(``q3_query_valid`` to the entries' clock-gate enables, as in top-8) and
hold -65.8 ps. Its detailed routing began as top-8's had::

    pass          1        2
    top-8    83,788   32,161
    top-9    81,195   30,722

The first pass took 17 minutes at twelve threads, so the route would not
have ended within the session, and it was stopped. A global route of the
same tree with 0.35 on M2 (against 0.15) still needed rounds of rerouting
after eight of them, and was stopped too; whether it clears the crowding is
not known.

With few shift paths left short, hold repair on global-route parasitics was
tried at the top once more. It met 4,945 endpoints (-48,945 ps in all,
worst -65.8 ps at a quadrant input into an ingress entry), and after 230
rounds -32,881 ps were left, with no round ending in the last two minutes::

    [INFO RSZ-0046] Found 4945 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -65.800 | -48945.207 | g_port[0]...entry_data[201]
        230 |       0 |     111 |            0 |    +0.0% | -45.462 | -32880.875 | u_batch_former.g_lane[1].bus_q[81]

It was stopped, and the top's route stage now leaves hold repair out again
and stops its detailed routing after eight passes, so that the top reaches
finishing and sign-off with whatever violations are left, and they are
counted there.

The crowded patch was read from top-9's global route guides. In x 70 to
120 um and y 60 to 82 um, between the first bank's output pins and the
second bank's input pins, 4,654 nets have M2 or M4 guides. Most are local,
but 483 span 100 um or more, and the patch is where the crossbar's write
selection for the first two banks was placed::

    nets  guides  kind
    1,085 13,253  nets of repair buffers
    2,205  9,079  other logic
      639  1,962  u_crossbar.g_write[*].ray_select
      404  2,341  bank_wr_ray (crossbar to the bank write ports)
      190  1,280  bank_rd_ray (bank read ports to the batch former)

Placement with a lower density there, or the write selection of each bank
spread under its own pin field, would give the router room; neither has been
tried.

A side run from top-9's floorplan with a placement density of 0.52
(against 0.58), on the same flow otherwise, was taken to global routing and
stopped there. Its crowded patch was barely lighter (2,540 to 2,820 guides
on M2 in each 10 um square at y 70 to 80 um, against 2,690 to 2,930), but
its timing was far better, and the quadrant inputs into the clock-gate
enables no longer lead the list:

.. list-table:: Top at global route, after setup repair
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
   * - top-9, density 0.58
     - -90.0 (-61.3 functional)
     - -508.8
     - -65.8
     - 82,911
   * - side run, density 0.52
     - -13.0 (a quadrant port's queue field into a bank's write address)
     - -228.4
     - -62.4
     - 82,412

Its detailed routing was not run, so whether it converges any faster is
not known.

Top sign-off, first pass
------------------------

Run top-9's detailed routing, held to eight passes, took 1 hour 50 minutes
at twelve threads and left 1,869 violations, 1,508 of them in the crowded
patch and 1,084 on M2::

    pass      1       2       3      4      5      6      7      8
    top-8  83,788  32,161  29,275  9,469  5,494  3,844  2,883  2,199
    top-9  81,214  30,471  27,142  8,951  5,440  3,947  2,785  1,869

    815 Lef58EolKeepOut   566 Short   192 Metal Spacing   182 Lef58SpacingEndOfLine   93 Lef58CutSpacingTable

Finishing took 209 seconds. The full ``signoff run`` then ran on the dirty
layout, with drc in a run of its own, so that every miss is known. The
results, with the figures in ``signoff/pending``:

.. list-table:: Top ``signoff run`` on top-9
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, placement, macros, grid, crossings, corners, parasitics, power
     - pass
   * - size
     - open: 64,383 logic cells against 51,000
   * - structure
     - failed on the two constant bits of the lanes' slot tags (``trv0_ray_data[265]``, ``trv1_ray_data[265]``); with the ``[[allow]]`` entry now in the configuration, a run of structure alone passes
   * - equiv
     - the 20 bank scan inputs differ, which scan rewires after synthesis; the configuration's ``[[inserted]]`` takes ports only (``make equiv-points`` stands in)
   * - rtl
     - 295 registers differ and 5,847 are unmatched, of 24,316; 26 macro inputs differ (the 20 scan inputs, four bank resets and two free flags)
   * - slack
     - setup -162.8 ps at SS (1,589 endpoints), hold -47.9 ps at SS and -45.0 ps at FF (1,503 endpoints)
   * - electrical
     - 326 pins over the slew limit at SS, the worst at 49.7 ns on a net that routing left open
   * - lvs
     - 120 shorts, from the router's 566
   * - routing
     - the router's violations, 26 of 30 items
   * - ir
     - VDD 7.1% and VSS 10.3% against 2%, the worst at a table macro in the south row
   * - clocks, sdc, constrained, exceptions
     - pass (their audits took an hour)
   * - levels, goals
     - open: the bank's own run is open, and the workload gives 1,999 rays per 1,000 cycles
   * - drc (a run of its own)
     - 11 of 14 rules fail where the router left violations, and V6 spacing in the grid's via arrays over the table row

The whole run took 61 minutes at ten jobs and drc 56 minutes at three. Its
verdict was SIGNOFF FAIL, because the pending rows for the top were written
while it ran. The top's power on the workload is 259.5 mW, the four banks'
28.4 mW each included, and its figures are now in ``runs/signoff.csv``,
written by ``signoff run --record``.

``make flat-timing`` then read both levels' sign-off runs, with every bank
copy flat, and failed in every session::

    flat func SS: setup WNS -482.5 ps TNS -96047.6 ps, hold WNS -60.8 ps TNS -15343.1 ps
    flat func SS: u_bank0 setup -482.5 ps, u_reorder.deliver_slot[0][6]$_DFF_P_/QN to u_bank0/free_slot_q[6]$_DFF_P_/D
    flat func FF: setup WNS -13.8 ps TNS -13.8 ps, hold WNS -51.6 ps TNS -30190.6 ps
    flat shift SS: setup WNS 295.6 ps TNS 0.0 ps, hold WNS -17.3 ps TNS -43.1 ps
    flat shift FF: setup WNS 638.0 ps TNS 0.0 ps, hold WNS -45.8 ps TNS -715.2 ps

The worst setup path runs from the reorder table's delivery slot into the
first bank's free-slot register, 320 ps worse than the top's own run read
it through the bank's timing model (-162.8 ps). Why the model and the flat
netlist differ this much on that input has not been looked into. ``make scan-shift`` on
both final netlists passed every chain (the top's five with 8,560, 8,560,
8,561, 8,560 and 350 flops), and ``make ir-shared`` failed with the top's
drop::

    fail: ir VDD: bank 0.633 %, top 7.136 %, both 7.769 % (at most 3 %)
    fail: ir VSS: bank 0.638 %, top 10.257 %, both 10.895 % (at most 3 %)

Run top-10: grid, bank inputs and input hold
---------------------------------------------

Four causes found in top-9's sign-off were fixed together for run top-10.

The static drop came from the top's M8 and M9 mesh and from the bumps. The
pairs were 1.6 um wide every 21.6 um, at 0.401 ohm a square, and the lowest
VSS row of bumps stood at 34 to 46 um, so the south strip, with the table row,
was fed over up to 40 um of thin strap. M8 and M9 now carry pairs of 2 um
(the kit's widest, as pdngen reported with PDN-0107 for 4 um) at the M7
pitch of 5.4 um, both rails have five rows of bumps, and each 16 um pad feeds
the three straps of its rail that it covers (floorplan note). A static drop
trial on top-9's placement, with power spread by area, read per rail as
below. The last row is ``make grid-trial``; the others were the same script
with the grid and bump points edited, the one-strap rows with bump columns two
straps off the present ones.

.. list-table:: Static drop trial on top-9's placement
   :header-rows: 1

   * - grid and bumps
     - VDD
     - VSS
   * - top-9 (sign-off measured 7.1% and 10.3%)
     - 12.2%
     - 17.3%
   * - top-9 grid, VSS rows from 10 um
     -
     - 4.9%
   * - 2 um straps every 5.4 um, one strap a pad
     - 1.96%
     - 2.29%
   * - the same, three straps a pad (top-10)
     - 1.94%
     - 1.76%

The six V6 spacing markers at x 299.55 um were in the top's own stacks from
the M2 rails to an M7 strap, where the rails end under the strap beside a
table macro's halo: pdngen fitted two V6 cuts into the 0.126 um overlap at a
pitch of 0.066 um, below the 0.078 um of the kit's via rule. The rail stacks
now get that cut pitch. The same cut pitch on the table macros' stacks made
pdngen drop every via on one strap (PDN-0195), so those are left as before.

The flat-timing miss of -482.5 ps was a hold cell at the first bank's
free-slot input (``u_bank0/hold1772``, HB4xp67), which took 847.7 ps behind a
top net whose driver already had a 311 ps slew. The bank's timing model gives
each input's setup and hold as one value, found at an ideal transition, so the
top never saw it. The model now limits every data input to 120 ps, which the
top's repair of slew then meets.

Top-9's hold misses at sign-off were quadrant inputs into port registers
clocked up to 43 ps after the mean arrival that the input budgets count from,
about 55 ps worse than the tree stage had estimated. The flow now repairs the
top's input hold against data arriving earlier than the budgets allow
(``INPUT_HOLD_MARGIN``); sign-off and the hand-off constraints take none. The
first try of top-10, at 50 ps, was stopped after its tree stage: the hold cells
(HB4xp67, 115 ps at SS against 39 ps at FF) took the quadrant inputs' setup to
-73.4 ps at SS, and hold repair stalled at -73.8 ps with the margin counted.
The reference register of the input budgets and the port registers share the
tree only down to its second level, so the 5% derate on their own branches
narrows the window further. The run was started again at 25 ps::

    cts: setup (slow corner binds)
    worst slack max -48.0
    tns max -23159.2
    cts: hold (fast corner binds)
    worst slack min -73.5

The placement density is 0.52, as in top-9's side run. A global route trial on
that side run's tree stage with M2 derated by 0.45 (against 0.15), to leave
the router more of M2 near the bank pin fields, still overflowed after 25
rounds of rerouting and 25 minutes, and was stopped.

Equivalence at the top no longer fails on the banks' scan inputs. The
configuration's ``[[inserted]]`` entry holds them low as instance pins, as
the RTL ties them, and a run of equiv alone then passed all six items.

Run top-10 to sign-off
----------------------

Top-10 ran from synthesis on the fixes above, at twelve threads. After the
tree stage setup was -48.1 ps and hold -48.5 ps with the 25 ps input margin
counted. Global routing left no overflow, and its setup repair reached
-2.8 ps (top-9: -90.0 ps). Hold read -69.0 ps there, margin counted, and is
not repaired at the top after the tree. Detailed routing, stopped after
eleven passes, took 95 minutes and left 706 violations (288 shorts, 219
end-of-line keep-outs), 604 of them in the patch south of the first two
banks::

    pass      1       2       3      4      5      6      7      8      9     10     11
    top-10 85,454  34,989  32,754  8,170  4,325  2,623  1,735  1,318  1,034    881    706

The full ``signoff run`` (``--record``, twelve jobs, drc included) took 56
minutes and ended in SIGNOFF FAIL:

.. list-table:: Top ``signoff run`` on top-10
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, structure, equiv, crossings, placement, macros, grid, corners, parasitics, power, sdc, constrained, exceptions
     - pass
   * - rtl
     - pass; its two pending rows of top-9 failed as rows with nothing under them, and are removed
   * - ir
     - pass, VDD 1.59% and VSS 1.74% against 2% (top-9: 7.1% and 10.3%); its pending row is removed
   * - slack
     - setup -108.3 ps at SS (1,087 endpoints, a quadrant port's queue field into the crossbar's write register); hold -48.0 ps at SS, -47.6 ps at FF (1,202 endpoints); the output setup row of top-9 is removed
   * - clocks
     - fail, new: one port register 56.7 ps from the mean (limit 50) and 15 clock pins at 120.1 ps of slew at TT (limit 60), at the lane bus registers
   * - electrical
     - 311 pins over the slew limit at SS, the worst on a net that the route left open
   * - lvs
     - 31 shorts (top-9: 120)
   * - routing, drc
     - the router's violations; drc fails M4 and M5 spacing and V5 spacing there, and the grid's V6 markers are gone
   * - size, levels, goals
     - open, as before

The static drop came out 0.5 and 0.7 points above the grid trial's
estimate, which had been scaled from top-9. ``make ir-shared`` passes with
VDD 2.22% and VSS 2.38% against 3%. ``make flat-timing`` still fails::

    flat func SS: setup WNS -134.1 ps TNS -38913.6 ps, hold WNS -63.6 ps TNS -6106.8 ps
    flat func SS: u_bank0 setup -134.1 ps, u_reorder.deliver_slot[0][10]$_DFF_P_/QN to u_bank0/free_slot_q[10]$_DFF_P_/D
    flat func FF: setup WNS 47.1 ps TNS 0.0 ps, hold WNS -51.9 ps TNS -30060.8 ps
    flat shift SS: setup WNS 367.9 ps TNS 0.0 ps, hold WNS -30.4 ps TNS -60.4 ps
    flat shift FF: setup WNS 690.2 ps TNS 0.0 ps, hold WNS -38.7 ps TNS -640.6 ps

The input hold cell that took 847.7 ps in top-9 now takes 189.6 ps. The
free-slot path still misses: the top's side takes 661 ps from the reorder
table to the first bank's pin, against the 550 ps that the budgets give it,
and the bank's two hold cells on that input take 302 ps more. The top's own
run, through the bank's model, does not show this miss; why the model reads
that input so much better has not been found.

``make scan-shift`` on top-10's and bank-8's final netlists passed every
chain (the top's five with 8,560, 8,560, 8,561, 8,560 and 350 flops).

Not done: hold repair on the top's routed parasitics, the crowded patch at
the banks' write-port pins (a change to the bank's pin fields would be needed),
and the new clock misses, which have not been traced.

Run top-10-eco: the top's repair stage on its routed database
-------------------------------------------------------------

The top now has a repair stage after routing, as the bank has
(``flow/scripts/eco_top.tcl``, ``make top-eco``). It reads top-10's routed
database and repairs on its extracted parasitics, then routes every signal
net again from a new global route. Run top-10-eco is that stage on top-10,
at twelve threads, in 130 minutes; finishing and sign-off follow from its
database. Reading top-10's final database turned up three causes that had
not been traced before:

- The worst slew pin of top-10's sign-off, ``_107955_/A`` at 40.6 ns, is on a
  tie-low net of 641 loads (3.3 pF, mostly unused data inputs of the table
  macros) with a single ``TIELOx1`` driver, not on a net that the route left
  open as the pending row had said.
- The test mode input ``scan_mode`` reaches the clock gates and the banks
  unbuffered (6.6 ns of slew at ``u_bank0/scan_mode``), since buffer_ports
  skips inputs under case analysis.
- The 15 clock pins over 60 ps of slew at TT are registers at the end of leaf
  wires of 50 to 60 um, for example ``u_batch_former.g_lane[1].bus_q[154]``,
  hung 95 um from its tree buffer. Nine clock nets had pins over 55 ps at SS.

The stage puts a buffer at the ``scan_mode`` port, a clock buffer halfway
along each long leaf wire (16 on 9 nets), repairs slew (1,382 buffers on
1,181 nets), setup (752 cells resized, setup margin 30 ps) and hold (margin
10 ps, no input hold margin), legalises, and routes again. Where top-10's
router left five or more violations in a 10 um tile, the new global route
holds back half of M2 and M3 (16 tiles), to leave the cells' pins room. Its
own timing, on top-10's extracted parasitics::

    eco: routed, before repair
    worst slack max -108.3
    worst slack min -47.6
    eco: after repair
    worst slack max -10.0
    worst slack min -25.6

Hold repair stopped at -25.6 ps with its 10 ps margin counted (RSZ-0064):
it found 5,575 endpoints, and the inputs into the port registers could not
take more delay without breaking their setup. The global route needed 37
extra rounds against top-10's 6, and ended with no overflow and 6% more wire
(1,544,605 um against 1,456,046 um). Detailed routing ran 17 passes in 85
minutes and left 65 violations (57 shorts and 8 spacing), every one of them
against a VDD or VSS shape::

    pass          1       2       3      4      5      6      7    8    9   10   11
    top-10   85,454  34,989  32,754  8,170  4,325  2,623  1,735 1,318 1,034 881  706
    top-10-eco 85,408 32,237 29,517  5,420  2,052  1,171    753   527  312  250  184
    passes 12 to 17 of top-10-eco: 137, 105, 104, 76, 66, 65

The new route cost the timing. Extracted again, setup read -1,622.8 ps and
hold -146.5 ps, with 4,307 setup endpoints failing at SS. The worst nets are
bank pin nets that the new global route took round the held tiles:
``bank_ready_count1[2]`` from ``u_bank1`` has 125.4 fF of wire against 16.0 fF
in top-10, ``bank_ready_count0[3]`` 75.2 against 18.2, ``bank_rd_ray[335]``
120.5 against 20.7, and the net into ``u_bank2/wr_ray[30]`` 112.6 against
18.6. The held tiles lie just south of the banks' pin rows, where those nets
leave the banks on M3.

The full ``signoff run`` on top-10-eco (``--record``, twelve jobs, drc
included) took 68 minutes and ended in SIGNOFF FAIL:

.. list-table:: Top ``signoff run`` on top-10-eco against top-10
   :header-rows: 1

   * - check
     - top-10
     - top-10-eco
   * - drc
     - 4 rules fail where the router left its violations
     - pass, 0 violations on 173 of 861 windows; the pending row is removed,
       which is why drc reads FAIL
   * - routing
     - 22 of 26 items fail, 706 router violations
     - 3 of 7 items fail, 65 violations (57 M3 shorts, 8 M3 spacing), all
       against VDD or VSS
   * - lvs
     - 31 shorts
     - 2 shorts
   * - setup at SS
     - -108.3 ps, 1,087 endpoints
     - -1,622.8 ps, 3,380 endpoints
   * - hold
     - -48.0 ps SS, -47.6 ps FF (1,202 endpoints)
     - -84.3 ps SS, -112.8 ps TT, -146.5 ps FF (7,825 endpoints)
   * - outputs
     - pass
     - setup -23.7 ps at one output, hold -6.1 ps at 40 outputs (FF): new rows
   * - clocks
     - port skew 56.7 ps (1 register), 15 clock pins at 120.1 ps of slew
     - port skew 108.1 ps (1,777 registers), 1 clock pin at 76.6 ps
   * - electrical
     - 311 slew pins at SS
     - 380 slew pins at SS, and one flop output 0.3 fF over its capacitance
       limit: new row
   * - ir
     - VDD 1.59%, VSS 1.74%
     - VDD 1.59%, VSS 1.74%
   * - every other check
     - as before
     - as before: 20 checks pass

The stage did what it was written for on the route: DRC passes and LVS is
down to 2 shorts. It lost the timing and the clock: every signal net, the
clock nets among them, was routed again from a global route that went round
the held tiles, and the clock arrivals at the port registers spread from
56.7 to 108.1 ps. ``make flat-timing``, ``make ir-shared`` and ``make
scan-shift`` were not run again on this database; their figures above are
top-10's.

What the next try of the stage should change, from these figures: keep the
clock nets' wires (destroy only the signal nets), hold back fewer tracks or
none at the bank pin rows, split the tie-low net of 641 loads into ties near
their loads, let the repair buffer the ``scan_mode`` net (with only its port buffer it still read 7.7 ns after the repair, which
suggests that the repair does not split a net under case analysis), and repair
again on the new route's parasitics before finishing.

Run top-10-eco2: the repair stage on top-10's global routes
-----------------------------------------------------------

The second try of the repair stage (``flow/scripts/eco_top.tcl`` as of commit
21ed781) made the changes that run top-10-eco had called for, at twelve
threads on top-10's routed database:

- each of the 1,672 loads of the top's two tie nets (1,031 on the one
  ``TIEHIx1``, 641 on the one ``TIELOx1``) got a tie cell of its own;
- the test mode net was freed from case analysis for the slew repair, which
  buffered it; a trial on placement parasitics read 33.4 ps of slew at
  ``u_bank0/scan_mode``, against 7.7 ns in top-10-eco;
- the global router was put in its incremental mode before the repair, so
  that it kept top-10's routes and routed again only the nets that the repair
  changed, with no tracks held back.

A first launch of this form, with only M2 held back and a new global route of
every net, stopped on a script error just after its global route. That route
had needed more than 22 extra rounds, had as much wire as top-10-eco's
(1,541,303 um) and read setup -145.9 ps, hold -76.8 ps and TNS -66,852 ps on
global-route parasitics, so holding back M3 had not been the main cause of
top-10-eco's detours.

The second launch repaired as before and kept top-10's global routes::

    eco: routed, before repair            setup -109.4 ps, hold -47.6 ps, TNS -40,632 ps
    eco: after repair                     setup  -10.5 ps, hold -26.3 ps, TNS -66.3 ps
    eco: global route (incremental)       setup  -57.4 ps, hold -103.5 ps, TNS -487.6 ps

The repair put in 1,391 buffers on 1,180 nets for slew, resized 750 cells
(142 up, 608 to another threshold voltage), and put in 7 hold buffers. Hold
repair found 5,578 endpoints and stopped within its margin (RSZ-0064). With the
ties that makes 4,783 new or resized cells, legalised with an average move of
0.1 um and a largest move of 43.2 um. The incremental global route left the routes of
about 76,700 nets as they were. Its estimate read no wire at all on three
long bank pin nets that it had not routed again (``bank_ready_count1[2]``
among them, 13.2 fF of wire on the same route in a session without the repair),
so its -57.4 ps is optimistic on the kept nets.

The detailed router then routed every signal net from those guides, and did
not converge::

    pass          1        2        3       4       5       6
    top-10    85,454   34,989   32,754   8,170   4,325   2,623
    top-10-eco2 106,804 51,788  49,018  26,694  22,213  20,135

Its passes took 15 to 25 minutes each (top-10-eco's sixth took 3.5), and the
run was stopped in its seventh pass, 117 minutes into detailed routing. The
report after the sixth pass has 14,130 of its 20,135 violations in three
20 um tiles at x 60 to 120 um, y 60 to 80 um, the patch south of the first
two banks where top-10 had left 604 of its 706 (7,675 shorts, 7,177
end-of-line keep-outs, mostly on M2 to M4). The incremental global route
does not take routes apart to clear overflow as a full route does, and the
repair's buffers went into the patch that was already the crowded one.

What it shows: neither form of a new route after repair closes the top on
this placement. A full new global route detours the bank pin and clock nets
(top-10-eco), and keeping the old routes leaves the new nets in the crowded
patch (top-10-eco2). The patch needs fewer cells or more room at placement:
the crossbar's write muxes for banks 1 to 3 are placed there with the port
queues (run top-10 to sign-off, above). The repair stage is kept for its
record (``make top-eco``), but the top's GDS no longer goes through it.

Run top-10-vt: threshold-voltage swaps on top-10's route
--------------------------------------------------------

A cell of ASAP7 and its other threshold-voltage versions have the same
abstract apart from the implant layers: a script compared all 212 cells of
the three LEF files and found no other difference. A swap between them
therefore leaves every routed wire valid. The new stage ``make top-vt``
(``flow/scripts/eco_vt.tcl``) extracts the routed top and swaps cells path by
path. A cell on a failing setup path goes one step faster when its output has
15 ps of hold slack. A cell on a failing hold path goes one step slower when
its output has 40 ps of setup slack. Clock tree cells, clock gates, hold
buffers and macros are left alone, and SLVT is capped at 20% of the cells.
The stage then checks that the only changes are swaps within one cell's
versions and that every net's wire is as it was, and stops with an error
otherwise.

The resizer's own swap move was tried first and could not be used. It
crashed in the global router's callback until the router was started in its
incremental mode. Then it took hold buffers (``HB4xp67``) for versions of
``BUFx4``. Its parasitics update, or ending the incremental route, removed
the wires of the swapped cells' nets, which the stage's check caught
("routed wires changed"). The check was also run on a bad input: a copy of
the stage that resizes one cell and removes one net's wire after the swaps
stopped with both findings::

    vt: the repair changed more than threshold voltages: {_063392_ resized from
    AND3x1_ASAP7_75t_SL to AND3x4_ASAP7_75t_L} {routed wires changed}

The first run of the stage extracted the parasitics in the same session as
the swaps, and took its record of the wires after the extraction. Extraction
drops the router's patches from the wires, as the finishing stage already
notes, and the database that it wrote had 6,471,664 wire entries against
14,962,595 in top-10's route. Its ``signoff run`` was stopped after drc,
which failed 9 rules (33,937 V1 enclosure markers by M2, 5,164 M3 and 1,154
M2 corner spacing markers, most of them in the crowded patch) and found 20
wires of the database missing from the GDS. The stage now extracts in a
session of its own and takes its record of the wires as soon as the routed
database is read. Its timing figures were the same in both runs, since the
extraction came before the swaps in both:

On top-10's route, at twelve threads, in 13 minutes::

    vt: routed, before the swaps     setup -108.3 ps, TNS -40,456.4 ps, hold -47.6 ps, SLVT 7.4%
    setup passes 1 to 5: 1,332, 440, 308, 300, 299 failing endpoints; 1,265, 170, 46, 4, 0 swaps
    hold passes 1 to 3: 1,575, 942, 869 failing endpoints; 470, 135, 0 swaps
    vt: after the swaps              setup  -90.1 ps, TNS  -5,937.5 ps, hold -47.6 ps, SLVT 7.7%

1,874 cells changed threshold voltage. Setup TNS fell by 85% and the failing
setup endpoints from 1,332 to 299. The second run's final database (after
finishing) has all 14,962,595 wire entries of top-10's route. It has not been
through ``signoff run``: the session's time ran out, so its sign-off figures are
not known. The top's pending rows still give top-10-eco's. The worst setup and hold slacks did not
move. The stage swaps a cell only where the other check has room, and which
condition held back the cells of the worst paths was not traced.
