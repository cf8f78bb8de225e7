Full sign-off run on the routed partition
=========================================

Run ``bank_full_1``: the sign-off command in full on ``rfc_bank``, on a saved
copy of the layout of ``route_1`` (commit ``e12324b``) with the configuration of
commit ``454eaca``, 41 minutes at ``-j 6``::

  SIGNOFF FAIL rfc_bank (not signed off): 25 passed; failed: crossings, record;
  open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Passed, among others:

==============  =============================================================
Check           Report line
==============  =============================================================
gatesim         every run passes on the synthesised and the final netlist, from
                three random starts and from all ones (22 of 22 items)
equiv, rtl      the final netlist proved equal to the synthesised one and to
                the RTL
slack           36 of 36 items; setup +15.4 ps at SS, hold +6.3 ps at FF
drc             0 markers beyond the stock blocks' (20,980 stock markers)
lvs             0 opens, shorts, port or well faults
power           34.72 mW on the workload at TT, 28.50 mW of it in the macros
ir              VDD 0.568 %, VSS 0.476 % (at most 1.0 %)
coverage        lines 100 %, branches 98.9 %
mutants         28 of 30 and 16 of 20
==============  =============================================================

The SRAM figures (the macros' power, and every path through a macro) rest on
the macro's typical-only view and its 3 mW estimate, so they are estimates.

Because the partition is tested where it stands, ``gatesim`` ran the top's
bench with the partition's final netlist in every copy, so the ``latency`` run
shows the 12-cycle fetch latency of all 64 port-bank pairs on that netlist.

Failed or open:

* ``crossings``: the configuration listed no crossing yet. The entries were
  added in commit ``70a400c`` and the check then passed on the same layout
  (7 of 7 items).
* ``electrical``: ``port_buffers`` on 15 ring input ports, open in the pending
  list. Commit ``ff24c0f`` puts a buffer on every partition port.
* ``record``: ``runs/signoff.csv`` has no row yet; it is written by a run with
  ``--record`` on the layout that is finally signed off.
