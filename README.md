# Gundi-EVS

Gundi-EVS is the atomic-flow event scheduler of a gateway network processor,
built in IHP SG13G2 for 128 MHz. It takes events on two add-work ports,
keeps them in per-flow pending lists in five scheduling slices, and hands
each flow's events one at a time to the least-loaded eligible core of
sixteen, so that no two cores ever work on one atomic flow at once. An
AHB-Lite slave on the fabric clock sets core masks and group weights and
reads the counters. The block is one flat level of about 98,000 placed
cells and 23 SRAMs on an L-shaped outline.

![Placed layout](runs/layout_place.png)

The picture is the placed design of commit `d46476c` (`make picture`): the
dispatch ports in the west strip, the queue SRAM column beside them, four
slices in two pairs of SRAM rows in the south half and the fifth slice in
the north-west quarter.

## Status

The design is **not signed off**. It is placed at full size with scan
stitched. A first clock tree, route and GDS were made but routing did not
close, and the whole sign-off has not been run.
The figures below come from the runs named in the last column.

| Target (requirements)                         | Measured                                   | Run |
|-----------------------------------------------|--------------------------------------------|-----|
| About 105,000 cells, `NUM_SLICES` 2 to 5       | 97,873 placed cells at 5 slices (76,218 synthesized) | `make place`, d46476c |
| Utilization 62% over the L                     | 61.9% sized, 64.3% placed after repair     | `make place`, d46476c |
| 128 MHz at slow corner, placed WNS >= -0.39 ns | -0.09 ns (TNS -0.97 ns), ideal clocks      | `make place`, d46476c |
| Release to queue write at most 8 cycles        | 8                                          | `signoff --only bench`, d46476c |
| One slice operation every 2 cycles             | 2.32 cycles (open)                         | `signoff --only bench`, d46476c |
| 16 chains within 5 flops, groups 23 to 27%     | 1,028 to 1,029 flops, 25.0% each           | `make check-chains`, d46476c |
| Scan shift and capture through every chain     | pass, 5 windows, test_clk stopped in each divider state | `make scan-sim`, d46476c |
| No control output unknown after reset          | pass on the RTL                            | `make reset-xsim`, d46476c |
| Placed netlist equal to the RTL                | proved, scan_en and test pins held 0       | `make equiv`, d46476c |
| Constraints and taps (early sign-off)          | PARTIAL: lock, sdc, constrained, exceptions pass | `make early`, d46476c |
| Structure, grid, crossings on the placed DEF   | pass (trial, not a sign-off)               | run record, 2f6db08 |
| Coverage 90% of lines and branches             | reached without the weight-0 run (open)    | run record, 1491b5e |
| Mutants 26 of 30 and 14 of 20                  | 22 of 30 and the control bar, without the weight-0 run (open) | run record, 1491b5e |
| First global route without overflow            | 3.1% of the die over capacity (open)       | `make place`, d46476c |
| Hold buffers under 2% of cell area            | 1.82% after the first route                | run record Routing, e584054 |
| Clock tree and routing                        | tree built, SRAMs 0.74 to 1.00 ns early; routing stopped with 26,066 router violations, setup -2.6 ns (open) | run record Routing, e584054 |
| IR drop, DRC, LVS, whole sign-off             | not run                                    | |

Open items stand in `signoff/pending` with their figures. The main ones:

- The sustained workload gives 2.32 slice cycles per operation against 2.00.
  Every idle slot of a slice has no add waiting: each add port is served in
  order and stalls behind a full two-deep slice FIFO while other slices run
  dry. The weight-0 run of the testbench fails on the same bound, so the
  coverage and mutant checks cannot run in CI yet. Three measured changes
  missed the bound (run record Slice throughput).
- The first global route has 3.1% of the die over capacity, from the request
  buses that every slice receives along the west side and the add-port pins
  at the notch corner; the first detailed route stopped with 26,066
  violations and setup misses of 2.6 ns in the picker and on scan_en.
- The locked limits set the cell ceiling at twice the planned size.

## Build and test

The test command, which CI runs, is

    make ci

It runs the function part of the sign-off (lock, design, testbench and
mutants), synthesis and the layout at full size through placement, the
early sign-off on the placed DEF, the floorplan check, the chain check, the
scan shift simulation, the four-state reset simulation and the proof that
the placed netlist equals the RTL. It took 19 minutes in a clean clone. Other targets:

| Target              | Does                                                    |
|---------------------|---------------------------------------------------------|
| `make synth`        | synthesis at the slow corner into `build/synth`         |
| `make place`        | floorplan, grid, pins and placement into `build/pnr`    |
| `make clock route`  | clock tree and routing stages                           |
| `make gds`          | GDS of the routed stage                                 |
| `make model`        | the two Murphi models (outside CI, needs `rumur`)       |
| `make picture`      | `runs/layout_place.png` from the placed DEF             |
| `make equiv`        | equivalence of the placed netlist and the RTL           |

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
| `runs/`         | run table, run records and the layout picture             |
| `tools/`        | tool commands, synthesis script and tool versions         |
