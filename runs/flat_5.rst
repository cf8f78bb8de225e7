Flat timing and the own checks on the layouts of route_top_32
=============================================================

Run ``flat_5`` times the routed netlists of ``route_3`` and ``route_top_32``
together (commit ``3e231c3``), as ``flat_4`` did: each partition copy with the
partition's parasitics of the corner under its instance path, the top with the
sign-off extraction, and the port budgets counted from the mean clock arrival at
the top's own port registers (``-max`` delays at their mean late arrival,
``-min`` delays at their mean early arrival).

Worst slack in ps:

=========  ======  ========  ========  ========  ========
Mode       Check   All       Register  Input     Output
=========  ======  ========  ========  ========  ========
func SS    setup   +8.38     +9.73     +8.38     +10.09
func FF    hold    +4.26     +4.26     +15.54    +38.38
shift SS   setup   +2834.49  +4109.09  +2834.49  +3225.46
shift FF   hold    +4.26     +4.26     +16.49    +38.38
=========  ======  ========  ========  ========  ========

Reference of ``clk``: 487.47 ps at SS (5,411 port registers) and 293.83 ps at FF.
Skew of ``clk`` from its pin at SS: 24.4 ps over the top's 31,750 registers
(473.5 to 497.9 ps), 66.8 ps over the partitions' 61,960 (462.8 to 529.6 ps).
The specification sets no figure for either, so the script reports them without
judging. Every copy of the partition meets at its boundary in both modes; the
worst are +82.6 ps at SS (func setup; ``u_bank1``'s outputs and ``u_bank2``'s
inputs) and +16.4 ps at FF (func hold; ``u_bank3``'s inputs).

The own checks that ``make signoff`` runs after the command, on the same
layouts (run ``gatesim_final_3`` for the last two):

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Flat timing            PASS, 4 runs, 0 failures
Scan shift             PASS, 5 of 5 chains at each level (top: 23,433, 23,433,
                       23,433, 23,409 and 626 flops)
Four-state reset       PASS on the RTL, the synthesised and the final netlists
Stage check            PASS, both levels placed and routed, 0 router violations
Floorplan check        PASS at both levels, routed top included; SLVT 19.3 % in
                       the partition, 9.9 % of the routed top's 137,841 cells
Equivalence            EQUIVALENT: the partition's layout netlist against its
                       RTL; the top's layout netlist against its synthesised
                       netlist, and that against the RTL (partitions as black
                       boxes, scan_en held at 0)
Latency, final         PASS, 64 of 64 port-bank pairs at 12 cycles
Workload, final        PASS, 8000 fetch words and 4000 encoded blocks per 1000
                       cycles
=====================  ==========================================================

The bench on the final netlists ran on the top's final netlist with the
partition's final netlist in all eight slots, in the four-state simulator.
These checks ran one after another in one make call beside the top's full
sign-off run ``top_full_5``. Not run here: ``make signoff`` from a clean clone.
