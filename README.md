# Keflavik-TC

Keflavik-TC is the fault-tolerant tensor core partition of an ADAS inference accelerator, built in ASAP7 at 1.11 GHz (900.9 ps). It multiplies a 64x256 A tile by a 256x64 B tile in BF16, or 64x512 by 512x64 in FP8 (E4M3 or E5M2), and returns the 64x64 product in FP32, bit-exact. Sixteen copies of one hardened 16-lane tile (`ktc_tile`) form a 4x4 systolic array. The top level (`ktc_top`) holds 20 SRAM macros, the loader, the operand feeders, write-back with its twin comparator and vote, the drain, the fault sequencer and an AXI4-Lite register block. In safe mode paired tiles compute the same results, and a mismatch is rerun on all four columns of the row and voted.

![Placed top level](runs/ktc_top_place.png)

The picture shows the placed top level: the B SRAM row across the north, the A SRAM pairs stacked west, the 4x4 array of tiles, the result SRAMs south and the control strip east.

![Routed top level](runs/ktc_top_route.png)

The routed top level, on M1 to M7 with M8 and M9 left to the power grid (run top-5).

## Targets and results

Figures come from the runs named. Runs tile-3 and top-3 are clean builds of commit `c4072d4`. Run top-5 is a clean build of commit `c9a706a`, whose RTL, tile and constraints are those of `c4072d4` and whose top power grid adds M6 straps over each tile. Run tile-4 is the tile's whole sign-off run, and run function-2 the top's function and gate-level checks, on commit `cddfdf2`, which adds the tile port bench and a bench case and changes no RTL, constraint or layout script; later commits change only documents and run records. The runs are described in [runs/](runs/README.rst).

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput, normal | 4,096 cycles a product | 4,096 | bench `workload` |
| Throughput, safe | 8,192 cycles a product | 8,192 | bench `workload` |
| Lanes a tile | 8 to 16 | 16 | bench `workload` |
| Setup at SS, tile | 0 ps | +40.1 ps (sign-off), hold +21.0 SS / +7.4 FF | tile-3 |
| Setup at SS, top | 0 ps | +25.9 ps (sign-off), hold +22.3 SS / +8.8 FF; the flow's own report +27.5 ps, hold +23.0 SS / +8.9 FF | top-5 |
| Setup and hold, flat across the hierarchy | 0 ps | setup +21 ps SS, hold +21 ps SS / +7 ps FF, both modes | top-5, `make hierarchy-check` |
| Tile cells | about 19,000 (limit 57,000) | 21,276 synthesized, 24,084 routed | tile-3 |
| Top's own cells | about 25,000 (limit 75,000) | 31,982 synthesized, 64,532 routed with scan, tree and hold cells | top-5 |
| Outline | about 1.2:1 from 68% tile utilization | tile 71.496 x 72.360 um, top 477.576 x 580.770 um (1.22:1) | tile-3, top-3 |
| Tile channels | at most 12 um | 11.98 um | top-2 |
| SLVT share | at most 28% | tile 14.9%, top 14.4%, in total 14.8% | top-5, `make slvt-check` |
| Clock insertion and skew through the hierarchy | 640 ps and 120 ps | 439 ps and 73 ps at SS, 293 ps and 56 ps at FF | top-5, `make hierarchy-check` |
| Idle power | at most 14% of full load | 3.7% (13.1 mW against 354.4 mW, standard cells, TT) | top-5, `make idle-power-check` |
| Static IR drop | 3% a rail: top 2.5%, tile 0.5% | tile 0.34% (2.4 mV); top 1.95% VDD (13.7 mV), 2.03% VSS (14.2 mV) | tile-3, top-5 |
| Coverage | 90% lines and branches | tile 100% / 100% with the tile port bench (99.3% branches by the top-level bench alone), top 100% / 99.2% | tile-4, top-5, CI |
| Mutants caught | at least 85%, control logic 70% | tile 30 of 30 with the tile port bench (28 of 30 by the top-level bench alone), top 29 of 30; control 20 of 20 each | tile-4, top-5, CI |

## State

