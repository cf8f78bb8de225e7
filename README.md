# Nordend-RFC

Nordend-RFC is the reference-frame compressor and banked line buffer of one decoder
cluster of a video transcoding accelerator. It keeps a compressed 64-row band of a
3840-wide luma reference in 32 SRAM macros, returns decoded 8x4 pixel words to eight
fetch ports exactly 12 cycles after each grant, and compresses reconstructed 4x4
blocks from four writeback ports on their way to memory through one 256-bit AXI4
manager. It is built in ASAP7 at 1.485 GHz as eight copies of the hardened bank
partition `rfc_bank` around the top `nordend_rfc`.

![The top as routed in run route_top_42: partitions with their SRAMs, the monitor keep-out with its halo and lane, the spare cell clusters, the band's cell density and the pins of each side](runs/nordend_rfc_route_42.png)

## Targets and results

The design is not signed off while a row stands in `signoff/pending`: fetch
latency under bank conflicts misses item 5, Latency, of *Nordend-RFC
requirements* (see Open). The top was laid out again at commit 0bc7b8d
(route_top_43): its timing ECO now holds every output to the budget counted
from the mean clock arrival at the top's port registers, and flat timing
passes (record *Outputs timed against the port registers*). On route_top_43
the sign-off command has run only its slack and electrical items
(top_slack_1, SIGNOFF PARTIAL, both passed); its last full runs, SIGNOFF PASS
at both levels with `--record`, are bank_full_9 and top_full_10 at commit
f4b5688, on route_5 (the partition, whose inputs no commit has changed since
6ed7d61) and route_top_42, which differs from route_top_43 in four cells. The
own checks of `make signoff` ran on route_top_43, each as its own target, and
passed: the stage checks, the routed floorplan check, metal spacing, flat
timing, the four-state reset check, the scan shift, the equivalence proofs and
the bench on the final netlists. The new top
layout has not been rebuilt on a clean clone; CI rebuilds the flow from a
clean checkout and runs the stage and metal spacing checks on it. Release 1.0 is commit 5881dd6, with its record *Release 1.0* in
`runs/`; no later release is cut.

Each figure names its run and commit, and `runs/` holds the records.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 673.4 ps at SS, 5 % OCV, setup uncertainty 20 ps | `rfc_bank`: +10.9 ps in the sign-off command, both modes, SS, TT and FF | bank_full_9, f4b5688 |
| | `nordend_rfc`: +8.2 ps at SS in the sign-off command's slack item (the input `axi_rdata[146]`), as in the flow's final report; TT and FF last judged in full on route_top_42 (+66.5 and +100.9 ps) | top_slack_1, route_top_43, 0bc7b8d; top_full_10, f4b5688 |
| Hold, uncertainty 8 ps | `rfc_bank` +6.4 ps; `nordend_rfc` +7.7 ps at FF in the sign-off command | bank_full_9, f4b5688; top_slack_1, 0bc7b8d |
| Flat timing across both levels, both modes, against the mean clock arrival at the top's port registers | setup +5.4 ps at SS (register to register; outputs +14.7 ps, inputs +9.7 ps), hold +7.1 ps at FF; every partition copy meets at its boundary | flat_11, 0bc7b8d |
| 8 fetch words a cycle | 8000 per 1000 cycles on RTL, and on the top's final netlist with the partition's final netlist in all eight slots | bench `workload` on RTL in bank_full_9 and top_full_10, f4b5688; gatesim_final_9, 0bc7b8d |
| 4 encoded blocks a cycle | 4000 per 1000 cycles, the same two ways; 4000 with partners 4, 10 and 11 cycles late on four banks | bench `workload` and `partner_late` on RTL in bank_full_9 and top_full_10, f4b5688; gatesim_final_9, 0bc7b8d |
| Fetch latency 12 cycles from the accepted request, all 64 port-bank pairs | 12 cycles after the handshake on all 64 pairs without conflicts, the same two ways. **Missed under conflicts**: requests that meet on one bank return 13 to 19 cycles after their handshakes (12 after their grants) | bench `latency` on RTL in bank_full_9 and top_full_10, f4b5688; gatesim_final_9, 0bc7b8d; conflict_latency_1 (listed miss), 9616237 |
| SLVT at most 35 % of cells | `rfc_bank` 18.5 %, `nordend_rfc` 9.0 % of the routed top's cells | route_5, 6ed7d61; route_top_42, f4b5688 |
| Partition utilisation 62 % (the plan's measure) | 62.8 % routed, spare cells counted | route_5, 6ed7d61 |
| Channels at most 12 um | 11.664 um | route_top_42, f4b5688 |
| Band wire demand at most 70 % at every cut | 50 to 69.5 % routed (68.6 % placed at channel 1) | route_top_43, 0bc7b8d |
| Layers: partition M1-M6, top M1-M7, M8-M9 supply | partition routed on M1-M6, top on M2-M7; no top shape inside a partition outline off its pin, none in the monitor lane | route_5, 6ed7d61; route_top_42, f4b5688 |
| Router violations: none | `rfc_bank` 0; `nordend_rfc` 0 in the flow's check; 0 markers in the sign-off command's check | bank_full_9, top_full_10, f4b5688 |
| Static IR drop 3 % (1.0 % partition, 2.0 % top) | partition 0.56 % on VDD and 0.59 % on VSS; top at its bumps 1.53 % and 1.74 % (estimates: 3 mW a macro) | bank_full_9, top_full_10, f4b5688 |
| Power | partition 35.0 mW on the workload at TT; macro 381.5 mW, 279.9 mW of it in the partitions (estimates) | bank_full_9, top_full_10, f4b5688 |
| DRC and LVS | no DRC marker beyond the stock blocks' on the windows drawn (38 of the partition's 189, 430 of the top's 2,146), and the traced connectivity clean (the kit has no LVS deck), at both levels. The deck leaves out M1 to M3 spacing at short edges; the own check finds no gap under 18 nm on M1 to M3 anywhere in either level's GDS | bank_full_9, top_full_10, f4b5688; metal_spacing_3, 0bc7b8d |
| Cells: 33,000 a partition, 38,000 top (estimates) | 30,245 and 93,505 synthesised, `CANDIDATES` = 4 (see the synthesis record) | bank_full_9, top_full_10, f4b5688 |
| SIGNOFF PASS at both levels | partition: PASS, 28 checks; top: PASS, 29 checks | bank_full_9, top_full_10, f4b5688 |

Figures through an SRAM macro rest on its typical-only view or its 3 mW
estimate, so they are estimates. Setup at the top meets by 8.2 ps at SS in the
sign-off command's slack item, above the 5 ps that we aim to keep in hand, and
flat timing, which counts the outputs' budgets from the mean clock arrival at
the top's port registers, meets by 5.4 ps (register to register) and 14.7 ps
at the outputs.

## Changes since release 1.0

The outline and the top's pins are those of release 1.0 (`make pin-order`
reads the top's table unchanged). Both levels were laid out again:

- The partition's abstract (also its hand-off LEF) is closed over the whole
  outline on M1 to M6 and V1 to V5, except each signal pin with the layer's
  spacing to a wide shape beside it (18 nm on M3, 72 nm on M5) and the supply
  straps. The top reaches each pin on its own track from outside the edge.
  It also obstructs the supply metal that stands past the outline on the north
  and south edges (half of each edge rail and of its vias, up to 23 nm), so
  that the top keeps its spacing to it (record *Partition edge metal and the
  top's M3 spacing*).
- The top keeps a lane for the monitor's wires free of its own shapes: 40 M4
  tracks from the square to the channel between columns 1 and 2, then 40 M5
  tracks to the north edge. The top's hand-off abstract leaves the square and
  the lane open; the integration notes give the lane and say how the chip
  places the monitor.
- Both levels carry spare cells for metal-only changes, on a grid set by reach
  (specification, section Spare cells; integration notes, section Spare cells).
  `make spare-trial` makes a metal-only change on a copy of each level.
- The partition repairs hold again on its routed, extracted wires.
- The packer launches a word in the cycle in which its halves pair, so the
  writeback credit loop is the 13 cycles that the 24 credits are sized for
  (record *Writeback credit loop*).
- The top's ECO times every output against the harder of the mean clock
  arrival at the top's port registers and the sign-off command's reference
  register, and repairs setup a second time with the inputs that stay under
  its margin out of its sight
  (record *Outputs timed against the port registers*).
- The top's ECO clocks a register one buffer later where an AXI input path,
  which is only wire and port buffers, still misses the 5 ps aim (record
  *Layout with the 13-cycle writeback credit loop*).

| Figure | Release 1.0 | Now | Run, commit |
|---|---|---|---|
| Partition setup / hold, sign-off command | +7.3 / +1.4 ps | +10.9 / +6.4 ps | bank_full_5, 5881dd6; bank_full_9, f4b5688 |
| Top setup at SS / hold at FF, sign-off command | +7.3 / +7.4 ps | +8.2 / +7.7 ps (slack item only) | top_full_6, 5881dd6; top_slack_1, 0bc7b8d |
| Top static drop at the bumps, VDD / VSS (limit 2 %) | 1.66 / 1.46 % | 1.53 / 1.74 % | top_full_6, 5881dd6; top_full_10, f4b5688 |
| Top power on the workload at TT (estimate) | 380.0 mW | 381.5 mW | top_full_6, 5881dd6; top_full_10, f4b5688 |
| Flat timing, setup at SS / hold at FF | +8.4 / +4.3 ps | +5.4 / +7.1 ps | flat_6, 5881dd6; flat_11, 0bc7b8d |
| Partition cell area (sign-off command) | 6,469 um2 | 6,448 um2 | bank_full_5, 5881dd6; bank_full_9, f4b5688 |
| Spare cells: partition, top | none | 290 cells, 34.3 um2; 710 cells, 83.8 um2 | route_5, 6ed7d61; route_top_42, f4b5688 |
| Partition utilization (own measure) | 63.0 % | 62.8 % | route_3, acd979a; route_5, 6ed7d61 |
| SLVT share: partition, top | 19.3 %, 9.9 % | 18.5 %, 9.0 % | route_3, acd979a, route_top_32, b519045; route_5, 6ed7d61; route_top_42, f4b5688 |
| Top shapes inside partition outlines off their pins | 15,131 | 0 | route_top_32, b519045; route_top_42, f4b5688 |
| Top shapes in the monitor lane | no lane | 0 | route_top_42, f4b5688 |
| Band demand at channel 1, routed | 69 % | 69.5 % | route_top_32, b519045; route_top_43, 0bc7b8d |
| Top M3 gaps under 18 nm | not measured | 0 (10 of 14 nm on route_top_41) | metal_spacing_1, 3813abb; metal_spacing_3, 0bc7b8d |
| Writeback rate with partners 11 cycles late (bench `partner_late`) | 3668 blocks per 1000 cycles | 4000 | partner_late_1, 9616237; partner_late_2, 5ee76e3 |

## RTL freeze

The RTL was frozen at commit acd979a. Since then it took three changes, each
named with its reason in its commit: the AXI write slices became two-entry
queues whose ready inputs reach only control registers, and the writeback skid
buffers load their free entry on ready (port-register skew in top_full_3); the
read slot of those slices was then copied once for each 32 output bits, with
the ready at the last select (`axi_wready` setup in route_top_22 and
route_top_23); and the packer launches a word in the cycle in which it pairs
(the writeback credit loop, 5ee76e3). The outline is fixed: the partition is
82.08 x 204.66 um and the top 367.632 x 577.800 um, each with its core equal
to its die.

## Status

Closed: the specification and review table, the reference model, the RTL at
full size, the self-checking bench (12 runs, passing on RTL and on both
levels' netlists; mutants and coverage above the bars), constraints for both
modes with every crossing listed, synthesis, floorplans with the bump-fed
grid, placement, clock trees, routing, the top's timing ECO, GDS, the closed
partition abstract, the monitor lane, spare cells at both levels, sign-off of
both levels (SIGNOFF PASS, last in full on route_top_42), flat timing,
the M1 to M3 spacing of both GDS files over the whole die, the scan shift, the
four-state reset check, equivalence of both routed netlists, the bench on the final netlists and
CI. Release 1.0 (5881dd6) was cut with `make signoff` and the release bars on a
clean clone, and its hand-off views and pin order tables.

Open:

- Fetch latency under bank conflicts misses the requirement of 12 cycles from
  the accepted request. Requests that meet on one bank are all accepted at
  their handshakes, and the one that waits returns 13 to 19 cycles after its
  handshake. Refusing the loser in the same cycle needs `fetch_ready` to follow
  the other ports' `fetch_valid` and bank bits, a 53 ps path under the 300 ps
  port delays against at least 95 ps of logic and 57 ps of wire (record *Fetch
  latency under bank conflicts*; specification, section Conflicts). The bench's
  `conflict_latency` run shows it, and `make test` keeps it open against its
  pending row.
- Four ports on banks whose partner banks (2k and 2k+1) get no words drain far
  below 4 blocks a cycle: banks 0, 2, 4 and 6 gave 240 blocks per 1000 cycles,
  because the drain merge holds each word `FLUSH_TIMEOUT` cycles at its head
  for a partner (specification, sections Writeback crossbar and Drain merge).
  The bench has no run of that pattern.
- No release after 1.0 is cut. On the clean clone of f1fef91 the release bars
  passed at both levels (bank_release_4 and top_release_3), `make handoff`
  rebuilt the 26 hand-off files (handoff_6) and `make pin-order` left the top's
  table unchanged, but no release record is written, and the integration
  notes still give release 1.0's figures. The hand-off set has not been built
  since the partition's abstract and the top's layout changed (f4b5688), and
  the release bars have not run on route_top_42 or route_top_43.
- Setup at the top rests on the wire lanes, which keep other wires at least
  three tracks from the three AXI ready inputs over the partitions; the other
  AXI wires keep one free track on each side, and their slack still moves with
  the router's choice of the tracks beyond and with the placement around their
  port registers. Two AXI input registers take a clock delay buffer from the
  ECO (three on route_top_41).
- The sign-off command has not run in full on route_top_43, the top's layout
  since commit 0bc7b8d: only its slack and electrical items ran (top_slack_1,
  setup +8.18 ps at SS, hold +7.73 ps). The figures of drop, power, DRC and
  the rest in the tables above are those of top_full_10 on route_top_42, which
  differs from route_top_43 in four cells.
- The sign-off command's DRC reads 430 of the top's 2,146 windows, and the
  deck that it runs drops every M1 to M3 spacing marker that touches an edge of
  36 nm or less, such as a wire's end: on the top of 3813abb it passed with a
  draw whose windows held seven of the ten 14 nm gaps (drc_seed3_1). `make
  metal-spacing` stands in for it on the kit's 18 nm floor of M1 to M3, over
  the whole of both GDS files. Nothing here measures the larger spacings that
  the kit sets at short edges over the whole die, or any other rule outside the
  windows drawn. No pending row stands for it, as no sign-off item fails.
- Band wire demand at channel 1 is 69.5 % routed against 70 % (route_top_42 and route_top_43);
  it read 68.1 % on route_top_41 and 70.5 % on route_top_38, with the same
  floorplan.
- A few partition registers meet the top's ports directly (the ring outputs of
  `u_bank7` and the scan inputs of `u_bank0`); flat timing and the sign-off
  command leave them out of the port budgets' reference.
- Mutants: the partition's draw leaves six survivors (28 of 30 over all
  modules, 16 of 20 in control logic), the top's four in control logic (30 of
  30 and 16 of 20), against bars of 26 and 14. The record *Surviving mutants
  and the bench* gives the reason for each.
- The bench's 12 runs took 18.9 s and 23.9 s in bank_full_7 and top_full_7, under the
  30 s aimed for, on a lightly loaded machine; under load they took up to
  38 s (record *Bench run time*).
- The top is about 93,000 cells against the plan's estimate of 38,000; the
  return path's five register stages of 2,560 bits alone are 12,800 flops (see
  the synthesis record).

## Using the repository

The test command, which CI runs:

    make test

It runs the model and check-script tests (pytest) and every bench run in
Verilator, closes on a count of passed and failed runs, and then runs the bench
runs that the design fails against their rows in `signoff/pending`
(`make sim-misses`). Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis, floorplan, grid, scan, placement, clock tree, routing, the top's timing ECO, final extraction and reports, and GDS of both levels, the partition's views and abstract, and the floorplan check |
| `make stage-check` | setup slack of each level's placement and routing, and hold slack and router markers of its routing |
| `make metal-spacing` | every gap on M1 to M3 in both levels' GDS against the kit's 18 nm, over the whole die, where the sign-off command's deck reads sampled windows and leaves out gaps at short edges |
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
