# Keflavik-TC

Keflavik-TC is the fault-tolerant tensor core partition of an ADAS inference accelerator, built in ASAP7 at 1.11 GHz (900.9 ps). It multiplies a 64x256 A tile by a 256x64 B tile in BF16, or 64x512 by 512x64 in FP8 (E4M3 or E5M2), and returns the 64x64 product in FP32, bit-exact. Sixteen copies of one hardened 16-lane tile (`ktc_tile`) form a 4x4 systolic array. The top level (`ktc_top`) holds 20 SRAM macros, the loader, the operand feeders, write-back with its twin comparator and vote, the drain, the fault sequencer and an AXI4-Lite register block. In safe mode paired tiles compute the same results, and a mismatch is rerun on all four columns of the row and voted.

![Placed top level](runs/ktc_top_place.png)

The picture shows the placed top level: the B SRAM row across the north, the A SRAM pairs stacked west, the 4x4 array of tiles, the result SRAMs south and the control strip east.

![Routed top level](runs/ktc_top_route.png)

The routed top level, on M1 to M7 with M8 and M9 left to the power grid. The release run (top-10) drew both pictures again, identical to these.

## Targets and results

Figures come from the runs named, described in [runs/](runs/README.rst). The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit `6949171` (runs tile-6 and top-10, record `release-1`), ended in SIGNOFF PASS at both levels at the release bar with every own check passing, and gives the figures below unless another run is named.

Figures marked (est.) rest on the SRAM's typical-only timing view or on the tile's Liberty abstract, as the top's timing does, and are estimates. The [integration guide](doc/integration.rst) says which views and corners each figure uses.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput, normal | 4,096 cycles a product | 4,096 | top-10, bench `workload` |
| Throughput, safe | 8,192 cycles a product | 8,192 | top-10, bench `workload` |
| Lanes a tile | 8 to 16 | 16 | top-10, bench `workload` |
| Setup at SS, tile | 0 ps | +40.1 ps (sign-off), hold +21.0 SS / +7.4 FF | tile-6 |
| Setup at SS, top | 0 ps | +44.5 ps (sign-off, est.), hold +19.4 SS / +9.6 FF | top-10 |
| Setup and hold, flat across the hierarchy | 0 ps | setup +31 ps SS, hold +19 ps SS / +8 ps FF in mission mode; shift setup +479 ps, hold +19 / +8 ps (est.) | top-10, `make hierarchy-check` |
| Tile cells | about 19,000 (limit 57,000 synthesized) | 21,276 synthesized, 24,084 routed | tile-6 |
| Top's own cells | about 25,000 (limit 75,000 synthesized) | 32,093 synthesized (32,057 in sign-off's count), 62,069 routed with scan, tree and hold cells | top-10 |
| Outline | about 1.2:1 from 68% tile utilization | tile 71.496 x 72.360 um, top 477.576 x 580.770 um (1.22:1), both within the locked outlines (die 5,173.5 and 277,361.8 um2) | tile-6, top-10 |
| Tile channels | at most 12 um | 11.976 um between the tiles' outlines, both ways | top-10 |
| SLVT share | at most 28% | tile 14.89%, top 17.19%, in total 15.21% | top-10, `make slvt-check` |
| Clock insertion and skew through the hierarchy | 640 ps and 120 ps | 431 ps and 71 ps at SS, 294 ps and 55 ps at FF (est.) | top-10, `make hierarchy-check` |
| Idle power | at most 14% of full load | 3.7% (13.0 mW against 355.2 mW, standard cells, TT) | top-10, `make idle-power-check` |
| Static IR drop | 3% a rail: top 2.5%, tile 0.5% | tile 0.33% VDD, 0.34% VSS (2.4 mV); top 1.91% VDD (13.3 mV), 1.97% VSS (13.8 mV), worst at tile (3,3)'s feed point with each tile at its own run's power; the top's own cells 6.1 mV VDD, 8.7 mV VSS (est., SRAM power from its Liberty view) | tile-6, top-10 |
| Coverage | 90% lines and branches | tile 100% / 99.3% by the top-level bench alone; top 100% / 99.2% | tile-6, top-10 |
| Mutants caught | at least 85%, control logic 70% | tile 28 of 30 (93.3%) by the top-level bench alone; top 29 of 30 (96.7%) by the design's own bench; control 20 of 20 each | tile-6, top-10 |

