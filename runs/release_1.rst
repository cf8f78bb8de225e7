Release 1.0
===========

Release 1.0 of Nordend-RFC is commit ``5881dd6``. At that commit, on a clean
clone with an empty ``build/``, ``make signoff`` ran in one piece and then
``make release-bars`` ran in the same clone. The hand-off views were rebuilt
there too. Runs: ``bank_full_5`` and ``top_full_6`` (the sign-off command),
``flat_6`` and ``gatesim_final_4`` (among the own checks), ``handoff_3``,
``bank_release_3`` and ``top_release_2``.

The layouts are those of ``route_3`` (partition) and ``route_top_32`` (top).
The clean clone rebuilt them from the committed files in 22 min at 8
threads, and its final DEF and GDS of both levels equal the working build byte
for byte.

Verdicts
--------

``make signoff`` (2 h 57 min in all) ran the flow, the sign-off command
with ``--record`` at ``-j 8`` on each level, and then the project's own checks.
The two ``--record`` runs wrote no change to ``runs/signoff.csv``: every figure
equals the record of ``bank_full_4`` and ``top_full_5``.

``bank_full_5`` (29 min)::

  SIGNOFF PASS rfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

``top_full_6`` (2 h 2 min)::

  SIGNOFF PASS nordend_rfc: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

``make release-bars`` then ran the sign-off command with the release bars
(``--release``, ``-j 8``) at each level, each into a folder of its own. A
release run also compares every figure with the record.

``bank_release_3`` (28 min)::

  SIGNOFF PASS rfc_bank: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

``top_release_2`` (2 h 23 min, with other runs on the machine)::

  SIGNOFF PASS nordend_rfc: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults

Figures of the signed-off design, from ``top_full_6`` and ``bank_full_5``:

=========================================  ==========================================
Item                                       Figure
=========================================  ==========================================
Setup, top, SS / TT / FF                   +7.29 / +64.23 / +94.29 ps
Hold, top, FF                              +7.39 ps
Setup and hold, partition                  +7.3 ps, +1.4 ps
Drop at the bumps, VDD / VSS               1.66 % / 1.46 %
Power on the workload at TT (estimate)     380.0 mW, 276.0 mW of it in the partitions
Synthesised cells, partition / top         30,298 / 93,208
=========================================  ==========================================

Own checks
----------

``make signoff`` runs these after the two sign-off runs, with ``make -k`` so
that every one runs; any failure fails the target. Each was seen to fail once
on a bad input (record *Own checks seen to fail*).

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
Stage check                            setup met at each level's placed and routed
                                       stage, 0 router violations at both levels
Floorplan check, routed top            0 failed, 0 open (SLVT 9.9 % of 137,841 cells,
                                       band demand 50 to 69 %)
Flat timing (``flat_6``)               PASS, 4 runs: setup +8.38 ps at SS, hold
                                       +4.26 ps at FF; every partition copy meets at
                                       its boundary
Skew and insertion delay (flat)        ``clk`` to the top's registers 473 to 498 ps at
                                       SS (skew 24.4 ps), to all registers 463 to
                                       530 ps (skew 66.8 ps); reported, not judged
Four-state reset                       PASS on the RTL, the synthesised and the final
                                       netlist
Scan shift                             PASS, 5 of 5 chains at each level (partition
                                       1,937 flops at most, top 23,433)
Equivalence                            EQUIVALENT: the partition's routed netlist, the
                                       top's routed and the top's synthesised netlist
Final netlists (``gatesim_final_4``)   latency: 64 of 64 pairs at 12 cycles; workload:
                                       8000 fetch words and 4000 encoded blocks per
                                       1000 cycles
=====================================  ==================================================

The floorplan check of the partition and of the placed top ran in the flow,
with 0 failed and 0 open at each. The stage check prints met setup as 0.0 ps,
as the flow's own report does.

Hand-off manifest
-----------------

``handoff_3`` ran ``make -j2 handoff`` in the same clone (2 min), with nothing
changed in the working tree. Its manifest names commit ``5881dd6``, and every
file's SHA-256 equals that of ``handoff_2``. ``make pin-order`` there wrote
the pin order tables unchanged.

