=============
model-returns
=============

``make model`` and ``make model-faults`` after both models were brought to
the limit of poisoned victim-buffer entries and to the return of a context
merged after its write data left (review rows PC-4 and PC-5), with rumur
2025.02.02 from the Debian package, three threads per verifier and
``-O2 -mcx16``.

Cause and fix
=============

A write response to an entry marked by a late merge now leaves the entry
waiting to go back to the array, where it used to queue a second write-back.
The message model has a rule that moves such an entry back to its way,
dirty, with the way's dirty victim going to the buffer. The pipeline model has
an access of its own for it, picked ahead of the fill queue and one at a time
once no access in P1 to P3 pins the entry. It reads the set, holds it like a
fill and reserves no entry, takes its line from the entry at the pick, and
writes it at P3, where a dirty victim takes the entry that it leaves. A cancel
offers it again, and a two-bit tag error sends the entry to host memory. In
both models the walk of a flush starts only when no entry is marked or on its
way back, and a poisoned victim is dropped when one entry is already
poisoned.

The first ``make model-faults`` stopped at fault-flush-start with the flush's
other check, a dirty context when the flush ends: the update that the walk
passed now returns its context to the array instead of writing it to host
memory a second time. The variant now accepts either check of the flush's end.

::

   model: messages passed, 2234256 states, 6284595 rules fired in 58s
   model: pipeline-traffic passed, 760223 states, 1219277 rules fired in 27s
   model: pipeline-flush passed, 1632012 states, 2762790 rules fired in 70s
   model: pipeline-errors passed, 921216 states, 1779254 rules fired in 39s
   real    4m3.400s

   model: fault-flush-start found its counterexample: flush done with
   model: fault-replay-reopen found its counterexample: replay missed
   real    4m33.253s

.. list-table::
   :header-rows: 1

   * - run
     - states before
     - states after
     - time after
   * - messages
     - 2,255,030
     - 2,234,256
     - 58 s
   * - pipeline-traffic
     - 758,699
     - 760,223
     - 27 s
   * - pipeline-flush
     - 1,631,884
     - 1,632,012
     - 70 s
   * - pipeline-errors
     - 921,216
     - 921,216
     - 39 s
   * - make model, total
     - 3 min 39 s
     - 4 min 3 s
     -

The states before are those of run model-runs. Probe invariants run on
scratch copies showed that a return is reached in the message model and in
the traffic run of the pipeline model. A return with a dirty victim, a return
that meets a tag error and a poisoned victim beyond the limit are not reached
at these sizes. All eight variants of ``make model-faults`` stopped with their
expected errors. The machine was shared with other work during both runs, so
the times are not exact figures of the models.
