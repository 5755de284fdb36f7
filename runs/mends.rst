RTL mends after the freeze
==========================

Four defects of the frozen RTL were mended in one change (commit
``8b24c17``), as a new run rather than an ECO: A0 is built again from
synthesis, and B0 is to be built from A0's new final netlist. Each defect
shows at the ports with a stream that the specification allowed. The
testbench runs that show them are in commit ``fe7e731`` and the
specification's new rules in commit ``3eea29a``. A second change (commit
``b3889fc``) lowered the limit of luma blocks ahead from three to two, as an
ECO on the routed databases; see the last part, Two luma blocks ahead.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
   * - Four 32x32 luma blocks ahead of the oldest open Cr block, against a
       reconstruction block that holds one rY block, stopped every port
       about 3,300 cycles after reset
     - rY of a luma block is written behind the apply read of the previous
       unit's Cr block, and the next luma block's levels wait for that rY at
       the port. The blocks between them then fill the row stage, transpose
       and column stage, and the Cr block's apply read stops. The block
       took up to 16 luma blocks ahead (``SIZE_DEPTH``)
     - ``tq_ccp`` holds a luma block at the CCP input while three are ahead
       of the oldest Cr block that has not arrived (``LUMA_AHEAD``)
   * - ``res_ready``, ``rec_ready`` and ``lvl_valid`` still high at edge 5
       of a reset, the first edge at which their unit is in reset
     - The port registers were cleared by the unit's own piped reset, so at
       edge 5 they held the value set at edge 4
     - ``tq_reset_pipe`` also gives ``port_reset``, its last two stages
       ORed, which clears the three registers at edge 4 and releases them
       with the unit
   * - Level 260 in place of 261 for a DC coefficient of 3328 at QP 2
     - ``remainder_bits`` in ``tq_rdoq`` and the model counted the unlimited
       Exp-Golomb prefix. With extended precision processing the prefix
       escapes at u = 130, where every value takes 32 bins
     - Both return 32 bins for u of 130 or more
   * - An empty block in place of last position 4 on a vertical scan
     - The last-position groups took x from the column on every scan, where
       H.265 clause 7.4.9.11 swaps the coordinates when scanIdx is 2
     - ``tq_rdoq`` carries a vertical-scan flag to the lookup stage and swaps
       the coordinates there; the model swaps them in ``last_cost``

The stream of four blocks ahead cannot complete with one rY block in the
memory plan, whatever the block admits: the Cr block's whole apply read
must pass while the second luma block's levels wait at the port and the
third luma block and the Cb block lie between them, and the row stage,
transpose and column stage hold no more than that. Run against the
one-block reconstruction model, eight such units stopped on the old RTL
with an rY beat waiting at ``rec_ready`` for more than 1,800 cycles (the
bench's bound in that trial), at cycle 5,427 at two lanes and 3,722 at four. The specification therefore
limits the stream to three luma blocks ahead, and the stream of four ahead
now stops at ``res_ready`` after seven beats of its fourth luma block, as
the specification states for a stream that holds back the Cr block.

Testbench runs
--------------

Three runs were added to the bench, and the two reset runs check more:

- ``ahead``: eight 32x32 units, ten units with small luma blocks between
  32x32 ones and 24 units of random sizes, each with luma three blocks
  ahead and CCP on, against a reconstruction block that returns each rY
  block from the cycle after the luma block's last level, holds one, and
  keeps ``lvl_ready`` low on the next luma block's levels until it has been
  taken. It fails when an rY beat waits at ``rec_ready`` for more than three
  block times of a 32x32 block, as does ``workload``.
- ``ahead_limit``: four 32x32 luma blocks ahead of the first Cr block. It
  fails when more than seven beats of the fourth are taken, and passes once
  the ports have been quiet for 3,000 cycles with every level of the first
  three blocks received.
- ``rules``: the escape case and the vertical case above, closed by zero
  chroma blocks, then 24 blocks of large levels at QP 0 to 6 with every scan
  and random tables. The generator stops unless the model gives level 261
  and trailer 0x0004 for the two cases.
- ``reset_mid`` and ``reset_min`` now assert a mid-traffic reset in a cycle
  in which ``res_ready`` and ``rec_ready`` are high and an output beat is
  held, offer beats on both inputs through the first eight edges, take the
  held beat from edge 5, and fail when any of the three ports is high at
  edge 5 or later.

The same bench at both lane counts, on the RTL before the mends (commit
``e2bfa2f``) and after it (Verilator, ``scripts/bench_lanes.sh`` at four
lanes, the sign-off command at two):

.. list-table::
   :header-rows: 1

   * - Run
     - Before, LANES = 2
     - Before, LANES = 4
     - After, both
   * - ``ahead_limit``
     - beat 8 of block 3 taken
     - beat 8 of block 3 taken
     - pass, held after 7 beats
   * - ``rules``
     - beat 0 differs (level 0x104 for 0x105)
     - beat 0 differs
     - pass
   * - ``reset_mid``, ``reset_min``
     - ``res_ready`` high at edge 5
     - ``res_ready`` high at edge 5
     - pass
   * - ``sizes``
     - beat 175 differs (a vertical block)
     - beat 175 differs
     - pass
   * - ``ahead``
     - pass
     - pass
     - pass

``ahead`` passes before the mend too, since it keeps to the new limit; the
stream of three ahead completed on the old design as well. To see each reset
check fail alone, copies of the mended RTL with one port's clear undone were
run: each reset run then fails on that port (``res_ready``, ``rec_ready`` or
``lvl_valid`` high at edge 5). With the vertical swap undone, ``rules``
fails at the vertical block (trailer 0x4000 for 0x0004) and ``sizes`` at
beat 175.

The longest wait of an rY beat at ``rec_ready`` (cycles with ``rec_valid``
high and ``rec_ready`` low), from the mended RTL:

.. list-table::
   :header-rows: 1

   * - Stream
     - LANES = 2
     - LANES = 4
   * - ``workload`` (Y0, Y1, Cb0, Cr0, Y2 order, rY 32 cycles after the levels)
     - 426
     - 222
   * - ``workload`` with the one-block reconstruction model
     - 266
     - 12
   * - ``ahead``
     - 916
     - 440
   * - six further random streams three ahead (not committed)
     - 750 to 1,154
     - 256 to 406

The specification gives three block times (1,536 and 768 cycles) as the
bound at full rate, which the bench checks on ``ahead`` and ``workload``.
That bound rests on these runs and on the order of blocks that the limit
allows, not on a proof.

``signoff run signoff/tq.toml --only lock,design,bench`` passes with 13
bench items (24 s), and coverage passes. ``make bench-lanes4`` passes all
10 runs at four lanes; on the RTL of ``e2bfa2f`` it failed 5 of them.

Run place-a0-18: A0 from synthesis of the mended RTL
----------------------------------------------------

``make place VARIANT=a0 NUM_CORES=12`` on the RTL of commit ``8b24c17``
with the flow files of ``e2bfa2f`` (unchanged since). Synthesis took 12
minutes and gave 295,852 cells (51,806 um² with the macros), global
placement 13.5 minutes, and detailed placement with the placement gates
8 minutes::

    Placed timing at ss: setup WNS -39.2 ps, TNS -109.6 ps, hold WNS 25.9 ps
    Placed timing at ff: setup WNS 213.4 ps, TNS 0.0 ps, hold WNS -11.9 ps
    Placement gates: constraints, placement, macros and supplies clean

The floorplan and scan check passes 19 of 20 items on the placed database.
Utilization reads 47.0% (40,844 um² of cells) against 50 ± 2, as on
place-a0-16 (47.2%), since the tree and the repairs are still to come; the
item is judged on the final database. SLVT is 20.8% of 291,027 cells, and
the 16 chains hold 2,195 to 2,196 flops.

Run cts-a0-18 and grt-repair-a0-18: tree, port clocks and repairs
-----------------------------------------------------------------

``make cts VARIANT=a0 NUM_CORES=12``. The tree took 8 minutes with the
port-clock step, which now counts the scan ports' registers too (419 port
registers, commit ``bcecd75``). It moved five clock pins in one round and
brought every port register within 30 ps of the mean on placement
parasitics::

    port_clock: round 1: 419 port registers, mean arrival 617.5 ps, 115 beyond 30 ps, worst -61.5 ps at u_tiles/write_data\[225\]$_DFF_P_
    port_clock: after round 1: 419 port registers, mean arrival 621.4 ps, 0 beyond 30 ps, worst +28.1 ps at u_col/u_core/g_column\[1\].stage0_digits\[190\]$_DFF_P_

