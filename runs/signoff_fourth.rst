================================
Run Record: Fourth Full Pass
================================

1 What Changed, and Why
=======================

The fourth pass took the RTL of commit 6020ea5, with the flow of commits
a55adc5 and 09f3c7b, from synthesis to GDS in a new, empty build folder
(``build/run6``), one stage at a time with ``make``. Every script that a
stage read was committed before the stage ran. The whole sign-off and the
project's own checks then ran by ``make signoff`` from a clean clone of
commit e47d4ba on that build folder.
Table 1 gives each change with the report line that asked for it. The
third pass and the trials behind these changes are in the run record
Third Pass and Trials.

.. list-table:: Table 1. Changes after the second and third passes
   :header-rows: 1

   * - Report line
     - Cause
     - Change
   * - ``u_regs.addr_q[7]`` to ``u_regs.ack_rdata_q[1]`` −1.94 ns (second
       pass, sign-off)
     - the read mux gathers from every unit in one cycle
     - two-cycle read data; the acknowledge toggle keeps its cycle, which
       the ring's access window needs in test mode (review row A2)
   * - ``u_xbar.tag_pipe_q[62]`` to ``u_xbar.rd_data_q[42]`` −0.596 ns
       (second pass with the ECO of b44f8ec)
     - the tag crossed the die and the match came back in one cycle
     - tag check as the word enters each far register (review row A3)
   * - ``u_regs.timeout_q`` to ``u_est.period_q`` −0.50 ns and
       ``u_lane1.fraction_q`` to ``u_lane0.h_q`` −0.36 ns (third pass,
       routed)
     - a setting register far from its user; two lanes' phase registers
       merged by synthesis
     - local copies in the estimator; synthesis keeps each lane's phase
       registers, with a count that stops the run if the selection is
       empty
   * - die 2,545 um on the first attempt of this pass
     - the floorplan sized the core from the new netlist
     - the die keeps the 2,542 um outline of the locked limits
   * - DCO strobe register on a scan chain (found by reading the second
       pass's netlist against the plan's test section)
     - scan replacement took every register
     - the strobe register goes back to a plain flop
   * - 4,140 tie cells, 1,296 ``buf_16`` tree cells, 280 shift hold
       cells on D pins (third pass growth report)
     - one tie cell a pin; the tree builder's leaf choice; hold checks on
       D pins that ``scan_en`` deselects
     - tie cells merged up to the fanout limit; ``buf_8`` leaves; no hold
       check on D pins of scan registers in ``shift``
   * - ``func sized +0.066 ns`` against ``−1.94 ns`` on extraction (second
       pass)
     - an ECO round times the nets that it changes on estimates
     - a second functional round on the first round's extraction; a round
       with nothing to repair passes its input on
   * - signal 11 in ``GlobalRouter::removeNet`` (first attempt of this
       pass)
     - buffer removal inside the router's incremental mode
     - the route stage no longer removes buffer chains
   * - clock slew 151.78 ps at the typical corner (third pass, partial
       sign-off)
     - two MCLK leaves on long wires, under the ECO's 0.20 ns bound
     - bound 0.16 ns at the slow corner

2 Flow Figures
==============

Table 2 gives the figures at the slow corner in ``func``, transmit outputs
apart.

.. list-table:: Table 2. Stages of the fourth pass
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Other
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 42,783 cells with pads, 651,344 um2 of standard cells
   * - floorplan
     - n/a
     - n/a
     - n/a
     - die 2,542 um, core 1,821.60 x 1,821.96 um, utilization 52.1%
   * - placement (ideal clocks)
     - −2.09
     - −27.6
     - not judged
     - overflow 0, 54.0%; 2,899 of 4,140 tie cells merged
   * - clock tree
     - n/a
     - n/a
     - +0.041; shift −2.29 before repair, +0.093 after
     - ``clk_core`` 2.174 to 2.656 ns (mean 2.319) at the slow corner,
       against 2.195 to 2.909 (mean 2.395) on the third pass
   * - global route, before repair
     - −3.39
     - −381.8
     - −0.245
     - overflow 0
   * - global route, repaired
     - −0.949
     - −12.9
     - +0.041
     -
   * - detailed route, extracted (scaled)
     - −0.940
     - −18.9
     - −0.019
     - 0 router violations, 0 antenna nets; 1,789 s at 11 threads
   * - ECO ``func``
     - +0.019
     - 0
     - +0.049
     - sizing read +0.053 ns on estimates; 34 cells new or resized, 9
       slew and load fixes, 88 nets routed again; 784 s
   * - ECO ``func2``, ``shift``
     - +0.019
     - 0
     - +0.049; shift +0.053
     - nothing to repair; inputs passed on (32 s and 30 s)
   * - GDS
     -
     -
     -
     - fill check passes on every layer

