Cardona-TQ plan
===============

Cardona-TQ is the residual path of the encoder. It takes 17-bit residuals of
4:4:4 16-bit video, predicts chroma from the reconstructed luma residual (CCP),
transforms, quantizes with an RDOQ trellis and returns levels. It is one flat
block, ``tq_top``, on ASAP7 at 1.0 GHz, with one clock and twelve SRAM macros.
The ports, packet formats, registers and arithmetic are specified in the
interface document. This plan describes how the block meets them.

Data flow
---------

``LANES`` is a parameter of ``tq_top`` (2 or 4). A 32x32 component block takes
1024 / LANES cycles at the ports. Ingress, the weight search, the quantizer,
the trellis and egress move LANES samples a cycle. The CCP apply read, the row
stage, the transpose and the column stage move ``W = 2 * LANES``, because once
in each transform unit they carry two blocks in one block time.

The block is built with ``LANES = 2``, the default of ``tq_top``. The trial
synthesis gave 558,649 cells at four lanes and 351,769 at two, so two lanes
came nearer the estimate of 50,000 instances. A 32x32 block then takes 512
cycles, the luma latency limit is 1,080 cycles and the chroma limit 1,592.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``tq_ingress``
     - Registers the residual port, decodes headers, pads truncated blocks, drops malformed packets, writes quantizer
       settings and turns table writes and all reads into tokens
   * - Configuration
     - ``tq_config``
     - Quantizer settings and CABAC rate tables
   * - CCP
     - ``tq_ccp``
     - Stores rY and the block FIFO, scores the nine weights by SAD, applies the chosen weight
   * - Row stage
     - ``tq_xform_row``
     - First 1-D transform, two rows at a time
   * - Transpose
     - ``tq_transpose``
     - One 32x32 block of first-stage results in four two-port banks, transposed in place
   * - Column stage
     - ``tq_xform_col``
     - Second 1-D transform, column pairs from 31 down to 0
   * - Coefficient tiles
     - ``tq_coef_tiles``
     - A pool of 128 coefficient-group slots, written in column order and read in reverse scan
   * - Quantizer and trellis
     - ``tq_rdoq``
     - Quantizes, chooses each level among its candidates, settles the last position, applies table tokens between blocks
   * - Egress
     - ``tq_egress``
     - Packs levels four to a beat, drops leading zero beats, sends the trailer and read responses

Wrappers hold every cell that is not plain logic: ``tq_sram_64x256``,
``tq_rf_128x64``, ``tq_clock_gate`` and ``tq_reset_sync``.

Every block, luma included, passes through the block FIFO in the CCP buffer.
A luma block or a chroma block with CCP off is read out as soon as its words
are written. A chroma block with CCP on is scored against rY as it arrives,
and its read starts once the last beat has been scored and the weight chosen.
Because the FIFO is read at twice the rate at which it is written, a block
that waited behind an apply read catches up with its own input before its
last beat.

Each block carries a descriptor down the pipeline: component, size,
transform, scan, CCP state and weight, quantizer setting captured at ingress,
the truncated flag and a sequence number. Table writes and reads become
tokens that carry the number of blocks accepted before them. The trellis
applies a token once exactly that many blocks have passed it, so a token acts
between the same two blocks at the output as at the input.

Schedule
--------

The residual generator sends luma ahead of chroma: Y0, Y1, Cb0, Cr0, Y2, Cb1,
Cr1 and so on. The table gives one transform unit at four lanes, in cycles
from the start of the block time in which Cr0 arrives (block time 256).

.. list-table::
   :header-rows: 1

   * - Cycles
     - Input
     - FIFO read and row stage
     - Column stage
     - Trellis and egress
   * - 0 to 256
     - Cr0, scored against rY0
     - Cb0 applied (0 to 128), then idle
     - Cb0
     - earlier blocks
   * - 256 to 512
     - Y2, written behind the Cr0 read
     - Cr0 applied (256 to 384), Y2 (384 to 512)
     - Cr0, then Y2
     - Cb0, then Cr0
   * - 512 to 768
     - Cb1, scored against rY1
     - idle
     - Y2
     - Cr0, then Y2

