Writeback credit loop
=====================

Runs ``partner_late_1`` (the bench's ``partner_late`` run at commit
``9616237``, before the change) and ``partner_late_2`` (at ``5ee76e3``, after
it), and a count of the fill, drain and writeback credit loops against the RTL
with a monitor bound into the bench.

Four ports on banks 0 to 3 send the even blocks of L words and then their
partners L cycles later, one block a cycle each. The specification sizes the 24
writeback credits of a bank for a 13-cycle loop, so partners up to 11 cycles
late should keep 4 blocks a cycle:

====  ==========================  ==========================
L     Before (blocks / beats per  After (blocks / beats per
      1000 cycles)                1000 cycles)
====  ==========================  ==========================
4     4000 / 1000                 4000 / 1000
10    3808 / 952                  4000 / 1000
11    3668 / 918                  4000 / 1000
====  ==========================  ==========================

Cause. A block that reached the packer passed four registers before its
credits left the partition: the match compare, the paired flag of the waiting
half, the output stage and ``wb_credit``. The specification counts two (packer
entry and partition output register), so the loop was 15 cycles and 24 credits
covered partners up to 9 cycles late. The monitor measured 15 cycles on every
word.

Fix. A leader launches in the cycle in which its pairing is picked, taking its
partner's index from the match register, and ``wb_credit`` is loaded from the
launch. The follower's entry is freed a cycle later, at least 10 cycles before
a block sent on the returned credit can reach the packer. The loop is 13
cycles.

The other loops, counted the same way:

===========  ======  ===============  ===========================================
Loop         Cycles  Specification    Result
===========  ======  ===============  ===========================================
Fill         8       about 10         Shorter than stated. The returned credit
                                      reaches the next ready without waiting for
                                      the counter. Text corrected.
Drain        7       7                As stated. 4 credits over 7 cycles give
                                      0.57 words a cycle against the 0.5 needed.
Writeback    15, 13  13               Mended as above.
===========  ======  ===============  ===========================================

With the change, ``make test`` passes its 12 runs. The sign-off runs and the
layouts on the changed partition are recorded in the runs table.

Found on the way and not changed: four ports on banks 0, 2, 4 and 6, distinct
banks whose partner banks get no words, drained 240 blocks per 1000 cycles,
because the drain merge holds each word at its head ``FLUSH_TIMEOUT`` cycles for
a partner that never comes. The bench has no run of that pattern, and the
README lists it as a weakness.