The repair after the tree buffered 47 nets and ended at setup +0.3 ps and
hold +10.0 ps with 55 hold buffers. The two passes on global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - Pass
     - Global route before
     - SPEF read
     - After repair
     - Hold buffers
   * - 1
     - -70.6 ps, hold -7.8 ps
     - -56.9 ps
     - -10.7 ps, hold +10.0 ps
     - 172
   * - 2
     - -61.7 ps, hold +5.5 ps
     - -46.3 ps
     - -9.8 ps, hold +10.0 ps
     - 35

The flow's global route of the result has no overflow (2,411,309 um, M2 at
56.6%) and reads::

    grt_report: setup -66.0 ps, hold 5.3 ps, 63 slew and 0 capacitance violations

against -103.8 ps on grt-repair-a0-17 and -115.7 ps on the route of
drt-a0-16, both of the RTL before the mends. Unlike those runs, neither
repair pass reached 0 ps on its own parasitics.

Run drt-a0-18: detailed route of the mended A0
----------------------------------------------

``make route VARIANT=a0 NUM_CORES=14`` on grt-repair-a0-18, with nothing
else beside it. The router ran its whole schedule in one session and left
no violation (``make route-table``)::

    Iteration  Kind             Violations    Elapsed        CPU  Memory (MB)    Peak (MB)
    0          optimization          64421   00:24:32   04:31:41     43933.07     47819.73
    1          optimization           6626   00:39:50   06:01:51     38722.24     47819.73
    2          optimization           4027   00:11:41   02:13:01     35608.54     47819.73
    3          optimization            124   00:04:16   00:46:04     36060.46     47819.73
    4          optimization              1   00:00:36   00:02:28     36068.21     47819.73
    5          guides tiles              1   00:00:02   00:00:03     36073.03     47819.73
    6          stubborn tiles            0   00:00:08   00:01:18     36080.60     47819.73
    total                                0   01:21:15   13:36:36     36080.75     47819.73

The step took 1 hour 24 minutes with a peak of 49.0 GB, up to about 20 GB
of it in swap, against 2 hours 5 minutes for drt-a0-16. The post-route ECO
(``make eco``) was not run: its routing session on drt-a0-16 took over three
hours. Fill, the final report and the GDS merge (``make finish-stage``)
took 16 minutes. The final report's own drop analysis (9.68%) feeds the
grid from the platform's defaults and is not the sign-off figure.

On the final database the floorplan and scan check passes all 20 items:
utilization 48.6% (42,277 um² of cells), SLVT 20.6% of 300,624 cells, and
16 chains of 2,195 to 2,196 flops. The scan shift simulation of the final
netlist passes all 16 chains. Its self-test first judged no chain: the copy
that ``scripts/scan_break.py`` wrote put an escaped net name before a
closing parenthesis with no space, which Icarus rejects. With that fixed
(commit of this record) the self-test fails chain 5 alone, as it must.
``doc/a0_final.png`` is drawn from this database.

