B0 runs
=======

B0 places and routes A0's final netlist in a narrower outline of the same
height (``doc/plan.rst``). Each section names the run, the commit of the
files it used and what it decided. Slack is from OpenROAD at SS for setup
and FF for hold unless the section says otherwise.

Outline (b0-outline-1)
----------------------

``make b0-outline`` on the final database of drt-a0-16, files of commit
14bf7b7::

    b0_outline: A0 411.840 x 257.400 um, 42452 um2 of cells, 13572 um2 of macros, 4003 um2 of keep-out in the core
    b0_outline: A0 utilization 48.80% of 86991 um2 free
    b0_outline: 373.421 um gives 55%, rounded up to 373.464 um (6916 sites of 0.054 um)
    b0_outline: B0 373.464 x 257.400 um, die area 96130 um2, 77196 um2 free, utilization 54.99%
    b0_outline: strip removed from A0 38.376 um, 9.32% of its width
    b0_outline: PASS, 373.464 um is within the B0 limit of 381.5 um

Netlist, floorplan and placement (place-b0-1)
---------------------------------------------

The netlist is that of drt-a0-16's final database, written by
``make b0-netlist`` without taps and fillers, with A0's scan chain list.
The floorplan step read 300,420 instances, restored 574,197 hierarchical
names (``flow/b0_names.tcl``), removed 2,896 instances that drive nothing
(the clock tree's dummy loads among them) and the 21,730 buffers of A0's
tree, repair and hold fixing, so that B0 buffers and builds its tree
afresh. Scan swap and stitching were skipped (the netlist is frozen with
its chains). Placement ran on 5 threads beside A0's ECO routing session,
files of commit 14bf7b7.

Global placement ended with a timing-driven worst slack of -43 ps on its
estimate; detailed placement left an HPWL of 1,647,394 um (A0's
place-a0-16: 1,588,459 um). The capture strips stood west of the tile
column as in A0. ``make check`` on the placed database passed all 20
items: utilization 53.1% (40,969 um² of cells in 77,163 um² free, against
55 ± 2%), SLVT share 20.6%, the keep-out, pins on their sides and layers
with the south row ending at 299.54 um (B0's eastern tenth starts at
343.35 um), the east pins in A0's order at 0.768 um, both macro stacks'
orientation and row gaps, and 16 chains of 2,194 or 2,195 flops.

The stage targets of B0 read the copied netlist again each time, since
the platform's synthesis of a given netlist writes no canonical RTLIL and
copies the SDC afresh: ``make place VARIANT=b0`` ran the floorplan a second
time, and ``make cts VARIANT=b0`` started floorplan and placement a third
time before it was stopped. The later steps of this build were run by the
steps' own targets (``do-4_1_cts``, ``make grt-repair``, ``do-5_1_grt``).
Commit 9a75914 dates the copies so that the stage targets find them
current; that change has not been run yet.

Clock tree with dropped constraints (cts-b0-1, discarded)
----------------------------------------------------------

The first tree of B0 ran with the port-clock step of commit 14bf7b7, whose
rounds were timed after ``sta::network_changed``. Before the step the tree
put the port registers up to 138 ps after the mean (``u_ingress``'s
``pin_valid_raw`` and ``res_ready``, and ``u_egress``'s level registers at
+60 to +120 ps)::

    port_clock: round 1: 387 port registers, mean arrival 452.4 ps, 259 beyond 30 ps, worst +138.0 ps at u_ingress/pin_valid_raw$_SDFF_PP0_
    port_clock: after: 387 port registers, mean arrival 453.3 ps, 228 beyond 30 ps, worst +177.1 ps at u_egress.lvl_data\[87\]$_DFFE_PP_

The step made it worse, and the tree's database was written with an SDC
that held only ``current_design`` (735 bytes against 132 KB on A0): the
repair sessions after the tree then timed nothing, and read setup and
hold as 1e30 ps. Global routing of that database converged to 0 overflow
after extra iterations, with 2,531,101 um of wire (A0's grt-repair-a0-16:
2,479,581 um) and M2 at 63.5% of its resources. The detailed route was
stopped and the database set aside. Commits 683841b and 3009375 fix the
step (no ``sta::network_changed``, moves that make things worse are taken
back, and the stage stops if the constraints are gone).

The tree's arrivals were not read further: why the level registers of
``u_egress`` are 60 to 120 ps late on B0's tree while A0's tree put them
within 15 ps of the mean is open.

Clock tree (cts-b0-2) and the port-clock step on it
----------------------------------------------------

The second tree ran from the same placement with the step of commit
3009375, whose constraints now survive (the tree's SDC holds its clock).
The step undid its own first round there, because it compared the round's
result with the last gate's worst instead of the round's (fixed in commit
04e9692), so the tree kept its own arrivals::

    port_clock: round 1: 387 port registers, mean arrival 523.9 ps, 259 beyond 30 ps, worst +148.2 ps at u_ingress/pin_valid_raw$_SDFF_PP0_
    port_clock: after round 1: 387 port registers, mean arrival 524.4 ps, 224 beyond 30 ps, worst +121.4 ps at u_egress.skid_data\[84\]$_DFFE_PP_
    port_clock: round 1 undone, it took the worst from +37.8 to +121.4 ps

Most of the late port registers are the level and skid registers of
``u_egress``, 226 of the 343 registers below the gate ``u_egress.u_gate``,
all 63 to 65 ps late. The step moved a gate only where all of its
registers were port registers, so it left this one alone. It now moves any
gate above a late port register by the range of that gate's port
registers, and its other registers move with it (commit 41caad1). The
step alone, run on
the database of cts-b0-2 with placement parasitics in a session of its
own::

    port_clock: gate u_ccp/u_gate_rec.u_icg (68 port registers of 68, +25.9 to +37.8 ps): clock 445.9 ps from delaynet_16_clk, now delaynet_18_clk, 415.3 ps, nearest sink 9.7 um
    port_clock: gate u_egress.u_gate.u_icg (226 port registers of 343, +63.1 to +65.4 ps): clock 466.1 ps from clkrep_net_555224, now clknet_3_4_0_clk_regs, 385.4 ps, nearest sink 28.1 um
    port_clock: after round 1: 387 port registers, mean arrival 523.3 ps, 2 beyond 30 ps, worst -42.5 ps at u_ingress/res_ready$_SDFF_PP0_

On A0's tree (cts-a0-16) the same version still ends at +45.1 ps. The
B0 build went on with the tree of cts-b0-2 as it was built (worst port
register +148.2 ps on placement parasitics), so its sign-off will miss the
port skew; the step reaches B0 through its next tree.

Repairs and global route of cts-b0-2 (grt-repair-b0-2)
------------------------------------------------------

On 14 threads with nothing else running, from the placed database: tree
7 minutes, repair on placement parasitics 10 minutes, repair on
global-route parasitics 9 minutes, the flow's global route 7 minutes.

The repair after the tree ended at setup -30.2 ps and hold +8.8 ps, with
1,058 hold buffers (A0's cts-a0-16: 13); the tree's spread, which puts the
egress registers 60 ps late, is the likely cause, but the hold endpoints
were not read. The repair stage on global-route parasitics::

    grt_repair: global route before repair: setup -125.1 ps, hold -18.4 ps, 132 slew and 0 capacitance violations
    grt_repair: after repair_design: setup -15.9 ps, hold -43.3 ps, 0 slew and 0 capacitance violations
    grt_repair: after repair_timing: setup 0.6 ps, hold 10.0 ps, 0 slew and 0 capacitance violations

The flow's global route then converged to 0 overflow after 4 extra
iterations with 2,565,582 um of wire (A0's grt-repair-a0-16: 2,479,581 um)
and M2 at 64.0% of its resources, and read setup -110.3 ps and hold
+3.6 ps (``flow/grt_report.tcl``; A0: -115.7 and +2.1 ps). Detailed
routing started at once, with the router's whole schedule.

Detailed route and final database (drt-b0-2)
---------------------------------------------

The whole schedule in one session on 14 threads, from the flow's global
route of cts-b0-2 (commit 3009375), 1 hour 49 minutes with a peak of
48.8 GB (swap in use). Violations after each iteration::

    67,690 (iteration 0, 27 min), 7,460 (1, 50 min), 4,556 (2, 16 min), 92 (3, 7 min), 6, 5, 5, then 1 to iteration 64

The one violation left is an M3 spacing between ``u_col/gather[1469]``
and the routing obstruction of the keep-out, at (56.34, 64.35) um, on the
keep-out's north edge::

    violation type: Metal Spacing
        srcs: obstruction: (7 times) net:u_col/gather\[1469\]
        bbox = (56.3400, 64.3500) - (56.3580, 64.3630) on Layer M3

The router cannot move an obstruction, so the wire has to move; no ECO has
been run for it. The finish stage wrote the final database and GDS. The
flow's final report read B0's SPEF with 1,000 or more instances not found
(STA-1648, for example ``u_rdoq/_64734_``), which A0's did not; sign-off
extracts its own parasitics, and the names were not followed further.

The project's own checks on the final database:

- ``make check CHECK_STAGE=final``: 20 of 20, utilization 55.4% (42,752
  um² of cells in 77,163 um² free, against 55 ± 2%), SLVT share 20.2% of
  307,223 cells, 16 chains of 2,194 or 2,195 flops.
- ``make scan-sim``: all 16 chains shift a pattern through and out
  (inverted, as the scan flops have only QN), on B0's final netlist.
- ``make pins`` (A0: drt-a0-16's final database): 15 of 15 items once the
  comparison accepted buffer and inverter names reused for the other kind
  (commit 85b9230); before that it failed on 69 such clock-tree
  cells alone. West and south pins at A0's places, layers and shapes; east
  pins in A0's order at 0.768 um on B0's edge; south pins clear of both
  eastern tenths; no B0 cell beyond 23,690 buffers and inverters that is
  not an A0 cell; no A0 logic cell missing; 2,957 cells resized; 702,721
  cell pins on the same logical nets. The report is
  ``build/pins/compare_pins.txt`` (not committed; the summary is here).
  ``make pins-selftest`` at the same commit, on place-a0-16's database,
  still fails a west pin moved by one track and two swapped east pins on
  their own items alone.

``signoff run signoff/tq_b0.toml --only frozen`` on the final databases
of drt-a0-16 (start) and drt-b0-2 passed its three items, ports, logic
and pin order, in 427 seconds (SIGNOFF PARTIAL, since the other checks
were left out)::

    PASS  frozen       3 of 3 items passed, 427 s

B0 has not had a full sign-off run. Its tree puts port registers up to
148 ps from the mean (cts-b0-2), so the port skew will miss.

``make views-variant VARIANT=b0`` (commit 85b9230) wrote every view of
B0 from the final database of drt-b0-2 in 8 minutes: ``tq_top.gds``,
``tq_top.lef``, ``tq_top.v``, ``tq_top_ss.lib`` and ``tq_top_ff.lib``
(each written in a session with that corner alone), ``tq_top_ss.spef``,
``tq_top_ff.spef``, ``tq_top_func.sdc`` and ``tq_top_shift.sdc``. Their
contents were not checked beyond their presence.

SPEF names of B0's flat database
--------------------------------

B0's database holds A0's netlist without its module hierarchy, and
``flow/b0_names.tcl`` gives each instance and net A0's name
(``u_row/_07462_``). Timing takes a slash in a name for a hierarchy
divider, so ``read_spef`` found none of these instances: in the log of
grt-repair-b0-2 the first 1,000 warnings STA-1648 (instance not found)
and STA-1650 (net not found) came from the first 50,889 of the file's
9,082,722 lines, and every one of them named an instance with a slash.
That stage's repair read setup at +7.3 ps on a route that had read
-125.1 ps, and repaired almost nothing. The same warnings stand in the
logs of B0's flow report and of the B0 views written from drt-b0-2, so
those views' timing models were built on incomplete parasitics.

Two probes on the database of cts-b0-2 with its global-route SPEF did not
cure it: a header with another divider (``*DIVIDER |``), and slashes
escaped in the file alone. Escaping the names in the database for the
session did: with ``tq_escape_flat_names`` (``flow/spef_names.tcl``,
277,105 instance and 256,235 net names, 3 seconds) the escaped file read
without a miss on those names. The repair stage, the ECO and the views
now escape the names for their session and restore them before they
write a database or netlist, and ``scripts/spef_log_check.sh`` fails
each of these steps if its log holds STA-1648 or STA-1650. It was seen
failing on the repair and views logs of drt-b0-2, and passing on A0's
views log (commit 75d6dff).

The finish stage is the platform's own script, whose final report reads
the SPEF of a database written beforehand; for B0 it still reads
incomplete parasitics, and its timing figures for B0 are not used.

Clock tree with the port-clock step (cts-b0-3)
----------------------------------------------

From place-b0-1, files of commit 41caad1, 14 threads with nothing else
running: tree 7 minutes (01:41 to 01:48). The port-clock step moved two
gates in its first round and nothing in its second::

    port_clock: round 1: 387 port registers, mean arrival 523.9 ps, 259 beyond 30 ps, worst +148.2 ps at u_ingress/pin_valid_raw$_SDFF_PP0_
    port_clock: gate u_ccp/u_gate_rec.u_icg (68 port registers of 68, +25.9 to +37.8 ps): clock 445.9 ps from delaynet_16_clk, now delaynet_18_clk, 415.3 ps, nearest sink 9.7 um
    port_clock: gate u_egress.u_gate.u_icg (226 port registers of 343, +63.1 to +65.4 ps): clock 466.1 ps from clkrep_net_555224, now clknet_3_4_0_clk_regs, 385.4 ps, nearest sink 28.1 um
    port_clock: after: 387 port registers, mean arrival 523.3 ps, 2 beyond 30 ps, worst -42.5 ps at u_ingress/res_ready$_SDFF_PP0_

The repair after the tree (10 minutes) inserted 135 hold buffers (1,058 on
cts-b0-2) and ended at setup -30.2 ps and hold -30.5 ps, the hold miss
on ``u_ingress/token_head[3]``, which needed 40.5 ps of hold with 51.2 ps
of setup.

Clock arrivals at the registers on that database with placement
parasitics (a probe, not a flow step): 35,115 registers from 427.1 to
709.8 ps, mean 504.4 ps, 80% of them between 452.3 and 545.2 ps. The
units' means differ by 77 ps, from ``u_ccp`` at 461.1 ps to ``u_col`` at
537.6 ps. The clock port drives two branches of the tree at once (a chain
of delay buffers and ``clkbuf_0_clk``), so a path between them has no
common clock path to credit.

Repair on global-route parasitics in two passes (grt-repair-b0-3)
-----------------------------------------------------------------

With the names escaped, the first pass read what the route gave, and the
second pass routed the first one's result again (commit 75d6dff)::

    grt_repair: global route before repair: setup -117.2 ps, hold -32.1 ps, 102 slew and 0 capacitance violations
    grt_repair: SPEF read: setup -105.8 ps, hold -34.4 ps, 59 slew and 0 capacitance violations
    grt_repair: after repair_timing: setup 0.0 ps, hold 10.0 ps, 2 slew and 0 capacitance violations
    (second pass)
    grt_repair: global route before repair: setup -63.5 ps, hold -8.5 ps, 67 slew and 0 capacitance violations
    grt_repair: SPEF read: setup -52.8 ps, hold -9.6 ps, 47 slew and 0 capacitance violations
    grt_repair: after repair_timing: setup 0.0 ps, hold 10.0 ps, 2 slew and 0 capacitance violations

The passes took 13 and 11 minutes and inserted 170 and 165 hold buffers.
Each pass's repair read 0.0 ps on its own parasitics, where the nets it
changed are timed on placement estimates, and the next global route read
about 60 ps less. The flow's global route then converged to 0 overflow
after 5 extra iterations, with 2,558,711 um of wire and M2 at 63.9% of
its resources (6 minutes), and read::

    grt_report: setup -58.2 ps, hold 8.5 ps, 22 slew and 0 capacitance violations

against -110.3 and +3.6 ps on grt-repair-b0-2. The worst endpoints are the
``u_tiles/tr_coef`` registers (-58.2 to -38.6 ps), whose capture clock
comes about 150 ps before their launch register ``u_tiles/out_pair``'s
(434.0 against 586.8 ps at SS in the first pass), through a net of 92
loads. Detailed routing started from it at 02:31 (drt-b0-3).

Detailed route and final database (drt-b0-3)
---------------------------------------------

The whole schedule in one session on 14 threads from the flow's global
route of grt-repair-b0-3 (files of commit 75d6dff), 1 hour 51 minutes
with a peak of 48.9 GB, nothing else running for most of it. It ended with
no violation (``make route-table VARIANT=b0``)::

    Iteration  Kind             Violations    Elapsed        CPU  Memory (MB)    Peak (MB)
    0          optimization          66541   00:27:05   04:53:49     44021.84     47773.72
    1          optimization           7287   00:54:02   07:52:27     35427.69     47773.72
    2          optimization           4417   00:17:39   03:16:42     36002.31     47773.72
    3          optimization             88   00:06:10   01:08:44     35820.50     47773.72
    4          guides tiles              8   00:00:29   00:02:10     35796.54     47773.72
    5          guides tiles              7   00:00:16   00:00:33     35799.97     47773.72
    6          guides tiles              7   00:00:18   00:00:32     35807.21     47773.72
    7          stubborn tiles            6   00:01:51   00:15:05     35890.95     47773.72
    8          guides tiles              0   00:00:02   00:00:02     35890.95     47773.72

The keep-out-edge spacing that drt-b0-2 kept did not come back. The finish
stage (``make finish-stage VARIANT=b0``) took 18 minutes, most of it the
GDS merge (15 minutes). Its final report read the SPEF with the same
missing names as before (the platform's script, see above), so its figures
are not used.

The project's own checks on the final database:

- ``make check CHECK_STAGE=final``: 20 of 20, utilization 55.3% (42,651
  um² of cells in 77,163 um² free), SLVT share 20.3% of 305,836 cells, 16
  chains of 2,194 or 2,195 flops.
- ``make scan-sim``: all 16 chains shift a pattern through and out.
- ``make pins`` against drt-a0-16's final database: 15 of 15 items; no
  B0 cell beyond 22,303 buffers and inverters that is not an A0 cell, no
  A0 logic cell missing, 3,060 cells on another drive strength or Vt,
  702,721 cell pins on the same logical nets.

Full sign-off run so-b0-3 on drt-b0-3
-------------------------------------

``signoff run signoff/tq_b0.toml -j 12 --record`` on the final database of
drt-b0-3 (layout of commit 75d6dff; the frozen check's start is
drt-a0-16's final database), started at 04:42 beside the project's own
checks, the views and A0's repair passes. Every check passed except
three:

- slack: setup -77.8 ps at SS (258 of 71,845 endpoints, -3.9 ns in all),
  from ``u_tiles/out_pair`` through the 92-load buffer ``place29976`` into
  ``u_tiles/tr_coef[36]``. The launch clock arrives at 563.4 ps and the
  capture clock, through the clock gate of ``u_tiles``, at 419.1 ps, and
  the two share no clock path, so there is no pessimism to credit. A0's
  so-a0-16 read -93.6 ps. Hold misses by 34.3 ps at SS, 18.7 at TT and
  13.0 at FF (3, 5 and 39 endpoints), the worst from ``scan_in[15]`` into
  ``u_tiles/g_macro[0].macro_we``, the first register of chain 15.
- electrical: 138 pins over the slew limit at SS, 100 at TT, 165 at FF,
  the worst 0.525 ns against 0.32 at an input of ``u_row``'s adder tree.
- clocks: port skew 74.1 ps at SS against 50 on one of 414 port
  registers, the same ``macro_we`` register (+74.1 ps from the mean of
  464.8 ps). The port-clock step had left out the scan ports' registers;
  it counts them since commit bcecd75, which has not run yet. Clock slew
  passes, as do the other eight items of the check (A0's so-a0-16 missed
  its port skew on 70 registers and its clock slew on 4 pins).

The run ended after 2 hours 38 minutes (routing, run in tiles, was the
last check) with::

    SIGNOFF FAIL tq-b0 (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Passed: routing (no open, short or rule violation), goals, lock, design, bench, size, structure, coverage, mutants (the
known survivor, the write clock of transpose bank 3 inverted), placement,
equiv, frozen (ports, logic and pin order against A0), gatesim, power,
crossings, drc (no judged marker), grid, macros, rtl, ir, lvs, parasitics,
corners, exceptions, constrained and sdc. The sign-off's own extraction
read B0's names without a miss (its timing logs hold no STA-1648).
