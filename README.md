# Gundi-EVS

Gundi-EVS is the atomic-flow event scheduler of a gateway network processor,
built in IHP SG13G2 for 128 MHz. It takes events on two add-work ports,
keeps them in per-flow pending lists in five scheduling slices, and hands
each flow's events one at a time to the least-loaded eligible core of
sixteen, so that no two cores ever work on one atomic flow at once. An
AHB-Lite slave on the fabric clock sets core masks and group weights and
reads the counters. The block is one flat level of about 109,000 routed
cells and 23 SRAMs on an L-shaped outline of 3497.28 x 2698.92 um.

![Routed layout](runs/layout_route.png)

The picture is the routed design of the second routing run, from the RTL
and scripts of commit `00e6a19` (run record Routing, section 4): the
dispatch ports in the west strip, the queue SRAM column beside them, four
slices in two pairs of SRAM rows in the south half, the fifth slice and
the ingress in the north-west quarter, and the 200 um open width under
the notch corner.

## Status

The design is **not signed off**. It is routed at full size with scan
stitched and has been through the whole sign-off once, which found the
misses listed below. The RTL is frozen at commit `7ab1c56`.
Each figure names the run and the commit it comes from.

| Target (requirements)                          | Measured                                                   | Run |
|------------------------------------------------|------------------------------------------------------------|-----|
| About 105,000 cells, `NUM_SLICES` 2 to 5        | 75,937 synthesized at 5 slices, 109,274 routed             | second routing run, 00e6a19 |
| Utilization 62% over the L                      | 61.9% sized, 64.3% placed, 67.0% routed                    | `check_utilization.tcl`, 00e6a19 |
| Placed WNS within 5% of the period (-0.39 ns)   | -2.41 ns at placement with ideal clocks (picker first stage); +0.07 ns after the clock tree | second routing run, 00e6a19 |
| 128 MHz at the slow corner, routed              | setup -1.96 ns (407 endpoints), recovery -1.15 ns (open); 214.85 mW on the workload | whole sign-off, 00e6a19 layout |
| Hold closed in shift and functional modes       | pass in every mode at every corner                         | whole sign-off, 00e6a19 layout |
| Hold buffers under 2% of cell area              | 3.70%, 5,338 cells (open); 1.80% on global routes with the flow of c37f07f, not yet routed | `check_hold_area.tcl`, 00e6a19 layout; run record Routing, section 6 |
| Static drop at the workload (1.6%)              | 13.9 mV, 1.16%                                             | whole sign-off, 00e6a19 layout |
| Functional drop at 1.25x the workload (2%)      | VDD 21.96 mV (1.83%), VSS 18.23 mV (1.52%)                 | `check_ir_drop.tcl`, 00e6a19 layout |
| Shift drop, four groups at 50% toggle (2%)      | VDD 6.03 mV (0.50%), VSS 5.13 mV (0.43%)                   | `check_ir_drop.tcl`, 00e6a19 layout |
| Detailed routing with no violation              | 3,000 left after 2 h 26 min, one open net (open)           | second routing run, 00e6a19 |
| Antenna, DRC, LVS                               | 585 nets over the antenna ratio; LVS fails on the router's shorts and one open net; DRC fails on the route's spacing faults (763 Metal2 spacing and more) | whole sign-off, 00e6a19 layout |
| Release to queue write at most 8 cycles         | 8                                                          | sign-off bench, 1eb60a4 |
| One slice operation every 2 cycles              | 2.32 cycles (open, five attempts, best 2.13)               | sign-off bench, 1eb60a4 |
| Bench on the gate netlists                      | every run passes on the synthesized and the routed netlist but test=weight0 | whole sign-off, 00e6a19 layout |
| 16 chains within 5 flops, groups 23 to 27%      | 1,058 to 1,059 flops, 25.0% each                           | second routing run, 00e6a19 |
| Routed netlist equal to the RTL                 | proved by the sign-off's equiv and rtl checks, and by `make equiv EQUIV_STAGE=final` (445 s) | whole sign-off and own proof, 00e6a19 layout |
| Coverage 90% of lines and branches              | 99.8% and 99.7% without run test=weight0 (open in sign-off) | run record Coverage and mutants, db9dbb3 |
| Mutants 26 of 30 and 14 of 20                   | 26 of 30 and 19 of 20 without run test=weight0 (open in sign-off) | run record Coverage and mutants, db9dbb3 |
| Whole sign-off                                  | SIGNOFF FAIL: 14 checks pass, 12 fail (DRC and record among them), 4 open | run record Sign-off |

Open items stand in `signoff/pending` with their figures. The main ones:

- The slice throughput is 2.32 cycles per operation against 2.00. Both
  add ports are served in order and the hash spreads tags evenly, so the
  slice with the most work per event paces all five, and the others idle
  in about 14% of their slots. Four measured changes missed the bound
  (best 2.13 on the bench seed, run record Slice throughput). The weight-0
  run fails on the same bound, in RTL and gate-level simulation, which
  keeps coverage and the mutants open in sign-off.
