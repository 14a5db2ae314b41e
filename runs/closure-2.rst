Closure run 2: the release 1.0 mends laid out once and signed off
==================================================================

This pass mends three defects of release 1.0 (commit ``6949171``) at its ports and registers and two port constraints that judged less than the documents said, as the design review lists them under "Found after release 1.0". The top was laid out once more with all of them, as a new run of the flow, and both levels were signed off again.

Tests that fail on the release
------------------------------

The bench run ``edge_cases`` (commit ``a2c5d5e``) and the strengthened four-state reset check were run on the RTL of ``6949171`` with the new benches, and failed on each defect:

::

   test=edge_cases,seed=1   FAIL
   ERROR ... tiles (2,0..2) and (1,0) dropped in a safe product, FAULT_TILES: register 0x014 reads 00000000, expected 00000010
   ERROR ... rst_n with a load word offered: ld_ready is 1 just after rst_n fell
   ERROR ... rst_n with a load word offered: a load word is taken at the first edge after rst_n fell
   ERROR ... rst_n after edge t+1, t taking a load error word, IRQ_STATUS: register 0x00c reads 00000000, expected 00000020
   ERROR ... rst_n during a drain: res_valid is 1 just after rst_n fell
   ERROR ... rst_n after edge t+0, t taking the last result word, PRODUCTS: register 0x024 reads 00000001, expected 00000002
   ERROR ... rst_n after edge t+1, t taking the last result word, LAST_PRODUCT: register 0x028 reads 00070000, expected 00040000
   edge_cases: 19 errors (bench 19, AXI4-Lite 0, results 0) after 54490 clk cycles

   core_write: ERROR in cycle 64: rst_n: ld_ready is 1 just after the assertion, required low before the next clk edge
   core_write: ERROR in cycle 65: rst_n in a write: a load word taken at edge 65, the first after the assertion
   RESET FOUR-STATE FAIL (all eight sequences)

On the mend (commit ``b49d3d0``) every bench run passes, ``edge_cases`` in about 4.4 s, and the reset check passes in every sequence. On the release RTL the bench's run loses the product with ``rst_n`` after edges t to t+2 and the load error after t+1 and t+2. The case as first traced also lost the load error after t+3, because which edges lose an event depends on where the ``axil_clk`` edges fall. The run leaves out a product at t+3 to stay short.

The bench's new assertion that the AXI4-Lite inputs change only after the edges that ``axil_phase`` marks, on which the multicycle paths rest, passes in every run and failed on a copy of the AXI4-Lite master that drives at every ``clk`` edge (``registers`` run: "an AXI4-Lite input changed after a clk edge that axil_phase did not mark", edge 33).

Constraints, before and after
-----------------------------

