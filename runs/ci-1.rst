CI run 1: where CI's time goes
==============================

The last recorded CI took 116 minutes while a sign-off run shared the machine, and the CI of the last landing 6,380 s (106 minutes), against an aim of 30 minutes and a limit of 180. To see where the time goes, each part of ``make ci`` was run on its own, one after another, in a clean clone of commit 5f942dc, with a fresh build folder and the flow at 8 threads.

The machine was not idle. A drop analysis of the top (one thread, up to 10 GB) ran from 15:57 to 17:02 and from 17:02 to 18:14, and short bench and layout runs came and went beside it, so the figures are upper bounds.

.. list-table:: Parts of make ci, one after another (5f942dc)
   :header-rows: 1

   * - Part
     - What it runs
     - Wall time (s)
   * - ``ci-model``
     - the reference model's self-test
     - 2
   * - tile flow
     - ``make tile tile-place``, synthesis to GDS and views
     - 154
   * - top flow
     - ``make top top-final`` and the flow checks
     - 440
   * - ``ci-layout``
     - sign-off placement, macros, grid and routing at both levels (-j 8)
     - 4,505
   * - ``ci-equivalence``
     - equivalence of each level's routed netlist
     - 87
   * - ``ci-early``
     - the early sign-off run of each level
     - 310
   * - ``ci-floorplan``
     - floorplan checks, slice check, scan shift of both levels, four-state reset check
     - 75
   * - ``ci-function``
     - sign-off lock, design, bench, mutants and coverage at both levels (-j 8)
     - 1,606
   * - all
     -
     - 7,179

The top's layout checks are two thirds of the total. Within them, the routing check alone took 4,354 s: it checks the routed top region by region, 28 regions of about 2.5 minutes, one after another, while placement (940 s), grid (1,367 s) and macros (2,058 s) ran beside it. The tile's layout checks took 164 s. The sign-off command's own time can't be changed here, and the requirements ask CI to fail on an unrouted net, so the routing check stays.

Changes
-------

Commit 9527172 runs the parts side by side (``make ci`` starts ``make -j 4 ci-parts``). The function checks of both levels and the reset check start at once, with 4 sign-off threads each. The tile's flow comes next, then the tile's checks beside the top's flow, and the top's checks beside each other. Only the top's early run waits for the top's layout checks, so that two sign-off runs that read the whole top never hold memory at once. The flow keeps its own pinned thread count, so its results don't change. Each part writes its wall time to ``build/signoff/ci_times.txt``, and ``make ci`` prints them at the end.

The bench's runs could not be made faster without checking less (run function-3), and the white-box runs add a part of about a minute.

The critical path is now the tile's flow, the top's flow, the top's layout checks and its early run, about 2.5 + 7.5 + 75 + 5 minutes on the figures above, so CI should take about 90 minutes on an idle machine, against 106 before. The 30-minute aim can't be met while the top's routing check takes 73 minutes alone. The structure was run once with every part replaced by a two-second stand-in, which ran the parts in the order intended and passed. The CI of this landing measures the real total, with every part's time in its log.

Measured
--------

The landing of commit 377c382, whose ``make ci`` runs the parts side by side as above, passed CI in 5,368 s (89.5 minutes), against 6,380 s for the landing before, on the CI's clean checkout with the machine otherwise idle. The CI's log was not kept, so its part times are not on record here; the critical path above predicts about 90 minutes. That meets the 180-minute limit with room, and misses the 30-minute aim, which stays open.