The growth report (``build/run6/pnr/reports/growth.rpt``) counts 55,323
cells and 909,013 um2 on the final layout, against 57,937 cells and
945,772 um2 at the third pass's routed stage: tie cells 1,241 (9,007 um2,
from 30,105), clock tree cells 1,326 (41,880 um2, from 59,094), hold cells
440 in all (889 on the third pass to its routed stage). Placement and
repair buffers are the largest class that the flow adds: 9,396 cells and
94,033 um2.

3 Sign-off
==========

``make signoff BUILD=/work/main/build/run6 SIGNOFF_FLAGS=--record`` ran
from a clean clone of commit e47d4ba. The sign-off command took about 90
minutes (DRC 5,299 s of it) and ended SIGNOFF PASS: 29 checks pass, and frozen,
rebuilt, levels, faults and record have nothing to judge; record wrote its
16 figures to ``runs/signoff.csv``. The pending list then held only the
layout check's utilization, which the command does not judge.
Table 3 gives the result, and runs/fourth_pass_reports.txt the worst
setup and hold paths, the global-route congestion table, the ECO reports
and the growth table.

.. list-table:: Table 3. Whole sign-off of the fourth pass
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure
     - pass
     - 42,755 synthesized cells, 6,876 registers, 7 listed latches
   * - bench, coverage, mutants, gatesim
     - pass
     - 19 of 19 items, capacity 3,194 ksps; 99.0% lines, 97.8% branches;
       mutants 86.7% (26 of 30) and 75% (15 of 20); gate-level runs on
       both netlists, 22 of 22 items
   * - equiv, rtl, crossings
     - pass
     - 1,011 crossings
   * - slack
     - pass
     - setup +0.0186 ns at the slow corner (``u_core.u_sched.round_q[3]``
       to ``u_core.u_lane0.req_q``), +1.01 ns typical, +0.73 ns fast;
       hold +0.049 ns (fast), ``shift`` hold +0.053 ns
   * - clocks, electrical
     - pass
     - clock slew 64.4 ps at the typical corner; port skew 0.79 ns on the
       transmit registers (limit 1.2 ns); every load and slew, the DCO's
       ``mclk`` pin among them
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     - 32 exceptions over 7,531 endpoints (664 in the second pass; the
       new cut of hold on the D pins of scan registers in ``shift``
       accounts for the rest)
   * - placement, macros, grid, antenna, routing
     - pass
     - 55,323 cells, 909,013 um2, utilization 57.0%; 3,506 mm of signal
       wire, 399,725 vias, 0 violations, 0 opens, 0 shorts
   * - power, ir
     - pass
     - 92.72 mW at the typical corner (pads 36.8, clock 19.4, macros 10.0, the DCO's stated 9.6 among them);
       drop 0.42% on VDD (5.04 mV), 0.41% on VSS, 0.39% on AVDD, 0.46% on
       AVSS
   * - drc
     - pass
     - 863 rules and density; 825 Pad.fR markers inside the kit's pad
       cells, checked as black boxes, not counted
   * - lvs
     - pass
     - 27 of 27 items: 0 opens, 0 shorts, 0 port faults, 185,646
       instances, 55,767 nets and 51 ports compared
   * - goals
     - pass
     - capacity 3,194 ksps (at least 3,072); die 6,461,764 um2 (at most
       6,461,764)

Against the second pass: slack, clocks and electrical now pass; power fell
from 98.43 to 92.72 mW, most of it in the clock trees (25.5 to 19.4 mW),
and cell area from 952,473 to 909,013 um2.

4 Own Checks
============

In the same ``make signoff`` the scan shift simulation passed through all
four chains of the final netlist (1,719, 1,719, 1,719 and 1,717 shifts,
1,847 bits compared in each, no mismatch; the strobe register is the one
plain flop) and failed on both bad inputs; the four-state reset check
passed (no unknown control output, one tuning strobe after reset) and
failed without a reset; the layout check failed on utilization alone
(57.0% against 52 +/- 3). The layout check's failure stopped the make
call before the current-density check and the remaining selftests, which
ran by hand afterwards on the same build folder: current density worst
57.1% of its limit (Metal3 of AVSS; core rails 52.4%), AVDD drop 7.48 mV
and AVSS 8.26 mV of 24 mV, PASS; the selftests of the current-density,
floorplan and fill checks each failed on their bad inputs. ``own-checks``
now runs every check whatever the others gave. The fill check passed in
the GDS stage.

5 Not Checked
=============

The bench that sign-off ran is that of commit e47d4ba. Commit 5b10b00
added an open-loop phase check to ``test=pll_lock`` for the one mutant
that this run left alive and the earlier bench caught (``dco_port``,
bit 1 of the converted period count); a CI dry run at commit d046f6e then
caught it (90% and 75%), but no whole run has used that bench. The
hand-off views were written by ``make views`` from the same build folder
outside this ``make signoff`` call. The period count to tuning word
latency has no figure from the committed bench (README). The worst setup
slack is +0.0186 ns, with paths from the scheduler's round counter to the
lanes' request registers and from the word clock synchronizer to the PLL
phase register within 0.1 ns of it.
