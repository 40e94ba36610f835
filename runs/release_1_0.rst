=========================
Run Record: Release 1.0
=========================

1 What Ran
==========

The release run built the chip in a clean clone of commit 2b02632 whose
build folder began empty: ``make gds THREADS=11`` from synthesis through
floorplan, power grid, placement with scan stitching, clock trees and
their repair, routing, the ECO rounds in ``func`` and ``shift``, filler,
fill, seal ring and GDS, in 81 minutes. The clone was then moved forward
to commit 1223077, whose changes (the loop-latency probe and its own
check, make rules of the own checks and CI, documents, a comment of the
IR check) are inputs of no layout stage, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=11`` ran there: it redid no layout stage,
ran ``signoff run signoff/hearthstone.toml --record``, the project's own
checks and ``make views``. Beside it, on the same build folder and with an
output folder of its own, ran ``signoff run signoff/hearthstone.toml
--release``.

Both sign-off runs end SIGNOFF PASS. The ``--release`` run passes 29
checks, among them record, which compared its 18 figures with the
committed runs/signoff.csv; the ``--record`` run of ``make signoff``
passes 28 and wrote its 16 figures into that file, where they equal the
committed values (the file is unchanged). In both, lock has nothing to
compare in a clone with no locked copy beside it, and frozen, rebuilt,
levels and faults have nothing to judge. DRC took 3,074 s in the
``--release`` run and 5,634 s in the other, the two running side by
side. The release bars add
nothing that fails: the pending list holds only the project's own row for
the layout check's utilization, which the command does not judge. In the
working checkout, where the locked copy lies beside the project,
``signoff run --only lock`` passes (2 of 2 items) at commit 1223077.

2 Layout
========

Every stage repeated the fourth full pass (``build/run6``) at the same
thread count: placement 48.4% global utilization, 2,899 of 4,140 tie cells
merged; global route before repair −3.391 ns (tns −381.758 ns), repaired
−0.949 ns, routed −0.940 ns (tns −18.880 ns, hold −0.019 ns); ECO ``func``
+0.053 ns sized, +0.019 ns after extraction, hold +0.049 ns; ``func2``
and ``shift`` (+12.840 ns setup, +0.053 ns hold) had nothing to repair.
The fill check passed on every layer. The worst setup path at the slow
corner and the worst hold path at the fast corner of the release run's
sign-off are, line for line, those quoted in
runs/fourth_pass_reports.txt (58 and 44 lines compared by script, none
differ), so that file stands for this run's excerpts too. ``make
picture-final`` on the release build gives a picture in which no pixel
differs from the committed runs/layout.png (ImageMagick ``compare
-metric AE``: 0), which therefore stays; only the PNG's time stamp
differs. The growth figures of the fourth pass stand, with the same cell
count and area at sign-off. ``make views`` wrote every hand-off view and
the pad list, whose content equals doc/pad_list.rst (only the build
folder named in its header differs).

3 Sign-off
==========

.. list-table:: Table 1. Release run, whole sign-off (``--release``)
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +0.0186 ns at the slow corner (``u_core.u_sched.round_q[3]``
       to ``u_core.u_lane0.req_q``), +1.01 ns typical; hold +0.049 ns
       (fast corner), ``shift`` met
   * - clocks, electrical
     - clock slew 64.4 ps at the typical corner on 6,883 clock pins (at
       most 150); transmit port skew 0.79 ns at the slow corner (at most
       1.2); every load and slew limit met
   * - bench, coverage, mutants, gatesim
     - 19 of 19 items, capacity 3,194 ksps, 34.4 s for the eleven runs;
       99.0% lines (1,436 of 1,451), 97.8% branches (585 of 598);
       mutants 90% (27 of 30) and 75% (15 of 20); gate-level runs of both
       netlists from four initial states, 22 of 22 items
   * - size, structure, equiv, rtl, crossings
     - 42,755 synthesized cells; 7 listed latches; 10 of 10 crossing items
   * - placement, macros, grid, routing, antenna
     - 55,323 cells, 909,013 um2; 3,506 mm of wire; 0 violations, opens
       and shorts
   * - power, ir
     - 92.72 mW at the typical corner on ``test=workload`` (pads 36.8,
       clock 19.4, macros 10.0 with the DCO's stated 9.6); drop 0.42% on
       VDD (5.04 mV), 0.41% on VSS, 4.74 mV on AVDD and 5.49 mV on AVSS
       at the DCO
   * - drc, lvs
     - no marker; the ``--release`` run reports "ran 591 KLayout rules,
       density", the ``make signoff`` run "ran 863 KLayout rules,
       density", as in the fourth pass (the command does not say why the
       counts differ); 825 Pad.fR markers inside the kit's pad cells,
       checked as black boxes, not counted; LVS 27 of 27 items, "0 shorts", "0 port faults",
       "compared 185646 instances, 55767 nets and 51 ports"
   * - goals
     - capacity 3,194 ksps (at least 3,072); die 6,461,764 um2 (at most
       6,461,764)

