=========================
Run Record: Release 1.2
=========================

Release 1.2 is a new implementation run of the frozen RTL, on the same
bench and the same locked die and core, that brings the final layout
within the plan's utilization of 52 +/- 3%. Release 1.1 ended SIGNOFF
PASS with every own check passing but the layout check, whose
utilization read 57.0%.

1 Where the Area Went
=====================

The band of the layout check ends at 55.0% of the core. With the check's
own formula (standard cells and macros, without filler and decap, over
the core's 1,821.6 x 1,821.96 um = 3,318,882 um2) and 983,066 um2 of
macros, the standard cells may take at most 842,319 um2, 66,694 um2
(7.3%) below release 1.1's 909,013 um2.

Release 1.1's final database was read class by class (names that the
flow gives each inserted cell) and, for every buffer tree, from its
driver to its loads. Each cell without an RTL name was given the unit of
the first named register or macro that it feeds. Table 1 gives the
classes.

.. list-table:: Table 1. Release 1.1's standard cells by class (final database)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Inserted by
   * - logic, with 6,875 scan flops (436,590 um2)
     - 42,820
     - 753,247
     - synthesis, scan swap
   * - tie cells
     - 1,237
     - 8,978
     - placement
   * - fanout buffers
     - 5,221
     - 39,011
     - placement (nets of more than 8 loads)
   * - wire buffers
     - 3,560
     - 49,295
     - tree repair at a 250 um limit (306 at placement)
   * - clock trees, the macros' clock buffers and the receive delay cells
     - 1,338
     - 42,076
     - tree
   * - hold delay cells
     - 428
     - 6,989
     - tree repair, shift session, route, ECO
   * - capacitance, rebuffer, load and ECO buffers, antenna diodes
     - 708
     - 9,183
     - placement to ECO
   * - scan lock-up latches and their ties
     - 11
     - 232
     - scan stitching

Table 2 gives the growth by class from synthesis to the final layout,
release 1.1 (growth report of the fourth pass, whose layout releases 1.0
and 1.1 repeat) against release 1.2 (growth report of the release 1.2
run). The report of release 1.2 counts the timing-driven placer's
buffers and the load buffers as buffers and the receive delay cells as
clock; release 1.1's report counted the delay cells as hold and the load
buffers as other. Resizing is the area change of cells that kept their
name.

.. list-table:: Table 2. Growth by class, cells (area in um2)
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - logic, with scan flops
     - 42,706 (751,735)
     - 42,321 (750,693)
   * - clock trees and clock buffers
     - 1,326 (41,880)
     - 1,241 (21,664)
   * - hold delay cells
     - 440 (7,185)
     - 647 (10,565)
   * - buffers
     - 9,399 (94,169)
     - 5,508 (45,750)
   * - antenna diodes
     - 33 (179)
     - 233 (1,269)
   * - tie cells
     - 1,241 (9,007)
     - 546 (3,963)
   * - scan lock-up latches
     - 7 (203)
     - 7 (203)
   * - other
     - 199 (2,442)
     - 118 (697)
   * - resizing
     - (2,494)
     - (2,631)
   * - all standard cells
     - 55,323 (909,013)
     - 50,620 (837,429)

Per stage, release 1.2 adds 5,170 buffers at placement (39,744 um2),
1,192 clock buffers at the tree, 144 buffers and 247 hold cells in the
repair after the tree, 96 hold cells in the shift session, 104 buffers
and 280 hold cells at the route stage, 87 buffers and 23 hold cells in
the two ECO rounds, and one buffer, eight clock buffers and one hold cell
in the last ECO at input pins (section 3).

2 Findings and What Was Changed
===============================

Each change was judged at placement or on the global routes of the route
stage before the full run. The trials ran in scratch folders on copies
of the flow; their figures below are from those runs' reports and from a
timing script run on their databases (slow corner, ``func``, the
transmit outputs left out as in the flow, core clock group ``clk_core``).

