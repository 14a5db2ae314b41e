Top run 7: this pass's layout ahead of the closure run
=====================================================

The layout of commit 1f98233 (port reset, 5.4 um M5 straps, 30 ps setup margin on the global routes), whose layout inputs equal those of 02dcde0, built at 8 threads in a clean clone, went through most of the sign-off command's checks (``--only`` all but bench, coverage, mutants, the layout checks that CI runs, and record, at 8 threads) and through every own check. The clone's bench was that of 1f98233, which predates the resets run's update to the port reset, so gatesim failed on that run alone; function-3 has the benches' own checks on 02dcde0. The tile's sign-off run was not in this clone, so levels could not pass there.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, design, equiv, rtl
     - pass
   * - crossings
     - pass (5 of 5), with the new port-reset synchronizer
   * - gatesim
     - 20 of 22: the old bench's ``resets`` run, on both netlists, expects a response to a write cut by ``rst_n``
   * - power
     - pass
   * - parasitics, corners
     - pass
   * - slack
     - pass, 42 of 42: setup +44.5 ps at SS (``u_regs.last_product[17]``), hold +19.4 ps at SS and +9.6 ps at FF (an A SRAM's write data)
   * - electrical
     - fail, 11 of 13: one pin over the slew limit in both modes
   * - lvs
     - pass (7 of 7)
   * - drc
     - pass (3 of 3), with the 5.4 um M5 straps
   * - clocks, sdc, constrained, exceptions
     - pass (13, 20, 19 and 3 items)
   * - ir
     - pass: 1.17% VDD (8.17 mV at a B SRAM pin), 1.24% VSS (8.71 mV at 264.5, 494.6 um), with each tile drawing only what its Liberty view states (262.8 mW in all, against 551.7 mW in run top-5), so an estimate that underloads the tiles' feed points
   * - levels, goals
     - fail: no tile run in this clone, and goals without the bench's figures
   * - grid, macros (run apart, as CI runs them)
     - pass (7 and 11 items)

::

   FAIL  electrical   11 of 13 items passed, 4900 s
           fail slew/func/SS: 1 pins over; worst rebuffer200/A 0.3202 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst rebuffer200/A 0.3202 ns (at most 0.32)

The slew miss is 0.19 ps on one pin. Its net (``net165``) is a branch of ``scan_en``: a BUFx2 that setup repair put in (``rebuffer165``) drives 22 scan-enable pins of the B network's registers and the buffer ``rebuffer200``. The flow repairs slew after the tree to the limit with no margin, and the setup repair that follows makes new nets such as this one, which no slew repair sees again. The flow's own extraction puts the pin under the limit, so its final report shows no violator. It is listed in ``signoff/pending``.

A trial with a 10% slew margin on the repair after the tree, and a second slew repair after the timing repair, was built from the same sources: the flow's own report gave setup +25.8 ps (the global routes +44.7 ps), hold +28.1 / +11.0 ps and 65,609 cells. That gives up the setup margin, so it was not taken. Its sign-off check of slew and slack was stopped for memory before it reported, so whether the margin cured the pin is not known.

Own checks
----------

On the same layout, every own check passed and failed on its damaged input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make hierarchy-check``
     - flat setup +31 ps at SS, hold +19 ps at SS and +8 ps at FF; insertion 431 ps and skew 71 ps at SS, 294 ps and 55 ps at FF
   * - ``make slvt-check``
     - tile 14.89%, top 17.19%, in total 15.21%
   * - ``make idle-power-check``
     - 3.7% (13.0 mW against 355.2 mW)
   * - ``make tile-check``, ``make top-scan-check``, ``make reset-check``
     - pass
   * - ``make top-equivalence``
     - proved equal to the RTL in 24 s
   * - early sign-off run of the top
     - pass

``make handoff`` built its 25 files from this layout, and its port check failed on the renamed abstract as it must.
