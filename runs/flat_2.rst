Flat timing on the final layouts
================================

Run ``flat_2``, commit ``f600b6c``, on the layouts of ``route_3`` and
``route_top_10``, made as ``flat_1`` was (``make flat-timing``): the top's routed
netlist linked with the partition's routed netlist, each copy with the
partition's parasitics under its instance path.

=====  ======  ==============  =============
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
=====  ======  ==============  =============
func   SS      -96.4           +15.7
func   FF      +60.5           +1.9
shift  SS      +2812           +15.7
shift  FF      +3146           +1.9
=====  ======  ==============  =============

The worst setup paths are the top's own port paths::

  -96.41  u_fetch_hub.request_bank[22] -> fetch_ready[6] (output)
  -94.17  u_fetch_hub.fetch_rdata[635] -> fetch_rdata[635] (output)
  -63.03  axi_awready -> u_memory_hub.u_writer.u_address_slice.out_data[28]

The AXI input paths read as they do at the top alone (-63.7 ps in
``route_top_10``). The fetch outputs read 40 ps worse flat than at the top alone,
where ``fetch_ready`` read -53.8 ps; this run did not establish why, and the
mean clock arrival that the port budgets count from, which flat timing takes over
both levels' registers, is the first thing to compare. The worst hold path at FF
is inside every partition copy, from the fill buffer's head word into an SRAM's
write data, +1.9 ps in ``u_bank0`` and +4.3 ps in the others; the partition alone
read +1.4 ps at FF in ``bank_full_2``.
