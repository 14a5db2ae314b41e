Function run 3: the port reset, the white-box probe and the link faults
=======================================================================

Benches and checks of this pass, on the RTL with the register block's port reset (commit 9f48e25).

Four-state reset check
----------------------

``make reset-check`` now runs eight reset sequences from power-on with every flop unknown: both resets together, staggered, each reset alone after normal operation with ``irq`` high, and each reset in the middle of a write and of a read, each single reset once in a cycle with ``axil_phase`` low and once with it high, all at the minimum lengths (``rst_n`` 16 cycles, ``axil_rst_n`` 8). It requires ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID``, ``RVALID`` and ``irq`` known and low at every ``clk`` edge from the first after the assertion to the second ``axil_clk`` edge after both resets are high, the port's release at the edge the specification gives, no response that no transfer is owed, and the first access after the release.

On the RTL of c4072d4 it fails in all eight sequences. Lines from its output:

::

   ERROR in the window of rst_n and axil_rst_n, edges 1 to 24: irq not low in 19 cycles, first x in cycle 1
   ERROR in cycle 65: axil_bvalid high with no write owed a response
   ERROR in the window of rst_n, edges 65 to 88: axil_arready not low in 19 cycles, first 1 in cycle 65
   ERROR in the window of rst_n, edges 65 to 88: irq not low in 23 cycles, first 1 in cycle 65
   ERROR in the window of axil_rst_n, edges 63 to 76: irq not low in 1 cycles, first 1 in cycle 63

On 9f48e25 all eight pass. The damaged copy of ``make reset-check`` takes the gate off ``irq`` and must fail with ``irq not low`` in the ``rst_n`` window, which it does. Ten of eleven one-line damaged copies of the fix failed the check; the survivor accepts reads on the ungated ready, which has no visible effect. The check judges from the first ``clk`` edge after an assertion, so the stretch between the assertion and that edge is not checked, and the power-on sequence relies on the simulator seeing the resets' change at time 0 as an edge.

Clock gate probe
----------------

The design's own bench may not reach inside the design (the sign-off command's design check fails it), and in the netlists the tile instances have escaped names, while the mutant check flattens the design. The white-box bench (``tb/ktc_white_box_tb.sv``) therefore binds a probe into every instance of the kit's clock gate cell, which in the RTL is the root gate of each tile, and fails when any gate is enabled or passes a clock edge in an idle stretch with ``scan_en`` low. Its ``workload`` run holds an idle stretch of 256 cycles before the first product and another after the last drain. The tile's ``clk`` port can't serve, since the root gate lies inside the tile and the port carries the ungated clock. The sign-off command runs the probe as an extra bench of the top, for coverage and mutants:

::

   PASS  mutants  all: 30 of 30 caught; control: 20 of 20 caught (3 others proved equivalent)
         note: all: 96.7% by the design's own bench alone, which is what binds at a release
   18,all,caught,ktc_white_box_tb.test=workload, rtl/ktc_clock_gate.sv:10: g_row[0].g_col[0].u_tile.u_clock_gate.test_enable stuck at 1 at pin SE

At gate level the probe would bind to the hundreds of clock gates that synthesis adds, so it is not run on netlists.

Link faults
-----------

The link bench (``tb/ktc_link_tb.sv``) forces one bit of the top's wires into a tile's ports. After each release it reads the true value and forces the complement, so every targeted word fails its parity, and it counts the words it inverted against the number expected. Expected results and registers come from the reference model's new link-fault kind (generated case ``tests/cases/links``, 7 products). All three runs pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Products
     - Outcome checked
   * - ``link_b``
     - B link from tile (1,2) into (2,2): a normal product with the whole pass faulty, a safe product with pass 0 faulty, then a clean product
     - Normal: tiles (2,2) and (3,2) give NaN, ``LINK``, ``LINK_TILES`` 0x4400, the product marked faulty. Safe: half 0 rerun and voted, transient, bit-exact. The clean product bit-exact with clean registers.
   * - ``link_chain``
     - Result chain from tile (1,1) into (2,1): normal, safe with pass 1 faulty, then clean
     - Normal: the results of tiles (0,1) and (1,1) NaN, ``LINK_TILES`` 0x0200, only the tile that finds the fault. Safe: half 1 rerun, transient, bit-exact. Clean product bit-exact.
   * - ``late_pair``
     - Chain from tile (2,2) into (3,2) in the last output pair only: a normal product, a safe product whose second pass ends in the faulty pair, and a clean product, loaded back to back
     - Normal: only the six outputs of the last pair NaN. Safe: the mismatch is counted while the clean product computes (``STATUS`` 0x00011303 then), the half is rerun after that pass, transient, bit-exact, and drains before the clean product.

