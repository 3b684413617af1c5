Aljanah-JDEC design review
==========================

Before design work, concrete cases were worked through the plan to break
it. Each finding below held for the plan as first written, and the fix is
now part of the specification. The last column names the testbench run, unit
test or flow run that covers it; runs are named by their plusargs
(``test=NAME``) as in the testbench README.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two single-port MCU buffers used as a plain ping-pong starve the horizontal chroma filter: emitting a 4:2:0 MCU takes 48 reads in 48 cycles while its right neighbour fills the other buffer, so the output pass falls to 10.7 to 16 cycles a block.
     - serious
     - Each buffer holds two MCUs, assigned in pairs (A, A, B, B); MCU n is emitted while n+2 is written; the writer captures each MCU's chroma column 0 in flops.
     - test=workload, output_block_cycles at most 64 / IDCT_COLUMNS; test=formats
   * - R2
     - A whole-block cache read that locks all four bank groups blocks the fill stream: 10 cycles a block in the output pass and AC first scans, 12 in AC refinement.
     - serious
     - Each group is arbitrated alone; a multi-beat read takes each beat when its group is free; fill beats wait in a skid buffer.
     - test=workload figures; cache unit test with fill and read at full rate
   * - R3
     - With the row pass first the IDCT emits pixel columns, while the buffer word and the output beat are pixel rows (8 buffer accesses a cycle).
     - serious
     - Column pass first, row pass second; quantization words are indexed {table, column}.
     - pixel comparison with the model in every output run; output_block_cycles
   * - R4
     - The Pillow cross-check of the model fails on the last output row of each MCU row, where the plan replicates and Pillow filters with the next row.
     - serious (verif.)
     - Pillow is compared on every other row; those rows are held to the replication rule.
     - the model's own test against Pillow
   * - R5
     - An EOBRn symbol is followed by R run bits that a shift of L plus the magnitude size leaves out, so every run of two or more blocks is misdecoded.
     - minor
     - The loop shifts by L plus the bits that the symbol announces.
     - test=restarts (EOB runs of each length class); the model's unit test up to 32,767
   * - R6
     - With reset synchronizers the ports stay live for about three edges after rst_n falls.
     - minor
     - Resets are synchronous to their own clocks and reach the port flops directly.
     - test=core_reset, test=register_reset
   * - R7
     - Stale DRAM coefficients from the previous image survive a first scan that ends early, or MCU padding that a non-interleaved scan never reaches.
     - serious
     - Each image starts with a clear of its store; no coverage mask.
     - test=padding (store filled with a pattern); test=errors (truncated first scan)
   * - R8
     - Clock-gated units never see the synchronous reset, so pix_tvalid can stay high after reset.
     - serious
     - Every clock gate is open while rst_n is asserted.
     - the four-state simulation (no unknown control output after reset); test=core_reset
   * - R9
     - A core reset alone breaks AXI4 on the shared fabric: after it, new W beats complete an old burst and stale R beats are taken as fills.
     - serious
     - The manager's tracking has its own reset (m_axi_aresetn); on rst_n alone it finishes open bursts with zero strobes and sinks outstanding responses; CTRL.ABORT does the same.
     - test=core_reset against a memory model that is not reset; test=errors (abort)
   * - R10
     - Back-to-back scans: a block still cached from the previous scan holds zeros outside that scan's band, and a drained block may be read back before its write completes.
     - serious
     - At every scan end the cache drains, waits for every B response and invalidates before DONE.
     - test=back_to_back (delayed B responses)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Reads still outstanding when a refinement scan ends early reach the next scan's slots as its blocks.
     - serious
     - At every scan end, errors included, the cache stops issuing reads and accepts and discards every outstanding R beat before it invalidates.
     - cache unit test (early end with a long read latency); test=back_to_back
   * - S2
     - Sparse AC first scans (one coefficient and an end of band a block) need eight write beats a block for two symbols, so the symbol rate halves.
     - serious
     - AC first scans write only the beats from the first to the last nonzero coefficient, and nothing for an empty block.
     - test=workload symbol_cycles; the written beats are compared with the model's store in every run
   * - S3
     - The rest of a failed segment is taken as the start of the next scan.
     - serious
     - After a segment error the front end discards input through bs_tlast; after abort or rst_n software restarts the source.
     - test=errors
   * - S4
     - Chroma filtering mixes padding samples into the last visible column and row.
     - serious
     - Chroma is replicated at the real chroma width and height before filtering.
     - test=padding (padding unlike the edge)
   * - S5
     - In scan capture the register-port flops run on clk, and the crossing paths between them and the core flops have no hold check in either constrained mode.
     - serious
     - A capture timing check with scan_mode = 1 and scan_en = 0 at the 10 ns clock, with hold closed at SS and FF.
     - the project's capture-mode check (make check-capture) on the routed design, at SS and FF
   * - S6
     - A core reset can return an acknowledge for an access that the reset then repeats after it ends.
     - minor
     - The acknowledge, its request synchronizer and the read data register are not reset by rst_n, so an access performed before the reset completes once, and never twice.
     - test=register_reset, regport unit test

