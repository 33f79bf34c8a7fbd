===========
model-drain
===========

``make model`` and ``make model-faults`` on the pipeline model after it was
brought to the drained miss entry of rule 9 of the specification (review row
PC-6), with rumur 2025.02.02 from the Debian package, three threads per
verifier and ``-O2 -mcx16``. The message model is unchanged.

Cause and fix
=============

The pipeline model let every access to an ID with a pending miss entry join
that entry, up to the entry's release, as the RTL did. The RTL now drains an
entry once every request on its list has been picked for replay. Later
accesses match it neither at the pick nor in the second compare of P3, and a
port access waits while an access to its ID that joined an entry is in P1 to
P3. The model now does the same. The pick, the compare at P3 and the parking
of a cancelled access skip a drained entry, except for an access that matched
it at its own pick.

The first run of pipeline-errors after the change stopped with an error.
Two lookups of context 1 were picked back to back, and the first missed and
allocated an entry. A two-bit tag error in set 0 came between their reads, so
the second, which had no match at its pick, was answered with the error at its
P3, ahead of the first::

   Assertion failed: ... effect order differs from acceptance order
   229730 states, 420394 rules fired in 1s

The model had joined every access to a pending entry at P3, matched at its
pick or not, and the change had narrowed that to the accesses that matched.
The broad join is kept for entries that are not drained, as before the
change, and the run then reports no error. In the RTL an access that did not
match at its pick answers an uncorrectable tag without a look at the miss
table, before and after this change, so the case belongs to the tag-error
rules and is not changed here.

The first ``make model-faults`` run after that stopped fault-cancel-order
with "replay had to wait again" in place of its expected error. The model
judged drained entries at P3 after the pick of the same edge had taken the
last replay, so a cancelled lookup that the RTL appends to the list behind
that replay took a second entry for its ID. The compares in P3 now see the
entries as they were before the pick, as the RTL's registers do, and the
variant finds its counterexample again.

::

   model: messages passed, 2255030 states, 6346233 rules fired in 59s
   model: pipeline-traffic passed, 738011 states, 1188161 rules fired in 25s
   model: pipeline-flush passed, 1588770 states, 2699658 rules fired in 68s
   model: pipeline-errors passed, 911188 states, 1761406 rules fired in 36s
   real    3m53.758s

   model: fault-line-store found its counterexample: response data is not the latest update
   model: fault-flush-start found its counterexample: flush done without every update in host memory
   model: fault-reservations found its counterexample: update data has no waiting-pool entry
   model: fault-poison found its counterexample: liveness property every request answered and the flush ended violated
   model: fault-tag-double found its counterexample: liveness property every request answered and the flush ended violated
   model: fault-tag-write found its counterexample: array read and tag correction on one edge
   model: fault-cancel-order found its counterexample: effect order differs from acceptance order
   model: fault-replay-reopen found its counterexample: replay missed
   real    3m51.782s

.. list-table::
   :header-rows: 1

   * - run
     - states before (run model-runs)
     - states after
     - time after
   * - messages
     - 2,255,030
     - 2,255,030
     - 59 s
   * - pipeline-traffic
     - 758,699
     - 738,011
     - 25 s
   * - pipeline-flush
     - 1,631,884
     - 1,588,770
     - 68 s
   * - pipeline-errors
     - 921,216
     - 911,188
     - 36 s
   * - make model, total
     - 3 min 39 s
     - 3 min 54 s
     -

The state counts of the variants are in the specification. The runs do not
reach the case that the hold of port accesses covers, which needs more
requests than their sizes, and no variant switches the drained rule or the
hold off, since the fault of row PC-6 is one of rate under endless traffic.
The machine was shared with other work, so the times are not exact figures of
the models.
