=================================
Run Record: Receive Window Mends
=================================

The RTL was changed for two more cases of a receive soft reset whose
waiting entry opened the new history window (design review row A10), the
synthesis script was changed for area, and the chip was laid out again
from an empty build folder with the mends of rows A4 to A10. A whole sign-off run of the layout ended SIGNOFF PASS with 29 checks (section 4). Its standard cells take 836,814 um2, 54.8% of the core, so the layout check passes again, and its setup, hold, clock slew and static IR drop read better than release 1.2's. Its cell counts and its power read worse.

1 The RTL Change
================

Commit bc2a4e7 changes three RTL files. Each line below is one change of
the frozen RTL.

- ``bank_crossbar``: no entry opens a window while the port's soft reset
  is set, whatever armed the restart (a frame event timeout before the
  reset, a slot break, a converter soft reset). The epoch toggles at a
  release only when the value returned by the bit clock side equals it.
  A release before that keeps the toggle still on its way, so two
  releases while the bit clock is stopped no longer bring the epoch back
  to the value of the waiting entry. The window is judged against the
  epoch as it stands after the release of the same cycle.
- ``rx_port``: the epoch that the bit clock side has synchronized goes back
  to the core through a second ``sync_2ff``.
- ``asrc_core``: the returned epochs are wired from the four receive ports
  to the crossbar.

The change adds eight registers, the two stages of each return
synchronizer. The return takes at most three core cycles, less than one
bit clock period, and register writes come at least one ring packet
(5.7 us at 10 MHz) apart, so a release that finds a return still on its
way finds the receive side already in its reset, and no entry that the
port wrote before that release carries the epoch that the later release
keeps. The epoch and its return form one entry of the sign-off
configuration's synchronized crossings, and the crossing table of the
specification has a row for the return.

The bench's ``test=lag_resets`` gained both cases of row A10, each on ports
taken in turn: a soft reset set after the port has timed out with its bit
clock stopped after a slot 0 sample, with the clock back during the reset
(four trials) or just before the release (two), and two soft resets set
and released within one stop, with the clock back after the second
release (four). On the RTL of commit fc929e1 the first failed in all six
trials and the second in three of four; both pass on commit bc2a4e7::

   BENCH FAIL lag_resets: timeout and stopped bit clock trial 0: port 0: 8 slot samples drop at once rather than decay through the old window that the held entry extends: frame 859 slot 6 0 after 2762781; ...
   BENCH FAIL lag_resets: two resets with a stopped bit clock trial 0: port 2: 12 slot samples drop at once ... frame 989 slot 18 0 after 2773722; ...
   BENCH FAIL lag_resets: two resets with a stopped bit clock trial 3: port 1 output frame 1057: constant channel 9 reads 40, at most 2 from the frames from 868 on ...

Where the clock runs on after the second release, only the bound on the
new window can see the fault, and it depends on the filter's phase: on the
old RTL one of those two trials failed. The run of ``test=lag_resets``
grew from 9.91 ms to 12.38 ms of simulated time.

The sign-off command's bench, coverage and mutant checks on commit b8f5ca1
(``signoff run --only lock,design,bench,coverage,mutants``) passed: 99.13%
of lines and 98.07% of branches, mutants 93.3% (28 of 30) and 85% (17 of
20), with the survivors of the run record Mutant Survivors, section 6.

2 Synthesis
===========

Release 1.2's netlist had 650,260 um2 and the soft reset mends' 663,017
um2. Two changes of the synthesis script take this RTL from 662,805 um2
and 43,527 cells to 654,389 um2 and 42,657 cells:

- The adders keep Yosys's own Brent-Kung carries instead of the flow
  platform's Kogge-Stone ones, 7,182 um2 less. At placement the core
  clock's worst path, now ``u_core.u_sched.running_q`` to
  ``u_core.u_sched.load_cycles[31]``, read +0.09 ns against +0.22 ns, and
  the total negative slack was unchanged (−23.3 ns, from the asynchronous
  and receive groups). Routed, the Brent-Kung layout read −0.950 ns and
  the Kogge-Stone one −2.106 ns, each on a different long wire, so the
  carries cost no setup that the ECO rounds did not recover.
- ABC no longer upsizes gates for its fixed 6 fF load, 1,234 um2 less.

A third trial rewrote the logic with ABC's ``dc2`` before mapping:
40,108 cells and 635,796 um2, and a shorter longest path in ABC's own
estimate. At placement the core clock read −2.52 ns, because the rewrite
turned the lane accumulators' adders into a ripple chain of NAND
gates (``u_core.u_lane0.first_q[6]`` to ``u_core.u_lane0.acc_q[25]``).
It was left out.

A fourth trial added ``opt -full`` after the register mapping: 42,301
cells and 652,266 um2 at synthesis, 799,154 um2 and +0.26 ns on the core
clock at placement. Routed it read −2.558 ns, and its first ECO round
ended at 837,708 um2 against the Brent-Kung layout's 836,019 um2. It was
stopped there and left out.

Since the floorplan now takes the netlist by its content, synthesis run
again for a change of the script's comments leaves the layout alone.

3 The Layout Run
================

The layout was built by ``make build/pnr/6_final.gds build/pnr/6_final.odb
THREADS=4`` in the working copy from an empty build folder, with the flow
of commit fe9f5dc. The make was stopped once during the ECO stage and
started again, which ran that stage from its beginning. The same flow with
the synthesis script's comments of the trial (the code alike) had built
the layout in a worktree at the same thread count, and the two runs gave
the same netlist, the same route database and the same final DEF, byte
for byte. Table 1 gives the stages.

