================================
Run Record: DCO Supply Bar Space
================================

The final layout of the receive window mends broke the kit's recommended
rule TM2.bR twice, between the DCO's two TopMetal2 supply bars. Sign-off's
DRC runs the kit's deck with its recommended rules off, so it did not
show the markers. The DCO abstract now keeps 5.0 um between its supply
rings, the project has an own check of the rule, and the chip was laid
out again with the new abstract. Section 4 gives the sign-off result.

1 The Miss
==========

TM2.bR asks for 5.0 um between TopMetal2 lines where at least one is
wider than 5.0 um and the two run side by side for more than 50.0 um; IND
regions are exempt. The DCO abstract drew each supply as a ring of four
bars 10 um wide just inside the outline, ``avss`` from 2 to 12 um and
``avdd`` from 16 to 26 um, so the two rings stood 4.0 um apart. The power
grid stage continues each bar on its own layer across the halo to the two
segments of its ring that it meets, and each continuation covers the whole
bar. On TopMetal2 the south pair and the north pair of continuations thus
ran 352 um side by side, 4.0 um apart::

   MARKER TM2.bR space 4.000 um, run 352.00 um at (550.24, 403.34)
   MARKER TM2.bR space 4.000 um, run 352.00 um at (550.24, 655.34)

These are the two markers ``hearthstone:drc:rule/TM2.bR`` at (550.24,
403.34) and (550.24, 655.34). The lines above come from the own check of
section 2 on the final GDS of commit 94cdc4e, built again for this run
record from an empty build folder at four threads. The TopMetal1 bars
stood 4.0 um apart as well. The kit has no wide-line space rule on
TopMetal1, whose space is 1.64 um (TM1.b).

The DCO abstract and the part of the power grid script that continues the
bars have not changed since the first layout, so every earlier layout has
the same two pairs of lines. That includes releases 1.0, 1.1 and 1.2. This
follows from the unchanged files; the check was run only on the layout of
commit 94cdc4e and on the new one.

2 The Check
===========

The kit's KLayout deck has TM2.bR among its recommended rules. Its
``run_drc.py`` was run with those rules on (``--table topmetal2``, KLayout
0.30.8) on a case of two 10 um lines 200 um long and 4.0 um apart. It
reported no TM2.bR marker. Run alone in KLayout, the deck's two-layer
separation between TopMetal2 and its own wide part gave no edge pair on
that case, where a one-layer space with the same projection limit gave
one. The deck cannot serve as the check, so ``checks/tm2_wide_space.py``
states the rule itself.

- TopMetal2 drawing outside IND, merged.
- Wide parts: TopMetal2 that survives shrinking by 2.5 um and growing back.
- Markers: edge pairs closer than 5.0 um with a projection of more than
  50.0 um, where the part of one of the two edges on a wide line still
  faces the other edge for more than 50.0 um.

A layout that cannot be read, a missing top cell or a slanted edge at such
a space fails the check. ``make tm2-wide-space`` runs it on the final GDS,
and ``make signoff`` runs it among the own checks.
``make tm2-wide-space-selftest``, which ``make ci`` runs, builds two cases
(``tests/cases/make_tm2_wide_space.py``). The check must fail on two
10 um lines 4.0 um apart, and it fails with one marker. It must pass on
lines that the rule allows, and it passes on each of them:

- 5.0 um lines 4.0 um apart;
- 10 um lines 4.0 um apart over a run of 40 um;
- 10 um lines 5.0 um apart;
- 10 um lines 4.0 um apart inside IND.

3 The Change and the Layout Run
===============================

Commit 2bfd485 moves the ``avdd`` bars 1 um inward, to 17 to 27 um
inside the outline, on TopMetal1 and TopMetal2 alike. The two rings now
stand 5.0 um apart. The TopMetal1 and TopMetal2 obstructions move with
the bars to x = 29 to 291 um and y = 29 to 251 um, 2.0 um clear of them.
The Hearthstone-ASRC DCO Hand-off, sections 3 and 6.1, gives the new
positions and asks the DCO layout to keep the same space from the bars.
The abstract is an input of the floorplan, so the layout was built again.

