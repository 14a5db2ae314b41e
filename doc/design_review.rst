Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and later by a second reading of the plan. Each row below is a failing case that they showed, with its fix and the test or run that covers it. A row whose run belongs to a later stage of the flow is marked open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 30 24 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E4M3 operands from 256 to 448 decoded by the IEEE rule, so 0x78 x 0x38 gives infinity instead of 256.0 (0x43800000)
     - serious
     - A decode table per format. E4M3 has no infinity, 448 as its largest value and NaN only at S.1111.111.
     - Model self-test (directed E4M3 vectors), bench run ``formats`` (240, 256, 448 and 0x7F in both bytes of several lanes)
     - covered
   * - Safe-mode twins need two different B addresses a cycle from one single-port SRAM
     - serious
     - One read on the first column's schedule, passed on through delay words of 1 to 3
     - Bench run ``workload`` (``safe_gemm_cycles`` must be 8,192), run ``faults_permanent`` (reruns feed all four columns)
     - covered
   * - Format and mode taken from one control latch, so a loaded half can run with the next half's format
     - serious
     - Format and mode are copied when the loader accepts a half's first word and kept with the half. ``STATUS`` shows them.
     - Bench run ``protocol`` (``CTRL`` written in each phase of loading and computing)
     - covered
   * - ``LANES`` values other than 8 or 16 give no whole number of steps a word
     - minor
     - ``LANES`` is 16, one step a word
     - First synthesis (cell count in the run table)
     - covered
   * - The kit's SRAM model ORs writes, so reused halves hold old OR new data
     - minor
     - The project's own simulation model, which overwrites
     - Bench run ``workload`` (four back-to-back products, so both halves are reloaded)
     - covered
   * - A stuck bit in a tile's A register reaches every tile east of it, so twins agree on a wrong value
     - serious
     - Even parity per byte on A words with their step control, B words and the result chain, checked at every tile input
     - Bench run ``faults_mixed`` (A-word faults, detected and recorded at the right tile). B-word and chain parity faults are driven at the tile's own ports by the tile port bench (``tb/ktc_tile_port_tb.sv``), which checks the link-fault output, the link-error flag and the remade chain parity, and catches the chain-parity mutant that the top-level bench left (run function-2). At the top, the link bench (``tb/ktc_link_tb.sv``) inverts one bit of the B link into tile (2,2) in run ``link_b`` and of the result chain into tile (2,1) in run ``link_chain``, first in a normal and then in a safe product, and checks the NaN outputs with ``LINK``, the rerun with its transient outcome, ``LINK_TILES`` and a clean product after them. It forces the top's wires into the tile ports, which neither the design's own bench (held to the ports) nor the sign-off command's mutant and gate-level simulations (flattened, without those names) can reach, so only ``tools/run_bench.sh`` runs it.
     - covered by the link bench
   * - Rerunning a whole half on other pairings can blame a healthy tile or find no outcome
     - serious
     - Each quarter of the half is rerun on all four columns and voted. No majority marks the product uncorrectable.
     - Bench runs ``faults_permanent`` (a permanent fault in each of the 16 tiles) and ``faults_mixed`` (transient, no majority)
     - covered
   * - A mismatch found after the next product started has no operands or settings left for its rerun
     - serious
     - A half is released only after its last comparison and any rerun. Settings stay with the half, reruns follow the pass in progress, and results drain in product order.
     - Bench run ``workload`` reuses both halves back to back. Link bench run ``late_pair`` inverts a chain bit in the last output pair of a normal product and of a safe product's second pass, with a clean product loaded back to back after them. The safe product's mismatch is counted while the clean product computes, its half is rerun after that pass, and all three products drain bit-exact with their own register outcomes.
     - covered by the link bench
   * - Holding the divider during ``rst_n`` stops ``axil_clk``
     - minor
     - The specification states that the register block is reset at the first two ``axil_clk`` edges after the divider restarts.
     - Bench run ``resets`` (both resets together)
     - covered
   * - The B SRAM pairs do not fit within the 72 um column pitch
     - serious
     - The B row spans the full width at about 107 um pitch with 35 um feeder channels, and the A stack sits under it
     - Top floorplan, placement picture and floorplan check (run top-1), and the routed top with no router violation (run top-2)
     - covered
   * - No horizontal routing over the B row for the shared B buses
     - serious
     - A routing band of about 35 um between the B row and the array
     - Global route of the top with no overflow, its tightest area at (194, 530) um in the routing band south of the B row at 122% of what detailed routing can fill, 4.1% of the die above 100%, and detailed routing with no violation (runs top-2 and top-3)
     - covered
   * - SRAM hold buffers (about 26,600) missing from the cell budget
     - serious
     - SRAM clock pins on their own branch about 50 ps ahead of their drivers
     - Hold repair after the top's clock tree added 1 cell at an SRAM pin. Timed flat on the routed top, each SRAM is clocked 42 to 94 ps (median 64 ps) ahead of the median of its drivers at SS and 24 to 56 ps at FF (``make hierarchy-check``, run top-3)
     - covered
   * - ``axil_phase`` cannot meet 720 ps on ``clk``
     - serious
     - ``axil_phase`` has the 430 ps budget of the other ``clk`` ports
     - Locked top limits and the top's constraints, checked by the early sign-off run
     - covered
   * - The IR-drop budget was split the wrong way round between the levels
     - serious
     - Top 2.5%, tile 0.5%, with bumps modelled as pad-width sources on M9
     - Sign-off IR-drop check at both levels: the tile drops 0.34% (2.4 mV, run tile-3). The top, fed at 12 um bumps on M9 with each tile's current, dropped 4.09% on VDD and 4.23% on VSS (run top-4), worst at the tiles' feed points on their middle M5 straps, which the top's M6 straps crossed up to 5.7 um away. With M6 straps of the top's own over each tile, one of each net across its mid-height, it drops 1.95% on VDD and 2.03% on VSS (run top-5), and the tiles' feed points 13.8 mV at most
     - covered

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 30 24 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - A faulty forwarded A word gives three equal wrong results and one right one, and a three-way majority writes the wrong value as corrected
     - serious
     - Results carry a link-error flag, flagged results are left out of the vote, and a value needs a majority of the clean results and at least two of them
     - Bench run ``faults_mixed`` (A-word fault at tile (1,0) gives an uncorrectable product)
     - covered
   * - A link fault in safe mode without a twin mismatch lets known-bad results drain as good
     - serious
     - In safe mode a link-error flag counts as a mismatch of its half, which is rerun. In normal mode the result is written as NaN and the product marked faulty.
     - Bench run ``faults_mixed`` (A-word faults in safe and normal mode)
     - covered
   * - One lost result on the chain shifts every later result of a tile and can hang write-back
     - serious
     - Chain entries carry ``i``, ``j``, the tile row and a pass tag under parity. Write-back closes every word and pass on the fixed schedule and counts a missing result as a mismatch, an odd vote or a faulty result.
     - Bench run ``faults_mixed`` (injection kind 3 drops a tile's results)
     - covered
   * - The top's IR-drop run would load only the SRAMs and the top's own cells, not the sixteen tiles
     - serious
     - The sign-off command loads each hardened block with its own run's power unless a value is given. The top's run must show a current in every tile.
     - Top IR-drop run, with the tile current read from its report (run top-4): the drop analysis carries 0.551 W on VDD, where the power check's table gives 0.102 W for the top's own cells and SRAMs, and every tile's feed point draws current (2.1 mA leaves the middle M5 strap of tile (3,1) alone) and drops 13 to 30 mV, more than any of the top's own cells. How the 0.551 W splits among tiles and SRAMs was not reconciled.
     - covered

Found in the first full pass
----------------------------

These cases were found by the runs and checks of the first pass through routing and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 8 30 24 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - The top's views of the tile had ideal clocks, so the top met hold at the tile's inputs that failed by 15 ps at FF when timed flat
     - serious
     - The views are timed with the tile's propagated tree and routed wires, each corner in a session of its own
     - ``make hierarchy-check``: hold +8 ps at FF in both modes (run top-3)
     - covered
   * - A tile built on the way to the top's synthesis took the top's list of cells not to use, so layouts differed with the build order
     - serious
     - Stage variables are private to their targets
     - Two tiles built in different folders and orders gave the same DEF, byte for byte (run top-3)
     - covered
   * - The scan-port bound counted a tile tree of clock latency, so the tile chains' ends missed it by 66 ps when timed flat
     - minor
     - The scan-port bounds leave out clock latency
     - ``make hierarchy-check`` (run top-3)
     - covered
   * - ``irq`` and the AXI4-Lite responses are unknown through a power-on reset, because ``rst_n`` stops ``axil_clk`` and the register block resets synchronously, and a core reset alone leaves them at their old values. AXI4 requires ``BVALID`` and ``RVALID`` low during reset, and an unknown ``irq`` reaches the chip's interrupt controller before software runs.
     - serious
     - A port reset, the AND of both resets through a third synchronizer on ``axil_clk``, gates the five handshake outputs and ``irq`` (low at the assertion, without a clock) and resets the handshake state and the ``irq`` register at the edges it holds. Transfers are accepted only on the gated readies. Register contents follow ``axil_rst_n`` alone.
     - ``make reset-check``: the handshakes and ``irq`` known and low a sixteenth of a cycle after every assertion and at every ``clk`` edge of each reset alone, both from power-on and each in mid-write and mid-read, at the minimum lengths, and the first access after each. It fails on the RTL of ``c4072d4`` and passes on the fix. Bench run ``resets`` checks a write cut by ``rst_n``.
     - covered
   * - Two tiles of one row that flip the same A-word bit cancel, so the tiles east of the second see no link fault, where the reference model marks every tile east of a flipping tile as faulty
     - minor
     - The specification states the case (a tile sees the fault when an odd number of selected tiles lie west of it in its row), and the model follows it
     - Model self-test (two and three selected tiles of a row) and the ninth product of bench run ``faults_mixed`` (tiles (0,0) and (0,2), bit 83). The mutant of a lane's injection index that survived at the tile shows at no top-level port, since a flipped bit anywhere flags the same results, and the tile port bench, which checks the inverted bit at every ``BIT``, catches it (run function-2).
     - covered
   * - A tile clock gate whose test enable is stuck high leaves no trace at any port, since an ungated tile takes in only idle words with good parity
     - minor
     - None in the RTL
     - The white-box bench (``tb/ktc_white_box_tb.sv``) binds a probe into every tile's root clock gate cell and fails when a gate is enabled or passes a clock edge in an idle stretch with ``scan_en`` low. Its ``workload`` run holds a stretch of 256 cycles before the first product and another after the last drain. The sign-off command runs it as an extra bench for coverage and mutants, where it catches mutant 18 of the top's draw.
     - covered
   * - The top's own cells dropped 3 to 4 mV more once the tiles had M6 straps of their own (13.7 mV at an A feeder register, 13.8 mV at a clock buffer, 0.47 points from the top's 2.5% share)
     - minor
     - The core's M5 straps stop at each macro's halo, so at 10.8 um the rows beside an SRAM or a tile ran on for up to 10.3 um past the last strap. The tiles' own M6 grid also cut the core's M6 straps at each tile. The core's M5 straps now stand at 5.4 um.
     - Run top-6: the ir check gives 6.3 mV in the feeder channel against 13.7 mV before, and run top-7 1.17% VDD and 1.24% VSS on the final layout, both with the tiles drawing only their Liberty power. In the closure run (run top-9), with each tile drawing its own run's power, the ir check gives 1.91% VDD and 1.97% VSS, worst at tile (3,3)'s feed point, and the top's own cells at most 6.1 mV and 8.7 mV. The release run (run top-10) gives the same figures.
     - covered
   * - A buffer that the top's flow puts back at an input port after the last repair lay at the port and took ``res_ready``'s path to the drain to -3.2 ps
     - serious
     - The global-route stage repairs setup to 30 ps, hold repair keeps that margin, and both run again once ports are buffered again
     - Run top-6: +41.3 ps setup in the flow's own report on the same sources
     - covered

