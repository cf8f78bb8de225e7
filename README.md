# Nordend-RFC

Nordend-RFC is the reference-frame compressor and banked line buffer of one decoder
cluster of a video transcoding accelerator. It keeps a compressed 64-row band of a
3840-wide luma reference in 32 SRAM macros, returns decoded 8x4 pixel words to eight
fetch ports exactly 12 cycles after each grant, and compresses reconstructed 4x4
blocks from four writeback ports on their way to memory through one 256-bit AXI4
manager. It is built in ASAP7 at 1.485 GHz as eight copies of the hardened bank
partition `rfc_bank` around the top `nordend_rfc`.

![Routed top level, run route_top_10, with 159 router violations still open](runs/nordend_rfc_route_10.png)

## Targets and results

The partition is signed off: the sign-off command passes in full on it (run
bank_full_2). The top is not signed off. It has had a full run of the command
(top_full_2), which failed on its timing, slew, routing, DRC and LVS, and every
miss stands in `signoff/pending`. Each figure names its run and commit; `runs/`
holds the records.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 673.4 ps at SS, 5 % OCV, setup uncertainty 20 ps | `rfc_bank`: +7.3 ps in the sign-off command's timing, both modes, SS, TT and FF | bank_full_2, acd979a |
| | `nordend_rfc`: -49.9 ps placed, -63.7 ps routed and extracted | route_top_10, f93ed20 |
| | `nordend_rfc` in the sign-off command: -87.7 ps at SS, -13.5 ps at TT | top_full_2, f93ed20 |
| Hold at SS and FF, uncertainty 8 ps | `rfc_bank` +1.4 ps; `nordend_rfc` +1.5 ps in the sign-off command | bank_full_2, acd979a; top_full_2, f93ed20 |
| Flat timing across both levels, both modes | func SS setup -96.4 ps, FF hold +1.9 ps; shift met (+2812 ps, +1.9 ps) | flat_2, f600b6c |
| 8 fetch words a cycle | 8000 per 1000 cycles, RTL and the partition's netlists | bench `workload` and bank_full_2, acd979a |
| 4 encoded blocks a cycle | 4000 per 1000 cycles, RTL and the partition's netlists | bench `workload` and bank_full_2, acd979a |
| Fetch latency 12 cycles, all 64 port-bank pairs | 12 on RTL, with the partition's synthesised and final netlists in all eight copies, and with the top's netlists around the partitions' RTL | bench `latency` and bank_full_2, acd979a; top_full_2, f93ed20 |
| SLVT at most 35 % of cells | `rfc_bank` 19.3 %, `nordend_rfc` 5.0 % | route_3, acd979a; route_top_10, f93ed20 |
| Partition utilisation 62 % (the plan's measure) | 63.0 % routed | route_3, acd979a |
| Channels at most 12 um | 11.664 um | route_top_10, f93ed20 |
| Band wire demand at most 70 % at every cut | 52 to 63 % | route_top_10, f93ed20 |
| Layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M1-M6, top on M2-M7 | route_3, acd979a; route_top_10, f93ed20 |
| Router violations: none | `rfc_bank` 0; `nordend_rfc` 159 in the flow, 84 in the sign-off command's check, 14 of them shorts | route_3, acd979a; route_top_10 and top_full_2, f93ed20 |
| Static IR drop 3 % (1.0 % partition, 2.0 % top) | partition 0.63 % (estimate: 3 mW a macro); top not measured at its bumps (26 % fed only at the die's east and west edges) | bank_full_2, acd979a; top_full_2, f93ed20 |
| Power | partition 34.5 mW on the workload at TT, 28.5 mW of it in the macros; top 372.7 mW, 276.0 mW of it in the partitions (estimates) | bank_full_2, acd979a; top_full_2, f93ed20 |
| DRC and LVS | partition: no marker beyond the stock blocks' on the windows drawn, LVS clean; top: 20 DRC markers and 14 shorts, all at the west edge | bank_full_2, acd979a; top_full_2, f93ed20 |
| Cells: 33,000 a partition, 38,000 top (estimates) | 30,298 and about 93,000 synthesised, `CANDIDATES` = 4 | bank_full_2, acd979a; synthesis_1, a74bd9d and 4ccdd48 |
| SIGNOFF PASS at both levels | partition: PASS; top: FAIL on routing, ir, drc, lvs, slack, electrical, and on clocks, sdc, constrained and exceptions, whose audit timed out | bank_full_2, acd979a; top_full_2, f93ed20 |

Figures through an SRAM macro rest on its typical-only view or its 3 mW estimate,
so they are estimates.

## RTL freeze

The RTL is frozen at commit acd979a, whose register slices on the AXI write
channels were the last change that the runs called for. The outline is fixed
with it: the partition is 82.08 x 204.66 um with its core equal to its die, and
the top 367.632 x 577.800 um, core equal to die (1.57:1, run route_top_10).
From here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

## Status

Closed at this commit: the specification and review table, the reference model,
the RTL at full size, the self-checking bench (11 runs, passing on RTL and on
both levels' netlists; mutants and coverage above the bars at both levels), constraints for both modes with every crossing listed, synthesis,
the partition signed off, the top's floorplan, placement, clock tree with its
own branch to the partitions, routing, timing ECO and GDS, the floorplan, stage,
scan shift and four-state reset checks, flat timing, equivalence of both routed
netlists, and CI through routing at both levels.

Open, each listed in `signoff/pending` where a check fails:

- The top's setup timing: -63.7 ps in the flow and -87.7 ps in the sign-off
  command at SS, on the AXI ready inputs, `fetch_ready` and the AXI data ports.
  Every AXI wire crosses an upper partition on M7 for about 205 um before its
  first cell, and every port path pays the derates on about 485 ps of clock
  latency. The same wires give the slew misses.
- The top's router markers: those at the partitions' pin edges, and those in
  the fetch pins' field at the west edge with the 14 shorts that DRC and LVS
  report.
- The sign-off command's timing audit at the top did not finish within its
  time-out, so clocks, sdc, constrained and exceptions were not judged there;
  the configuration now gives it more time.
- The top's static drop at its bumps: the floorplan's list of bump feed points
  misses the M9 straps, so only the edge-fed figure (26 %) exists.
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
| `make flow` | synthesis, floorplan, grid, scan, placement, clock tree, routing, the top's timing ECO and GDS of both levels, the partition's views and the floorplan check |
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
