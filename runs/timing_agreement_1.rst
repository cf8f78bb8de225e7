The flow's timing against the sign-off command's
================================================

Run ``timing_agreement_1`` compares, on one layout, the slack that the flow
reads with the slack of the sign-off command. The layout is that of
``route_top_21`` (commit ``8f8b04b``), which the command judged in
``top_full_3``. The flow's figures come from the flow's timer with the session
of the routed stages, one corner loaded at a time.

Cause
-----

``route_top_21`` met setup in the flow and missed by 33.1 ps in the command
(``axi_rdata[168]`` into its capture register). Two causes stood behind the gap.

* Extraction. The flow timed the routed top on the router's own extraction. On
  the long M7 wires over the partitions it read far lighter than the command's:
  ``axi_rdata[168]`` carries 53.3 fF in the flow and 56.7 fF in the command,
  with 2.7 kOhm in both. The command's extraction gives such a wire a single
  resistor and hangs its coupling at the far end, which puts all of the 49 fF of
  coupling behind the 2.6 kOhm. The flow read +28.9 ps on the path, the
  command -33.1 ps.
* The port budgets' reference. The routed stages read the constraints before
  the parasitics, so the register that stands for the mean clock arrival was
  chosen on unextracted wires, 9.5 ps earlier than the command's.

Fix
---

* The flow extracts the routed top as the command does: OpenROAD's extraction of
  the DEF with the kit's rules and the platform's via resistances
  (``flow/extract.tcl``), for the timing ECO and for the final reports. On the
  ``route_top_21`` layout its SPEF equals the command's byte for byte but for
  the date line, which the flow now blanks.
* The routed stages read the parasitics ahead of the constraints.

Agreement
---------

Worst slack of each endpoint class on the ``route_top_21`` layout, in ps. The
flow's column reads the command's SPEF with the constraints after it.

=================================  ==========  ===============  ==================
Class                              Command     Flow, as before  Flow, as now
=================================  ==========  ===============  ==================
Setup at SS, ``axi_rdata[168]``    -33.13      +28.91           -32.94
Setup at SS, register to output    +18.92      --               -16.23
Setup at SS, all endpoints         -33.13      -1.98            -32.94
Hold at FF, input to register      +14.25      --               +14.46
Hold at FF, register to register   +5.64       --               +5.64
Hold at FF, register to output     +38.71      --               +18.83
=================================  ==========  ===============  ==================

Inputs and register-to-register paths agree within 0.2 ps. Outputs do not: for
an output delay set against a reference pin, the flow's timer takes the
reference register's early arrival and then credits the common clock path,
while the command takes its late arrival. On ``axi_awaddr[25]`` that makes the
flow 35.2 ps more pessimistic for setup, and on ``wb_ready[2]`` 19.9 ps more
pessimistic for hold. The flow therefore over-repairs outputs rather than
leaving misses, and no margin is added for them. The setup repair of the timing
ECO aims 10 ps above zero: the 5 ps that we keep in hand at sign-off, and 5 ps
for the cells and nets that the ECO changes, which it times on estimated wires
until the final extraction.

Not checked here: the shift mode, and the TT corner.
