Function run 2: two A-word flips in one row, and a bench at the tile's ports
===========================================================================

The tile's mutant check through the top-level bench left two survivors in run tile-3, and the design review left one case undecided.

- Two tiles of one row that flip the same A-word bit cancel in the RTL, while the reference model flagged every tile east of the first. The specification now states the case (a tile sees the fault when an odd number of selected tiles lie west of it in its row), and the model follows it. Its self-test checks two and three selected tiles of a row, and fails on the old rule. Bench run ``faults_mixed`` gains a ninth product, tiles (0,0) and (0,2) flipping bit 83 in normal mode, and passes on the RTL.
- Survivor 25 of the tile (lane 5's injection index bit 3 stuck at 1) shows at no top-level port: whichever bit of the forwarded word is inverted, the east tiles flag the same results, and flagged results are never written or voted. Survivor 3 (the remade chain parity without data bit 0) needs a chain entry with a parity fault, which no injection kind makes. Both show at the tile's own ports.

The tile port bench (``tb/ktc_tile_port_tb.sv``, written from the interface and the specification) drives the tile alone. It checks forwarding of the A and B words with their parity, A-word injection at each of the 256 bits, chain entries through an idle tile with each of the six parity bits wrong, and one cycle of ``tile_link_fault`` for each failing cycle. It was seen to fail on an RTL copy with lane 5's index bit forced to 1 and on one whose remade parity ignores data bit 0. The tile's sign-off configuration runs it as an extra bench. It also found a case that the documents did not state: a cycle with the B valid high and the A valid low is taken as a step, and the result it completes carries the link-error flag. The specification now says so.

The sign-off command's function checks on these sources (``--only design,bench,coverage,mutants``, 4 threads):

.. code-block:: text

   ktc_tile (commit 0db6158)
   PASS  coverage     lines 348 of 348, branches 151 of 151
           note: branches: 99.3% by the design's own bench alone, which is what binds at a release
   PASS  mutants      all 30 of 30 caught (1 others proved equivalent); control 20 of 20
           note: all: 93.3% by the design's own bench alone, which is what binds at a release

   ktc_top (commit 4872592)
   PASS  bench        14 of 14 items passed
   PASS  coverage     lines 1151 of 1151, branches 475 of 479
   PASS  mutants      all 29 of 30 caught; control 20 of 20
           note: survivor 18 (all): rtl/ktc_clock_gate.sv:10: g_row[0].g_col[0].u_tile.u_clock_gate.test_enable stuck at 1 at pin SE

The top's function checks and gate-level runs were repeated on commit cddfdf2, which holds all of the above (``--only design,bench,gatesim,coverage,mutants``): all passed, gatesim with 22 of 22 items on the synthesized and final netlists, and mutants again 29 of 30 with survivor 18.

The extra bench does not count at a release, so the tile's own figures there stay at 93.3% of mutants and 99.3% of branches. The top's survivor 18 keeps a tile's clock running and changes only power, and stays listed. The RTL did not change.
