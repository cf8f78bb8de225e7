# Nordend-RFC

Nordend-RFC is the reference-frame compressor and banked line buffer of one decoder
cluster of a video transcoding accelerator. It keeps a compressed 64-row band of a
3840-wide luma reference in 32 SRAM macros, returns decoded 8x4 pixel words to eight
fetch ports exactly 12 cycles after each grant, and compresses reconstructed 4x4
blocks from four writeback ports on their way to memory through one 256-bit AXI4
manager. It is built in ASAP7 at 1.485 GHz as eight copies of the hardened bank
partition `rfc_bank` around the top `nordend_rfc`.

![The top as routed in run route_top_38: partitions with their SRAMs, the monitor keep-out with its halo and lane, the spare cell clusters, the band's cell density and the pins of each side](runs/nordend_rfc_route_38.png)

## Targets and results

Both levels are signed off, and release 1.0 is commit 5881dd6. On a clean
clone of that commit, `make signoff` ran in one piece (2 h 57 min): the flow
rebuilt both layouts, the sign-off command passed in full with `--record` on
the partition (bank_full_5) and on the top (top_full_6), and every own check
passed. `make release-bars` then passed at both levels in the same clone
(bank_release_3 and top_release_2). `signoff/pending` is empty. The release
record is *Release 1.0* in `runs/`.

Each figure names its run and commit, and `runs/` holds the records. The
partition's layout is that of route_3 (commit acd979a) throughout, with its GDS
written without time stamps since commit cdfc36e; the top's is route_top_32
(commit b519045). The clean clone of the release rebuilt both byte for byte.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 673.4 ps at SS, 5 % OCV, setup uncertainty 20 ps | `rfc_bank`: +7.3 ps in the sign-off command, both modes, SS, TT and FF | bank_full_5, 5881dd6 |
| | `nordend_rfc`: +7.3 ps at SS in the sign-off command (`axi_arready` into the read address valid register), +64.2 ps at TT and +94.3 ps at FF; the shift mode meets by 2.8 ns. The flow's final report reads the same +7.3 ps | top_full_6, 5881dd6 |
| Hold, uncertainty 8 ps | `rfc_bank` +1.4 ps; `nordend_rfc` +7.4 ps at FF in the sign-off command, both modes | bank_full_5, 5881dd6; top_full_6, 5881dd6 |
| Flat timing across both levels, both modes, against the mean clock arrival at the top's port registers | setup +8.4 ps at SS (+9.7 ps register to register), hold +4.3 ps at FF; every partition copy meets at its boundary | flat_6, 5881dd6 |
| 8 fetch words a cycle | 8000 per 1000 cycles on RTL, and on the top's final netlist with the partition's final netlist in all eight slots | bench `workload` on RTL in CI, 5881dd6; gatesim_final_4, 5881dd6 |
| 4 encoded blocks a cycle | 4000 per 1000 cycles, the same two ways | bench `workload` on RTL in CI, 5881dd6; gatesim_final_4, 5881dd6 |
| Fetch latency 12 cycles, all 64 port-bank pairs | 12 on all 64 pairs, the same two ways | bench `latency` on RTL in CI, 5881dd6; gatesim_final_4, 5881dd6 |
| SLVT at most 35 % of cells | `rfc_bank` 19.3 %, `nordend_rfc` 9.9 % of the routed top's cells | route_3, acd979a; route_top_32, b519045 |
| Partition utilisation 62 % (the plan's measure) | 63.0 % routed | route_3, acd979a |
| Channels at most 12 um | 11.664 um | route_top_32, b519045 |
| Band wire demand at most 70 % at every cut | 50 to 69 % | route_top_32, b519045 |
| Layers: partition M1-M6, top M1-M7, M8-M9 supply | partition routed on M1-M6, top on M2-M7 | route_3, acd979a; route_top_32, b519045 |
| Router violations: none | `rfc_bank` 0; `nordend_rfc` 0 in the flow's check; 0 markers in the sign-off command's check | route_3, acd979a; route_top_32, b519045; top_full_6, 5881dd6 |
| Static IR drop 3 % (1.0 % partition, 2.0 % top) | partition 0.63 %; top at its bumps 1.66 % on VDD and 1.46 % on VSS (estimates: 3 mW a macro) | bank_full_5, 5881dd6; top_full_6, 5881dd6 |
| Power | partition 34.5 mW on the workload at TT, 28.5 mW of it in the macros; macro 380.0 mW, 104.0 mW in the top's own cells and 276.0 mW in the partitions, 228.0 mW of it in the 32 SRAMs (estimates) | bank_full_5, 5881dd6; top_full_6, 5881dd6 |
| DRC and LVS | no DRC marker beyond the stock blocks' on the windows drawn (430 of the top's 2,146), and the traced connectivity clean (the kit has no LVS deck), at both levels | bank_full_5, 5881dd6; top_full_6, 5881dd6 |
| Cells: 33,000 a partition, 38,000 top (estimates) | 30,298 and 93,208 synthesised, `CANDIDATES` = 4 (see the synthesis record) | bank_full_5, 5881dd6; top_full_6, 5881dd6 |
| SIGNOFF PASS at both levels | partition: PASS, 28 checks (29 with the release bars); top: PASS, 29 checks (30 with the release bars) | bank_full_5, 5881dd6; bank_release_3, 5881dd6; top_full_6, 5881dd6; top_release_2, 5881dd6 |

Figures through an SRAM macro rest on its typical-only view or its 3 mW estimate,
so they are estimates. Setup at the top meets by 7.3 ps at SS, above the 5 ps
that we aim to keep in hand; the partition's hold margin is 1.4 ps against the
3 ps aimed for.

What was run at commit 5881dd6, on a clean clone: `make signoff` in one
piece, that is the flow, the full sign-off command at both levels with
`--record` (bank_full_5 and top_full_6), and the own checks (flat_6, the
stage and routed floorplan checks, the four-state reset check, the scan shift,
equivalence and gatesim_final_4); then `make release-bars` (bank_release_3 and
top_release_2), the hand-off views (handoff_3) and the pin order tables. CI
passed on the same commit.

## Release 1.1 in progress

Release 1.1 is the next layout revision of both levels, with the RTL and the
top's outline and pins unchanged. Its layout is built from commit 99118a0
(partition route_4, top route_top_38, record *Release 1.1 layout* in `runs/`).
It is not yet released: `make signoff` has not run on a clean clone, the top
has not had a full run of the sign-off command, and the release bars have not
run. What changed against release 1.0:

- The partition's abstract (also its hand-off LEF) is closed over the whole
  outline on M1 to M6 and V1 to V5, except each signal pin with the layer's
  spacing to a wide shape beside it (18 nm on M3, 72 nm on M5) and the supply
  straps. The top reaches each pin on its own track from outside the edge.
- The top keeps a lane for the monitor's wires free of its own shapes: 40 M4
  tracks from the square to the channel between columns 1 and 2, then 40 M5
  tracks to the north edge. The top's hand-off abstract leaves the square and
  the lane open; the integration notes give the lane and say how the chip
  places the monitor.
- Both levels carry spare cells for metal-only changes, on a grid set by reach
  (specification, section Spare cells; integration notes, section Spare cells).
  `make spare-trial` makes a metal-only change on a copy of each level.
- The partition repairs hold again on its routed, extracted wires.

| Figure | Release 1.0 | Release 1.1 layout | Run, commit |
|---|---|---|---|
| Partition setup / hold, sign-off command | +7.3 / +1.4 ps | +7.2 / +6.4 ps | bank_full_5, 5881dd6; bank_full_6 (SIGNOFF PASS, 28 checks), ca59dc2 |
| Top setup at SS / hold at FF, flow's final report | +7.3 / +7.4 ps | +7.1 / +7.4 ps | route_top_32, b519045; route_top_38, 99118a0 |
| Top in the sign-off command: setup at SS / hold at FF, power (estimate) | +7.3 / +7.4 ps, 380.0 mW | +7.1 / +7.4 ps, 380.6 mW | top_full_6, 5881dd6; top_partial_2 (14 checks, all pass), 99118a0 |
| Top static drop at the bumps, VDD / VSS (limit 2 %) | 1.66 / 1.46 % | 1.70 / 1.43 % | top_full_6, 5881dd6; top_partial_3, 5a00c97 |
| Flat timing, setup at SS / hold at FF, every partition copy meeting | +8.4 / +4.3 ps | +7.0 / +7.1 ps | flat_6, 5881dd6; flat_8, 99118a0 |
| Partition placed cells, cell area (sign-off command) | 39,828, 6,469 um2 | 39,165, 6,423 um2 | bank_full_5, 5881dd6; bank_full_6, ca59dc2 |
| Spare cells: partition, top | none | 290 cells, 34.3 um2; 710 cells, 83.8 um2 | route_4, f9ee16f; route_top_38, 99118a0 |
| Partition utilization (own measure) | 63.0 % | 62.5 % | route_3, acd979a; route_4, f9ee16f |
| SLVT share: partition, top | 19.3 %, 9.9 % | 18.3 %, 9.4 % | route_3, acd979a, route_top_32, b519045; route_4, f9ee16f, route_top_38, 99118a0 |
| Partition power on the workload at TT | 34.5 mW | 34.9 mW | bank_full_5, 5881dd6; bank_full_6, ca59dc2 |
| Top shapes inside partition outlines off their pins | 15,131 | 0 | route_top_32, b519045; route_top_38, 99118a0 |
| Top shapes in the monitor lane | no lane | 0 | route_top_38, 99118a0 |
| Top pins against release 1.0's pin order table | -- | equal | route_top_38, 99118a0 |
| Band demand at channel 1, placed / routed | 69 % routed | 69.3 % / 70.5 % (limit 70 %) | route_top_32, b519045; route_top_38, 99118a0 |

## RTL freeze

The RTL was frozen at commit acd979a. Since then it took two changes, each
named with its reason in its commit: the AXI write slices became two-entry
queues whose ready inputs reach only control registers, and the writeback skid
buffers load their free entry on ready (port-register skew in top_full_3); the
read slot of those slices was then copied once for each 32 output bits, with
the ready at the last select (`axi_wready` setup in route_top_22 and
route_top_23). The outline is fixed: the partition is 82.08 x 204.66 um and the
top 367.632 x 577.800 um, each with its core equal to its die.

## Status

Closed at release 1.0 (commit 5881dd6): the specification and review table,
the reference model, the RTL at full size, the self-checking bench (11 runs,
passing on RTL and on both levels' netlists; mutants and coverage above the
bars), constraints for both modes with every crossing listed, synthesis,
floorplans with the bump-fed grid, placement, clock trees, routing, the top's
timing ECO, GDS, the partition's rewritten abstract, the flow's final timing
on the sign-off extraction and timer, sign-off of both levels (SIGNOFF PASS,
nothing pending), flat timing, the scan shift, the four-state reset check,
equivalence of both routed netlists, the hand-off views and pin order tables,
the bench on the final netlists, CI, and the release itself: `make signoff`
and the release bars on a clean clone, which rebuilt both levels byte for
byte.

Done for release 1.1 on the layout of commit 99118a0: the closed partition
abstract and the routed floorplan check that counts top shapes inside the
outlines, the monitor lane with the top's hand-off abstract open over the
square and the lane, spare cells at both levels with the metal-only trial,
partition hold at +6.4 ps, the bench's profile, and the four-state run of the
packer run (it passes). Flat timing, the scan shift, the four-state reset check
and equivalence pass on this layout (flat_7 and the own checks in the record
*Release 1.1 layout*).

Open:

- Release 1.1 is not cut. The layout of commit 99118a0 has passed the
  sign-off command in full at the partition (bank_full_6) and in part at the
  top (top_partial_2 and top_partial_3, 20 checks); the top's clocks, timing
  audit, DRC, routing and mutant checks have not run on it, nor `make signoff`
  on a clean clone and the release bars.
- Band wire demand at channel 1 reads 70.5 % on the routed top of
  route_top_38 against the specification's 70 % (69.3 % placed), so the
  routed floorplan check, and with it `make signoff`, fails. The cut lies on
  the memory hub's west edge; global and detailed routing show no overflow and
  no violation there.
- The bench's 11 runs take 36.5 to 38.4 s in the sign-off command, against its
  40 s limit and the 30 s aimed for. 85 % of the simulated cycles wait on
  register-ring packets at 250 MHz, one at a time, so the time falls much
  further only with a faster ring clock in some runs or fewer register reads
  (record *Bench run time*).
- Setup at the top rests on the wire lanes, which keep other wires at least
  three tracks from the three AXI ready inputs over the partitions; the other
  AXI wires keep one free track on each side, and their slack still moves with
  the router's choice of the tracks beyond. The ready inputs also move with the
  placement around their port registers (record *Release 1.1 layout*).
- Release 1.0 itself keeps the weaknesses that release 1.1 answers: partition
  hold +1.4 ps, the top's router in the partitions' outer micron, and the
  top's hand-off abstract closed over the monitor's square.
- A few partition registers meet the top's ports directly (the ring outputs of
  `u_bank7` and the scan inputs of `u_bank0`); flat timing and the sign-off
  command leave them out of the port budgets' reference.
