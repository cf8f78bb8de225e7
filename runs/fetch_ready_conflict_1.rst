Fetch latency under bank conflicts
==================================

Runs ``conflict_latency_1`` (the bench's ``conflict_latency`` run on the RTL
at commit ``9616237``) and ``ready_timing_1`` (a timing experiment on
the ready logic that a fixed latency from the handshake would need).

The latency run timed every return from its grant, and the grant of a request
that waits for its bank comes after its handshake. Timed from the handshake,
two ports on one bank in one cycle return at 12 and 13 cycles, and eight ports
on one bank at 12 to 19:

::

   ports 0 and 1 on bank 3: returns at handshake + 12 13 (ports 0 to 1)
   eight ports on bank 0: returns at handshake + 12 13 14 15 16 17 18 19 (ports 0 to 7)
   conflict_latency: 57 returns of 66 handshakes missed handshake + 12, 8 port-bank pairs never missed

Cause. ``fetch_ready[p]`` comes from port p's request register and the bank
arbiters, so an empty register is ready whatever the other ports present. Two
requests for one bank are then both accepted, and one waits in its register.
A fixed 12 cycles from the handshake needs ``fetch_ready[p]`` low in the cycle
in which another port presents a request for the same bank, which makes it a
function of the other ports' ``fetch_valid`` and bank bits in that cycle.

The experiment
--------------

We wrote the smallest such ready (each port's bank decoded with its valid, an
OR per bank over the ports ahead under a registered priority, an AND-OR per port
over its eight banks), synthesized it alone at SS against the kit's cells and
timed it with OpenSTA under the fetch ports' constraints: 300 ps input and
output delay, 20 ps setup uncertainty, BUFx4 driving cell, 4 fF load, no wire.
The in-to-out budget is 673.4 - 300 - 300 - 20 = 53.4 ps.

=====================================  =====  ======  =========  =========
Ready logic                            Vt     Levels  In to out  Slack
                                                      (ps)       (ps)
=====================================  =====  ======  =========  =========
round-robin priority, synthesized      LVT    7       223.6      -170.2
round-robin priority, synthesized      SLVT   7       181.5      -128.1
per-bank priority, synthesized         SLVT   7       180.4      -127.0
fixed priority, hand-mapped, 4 gates   LVT    4       116.3      -62.9
fixed priority, hand-mapped, 4 gates   SLVT   4       95.2       -41.8
=====================================  =====  ======  =========  =========

The hand-mapped bound covers only the conflict term of the last port (XNOR2,
NAND4, NAND3, NOR2), without the register terms or the other ports' loads.

Wire. The bank bits of the ports' requests sit on the west edge between y = 208
and 351 um and the ``fetch_ready`` pins at y = 285 to 288 um, so the farthest
bank bits are 77 um from the ready logic. With the kit's layer RC and one
buffer, that wire adds 57 ps on M6 and 63 ps on M4 at SLVT.

Outcome
-------

The path misses by about 130 ps at SLVT with synthesized logic and by about
100 ps with the hand-mapped bound, both with the wire. It would fit only with
the two port delays together below about 410 ps. The ready therefore stays a
function of the request registers, and a request that waits for its bank
returns 13 to 19 cycles after its handshake. The specification's Conflicts
section states that, ``conflict_latency`` stays in the bench outside the
sign-off list, and ``make test`` judges it against its pending row
(``bench_conflict_latency``).

The experiment's module and scripts are not part of the design and are not
kept in the repository. Placement, routing, OCV and hold were not part of it.
