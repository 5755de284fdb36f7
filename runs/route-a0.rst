A0 clock tree and routing
=========================

Trials on the CI placement
--------------------------

The clock tree hooks were first tried on the placed database of run ci-6
(CI variant, without timing-driven placement, so its setup slack says
nothing). Each trial built the tree with ``POST_CTS_REPAIR = 0`` and was
then timed at SS and FF with placement parasitics. The clock arrivals below
are at SS, grouped by the net that feeds each register's clock pin.

**cts-ci-6a.** The SRAM clock pins were taken off ``clk`` before the tree
and then put straight on the leaf net whose driver lay closest. The
register groups came out within 500 to 660 ps, but the macros were clocked
late, since a leaf driver could be 99 um from the pin::

    post_cts: u_ccp/u_ccp_ram0/u_macro/clk on clknet_leaf_53_clk_regs (driver 98.6 um away)
    ...
    -699.08 target latency u_ccp/u_ccp_ram0/u_macro/clk ^

Of 5,714 hold misses, 876 were on the inputs of one tile macro, at -177 ps.

**cts-ci-6b.** The same with ``-balance_levels``. The tree was the same,
level for level (``Path depth 7 - 8`` on ``clk_regs`` in both), so the
option is not used.

**cts-ci-6c.** Each macro clock pin now gets a BUFx12 of its own beside it,
fed from the net above the leaf whose nearest sink lies closest to the pin.
The macros were then clocked at 576 to 623 ps, with one at 684 ps, against
flop groups at 529 to 588 ps.

**grt-ci-6.** Global routing of cts-ci-6a. Pin access took 32 minutes on
six threads. Global routing then reported the scan enable net unbuffered::

    [WARNING GRT-0281] Net scan_en has a large fanout of 34749 terminals.

The flow's constraints had held scan enable low by case analysis, so no
repair step had buffered it, and no shift path had had hold repair. The
overflow fell from 1,649 congested tiles (iteration 5) to 150 (iteration 10) and 2 (iteration 15),
and iteration 18 then ran for 45 minutes without ending, so the run was
stopped. The flow now times the constraints in a mode of their own (``TQ_SDC_MODE = flow``), which leaves scan
enable and test mode free with an input delay of zero, and ``post_cts.tcl``
removes any case analysis left from earlier constraints before it reads them
again.

Run cts-a0-7
------------

The clock tree on the placed database of place-a0-7, with the hooks of
``2dccb5c``. The run read the flow constraints before the input delay of
zero on scan enable and test mode was added to them, so those two ports
carried no timing in this run. The tree took 2 minutes, repair_design 9 and
repair_timing 13 on 14 threads::

    [INFO RSZ-0038] Inserted 1706 buffers in 5 nets.
    [INFO RSZ-0094] Found 2029 endpoints with setup violations.
        final |  4 | 166 | 19 | 3 | 5 | +0.0% | 0.099 | 0.0 | 0.0 | 0 | u_config/u_gate_gt1.u_icg/ENA
    [INFO RSZ-0046] Found 9155 endpoints with hold violations.
        final |  6 | 14980 | 0 | +1.9% | -104.712 | -5469.301 | u_tiles/capture1[241]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Timed afterwards with placement parasitics and M5 clock wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - SS
     - +0.1
     - 0
     - -103.0
   * - FF
     - +156.2
     - 0
     - -93.6

Utilization rose from 47.7% to 50.9% (43,746 um² of cells, 14,980 of them
hold buffers). The 238 endpoints that still miss hold are shift paths into
``u_tiles/capture1``. Its gated tree is about 140 ps later than the others
(SS arrivals of 635 to 722 ps, mean 682, against means of 532 to 585 ps for
every other group), and its sinks lie further apart (average sink wire of
143 um, against 86 um for ``capture_clk0`` with the same number of flops)::

    Startpoint: u_tiles/capture0[157]$_DFF_P_
    Endpoint: u_tiles/capture1[241]$_DFF_P_
     466.4  466.4   clock network delay (propagated)
     721.3  721.3   clock network delay (propagated)
    -103.0   slack (VIOLATED)

The fix is for the next run: the capture1 registers need a tighter region, or
the tree a lower latency for that gate, ahead of more hold buffers.

Outline for 50% utilization
---------------------------

Utilization is the standard-cell area over the core less the macros and the
keep-out. At 1.6:1 with a height of H, a core margin of 1.08 um, macros of
13,592 um² and a keep-out of H/4 on a side, the free area is::

    free(H) = (1.6 H - 2.16) (H - 2.16) - 13592 - (H/4 - 1.08)^2

The latest cell area is that of cts-a0-7, 43,746 um², which gives 50% at
H = 258.1 um, an outline of 412.9 x 258.1 um (106,560 um²), against the
present 409.6 x 256 um. Routing repair will add to the area, so this outline
is to be computed again from the routed database before the floorplan takes
it.

Run grt-a0-7
------------

Global routing of cts-a0-7 on 14 threads, with the stock layer adjustment of
0.25 on M2 to M7. Pin access took 16 minutes and the router 28. Overflow
was left after the first pass, all of it horizontal and in the southeast
between x = 300 and 400 um and below y = 100 um, which is the coefficient
tile region. The extra iterations cleared it:

.. list-table::
   :header-rows: 1

   * - Extra iteration
     - 5
     - 10
     - 15
     - 18
   * - Congested tiles
     - 1,381
     - 105
     - 2
     - 0

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2172388       1104370           50.84%             0 /  0 /  0
    M3             3015517       1132950           37.57%             0 /  0 /  0
    M4             2316402        830174           35.84%             0 /  0 /  0
    M5             2369001        273886           11.56%             0 /  0 /  0
    M6             1611613        314020           19.48%             0 /  0 /  0
    M7             1855833         42188            2.27%             0 /  0 /  0
    Total         13340754       3697588           27.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2674976 um

