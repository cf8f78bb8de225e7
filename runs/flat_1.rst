First flat timing across both levels
====================================

Run ``flat_1``, commit ``b2545fd``, on the layouts of ``route_1`` and
``route_top_1``: the top's routed netlist linked with the partition's own routed
netlist, each of the eight copies given the partition's parasitics under its
instance path, timed with the top's constraints in one session for each mode and
corner (``make flat-timing``).

=====  ======  ==============  ==================
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
=====  ======  ==============  ==================
func   SS      -96.9           +6.2
func   FF      +57.8           -0.03
shift  SS      +2773           +6.2
shift  FF      +3141           -0.03
=====  ======  ==============  ==================

The worst setup paths are the top's own, as in ``route_top_1``::

  -96.87  u_fetch_hub.fetch_rdata[1059] -> fetch_rdata[1059] (output)
  -95.92  axi_awready -> u_memory_hub.u_writer.u_address.read_pointer[2]
  -89.72  axi_awready -> u_memory_hub.u_writer.beat_space

The worst hold path at FF is inside the top's fetch hub
(``u_arbiter.lap[1]`` to ``lap[7]`` of bank arbiter 1, -0.03 ps). In the
reports (20 paths a group), no setup path of the functional mode starts or ends
in a partition copy. The worst hold paths listed inside the copies are in the packer,
+6.7 ps at FF in every copy. The partition alone read +6.3 ps at FF in
``bank_timing_1``, on its drain output register. The partition's own timing views read hold 1.2
to 2.3 ps worse at the boundary than this run does.
