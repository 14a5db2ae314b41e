Runs
====

Each row is one run of the flow at full size, from a clean build of the commit named. Slack is setup at SS (0.63 V, 100 C) with 5% derates and the locked 27 ps uncertainty, and hold is at SS and FF with 8 ps, all with ideal clocks until the clock tree exists. Overflow is from a global route of the placed design. Area is standard-cell area after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile-1
     - ``ktc_tile``
     - placement
     - +10.1
     - 0
     - +51.5 / +18.8
     - 0
     - not run
     - 3,268
   * - top-1a
     - ``ktc_top``
     - placement
     - -88.6
     - -2,287
     - not run
     - 0
     - not run
     - 147,352 (with macros)
   * - tile-2
     - ``ktc_tile``
     - routed, GDS, views
     - +29.0 (sign-off +40.1)
     - 0
     - +21.4 / +7.6
     - 0
     - 0 router; deck clean beyond stock rules
     - 3,614
   * - top-1b
     - ``ktc_top``
     - placement, routed tile views
     - +28.9
     - 0
     - not run
     - 0
     - not run
     - 147,005 (with macros)
   * - top-2
     - ``ktc_top``
     - detailed route
     - +62.7 (at global route)
     - 0
     - +39.1 / +12.5
     - 0
     - 0 router
     - 61,260 cells
   * - tile-3
     - ``ktc_tile``
     - whole sign-off run: SIGNOFF PASS
     - +29.0 (sign-off +40.1)
     - 0
     - +21.4 / +7.6 (sign-off +21.0 / +7.4)
     - 0
     - 0 router; 0 in sign-off's deck
     - 3,614
   * - top-3
     - ``ktc_top``
     - scan, final database, GDS; sign-off run unfinished
     - +55.9 (routed, extracted)
     - 0
     - +23.6 / +11.2
     - 0
     - 0 router; 24 M9.W.5 in sign-off's deck
     - 61,120 cells
   * - top-4
     - ``ktc_top``
     - M9 within the deck's width; whole sign-off run: SIGNOFF FAIL on the IR drop alone
     - +33.2 (routed, extracted; sign-off +37.8)
     - 0
     - +22.8 / +6.9 (sign-off +9.4)
     - 0
     - 0 router; 0 in sign-off's deck
     - 62,050 cells
   * - tile-4
     - ``ktc_tile``
     - layout of tile-3, sources of commit cddfdf2 with the tile port bench; whole sign-off run: SIGNOFF PASS
     - +29.0 (sign-off +40.1)
     - 0
     - +21.4 / +7.6 (sign-off +21.0 / +7.4)
     - 0
     - 0 router; 0 in sign-off's deck
     - 3,614
   * - top-5
     - ``ktc_top``
     - M6 straps over each tile; whole sign-off run: SIGNOFF PASS
     - +27.5 (routed, extracted; sign-off +25.9)
     - 0
     - +23.0 / +8.9 (sign-off +22.3 / +8.8)
     - 0
     - 0 router; 0 in sign-off's deck
     - 64,532 cells
   * - top-6a
     - ``ktc_top``
     - 5.4 um M5 straps on 5f942dc; routed, ir check alone (1.17% VDD, 0.99% VSS)
     - +39.6 (routed, extracted)
     - 0
     - +30.9 / +11.7
     - 0
     - 0 router
     - 64,032 cells
   * - top-6b
     - ``ktc_top``
     - port reset and 5.4 um M5 straps (284e645); routed
     - -3.2 (routed, extracted)
     - -7.0
     - +17.9 / +9.1
     - 0
     - 0 router
     - 61,799 cells
   * - top-6c
     - ``ktc_top``
     - 30 ps setup margin on the global routes (1f98233, same layout inputs to 02dcde0); routed
     - +41.3 (routed, extracted)
     - 0
     - +18.4 / +10.4
     - 0
     - 0 router
     - 62,069 cells
   * - top-7
     - ``ktc_top``
     - layout of top-6c; sign-off checks but the function and layout ones: electrical fails on one pin's slew
     - +41.3 (sign-off +44.5)
     - 0
     - +18.4 / +10.4 (sign-off +19.4 / +9.6)
     - 0
     - 0 router; 0 in sign-off's deck
     - 62,069 cells
   * - top-8
     - ``ktc_top``
     - ECO stage on the routed top (d780de3): two scan-enable drivers to a faster flavour; worst slew 328.8 to 269.5 ps in the flow's extraction
     - +41.3 (routed, extracted)
     - 0
     - +18.4 / +10.4
     - 0
     - 0 router
     - 62,069 cells
   * - tile-5
     - ``ktc_tile``
     - closure run on d780de3, clean checkout: SIGNOFF PASS
     - +29.0 (sign-off +40.1)
     - 0
     - +21.4 / +7.6 (sign-off +21.0 / +7.4)
     - 0
     - 0 router; 0 in sign-off's deck
     - 3,614
   * - top-9
     - ``ktc_top``
     - closure run on d780de3, clean checkout, with the ECO stage: SIGNOFF PASS
     - +41.3 (sign-off +44.5)
     - 0
     - +18.4 / +10.4 (sign-off +19.4 / +9.6)
     - 0
     - 0 router; 0 in sign-off's deck
     - 62,069 cells
   * - tile-6
     - ``ktc_tile``
     - release run on 6949171 (release 1.0), clean checkout, at the release bar: SIGNOFF PASS
     - +29.0 (sign-off +40.1)
     - 0
     - +21.4 / +7.6 (sign-off +21.0 / +7.4)
     - 0
     - 0 router; 0 in sign-off's deck
     - 3,614
   * - top-10
     - ``ktc_top``
     - release run on 6949171 (release 1.0), clean checkout, at the release bar: SIGNOFF PASS
     - +41.3 (sign-off +44.5)
     - 0
     - +18.4 / +10.4 (sign-off +19.4 / +9.6)
     - 0
     - 0 router; 0 in sign-off's deck
     - 62,069 cells
   * - tile-7
     - ``ktc_tile``
     - closure run 2 on 8271a42, with ``scan_en`` buffered at its port and timed in shift mode: SIGNOFF PASS
     - +25.1 (sign-off +32.2)
     - 0
     - +17.8 / +6.9 (sign-off +18.6 / +7.3)
     - 0
     - 0 router; 0 in sign-off's deck
     - 3,599
   * - top-11
     - ``ktc_top``
     - closure run 2 on 8271a42, with the release 1.0 mends, AXI4-Lite budgets from the mean ``clk`` arrival and a ``scan_en`` tree: SIGNOFF PASS
     - +23.5 (sign-off +14.2, est.)
     - 0
     - +26.6 / +9.5 (sign-off +24.6 / +10.0)
     - 0
     - 0 router; 0 in sign-off's deck
     - 64,441 cells

Records: :doc:`tile-1`, :doc:`tile-2`, :doc:`tile-3`, :doc:`top-1`, :doc:`top-2`, :doc:`top-3`, :doc:`top-4`, :doc:`top-5`, :doc:`top-6`, :doc:`top-7`, :doc:`top-8`, :doc:`closure-1`, :doc:`release-1`, :doc:`closure-2`, :doc:`function-1`, :doc:`function-2`, :doc:`function-3`, :doc:`ci-1`. Sign-off excerpts are in ``signoff-tile-1.txt``, ``signoff-tile-2.txt``, ``signoff-tile-3.txt``, ``signoff-top-1.txt``, ``signoff-top-2.txt``, ``signoff-top-3.txt``, from the closure run ``signoff-tile-4.txt`` and ``signoff-top-4.txt``, from the release run ``signoff-tile-5.txt`` and ``signoff-top-5.txt``, from the timing checks of the release layout under the new constraints ``signoff-tile-6.txt`` and ``signoff-top-6.txt``, and from closure run 2 ``signoff-tile-7.txt`` and ``signoff-top-7.txt``.
