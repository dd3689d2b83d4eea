Run 03: bench and mutants on the sign-off command
=================================================

This run gave the sign-off command's lock, design, bench and mutant checks the RTL of commit 6617c76, with four cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  bench        18 of 18 items passed, 125 s
   FAIL  mutants      0 of 2 items passed, 1260 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   figures: bench_beat_rate_pct=101

All twelve bench runs pass, and the sustained workload gives a beat rate of 101 (102 in the local runner, which counts the same three counters on a build with another random seed for the bench's own choices). An earlier mutant run on commit 87a5380 could not start, because the rawdata run failed with no mutant on.

Diagnosis
---------

The fifteen survivors fall in a few groups. Four are in the converter lanes above lane 4 or in the text windows of the long slots, which the bench reaches only with short values. Three are in the record unit's handling of TestRequest and ResendRequest messages held across a switch and of the sixth bypass-table entry, which needs six sessions within fifteen advances. Five are in the delimiter's extra-pass and table logic. One, the ingress input register of ``tcp_first``, may have no effect at the ports, because a beat of another session, or one after ``tcp_last``, starts a segment anyway and a new segment of the same session is joined to the last.

Fix
---

The bench is being extended for each group within its twelve runs. Until it reaches 26 of 30 and 14 of 20, ``fse:mutants`` stands in ``signoff/pending``.
