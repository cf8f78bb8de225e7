First synthesis and the sizing parameter
========================================

Run ``synthesis_1``, commit ``a74bd9d``: both levels synthesised at SS with LVT
first and SLVT allowed, registers kept by name, ``rfc_bank`` as a black box at
the top.

We counted cells at the first synthesis with ``CANDIDATES`` at its planned 4.

============  ===========  ==========  =========  ==========================
Level         Estimate     Cells       Registers  Note
============  ===========  ==========  =========  ==========================
rfc_bank      33,000       30,256      7,813      CANDIDATES 4
nordend_rfc   38,000       103,540     35,383     8-word drain queues
nordend_rfc   38,000       89,753      31,295     4-word drain queues
============  ===========  ==========  =========  ==========================

The encoder alone is 15,912 cells with 4 candidates and 4,444 with 1, so the
partition would be about 18,800 cells at 1, 22,600 at 2 and 26,400 at 3. Four
comes nearest 33,000, and we keep ``CANDIDATES = 4``.

The coding-error cost of each value, from ``scripts/coding_error.py`` on the
reference model (mean absolute pixel error):

==========  ================  ======================
Candidates  Gradient blocks   Uniform random blocks
==========  ================  ======================
1           3.443             65.98
2           3.254             62.25
3           3.152             59.93
4           3.082             59.28
==========  ================  ======================

The top is far over its estimate. The return path alone needs five register
stages of 2,560 bits between the partitions and the ports (cycles 7 to 11 of the
fetch pipeline), and the hub's first crossbar stage holds two halves per port,
so the fetch hub and band registers hold about 16,000 flops. The drain merge's
receive queues held 9,862 flops at 8 words a bank. The credit loop of a queue is
7 cycles and a bank drains at most half a word a cycle, so we cut them to 4
words (commit ``99d2a35``), which took the top from 103,540 to 89,753 cells.
The plan's estimate of 38,000 is not reachable with the specified pipeline, and
we record the top at about 90,000 cells instead. No logic was added or removed
to reach a count.
