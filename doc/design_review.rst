=============
Design review
=============

Before any design work the architecture was worked through with concrete cases: rates, buffer depths, clock crossings, resources and pins, each followed step by step until it either held or failed. Only faults that a case could show were kept. Each one changed the design or is kept for the reason given. Findings R1 to R13 come from the first pass over the plan. D1 to D23 come from later changes to the architecture, which were worked through the same way, D10 to D17 from the review of the per-cycle phase search, the time-shared frequency path, the link trainer with its eye memory and the floorplan, and D19 to D23 from the review of the timing changes made for the full-size run (the clock enable copies, the memory unit's registered block boundaries, the Ethernet receive path, the flash writer's registered next step, the PHY reset pin and the carry trim). F1 to F8 were found during the work, by the model's acceptance runs, the Murphi models of the register bridge and the flash update, and the first full-size place and route, and F9 to F16 by cases worked at the pins and through the crossing rules after the full-size run of 93d0f74. F8 is partly fixed: the design now routes, but its timing is open.

Severity is blocker (the analyzer gives wrong results or stops in normal use), major (wrong results or a hang after a fault the analyzer must survive) or minor (a limit or a latency, with results still right). The last column names tests that exist now. Where none exists yet, it says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One stored block is played back. After its last word the clock enable stays low, so about 1,800 symbols in the delay line, the window look-ahead and the error history never leave the chain and the block never commits. Live, a good block followed by a lost clock in the gap hangs the same way.
     - Blocker
     - The chain stalls only inside a block. After the last symbol it runs with invalid lanes until the verdict, about 1,600 cycles (specification, Block verdict).
     - ``lost_clock_gap.case``. ``smoke.case`` and every chain bench scenario (make chain-unit) end with a block that nothing follows, which must commit. ``stall.case`` and the chain bench's ``stalls_voids`` hold the chain by clock enable as playback will. ``playback_single.case`` plays one uploaded block with nothing after it and its record must equal the model's.
   * - R2
     - A non-differential QPSK block starts half a turn off. Both quadrant tributaries arrive inverted, an inverted three-term PRBS fails every check, and the checkers never lock, so the rotation is never found.
     - Blocker in non-differential mode
     - At each block start the quadrant bits are checked under all four rotations and the first that locks seeds the decoder.
     - ``qam16_absolute_rotation0.case`` to ``3``, ``qpsk_absolute_rotation0.case`` to ``3``, ``slips_absolute.case``, chain bench ``qam16_rotation_slips`` and ``qpsk_rotation_slips``, ``test_decode`` (make model-test)
   * - R3
     - A link reset clears the X FIFO write pointer at 700 while the core reads at 690. Several Gray bits change at once, the fill reads as 1,358 in a 1,024-word FIFO, and stale words, perhaps an old start of block, are read. A core reset fails the same way.
     - Major
     - No pointer is cleared by one side's reset. A FIFO is emptied only by a flush that both sides acknowledge (specification, Resets).
     - ``reset_link_l.case``, ``reset_link_r.case``, ``reset_core.case`` (a ``PHASE_CTRL`` write and a counter read in the first cycle after), ``reset_mem.case``, ``statistics_reset_core.case``, ``statistics_reset_mem.case`` and ``bridge_resets.case`` (eth_rx, mem and core resets through ``RESET_CTRL``, each followed at once by the next bridge access, with the link off). ``bridge_core_reset.case`` (core register accesses during a core reset answered busy and not executed, the same number executed once as soon as the bus takes it). Link bench ``reset_l``, ``reset_r``, ``reset_core``, and ``reset_edge_l`` and ``reset_edge_r`` (a start of block in the first cycle after the reset). ``fifo_bench``, which resets each side of a link FIFO pair alone (make link-unit). ``live_reset_mem.case`` (CI): a mem reset in mid-traffic that ends 20 ns before a record group's first word; the group is dropped whole and counted in ``SNAP_RESULTS_DROPPED``, the event log restarts with whole records, the capture cut during its drain is drained again and reported once, the closed session's first access is answered state-lost, and every histogram bin and error-vector sum still equals the model's. ``live_reset_core.case``, ``live_reset_link_l.case``, ``live_reset_link_r.case`` and ``live_reset_eth_rx.case`` (make tb-full-cases) do the same with live blocks, statistics, a slip capture and the event log for each other domain. Not written: the playback FIFO crossing with a reset at the top level.
   * - R4
     - link_r resets at word 10,000 of a block. Y writes nothing until its next start, the merger stops taking X, the X FIFO fills within 8 us, and the two heads never show the same start again.
     - Major
     - Each framer writes a void mark. The merger voids the block on a void mark, or on a start facing data, and drops the other side up to its next start, two words a cycle.
     - ``reset_link_r.case``, ``review_link_r_reset_across_blocks.case``, ``missing_start_y.case``, link bench ``merger`` and ``missing``, ``test_link`` (make model-test)
   * - R5
     - The clock is lost at symbol 40,000. About 38,000 symbols are already in the histograms and error-vector sums and the block's slips are logged, so the voided block leaves results.
     - Major
     - Each block is binned in its own lane banks and merged only when valid (32 RAMs per polarization). Error-vector sums and slips are held until the verdict.
     - ``lost_clock_mid_block.case``, ``lost_clock_right.case``, ``block_too_long.case``, ``header_crc_error.case``, ``slip_queue_overflow.case`` and the chain bench's ``stalls_voids`` for counters and slip logs. Histograms and error-vector sums: ``statistics_header_void.case`` and ``statistics_short_void.case`` at the pins, every bin and sum compared with the model after each merge and commit, and the statistics unit bench (make stats-unit, scenarios ``blocks`` and ``reset``) with voided blocks at the input and by verdict, and core resets in a binning and in a merge.
   * - R6
     - A slip is declared 300 symbols after it happened, when its error flags have left a 256-symbol history, so they are counted as plain errors. A slip in the last 256 symbols of a block is flushed before it is confirmed.
     - Major
     - Every candidate is decided within 49 symbols, far inside a 1,024-symbol deadline, and at the block end on the evidence there is. The error history holds 3,072 symbols.
     - ``slips_block_end.case``, ``slips_late_declared.case`` (two steps 8 symbols apart), chain bench ``stalls_voids`` (slips in the last 16 symbols of a block), ``test_detector`` (the longest candidate closes at age 49) and ``test_slip`` (make model-test)
   * - R7
     - A 1,536-symbol estimate fills the whole 512-cycle delay line, so the first 45 to 75 symbols of a block leave before their estimate exists and are derotated with the previous block's. Live and playback then differ.
     - Major
     - The estimate uses 1,440 symbols (480 cycles). It is worked through at two symbols a cycle and must be ready within 512 cycles of the 1,440th symbol, and the delay line is 1,024 cycles (specification, Frequency-offset estimate).
     - ``frequency_steps.case`` live, and ``stall.case`` with the chain held by clock enable. The chain bench checks every block's word against its first symbol (make chain-unit), and make chain-solver the solver's latency. ``playback_frequency.case`` (make full) plays blocks with very different offsets from the SDRAM and compares them with the model, and ``playback_blocks.case`` (make full) the same blocks live and then in playback.
   * - R8
     - The gap between blocks makes the average forwarded rate 249.5 Msymbol/s, not 250.
     - Major
     - None to the format. The gap gives each side its realignment and block start, and every block restarts anyway. The specification states that at most 65,536 of every 65,664 symbol periods are forwarded, each block at the full 250 Msymbol/s, and that every forwarded symbol is checked.
     - ``drifting_clocks.case`` and ``drifting_clocks_slow_link.case`` on 4,096-symbol blocks. The full-length run on 65,536-symbol blocks: not written.
   * - R9
     - The host's swap request executes, its response is lost, and a mem reset clears the bridge. The retry swaps again and an interval's histogram is lost.
     - Major
     - Requests and responses carry the session's host and bridge nonces. A mem reset closes the session, so a request from before it gets state-lost and is not executed. A repeat of a request still running gets busy (specification, Register bridge protocol).
     - Murphi model ``model/murphi/bridge_protocol.m`` (make murphi-check, and make murphi-mutants with ``bridge-no-nonce``). Testbench: ``bridge_resend_sweep.case``, ``bridge_resets.case`` and ``bridge_protocol.case`` at the pins, and planned cases 6, 11 and 12 below in the host bench (make host-unit, scenarios ``replay`` and ``reset_mem``, the latter with a mem reset in every cycle of a request's path and during a flash program). Planned case 12 also at the pins: ``bridge_mem_reset_long.case`` (a mem reset in an SDRAM burst write, a flash program and a flash erase).
   * - R10
     - The upgrade turns the 16 Y window sums by a run-time index before adding them, about 640 LUTs of multiplexers, over a tenth of a 4,600-LUT lane.
     - Major
     - The Y derotator applies the whole X-Y offset, so the sums line up and the joint stage is 16 adders per lane pair, about 3.4% of a lane by count.
     - Not written. The upgrade is not built, and its figures are counts, not synthesis.
   * - R11
     - Popping two words a cycle moves one Gray pointer by two steps, and its synchronizer can capture a value that shows five words freed when four were.
     - Minor
     - Each side keeps even and odd words in two FIFOs, each with its own pointers.
     - ``fifo_bench``, which fills a FIFO pair and drains it two words a cycle with clock periods and phases drawn from the seed, and link bench ``merger_long``, which overflows the X FIFO behind a link_r reset (make link-unit)
   * - R12
     - Playback can use all 1.4 Gb/s of the SDRAM. With playback above the host, an upload, a capture read or a stop waits for the whole playback, 150 ms for 100 blocks.
     - Minor
     - Host access ranks above playback and keeps a reserved share, so a host transaction waits at most 1 us. Register writes, stop included, never pass through the SDRAM.
     - The memory unit bench measures host reads during playback at most 141 cycles from command to first word and a host share of 34.2% against a saturated drain (make mem-unit, scenarios ``load`` and ``arbiter``, ``runs/rates-mem.md``). ``playback_latency.case`` (make tb-full-cases) times at the pins a register read and write, a 256-word burst read and a 256-word upload with the SDRAM idle and while three blocks play back, and a stop in mid-block, each within the idle time plus 163 mem cycles per SDRAM transaction (burst read 13.99 us idle and 14.65 us during playback against 34.86 us at commit b44c2ad). With playback ranked above the host in a planted arbiter the burst read takes 154 us and the case fails. Design review D20 measured up to 218 cycles (1.74 us) for a single-word host read with the drain and event log saturating the SDRAM, against the 1 us above.
   * - R13
     - Bank 4 has no clock input, so the oscillator cannot go there, and edge clocks come only from the PLLs on their own side, so all four PLLs may be needed.
     - Minor
     - The oscillator enters on a PLL input in bank 1 (A24) and all four PLLs are budgeted.
     - make pincheck and pincheck-negative (``pincheck_bad_pll.lpf``, ``pincheck_bad_samepll.lpf``), make io-ring (``runs/io-ring-2026-12-20.md``)
   * - D1
     - A lag-1 fourth-power estimate over 1,440 symbols of 16-QAM leaves about 0.020 rad per symbol of frequency error, 1.3 rad across a 64-symbol window, close to the quarter turn that the test phases span. The window sums flatten and the search slips.
     - Blocker
     - Estimates at lags 1, 8 and 64, each resolving the next, leave about 0.0003 rad per symbol (specification, Why three lags).
     - make accept (``runs/accept-2026-12-20c.md``: estimate error, BER and false slips), ``test_fixed`` (make model-test), ``noise_ber_1e-3.case``, ``frequency_steps.case``
   * - D2
     - The analyzer is configured while the front end is already streaming. It never sees the initial training, only 63-cycle gaps, so it never trains and voids every block.
     - Major
     - Training runs on the training words of every gap, with each sweep spread over many gaps. At the minimum gap the first 23 blocks after the reference pair is found are void (specification, Training).
     - ``already_streaming.case``, link bench ``gaps`` (the lock in the middle of a block of a stream that is already running)
   * - D3
     - The Y clock stops in a gap, so Y misses block n+1 while X delivers it. When Y resumes with block n+2 both heads show a start, and the merger joins X of n+1 to Y of n+2 as one valid block. An overflow on one side can do the same.
     - Major
     - A start on one head with neither a start nor data on the other within 32 core cycles voids the block (cause 12). An overflow writes a void mark, so halves of two blocks are never joined.
     - Link bench ``lost_gap`` and ``lost_gap_early`` (link_r stopped in a gap and over the next start), ``merger`` and ``merger_long``, ``review_link_r_reset_across_blocks.case``, ``test_link`` (make model-test)
   * - D4
     - Block n ends valid in set A, block n+1 in set B breaks off after 3,000 symbols, and good block n+2 reaches the histogram about 1,720 cycles after the end of n. A is still being merged and B holds voided counts that need a clear, so n+2's counts are lost or mixed.
     - Major
     - The three spare bits of a bin word hold a block tag and a stale tag counts as zero, so a voided set is reused at once. Tags are swept before reuse, and a block start is held in the rare case that no clean tag is left (specification, Set allocation and hold).
     - ``review_short_then_good.case`` and ``block_too_short.case`` check the voids and the commit. The histogram part: ``statistics_short_void.case`` (gap of 3,000) and ``statistics_short_void_min_gap.case`` (minimum gap) compare every bin after every merge at the pins, and ``statistics_back_to_back.case`` is a listed miss (three 4,096-symbol blocks at the minimum gap, whose third start would have to wait about 4,100 core cycles for the first merge, while the link FIFOs absorb about 690). Also the statistics unit bench (make stats-unit) runs block n valid, n+1 voided after 3,000 symbols and n+2 valid at the minimum gap with the chain's latencies, then seven voided blocks in a row that exhaust a set's tags and hold the next start, and compares every bin and every error-vector word with the model (scenario ``tags``). Scenario ``short`` runs eight 4,096-symbol blocks at the minimum gap with merges waiting behind each other. A live stream that exhausts the tags is not covered, because the link merger does not yet take ``start_hold``.
   * - D5
     - In joint mode each polarization is derotated with its own estimate. A difference of 0.00001 rad per symbol turns Y against X by 0.66 rad over a block, 6.7 test-phase steps, so the summed window sums lose their common minimum late in the block.
     - Blocker for the upgrade
     - One frequency word drives both derotators. It uses the sum of both polarizations' lag-64 sums, which sets its precision, and the Y derotator also removes the X-Y offset. Within a tenth of each unit by count (specification, Joint-polarization upgrade).
     - Not written. The upgrade is not built.
   * - D6
     - A request executes and the device reboots before its response is sent. The new image starts with the same session number, so the host's retry executes again.
     - Major
     - The host opens a session with its own nonce and the bridge adds its own. After a reboot no session is open, so an old request is refused until the host opens a new one.
     - Murphi model ``model/murphi/bridge_protocol.m`` (make murphi-check, and make murphi-mutants with ``bridge-no-nonce``). Testbench: ``bridge_reboot.case`` at the pins, and planned case 1 below in the host bench (make host-unit, scenario ``reboot``).
   * - D7
     - A 16-QAM block runs 3 dB below its operating point. One chosen phase now serves the three symbols of a cycle, and the L1 distance flattens the window sums, so the margin between the chosen phase and the best phase at least 5 steps away falls to 0.003 of the sums' spread (0.036 with the per-symbol search and the squared distance). A single noisy window can then move the index by more than half the range, and the unwrap takes a quarter-turn step that the old search would not take. The model study saw one block do so at 14.33 and 13.83 dB, once declared as a slip.
     - Minor
     - Kept. The change costs 0.03 to 0.04 dB at a BER of 10^-3, meets every acceptance target, and no block with a good frequency estimate slipped down to 3.5 dB below the operating points. It takes each phase search from 19,548 to 11,022 packed logic cells. The specification states about 3 dB of 16-QAM unwrap margin. If more is needed, the per-cycle search with the squared distance keeps the old margin for about 4,000 cells more per polarization (runs/ooc-phase-search-cycle.md).
     - Unwrap-margin rows of ``runs/accept-2026-12-20d.md`` (make accept). ``test_phase_search`` and ``test_trace`` check the per-cycle rule against a direct evaluation, block lengths of every remainder modulo 3 included (make model-test). The chain bench (make chain-unit, chain-unit-full) checks the RTL against the model.
   * - D8
     - The link PLL locks 708 cycles into the front end's 4,096 cycles of initial training (the testbench's figure), and no pair is steady at search taps 0, 40 and 80. The reference is found at tap 120 about 1,650 cycles after the lock. With the eye scans (390 and 134 cycles) the side aligns up to 2,083 cycles after its reference, about 3,700 cycles after the lock and 4,400 into the training, so block 0 has already started: it is voided with cause 15, or the side falls back to training on gaps and voids 23 blocks. Before the scan the side aligned about 750 cycles earlier and block 0 was valid.
     - Minor
     - Accepted. Counted from the lock, three further search taps still fit (specification, Training). A scan with more lanes would win back up to 260 cycles at about 70 logic cells per lane and side.
     - ``link_bench initial`` on seeds 1 to 7 (alignment 1,843 to 2,083 cycles after lock) and ``link_bench gaps`` for the fallback (make link-unit). No case combines a late lock with search taps that find no reference.
   * - D9
     - Blocks of 4,096 symbols arrive back to back, as in the test configuration. An estimator working through the window at one symbol a cycle takes 1,440 cycles, longer than a block (1,366), so each block waits for the one before and its word comes later every time, until blocks are derotated with another block's word. At two symbols a cycle the window takes 720 cycles, but a block followed at once by the next before cycle 802 still loses its estimate: the next block's terms reach the sums before the serial CORDIC has read the last of them.
     - Minor
     - Two product lanes (720 cycles for the window), a 1,024-cycle delay line and a 512-cycle counting history, so a block's passage stays 1,631 cycles (23,477 cycles per block against 23,639). A new block restarts the estimator and the CORDIC. BLOCK_SYMBOLS must be at least 3,072, checked in analyzer_core, so only a block voided as too short can lose its estimate or take another block's (specification, Frequency-offset estimate).
     - Chain bench ``mode_changes`` (4,096-symbol blocks back to back), ``stalls_voids`` and ``tag_overrun``, with the Verilator checks that every word is ready within 512 cycles of the 1,440th symbol and that every block of BLOCK_SYMBOLS symbols or more is derotated with its own word (make chain-unit). Chain bench ``short_after_estimate`` and top-level case ``short_block_frequency`` send a 2,104-symbol block followed at once by a 208-symbol block, which takes the short block's word and is voided. make chain-solver (F of Y within 140 cycles of the largest sums).
   * - D10
     - Every pair of a side has the same delay (a matched cable) and tap 0 samples on the bit edge of all of them. A pair that was steady there for 16 cycles by chance became the reference, then kept breaking its training runs, so the sweep of the other pairs hardly moved, and each short run restarted the watchdog. At 65,536 symbols a block, with 15 ps of edge jitter and every pair at 150 ps, the left sweep had reached tap 126 after 40 blocks (10.5 ms) and none of the 40 blocks was valid (commit 2ddac1d). With 4,096-symbol blocks 5 of 200 common delays from 0 to 1,990 ps failed this way, and so did the link bench's own ``skew`` scenario on seeds 6 and 13 of 40.
     - Major
     - A reference that shows two glitches in one sweep is dropped and the search goes on from the next search tap, and the 16 steady cycles count only at the search tap (specification, Training).
     - ``review_matched_pairs_edge_at_tap0.case`` (every pair at 1,930 ps), link bench ``skew`` on seeds 6 and 13 (``make link-unit LINK_SEEDS="6 13"``)
   * - D11
     - The same matched cable with every pair at 150, 290 or 320 ps in the link bench, or at 1,910 ps in the top-level testbench, after the fix of D10. The reference is picked after 16 steady cycles, but the rotation it keeps is that of the word after the 16th, and on a bit edge that word can be off the training word. The reference then never shows its kept word, so there is no training run, no slot and no glitch, and the side waits for the watchdog. At 65,536 symbols a block the first valid block was the 27th or 28th (about 7 ms) at all three delays (commit 77ec997). In a trial copy that keeps the rotation one cycle earlier, all 200 delays of the bench and 200 top-level runs near the edge passed.
     - Major
     - The kept word now comes three cycles behind the input, so the reference keeps a word from inside its steady run (specification, Training).
     - ``review_reference_word_after_steady_run.case`` (every pair at 1,910 ps), which passes with zero and with random start values
   * - D12
     - A broken frame leaves only 9 training words between the last data word of block n - 1 and the start-of-block word of block n. The trained side does not take that start, because every pair must first show 10 training words (the specification says 8 cycles), so block n leaves no record at all, neither valid nor void, and the void-block count does not move. In the link bench a gap of 10 link cycles after block 1004 of 8 left block 1005 out of the records.
     - Minor
     - Open. The front end's gap is at least 64 link cycles, so only a fault causes this. Either the side writes a start word and a void mark (cause 2 or 3) for a start-of-block word that comes too soon after data, or the specification says that such a block leaves no record, as it already does for a start that a full FIFO drops.
     - No test yet. The case file format accepts only gaps of 64 link cycles or more, so this needs a link bench scenario.
   * - D13
     - The joint-polarization section says that in the floorplan the two phase searches face each other across the vertical centre line, so that 8 window sums of 13 bits cross each way per cycle. No constraint does this. ``make pnr-full`` applies no region, because nextpnr's legaliser stalls on the chain regions, and the region script puts each whole chain in a 61-column half, where its phase search may sit anywhere, so the crossing may span about 120 columns.
     - Minor
     - Open. Constrain the two phase searches alone to strips beside the line (for example columns 33 to 62 and 64 to 93 of rows 11 to 81, which hold 15,840 logic cells, 26 and 24 multipliers and 42 and 39 block RAMs each, against about 9,400 logic cells, 9 multipliers and 5 block RAMs for one phase search), and check that the legaliser finishes with only those regions. Otherwise the upgrade registers the crossing on both sides and the placer decides it.
     - No test yet.
   * - D14
     - Phase search with one phase per core cycle, windows of 63, 33, 15 and 9 symbols and the L1 distance, worked through with these cases: windows clipped in whole cycles at both block edges, for blocks of 1 to 4 cycles and of every length modulo 3; ties of the minimum with 16, 8 and 4 test phases, and index steps of exactly half the range; a new window and phase count on every block with no gap between blocks; a voided block of 1 to 4,095 symbols followed in the next cycle by a good one; stalls by clock enable on up to 85% of cycles; a core reset followed in its first cycle by a new block. A window sum is at most 21 x 3 x 128 = 8,064 (13 bits, 14 for the joint sum) and a cycle sum at most 384 (9 bits in the delay memory). No fault was found.
     - None
     - None needed.
     - ``test_phase_search`` against the direct evaluation (make model-test), chain bench ``mode_changes``, ``stalls_voids`` and ``random_101`` to ``random_106`` (make chain-unit), make accept (``runs/accept-2026-12-20d.md``). The review's own chain bench scenarios are not committed.
   * - D15
     - Frequency path with the read-back buffer, two product lanes, the shared CORDIC and the 1,024-cycle delay line, worked through at commits 758ea36 to 28e532d: a core reset at 28 points that cover the window, the read-back, the six CORDIC slots and the wait for the delay line, each followed in the first cycle after it by a new block; a voided block of 27 lengths from 1 to 4,095 symbols followed in the next cycle by a good block; five blocks back to back, with no stall and with the clock enable low on 85% of cycles; six of these again at 65,536 symbols. Every record, F included, equalled the model's, and the bench's check that each block is derotated with its own word never fired. A block needs 21,846 enabled cycles against 23,639 at the minimum gap. No fault was found.
     - None
     - Two sentences of Frequency-offset estimate were corrected (the restart rule and the block budget).
     - Chain bench ``core_reset``, ``stalls_voids``, ``mode_changes`` and ``random_101`` to ``random_106`` (make chain-unit), make chain-solver, ``frequency_steps.case``, ``stall.case``, ``reset_core.case``. The review's reset sweep, short-block sweep and back-to-back scenarios ran on a copy of the chain bench and are not committed.
   * - D16
     - Link training with the eye memory, the serial scan, registered decisions and the merger's pops applied a cycle later, worked through against the training and tracking rules apart from D10 to D12: eyes that end at tap 127 or start at tap 0, and equal runs; a link_l and a link_r reset during the first and second scans and during the descents, at eight points; a gap cut to 11 to 19 link cycles while the sides track and probe; initial training against the front end's 4,096 cycles (the sides aligned 1,819 to 2,148 cycles after the lock on 20 seeds); the chain held by ``stall`` on 5 to 12% of core cycles over 12 blocks (every block valid, and at 15% a block is voided with cause 11, never mixed). No other fault was found.
     - None
     - None needed.
     - Link bench ``eye_edge``, ``initial``, ``gaps``, ``reset_l``, ``reset_r``, ``merger`` and ``stall``, ``eye_bench`` (make link-unit). The review's reset-in-scan, short-gap and stall scenarios are not committed.
   * - D17
     - Floorplan region script, worked through against the units it holds with the sites counted by nextpnr. chain_x (columns 2 to 62, rows 11 to 81) holds 32,208 logic cells, 54 multipliers and 81 block RAMs and chain_y 32,208, 48 and 75, against one chain's 14,678 logic cells, 46 multipliers and 14 block RAMs. The link regions hold 26,520 cells and 68 and 64 block RAMs against about 2,400 and 2,100 cells and one block RAM each, and the histogram regions 54 and 50 block RAMs against 40 for each plane. Everything fits, but chain_y's multipliers would be 96% used (46 of 48 sites). No fault was found apart from D13.
     - None
     - None needed. The runs do not use the regions (specification, Floorplan).
     - Trial runs B, E and F of ``runs/trial-2026-12-20-router-floorplan.md``.
   * - D18
     - Three 4,096-symbol blocks at the minimum gap, as in the test configuration. The third block's start must wait about 4,100 core cycles for the first block's merge (the histograms' ``start_hold``), while each link side buffers 1,020 words, about 730 core cycles of link data. The link merger does not take the hold, so the third block finds no histogram set: it is left out of the histograms and counted in ``HIST_HOLDS``, while the model commits it. A merger that held the start until the hold fell would overflow both FIFOs and void a good block with cause 11 in every case with three or more short blocks. With 65,536-symbol blocks a hold is needed only after seven voided blocks in a row, and lasts up to about 4,650 core cycles.
     - Minor
     - Open. A merger that holds a start only until either FIFO of a side holds 480 words and then starts the block unbinned was built and passes its own link bench scenario, but after a released hold the merger runs up to 960 words behind the link for about 100 us, and a link_r clock stop in that time is voided by length (cause 4) instead of by the heartbeat (cause 7), against the model. It is not landed. Playback honours the hold.
     - ``statistics_back_to_back.case``, a listed miss (2 of 3 committed blocks merged). The bounded hold's link bench scenario is not committed.
   * - D19
     - Core clock enable as 21 registered copies (commits 2bdd283 and 848c993), worked through edge by edge. The merger's enable register has a synchronous reset to 0 and gives ``ce_next = !rst && (...)``, the playback source's has an asynchronous reset to 1 and gives ``ce_next = rst || (...)``, and each copy loads the playback or link ``ce_next`` as ``selected_next = !rst && (switch_now ? use_playback : playback_selected)`` chooses. With the link selected, at a switch in either direction, and on the last edge before and the first edge after a switch, every copy therefore takes the value that the selected enable register takes at the same edge. With the core reset high at an edge the copies load 0, and so does the merger's register, which is the selected one after the asynchronous clear of ``playback_selected``. The first edge after the reset falls is an ordinary edge. The one exception is the documented one: a core reset that rises between edges while playback is selected switches ``ce`` to the link's enable at once, while the copies keep playback's until the next edge. At that edge the reset is already high, and before the change the consumers took the link's enable there, which is no better defined. A scratch bench of ``core_source_select`` with models of both enable registers ran 2,000,000 edges with random enables, block boundaries and ``CORE_SOURCE`` writes, 5,469 switches, 627 synchronous and 624 asynchronous reset assertions (297 with playback selected). No copy differed from ``ce`` after any edge, and in 162 of the asynchronous assertions they differed for the rest of that cycle only. The bench fails at edge 515 when the copies ignore a switch. The flops without a reset that take that one edge inside a core reset were not traced. No fault was found.
     - None
     - None needed.
     - The Verilator check in ``core_source_select`` compares every copy with ``ce`` at every edge but that one in every top-level case (tb-run and tb-random-init at d5c1d74: 75 passed and the listed miss each). The scratch bench is not committed.
   * - D20
     - Registered block boundaries of the memory unit (commits 35ed078 and b856fd4). Grants: a grant decided in cycle c0 is registered in c1 and by the port in c2. The drain and the playback reader still present their granted request in c3, because their request registers follow the state of c2, and the arbiter's copy shows it in c4, the last cycle of the sit-out (``grant_now``, ``grant`` and ``grant_seen`` cover c0 to c4), so the margin is zero cycles but nothing is granted twice. The host port drops its request for c3 and the event log from c3 on. Claims: a controller pop in cycle t shows in the arbiter's copy of the drain's and the host's write level in t + 4 (port pop register, FIFO level register, port level register, arbiter copy), and the claim drops in t + 4 as well. The event log's level shows the pop no later. A push shows in the copies of the host's and the reader's room in t + 4, when the reservation drops. A level falls only by claimed pops (the event log discards words only with nothing requested or in flight) and a room only by reserved pushes or by the reader's control words, which it writes only with no read requested, so an eligible transaction stays eligible until it is granted, and no FIFO can run over or under. Refresh: with a 16-word read just activated and a 16-word write to the same bank in the next slot when the refresh falls due, the refresh follows about 80 cycles later, so refreshes are at most about 960 cycles apart against 976 (959 the largest seen in the runs). Host bound, a fault: a drain at full rate with 3,000 event-log records queued, and single-word host reads at random times (scratch scenario of ``mem_bench``, 918 reads, mean 180 cycles from command to first word). In the worst read, counted in mem cycles from the host's command, the controller holds an event-log and a drain transaction, and the arbiter's transaction register holds a second drain transaction, granted at cycle -6. The host's request reaches the arbiter's copy at 4. The controller takes the register at 39, and the arbiter grants the event log at 40 and 65, the two grants that the host lets pass. A refresh falls due in between, so the second of them is taken only at 148. The host is granted at 149, activated at 199 behind a transaction in the same bank, and has its word at 218. Five transactions thus go ahead of the host, not four, because the arbiter's transaction register is a third place besides the controller's two, and ``host_passed`` counts only grants made while the host is eligible. The same scenario gives 177 cycles at worst (mean 141) at 92a0b33, before both commits, and 217 at 35ed078. The specification's bound of 170 cycles does not hold, and neither does the 1 us of R12. Drain, a fault: over the ten drains of ``mem_bench load`` and ``load_long`` one takes 402.4 us (367.1 us to 402.4 us) against the 0.4 ms of the requirements, as the specification already states.
     - Minor
     - Open, because the RTL is frozen. Host bound: either the arbiter counts a drain or event-log transaction that waits in its transaction register when the host becomes eligible as the first of the two passes, which restores four transactions, or the specification gives five, 5 x 38 + 11 + 7 = 208 cycles to the host's activate and about 20 more to its first word (about 230 cycles, 1.8 us), and R12 follows. Drain: the requirement's figure holds with the host idle (304.8 us). Under full load it could be met again by lowering the host's reserved share while a drain runs (three passes instead of two), which lengthens the host bound by a transaction. Until then the specification keeps it as a listed miss.
     - mem-unit 11 of 11 and mem-full 2 of 2 at d5c1d74 compare every drained word, event-log record and host read, and the SDRAM model checks every refresh interval. The host-bound scenario ran on a copy of ``mem_bench`` and is not committed. No committed test checks the host bound under a saturating drain and event log (``mem_bench load`` checks 160 cycles during playback alone, 141 measured).
   * - D21
     - Ethernet receive path with two registers from the pins and a registered FIFO entry (commits 6108465 and 3b0dd49). A 64-byte frame followed by the next at the minimum gap of 12 idle bytes, 7 preamble bytes and the delimiter: the frame logic sees ``valid`` fall in cycle e, the CRC holds the last byte in e, ``crc_good`` follows in e + 1, where the status is judged from flags that are cleared only at the end of e + 1, and the mark is written in e + 2. The next delimiter reaches the frame logic in e + 19, long after ``mark_pending`` has cleared, so the next frame is admitted. Lengths: 63 bytes give a runt (``reached_min`` is set by the 64th byte), 1,518 bytes are written whole and are good, the 1,519th byte is dropped and sets the oversize flag, and a frame longer than 2,047 bytes wraps the counter but keeps its sticky flags. FIFO: with no reads, the registered room flag still shows room in the cycle after the fill reaches 12, and each write lands a cycle after the ready that let it through, so the fill stops at 14 of 16. It is measured against the synchronized read pointer, which is never ahead of the real one, so no unread entry is overwritten. With the reader taking an entry every cycle and the clocks 200 ppm apart, a 1,526-byte frame adds about 0.3 entries to the five or six that the round trip through the synchronizers holds. A write let through in the cycle before ``flush_sync`` rises moves the pointer on the edge that raises ``flush_ack``, and the reader copies the writer's pointer two cycles after it sees the acknowledge, so that entry is flushed with the rest. The bridge's ``engine_writing`` and ``engine_reading`` flops follow the engine states they replace on every transition, reset included. No fault was found.
     - None
     - None needed.
     - Host bench (make host-unit, 12 of 12 at d5c1d74), with frames back to back at the minimum gap, request pairs 12 to 60 bytes apart and ``reset_eth_rx``. ``bridge_back_to_back.case`` and ``live_reset_eth_rx.case`` at the pins.
   * - D22
     - Flash writer with its next step registered in the chip-select gap (commit 6418d92). ``ST_NEXT`` is entered only from the 16 cycles of ``ST_DESELECT``, which follow ``ST_SHIFT`` or a mem reset, and in that gap the transaction, the command, ``quiet``, the status byte, ``blank`` and both CRCs hold still, so the plan registers, two flops behind the CRC, are final there. After a mem reset the plan registers start cleared and hold the status poll's plan a cycle later, long before ``ST_NEXT``. The plan's results match the old decisions term by term: the invalidate is recorded only after a status poll that finds the flash ready or a read that finds page 0 blank, the writer is armed only by a verify that finds page 0 blank and the CRC matching, and a timeout disarms it. A poll limit reached in the last cycle of the gap costs one more poll. The length check is registered from word 0 and used at word 1, a cycle later at the earliest, and the verify count a cycle after the length and several cycles before the read starts. A mem reset in any step clears ``first_invalid`` and ``armed``, which only makes the host start again from the invalidate. A power cut in the new steps falls between transactions with the chip select high, a case the bench already cuts at. The chip select stays high for 16 cycles (128 ns) and the next transaction starts in the same cycle as before. No fault was found.
     - None
     - None needed.
     - make flash-unit at d5c1d74 (63 power cuts, 60 golden boots, one new primary and two old primaries before any change, and 43 mem resets with the flags cleared each time), ``flash_power_loss_0.case`` to ``4``, ``flash_update.case`` and ``flash_update_mem_reset.case`` in tb-run.
   * - D23
     - PHY reset pin from a flop (commit d5c1d74) and the carry trim (commit 7702920). The pin starts low from configuration, rises one mem cycle after the 77th tick of 2^14 cycles (10.09 ms) and never falls again, because the tick count stops at 77 and no reset clears the flop. The carry trim disconnects a constant CIN only where the first half-cell's LUT4 is 0 for every value of its inputs and its S0 has no reader. Then the first half's carry-out is its generate term with ``INJECT1_0`` off and 0 with it on, whatever the carry-in, so S1 and COUT never depend on it, and whatever carry the placed chain's first slice receives cannot change a sum or carry. A COUT is disconnected only where nothing reads its net. The whole design at d5c1d74 has 9,780 CCU2C, of which the trim disconnects 906 carry-outs and one carry-in. A scratch check compared the netlists before and after the trim: only CIN and COUT connections of CCU2C cells differ, no disconnected carry-out had a reader, and S1 and COUT of the cell whose carry-in was cut (and S0 where read) are the same for a carry-in of 0 and 1 over every input value, with the CCU2C model of Yosys. The check flags a planted carry-in cut from a cell whose LUT4 is not zero and a planted carry-out cut from a net with a reader. No fault was found.
     - None
     - None needed.
     - Host bench (make host-unit) and tb-run with the PHY reset flop, which the cases set with the timer, so the 10 ms hold itself is not simulated. make synth applies the trim, and no simulation runs the trimmed netlist (tb-smoke-netlist synthesizes its own). The scratch check is not committed.
   * - F1
     - A PRBS checker locked after a run of 16 matches. One bit error during acquisition spoils only the two predictions that read it, so t1, t2 and t3 could lock with the wrong bit still in the register and then predicted a wrong stream with 35 to 52% errors. At the acceptance operating points that hit 95 of 1,600 16-QAM tributaries (``runs/accept-2026-12-20.md``).
     - Blocker
     - A checker locks after a run as long as its degree (16 for t0), so every bit in its register has been predicted and matched (specification, PRBS checkers and lock).
     - ``test_prbs`` (one wrong bit at each acquisition position, make model-test), make accept (``runs/accept-2026-12-20c.md``: no tributary with sync lost), chain bench ``noisy`` and ``random_101`` to ``random_106`` against the model
   * - F2
     - The three-lag estimate over every 16-QAM symbol resolved a lag wrongly on 1.4 to 1.7% of blocks, and on 13 of 800 even without phase noise, because the middle ring's fourth power carries the modulation as self-noise (``runs/accept-2026-12-20.md``). A wrong step leaves at least 1/512 turn per symbol and voids or ruins the block.
     - Blocker
     - Only the inner and corner rings take part in the 16-QAM sums, and their fourth power has no self-noise (specification, Why three lags).
     - ``test_fixed`` (ring selection, and an estimate that follows the inner and corner rings alone, make model-test), make accept (``runs/accept-2026-12-20c.md``: none of 2,400 estimates failed in any mode)
   * - F3
     - In differential mode the expected quadrant starts from the decision on kq. A quarter-turn error there changes one Gray bit of the quadrant difference, which the earlier-locked t0 no longer compares, so r was offset to the end of the block and a false slip declared on kq + 1. The clean runs had 1 and 5 false slips in 10^8 symbols in 16-QAM and QPSK (``runs/accept-2026-12-20b.md``).
     - Blocker
     - kq is the first symbol, from the later quadrant lock on, on which both quadrant checkers confirm their bit, so a wrong anchor needs the same error on two consecutive decisions (specification, Rotation search in non-differential mode).
     - ``test_detector`` (differential anchor, make model-test), make accept (``runs/accept-2026-12-20c.md``: no false slip in 10^8 clean symbols in any mode)
   * - F4
     - A slip candidate followed only the rotation of the symbol that opened it. A decision error just before or on a slip opened it with a rotation that the slip never showed, so it held until the deadline and the slip was declared late with the wrong step and a correcting slip, or not at all. That happened to 25 of 9,600 slips and gave 20 false slips (``runs/accept-2026-12-20b.md``).
     - Blocker
     - A candidate counts each of the three other rotations as a hypothesis of its own, and the new rotation confirms on its 16th symbol whatever the opening symbol showed (specification, Slip detector).
     - ``test_detector`` (a decision error just before a slip, a third rotation after the opening symbol, make model-test), make accept (``runs/accept-2026-12-20c.md``: no false slip and no wrong step, longest delay 16 symbols and 17 in one run), ``slips_mid_block.case``, chain bench ``qam16_rotation_slips`` and ``qpsk_rotation_slips``
   * - F5
     - The plan's open-session request with a host nonce alone. The host sends the open twice, write 0 executes, the device is power cycled, the late copy of the open reopens the same session, and the resend of write 0 executes again (Murphi counterexample).
     - Major
     - The bridge adds its own nonce to the session identity, taken from a counter of mem cycles that a mem reset does not clear (specification, Sessions).
     - Murphi model ``model/murphi/bridge_protocol.m`` with the mutant ``bridge-host-nonce-only`` (make murphi-check, murphi-mutants). Testbench: ``bridge_power_cycle.case`` at the pins (the reset pin stands in for the power cycle), and planned case 2 below in the host bench (make host-unit, scenario ``late_open``).
   * - F6
     - The plan's update order (erase, program with page 0 held back, verify, page 0 last). A power loss in the erase of block 0 can leave page 0 untouched and page 1 damaged, and the device boots the partial primary image (Murphi counterexample).
     - Major
     - The writer first invalidates page 0 and refuses any erase or program until it has (specification, Flash update order).
     - Murphi model ``model/murphi/flash_update.m`` with the mutant ``flash-no-invalidate`` (make murphi-check, murphi-mutants). Testbench: ``flash_power_loss_0.case`` to ``flash_power_loss_4.case`` (a power cut in each update step boots the golden image), ``flash_refusals.case``, ``flash_update.case`` and ``flash_update_mem_reset.case`` (a mem reset in each update step, planned case 24) at the pins. ``make flash-unit`` cuts the power at 63 points of an update (the erase of block 0 among them, with page 0 kept and the rest damaged) and resets the mem domain at 43 points, and every boot is the golden image or, after page 0, the new one. ``make flash-selftest`` shows a partial primary boot when page 0 is written first.
   * - F7
     - A resent request reaches the bridge's lookup stage in the cycle the commit stage writes the first copy's state. It reads the old last sequence number, takes the resend for the next number and executes it again (Murphi counterexample).
     - Major
     - The lookup stage takes a new request only when every later stage, commit included, is empty (specification, Bridge pipeline).
     - Murphi model ``model/murphi/bridge_pipeline.m`` with the mutant ``pipeline-commit-overlap`` (make murphi-check, murphi-mutants). Testbench: ``bridge_resend_sweep.case`` and ``bridge_back_to_back.case`` (planned case 19: request pairs 12 to 60 bytes apart, and a request swept over 33 one-byte offsets across a read ID's completion) at the pins, and planned cases 4 and 19 below in the host bench (make host-unit, scenario ``commit_overlap``: a resend swept over 48 arrival offsets, and a flash completion swept against a new request).
   * - F8
     - The recovery chain and the link receiver are far over their logic budget. Without the SDRAM controller, the Ethernet unit, the histograms and the capture ring the design already fills 80 to 81% of the logic cells (66,976 and 67,912), each phase search holds about 32,600 placed cells, and routing did not converge (``runs/full-2026-12-20-2fd8dc0d98.md``, ``runs/full-2026-12-20-7acc0653d9.md``).
     - Blocker
     - Partly fixed. The per-cycle L1 phase search, the time-shared frequency path, the eye memory of the link trainer and a round of bit-exact cuts brought the whole design, every unit included, to 73.3% of the logic cells packed (69.9% with the hierarchy kept), and router1 then routes it. Timing is still open: on the committed seed the core clock reaches 89.29 MHz and the mem clock 92.61 MHz, with long routes between units placed far apart as the worst paths (``runs/full-2026-12-21-4babf9aeae.md``).
     - make pnr-full (``runs/full-2026-12-21-4babf9aeae.md``), which has not passed; make area. The out-of-context records (``runs/ooc-*.md``) follow the units one at a time.
   * - F9
     - A block ends with an open slip candidate of 8 or more matches, and the next block is voided before its first cycle. The slip detector declares the old candidate again at that symbol-less end, the entry never reaches a counted symbol of its tag, and every later slip of the polarization waits behind it and is counted as errors.
     - Blocker
     - The candidate closes in the cycle after every block end, where the end rule reads it, and the counting stage drops a queued slip of a block it has finished (specification, Slip detector and Counting).
     - ``slip_after_void_x.case``, ``slip_after_void_y.case``, ``slip_after_void_x_alone.case``, ``slip_after_void_y_alone.case``, ``slip_after_void_short.case``, ``slip_after_two_voids.case``, chain bench ``void_after_end_slip`` (make chain-unit)
   * - F10
     - An ``SDRAM_DATA`` read behind playback traffic waits more than 64 mem cycles and is answered OK with 0 by the bridge, while the access completes and the address advances.
     - Major
     - The memory unit claims the access in the cycle after the request and answers with the word whenever it arrives. The bridge's 64-cycle answer applies only to words nobody claimed (specification, Register bus).
     - ``sdram_data_during_playback.case``, memory bench ``window_load`` (make mem-unit)
   * - F11
     - A stop lands while the playback reader waits to write a block's end word. The block is voided with cause 4 and still counted in ``PLAY_BLOCKS``.
     - Minor
     - The reader acts on a control word only while no stop is pending, in every state.
     - ``playback_stop_sweep.case``, memory bench ``stop_close``
   * - F12
     - A 2,104-symbol block followed at the minimum gap by a 208-symbol block takes the short block's frequency word, which the frequency-word assertion reports although both blocks are voided as too short.
     - Minor
     - The assertion covers blocks of BLOCK_SYMBOLS symbols or more, and BLOCK_SYMBOLS must be at least 3,072, so that a block that can take another's word is always voided (specification, Frequency-offset estimate).
     - ``short_block_frequency.case``, chain bench ``short_after_estimate``
   * - F13
     - ``MDIO_CTRL`` reads 0x4000_0000 after configuration, because bit 30 read the inverse of a flag that the reset clears.
     - Minor
     - Bit 30 reads the write bit of the last frame started.
     - ``mdio_reset_value.case``, host bench ``session``
   * - F14
     - ``HIST_STATUS`` and ``EV_STATUS`` show incomplete copies after configuration, because the core reset branch reads merge and commit flags that have no configuration value.
     - Minor
     - Configuration values for those flags, and for the flops that the link FIFO flush and the capture gearbox read at the first reset edge.
     - ``statistics_status_reset_value.case`` under ``make tb-random-init``, statistics bench ``configuration``
   * - F15
     - The link PLL locks enter the oscillator domain through an unnamed flop, and the two locks are ANDed before the synchronizers of link_l, link_r, core and mem. The crossing check did not see PLL locks at all.
     - Major
     - Each lock has its own ``cdc_`` synchronizer in each domain and the AND comes after it. The crossing check treats a PLL lock as a launch of its own and fails on an output whose clock it does not know.
     - ``make cdc`` (133 crossings at commit ad1c28d, the reset copies included), ``cdc-selftest`` cases ``cdc_bad_pll_lock``, ``cdc_good_pll_lock`` and ``cdc_bad_unknown_launch``
   * - F16
     - The result FIFO's writer publishes its pointer a record at a time, so several Gray bits change on one edge, and a read edge inside their skew can take a pointer outside both values.
     - Major
     - The reader takes the pointer only on two equal successive samples. Commits come at least two core cycles apart (specification, Clock domain crossings).
     - No test: Verilator has no skew. Found by working the crossing rule through.

Planned bridge and flash cases
------------------------------

The Murphi counterexamples and the protocol and update rules became the cases below. The bridge cases run in the host unit bench (make host-unit), which drives frames through the testbench's RGMII PHY model, and the flash cases in the flash unit bench (make flash-unit) with the SPI flash and boot-selection models. Cases 1, 2, 4, 6 to 11, 12 (its SDRAM and flash parts), 13, 14 and 16 to 19 are in the host bench, and cases 3 and 20 to 24 and the flash side of 12 in the flash bench. Case 15 (sequence end) is in the host tool's own tests (``tools/tests/test_session.py``). At the pins, through the RGMII PHY model, cases 1 (``bridge_reboot``), 2 (``bridge_power_cycle``), 3 (``flash_refusals``, ``flash_power_loss_1``), 4, 6 and 7 (``bridge_resend_sweep``), 5, 8, 10, 13, 14 and 16 (``bridge_protocol``), 9 (``bridge_busy``), 11 (``bridge_resets``, one mem reset), 18 (``bridge_reboot``), 20 (``flash_update``), 21 and 22 (``flash_refusals``) and 23 (``flash_power_loss_0`` to ``4``) run in ``tests/cases``, and ``make hostlink`` drives a flash update into the real top level from the host tool. So do 12 (``bridge_mem_reset_long``), 15 (``bridge_sequence_end``), 17 (``bridge_core_reset``), 19 (``bridge_back_to_back``) and 24 (``flash_update_mem_reset``), so every planned case runs at the pins. Case 15 lowers the host's last sequence number to 3 there, because the bridge cannot be driven to 0xFFFF_FFFF at the pins.

1. Reboot resend across a reconfiguration: the resent reboot 0 gets state-lost and ``reboot_n`` does not fall again (``bridge-no-nonce``).
2. Late open after a power cycle: the held copy of the open gets a new bridge nonce, and the resend of write 0 with the old one gets state-lost (``bridge-host-nonce-only``).
3. Interrupted first erase: an erase before the invalidate is refused (status 7), and a power loss in the erase of block 0 after it boots the golden image (``flash-no-invalidate``).
4. Resend in the commit cycle: a resend presented on every cycle from lookup to two cycles after commit executes once and gets the cached response (``pipeline-commit-overlap``).
5. Normal session with two requests outstanding, every response matched by sequence number, data and nonces.
6. Each response dropped once: the resend gets the cached response and the request executes once.
7. Every request delivered twice, back to back and after the next request: one execution each, the late copy cached or stale.
8. n + 1 sent before n: out-of-order, then OK for n and the resent n + 1, executed in order.
9. Busy during a flash erase: a resend, the next request, an open and a reboot are all answered busy and not executed.
10. Replay window: n resent after n + 1 gets its cached response, after n + 2 stale.
11. Mem reset in every cycle of a request's path: old requests get state-lost and the next open gets a new bridge nonce.
12. Mem reset during an SDRAM burst write and a flash program: no response, the resend gets state-lost, ``FLASH_STATUS`` busy until the flash has finished.
13. Open with the same host nonce keeps the session and its cache, and a new host nonce replaces it.
14. No session after configuration: every request but an open gets state-lost.
15. Sequence end: the host opens a new session instead of wrapping, and a late packet of the old one gets state-lost.
16. Bad requests of every kind get bad-request and change nothing.
17. An access to a core register during a core reset gets busy and executes after the reset.
18. Reboot: the OK response leaves before ``reboot_n`` falls.
19. Pipeline stall on back-to-back requests, and a flash completion in the same cycle as a new request.
20. A full update in order, after which the new primary image boots.
21. Each update step out of order is refused (status 7), and a verify with a wrong CRC fails (status 8) and leaves the writer unarmed.
22. Erase and program in the golden image and the jump record are refused (status 6) with no SPI transfer.
23. A power loss in every update step boots the golden image before page 0 is programmed and the new image after.
24. A mem reset in every update step clears the flags, so the update restarts from the invalidate.