Run place-b0-4: B0 from the mended A0's final netlist
-----------------------------------------------------

``make b0-outline`` on drt-a0-18's final database::

    b0_outline: B0 372.222 x 257.400 um, die area 95810 um2, 76879 um2 free, utilization 54.99%
    b0_outline: PASS, 372.222 um is within the B0 limit of 381.5 um

``make place VARIANT=b0 NUM_CORES=4`` at low priority beside A0's sign-off
run read A0's final netlist without its taps and fill and placed it
(global placement 15 minutes, detailed placement 7)::

    Placed timing at ss: setup WNS -239.2 ps, TNS -2288.0 ps, hold WNS 12.0 ps
    Placed timing at ff: setup WNS 243.5 ps, TNS 0.0 ps, hold WNS -11.6 ps
    Placement gates: constraints, placement, macros and supplies clean

The next stage target, ``make cts VARIANT=b0``, found synthesis, floorplan
and placement current (``Nothing to be done``), so the fix of commit
``9a75914`` for B0's stage targets works.

Run cts-b0-4 and grt-repair-b0-4: B0's tree and repairs
-------------------------------------------------------

``make cts VARIANT=b0 NUM_CORES=4`` at low priority beside A0's sign-off
run. The port-clock step counted 415 port registers and took the worst from
+104.7 to -43.1 ps in two rounds, seven clock pins in all::

    port_clock: round 1: 415 port registers, mean arrival 537.5 ps, 233 beyond 30 ps, worst +104.7 ps at u_ingress/pin_valid_raw$_SDFF_PP0_
    port_clock: after: 415 port registers, mean arrival 543.7 ps, 3 beyond 30 ps, worst -43.1 ps at u_tiles/g_macro\[0\].macro_we$_SDFF_PP0_

The repair after the tree met setup (0.0 ps) and left hold at -29.4 ps on a
CCP RAM address pin, with 59 hold buffers. The two passes on global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - Pass
     - Global route before
     - SPEF read
     - After repair
     - Hold buffers
   * - 1
     - -71.5 ps, hold -18.7 ps
     - -59.7 ps
     - -5.3 ps, hold +6.4 ps
     - 6
   * - 2
     - -116.5 ps, hold -21.0 ps
     - -107.7 ps
     - -2.0 ps, hold +6.9 ps
     - 4

Unlike A0, B0's second pass started from a worse global route than the
first, so the first pass's repairs routed worse than they were timed; which
nets moved was not looked at. The flow's global route and the detailed route
of B0 have not run: the router needs the whole machine for about two hours,
and the session ended first.

Run so-a0-18: full sign-off on drt-a0-18
----------------------------------------

``signoff run signoff/tq.toml -j 12 --record`` on the final database of
drt-a0-18, 2 hours 10 minutes, with B0's placement and repairs beside it at
low priority::

    SIGNOFF FAIL tq-a0 (not signed off): 24 passed; failed: routing, clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - so-a0-16 (RTL before the mends)
     - so-a0-18 (mended RTL)
   * - setup at SS
     - -93.6 ps, 525 endpoints, TNS -9.0 ns
     - -78.1 ps, 166 endpoints, TNS -4.75 ns
   * - hold at FF
     - -7.9 ps, 37 endpoints
     - -3.0 ps, 1 endpoint
   * - slew at SS
     - 153 pins, worst 0.557 ns
     - 92 pins, worst 0.374 ns
   * - clock slew at TT
     - 61.6 ps on 4 pins
     - passes
   * - port skew at SS
     - 95.8 ps, 70 of 414 port registers
     - 86.0 ps, 7 of 415
   * - routing
     - 0 violations
     - 1 M3 corner spacing
   * - power on the workload
     - 176.6 mW
     - 175.9 mW

drc, lvs, rtl, equiv, gatesim (20 of 20), crossings, ir, grid, macros,
placement, parasitics, corners, sdc, constrained, exceptions, goals and the
checks on the RTL pass. The worst setup path runs from
``u_rdoq/applied_head[11]`` into the ``u_rdoq/u_response`` entries; it was
not analysed in this session. The worst hold path is
``u_tiles/write_data[55]`` into tile RAM 0. The port registers over the
limit are the first registers of scan chains 10 and 11, ``u_config``'s
``sig_flat[75]`` and ``[193]`` (see the next section). Sign-off's routing check found one M3 corner spacing
(``net46800`` and ``u_row/u_core/_04156_`` at 161.379, 100.809 um) that the
router's own count did not. The clock-slew row of the pending list matched
nothing and was removed. Figures are in ``runs/signoff.csv``.

Reading so-a0-18's misses
-------------------------

Setup. The worst path (-78.1 ps at SS) launches at
``u_rdoq/applied_head[11]``, clocked at 0.582 ns on leaf
``clkbuf_leaf_161_clk_regs``, and is captured at
``u_rdoq/u_response/entry[7][3]``, clocked at 0.489 ns on leaf
``clkbuf_leaf_205_clk_regs``: 92.5 ps of skew against the path, of which
the common clock path gives back 45.6 ps. The data path (0.977 ns) is the
read of ``u_config``'s rate tables with an address from ``u_rdoq``: from
the register through the table decode (``u_config/_14296_``, an OR4) into
the 77-load buffer ``u_config/place39278``, whose far pin at
``u_config/_15854_`` arrives 175 ps after it, then the read's AND-OR tree
(``_15855_`` to ``_15947_``) and back into ``u_rdoq``. No change was made
for it.