2.1 Clock trees
---------------

With ``sg13g2_buf_16`` in the builder's list, it put 487 of them on the
levels above the leaves, most driving one or two buffers 200 um apart,
and an ``sg13g2_buf_8`` on each of 826 leaves: 1,313 cells, 41,573 um2.
Fanout 8 holds on clock nets, so about 860 leaves stay. Trial trees on
release 1.1's placement (Table 3) sized the levels above the leaves to
``buf_8``, the leaves to ``buf_4`` and spaced the buffers 300 um apart.

.. list-table:: Table 3. Clock tree trials on release 1.1's placement (tree stage, placement estimate)
   :header-rows: 1

   * - Tree
     - Clock cells, area (um2)
     - Core insertion, slow min / mean / max (ns)
     - ``clk_core`` slack after tree repair (ns)
     - All cells after the tree stage (um2)
   * - release 1.1: buf_16 above, buf_8 leaves, 200 um
     - 1,313, 41,573
     - 2.174 / 2.319 / 2.656
     - -0.645
     - 904,732
   * - buf_8 above, buf_8 leaves, 200 um
     - 1,313, 30,970
     - 2.285 / 2.471 / 2.782
     - -0.389
     - 893,768
   * - buf_8 above, buf_4 leaves, 200 um
     - 1,313, 23,477
     - 2.273 / 2.499 / 2.829
     - -0.383
     - 886,035
   * - buf_8 above, buf_8 leaves, 300 um
     - 1,221, 28,800
     - 2.025 / 2.144 / 2.458
     - -0.453
     - 892,327
   * - buf_8 above, buf_4 leaves, 300 um (kept)
     - 1,221, 21,306
     - 2.012 / 2.172 / 2.503
     - -0.439
     - 884,712

The mean clock-pin slew at the slow corner rose from 51 to 86 ps with
``buf_4`` leaves; the worst, on the transmit clock's soft-reset
synchronizer, from 250 to 291 ps on the placement estimate.

Table 3b gives the trees of the two releases as built (tree stage report
at the slow corner, placement estimate) and as signed off.

.. list-table:: Table 3b. Clock trees, release 1.1 and release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - clock cells, area (final database)
     - 1,326, 41,880 um2
     - 1,241, 21,664 um2
   * - core insertion, slow min / mean / max (tree stage)
     - 2.174 / 2.319 / 2.656 ns
     - 2.001 / 2.246 / 2.645 ns
   * - core spread at the slow corner (tree stage)
     - 0.482 ns
     - 0.644 ns
   * - mean core arrival, sign-off, slow / typical / fast
     - 2.181 / 1.415 / 0.987 ns
     - 2.030 / 1.258 / 0.827 ns
   * - clock pin slew, worst at the typical corner (sign-off)
     - 64.4 ps
     - 102.4 ps
   * - clock power at the workload (sign-off, typical corner)
     - 19.37 mW of 92.72 mW
     - 11.86 mW of 84.81 mW

The spread of the core tree grew by 0.16 ns with the smaller buffers;
timing was repaired on the built tree in both releases, and sign-off's
slack is met (section 3).

2.2 Nets across the die
-----------------------

Table 4 gives the buffers, hold cells and antenna diodes of every
buffered net by the pair of units that the net joins (the driver's unit,
then the unit that holds most of its loads), with those on nets whose
farthest load lies more than 800 um (Manhattan) from the driver, for
release 1.1 and for the release 1.2 run. All pairs together: 9,912 cells
(104,338 um2), 4,984 of them on nets over 800 um, in release 1.1; 6,372
cells (59,370 um2), 2,911 on nets over 800 um, in release 1.2.