Found after release 1.0
-----------------------

These cases were found by reading release 1.0 (commit ``6949171``) against the requirements, the specification and the integration guide.

.. list-table::
   :header-rows: 1
   :widths: 28 8 30 24 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - ``ld_ready`` and ``res_valid`` stay high until the first ``clk`` edge after ``rst_n`` falls, so a load word is counted delivered and lost, and a result word of the abandoned product is handed out, at that edge
     - serious
     - The synchronized core reset, which clears without a clock, gates both outputs and the loader's accept and the drain's pop
     - Bench run ``edge_cases`` and ``make reset-check``, which samples every handshake a sixteenth of a cycle after each assertion. Both fail on the RTL of ``6949171`` and pass on the fix.
     - covered
   * - A core reset clears the collector that hands events to the register block, so a product drained just before the assertion is not counted, with no ``DONE`` and an old ``LAST_PRODUCT``, and a load error taken by the loader is not reported. Where the first reset edge is an ``axil_clk`` edge, the clear also writes the window on the edge that samples it.
     - serious
     - The core reset no longer clears the collector. A window that no ``axil_clk`` edge has taken is held and later events are added to it, so each event is taken once, after the reset if need be.
     - Bench run ``edge_cases``: a product with ``rst_n`` after its last transfer's edge t, t+1 or t+2, counted once with ``DONE`` and ``LAST_PRODUCT``, and load errors with ``rst_n`` after t+1 to t+4. It fails on the RTL of ``6949171`` and passes on the fix.
     - covered
   * - The odd tiles of a rerun half that ends uncorrectable are not recorded in ``FAULT_TILES``
     - serious
     - Write-back records the odd tiles at the end of every rerun half, and the reference model does the same
     - Bench run ``edge_cases``: three dropped tiles in one row and one in another, ``FAULT_TILES`` with the other tile's bit. It fails on the RTL of ``6949171`` and passes on the fix.
     - covered
   * - The AXI4-Lite and ``irq`` budgets count from ``axil_clk``, which reaches the register block through the divider about 340 ps after the mean ``clk`` arrival, while the chip launches and samples at its own ``clk`` edges. Timed from the mean ``clk`` arrival, the release layout misses hold by 238 ps at 153 register block inputs.
     - serious
     - The constraints count these ports from the mean ``clk`` arrival with two cycles between marked edges, and the flow's hold repair closes the inputs. The bench asserts that the inputs change only after marked edges.
     - Run top-11: slack 42 of 42 and clocks 13 of 13 with the new budgets (record closure-2). The bench's assertion fails on a master that drives at every ``clk`` edge.
     - covered
   * - ``scan_en`` is held by case analysis in both modes, so its 2,000 / 0 ps shift budget constrains nothing. Timed in shift mode, the release's top misses setup by 188 ps behind buffer chains over 60 deep, and the tile has no port buffer on it.
     - serious
     - The shift constraints of both levels time ``scan_en``, the top's placement stage builds a tree for it, and the tile buffers it at its port
     - Runs tile-7 and top-11: shift setup +1,907 ps and +1,223 ps from ``scan_en`` at SS, slack and electrical pass at both levels (record closure-2)
     - covered