Port skew. A probe session on the repaired tree database of A0
(``4_cts.odb``) with placement parasitics listed, by the port-clock step's
own procedure, 415 port registers, among them ``u_config/sig_flat[75]``
and ``[193]``, and read ``sig_flat[193]``'s clock at 761 ps, behind
``u_config``'s ``sig_clk`` gate. The port-clock step in the tree stage had
counted 419 registers and ended within 30 ps; the step that orders the
scan chains ran after it and made other registers the chains' first and
last ones. In so-a0-18 all 240 ``sig_flat`` registers are clocked 82 to
88 ps after the mean at SS, and chains 10 and 11 begin at two of them.
``flow/post_cts.tcl`` now orders the chains before the port-clock step
(commit ``e4d4da1``); no tree has been built with it. B0 is unaffected:
its netlist keeps A0's chains, and its tree stage skips the scan order.

Run drt-b0-4: B0's global and detailed route
--------------------------------------------

``make route VARIANT=b0 NUM_CORES=14`` on grt-repair-b0-4, with nothing
else beside it. The flow's global route needed 6 extra iterations and ended
with no overflow (2,530,264 um, M2 at 63.5%, M3 at 47.9%)::

    grt_report: setup -71.3 ps, hold -2.5 ps, 2 slew and 0 capacitance violations

The detailed router ran its whole schedule in one session, 1 hour 24
minutes with a peak of 47.7 GB (``make route-table``)::

    Iteration  Kind             Violations    Elapsed        CPU  Memory (MB)    Peak (MB)
    0          optimization          67310   00:23:49   04:16:09     43819.82     47739.68
    1          optimization           7533   00:39:23   05:45:18     37341.13     47739.68
    2          optimization           4381   00:12:45   02:23:42     33765.60     47739.68
    3          optimization             60   00:04:32   00:49:43     34350.98     47739.68
    4          guides tiles              6   00:00:15   00:00:59     34379.89     47739.68
    5          guides tiles              6   00:00:06   00:00:09     34388.21     47739.68
    6          stubborn tiles            0   00:00:39   00:07:28     34395.56     47739.68
    total                                0   01:21:40   13:23:39     34395.77     47739.68

``make finish-stage VARIANT=b0 NUM_CORES=4`` (fill, final report, GDS
merge) took 12 minutes. No ECO ran on B0. On the final database:

- floorplan and scan check (``make check CHECK_STAGE=final``): 20 of 20,
  utilization 55.3% (42,528 um² of cells in 76,846 um² free, limit
  55 ± 2), SLVT 20.5% of 303,754 cells, 16 chains of 2,195 to 2,196 flops;
- ``make pins`` against drt-a0-18's final database: 15 of 15, the same
  309 ports at the same places, no cell beyond 21,267 buffers and
  inverters added, 700,809 pins on the same logical nets;
- scan shift of the final netlist: 16 of 16 chains; its self-test fails
  chain 5 alone.

``doc/b0_final.png`` is drawn from this database.

Run eco-a0-18: post-route ECO on drt-a0-18, routed again from guides
--------------------------------------------------------------------

``make eco-stage VARIANT=a0 ECO_REROUTE_ALL=1 NUM_CORES=8`` on the routed
database of drt-a0-18 (commit ``00ac931``). The first attempt stopped in
the repair session: the port-clock step, run on the routed timing, found
19 port registers beyond 30 ps (worst ``u_config/sig_flat[193]`` at +89.7
ps) and moved four gates' clock pins, and the next command,
``repair_design``, stopped with ``EST-0104 inconsistent parasitics state``.
The step had not run in an ECO before. The second attempt ran with the
step left out (``ECO_PORT_CLOCK=0``), so the port skew is untouched. A
probe session on the same database and SPEF repeated the stop: after the
step had moved the clock pins of seven nets by odb edits, ``repair_design``
stopped with ``EST-0104`` twice, while in the second attempt, with no edit
before it, it ran. ``estimate_parasitics`` takes no list of nets here
(``STA-0562``), so the moved nets could not be estimated alone; the stop is
not mended.

The repair session, on OpenROAD's extraction of the routed database at SS
and FF, buffered 21 nets for slew, repaired the 166 setup endpoints (18
buffers, 18 cells resized) and put in 194 hold buffers; 242 cells were
added, resized or moved, and every other cell was held in place. It then
took the wires off all 299,342 routed nets, and every one of the 299,857
nets had guides. The routing session routed the whole block from those
guides on 8 threads, with B0's sign-off run beside it for most of the time
(up to 49 GB in swap): 2 hours 33 minutes, peak 46.1 GB, no violation::

    Iteration  Kind             Violations    Elapsed        CPU  Memory (MB)    Peak (MB)
    0          optimization          65054   01:00:45   04:40:38     34139.20     40180.50
    1          optimization           6880   01:01:57   05:08:38     13128.03     46117.07
    2          optimization           4213   00:22:10   02:11:00     25140.13     46117.07
    3          optimization            138   00:06:55   00:48:10     24920.25     46117.07
    4          optimization              1   00:00:40   00:02:41     24945.22     46117.07
    5          guides tiles              1   00:00:02   00:00:02     24954.90     46117.07
    6          stubborn tiles            0   00:00:11   00:01:13     24960.20     46117.07
    total                                0   02:32:50   12:52:32     24962.93     46117.07

The stage's gate (``scripts/eco_gate.py``) on OpenROAD's extraction before
and after::

    eco_gate: the routing session left 0 violations
    eco_gate: 5_2_route_drt.odb: setup -78.1 ps, hold -7.9 ps, 100 slew and 0 capacitance violations
    eco_gate: 5_2_eco.odb: setup -55.9 ps, hold 7.8 ps, 95 slew and 0 capacitance violations
    eco_gate: PASS, no slack or limit is worse than before the ECO

So the repair's setup gain of 79.8 ps on estimates kept 22.2 ps once
routed, hold closed, and the slew misses fell by five only. The result
took the place of the routed database (``5_2_route.odb``).

