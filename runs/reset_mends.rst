===============================
Run Record: Soft Reset Mends
===============================

The RTL was changed for two soft reset cases at the chip's pins (design
review rows A8 and A9), and the chip was laid out again from an empty build
folder, with the converter mends of rows A4 to A7 and the bit clock OR held
at the tree stage. The layout adds an area recovery to the first ECO round
and a third functional ECO round. A whole sign-off run of the layout ended
SIGNOFF PASS with 29 checks (section 3). Its utilization, 55.1%, still
fails the layout check, and its power, static IR drop, clock slew and cell
count read worse than release 1.2's.

1 The RTL Change
================

Commit da5ee55 changes four RTL files. Each line below is one change of the
frozen RTL.

- ``tx_clock``: the serializers' load edge takes the synchronized transmit
  soft reset level alone. The copy sampled at bit 8 of each slot is
  removed, so a release after bit 8 of slot 7 no longer suppresses the next
  frame's frame sync and slot 0.
- ``bank_crossbar``: each port has a release epoch, which toggles at the
  release of its soft reset. Only a slot 0 entry of the current epoch opens
  the history window. The assertion that every entry from before a reset is
  stored before its release is removed, since it rested on a running bit
  clock.
- ``rx_port``: the epoch passes a two-flop synchronizer to the bit clock and
  tags every FIFO entry, which grows from 27 to 28 bits.
- ``asrc_core``: the epochs and the tags are wired between the crossbar and
  the four receive ports.

The epoch joins the synchronized settings crossing in the sign-off
configuration. Counted from the RTL, the change adds 49 registers: the tag
bit of 32 FIFO entries and of four head registers, eight synchronizer
stages, four epochs and one staging bit. The transmit change removes one.