At the release bar the extra benches (the tile port bench, and the white-box bench's clock gate probe) do not count, so the coverage and mutant figures above are those of the design's own top-level bench. With them, the closure run caught 30 of 30 mutants at each level and covered every branch of the tile (runs tile-5 and top-9). The outline and channel figures are read from the release run's final DEFs, and its goals check judged the die areas.

## State

Release 1.0 is commit `6949171`. The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit in an empty build folder, rebuilt both levels and ended in SIGNOFF PASS at the release bar at the tile (28 checks) and then at the top (30 checks). Its record check compared every figure with the committed `runs/signoff.csv`, which the closure run on the same layout inputs (commit `d780de3`) had written. Every own check passed and failed on its damaged input, and `make handoff` built the 25 hand-off views from the same databases (record `release-1`, 4 h 35 min). The commits after 6949171 change only records and documents.

Closed in this pass:

- Release 1.0 (the release run above). At the release bar the extra benches do not count: the tile keeps 93.3% of mutants and 99.3% of branches by the top-level bench alone, and the top 96.7% and 99.2% by the design's own bench, each above its bar.
- The integration guide and the specification's clock, power and routing figures now come from the release run.

Closed in the closure pass (commit `d780de3`, record `closure-1`):

- The locked limits carry the outlines as goals (`die_area_um2` at most 5,174 um2 for the tile and 277,362 um2 for the top); both pass in the closure run (5,173.5 and 277,361.8 um2).
- The register block's outputs through a reset: a port reset from either reset now holds `AWREADY`, `WREADY`, `ARREADY`, `BVALID`, `RVALID` and `irq` low without a clock, and releases them through a synchronizer (commit `9f48e25`). The four-state reset bench checks them at every `clk` edge of eight reset sequences; it fails on the freeze's RTL and passes on the fix.
- The tile clock gate's test enable stuck high (the top's mutant 18) is caught by the white-box bench's probe of every tile's root gate in idle stretches.
- B-link and result-chain faults and a fault in a product's last output pair are driven at the top by the link bench, in normal and safe products, with the outcomes the specification gives.
- The top's own cells' drop: rows beside each macro hung up to 10.3 um past the last M5 strap. With the core's M5 straps at 5.4 um the worst drop of the top's own cells fell from 13.7 to 6.3 mV in the feeder channel (run top-6); at full tile load the worst point is tile (3,3)'s feed point at 1.97% (run top-9).
- A port buffer put back after the last repair had left `res_ready`'s path at -3.2 ps; the global-route stage now repairs to a 30 ps setup margin, with hold repair keeping it, and repairs again after ports are buffered (+41.3 ps in the flow, +44.5 ps in sign-off).
- The slew on scan-enable nets: the flow's constraints hold `scan_en` and `test_mode` at 0, so no repair judged their nets, and one pin was 0.19 ps over 320 ps in sign-off. An ECO stage on the routed top swaps the drivers of pins within 5% of the limit to a faster flavour of the same cell (run top-8); sign-off reads 262.7 ps at that pin.
- CI runs its parts side by side, each timed (run ci-1): 5,368 s at the last landing against 6,380 s before. The hand-off views (`make handoff`), the integration guide and the specification's floorplan, power grid, clock structure and timing budgets are in.

Open:

