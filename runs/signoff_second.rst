=================================
Run Record: Second Full Pass
=================================

1 What Changed, and Why
=======================

The second pass took the frozen netlist of the first pass (synthesis
unchanged; sign-off counts 42,129 cells) through the whole flow again with the fixes that
the first pass's sign-off asked for. Its build folder is ``build/run3``;
the flow scripts are those of commit 39da0ee, and the sign-off settings
those of commit a60d9a1 with the pending list of commit 330bf1d.
Table 1 gives each change with the report line that asked for it.

.. list-table:: Table 1. Changes after the first pass
   :header-rows: 1

   * - Report line (first pass)
     - Cause
     - Change
   * - ``setup -0.41 ns``, where the flow's ECO read ``-0.001 ns``
     - the flow timed both corners on the nominal extraction; sign-off's
       slow SPEF carries 1.12 times the capacitance, its fast one 0.88
     - ``flow/parasitics.tcl``: scaled SPEF for each corner after routing
       and after each ECO session, and the same factors on the per-layer
       wire capacitance for the placement and global-route estimates
   * - ``hold/shift -0.44 ns`` (ring port to register file)
     - the ECO repaired hold in ``func`` only
     - ``flow/eco.tcl``: a second session with the shift constraints
       repairs hold and routes its changes
   * - ``slew ... u_hist3.u_mem/A_DIN[7] 1.02 ns`` (limit 0.60)
     - wire buffers drive SRAM data nets that run around their macro;
       ``repair_design`` on extracted parasitics changed nothing
     - the ECO sizes such drivers up two steps
   * - ``326 fF on u_dco/mclk`` (limit 100 fF); ``clock slew 584 ps`` on
       the MCLK reset synchronizer
     - the MCLK mux stood 1.5 mm from the DCO; the synchronizer hung on a
       1.2 mm leaf net
     - floorplan: the MCLK mux and the MCLK reset synchronizer stand over
       the DCO's ``mclk`` pin
   * - ``u_pad_avdd/pad, u_pad_avss/pad differ`` (equiv, rtl)
     - the kit's bond pad has no Liberty, so its pin counted as a driver
     - ``views/bondpad_70x70_*.lib`` and ``.v``, named under ``[[macro]]``
   * - ``753 of 6817 registers' next states differ``; ``141 registers of
       the RTL have no partner`` (rtl)
     - bits that synthesis merged or renamed
     - the 141 bits under ``[[retimed]]``; what they feed is compared over
       the random runs
   * - ``M2Fil.h`` one window; 23.3% by ``flow/density_report.py``
     - Metal2 between the cells is pin access; the squares leave gaps
     - ``flow/fill.py``: strips at least 1 um wide in those gaps, on Metal2
       and Metal3 (Metal2 window 31.2%, Metal3 29.2% on the first pass's
       stream)
   * - NW.b1 396 (rows B and C 1.44 um apart)
     - floorplan
     - already fixed in the first pass's record (rows 5.2 um apart)

The ECO also needed three changes of its own before it ran on a routed
database: buffer removal and rebuffering stopped it on routes read back
from the guides (GRT-0703, RSZ-0074), so sizing runs first and buffer
removal stays off; and an extraction inside the ECO session rewrote the
router's patches as wires that are not orthogonal (DRT-1010 on 18 nets),
so each session reads the SPEF that the stage before wrote.

2 Flow Figures
==============

.. list-table:: Table 2. Stages of the second pass (slow corner, ``func``, transmit outputs apart)
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Other
   * - floorplan
     - n/a
     - n/a
     - n/a
     - die 2,542 um, core 1,821.60 x 1,821.96 um, utilization 52.0%
   * - placement (ideal clocks)
     - −2.09
     - −24.7
     - not judged
     - overflow 0, 54.3% after repair
   * - clock tree
     - −2.63
     - −19.4
     - +0.016; shift +0.062
     -
   * - global route, before repair (scaled capacitance)
     - −3.15
     - −1,064.9
     - −1.09
     - overflow 0
   * - global route, repaired
     - −1.29
     - −18.7
     - −0.08
     -
   * - detailed route, extracted (scaled)
     - −2.22
     - −38.9
     - −0.019
     - 0 router violations, 0 antenna nets; 65 min at 8 threads
   * - ECO, ``func``
     - −1.94
     - −12.3
     - +0.050
     - 56 cells new or resized, 127 nets routed again; the sizing round
       read +0.066 ns on placement estimates of the nets that it changed
   * - ECO, ``shift``
     - n/a
     - n/a
     - shift −0.141 before, +0.050 after
     - 5 hold buffers
   * - GDS
     -
     -
     -
     - fill check passes on every layer; 127,648 fillers

The route stage's log was lost: a later ``make`` call saw a changed input
of the route stage and started it again before it was stopped, and the
rerun wrote over ``logs/5_route.log`` and ``reports/route_global.rpt``. The
database, the SPEF files and ``reports/route.rpt``, whose figures are in
Table 2, are from the completed run.

The flow's slack after its ECO (−1.938 ns) equals sign-off's (−1.9377 ns
on the same path), where the first pass's nominal extraction was 0.41 ns
apart.

3 Sign-off
==========

``signoff run signoff/hearthstone.toml -D build=build/run3 -j 8 --record``
ran on the second pass's layout in 111 minutes (DRC 6,656 s of it). Its
verdict is SIGNOFF OPEN: 26 checks pass, and the three that fail (slack,
clocks, electrical) are on the pending list with their figures; frozen,
rebuilt, levels and faults have nothing to judge, and record wrote its 16
figures to ``runs/signoff.csv``. Table 3 gives the result.

