# Keflavik-TC

Keflavik-TC is the fault-tolerant tensor core partition of an ADAS inference accelerator, built in ASAP7 at 1.11 GHz (900.9 ps). It multiplies a 64x256 A tile by a 256x64 B tile in BF16, or 64x512 by 512x64 in FP8 (E4M3 or E5M2), and returns the 64x64 product in FP32, bit-exact. Sixteen copies of one hardened 16-lane tile (`ktc_tile`) form a 4x4 systolic array. The top level (`ktc_top`) holds 20 SRAM macros, the loader, the operand feeders, write-back with its twin comparator and vote, the drain, the fault sequencer and an AXI4-Lite register block. In safe mode paired tiles compute the same results, and a mismatch is rerun on all four columns of the row and voted.

![Placed top level](runs/ktc_top_place.png)

The picture shows the placed top level: the B SRAM row across the north, the A SRAM pairs stacked west, the 4x4 array of tiles, the result SRAMs south and the control strip east.

## Targets and results

Figures come from the runs named, on commit `95e28c2`. The design is not signed off. The tile is routed and passes the sign-off command's layout, timing, DRC, LVS and equivalence checks. The top is routed with no router violation, but not yet filled, streamed or signed off.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput, normal | 4,096 cycles a product | 4,096 | bench `workload` |
| Throughput, safe | 8,192 cycles a product | 8,192 | bench `workload` |
| Lanes a tile | 8 to 16 | 16 | bench `workload` |
| Setup at SS, tile | 0 ps | +40.1 ps routed (sign-off), hold +21.0 SS / +7.4 FF | tile-2 |
| Setup at SS, top | 0 ps | +62.7 ps at global route, hold +39.1 SS / +12.5 FF | top-2 |
| Tile cells | about 19,000 (limit 57,000) | 21,276 synthesized | tile-1 |
| Top's own cells | about 25,000 (limit 75,000) | 32,032 synthesized | top-1 |
| Outline | about 1.2:1 from 68% tile utilization | tile 71.5 x 72.4 um, top 477.6 x 580.5 um (1.22:1) | tile-1, top-1 |
| Tile channels | at most 12 um | 11.88 to 11.98 um | top-1 |
| SLVT share | at most 28% | tile 14.9% routed | tile-2 |
| Clock insertion and skew | 640 ps and 120 ps | at most about 495 ps; tile and top registers within 140.4 to 153.3 ps (missed) | tile-2, top-2 |
| Idle power | at most 14% of full load | not yet measured | |
| Static IR drop | 3% a rail (top 2.5%, tile 0.5%) | not yet run | |

## State

Closed: the specification, interface and design review, the reference model, the RTL of both levels, the testbench (all runs pass, and the mutant check passes at the top), and both levels placed and routed at full size on their designed floorplans. The tile is also through scan, clock tree, routing, GDS and its hand-off views, with its slice and scan shift checks, and the last netlist of each level is proved equal to the RTL.

Open: the top's fill, final database and GDS, the skew through the hierarchy (140.4 to 153.3 ps against 120), layouts that differ between build folders, whole sign-off runs that pass at both levels, coverage and RTL freeze, and the own checks of insertion and skew through the hierarchy, flat timing, SLVT share, idle power and the four-state reset check. `signoff/pending` lists every known miss with its reason.

## Using the repository

The test command is `make ci`. It runs the model's self-test, the sign-off command's function checks (lock, design, bench and mutants) at both levels, the flow at full size (both levels through detailed routing) with its slack and router violations held to `signoff/pending`, the equivalence check of each level's last netlist, the early sign-off run on each level, the floorplan check, and the tile's slice and scan shift checks. Each of the project's own checks is also run once on a damaged input and must fail. `.ci/run` installs what it needs and calls it.

| Command | Result |
| --- | --- |
| `make tile`, `make top` | Synthesis, floorplan, power grid and placement in `build/tile` and `build/top` |
| `make ci` | Everything that CI runs |
| `python3 model/gen_cases.py` | Regenerates `tests/cases` from the reference model |
| `tools/run_bench.sh` | Builds and runs the testbench |

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the design off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder, and every stage is redone when the content of its inputs changes.

## Documents

- [Specification](doc/specification.rst): arithmetic, schedule, safe mode, resets, clocking and scan
- [Interface](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [Design review](doc/design_review.rst): the failing cases found in the plan and what covers each
- [Runs](runs/README.rst): the run table and a record of each run that decided something