- Mutants that the design's own bench misses, listed: the tile's survivors 3 and 25 (the remade chain parity without data bit 0, and lane 5's injection index bit 3 stuck at 1) show at no top-level port and are caught only by the tile port bench (run function-2); the top's survivor 18 (a tile clock gate's test enable stuck at 1) changes only power and is caught only by the white-box bench's probe.
- The flat timing leaves 25 endpoints unconstrained in mission mode and 28 in shift mode, among them `axil_wdata[31:27]` and the scan inputs of the column-0 tiles; they are listed and not judged (run top-10, `make hierarchy-check`).
- CI's time: the top's routing check takes over an hour on its own, so CI stays near 90 minutes against the 30-minute aim (run ci-1).
- The bench's speed: its runs take 63 to 87 s in the sign-off command against about 40 s (73 s through the tile's run and 78 s through the top's in the release run). A profile puts 98% of the time in evaluating the design, so less idle time or faster monitors save under a second (run function-3).
- The link runs reach inside the design, which the sign-off command allows the design's own bench nowhere, so they run in CI through `tools/run_bench.sh --white-box` and not in the sign-off command's bench, gate-level, coverage or mutant checks. The clock gate probe counts for mutants and coverage as an extra bench, but not at a release, and is not run on netlists.
- The top's Liberty views for the chip rest on the SRAM's typical-only view and are estimates, and the top's hand-off constraints source the sign-off command's SDC procedures (`sdc.tcl`).

Older closed work: the specification, interface and design review, the reference model, the RTL of both levels, the top-level testbench and the tile port bench, full scan at both levels with chains stitched by location and a shift simulation through every chain at 200 MHz, the tile's tree behind its root gate, the top's tree to the sixteen tile pins with the SRAMs on their own branch ahead of their drivers, routing of both levels with no router violation, GDS of both levels, the top power grid with M9 within the deck's width limit and M6 straps over each tile, the tile's hand-off views, and the project's own checks (slice placement, scan shift, flat timing, insertion and skew through the hierarchy, SLVT share, idle power and the four-state reset check), each also run on a damaged input, where it fails.

## RTL freeze

The RTL is frozen at commit `c4072d4`. Later RTL changes need a reason from a report, a review or a failing test, named in the commit. Since the freeze, commit `9f48e25` added the register block's port reset, for the four-state reset finding of the design review.

| Level | Width | Height | Area | From |
| --- | --- | --- | --- | --- |
| Tile `ktc_tile` | 71.496 um | 72.360 um | 5,173.5 um2 | the synthesized cell area at 68% utilization of a square core, 0.54 um margins |
| Top `ktc_top` | 477.576 um | 580.770 um | 277,361.8 um2 (1.216:1) | the 4x4 tile array with 11.98 um channels, the SRAM rows and stacks, and the control strip |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs:

- the reference model's self-test;
- the sign-off command's function checks (lock, design, bench, mutants and coverage) at both levels, the tile's with the tile port bench (`tb/ktc_tile_port_tb.sv`) and the top's with the white-box bench (`tb/ktc_white_box_tb.sv`) as extra benches;
- the white-box bench's clock gate probe and the link bench's fault runs (`tools/run_bench.sh --white-box`);
- the flow at full size, both levels through detailed routing, fill and GDS, with the routed slack on extracted wires and the router's violations held to `signoff/pending`;
- the sign-off command's placement, macro, grid and routing checks on both routed levels (illegal cells or macros, unconnected supplies, unrouted nets);
- the equivalence check of each level's last netlist against the RTL;
- the early sign-off run of each level (constraints that match nothing, unconstrained endpoints, exceptions, taps);
- the floorplan check, the tile's slice placement check, the scan shift through every chain of both levels and the four-state reset check, each also run on a damaged input, where it must fail.

The parts run side by side (`CI_PARALLEL`, 4 by default), and each part's wall time is written to `build/signoff/ci_times.txt`.

| Command | Result |
| --- | --- |
| `make tile`, `make top-final` | Each level from synthesis to its final database and GDS, in `build/tile` and `build/top` |
| `make signoff` | Both levels rebuilt, the whole sign-off run of the tile and then the top with every own check beside it, and the hand-off views. `SIGNOFF_FLAGS` gives the sign-off flags: `--record` by default, for a closure run whose `runs/signoff.csv` is then committed; `--release` alone for a release, which compares its figures with that record (the sign-off command refuses the two together) |
| `make handoff` | The hand-off views of both levels in `build/handoff`, with a manifest, from the final databases; it fails on a missing view or on ports that differ from the RTL's |
| `make own-checks` | The own checks alone: `tile-check top-scan-check hierarchy-check slvt-check idle-power-check reset-check` |
| `make ci` | Everything that CI runs |
| `python3 model/gen_cases.py` | Regenerates `tests/cases` from the reference model |
| `tools/run_bench.sh` | Builds and runs the testbench and the white-box benches (`--white-box` for the white-box runs alone) |

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS, at both levels, signs the design off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder, and every stage is redone when the content of its inputs changes. Builds at a fixed thread count (8, `THREADS`) repeat exactly.

## Documents

- [Specification](doc/specification.rst): arithmetic, schedule, safe mode, resets, clocking, scan, and the floorplan, power grid, clock structure and timing budgets
- [Interface](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [Design review](doc/design_review.rst): the failing cases found in the plan and what covers each
- [Integration guide](doc/integration.rst): placing the partition, its ports, clocks, resets, scan, power and hand-off views
- [Runs](runs/README.rst): the run table and a record of each run that decided something
