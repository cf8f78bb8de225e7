Flat timing on the layouts of route_top_21
==========================================

Run ``flat_3``, on the layouts of ``route_3`` and ``route_top_21`` (commit
``8f8b04b``), with ``flow/flat_timing.tcl`` as ``flat_2`` was made, which now also
gives the worst register-to-register paths apart: the top's routed netlist linked
with the partition's routed netlist, each copy with the partition's parasitics
under its instance path.

=====  ======  ==============  =============  ================  ================
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)  Reg. setup (ps)   Reg. hold (ps)
=====  ======  ==============  =============  ================  ================
func   SS      -31.8           +15.6          +9.7              +19.0
func   FF      +88.2           -20.9          +287.6            +4.3
shift  SS      +2780           +15.6          +3943             +19.0
shift  FF      +3136           -20.9          +4410             +4.3
=====  ======  ==============  =============  ================  ================

Every path from register to register, across the partitions' edges too, meets
setup and hold in both modes. The misses are all at the ports:

* Setup at SS: the AXI address and data outputs, worst
  ``u_address_slice.out_data[26] -> axi_awaddr[31]`` at -31.8 ps (TNS
  -1.11 ns).
* Hold at FF: 18 ``fetch_rdata`` outputs and 2 ``wb_ready`` outputs, worst
  ``wb_ready[2]`` at -20.9 ps.

The port budgets count from the mean clock arrival at the registers. Flat, that
mean takes in the 8 partitions' registers as well, which sit some 20 ps after
the top's own (``final.partition_clocks.rpt``: 495 to 521 ps against 489 to
502 ps), so an output must leave later for hold and earlier for setup than the
top alone asks. The sign-off command, which times the top on the partition's
views, takes the mean over the top's own registers (and the eight partitions'
``clk`` pins). Which of the two means an
integrator will budget against is for the integration notes to settle; against
the whole macro's mean, these port paths miss as listed.