.. list-table:: Table 3. Whole sign-off of the second pass
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - lock, design, size, structure, bench, coverage, mutants, gatesim
     - pass
     - 42,129 synthesized cells; bench 19 of 19 items (capacity 3,194
       ksps); 98.9% lines, 97.8% branches; mutants 90% and 75%; gate-level
       runs on the synthesized and final netlists
   * - equiv, rtl
     - pass
     - both pass for the first time (bond pad view, ``[[retimed]]``)
   * - crossings, sdc, constrained, exceptions, corners, parasitics
     - pass
     - 1,011 crossings; 31 exceptions
   * - placement, macros, grid, antenna, routing
     - pass
     - 58,318 cells, 952,473 um2, utilization 58.3%; 3,755 mm of signal
       wire, 414,132 vias, 0 router violations, no open or short
   * - power, ir
     - pass
     - 98.43 mW (pads 36.7, clock 25.5, DCO 10.0); worst drop 0.61% (7.33
       mV on VSS), AVDD 0.40%
   * - drc
     - pass
     - 863 rules and density, no marker counted; not counted by sign-off:
       825 Pad.fR markers where a bond pad meets its I/O cell, inside the
       kit's cells, which are checked as black boxes (as are the SRAMs)
   * - lvs
     - pass
     - 27 of 27 items
   * - goals
     - pass
     - die 6,461,764 um2 (2,542 um square)
   * - slack
     - open
     - setup −1.94 ns at the slow corner on 31 endpoints
       (``u_regs.addr_q[7]`` to ``u_regs.ack_rdata_q[1]``: ``_50194_``, a
       nand4, drives 227 um with 3.05 ns of delay; two hold delay cells of
       0.70 and 0.68 ns sit on the path); typical +1.07 ns, fast +0.78 ns;
       hold met in both modes at every corner (+0.050 ns worst, fast)
   * - clocks
     - open
     - clock slew 348 ps at the typical corner on the MCLK reset
       synchronizer's clock pins (limit 150 ps); port skew 0.85 ns, within
       its limits
   * - electrical
     - open
     - 411 fF on ``u_dco/mclk`` (limit 100 fF); 353 fF on ``hold15104/X``
       (limit 300 fF); 3.5 ns slew on ``_50194_/Y`` (limit 2.5 ns)

Against the first pass: equiv, rtl, lvs and drc now pass; shift-mode hold
(−0.44 ns) and the SRAM data-input slews are gone; setup is worse (−0.41
to −1.94 ns), because the ECO sized the driver of a long net on a
placement estimate; and the MCLK items remain, since the tree builder
moved the MCLK mux away from the DCO (Section 4).

The project's own checks on this layout: scan shift through all four
chains of the final netlist (1,702, 1,701, 1,702 and 1,701 flops) PASS;
four-state reset PASS; current density worst 57.1% of its limit (Metal3 of
AVSS) and AVDD drop 7.48 mV (AVSS 8.26 mV) of 24 mV, PASS; fill check PASS
on every layer; the layout check passes every item but utilization (58.3%
against 52 +/- 3 on the final layout; the floorplan's 52.0% meets it).
Each check's selftest failed on its bad input, as it must.

4 After the Run
===============

The ECO of the second pass still sized gates on placement estimates of
the nets that it touched. Three fixes followed from the sign-off lines
above (commit b44f8ec): a slew or load violator's driver gets a buffer
beside its pin unless it is a buffer (which is sized up), the DCO's
``mclk`` pin among them; clock pins over 0.20 ns of slew at the slow corner
get a buffer at the centre of their far sinks; and the clock tree stage
holds the MCLK mux where the floorplan put it (a tree step on this pass's
placement kept it at the DCO).

The two ECO sessions of commit b44f8ec ran again on this pass's routed
database (``build/sc/eco3``; the clock tree change needs a new tree and
was not in it), and sign-off judged the result with ``signoff run
--only slack,clocks,electrical,placement,equiv``. It was not a whole run:
no GDS was made from it, and its verdict (FAIL) counts the electrical
pending row that no longer fails.

.. list-table:: Table 4. Second pass, ECO of commit b44f8ec (partial sign-off)
   :header-rows: 1

   * - Check
     - Second pass
     - With the ECO of commit b44f8ec
   * - setup, ``func``, slow
     - −1.94 ns on 31 endpoints
     - −0.596 ns on 34 endpoints (``u_xbar.tag_pipe_q[62]`` to
       ``u_xbar.rd_data_q[42]``: six wire buffers of 0.5 to 0.95 ns each)
   * - hold, both modes
     - met
     - met (+0.050 ns in the flow)
   * - clock slew, typical
     - 348 ps on three MCLK sinks
     - 153.3 ps on one (``u_txclk.divider_seen_q[0]``), limit 150
   * - electrical
     - 411 fF on ``u_dco/mclk``, 353 fF on a hold cell, 3.5 ns slew
     - every item passes
   * - flow, ``func`` ECO
     - −1.938 ns after routing
     - −0.596 ns after routing (59 cells new or resized, 15 slew and load
       fixes, 2 clock leaf buffers, 129 nets routed again, 34 min)

5 Open Items
============

* Setup: −1.94 ns in the recorded run, −0.596 ns with the ECO of commit
  b44f8ec (crossbar read paths through six wire buffers). The ECO still
  times the nets that it changes on placement estimates; a second round,
  or estimates from global routes once the router's incremental mode
  stops failing on routes read back from guides, is the next step.
* Clock slew: 153.3 ps on one MCLK transmit sink with the ECO of commit
  b44f8ec (limit 150 ps); the tree step that holds the MCLK mux at the DCO
  has not yet run through a whole pass.
* Electrical: clean with the ECO of commit b44f8ec; open in the recorded
  run.
* Utilization on the final layout is 58.3% against the plan's 52% +/- 3;
  the plan sizes the core at RTL freeze, where it is 52.0%.
