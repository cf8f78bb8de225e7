Bench run time
==============

Runs ``bench_time_1`` (a profile of the 11 bench runs at commit ``a932408``),
``top_bench_2`` to ``top_bench_4`` (the sign-off command's bench check on the
changed bench), ``top_mutants_2`` and ``bank_mutants_2``.

At ``a932408`` the sign-off command's bench check took 87 s: 17 s for Verilator
to convert the bench, about 50 s to compile it at -O1 and about 12 s for the 11
runs, four at a time. Only the runs count against the 40 s limit, and they added
up to 41.4 s with the machine's load average at 5 to 7.

Where the time goes
-------------------

Every run simulates 6.0 to 6.9 us per second of wall time (about 9,400 ``clk``
cycles), whether the ports carry traffic or not. The time follows the number of
simulated cycles, and most of those wait on the register ring:

==========  =======  =======  ===========  ========  ======  ======  ======
Run         Cycles   Ring     Cycles       Cycles    Before  After   After
                     packets  with a       with      (s)     (s)     (s)
                              packet on    traffic
                              the ring
==========  =======  =======  ===========  ========  ======  ======  ======
workload     18,046       37       17,814     2,014    1.91    1.94    1.90
latency       7,719       13        6,261     1,186    0.92    0.77    0.71
conflicts    10,188       18        8,666     1,316    1.06    1.09    0.90
band         22,515       44       21,277     5,344    2.46    2.20    2.35
writeback    22,954       38       18,325     7,816    2.39    2.27    2.46
axi          14,069       19        9,154     5,170    1.52    1.46    1.36
ring         99,316      207       99,192     4,095   10.93   10.32    9.31
reset_core   45,411      123       32,682     1,384    4.65    4.52    4.66
reset_ring   58,722      153       49,718    13,100    6.72    6.37    5.28
reset_both   35,007       98       21,087     1,911    3.83    3.40    3.19
packer       57,624      101       48,625     8,488    6.12    5.77    5.55
All         391,571      851      332,801    51,824   41.43   38.40   36.82
==========  =======  =======  ===========  ========  ======  ======  ======

The seconds are the sign-off command's run times: before at ``a932408``, after
on the changed bench in ``top_bench_2`` and ``top_bench_3``, with load averages
of 5 to 8 on the machine. ``top_bench_4`` ran beside the partition's mutant
check (4 threads), at load averages of 5 to 11, and took 36.5 s.
Traffic counts cycles in which a fetch or writeback port has work planned or a
request, block or AXI write is outstanding.

A packet passes nine store-and-forward nodes and takes about 81 ``ring_clk``
cycles, 481 ``clk`` cycles, and the specification allows one packet on the ring
at a time. The 851 packets keep the ring busy for 85 % of all cycles. Of them,
372 are exact register checks, 154 register writes, 29 counter reads bounded
under traffic, 58 band status polls and 238 the ring and reset runs' own
packets. Cycles with neither a packet nor traffic add up to 34,000 (9 %), most
of them in the reset sweeps.

Per ``clk`` cycle the simulation executes about 205,000 instructions (callgrind
on the latency run, in the sign-off command's build), in 2.46 simulator time
steps. The design's model takes almost all of it. The trigger terms of its 368
gated clocks are evaluated about ten times per cycle (15 %), the clock gates'
latches in every scheduling pass (14 %), and the partitions' and the top's
clocked logic most of the rest. A bench cut down to clocks and reset runs the
same design at 143,000 instructions per cycle, against 170,000 for the ring run
(both in our own build), so the bench's models and checks cost about 16 %.
Its largest single item was the ring host, which looked for the reply 10 ps
after every rising ``ring_clk`` edge and so added a time step to each ring cycle
of a packet.

The run time is therefore set by the ring traffic at 250 MHz, each register
access costing 481 cycles of the whole model, and not by the bench's own work.

Changes
-------

- The ring host's transfer waits for the output monitor's verdict on the reply
  (received, lost to a reset, or timed out) instead of waking in every ring
  cycle. It still takes the verdict 10 ps after the rising edge, so every later
  packet and port action falls in the same cycle as before.
- The port drivers leave an idle port alone, because its request and data are
  already zero.
- The cycle monitor compares all eight fetch returns with zero at once, and
  port by port only when a return is due or that comparison fails.

All 11 runs print the same lines as before in Verilator, cycle counts and the
reset sweeps' outcomes included, and so do they in the four-state simulator.
The ring run takes 6 % fewer simulator time steps (247,414 against 232,210) and
2.8 % fewer instructions, the latency run 2.9 % fewer. ``make test`` passes 11
of 11 runs.

The mutant checks on the changed bench (``-j 4``) catch the same mutants as
before and leave the same survivors:

=========  ============  =============  ==============================  ======
Level      All modules   Control logic  Survivors                       Time
=========  ============  =============  ==============================  ======
top        29 of 30      16 of 20       19, 91, 97, 100, 104            1383 s
partition  28 of 30      16 of 20       8, 28, 90, 93, 95, 108          696 s
=========  ============  =============  ==============================  ======

What was not reached
--------------------

The bench's runs stay at 36.5 to 38.4 s at the load seen here, not under 30 s. A
bench with no cost of its own that also overlapped every traffic cycle with a
packet would still need 0.85 x 0.84 of today's time, 26 to 30 s at the same
load, because the cycles with a packet on the ring remain. Going further needs
one of these, which change what the bench does:

- a faster ``ring_clk`` in the runs that use the ring only to reach registers.
  The writeback run's drain control cases and the band run's pending advance
  are timed against a packet's length, so these would need new timing.
- fewer exact register reads. Each costs about 481 cycles, and the 372 of them
  are 46 % of all cycles. The largest sets are the counters of all eight banks
  in the packer, reset_core and reset_both runs.

No load generator is installed on the machine, so the loaded figures are those
of the machine's own jobs at the time, with the load average noted.