In every case the flagged tiles show in ``LINK_TILES`` and ``FAULT_TILES`` stays 0. The forces name the top's wires, so these runs build only from the RTL. They run in CI through ``tools/run_bench.sh --white-box`` and are not part of the sign-off command's bench, gate-level, coverage or mutant checks. A force on the wide B wire adds about 3 s to each run.

Bench speed
-----------

The bench's eleven runs took 63 s in the sign-off command at light load and 75 s under load, against the 40 s that the sign-off command asks for. Each run's log was compared before and after the changes of this pass: ten are byte-identical, and ``resets`` is 522 cycles longer. A profile puts 98% of the time in evaluating the design, at about 150 us a clocked cycle, against 0.1 s for 100,000 idle cycles, so removing idle time, loading back to back or faster monitors would save under a second. The fault runs ``faults_permanent`` (110,758 cycles) and ``faults_mixed`` (158,968) are 60% of the total, and only fewer products would shorten them, which would weaken what they check. The bench's speed stays a listed miss.

.. list-table:: Wall time of each run, Verilator, this machine under load (s)
   :header-rows: 1

   * - Run
     - Before
     - After
     - Cycles
   * - ``workload``
     - 6.66
     - 8.30
     - 43,734
   * - ``formats``
     - 1.98
     - 2.92
     - 21,606
   * - ``faults_permanent``
     - 15.10
     - 19.64
     - 110,758
   * - ``faults_mixed``
     - 20.36
     - 27.43
     - 158,968
   * - ``directed``
     - 2.72
     - 3.53
     - 28,816
   * - ``resets``
     - 4.22
     - 5.93
     - 47,685, then 48,207
   * - ``protocol``
     - 4.91
     - 7.36
     - 50,562
   * - ``registers``
     - 1.34
     - 1.90
     - 15,318
   * - ``inject_passes``
     - 6.36
     - 8.01
     - 52,492
   * - ``load_buffer``
     - 2.38
     - 3.11
     - 19,176
   * - ``infinities``
     - 0.93
     - 1.00
     - 7,204

The "after" column was measured at a load average of 9 to 14, the "before" column at the start of the pass; the runs' cycle counts, not their times, show that nothing was added.

Sign-off function checks
------------------------

The sign-off command's function checks on a clean clone of commit 02dcde0 (``--only lock,design,bench,mutants,coverage``, and at the top also ``placement,goals``, at 4 threads each):

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Top
   * - lock
     - pass
     - pass
   * - bench
     - 14 of 14 items (runs took 79 s)
     - 14 of 14 items (runs took 77 s)
   * - coverage
     - lines 100%, branches 100% (by the design's own bench alone 100% and 99.3%)
     - lines 100%, branches 99.2% (the same by the design's own bench alone)
   * - mutants
     - 30 of 30, control 20 of 20 (28 of 30, 93.3%, by the design's own bench alone)
     - 30 of 30, control 20 of 20 (29 of 30, 96.7%, by the design's own bench alone)
   * - goals
     -
     - gemm 4,096 and safe gemm 8,192 cycles, die area 277,360 um2 (at most 277,362)

At the tile, ``--only lock,placement,goals`` gives die area 5,173.5 um2 (at most 5,174). The goals check takes its figures from the checks of the same run, so ``--only lock,goals`` alone finds no die area or bench figure and fails. The link runs passed in the same clone through ``tools/run_bench.sh --white-box`` (``link_b`` 6.3 s, ``link_chain`` 6.4 s, ``late_pair`` 6.0 s, and the probe's ``workload``).
