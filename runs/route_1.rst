First routed partition
======================

Run ``route_1``, commit ``e12324b``: ``rfc_bank`` through clock tree, repair at
SS and FF together, global and detailed routing on M1 to M6, antenna repair,
fill and extraction.

==========================  =================
Figure                      Value
==========================  =================
Setup WNS, SS, extracted    +10.6 ps
Hold WNS, SS and FF         +4.4 ps
Global-route overflow       0
Router DRC violations       0
Antenna violations          0
Standard cells              38,007
Utilisation (plan's terms)  61.9 %
SLVT share                  18.5 %
Clock latency               237 to 254 ps
Wire length                 331 mm, 425k vias
==========================  =================

Two problems were found and fixed on the way:

* Without the fast corner in repair, hold at FF missed by 8 ps at the SRAM write
  data pins. Repair now runs at SS and FF together.
* Two M4 spacing errors between the stacked SRAMs went away when the gap between
  them grew from 0.048 um to 0.192 um.

About 4,750 hold buffers came in, mostly on scan links at FF, so the outline
keeps its 10 % allowance for repair, which holds the routed utilisation at the
62 % target.

Not run yet on this layout: the sign-off command, the scan shift simulation and
flat timing with the top.

.. image:: rfc_bank_route_1.png
