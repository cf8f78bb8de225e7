# Nordend-RFC

Nordend-RFC is the reference-frame compressor and banked line buffer of one decoder
cluster of a video transcoding accelerator. It keeps a compressed 64-row band of a
3840-wide luma reference in 32 SRAM macros, returns decoded 8x4 pixel words to eight
fetch ports exactly 12 cycles after each grant, and compresses reconstructed 4x4
blocks from four writeback ports on their way to memory through one 256-bit AXI4
manager. It is built in ASAP7 at 1.485 GHz as eight copies of the hardened bank
partition `rfc_bank` around the top `nordend_rfc`.

![Routed top level, run route_top_21, with 119 router violations still open](runs/nordend_rfc_route_21.png)

## Targets and results

The partition is signed off: the sign-off command passes in full on it (run
bank_full_2). The top is not signed off. Its latest full run of the command
(top_full_3, on the layout of route_top_21) fails on setup at SS, port-register
clock skew, slew, the port buffers, levels, routing, DRC and LVS. Every miss
stands in `signoff/pending`. Each figure names its run and commit; `runs/` holds the
records.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 673.4 ps at SS, 5 % OCV, setup uncertainty 20 ps | `rfc_bank`: +7.3 ps in the sign-off command's timing, both modes, SS, TT and FF | bank_full_2, acd979a |
| | `nordend_rfc`: met placed, and met routed and extracted in the flow (worst clock path +15.0 ps) | route_top_21, 8f8b04b |
| | `nordend_rfc` in the sign-off command: -33.1 ps at SS on 69 of 66,512 endpoints (`axi_rdata` into its capture registers); TT and FF met | top_full_3, 8f8b04b |
| | `nordend_rfc` of the run before, in the sign-off command: +2.1 ps, all corners and modes | top_se_16 on route_top_16, a71c877 |
| Hold at SS and FF, uncertainty 8 ps | `rfc_bank` +1.4 ps; `nordend_rfc` +5.6 ps at FF in the sign-off command, both modes | bank_full_2, acd979a; top_full_3, 8f8b04b |
| Flat timing across both levels, both modes | register to register: setup +9.7 ps at SS, hold +4.3 ps at FF; port paths against the whole macro's mean clock arrival: setup -31.8 ps, hold -20.9 ps (see the record) | flat_3, 8f8b04b |
| 8 fetch words a cycle | 8000 per 1000 cycles, RTL and the partition's netlists | bench `workload` and bank_full_2, acd979a |
| 4 encoded blocks a cycle | 4000 per 1000 cycles, RTL and the partition's netlists | bench `workload` and bank_full_2, acd979a |
| Fetch latency 12 cycles, all 64 port-bank pairs | 12 on RTL, with the partition's synthesised and final netlists in all eight copies, and with the top's netlists around the partitions' RTL | bench `latency` and bank_full_2, acd979a; top_full_3, 8f8b04b |
| SLVT at most 35 % of cells | `rfc_bank` 19.3 %, `nordend_rfc` 7.9 % | route_3, acd979a; route_top_21, 8f8b04b |
| Partition utilisation 62 % (the plan's measure) | 63.0 % routed | route_3, acd979a |
| Channels at most 12 um | 11.664 um | route_top_21, 8f8b04b |
| Band wire demand at most 70 % at every cut | 50 to 68 % | route_top_21, 8f8b04b |
| Layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M1-M6, top within M1-M7 | route_3, acd979a; route_top_21, 8f8b04b |
| Router violations: none | `rfc_bank` 0; `nordend_rfc` 119 in the flow (100 at the partitions' pin edges), 34 in the sign-off command's check (15 at the pin edges, 19 with 6 shorts beside the fetch handshake pins) | route_3, acd979a; route_top_21 and top_full_3, 8f8b04b |
| Static IR drop 3 % (1.0 % partition, 2.0 % top) | partition 0.63 % (estimate: 3 mW a macro); top at its bumps 1.56 % on VDD and 1.16 % on VSS | bank_full_2, acd979a; top_full_3, 8f8b04b |
| Power | partition 34.5 mW on the workload at TT, 28.5 mW of it in the macros; top 101.3 mW in the sign-off command without the partitions' own power, which it did not add as `levels` failed; 372.7 mW with them on the layout of route_top_10 (estimates) | bank_full_2, acd979a; top_full_3, 8f8b04b; top_full_2, f93ed20 |
| DRC and LVS | partition: no marker beyond the stock blocks' on the windows drawn, LVS clean; top: 5 shorts in LVS, all beside the fetch handshake pins; 4 DRC markers beyond the stock blocks' (2 at those shorts, 2 V6 at a partition's pin edge) | bank_full_2, acd979a; top_full_3, 8f8b04b |
| Cells: 33,000 a partition, 38,000 top (estimates) | 30,298 and about 93,000 synthesised, `CANDIDATES` = 4 | bank_full_2, acd979a; synthesis_1, a74bd9d and 4ccdd48 |
| SIGNOFF PASS at both levels | partition: PASS; top: FAIL, 22 checks pass; failed: slack, clocks, electrical, levels; open: routing, drc, lvs | bank_full_2, acd979a; top_full_3, 8f8b04b |

Figures through an SRAM macro rest on its typical-only view or its 3 mW estimate,
so they are estimates.

## RTL freeze

The RTL is frozen at commit acd979a, whose register slices on the AXI write
channels were the last change that the runs called for. The outline is fixed
with it: the partition is 82.08 x 204.66 um with its core equal to its die, and
the top 367.632 x 577.800 um, core equal to die (1.57:1, runs route_top_10 and
route_top_21).
From here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

## Status

Closed at this commit: the specification and review table, the reference model,
the RTL at full size, the self-checking bench (11 runs, passing on RTL and on
both levels' netlists; mutants and coverage above the bars at both levels),
constraints for both modes with every crossing listed, synthesis, the partition
signed off, the top's floorplan with its bump-fed grid, placement, clock tree
with its own branch to the partitions, routing, timing ECO and GDS, the
floorplan, stage, scan shift and four-state reset checks on the final netlists,
flat timing, equivalence of both routed netlists, and CI through routing at both
levels. At the top the sign-off command passes hold at every corner, the drop at
the bumps, equivalence, mutants, the gate-level bench, and the constraint, SDC
and exception checks (top_full_3).

Open, each listed in `signoff/pending` where a check fails:

- The top's setup at SS in the sign-off command: -33.1 ps on 69 endpoints, the
  AXI read data into its capture registers. Over the upper partitions the AXI
  wires run on M7 alone, and where the router moves one next to its neighbour
  (`axi_rdata[168]` three tracks aside, beside `axi_rdata[169]`), its
  capacitance doubles to 57 fF. The same wires give the 12 slew misses. A
  spacing rule on the AXI nets is the next step. The flow itself reads setup
  met, and the run before (route_top_16, without the writeback pins' new order)
  passed setup in the sign-off command at +2.1 ps.
- Two `fetch_req` ports meet logic without a buffer: the timing ECO removed
  their port buffers in route_top_21.
- Port-register clock skew: the AXI write data slice's registers, which the
  flow clocks one buffer late for their ready input, stand up to 37.6 ps after
  the mean clock arrival, against 33.7 ps (130 of 5,163 port registers).
- `levels`: the partition's GDS was written again when its abstract's options
  moved, with the same layout and new time stamps, so its own run (bank_full_2)
  did not judge this file, and the top's power leaves the partitions out.
- Router markers: 34 in the sign-off command's check (119 in the flow's own).
  15 stand at the partitions' pin edges, where the top's M5 and M6 wires meet
  the abstract's merged shapes beside the pins, and 19 beside the fetch
  handshake pins at the west edge, with the shorts that LVS reports.
- Port paths in flat timing, against the mean clock arrival over both levels'
  registers: setup -31.8 ps and output hold -20.9 ps (run flat_3). Register to
  register paths meet.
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
