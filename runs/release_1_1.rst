=========================
Run Record: Release 1.1
=========================

1 What Ran
==========

Release 1.1 holds the layout of release 1.0 and the bench, DCO model and
documents of the commits after it. No input of any layout stage changed
between commit 2b02632, from which the release 1.0 run built the chip in
an empty build folder, and commit d112bfb: the changes since are the
bench, the DCO's simulation model, the own checks, ``make views``, the
make rules of sign-off and CI, and documents. A clean clone was therefore
made of each commit below, with a copy of the release 1.0 build folder
(sign-off output left out), and ``make`` redid no layout stage in it, as
its content stamps showed.

In that clone, at commit e359ac6 and again at commit d112bfb, ``make
signoff THREADS=11`` ran the whole sign-off, the project's own checks and
``make views``, and beside it, with an output folder of its own,
``signoff run signoff/hearthstone.toml --release``. Commit d112bfb adds
the two bench checks of the run record Mutant Survivors and the DCO model
that powers up at a random word. Table 1 gives the verdicts.

.. list-table:: Table 1. Sign-off runs of release 1.1
   :header-rows: 1

   * - Commit
     - Run
     - Verdict
     - DRC
   * - e359ac6
     - ``make signoff``
     - SIGNOFF PASS, 29 checks
     - 863 KLayout rules and density, no marker, 5,928 s
   * - e359ac6
     - ``signoff run --release``
     - SIGNOFF PASS, 29 checks
     - 591 KLayout rules and density, no marker, 2,702 s
   * - d112bfb
     - ``make signoff``
     - SIGNOFF PASS, 29 checks
     - 863 KLayout rules and density, no marker, 6,087 s
   * - d112bfb
     - ``signoff run --release``
     - SIGNOFF PASS, 29 checks
     - 591 KLayout rules and density, no marker, 2,749 s

In each run lock has nothing to compare in a clone with no locked copy
beside it, and frozen, rebuilt, levels and faults have nothing to judge.
The record check compared its 18 figures with runs/signoff.csv and
passed; the file is unchanged. The ``--release`` runs note that the kit's
extra rules were not run for a release of over 10,000 cells, which the
``make signoff`` runs ran (863 rules against 591).

2 Figures
=========

Every figure of the layout equals release 1.0's: setup +0.0186 ns at the
slow corner, +1.01 ns typical, +0.73 ns fast; hold +0.049 ns (fast
corner), ``shift`` met; clock slew 64.4 ps; 55,323 cells and 909,013 um2,
utilization 57.0%; IR drop 0.46% worst rail (5.49 mV, AVSS at the DCO);
routing, antenna, DRC and LVS (27 of 27 items) clean. Table 2 gives the
figures that the bench changes.

.. list-table:: Table 2. Figures that changed with commit d112bfb
   :header-rows: 1

   * - Figure
     - e359ac6
     - d112bfb
   * - mutants, all and control
     - 90% (27 of 30), 75% (15 of 20)
     - 93.3% (28 of 30), 80% (16 of 20)
   * - power at the workload, typical corner
     - 92.715 mW
     - 92.722 mW (record: within 1.85 mW)
   * - bench, 19 items, wall time of the eleven runs (``--release``)
     - 40.5 s
     - 38.8 s
   * - coverage
     - 99.0% lines, 97.8% branches
     - the same
   * - capacity
     - 3,194 ksps
     - the same

The power differs because the DCO model's random power-up word changes
MCLK's activity in the first microseconds of ``test=workload``. Bench
wall times were taken with both sign-off runs and their DRC on the
machine.

3 Own Checks and Probes
=======================

``make signoff`` at commit d112bfb ran the project's own checks on the
same layout, with the new DCO model where they simulate it. Scan shift
passed through all four chains (1,719, 1,719, 1,719 and 1,717 shifts, all
6,875 scan flops) and failed on its two bad inputs; the four-state reset
check passed and failed without a reset; the current-density and
AVDD-drop check passed (7.48 mV on AVDD and 8.26 mV on AVSS at 8 mA
against 24 mV, worst density 57.1% of its limit on Metal3 of AVSS) and
failed on its bad input; ``make loop-latency`` printed FIGURE
loop_latency_cycles 5 in ``test=pll_lock`` and ``test=pll_switch`` and its
selftest failed on a launch two cycles late; the floorplan and fill
checks' selftests failed on theirs. The layout check failed on
utilization alone (57.0% against 52 +/- 3), the listed miss, so ``make
signoff`` exits with an error after ``make views``, which found every
view up to date.

The kit's antenna deck counts a driver that only a higher metal joins as
protection. A stricter copy of it, made at run time by the substitution
given in the sign-off command's notes and not committed, ran on the
release GDS (the same GDS for 1.0 and 1.1) in 46 minutes with four
threads and reported no marker.

4 Not Checked or Open
=====================

- The layout check's utilization, 57.0% (listed in signoff/pending).
- The bench's eleven runs took 38.8 s under load in the ``--release``
  run, 39.2 s in a CI dry run of commit d112bfb (``.ci/run`` on a clean
  clone with an empty HOME: CI PASS in 13 min 1 s, mutants 2 of 2 items)
  and 23.9 s on an idle machine (run record Bench Run Time), against the
  30 s aimed at.
- Six mutants survive, each with its reason in the run record Mutant
  Survivors; two of them (16 and 93, the receive reset synchronizers) have
  no check that was judged sound.
- The DCO's timing arcs, power and current are the analog team's
  estimates.
- The hand-off views are built by ``make views`` and not committed.
