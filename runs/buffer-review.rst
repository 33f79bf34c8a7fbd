=============
buffer-review
=============

A separate review of the victim-buffer changes of review rows PC-4 and PC-5
found four faults of function in the RTL and two statements that did not
hold (rows PC-8 to PC-13 of the ctx_cache design review). Each RTL fault was
mended at its cause and has a case in ``+test=tables`` that fails on the RTL
before the mend and passes after it. The runs are ``signoff run
signoff/ctx_cache.toml --only design,bench`` on a scratch copy with the RTL
of commit aee5616 and the new bench, and on the mended branch. Neither the
flow, coverage nor mutants were run.

Faults and mends
================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause and mend
     - case and result before the mend
   * - Returns whose dirty victims take their entries kept the buffer full
     - Nothing stopped returns while a fill waited, and a return with a
       dirty victim frees no entry. While an eviction read waits and no
       entry is free, the offered marked entry is written back again, and
       accesses to its ID stay held until its response frees it.
     - ``tables_busy_set``: ``BENCH FAIL lookup of an absent context not
       answered 661 cycles after its read, 16 active contexts in a set``.
       After the mend it is answered 418 cycles after its read.
   * - A WBINV of a marked entry neither wrote back nor invalidated
     - A WBINV that hit a buffer entry had no effect on it. It now marks the
       entry to be written back again after its response.
     - ``tables_wbinv_marked``: ``BENCH FAIL 0049c6 written 1 times after
       its WBINV``
   * - Steady access kept a marked entry from being offered
     - The offer went only to an unpinned entry. An entry whose response is
       in and that is marked or pinned is now offered, and port accesses to
       its ID are held while it is.
     - ``tables_steady_return``: ``BENCH FAIL STATUS shows 1 buffer entries
       in use, 0 expected``
   * - The poison limit left too few entries for the workload
     - Four entries sustain one dirty eviction every 51 cycles against the
       workload's 48. The limit is now ``DEPTH`` - 5.
     - ``tables_poisoned_full``: ``BENCH FAIL STATUS shows 8 buffer entries
       in use, 7 expected``

On the mended branch all twelve runs pass, with the figures unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - before
     - after
     - goal
   * - ``hit_latency_cycles``
     - 5
     - 5
     - at most 5
   * - ``access_rate_per_kcycle``
     - 1,000
     - 1,000
     - at least 1,000
   * - ``packet_rate_per_kcycle``
     - 363
     - 363
     - at least 333
   * - cycles of ``+test=tables``
     - 21,511
     - 27,770
     -

``+test=random`` passed with seeds 3 to 12 as well, and
``tests/unit/reset_assertion.py`` passed on the mended RTL.

Workload at the poison limit
============================

A scratch copy of the bench made poisoned entries after the warm-up of the
workload run and before its packet phase, at a host round trip of 200
cycles. The bench runs do not do this.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - poisoned victims
     - entries kept
     - packets per 1,000 cycles
   * - mended, limit ``DEPTH`` - 5
     - 7
     - 7
     - 361
   * - mended, limit ``DEPTH`` - 5
     - 12
     - 7
     - 361
   * - before, limit ``DEPTH`` - 4
     - 8
     - 8
     - 295

Protocol models
===============

Both models now send a marked entry that a WBINV hit out again as a
write-back. ``make model`` at three threads found no error, with the same
state counts as the models of commit aee5616 in every run, since no run
reaches a WBINV of a marked entry (four requests).

::

   model: messages passed, 2234256 states, 6284595 rules fired in 61s
   model: pipeline-traffic passed, 739535 states, 1189309 rules fired in 27s
   model: pipeline-flush passed, 1588898 states, 2698294 rules fired in 71s
   model: pipeline-errors passed, 911188 states, 1761406 rules fired in 37s
   real    4m7.719s

``make model-faults`` then took 4 min 50 s, and every variant stopped with
its expected error (state counts in the specification, section Protocol
model). The models do not write a marked entry back again while an eviction
read waits, nor hold accesses to an offered entry.

Not checked
===========

The RTL change was not synthesized, so neither its cell count nor its timing
was measured.
