===============================
Run Record: Converter Mends
===============================

The frozen RTL was changed for four faults at the chip's pins (design
review rows A4 to A7), and the chip was laid out again from an empty build
folder. The layout meets timing with more margin than release 1.2, and
every own check passes but the layout check, whose utilization reads
55.1%. Sign-off ran in parts and is not complete (section 3).

1 The RTL Change
================

Commit 31f2144 changes five RTL files and adds one. Each line below is one
change of the frozen RTL.

- ``rate_estimator``: the frame fraction in the target is held below one
  frame, and the target lags 2 + 1/64 frames behind the last frame event.
- ``rate_estimator``: a period more than 64 core cycles off the filter is
  dropped and restarts the filter's count, and the filtered period stands,
  so no ratio is formed from it.
- ``rate_estimator``: a running port's new position may reach into the
  frame of the next frame event and no further, and it is held at its
  publication until that event has arrived. A tracking port ahead of its
  target is slowed and never stepped back, and a port placed afresh starts
  on its target.
- ``tx_clock``, ``tx_port``: the synchronized transmit soft reset holds the
  serializers' output bit low from the first falling bit clock edge after
  it to the next load edge.
- ``tx_clock``, ``clock_or`` (new): MCLK and the divided clock each pass
  their own latch gate into an OR, one side is gated on only after the
  other is off, and both enables launch on the falling MCLK edge.
- ``bank_crossbar``: a receive soft reset arms the window restart at its
  release, and an assertion checks that no entry of the port waits then.
- ``asrc_core``: the transmit cut is wired to the four serializers.

