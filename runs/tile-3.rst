Tile run 3: whole sign-off of the routed tile
=============================================

The routed tile of run 2 went through the whole sign-off command for the first time. It failed the electrical check on slew and the gate-level bench runs from all ones, and both were mended before this run.

The scan enable reached 0.34 ns of slew at SS on twelve pins behind one repair inverter (``rebuffer130``), against the kit's 0.32 ns, where the flow's own estimate on the global routes had it within the limit. The last design repair, after global routing, now keeps a 15% slew margin. The electrical check then passed, with setup unchanged in the flow's own report.

Every gate-level bench run from all ones stopped at the first clock edge on an assertion in write-back. The assertions are guarded by retimed copies of the core reset, which have no reset of their own and so hold their start value at that edge. From random starts 28 of 60 runs of ``resets`` on the RTL failed the same way. The bench now holds the assertions off for the 20 edges of its bring-up, and all runs pass from all ones and from random starts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - This run
   * - Setup at SS, flow report
     - +40.1 ps (sign-off)
     - +29.0 ps, TNS 0
   * - Hold at SS and FF, flow report
     - +21.0 and +7.4 ps (sign-off)
     - +21.4 and +7.6 ps
   * - Slew at SS, sign-off
     - 12 pins up to 0.340 ns (limit 0.32)
     - none over
   * - Gate-level bench runs
     - 16 of 16 failed from all ones
     - all pass
   * - SLVT share of logic cells
     - 14.9%
     - 14.9% (``make slvt-check``)

A tile built alone and a tile built on the way to the top's synthesis had differed, because the top's stage variables reached the tile's stages (see run top-3). The tile of this run is the one that both orders now give.

The whole sign-off run of this layout (``signoff run signoff/ktc_tile.toml -j 6 --record``, excerpt in ``signoff-tile-2.txt``) ended in SIGNOFF PASS: 26 checks passed, and 8 had nothing to judge (no macro, no antenna rules, no frozen or rebuilt view, no hardened block, no goal or fault list, and the record it wrote).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - Value
   * - Setup at SS, TT and FF
     - +40.1, +125.8 and +165.5 ps
   * - Hold at SS, TT and FF
     - +21.0, +13.4 and +7.4 ps
   * - Clock latency, skew and slew
     - 166 ps, 20 ps, 31.8 ps
   * - Power in the workload (TT)
     - 18.1 mW, of which clock 3.7 mW and leakage 0.05 mW
   * - Static IR drop (limit 0.5%)
     - 0.34% (2.4 mV)
   * - DRC on 36 of 64 windows
     - 0 violations; 11,221 markers in 10 rules that stock blocks break too
   * - Coverage
     - 100% lines, 99.3% branches
   * - Mutants killed
     - 93.3%, control mutants 100%
