Floorplan note
==============

This note gives the outlines of both levels and how they were derived, the
bank's port budgets, the wire cuts of the top and the read latency of each
bank. Figures name the run that gave them. The run table is in ``runs/``.

Bank outline
------------

The bank is a slicing floorplan of two blocks stacked vertically, the macro
block over the logic. The four 64x256 macros stand in two stacks, half 0 over
half 1, ring 0 mirrored in the west column and ring 1 upright in the east, so
that all 2,080 macro pins face one channel between the columns. Every ray bit
meets all four macros, and the write fan-out and read select of each bit are
then local to the channel. The channel opens south onto the logic and the
ports, which stand on the south edge on M3.

By the shape functions of Floorplanning Algorithms: Floorplan Sizing and
Cluster Growth (section 3.5.1, Floorplan Sizing), the macro block is a hard
block whose shape function is a single point, and the logic is a soft block
whose area is fixed at any width. The bank's shape function is therefore
every width from the macro block's upward at one area. The narrowest point
gives the least wire between the channel and the ports, and the height is
the one that holds the cells at 54%.

.. list-table:: Bank sizing, run bank-5
   :header-rows: 1

   * - item
     - figure
   * - standard cells after scan insertion
     - 1,582 um2
   * - area at 54%
     - 2,929 um2
   * - four 64x256 macros with 2 um halos
     - 7,023 um2
   * - macro block
     - 86.562 x 97.632 um, a 20 um pin channel
   * - outline as built
     - 87.642 x 116.100 um (core 86.562 x 115.020 um)
   * - starting utilisation as built
     - 53.9% of the core less macros and halos
   * - M6 bands for the top
     - 11 bands of 3.6 um in every 10.8 um, 34.4% of the core height

A single macro row at 54% (runs bank-3 and bank-4) could not be routed: the
two channels stood 83 um apart, and 512 bits crossed between them over a
10 um strip of logic. ``runs/floorplan_54.rst`` has the figures.

Top outline
-----------

The top is a slicing floorplan as well: the row of four banks along the north
edge, the logic strip below it, and the lane column east of the banks. Each
bank faces its ports south into the strip. The banks are separated by plain
channels of 5.4 um, the two halos and one more micron. The table stands in one row of eight pairs on the
south edge, each pair facing its pins into an 8 um channel, east of the
quadrant ports and 30 um short of the east edge. The traversal ports are on
the east edge, results at the table's end and rays beside the lane column.
The register ring, clocks, resets and scan are on the north edge over the lane
column. With the outline held at 2:1, the free area grows with the height
alone, and the height is the one that leaves the top's cells at 48%.

.. list-table:: Top sizing
   :header-rows: 1

   * - item
     - figure
   * - top cells at first synthesis
     - 94,112 cells, 18,471 um2 with 16 table macros (run top-1)
   * - top cells after the area changes
     - 14,050 um2 of standard cells at floorplan (run top-27)
   * - free area at 48%
     - 29,270 um2
   * - outline as built
     - 402.300 x 201.150 um, free core 29,274 um2 (48.0%)
   * - arrangement
     - banks of 87.6 x 116.1 um in one row, 5.4 um plain channels, a logic
       strip 81.9 um tall, a lane column 34.5 um wide

The lane handshake's logic, the forward cone of both ready ports with the
registers and clock gates that end it, is moved beside the ready pins after
global placement (``runs/lane_paths.rst``).

Bank port budgets
-----------------

Every bank input and output on ``core_clk`` has a share of the cycle outside
the bank, counted from the mean clock arrival at the bank's registers, and
every register ring port 45% of the ``ring_clk`` period. Each hop between the
top and a bank must fit one cycle. The first proposal left 500 ps to each
side. Run top-6 measured the top's side of every bank port (the arrival at a
bank input, or the path from a bank output to its capturing register with its
setup), and three groups needed more than 500 ps.