The trellis takes one block per block time at LANES coefficients a cycle, and
in steady state it is never idle, so every block leaves about the same time
after its last residual. For Cr0 that is 128 cycles of apply read, about 8
cycles for the last row pair, 16 cycles until the first coefficient groups of
column pairs 15 and 14 are complete, about 30 cycles of pipeline, and 256
cycles of levels: about 440 cycles. Luma blocks queue behind the chroma blocks
at the trellis and leave about the same time after their last residual. The
limits are 540 cycles for luma and 796 for chroma at four lanes, which leaves
about 100 cycles for pipeline stages added in timing closure.

Full rate needs each transform unit's rY ahead of its chroma. Cb1 starts three
block times after the last residual of Y1, so the reconstruction block has
about 330 cycles from Y1's last level to its first rY beat. The first
transform unit after a reset has only one block time, so Cb0 waits for rY0
once.

The block takes at most two luma blocks ahead of the Cr block of the oldest
open transform unit, and holds a third at ``res_ready``. rY of a luma block is
written only behind the apply read of the previous unit's Cr block, and a
reconstruction block that holds one rY block keeps the next luma block's
levels waiting until then. With two luma blocks ahead, that next luma block is
taken only after that Cr block, so nothing that the stream sends before it
lies between the waiting levels and the apply read that frees them: not the
configuration packets, of which a stream may send any number, nor the Cb block
of a later transform unit with CCP off. The schedule above sends two luma
blocks ahead, so the limit costs no rate.

Numbers
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Residual sample
     - 17 bits at the port, 18 bits after the CCP apply
   * - First-stage result
     - 24 bits, one 32-bit slot each in the transpose
   * - Coefficient
     - 32 bits (the column stage saturates to 32 bits; real values need 26)
   * - Level
     - 23 bits, carried in 24-bit fields
   * - Rate estimate
     - 10 bits per table entry, 13 bits for a candidate, in 1/32 bit
   * - Cost
     - 25 bits for a candidate, 40 bits signed for the settle sums
   * - Block time
     - 1024 / LANES cycles for a 32x32 component block
   * - Luma latency
     - at most 540 cycles at four lanes, scaled with the block time
   * - Chroma latency
     - luma latency plus one block time

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Organization
   * - CCP buffer
     - ``u_ccp_ram0`` to ``u_ccp_ram3`` (fakeram7_64x256)
     - A word holds two beats (8 samples of 17 bits). Macros 0 and 1 hold one rY block (128 words, word ``w`` in macro
       ``w % 2``), macros 2 and 3 the circular block FIFO of 128 words
   * - Transpose
     - ``u_tp_rf0`` to ``u_tp_rf3`` (fakeregfile_128x64)
     - A word holds two results. 32 word rows by 16 word columns, skewed over the banks
   * - Coefficient tiles
     - ``u_tile_ram0`` to ``u_tile_ram3`` (fakeram7_64x256)
     - 128 coefficient-group slots of two words (2 columns by 4 rows of 32-bit coefficients)

The FIFO region takes half a word a cycle of writes and one word a cycle of
reads at four lanes. The rY region takes half a word a cycle of rY writes,
half a word of SAD reads and one word of apply reads at most, and never all
three at once: the next rY is written only behind the Cr apply read, and SAD
reads happen while chroma arrives. Words alternate between the two macros of
a region, so one access of each stream fits in every two cycles.

The transpose word at row ``g_r`` and word column ``g_j`` lies in bank
``(g_j + G[g_r % 4]) % 4`` with ``G = (0, 2, 1, 3)``, at address
``4 * g_r + g_j / 4``. A row-stage write (two rows, LANES columns) and a
column-stage read (two columns, LANES rows) then touch four different banks.
32x32 blocks alternate between two layouts. In layout R, result (row ``i``,
column ``c``) sits in word (``31 - i``, ``c / 2``). In layout C it sits in word
(``c``, ``15 - i / 2``). The column stage reads an R block in exactly the order
in which the row stage writes the next block, a C block, and the other way
round, so one block is written into the words that the previous one has just
freed and the two overlap without a stall. Blocks below 32x32 rotate among
the four quadrants. A presence bit for every word orders any mix of sizes.

