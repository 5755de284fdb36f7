Design review findings
======================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown with a failing case. The plan and the specification have been changed
for every finding that needed a fix, and each finding names the testbench run
or flow run that covers it. Bench runs are the ``+test=`` entries of
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - 32x32 transform units in the order Y1, Cb0, Cr0, Y2. The applied Cr0 block and the arriving Y2 block both need a
       single-rate row stage in the same block time, which costs either the rate or one of the latency limits.
     - high
     - The CCP apply read, row stage, transpose and column stage run at twice the lane rate. Every block passes the block
       FIFO in the CCP buffer, so Y2 waits there behind the Cr0 apply read. The transpose alternates two layouts so that
       a block is written into the words that the previous block has just read.
     - bench ``workload``, goals bench_block_cycles, bench_luma_latency_cycles, bench_chroma_latency_cycles
   * - R2
     - A dense 32x32 block needs 256 level beats and the trailer beat, 257 beats in a 256-cycle block time.
     - high
     - The trailer travels on ``lvl_trailer`` beside the last level beat, so a block never sends more beats than it
       received. The earlier fix (forcing the levels at scan positions 1020 to 1023 to zero) was withdrawn, see S1.
     - bench ``dense``
   * - R3
     - Weight 8 with rC = 65,535 and rY = -65,536 gives 131,071 after the apply, which wraps in a 17-bit path.
     - high
     - The apply output and the row-stage input are 18 bits, first-stage results 24 bits, levels 23 bits. The model uses
       the same widths.
     - bench ``dense`` (case with that sample)
   * - R4
     - South pins up to 90% of the A0 width fall into the eastern tenth of the B0 outline.
     - high
     - South pins stay between the keep-out and 85% of the A0 width. That bound still fell inside a narrower B0, and R13
       moved the end of the row to 300 um.
     - floorplan check (``make check``), pin comparison at B0
   * - R5
     - A rate-table write held until the pipeline drains stops the input for about 390 cycles.
     - medium
     - Table writes and reads travel as tokens tagged with a block sequence number and are applied by the trellis between
       blocks. Quantizer settings travel with each block.
     - bench ``config``
   * - R6
     - Four 64x256 macros in a row do not fit half the die width.
     - medium
     - The CCP macros form a 2x2 stack with its columns back to back and the pins facing out. The tile macros stand in
       one column of four with their pins facing the core, since a 2x2 stack made the far column's data cross it
       (grt-repair-a0-15). The floorplan is drawn to scale from the trial synthesis.
     - placement run record, layout picture, floorplan check
   * - R7
     - Mixed sizes (4x4, 32x32, 4x4) stall the input, because a lead counted in transform units does not cover the rY
       delay.
     - high
     - The specification states the rY lead in cycles and how long ``rec_ready`` can stay low. A late stream is slowed by
       ``res_ready``.
     - bench ``sizes`` (mixed-size sequences, rate printed)
   * - R8
     - rY of a transform unit with CCP off is never released, which deadlocks the next unit.
     - high
     - rY is released when the Cr block has passed the CCP unit, with CCP on or off. The reconstruction block returns one
       rY block for every luma block.
     - bench ``sizes`` (CCP on and off mixed)
   * - R9
     - Coefficient tiles handed over a whole block at a time stall small blocks behind a 32x32 block.
     - high
     - Tile space is a pool of coefficient-group slots, allocated and freed by group.
     - bench ``sizes`` (32x32 then 16x16, 8x8 and 4x4 runs, rate printed)
   * - R10
     - A chroma block waits for the previous block's weight before it can be written into the chroma buffer.
     - medium
     - A holding buffer of eight beats at the CCP input.
     - bench ``sizes`` (4x4 and 8x8 transform units with CCP on, rate printed)
   * - R11
     - Small dense blocks needed more beats out than in, and a 32x32 block behind them waited for the backlog.
     - medium
     - With the trailer on its own pins, every block sends at most as many beats as it received, so no backlog can build.
     - bench ``sizes`` (32x32 block after dense 4x4 blocks, latency printed)
   * - R12
     - In the order Y0, Y1, Cb0, Cr0, Y2, luma blocks are 512 cycles apart, less than the luma latency, so a unit that
       needs the previous unit's reconstruction cannot be sent that early.
     - low
     - None in the block. The order is the encoder's choice. The block stays correct, only slower, in any order.
     - bench ``workload`` (stated order), bench ``sizes`` (plain order)
   * - S1
     - Forcing the levels at scan positions 1020 to 1023 of every 32x32 block to zero drops real residual. A one-pixel
       checkerboard puts most of its energy in coefficient (31, 31), and in transform skip those positions are four
       samples of the block.
     - high
     - The forced zeros were removed. The trailer is carried on ``lvl_trailer`` beside the last beat (R2).
     - bench ``dense`` (nonzero levels at those positions checked against the model)
   * - S2
     - After a reset of this block alone, rY beats still owed by the reconstruction block would be taken as the start of
       the next luma block, and every later chroma block would be predicted from the wrong luma.
     - high
     - The specification requires the neighbours to discard pending rY, partial packets and partial level blocks before
       ``rst_n`` is released.
     - bench ``reset_mid`` (reset with old rY pending)
   * - S3
     - Synchronous resets do not reach flops behind a closed clock gate, so buffer pointers and rate tables could keep
       their power-up values.
     - high
     - Each unit's piped reset is ORed into the enable of every clock gate it owns, the rate-table groups included, and
       the minimum reset length covers the reset pipe.
     - bench ``reset_min`` (reset at the minimum length in mid-traffic), and the four-state reset simulation
       (``make reset-sim``), which starts every flop unknown and finds every control output known after reset

