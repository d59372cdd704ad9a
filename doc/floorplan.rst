Floorplan note
==============

This note gives the outlines of both levels and how they were derived, the
bank's port budgets, the wire cuts of the top and the read latency of each
bank. Figures name the run that gave them. The run table is in ``runs/``.

Bank outline
------------

The bank is a slicing floorplan of two blocks stacked vertically, the macro
row over the logic. By the shape functions of Floorplanning Algorithms:
Floorplan Sizing and Cluster Growth (section 3.5.1, Floorplan Sizing), the
macro row is a hard block whose shape function is a single point, and the
logic is a soft block whose area is fixed at any width. The bank's shape
function is therefore every width from the macro row's upward at one area.

.. list-table:: Bank sizing, run bank-2
   :header-rows: 1

   * - item
     - figure
   * - standard cells at first synthesis
     - 10,993 cells, 1,582 um2 after scan insertion
   * - area at 54%
     - 2,929 um2
   * - four 64x256 macros with 2 um halos
     - 6,979 um2
   * - macro row
     - 165.1 um: two ring pairs, each half facing a 16 um pin channel
   * - outline as built
     - 174.258 x 118.800 um
   * - starting utilisation as built
     - 11.8% of the core less macros and halos (target 54%)

The flow takes the bank's height from the top's 2:1 outline, and the top's
own cells at 48% of its free area ask for a top about 249 um tall. That
leaves a bank row 118.8 um tall, far more than the bank's cells need, so the
bank starts at 11.8% and misses the target of 54%. The 610 ports on the
east edge, on M4 at 0.185 um, also fill that height.

A bank at 54% is about 165 x 60 um (9,900 um2). Four of them and the top's
own cells at 48% (29,400 um2) make about 69,000 um2, a 2:1 outline of about
372 x 186 um. The bank rows then take 132 um of its height, and the top's
cells fill the central column and strips along the north and south edges,
which suits the quadrant ports under the south banks. The ports fit 60 um of
edge on M2 and M4 in turn. This arrangement has not been built yet.

Top outline
-----------

.. list-table:: Top sizing, run top-4
   :header-rows: 1

   * - item
     - figure
   * - top cells at first synthesis
     - 94,112 cells, 18,471 um2 with 16 table macros (run top-1)
   * - top cells after the area changes
     - 13,881 um2 of standard cells at floorplan
   * - free area at 48%
     - 28,919 um2
   * - outline as built
     - 496.260 x 248.130 um, free core 47.8%, utilisation 51.7% after
       placement
   * - arrangement
     - banks of 174.3 x 118.8 um, a 9.4 um row channel, a 126.7 um central
       column with the table in four stacks of four, a 20 um east column

Bank port budgets
-----------------

Every bank input and output on ``core_clk`` has 500 ps outside the bank,
counted from the mean clock arrival at the bank's registers, and every
register ring port 45% of the ``ring_clk`` period. The 500 ps is the plan's
first proposal: each hop between the top and a bank must fit one cycle, and
half of it is left to each side. It has not yet been checked by flat timing
across both levels with extracted parasitics, which needs routed databases
of both levels.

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