Read data leaves a macro about 220 ps after the clock and is registered at
once. The Liberty views of both macros are typical only, so every timing
figure that involves them is an estimate, and sign-off derates them by 10%.

Floorplan
---------

The outline is a 1.6:1 rectangle with east and west as the short edges. The
southwest corner holds a square keep-out, a quarter of the height on a side,
with a hard placement blockage, routing blockages on M1 to M7 and no pins.
Utilization is the standard-cell area (taps, buffers and clock tree included,
fill and decap excluded) over the core area less the macros and the keep-out.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Eight 64x256 macros, 33.25 x 46.8 um each
     - 12,449 um²
   * - Four 128x64 macros, 8.36 x 33.6 um each
     - 1,124 um²
   * - Keep-out at 257.4 um height (64.35 x 64.35 um, 63.27 x 63.27 um inside the core)
     - 4,003 um²
   * - Core of the 411.84 x 257.4 um A0 outline (1.08 um margin)
     - 104,567 um²
   * - Free area (core less macros and keep-out)
     - 86,991 um²
   * - Cells at 50% utilization
     - 43,495 um²

The A0 outline was first set at 432 x 270 um from the trial synthesis at two
lanes, whose placed cells took 48,928 um² (50.4%, run place-a0-3). Folding
the transform lanes again cut the cell area, to 40,505 um² in the CI
placement at commit e8ee34d (41.7% of that outline) and 44,880 um² after
timing-driven global placement (run place-a0-4). The outline was therefore
reduced to 409.6 x 256 um, where these figures give 47% and 52%. The first
full pass routed 43,494 um² of cells there (50.6%, run drt-a0-10), and the
outline was fixed at 411.84 x 257.4 um, which gives 50%. B0 keeps the height, loses
about 5% of the width at the east edge and lands near 55%.

B0's width follows from A0's final cell area (``make b0-outline``,
``scripts/b0_outline.py``). On the final database of run drt-a0-16 it read
42,452 um² of cells, 48.8% of A0's 86,991 um² of free area. At 55% the same
cells need 77,186 um² free. The height, the macros and the keep-out do not
change, so the width comes to 373.421 um, rounded up to a whole site at
373.464 um: a die of 96,130 um² against the limit of 98,200 um², with 77,196
um² free (54.99%). The strip taken off the east edge is 38.4 um, 9.3% of A0's
width, more than the requirements' 'about 5%', since the macros and the
keep-out take the same area in both outlines; the 55% target governs. The
width follows the cell area of whichever database is A0's final one, so a
post-route ECO of A0 that changes its cells moves B0's width a little, and
``make signoff`` runs ``make b0-outline`` again before it builds B0.

The four CCP macros form a 2x2 stack, 66.5 x 93.6 um, with its two columns
back to back. The east column is mirrored, so the west column's pins face
west and the east column's pins face east. The CCP stack stands against the
north edge about 30 um from the west edge, the transpose banks in a row in
the middle about 10 um apart, and the four tile macros in one column, 33.25 x
187.3 um, against the south edge about 30 um from the east edge, with every
pin facing west. The row stage lies between the CCP stack and the transpose
banks, the column stage east of them, the trellis north and west of the tile
column and egress east of it. The rows of each column stand one M4 pitch
(0.048 um) apart, because the lowest read-data pin of a 64x256 macro lies
0.048 um above its lower edge and needs 0.072 um to the obstruction of the
macro below (run drt-a0-14b).

The tiles were first a 2x2 stack like the CCP macros. Every unit that reads
or writes the tiles lies west of them, so the east column's 512 read-data
and 512 write-data nets had to cross the stack, where M6 is the only
horizontal layer above the macros' obstructions. Global routing then kept 40
gcells over after 30 extra iterations (run grt-repair-a0-15). In one column
no tile net crosses a macro.

Residual pins are on the west edge above the keep-out, on M4. Reconstructed
luma and level pins are on the east edge, on M4, in a fixed order and pitch
that B0 keeps. Clock, reset and scan pins are on the south edge, on M5,
from 5 um east of the keep-out to 300 um. B0 keeps them where they are, and
at most 381.5 um wide, its eastern tenth starts at 343.35 um. The bound of
300 um holds for any B0 wider than 334 um, which leaves room for a smaller
final cell area.