.. list-table:: Table 4. Cells on buffered nets by unit pair, release 1.1 and release 1.2
   :header-rows: 1

   * - Driver > loads
     - Release 1.1: cells, um2, over 800 um
     - Release 1.1: main classes
     - Release 1.2: cells, um2, over 800 um
   * - scan enable pad > all units
     - 1,280, 9,771, 1,280
     - fanout 1,204, wire 61
     - 1,065, 7,795, 1,065
   * - xbar > xbar
     - 981, 11,852, 301
     - wire 592, fanout 214, hold 81
     - 453, 4,717, 71
   * - est > est
     - 965, 10,139, 301
     - fanout 511, wire 361
     - 578, 5,011, 132
   * - regs > regs
     - 949, 9,125, 204
     - fanout 607, wire 264
     - 666, 5,626, 139
   * - lane0 > lane0
     - 757, 9,108, 349
     - wire 383, fanout 280
     - 363, 3,857, 128
   * - xbar > history banks (write data and addresses)
     - 705, 10,798, 650
     - wire 493, hold 82
     - 485, 6,630, 441
   * - core reset > all units
     - 680, 5,220, 680
     - fanout 635, wire 39
     - 575, 4,249, 575
   * - lane1 > coef0
     - 346, 5,184, 346
     - wire 280, hold 32, load 31
     - none
   * - dpll > dpll
     - 419, 4,944, 138
     - wire 247, fanout 103
     - 161, 1,591, 17
   * - lane1 > lane1
     - 367, 3,342, 0
     - fanout 219, wire 88
     - 335, 3,146, 9

