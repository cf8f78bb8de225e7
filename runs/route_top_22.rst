Closure of the top: sign-off extraction, wire lanes, the AXI write slices and the abstract
==========================================================================================

Runs ``route_top_22`` to ``route_top_28`` and ``top_se_23``. Each starts from
the routed partition of ``route_3``, whose layout is unchanged. ``route_top_22``
was built on the working tree after commit ``547f25d`` at 8 threads in a folder
of its own, the others in the project's build at the commit named below.

Causes found in ``top_full_3``
------------------------------

* AXI setup and slew. ``axi_rdata[168]`` missed by 33.1 ps at SS, and 12 pins
  missed the slew limit. Over the upper partitions the router ran its M7 wire on
  the track beside its neighbours for some 205 um: 57 fF, against 26 fF with
  free tracks beside it. The flow read the same path as met, because the
  router's own extraction put the coupling along the wire where the sign-off
  extraction hangs it behind the wire's 2.6 kOhm (record *The flow's timing
  against the sign-off command's*).
* Port-register skew. The AXI write slices' registers took their clock one
  buffer late, because ``axi_wready`` reached all 288 load enables of the data
  register; 130 port registers stood up to 37.6 ps after the mean arrival.
* Port buffers. The ECO's setup repair removed the buffers of two
  ``fetch_req`` ports.
* Partition pin edges. The partition's abstract merged the shapes within a
  micron of its edge, so each pin's own wire and its neighbours' formed one
  obstruction of no net: 100 router markers in the flow, 15 in the command.
* West edge. The request registers, arbiters and their hold cells filled 70 to
  84 % of the rows within 30 um of the fetch handshake pins, against the band's
  42 %, and the router left 19 markers and 6 shorts there.

Changes
-------

* The flow extracts the routed top as sign-off does, and reads the parasitics
  before the constraints (record ``timing_agreement_1``).
* Wire lanes: during the detailed routes, the M7 tracks beside the track of
  every north and south pin are closed over the partition row that its wire
  crosses. In global routing the same bars took the pins' own capacity and the
  route overflowed (3,311 before repair), and a spacing rule on the AXI nets
  instead sent 262 of them along the north edge on M6 (setup -292.8 ps at global
  route), so both were dropped.
* The AXI write slices became two-entry queues whose entries stay in place,
  with a registered read slot, copied once for each 32 output bits, selecting
  the head. The late clock of the ready registers went.
* The port buffers are kept from the end of placement on, and the ECO removes
  no buffer.
* The partition's abstract has its outer micron written again from the routed
  DEF.
* The handshake field is held to half its rows during global placement.

``route_top_22`` had the two-entry slices with a copy for every 16 bits, the
extraction, the lanes over the AXI pins only and the old abstract.
``axi_wready`` then missed at the read slot copies: past the port's buffers it
met an AND with the valid, an inverter for the fan-out and the copies' toggle
and reset gate. ``route_top_23`` (commit ``a0b908e``) took the new abstract,
the lanes over both rows and one copy for every 32 bits; the detailed route
ended with no violation, and the miss stayed (-21.4 ps in the command, run
``top_se_23``). ``route_top_24`` (commit ``4c064ef``) forms the copies' next
values from registers alone, so that the ready meets them at the last select;
the input path met, and the final check counted ten lane bars within the wide
straps' spacing. ``route_top_25`` (commit ``a381a79``) removes the bars after
the ECO's route, and the final check is clean.

From ``route_top_25`` on, the final reports time the layout with OpenROAD's
timer, as the sign-off command does. On them ``route_top_25`` missed by 2.4 ps
on ``axi_arready`` and 1.0 ps on ``axi_wready``, past three buffers in series
between the wire's end and the logic. The ECO's repair had stopped on the
outputs, which the router's timer reads up to 35 ps below sign-off, and had
not reached the inputs. ``route_top_26`` gave the repair more area to spend
(the same result), and ``route_top_27`` hid the outputs from the setup repair,
which then fixed the inputs but slowed the AXI write data outputs by 32 ps
(-19.5 ps on ``axi_wdata[229]``). ``route_top_28`` (commit ``f207e01``) holds
the 8,888 cells on output paths as they are through the setup repair: every
endpoint meets.

Figures
-------

Setup at SS and hold at FF in ps, from the flow's reports; ``final`` is timed on
the sign-off extraction from ``route_top_22`` on.

==============  ==========  ==========  ==========  ==========  ==========  =============
Run             Placement   Tree        Global      Final       Final hold  Router, final
==============  ==========  ==========  ==========  ==========  ==========  =============
route_top_21    +0.0        -6.1        -46.0       +0.0        +6.3        119
route_top_22    +0.0        -46.1       -42.7       -19.9       +7.4        142
route_top_23    +0.0        -39.2       -47.6       -22.5       +7.5        11
route_top_24    +0.0        -19.0       -56.9       -22.5       +7.5        10
route_top_25    +0.0        -19.0       -56.9       -2.4        +7.5        0
route_top_27    +0.0        -19.0       -56.9       -19.5       +7.5        0
route_top_28    +0.0        -19.0       -56.9       +2.6        +7.5        0
==============  ==========  ==========  ==========  ==========  ==========  =============

``route_top_21``'s final figure was on the router's own extraction, and up to
``route_top_24`` the final figures are the router's timer on the sign-off
extraction, which reads outputs up to 35 ps low: there the worst endpoint is
``axi_wdata[229]``. From ``route_top_25`` the final figures are OpenROAD's.
``route_top_26`` equals ``route_top_25``. In ``route_top_28`` the worst setup
endpoints are ``axi_arready`` (+2.6 ps) and ``axi_wready`` (+2.8 ps), short of
the +5 ps that we aim to keep in hand.

Sign-off timing of ``route_top_23`` (``top_se_23``): setup -21.44 ps at SS on 12
of 66,534 endpoints, all ``axi_wready`` into the read slot copies; hold +7.4 ps;
every slew, capacitance and port buffer item passes. ``axi_rdata[168]`` carries
23.4 fF (56.7 fF in ``top_full_3``).

Not checked in these runs: the command's routing, DRC, LVS and clock checks,
which the full run judges.