The read data of each pair of tile RAMs goes straight into 512 capture
registers behind a clock gate of that pair. After global placement
``flow/capture_strip.tcl`` moves each group, its gate included, into a strip
beside its two RAMs, as high as they are and sized for 40% density (5.4 um
wide), and detailed placement legalizes it there. The strips lie west of the
tile column, where the capture mux and the trellis are, so each gated tree
stays beside its RAMs. Each tile RAM takes its
clock, through a buffer beside its clock pin, from the net of the ungated
tree whose arrival lies closest to the earliest clock of its write-data
registers, so that its write inputs need little hold repair while its read
data still has most of a cycle to the capture registers.

Clocks, reset and test
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock
     - ``clk``, SDC name ``clk`` in both modes
   * - Mode ``func``
     - 1.0 ns, ``scan_en`` = 0, ``test_mode`` = 0
   * - Mode ``shift``
     - 10 ns, ``scan_en`` = 1, ``test_mode`` = 1
   * - Uncertainty
     - 30 ps setup, 8 ps hold
   * - Corners
     - setup at SS, hold at SS and FF, 5% OCV on cells and nets, 10% on the macros

``tq_reset_sync`` releases ``rst_n`` after two flops and is bypassed when
``test_mode`` is 1. A reset pipe of four flops feeds each unit, and every
other flop has a synchronous reset. The port registers ``res_ready``,
``rec_ready`` and ``lvl_valid`` are cleared from the last two pipe stages, one
edge ahead of their unit and released with it, so that no port takes a
transfer at the unit's first edge in reset. Each unit ORs its piped reset into the
enable of every clock gate it owns, so every flop sees clock edges during
reset. The minimum reset length of 16 cycles covers the two synchronizer
stages, the four pipe stages and ten cycles of reset in every unit, which is
more than the deepest control pipeline needs to clear.

Clock gates are instantiated through ``tq_clock_gate``, one for the wide
registers of each unit that can idle and one for each group of configuration
registers, with ``scan_en`` as test enable. Every flop but the two in
``tq_reset_sync`` becomes a scan flop at the floorplan. After a first,
rough global placement ``flow/scan_stitch.tcl`` cuts the core into 16
columns of equal flop count and stitches one chain in each, north in its
west half and back south in its east half, so both ends lie near the south
scan pins. The chains differ by one flop at most and invert, since the scan
flop has only QN. After the clock tree ``flow/scan_order.tcl`` orders each
chain again with the same flops and ports: by clock gate, the gate whose
registers are clocked latest first, then by leaf net of the tree, then by
nearest neighbour. A step between gates then goes to an earlier clock, and
most steps stay within one leaf, so shift paths need few hold buffers. The
later buffering and hold repair see the final chains. ``make scan-sim`` shifts a pseudo-random burst through every chain
of the placed netlist in Icarus at 10 ns and checks it at each
``scan_out``, true or inverted as the chain length predicts.

Port budgets count from the mean clock arrival at the registers: 400 ps for
the residual port, 500 ps for reconstructed luma and for levels, each ready
with its interface's budget. Every input but ``lvl_ready`` is registered at
the pin, and ``lvl_ready`` drives the load enable of the output registers.
Every output leaves from a flop, so each port path holds one flop and its
wire, apart from that load enable.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5, M6
     - Straps over logic and macros
   * - M7
     - Signals, and straps at 10.8 um that feed M8 from M6
   * - M8, M9
     - Top straps at 10.8 um (M8) and 10 um (M9), M9 as the block's supply pins

The static IR drop must stay within 2% of the supply on each rail, 14 mV at
the typical corner's 0.7 V. The macros alone draw 32 mW (3 mW for each 64x256
and 2 mW for each 128x64 macro).

Implementation flow
-------------------