The run used a worktree at four threads (``make build/pnr/6_final.gds
THREADS=4``). Its build folder began empty except for the synthesis
results, which were copied from the rebuild of commit 94cdc4e (same RTL
and script, so the content stamp let them stand). That rebuild ran beside
it at four threads. The two runs' stage logs, from the floorplan to the
GDS, are the same line for line apart from run times, memory and file
paths. The final DEFs differ in 12 lines, the continuations of the
``avdd`` bars and their vias:

- TopMetal2 at y = 411.34 and 647.34 um instead of 410.34 and 648.34 um;
- TopMetal1 at x = 412.24 and 688.24 um instead of 411.24 and 689.24 um.

The stages therefore give the figures of the run record Receive Window
Mends, Table 1. The last ECO stage read setup +0.342 ns and hold
+0.050 ns and added four clock pin buffers, and the final layout has
183,323 instances with 131,840 fillers. On the new GDS the own check
reads::

   TopMetal2 outside IND: 132 polygons, of them wide in part: 127
   edge pairs closer than 5.0 um over more than 50.0 um: 0
   TM2 WIDE SPACE CHECK PASS: 0 markers

4 Sign-off Result
=================

``make signoff-run SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record THREADS=10``
ran on the final database and GDS of the new layout in about 91 minutes, most
of them in DRC (5,364 s, with the own checks and a CI dry run beside it)::

   SIGNOFF PASS hearthstone: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure that sign-off recorded in ``runs/signoff.csv`` equals that
of the receive window mends layout, so the file is unchanged:

- setup +0.3422 ns at the slow corner; hold +0.0504 ns (``func``, fast
  corner), ``shift`` +0.0504 ns;
- clock slew 99.1 ps;
- power 84.93 mW (clock 11.92, pads 36.66, macros 10.00 mW);
- static IR drop 0.26% on VDD and 0.31% on VSS (3.18 and 3.71 mV);
  AVDD 4.73 mV and AVSS 5.49 mV at the DCO;
- standard cells 836,814 um2, 42,706 synthesized cells (42,659 buffers
  and ties aside);
- DRC 863 rules and density, 0 markers; LVS 27 of 27 items, 183,323
  instances, 51,328 nets and 51 ports;
- coverage 99.13% and 98.07%; mutants 93.3% and 85%.

The own checks ran beside it: the targets of ``make own-checks`` one by
one, with ``make ir-em-check`` after sign-off's ``ir``. All pass,
``make tm2-wide-space`` and its selftest among them. The AVDD drop at
8 mA reads 7.48 mV and the AVSS drop 8.26 mV, the worst grid segment
57.1% of its limit, and the loop latency 5 core cycles. ``make views``
wrote the hand-off views; the pad list is unchanged. The sign-off
summary and the own checks' results are copied into
``runs/dco_bar_space_reports.txt``, and ``runs/layout_dco_bar_space.png``
is the layout picture, made by the command of ``make picture-final``.

5 Open
======

- Sign-off's DRC does not run the kit's recommended rules. The kit's deck,
  run with them on, does not flag TM2.bR on a plain case (section 2), so
  the project's own check stands in for that rule. The kit's other
  recommended rules (Pad.fR, MIM.gR, npn13G2.bR and the npn13G2L and
  npn13G2V rules) were not run on the chip this time.
- The DCO has no layout yet. Once its layout is merged, its own TopMetal2
  must keep the 5.0 um from the bars, and ``make tm2-wide-space`` checks
  the whole chip again.
- The open items of the run record Receive Window Mends, section 5, stand
  as they were: the cell counts, utilization and power above release
  1.2's, and the ``clk_core`` tree across the macro rows.
