Bench runs on the final netlists of both levels
===============================================

Run ``gatesim_final_1`` put the bench's ``latency`` and ``workload`` runs on
the top's final netlist, with the partition's final netlist in all eight slots
and no RTL below the top. It was made with ``make -j 2 gatesim-final`` on the
working tree of commit ``cdfc36e`` with the new target. The netlists were left
in ``build/`` by older layouts, the top's by ``route_top_21`` (commit
``8f8b04b``) and the partition's by ``route_3`` (commit ``acd979a``).

================  ====================================================================
Netlist           SHA-256
================  ====================================================================
``nordend_rfc``   ``1a0849a1e57a1affe97b4dd92e5401a25133603c5c9f2b06c36f2f135f26a7af``
``rfc_bank``      ``158430e32e1f6b26a67a855794dee526dba413b161c8551faeffcfee4159cada``
================  ====================================================================

The simulator ran in four states from X, with the kit's cell models (their
specify blocks off, so without delays), the macro model and seed 1, at 4
threads a run and both runs at once. The kit's models include the clock gates.
The bench holds ``scan_en`` and ``scan_in`` low from time zero and never
drives them again, so every scan flop takes its functional input.

Results
-------

===============================  ==========  ============================
Figure                           Target      Final netlists
===============================  ==========  ============================
Fetch latency                    12 cycles   12 on all 64 port-bank pairs
Fetch words per 1000 cycles      8000        8000
Encoded blocks per 1000 cycles   4000        4000
===============================  ==========  ============================

From the logs::

  latency: 64 port-bank pairs returned at grant + 12
  RUN latency: 0 errors, 7903 cycles
  BENCH PASS

  FIGURE fetch_words_per_kcycle 8000
  FIGURE encoded_blocks_per_kcycle 4000
  FIGURE coding_error_per_block 5404
  memory image: 7680 blocks checked
  RUN workload: 0 errors, 18046 cycles
  BENCH PASS

The bench prints no latency for each pair. It expects every return exactly 12
cycles after its grant, fails a cycle with ``fetch_rvalid`` and nothing due,
and marks a pair once one of its returns has arrived on time. The summary line
with no errors therefore shows all 64 pairs at 12 cycles. A pair is also marked
when its data are wrong, so the target asks for BENCH PASS as well as the
figures.

Both runs took 11 to 13 s side by side (13.4 s for the whole call) and 8 to
11 s alone, with about 2.5 s of compilation and 1.0 GB of memory each. The
machine carried other jobs at a load average of 14 to 17. Earlier runs alone
on the same netlists took 5 and 6 s.

Bad inputs
----------

Each of these made the target fail.

* With ``fetch_rvalid[3]``'s output buffer tied low in a copy of the top's
  netlist, 56 of 64 pairs returned and the bench failed.
* With ``we_in`` of the partition's first macro tied low in a copy of its
  netlist, all 64 pairs were marked, but 384 errors (X pixels) failed the bench.
* Without the partition's netlist, the compile stopped on the missing
  ``rfc_bank``, so no RTL can stand in for it.
* A netlist path that does not exist failed before the simulator started.
* A 3 s time limit ended the run with exit 124 and no figures.

Not checked
-----------

* Timing. The runs are zero-delay and without SDF, and timing is left to the
  sign-off command and flat timing.
* The other nine bench runs and any seed but 1.
* The current layouts. These netlists come from ``route_3`` and
  ``route_top_21``, and the run must be repeated on the next final netlists.