Both levels are signed off. The tile's whole sign-off run ended in SIGNOFF PASS (run tile-3, excerpt in [runs/signoff-tile-2.txt](runs/signoff-tile-2.txt)), and again on the sources of commit `cddfdf2` with the tile port bench (run tile-4, excerpt in [runs/signoff-tile-3.txt](runs/signoff-tile-3.txt)). The top's whole sign-off run on the layout of run top-5 ended in SIGNOFF PASS with 29 checks passed (excerpt in [runs/signoff-top-3.txt](runs/signoff-top-3.txt), figures in [runs/signoff.csv](runs/signoff.csv)): DRC, LVS, routing, slack (setup +25.9 ps, hold +8.8 ps), the static IR drop (1.95% on VDD, 2.03% on VSS) and levels among them. Every own check passed on that build and failed on its damaged input. `signoff/pending` is empty.

Closed: the specification, interface and design review, the reference model, the RTL of both levels, the top-level testbench and the tile port bench, full scan at both levels with chains stitched by location and a shift simulation through every chain at 200 MHz, the tile's tree behind its root gate, the top's tree to the sixteen tile pins with the SRAMs on their own branch ahead of their drivers, routing of both levels with no router violation, GDS of both levels, a top power grid whose M9 meets the deck's width limit and whose M6 straps over each tile hold the tiles' feed points within the top's IR-drop share, the tile's hand-off views (abstract, and Liberty at SS and FF, each written in a session with one corner from constraints without port drivers), and the project's own checks: slice placement, scan shift, flat timing, insertion and skew through the hierarchy, SLVT share, idle power and the four-state reset check. Each own check is also run on a damaged input and fails there.

Open, from the design review: `irq` and the AXI4-Lite responses unknown through a power-on core reset; a tile clock gate's test enable stuck high, which no port shows (the top's surviving mutant 18); B-word and chain parity faults, which are checked at the tile's ports but have no injection kind at the top; and faults in the last output pair of a product, which injection does not reach because it acts on whole passes. [The design review](doc/design_review.rst) lists every open case with what covers it.

## RTL freeze

The RTL is frozen at commit `c4072d4`. Later RTL changes need a reason from a report, a review or a failing test, named in the commit.

| Level | Width | Height | Area | From |
| --- | --- | --- | --- | --- |
| Tile `ktc_tile` | 71.496 um | 72.360 um | 5,173.5 um2 | the synthesized cell area at 68% utilization of a square core, 0.54 um margins |
| Top `ktc_top` | 477.576 um | 580.770 um | 277,361.8 um2 (1.216:1) | the 4x4 tile array with 11.98 um channels, the SRAM rows and stacks, and the control strip |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs:

- the reference model's self-test;
- the sign-off command's function checks (lock, design, bench, mutants and coverage) at both levels, the tile's with the tile port bench (`tb/ktc_tile_port_tb.sv`) as an extra bench;
- the flow at full size, both levels through detailed routing, fill and GDS, with the routed slack on extracted wires and the router's violations held to `signoff/pending`;
- the sign-off command's placement, macro, grid and routing checks on both routed levels (illegal cells or macros, unconnected supplies, unrouted nets);
- the equivalence check of each level's last netlist against the RTL;
- the early sign-off run of each level (constraints that match nothing, unconstrained endpoints, exceptions, taps);
- the floorplan check, the tile's slice placement check, the scan shift through every chain of both levels and the four-state reset check, each also run on a damaged input, where it must fail.

| Command | Result |
| --- | --- |
| `make tile`, `make top-final` | Each level from synthesis to its final database and GDS, in `build/tile` and `build/top` |
| `make signoff` | Both levels rebuilt, the whole sign-off run of the tile and then the top, and every own check |
| `make own-checks` | The own checks alone: `tile-check top-scan-check hierarchy-check slvt-check idle-power-check reset-check` |
| `make ci` | Everything that CI runs |
| `python3 model/gen_cases.py` | Regenerates `tests/cases` from the reference model |
| `tools/run_bench.sh` | Builds and runs the testbench |

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS, at both levels, signs the design off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder, and every stage is redone when the content of its inputs changes. Builds at a fixed thread count (8, `THREADS`) repeat exactly.

## Documents

- [Specification](doc/specification.rst): arithmetic, schedule, safe mode, resets, clocking and scan
- [Interface](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [Design review](doc/design_review.rst): the failing cases found in the plan and what covers each
- [Runs](runs/README.rst): the run table and a record of each run that decided something
