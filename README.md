# Keflavik-TC

Keflavik-TC is the fault-tolerant tensor core partition of an ADAS inference accelerator, built in ASAP7 at 1.11 GHz (900.9 ps). It multiplies a 64x256 A tile by a 256x64 B tile in BF16, or 64x512 by 512x64 in FP8 (E4M3 or E5M2), and returns the 64x64 product in FP32, bit-exact. Sixteen copies of one hardened 16-lane tile (`ktc_tile`) form a 4x4 systolic array. The top level (`ktc_top`) holds 20 SRAM macros, the loader, the operand feeders, write-back with its twin comparator and vote, the drain, the fault sequencer and an AXI4-Lite register block. In safe mode paired tiles compute the same results, and a mismatch is rerun on all four columns of the row and voted.

![Placed top level](runs/ktc_top_place.png)

The picture shows the placed top level: the B SRAM row across the north, the A SRAM pairs stacked west, the 4x4 array of tiles, the result SRAMs south and the control strip east.

![Routed top level](runs/ktc_top_route.png)

The routed top level, on M1 to M7 with M8 and M9 left to the power grid. Both pictures are of the layout of run top-11, drawn by the flow.

## Targets and results

Figures come from the runs named, described in [runs/](runs/README.rst). The second closure run, `make signoff` (`--record`) on commit `8271a42` (runs tile-7 and top-11, record `closure-2`), ended in SIGNOFF PASS at both levels with every own check passing, and gives the figures below unless another run is named. It is not a release: release 1.0 is still commit `6949171`.

Figures marked (est.) rest on the SRAM's typical-only timing view or on the tile's Liberty abstract, as the top's timing does, and are estimates. The [integration guide](doc/integration.rst) says which views and corners each figure uses.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput, normal | 4,096 cycles a product | 4,096 | top-11, bench `workload` |
| Throughput, safe | 8,192 cycles a product | 8,192 | top-11, bench `workload` |
| Lanes a tile | 8 to 16 | 16 | top-11, bench `workload` |
| Setup at SS, tile | 0 ps | +32.2 ps (sign-off), hold +18.6 SS / +7.3 FF; shift setup +1,907 ps with `scan_en` timed | tile-7 |
| Setup at SS, top | 0 ps | +14.2 ps (sign-off, est., into a B SRAM), hold +24.6 SS / +10.0 FF; shift setup +511.8 ps with `scan_en` timed | top-11 |
| Setup and hold, flat across the hierarchy | 0 ps | setup +18 ps SS, hold +18 ps SS / +7 ps FF in mission mode; shift setup +284 ps, hold +18 / +7 ps (est.) | top-11, `make hierarchy-check` |
| Tile cells | about 19,000 (limit 57,000 synthesized) | 21,276 synthesized, 23,964 routed | tile-7 |
| Top's own cells | about 25,000 (limit 75,000 synthesized) | 31,906 synthesized (31,870 in sign-off's count), 64,441 routed with scan, tree, hold and scan-enable cells | top-11 |
| Outline | about 1.2:1 from 68% tile utilization | tile 71.496 x 72.360 um, top 477.576 x 580.770 um (1.22:1), both within the locked outlines (die 5,173.5 and 277,361.8 um2) | tile-7, top-11 |
| Tile channels | at most 12 um | 11.976 um between the tiles' outlines, both ways | top-11 |
| SLVT share | at most 28% | tile 13.86%, top 14.22%, in total 13.91% | top-11, `make slvt-check` |
| Clock insertion and skew through the hierarchy | 640 ps and 120 ps | 465 ps and 81 ps at SS, 313 ps and 62 ps at FF (est.) | top-11, `make hierarchy-check` |
| Idle power | at most 14% of full load | 3.9% (13.8 mW against 355.1 mW, standard cells, TT) | top-11, `make idle-power-check` |
| Static IR drop | 3% a rail: top 2.5%, tile 0.5% | tile 0.35% VDD (2.5 mV), 0.40% VSS (2.8 mV); top 1.90% VDD (13.3 mV), 1.97% VSS (13.8 mV), with each tile at its own run's power (est., SRAM power from its Liberty view) | tile-7, top-11 |
| Coverage | 90% lines and branches | tile 100% / 99.3% by the top-level bench alone; top 100% / 99.2% | tile-7, top-11 |
| Mutants caught | at least 85%, control logic 70% | tile 28 of 30 (93.3%) by the top-level bench alone; top 29 of 30 (96.7%) by the design's own bench; control 20 of 20 each | tile-7, top-11 |

