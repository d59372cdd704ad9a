Bank at its target utilisation
==============================

Run bank-2 placed the bank at 11.8% of its free core, because its height
followed the top's 2:1 outline. These runs size the bank by its own cells at
54% and arrange the top around it. All are at the slow corner with 5% derate
and 30 ps setup uncertainty, on the RTL of a90b36d. The overflow figures come
from the congestion estimate at the end of the placement stage (a global route
of ten rerouting rounds that is not kept).

Single macro row
----------------

Run bank-3 kept the macro row of bank-2 (ring 0's halves facing one 16 um
channel, ring 1's another, the two pairs back to back) and cut the height to
what the cells need: 174.3 x 58.3 um at 53.9%, with the 610 ports on the east
edge on M4 and M2 in turn. Run bank-4 moved the ports to the south edge under
the logic on M3 (166.2 x 61.0 um, 54.2%)::

    bank-3  M2 7,920  M4 15,773  M6 5,537   total overflow 29,251
    bank-4  M2 6,501  M4 10,543  M6 5,887   total overflow 22,971

Both overflow on the horizontal layers. Every ray bit meets all four macros,
and in a single row the two channels stand 83 um apart, so each of the 256
write bits and 256 read bits crosses between them. Below the row only a 10 um
strip of logic is left, and over the macros only M6, a third of which is kept
for the top. Neither arrangement can be routed.

Two stacks facing one channel
-----------------------------

Run bank-5 stacks each ring's halves, half 0 over half 1, ring 0 mirrored in
the west column and ring 1 upright in the east, so that all 2,080 macro pins
face one 20 um channel. The write fan-out and the read select of each bit are
then local to the channel, and the channel opens south onto the logic and the
ports::

    outline: die 87.642 x 116.100 um, core 86.562 x 115.020 um, macro block 86.562 x 97.632 um
    outline: starting utilisation 53.9% of the core less macros and halos
    Total           846081        242953           28.72%             0 /  0 /  0

.. list-table:: Bank arrangements at 54%
   :header-rows: 1

   * - run
     - arrangement
     - outline (um)
     - overflow
     - WNS (ps)
   * - bank-2
     - single row, height from the top
     - 174.3 x 118.8 (11.8%)
     - 1 gcell
     - +228.2
   * - bank-3
     - single row, east ports
     - 174.3 x 58.3
     - 29,251
     - +184.5
   * - bank-4
     - single row, south ports
     - 166.2 x 61.0
     - 22,971
     - +98.9
   * - bank-5
     - two stacks, one channel
     - 87.6 x 116.1
     - 0
     - +204.7

The top around it
-----------------

A bank of 87.6 x 116.1 um with its ports on a short edge suits one row of
four banks along the top's north edge, each facing the logic strip below.
Run top-6 builds that: 401.8 x 200.9 um at 47.8% of the free area, plain
channels of 5.4 um between the banks, the table in one row of eight pairs on
the south edge east of the quadrant ports, and a lane column of 33.9 um east
of the banks beside the traversal ports. Its placement also moves the lane
handshake cone next to the ready ports and repairs setup
(``lane_paths.rst``)::

    timing at the slow corner:
    worst slack max -4.0
    tns max -12.0
    cells: 74694, 14752.3 um2, SLVT 5647 (7.6%)
    Total          7718230       1986849           25.74%             0 /  0 /  0

.. list-table:: Top placement before and after
   :header-rows: 1

   * - run
     - outline (um)
     - WNS (ps)
     - TNS (ps)
     - overflow
   * - top-4
     - 496.3 x 248.1
     - -560.1
     - -12,783
     - not run
   * - top-6
     - 401.8 x 200.9
     - -4.0
     - -12.0
     - 0

The worst endpoints of top-6 are the lane 0 ``landed`` bits and
``room_two_q`` at -4.0 to -1.4 ps, and ``trv1_ray_valid`` at -0.9 ps.
