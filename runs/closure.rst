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
about 480 ps of skew. The clock enters on the north edge over the lane
column, and the tree builder balanced neither the bank pins to the
registers nor the registers among themselves. The next run needs the tree
built from a root in the logic strip and the bank pins balanced by their
models' insertion delay.

The route stage's global route with the bank's layer adjustments at 0.25 on
every layer was still rerouting overflow after 25 of 50 rounds and was
stopped. With 0.15 on M2, M4 and M6 and 0.1 on M3, M5 and M7 it finished
without overflow::

    Total          6426530       2192003           34.11%             0 /  0 /  0

Its setup repair on global-route parasitics was still running at -85 ps
with 4,264 endpoints when this record was written. The top has no routed
database, GDS or sign-off run yet.