M2 carries half of its capacity and M7 almost nothing, so the next runs can
move demand upward with a higher adjustment on M2 and a lower one on M5 to
M7. The repair with global-route parasitics that follows in the same stage
then buffered 448 nets for slew in 26 minutes, and the detailed placement
after it could not place four of the new buffers, so the stage ended
without a database after 72 minutes::

    [INFO RSZ-0038] Inserted 821 buffers in 448 nets.
    Took 1581 seconds: repair_design -verbose
    [INFO DPL-0034] Detailed placement failed on the following 4 instances:
    [INFO DPL-0035]  u_ccp/wire66546
    [ERROR DPL-0036] Detailed placement failed.

The flow now skips that repair (``SKIP_INCREMENTAL_REPAIR = 1``), and the
slew and hold misses go to a repair on the routed database instead.

Run grt-a0-8
------------

Global routing of cts-a0-7 again, from the commit ``5f7288d`` settings
(repair skipped). Pin access, routing and the 18 extra iterations repeated
grt-a0-7 exactly (2,674,976 um of wire, no overflow), and the stage took
46 minutes on 14 threads. No antenna violation was found on the global
routes, and the platform has no diode cell in any case::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0009] Clock clk slack -372.261

The last line is the flow's own figure with global-route parasitics at SS,
before any repair at this stage. It is the first timing of the design with
routed wire lengths, and the slew misses that the skipped repair would have
buffered are part of it.

Run ci-7
--------

The CI variant placed from a fresh synthesis with the flow's own SDC mode
(``TQ_SDC_MODE = flow``), to see that the placement gates accept the test
controls as free inputs::

    Placed timing at ss: setup WNS -1680.1 ps, TNS -24308241.4 ps, hold WNS 12.3 ps
    Placed timing at ff: setup WNS -717.6 ps, TNS -4481641.1 ps, hold WNS -12.3 ps
    Placement gates: constraints, placement, macros and supplies clean

The CI variant places without the timing-driven mode, so its setup slack is
not a measure of the design. The early sign-off, the floorplan check and the
scan shift simulation of this run had not finished when it was recorded.

Run drt-a0-8
------------

Detailed routing of grt-a0-8 with the stock router settings, bounded at 30
iterations. The first attempt on 14 threads was stopped by the kernel's
out-of-memory killer 31 minutes into the first iteration, at 48.9 GB of
resident memory on a 47 GB machine::

    Out of memory: Killed process 24185 (openroad.bin) total-vm:50083364kB, anon-rss:48954436kB

The second attempt on 8 threads followed the same curve (28 GB at 10%, 42
GB at 20% of the first iteration), so the router's memory follows the design
and not the thread count. A swap file of 32 GB, and later 24 GB more, was
added to the machine by hand, and the run went on through it. The first
iteration took 1 hour 58 minutes, with up to 18 GB in swap::

    [INFO DRT-0199]   Number of violations = 96048.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      412      0   2396      0   4620      0    724      0     68      0     83      0      3
    Recheck             84      0  16599      0   9990      0   1998      0    652      0    302      0     90
    Short                0      5  10152    297   1692     36    910     27    188     23    307     65    130
    eolKeepOut           0      0  30102      0   3587      0   1920      0     99      0     46      0     34
    [INFO DRT-0267] cpu time = 14:08:13, elapsed time = 01:58:20, memory = 45093.49 (MB), peak = 47781.92 (MB)
    Total wire length = 2159770 um.

Two thirds of the violations are on M2 (30,102 end-of-line keep-outs and
10,152 shorts), the layer that global routing had filled to 51%. M7 carries
24 mm of the 2,160 mm of wire. The next global route therefore reserves
more of M2 and less of M5 to M7, so that demand moves up before the
detailed router sees it.

The second iteration then took 11 minutes for each tenth of the die with
all 96,048 violations still open, close to two hours for the iteration, so
the run was stopped ten minutes in. At that rate the 30 iterations would not
end in a working day.

Run drt-a0-8b
-------------

To reach a GDS and a first full sign-off run, the router was run again for
its first iteration only, on 14 threads and without the antenna repair after
it (the platform has no diode cell, and each repair round reruns the
router)::

    make flow-do-5_2_route NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1

Pin access and track assignment took 21 minutes and the first iteration 68
minutes, with the same 96,048 violations as drt-a0-8. The router then went
on into its second iteration, so ``-droute_end_iter 1`` ends after the
second iteration and not the first. That iteration ran slower, with up to
32 GB in swap, and brought the open violations down as it went:

.. list-table::
   :header-rows: 1

   * - Second iteration
     - 10%
     - 40%
     - 60%
     - 80%
   * - Open violations
     - 96,048
     - 72,093
     - 52,580
     - 30,310
   * - Elapsed (min)
     - 7
     - 39
     - 63
     - 86

The run was still in that iteration when this record was written, so no
routed database has been saved yet. Its database will keep the violations, so the
routing, antenna, DRC and LVS checks of sign-off are expected to fail on it.

Run cts-a0-9
------------

The clock tree on place-a0-9, with the hooks of ``f944377`` on 14 threads.
The stage took 17 minutes. Setup repair met the flow's margin (+0.227 ps at
its last pass), and hold repair stopped again with RSZ-0064 after 16,247
buffers::

    final |       3 |   16247 |            0 |    +2.1% | -54.526 | -9486.838 | u_col/u_core/skid_meta[26]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Timed afterwards with placement parasitics and M5 clock wires, the worst