The flow is OpenROAD-flow-scripts with the project's hooks in ``flow/``. Each
stage writes its database under ``build/flow/results/asap7/tq/a0`` and the
next one starts from it, so a rebuild that is cut off restarts at the stage
that did not finish. The times below are those of the rebuild a0-13 on 8
threads (14 for routing) and, where it has not run yet, of the first full
pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Time
   * - Synthesis, memories mapped first
     - ``make synth``
     - 10 min (syn2)
   * - Floorplan, macros, taps, grid
     - ``make floorplan``
     - 2 min
   * - Placement, scan stitching, capture strips
     - ``make place``
     - 24 min (place-a0-13)
   * - Clock tree, tile RAM clocks, scan order, repair
     - ``make cts``
     - 23 min (cts-a0-13)
   * - Repair on global-route parasitics
     - ``make grt-repair`` (part of ``make cts``)
     - 40 min (grt-repair-a0-14)
   * - Global routing
     - ``make route``
     - 24 min (grt-a0-14, 14 threads)
   * - Detailed routing, first iteration
     - ``make route`` or ``make route-start``
     - 29 min (drt-a0-14, 14 threads)
   * - Repair on extracted parasitics
     - ``make eco``
     - not run to the end
   * - Fill, final report, GDS
     - ``make finish``
     - 18 min (drt-a0-10)
   * - Sign-off run
     - ``make signoff``
     - 2 h 20 min (drt-a0-10)

Detailed routing needs about 66 GB, so a 48 GB machine routes with swap
(``make swap``). Its later iterations have not been timed at full size. A
route that does not fit in one working session is split: ``make
route-start`` routes the global-route database up to a set iteration and
saves it, and each ``make route-resume`` is meant to continue from the saved
wires and their open violations. A resumed router starts its schedule again
at iteration 0, and its first three iterations leave the wires as they are.
On A0 the resumed router stopped with DRT-1231, because the saved wires left
some pins without an access point (run drt-a0-14), so until that is solved
a route of A0 must run its whole schedule in one session.

Verification
------------

The reference model in ``model/tq_model.py`` implements the interface
specification bit for bit and writes the test inputs and expected outputs in
``tests/cases``. The top-level testbench ``tb/tq_tb.sv`` compares every output
beat with the model. Its runs are listed in ``design.json`` and each review
finding names its run in the design review table.

The mutant check draws 30 mutants over all modules and 20 in control logic.
At two lanes and commit 071d8b7 the bench catches 29 and 20 of them. The
draw on the mended RTL of commit 8b24c17 left two survivors among the 30:
the transpose write clock below, and one bit of the rY word that the weight
search reads stuck at 0, which the single-bit weight blocks of the
``rules`` run now catch. On the RTL with the limit of two luma blocks ahead
the bench catches 29 of 30 and 20 of 20, and the survivor is again the
transpose write clock. The table lists the survivors that no test shows. They were studied
by reading the RTL and by directed runs, not by a formal proof:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - Transpose bank 3, write clock inverted
     - Enable, address and data come from flops, so the write moves half a cycle earlier with the same values. The
       presence bits keep a read and a write of one word a full cycle apart, so no read can see the difference
   * - CCP, ``unit_known`` stuck at 1
     - It shows only for a Cb or Cr block with CCP on that arrives before its luma block, which the specification
       leaves outside its scope. The design then uses weight 0, and the mutant waits for rY forever. Stating that
       outcome in the specification and the model would let a test catch it

A four-state simulation in Icarus (``tb/reset_x_tb.v``, ``make reset-sim``)
starts every flop and macro word unknown, drives the data inputs unknown,
holds ``rst_n`` low for the minimum of 16 cycles and then checks that the
ready and valid outputs are low during reset and that no control output is
unknown for 400 cycles after it. It runs on the RTL only, where an unknown
condition in an ``if`` takes the else branch, so a gate-level run would be a
stronger check. The receiver stays ready throughout, so unknown states that
only back-pressure would reach are not exercised.

RTL freeze
----------

The RTL was frozen at its content of commit 28bddf0, and changed once after
the freeze, at commit 8b24c17, to mend four defects (``runs/mends.rst``) in a
new run of the flow from synthesis. At freeze the seven runs
of the testbench cover 99.88% of the lines and 99.06% of the branches
(``signoff run --only coverage``, no exclusions), and CI checks coverage from
then on. The frozen RTL synthesizes to 272,060 cells without buffers
and ties. The first estimate of 50,000 instances was corrected to the
two-lane trial synthesis, and the specification now plans 300,000 cells
(``runs/synth-lanes.rst``). Any other change to the RTL is made as an ECO on the
frozen design, with its patch in ``eco/``.