``make finish-stage VARIANT=a0 NUM_CORES=4`` on the result took 16
minutes. On the new final database the floorplan and scan check passes 20
of 20 (utilization 48.6%, 42,296 um² of cells; SLVT 20.6% of 300,860
cells), and the scan shift passes all 16 chains, its self-test failing
chain 5 alone. ``doc/a0_final.png`` is drawn from this database.

Run so-a0-19t: sign-off's timing group on eco-a0-18
---------------------------------------------------

``signoff run signoff/tq.toml --only timing -j 6`` on the final database of
eco-a0-18, beside B0's full sign-off run. It extracts afresh and times both
modes at every corner; it is not a sign-off run, and drc, lvs, routing and
the rest were not run on this database.

.. list-table::
   :header-rows: 1

   * - Check
     - so-a0-18 (drt-a0-18, full run)
     - so-a0-19t (eco-a0-18, timing group)
   * - setup at SS
     - -78.1 ps, 166 endpoints, TNS -4.75 ns
     - -55.9 ps, 127 endpoints, TNS -3.03 ns
   * - hold
     - -3.0 ps at FF, 1 endpoint
     - passes at every corner
   * - slew
     - 92 pins at SS, 56 at TT, 62 at FF, worst 0.374 ns
     - 73 at SS, 72 at TT, 93 at FF, worst 0.414 ns at FF

The worst setup path now runs from ``u_transpose/next_layout`` into the
``u_transpose/skid`` registers. The worst slew pins hang on
``u_transpose/net35226``, one BUFx24 driving 99 loads. Sign-off's setup
figure equals OpenROAD's extraction in the ECO's gate (-55.9 ps). The
pending hold row matched nothing and was removed; the setup and slew rows
carry the new figures.

Run so-b0-4: full sign-off on drt-b0-4
--------------------------------------

``signoff run signoff/tq_b0.toml -j 10 --record`` on the final database of
drt-b0-4 (RTL of ``8b24c17``), 2 hours 10 minutes, beside the routing
session of eco-a0-18 for its first 45 minutes. A first attempt at
``-j 8``, started with the ECO's router, was killed by the kernel for
memory after 84 minutes (the router then held about 46 GB and the sign-off
run's own process 24 GB, with 49 GB in swap), and left no result; a second
swap file of 16 GB was added before the ECO's router reached its peak. The
second attempt::

    SIGNOFF FAIL tq-b0 (not signed off): 26 passed; failed: clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - so-b0-3 (RTL before the mends)
     - so-b0-4 (mended RTL)
   * - setup at SS
     - -77.8 ps, 258 endpoints, TNS -3.9 ns
     - -112.1 ps, 411 endpoints, TNS -10.11 ns
   * - hold
     - -34.3 ps at SS, -13.0 ps at FF (39)
     - -4.9 ps at SS (104), -10.8 ps at TT (1), -14.2 ps at FF (6)
   * - slew
     - 138 pins at SS, 100 at TT, 165 at FF, worst 0.525 ns
     - 78 pins at SS, none at TT or FF, worst 0.406 ns
   * - clock slew at TT
     - passes
     - 142.2 ps against 60 on 2 pins
   * - port skew
     - 74.1 ps at SS on 1 of 414
     - passes (47.1 ps)
   * - routing, drc, lvs
     - pass
     - pass (0 router violations, no judged marker)
   * - power on the workload
     - \-
     - 175.3 mW
   * - static IR drop
     - \-
     - 1.83%

frozen (ports, logic and pin order against A0), equiv, rtl, gatesim (20 of
20), crossings, power, ir, grid, macros, placement, parasitics, corners,
sdc, constrained, exceptions, goals and the checks on the RTL pass.

The worst setup path lies inside ``u_rdoq``'s gated branch: from
``u_rdoq/j_error_zero[4]``, clocked at 0.572 ns behind a clock repeater
(``clkrep_5241165``), through the trellis's carry chain (0.983 ns) into
``u_rdoq/k_dist_zero[17]``, clocked at 0.458 ns on a sibling leaf. The two
clock pins over the slew limit are ``u_ingress/pin_valid_raw`` and
``u_ingress/res_ready``, which the port-clock step moved from their leaf
onto ``net53882``, a net above the leaves whose nearest sink lay 13 to 21
um away: the step judges the arrival it gains, not the slew of the wire it
adds. The pending row for port skew matched nothing and was removed; a row
for the clock slew was added. Figures are in ``runs/signoff.csv``.

Views of eco-a0-18 and drt-b0-4
-------------------------------

``make views-variant VARIANT=a0`` and ``VARIANT=b0`` (``NUM_CORES=4``,
side by side) wrote GDS, LEF abstract, netlist, SDC of each mode, and SPEF
and Liberty model at SS and FF, each corner in a session of its own, in
about 10 minutes each. ``scripts/spef_log_check.sh`` passed both sessions
of both outlines (every SPEF name found).

Two luma blocks ahead
=====================

Defect and mend
---------------

With three luma blocks ahead of the oldest open Cr block, the levels of the
third luma block could wait at the port for the rY block of the second,
which is written only behind the apply read of the first unit's Cr block,
while the stream placed configuration packets, or the Cb blocks of later
units with CCP off, between the third luma block and that Cr block. The
pipeline behind the CCP unit then had to carry all of them, and the stream
stopped on every port. ``tq_ccp`` now takes a luma block only once the Cr
block of the unit two before it has been taken (``LUMA_AHEAD = 2``, commit
``b3889fc``), so everything that the stream sends before it lies behind that
Cr block's apply read. The model states the same limit, and the generator
fails unless only ``ahead_limit`` sends a luma block beyond it.

Testbench runs
--------------

``ahead_between`` (new) sends luma blocks at the limit, then 300
configuration reads or 300 rate-table writes, then the chroma of those
units, at 8x8, 16x16 and 32x32; then a steady stream with 40 reads after
every luma block; then units whose Cb blocks, CCP off but the first, come
before their Cr blocks. It runs against the reconstruction model of
``ahead``, which holds one rY block. ``ahead`` now also sends units whose Cb
blocks come before their Cr blocks, ``ahead_limit`` sends three luma blocks
ahead and expects the third held after at most seven beats, and ``dense``
sends its third luma block after the first unit's chroma (the same blocks
and levels).

