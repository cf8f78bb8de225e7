Partition signed off
====================

Run ``bank_full_2``: the sign-off command in full on ``rfc_bank`` with
``--record``, on the partition's layout of commit ``acd979a`` (the flow files
it used were committed unchanged in ``ab36e84`` and ``0ab6912``), 41 minutes at
``-j 6``::

  SIGNOFF PASS rfc_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

The run wrote the partition's row of ``runs/signoff.csv``, against which later
runs compare.

==============  =============================================================
Check           Report line
==============  =============================================================
slack           36 of 36 items; setup +7.3 ps at SS, hold +1.4 ps at FF
clocks          16 of 16 items; latency 222 ps at SS, skew 35.7 ps, port
                skew 18.8 ps, clock slew 25.2 ps
electrical      13 of 13 items, a buffer at every port
crossings       7 of 7 items
gatesim         22 of 22 items, the top's bench with the partition's netlists
                in all eight copies
equiv, rtl      the final netlist proved equal to the synthesised one and to
                the RTL
drc             3 of 3 items on 38 of the die's 189 windows; 21,371 markers in
                11 rules that stock blocks break too
lvs             7 of 7 items, traced to the cells' pins
power           34.50 mW on the workload at TT, 28.50 mW of it in the macros
ir              0.63 % (4.4 mV), at most 1.0 %
coverage        lines 100 %, branches 98.9 %
mutants         93.3 % of 30 and 80 % of 20 in control logic
==============  =============================================================

The SRAM figures (the macros' power, and every path through a macro) rest on
the macro's typical-only view and its 3 mW estimate, so they are estimates. The
deck ran on a sample of the windows, as the command draws them; the others were
not checked in this run.

Against ``bank_full_1`` the partition was rebuilt with a buffer on every port,
so setup fell from +15.4 to +7.3 ps and hold from +6.3 to +1.4 ps. Hold inside
a partition can read a few picoseconds worse in flat timing than alone, so the
flat run on the final top (``flat_2``) checks it.
