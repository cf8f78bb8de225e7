Partition edge metal and the top's M3 spacing
=============================================

Runs ``metal_spacing_1`` and ``drc_seed3_1`` (the top of commit ``3813abb``,
whose layouts are those of route_5 and route_top_41), ``route_top_42`` (the top
laid out again at commit ``f4b5688``), ``metal_spacing_2``, ``top_full_9``,
``bank_full_9``, ``top_full_10``, ``flat_10`` and ``gatesim_final_8`` (on
route_5 and route_top_42).

The fault
---------

The flow rebuilt commit ``3813abb`` on this machine from an empty build folder,
and its final reports gave route_top_41's figures again (top setup +5.24 ps at
``axi_awaddr[23]``, hold +7.66 ps). The new metal spacing check
(``make metal-spacing``) then measured every gap on M1, M2 and M3 of both GDS
files (``metal_spacing_1``). The partition's passed; the top's had ten gaps of
14 nm on M3, against the kit's 18 nm (M3.S.1)::

   M3 gap 14 nm at (40.237, 370.949) to (40.277, 370.963) um      u_bank1
   M3 gap 14 nm at (139.417, 370.949) to (139.449, 370.963) um    u_bank3
   M3 gap 14 nm at (150.181, 206.837) to (150.221, 206.851) um    u_bank2
   M3 gap 14 nm at (155.581, 370.949) to (155.621, 370.963) um    u_bank3
   M3 gap 14 nm at (227.700, 206.837) to (227.729, 206.851) um    u_bank4
   M3 gap 14 nm at (227.725, 370.949) to (227.765, 370.963) um    u_bank5
   M3 gap 14 nm at (227.761, 206.837) to (227.793, 206.851) um    u_bank4
   M3 gap 14 nm at (254.761, 370.949) to (254.793, 370.963) um    u_bank5
   M3 gap 14 nm at (321.469, 370.949) to (321.509, 370.963) um    u_bank7
   M3 gap 14 nm at (326.869, 370.949) to (326.909, 370.963) um    u_bank7

Each is the end of a top M3 wire, at a via to M2, in the central band, facing
an M3 pad of the partition that stands 17 nm past its outline: the south row's
top edge lies at y = 206.820 um and the north row's bottom edge at 370.980 um.
The boxes are the markers' extents.

Cause. The partition's M1 and M2 supply rails follow the rows, and the rows
fill the outline, so the rails on the north and south edges lie on the
outline's line, half outside it. Where an M5 strap crosses such a rail, the
grid joins them by a stack of vias (V2 to V4 with their M3 and M4 pads), and
half of each stands outside too. Read from the partition's routed DEF, the
metal past the outline is all VSS or cell supply:

=============  ===================  ===============
Layers         Past the outline     Where
=============  ===================  ===============
M1, M2, V1     9 nm                 edge rails and their cuts
V2             9 nm                 via stacks under the M5 straps
M3             14 and 17 nm         via pads
M4, V3, V4     12 nm                via pads and cuts
M5             23 nm                strap ends
=============  ===================  ===============

The abstract that the top routes against closed each layer over the outline
only, so the top's router saw none of this metal and kept its spacing to the
outline's edge. A top wire could end 31 nm from the edge, 14 nm from the pad.
The flow's detailed-route check and the routed floorplan check see the same
abstract, and passed.

The sign-off command's DRC did not show the gaps either. Its deck drops every
M1 to M3 spacing marker that touches an edge of 36 nm or less, such as a
wire's end, and it reads sampled windows of the top. With ``--only drc --seed
3`` (``drc_seed3_1``, 88 minutes at ``-j 4``) seven of the ten places lay
inside the windows that the draw took, and the check passed with no M3 marker
anywhere.

Fix
---

