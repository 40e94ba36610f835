===============================
Run Record: Converter Mends
===============================

The frozen RTL was changed for four faults at the chip's pins (design
review rows A4 to A7), and the chip was laid out again from an empty build
folder. The layout meets timing with more margin than release 1.2, and
every own check passes but the layout check, whose utilization reads
55.1%. A whole sign-off run of the layout ended SIGNOFF PASS (section 8).
Two ways to recover the area were tried and not kept (sections 6 and 7).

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
Section 5 gives their outcome.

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

5 Outcome of the Two Parts
==========================

Every check but DRC (``--only``, 18896fb's configuration, ``--record``):
SIGNOFF PARTIAL, 28 passed (frozen, rebuilt, levels, faults and record
N/A), DRC not run. Setup +0.2816 ns and hold +0.0529 ns, power
85.30 mW, 43,362 synthesized cells, 845,530 um2 of cells; runs/signoff.csv
holds its figures. Mutant survivors 17, 27, 92, 100 and 107; mutant 25 of
Table 2 of the run record Mutant Survivors was caught in this run. DRC
alone ended PASS (3 of 3 items, 5,376 s), after the first version of this
record had called it unchecked. A CI dry run of commit 47355e2 in a
clean clone with an empty HOME ended CI PASS.

6 A Second Layout, Not Kept
===========================

Two flow changes were tried for the open items of section 2 and the chip
was laid out again from an empty build folder. Neither change is in the
flow now: the layout missed setup, and its cell area ended above the
first layout's.

6.1 The Bit Clock's OR
----------------------

The placer puts the OR beside its two gates (11 and 13 um). The tree
builder then moved it, as the root driver of ``tx_bclk``, to the middle of
the bit clock's sinks. Held in place during the tree stage, as the MCLK
mux is held (commit 99c9dbd), it stayed 11.0 and 12.9 um from its gates,
and the mean ``tx_bclk`` arrival at the slow corner after the tree fell
from 5.031 to 4.821 ns. This change has no closed layout and is left for
the next one.

6.2 Synthesis
-------------

ABC's mapped area before sizing grew from 311,455 um2 (release 1.2) to
318,857 um2, across the kit's step at 317,520 um2 from the ``50k`` to the
``100k`` wire-load model, which ABC chooses by area and which assumes
101.9 fF a net on average against 38.9 fF on release 1.2's RTL. The
script sizes with these models (``stime -c``, ``upsize -c``, ``dnsize
-c``). Table 3 gives syntheses of commit 31f2144's RTL, each timed on the
synthesized netlist without wires in ``func`` at the slow corner,
register to register in ``clk_core``. Those slacks are pessimistic,
because no fanout is buffered yet: the worst path, the estimator's new
limit select in ``ENGINE_NEXT_HIGH``, spends 5.7 of its 10.9 ns on three
unbuffered nets of fanout 99, 55 and 55.

.. list-table:: Table 3. Synthesis trials on the mended RTL
   :header-rows: 1

   * - ABC script
     - Logic (um2)
     - Worst slack (ns)
     - Endpoints under 0 ns
   * - ``dch; map -B 0.9; stime -c; upsize -c; dnsize -c`` (the flow's)
     - 658,828
     - −2.78
     - 229
   * - the same, sizing without wire-load models
     - 657,290
     - −2.20
     - 903
   * - ``&get -n; &dch; &nf; &put; stime; upsize; dnsize``
     - 646,764
     - −4.69
     - 1,087
   * - the same with ``&nf -p``
     - 644,476
     - −4.77
     - 1,096

``&nf -D 8700`` and ``&nf -D 7500`` gave the same netlist as ``&nf``. A
rewrite of the estimator's limit test as one sum of the adder's operands
gave 665,155 um2 with the flow's script and was not kept.

The flow's script and the ``&nf`` script were taken through placement and
the tree stage at five threads, with the OR held (a run of the second
script was stopped in placement once these two had given their figures).
Placement gave 804,436 and 794,988 um2 at −0.05 and −0.04 ns on
``clk_core``; after the tree's repair the ``&nf`` netlist stood at 823,875
um2 against 835,419 um2 at that point of the first layout.

6.3 The Layout Run
------------------

``make signoff THREADS=10 SIGNOFF_CORES=12`` ran in a clean clone of
commit 8d71560 (``&nf`` and the held OR) with an empty build folder. Table 4
gives its stages.

.. list-table:: Table 4. Second layout against the first
   :header-rows: 1

   * - Stage
     - Second layout
     - First layout
   * - placement
     - 794,988 um2, 53.6%
     - 804,436 um2, 53.9%
   * - after the tree stage
     - 825,557 um2
     - 836,643 um2
   * - route stage: global, repaired, routed
     - −4.083, −1.432, −1.199 ns
     - −4.123, −0.570, −1.091 ns
   * - after the route stage
     - 841,263 um2
     - 841,018 um2
   * - ECO rounds 1 and 2
     - −0.885 then −0.994 ns
     - +0.283 then +0.282 ns
   * - after the ECO stage
     - 846,842 um2
     - 845,351 um2

Every failing path after the ECO rounds runs from
``u_core.u_lane0.fraction_q[8]`` to ten bits of ``u_core.u_lane0.h_q``.
Its cone is about 0.7 ns deeper in the ``&nf`` netlist (synthesized, no
wires: 6.10 ns to ``h_q`` against 5.40 ns), its logic stands beside the
coefficient macro 550 um from ``h_q``, and the launch register's leaf is
0.9 ns later than the capture registers' at the slow corner. The paths
out of ``h_q`` keep only +0.19 ns, so a later capture clock cannot serve,
and the earliest tree net within 250 um of the launch register would have
moved its launch by 0.66 ns. The pin ECO then stopped on a gate output
over its slew limit (FLW-0090), and the run ended there. The area saved
at placement went back in at the route stage, whose repair met a worse
routed netlist. The flow went back to the first layout's synthesis and
tree stage (commit 01e9ea7).

7 Area Recovery on the First Layout, Not Kept
=============================================

The last ECO stage was given the resizer's power recovery on the routed
database before its pin buffers (commits 7333e2d to 17a2be8). A trial on
the first layout's ECO database resized 770 cells and took its cells from
845,351 to 841,827 um2, at +0.142 ns of setup and +0.067 ns of hold on the
placement estimate of the resized nets; setup margins of 0.15 and 0.3 ns
gave the same figures, so the option set no margin there. In the stage,
the design repair after it stopped on a guide route (RSZ-0074), and 67
pins stood over a slew or capacitance limit, output pins among them; the
67 resized cells at those pins took their first masters back, which left
642 downsized cells and 842,147 um2 before the pin buffers. On the
stage's own extraction, setup read +0.009 ns and 16 pins were over a
limit (SRAM data inputs among them), so the stage failed, as it is
written to. The stage went back to the first layout's (commit ed9f781).
Recovery on extracted parasitics needs margin for the step from the
estimate to extraction, about 0.13 ns here, and the limits kept within
the recovery itself.

8 Whole Sign-off of the First Layout
====================================

With the flow back at the first layout's content, ``make signoff
THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran again in the
first layout's clone at commit ed9f781. The failed recovery trial had
replaced the last ECO stage's database, so that stage, the final
database, the GDS and sign-off ran again; every earlier stage's inputs
are those of the first layout.

The stage's database and the final database came out as before: 845,530
um2 of standard cells and +0.282 ns of setup and +0.053 ns of hold in the
flow. Sign-off ended::

   SIGNOFF PASS hearthstone: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with DRC in 5,246 s and LVS 27 of 27 items. Its figures (setup
+0.2816 ns, hold +0.0529 ns, power 85.30 mW, 43,362 synthesized cells,
845,530 um2 of cells) equal those of section 5, and ``runs/signoff.csv``
is unchanged. Mutant survivors are 17, 27, 92, 100 and 107, as in
section 5.

The own checks and ``make views`` ran beside sign-off on the same final
database, ``make ir-em-check`` once sign-off's IR analysis had written its
currents, with the results of section 4: scan shift, four-state reset,
the selftests, loop latency (5 cycles), the clock switch and the AVDD
drop (7.48 mV on AVDD, 8.26 mV on AVSS) pass, and the layout check fails
on utilization alone (55.1%). The views left every committed file as it
was.

9 Not Checked or Open
=====================

- Utilization 55.1% against the layout check's 55.0%, and against
  release 1.2's 54.9%; ``signoff/pending`` lists it. Neither recovery of
  sections 6 and 7 gave a layout within the limit.
- The bit clock's OR stands 745 um from its MCLK gate in this layout; the
  transmit port registers are listed under ``[[timing.offset]]``, and the
  OR held at the tree stage (section 6.1) has no closed layout.
- The power at the workload and the final cell count read above
  release 1.2's figures (section 8).
- The bench's twelve runs take 42 to 49 s, against the sign-off command's
  advice of 40 s.