.. list-table::
   :header-rows: 1

   * - RTL and cases
     - ``ahead_between``, LANES = 2
     - Every run, LANES = 2 and 4
   * - RTL of ``82c4261`` (three ahead), cases generated at the limit of three
     - watchdog: no transfer for 10,000 cycles at cycle 10,629
     - not run
   * - RTL of ``b3889fc`` (two ahead), cases at the limit of two
     - pass
     - 11 of 11 pass at both lane counts (``scripts/bench_lanes.sh``)

The longest wait of an rY beat at ``rec_ready`` on the RTL of ``b3889fc``
(cycles with ``rec_valid`` high and ``rec_ready`` low):

.. list-table::
   :header-rows: 1

   * - Stream
     - LANES = 2
     - LANES = 4
   * - ``workload``
     - 426
     - 222
   * - ``ahead``
     - 778
     - 267
   * - ``ahead_between`` (300 configuration packets between a luma block and
       the Cr block of the unit before it)
     - 1,645
     - 1,136

The bench checks two block times of a 32x32 block (1,024 and 512 cycles),
the specification's bound, on ``workload`` and ``ahead``. The bound rests on
these runs and on the order of blocks that the limit allows, not on a proof.
Probes of 32x32 units with N reads before the chroma (not committed) gave
266, 1,016, 1,170, 1,645 and 3,304 cycles at two lanes for N = 0, 34, 100,
300 and 1,000 (about 2.4 cycles a read beyond 100), and 1,544 and 2,944 with
300 and 1,000 rate-table writes; the specification therefore bounds the wait
only without such packets and says that they lengthen it.

Sign-off's lock, design, bench (14 items), mutants (29 of 30 and 20 of 20,
the transpose write clock survives as before) and coverage (99.88% of lines,
99.07% of branches) pass on ``b3889fc``, and so do the four-state reset
simulation and its self-test. Block time (512 and 256 cycles) and the luma
and chroma latencies (873 and 507 cycles) are as before.

Run func-a0-20: the edits alone, other wires kept
-------------------------------------------------

``make eco-func VARIANT=a0 NUM_CORES=8`` on eco-a0-18's routed database
(commit ``e09b4dd`` holds the files). ``scripts/eco_luma_ahead.py`` found
ahead_room (``u_ccp/_15875_``, an AO21) among the 72 nets that depend on the
count registers alone, and planned one XOR2x2 for its A2 net and the removal
of two cells; the edits, legalization (the new cell in the old driver's
place) and the global route of five nets passed. The router, keeping every
other wire, stopped once on DRT-1231 at an untouched scan pin
(``u_col/gather[1106]/SE``), destroyed that net's wires and routed again (1
hour 9 minutes, 47.7 GB peak), and ended with five violations beside the
new cell (two shorts and three end-of-line keep-outs on M2 and M3 between
``net32926``, ``u_ccp/_34666_``, ``u_ccp/net46508`` and ``net46506``), which
it kept through its last 40 iterations. The gate stopped the stage, and the
database was set aside.

Run eco-a0-21: the edits with a timing repair, routed again from guides
-----------------------------------------------------------------------

``make eco-stage VARIANT=a0 ECO_FUNC=1 ECO_REROUTE_ALL=1
ECO_SOURCE=5_2_route_func_in.odb NUM_CORES=14`` with ``ECO_PORT_CLOCK=0``,
on eco-a0-18's database (files of commit ``e09b4dd``). Its first attempt
made the edits ahead of the repair, and repair_design stopped with
``EST-0104`` (inconsistent parasitics state), as it does after the
port-clock step's edits on routed parasitics; the edits now follow the
repair. The extraction of that attempt (``5_2_eco_extract.log``, setup
-55.9 ps, hold +7.8 ps, 95 slew pins) served the second, whose remaining
steps were run as ``make -n`` printed them: the repair, the routing, the
extraction of the result, ``scripts/spef_log_check.sh``,
``scripts/eco_gate.py`` and ``eco_luma_ahead.py --check``.

The repair inserted 7 buffers, resized 9 cells and added 57 hold buffers
(setup +2.4 ps and hold +10.0 ps on its estimates); with the edits, 70
cells were new, resized or moved. The router took every wire off and routed
the block from guides in 1 hour 11 minutes on 14 threads (47.8 GB peak):
65,318 violations after iteration 0, 4,162 after iteration 2, 90 after
iteration 3, one through iteration 17 and the next, and none at the end::

    eco_gate: 5_2_route_func_in.odb: setup -55.9 ps, hold 7.8 ps, 95 slew and 0 capacitance violations
    eco_gate: 5_2_eco.odb: setup -48.8 ps, hold 9.6 ps, 92 slew and 0 capacitance violations
    eco_gate: PASS, no slack or limit is worse than before the ECO
    eco_luma_ahead: PASS, \u_ccp/_15875_ holds the limit of two and feeds [('u_ccp/_64721_', 'B1')]

The worst setup path is again ``u_transpose/next_layout`` into
``u_transpose/skid[127]``. ``make finish-stage`` wrote the final database
and GDS. On it the floorplan and scan check passes 20 of 20 (utilization
48.7%, SLVT 20.6% of 300,924 cells, 16 chains of 2,195 to 2,196 flops) and
the scan shift passes all 16 chains, its self-test failing chain 5 alone.

Run so-a0-21: full sign-off of eco-a0-21
----------------------------------------