The bench's ``test=lag_resets`` gained both cases. Each failed on the RTL of
commit 312b465 (the receive case with the RTL assertions off, since the
crossbar's assertion stops the run first) and passes on commit da5ee55::

   BENCH FAIL lag_resets: transmit release trial 0: the first whole frame after the release, from 8396928.0 ns, has no frame sync at bit 0 on ports 0 1 2 3
   BENCH FAIL lag_resets: transmit release trial 0: 4 slots of the first whole frame after the release and the next two differ from their ring frame: ramp slot 0 0, -399960 on the line; ramp slot 8 0, -402814 on the line; ...
   %Error: rtl/bank_crossbar.sv:503: Assertion failed in hearthstone_tb.dut.u_core.u_xbar
   BENCH FAIL lag_resets: stopped bit clock trial 0: port 1: 12 slot samples drop at once rather than decay through the old window that the held entry extends: frame 751 slot 10 0 after 2795690; ...

The receive case keeps EST_TIMEOUT at 7,188 core cycles, because at the
reset value a bit clock stopped for more than 16.6 us at 96 kHz times the
port out, and a timeout alone lets the held entry open the new window
(Interface, section 7.2). It aims the restart at a lane's read of bank 0,
so that the held entry waits in the FIFO across the release. The check of
the new window cannot tell a window opened one frame early from one opened
at the entry after it, because the port drops the rest of the held frame
and the next entry is a slot break too. The old-window check is the one
that catches the fault.

The sign-off command's bench, coverage and mutant checks on commit d46c9c8
(``signoff run --only lock,design,bench,coverage,mutants``) passed: 99.13%
of lines and 98.07% of branches, mutants 93.3% (28 of 30) and 85% (17 of
20, one more proved equivalent), with survivors 17, 27, 92, 100 and 107 as
listed in the run record Mutant Survivors.

2 The Layout Run
================

The layout was built by ``make route``, ``make eco`` and ``make gds``
(``THREADS=10``) in the working copy, from an empty build folder on a new
machine, with the flow of commit ce1093f: the RTL and bench above, the bit
clock OR held at the tree stage (commit dd3c03f, the content of 99c9dbd)
and the ECO changes of this section. The route stage ran on commit dd3c03f,
whose files up to that stage equal ce1093f's, and the ECO and later stages
ran again once ``flow/eco.tcl`` had changed. Table 1 gives the stages.

.. list-table:: Table 1. Stages of the soft reset mends layout
   :header-rows: 1

   * - Stage
     - Soft reset mends
     - Converter mends
   * - synthesis
     - 43,643 cells, 663,017 um2
     - 43,313 cells, 658,828 um2
   * - placement
     - 809,897 um2, 54.0%, −2.068 ns (``rx`` inputs and ideal clocks)
     - 804,436 um2, 53.9%, −2.068 ns
   * - after the tree, ``clk_core``
     - +0.38 ns, hold +0.038 ns; shift hold +0.097 ns
     - +0.41 ns, hold +0.052 ns
   * - route stage: global, repaired, routed
     - −3.699, −0.336, −1.245 ns; hold −0.074 ns; 849,090 um2
     - −4.123, −0.570, −1.091 ns; hold −0.065 ns
   * - ECO rounds, last extraction
     - +0.164 ns, hold +0.045 ns (``func``), +0.047 ns (``shift``); 846,829 um2
     - +0.282 ns, hold +0.052 ns; 845,351 um2
   * - last ECO stage
     - nothing to repair
     - pin and clock buffers, 845,530 um2
   * - final layout
     - 846,829 um2, 55.1% of the core
     - 845,530 um2, 55.1%

The tree stage kept the bit clock OR 7.1 um from the MCLK gate and 16.3 um
from the divided gate (745 um from the MCLK gate in the converter mends
layout). The forwarded bit clock's registers read 4.230 ns of mean
latency at the slow corner after the tree.

2.1 A Third ECO Round
---------------------

The first run of the ECO stage, with the two functional rounds and the
0.05 ns setup margin of the converter mends flow, ended at −0.261 ns::

   func after     setup   -0.227 ns  tns     -0.469 ns  hold   -0.000 ns
   func2 sized    setup    0.094 ns  tns      0.000 ns  hold   -0.094 ns
   func2 after    setup   -0.261 ns  tns     -0.341 ns  hold    0.036 ns

The path runs from ``u_core.u_regs.int_shift_q[0]`` to
``u_core.u_dpll.term_q[19]``. Its launch clock passes a tree buffer that
drives 0.39 pF of wire across the macro rows (0.70 ns, and 0.52 ns in the
next buffer on that slow edge) and arrives 1.1 ns after the capture clock,
and an ``o21ai_1`` on it, which has no larger size, drives 0.116 pF with
1.74 ns of slew. Each round sized cells around it and read the result on
placement estimates of the nets that it changed, 0.27 to 0.36 ns better
than their extraction. A third round with the same margin read +0.040 ns
on its estimate and −0.232 ns on extraction. After that third round no more
than 29 endpoints stood under 0.3 ns, so every functional round now repairs
setup to 0.3 ns on its estimate, and a third round runs when the second
leaves anything to repair. With the area recovery below, the first round
ended at +0.170 ns and the second at +0.164 ns, and the third passed its
input on.

2.2 Area Recovery
-----------------

Release 1.2 has 837,429 um2 of standard cells, and the layout check allows
842,319 um2. The converter mends layout had 845,530 um2, and this RTL adds
4,189 um2 at synthesis. The first ECO round now downsizes, before its
repairs, every cell that has setup slack to spare on the route stage's
extraction: each smaller drive of a gate, a buffer or a scan register, and
a plain buffer for a hold delay cell, smallest first. A swap stands if the
cell's output keeps 0.30 ns of setup slack, its hold slack stays at
0.05 ns or where it was, and no pin of its output net exceeds 1.0 ns of
slew (0.45 ns on a macro). On this layout it swapped 1,208 of 1,787
candidates and took 849,090 um2 to 841,426 um2. The round's repairs then
added 4,640 um2 and the second round 698 um2, so the ECO stage ended at
846,829 um2, 6,716 um2 below the first ECO run's 853,545 um2.

Three findings shaped it:

- After a swap, OpenSTA's worst slack read low until the parasitics were
  read again: −4.267 ns against −1.245 ns on the route stage's database,
  where a fresh read of the same netlist gave −1.245 ns again (total
  −7.697 ns against −7.642 ns before the swaps). The round reads the
  parasitics again before it reports or repairs.
- The same recovery in the last ECO stage of the first ECO run, where no
  later round follows, took 853,545 um2 to 845,926 um2 but rerouted 2,656
  nets, and its extraction read −0.304 ns (from −0.261 ns), hold 0.000 ns
  and two buffers 0.01 pF over their capacitance limit. In the first round
  the later rounds repair what the new routes cost.
- In the first round the swaps and the setup repair took hold at the
  macros' data inputs to −0.215 ns on extraction (a hold delay cell before
  ``u_core.u_coef0.u_mem/A_DIN[31]`` became a buffer). The second round
  repaired it to +0.045 ns.

