==========
pool-trial
==========

``scripts/pool_trial.py 24 32``: the workload run of the testbench on a copy of
the frozen RTL in which ``POOL`` of ``miss_table`` is set to 24 and to 32
(16 entries with data space in both), built with Verilator.

The specification stated that short workload runs gave about 315 packets per
1,000 cycles with a pool of 24 entries and 338 to 346 with 32. No record of
those runs was kept, and they were made on an RTL before the timing rounds. On
the frozen RTL the pool size does not limit the workload:

::

   pool 24: packet_rate_per_kcycle 362, access_rate_per_kcycle 1000, BENCH PASS
   pool 32: packet_rate_per_kcycle 363, access_rate_per_kcycle 1000, BENCH PASS

.. list-table::
   :header-rows: 1

   * - pool entries
     - packets per 1,000 cycles, before (no record)
     - packets per 1,000 cycles, frozen RTL
   * - 24
     - about 315
     - 362
   * - 32
     - 338 to 346
     - 363

The specification now gives these two figures. The pool stays at 32 entries,
since the RTL is frozen. Only the workload's own settings were run (one packet
in eight missing, a host round trip of 200 cycles), so a burst of misses that
would fill 24 entries was not tried.