On the release layout, rebuilt from ``6949171``, the sign-off command's timing checks (``--only timing``) pass with the release's constraints and fail with the new ones (``signoff-top-6.txt``, ``signoff-tile-6.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - Release layout, release constraints
     - Release layout, new constraints
     - New layout, new constraints (runs tile-7, top-11)
   * - Hold at the register block's inputs, mission mode, SS / TT / FF
     - pass (budgets from ``axil_clk``)
     - -238.5 / -179.8 / -153.7 ps, 153 to 156 endpoints
     - pass: none among the worst paths of any group; the worst hold of the run is +10.0 ps at FF, elsewhere. In the flow's own extraction at SS: hold +141.9 ps, setup +39.0 ps
   * - ``irq`` setup
     - pass
     - -105.4 ps (then one ``clk`` cycle)
     - pass, two cycles (with every AXI4-Lite output: setup +413.9 ps at SS in the flow's own extraction)
   * - ``scan_en`` setup and hold in shift mode, top
     - not timed (case analysis)
     - -187.7 ps setup at 69 pins, -43.6 ps hold at one
     - setup +1,223 ps at SS, hold +47.6 ps at FF
   * - ``scan_en`` in shift mode, tile
     - not timed (case analysis)
     - setup +1,906 ps; electrical fails: no port buffer on ``scan_en``
     - setup +1,907 ps at SS, hold +18.6 ps, electrical 13 of 13
   * - clocks, sdc, constrained, exceptions (top)
     - pass
     - pass
     - pass (clocks 13 of 13, sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3)

The register block's registers sit about 285 ps after the mean ``clk`` arrival at SS (the flow's final report: 712.7 ps against 428.2 ps), since ``axil_clk`` comes through the divider flop, the mux, the buffer and a tree of its own. The flow's hold repair closes the 0 ps minimum with buffers at those inputs. Feeding the divider early enough to balance the two was tried on a copy of the flow and dropped: moved to the core tree's trunk before the tree was built, the divider, the mux and the buffer were legalized back beside the register block, whose registers then came 900 ps after the core's. There, the core tree's nets arrive no earlier than about 205 ps, where about 110 ps would be needed.

Before the tree, repairs had left chains of over 60 buffers on ``scan_en`` (3.4 ns at SS). The placement stage now replaces them by a tree grouped by place, 24 loads to a leaf: 683 buffers in 6 levels for 10,084 loads.

Run
---

``make signoff`` (``SIGNOFF_FLAGS=--record``, the default) on commit ``8271a42`` in the working checkout, every file committed, at 8 flow threads, 8 sign-off threads for the top and 6 for the tile. The build folder came from this pass's flow runs, whose stages are redone by content: the placement stage ran again for a changed comment in the scan enable script and gave the same database, so nothing after it ran, and the route picture was drawn again. The tile's run and then the own checks ran beside the top's run, which started at 04:51 UTC. The tile's run took 3,102 s.

Tile (run tile-7)
-----------------

All 27 checks passed: slack 30 of 30 (setup +32.2 ps at SS, ``g_lane[4].u_lane.format_q[1]`` to ``u_exp_max.pair_max_q[25]``; hold +18.6 ps at SS and +7.3 ps at FF; shift setup +1,907 ps at SS from ``scan_en``), electrical 13 of 13 (worst slew 312 ps at ``clockgate$_188/SE`` against 320 ps), ir (0.35% VDD, 2.46 mV, and 0.40% VSS, 2.80 mV, against 0.5%), power 18.04 mW on the workload at TT, coverage 100% of 348 lines and 151 branches with the tile port bench (100% and 99.3% by the top-level bench alone), mutants 30 of 30 and control 20 of 20 (93.3% and 100% by the top-level bench alone), drc, lvs, routing, equiv, rtl, crossings, clocks, sdc, constrained, exceptions and goals (die 5,173.5 um2). The tile's layout differs from the release's by the port buffer on ``scan_en``: setup fell from +40.1 ps, and the drop rose from 0.34%.

Verdicts
--------

::

   signoff: ktc_tile: SIGNOFF PASS ktc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff: ktc_top: SIGNOFF PASS ktc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every level and own check ran

The top's run took 9,263 s, and the whole run ended at about 07:27 UTC. Excerpts without the notes are in ``signoff-tile-7.txt`` and ``signoff-top-7.txt``. The record check wrote each level's figures to ``signoff.csv``.

Top (run top-11)
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 42 of 42: setup +14.2 ps at SS (``u_loader.stage_data[320]`` to a B SRAM's write data, est.: the SRAM's view is typical only; +15.6 ps from ``ld_data[1]`` to the loader), hold +24.6 ps at SS and +10.0 ps at FF; shift setup +511.8 ps at SS (``rst_n`` to ``ld_ready``) and +1,223 ps from ``scan_en``
   * - electrical
     - 13 of 13, every port buffered; worst slew 225.5 ps at ``u_clock_div.u_axil_mux/B2`` against 320 ps
   * - clocks, sdc, constrained, exceptions
     - pass, with the AXI4-Lite budgets from the mean ``clk`` arrival; 17 exceptions over 3,752 endpoints, 3 of them multicycle paths
   * - ir
     - 1.90% VDD (13.3 mV) and 1.97% VSS (13.8 mV) against 2.5%, both at tile (3,3)'s feed point, each tile drawing its own run's 18.04 mW
   * - power
     - 552.2 mW on the workload at TT
   * - drc, lvs, routing
     - pass: drc 3 of 3, lvs 7 of 7, routing 0 violations, 0 shorts and 0 opens of 81,023 signal nets
   * - bench, gatesim, coverage, mutants
     - pass: bench 15 of 15, gatesim 24 of 24, coverage 100% of lines and 99.2% of branches by the design's own bench, mutants 30 of 30 with the white-box bench (96.7% and control 100% by the design's own bench)
   * - equiv, rtl, crossings, structure, design, size, placement, grid, macros, parasitics, corners
     - pass (synthesis 31,870 cells in the size check's count)
   * - levels, goals, record
     - levels passes (the tile's run says PASS on the same GDS and RTL); goals 3 of 3 (4,096 and 8,192 cycles at 16 lanes, die 277,361.8 um2); record wrote 19 figures to ``signoff.csv``

The hand-off views were built from the run's databases (25 files with a manifest), and the port check passed on them and failed on an abstract with one pin renamed.

Own checks
----------

Each passed and failed on its damaged input (``build/own_*.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make tile-check``
     - slice placement and the tile's scan shift pass; fail on a register moved by one site and on a chain one flop short
   * - ``make top-scan-check``
     - scan shift through every chain passes; fails on a chain one flop short
   * - ``make hierarchy-check``
     - flat setup +18 ps and hold +18 ps at SS, setup +208 ps and hold +7 ps at FF in mission mode; shift setup +284 ps and +723 ps, hold +18 and +7 ps; insertion 465 ps and skew 81 ps at SS, 313 ps and 62 ps at FF; fails on a top with ten times the R and C on its clock nets (insertion 8.854 ns)
   * - ``make slvt-check``
     - SLVT 13.86% of the tile's logic cells, 14.22% of the top's, 13.91% in total; fails on an all-SLVT tile (87.66%)
   * - ``make idle-power-check``
     - 3.9%: 13.84 mW idle against 355.07 mW busy; fails with the busy window's activity as the idle one
   * - ``make reset-check``
     - the four-state reset bench passes its eight sequences, sampling from each assertion; fails on the RTL without the gating of ``irq``

Besides the run, the equivalence checks of CI (``make tile-equivalence top-equivalence``) proved both final netlists equal to the RTL, and the early sign-off runs of both levels (``--early``, constraints and taps) passed.

Not run or not judged
---------------------

- The run is a closure run, not a release: it wrote ``signoff.csv`` and compared nothing with it.
- The reference model still stops on a safe product in which both twins of a pair drop a result; the bench's ``edge_cases`` derives its expected registers from the specification there.
- The new test runs with seed 1 only and not in the four-state simulator.
