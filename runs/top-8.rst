Top run 8: the slew miss on a scan-enable branch, fixed by an ECO on the routed top
===================================================================================

The failing line
----------------

Run top-7, the sign-off command's electrical check on the layout of 02dcde0::

   FAIL  electrical   11 of 13 items passed, 4900 s
           fail slew/func/SS: 1 pins over; worst rebuffer200/A 0.3202 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst rebuffer200/A 0.3202 ns (at most 0.32)

Diagnosis
---------

The pin's net, ``net165``, is a branch of ``scan_en``. Its driver ``rebuffer165`` is a ``BUFx2_ASAP7_75t_R`` that timing repair put in, and its loads are 22 scan-enable pins of the B network's registers and the buffer ``rebuffer200``: 17.4 to 23.2 fF of pins and 18.4 fF of wire in the flow's extraction.

The flow's final report listed no slew violator because the top's mission constraints hold ``scan_en`` and ``test_mode`` at 0 by case analysis. The flow's timing then gives those nets no slew at all, so neither the design repair after the clock tree nor any later repair ever saw them, and the flow's final report cannot show them. The sign-off command times both modes and reads the slew on every net. With the case analysis lifted, the flow's own extraction of the same routed wires reads 328.8 ps at ``rebuffer200/A``, more than sign-off's 320.2 ps, so this is not an extraction difference but a class of nets that the flow never judged. A slew margin on the repair after the tree does not reach these nets either; the trial of run top-7 with a 10% margin there cost 15 ps of setup.

Fix
---

Commit d780de3 adds the stage ``5_3_eco`` between detailed routing and fill (``flow/top/eco.tcl``). It reads the routed database, extracts the wires, lifts the case analysis on ``scan_en`` and ``test_mode``, lists every pin within 5% of the 320 ps limit at SS, and moves its net's driver to the next faster threshold flavour of the same cell (R to L to SL). The flavours share one layout, pins and outline, so no cell moves and no wire is touched. It writes ``eco.rpt`` beside the flow's other reports.

Figures
-------

The top built at 8 threads in the working folder from the sources of d780de3 (every stage of the top rebuilt), ``eco.rpt``::

   pins within 5% of the 320 ps slew limit at SS: 57 before, 0 after
   swapped rebuffer165: BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L for rebuffer200/A
   swapped rebuffer650: BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L for u_sequencer.drain_info[17]$_DFFE_PP_/SE

   worst slew at SS, scan_en and test_mode free: rebuffer200/A 328.8 ps before, 269.5 ps after

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (top-6c)
     - After (d780de3)
   * - Worst slew at SS, flow extraction, scan nets judged
     - 328.8 ps at ``rebuffer200/A``
     - 269.5 ps at ``rebuffer200/A``
   * - Setup at SS, routed, extracted
     - +41.3 ps
     - +41.3 ps
   * - Hold at SS / FF
     - +18.4 / +10.4 ps
     - +18.4 / +10.4 ps
   * - Cells
     - 62,069
     - 62,069 (two change flavour)

Paths from ``scan_en`` are not timed in either mode (both modes hold it by case analysis), so the faster drivers change no slack; no path through the two swapped cells was found at SS or FF with the case analysis lifted. The two cells add no SLVT cell. The sign-off command's judgement of this layout is the release run's.
