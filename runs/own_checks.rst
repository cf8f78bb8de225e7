Own checks seen to fail
=======================

``make signoff`` runs the sign-off command on both levels and then the
project's own checks of what the command does not measure. ``make flow``, on
which it depends, runs the floorplan check. Each own check below was seen to
fail once on a bad input. The tests run under ``make model-test`` in seconds and
need no layout.

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Check
     - What it checks
     - Bad input that made it fail
     - Command
   * - Flat timing (``flow/flat_timing.tcl``, ``scripts/check_flat_timing.py``)
     - Both levels' routed netlists and parasitics together, func and shift at
       SS and FF: setup and hold from register to register and at the ports,
       and the worst path into and out of each partition copy. Any negative
       slack fails.
     - Crafted summaries: -20.85 ps of output hold at FF, -1.00 ps of setup
       into ``u_bank4``, a path not found (``none``), and a run, a summary
       file or a reference missing
     - ``python3 -m pytest tests/test_check_flat_timing.py``
   * - Flat timing session
     - The session itself
     - The partition's layout folder without its parasitics: the session
       stopped at the first ``read_spef`` and exited 1, and the check then
       failed on the missing summary
     - ``flow/flat_timing.tcl`` run as ``make flat-timing`` runs it, with
       ``BANK_LAYOUT`` set to a folder that holds only ``final.v``
   * - Clock skew and insertion delay (flat timing)
     - Insertion delay from ``clk`` to the partitions' registers, to the top's
       and to all of them, and the skew of each set, at SS and FF
     - A summary without the top registers' clock line
     - ``python3 -m pytest tests/test_check_flat_timing.py``
   * - Scan shift (``scripts/scan_check.py``)
     - Each chain traced from ``scan_in`` to ``scan_out`` and shifted in the
       simulator, with the lengths that stitching reported
     - On a netlist of five flops: a chain link cut, a flop skipped, a flop
       held out of shift (its ``SE`` tied low), and a length unlike the
       stitching log
     - ``python3 -m pytest tests/test_checks.py -k scan``
   * - Four-state reset (``scripts/reset_x_check.py``)
     - Every ready and valid output low and known in reset
     - A copy of the RTL with ``axi_bready`` high in reset, and one with it
       held at its own unknown value
     - ``python3 -m pytest tests/test_checks.py -k reset``
   * - Utilization (``scripts/check_floorplan.py``)
     - Partition cells with taps over the core less macros and their halos,
       62 +- 2 % once routed
     - The test partition routed at 42.2 %
     - ``python3 -m pytest tests/test_floorplan_utilization.py``
   * - SLVT share (same script)
     - At most 35 % of the cells at each level
     - The test partition with 66.7 % of its cells SLVT
     - ``python3 -m pytest tests/test_check_floorplan.py``
   * - Floorplan check (same script)
     - Layers, pin sides, macro columns and orientation, channels, keep-out
       and band wire demand. The top is checked placed in ``make flow`` and
       routed in ``make signoff``.
     - The bad partition and top cases: a pin on M7 on the wrong edge, macros
       turned away, a 16 um channel, a cell in the keep-out with no routing
       blockage over it, and 5,000 nets across the band
     - ``python3 -m pytest tests/test_check_floorplan.py``
   * - Bench on the final netlists (``make gatesim-final``)
     - The latency and workload runs on both levels' final netlists in the
       four-state simulator: 64 port-bank pairs at 12 cycles, at least 8000
       fetch words and 4000 encoded blocks per 1000 cycles, and BENCH PASS
     - The top's ``fetch_rvalid[3]`` buffer tied low, the partition's first
       SRAM write enable tied low, the partition netlist left out, a netlist
       path that does not exist, and a 3 s time limit (record
       ``gatesim_final_1``)
     - ``make gatesim-final`` on the altered netlists
   * - Stage check (``scripts/check_stage.py``)
     - Setup slack of each level's placed and routed stage, and hold slack and
       router markers of its routed stage
     - A summary at -40.12 ps, one at -0.00 ps, a routed summary with hold at
       -0.004 ps, one with hold printed as -0.00 ps, one without its hold
       line, and a DRC report with three markers
     - ``python3 -m pytest tests/test_check_stage.py``
   * - Bench runs the design fails (``make sim-misses``, in ``make test``)
     - Each run listed as a miss fails and has its row in ``signoff/pending``
     - ``conflict_latency`` without its row, ``latency`` listed while it
       passes, and ``workload`` listed as a miss while it passes
     - ``make sim-misses``, with the list or the row changed by hand

The specification gives no figure for clock skew or insertion delay
(*Nordend-RFC specification*, Clocks and resets, asks only that the boundary
registers on both sides of each partition line up), and the limits of neither
level set one. Flat timing therefore reports these figures without judging
them, and the check fails only when one is missing.

The equivalence proofs, which ``make signoff`` also runs, are judged by the
equivalence checker's own verdict and are not covered here.
