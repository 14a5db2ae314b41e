Top run 3: scan, tile views with the tile's tree, final database and GDS
========================================================================

The top now goes from synthesis to a filled, streamed layout with full scan of its own registers, and is timed flat with its sixteen routed tiles. All figures are from a clean build at 8 threads of commit c4072d4, whose layout the later commits of this pass leave unchanged.

The top's 9,104 registers became scan flops after the pin plan, and its 1,049 clock gates now take ``scan_en`` on their test enable. The two reset synchronizers stay plain. After global placement the flops are stitched along a Hilbert curve into chains 16 to 18 (2,953 flops each) on ``clk`` and chain 19 (245 flops) on ``axil_clk``, so no chain changes clock. The shift of one pattern through all twenty chains of the routed netlist passes (``make top-scan-check``).

Timed flat across the hierarchy (``make hierarchy-check``), the first routed tops with scan missed three ways, although their own reports met setup and hold:

- The tile chains' ends missed the ``scan_out`` bound by 66 ps at SS, because the bound counted a whole tile tree of clock latency. The scan-port bounds now leave out clock latency.
- The feeders' paths into the column-0 tiles missed hold at FF by 13 to 15 ps. The top's views of the tile had been written with ideal clocks, so their hold checks at the tile's inputs came a whole tile tree early. A larger hold margin (25 ps) did not mend it. The views are now timed with the tile's propagated tree and its extracted wires, and the hold margin is back to 15 ps.
- ``scan_in[18]`` to the first flop of its chain missed hold at FF by 5 ps in shift mode, a path that only that mode times while the repairs run in mission mode. Each top chain now enters through two buffers beside its first flop.

After the last setup repair, ``axil_araddr[5]`` and ``test_mode`` drove logic straight from their ports, which the sign-off command's port-buffer rule fails. The global-route stage now puts a buffer back at each such input before it routes again, and the figures below are from that build.

The same run showed why layouts differed between build folders. Make passed a stage's target-specific variables on to its prerequisites, so a tile built on the way to the top's synthesis took the top's list of cells not to use. Every stage variable is now private, and two tiles built in different folders and orders now give the same DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier routed tops with scan (three builds of this pass)
     - This run
   * - Setup at SS, top's own report
     - +18.3 ps
     - +55.9 ps, TNS 0
   * - Hold at SS and FF, top's own report
     - +26.6 and +11.8 ps
     - +23.6 and +11.2 ps
   * - Setup, flat, func at SS
     - -66 ps (``scan_out`` bound)
     - +31 ps
   * - Hold, flat, func and shift at FF
     - -13 ps
     - +8 ps
   * - Clock insertion, flat, SS and FF
     - 439 and 287 ps
     - 467 and 306 ps (target 640)
   * - Clock skew over all registers, flat, SS and FF
     - 70 and 50 ps
     - 65 and 46 ps (target 120)
   * - SRAM clock lead over its drivers' median, flat, SS
     - 31 to 80 ps
     - 43 to 95 ps, median 64 ps (FF: 25 to 57 ps, median 33 ps)
   * - Hold cells, at SRAM pins
     - 9,701
     - 4,334, 1 at an SRAM pin
   * - Standard cells
     - 70,127
     - 61,120
   * - Router violations
     - 0
     - 0

Global routing ended with no overflow. Its tightest area is at (194, 530) um, in the routing band south of the B row, at 122% of what detailed routing can fill, and 4.1% of the die is above 100%. Detailed routing left no violation, and the router's check of the final database found none.

The flat check reports 25 unconstrained endpoints in mission mode and 28 in shift mode, among them ``axil_wdata[27:31]`` and the scan inputs of the column-0 tiles. They are listed, not judged.

Sign-off
--------

The top's whole sign-off runs of this pass (``signoff run signoff/ktc_top.toml --record``) found three misses, beside rows of ``signoff/pending`` that nothing failed under any more:

- structure: ``axil_wdata[27:31]`` are read by nothing, since no register field lies above bit 26. They are now listed under ``[[allow]]`` with that reason.
- electrical, on the layout before the port buffers above: ``axil_araddr[5]`` reached logic without a buffer after the last setup repair. The run on the mended layout did not reach its electrical check (below).
- crossings: the sixteen tile chains run from ``scan_in[0:15]`` straight into the column-0 tiles. The top's mission-mode constraints bound those ports with ``set_max_delay``, so the search takes them as asynchronous, and it stops at the hardened tile, inside which ``scan_en`` holds the scan multiplexers. They are now listed as a static crossing in mission mode, with that reason, and crossings then passed (5 of 5).

The run on the mended layout was stopped during DRC, to start again with the mended configuration. The next was ended by the machine's memory limit (27 GB in the sign-off command's own process) while a CI run shared the machine. The last (``-j 8``, excerpt in ``signoff-top-1.txt``) passed lock, size, structure, design, equiv, rtl, bench, coverage (100% lines, 99.2% branches), gatesim, crossings, mutants (29 of 30; control 20 of 20), grid, placement, electrical, parasitics, slack (42 of 42 items), corners and power, and failed drc on 24 markers of M9.W.5 (M9 wider than 2.0 um) in the power grid, the first at (208.08, 290.38) um and the next each 20 um east; their cause is not yet read. It had not reported ir, lvs, routing, macros, clocks, sdc, constrained, exceptions, levels or record after 6,700 s, when the pass ended, so the top has no verdict and no figures in ``signoff.csv``; IR drop at the top is not yet measured.

CI (``.ci/run``, which calls ``make ci``) passed in a clean clone of the pass's commits with an empty home folder, in 116 minutes while a whole sign-off run of the top shared the machine; its routed top and the build folder's gave the same DEF, byte for byte.