Two causes stand out. First, lane 1 drove lane 0's coefficient macro
across the die: both lanes register the same coefficient write (data and
write enable), and synthesis merged the two sets of registers into one,
so 33 nets ran from lane 1 to ``u_coef0`` with 346 buffers. Synthesis now
keeps each lane's ``coef_wdata_q`` and ``coef_we_q`` (33 more flops); the
sign-off ``rtl`` and ``equiv`` checks passed on a placed netlist of this
synthesis (6,929 of 6,929 registers' next states proved). Second, the
250 um wire limit of the tree repair buffered every long net whatever its
slack: 3,270 buffers, 47,000 um2.

The placer was then made timing driven. On release 1.1's netlist it took
``clk_core`` at placement from -0.620 to +0.364 ns (ideal clocks) and the
placed cells from 808,215 to 800,562 um2. A denser target (0.72 against
0.62) gave the same area and -0.018 ns against +0.004 ns. Regions or
groups for the lanes were not tried: the placer's region support is new
in this version, and the changes above reached the band without them.

With the new netlist, ties and tree on the timing-driven placement, the
wire limit was tried at five values, each carried through the route
stage's global route and repair (Table 5).

.. list-table:: Table 5. Wire limit of the tree repair, release 1.2's placement
   :header-rows: 1

   * - Limit
     - Wire buffers after the tree
     - Cells after the tree (um2)
     - Cells after the route stage's repair (um2)
     - ``clk_core`` on global routes after repair (ns)
   * - 250 um
     - 2,906
     - 861,709
     - 863,542
     - -0.522
   * - 400 um
     - 1,337
     - 845,215
     - 846,735
     - -0.295
   * - 600 um
     - 569
     - 833,900
     - 840,388
     - -0.318
   * - 1,000 um (kept)
     - 151
     - 825,469
     - 831,857
     - -0.416
   * - none
     - 65
     - 823,271
     - 829,344
     - -0.400

The 1,000 um trial first stopped in the route stage: the incremental
global route after repair ended with overflow where legalization had
moved a new cell 230 um (GRT-0116). The route stage now allows overflow
there and then routes globally in full, held to zero overflow as the
first route is; the trial then passed with zero overflow.

2.3 Placement repair
--------------------

Of release 1.1's 5,624 placement buffers, 5,221 sit on nets of more than
8 loads: the fanout limit of 8, a sign-off bar, asks for them. The scan
enable tree takes 1,204 of them for 6,877 loads and the core reset 635
for 3,490; at 8 loads a buffer, those two need at least 985 and 499. The
rest were 306 wire buffers, 86 rebuffers and 4 capacitance buffers.
In release 1.2 the timing-driven placer does this repair itself and names
the buffers after it: 5,059 remain in the final database, 4,653 of them on
nets of more than 8 loads. The scan enable tree has 1,059 buffers for
6,909 loads and the core reset 575 for 3,491; the other 406 sit on nets
of 8 loads or fewer, where the placer's repair buffered for slew,
capacitance or timing. The fanout limit stays as the bar it is.

2.4 Ties
--------

Release 1.1 tied 4,140 pins with 1,241 cells: 2,753 reset pins of scan
flops without a reset, 7 of scan lock-up latches, 8 constant register
inputs, one clock gate's test enable and 1,371 SRAM pins (bist inputs,
bit masks, delay selects and the second port's unused inputs). Tie cells of one kind within 20 um were merged up
to the fanout limit of 8. Within 60 um, release 1.2 ties 4,172 pins (32 more reset pins, of
the kept coefficient registers) with 546 cells, 7.6 pins a cell: 3,963
um2 against 9,007.

2.5 Synthesis
-------------

ABC maps every cone for delay and then sizes it (``map -B 0.9``,
``upsize``, ``dnsize``). Area-oriented scripts were tried on the release
netlist and timed without wires on the synthesized netlist (slow corner,
ideal clocks, ``clk_core``), Table 6.

.. list-table:: Table 6. Mapping trials (synthesized netlist, no wires)
   :header-rows: 1

   * - ABC script
     - Area (um2)
     - Worst slack (ns)
     - Endpoints under 0.5 ns
   * - ``map -B 0.9``, ``upsize``, ``dnsize`` (release 1.1)
     - 651,344
     - -0.405
     - 183
   * - the same without ``upsize``
     - 650,889
     - -3.920
     - 1,247
   * - ``map -B 0.5``, ``upsize``, ``dnsize``
     - 689,104
     - -0.970
     - 647
   * - ``map -D 6000``, ``dnsize``
     - 637,050
     - -6.760
     - 1,244
   * - ``map -D 7000``, ``upsize``, ``dnsize``
     - 638,103
     - -3.564
     - 977
   * - ``&nf -D 7000``, ``dnsize``
     - 631,651
     - -3.466
     - 1,087
   * - ``&nf -D 7000 -p``, ``upsize``, ``dnsize``
     - 628,124
     - -3.177
     - 813
   * - ``amap``
     - 614,517
     - -8.063
     - 1,561
   * - release 1.2: release 1.1's script, lane coefficient registers kept
     - 650,260
     - -0.061
     - 72

The best of the area scripts was placed: 788,785 um2 of placed cells
against 808,215, but ``clk_core`` at -1.429 ns and -90.8 ns total against
-0.620 and -11.1 ns. The 19,400 um2 that it saved would have gone back
in repair, so the mapping stays as it was. The flops are 436,590 um2 of
the logic and do not change.

2.6 Hold cells
--------------

Every hold cell is put in by the resizer's hold repair on a hold check
that the session's constraints time, and sign-off judges hold in both
modes at every corner. Table 7 gives each session's mode, corners and
parasitics. Release 1.1's count includes its twelve receive delay cells
in the tree repair row.

.. list-table:: Table 7. Hold cells by session
   :header-rows: 1

   * - Session
     - Mode, corners loaded, parasitics
     - Release 1.1
     - Release 1.2
   * - repair after the tree
     - ``func`` with scan enable free, slow and fast, placement estimate
     - 241
     - 247
   * - shift session
     - ``shift``, slow and fast, placement estimate
     - 114
     - 96
   * - route stage
     - ``func`` with scan enable free, slow and fast, global routes
     - 76
     - 280
   * - ECO rounds 1 and 2
     - ``func`` with scan enable free, slow and fast, extraction
     - 9
     - 23
   * - ECO shift round
     - ``shift``, slow and fast, extraction
     - 0
     - 0
   * - last ECO at input pins
     - ``func`` with scan enable free, slow and fast, extraction and estimates of its changes
     - (no such stage)
     - 1

The route stage of release 1.2 found 250 endpoints under the 0.05 ns hold
margin, worst -0.467 ns at ``u_core.u_hist7.u_mem/A_DIN[28]``. Of the
646 hold cells in the first run's final database (section 3), 302 feed
SRAM inputs (145 on the
history banks, 108 on the coefficient macros, 49 on the output buffer):
the write data that release 1.1 carried through chains of wire buffers
now runs on fewer, longer wires and arrives earlier at the fast corner.
Each cell was put in for a check that its session timed, in a mode and
at corners that sign-off signs off; the cells were not traced one by one
to the path that they serve, and none was removed.

2.7 Power recovery
------------------

The resizer's power recovery (``repair_timing -recover_power 100`` with
0.3 ns setup margin) was tried on release 1.1's tree-stage database: it
resized 1,449 cells for 6,319 um2 and took the total negative slack on
the placement estimate from -3.9 to -255.9 ns. It is not in the flow.
The area was reached without it, so no last downsizing round was added.

