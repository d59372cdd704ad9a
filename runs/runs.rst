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

Records: ``lane_paths.rst`` (top-2 and the lane logic), ``throughput.rst``
(the bench's throughput figure and its causes).
