==================================
Run Record: Third Pass and Trials
==================================

1 Third Pass
============

The third pass placed and routed the frozen netlist of the first two
passes (RTL of commit 0dadeb6) with the flow of commit de7de79, in which
the clock tree stage holds the MCLK mux at the DCO's ``mclk`` pin and the
ECO buffers the drivers of slew and load violators. Its build folder is
``build/run4``. Its ECO ``shift`` session and the partial sign-off below
read the shift constraints of commit a55adc5, which cut hold on the D pins
of scan registers (Section 3). It is not a closing run: it decided the
RTL and flow changes of the fourth pass.
Table 1 gives its figures at the slow corner in ``func``, transmit outputs
apart.

.. list-table:: Table 1. Stages of the third pass
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Other
   * - clock tree
     - −2.78
     - −20.6
     - +0.016; shift −2.35 before repair, +0.062 after
     - MCLK mux stayed at the DCO; MCLK insertion 2.57 ns mean
   * - global route, before repair
     - −3.55
     - −752.8
     - −0.73
     - overflow 0
   * - global route, repaired
     - −0.51
     - −24.1
     - +0.051
     -
   * - detailed route, extracted (scaled)
     - −0.504
     - −14.98
     - +0.027
     - 0 router violations, 0 antenna nets; 1,980 s at 12 threads
   * - ECO ``func``
     - −0.114
     - −0.571
     - +0.058
     - sizing read +0.077 ns on placement estimates; 50 cells new or
       resized, 9 slew and load fixes, 2 clock leaf buffers
   * - ECO ``shift``
     - n/a
     - n/a
     - shift +0.058 before and after
     - nothing to repair; 784 s spent on a detailed route without change

