Full sign-off runs on the closed layouts
========================================

Runs ``bank_full_3``, ``bank_release_1`` and ``top_full_4``: the sign-off
command in full on both levels, on the layouts of ``route_3`` and
``route_top_28``.

``bank_full_3`` ran with ``--record`` at ``-j 6`` on the partition's GDS as
written without time stamps (commit ``cdfc36e``); its layout is ``route_3``'s,
byte for byte, and the top reads exactly these files. It took 48 min 44 s::

  SIGNOFF PASS rfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

Every figure it recorded equals ``bank_full_2``'s: setup +7.3 ps, hold
+1.4 ps, 34.5 mW, 6,469 um2 of cells. ``bank_release_1`` ran the same checks
with the release bars (``--release``) at ``-j 6`` while the top's run went on,
and passed as well (29 checks, ``record`` among them).

``top_full_4`` ran with ``--record`` at ``-j 8`` on ``route_top_28`` (commit
``f207e01``; the commits after it until the run ended change documents,
records and the ``make signoff`` target only).

It took 2 h 22 min, beside CI's rehearsal and ``bank_release_1``::

  SIGNOFF FAIL nordend_rfc (not signed off): 27 passed; failed: drc, levels;
  not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, design, structure, placement, bench, coverage, crossings,
equiv, grid, rtl, macros, parasitics, electrical, slack, corners, gatesim, lvs,
power, ir, routing, mutants, clocks, sdc, constrained, exceptions and goals.
Port-register skew is 15.2 ps at SS against 33.7 ps (0 of 5,409 port
registers over), clock skew 25.0 ps. The drop at the bumps is 1.67 % on VDD
and 1.46 % on VSS. Power on the workload at TT is 380.1 mW, 276.0 mW of it
the eight partitions' own runs (estimates: the SRAMs' typical-only view and
3 mW a macro).

Failed:

* ``drc``: 24 markers of V4 spacing (33 nm), all at the partitions' pin
  edges. At (150.40, 206.77) um, the first, ``u_bank2``'s pin net
  ``wb_in_pixels[33]`` has its own V4 cut at partition (54.492, 204.588) um,
  and the top's V4 stands beside it. The rewritten abstract leaves each pin's
  own cuts out of its port and out of the obstructions, so the top's router
  could not see them. The fix is to give those cuts to the abstract as
  obstructions on their cut layers, and route the top again.
* ``levels``: ``bank_full_3`` judged the RTL before the AXI write slices
  changed, and the command holds the partition's run to the RTL that the top's
  bench uses around it (``rtl/rfc_axi_slice.sv`` changed since). The
  partition's layout and files are unchanged, and ``bank_release_1``, on the
  current RTL, passed; the partition's own run must be made again into its
  usual folder before the top's next run.

Timing in ps, worst of each mode and corner:

=======  ======  ========  ========
Mode     Corner  Setup     Hold
=======  ======  ========  ========
func     SS      +2.59     +19.71
func     TT      +64.30    +12.45
func     FF      +94.47    +7.46
shift    SS      +2836.98  +19.71
shift    TT      +3048.80  +12.45
shift    FF      +3165.66  +7.46
=======  ======  ========  ========

The flow's final report of ``route_top_28``, which now times the layout as the
command does, read the same +2.59 ps and +7.46 ps.

Before and after, against ``top_full_3`` (``route_top_21``):

============================  ==============================  ====================
Item                          top_full_3                      top_full_4
============================  ==============================  ====================
Setup at SS                   -33.1 ps, 69 endpoints          +2.6 ps
Hold at FF                    +5.6 ps                         +7.5 ps
Slew over 320 ps              13 pins                         none
Ports without a buffer        2                               none
Port-register skew            37.6 ps against 33.7 ps         within
Router markers                34                              0
LVS                           5 shorts                        clean
DRC beyond the stock blocks'  4 markers                       24 markers (V4 at the pin edges)
levels                        failed (GDS time stamps)        failed (RTL changed since)
============================  ==============================  ====================

Not checked by these runs: the top's release bars, and ``make signoff`` from a
clean clone in one piece. CI's clean clone of commit ``f207e01`` rebuilt both
levels' DEF, GDS, SPEF, netlists and views byte for byte.
