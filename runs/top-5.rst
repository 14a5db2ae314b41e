Top run 5: the top's M6 straps over each tile, and the top's IR drop
====================================================================

The RTL, the tile and the top's constraints are those of run top-4. Only the top's power grid over the tiles changed (commit 44fb859). The figures below are from a clean build at 8 threads of commit c9a706a, whose layout equals that of 44fb859.

Cause
-----

Run top-4 missed the top's IR drop: 4.09% on VDD and 4.23% on VSS against 2.5%. The worst points were the tiles' feed points, each on the tile's middle M5 strap at its mid-height. The top's M6 straps, at a 10.8 um pitch that does not divide the 84.336 um tile pitch, crossed that strap 0.5 to 5.7 um from the feed point, and the drop followed that distance (13 to 21 mV in tile rows 0 and 1, 26 to 30 mV in rows 2 and 3). The loss was in the tile's thin M5 straps between the top's crossings and in their vias.

Fix
---

Each tile now gets a macro grid of the top's own: M6 straps 0.288 um wide at 5.4 um, half the core pitch, placed so that one strap of each net crosses the tile's mid-height, joined down to the tile's M5 straps and up to the core's M7 straps (vias from M6 to M7 at a cut pitch of 0.078 um, which the deck's V6 spacing needs).

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-4
     - This run
   * - Setup at SS, top's own report on extracted wires
     - +33.2 ps
     - +27.5 ps, TNS 0
   * - Hold at SS and FF, top's own report
     - +22.8 and +6.9 ps
     - +23.0 and +8.9 ps
   * - Standard cells (hold cells)
     - 62,050 (5,022)
     - 64,532 (4,455)
   * - Global route
     - no overflow; tightest 121% at (125, 519) um, 3.9% of the die above 100%
     - no overflow; tightest 125% at (194, 544) um, 3.7% of the die above 100%
   * - Router violations
     - 0
     - 0

Sign-off
--------

The top's whole sign-off run on this layout (``signoff run signoff/ktc_top.toml -j 8 --record``, excerpt in ``signoff-top-3.txt``) ended in SIGNOFF PASS: 29 checks passed, among them ir, drc (no marker in any rule the deck judges), lvs, routing (0 violations, 0 opens or shorts of 81,114 signal nets), slack (42 of 42 items; setup +25.9 ps at SS, hold +22.3 ps at SS and +8.8 ps at FF), power (551.7 mW on the workload at TT), mutants (29 of 30; survivor 18 as in run top-4) and levels. It took 3 h 23 min. Its figures are the ktc_top rows of ``signoff.csv``.

Every own check (``make own-checks``) passed on this build, and each failed again on its damaged input: flat setup +21 ps at SS, flat hold +21 ps at SS and +7 ps at FF in both modes, clock insertion 439 and 293 ps and skew 73 and 56 ps at SS and FF, SLVT share 14.9% in the tile, 14.4% in the top and 14.8% in total, and idle power 3.7% of full load (13.1 mW against 354.4 mW, standard cells, TT).

.. list-table:: Static IR drop, worst points (signoff ``ir``, 0.7 V)
   :header-rows: 1

   * - Net
     - Run top-4
     - This run
     - Tiles' feed points
     - Top's own cells
     - SRAM pins
   * - VDD
     - 4.09% (28.6 mV)
     - 1.95% (13.65 mV)
     - 9.6 to 13.3 mV
     - 13.65 mV at (67.4, 396.1) um
     - 11.3 mV
   * - VSS
     - 4.23% (29.6 mV)
     - 2.03% (14.21 mV)
     - 8.2 to 13.8 mV
     - 14.21 mV at (105.6, 412.6) um
     - 11.9 mV

The tiles' feed points now drop less than the worst of the top's own cells, and the worst point is a cell west of the array. The top's own cells drop at most 13.65 mV on VDD and 14.21 mV on VSS, against 10.3 and 11.1 mV in run top-4. The cause of that rise was not analysed. The tile's own drop, 0.34% in run tile-3, adds to the top's within the 3% rail budget (2.5% for the top, 0.5% for the tile).
