Flow runs
=========

Each row is one run of the flow on the committed files of the commit named.
Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold,
from OpenROAD's placement estimate unless the stage says otherwise. Area is
the standard-cell area without macros. A dash means the stage did not reach
that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - synth-l4
     - d79d85f
     - synthesis, LANES = 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - 68,670
     - ``synth-lanes.rst``
   * - synth-l2
     - d79d85f
     - synthesis, LANES = 2
     - \-
     - \-
     - \-
     - \-
     - \-
     - 43,470
     - ``synth-lanes.rst``
   * - synth-l2-booth
     - d79d85f
     - synthesis, LANES = 2, Booth map
     - \-
     - \-
     - \-
     - \-
     - \-
     - 43,940
     - ``synth-lanes.rst``
   * - place-a0-1
     - 3e1ed96
     - global placement, stopped
     - \-
     - \-
     - \-
     - 4.8% of tiles (placer estimate)
     - \-
     - \-
     - ``place-a0.rst``
   * - place-a0-2
     - 3e1ed96
     - detailed placement, stopped by the supply gate
     - -391.6
     - -643.4
     - -11.9
     - \-
     - \-
     - 48,928
     - ``place-a0.rst``
   * - place-a0-3
     - 94655f5
     - detailed placement, gates clean
     - -404.4
     - -625.9
     - -11.8
     - \-
     - \-
     - 48,979
     - ``place-a0.rst``
   * - place-a0-4
     - c350182
     - detailed placement, gates clean, outline 403.2 x 252 um
     - -364.9
     - -500.3
     - -12.3
     - \-
     - \-
     - 41,638
     - ``place-a0.rst``
   * - place-a0-5
     - 42147f5
     - detailed placement, gates clean
     - -139.6
     - -4.8
     - -11.8
     - \-
     - \-
     - 40,587
     - ``place-a0.rst``
   * - ci-5
     - 42147f5
     - detailed placement without timing-driven mode (CI variant), gates clean
     - -1,361.9
     - -5,446.9
     - -11.8
     - \-
     - \-
     - 42,031
     - ``place-a0.rst``
   * - place-a0-6
     - f75e6b5
     - detailed placement, gates clean
     - +11.0
     - 0
     - -14.3
     - \-
     - \-
     - 40,629
     - ``place-a0.rst``
   * - ci-6
     - 42147f5, scan stitching
     - detailed placement without timing-driven mode (CI variant), 16 chains stitched, gates clean
     - -1,146.5
     - -4,424.2
     - -12.0
     - \-
     - \-
     - 42,193
     - ``place-a0.rst``
   * - place-a0-7
     - ab15e55
     - detailed placement, 16 chains stitched, gates clean
     - -70.4
     - -1.9
     - -14.1
     - \-
     - \-
     - 40,969
     - ``place-a0.rst``
   * - cts-ci-6a to 6c
     - 2dccb5c hooks, trials
     - clock tree on the ci-6 placement, no repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-ci-6
     - cts-ci-6a
     - global routing, stopped in iteration 18
     - \-
     - \-
     - \-
     - 2 tiles at iteration 15
     - \-
     - \-
     - ``route-a0.rst``
   * - cts-a0-7
     - 2dccb5c
     - clock tree and repair at SS and FF
     - +0.1
     - 0
     - -103.0 (SS), -93.6 (FF)
     - \-
     - \-
     - 43,746
     - ``route-a0.rst``
   * - grt-a0-7
     - 2dccb5c
     - global routing; its repair then stopped with DPL-0036 on four new buffers
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``route-a0.rst``
   * - ci-7
     - be1cf99
     - detailed placement of the CI variant with the flow's own SDC mode, gates clean
     - -1,680.1
     - -24,308.2
     - -12.3
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-a0-8
     - 5f7288d
     - global routing without the repair after it
     - -372.3 (global-route parasitics, flow's figure)
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``route-a0.rst``
   * - drt-a0-8
     - 5f7288d
     - detailed routing, first iteration; stopped in the second (OOM-killed on 14 threads before)
     - \-
     - \-
     - \-
     - \-
     - 96,048
     - \-
     - ``route-a0.rst``
   * - place-a0-9
     - f944377
     - detailed placement on 14 threads, gates clean (rebuild on a new machine)
     - -135.1
     - -8.7
     - -14.2
     - \-
     - \-
     - \-
     - ``place-a0.rst``
   * - cts-a0-9
     - f944377
     - clock tree and repair at SS and FF
     - -0.8
     - 0
     - -54.3 (FF), 533 endpoints
     - \-
     - \-
     - 43,377
     - ``route-a0.rst``
   * - grt-a0-9
     - f944377 with ``flow/grt_layers.tcl``
     - global routing of cts-a0-9 with new layer adjustments
     - -250.9 (global-route parasitics, flow's figure)
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``route-a0.rst``
   * - cts-a0-10
     - a6e3a57
     - clock tree, repair at SS and FF, hold chains
     - -0.3
     - \-
     - -10.0 (3 endpoints)
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-a0-10
     - a6e3a57
     - global routing of cts-a0-10
     - -237.2 (global-route parasitics, flow's figure)
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``route-a0.rst``
   * - drt-a0-10
     - a6e3a57
     - detailed routing, first iteration only; fill, GDS
     - -226.1 (sign-off, extracted)
     - -99.2
     - -204.1 (sign-off, FF)
     - \-
     - 72,607
     - 43,494
     - ``route-a0.rst``
   * - cts-a0-11a
     - a6e3a57, ``CTS_BUF_DISTANCE = 60``
     - clock tree trial without repair; 37 clock nets over 100 um (18 in cts-a0-10), not used
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-a0-10b
     - a6e3a57, scratch sessions
     - global routing of cts-a0-10 timed with global-route parasitics, with and without 14 clock buffers moved
     - -193.3 / -245.6
     - \-
     - -175.2 / -153.6
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-a0-10r
     - a6e3a57, ``SKIP_INCREMENTAL_REPAIR = 0``
     - global routing with the repair after it; stopped with GRT-0228 after 33,000 nets, no database
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-a0g
     - 239a1a4 (first repeater version), scratch copy of cts-a0-10
     - repair stage (``flow/grt_repair.tcl``) on cts-a0-10 with one repeater per long clock net; the flow's
       global routing then stopped at the padding check (DPL-0033)
     - -233.6 before, 0.0 after (stage's SPEF)
     - \-
     - -136.0 before, +10.0 after
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - place-a0-11
     - 239a1a4
     - placement at 411.84 x 257.4 um, one site of padding, grid at half pitch on M8 and M9
     - -171.3
     - -13.2
     - -14.4
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - cts-a0-11
     - 239a1a4 (first repeater version)
     - clock tree with 16 repeaters, repair, hold chains; repair stage stopped after its global route read
       hold -259.1 ps
     - -9.9; -284.6 at global route
     - \-
     - -55.7; -259.1 at global route
     - 0
     - \-
     - \-
     - ``route-a0.rst``
   * - rep-a0-10t
     - 239a1a4, scratch copy of cts-a0-10
     - clustered clock repeaters (46 on 31 nets), global route, no repair
     - -252.4 (global-route parasitics)
     - \-
     - -28.9
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - cts-a0-12
     - 239a1a4
     - clock tree with clustered repeaters (61 on 42 nets), repair, hold chains; the repair stage met setup on
       its global-route parasitics and stopped at DPL-0036 on 3,691 hold buffers
     - -11.6; -255.4 at global route, -3.5 after the stage's repair
     - \-
     - -13.8; -215.8 at global route
     - 0
     - \-
     - \-
     - ``route-a0.rst``
   * - cts-a0i
     - ae54869, ``CLOCK_GATE_AT_SINKS = 1``
     - clock gates moved to their registers' centroid before the tree; the same tree as cts-a0-12 to the last
       figure, so the move was dropped
     - -11.6
     - \-
     - -13.8
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - syn2
     - cf532bc, ``SYNTH_CANONICALIZE_TCL = flow/synth_memories.tcl``
     - synthesis with memories mapped first, floorplan; ``signoff run --only rtl`` on it passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - 51,819 (synthesis)
     - ``route-a0.rst``
   * - place-a0-13 (first attempt)
     - a5f28dd, capture regions at the floorplan
     - global placement diverged (GPL-0307), the capture regions at a target density of -0.04
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - place-a0-13
     - b5eb3bd, synthesis syn2
     - placement with the capture strips and the south row ending at 300 um, gates clean
     - -154.1
     - -14.2
     - -14.0
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - cts-a0-13
     - ff3975a
     - clock tree, tile RAMs on their capture gates' nets, scan chains ordered by gate and leaf, repair
       (7,047 hold buffers)
     - -45.6
     - \-
     - +9.8
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-repair-a0-13
     - ff3975a
     - repair stage on global-route parasitics, 2,615 hold buffers legalized, database written
     - -382.3 before, -31.5 after (stage's SPEF)
     - \-
     - -93.6 before, +2.9 after
     - 0 after 28 extra iterations
     - \-
     - \-
     - ``route-a0.rst``
   * - eco-t
     - ff3975a ``flow/eco.tcl`` up to rerouting, on the routed database of drt-a0-10
     - extraction, repair_design, repair_timing and hold chains on the extracted parasitics; no rerouting
     - -226.1 before, -0.1 after (extracted, new cells on estimates)
     - \-
     - -204.1 before, +10.0 after
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - cts-a0-14
     - cee5163
     - cts-a0-13 again with the corrected scan-out end of the scan order
     - -45.6
     - \-
     - +9.8
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-repair-a0-14
     - cee5163
     - repair stage, 2,235 hold buffers and 4 in chains legalized, database written
     - -366.1 before, -77.5 after (stage's SPEF)
     - \-
     - -114.1 before, +1.7 after
     - 0 after 22 extra iterations
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-a0-14
     - cee5163
     - the flow's global routing of grt-repair-a0-14
     - -467.1 (global-route parasitics)
     - -348.0
     - -20.2
     - 0 after 25 extra iterations
     - \-
     - \-
     - ``route-a0.rst``
   * - drt-a0-14 (first session)
     - cee5163
     - detailed routing to the end of iteration 0, saved as ``5_2_route_part.odb``
     - \-
     - \-
     - \-
     - \-
     - 73,649 router violations
     - \-
     - ``route-a0.rst``
   * - drt-a0-14b
     - 2a82b4f
     - detailed routing of grt-a0-14 with the whole schedule in one session, 1 h 41 min on 14 threads
     - \-
     - \-
     - \-
     - \-
     - 4 router violations (73,649 after iteration 0)
     - \-
     - ``route-a0.rst``
   * - eco-a0-14b
     - 3b4deae
     - post-route ECO on drt-a0-14b, stopped in rerouting: the router took every net as unrouted
     - -537.2 extracted, -70.9 after repair (estimates)
     - \-
     - -28.7 extracted, +10.0 after repair
     - \-
     - 3,594,969 at 30% of iteration 0
     - \-
     - ``route-a0.rst``
   * - so-a0-14b
     - caf7736
     - full sign-off run on drt-a0-14b (fill, final report and GDS without ECO)
     - -537 (SS, sign-off)
     - -292
     - -28.7 (FF, sign-off)
     - \-
     - drc: 785 M6.W.2, 183 V7.M7.EN.1
     - 43,311
     - ``route-a0.rst``
   * - eco-a0-14c
     - 6976c6f
     - three-session ECO on drt-a0-14b, extraction and repair only; 4,468 nets left to route, all with guides
     - -537.2 extracted, -70.9 after repair (estimates)
     - \-
     - -28.7 extracted, +10.0 after repair
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - pdn-a0w
     - 20a2b45
     - floorplan of the rebuild with M7 straps, streamed without cells, ``signoff run --only drc``
     - \-
     - \-
     - \-
     - \-
     - no metal or via rule fails; front-end rules at one tap cell
     - \-
     - ``route-a0.rst``
   * - place-a0-15
     - 20a2b45
     - placement (variant a0w) with both capture strips west of the tile stack and the grid with M7 straps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - cts-a0-15 (attempts 1 to 4)
     - 8aed6c1 to 9f00a69
     - clock tree of place-a0-15 (and of the same placement with the old grid); repair_design in the tree's
       session stopped with ORD-2018 or a crash in ``dbNetwork::net``, also with the post-CTS script of cee5163
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - cts-a0-15
     - f4eb675
     - clock tree of place-a0-15, repair in a session of its own (``flow/cts_repair.tcl``), 366 hold buffers
     - -22.3
     - \-
     - +5.9
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-repair-a0-15
     - f4eb675
     - repair stage on cts-a0-15; its global route kept 40 overflowing gcells after 30 extra iterations (GRT-0116)
     - \-
     - \-
     - \-
     - 40 gcells (23 on M6)
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-cong-a0-15
     - f4eb675
     - global route of grt-repair-a0-15's input with 3 extra iterations and a congestion report; every overflowing gcell over or beside the tile stack
     - \-
     - \-
     - \-
     - 55,989 units after 3 iterations, all on M2, M4 and M6
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-cong-a0-15b
     - f4eb675
     - the same with 30 extra iterations and a congestion report; the same 40 gcells and wire length as grt-repair-a0-15, all at x 298 to 380 um and y 1 to 54 um
     - \-
     - \-
     - \-
     - 40 gcells
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-m6-a0-15
     - f4eb675, M6 adjustment 0
     - the same with the M6 adjustment at 0 instead of 0.1; 0 overflow after 26 extra iterations, 2,991,692 um of wire
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``route-a0.rst``
   * - place-a0-16
     - bb881d5
     - detailed placement with the tile RAMs in one column, 14 threads (variant a0c)
     - -51.8
     - -2,423.4
     - -12.1
     - \-
     - \-
     - 41,022
     - ``route-a0.rst``
   * - cts-a0-16
     - bb881d5
     - clock tree of place-a0-16 and its repair in a session of its own, 13 hold buffers
     - +0.2
     - 0
     - +7.4
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-repair-a0-16
     - bb881d5
     - repair stage on global-route parasitics of cts-a0-16; 0 overflow after 3 extra iterations, 2,479,581 um
     - +0.1
     - 0
     - +10.0
     - 0
     - \-
     - \-
     - ``route-a0.rst``
   * - drt-a0-16
     - bb881d5
     - detailed routing of grt-repair-a0-16 (flow global route: 0 overflow after 2 iterations, setup -115.7 ps), whole schedule in one session, 14 threads, 2 h 5 min, 47.7 GB peak; extraction of the result in a session of its own
     - -93.6
     - \-
     - -13.0
     - 0
     - 0
     - \-
     - ``route-a0.rst``
   * - eco-a0-16
     - 1e6c28f
     - ECO repair on drt-a0-16, incremental global routing started after repair; 320 of 689 changed nets left without guides, stopped by its own check
     - +0.4 (estimates)
     - \-
     - +10.0 (estimates)
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - eco-a0-16b
     - 03003ec
     - the same with incremental routing started before repair; 335 cells changed, 782 nets to route, all with guides; routing session not run
     - +0.4 (estimates)
     - \-
     - +10.0 (estimates)
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - so-a0-16
     - bb881d5 layout, c1d9538 configuration
     - full sign-off run on drt-a0-16: 23 checks pass (routing, drc, lvs, ir, rtl among them); slack, clocks and electrical fail
     - -93.6 (SS)
     - -9.0
     - -7.9 (FF)
     - \-
     - 0
     - 42,131
     - ``route-a0.rst``
   * - ci-16
     - 1e6c28f
     - ``make test-layout`` in a build folder of its own, 4 threads beside the flow: 51 minutes, floorplan check 20 of 20 (48.9%), self-tests and scan shift pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - 42,502
     - \-
   * - eco-a0-16b route
     - 03003ec
     - routing session of the ECO on drt-a0-16: 3 hours 17 minutes in three rounds (two stops on DRT-1231), 1,790 violations left from iteration 3 on; set aside, not signed off
     - -90.0 (extracted)
     - \-
     - +6.6 (extracted)
     - \-
     - 1,790
     - \-
     - ``route-a0.rst``
   * - port-clock-a0
     - 3009375
     - port-clock step alone on cts-a0-16's database: worst port register +96.0 to +45.1 ps against the mean, placement parasitics
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - b0-outline-1
     - 14bf7b7
     - ``make b0-outline`` on drt-a0-16's final database: 373.464 x 257.4 um, 96,130 um², strip 38.4 um
     - \-
     - \-
     - \-
     - \-
     - \-
     - 42,452 (A0)
     - ``route-b0.rst``
   * - place-b0-1
     - 14bf7b7
     - B0 floorplan and placement from A0's netlist; floorplan and scan check 20 of 20 (53.1%)
     - -43 (placer estimate)
     - \-
     - \-
     - \-
     - \-
     - 40,969
     - ``route-b0.rst``
   * - cts-b0-1
     - 14bf7b7
     - B0 tree with the first port-clock step, which dropped the constraints; repairs timed nothing; global route 0 overflow, 2,531,101 um; discarded
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``route-b0.rst``
   * - cts-b0-2
     - 3009375
     - B0 tree from place-b0-1 with the constraints kept; the port-clock step undid its own round (fixed in 04e9692), worst port register +148.2 ps on placement parasitics
     - see ``route-b0.rst``
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``route-b0.rst``
   * - port-clock-b0
     - 41caad1
     - port-clock step alone on cts-b0-2's database: worst port register +148.2 to -42.5 ps, 2 beyond 30 ps, placement parasitics
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``route-b0.rst``
   * - grt-repair-b0-2
     - 3009375
     - B0 repairs and global route on cts-b0-2: 1,058 hold buffers after the tree; 0 overflow after 4 extra iterations, 2,565,582 um
     - -110.3 (flow's global route)
     - \-
     - +3.6
     - 0
     - \-
     - \-
     - ``route-b0.rst``
   * - drt-b0-2
     - 3009375
     - B0 detailed route, whole schedule in one session (1 hour 49 minutes, 48.8 GB): 1 violation left (M3 spacing to the keep-out's obstruction); final database: check 20 of 20 (55.4%), scan shift 16 of 16, pin comparison 15 of 15
     - \-
     - \-
     - \-
     - \-
     - 1
     - 42,752
     - ``route-b0.rst``
   * - so-b0-frozen
     - 85b9230
     - ``signoff run signoff/tq_b0.toml --only frozen`` on drt-b0-2 against drt-a0-16: ports, logic and pin order pass (SIGNOFF PARTIAL)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``route-b0.rst``
   * - cts-b0-3
     - 41caad1
     - B0 tree again from place-b0-1 with the port-clock step: worst port register -42.5 ps from the mean (placement parasitics), 135 hold buffers
     - -30.2 (placement)
     - \-
     - -30.5
     - \-
     - \-
     - \-
     - ``route-b0.rst``
   * - grt-repair-b0-3
     - 75d6dff
     - B0 repair on global-route parasitics in two passes with the names escaped for timing; flow's global route 0 overflow, 2,558,711 um
     - -58.2 (flow's global route)
     - \-
     - +8.5
     - 0
     - \-
     - \-
     - ``route-b0.rst``
   * - drt-b0-3
     - 75d6dff
     - B0 detailed route, whole schedule in one session (1 hour 51 minutes, 48.9 GB): 0 violations; final database: check 20 of 20 (55.3%), scan shift 16 of 16, pin comparison 15 of 15, views written
     - \-
     - \-
     - \-
     - \-
     - 0
     - 42,651
     - ``route-b0.rst``
   * - so-b0-3
     - 75d6dff
     - Full sign-off run of B0 on drt-b0-3: SIGNOFF FAIL, 26 checks pass; slack, electrical and port skew (one register) miss
     - -77.8 (SS)
     - -3.9
     - -34.3 (SS)
     - \-
     - \-
     - \-
     - ``route-b0.rst``
   * - cts-a0-17
     - 75d6dff
     - A0 tree again from place-a0-16 with the port-clock step: worst port register +45.1 ps (placement parasitics), 24 hold buffers
     - -0.1 (placement)
     - \-
     - +5.6
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-repair-a0-17
     - 5ed7589
     - A0 repair on global-route parasitics in two passes (839 and 323 hold buffers); flow's global route 0 overflow, 2,492,302 um; not routed
     - -103.8 (flow's global route)
     - \-
     - +8.9
     - 0
     - \-
     - \-
     - ``route-a0.rst``
   * - grt-repair-a0-17f
     - 5ed7589
     - Probe: fanout limit 32 in the repair stage, 2,621 buffers in 1,916 nets, setup -87.2 to -285.6 ps after repair_design; stopped
     - -285.6 (repair's own)
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``route-a0.rst``
   * - place-a0-18
     - 8b24c17
     - A0 synthesis (295,852 cells) and placement of the mended RTL, gates clean; check 19 of 20 (utilization 47.0% before the tree)
     - -39.2
     - -0.1
     - -11.9
     - \-
     - \-
     - 40,844
     - ``mends.rst``
   * - cts-a0-18
     - 8b24c17
     - A0 tree with the port-clock step counting scan ports (worst port register +28.1 ps), repair after the tree (55 hold buffers)
     - +0.3 (placement)
     - \-
     - +10.0
     - \-
     - \-
     - \-
     - ``mends.rst``
   * - grt-repair-a0-18
     - 8b24c17
     - A0 repair on global-route parasitics in two passes (172 and 35 hold buffers); flow's global route 0 overflow, 2,411,309 um
     - -66.0 (flow's global route)
     - \-
     - +5.3
     - 0
     - \-
     - \-
     - ``mends.rst``
   * - drt-a0-18
     - 8b24c17
     - A0 detailed route of the mended RTL, whole schedule in one session (1 hour 24 minutes, 49.0 GB): 0 violations; final database: check 20 of 20 (48.6%, SLVT 20.6%), scan shift 16 of 16 and its self-test
     - \-
     - \-
     - \-
     - \-
     - 0
     - 42,277
     - ``mends.rst``
   * - place-b0-4
     - 8b24c17
     - B0 (372.222 x 257.4 um) placed from drt-a0-18's final netlist, gates clean
     - -239.2
     - -2.3
     - -11.6
     - \-
     - \-
     - \-
     - ``mends.rst``
   * - grt-repair-b0-4
     - 8b24c17
     - B0 tree (worst port register -43.1 ps), repair after the tree and two passes on global-route parasitics (69 hold buffers); not routed
     - -2.0 (repair's own)
     - \-
     - +6.9
     - \-
     - \-
     - \-
     - ``mends.rst``
   * - so-a0-18
     - 8b24c17
     - Full sign-off run of A0 on drt-a0-18: SIGNOFF FAIL, 24 checks pass; slack, electrical, port skew and one routing spacing miss
     - -78.1 (SS)
     - -4.75
     - -3.0 (FF)
     - \-
     - 1
     - 41,956
     - ``mends.rst``
   * - drt-b0-4
     - 8b24c17
     - B0 flow global route (0 overflow after 6 extra iterations, 2,530,264 um, setup -71.3 ps) and detailed route from grt-repair-b0-4, 1 h 24 min on 14 threads, 47.7 GB; final check 20/20, pins 15/15, scan shift 16/16
     - -71.3 (global route)
     - \-
     - -2.5 (global route)
     - 0
     - 0
     - 42,528
     - ``mends.rst``
   * - eco-a0-18
     - 00ac931
     - post-route ECO on drt-a0-18 without the port-clock step, whole block routed again from guides (2 h 33 min on 8 threads), OpenROAD extraction of the result
     - -55.9 (extracted)
     - \-
     - +7.8 (extracted)
     - \-
     - 0
     - \-
     - ``mends.rst``
   * - so-a0-19t
     - 00ac931
     - sign-off's timing group alone on eco-a0-18 (``--only timing``): setup and slew miss, hold passes, port skew 82.4 ps at SS; drc, lvs and routing not run
     - -55.9 (SS)
     - -3.03
     - +7.8
     - \-
     - \-
     - \-
     - ``mends.rst``
   * - so-b0-4
     - 8b24c17 layout, 00ac931 configuration
     - Full sign-off run of B0 on drt-b0-4: SIGNOFF FAIL, 26 checks pass; slack, electrical and clock slew miss, routing and drc pass
     - -112.1 (SS)
     - -10.11
     - -14.2 (FF)
     - \-
     - 0
     - 42,230
     - ``mends.rst``
   * - func-a0-20
     - e09b4dd
     - functional ECO of the limit of two luma blocks ahead on eco-a0-18 (``make eco-func``), other wires kept: 5 router violations beside the new cell after two rounds (DRT-1231 once); stopped by the gate, set aside
     - -55.9 (extracted)
     - \-
     - +7.8 (extracted)
     - \-
     - 5
     - \-
     - ``mends.rst``
   * - eco-a0-21
     - e09b4dd
     - the same edits after a timing repair on eco-a0-18, whole block routed again from guides (1 h 11 min on 14 threads, 47.8 GB); final check 20/20 (48.7%, SLVT 20.6%), scan shift 16/16
     - -48.8 (extracted)
     - \-
     - +9.6 (extracted)
     - \-
     - 0
     - 42,302
     - ``mends.rst``
   * - so-a0-21
     - e09b4dd layout, 48c6af2 configuration
     - Full sign-off run of A0 on eco-a0-21: SIGNOFF FAIL, 24 checks pass; slack, electrical and port skew open, routing failed only on a stale pending row (removed)
     - -48.8 (SS)
     - -2.33
     - +9.6
     - \-
     - 0
     - 41,981
     - ``mends.rst``
   * - eco-b0-5
     - 48c6af2
     - B0 with the limit of two: the edits after a timing repair on drt-b0-4, whole block routed again from guides (2 h 58 min on 8 threads, 42.1 GB); final check 20/20 (55.4%, SLVT 20.5%), scan shift 16/16; pins 14/15 against eco-a0-21 (four swapped pins)
     - -73.8 (extracted)
     - \-
     - +8.2 (extracted)
     - \-
     - 0
     - 42,581
     - ``mends.rst``
   * - so-b0-5
     - 48c6af2 layout and configuration
     - Full sign-off run of B0 on eco-b0-5: SIGNOFF FAIL, 26 checks pass; setup, slew and clock slew open, hold met, routing, drc, lvs and port skew pass; slack also failed on a stale hold row (removed)
     - -73.8 (SS)
     - -4.13
     - +7.9
     - \-
     - 0
     - 42,283
     - ``mends.rst``
   * - eco-a0-22
     - 53708af
     - slow long nets split on eco-a0-21 (``ECO_SPLIT=1``, 26 buffers on 5 nets), whole block routed again from guides (2 h 23 min on 8 threads, 45.5 GB); final check 20/20 (48.7%, SLVT 20.6%), scan shift 16/16, pins 15/15
     - -7.2 (extracted)
     - \-
     - +9.8 (extracted)
     - \-
     - 0
     - 42,307
     - ``mends.rst``
   * - so-a0-22
     - 53708af layout and configuration
     - Full sign-off run of A0 on eco-a0-22: SIGNOFF OPEN, 25 checks pass; setup, slew and port skew open, each in ``signoff/pending``; a first attempt stopped when the disk filled
     - -7.2 (SS)
     - -0.014
     - +9.8
     - \-
     - 0
     - 41,987
     - ``mends.rst``
