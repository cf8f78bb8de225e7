AXI pins, fetch return buffers, the bump-fed grid and the top's timing audit
============================================================================

Runs ``route_top_11`` to ``route_top_21``, ``top_ir_3`` and ``top_ir_4``,
``top_timing_checks_1`` and ``top_se_16``. Each top run starts from the same
synthesis and the same routed partition as ``route_top_10`` (the partition's
layout came out byte for byte as in ``route_3`` at every rebuild), and each was
built on the working tree between commits ``ab9928e`` and ``8f8b04b``, at 8
threads; the record names each run's changes. ``route_top_16`` is commit
``a71c877`` exactly and ``route_top_21`` commit ``8f8b04b``.

Causes found in ``route_top_10`` and ``top_full_2``
---------------------------------------------------

* AXI port paths. The failing ports had their wires on neighbouring M7 tracks
  over the third column. Both ``axi_rdata[93]`` and ``axi_rdata[100]`` run
  straight down M7 for about 209 um, but the first, between two neighbours,
  read 56 fF in the sign-off command's extraction and the second 26 fF. With the
  specified driver the slew at the first cell reached 243 ps, and a ``BUFx2``
  there took 221 ps at SS. The same wires gave the 59 slew misses.
* Fetch return outputs. ``fetch_rdata[2000]``'s pin stands at y = 337.9 um, its
  register at y = 266.5 um and its last buffer at y = 298.1 um right at the edge,
  so its wire ran 40 um along the edge to the pin (39 fF, 390 ps of slew at the
  pin). Many return wires ran so along the edge on M3 to M7, and the router's
  shorts there were between them.
* Static drop at the bumps (``top_ir_3``, the sign-off command's ``ir`` on the
  ``route_top_10`` layout with the bump feed points of ``scripts/bump_sources.py``):
  3.38 % on VDD and 2.45 % on VSS against 2 %, worst at (4.8, 264.3) um and
  (35.1, 336.4) um, 22 to 33 um from the nearest M8 or M9 strap of the rail.
  The M8 and M9 straps stood only at the bumps' 50 um pitch.
* The timing audit (``top_timing_checks_1``: ``--only
  clocks,sdc,constrained,exceptions`` on the ``route_top_10`` layout at
  patience 8) finished in 6,691 s, and all four checks passed; only their
  pending rows failed, as nothing failed under them.

Changes, run by run
-------------------

* ``route_top_11``: the AXI pins on one free M7 track in about four over the
  second and third columns, in channel order, with each ready pin in the middle
  of the data that it loads; every AXI port register in one 10.8 um strip under
  that span; the timing ECO aims 20 ps above zero; the shared final-outputs
  script.
* ``route_top_12``: as ``route_top_11``, with each rail's M8 and M9 straps every
  10 um instead of 50 um (``top_ir_4`` measured its drop).
* ``route_top_13``: as ``route_top_12``, with every fetch port's buffer, input
  and output, in the row at its pin.
* ``route_top_14``: as ``route_top_12``, with only the return outputs' buffers
  at their pins, and the rows within 12 um of the handshake pins left free.
* ``route_top_15``: as ``route_top_14``, with the partition's abstract merged at
  the least reach (``-bloat_factor 1``). Taken back.
* ``route_top_16``: as ``route_top_14``, with the AXI write slices' registers one
  buffer later on their clock leaves (19 buffers for 329 clock pins).
* ``route_top_17``: as ``route_top_16``, with the ECO aiming 10 ps above zero.
* ``route_top_18``: as ``route_top_17``, with the writeback port strip 16.2 um
  deep instead of 12 um.
* ``route_top_19``: as ``route_top_18``, with the ECO aiming 20 ps above zero.
* ``route_top_20``: the ECO of ``route_top_16`` again, allowed only threshold
  swaps, whose cells keep their footprint and pins, so that their wires could
  stay. A trial, taken back.
* ``route_top_21``: as ``route_top_16``, with the writeback pins spread over the
  band's span on the east edge, port by port from the south on every seventh or
  eighth free M4 or M6 track, as the fetch pins are on the west edge.

Results
-------

Setup WNS at SS (ps) at each stage, TNS and hold of the routed and extracted
database after the ECO, and router violations after detailed routing and after
the ECO, with the shorts among them. The placement figure is before the tree,
with ideal clocks.