- Routing does not close. Half of the 3,000 violations left lie within
  200 um of the notch corner, where the add FIFOs of slices 0 to 3 and
  their add registers were strung from the ingress band across the notch's
  latitude. The antenna, LVS and parasitics misses and most setup misses
  follow from the unfinished route (run record Routing). The flow of
  commit `c37f07f` fences those FIFOs in their channels, so that the port
  buses cross the notch's latitude once. The placement's overflow came
  out at 0.8% and 1.4% of the die over capacity in two runs, against 1.8%
  without the fences, with the worst spot at 172% and 208% against 204%
  (run record Placement, section 5), and after the clock tree and repair
  the corner's global routes are as full as before (202%); it has not
  been detail-routed.
- Hold buffers take 3.70% of the cell area against 2% on the routed
  layout of `00e6a19`. The scan stitcher had moved SRAM data registers
  onto other groups' clocks, and the SRAM clock spines were slower on
  global routes than estimated. With the stitcher of `941fc42` and the
  clock flow of `c37f07f` the repair on global routes gives 1.80%; the
  layout has not been routed with them yet.
- Clock arrival at the port registers spreads 0.72 ns (functional) and
  0.78 ns (capture) from the mean against 0.5 ns on the layout of
  `00e6a19`: group clock mux 0 drove 512 fF of wire to distant spine
  repeaters, which also broke the capacitance and slew limits, and made
  group 0's tree 0.8 ns late. Commit `c37f07f` puts a repeater beside
  each mux and balances the group trees again on global routes (within
  0.12 ns there, run record Routing, section 6); not yet routed or signed
  off.
- With five slices the tag hash reaches only 384 of the 512 contexts of
  slice 0, which the testbench found; the specification does not state it.
- The locked limits set the cell ceiling at twice the planned size
  (`limits_cells` in `signoff/pending`).

## RTL freeze

The RTL is frozen at commit `7ab1c56`, the split core pick, which the
first clock tree's setup misses called for. The routed design of the
second run is built from it. A later RTL change needs a reason from a
report, a review or a failing test. Coverage reaches the 90% bars for
lines and branches only in a scratch run without run test=weight0
(99.8% and 99.7%, run record Coverage and mutants); with that run in,
sign-off leaves coverage open, because the run fails its throughput
bound.

From the frozen netlist (1,364,674 um2 of cells, 245,975 um2 more for
the scan flops and 2,711,700 um2 of SRAMs), 62% utilization over the L
gives a core L of 6,979,206 um2 and a die of 3497.28 x 2698.92 um with
its north-east quarter (1738.56 x 1338.12 um) notched out, 7.11 mm2
(synthesis and floorplan of the second routing run).

## Build and test

The test command, which CI runs, is

    make ci

It runs the function part of the sign-off (lock, design, testbench,
coverage and mutants), synthesis and the layout at full size through
detailed routing, with the router given an hour, the early sign-off on
the placed DEF, the floorplan, chain, scan shift and four-state reset
checks, the layout part of the sign-off on the routed final stage, the
hold-buffer, utilization and shift drop checks, and the proof that the
final netlist equals the RTL. The first CI run with routing (commit
`af1943d`) stopped after 5,709 s in the layout part of the sign-off,
whose sdc, constrained and exceptions checks failed on its one-hour
route; the items were not in the part of the log that was kept. The same
constraints pass those checks on the second route (full run, 37 min) and
on the same flow's global-route DEF (early run). Commit `05b2f02` defines
the shift clocks on the divider registers themselves, since a repair
buffer ahead of one group mux had left the other mux's shift clock
undefined; whether this was the CI failure is not known until CI runs
again.

| Target              | Does                                                    |
|---------------------|---------------------------------------------------------|
| `make synth`        | synthesis at the slow corner into `build/synth`         |
| `make place`        | floorplan, grid, pins and placement into `build/pnr`    |
| `make clock route`  | clock tree and routing stages                           |
| `make final`        | GDS of the final stage, and the DEF and GDS that sign-off reads |
| `make signoff`      | the whole sign-off of the final stage, then the own checks |
| `make layout-check` | the layout part of the sign-off, as in CI               |
| `make own-checks`   | hold-buffer area, utilization over the L, shift and 1.25x drop |
| `make model`        | the two Murphi models (outside CI, needs `rumur`)       |
| `make picture`      | `runs/layout_place.png` from the placed DEF             |
| `make equiv`        | equivalence of the placed (or, with `EQUIV_STAGE=final`, the final) netlist and the RTL |

A stage is redone when the content of its inputs changes. The block needs
the installed `signoff` command (the project's sign-off), the IHP SG13G2 PDK
in `$PDK_ROOT`, the platform files in `$FLOW_HOME`, KLayout, Verilator and
the implementation tools listed in `tools/README.rst`.

## Repository

| Folder          | Contents                                                  |
|-----------------|-----------------------------------------------------------|
| `rtl/`          | Verilog RTL, one module per file, top `gundi_evs`         |
| `tb/`           | self-checking testbench and its reference model           |
| `tests/`        | scan and reset simulations' benches and bad inputs        |
| `model/`        | Murphi models of the protocol and the slice pipeline      |
| `constraints/`  | SDC by mode (func, shift, capture) and for the layout     |
| `flow/`         | layout scripts by stage, scan swap and stitch             |
| `scripts/`      | the project's own checks and the layout picture           |
| `signoff/`      | sign-off configuration, locked limits and open items      |
| `doc/`          | specification, interface and design review                |
| `runs/`         | run table, run records, sign-off excerpts and pictures    |
| `tools/`        | tool commands, synthesis script and tool versions         |
