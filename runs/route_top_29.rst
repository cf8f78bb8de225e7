The partition pins' own cuts, and wider lanes for the AXI ready inputs
======================================================================

Runs ``route_top_29`` to ``route_top_32``, each in the project's build at 8
threads, from the routed partition of ``route_3`` (unchanged). The top's
placement and clock tree came out byte for byte those of ``route_top_28``; the
runs differ from the global route or the detailed route on.

Causes found in ``top_full_4``
------------------------------

* DRC. 24 V4 spacing markers at the partitions' pin edges, each where the
  top's router put a V4 cut within 33 nm of a partition pin's own V4 cut, for
  example at (150.40, 206.77) um beside the cut of ``wb_in_pixels[33]`` in
  ``u_bank2``. The abstract's generator (``scripts/partition_abstract.py``)
  put each pin net's metal into its port but left that net's cuts out of both
  port and obstructions, so the top's router did not see them.
* Levels. The partition's full run predated the last RTL change; it was run
  again on the current RTL (``bank_full_4``, with ``--record``, then
  ``bank_release_2`` with the release bars, each at ``-j 6``): both pass, and
  the record's figures came out unchanged. ``bank_full_4`` started on commit
  ``424b351`` with the abstract generator's change not yet committed; it reads
  none of the files that the change touched.

Changes
-------

* The abstract's generator writes every cut of a pin's net within the edge
  band, whole, as an obstruction on its cut layer (commit ``e9371fd``). Its test
  checks the new obstructions and fails on the previous generator. The abstract
  now holds 1,958 V4 and 392 V5 obstruction shapes.
* ``route_top_29`` (commit ``e9371fd``): the detailed route ended with no
  violation, but ``axi_wready`` missed setup by 9.7 ps at SS. Its M7 wire took
  the same track as in ``route_top_28``; the router now ran ``axi_wstrb[14]``
  and ``axi_wstrb[15]`` two tracks away on either side for the whole row, past
  the lanes that close only the next track. The wire had 27.9 fF, 18.8 fF of
  it coupling (25.0 fF and 9.7 fF in ``route_top_28``), and its delay from the
  port to the first buffer rose from 73.9 to 83.8 ps. The ECO's setup repair
  stopped at -9.8 ps, since the wire is the path.
* ``route_top_30``: every track within three tracks of a pin's track closed
  unless it is itself a pin's track, so that each wire runs on its own pin's
  track over the row. The AXI field, one pin in 3.7 free tracks, then has no
  free track, and the detailed route stalled at 3,279 violations in its fifth
  pass (29 minutes in); the run was stopped.
* ``route_top_31``: a non-default rule of 0.16 um M7 spacing on the three ready
  nets, from global routing on. Global routing had no room for it over the
  partitions and sent ``axi_wready`` down a channel on M5 with 35 um of M6 at
  each end: -48.5 ps. Dropped.
* ``route_top_32`` (commit ``b519045``): the lanes of ``axi_arready``,
  ``axi_awready`` and ``axi_wready`` close two tracks on each side; every other
  pin keeps one. With their neighbours' lanes (their pins stand three or four
  tracks away) no other wire can run nearer than three tracks to these three wires
  over the row. The three inputs were chosen from the paths: each passes
  through logic after its wire, while every other AXI port meets or leaves a
  register at once, and they had the least slack in ``route_top_28``. Six more
  tracks are closed (1,422 in all); the detailed route ended with no violation
  in its eighth pass.

Figures
-------

Setup at SS and hold at FF in ps, from the flow's final reports on the
sign-off extraction and OpenROAD's timer; placement, tree and global route
equal ``route_top_28``'s (+0.0, -19.0 and -56.9 ps).

==============  ==========  ==========  =============  =========================================
Run             Final       Final hold  Router, final  Worst setup endpoint
==============  ==========  ==========  =============  =========================================
route_top_28    +2.6        +7.5        0              ``axi_arready``
route_top_29    -9.7        +7.4        0              ``axi_wready`` into the data slice
route_top_30    --          --          3,279 (pass 5) stopped in the detailed route
route_top_31    -48.5       --          0              ``axi_wready``, routed down a channel
route_top_32    +7.3        +7.4        0              ``axi_arready``
==============  ==========  ==========  =============  =========================================

The ready inputs' wires in the sign-off extraction (total and coupling, fF):

==============  ==============  ==============  ==============
Run             axi_arready     axi_awready     axi_wready
==============  ==============  ==============  ==============
route_top_28    24.5 / 9.8      23.8 / 3.5      25.0 / 9.7
route_top_29    --              --              27.9 / 18.8
route_top_32    22.8 / 11.1     23.8 / 3.5      22.0 / 7.9
==============  ==============  ==============  ==============

In ``route_top_32`` the largest single coupling of the three is 6.5 fF
(``axi_arready``, to its neighbour pin's wire three tracks away), against 9.5
fF in ``route_top_28``. The worst setup endpoints are ``axi_arready`` (+7.3
ps), ``wb_data[162]`` (+7.5 ps), ``axi_awready`` (+10.4 ps) and ``axi_wready``
(+10.5 ps); the ECO resized 7 cells for setup and added 282 hold buffers.

Not checked in these runs: the sign-off command's checks, which the full run
``top_full_5`` on ``route_top_32`` judges.