At a release the extra benches (the tile port bench, and the white-box bench's clock gate probe) do not count, so the coverage and mutant figures above are those of the design's own top-level bench. With them, run tile-7 caught 30 of 30 mutants and covered every branch of the tile. The outline and channel figures are read from the final DEFs, and the goals check judged the die areas.

## State

Release 1.0 is commit `6949171` (record `release-1`). This pass mends three defects of that release at its ports and registers and two port constraints that judged less than the documents said, lays the top out once more with all of them as a new run of the flow, and signs both levels off again. The second closure run, `make signoff` on commit `8271a42` in the working checkout with every file committed, ended in SIGNOFF PASS at the tile (27 checks, run tile-7) and at the top (29 checks, run top-11), with every own check passing and failing on its damaged input (record `closure-2`). The commits after 8271a42 change only records and documents.

Closed in this pass (the design review's "Found after release 1.0"):

- `ld_ready` and `res_valid` are low from the assertion of `rst_n`, without a clock edge: the synchronized core reset gates them and the loader's accept and the drain's pop (commit `b49d3d0`). Bench run `edge_cases` and the four-state reset check, which now samples every handshake a sixteenth of a cycle after each assertion, fail on the RTL of 6949171 and pass on the mend.
- Events raised before a core reset reach the register block exactly once: the core reset no longer clears the collector, and a window that no `axil_clk` edge has taken is held and added to, so no sampled register is written on an `axil_clk` edge. Bench run `edge_cases` checks a product drained at edges t to t+2 before the assertion and load errors at t+1 to t+4.
- The odd tiles of every rerun half are recorded in `FAULT_TILES`, uncorrectable ones too, in the RTL and the reference model. Bench run `edge_cases` checks the case of three dropped tiles in one row.
- The AXI4-Lite ports and `irq` are timed from the mean `clk` arrival, with multicycle paths for the two `clk` cycles between the edges that `axil_phase` marks; the bench asserts that the inputs change only after marked edges, and the assertion fails on a master that drives at every edge. On the release layout these constraints read -238.5 ps hold at 153 register block inputs; the flow's hold repair closes them in run top-11.
- `scan_en` is timed in shift mode at both levels against its 2,000 / 0 ps budget. On the release layout the top missed setup by 187.7 ps behind buffer chains over 60 deep; the top's placement stage now builds a tree for it (683 buffers in 6 levels), and the tile buffers it at its port. Runs tile-7 and top-11 meet it (setup from `scan_en` +1,907 ps and +1,223 ps at SS).
- The documents settle what a reader could not: `STATUS` through discarded loads and resets, `FAULT_COUNTS` clears by byte, when reads and events take effect, the read channel's one outstanding address, a withdrawn `ld_valid`, when `CTRL` and `INJECT` are taken, bit `BIT` mod 32, and `ld_ready`'s rise after a reset; the integration guide no longer claims an unknown `irq` at power-on, and names the three synchronizers off the chains.
- `make signoff` runs the tile's sign-off and then the own checks beside the top's run, whose levels check comes last, so a closure run takes about as long as the top's run alone.

Closed by release 1.0 and the first closure pass (commits `6949171` and `d780de3`, records `release-1` and `closure-1`): the outlines as locked goals, the register block's port reset, the white-box probe of the tile clock gates, the link bench's B-link, chain and last-pair faults, the top's M5 straps at 5.4 um, the 30 ps setup margin on the global routes, the slew ECO on scan-enable nets, CI's parallel parts and the hand-off views.

Open:

- Mutants that the design's own bench misses, listed: the tile's survivors 3 and 25 (the remade chain parity without data bit 0, and lane 5's injection index bit 3 stuck at 1) show at no top-level port and are caught only by the tile port bench (run function-2); the top's survivor 18 (a tile clock gate's test enable stuck at 1) changes only power and is caught only by the white-box bench's probe.
- The flat timing leaves 25 endpoints unconstrained in mission mode and 28 in shift mode, among them `axil_wdata[31:27]` and the scan inputs of the column-0 tiles; they are listed and not judged (run top-11, `make hierarchy-check`).
- CI's time: the top's routing check takes over an hour on its own, so CI stays near 90 minutes against the 30-minute aim (run ci-1).
- The bench's speed: its runs take 54 to 58 s in the sign-off command in run top-11 against about 40 s, with the `edge_cases` run adding about 4 s. A profile puts 98% of the time in evaluating the design, so less idle time or faster monitors save under a second (run function-3).
- The register block is clocked through the divider about 285 ps after the mean `clk` arrival at SS, which hold buffers at its inputs absorb. Balancing it would need the divider fed from a core tree net that reaches the east strip some 100 ps earlier than any does, and was not done.
- The top's setup margin is +14.2 ps at SS (est.), into a B SRAM's write data, against +44.5 ps in the release; it rests on the SRAM's typical-only view.
- The reference model stops on a safe product in which both twins of a pair drop a result, so the `edge_cases` run takes that case's registers from the specification.
- Weaknesses of the reset mend, found by reading it and not tested: write-back, whose reset comes a cycle after the core's, can still raise an event at the first reset edge (a corrected fault of the abandoned product, say), which is now counted where the specification says nothing; and the collector's 2-bit event counts stay below four only because of that one-cycle lag.
- The `edge_cases` run uses seed 1 only and is not run in the four-state simulator, and `LOAD_ERROR`, a single bit, can't show an event counted twice.
- The link runs reach inside the design, which the sign-off command allows the design's own bench nowhere, so they run in CI through `tools/run_bench.sh --white-box` and not in the sign-off command's bench, gate-level, coverage or mutant checks. The clock gate probe counts for mutants and coverage as an extra bench, but not at a release, and is not run on netlists.
- The top's Liberty views for the chip rest on the SRAM's typical-only view and are estimates, and the top's hand-off constraints source the sign-off command's SDC procedures (`sdc.tcl`).

Older closed work: the specification, interface and design review, the reference model, the RTL of both levels, the top-level testbench and the tile port bench, full scan at both levels with chains stitched by location and a shift simulation through every chain at 200 MHz, the tile's tree behind its root gate, the top's tree to the sixteen tile pins with the SRAMs on their own branch ahead of their drivers, routing of both levels with no router violation, GDS of both levels, the top power grid with M9 within the deck's width limit and M6 straps over each tile, the tile's hand-off views, and the project's own checks (slice placement, scan shift, flat timing, insertion and skew through the hierarchy, SLVT share, idle power and the four-state reset check), each also run on a damaged input, where it fails.

## RTL freeze

The RTL is frozen at commit `c4072d4`. Later RTL changes need a reason from a report, a review or a failing test, named in the commit. Since the freeze, commit `9f48e25` added the register block's port reset, for the four-state reset finding of the design review, and commit `b49d3d0` mended the reset and vote defects of release 1.0, for the failing bench run `edge_cases` and reset check.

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
| `make signoff` | Both levels rebuilt, the whole sign-off run of the top with the tile's run and then every own check beside it, and the hand-off views. `SIGNOFF_FLAGS` gives the sign-off flags: `--record` by default, for a closure run whose `runs/signoff.csv` is then committed; `--release` alone for a release, which compares its figures with that record (the sign-off command refuses the two together) |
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