Release 1.1 review
------------------

The bus-error change and the plan of its ECO were reviewed in the same way
before the patches were written, against the interface and specification
text and the release RTL. Each finding below held for the text or plan as
first written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Comparing cones gate by gate marks almost every register as changed: a trial patch that changes two registers moves 18,272 of 18,828 register cones after synthesis, in units it does not touch.
     - serious
     - Changed registers are found by simulating both netlists on the same random register, macro and port states, plus every cone that reads a new register; the equivalence check of sign-off proves the result.
     - eco-1's cone report (six register inputs); equiv and rtl in signoff-eco-2
   * - E2
     - Copying whole cones adds about 570 cells for a few gates of change, removes about 100 start cells unlisted, and loads existing nets (one on an SRAM read path with 81.6 ps of slack) that only a repair of new nets would not see.
     - serious
     - Existing nets with the same values are used as they are, so only gates between them and the new logic are copied; removed cells are listed with their reason; the whole design is timed after the ECO.
     - eco-1 (65 gates copied, 43 nets reused, 18 removed and listed); slack in signoff-eco-2
   * - E3
     - A new flop connected by name to ``clk`` sits on the tree's root, about 350 ps early against its neighbours; a leaf picked by distance alone can be a gated one that is off during an output pass.
     - serious
     - Each new flop takes the leaf net of the nearest start flop under the same root, traced through the tree's buffers; unread ports get an input buffer.
     - eco-1 (each new flop on a ``clk`` leaf); clocks and slack in signoff-eco-2
   * - E4
     - After ABORT the cache leaves its aborting state while R beats are still outstanding, and the manager then looks the same as in the drain after ``rst_n``, so neither gating works; the text said both count and do not count for an empty clear started in the reset drain.
     - moderate
     - The manager has its own flag for the reset drain; responses before a reset never count, and the text says which rule wins.
     - test=core_reset (old responses all errors after rst_n alone, an empty clear started in the first cycle after it), test=errors (errors in ABORT's drain); the hand mutants of the drain flag
   * - E5
     - New scan hops stitched after hold repair get none.
     - moderate
     - Stitching comes before routing; hold is repaired in both modes at FF on the extracted wires after the ECO route.
     - eco-1 (three hold buffers); slack in signoff-eco-2, +7.8 ps in shift at FF
   * - E6
     - The start database was not named, and filler covers every free site, so a new cell can only go where filler was removed, which fails the frozen placement.
     - moderate
     - The start is release 1.0's final database; filler is removed and put back, and listed as an exception with its reason.
     - frozen in signoff-eco-2
   * - E7
     - Nothing proved the ECO netlist against the patched RTL, the ECO had no targets, the unread-input list still named the response codes, and the bench memory only returned OKAY.
     - moderate
     - Equivalence and RTL checks on the ECO configuration, targets stated in the specification, the unread list narrowed to bit 0, error injection in the bench.
     - signoff-eco-2 (equiv, rtl, structure); test=errors, core_reset, register_reset, reset_edges
   * - E8
     - The interface described release 1.1 only, while ``rtl/`` still builds release 1.0, so a bench written from it fails there.
     - moderate
     - The interface and specification say what release 1.0 does at STATUS bit 7.
     - release 1.0's bench and sign-off configuration, unchanged
   * - E9
     - At a normal end up to two reads queued in the manager are still issued after the cache stops, which the text on scan end denied.
     - minor
     - The text says so, and an error on such a read counts.
     - text only: no bench run puts an error on such a read, since the bench's scans leave none queued
   * - E10
     - ``m_axi_aresetn`` had no row; a late response from a subordinate that was not reset would wrap the outstanding count.
     - minor
     - The chip resets the subordinate with ``m_axi_aresetn``, as the specification now states.
     - none (a chip-level requirement)
   * - E11
     - ABORT written with a start bit while busy sets ERROR at the write, and the end sets it again, so "one interrupt" was wrong.
     - minor
     - The table says ERROR can be set twice.
     - test=errors (ABORT with a start bit while busy, ERROR cleared in the drain and set again at the end)

Release 2.0 clock gating
------------------------

The power plan (specification, section Power) was worked through with the
requirements alone, before its RTL: enable paths against each gate's clock,
the cache read and the Huffman loop under their gates, scan, each reset
alone, ABORT, the register port's data and the predicted figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The group read gate was written as "a read issued to the group", but drain beats also pass through the group's read register; with a read-only enable a drain beat would send the last read's word to DRAM.
     - serious (text)
     - The enable is any read access of the group (read or drain) in the cycle before, which is the register's own load condition.
     - check-gate-enables (group read gates); test=workload store compare
   * - P2
     - Each gate's output gets its own tree, so unless the builder balances the gate's clock pin early, gated flops are clocked late by the gate and its tree (60 to 140 ps), and paths from ungated flops lose that much hold at FF.
     - moderate
     - The plan states that the builder balances each gate's branch against the ungated leaves, and the clock tree record gives insertion delay and skew under each gate.
     - clock tree record of release 2.0; sign-off slack and clocks checks
   * - P3
     - "In place of the copy of a leaf buffer" did not say how the tree stage treats a macro gate; as a plain sink its macro would be clocked one gate delay later, taking hold margin at the macro pins at FF.
     - moderate
     - The gate's clock pin comes off before the tree and goes onto the net that feeds the nearest leaf buffer, where the copy went, and the gate is resized to the kit's x8 clock gate. The first layout with the x2 gate clocked the pairs 145 ps late and broke the clock slew limit (route-9); with x8 the macros are 35 ps after the registers on average and 67 ps at worst (route-10).
     - sign-off slack (hold, both modes, FF)
   * - P4
     - ``m_axi_aresetn`` asserted alone during a fill loses the outstanding R beats, so the scan waits until ABORT.
     - moderate
     - No change in release 2.0: the specification has the chip assert it only with ``rst_n``, and the function and bench stay as release 1.1's.
     - none; listed as open
   * - P5
     - The plan said every gate is open in capture; with ``scan_en`` low in a capture cycle each gate follows its functional enable, so a gated flop may keep its shifted value.
     - minor
     - The text says so, and that test pattern generation must model the gates.
     - text only (no pattern generation in the project)
   * - P6
     - If the working registers' write term were taken from the AC value memory's read data, the enable path would be an SRAM access plus decode.
     - minor
     - The write term comes from the decoder's write stage registers.
     - sign-off slack (setup at SS)
   * - P7
     - The scan parameters gate has no reset term, while the text on resets says every parameter returns to its reset value.
     - minor
     - They are the decoder's own copies, loaded at each scan start and never visible; the registers that software reads are in the tables bank, which resets.
     - test=core_reset
   * - P8
     - The Huffman bank's 45% share of flop edges was computed with the whole register file.
     - minor
     - The figure names the register file (4,825 flops), of which the Huffman bank is 4,160.
     - text only
   * - P9
     - 46.0 mW is 20.8% below 58.1 mW, not 21%.
     - minor
     - The reason says about 21% (20.8%); the bound stays as set.
     - text only
   * - P10
     - The fixed SRAM power counts the line buffers at 1.2 mW, where the requirements give 0.6 mW to macros other than the coefficient macros.
     - minor
     - The limits give the figure by macro type; the plan says that the fixed part is 1.2 mW high, on the safe side.
     - listed as open
   * - P11
     - The ECO stage clocks a new flop from the nearest start flop under the same root; with gated banks on ``clk``, a new register-file flop could take a tables leaf and see edges only on table writes.
     - minor
     - Each gate's output counts as a root of its own, and the text of the ECO stage says so.
     - the next ECO's clock_tree check

Release 3.0 speed grades
------------------------

The plan for the 1 GHz grade (specification, section Speed grades) was
worked through with the requirements and the plan alone, before any layout
change: each reserve pipeline stage against back-pressure, the cache's
stalls, CTRL.ABORT and each reset alone with the stage full, the clock gates'
enables, hold at FF in both modes with faster cells, the port paths against
their 370, 470 and 520 ps, the crossings' bound at 1.0 ns, the power goals
and IR drop, and every rule stated in time. No finding was serious. The
cases that held include the credit scheme under ``pix_tready`` stalls (the
block buffer refill takes 12 cycles against 16 a block), ``rst_n`` with the
unit gates forced open, the register port's rules, which are in core
cycles, the shorter-code settling (at least 40 cycles at 1 GHz against 15),
and the scan shift mode, which does not read the period.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The AC value memory's paths into the window need 46.6 ps, and an SLVT swap on their 292 ps of LVT delay gives 44 to 55 ps; the AXI4 inputs need 38.4 ps where the swap gives 22. Neither group had a reserve, and the first lies inside the two-cycle Huffman loop.
     - moderate
     - Each group is judged at 0 ps after the global route; reserves added: the memory's gate taken from one level up the register tree (after checking the value index path's slack), and registered AXI4 handshakes ahead of the outstanding-write count.
     - grade-3 (global route and routed slack at 1 GHz); sign-off slack of both configurations
   * - S2
     - The plan said no fix adds a flop, but the dequantizer's reserve registers about 170 flops, and a decoded IDCT select loaded every cycle from the next half value toggles while ``pix_tready`` holds the half counter, so the products take the wrong half's constants; an ABORT with the new stage full leaves a stale beat behind the closed unit gate for the next output pass.
     - moderate
     - The text counts the flops and gives each reserve stage its rule: load with the enable of the stage it extends, clear on an abort and a new OUTPUT, reset with ``rst_n``; tests with odd-length ``pix_tready`` stalls and with ABORT and ``rst_n`` while it is full. No reserve was needed (grade-3), so the RTL is release 2.0's.
     - not used; the RTL and bench are unchanged
   * - S3
     - The constraints fell back to the 900 MHz period without ``CORE_PERIOD_PS``, so a 1 GHz run or an integrator's timing run that missed the variable would judge the block at 1.111 ns without a word.
     - moderate
     - The constraints stop with an error without it; each configuration, the flow and every project check set it; the hand-off has one function-mode SDC a grade, each with its period written in.
     - signoff runs of both configurations; make handoff (jdec_func.sdc, jdec_func_1ghz.sdc)
   * - S4
     - The 33.0 mW goal's reason scaled all of 30.0 mW by the clock, including 15.0 mW fixed by the specification and 2.2 mW of leakage; scaled rightly it is 31.4 mW.
     - minor
     - The goal stays as set for the grade; its reason gives 31.4 mW plus 1.6 mW for the faster cells' leakage and sizing.
     - sign-off power of jdec_1ghz against its goal
   * - S5
     - IR drop at the 1 GHz power could not be judged from the plan, whose only figure was an early single-feed drop of 2.99%.
     - minor
     - The plan gives release 2.0's 0.98% and 0.93% and the expected 1.05% at 1 GHz.
     - sign-off ir of jdec_1ghz
   * - S6
     - The plan said the scan hops have no logic cells (they average 0.4 hold buffers), and a launch flop swapped to SLVT would shorten its clock-to-output on a hop.
     - minor
     - The text says that the flops stay LVT (the register library is loaded in LVT alone) and that the hops carry only hold buffers; hold repair at FF in both modes ends each repair stage.
     - sign-off slack, hold at FF in both modes of both configurations
   * - S7
     - The interface description and the specification's opening and clock table gave 900 MHz only.
     - minor
     - All three name both grades.
     - text only
   * - S8
     - The ECO stage asks for the same limits, but there are now two limits files, and an ECO on the shared layout must pass both.
     - minor
     - An ECO gets one configuration per grade, each including its grade's limits.
     - the next ECO's sign-off

