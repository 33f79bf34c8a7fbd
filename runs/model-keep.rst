==========
model-keep
==========

Both protocol models were brought to the rule of row PC-16 of the ctx_cache
design review: a poisoned dirty victim that finds the limit of poisoned
entries stays in its way and answers every access with an error. Each set
gained a slot that holds only such a line, both models start with the limit
reached by poisoned entries of contexts outside the model, and both check that
a context whose dirty line became uncorrectable is never answered without an
error before its release. The switch ``FIX_POISON_KEEP`` restores the former
drop, in the variants fault-poison-keep and fault-message-poison-keep. The
variant fault-poison now starts with the limit clear, since without a release
the poisoned line would stay in its way and the flush would end.

``make model`` and ``make model-faults`` ran at three threads on the model
files of the commit that adds this record. Every run of ``make model``
reported no error, and every variant stopped with its expected error. The
figures are in the ctx_cache specification, section Protocol model. The
message model grew from 2,234,256 to 2,566,974 states and the errors run of
the pipeline model from 911,188 to 937,522, and the traffic and flush runs
kept their counts. ``make model`` took 6 min 5 s and ``make model-faults``
6 min 58 s with generation and compilation. Times varied by up to a fifth
between runs with the load of the machine.

A first run of ``make model`` took a half-edited pipeline model and its
errors run failed at the flush's end check, because a release after the step
had lifted the limit and the line left at its step was no longer exempt. The
check now exempts every poisoned line, and the later runs passed.
