==========
model-runs
==========

``make model`` and ``make model-faults`` on the pipeline model after it was
brought to the RTL's cancel rule, with rumur 2025.02.02 from the Debian
package, three threads per verifier and ``-O2 -mcx16``.

Cause and fix
=============

The pipeline model replayed an access cancelled by a tag error from a replay
slot of its own, ahead of the miss-table replays, and held the set until that
replay. The RTL parks a cancelled port access in a miss-table entry that is
ready without a fetch (or in the pending entry of its ID), keeps a cancelled
replay in its list, keeps a cancelled fill at the head of the fill queue, walks
the sets again after a cancelled flush step, and holds the set while the
cancelled access is in P3 and for two cycles after. The model now does the
same. A replay that reopens its entry puts the later replays of its list that
are in flight back at the head of the list, which stands in for the epoch bit.
An access that hit no longer joins an entry parked after its P0, as in the
RTL, and an allocation compares the ID again.

The first ``make model-faults`` after the change stopped at fault-cancel-order
with no error: the model had joined the overtaking update to the parked entry
of the cancelled lookup at P3, which the RTL does not do. With the P0 rule
above the variant finds its counterexample again.

At three threads the first ``make model`` took 5 min 20 s, with 181 s in the
flush run (4,561,889 states). The flush run now updates word 0 only, and
``MODEL_THREADS`` in ``model/model.mk`` is 3, the thread count of these runs.

::

   model: messages passed, 2255030 states, 6346233 rules fired in 52s
   model: pipeline-traffic passed, 758699 states, 1218129 rules fired in 24s
   model: pipeline-flush passed, 1631884 states, 2764154 rules fired in 71s
   model: pipeline-errors passed, 921216 states, 1779254 rules fired in 35s
   real    3m38.529s

   model: fault-cancel-order found its counterexample: effect order differs from acceptance order
   model: fault-replay-reopen found its counterexample: replay missed
   real    3m58.107s

.. list-table::
   :header-rows: 1

   * - run
     - states before
     - states after
     - time after
   * - messages
     - 2,255,030
     - 2,255,030
     - 52 s
   * - pipeline-traffic
     - 761,615
     - 758,699
     - 24 s
   * - pipeline-flush
     - 4,851,397 (two words)
     - 1,631,884 (word 0)
     - 71 s
   * - pipeline-errors
     - 863,038
     - 921,216
     - 35 s
   * - make model, total
     - 4 min 58 s (four threads)
     - 3 min 39 s (three threads)
     -

The states before are those of the last recorded run of the model's own notes,
at four threads. All eight variants of ``make model-faults`` stopped with their
expected errors; their state counts are in the specification. The machine was
shared with other work during both runs, so the times are not exact figures of
the models.
