=========
model-set
=========

Both protocol models were brought to the rule of commit b9b6d68 for a fill or
return whose victim is a poisoned dirty line that stays in its way at the
limit. The former rule cancelled such a fill and counted on its next pick to
name another way, so with four such lines in a set the head of the fill queue
never retired and fills, returns and the flush waited for POISON_RELEASE. Now
the fill completes without installing, and its line takes the buffer entry
that the fill reserved as an ordinary unpoisoned entry, from which its waiting
requests are answered. Such a return is written back again from its entry.

The models had given each set one way and a slot for a line that stays, into
which a fill or return moved that line and then took the way. The slot is
gone. A line that stays now remains in the one way of its set, which stands
for a set whose four ways all hold such lines, so every fill or return into
that set meets it. The step that made the pipeline model's walk run again for
the slot went with it. Both models start with the limit reached, as before.
Because a release would free the set in both the former and the new rule, the
rule of an uncorrectable data codeword on a dirty line now also chooses
whether software will release later or never, and the liveness check covers
both. The switch ``FIX_KEPT_SET`` restores the cancel, in the new variants
fault-kept-set (pipeline model, errors size) and fault-message-kept-set.

Copies of the models with a failing assertion in each new branch, built
beside the runs and not kept, stopped at that branch within 100,000 states.
The errors run of the pipeline model and the message model therefore reach a
fill over a kept line, a return written back again over it, a flush that ends
with it when no release follows, and its eviction to the buffer after a
release (by a flush step in the pipeline model and a WBINV in the message
model). The same check showed that the errors run reaches a flush step that
waits for a full buffer, so the ctx_cache specification, section Protocol
model, no longer says that the runs do not reach one.

Results
-------

``make model`` and ``make model-faults`` ran at three threads on the model
files of the commit that adds this record, with at least 33 GB of memory
available. ``make model`` took 4 min 31 s and ``make model-faults`` 5 min
29 s, with generation and compilation. The traffic and flush runs have no data
error and kept their state counts, and their shorter times against run
model-keep come from the load of the machine alone.

.. list-table::
   :header-rows: 1

   * - run
     - states, model-keep
     - states, model-set
     - rules fired, model-set
     - time, model-keep
     - time, model-set
   * - messages
     - 2,566,974
     - 2,923,318
     - 8,161,232
     - 87 s
     - 80 s
   * - pipeline-traffic
     - 739,535
     - 739,535
     - 1,189,309
     - 35 s
     - 26 s
   * - pipeline-flush
     - 1,588,898
     - 1,588,898
     - 2,698,294
     - 104 s
     - 73 s
   * - pipeline-errors
     - 937,522
     - 973,396
     - 1,890,106
     - 49 s
     - 43 s

Measured with ``/usr/bin/time -v``, the verifier of the message model peaked
at 196,436 kB resident and that of pipeline-errors at 95,696 kB. The largest
process of ``make model`` peaked at 221,892 kB.

Every variant of ``make model-faults`` stopped with its expected error. The
new ones report::

   liveness property "every request answered and the flush ended" violated:
   948230 states, 1839106 rules fired in 39s.          (fault-kept-set)

   deadlock
   12049 states, 22162 rules fired in 0s.              (fault-message-kept-set)

In the pipeline trace an update of context 1 misses and leaves context 1
dirty in set 0, an update of context 0 misses, its read data arrive, and a
codeword of context 1's line becomes uncorrectable with no release to follow.
The fill of context 0 is cancelled on every pick. In the message trace context
0 is dirty, a lookup of context 1 waits for its fill, a flush is asked, and
context 0's line becomes uncorrectable. The fill waits for another way and the
flush for the miss table, and no rule is enabled. The other variants found the
same errors as in run model-keep, with the state counts given in the ctx_cache
specification, section Protocol model.

Not checked
-----------

With one way per set, a fill into a set in which another way can take it, the
advance of the replacement counter past a kept way, and the counters
CORRECTED_COUNT, UNCORRECTED_COUNT and POISON_COUNT are not in the models. The
models do not tell HIT from MISS, so the MISS status of a request answered
from a fill's buffer entry is left to the testbench cases
``tables_poisoned_set_fill`` and ``tables_poisoned_set_return``, which were
not run here.