Release 3.1 decoder block changes
---------------------------------

The entropy decoder's early take of the next block, its beat-by-beat reload
and the write-back queue, the arbiter's second fill grant, and the changes
to aborted output passes and operations with no block were reviewed after
their RTL was written, against the requirements and the specification
alone. Cases that held: slot reuse after a changed last beat, band widths
from one to eight beats, back-to-back EOB runs of one block, SEG_ERROR,
ABORT and a core reset while the queue holds beats, restart markers
between blocks, DC refinement with the early take, and scans with no block.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A one-beat refinement band whose blocks carry two correction bits each has more bits than fetch beats, so the plan called it dense, yet each working register needs six cycles to request, read and start a block: about 1.75 cycles a bit (1.33 with three bits, 1.13 with four, 1.0 from five).
     - moderate
     - Release 3.2: each register queues its next two blocks and their beats are read at once; a beat that the register still needs waits in a six-beat load queue, and a block's write-back starts in the cycle its last write lands, so a register starts a block three cycles after its last one ended.
     - test=rates, shapes of two, three and four bits in band 1-7, at 1.0
   * - D2
     - The entropy unit testbench loaded the working register three edges after the request register, where the cache takes four, so its rates and hazard checks ran at a latency that the cache never has.
     - minor
     - The testbench takes the fourth edge, as the cache does.
     - make unit-entropy, make unit-mutants
   * - D3
     - After ABORT, a block that the decoder has finished but still holds in its write-back queue is not in BLOCKS, while the plan said that BLOCKS counts the blocks finished.
     - minor
     - The specification says that BLOCKS counts the blocks whose write-back request the cache accepted.
     - text only
   * - D4
     - The plan did not say that the fill may write two beats in one cycle, and how they must differ, which is the rule whose absence let two fill beats share a bank group.
     - minor
     - Memories and the cache gives the rule.
     - cache unit testbench; test=refine_bands