2.8 Pad list header
-------------------

``make views`` wrote the build folder's absolute path into the header of
the pad list, so each release run changed a committed file. The header
now names the database by its place in the build folder.

3 The Runs
==========

The first release 1.2 run took a clean clone of commit e11495e, beside
the locked copy, and ran ``make signoff THREADS=11`` with an empty build
folder (``--record``). It built the chip from synthesis to the GDS and
its fill check in 1 h 51 min: placement as the trials gave it (794,675 um2), the route
stage at -0.416 ns on global routes after repair and -2.298 ns on
extraction, where single gates drove the wires that the 250 um limit had
buffered before. The two ECO rounds took that to -1.091 ns and then
+0.069 ns on extraction (hold +0.055 ns), with 837,210 um2 of cells,
54.85% of the core. Sign-off then failed two checks:

- electrical: ``u_core.u_hist4.u_mem/A_DIN[5]`` at 0.634 ns against the
  macro's 0.595 ns (slow corner; 0.531 against 0.476 ns typical, 0.447
  against 0.38 ns fast), behind a ``sg13g2_buf_16`` that the ECO round
  could not size further (its log: "left as it is");
- clocks: 241.43 ps at the typical corner on
  ``u_core.u_txclk.u_divider_sync.stage2_q[1]``, 16 of 6,916 clock pins
  over 150 ps. The second ECO round had hung the far pins of three MCLK
  leaf nets on one buffer each, at their centre; one such net ran
  647 x 1,297 um.

The other checks that had finished passed (slack 36 of 36, bench,
coverage, equivalence, structure, crossings, constraints, exceptions,
sdc, placement, grid, antenna, parasitics, corners). The run was stopped
there, before DRC, LVS, power, IR, gate-level simulation and mutants had
reported.

The last ECO stage (``flow/eco_pins.tcl``, commits 1eb7912 and 7436ec7)
was added for both: a buffer beside each input pin over a limit, outside
a macro's keep-out, and a buffer for each group of nearby clock pins over
the ECO rounds' clock slew bar, then hold repair; it routes and extracts
its result and fails if any pin is still over, or slack is negative. On
the first run's database it put in one pin buffer, eight clock buffers
and one hold cell, routed 15 nets again and read +0.068 ns setup and
+0.010 ns hold on its own extraction, with no pin over a limit.

The release run took a clean clone of commit 7436ec7 beside the locked
copy, with a copy of the first run's build folder (sign-off output left
out), and ran ``make signoff THREADS=11 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record``. The content stamps of synthesis, floorplan,
power grid, placement, clock trees, route and the ECO rounds were
unchanged, so ``make`` redid only the new stage, the final database, the
GDS, sign-off, the own checks and the views. No run of commit 7436ec7
from an empty build folder was made: that run is the one item of this
release's plan that is not met as written.