The constraints follow (``func.sdc``: the divided clock is cut at the OR
and ``tx_divided`` times the divided gate's enable, read once the trees
exist; ``shift.sdc``: the OR's divided input is cut), and ``cts.tcl`` takes
the OR as the bit clock's root. The bench gained ``test=lag_resets`` and
the own checks ``make clock-switch`` with its selftest. Each of the five
phases of ``test=lag_resets`` and the clock switch simulation failed on the
RTL of commit bee6626 (lines below) and passes on commit 31f2144::

   BENCH FAIL lag_resets: transmit reset trial 0: 11 rising edges of tx_bclk after the reset passed the MCLK synchronizer see tx_data or tx_fsync high
   BENCH FAIL lag_resets: trial 2: port 0 soft reset: 96 slot samples of its channels drop at once rather than decay through the stored frames
   BENCH FAIL lag_resets: late frame: port 1 output frame 595: position 435.141 to 435.148 while frame 436 is the newest written into the FIFO, I_n at most 434
   BENCH FAIL lag_resets: early frame sync: port 2 output frame 535: constant channel 17 reads 1328, at most 0 from the frames from 377 on
   BENCH FAIL lag_resets: divider 1 to 0: port 0 output frame 667: position 506.511 to 506.519, back by at least 0.171 frames from 506.689 at frame 666
   CLOCK SWITCH FAIL: tx_bclk[0]: first short pulse: high pulse of 0.000 ns ending at 793.455 ns, 178.036 ns after the change 0 to 1

The first version of the estimator change captured each new position in
a register of its own and limited it in an extra engine state. Synthesized
alone, the estimator then took 126,296 um2 against 123,795. Limiting the
sum directly in the last state brought it to 123,818 um2. A first version
of the publication hold applied to a port that had stopped since the
position was formed, and ``test=fade`` failed on it (a stopped primary
departed by 0.220 of its tone at the start of its fade). The hold now
applies only to a port that still runs.

With the 1/64 frame lag, the worst THD+N of ``test=ratio`` over its 24
slots reads −83.4 dB against −86.9 dB on the frozen RTL. The same RTL
without the lag reads −86.9 dB again, so the figure follows the fixed phase
of the 0 ppm port against the interpolation grid rather than the mend.

2 The Layout Run
================

``make signoff THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran in a
clean clone of commit 31f2144 beside the locked copy, with an empty build
folder. Before its sign-off stage the clone was moved on to commit
2f7dfbf, whose changes (bench run, checks, documents, model) are inputs of
no layout stage. Table 1 gives the flow's figures at the slow corner in
``func``. The transmit outputs are left out, because the flow loads both
corners in one session, where the forwarded clocks take the fast corner's
latency (−3.11 ns on ``tx_data[2]`` after the tree against +1.95 ns with
the slow corner alone).

.. list-table:: Table 1. Stages, converter mends against release 1.2
   :header-rows: 1

   * - Stage
     - Converter mends
     - Release 1.2
   * - synthesis
     - 43,313 cells, 658,828 um2
     - 42,370 cells, 650,260 um2
   * - placement
     - 804,436 um2, 53.9%, −2.068 ns (``rx`` inputs and ideal clocks)
     - 53.6%
   * - after the tree, ``clk_core``
     - +0.41 ns, hold +0.052 ns
     - (not recorded)
   * - route stage: global, repaired, routed
     - −4.123, −0.570, −1.091 ns; hold −0.065 ns
     - routed −2.298 ns
   * - ECO rounds 1 and 2
     - +0.283 then +0.282 ns, hold +0.035 then +0.053 ns
     - +0.069 ns
   * - shift ECO, pin ECO
     - no change; 1 pin buffer, 7 clock pin buffers
     - pin ECO added
   * - final layout
     - 845,530 um2 of standard cells, 55.1% of the core
     - 837,429 um2, 54.9%

The synthesized area grew by 8,569 um2. The changed modules synthesized
alone grew by about 500 um2 (estimator +23, crossbar +65, transmit
clocking +392, serializers +24 each). Flat syntheses of release 1.2's RTL
with only one of the changes in it gave +7,604 (estimator), +2,987
(transmit) and +6,393 um2 (crossbar), so most of the growth is the
mapping's response to a changed netlist, not the added logic. The layout
check's limit of 842,319 um2 is missed by 3,211 um2, which stands in
``signoff/pending``.

The bit clock's gate was placed 745 um from its OR. The gate drives that
wire alone (0.24 pF, 1.24 ns of slew at the slow corner, 1.09 ns of
delay), and the eight transmit port registers sit 1.76 ns after the mean
MCLK register at the slow corner. The gate and the OR should be placed
together in the next layout.

3 Sign-off
==========

The first sign-off run of ``make signoff`` failed two checks::

   FAIL  clocks  port_skew/func/slow_1p08V_125C/mclk: 1.7576 ns (at most 1.2), u_core.u_tx2.shift_q[31]$_DFF_NN0_/CLK at 4.967, mean 3.209; 8 of 8 port registers over
   FAIL  sdc     period/func: tx_divided: 80 ns (at most 40, its master's, where no [[timing.clock]] gives its period_ns)

Every check that reported before the run was stopped passed: lock,
design, size, structure, placement, antenna, equiv, crossings,
parasitics, electrical, slack, corners, bench, grid, constrained,
exceptions, routing, coverage, macros, power, gatesim, ir, rtl and
mutants. It was stopped in DRC, since a run with these two failures
cannot pass. The configuration gained a ``[[timing.clock]]`` entry for
``tx_divided`` (80 ns, MCLK's margins) and lists the eight transmit port
registers under ``[[timing.offset]]``, since their budgets count from each
port's forwarded bit clock at its pad. A run of sdc and clocks alone then
passed (25 and 22 items).

A whole sign-off takes about two hours, most of it in DRC, and did not fit
in the time left. It ran in two parts on the same final database, with
the configuration of commit 18896fb: every check but DRC, and DRC alone.
Section 4 gives their outcome.

4 Own Checks
============

The own checks ran in ``make signoff`` on the final layout. All pass but
the layout check:

- scan shift: four chains of 1,727, 1,727, 1,727 and 1,726 flops, 1,855
  bits each, no mismatch, and both selftest faults fail;
- four-state reset and its selftest, the floorplan and fill selftests;
- layout check: every item passes but utilization, 55.1% (target
  52 +/- 3);
- AVDD drop 7.48 mV and AVSS 8.26 mV at 8 mA (limit 24 mV), worst density
  57.1% of its limit;
- loop latency 5 cycles, and its selftest;
- clock switch: 280 divider changes, shortest pulse 20.345 ns on every
  ``tx_bclk`` bit and on ``bclk``, and its selftest fails on a copy that
  switches MCLK by an AND gate on its own edge.

5 Not Checked or Open
=====================

- No single sign-off run of the final commit has covered every check.
- Utilization 55.1% against 55.0%.
- The bench's twelve runs take 42 to 49 s, against the sign-off
  command's advice of 40 s.
- The bit clock's gate stands 745 um from its OR (section 2).

6 Outcome of the Two Parts
==========================

Every check but DRC (``--only``, 18896fb's configuration, ``--record``):
SIGNOFF PARTIAL, 28 passed (frozen, rebuilt, levels, faults and record
N/A), DRC not run. Setup +0.2816 ns and hold +0.0529 ns, power
85.30 mW, 43,362 synthesized cells, 845,530 um2 of cells; runs/signoff.csv
holds its figures. Mutant survivors 17, 27, 92, 100 and 107; mutant 25 of
Table 2 of the run record Mutant Survivors was caught in this run. DRC
alone had not ended when the session stopped, so DRC on this layout is
unchecked. A CI dry run of commit 47355e2 in a clean clone with an empty
HOME ended CI PASS.