- Mutants: each level's draw leaves six survivors (28 of 30 caught over all
  modules and 16 of 20 in control logic, against bars of 26 and 14). Since
  the release, the packer run catches one of them (mutant 15 of the top),
  and the top's check reads 29 of 30 (top_mutants_1).
  The other eleven show only after counts of 65,536 and more, only from a
  start state other than the mutant check's, or never under legal stimulus.
  The record *Surviving mutants and the bench* gives the reason for each.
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
| `make flow` | synthesis, floorplan, grid, scan, placement, clock tree, routing, the top's timing ECO, final extraction and reports, and GDS of both levels, the partition's views and abstract, and the floorplan check |
| `make stage-check` | setup slack of each level's placement and routing, and hold slack and router markers of its routing |
| `make equivalence` | proves the routed netlist of each level equal to its RTL |
| `make flat-timing` | both levels' routed netlists timed together in both modes, with each partition copy's boundary slack and the clock figures |
| `make scan-check`, `make reset-x-check` | the scan shift through every chain, and the four-state reset check |
| `make gatesim-final` | the bench's latency and workload runs on both levels' final netlists, outside CI |
| `make sim-all` | every bench run in Verilator and in the four-state simulator |
| `make spare-trial` | a metal-only change with the spare cells on a copy of each routed level, its layout checks and equivalence proofs |
| `make handoff` | the hand-off views of both levels into `build/handoff/`, with a manifest |
| `make pin-order` | the pin order tables in `doc/` from the routed layouts (the top's pins are placed from release 1.0's, in `flow/nordend_rfc.pins.csv`) |
| `make pictures` | the layout pictures |
| `make signoff` | the flow, then the sign-off command in full at each level and the project's own checks, outside CI |
| `make release-bars` | the sign-off command with the release bars at each level, after `make signoff`, outside CI |

Tools needed: the sign-off command `signoff` (only its SIGNOFF PASS counts as
signed off), OpenROAD, Verilator, KLayout, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence programs named with their versions
in `tools/`. A clean checkout builds into `build/`.

## Documents

`doc/` holds the *Nordend-RFC specification* (with the floorplan and clocking),
*Nordend-RFC ports and registers* (every port and register, and the outcome where
requests meet), the *Nordend-RFC integration notes* (clocks, resets, supply,
budgets, scan and the hand-off), the pin order tables and the *Nordend-RFC
design review*. `runs/` holds the table of runs and a record of each run that
decided something.
