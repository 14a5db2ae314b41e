Closure run 1: both levels signed off on one commit
===================================================

``make signoff`` (``SIGNOFF_FLAGS=--record``, the default) from a clean checkout of commit d780de3 in an empty build folder, at 8 flow threads and 8 sign-off threads, with the machine otherwise idle. It rebuilt both levels from synthesis to GDS and views, ran the sign-off command over the tile (run tile-5) and then over the top (run top-9), with the own checks one after another beside the top's run, and built the hand-off views. The sources are this pass's: the register block's port reset (9f48e25), the top's 5.4 um M5 straps (284e645), the 30 ps setup margin on the global routes (1f98233), the benches of 02dcde0 and the ECO stage for the slew on scan-enable nets (d780de3, run top-8).

A first start of the same run with ``--release --record`` stopped at once at both levels (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``); commit 7163634 corrects the Makefile's note on the flags. This run was then started at 23:31 UTC.

The first start had already built both levels' layouts (23:15 to 23:28), so this run found them current. It ended at 04:13 UTC, 16,947 s (4 h 42 min) in all: the tile's sign-off run 3,778 s, the top's 13,068 s (its routing check, region by region, finished last), with the own checks beside it, and the hand-off views under two minutes.

Verdicts
--------

::

   signoff: ktc_tile: SIGNOFF PASS ktc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff: ktc_top: SIGNOFF PASS ktc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts without the notes are in ``signoff-tile-4.txt`` and ``signoff-top-4.txt``. The record check wrote each level's figures to ``signoff.csv``: the tile's are those of run tile-4, since its layout and benches are the same, and the top's replace those of run top-5.

Tile (run tile-5)
-----------------

All 27 checks passed: slack 30 of 30 (setup +40.1 ps at SS, hold +21.0 ps at SS and +7.4 ps at FF), drc, lvs, routing, equiv, rtl, crossings, electrical, power (18.1 mW on the workload at TT), ir (0.33% VDD and 0.34% VSS, 2.38 mV, against 0.5%), bench, gatesim, coverage (100% lines and branches with the tile port bench; 100% and 99.3% by the top-level bench alone), mutants (30 of 30, control 20 of 20; 93.3% and 100% by the top-level bench alone) and goals (die 5,173.5 um2).

Top (run top-9)
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 42 of 42: setup +44.5 ps at SS, hold +19.4 ps at SS and +9.6 ps at FF, shift setup +481.5 ps (est.: the SRAM's view is typical only, the tiles are timed by their Liberty views)
   * - electrical
     - 13 of 13; ``rebuffer200/A`` at 262.7 ps against 320 ps (320.2 ps in run top-7)
   * - ir
     - 1.91% VDD (13.3 mV) and 1.97% VSS (13.8 mV) against 2.5%, both at tile (3,3)'s feed point at (399.3, 171.5) um, each tile drawing its own run's 18.1 mW; the top's own cells at most 6.1 mV on VDD and 8.7 mV on VSS (at ``max_length35362``, 264.5, 494.6 um). Run top-5 gave 1.95% and 2.03% on the old grid.
   * - drc, lvs, routing
     - pass: drc 3 of 3 (no marker in any rule the deck judges; 567 of the die's 2,832 windows), lvs 7 of 7, routing 0 violations, 0 shorts and 0 opens of 78,652 signal nets
   * - equiv, rtl, crossings, structure, design, size
     - pass
   * - bench, gatesim, coverage, mutants
     - pass: bench 14 of 14, gatesim 22 of 22, mutants 30 of 30 with the white-box bench (96.7% by the design's own bench alone), coverage 100% lines (1,154) and 99.2% branches (477 of 481; left out: two in the sequencer, one each in the register block and the result chain)
   * - power, grid, macros, placement, parasitics, corners, clocks, sdc, constrained, exceptions
     - pass
   * - levels, goals, record
     - levels passes (the tile's run says PASS on the same GDS and RTL); goals 3 of 3 (gemm 4,096 and 8,192 cycles, die 277,360 um2 against 277,362); record wrote 18 figures to ``signoff.csv`` (power 552.3 mW on the workload at TT, setup +44.5 ps, hold +9.6 ps, 70,531 timed endpoints)

Own checks
----------

Each passed on the closure build and failed on its damaged input (``build/own_*.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - On its damaged input
   * - ``make tile-check``
     - slice placement and the tile's scan shift pass
     - fails on a register moved by one site, and on a chain one flop short
   * - ``make top-scan-check``
     - scan shift through every chain of the top passes
     - fails on a chain one flop short
   * - ``make hierarchy-check``
     - flat setup +31 ps and hold +19 ps at SS, setup +213 ps and hold +8 ps at FF in mission mode; shift setup +479 ps and +735 ps, hold +19 and +8 ps; insertion 431 ps and skew 71 ps at SS, 294 ps and 55 ps at FF
     - fails on a top with ten times the R and C on its clock nets (insertion 7.654 ns)
   * - ``make slvt-check``
     - SLVT 14.89% of the tile's logic cells, 17.19% of the top's, 15.21% in total, against 28%
     - fails on a tile whose cells are all SLVT
   * - ``make idle-power-check``
     - 3.7%: 13.0 mW idle against 355.2 mW busy, standard cells at TT
     - fails with the busy window's activity as the idle one
   * - ``make reset-check``
     - the four-state reset bench passes its eight sequences
     - fails on the RTL without the gating of ``irq``, in every sequence

Hand-off
--------

``make handoff`` built 25 files in ``build/handoff`` from the run's databases, listed in ``MANIFEST.csv``. The port check passed on each level's LEF, Liberty at SS and FF, and netlist (tile 1,313 port bits, top 671), and failed on an abstract with one pin renamed, as it must.