The partition's abstract now obstructs the part of each supply shape that
stands past the outline, as drawn (5,993 obstruction rectangles against
2,239, most of the new ones V1 cuts; the abstract script fails on any other
net's metal past the outline). The partition itself is unchanged. With the new
abstract the top was laid out again from its floorplan by the committed flow
(route_top_42; floorplan to ECO took 7 minutes at 8 threads).

Results
-------

The new top GDS has no gap under 18 nm on M1 to M3 (``metal_spacing_2``). The
partition's GDS is unchanged and passes. The check does not measure M4 and
above, where the deck's spacing rules are not filtered by edge length, nor
the larger spacings that the kit sets at short edges on M1 to M3.

================================================  ================  ================
Figure                                            route_top_41      route_top_42
                                                  (3813abb)         (f4b5688)
================================================  ================  ================
M3 gaps under 18 nm, top GDS                      10 (14 nm)        0
Top setup at SS / hold at FF, flow                +5.2 / +7.7 ps    +1.7 / +7.7 ps
Worst setup path at SS                            axi_awaddr[23]    axi_wdata[5]
Band demand at channel 1, placed / routed         67.2 / 68.1 %     68.6 / 69.5 %
Band demand at the keep-out and the lane, routed  64 / 68 %         64 / 68 %
Top shapes inside outlines, in the lane           0, 0              0, 0
Router violations, flow                           0                 0
SLVT share, top                                   9.0 %             9.0 %
Flat timing, setup at SS / hold at FF             +3.2 / +7.1 ps    -0.05 / +7.1 ps
                                                  (flat_9)          (flat_10)
================================================  ================  ================

The route_top_41 column is the flow's rebuild of ``3813abb`` on this machine;
its flat timing figure is that of ``flat_9`` on the same layout.

Setup at the top. The layout moved with the changed obstructions, and the
worst path is now the output ``axi_wdata[5]``: its launching register
(``u_memory_hub.u_writer.u_data_slice.read_copy[0]``) is clocked at 540 ps,
38 ps after the mean arrival at the top's port registers, and the path is
the register, four cells and a 52 ps port wire. The sign-off command reads
+1.72 ps there, under the 5 ps that the project aims to keep in hand, and
flat timing, which counts the output's budget from that mean arrival, reads
-0.05 ps. Register-to-register setup in flat timing is +5.43 ps, and every
partition copy meets at its boundary. The flat miss stands in the pending
list (``flat_func_SS_setup_output`` and ``flat_func_SS_setup_all``); no layout
change was made for it here. The ECO's setup repair leaves outputs to the
sign-off figure because its own timer reads them up to 35 ps low (record *The
flow's timing against the sign-off command's*).

Band demand at channel 1 routed is 69.5 %, under the 70 % of the
specification with 0.5 % in hand.

Sign-off
--------

The sign-off command ran in full with ``--record`` at commit ``f4b5688``, in
the build folder of the flow's run (later commits change checks, lists and
records only). ``top_full_9`` passed every check but ``levels``: no run of the
partition's own in that folder had judged its GDS, and its power and drop left
the partitions out (101.7 mW). ``bank_full_9`` then ran
there, with the figures of ``bank_full_7`` (``runs/signoff.csv`` kept the
partition's rows), and ``top_full_10`` after it::

   SIGNOFF PASS rfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nordend_rfc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================================  ===============  ===============
Figure (sign-off command)                      ``rfc_bank``     ``nordend_rfc``
                                               bank_full_9      top_full_10
=============================================  ===============  ===============
Setup at SS, worst path                        +10.9 ps         +1.7 ps (output
                                                                ``axi_wdata[5]``;
                                                                +8.1 ps into
                                                                registers)
Hold at FF                                     +6.4 ps          +7.7 ps
Static drop VDD / VSS (estimate)               0.56 / 0.59 %    1.53 / 1.74 %
Power on the workload at TT (estimate)         35.0 mW          381.5 mW
Cell area                                      6,448 um2        21,906 um2
DRC windows drawn, markers judged              38 of 189, 0     430 of 2,146, 0
=============================================  ===============  ===============

The own checks of ``make signoff`` then ran on the same layouts, each as its
own target: the stage checks, the routed floorplan check, the metal spacing
check (``metal_spacing_2``), the four-state reset check, the scan shift (5 of
5 chains at each level), the three equivalence proofs, and the bench's
latency and workload runs on both final netlists (``gatesim_final_8``: 64 of
64 port-bank pairs at handshake + 12 cycles; 8000 fetch words and 4000 blocks
per 1000 cycles) passed. Flat timing (``flat_10``) reads -0.05 ps at SS on
``axi_wdata[5]``, open under its two pending rows, and passes otherwise: hold
+7.12 ps at FF, and every partition copy meets at its boundary.

Not made for this layout: a clean-clone rebuild, the release bars, the
hand-off set, the pin order tables and a release record.
