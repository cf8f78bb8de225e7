# Nordend-RFC

Nordend-RFC is the reference-frame compressor and banked line buffer of one decoder
cluster of a video transcoding accelerator. It keeps a compressed 64-row band of a
3840-wide luma reference in 32 SRAM macros, returns decoded 8x4 pixel words to eight
fetch ports exactly 12 cycles after each grant, and compresses reconstructed 4x4
blocks from four writeback ports on their way to memory through one 256-bit AXI4
manager. It is built in ASAP7 at 1.485 GHz as eight copies of the hardened bank
partition `rfc_bank` around the top `nordend_rfc`.

![Routed top level, run route_top_2, with 785 router violations still open](runs/nordend_rfc_route_2.png)

## Targets and results

The design is not signed off. The partition has had one full run of the sign-off
command (two items failed, both mended since, and one open item is mended in the
next layout); the top has not had one, and its routing is not clean. Each figure
names its run and commit; `runs/` holds the records.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 673.4 ps at SS, 5 % OCV, setup uncertainty 20 ps | `rfc_bank`: +15.4 ps in the sign-off command's timing, both modes, SS, TT and FF | bank_full_1, e12324b |
| | `nordend_rfc`: -54.3 ps placed, -113.8 ps routed and extracted | route_top_2, ff24c0f |
| Hold at SS and FF, uncertainty 8 ps | `rfc_bank` +6.3 ps; `nordend_rfc` -19.8 ps routed | bank_full_1, e12324b; route_top_2, ff24c0f |
| Flat timing across both levels, both modes | func SS setup -96.9 ps, FF hold -0.03 ps, on the first routed top | flat_1, b2545fd |
| 8 fetch words a cycle | 8000 per 1000 cycles, RTL | bench `workload`, d2faaa0 |
| 4 encoded blocks a cycle | 4000 per 1000 cycles, RTL | bench `workload`, d2faaa0 |
| Fetch latency 12 cycles, all 64 port-bank pairs | 12 on RTL, and with the partition's synthesised and final netlists in all eight copies; the top's netlist not run | bench `latency`, d2faaa0; bank_full_1 |
| SLVT at most 35 % of cells | `rfc_bank` 18.5 %, `nordend_rfc` 6.3 % | route_1, e12324b; place_2, e12324b |
| Partition utilisation 62 % (the plan's measure) | 61.9 % routed | route_1, e12324b |
| Channels at most 12 um | 11.664 um | place_2, e12324b |
| Band wire demand at most 70 % at every cut | 50 to 63 % | route_top_2, ff24c0f |
| Layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M1-M6, top on M2-M7 | route_1, route_top_2 |
| Router violations: none | `rfc_bank` 0; `nordend_rfc` 785 | route_2, route_top_2, ff24c0f |
| Static IR drop 3 % (1.0 % partition, 2.0 % top) | partition VDD 0.57 %, VSS 0.48 % (estimate: 3 mW a macro); top not run | bank_full_1, e12324b |
| Power | partition 34.7 mW on the workload at TT, 28.5 mW of it in the macros (estimate) | bank_full_1, e12324b |
| DRC and LVS | partition: no marker beyond the stock blocks', LVS clean; top not run | bank_full_1, e12324b |
| Cells: 33,000 a partition, 38,000 top (estimates) | 30,302 and 92,836 synthesised, `CANDIDATES` = 4 | synthesis_1, a74bd9d and 4ccdd48 |
| SIGNOFF PASS at both levels | partition: FAIL (crossings, since listed and passing; record); top: not run | bank_full_1 |

Figures through an SRAM macro rest on its typical-only view or its 3 mW estimate,
so they are estimates.

## Status

Closed at this commit: the specification and review table, the reference model,
the RTL at full size, the self-checking bench (11 runs, passing on RTL and, at
the partition level, on its netlists; mutants and coverage above the bars at
both levels), constraints for both modes with every crossing listed, synthesis,
the partition's floorplan, placement, clock tree, routing, GDS, abstract and
views, the top's floorplan, placement, clock tree, routing and GDS, the
floorplan, stage, scan shift and four-state reset checks, flat timing,
equivalence of both routed netlists, and CI through routing at both levels.

Open, each listed in `signoff/pending` where a check fails:

- The top's timing: -113.8 ps setup and -19.8 ps hold after extraction, on
  `wb_valid`, the AXI ready inputs and `axi_rdata`. The top's clock tree reaches
  its registers at about 600 ps at SS, and the derates on that latency cost
  every port path about 60 ps.
- The top's 785 router violations, 608 of them in one column of grid vias over
  `u_bank4`.
- Not run yet: the full sign-off command at the top, and a full run on the
  partition's current layout with `--record`. RTL freeze is not declared.
- The top is about 93,000 cells against the plan's estimate of 38,000; the
  return path's five register stages of 2,560 bits alone are 12,800 flops (see
  the synthesis record).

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
| `make sim-all` | every bench run in Verilator and in the four-state simulator |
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