``build/handoff/MANIFEST`` of ``handoff_3``::

  commit 5881dd6797f64938775d97acf3611f934dea9de6
  33fb7ee1a18a36de2e2354aae420553f9393c28516af8ab9622a20997b9aad73  rfc_bank/rfc_bank.gds
  0f4f2f5729e7bf2b30dc0eb890761568cbab30dfc801af52ca5bebad07389f81  rfc_bank/rfc_bank.lef
  158430e32e1f6b26a67a855794dee526dba413b161c8551faeffcfee4159cada  rfc_bank/rfc_bank.v
  d65c5b2a8ab5b4d5f9278b2a2e2da10be2d2ea80277d05bc2a827b627b5a2a2f  rfc_bank/rfc_bank.physical.v
  aaf01e84e5b116959143996e5e09606e9c763c6cd9265d286fad88823b636dca  rfc_bank/rfc_bank_SS.lib
  5706dbb3a8d2211d0a7ff9ed0c06ae5f594171f765753b142cf259dd966d445d  rfc_bank/rfc_bank_TT.lib
  0e921153489b39892a26017f7f5f770afebf61d60db61495652f95b7ba7470d0  rfc_bank/rfc_bank_FF.lib
  ac07cfb67ef0d9d6762b14b389b1e3d402201b6cf30d2d447c4d2a775c91486f  rfc_bank/rfc_bank_SS.spef
  ce8c58ff71ac67460e8c8a3a0edcf238b75c3a9aa59a648244b24b6ff0572385  rfc_bank/rfc_bank_TT.spef
  a60a125dfad3f2a5b51659f463f7aee3af5f0fc8118654980829561e01dedfb7  rfc_bank/rfc_bank_FF.spef
  2dac21d27cb16ab42f0b924253a956b289b3b9f1e538944b4781fe119cbabbec  rfc_bank/rfc_bank.func.sdc
  363aeebc770b8c6373c31fd4087c1e42847a70b54808888f79680da916966f49  rfc_bank/rfc_bank.shift.sdc
  d701e9a12f401eca1dab9c58cb215b46747984ae7b69ed1e9c580d649a3445c6  nordend_rfc/nordend_rfc.gds
  f54e680b994a90bc4bd0741f8c19a791991a972909f83ef6216350b88566f080  nordend_rfc/nordend_rfc.lef
  3614c61fc5862b8e316638b45ac4a530f219daa4509c530fb525b278479fa6b1  nordend_rfc/nordend_rfc.v
  5a9a9f83bf838c14da637234c0e82de1f55bd99f4020288f0cf9646ce0c30604  nordend_rfc/nordend_rfc.physical.v
  1faa09bee4ca9fc05f762fa6556047dcda722f0021b0ebddda0d525d91ba429a  nordend_rfc/nordend_rfc_SS.lib
  c033312d494e7029da913e8e19f098573df6854ce89d5925f946d1c74409c631  nordend_rfc/nordend_rfc_TT.lib
  42dd8f6ebd50a5d9f67020742e8a1c271afb88e39221aa86b0d66d52baa2689d  nordend_rfc/nordend_rfc_FF.lib
  6188090d11371e593daacd08ec9add16f66faa32813b7a65c694e2e9aa165187  nordend_rfc/nordend_rfc_SS.spef
  6188090d11371e593daacd08ec9add16f66faa32813b7a65c694e2e9aa165187  nordend_rfc/nordend_rfc_TT.spef
  6188090d11371e593daacd08ec9add16f66faa32813b7a65c694e2e9aa165187  nordend_rfc/nordend_rfc_FF.spef
  78f1a7d8b28d9f53bb194509999fe9ab72ed781a64e779ef6d88e6e4ae55e5a8  nordend_rfc/nordend_rfc.func.sdc
  d8a6f602804859d9f3bc39af9a3b67793d59e037aa1201200d2b85da06bab4a1  nordend_rfc/nordend_rfc.shift.sdc

What these runs leave out
-------------------------

* The sign-off command's own notes stand as in *Both levels signed off*: DRC on
  430 of the top's 2,146 windows, LVS by tracing the metal and vias to the
  cells' pins (the kit has no LVS deck), the partitions timed by their Liberty
  views at the top (flat timing covers the paths through them), and power from
  activity without cell delays.
* Figures through an SRAM macro rest on its typical-only view or its 3 mW
  estimate.
* The weaknesses that the README lists stand in this release.
