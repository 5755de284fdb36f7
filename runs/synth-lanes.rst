Trial synthesis and the lane count
==================================

The full RTL was synthesized twice with the project's flow settings
(``flow/config.mk``: slang front end, ``SYNTH_ARGS = -noabc``, empty adder
map, LVT, RVT and SLVT, the stock Kogge-Stone carry map and ABC's speed
script), once with ``LANES = 4`` and once with ``LANES = 2``. Both runs map
each module with its own ABC call (``SYNTH_HIERARCHICAL = 1``). Flat runs at
both lane counts were stopped after about 15 minutes in ABC on the top
module, without a count.

The RTL was that of commit ``d79d85f``, with the lane count given to the flow
as ``VERILOG_TOP_PARAMS``. Counts are from ``synth_stat.txt`` and include the
ABC buffers and the twelve macros.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Area (um², macros included)
     - Flip-flops
     - BUFx2 from ABC
     - Synthesis time
   * - 4
     - 558,649
     - 81,915
     - 45,104
     - 36,931
     - 49 min
   * - 2
     - 351,769
     - 56,714
     - 34,008
     - 23,497
     - 27 min

The largest modules at two lanes are the column transform lanes (105,516
cells), the row transform lanes (80,228), the trellis (46,070) and the CCP
unit (40,901). At four lanes the column lanes take 191,399 cells and the
trellis 78,810.

Decision
--------

``LANES`` is set to 2, the nearer of the two counts to the estimate of
50,000 instances. The default of ``tq_top`` is now 2, so the testbench and
every flow run build the same design. A 32x32 component block then takes 512
cycles.

Both counts are far above the estimate and above the specification's
ceiling for synthesized cells (1.5 times 100,000). That miss is listed in
``signoff/pending``. The transform lanes use one butterfly level and a full
8-bit multiplier for every term, and the adders use the Kogge-Stone map.
A third run at two lanes replaced the Kogge-Stone carry map with Yosys's
Booth multipliers and its own carry network (``SYNTH_OPERATIONS_ARGS =
-booth``). It gave 366,511 cells (57,200 um²) in 33 minutes, 4% more than the
stock map, so the stock map stays. The next reduction is in the RTL: a
second butterfly level in the transform lanes halves the even-column terms,
which removes a quarter of their multipliers and adder trees.

The bench at two lanes (``signoff run signoff/tq.toml --only bench`` on a
copy with the default changed) passed every run, with a block time of 512
cycles and luma and chroma latencies of 865 cycles, against the scaled limits
of 1,080 and 1,592 cycles.

Transform lanes folded again
----------------------------

The transform lanes were then rewritten. Even columns fold a second time, to
8 terms (a third time at four lanes, to 4 terms for column 0), unused slots
get a zero coefficient instead of a mask, and the coefficient tables hold
radix-4 digits, so each product is a sum of three or four shifted operands.
Results at the ports are unchanged, and the bench figures stay at 512, 865
and 865 cycles at two lanes and 256, 464 and 464 at four.

An ORFS synthesis at two lanes gave 302,253 cells (51,269 um² with the
macros, 33,002 flip-flops), against 351,769 before. The column lanes fell
from 105,516 to 82,011 cells and the row lanes from 80,228 to 56,811. That
run read the RTL before two last edits: a multiplexer that exists only at
four lanes was simplified, and a table condition was rewritten with the same
truth table. A generic Yosys count of the final files gave 227,032 cells for
``tq_top`` at two lanes (284,071 before) and 350,109 at four (487,344 before).

The path into the fold registers now passes two adders in series, three and
a multiplexer at four lanes, where it passed one. That path was already the
worst at placement (run place-a0-2), so the next placement must show whether
the folds need a register stage between them. The placements in
``place-a0.rst`` are of the RTL before this change.

The new lanes were compared with the old ones cycle by cycle in a four-state
Icarus simulation of the row and column stages alone (random blocks of every
size and transform, full-range samples, random back-pressure), with no
difference and no unknown output. Unused slots now rely on a zero
coefficient, since a Booth partial product is an AND of the digit and the
operand. Gate-level simulation, which would show whether an unknown operand
stays masked in the netlist, has not been run.

Fold path registered
--------------------

Because of that path, the transform type is now decoded when the row or
column stage loads its descriptor, and each fold has a register stage of its
own with one adder. The type only selects behind each adder (``low + high``
or ``low``, ``low - high`` or ``high``), so its fanout runs beside the carry
chain. Issued groups wait the same number of stages before the multipliers,
so a stall holds data and control together. Luma and chroma latency grow by
2 cycles at two lanes (867) and 4 at four (468), and the block time is
unchanged. A Yosys count of the column stage gave 7,868 flops at two lanes
against 6,208 before. In a rough check of the column stage alone (generic
synthesis, RVT at SS, global placement and ``repair_design``, ideal clock),
the worst path into the fold registers went from -1,268 ps to -917 ps, and
no adder is left on it. The worst is now the enable of the first-fold
registers, which fans out to every one of them. That check only compares
the two versions. The real flow has not placed this RTL yet.