The ``make signoff`` run's figures are the same values.

4 Own Checks and Loop Latency
=============================

``make loop-latency`` builds the bench with a probe bound into the DCO
model (tb/dco_latency_probe.sv), which sign-off's bench may not hold,
since a bind reaches inside the chip (sign-off's design check, item
bench/inside, refused it when the probe was first one of the bench's
files). The probe keeps the period count that the DCO presented at each
clock edge; for three strobes at the reference period it tests, for each
latency from 1 to 12 cycles, whether the tuning words follow from the
counts captured that many cycles before each launch through the loop
filter's second difference, for some gains. ``test=pll_lock`` decided 5
cycles on 179 triples (the next candidate fits 162) and
``test=pll_switch`` 5 on 240 (next 213); both print FIGURE
loop_latency_cycles 5 and hold it to 6. The runs whose reference does not
move against MCLK cannot separate latencies and say so.
``make loop-latency-selftest`` builds a copy of ``dco_port`` with two more
register stages ahead of the launch; there ``test=pll_lock`` reads 7 and
fails, as it must.

The other own checks of ``make signoff`` gave the fourth pass's results
on the same layout: scan shift through all four chains (1,719, 1,719,
1,719 and 1,717 shifts) and its two bad inputs failing; the four-state
reset check passing and failing without a reset; the current-density and
AVDD-drop check passing (AVDD 7.48 mV and AVSS 8.26 mV at 8 mA against
24 mV, worst density 57.1% of its limit on Metal3 of AVSS) and failing
on its bad input; the floorplan and fill checks' selftests failing on
theirs; the layout check failing on utilization alone (57.0% against 52
+/- 3), the listed miss of signoff/pending, so that ``make signoff``
exits with an error after ``make views``.

5 Not Checked or Open
=====================

- The layout check's utilization, 57.0% (listed in signoff/pending).
- The hand-off views are built by ``make views`` and not committed. At
  commit 1223077 the Liberty models and SPEF covered the slow and fast
  corners only; the commit after this record adds the typical corner
  (``make views`` on the release build folder wrote
  ``hearthstone_func_typ.lib``, whose ``ring_dout`` rise delays lie
  between the slow and fast models'), which release 1.0 itself does not
  hold.
- The bench took 42 s in a CI dry run on a loaded machine (34.4 s in this
  run); the 30 s aimed at is not reached.
- The DCO's timing arcs, power and current are the analog team's
  estimates; sign-off times the port against them.
- ``test=pll_lock`` with ``+seed=7``, ``+seed=8`` and ``+seed=9`` fails
  (run by hand on the bench of commit 1223077 built by ``make
  loop-latency``, seeds 3 to 12): "following the word clock at +500 ppm:
  MCLK at 488.3 ppm, 500.0 +- 10.0 ppm expected within 400 frames". The
  other seeds pass; sign-off runs seed 1. The tuning words at the DCO pins
  (the probe's ``+latency_debug`` print) show the loop resting at 519 ppm
  for over a hundred frames and then at 488 ppm, one integrator step
  (30.5 ppm at the run's integral gain of 17) on either side of the word
  clock, with the phase error at 0. The bench of the commit after this
  record allows one integrator step in those readings; release 1.0 holds
  the earlier bench.