A partial sign-off (``--only slack,clocks,electrical``) on the final
layout agreed with the flow: setup −0.113 ns at the slow corner on 7
endpoints (``u_core.u_regs.timeout_q[1]`` to ``u_core.u_est.period_q[92]``),
hold +0.058 ns in both modes, every load and slew item within its limit
(the DCO's ``mclk`` pin among them), and clock slew 151.78 ps at the
typical corner on ``u_core.u_txclk.divided_run_q`` and one other MCLK pin
(limit 150 ps). Its verdict was FAIL only because the pending list still
held the second pass's electrical row.

2 Paths on the Routed Database
==============================

The routed database (before the ECO) was timed on its extracted, scaled
parasitics, and the 83 failing endpoints were grouped by start and end
register.
Table 2 gives the groups.

.. list-table:: Table 2. Failing endpoints after routing, third pass
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Cause
     - Change for the fourth pass
   * - ``u_regs.timeout_q`` to ``u_est.period_q``
     - 19
     - a setting register between the register file and the estimator;
       1.3 ns of wire buffers on the way
     - the estimator keeps its own copy of timeout and tolerance
   * - ``u_xbar.tag_pipe_q`` to ``u_xbar.rd_data_q``
     - 18
     - the tag goes out to eight far bank registers and the match comes
       back in one cycle
     - tag check as the word enters each far register (review row A3)
   * - ``u_dpll.u_wclk_sync.stage2_q`` to ``u_dpll.expected_q``
     - 9
     - the word clock synchronizer stands at its pad, the PLL logic far
       from it
     - none; left to the ECO
   * - ``u_regs.reset_q`` to ``u_xbar.bank_addr_q``
     - 8
     - the converter soft reset reaches the bank address mux
     - none; left to the ECO
   * - ``u_lane1.fraction_q`` to ``u_lane0.h_q``
     - 7
     - synthesis merged the two lanes' equal phase registers into one
       flop beside lane 1
     - synthesis keeps each lane's phase registers
   * - ``u_regs.addr_q`` to ``u_regs.ack_rdata_q``
     - 5
     - the read mux gathers from every unit in one cycle (wire buffers of
       0.85 and 0.92 ns on 372 and 406 fF)
     - two-cycle read (review row A2)
   * - ``u_regs.addr_q`` to setting registers, PLL internal paths
     - 17
     - write decode to registers placed beside their users; counters
     - none; left to the ECO

3 Scan Shift Hold
=================

In shift mode every domain takes the core clock through its test mux, so
the functional paths between domains meet hold checks at their D pins. The
kit's views give D a hold check in every state, although ``scan_en``
selects SCD. The repair met those checks with delay cells on nets that the
functional paths share: the second pass's worst setup path carried two
such cells (0.70 and 0.68 ns). The shift constraints now cut hold on the D
pins of scan registers, with the scan shift simulation as the proof that
no register samples D during shift. With that, the third pass's ECO
``shift`` session found nothing to repair, and the clock tree stage of the
fourth pass (``build/run6``) repaired 103 endpoints with 114 hold cells
(280 on the third pass, 229 in ``func`` after the tree). In shift the
remaining hold checks end on scan data pins, lockup latches, macro pins
and ports; the largest miss before repair was −2.29 ns.

4 Cell Growth
=============

``flow/growth.tcl`` counts the cells that each stage adds, by class. For
the third pass, to the routed database (its report
``build/run4/pnr/reports/growth.rpt``), Table 3 gives the growth from the
42,082 synthesized standard cells.

.. list-table:: Table 3. Cell growth of the third pass
   :header-rows: 1

   * - Stage
     - Added cells (area, um2)
     - Main classes
   * - placement and scan
     - 9,763 (76,858)
     - 5,526 fanout and wire buffers (44,814), 4,148 tie cells (30,105);
       the scan flops that replace the registers add about 99,000 um2 to
       the synthesized cells themselves
   * - clock tree
     - 1,414 (59,549)
     - 1,296 tree buffers, all ``sg13g2_buf_16`` (58,787)
   * - repair after the tree
     - 3,975 (53,035)
     - 3,703 buffers (48,506), 258 hold cells in ``func`` (4,213)
   * - hold repair in ``shift``
     - 280 (4,572)
     - hold cells, on D pins of crossing paths
   * - repair at global route
     - 476 (6,767)
     - 351 hold cells (5,732), 90 buffers, 35 antenna diodes

Three classes served no function and are removed for the fourth pass: the
tie cells, one per tied pin, are merged with neighbours up to the fanout
limit (2,899 of 4,140 removed on the fourth pass); the shift hold cells on
D pins go with the constraint of Section 3; and the leaf buffers of the
clock tree are ``sg13g2_buf_8`` (Section 5), which halves their area.

5 Clock Tree Trials
===================

The core tree of the third pass reached its registers 2.2 to 2.9 ns after
the clock pad at the slow corner. On the latest path the pad cell takes
1.53 ns (shared by every register), the root buffer 0.56 ns, seven trunk
repeaters 200 um apart 0.13 to 0.15 ns each, and the last three levels
0.74, 0.53 and 0.65 ns. Three trees were built on one placement of the
fourth-pass netlist (on a 2,545 um die, before the outline was fixed at
2,542 um), each with the stage's own repair after it.
Table 4 gives the result at the slow corner on placement estimates.

.. list-table:: Table 4. Clock tree trials, ``clk_core``
   :header-rows: 1

   * - Tree
     - Insertion min / mean / max (ns)
     - 1st to 99th percentile (ns)
     - Buffers in a path
     - Worst core endpoint after repair
     - Hold after repair
   * - trunk 200 um, leaves ``buf_16`` (before)
     - 2.351 / 2.517 / 2.893
     - 2.371 to 2.886
     - 10 to 11
     - −0.37 ns (``u_sched.load_samples[31]``)
     - +0.011 ns
   * - trunk 200 um, leaves ``buf_8``
     - 2.333 / 2.504 / 2.881
     - not measured
     - 10 to 11
     - −0.37 ns
     - +0.033 ns
   * - trunk 400 um, leaves ``buf_8``
     - 1.683 / 1.999 / 2.531
     - 1.717 to 2.510
     - 5 to 6
     - −0.36 ns
     - −0.025 ns

The 400 um trunk takes 0.5 ns off the mean insertion, which would take
about 0.05 ns of derate off paths between distant registers, but it widens
the spread by 0.28 ns, and the worst endpoint after repair is the same.
The fourth pass keeps the 200 um trunk and takes the ``buf_8`` leaves:
825 leaf buffers at half the area (about 18,000 um2 less) and half the
input load, with the same arrivals.

6 Not Checked
=============

The clock tree trials were judged on placement estimates after the
stage's repair, not routed. The third pass's GDS was written but its DRC,
LVS and the rest of sign-off were not run. The fourth pass's first route
attempt (``build/run5``) stopped with signal 11 in
``GlobalRouter::removeNet``, when the route stage removed seven chained
buffers inside the router's incremental mode; the stage no longer removes
chains there. That attempt also placed on a 2,545 um die, which the locked
outline does not allow; the floorplan now keeps the 2,542 um outline.
