Integration notes
=================

The bank is hardened once and placed four times under the top. The sign-off
command judges each level on its own and times the top against the bank's
timing model. This note gives the hand-off views and the two checks of the
project that span the levels. Both checks read the folders that the sign-off
runs of the two levels write, so they run after those runs, and both fail
when an input is missing.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - bank
     - top
   * - layout
     - ``rqb_bank.gds``
     - ``rqb_top.gds``
   * - database
     - ``rqb_bank.odb``
     - ``rqb_top.odb``
   * - abstract, with the top's M6 bands open
     - ``rqb_bank.lef``
     -
   * - timing model, one session a corner, without driving cells, with a
       120 ps transition limit on every data input
     - ``rqb_bank_slow.lib``, ``rqb_bank_typical.lib``,
       ``rqb_bank_fast.lib``
     -
   * - netlist
     - ``rqb_bank.v``
     - ``rqb_top.v``
   * - parasitics
     - ``rqb_bank.spef``
     - ``rqb_top.spef``
   * - constraints of each mode and corner, with the clocks propagated
     - ``rqb_bank_<mode>_<corner>.sdc``
     - ``rqb_top_<mode>_<corner>.sdc``

The constraints count every port budget from the register nearest the mean
clock arrival, which they pick as they are read. ``make handoff-sdc`` reads
them as the level's sign-off does, one session a mode and corner (``func``
and ``shift``; ``SS``, ``TT`` and ``FF``) on the parasitics that sign-off
extracted, writes each file, and fails where a written reference register
differs from the one that sign-off named for that clock. In shift mode the
clock gates' test enables are held at 1, and sign-off times the registers
behind them; the session therefore leaves each test enable undecided before
the constraints are read, and the shift files carry a ``set_logic_dc`` on
each clock gate's test enable, so that another OpenSTA session times those
registers too.

The bank's port budgets are in the floorplan note. The timing model gives
each input's setup and hold as a single value, found at an ideal transition,
while the hold cells at the bank's inputs slow down steeply with the
transition they receive. The model therefore limits every data input to
120 ps, and a net of the parent that exceeds it must be repaired, or timed
flat. The top is fed at the
bump pattern given there, and its VDD and VSS pins are its M9 straps.

Flat timing
-----------

``make flat-timing`` links the top's final netlist with the bank's, so that
every copy (``u_bank0`` to ``u_bank3``) is timed through its own cells and
wires. The top's extracted parasitics are read once, and the bank's once
under each copy's instance path. The top's constraints are read in each mode
with the clocks propagated, and the ring macro inside the bank gets the
bank's 10% derate, which the top's constraints do not carry. Each mode is
timed at the slow and the fast corner, each in a session of its own, because
one session with both corners mixes their clock latencies.

In shift mode ``scan_mode`` holds every clock gate's test enable at 1, and
OpenSTA then passes no rising edge through the gate. Each session in that
mode leaves the gates' test enables undecided, so that the registers behind
them are timed on the clock through the open gate.

A session fails on negative setup or hold slack, on a missing file, on
parasitics of another design, on a bank copy that is not linked to the bank's
netlist, on any loaded net that the parasitics leave unannotated in whole
or in part, and on any endpoint that is neither timed for setup nor held
constant in the mode. It prints setup and hold WNS and TNS and the worst path across
each copy's boundary, and writes its reports to ``build/flat``.

Note that in the flat session the port budgets of the top's constraints count
from the mean clock arrival of all registers, the banks' included. The top's
own sign-off counts only the top's registers.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``FLAT_TOP_RUN``
     - ``build/signoff/rqb_top``
     - folder of the top's sign-off run
   * - ``FLAT_BANK_RUN``
     - ``build/signoff/rqb_bank``
     - folder of the bank's sign-off run
   * - ``FLAT_MODES``
     - ``func shift``
     - modes of the top's constraints
   * - ``FLAT_CORNERS``
     - ``SS FF``
     - corners, for libraries and parasitics
   * - ``FLAT_UNANNOTATED_MAX``
     - 0
     - loaded drivers allowed without parasitics
   * - ``FLAT_CLOCK_TREE``
     - 1
     - clocks propagated (0 before the tree)

IR drop across the levels
-------------------------

The static drops of the bank and the top add along each rail. The 3% per
rail of the specification is shared out as 1% in the bank and 2% in the top,
which are the levels' own sign-off limits. ``make ir-shared`` reads the drop
of each rail from both levels' sign-off reports and fails when a rail's sum
exceeds 3%, when a report or its drop figure is missing, or when the two
levels name different rails.