.. list-table:: Table 8. Sign-off of the release 1.2 run
   :header-rows: 1

   * - Check
     - Result
   * - verdict
     - SIGNOFF PASS, 29 checks (lock among them; frozen, rebuilt, levels, faults and record N/A, record writing runs/signoff.csv)
   * - slack
     - 36 of 36: setup +0.0684 ns slow (``u_core.u_est.timeout_q[15]`` to
       ``u_core.u_est.period_q[85]``), +1.04 ns typical, +0.74 ns fast;
       hold +0.0097 ns (``func``, slow corner,
       ``u_core.u_txclk.position_seen_q[5]`` to
       ``u_core.u_txclk.issue_slot_q[1]``), +0.0354 ns fast; ``shift``
       hold +0.0136 ns slow, +0.0354 ns fast
   * - electrical, clocks
     - 19 of 19; 25 of 25, clock pin slew 102.4 ps at the typical corner
   * - power, ir
     - 84.81 mW at the workload, typical corner (pads 36.63 mW, clock 11.86 mW, macros 10.00 mW); core rails 3.26 mV (0.27%) on VDD and 3.71 mV (0.31%) on
       VSS, AVDD 4.74 mV, AVSS 5.49 mV
   * - lvs, drc
     - 27 of 27; 863 KLayout rules and density, no marker, 7,116 s; "0 shorts", "0 port faults", "compared 181971 instances, 50864 nets and 51 ports"
   * - bench, coverage, mutants, gatesim, rtl, equiv
     - all pass; mutants with the six survivors of release 1.1
   * - record
     - N/A with ``--record``: 16 figures written to runs/signoff.csv, which this release commits

The worst setup path starts at a local copy of the estimator's timeout
setting (``timeout_q[15]``, an ``sg13g2_sdfrbpq_2`` driving 425 fF) and
runs through an inverter and two placement buffers on long wires; the
worst hold paths are MCLK registers of the transmit clock unit, two of
which the last ECO hung on clock buffers of their own. Both are met with
little margin; the hold margin is smaller than release 1.1's +0.049 ns.
Report excerpts are in runs/release_1_2_reports.txt.

The project's own checks ran on the release run's final database beside
its sign-off, once its GDS was written, and all passed: scan shift through
the four chains (1,727, 1,727, 1,727 and 1,726 shifts, 1,855 bits
compared in each, no mismatch) and its selftest on two bad netlists; the
four-state reset check and its selftest; the layout check, every row
passing with utilization 54.9%; the floorplan and fill checks'
selftests; ``make loop-latency`` (5 cycles in ``test=pll_lock`` and
``test=pll_switch``) and its selftest; and ``make views``, which rebuilt
every view and doc/pad_list.rst. The current-density and AVDD-drop
check ran on the sign-off's supply currents once they were written:
7.48 mV on AVDD and 8.26 mV on AVSS at 8 mA (limit 24 mV), worst density
57.1% (Metal3 of AVSS), core rails 22.9% (a Metal1 pin of VSS); its
selftest failed on its bad input. ``make signoff`` then ran them again after its sign-off; that pass had not ended when this record was written.

4 Not Checked or Open
=====================

- A run of commit 7436ec7 from an empty build folder (section 3).
- Hold margin: +0.0097 ns in ``func`` at the slow corner, +0.0136 ns in
  ``shift``.
- The bench time, the six mutant survivors and the DCO estimates stand
  as in release 1.1 (run records Bench Run Time and Mutant Survivors).
- The ECO rounds' own clock-slew repair (``eco.tcl``) still hangs all far
  pins of a net on one buffer; the last ECO repairs what it leaves.
- Placement regions for the lanes were not tried.
