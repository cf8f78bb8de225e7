First placement of both levels
==============================

Run ``place_1``, commit ``a74bd9d``: both levels synthesised, floorplanned,
scan-swapped and placed at SS, with ideal clocks, 5 % derates and 20 ps setup
uncertainty.

The partition met the placement target at once. The top missed it by 65 ps, and
the floorplan check failed on band wire demand.

==============  ========  ===========  ======================  ==========
Level           WNS (ps)  TNS (ns)     Failing endpoints       Cells
==============  ========  ===========  ======================  ==========
rfc_bank        +10.4     0            0                       30,256
nordend_rfc     -64.9     -46.5        1,497                   103,540
==============  ========  ===========  ======================  ==========

Of the top's 1,497 failing endpoints, 1,432 started at AXI inputs::

  axi_rvalid  -> u_fill.beat_count / fill_beat (256 flops)     -71 / -58 ps
  axi_wready  -> u_writer.u_data.head_data, 3 x 256 shift FIFO  -55 / -51 ps
  axi_awready -> AW queue                                       -28 ps
  u_writer.product_middle -> u_address.head_data                -65 ps

Each AXI ready or valid input drove up to about 1,000 flop enables, after
203 um of M7 from the north pins over the top row of partitions, where no
repeater can stand. The AXI budget leaves about 280 ps inside the block.

Band wire demand against track supply was 73 % at channel 0, 72 % at channel 1
and 77 % at the keep-out cut, over the 70 % limit.

Fixes
-----

* RTL (commit ``4ccdd48``): R and B beats land in an input register and are
  handled a cycle later, the W and AW queues became pointer FIFOs whose ready
  input only loads the registered head, the drain address multiply became four
  shallow stages, and the fetch hub keeps its own copy of the band state.
* Floorplan and placement (commit ``e12324b``): placement regions for the fetch
  hub (west), the AXI, fill and drain logic with the top registers (over
  column 2), the writeback hub (east) and each bank's band stages, AXI pins over
  column 2, SLVT on the ``fetch_ready`` gates, and scan chains that cross each
  cut once.

Run ``place_2`` (commit ``e12324b``) gave:

====================  ==============  ==============
Figure                place_1         place_2
====================  ==============  ==============
Top WNS               -64.9 ps        -17.0 ps
Top TNS               -46.5 ns        -0.656 ns
Failing endpoints     1,497           24
Demand, channel 0     75 %            58 %
Demand, channel 1     72 %            62 %
Demand, channel 2     41 %            50 %
Demand, keep-out cut  73 %            59 %
Global route          not run         0 overflow
====================  ==============  ==============

What still fails in ``place_2`` is ``fetch_ready[7]`` (-17 ps, about ten logic
levels from the request register through the arbiters) and ``axi_awready`` and
``axi_wready`` into the writer's 290-bit load enables (-10 to -13 ps). The AXI
inputs also leave 24 slew violations (up to 430 ps against 320 ps) at the first
buffer after the locked BUFx4 driver and 203 um of M7. Both are within the
placement target of -34 ps and stay open for the clock tree and routing.

.. image:: nordend_rfc_place_2.png
