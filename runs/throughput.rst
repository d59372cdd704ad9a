Sustained throughput of the first full RTL
==========================================

The first complete RTL passed every testbench run, but the workload run
printed ``FIGURE rays_per_kcycle 1869`` against the goal of 2,000 (commit
a28c790 with the testbench of 7623814). Monitors added to a scratch copy of
the testbench showed where the lanes lost cycles.

.. list-table::
   :header-rows: 1

   * - cause
     - measured in the 8,000-cycle workload window
   * - pair imbalance: a fixed 16-ray share per pair with whole-pair reads
       left an odd read pointer that repeated in every later batch
     - 116 and 141 one-ray reads at the share limit, 113 and 86 decisions in
       which a pair read nothing
   * - pads from the 32-cycle timeout under back-pressure
     - 98 pads (1.3% of the pairs read), each read as one ray
   * - early pads at full load
     - none: the pad request was never raised in the window
   * - result ready low (rule counted every pending result against every
       queue)
     - 256 of 14,288 cycles
   * - the testbench's traversal model offered one result per lane and
       cycle on a random lane
     - results held just under two a cycle even for a perfect design

Fixes, in commits 9af6c57 (batch former and crossbar), 8ab5e9f (reorder) and
af9194f (testbench traversal model): each decision reads pair 0 then pair 1
and may end a batch after either, read sizes follow parity, one pad is asked
for when a kind's one-ray pairs are odd, an early pad request pads one open
pair a cycle, ``PAD_TIMEOUT`` defaults to 512, a kind passed over for three
batches goes next, and the result ready counts a result against its own
queue once its destination is known.

.. list-table::
   :header-rows: 1

   * - run
     - a28c790
     - 9af6c57
     - 8ab5e9f
     - af9194f
   * - workload rays_per_kcycle
     - 1869
     - 1954
     - 1976
     - 1999
   * - alternating
     - 1897
     - 1926
     - 1995
     - 1995
   * - sync_warps
     - 1835
     - 1947
     - 1931
     - 1931
   * - one_bank worst shadow wait (cycles)
     - 1632
     - 111
     - 111
     - 111
   * - read latency, worst bank
     - 7
     - 7
     - 7
     - 7

The goal of 2,000 is still missed by one ray in the workload (1,999, limited
by queries taken), and sync_warps stays at 1,931 because four warps of one
kind at a time leave each ring only 25 to 33 readable rays on average.