hold slack was -54.3 ps at FF and setup -0.8 ps at SS, with 533 endpoints
under zero: 522 scan-in pins, 6 SRAM address pins (up to -25.6 ps, against
the macro's 50 ps hold time) and 3 ``u_rdoq/best_gap`` registers. The worst
path is a scan step from a ``u_rdoq`` register to a ``u_col`` register that
is clocked 112 ps later at FF (arrivals of 257 and 369 ps): the gated trees
are balanced only coarsely, and repair_timing put three buffers on that
pin and no more::

    256.8 ^ u_rdoq/g_lane[0].level_h[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    321.1 v u_col/u_core/skid_meta[26]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    368.8 ^ u_col/u_core/skid_meta[26]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -54.3   slack (VIOLATED)

A trial on this database then gave each pin that still missed hold a chain
of BUFx2_ASAP7_75t_L, one for each 11 ps it lacked, where its setup slack
allowed three times that delay, and legalized them. 1,615 buffers on 530
pins left three pins, the ``u_rdoq/best_gap`` registers, whose setup slack
(19 to 22 ps) is too small for the delay they lack (18 to 20 ps)::

    worst slack min -10.04
    worst slack max -0.31
    hold endpoints after: SI 0 other 3

That step is now ``flow/hold_fix.tcl``, run at the end of
``post_cts.tcl`` (cts-a0-10).

The floorplan check passed all 18 items on this database::

    PASS utilization: 50.5% (43377 um2 of cells in 85874 um2 free), limit 50 +- 5%
    PASS SLVT share: 20.4% of 317499 cells (L 74010, R 178561, SL 64928), limit 32%
    PASS scan chains: 16 chains, scan_in[i] to scan_out[i], of 2194 to 2195 flops (spread limit 4), each of the 35119 scan flops on one

Run grt-a0-9
------------

Global routing of cts-a0-9 with new layer adjustments, set in
``PRE_GLOBAL_ROUTE_TCL`` (``flow/grt_layers.tcl``) so that the placer does
not read them: 0.55 on M2, 0.4 on M3, 0.25 on M4 and 0.1 on M5 to M7, in
place of the platform's 0.25 on each. They reserve M2 and M3 for pin access,
where drt-a0-8 left most of its violations, and give the demand room above.
The run had 7 threads, beside another run for the first 14 minutes. Pin
access took 14 minutes and routing 10, with overflow cleared in 12 extra
iterations (18 in grt-a0-8, whose routing took 28 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1201355        698430           58.14%             0 /  0 /  0
    M3             2311155        955147           41.33%             0 /  0 /  0
    M4             2316402        991265           42.79%             0 /  0 /  0
    M5             2686830        405484           15.09%             0 /  0 /  0
    M6             2083128        554360           26.61%             0 /  0 /  0
    M7             2440439         61281            2.51%             0 /  0 /  0
    Total         13039309       3665967           28.11%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2660119 um
    [INFO FLW-0009] Clock clk slack -250.877

.. list-table::
   :header-rows: 1

   * - Demand (thousands of tracks)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - grt-a0-8, platform adjustments
     - 1,104
     - 1,133
     - 830
     - 274
     - 314
     - 42
   * - grt-a0-9, flow/grt_layers.tcl
     - 698
     - 955
     - 991
     - 405
     - 554
     - 61

M2 carries 37% less and M3 16% less, for 0.6% less wire. The flow's setup
figure with global-route parasitics is -251 ps, against -372 ps in
grt-a0-8 (different placements). A run with the platform's adjustments on
the same database was started beside it and stopped during pin access,
when the hold step above was found. Whether the detailed router gains is
judged in drt-a0-10.

Run cts-a0-10
-------------

The clock tree on place-a0-9 again, with ``flow/hold_fix.tcl`` at the end of
``post_cts.tcl`` (commit ``a6e3a57``), on 14 threads. Up to that step the
run repeated cts-a0-9 exactly (the same 16,247 hold buffers and -54.526 ps
at the end of repair_timing). The new step then gave the same result as the
trial, and the stage took 19 minutes::

    hold_fix: u_rdoq/best_gap[0]$_SDFFE_PP0P_/D needs 20.0 ps of hold and has 22.3 ps of setup, left
    hold_fix: u_rdoq/best_gap[1]$_SDFFE_PP0P_/D needs 18.7 ps of hold and has 20.4 ps of setup, left
    hold_fix: u_rdoq/best_gap[3]$_SDFFE_PP0P_/D needs 17.7 ps of hold and has 19.1 ps of setup, left
    hold_fix: 1615 buffers on 530 pins, 3 pins left
    worst slack min -10.04
    worst slack max -0.31

These slacks are the flow's own, with placement parasitics, in the flow's
mode and with both corners loaded.

Run grt-a0-10
-------------

Global routing of cts-a0-10 with the adjustments of ``flow/grt_layers.tcl``,
on 14 threads. Pin access took 7 minutes and routing 8, with overflow
cleared in 11 extra iterations. Demand by layer was within 0.5% of
grt-a0-9, and the wire 2,659,087 um. No antenna violation was found::

    M2             1201355        699052           58.19%             0 /  0 /  0
    M3             2311155        954737           41.31%             0 /  0 /  0
    M4             2316402        992948           42.87%             0 /  0 /  0
    M5             2686830        404181           15.04%             0 /  0 /  0
    M6             2083128        552908           26.54%             0 /  0 /  0
    M7             2440439         59826            2.45%             0 /  0 /  0
    [INFO FLW-0009] Clock clk slack -237.164

The flow's setup figure with global-route parasitics at SS is -237 ps. No
repair follows at this stage (``SKIP_INCREMENTAL_REPAIR = 1``), so this
miss goes into detailed routing as it is.

Run drt-a0-10
-------------

Detailed routing of grt-a0-10, on 14 threads, ended after its first
iteration (``DETAILED_ROUTE_END_ITERATION = 0``) and without antenna
rounds, as commit ``a6e3a57`` sets. Pin access took 6 minutes, track
assignment 1 and the first iteration 30, against 68 minutes for the same
iteration in drt-a0-8b. Peak memory was 47.8 GB resident with about 11 GB
in swap. The whole stage took 39 minutes::

    [INFO DRT-0199]   Number of violations = 72607.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      0      2      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0    640      0    433      0    121      0    219      0
    EOL                  0      0   3163      0    417      0    350      0     27      0     25      0      1
    Metal Spacing      412      0   1489      0   3214      0    778      0    110      0    311      0     11
    Recheck             57      0  14896      0   8914      0   2050      0    622      0    453      0    161
    Short                0      2   4497    157    743     25    936     47    427     28    508    112    306
    eolKeepOut           0      0  22206      0   1582      0   1667      0    201      0    159      0    128
    Total wire length = 2123532 um.
    Total number of vias = 3233697.

.. list-table::
   :header-rows: 1

   * - After the first iteration
     - drt-a0-8 (platform adjustments)
     - drt-a0-10 (``flow/grt_layers.tcl``)
   * - Violations
     - 96,048
     - 72,607
   * - M2 end-of-line keep-out
     - 30,102
     - 22,206
   * - M2 shorts
     - 10,152
     - 4,497
   * - Elapsed (14 threads)
     - 68 min (drt-a0-8b)
     - 30 min
   * - Wire (um)
     - 2,159,770
     - 2,123,532

The violations fell by a quarter and the iteration took under half the time.
M2 still holds 46,251 of them, nearly two thirds, most of them end-of-line
keep-outs. The database keeps all 72,607 open: the router's later
iterations are what remove them, and they were not run here.

Final database of drt-a0-10
---------------------------

Fill cells, the final report and the GDS followed from the routed database
of drt-a0-10 (``make flow-do-5_3_fillcell``, ``flow-do-5_route``,
``flow-do-5_route.sdc``, ``flow-do-finish`` and ``flow-do-gds``), in 18
minutes. The final report's own drop analysis, at SS and with the flow's
default activity rather than the workload's, read 1.25 W and a worst drop of
127 mV on VDD (20.2% of 0.63 V) and 117 mV on VSS::

    Net              : VDD
    Corner           : ss
    Total power      : 1.25e+00 W
    Worstcase IR drop: 1.27e-01 V
    Percentage drop  : 20.21 %

That figure is the flow's estimate, not the sign-off's, which uses the
workload's activity (see the sign-off run below).

The floorplan and scan check passed all 18 items on ``6_final.odb`` (``make
check CHECK_STAGE=final``). Its wire checks met routed wires here for the
first time, and the iterator they used (``odb.dbWireShapeItr``) does not
exist in this OpenROAD's Python, so the check first failed with that error
and now walks each wire with ``odb.dbWirePathItr``. With
``MAX_ROUTING_LAYER`` set to M6 in a scratch copy of the settings, the
layer item failed as it must, on the 15,186 wire shapes of M7::

    PASS utilization: 50.6% (43494 um2 of cells in 85874 um2 free), limit 50 +- 5%
    PASS keep-out pins and wires: 0 pins and 0 wire shapes on M1 to M7 inside
    PASS routing layers: MAX_ROUTING_LAYER M7, 0 signal shapes above it
    PASS SLVT share: 20.3% of 319114 cells (L 75625, R 178561, SL 64928), limit 32%
    check_floorplan: 18 passed, 0 failed

    FAIL routing layers: MAX_ROUTING_LAYER M6, 15186 signal shapes above it

The keep-out wire item has not been seen to fail on a routed database,
since no wire lies in the keep-out.

Outline for 50% utilization, from the routed database
------------------------------------------------------

With the formula above and the final standard-cell area of drt-a0-10,
43,494 um² (no macros, no fill, taps included, as the check counts it),
50% utilization needs H = 257.4 um: an A0 outline of 411.9 x 257.4 um
(106,025 um²), against the present 409.6 x 256 um (50.6%). The floorplan
has not taken it yet; the next A0 run from the floorplan does.

Sign-off run on drt-a0-10
-------------------------

The first full run of the sign-off command, ``signoff run signoff/tq.toml
-j 14 --record``, on the final database and GDS of drt-a0-10 (files of
commit ``30a9038``), in both modes and at every corner. It took 2 hours 20
minutes, most of it in the routing check (8,411 s, one tile strip at a
time), and ended::

    SIGNOFF FAIL tq-a0 (not signed off): 17 passed; failed: rtl, crossings, routing, ir, drc, lvs, slack,
    clocks, electrical; open: size, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=43196 wire_length_um=2.1235e+06 power_mw=178.39 period_ns=1
    setup_slack_ns=-0.22608 hold_slack_ns=-0.20408 timed_endpoints=1.4398e+05 ...

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, design, bench, structure, coverage, mutants, placement, grid, macros, parasitics, corners,
       sdc, exceptions, constrained
     - PASS
     - \-
   * - equiv (final netlist against the synthesized one)
     - PASS
     - compared with scan_en = 0 and test_mode = 0
   * - gatesim
     - PASS
     - 14 of 14 items, the seven bench runs on both netlists from four starts
   * - size
     - OPEN (pending)
     - 272,060 cells against 150,000
   * - crossings
     - FAIL
     - rst_n into ``u_reset_sync`` had no ``[[crossing]]`` entry
   * - rtl
     - FAIL
     - 2 outputs (``lvl_kind``), 28,669 of 34,788 registers and 48 of 2,704 macro inputs differ from
       the RTL
   * - lvs
     - FAIL
     - 3,424 shorts, VDD to VSS among them
   * - drc
     - FAIL
     - 20 of 23 judged rules fail in 214 of 1,066 windows (440 M4.AUX.3, 418 M6.W.2, 390 M4.S.1, ...)
   * - electrical
     - FAIL
     - slew: 743 pins over at SS, worst 0.74 ns against 0.32 at the ``capture_clk1`` leaf buffers
   * - slack
     - FAIL
     - setup -226 ps at SS (2,987 endpoints, TNS -99 ns); hold -174 ps at SS, -204 ps at FF (652 endpoints),
       in both modes
   * - clocks
     - FAIL
     - port skew 92 ps against 50 at SS (6 of 419 port registers); clock slew 186 ps against 60 at TT
       (17 pins)
   * - ir
     - FAIL
     - VDD 2.009% and VSS 2.31% against 2%, at the transpose macros
   * - routing
     - FAIL
     - 44,247 router violations in 41 of 45 items, 5,807 shorts, 0 opens of 318,722 signal nets; no net
       above M7
   * - goals
     - OPEN (pending)
     - block time 512, latencies 873 and 873 cycles against the four-lane bars
   * - power
     - PASS
     - 178.4 mW on the workload (19,960 ns): macros 76.9, internal 108.2, switching 35.7, clock 31.3,
       leakage 2.5 mW
   * - antenna, rebuilt, frozen, levels, faults, record
     - N/A
     - no antenna rules in the kit; no rebuilt view, frozen start, hardened block or fault is listed; the
       16 main figures were written to ``runs/signoff.csv`` (generated by that run)

**Routing-limited misses.** routing, lvs and drc fail on the router's open
violations: detailed routing stopped after its first iteration
(drt-a0-10), and the GDS holds its 72,607 violations. The drc markers
cluster around (347, 155) um, east of the coefficient tile macros.

**Clock tree.** The hold, slew, clock-slew and port-skew misses share one
cause. The branch buffer ``clkbuf_2_3_0_u_tiles/capture_clk1`` sits at
(308, 6) um, west of the tile macros, and drives ten leaf buffers in the
strip east of them (x = 382 to 394 um) over 204 um of M5 and 131 um of M4
(85.8 fF). The tree was built against M5 wire estimates, and once routed
that net gives its leaf buffers 0.74 ns of input slew. They then clock
``u_tiles/capture1`` about 0.3 ns late, and the shift paths into those
registers miss hold by up to 204 ps at FF::

    11   85.8058    0.0169    0.0251    0.2178 ^ clkbuf_2_3_0_u_tiles/capture_clk1/Y (BUFx12_ASAP7_75t_L)
    11    9.0006    0.0332    0.3018    0.5196 ^ clkbuf_leaf_27_u_tiles/capture_clk1/Y (BUFx12_ASAP7_75t_L)
                    0.0332    0.0009    0.5205 ^ u_tiles/capture1[469]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.2041   slack (VIOLATED)

The next tree run limits the wire between clock buffers (repair of long
clock nets after the tree), so that such a net gets repeaters.

**Setup.** The worst path, ``u_tiles/out_step[1]`` to ``u_tiles/tr_coef[19]``,
spends 0.28 ns in one buffer driving 24 loads over long wire
(``u_tiles/place38888``) and 0.17 ns in a gate behind another, and its
launch clock (register tree, 0.556 ns) is 128 ps later than its capture
clock (``u_tiles`` gate, 0.428 ns). No repair has run with routed
parasitics: the repair after global routing is skipped since grt-a0-7
(DPL-0036), and the post-route repair is not written yet.

**IR drop.** The static drop is just over the limit on both rails, at the
transpose register files in the middle of the die, with the workload's
activity and the macro power that the specification states.

**rtl.** The final netlist equals the synthesized one (equiv) and passes
the bench (gatesim), yet the comparison with the RTL disagrees on most
registers; 1,073 RTL registers found no partner in the netlist and 684
netlist registers none in the RTL. The cause has not been found; this
record does not claim that the RTL and the netlist differ in function. The
check's read script for the RTL declares ``ICGx1_ASAP7_75t_L``, which
``tq_clock_gate`` instantiates, as a black box. To test whether that is the
cause, ``signoff run --only rtl`` ran on a scratch copy of the project whose
``tq_clock_gate`` was a behavioural latch and AND gate, against the same
final netlist. It failed the same way (28,696 of 34,811 registers, the
same two outputs, 24 macro inputs instead of 48), so the black box is not
the cause.

**crossings.** ``signoff/tq.toml`` now lists the reset entry that the check
drafted (rst_n into the two flops of ``tq_reset_sync``, func mode), and
``signoff run --only crossings`` then passed on the same database.

Trial cts-a0-11a
----------------

To see whether the tree builder's own spacing of buffers shortens the long
branch nets, the tree was built again on place-a0-9 with
``CTS_BUF_DISTANCE = 60`` and without the repair after it
(``POST_CTS_REPAIR = 0``), and the clock nets were measured by the spread
of their pins (half perimeter of the pins' box). It made them longer:

.. list-table::
   :header-rows: 1

   * - Clock nets
     - cts-a0-10
     - cts-a0-11a (``CTS_BUF_DISTANCE = 60``)
   * - Over 100 um
     - 18
     - 37
   * - Over 60 um
     - 90
     - 121
   * - Longest
     - 198 um (a delay net), then 180 um (``clknet_5_26_0_clk_regs``, 16 pins)
     - 180 um (the same net)
   * - ``capture_clk1`` level-2 net
     - 141 um, 12 pins
     - 131 um, 12 pins

The setting is not used. The long nets are the level nets of the trees
that drive ten to sixteen leaf buffers spread over 100 to 180 um; the
``capture_clk1`` one has its driver west of the tile macros and its loads
east of them. The next fix works on those nets after the tree.

Trial grt-a0-10b: clock branches with global-route parasitics
--------------------------------------------------------------

Two scratch sessions on the clock-tree database of cts-a0-10 ran global
routing with the adjustments of ``flow/grt_layers.tcl`` and timed it with
global-route parasitics (both corners loaded, the flow's mode). The first
left the tree as built; the second first moved each clock buffer whose loads'
centre lay more than 50 um away to that centre (14 buffers, 51 to 108 um)
and legalized:

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - as built
     - 14 clock buffers moved
   * - Input slew of ``clkbuf_leaf_27_u_tiles/capture_clk1``
     - 719 ps (sign-off, extracted: 741 ps)
     - 58 ps
   * - Worst hold
     - -175.2 ps
     - -153.6 ps, now at ``u_tiles/capture0[90]``
   * - Worst setup
     - -193.3 ps
     - -245.6 ps
   * - Pins over the slew limit
     - 533
     - 579

Global-route parasitics reproduce the sign-off's slew on the
``capture_clk1`` branch, so the tree can be judged at global routing. Moving
the buffers cured that branch but gave ``capture_clk0`` the same fault
(159 ps through ``clkbuf_leaf_26_u_tiles/capture_clk0``), and it cost setup,
so it is not used. Most pins over the slew limit are data pins in
``u_tiles`` and ``u_row`` at 500 to 600 ps, which is what the repair after
global routing would buffer; that repair is skipped since grt-a0-7
(DPL-0036). Both point to the same next step: a repair with global-route
parasitics that can legalize its buffers, clock nets included.

Run grt-a0-10r
--------------

Global routing of cts-a0-10 again with the repair after it turned back on
(``SKIP_INCREMENTAL_REPAIR = 0``), 12 threads, to see whether the repair
with global-route parasitics now legalizes its buffers. Pin access and
routing repeated grt-a0-10 (7 and 7 minutes), and repair_design then
stopped in the router's own bookkeeping after 33,000 of 321,594 nets, with
no buffer inserted yet and no database written::

    33000 |     +0.0% |       0 |       0 |             0 |    288594
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (557, 284) usage=65535 limit=3300

A usage of 65,535 is the largest value of a 16-bit counter, so the error
comes from the global router's incremental update rather than from the
design's demand, which grt-a0-10 routed without overflow. The repair after
global routing therefore cannot run in this flow as it stands; a repair in a
scripted stage of its own (parasitics from the global routes, legalization
with a wider search, then an incremental route) is the next thing to try.

Trial grt-a0g: the repair stage on cts-a0-10
--------------------------------------------

``flow/grt_repair.tcl`` is a stage between the clock tree and global
routing. It routes the clock-tree database globally with the flow's layer
adjustments, writes the parasitics of that route as SPEF
(``estimate_parasitics -global_routing -spef_file``), reads them back for
each corner over placement estimates, and runs repair_design, repair_timing
and the hold chains of ``flow/hold_fix.tcl`` without the global router's
incremental mode, which stopped grt-a0-10r. Only the nets that the repair
changes fall back to placement estimates. The trial ran it on the
clock-tree database of cts-a0-10, after a first version of the clock net
repeaters (one buffer at the loads' centroid of each clock net whose loads
lay over 50 um from the driver, 10 nets), at 6 threads::

    grt_repair: global route before repair: setup -233.6 ps, hold -136.0 ps, 572 slew and 0 capacitance violations
    grt_repair: SPEF read: setup -224.3 ps, hold -136.4 ps, 508 slew and 0 capacitance violations
    grt_repair: after repair_design: setup -224.2 ps, hold -136.4 ps, 160 slew and 0 capacitance violations
    grt_repair: after repair_timing: setup 0.0 ps, hold 10.0 ps, 133 slew and 0 capacitance violations

repair_design buffered 174 nets (103 buffers) and repair_timing cleared
setup on the SPEF with 53 buffers and 401 resized cells, then hold with
1,130 buffers. The read-back SPEF differs from the in-memory estimate by
9 ps of setup and 64 slew pins. The flow's global routing of the result
then stopped at the placement check (DPL-0033, padding check failed on
131,542 cells): the trial's database was placed without the padding that
the settings had meanwhile gained, so it was not run again, and the stage's
figures above are on its own route only. The 133 pins still over the slew
limit are data pins that repair_design did not reach with its placement
estimate of the nets it had changed.

Rebuild at the A0 outline: place-a0-11
--------------------------------------

The floorplan took the outline for 50% utilization, 411.84 x 257.4 um. The
M8 and M9 straps went to half their pitch (10.8 and 10 um) for the drop at
the transpose macros, and detailed placement now keeps one free site on
each side of a cell (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``) for pin
access on M2, which held 26,703 of the 72,607 violations of drt-a0-10.
Synthesis was not repeated (netlist of commit 28bddf0). 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-a0-9
     - place-a0-11
   * - Setup WNS at SS (placement estimate)
     - -135.1 ps
     - -171.3 ps
   * - Hold WNS at FF
     - -14.2 ps
     - -14.4 ps
   * - HPWL after detailed placement
     - 1,637,579 um
     - 1,652,152 um
   * - Detailed placement
     - \-
     - 9 min, average displacement 0.3 um, 0 padding violations

The placement gates passed (constraints, placement, macros and supplies
clean). The floorplan check after the clock tree passed 18 of 18 items, at
50.0% utilization (43,445 um² of cells in 86,945 um² free) and 20.4% SLVT.

Run cts-a0-11: one repeater per long clock net
----------------------------------------------

The tree of place-a0-11 with the first version of the repeaters (16 clock
nets). After the repair and the hold chains, with placement estimates:
setup -9.9 ps, hold -55.7 ps, 12,514 hold buffers from repair_timing and
1,031 in chains, 26 pins left, all ``u_rdoq/best_gap`` data pins that need
22 to 66 ps of hold and have 9 to 38 ps of setup. The repair stage's global
route then read setup -284.6 ps, hold -259.1 ps and 681 pins over the slew
limit. The worst hold path shows why::

   120.156  457.520 ^ clkrep_1351417/Y (BUFx12_ASAP7_75t_L)
   215.663  673.183 ^ clkbuf_leaf_5_u_tiles/capture_clk1/Y (BUFx12_ASAP7_75t_L)
    1.979  675.162 ^ u_tiles/capture1[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         -259.580   slack (VIOLATED)

The repeater stood at the centroid of loads spread over about 90 um, so
both its input net and its output net stayed long. repair_timing on the
stage's SPEF added only 20 hold buffers (RSZ-0064), and the stage was
stopped. Its first global route also needed 29 extra iterations, after
which the router dropped the non-default rule of
``clknet_0_u_tiles/capture_clk1`` (GRT-0273) and began again; the rerun with
every rule of the tree taken off first (70 nets, ``flow/grt_layers.tcl``)
converged in 15 extra iterations and 13 minutes, with no overflow and
2,752,412 um of wire.

Trial rep-a0-10t: clustered repeaters
-------------------------------------

The repeaters now group the loads of each clock net that reaches over
60 um from its driver into clusters, seeded at the load furthest from the
driver and taking every load within 40 um of the seed, and give each
cluster away from the driver a buffer at its centroid (a clock gate driving
such a net gets one buffer beside it). The driver's net then carries only
the buffers' inputs. On the clock-tree database of cts-a0-10 this put 46
buffers on 31 nets, and the global route read, against trial grt-a0-10b on
the same tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-a0-10 as built
     - with clustered repeaters
   * - Worst hold
     - -175.2 ps
     - -28.9 ps
   * - Worst setup
     - -193.3 ps
     - -252.4 ps
   * - Pins over the slew limit
     - 533
     - 484

The worst hold path is now a scan path between the two capture trees, and
the longest clock stage left is one repeater's input net
(``clkrep_2069138``, 133 ps at FF), whose driver lies 137 um away. Setup
read 59 ps worse. Its worst path was not examined, since the repair stage
follows on every tree.

Run cts-a0-12: clustered repeaters on place-a0-11
-------------------------------------------------

The tree of place-a0-11 again, with the clustered repeaters (61 buffers on
42 clock nets) ahead of the repair. With placement estimates the repair
left setup at -11.6 ps and hold at -13.8 ps (409 hold buffers from
repair_timing, 1,468 in chains on 526 pins, 9 pins left). The repair
stage's global route converged in 14 minutes and read setup -255.4 ps, hold
-215.8 ps and 644 pins over the slew limit. On the stage's SPEF
repair_timing took setup to -3.5 ps (4 endpoints, RSZ-0062), then inserted
3,691 hold buffers for 3,181 endpoints (RSZ-0064), and detailed placement
could not legalize them (DPL-0036, all ``hold*`` cells), so the stage wrote
no database.

The hold misses are a skew between two trees, not a wire fault. At SS the
tile RAM ``u_tiles/g_macro[3]`` is clocked from the register tree at
542 ps, and the ``capture1`` registers that take its read data at 940 ps::

    41.107  411.506 ^ clkbuf_3_4_1_clk_regs/Y (BUFx12_ASAP7_75t_L)
    91.985  503.491 ^ clkrep_5851462/Y (BUFx12_ASAP7_75t_L)
    33.771  537.262 ^ clkbuf_macro_7/Y (BUFx12_ASAP7_75t_L)
   196.200  738.771 v u_tiles/g_macro[3].u_tile_ram/u_macro/rd_out[220] (fakeram7_64x256)

    47.009  336.624 ^ clkbuf_leaf_4_clk/Y (BUFx12_ASAP7_75t_L)
   183.744  520.368 ^ u_tiles/clkrep_5251456/Y (BUFx12_ASAP7_75t_L)
    50.501  570.869 ^ u_tiles/u_capture_gate1.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    51.801  622.670 ^ clkbuf_0_u_tiles/capture_clk1/Y (BUFx12_ASAP7_75t_L)
   103.059  725.729 ^ clkrep_4651450/Y (BUFx12_ASAP7_75t_L)
    33.802  759.531 ^ clkbuf_2_2_0_u_tiles/capture_clk1/Y (BUFx12_ASAP7_75t_L)
   140.435  899.966 ^ clkrep_5051454/Y (BUFx12_ASAP7_75t_L)
    38.446  938.413 ^ clkbuf_leaf_26_u_tiles/capture_clk1/Y (BUFx12_ASAP7_75t_L)
            -214.725   slack (VIOLATED)

The tree builder had moved the clock gate ``u_capture_gate1`` from
(296.2, 69.7) um in placement to (383.9, 31.3) um, next to the centroid of
its 512 registers (381.4, 30.8). Those registers lie on both sides of the
tile stack, at x = 290 to 404 um and y = 1 to 61 um, so the gate's subtree
crosses the stack, and the repeaters in it sit on long input nets (103 and
140 ps at SS). The gate itself is fed from ``clkbuf_leaf_4_clk`` at
(310.1, 46.2) um, which also feeds ``u_capture_gate0`` beside it, through a
repeater 74 um away (184 ps). Hold buffers on 512 data pins cannot mend
400 ps of skew in the crowded rows beside the tile stack.

Trial cts-a0i moved every clock gate to the centroid of its registers before
the tree, up to 124 um. The tree came out the same as cts-a0-12 to the last
figure (409 hold buffers, 1,468 in chains, hold -13.75 ps, setup
-11.55 ps), since the tree builder moves the gates there itself, so the
move was dropped. The capture trees need a branch on each side of the tile
stack, each fed from the register tree near it.

The rtl check: why registers lose their partners
------------------------------------------------

The rtl check pairs the netlist's registers with the RTL's by name. Yosys
infers a memory for each unpacked array, and ``synth -run :fine`` runs
``opt_mem``, ``memory_dff``, ``memory_share`` and ``opt_mem_widen`` before
``memory_map`` turns the words into flip-flops. Module-level runs of the
flow's synthesis steps, which gave the same 6,433 flip-flop names as the
real netlist for ``u_ccp``, showed::

    Widening base width of memory out_entry in module tq_ccp$tq_top.u_ccp by factor 2.
    Widening base width of memory total in module tq_ccp$tq_top.u_ccp by factor 16.
    tq_ingress$tq_top.u_ingress.token_entry: removing const-0 lane 39

After widening, the netlist's ``u_ccp.out_entry[1][5]`` is loaded from
``out_entry[1][196]`` and holds the RTL's ``out_entry[2][5]``, and once the
always-zero bits 47 to 32 of ``token_entry`` are dropped its bits 32 to 39
hold the RTL's bits 48 to 55. Paired by name, such registers are compared
with the wrong partner. Six arrays of ``u_ccp`` are widened, and
``u_ingress.token_entry`` and ``u_rdoq.u_response.entry`` lose constant
columns. Listing those eight arrays under ``[[retimed]]`` in
``signoff/tq.toml`` (run so-rtl-retimed, ``--only rtl`` on the netlist of
drt-a0-10, 60 minutes) moved the figures only a little:

.. list-table::
   :header-rows: 1

   * - Item
     - Full run (files of 30a9038)
     - With ``[[retimed]]``
   * - Registers whose next state differs
     - 28,669 of 34,788
     - 26,851 of 34,786
   * - of them by simulation
     - 2,447
     - 2,024
   * - RTL registers without a partner
     - 1,073
     - 2,007
   * - Outputs and macro inputs that differ
     - 2 and 48
     - 2 and 48

The check now reports the outputs, the macro inputs and 22,478 other points
as not reached by any retimed register, so they must be proved, and they
stay unproved through registers such as ``u_egress.u_queue.count`` and
``u_tiles.g_macro[*].macro_addr``, which have the same name on both sides
but which the check groups as possible recoded state. Random co-simulation of
the synthesized modules against their RTL (every output bit each cycle,
20,000 cycles) found no mismatch in ``u_ingress`` (3.6 million output bits
compared), ``u_tiles``, ``u_transpose`` and ``u_ccp``. Only ``u_ingress`` was
well exercised by random inputs, so this is weak evidence for the others.
The bench passes on both netlists (gatesim), and equiv passes. A synthesis
hook that runs ``memory_collect`` and ``memory_map`` before the memory passes
gave the RTL's names to all but 86 of 1,385 unmatched ``u_ccp`` flip-flops in
a module-level run, for 1.9% more cells there. It needs a new synthesis and
layout, and has not been run on the whole design.

Trial so-rtl-syn2: memories mapped before synthesis
----------------------------------------------------

``flow/synth_memories.tcl`` runs ``memory_collect`` and ``memory_map`` in
the flow's canonicalize step (``SYNTH_CANONICALIZE_TCL``), before any memory
pass, so each word becomes flip-flops under its own name. Synthesis with it
gave 296,415 cells (297,235 without) and 51,819 um² (51,799). Its floorplan
database, run through ``signoff run --only rtl`` as the final netlist and
without the ``[[retimed]]`` entry (31 minutes), passed::

    PASS  rtl          7 of 7 items passed, 1859 s
        note: not a full proof: 409 of 110122 compare points rest on 20000 random cycles (u_rdoq.token_entry[0][32], ...)

So the memory passes were the whole cause. The flow now uses the hook and
``signoff/tq.toml`` no longer lists the arrays as retimed. The routed
database of drt-a0-10 was synthesized without the hook, so its rtl check
stays failed until the layout is rebuilt from the new netlist.

The CI variant on the new synthesis
-----------------------------------

``make test-layout`` on the new synthesis stopped in detailed placement
(DPL-0036) on one buffer, ``u_tiles/wire11546``, which repair had left at
(337.1, 56.5) um over the tile RAM ``g_macro[0]``, more than the default
reach of 500 sites (27 um) from a free site once the halo and the padding
are counted. With ``DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}``
the same command passed: placement gates clean, ``signoff run --early``
PARTIAL with 5 passed, the floorplan check 18 of 18 at 49.1% (42,685 um²)
with its self-test, and the scan shift of all 16 chains.
