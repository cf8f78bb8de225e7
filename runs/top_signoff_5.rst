Both levels signed off
======================

Runs ``bank_full_4``, ``bank_release_2``, ``top_full_5`` and
``top_release_1``: the sign-off command in full on both levels, on the layouts of ``route_3`` and
``route_top_32``.

``bank_full_4`` ran with ``--record`` at ``-j 6`` into the partition's usual
folder, on the current RTL (commit ``424b351``, with the abstract generator's
change of ``e9371fd`` not yet committed, which the partition's run does not
read). It took 38 min::

  SIGNOFF PASS rfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

It wrote the same figures as ``bank_full_3``: setup +7.3 ps, hold +1.4 ps,
34.5 mW, 6,469 um2 of cells. ``bank_release_2`` then ran with the release bars
(``--release``) at ``-j 6`` into its own folder (commit ``e9371fd``, 38 min)
and passed 29 checks, ``record`` among them: its figures equal the record.

``top_full_5`` ran with ``--record`` at ``-j 10`` on ``route_top_32`` (commit
``3e231c3``; the commits after it until the run ended change records,
documents and a comment of the detailed-route script only). It took 2 h 0 min,
beside the own checks of ``flat_5``, run ``handoff_2`` and CI's rehearsal::

  SIGNOFF PASS nordend_rfc: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

Passed: lock, size, design, structure, placement, bench, coverage, crossings,
equiv, grid, rtl, macros, gatesim, parasitics, electrical, slack, corners,
lvs, power, ir, mutants, routing, drc, exceptions, clocks, constrained, sdc,
levels and goals. The command's notes that bear on what these passes mean:

* ``drc``: the deck ran on 430 of the die's 2,146 windows, and 391,894 markers
  in 14 rules that the stock blocks break too are not judged; no other marker.
* ``lvs``: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins with no device extracted, and the partitions were traced to
  their pins and not inside (their own run judged them).
* ``slack``: the partitions are timed by their Liberty views, not flat; flat
  timing (``flat_5``) covers the paths through them.
* ``power``: activity from a run without cell delays (no glitch power); each
  partition counts with the 34.5 mW of its own run.

Figures: port-register skew 15.0 ps at SS against 33.7 ps (0 of 5,409 port
registers over), clock skew 24.5 ps, clock slew 23.9 ps at most. The drop at
the bumps is 1.66 % on VDD and 1.46 % on VSS. Power on the workload at TT is
380.0 mW, 276.0 mW of it the eight partitions' own runs (estimates: the SRAMs'
typical-only view and 3 mW a macro). Slew reaches 276.9 ps against 320 ps, and
no port meets logic without a buffer.

Timing in ps, worst of each mode and corner:

=======  ======  ========  ========
Mode     Corner  Setup     Hold
=======  ======  ========  ========
func     SS      +7.29     +17.97
func     TT      +64.23    +12.41
func     FF      +94.29    +7.39
shift    SS      +2838.79  +17.97
shift    TT      +3050.16  +12.41
shift    FF      +3166.59  +7.39
=======  ======  ========  ========

The flow's final reports of ``route_top_32`` read the same +7.29 ps and
+7.39 ps.

Before and after, against ``top_full_4`` (``route_top_28``):

============================  ==============================  ====================
Item                          top_full_4                      top_full_5
============================  ==============================  ====================
Setup at SS                   +2.6 ps                         +7.3 ps
Hold at FF                    +7.5 ps                         +7.4 ps
DRC beyond the stock blocks'  24 markers (V4 at pin edges)    none
levels                        failed (RTL changed since)      passed
Port-register skew            15.2 ps                         15.0 ps
Drop at the bumps, VDD        1.67 %                          1.66 %
============================  ==============================  ====================

CI's rehearsal on a clean clone of commit ``3e231c3`` passed in 51 min beside
the top's run, and its build equalled the working build byte for byte: both
levels' final DEF and GDS, the partition's views and rewritten abstract, the
top's final netlist and extraction, and both synthesised netlists.

``top_release_1`` then ran the top with the release bars (``--release``) at
``-j 14`` into its own folder (commit ``c4ef878``, with the record of
``top_full_5``; the commits after it until the run ended change documents, a
comment of the flow and a new make target only). It took 1 h 58 min::

  SIGNOFF PASS nordend_rfc: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults

``record`` passed among the 30: every figure equals the record. The release
bars therefore pass at both levels on these layouts.

Not checked by these runs: ``make signoff`` from a clean clone in one piece, so
release 1.0 is not cut.