==============  =========  ==========  ============  =======  ========  =========  ===========  ==============
Run             Placement  Clock tree  Global route  Routed   TNS (ns)  Hold (ps)  DRC, routed  DRC, final
==============  =========  ==========  ============  =======  ========  =========  ===========  ==============
route_top_10    -49.9      --          -168.0        -63.7    -14.9     +1.9       --           159, 14 shorts
route_top_11    met        -38.6       -57.2         -40.6    -3.40     +6.8       114          196, 16 shorts
route_top_12    met        -35.7       -53.3         -60.0    -13.9     +7.4       160          1,462
route_top_13    met        -49.0       -39.6         -16.7    -2.19     +6.2       242          845
route_top_14    met        -48.4       -57.7         -34.7    -8.92     +6.0       102          97, 0 shorts
route_top_15    -15.3      -42.7       -33.3         -34.2    -3.06     +6.1       132          126
route_top_16    met        -6.1        -11.8         -5.9     -0.009    +7.0       198          322, 63 shorts
route_top_17    met        -6.1        -11.8         met      0         +5.9       198          288, 65 shorts
route_top_18    met        -23.8       -58.2         -34.1    -5.98     +7.4       117          102, 0 shorts
route_top_19    met        -23.8       -58.2         -34.1    -5.98     +7.4       117          106, 0 shorts
route_top_20    met        -6.1        -11.8         -5.9     -0.014    +7.0       198          314, 55 shorts
route_top_21    met        -12.8       -46.0         met      0         +6.3       146          119, 6 shorts
==============  =========  ==========  ============  =======  ========  =========  ===========  ==============

* ``route_top_11``: placement met for the first time; the AXI ready inputs into
  the write slices were the worst at every stage. The router's shorts stayed in
  the fetch pins' field at the west edge.
* ``route_top_12``: the grid change left timing where it was before the ECO, but
  the ECO's new routes in the fetch pins' field did not close (1,298 to 1,315
  violations in 16 passes), and the extracted timing then read -60.0 ps.
  ``top_ir_4`` on this layout: 1.53 % on VDD and 1.24 % on VSS, within 2 %.
* ``route_top_13``: with all 2,891 fetch buffers at the edge, the request
  registers and arbiters beside the handshake pins had no room, and 845
  violations were left around (20 to 30, 288 to 297) um.
* ``route_top_14``: 96 of the 97 violations are at the partitions' pin edges;
  none is left in the fetch pins' field. ``axi_wready`` into the data slice was
  the worst path (-34.7 ps, 291 ends), with its data pins 18.7 ps to spare.
* ``route_top_15``: the finer abstract left the top's M5 wires at the pins
  against the merged shapes between neighbouring pins, and added 35 end-of-line
  faults there. The default merge stays.
* ``route_top_16``: later clocks on the slices' registers took the tree stage
  from -48.4 to -6.1 ps. The ECO's 427 buffers and 2,275 resized cells were
  routed again on 4,995 nets, and 172 violations with 50 shorts were left at the
  east edge around (360, 280) um, in the writeback port strip.
* ``route_top_17``: the ECO made 1,105 nets anew and met timing in the flow, but
  left 170 violations with 56 shorts at the same place.
* ``route_top_18``: with the deeper writeback strip the east edge routed clean,
  but this placement put ``axi_wready``'s first buffer further from its pin
  (47.4 ps of wire and 81.9 ps of buffer against 35.0 and 67.7 ps in
  ``route_top_16``), and the ECO at 10 ps changed only 64 nets.
* ``route_top_19``: the ECO aiming at 20 ps changed the same 64 nets; the
  data slice's ready paths are beyond what it repairs on this placement.
* ``route_top_20``: the ECO found one threshold swap, and its detailed route of
  52 nets still ended with 314 violations, 55 of them shorts, at the east edge.
  So the writeback pins' field was ready to fail wherever the router had to
  work there, whatever the ECO's size.
* ``route_top_21``: the writeback pins' field routes clean, and the top meets
  setup in the flow with its worst clock path at +15.0 ps (the AXI data slice)
  and hold at +6.3 ps. Of the 119 violations 100 are at the partitions' pin
  edges and 19 beside the fetch handshake pins, 6 of them shorts. The
  partitions' registers lie within 21 ps of their band registers. SLVT is 7.9 %
  of the top's cells, and the band's wire demand 50 to 68 % at its cuts.

The partitions' pin edges
-------------------------

Every run leaves about 100 M5 faults at the partitions' pin edges, all against
the partition (``inst:u_bankN``). The partition's abstract merges its M3 to M5
shapes up to the edge and across the 72 nm gaps between neighbouring pins, and
a top wire or via that lands on a pin then stands closer than the rule to that
merged shape. In the merged GDS the shape beside a pin is the pin's own wire, and
the sign-off command's DRC found no marker there in ``top_full_2``. The finer
merge of ``route_top_15`` did not cure it. An abstract that gives each pin the
wire behind it within the outer micron would; that is not done, and the markers
stand in ``signoff/pending``.

Sign-off figures of these runs
------------------------------

* ``top_se_16`` (``--only slack,electrical`` on ``route_top_16``): setup
  +2.1 ps and hold +6.7 ps over both modes and all three corners, where the flow
  read -5.9 ps; one pin over the slew limit, 324.8 ps against 320 ps, at the
  first buffer of an AXI input.
* ``top_ir_4``: 1.53 % on VDD, worst at (4.5, 277.8) um, and 1.24 % on VSS,
  worst at (364.5, 285.7) um, within 2 %.
* The full sign-off run on ``route_top_21`` is ``top_full_3``, recorded in
  *Full sign-off run on the top, bump-fed* (``top_signoff_3``).

Pictures: ``nordend_rfc_route_21.png`` is the routed top of ``route_top_21``.
