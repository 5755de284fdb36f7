A0 placement
============

Run place-a0-1
--------------

The first placement of the two-lane netlist (351,769 cells, commit
``3e1ed96`` settings with ``DIE_HEIGHT = 270``) on the 432 x 270 um outline
ran the stock global placement with timing-driven and routability-driven
modes. The floorplan removed 26,349 mapper buffers and swapped 33,411 flops
to SDFH. Timing-driven placement then added 12,074 buffers on 2,254 nets for
slew, capacitance and long wires (+11.6% area) and raised the target density
from 0.62 to 0.68.

The routability loop did not converge. Over 14 iterations the placer's
routing estimate stayed at 4.8% overflowed tiles, and each iteration inflated
the cells by only 0.04% before reverting to its snapshot::

    [INFO GPL-0040] Routability iteration: 14
    [INFO GPL-0041] Total routing overflow: 304.2452
    [INFO GPL-0042] Number of overflowed tiles: 17173 (4.80%)
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

The run was stopped after 40 minutes in global placement. The next run turns
the routability mode off (``GPL_ROUTABILITY_DRIVEN = 0``) and judges
congestion at global routing instead, where the router's own map shows where
the demand is.

Run place-a0-2
--------------

The same netlist and floorplan, placed again from the pin placement with
``GPL_ROUTABILITY_DRIVEN = 0``. Global placement took 54 minutes, most of it
in the two timing-driven rounds of repair_design, and reached an overflow of
0.1. Resizing added 40 buffers, and detailed placement was legal (0 overlaps,
0 site or row problems).

The placement gates then stopped the stage on an unconnected supply::

    [WARNING PSM-0039] Unconnected instance u_col/u_core/_117287_/VSS at location (65.826um, 67.500um).
    [ERROR PSM-0069] Check connectivity failed on VSS.
    Placed timing at ss: setup WNS -391.6 ps, TNS -643429.6 ps, hold WNS 11.9 ps
    Placed timing at ff: setup WNS 222.3 ps, TNS 0.0 ps, hold WNS -11.9 ps
    Placement gate: check_power_grid VSS: PSM-0069
    [ERROR FLW-0905] 1 placement gate failures

All 30 cells lay in the row whose lower edge is the keep-out's top edge, west
of x = 67.5 um. That row's VSS rail runs along the edge, and the M1 routing
blockage of the keep-out removed the rail over that length, so the cells
there had none. The floorplan now shortens that row as well
(``flow/floorplan.tcl``).

