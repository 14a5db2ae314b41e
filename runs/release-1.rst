Release run 1: release 1.0, both levels signed off at the release bar on one commit
====================================================================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 6949171 in an empty build folder, at 8 flow threads and 8 sign-off threads, with the machine otherwise idle. It rebuilt both levels from synthesis to GDS and views, ran the sign-off command at its release bar over the tile (run tile-6) and then over the top (run top-10), with the own checks one after another beside the top's run, and built the hand-off views from the same databases. Its layout inputs are those of the closure run (commit d780de3, record closure-1); the commits since then changed only the Makefile's notes, the records and the documents.

The run started at 05:45 UTC and ended at 10:19:39 UTC: 16,477 s (4 h 35 min) in all. Both levels' layouts took 11 minutes, the tile's sign-off run 3,192 s, the top's 12,543 s (its routing check, region by region, finished last), with the own checks beside it, and the hand-off views about a minute.

The flow's databases came out identical to those of the working build of the closure's sources (the same ``6_final.def`` of each level, by checksum), since the flow runs at a fixed thread count.

Verdicts
--------

::

   signoff: ktc_tile: SIGNOFF PASS ktc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff: ktc_top: SIGNOFF PASS ktc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every level and own check ran

Excerpts without the notes are in ``signoff-tile-5.txt`` and ``signoff-top-5.txt``. At the release bar the record check compares each figure with the committed ``signoff.csv`` (written by the closure run) and passed at both levels: the tile 17 of 17 figures, the top 20 of 20.

Tile (run tile-6)
-----------------

All 28 checks passed, with the tile port bench not counted, as the release bar asks: slack 30 of 30 (setup +40.1 ps at SS, hold +21.0 ps at SS and +7.4 ps at FF), drc, lvs, routing, equiv, rtl, crossings, electrical, power (18.1 mW on the workload at TT), ir (0.33% VDD, 2.32 mV, and 0.34% VSS, 2.38 mV, against 0.5%), bench, gatesim, coverage (100% of 348 lines and 99.3% of branches, 150 of 151, by the top-level bench alone; left out: ``rtl/ktc_result_chain.sv:116``), mutants (28 of 30, 93.3%, and control 20 of 20, by the top-level bench alone), goals (die 5,173.5 um2) and record.

The two survivors are those of run tile-3, which no top-level port can show (run function-2): lane 5's injection index bit 3 stuck at 1, where the east tiles flag the same results whichever bit of the forwarded word is inverted, and the remade chain parity without data bit 0, which needs a chain entry with a parity fault that no injection kind makes. The tile port bench catches both, but does not count at a release. They stay listed.

Top (run top-10)
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 42 of 42: setup +44.5 ps at SS (``u_regs.window_count[1]`` to ``u_regs.last_product[17]``), hold +19.4 ps at SS and +9.6 ps at FF (into an A SRAM's write data), shift output setup +481.5 ps at SS (est.: the SRAM's view is typical only, the tiles are timed by their Liberty views)
   * - electrical
     - 13 of 13; worst slew ``rebuffer200/A`` at 262.7 ps against 320 ps at SS
   * - ir
     - 1.91% VDD (13.3 mV) and 1.97% VSS (13.8 mV) against 2.5%, both at tile (3,3)'s feed point at (399.3, 171.5) um, with each tile drawing its own run's 18.1 mW and 1,512 feed points a net; from the check's voltage files, the tiles' feed points drop 9.6 to 13.3 mV on VDD and 8.2 to 13.8 mV on VSS, the SRAM pins 4.9 to 8.2 mV and 5.5 to 6.9 mV, and the top's own cells at most 6.1 mV and 8.7 mV
   * - drc, lvs, routing
     - pass: drc 3 of 3 (no marker in any rule the deck judges; 567 of the die's 2,832 windows), lvs 7 of 7 (0 of 78,654 nets open), routing 0 violations, 0 shorts and 0 opens of 78,652 signal nets
   * - equiv, rtl, crossings, structure, design, size
     - pass
   * - bench, gatesim, coverage, mutants
     - pass: bench 14 of 14, gatesim 22 of 22, coverage 100% of 1,154 lines and 99.2% of branches (477 of 481; left out: two in the sequencer, one each in the register block and the result chain), mutants 29 of 30 (96.7%) and control 20 of 20, all by the design's own bench, since the white-box bench does not count at a release. The survivor is mutant 18, a tile clock gate's test enable stuck at 1, which changes only power and which the white-box bench's probe catches (30 of 30 in run top-9)
   * - power, grid, macros, placement, parasitics, corners, clocks, sdc, constrained, exceptions
     - pass; power 552.3 mW on the workload at TT
   * - levels, goals, record
     - levels passes (the tile's run says PASS); goals 3 of 3 (gemm 4,096 and 8,192 cycles at 16 lanes, die 277,361.8 um2 against 277,362); record 20 of 20, every figure within its tolerance of the closure run's record (setup +44.5 ps, hold +9.6 ps, 70,531 timed endpoints, 12 exceptions over 2,250 endpoints)

Own checks
----------

Each passed on the release build and failed on its damaged input (``build/own_*.log``), with the same figures as in the closure run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - On its damaged input
   * - ``make tile-check``
     - slice placement and the tile's scan shift pass
     - fails on a register moved by one site, and on a chain one flop short (chain 0: 284 of 513 bits wrong)
   * - ``make top-scan-check``
     - scan shift through every chain of the top passes
     - fails on a chain one flop short (chain 16: 682 of 1,240 bits wrong)
   * - ``make hierarchy-check``
     - flat setup +31 ps and hold +19 ps at SS, setup +213 ps and hold +8 ps at FF in mission mode; shift setup +479 ps and +735 ps, hold +19 and +8 ps; insertion 431 ps and skew 71 ps at SS, 294 ps and 55 ps at FF; 25 endpoints unconstrained in mission mode and 28 in shift mode, listed and not judged
     - fails on a top with ten times the R and C on its clock nets (insertion 7.654 ns)
   * - ``make slvt-check``
     - SLVT 14.89% of the tile's logic cells, 17.19% of the top's, 15.21% in total, against 28%
     - fails on a tile whose cells are all SLVT (88.51% in total)
   * - ``make idle-power-check``
     - 3.7%: 13.014 mW idle against 355.166 mW busy, standard cells at TT
     - fails with the busy window's activity as the idle one (100.0%)
   * - ``make reset-check``
     - the four-state reset bench passes its eight sequences
     - fails on the RTL without the gating of ``irq``

Hand-off
--------

``make handoff`` built 25 files in ``build/handoff`` from the run's databases, listed in ``MANIFEST.csv`` with the commit 694917149100c956d0d8e75ac82dc64e39e8380b: GDS, LEF, Liberty at SS and FF, netlist, SPEF and the ``func`` and ``shift`` constraints of each level, and the slice placement script. The top's views at SS and FF were written in a session each (14 s and 12 s). The port check passed on each level's LEF, Liberty at SS and FF, and netlist (tile 1,313 port bits, supply on M5, obstructions M1 to M5; top 671 port bits, supply on M9, obstructions M1 to M8), and failed on an abstract with one pin renamed (``ports missing: tile_row[1]``), as it must.