.. list-table:: Table 1. Stages of the receive window mends layout
   :header-rows: 1

   * - Stage
     - Receive window mends
     - Soft reset mends
   * - synthesis
     - 42,657 cells, 654,389 um2
     - 43,643 cells, 663,017 um2
   * - placement
     - 801,012 um2, 53.8%, −2.068 ns (``rx`` inputs and ideal clocks)
     - 809,897 um2, 54.0%, −2.068 ns
   * - after the tree, ``clk_core``
     - +0.18 ns, hold +0.038 ns; shift hold +0.101 ns
     - +0.38 ns, hold +0.038 ns; shift hold +0.097 ns
   * - route stage: global, repaired, routed
     - −3.872, −0.561, −0.950 ns; hold −0.151 ns; 838,153 um2
     - −3.699, −0.336, −1.245 ns; hold −0.074 ns; 849,090 um2
   * - first ECO round, area recovery
     - 962 of 1,449 cells smaller, 838,153 to 831,463 um2
     - 1,208 of 1,787 cells, 849,090 to 841,426 um2
   * - ECO rounds, last extraction
     - +0.342 ns, hold +0.050 ns (``func`` and ``shift``); 836,720 um2
     - +0.164 ns, hold +0.045 ns, +0.047 ns; 846,829 um2
   * - last ECO stage
     - four clock pin buffers, 836,814 um2
     - nothing to repair
   * - final layout
     - 836,814 um2, 54.8% of the core, 51,056 cells
     - 846,829 um2, 55.1%, 52,347 cells

The tree stage kept the bit clock OR 9.1 um from the MCLK gate and 15.3 um
from the divided gate. Against release 1.2 (837,429 um2 and 50,620 cells)
the layout has 615 um2 less and 436 cells more. Among them are 336 more
cells of logic, 125 more placement buffers and 76 more hold delay cells,
against 63 fewer buffers at the route stage and 28 fewer antenna diodes
(``make growth``).

4 Sign-off Result
=================

``make signoff-run SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record THREADS=10`` ran
on the final database and GDS in 61 minutes, most of them in DRC
(3,234 s)::

   SIGNOFF PASS hearthstone: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks (the targets of ``make own-checks`` one by one, and
``make ir-em-check`` once sign-off's ``ir`` had passed) and ``make views``
ran beside it. All pass. The stage
reports, the layout check's utilization and chain lines, the current
density summary and the sign-off log are copied into
``runs/window_mends_reports.txt``. Table 2 compares the figures with the
soft reset mends layout and release 1.2.

.. list-table:: Table 2. Sign-off figures
   :header-rows: 1

   * - Figure
     - Receive window mends
     - Soft reset mends
     - Release 1.2
   * - setup, slow corner
     - +0.3422 ns
     - +0.1635 ns
     - +0.0684 ns
   * - hold, worst
     - +0.0504 ns (``func``, fast; ``shift`` +0.0504)
     - +0.0446 ns (``func``, fast; ``shift`` +0.0473)
     - +0.0097 ns (``shift`` +0.0136)
   * - clock slew, typical corner
     - 99.1 ps
     - 105.0 ps
     - 102.4 ps
   * - power at the workload
     - 84.93 mW
     - 85.39 mW
     - 84.81 mW
   * - static IR drop, VDD and VSS
     - 0.26% and 0.31% (3.18 and 3.71 mV)
     - 0.32% and 0.35% (3.89 and 4.22 mV)
     - 0.27% and 0.31% (3.26 and 3.71 mV)
   * - standard cells, placed cells
     - 836,814 um2, 51,056
     - 846,829 um2, 52,347
     - 837,429 um2, 50,620
   * - synthesized cells
     - 42,706
     - 43,692
     - 42,370
   * - utilization at floorplan, placed, final
     - 52.4%, 53.8%, 54.8%
     - (not recorded), 54.0%, 55.1%
     - 52.2%, 53.6%, 54.9%
   * - bench, RTL simulation
     - 35.9 s
     - 30.7 s
     - 43.2 s
   * - coverage, lines and branches
     - 99.13%, 98.07%
     - 99.13%, 98.07%
     - 99.0%, 97.8%
   * - mutants, all and control
     - 93.3%, 85%
     - 93.3%, 85%
     - 93.3%, 80%
   * - LVS, DRC
     - 27 of 27; 0 markers
     - 27 of 27; 863 rules, 0 markers
     - 27 of 27; 0 markers

The own checks gave 7.48 mV on AVDD and 8.26 mV on AVSS at 8 mA, the worst
grid segment at 57.1% of its limit (Metal3 of AVSS) and the core rails at
15.1% (a Metal1 pin of VDD), five core cycles of loop latency, and a clock
switch and scan shift that pass.

5 Open
======

- The cell counts and the utilization before the ECO read higher than
  release 1.2's, because the mends add registers and logic (6,964
  registers against release 1.2's 6,929, each a scan flop of 63.5 um2).
  Synthesis gives 336 more cells than release 1.2 and the final
  layout 436 more.
- Power reads 84.93 mW against release 1.2's 84.81 mW. The clock,
  pads and macros draw as much as in release 1.2 (clock 11.92 mW, pads 36.66 mW, macros 10.00 mW), so the
  difference lies in the core logic, whose registers' clock pins alone
  draw about 3.6 uW each at the workload.
- The tree of ``clk_core`` still crosses the macro rows between levels
  (run record Soft Reset Mends, section 2.3), and the worst static IR drop
  of each core rail sits at its upper levels' buffers.