The worst setup paths at SS run from the column stage's block descriptor
into the butterfly registers of ``tq_xform_core``. The descriptor is decoded
into the transform type and the used-input mask, buffered out to all 64 sums
and differences (200 ps of buffer tree), and each operand is muxed before its
19-bit adder, which then takes about 800 ps::

    Startpoint: u_col/full_desc[4]$_DFFE_PP_
    Endpoint: u_col/u_core/fold_odd[193]$_SDFFCE_PP0P_
         2    1.6   32.7   60.3   60.3 v u_col/full_desc[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         4   15.7   90.0   58.7  149.7 ^ u_col/u_core/_111585_/Y (XNOR2x2_ASAP7_75t_SL)
        20   14.7   35.2   33.9  321.1 ^ u_col/u_core/place114203/Y (BUFx6f_ASAP7_75t_L)
         ...
                                1347.6   data arrival time
                                 946.2   data required time
                                -401.5   slack (VIOLATED)

Of the 300 worst endpoints, 282 are these butterfly registers in the column
stage. The others are the column stage's partial and lane sums (-326 ps) and
the CCP unit's SAD sums (``u_ccp/b_sum``, -313 ps). The total negative slack
of -643 ns shows that many more endpoints fail. The fix is in the RTL: decode
the descriptor one stage earlier into replicated registers, and form the
sums and differences from registered operands without a mux in front of the
adder. No synthesis setting was found that shortens the adders: a run with
``ABC_CLOCK_PERIOD_IN_PS = 600`` gave a netlist identical to the one at 1000
(same SHA-1), and in a test of one 19-bit add behind a mux the Kogge-Stone
map and Yosys's own carry network both took about 505 ps at SS in RVT.

The layout picture in the README is of this run's resized database
(``3_4_place_resized.odb``, before detailed placement), since the stage
stopped before it wrote the final one. The floorplan check on that database
passed 17 of 18 items; it failed the keep-out item on one cell that global
placement had left inside the keep-out before legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-a0-2
   * - Cells after placement
     - 384,282
   * - Utilization (check_floorplan)
     - 50.4% (48,928 um² in 97,144 um²)
   * - SLVT share
     - 12.5%
   * - Setup WNS at SS
     - -391.6 ps
   * - Setup TNS at SS
     - -643.4 ns
   * - Hold WNS at FF (ideal clocks)
     - -11.9 ps
   * - Global placement time
     - 54 min on 8 threads

Run place-a0-3
--------------

The same netlist (RTL of 3e1ed96, synthesized again with an identical
result) on the corrected floorplan, with commit ``94655f5`` settings. Every
placement gate passed, and the floorplan check passed all 18 items on the
legal database::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    Placed timing at ss: setup WNS -404.4 ps, TNS -625874.6 ps, hold WNS 12.4 ps
    Placed timing at ff: setup WNS 141.6 ps, TNS 0.0 ps, hold WNS -11.8 ps
    Placement gates: constraints, placement, macros and supplies clean
    check_floorplan: 18 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - place-a0-2
     - place-a0-3
   * - Cells after placement
     - 384,282
     - 385,044
   * - Utilization (check_floorplan)
     - 50.4%
     - 50.4%
   * - SLVT share
     - 12.5%
     - 12.4%
   * - Setup WNS at SS
     - -391.6 ps
     - -404.4 ps
   * - Setup TNS at SS
     - -643.4 ns
     - -625.9 ns
   * - Hold WNS at FF (ideal clocks)
     - -11.9 ps
     - -11.8 ps
   * - Placement gates
     - VSS unconnected
     - clean

The timing is that of run place-a0-2, since neither the RTL nor the placement
settings changed. The layout picture in the README is of this run. The RTL
changes that answer its worst paths (commit ``c350182``) are not placed yet.

Run place-a0-4
--------------

The RTL of ``c350182`` (each fold of the transform lanes registered, the
transform type decoded with the descriptor) on a smaller outline of 403.2 x
252 um, which the next commit widened again to 409.6 x 256 um. Synthesis gave
287,532 cells. Global placement took 49 minutes on 6 threads, and the gates
passed::

    Placed timing at ss: setup WNS -364.9 ps, TNS -500288.1 ps, hold WNS 11.9 ps
    Placed timing at ff: setup WNS 195.0 ps, TNS 0.0 ps, hold WNS -12.3 ps
    Placement gates: constraints, placement, macros and supplies clean
    PASS utilization: 50.3% (41638 um2 of cells in 82744 um2 free), limit 50 +- 5%
    PASS SLVT share: 14.1% of 307190 cells (L 84897, R 178840, SL 43453), limit 32%

The registered folds moved the worst column-stage paths from the descriptor
to the operand select of the products. One select bit (``stage0_meta[3]``)
fans out through four levels of placement buffers (about 210 ps) to some 400
mux inputs, and the 6-operand product sum and its 33-bit carry-propagate add
follow::

    Startpoint: u_col/u_core/stage0_meta[3]$_DFF_P_
    Endpoint: u_col/u_core/g_column[0].g_lane[0].g_part[0].raw2[32]$_DFF_P_
        20   35.2   44.7   43.3  138.8 v u_col/u_core/place96735/Y (BUFx10_ASAP7_75t_L)
        13   24.8   20.5   63.4  202.3 v u_col/u_core/place96723/Y (BUFx24_ASAP7_75t_L)
        17   12.2   26.2   72.6  274.9 v u_col/u_core/place96720/Y (BUFx6f_ASAP7_75t_L)
         ...
                                 -364.9   slack (VIOLATED)

Of 5,456 failing endpoints, the worst groups were the transform cores (column
-365 ps, row -276 ps), the CCP differences (-301 ps), and paths that cross
units through handshakes: ingress to CCP and back (-208 ps), ingress through
the trellis into the coefficient tiles (-253 ps). Commit ``42147f5`` answers
each: carry-save products and partial sums with the operand select moved
into the fold, a registered CCP input stage whose ready comes from a flop,
a registered token path and an input skid in the trellis, and two stages for
the SAD sum.

A setup repair (``repair_timing -setup``) on the place-a0-3 database was
tried as a way to judge the RTL after sizing. In 20 minutes it moved the
worst slack from -404 to -318 ps while all 5,352 failing endpoints still
failed, so repair at this stage cannot replace the RTL changes, and the
placed figures here are before any setup repair.

Run place-a0-5
--------------

The RTL of ``42147f5``, which pipelines every path group that failed in
place-a0-3 and place-a0-4, on the 409.6 x 256 um outline of ``33d8ae0``.
Synthesis gave 296,452 cells (20.5 minutes), global placement took 44
minutes on 8 threads, and the gates and the floorplan check passed::

    Placed timing at ss: setup WNS -139.6 ps, TNS -4817.3 ps, hold WNS 13.5 ps
    Placed timing at ff: setup WNS 251.5 ps, TNS 0.0 ps, hold WNS -11.8 ps
    Placement gates: constraints, placement, macros and supplies clean
    PASS utilization: 47.3% (40587 um2 of cells in 85874 um2 free), limit 50 +- 5%
    PASS SLVT share: 22.2% of 290400 cells (L 65798, R 160194, SL 64408), limit 32%
    check_floorplan: 18 passed, 0 failed

The failing endpoints fell from 5,456 to 182, and the total negative slack
from -500 ns to -4.8 ns. Nearly all that remain are in the level queue of
the egress unit (``u_egress.u_queue``). Its read pointer drives the read mux
of the queue through an inverter with a fanout of 75, and egress decides the
next pop from the data read, so read pointer, read mux, an OR reduction in
egress and the pointer increment form one path::

    Startpoint: u_egress.u_queue/_15470_
    Endpoint: u_egress.u_queue/read_ptr[2]$_SDFFE_PP0P_
        75   83.4   85.1   34.4  174.0 ^ u_egress.u_queue/_08524_/Y (INVx11_ASAP7_75t_SL)
        10   16.3  110.2  141.3  315.4 ^ u_egress.u_queue/place39495/Y (BUFx2_ASAP7_75t_L)
         ...
                                 -139.6   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints failing
     - Worst slack (ps)
   * - Egress queue pointers, count and storage
     - 16
     - -139.6
   * - Egress output skid and ``lvl_*`` registers
     - 152
     - -51.4
   * - CCP operand register ``s_luma``
     - 6
     - -47.1
   * - Trellis level costs (``k_level_high`` and others)
     - 8
     - -14.7

The fix is a registered head in the queue, so that no pop decision depends
on the read mux in the same cycle. The coefficient tiles, whose own paths
failed by up to -162 ps in place-a0-4, did not fail here, though their RTL
is that of place-a0-4; their registered macro pins (``f75e6b5``) are judged
by the next run.

CI placement of 42147f5 (run ci-5)
----------------------------------

The placement steps of ``make test`` (variant ``ci``, global placement
without the timing-driven mode) on the netlist of place-a0-5 and the
409.6 x 256 um outline, run outside CI to check the new outline before it
lands. Global placement took 7 minutes on 4 threads, resizing 15 and
detailed placement with the gates 23. The gates passed, ``signoff run
--early`` passed lock, placement, exceptions, constrained and sdc, the
floorplan check failed the copy with a flipped CCP macro as it must, and it
passed the database::

    PASS utilization: 48.9% (42031 um2 of cells in 85874 um2 free), limit 50 +- 5%
    check_floorplan: 18 passed, 0 failed

Without the timing-driven mode the placement estimate at SS is -1,361.9 ps
(TNS -5,447 ns) against -139.6 ps for the timing-driven run of the same
netlist, so the CI placement judges constraints, floorplan and supplies
only, and every timing figure in this repository comes from the timing-driven
``a0`` runs.

Run place-a0-6
--------------

The RTL of ``f75e6b5`` (place-a0-5 plus the coefficient tiles with their
macro pins driven from flops) on the same outline and flow. Synthesis gave
296,927 cells, global placement took 41 minutes on 8 threads, and the gates
and the floorplan check passed::

    Placed timing at ss: setup WNS 11.0 ps, TNS 0.0 ps, hold WNS 12.8 ps
    Placed timing at ff: setup WNS 263.6 ps, TNS 0.0 ps, hold WNS -14.3 ps
    Placement gates: constraints, placement, macros and supplies clean
    PASS utilization: 47.3% (40629 um2 of cells in 85874 um2 free), limit 50 +- 5%
    PASS SLVT share: 21.6% of 290555 cells (L 65838, R 161918, SL 62799), limit 32%
    check_floorplan: 18 passed, 0 failed

Every endpoint meets setup at SS in the placement estimate, with ideal
clocks and before setup repair. The egress queue paths that failed by
-139.6 ps in place-a0-5 met here with the same egress RTL, so about 150 ps
of that figure was placement variation, and the margin is thin. The
registered queue head of ``28bddf0`` removes that path and is not placed
yet. Hold at FF (-14.3 ps with ideal clocks) is left to the hold repair
after the clock tree. The worst paths of this run were not read.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-a0-4
     - place-a0-5
     - place-a0-6
   * - RTL
     - c350182
     - 42147f5
     - f75e6b5
   * - Setup WNS at SS
     - -364.9 ps
     - -139.6 ps
     - +11.0 ps
   * - Setup TNS at SS
     - -500.3 ns
     - -4.8 ns
     - 0
   * - Hold WNS at FF (ideal clocks)
     - -12.3 ps
     - -11.8 ps
     - -14.3 ps
   * - Utilization
     - 50.3% (403.2 x 252 um)
     - 47.3%
     - 47.3%
   * - SLVT share
     - 14.1%
     - 22.2%
     - 21.6%

CI placement with scan chains (run ci-6)
----------------------------------------

The placement of ci-5 repeated with ``flow/scan_stitch.tcl`` as the hook
after the skip-io placement. ORFS skips that placement when every pin is
placed, which the floorplan does, so the hook runs it first (3.5 minutes)
and then stitches::

    Scan stitch: 34729 scan flops in 16 chains
    Scan chain  0: 2170 flops, 2.1 um a hop on average
    ...
    Scan chain 15: 2171 flops, 1.7 um a hop on average

The gates passed and the floorplan check traced every chain from
``scan_out[i]`` back to ``scan_in[i]`` through the buffers that repair had
added::

    PASS utilization: 49.1% (42193 um2 of cells in 85874 um2 free), limit 50 +- 5%
    PASS scan chains: 16 chains, scan_in[i] to scan_out[i], of 2170 to 2171 flops (spread limit 4), each of the 34729 scan flops on one
    check_floorplan: 18 passed, 0 failed

The first early sign-off failed its sdc check, since the stitched scan ports
now carry paths and no ``[[timing.port]]`` entry gave their budget, driver
and load. ``signoff/tq.toml`` now gives them the residual port's share of
the period in each mode, and the early run then passed lock, placement,
exceptions, constrained and sdc. The scan shift simulation passed all 16
chains (2,171 shift cycles at 10 ns). Its self-test (``make
scan-sim-selftest``) swaps the SI nets of two flops of chain 5 in a copy of
this netlist, and the simulation failed that chain alone::

    FAIL chain 5: 2171 flops, 31 of 64 bits wrong, the pattern comes out true after 2170 cycles
    scan-sim-selftest: PASS, the simulation failed on chain 5 alone

The timing-driven ``a0`` flow had not run with stitching at this point, so
its effect on placed timing was not known (see place-a0-7).

Run place-a0-7
--------------

The first timing-driven placement with scan stitching, on the RTL of
``28bddf0`` (egress queue head registered) and the flow of ``ab15e55``. The
placement used the func constraints, in which scan enable is held low, so
the scan enable net was left unbuffered here (see cts-a0-7). Global placement
took 38 minutes, resizing 10 and detailed placement with the gates 18::

    Placed timing at ss: setup WNS -70.4 ps, TNS -1912.4 ps, hold WNS 15.5 ps
    Placed timing at ff: setup WNS 215.7 ps, TNS 0.0 ps, hold WNS -14.1 ps
    Placement gates: constraints, placement, macros and supplies clean

The floorplan check passed all 18 items, with chains of 2,194 to 2,195
flops::

    PASS utilization: 47.7% (40969 um2 of cells in 85874 um2 free), limit 50 +- 5%
    PASS SLVT share: 21.5% of 293717 cells (L 68684, R 161829, SL 63204), limit 32%
    check_floorplan: 18 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure at SS after placement
     - place-a0-6
     - place-a0-7
   * - Setup WNS (ps)
     - +11.0
     - -70.4
   * - Setup TNS (ns)
     - 0
     - -1.9
   * - Utilization
     - 47.3%
     - 47.7%

The worst placed paths of this run were not read, so the cause of the 81 ps
between the two runs is not known. The setup repair after the clock tree
cleared them with 19 buffers and 166 resized cells (cts-a0-7).


Run place-a0-9
--------------

A rebuild of A0 from a clean checkout of ``f944377`` on a new machine, with
the RTL of ``28bddf0`` and 14 threads throughout (earlier runs used 6 to 8
in global placement, so the two are not the same run). Synthesis took 10
minutes and gave 297,235 cells; ``signoff run --only size`` counted 272,060
without buffers and ties, as before. Global placement took 14 minutes,
resizing 2 and detailed placement with the gates 8::

    Placed timing at ss: setup WNS -135.1 ps, TNS -8724.3 ps, hold WNS 12.5 ps
    Placed timing at ff: setup WNS 210.5 ps, TNS 0.0 ps, hold WNS -14.2 ps
    Placement gates: constraints, placement, macros and supplies clean

Setup at SS is 65 ps worse than in place-a0-7; the placed paths were not
read, and the repair after the clock tree cleared them (cts-a0-9).

While placement ran, ``signoff run --only gatesim`` ran the seven bench runs
on the synthesized netlist from three random starts and from all ones: all
28 passed in 333 seconds. The check itself ended in an error, since there
was no final netlist yet.