Second review, after the first full pass
----------------------------------------

The revised plan was read again against the requirements, the budgets and
the flow as built, after the first routed database. Five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R13
     - The south row ended at 0.85 of the A0 width less 5 um (``scan_out[15]`` at 344.9 um). A B0 of 381.5 um has its
       eastern tenth from 343.35 um, and a narrower B0 starts it further west.
     - high
     - The row ends at or below 300 um (``SOUTH_PIN_END_UM``), which clears the eastern tenth of any B0 wider than
       334 um. A0 takes it before its final route, since B0 keeps these pins.
     - floorplan check (``make check``), which holds the row against both outlines, and its self-test with a pin
       moved to 344 um (``make check-selftest``)
   * - R14
     - Refitting B0 incrementally moves the tile stack 30 um west onto the ``capture1`` registers and part of their
       clock tree, and shifts the transpose row, so about 12% of the cells are placed again anyway.
     - medium
     - B0 is a full placement and route of the frozen netlist in its own outline.
     - B0 sign-off run and the hold figures of its clock-tree stage. B0 was placed in full from A0's netlist
       (place-b0-1, floorplan and scan check 20 of 20); its first tree was discarded (cts-b0-1). Its third tree
       (cts-b0-3) took 135 hold buffers in its repair and read hold +8.5 ps on the flow's global route after the
       two repair passes, and routed with no violation (drt-b0-3). Its full sign-off run so-b0-3 misses setup
       (-77.8 ps), hold (-34.3 ps), slew and the port skew of one register, and passes the other 26 checks,
       frozen, routing, drc and lvs among them (``runs/route-b0.rst``)
   * - R15
     - A clean rebuild of A0 and B0 with both sign-off runs takes longer than one working session, and a route cut by
       the end of a session is lost.
     - high
     - Every stage writes its database and ``make signoff`` restarts from it. Detailed routing starts early in a
       session, and a route that cannot end in one session saves its database after a set number of iterations.
     - release rebuild, recorded with the time of each stage (not run yet). A resumed route of A0 stopped with
       DRT-1231 (drt-a0-14), so a route is not split across sessions. The whole schedule from a cached global
       route took 1 hour 41 minutes on 14 threads and ended with 4 violations (drt-a0-14b), and the rebuild with
       the tile column went from floorplan to the repaired global route in 1 hour 23 minutes and routed to 0
       violations in 2 hours 5 minutes (drt-a0-16), so a route fits in one session. The finding stays open until
       the timed release rebuild
   * - R16
     - The locked goals held the four-lane figures (256, 540 and 796 cycles) and the size the first estimate, so no
       two-lane build could pass.
     - high
     - The limits now hold the two-lane figures (512, 1,080 and 1,592 cycles) and the size of the trial synthesis
       (300,000 cells). No function was cut and no logic was added.
     - goals and size checks of every full sign-off run, bench ``workload``
   * - R17
     - The flow's timing repair clones gates and swaps pins (cts-a0-7: 3 clones, 5 swaps). In B0 that changes the frozen
       netlist beyond sizing and buffering, and the frozen logic check accepts both.
     - low
     - B0's repair runs with gate cloning and pin swapping off, and the pin comparison of A0 and B0 lists every cloned
       cell and re-wired pin.
     - B0 frozen check (``signoff run signoff/tq_b0.toml --only frozen``: ports, logic and pin order pass on
       drt-b0-2 against drt-a0-16, and in the full run so-b0-5) and the pin comparison (``make pins``: 15 of 15,
       no B0 cell beyond buffers, inverters and resized A0 cells, 702,721 cell pins on the same logical nets),
       ``runs/route-b0.rst``. A0's post-route repairs, which may swap pins, later exchanged the inputs of three
       cells whose functions are symmetric in them. The comparison lists them as such and passes 15 of 15 on
       eco-a0-22 and eco-b0-5, and any other exchange still fails (``make pins-selftest``)

Gaps settled in the specification
---------------------------------

The review also found four points that the plan left open. They are now
settled in the interface specification and the plan.

* An all-zero block sends beat 0 alone, with the empty bit set in its trailer.
* The scan of a 4x4 or 8x8 block is chosen by bits 7:6 of the block header.
* Each block captures its quantizer set when its header is accepted.
* A block smaller than 32x32 takes one quadrant of the transpose banks, and
  per-word presence bits order every block behind the one before, whatever
  the sizes.