.. list-table:: Bank port budgets, outside the bank
   :header-rows: 1

   * - ports
     - budget (ps)
     - top side at run top-6 (ps)
     - cause of the top side
   * - ``ready_count0``, ``ready_count1``
     - 650
     - 595 (``u_bank0``)
     - 270 um to the batch former's adder over all four banks
   * - ``wr_slot``
     - 600
     - 541 (``u_bank0``)
     - one register feeds the bank port and the reorder
   * - ``free_valid``, ``free_kind``, ``free_slot``
     - 550
     - 489 (``u_bank0``)
     - one register serves the frees of all four banks
   * - every other ``core_clk`` port
     - 500
     - at most 499
     -
   * - register ring
     - 45% of the ``ring_clk`` period
     -
     -

The bank is signed off against these budgets, so each group leaves the bank
the rest of the cycle less the setup uncertainty. Top-6 was timed on views of
a placed bank, so its figures are estimates until flat timing across both
routed levels with extracted parasitics confirms them.

Power grid and bumps
--------------------

The bank's grid runs M1 and M2 rails, M5 straps every 5.4 um and M6 strap
pairs every 10.8 um outside the top's bands, with its supply pins on M6. Over
the macro channel, where the macro pins' wires run south on M3, every other
M5 strap pair, counted from the west, keeps only every fourth of its M2 to M5
stacks, so that each channel rail still meets a stack within 5.4 um; the
rails within 12 um of the channel's north and south ends, where the write
and read ports' registers draw their current, keep all of theirs. The
top's grid runs M1 and M2 rails and M7 straps every 5.4 um, and M8 and M9
strap pairs of 2 um, the kit's widest, at the same 5.4 um pitch. It joins the
banks from M7 to their M6 pins and the table macros from M7 to their M4
bars. The top's VDD and VSS pins are its M9 straps. Routing ends at M7, so
M8 and M9 carry only supply.

The top is fed at a bump pattern of flip-chip pads of 16 um. Each rail has a
bump on every eighth of its M9 straps (43.2 um apart) and every 40 um
upward, and the two rails are staggered by four straps and 20 um, with VSS
rows from 10 um and VDD rows from 30 um, so that every point of the die is
within 30 um of a row of each rail. Every pad lies inside the die, which
leaves nine columns a rail. A pad covers three straps of its rail, and
sign-off feeds each of them at three points 6 um apart
(``flow/scripts/bumps.tcl`` writes them into the top's sign-off
configuration). The static drop is shared between the levels: at most 1% of
the supply inside a bank and 2% in the top's grid, so that their sum stays
within 3% per rail.

Run top-9 had M8 and M9 pairs of 1.6 um every 21.6 um, one feed strap a
pad and no VSS row below 34 um, and dropped 7.1% (VDD) and 10.3% (VSS) at
sign-off, the worst in the table row. In a static drop trial on top-9's
placement, with the cells' power spread by area (146 mW of top logic,
28.4 mW a bank and 0.8 mW a table macro) rather than by sign-off's
activity, the old grid and bumps read 12.2% and 17.3% and the present ones
1.94% and 1.76%. The trial reads about 1.7 times sign-off's figure on the
old grid, so the present grid is estimated at 1.1% and 1.0% until run
top-10's sign-off measures it.

Wire cuts
---------

The table of cuts at global route (each under 70% of its tracks) has not
been produced: the top has been placed but not globally routed yet. The
estimate of the plan stands: about 36 horizontal tracks per um of top area
on M4 and M6, and 5.2 per um of bank height in the top's third of M6 over
each bank. Each bank keeps 11 M6 bands of 3.6 um in every 10.8 um (33.6% of
its height) free for the top (run bank-2).

Read latency
------------

.. list-table:: Read latency per bank, testbench workload run, commit e8c5002
   :header-rows: 1

   * - bank
     - cycles (bound 8)
   * - ``u_bank0``
     - 6
   * - ``u_bank1``
     - 6
   * - ``u_bank2``
     - 7
   * - ``u_bank3``
     - 7

These come from the batch former's latency monitor, read over the register
ring by the testbench on RTL. Lane 1 runs one cycle behind lane 0, so the
banks of pair 1 read one cycle more than the plan's table gives.
