Cardona-TQ integration
======================

``tq_top`` is one flat block on ASAP7 with a single clock, ``clk``, at
1.0 GHz in mode ``func`` and 100 MHz in mode ``shift``. It contains about
300,000 standard cells and twelve SRAM macros (eight fakeram7_64x256 and four
fakeregfile_128x64). The block is delivered in two outlines of the same
height, A0 and B0, with the same logic and the same pins on the north, south
and west edges. The ports and their protocols are specified in the interface
document.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - Die
     - 411.84 x 257.4 um (1.6:1), 106,007 um²
     - 373.464 x 257.4 um, 96,130 um²
   * - Core margin
     - 1.08 um
     - 1.08 um
   * - Utilization
     - 50% (48.8% on the final database of drt-a0-16)
     - 55% (55.4% on the final database of drt-b0-2)
   * - Flow variant
     - ``a0``
     - ``b0``

The height of 257.4 um gives A0 50% utilization on the routed cell area of
43,494 um², where utilization is the cell area over the core less the macros
and the keep-out. B0 is narrowed at its east edge to a die area of at most
98,200 um², so its width is at most 98,200 / 257.4 = 381.5 um.

B0 is placed and routed again from the netlist of A0's final database. That
netlist is frozen apart from sizing and buffering, so the ports, the logic
and the pin order of B0 are those of A0. Its north, south and west pins are
placed where A0 has them, and its east pins move with the new east
edge in the same order and at the same pitch. ``make b0-outline`` sizes B0
for 55% on A0's final cell area: the width of 373.464 um takes a strip of
38.4 um (9.3% of A0's width) off A0's east edge, more than the 5% first
expected, because the macros and the keep-out do not shrink.

Differences between A0 and B0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - East edge and east pins
     - x = 411.84 um
     - x = 373.464 um, the same pins in the same order, pitch and rows (y)
   * - North, south and west pins, keep-out, supplies
     - as listed below
     - the same positions, layers and shapes
   * - Macros
     - CCP stack at the northwest, transpose banks in the middle, tile column at the southeast
     - the same arrangement, with the tile column and the transpose banks moved west with the east edge
   * - Netlist
     - synthesized and scan-stitched
     - A0's final netlist with its own clock tree, repair and hold buffers; registers and scan chains keep A0's
       names and order (checked by the sign-off command's frozen check and ``make pins``)
   * - Names in the views
     - hierarchical (``u_row/_07462_`` in module ``u_row``)
     - flat: the netlist writes each of A0's paths as one escaped identifier (``\u_row/_07462_``), and the SPEF
       escapes the slash (``u_row\/_07462_``)

Pins
----

Signal pins are placed on the M4 and M5 track grids (0.048 um pitch, 0.012 um
offset). The north edge has no pins. The positions below are pin centres,
from the settings of the current floorplan (``flow/pins.tcl``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Count
     - Pitch
     - Span
   * - West
     - M4
     - ``res_valid``, ``res_ready``, ``res_first``, ``res_header[0:15]``, ``res_data[0:67]``, south to north
     - 87
     - 2.112 um
     - y = 69.372 to 251.004 um
   * - East (A0; B0 at its own east edge)
     - M4
     - ``rec_valid``, ``rec_ready``, ``rec_data[0:67]``, ``lvl_valid``, ``lvl_ready``, ``lvl_kind[0:1]``,
       ``lvl_data[0:95]``, ``lvl_trailer[0:15]``, north to south
     - 186
     - 0.768 um
     - y = 199.74 down to 57.66 um, centred on the edge
   * - South
     - M5
     - ``scan_in[0:15]``, ``rst_n``, ``test_mode``, ``scan_en``, ``clk``, ``scan_out[0:15]``, west to east
     - 36
     - 6.576 um
     - x = 69.372 to 299.532 um

The west row starts 5 um above the keep-out and ends 5 um below the north
edge. The south row starts 5 um east of the keep-out. Its end is held at
300 um (``SOUTH_PIN_END_UM``) because no south pin may lie in the eastern
tenth of either outline, and B0 keeps the south pins where A0 has them. The
eastern tenth starts at 370.66 um in A0 and at 343.35 um in the widest B0,
and 300 um clears it in every B0 wider than 334 um.

The clock pin ``clk`` is the twentieth pin of the south row, at
x = 194.316 um on M5.

Keep-out
--------

The southwest corner holds a square keep-out, a quarter of the die height on
a side (64.35 x 64.35 um). It contains no cells and no pins, and routing on
M1 to M7 is blocked there. Only the block's M8 and M9 supply straps cross
it.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, and its M9 straps are
the supply pins, which your grid must connect to.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Offset
     - Use
   * - M9
     - vertical
     - 1.6 um
     - 10.0 um
     - 4.0 um
     - VDD and VSS straps 1.6 um apart, the block's supply pins
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - 2.4 um
     - VDD and VSS straps 3.8 um apart, no signals
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - 1.2 um
     - VDD and VSS straps 4.856 um apart, feeding M8 from M6
   * - M5, M6
     - vertical, horizontal
     - 0.12, 0.288 um
     - 5.4 um
     - 0.3, 0.513 um
     - straps over logic and macros
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - 0
     - standard-cell rails

The block routes no signal above M7. The static IR drop of the block must
stay within 2% of the supply on each rail, which is 14 mV at the typical
corner's 0.7 V. On the current A0 database it is 1.91% on VDD (13.4 mV, at
the transpose banks) and 1.44% on VSS (run so-a0-16). That figure assumes the following macro
powers, 32 mW in all. If your activity gives the macros more, the drop inside
the block must be checked again.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Power each
   * - fakeram7_64x256
     - 8
     - 3 mW
   * - fakeregfile_128x64
     - 4
     - 2 mW

Timing
------

Both modes use the clock ``clk`` with 30 ps of setup and 8 ps of hold
uncertainty, 5% on-chip variation on cells and nets and 10% on the macros,
whose views are typical only. Setup is timed at SS, hold at SS and FF. In
``func`` the inputs ``scan_en`` and ``test_mode`` are held at 0, and in
``shift`` both are held at 1.

Every input but ``lvl_ready`` is registered at the pin, and ``lvl_ready``
drives the load enable of the output registers. Every output leaves from a
flop. The budget of each port is the time that your side may use, counted from the
mean clock arrival at the block's registers, so the block keeps the rest of
the period less the uncertainty. The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - ``func`` (1.0 ns)
     - ``shift`` (10 ns)
   * - Residual
     - ``res_valid``, ``res_first``, ``res_header``, ``res_data`` in, ``res_ready`` out
     - 400 ps
     - 4.0 ns
   * - Reconstructed luma
     - ``rec_valid``, ``rec_data`` in, ``rec_ready`` out
     - 500 ps
     - 5.0 ns
   * - Levels
     - ``lvl_valid``, ``lvl_kind``, ``lvl_data``, ``lvl_trailer`` out, ``lvl_ready`` in
     - 500 ps
     - 5.0 ns
   * - Scan
     - ``scan_in`` in, ``scan_out`` out
     - 400 ps
     - 4.0 ns

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output is loaded
with 5 fF in the block's constraints. ``rst_n`` is asserted asynchronously.
The path from its pin to the two flops of the reset synchronizer is bounded
to 800 ps at every corner, and the pin has no hold check.

The clock reaches the registers through the block's own tree, and the
Liberty models include its insertion delay in every arc. In the models of
A0 written from the final database of drt-a0-16 (``make views``), the clock
pin's insertion delay to the registers spans 452 to 615 ps at SS and 283 to
392 ps at FF (rising edge, derates included), and the port budgets count
from the mean arrival, which the sign-off run so-a0-16 put at 538 ps at SS.
B0 builds its own tree: in its models written from the final database of
drt-b0-3 the insertion delay spans 356 to 645 ps at SS and 231 to 422 ps at
FF (rising edge), wider than A0's. Which sink sets B0's earliest figure was
not traced; the tree nets that B0's tile RAM clock pins take arrive at
about 349 ps at SS on placement parasitics (cts-b0-3).

Views
-----

``make views`` writes the views of every outline named in
``VIEWS_VARIANTS`` (default ``a0 b0``) into ``build/views/<variant>/``, for
example ``make views VIEWS_VARIANTS=a0``. These files are never committed.
An outline takes about ten minutes on four threads.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``tq_top.gds``
     - Layout
     - copied from the final GDS
   * - ``tq_top.lef``
     - Abstract with the die as its size, the signal and supply pins, and obstructions on every occupied layer
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``tq_top.v``
     - Netlist without fill, tap and other physical-only cells
     - ``write_verilog``
   * - ``tq_top_ss.lib``, ``tq_top_ff.lib``
     - Timing model of mode ``func`` at SS and at FF
     - ``write_timing_model``
   * - ``tq_top_ss.spef``, ``tq_top_ff.spef``
     - Parasitics of the routed wires
     - ``extract_parasitics`` with the platform's rules
   * - ``tq_top_func.sdc``, ``tq_top_shift.sdc``
     - Constraints of each mode, as sign-off reads them
     - derived from ``constraints/func.sdc`` and ``constraints/shift.sdc``

Each view is written from the outline's own final database and GDS.

.. list-table::
   :header-rows: 1

   * - Outline
     - Database
     - State
   * - A0
     - ``build/flow/results/asap7/tq/a0/6_final.odb`` and ``6_final.gds``
     - drt-a0-16 (layout of commit bb881d5); views written at commit 75d6dff's script in 11 minutes
   * - B0
     - ``build/flow/results/asap7/tq/b0/6_final.odb`` and ``6_final.gds``
     - drt-b0-3 (layout of commit 75d6dff); views written in 12 minutes with the names escaped for timing, and
       ``scripts/spef_log_check.sh`` passed on both sessions' logs. The views written earlier from drt-b0-2
       read incomplete parasitics (``runs/route-b0.rst``) and were replaced

``make views`` fails for an outline that has no final database and names
it.

Each Liberty model is written in an OpenROAD session with only that corner's
libraries loaded. With both corners loaded, the fast model would get the slow
clock-to-output, which hides hold violations at the top. The session reads
the ``func`` constraints without ``set_driving_cell``, because
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc, and it sets the source latency to zero. The shipped SDC keeps
the driving cells. The SS model carries the conditions of the slow libraries
(0.63 V, 100 °C) and the FF model those of the fast ones (0.77 V, 0 °C).

The models describe mode ``func`` alone. To time scan shift at the top, use
the netlist, the SPEF and ``tq_top_shift.sdc``.

For B0, whose database is flat, the session escapes the slashes of A0's
paths in the names while it extracts and times the wires, and gives them
back before it writes the netlist; ``scripts/spef_log_check.sh`` fails the
target if timing found any name of the SPEF missing.

ASAP7 has one set of extraction rules, so the two SPEF files have the same
content. One is written for each corner so that you can read them by corner
name.

The mode SDC is the mode's constraints file with ``constraints/tq.sdc``
inlined and ``::clock_tree_built`` set to 1. It sources
``/opt/signoff/sdc.tcl``, which places each port delay against the register
nearest the mean clock arrival. Read it after the netlist and the SPEF, so
that the arrivals are those of the routed tree.