2.3 Left in the Layout
----------------------

- The route stage's setup repair strung 38 ``buf_1`` in a row from
  ``u_core.u_regs.int_shift_q[3]`` to the scan input of
  ``u_core.u_regs.tolerance_q[3]``, about 276 um2 on a scan path with time
  to spare. The tree stage removes such chains and the route stage does
  not. The layout check followed chains through 32 buffers and stopped
  there, and now follows up to 128.
- The clock tree for ``clk_core`` crosses the macro rows between levels:
  a level 3 buffer at y = 1,345 um drives a level 4 buffer
  at y = 880 um, which drives three level 6 buffers at y = 1,341 to
  1,363 um and one at 884 um. That gives the 1.1 ns of skew in section 2.1.

3 Sign-off Result
=================

``make signoff-run SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record THREADS=10`` ran
on the final database and GDS in 57 minutes, most of them in DRC
(3,335 s)::

   SIGNOFF PASS hearthstone: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks (``make own-checks`` one by one, ``make ir-em-check`` once
sign-off's ``ir`` had passed) and ``make views`` ran beside it. All pass
but the layout check (``utilization 55.1 % (target 52 +/- 3)``). A CI run
of commit 3456731 in a clean clone with an empty HOME (``.ci/run``) ended
``CI PASS`` in 11 min 12 s. The stage reports, the layout check's failed
item and the sign-off log are copied into ``runs/reset_mends_reports.txt``.
Table 2 compares the figures with release 1.2.

.. list-table:: Table 2. Sign-off figures
   :header-rows: 1

   * - Figure
     - Soft reset mends
     - Converter mends
     - Release 1.2
   * - setup, slow corner
     - +0.1635 ns
     - +0.2816 ns
     - +0.0684 ns
   * - hold, worst
     - +0.0446 ns (``func``, fast; ``shift`` +0.0473)
     - +0.0529 ns
     - +0.0097 ns
   * - clock slew, typical corner
     - 105.0 ps
     - (not recorded)
     - 102.4 ps
   * - power at the workload
     - 85.39 mW
     - 85.30 mW
     - 84.81 mW
   * - static IR drop, VDD and VSS
     - 0.32% and 0.35% (3.89 and 4.22 mV)
     - (not recorded)
     - 0.27% and 0.31%
   * - standard cells, placed cells
     - 846,829 um2, 52,347
     - 845,530 um2, 51,666
     - 837,429 um2, 50,620
   * - bench, RTL simulation
     - 30.7 s
     - 42 to 49 s
     - 43.2 s
   * - coverage, lines and branches
     - 99.13%, 98.07%
     - (not recorded)
     - 99.0%, 97.8%
   * - mutants, all and control
     - 93.3%, 85%
     - 90%, 85%
     - 93.3%, 80%
   * - LVS, DRC
     - 27 of 27; 863 rules, 0 markers
     - 27 of 27; pass
     - 27 of 27; 0 markers

The own checks gave 7.48 mV on AVDD and 8.26 mV on AVSS at 8 mA, the worst
grid segment at 57.1% of its limit (Metal3 of AVSS) and the core rails at
22.5% (a Metal1 pin of VDD), five core cycles of loop latency, and a clock
switch and scan shift that pass.

4 Open
======

- Utilization 55.1% against the plan's 52% +/- 3 (``signoff/pending``).
  Synthesis gives 12,757 um2 more than release 1.2's, which the recovery
  of section 2.2 does not make up.
- Power, static IR drop, clock slew and cell count read worse than
  release 1.2's, though within their limits.
- The 38-buffer chain and the tree's crossings of section 2.3.
- The bench's 30.7 s is this run's, with the own checks and the views
  running beside sign-off. Earlier runs read 42 to 49 s on machines with
  more load, so the figure follows the load as much as the bench.
