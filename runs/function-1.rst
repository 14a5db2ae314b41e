Function run 1: testbench and mutants
=====================================

The sign-off command ran its function checks at the top (``--only lock,design,bench,mutants``). Every run of the bench passes, and the workload run prints 16 lanes, 4,096 cycles between normal products and 8,192 between safe ones.

The first mutant run caught 25 of 30 mutants over all modules, one short of the bar of 85%. Three of the five survivors were in the decode of A-word injection (lanes 12, 13 and 15 of particular tiles), which the mixed-fault case reached in only three tiles and lanes. Two normal-mode products now flip A bits in lanes 15 and 12 of three tiles each, and the west A-word fault moved to lane 13. The second run passed.

.. code-block:: text

   PASS  bench        11 of 11 items passed, 109 s
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1025 s
           note: survivor 13 (all): rtl/ktc_writeback.sv:346: u_writeback.start_quarter[1] stuck at 0 in '!start_quarter[1]'
           note: survivor 18 (all): rtl/ktc_clock_gate.sv:10: ...u_clock_gate.test_enable stuck at 1 at pin SE
           note: survivor 27 (all): rtl/ktc_lane.sv:68: 'inject_index_q == 4'(k)' stuck at 0 ... g_col[2].u_tile.g_lane[15]
           note: survivor 109 (control): rtl/ktc_loader.sv:90: u_loader.ld_last stuck at 0 in 'if (port_accept && !advance)'
   figures: bench_lanes=16 bench_gemm_cycles=4096 bench_safe_gemm_cycles=8192

Survivor 13 clears the vote record at the start of a rerun's second quarter too, so it shows only when a fault affects the first quarter of a rerun and not the second. Injection acts on whole passes, so no test reaches it yet. Survivor 18 keeps one tile's clock running and changes only power. Survivor 109 needs ``ld_last`` on a word that the skid buffer holds while the loader waits. These stay as listed weaknesses of the bench.

The bench runs take 53 to 82 s of processor time in all, over the 40 s aim, mostly in the fault cases, which run products one at a time with their reruns. The sign-off command notes this, and gate-level runs will be slow.
