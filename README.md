# Nordend-RFC

Nordend-RFC is the reference-frame compressor and banked line buffer of one decoder
cluster of a video transcoding accelerator. It keeps a compressed 64-row band of a
3840-wide luma reference in 32 SRAM macros, returns decoded 8x4 pixel words to eight
fetch ports exactly 12 cycles after each grant, and compresses reconstructed 4x4
blocks from four writeback ports on their way to memory through one 256-bit AXI4
manager. It is built in ASAP7 at 1.485 GHz as eight copies of the hardened bank
partition `rfc_bank` around the top `nordend_rfc`.

![Routed top level, run route_top_1, with its router violations still open](runs/nordend_rfc_route_1.png)

## Targets and results

The design is not signed off: the sign-off command has not run in full at either
level, and the top's routing is not clean. Each figure names its run and commit;
`runs/` holds the records.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 673.4 ps at SS, 5 % OCV, setup uncertainty 20 ps | `rfc_bank` routed: +15.4 ps in the sign-off command's timing checks, both modes, SS, TT and FF | bank_timing_1, e12324b |
| | `nordend_rfc`: -17.0 ps placed on the placed partition's views, -43.0 ps placed on the routed partition's views, -93.5 ps routed | place_2, e12324b; place_3 and route_top_1, bcd9a9d |
| Hold at SS and FF, uncertainty 8 ps | `rfc_bank` +6.3 ps; `nordend_rfc` -0.03 ps routed | bank_timing_1, e12324b; route_top_1, bcd9a9d |
| Ring clock 4.0 ns, scan shift 5.0 ns | met in the partition's sign-off timing | bank_timing_1, e12324b |
| 8 fetch words a cycle | 8000 per 1000 cycles, RTL | bench `workload`, d2faaa0 |
| 4 encoded blocks a cycle | 4000 per 1000 cycles, RTL | bench `workload`, d2faaa0 |
| Fetch latency 12 cycles, all 64 port-bank pairs | 12 on RTL; netlist runs not made | bench `latency`, d2faaa0 |
| SLVT at most 35 % of cells | `rfc_bank` 18.5 %, `nordend_rfc` 6.1 % | route_1, e12324b; place_2, e12324b |
| Partition utilisation 62 % (the plan's measure) | 61.9 % routed | route_1, e12324b |
| Channels at most 12 um | 11.664 um | place_2, e12324b |
| Band wire demand at most 70 % at every cut | 50 to 62 % | place_2, e12324b |
| Layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M1-M6, top on M2-M7 | route_1, route_top_1 |
| Router violations: none | `rfc_bank` 0; `nordend_rfc` 99,145 | route_1; route_top_1 |
| Static IR drop 3 % (1.0 % partition, 2.0 % top) | not run | -- |
| Cells: 33,000 a partition, 38,000 top (estimates) | 30,302 and 92,836 synthesised, `CANDIDATES` = 4 | synthesis_1 |
| SIGNOFF PASS at both levels | not run in full | -- |

The SRAM macros have a typical timing view only, so every path through them is an
estimate, and so will be any power or IR figure that counts their 3 mW each.

## Status

Closed at this commit: the specification and review table, the reference model,
the RTL at full size, the self-checking bench (11 runs passing on RTL; the
sign-off command's mutants check passes at both levels), constraints for both
modes, synthesis, the partition's floorplan, placement, clock tree, routing, GDS
and views, the top's floorplan and placement, the floorplan and stage checks, the
equivalence proofs of the routed partition, and CI.

Open, each listed in `signoff/pending` where a check fails:

- The top's routing: 99,145 router violations in the fetch-hub column, setup
  -93.5 ps and hold -0.03 ps after extraction, and -43.0 ps at placement.
- The partition fails the sign-off command's `port_buffers` item on 15 ports (the
  ring inputs) that meet logic with no buffer.
- Not run yet: the full sign-off command at either level, gate-level runs, the
  four-state reset run, the scan shift simulation, flat timing across the levels,
  power and IR drop, DRC and LVS. RTL freeze is not declared.
- The top is about 93,000 cells against the plan's estimate of 38,000; the return
  path's five register stages of 2,560 bits alone are 12,800 flops (see the
  synthesis record).

## Using the repository

The test command, which CI runs:

    make test

It runs the model and check-script tests (pytest) and every bench run in
Verilator, and closes on a count of passed and failed runs. Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis, floorplan, grid, scan, placement, clock tree, routing and GDS of both levels, the partition's views and the floorplan check |
| `make stage-check` | setup slack and router markers of each level's placement and routing |
| `make equivalence` | proves the routed netlist of each level equal to its RTL |
| `make sim-poppy-all` | every bench run in the four-state simulator |
| `make pictures` | layout pictures for the run records |
| `make signoff` | the flow, then the sign-off command in full at each level, outside CI |

Tools needed: the sign-off command `signoff` (only its SIGNOFF PASS counts as
signed off), OpenROAD, Verilator, KLayout, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence programs named with their versions
in `tools/`. A clean checkout builds into `build/`.

## Documents

`doc/` holds the *Nordend-RFC specification* (with the floorplan and clocking),
*Nordend-RFC ports and registers* (every port and register, and the outcome where
requests meet), the *Nordend-RFC integration notes* and the *Nordend-RFC design
review*. `runs/` holds the table of runs and a record of each run that decided
something.
