=========
Run Table
=========

Every run that decided something is listed below, newest last. Slack is
at the slow corner (1.08 V, 125 C) in ``func``, with ideal clocks before
the clock tree; hold is not judged before the tree. Area is the placed
standard-cell area without filler.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - b80b73a
     - synthesis
     - −0.02 (unplaced)
     - −0.23
     - not judged
     - n/a
     - n/a
     - 639,738
     - First Synthesis and Lane Count
   * - placement trial, four macros in row B
     - (scratch)
     - global route estimate
     - −2.13
     - −33.6
     - not judged
     - 3,928
     - n/a
     - 815,268
     - First Full Placement
   * - placement, coef1 in the upper region
     - dbaa3ad
     - placement
     - −2.09 (``clk_core`` −0.11)
     - −26.3
     - not judged
     - 0
     - n/a
     - 818,548
     - First Full Placement
   * - first clock tree and detailed route
     - fc5e7c5 (back-end scripts uncommitted at the run)
     - detailed route, 0 violations; no checkpoint (script error after routing)
     - −2.70 (``clk_core`` +0.01, receive +1.74)
     - −20.5
     - +0.03
     - 0
     - 0 (router)
     - not read
     - First Clock Tree and Routing
   * - first sign-off reading of a routed chip (layout, decks and timing groups)
     - 0fee0ae (back-end scripts), RTL before the freeze
     - GDS with fill and seal ring
     - −4.49 (sign-off, slow corner)
     - −220
     - −0.013 (fast corner)
     - 0
     - 13 rules (NW.b1 396 markers, density, fill at the seal ring)
     - 900,343 (sign-off count)
     - First Sign-off Runs
   * - first full pass, whole sign-off
     - 1ee502a
     - GDS with fill and seal ring, sign-off of both modes at three corners
     - −0.41 (sign-off, slow corner)
     - −11.5
     - −0.44 (``shift``, fast corner)
     - 0
     - fill near wires (fixed after), NW.b1 396, one Metal2 window; LVS 1,716 shorts, clean after the fill fix
     - 955,842 (sign-off count)
     - First Sign-off Runs
   * - second full pass, whole sign-off
     - 39da0ee (flow), 330bf1d (pending)
     - GDS with fill and seal ring, sign-off of both modes at three corners: SIGNOFF OPEN, 26 checks pass
     - −1.94 (sign-off, slow corner)
     - −12.3
     - +0.050 (fast corner; ``shift`` met)
     - 0
     - 0 (DRC and LVS pass)
     - 952,473 (sign-off count)
     - Second Full Pass
   * - second pass, ECO of b44f8ec on its routed database
     - b44f8ec
     - final database, no GDS; ``signoff --only slack,clocks,electrical,placement,equiv``
     - −0.596 (sign-off, slow corner)
     - −10.4
     - +0.050
     - n/a
     - not run
     - 952,634 (sign-off count)
     - Second Full Pass
   * - third pass (frozen RTL, MCLK mux held at the DCO), to GDS
     - de7de79 (flow), a55adc5 (``shift`` constraints of its ECO)
     - GDS with fill and seal ring; ``signoff --only slack,clocks,electrical``
     - −0.113 (sign-off, slow corner); −0.504 routed
     - −0.56
     - +0.058 (both modes)
     - 0
     - not run
     - 945,772 (to routing, growth report)
     - Third Pass and Trials
   * - clock tree trials on one placement of the fourth-pass netlist
     - (scratch copies of ``flow/cts.tcl``)
     - clock tree and its repair, three trees
     - −0.36 to −0.37 (core, after repair)
     - n/a
     - −0.025 to +0.033
     - n/a
     - n/a
     - n/a
     - Third Pass and Trials
   * - fourth pass, first attempt (``build/run5``)
     - 6020ea5 (RTL), working tree of a55adc5 (flow)
     - global route repair; stopped with signal 11 in ``GlobalRouter::removeNet``; die 2,545 um
     - −0.085 (global route, repaired)
     - n/a
     - n/a
     - 0
     - n/a
     - 805,058 (placed)
     - Third Pass and Trials
   * - fourth full pass (``build/run6``), whole sign-off by ``make signoff``
     - 6020ea5 (RTL), 09f3c7b (flow), e47d4ba (sign-off clone)
     - GDS with fill and seal ring, sign-off of both modes at three corners: SIGNOFF PASS, 29 checks pass
     - +0.0186 (sign-off, slow corner); −0.940 routed, +0.019 after the ECO
     - 0
     - +0.049 (fast corner; ``shift`` +0.053)
     - 0
     - 0 (DRC and LVS pass)
     - 909,013 (sign-off count)
     - Fourth Full Pass
   * - release 1.0 run (clean clone, build folder begun empty), ``make signoff`` and ``signoff run --release``
     - 2b02632 (layout), 1223077 (sign-off and own checks)
     - synthesis to GDS with fill and seal ring, whole sign-off twice: SIGNOFF PASS, and PASS with ``--release``; 29 checks pass
     - +0.0186 (sign-off, slow corner); −0.940 routed, +0.019 after the ECO
     - 0
     - +0.049 (fast corner; ``shift`` +0.053)
     - 0
     - 0 (DRC and LVS pass)
     - 909,013 (sign-off count)
     - Release 1.0
   * - bench run time, eleven runs on an idle machine, with a profile
     - f221da6
     - RTL bench only: 11 of 11 runs pass, 23.9 s for 40.5 ms simulated
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Bench Run Time
   * - release 1.1 runs (clean clones of e359ac6 and d112bfb with the release 1.0 build folder), ``make signoff`` and ``signoff run --release`` at each
     - e359ac6, d112bfb (layout of 2b02632)
     - whole sign-off four times: SIGNOFF PASS, 29 checks each; mutants 90% and 75% at e359ac6, 93.3% and 80% at d112bfb
     - +0.0186 (sign-off, slow corner)
     - 0
     - +0.049 (fast corner)
     - 0
     - 0 (DRC and LVS pass)
     - 909,013 (sign-off count)
     - Release 1.1, Mutant Survivors
   * - release 1.2 trials: ABC mapping scripts, clock trees, timing-driven and denser placement, wire limits, power recovery
     - (scratch copies of the flow, on release 1.1's databases and on the new placement)
     - synthesis, placement, clock tree, and the route stage's global route and repair
     - ``clk_core`` on global routes after repair −0.52 to −0.30 over five wire limits
     - −5.7 to −1.4
     - not judged
     - 0 (one trial stopped at GRT-0116 before the route fix)
     - n/a
     - 829,344 to 863,542 (after the route stage's repair)
     - Release 1.2
   * - first release 1.2 run (clean clone of e11495e, build folder begun empty), ``make signoff``
     - e11495e
     - synthesis to GDS; sign-off stopped after electrical (one SRAM pin's slew) and clocks (16 pins over 150 ps) failed
     - +0.0684 (flow, slow corner, after the ECO); −2.298 routed
     - 0
     - +0.055 (flow)
     - 0
     - not run
     - 837,210
     - Release 1.2
   * - release 1.2 run (clean clone of 7436ec7 with the first run's build folder), ``make signoff``
     - 7436ec7
     - last ECO, GDS, whole sign-off: SIGNOFF PASS, 29 checks; every own check passes, utilization 54.9%
     - +0.0684 (sign-off, slow corner)
     - 0
     - +0.0097 (``func``, slow corner; ``shift`` +0.0136)
     - 0
     - 0 (DRC and LVS pass)
     - 837,429 (54.9% of the core)
     - Release 1.2
   * - converter mends run (clean clone of 31f2144, build folder begun empty, moved to 2f7dfbf before sign-off), ``make signoff``
     - 31f2144 (RTL and flow), 18896fb (sign-off configuration)
     - synthesis to GDS and the own checks; first sign-off failed clocks (port skew 1.758 ns) and sdc (``tx_divided``), then ran in two parts (run record Converter Mends, section 3)
     - +0.282 (flow, slow corner, after the ECO); −1.091 routed
     - 0
     - +0.053 (flow)
     - 0
     - DRC run alone: PASS
     - 845,530 (55.1% of the core)
     - Converter Mends
   * - converter mends trials: ABC scripts on the mended RTL, and two of them through placement and the tree stage (scratch copies, five threads)
     - 99c9dbd and scratch changes to ``flow/synth.tcl``
     - synthesis; placement and the tree stage's repair for the flow's script and ``&nf``
     - −0.05 and −0.04 (placement, ideal clocks); +0.301 after the tree's repair (``&nf``)
     - −23.4 and −23.3 (placement)
     - not judged
     - 0
     - n/a
     - 804,436 and 794,988 (placement); 823,875 after the tree's repair (``&nf``)
     - Converter Mends
   * - second converter mends layout (clean clone of 8d71560, build folder begun empty), ``make signoff``
     - 8d71560
     - synthesis to the ECO stage; ended when the pin ECO stopped (FLW-0090)
     - −0.994 (flow, after the ECO rounds); −1.199 routed
     - −6.5
     - +0.052 (flow)
     - 0
     - not run
     - 846,842 (after the ECO stage)
     - Converter Mends
   * - converter mends area recovery (the first layout's clone moved to the last ECO stage's changes), ``make signoff``
     - 7a329fd to 17a2be8
     - last ECO stage; it failed on its own extraction (+0.009 ns, 16 pins over a limit)
     - +0.009 (flow, extraction); +0.142 on the estimate
     - 0
     - +0.052 (flow)
     - 0
     - not run
     - 842,147 before the clock pin buffers
     - Converter Mends
   * - converter mends sign-off (the first layout's clone at ed9f781; last ECO stage, final database and GDS rebuilt), ``make signoff``
     - ed9f781 (layout of 31f2144)
     - whole sign-off: SIGNOFF PASS, 29 checks; own checks all pass but the layout check (utilization 55.1%)
     - +0.2816 (sign-off, slow corner)
     - 0
     - +0.0529 (sign-off)
     - 0
     - 0 (DRC and LVS pass)
     - 845,530 (55.1% of the core)
     - Converter Mends
   * - soft reset mends, first ECO run (working copy on a new machine, build folder begun empty, ``make route`` and ``make eco``, ten threads)
     - dd3c03f (RTL and flow to the route stage), two functional ECO rounds at 0.05 ns
     - ECO stage; a third round with the same margin and the area recovery in the last ECO stage as trials
     - −0.261 (flow, second round's extraction; third round −0.232); −1.245 routed
     - −0.341
     - +0.036 (flow)
     - 0
     - not run
     - 853,545 (after the ECO stage); the recovery trial 845,926 at −0.304 ns
     - Soft Reset Mends
   * - soft reset mends layout (same build folder: ECO stage again with the recovery and three rounds at 0.3 ns, last ECO, GDS), ``make signoff-run SIGNOFF_FLAGS=--record``, own checks and ``make views`` beside it
     - ce1093f (flow), d46c9c8 (bench), 3456731 (layout check)
     - whole sign-off: SIGNOFF PASS, 29 checks; own checks all pass but the layout check (utilization 55.1%)
     - +0.1635 (sign-off, slow corner); +0.164 in the flow
     - 0
     - +0.0446 (sign-off, ``func`` fast corner; ``shift`` +0.0473)
     - 0
     - 0 (DRC and LVS pass)
     - 846,829 (55.1% of the core)
     - Soft Reset Mends
   * - receive window mends, Kogge-Stone carries (working copy, build folder begun empty, six threads), stopped in the ECO stage
     - bc2a4e7
     - second functional ECO round
     - −2.106 routed; +0.299 after the second round (flow)
     - −69.695 routed; 0 after the second round
     - +0.045 (flow)
     - 0
     - not run
     - 842,210 (after the second round)
     - Receive Window Mends
   * - Brent-Kung carries, no ABC upsizing (worktree, build folder begun empty, four threads), then ``signoff run --only placement,clocks,power,ir``
     - bc2a4e7 with the synthesis script of fe9f5dc (comments apart)
     - GDS; sign-off's placement, clocks, power and IR checks pass
     - −0.950 routed; +0.342 after the ECO rounds (flow)
     - −39.176 routed; 0 after the ECO rounds
     - +0.050 (flow)
     - 0
     - not run
     - 836,814; power 84.93 mW, clock slew 99.1 ps
     - Receive Window Mends
   * - ABC ``dc2`` rewrite before mapping (worktree, four threads), stopped at placement
     - fe9f5dc with the rewrite
     - placement
     - −2.52 (``u_core.u_lane0`` accumulator)
     - −67.2
     - not judged
     - 0
     - n/a
     - 794,116
     - Receive Window Mends
   * - ``opt -full`` after register mapping (worktree, six threads), stopped after the first ECO round
     - fe9f5dc with ``opt -full``
     - first functional ECO round
     - −2.558 routed; −0.218 after the round (flow)
     - −15.459 routed
     - −0.080 (flow)
     - 0
     - not run
     - 837,708 (after the first round)
     - Receive Window Mends
   * - receive window mends layout (working copy, build folder begun empty, four threads, ``make build/pnr/6_final.gds``), ``make signoff-run SIGNOFF_FLAGS=--record``, own checks and ``make views`` beside it
     - fe9f5dc (flow), b8f5ca1 (bench), bc2a4e7 (RTL)
     - whole sign-off: SIGNOFF PASS, 29 checks; own checks all pass
     - +0.3422 (sign-off, slow corner); +0.342 in the flow
     - 0
     - +0.0504 (sign-off, ``func`` and ``shift`` fast corner)
     - 0
     - 0 (DRC and LVS pass)
     - 836,814 (54.8% of the core)
     - Receive Window Mends
   * - rebuild of the receive window mends layout (working copy, build folder begun empty, four threads, ``make build/pnr/6_final.gds``), ``make tm2-wide-space`` on its GDS
     - 94cdc4e
     - GDS; TM2.bR own check: 2 markers, 4.0 um at (550.24, 403.34) and (550.24, 655.34)
     - +0.342 (flow, last ECO stage)
     - 0
     - +0.050 (flow)
     - 0
     - TM2.bR 2 markers (sign-off DRC not run)
     - 836,814 (54.8% of the core)
     - DCO Supply Bar Space
   * - DCO supply bar space layout (worktree, four threads, synthesis copied from the rebuild above, ``make build/pnr/6_final.gds``), ``make signoff-run SIGNOFF_FLAGS=--record``, own checks beside it
     - 2bfd485
     - whole sign-off: SIGNOFF PASS, 29 checks; own checks all pass, TM2.bR own check 0 markers
     - +0.3422 (sign-off, slow corner)
     - 0
     - +0.0504 (sign-off, ``func`` and ``shift`` fast corner)
     - 0
     - 0 (DRC and LVS pass; TM2.bR 0)
     - 836,814 (54.8% of the core)
     - DCO Supply Bar Space