``signoff run signoff/tq.toml -j 7 --record --out build/so-a0-21`` on
eco-a0-21's final database, beside B0's router (2 hours 51 minutes). The
result is SIGNOFF FAIL with 24 checks passing, among them equiv (the
ECO'd netlist against the synthesis of the RTL of ``b3889fc``), gatesim
(22 of 22), drc, lvs, ir, power (175.9 mW) and the checks on the RTL.
routing failed only on the pending row of an M3 corner spacing that no
longer matched a miss, and the row is removed. Three checks stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - so-a0-18 (drt-a0-18)
     - so-a0-21 (eco-a0-21)
   * - Setup at SS
     - -78.1 ps, 166 endpoints
     - -48.8 ps, 68 endpoints, TNS -2.33 ns
   * - Hold
     - -3.0 ps at FF
     - met at every corner
   * - Slew pins over the limit at SS
     - 100
     - 70 (62 at TT, 89 at FF)
   * - Port skew at SS
     - 86.0 ps
     - 83.5 ps, 7 of 415 port registers

63 of the 68 failing endpoints start at ``u_transpose/next_layout`` and end
at ``u_transpose/skid`` or ``u_transpose/head``. Each runs through
``u_transpose/net35226``, a BUFx24 (``place35243``) that drives 98 loads
spread over 33 by 14 um, routed mostly on M2 and M3 (about 160 um), whose
farthest loads see 0.22 ns from the buffer's output at SS::

    98   77.9677    0.0233    0.0470    1.2774 v u_transpose/place35243/Y (BUFx24_ASAP7_75t_L)
     1    1.3755    0.0365    0.2337    1.5111 v u_transpose/_16669_/Y (OR4x1_ASAP7_75t_R)

The same net carries 62 of the slew pins. The ECO's repair had not seen
it: ``repair_design`` estimates every net again from placement, so it found
3 slew violations where the routed parasitics held 95, and its estimates
put the path at +2.4 ps.

Run eco-b0-5: B0 with the limit of two
--------------------------------------

``make eco-stage VARIANT=b0 ECO_FUNC=1 ECO_REROUTE_ALL=1 NUM_CORES=8`` with
``ECO_PORT_CLOCK=0`` on drt-b0-4's database (files of commit ``48c6af2``,
which finds the escaped names of B0's flat database). The edits were those
of A0 (``u_ccp/_15875_`` found among 68 nets, one XOR2x2 in place of two
cells). The repair inserted 20 buffers for 17 slew violations and 62 for
setup, resized 153 cells and added 577 hold buffers, 714 cells new,
resized or moved in all. The router routed the block again from guides in
2 hours 58 minutes on 8 threads beside so-a0-21 (42.1 GB peak), with 95
violations after iteration 3, 8 after iteration 4 and none at the end::

    eco_gate: 5_2_route_drt.odb: setup -112.1 ps, hold -14.2 ps, 78 slew and 0 capacitance violations
    eco_gate: 5_2_eco.odb: setup -73.8 ps, hold 8.2 ps, 16 slew and 0 capacitance violations
    eco_gate: PASS, no slack or limit is worse than before the ECO
    eco_luma_ahead: PASS, \u_ccp/_15875_ holds the limit of two and feeds [('u_ccp/_64721_', 'B1')]

The worst path is still the trellis carry chain of ``u_rdoq``
(``j_error_zero[0]`` into ``k_dist_zero[17]``). ``make finish-stage`` wrote
the final database and GDS. On it the floorplan and scan check passes 20
of 20 (utilization 55.4%, SLVT 20.5% of 304,409 cells) and the scan shift
passes all 16 chains (2,195 to 2,196 flops), its self-test failing chain 5
alone. ``doc/b0_final.png`` is drawn from this database.

``make pins`` against eco-a0-21 passes 14 of 15 items. It fails pin
connections on four pins of two cells in ``u_transpose`` (B and C of
``_17014_``, A1 and A2 of ``_17052_``), whose nets are exchanged between
the outlines. B0 was built from drt-a0-18's netlist, and A0's repairs in
eco-a0-18 and eco-a0-21 each swapped the pins of two cells
(``RSZ-0043``), inputs in which the cells' functions are symmetric. The
comparison now accepts inputs of one cell exchanged where the cell's
Liberty function, evaluated over its whole truth table, is unchanged, and
lists them. With it ``make pins`` passes 15 of 15 (4 pins on 2 cells
swapped, an OA211x2 and an AOI21x1), and ``make pins-selftest`` passes: a
copy with A and B of a NAND2 exchanged passes every item with the swap
listed, and a copy with A1 and B of an AO21 exchanged fails pin
connections alone.

Run so-b0-5: full sign-off of eco-b0-5
--------------------------------------

``signoff run signoff/tq_b0.toml -j 11 --record --out build/so-b0-5`` on
eco-b0-5's final database, beside A0's next ECO (2 hours 22 minutes). The
result is SIGNOFF FAIL with 26 checks passing, among them equiv, frozen,
gatesim (22 of 22), crossings, drc, lvs, routing, ir (1.83%), power
(175.3 mW) and port skew (48.8 ps). slack failed on setup and on the
pending row of B0's hold, which no longer matched a miss and is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - so-b0-4 (drt-b0-4)
     - so-b0-5 (eco-b0-5)
   * - Setup at SS
     - -112.1 ps, 411 endpoints
     - -73.8 ps, 279 endpoints, TNS -4.13 ns
   * - Hold
     - -14.2 ps at FF
     - met at every corner, +7.9 ps at FF
   * - Slew pins over the limit at SS
     - 78
     - 8 (and 8 at FF)
   * - Clock slew at TT
     - 142.2 ps on 2 pins
     - 142.6 ps on the same 2 pins

The worst path is the trellis carry chain of ``u_rdoq``, 0.945 ns of data
path with the launch clocked at 0.571 ns behind a clock repeater and the
capture at 0.457 ns on a sibling leaf. Five BUFx2 in a row from B0's
repairs, each with one load, add 0.14 ns to it::

     1    4.7138    0.0346    0.0449    0.8012 ^ rebuffer46562/Y (BUFx2_ASAP7_75t_L)
     1    1.0699    0.0118    0.0236    0.8248 ^ rebuffer41196/Y (BUFx2_ASAP7_75t_SL)
     1    1.0873    0.0118    0.0212    0.8459 ^ rebuffer41194/Y (BUFx2_ASAP7_75t_L)
     1    0.9869    0.0112    0.0208    0.8668 ^ rebuffer41193/Y (BUFx2_ASAP7_75t_L)
     1    3.1826    0.0242    0.0270    0.8937 ^ rebuffer41188/Y (BUFx2_ASAP7_75t_L)

No ECO has yet taken them out.

Run eco-a0-22: slow long nets split
-----------------------------------

``make eco-stage VARIANT=a0 ECO_SOURCE=5_2_route_eco21.odb ECO_SPLIT=1
ECO_REROUTE_ALL=1 NUM_CORES=8`` with ``ECO_PORT_CLOCK=0``, on a copy of
eco-a0-21's routed database (files of commit ``53708af``, whose
``flow/eco_split.tcl`` differs from the run's only in comments). On the
routed parasitics the new step picked six nets::

    eco_split: picked u_transpose/net37551, 36 loads, worst slew 182.0 ps, worst wire 56.1 ps, setup slack -48.757500 ps
    eco_split: picked u_transpose/net35226, 98 loads, worst slew 421.1 ps, worst wire 125.9 ps, setup slack -48.757553 ps
    eco_split: picked u_config/net39261, 77 loads, worst slew 235.6 ps, worst wire 74.9 ps, setup slack 4.545364 ps
    eco_split: picked u_config/net39259, 75 loads, worst slew 207.5 ps, worst wire 65.0 ps, setup slack -0.147216 ps
    eco_split: picked u_config/net39227, 43 loads, worst slew 331.3 ps, worst wire 107.2 ps, setup slack 10.680568 ps
    eco_split: picked u_config/net37747, 68 loads, worst slew 323.9 ps, worst wire 103.9 ps, setup slack 132.072021 ps

The repair then inserted 4 buffers for slew and 1 for setup, swapped the
pins of one cell and added 10 hold buffers (setup +0.8 ps on its
estimates). The split cut five of the nets into 4, 4, 5, 5 and 8 groups
with 26 BUFx6f; the repair had already rebuffered the sixth to five loads,
which form one group, and the step left it alone. The router routed the
block again from guides in 2 hours 23 minutes on 8 threads beside so-b0-5
(45.5 GB peak, with swap): 64,898 violations after iteration 0, 7,001,
4,224, 108, then 1, and none at the end::

    eco_gate: 5_2_route_eco21.odb: setup -48.8 ps, hold 9.6 ps, 92 slew and 0 capacitance violations
    eco_gate: 5_2_eco.odb: setup -7.2 ps, hold 9.8 ps, 16 slew and 0 capacitance violations
    eco_gate: PASS, no slack or limit is worse than before the ECO

The ``u_transpose`` paths no longer lead; the worst path is now the trellis
carry chain of ``u_rdoq`` (``j_error_zero[8]`` into ``k_dist_zero[22]``,
0.935 ns of data path, launch clocked 59 ps after capture). The netlist of
the result still holds the limit of two (``eco_luma_ahead.py --check``
passes).

``make finish-stage`` wrote the final database and GDS. On it the
floorplan and scan check passes 20 of 20 (utilization 48.7%, SLVT 20.6% of
300,965 cells) and the scan shift passes all 16 chains, its self-test
failing chain 5 alone. ``make pins`` against eco-b0-5 passes 15 of 15,
with 6 pins on 3 cells swapped on symmetric inputs (the repair's swap is
the third). ``doc/a0_final.png`` is drawn from this database.

The first sign-off run on it stopped when the disk filled: crossings and
gatesim reported errors (no output), and the run ended. Older run folders
and intermediate databases were removed, and so-a0-22 was started again.

Run so-a0-22: full sign-off of eco-a0-22
----------------------------------------

``signoff run signoff/tq.toml -j 13 --record --out build/so-a0-22`` on
eco-a0-22's final database, alone on the machine after its first attempt
(see above), 1 hour 49 minutes. The result is SIGNOFF OPEN (not signed
off): every miss stands in ``signoff/pending``, and 25 checks pass, among
them equiv, gatesim (22 of 22), crossings, drc, lvs, routing, ir
(1.91%) and power (175.9 mW). Three checks stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - so-a0-21 (eco-a0-21)
     - so-a0-22 (eco-a0-22)
   * - Setup at SS
     - -48.8 ps, 68 endpoints, TNS -2.33 ns
     - -7.2 ps, 5 endpoints, TNS -0.014 ns
   * - Hold
     - met, +9.6 ps at FF
     - met, +9.8 ps
   * - Slew pins over the limit
     - 70 at SS, 62 at TT, 89 at FF
     - 16 at SS, none at TT or FF
   * - Port skew at SS
     - 83.5 ps, 7 of 415
     - 84.5 ps, 7 of 415

The split took the ``u_transpose`` and ``u_config`` nets out of both lists.
The worst setup path is now the trellis carry chain of ``u_rdoq``
(``j_error_zero[8]`` into ``k_dist_zero[22]``, 0.935 ns of data path, its
launch clocked 59 ps after its capture). 14 of the 16 slew pins are scan
enable pins of ``u_tiles/capture0`` on a net that the step did not pick,
since its slew on eco-a0-21 was under the limit. The port skew is unchanged,
since neither ECO touched the tree.
