Flat timing and the own checks on the layouts of route_top_28
=============================================================

Run ``flat_4`` times the routed netlists of ``route_3`` and ``route_top_28``
together (commit ``faca362``), each partition copy with the partition's
parasitics of the corner under its instance path, and the top with the
sign-off extraction. The port budgets count from the mean clock arrival at the
top's own port registers, as the integration notes settle it: a ``-max`` delay
moves by their mean late arrival and a ``-min`` delay by their mean early
arrival, as the sign-off command's reference register does. The run before
moved every delay by the midway mean, and func SS output setup read -24.4 ps.

Worst slack in ps:

=========  ======  ========  ========  ========  ========
Mode       Check   All       Register  Input     Output
=========  ======  ========  ========  ========  ========
func SS    setup   +3.28     +9.73     +3.28     +9.91
func FF    hold    +4.26     +4.26     +15.47    +38.37
shift SS   setup   +2832.61  +4104.67  +2832.61  +3237.05
shift FF   hold    +4.26     +4.26     +16.48    +38.37
=========  ======  ========  ========  ========  ========

Reference of ``clk``: 487.81 ps at SS (5,411 port registers, 473.5 to 498.4 ps,
late 522.07 ps, early 453.54 ps) and 293.91 ps at FF. Skew of ``clk`` from its
pin at SS: 24.9 ps over the top's registers, 66.2 ps over the partitions'
(463.4 to 529.6 ps), 66.2 ps over all 93,710. The specification sets no figure
for either, so the script reports them without judging. Every copy of the
partition meets at its boundary in both modes; the table is in the integration
notes.

The own checks that ``make signoff`` runs after the command, on the same
layouts:

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Flat timing            PASS, 4 runs, 0 failures
Scan shift             PASS, 5 of 5 chains at each level (top: 23,433, 23,433,
                       23,433, 23,409 and 626 flops)
Four-state reset       PASS on the RTL, the synthesised and the final netlists
Stage check            PASS, both levels placed and routed, 0 router violations
Floorplan check        PASS at both levels; SLVT 19.3 % in the partition, 10.1 %
                       in the routed top
Latency, final         PASS, 64 of 64 port-bank pairs at 12 cycles
Workload, final        PASS, 8000 fetch words and 4000 encoded blocks per 1000
                       cycles
=====================  ==========================================================

The last two are the bench on the top's final netlist with the partition's
final netlist in all eight slots, in the four-state simulator (run
``gatesim_final_2``). Not run here: the equivalence proofs, which CI and the
sign-off command's ``equiv`` check run, and ``make signoff`` from a clean
clone.
