==============================
Hearthstone-ASRC Specification
==============================

1 Design
========

Hearthstone-ASRC is a 32-channel asynchronous sample-rate converter and
audio clock bridge, built in IHP SG13G2 as a standalone chip with 63 pads in
a 64-lead QFN. Four TDM8 receive ports, each on its own bit clock, deliver
24-bit samples. Every channel is converted to one output sample clock and
leaves on four TDM8 transmit ports that run from MCLK. MCLK comes from the
analog team's DCO, which a digital PLL locks to the word clock input or to
any receive port. The core clock is 115 MHz (8.70 ns).

The chip is implemented and signed off flat as one level, ``hearthstone``.
Its top module holds the pad cells, the DCO black box ``u_dco`` (cell
``asrc_dco``) and the core ``u_core`` (module ``asrc_core``). Rates are
near-synchronous, because every receive port runs at the output frame rate
within ±1,000 ppm. A frame has 8 slots of 32 bit clocks. At 96 kHz the bit
clocks and MCLK run at 24.576 MHz, and an output frame lasts 1,197.9 core
cycles.

Table 1 lists the units in the order of the data flow. The cell counts are
the planning estimates. Only the chip as a whole and one lane alone have
been measured (section 11).

.. table:: Table 1. Units

   ==========================  ===============================================  ===========================  =======  =====================================================================
   Unit                        Module (instances)                               Clock                        Cells    Function
   ==========================  ===============================================  ===========================  =======  =====================================================================
   Receive ports               ``rx_port`` (``u_rx0`` to ``u_rx3``)             ``rx_bclk0..3``              2,400    Deserialize TDM8 into an 8-entry two-clock FIFO, toggle a frame event
   Estimator                   ``rate_estimator`` (``u_est``)                   ``clk_core``                 5,000    Timestamp frame events, filter periods, give ratio and position per port
   Bank crossbar               ``bank_crossbar`` (``u_xbar``)                   ``clk_core``                 2,000    History writer, bank capture registers, bank select for each lane
   Scheduler                   ``conv_scheduler`` (``u_sched``)                 ``clk_core``                 800      Start the 72-cycle rounds, issue channel, frame and phase to the lanes
   MAC lanes                   ``mac_lane`` (``u_lane0``, ``u_lane1``)          ``clk_core``                 9,000    64-tap polyphase filter with interpolated coefficients
   Routing and crossfade       ``route_fade`` (``u_route``)                     ``clk_core``                 2,500    Map 32 channels to 32 output slots, crossfade orphaned slots
   Output buffer               ``tx_buffer`` (``u_txbuf``)                      ``clk_core``, ``mclk``       500      Port A arbitration and port B read path of the two-port macro
   Transmit ports, clocking    ``tx_port`` (``u_tx0`` to ``u_tx3``),            ``mclk``                     1,500    Serialize TDM8, forward bit clock, frame sync, MCLK and word clock
                               ``tx_clock`` (``u_txclk``)
   Digital PLL, DCO port       ``dpll`` (``u_dpll``), ``dco_port``              ``clk_core``                 2,500    Reference selection, phase detector, PI filter, holdover, halo registers
                               (``u_dcoport``)
   Register ring               ``ring_port`` (``u_ring``), ``reg_file``         ``ring_clk``, ``clk_core``   4,000    Packet forwarding, register and coefficient access
                               (``u_regs``)
   Resets, clocks, test        ``reset_sync``, ``clock_mux``, ``clock_gate``,   all                          500      Wrappers around kit cells
                               ``sync_2ff``
   Total                                                                                                     30,700
   ==========================  ===============================================  ===========================  =======  =====================================================================

The eleven SRAM macros sit behind two wrappers. The eight history banks
``u_hist0`` to ``u_hist7`` and the two coefficient macros ``u_coef0`` and
``u_coef1`` are ``sram_1p_512x32`` around RM_IHPSG13_1P_512x32_c2_bm_bist.
The output buffer ``u_obuf`` is ``sram_2p_256x32`` around
RM_IHPSG13_2P_256x32_c2_bm_bist. Every wrapper registers the macro output in
a capture register at the pin edge, and that output feeds nothing else.

The lane count is the sizing parameter. Two or three lanes are allowed, and
the count that brings the first synthesis nearest 31,000 cells is kept.
Two lanes gave 42,044 cells and three would give about 48,000, so the chip
has two lanes (section 11). Throughput scales with the count.


2 Conversion Schedule
=====================

At each output frame event the scheduler runs 16 rounds of 72 core cycles.
In round j, lane L converts channel c = 2j + L (with three lanes, 11 rounds
and c = 3j + L). The channels of one round are consecutive, so they always
sit in different history banks. A round has 64 tap cycles, in which each
lane reads one history word and one coefficient word per cycle, and 8 cycles
of pipeline turn-around, in which no lane reads a bank and the history
writer stores the samples that waited.

Table 2 gives the cycle budget of one output frame with two lanes. Frames
are counted in whole core cycles, and the output frame event crosses from
the MCLK domain through a synchronizer that can add one cycle of
uncertainty.

.. table:: Table 2. Frame budget, two lanes

   ================================================  ============================  ==============
   Item                                              Arithmetic                    Core cycles
   ================================================  ============================  ==============
   One round                                         64 taps + 8 turn-around       72
   Rounds in one output frame                        16 x 72                       1,152
   Output frame at 96 kHz                            115 MHz / 96 kHz              1,197.9
   Spare at 96 kHz                                   1,197 − 1,152 − 1             44
   Output frame at the highest MCLK (25 MHz)         256 x 115 MHz / 25 MHz        1,177.6
   Spare at 25 MHz                                   1,177 − 1,152 − 1             24
   ================================================  ============================  ==============

The DCO reaches at most 24.576 MHz x (1 + 1,953 ppm) = 24.624 MHz, so the
25 MHz row bounds every frame that the PLL can produce.

Each lane completes one output sample every 72 cycles, which is 115 MHz / 72
= 1.597 Msample/s. Two lanes give 3.19 Msample/s against the
32 x 96 kHz = 3.07 Msample/s needed, a margin of 4.0%. Three lanes would
give 4.79 Msample/s. The workload run reads the capacity from the converter
load counters as ΔLOAD_SAMPLES / ΔLOAD_CYCLES x 115,000 ksps, and expects
2 / 72 x 115,000 = 3,194 ksps with two lanes busy for every cycle of each
round.

The output side follows the transmit frame index, which crosses to the
core as a 3-bit Gray count. The rounds started by a change of the index
fill a converted store, and in the following frame the routing stage moves
that store into the output ring, two frames ahead of the frame that the
transmit ports read. A converted sample therefore leaves three output
frames after its rounds start. The two-frame distance lets the routing
stage write in any cycle of its frame, while port B of ``u_obuf`` may
already read the next frame before the core sees the index change. The
buffer words and the frame rule are given in the Hearthstone-ASRC
Interface, section 8.2.


3 Clocks, Modes and Resets
==========================

3.1 Clocks
----------

All clocks are mutually asynchronous. Table 3 gives the SDC names used by
the constraints and the locked limits. Setup uncertainty is 3% of the period
and hold uncertainty is 50 ps for every clock.

.. table:: Table 3. Clocks

   =================  ===================================  ==============  ================  =========================================================
   SDC clock          Source                               Period (ns)     Setup unc. (ns)   Reaches
   =================  ===================================  ==============  ================  =========================================================
   ``clk_core``       pad ``clk_core``                     8.70            0.261             all core logic, port A of every SRAM, DCO pin ``clk``
   ``mclk``           DCO pin ``u_dco/mclk``               40.0            1.20              ``tx_clock``, ``tx_port``, port B of ``u_obuf``
   ``tx_bclk0..3``    generated on ports ``tx_bclk[n]``    40.0            1.20              forwarded bit clocks, MCLK divided by 1, 2 or 4
   ``mclk_out``       generated on port ``mclk_out``       40.0            1.20              forwarded MCLK
   ``rx_bclk0..3``    pads ``rx_bclk[n]``                  40.0            1.20              one ``rx_port`` each
   ``ring_clk``       pad ``ring_clk``                     100.0           3.00              ``ring_port``
   ``scan_clk``       pad ``clk_core``, mode ``shift``     40.0            1.20              every register
   =================  ===================================  ==============  ================  =========================================================

Transmit timing is signed off at divide by 1, the fastest setting. MCLK is
nominally 24.576 MHz (40.69 ns) and is constrained at its 25 MHz limit.

3.2 Modes
---------

There are two timing modes, shown in Table 4. In ``shift`` the clock mux at
the root of every domain other than the core (``u_mclk_mux``,
``u_rxclk_mux0`` to ``u_rxclk_mux3``, ``u_ringclk_mux``) selects the
``clk_core`` pad, so all registers shift on ``scan_clk``.

.. table:: Table 4. Timing modes

   ==========  =============  ===========  =====================================================
   Mode        ``test_mode``  ``scan_en``  Clocks
   ==========  =============  ===========  =====================================================
   ``func``    0              0            as in Table 3, except ``scan_clk``
   ``shift``   1              1            ``scan_clk`` only, 25 MHz, on four scan chains
   ==========  =============  ===========  =====================================================

Timing is signed off in both modes at the slow corner (1.08 V, 125 C) for
setup and hold and at the fast corner for hold, with 5% OCV.

3.3 Clock crossings
-------------------

Every crossing uses a two-flop synchronizer (``sync_2ff``, registers
``stage1_q`` and ``stage2_q``), a Gray count or a toggle, and its data path
is bounded by one period of the faster clock. Table 5 lists the crossings.

.. table:: Table 5. Crossings

   ==========================================  ================  ================  ==========================================
   Crossing                                    From              To                Method
   ==========================================  ================  ================  ==========================================
   Receive FIFO, 8 entries of 28 bits          ``rx_bclk<n>``    ``clk_core``      4-bit Gray pointers
   Receive frame event                         ``rx_bclk<n>``    ``clk_core``      toggle, fixed latency of 3 core cycles
   Transmit frame index                        ``mclk``          ``clk_core``      3-bit Gray count
   Output buffer ``u_obuf``                    ``clk_core``      ``mclk``          two-port macro, never one address
   Ring request and answer                     ``ring_clk``      ``clk_core``      request and acknowledge toggles
   Soft reset levels                           ``clk_core``      each domain       ``sync_2ff``
   Receive release epoch                       ``clk_core``      ``rx_bclk<n>``    ``sync_2ff``, toggled once returned
   Receive release epoch, returned             ``rx_bclk<n>``    ``clk_core``      ``sync_2ff``
   Word clock input ``wclk_in``                board             ``clk_core``      ``sync_2ff``, rising edge detected
   ==========================================  ================  ================  ==========================================

The register file answers a ring request in two core cycles. The
acknowledge toggle and the error flag change in the first, and the read
data, which is gathered from every unit, follows in the second. The ring
takes the answer no earlier than two of its own edges after the toggle
changes, so the data has settled by then, even in test mode, where the ring
runs on the core clock.

The DCO period count is not a crossing in timing terms. The DCO registers it
on ``clk_core`` in Gray code, and ``dco_port`` captures it (section 4).

3.4 Resets
----------

Each domain has its own ``reset_sync`` on ``rst_n``, with asynchronous
assertion and release after two edges of the domain's clock. With
``test_mode`` at 1 the synchronizer passes ``rst_n`` straight through, so
``rst_n`` reaches every register directly. Table 6 lists the domains.

.. table:: Table 6. Reset domains

   =========  ===================================  ===================  ===================================
   Domain     Clock inside ``asrc_core``           Synchronizer         Soft reset (register RESET)
   =========  ===================================  ===================  ===================================
   core       ``clk_core``                         ``u_rst_core``       bit 5 converter, bit 6 PLL
   mclk       ``u_mclk_mux.clk``                   ``u_rst_mclk``       bit 4 transmit
   rx n       ``u_rxclk_mux<n>.clk``               ``u_rst_rx<n>``      bit n receive port n
   ring       ``u_ringclk_mux.clk``                ``u_rst_ring``       none
   =========  ===================================  ===================  ===================================

Soft resets are level controls, not asynchronous resets. A soft reset
reaches its domain through ``sync_2ff`` and only stops transfers. The FIFO
pointers, the frame event toggles, the transmit frame index, the ring port
and the register file are reset only by ``rst_n``, on both sides of each
crossing together, so a Gray count or a toggle never jumps. What each reset
does at the pins and registers is specified in the Hearthstone-ASRC
Interface, section 10.


4 Digital PLL and DCO
=====================

4.1 Loop
--------

The PLL locks MCLK to the selected reference. At each event of that
reference it samples the DCO period count, forms the phase error against
256 MCLK periods per frame (times the transmit divider), and runs a
proportional-integral filter with power-of-two gains. The integrator resets
to 2^23, the centre of the DCO's range, and the tuning word is strobed once
when the PLL leaves reset. The strobe is held low while ``test_mode`` is 1,
so scan shift never retunes the DCO.

4.2 DCO view
------------

The project writes the DCO's views from the analog team's figures in
Table 7. Timing against them is an estimate.

.. table:: Table 7. DCO view (estimate)

   =================================  =====================================================================
   Item                               Value
   =================================  =====================================================================
   Cell, instance                     ``asrc_dco``, ``u_dco``
   Size, halo                         320 x 280 um, 30 um on every side
   Signal pins, north edge            ``clk``, ``tune[23:0]``, ``tune_strobe``, ``period_count[15:0]``, ``mclk``
   Supply pins                        ``avdd``, ``avss`` on TopMetal1 and TopMetal2
   Setup of ``tune*`` to ``clk``      5.65 ns, halo route included
   Clock to ``period_count``          5.65 ns, Gray code, halo route included
   MCLK                               24.576 MHz x (1 + (tune − 2^23) x 2^−32), range ±1,953 ppm
   Supply                             AVDD 1.2 V, 8 mA
   =================================  =====================================================================

The range follows from the tuning word, since 2^23 x 2^−32 = 2^−9 =
1,953 ppm.

4.3 Loop latency
----------------

From the register that captures the period count to the register that
launches the tuning word there are at most 6 core cycles (52.2 ns). The two
halo hops and the Gray conversion take three of them, which leaves three for
the phase detector and the filter. Table 8 gives the planned stages. The RTL
may merge stages but never exceed six.

.. table:: Table 8. Period count to tuning word

   =====  ====================  ===============================================================
   Edge   Unit                  Register
   =====  ====================  ===============================================================
   0      ``dco_port``          capture of ``period_count`` at the halo
   1      ``dco_port``          binary count after Gray to binary conversion
   2      ``dpll``              count at the loop filter, one registered hop from the halo
   3      ``dpll``              phase error at the reference event
   4      ``dpll``              proportional term and integrator
   5      ``dpll``              tuning word, the sum of both terms
   6      ``dco_port``          launch of ``tune`` and ``tune_strobe`` at the halo
   =====  ====================  ===============================================================


5 Timing Budgets
================

5.1 SRAM read
-------------

An SRAM read takes 6.4 ns from clock to output at the slow corner (kit
Liberty of RM_IHPSG13_1P_512x32_c2_bm_bist). Table 9 shows what remains of
the 8.70 ns period.

.. table:: Table 9. SRAM read path

   =============================================  ================  ===========
   Item                                           Arithmetic        ns
   =============================================  ================  ===========
   Period                                                           8.70
   Setup uncertainty                              3% of 8.70        −0.261
   Clock to output, 5% derate                     6.4 x 1.05        −6.72
   Left for wire and capture setup                                  1.72
   =============================================  ================  ===========

About 1.7 ns cannot carry a route across the lane channel, so every macro
output is registered at its pin edge and feeds nothing else. The bank
crossbar adds one more register stage for every bank, so the read latency is
the same for all eight. Each bank's tag check is made as the word enters
that stage, against the tag of each lane, so the select that follows only
chooses a word and its match.

5.2 DCO port
------------

The DCO's setup and clock-to-output, with the route across the halo, take
65% of the period each way, 0.65 x 8.70 = 5.65 ns. Table 10 shows the rest.

.. table:: Table 10. DCO port (estimate)

   =============================================  ================  ===========
   Item                                           Arithmetic        ns
   =============================================  ================  ===========
   Period                                                           8.70
   DCO side, each way                             0.65 x 8.70       −5.65
   Setup uncertainty                              3% of 8.70        −0.261
   Left for flop, wire and setup                                    2.79
   =============================================  ================  ===========

With under 3 ns left, the capture and launch registers of ``dco_port`` sit
at the north edge of the halo, and the loop filter is one registered hop
away.

5.3 Receive capture
-------------------

The far end changes receive data and frame sync on the falling edge of the
bit clock with 18 ns of delay, and the chip samples on the next rising edge.
Inputs are driven with a 1.0 ns transition. Table 11 derives the setup
margin at the slow corner. The pad delays are interpolated from the kit's
slow Liberty for ``sg13g2_IOPadIn`` at the smallest load, and the flop setup
and clock tree delay are planning figures, so the result is an estimate.

.. table:: Table 11. Receive window at the slow corner (estimate)

   ==================================================  =========================  ===========
   Item                                                Arithmetic                 ns
   ==================================================  =========================  ===========
   Window from data change to capture edge             40 − 20 − 18               2.00
   Setup uncertainty                                   3% of 40                   −1.20
   Capture flop setup                                                             −0.32
   Left for the data pad                                                          0.48
   Data pad fall delay at 1.0 ns edge, 5% derate       1.073 x 1.05               −1.13
   Clock pad and tree, 5% early derate                 0.60 x 0.95                +0.57
   Margin without designed insertion                                              −0.08
   Designed insertion on the ``rx_bclk`` tree          2.0 x 0.95                 +1.90
   Margin                                                                         1.82
   ==================================================  =========================  ===========

Each ``rx_bclk`` tree therefore gets about 2 ns of designed insertion delay
at its root, and the capture registers sit at the pads. Hold is not at
risk, because the next data change comes 20 ns after the capture edge, which
leaves about 17 ns after the 2.6 ns clock path.

5.4 Transmit launch
-------------------

Transmit data and frame sync change on the falling edge of the forwarded bit
clock and must reach the board 16 ns before its next rising edge. The data
and the forwarded clock leave through the same pad cell into the same
10 pF, so the pad delays largely cancel. The budget left for the skew
between the internal data and clock paths is 20 − 16 − 1.2 = 2.8 ns at
divide by 1.


6 Floorplan
===========

6.1 Core size
-------------

The die is square. The core is sized for 52% utilization, counting standard
cells and macros (the SRAMs and the DCO body) without filler or decap, as
the placement tools count it. The floorplan script takes both areas from
the netlist after scan replacement, so the scan flops are counted at their
own size. Table 12 gives the figures of the placement run (run record First
Full Placement). The netlist that it placed holds 6,765 flip-flops, every
one replaced by a scan flop.

.. table:: Table 12. Core area

   ================================================  ===============================  ==============
   Item                                              Arithmetic                       um2
   ================================================  ===============================  ==============
   Standard cells after scan replacement             measured                         740,738
   History and coefficient macros                    10 x 416.64 x 191.34             797,199
   Output buffer macro                               702.83 x 136.97                  96,267
   DCO                                               320 x 280                        89,600
   Total                                                                              1,723,804
   Core at 52%                                       1,723,804 / 0.52                 3,315,008
   ================================================  ===============================  ==============

The square root is 1,820.7 um, from which section 6.2 derives the die and
the placed core. The DCO halo (380.24 x 340.24 − 320 x 280 = 39,773 um2) is
kept free of cells but is not counted.

6.2 Die and pad ring
--------------------

The pad ring takes 360 um on every side of the core. Table 13 builds it up
from the die edge.

.. table:: Table 13. Die edge to core edge

   ================================================  ===========
   Item                                              um
   ================================================  ===========
   Seal ring offset                                  70
   Bond pad                                          70
   Pad cell (80 x 180 um)                            180
   Gap for the core ring on TopMetal1 and TopMetal2  40
   Total per side                                    360
   ================================================  ===========

The die side is 1,820.7 + 2 x 360 = 2,540.7 um, rounded up to 2,541 um so
that the 1 um pad sites close the ring. The core fills the die inside that
margin, rounded down to whole sites of 0.48 um and whole rows of 3.78 um.
It is 3,793 sites by 482 rows, or 1,820.64 x 1,821.96 um, with its origin at
(360.00, 359.10) on the die. The utilization is then 1,723,804 /
(1,820.64 x 1,821.96) = 52.0%. Placement repair adds buffers and resizes
cells to 818,205 um2, which brings it to 54.3% (placement run).

Each corner cell ends 70 + 70 + 180 = 320 um from the die edge, which leaves
2,541 − 2 x 320 = 1,901 um per side for at most 16 pads of 80 um (1,280 um)
and 621 um of filler.

The pads that face the DCO halo must be supplies, so that no signal route
enters the halo. The halo covers die x from 360.00 to 740.24 um and y from
359.10 to 699.34 um. The leading supply pads of the south and west sides
are spread over the stretch from the corner to 10 um beyond the halo, and
the other pads of those sides over the rest. On the south side ``AVSS``,
``AVDD`` and ``IOVSS`` stand between x = 352 and 719 um, and ``mclk_out``
starts at x = 772 um. On the west side ``IOVSS``, ``IOVDD``, ``VSS`` and
``VDD`` stand between y = 329 and 701 um, and ``rx_bclk[0]`` starts at
y = 732 um.

6.3 Macro placement
-------------------

Every SRAM pin is on Metal2 along one long edge, and the macros block
Metal1 to Metal4. Only Metal5, which runs east to west, crosses a macro.
Macros therefore use only R0 (pins south) or MX (pins north), and stand at
least 30 um apart in a row. Table 14 gives the macro positions of the
placement run, with the origin at the south-west corner of the core.

.. table:: Table 14. Macro placement

   ===============  ===============  ===========  ======================  ======================
   Instance         Row or region    Orientation  Lower left (um)         Upper right (um)
   ===============  ===============  ===========  ======================  ======================
   ``u_dco``        DCO              R0           (30.24, 30.24)          (350.24, 310.24)
   ``u_hist0``      A                MX           (410.40, 0.00)          (827.04, 191.34)
   ``u_hist1``      A                MX           (857.28, 0.00)          (1,273.92, 191.34)
   ``u_hist2``      A                MX           (1,304.16, 0.00)        (1,720.80, 191.34)
   ``u_coef0``      B                R0           (90.24, 563.22)         (506.88, 754.56)
   ``u_hist3``      B                R0           (537.12, 563.22)        (953.76, 754.56)
   ``u_hist4``      B                R0           (984.00, 563.22)        (1,400.64, 754.56)
   ``u_hist5``      C                MX           (90.24, 756.00)         (506.88, 947.34)
   ``u_hist6``      C                MX           (537.12, 756.00)        (953.76, 947.34)
   ``u_hist7``      C                MX           (984.00, 756.00)        (1,400.64, 947.34)
   ``u_coef1``      upper region     R0           (1,404.00, 1,149.12)    (1,820.64, 1,340.46)
   ``u_obuf``       upper region     R0           (1,117.44, 1,682.10)    (1,820.27, 1,819.07)
   ===============  ===============  ===========  ======================  ======================

The DCO halo extends to (380.24, 340.24). Row A faces the lane channel, which
runs from y = 191.34 to 563.22 and holds the DCO port and PLL above the
halo, lane 0, the crossbar and writer, and lane 1. Rows B and C stand back
to back above the channel, starting 90.24 um from the west edge, which
leaves a strip for receive logic. East of them an open corridor, 420 um
wide, runs from the lane channel up to ``u_coef1``. The upper region above
row C holds ``u_coef1`` at the east edge and ``u_obuf`` in the north-east
corner, both with pins south, and the routing and crossfade stage, the
estimator and the register file. Receive logic sits along the west edge,
transmit logic along the east edge, and the ring port under the north pads.

Six macros face the lane channel directly. Banks 5 to 7 reach it through
the gaps of rows B and C, with their output registers north of them and
one more register stage. Every history bank keeps its row, so the crossbar
latency is the same for all eight.

``u_coef1`` was first planned at the east end of row B. About 570 nets
cross rows B and C between the lane channel and the upper region, and at
about 2.5 vertical tracks per um they need some 250 um of channel beside
and between the macros. Four macros in row B left only about 150 um, and in
the placement trial global routing overflowed 3,928 times. With ``u_coef1``
in the upper region the overflow was 0 (run record First Full Placement).
The floorplan script therefore keeps four macros in row B only on a core at
least 4 x 416.64 + 250 = 1,916.56 um wide, and otherwise places ``u_coef1``
as in Table 14.

Lane 1 now reaches its coefficient macro through the corridor, a longer
route than that of lane 0. The read path of the macro is unchanged, because
the capture register of the wrapper sits at the pin edge of ``u_coef1``.
Lane 1 registers the captured word again in ``coef_q`` and ``slope_q`` one
cycle later, at stage 4 of ``mac_lane``, as lane 0 does, so the long route
has a whole cycle and both lanes keep the same latency. The address, enable
and write data go to the macro pins from the port registers of the lane
(stage 1).

Table 15 checks each row against the core width of 1,820.64 um.

.. table:: Table 15. Row widths against a 1,820.64 um core

   ==================================  ===========================================  ===========  ============
   Row                                 Arithmetic                                   Width (um)   Spare (um)
   ==================================  ===========================================  ===========  ============
   A (three macros after the halo)     410.40 + 3 x 416.64 + 2 x 30.24              1,720.80     99.84
   B with four macros                  4 x 416.64                                   1,666.56     154.08
   B with three macros                 90.24 + 3 x 416.64 + 2 x 30.24               1,400.64     420.00
   C with three macros                 90.24 + 3 x 416.64 + 2 x 30.24               1,400.64     420.00
   ==================================  ===========================================  ===========  ============

The 154.08 um left by four macros in row B would have to hold the west
strip, the three gaps and the east edge together, against the 250 um that
the crossing nets need.

6.4 Lane count
--------------

The first synthesis kept two lanes (section 11), so no third coefficient
macro is built. A third lane would need the core and die sized again with
Table 12, and its macro would go to the upper region, because the east end
of row C is now the corridor of lane 1.


7 Power
=======

7.1 Grid
--------

The core ring is on TopMetal1 and TopMetal2 and is fed by the four ``VDD``
and four ``VSS`` pads, ``VDD`` on TopMetal2 and ``VSS`` on TopMetal1.
Table 16 gives the grid as built in the placement run.

.. table:: Table 16. Power grid

   ==============  ==============  ==============  ==================  ======================================================
   Item            Layer           Direction       Width, pitch (um)   Notes
   ==============  ==============  ==============  ==================  ======================================================
   Core ring       TopMetal1,      around the      10, spacing 5       7.05 um outside the core, ``VSS`` inner
                   TopMetal2       core
   Straps          TopMetal1       north to south  10 at 100
   Straps          TopMetal2       east to west    10 at 100
   SRAM straps     Metal5          east to west    2 at 40             over every SRAM, down to its Metal4 supply pins
   Rails           Metal1          east to west                        standard cell rails
   AVDD ring       TopMetal1,      around the      6, spacing 5        10 um from the DCO inside its 30 um halo,
                   TopMetal2       DCO                                 ``AVDD`` inner
   ==============  ==============  ==============  ==================  ======================================================

Signals route on Metal1 to Metal5. No strap, and no signal other than the
routes to the DCO pins, passes over the DCO or its halo. The feeds of the
AVDD ring from the ``AVDD`` and ``AVSS`` pads cross the south side of the
core ring on TopMetal1, under the ring's TopMetal2 segment. ``AVDD`` and
``AVSS`` use ``sg13g2_IOPadAnalog``, whose ``pad`` net stays apart from the
pad ring's core rails, and LVS must show AVDD isolated from ``VDD``.

7.2 IR drop
-----------

The chip is signed off as one level, so the whole IR limit belongs to it.
Both drops are counted from the core-side pins of the pad cells, where the
grid is fed. The core is estimated at about 60 mW at 115 MHz at the
typical corner, which is 50 mA in each of ``VDD`` and ``VSS``, and the
straps are sized for twice that power. Table 17 gives the budgets and the
drops found on a scratch placement, with the core at twice the estimated
power and the DCO at 8 mA. These drops remain estimates until the sign-off
IR run.

.. table:: Table 17. IR budget

   ==============================  =====================================  =====================================  =====================
   Net                             Arithmetic                             Limit                                  Estimate
   ==============================  =====================================  =====================================  =====================
   ``VDD`` and ``VSS``, each       3% of 1.2 V                            36 mV                                  13.4 mV on ``VDD``
   ``AVDD``                        2% of 1.2 V at 8 mA                    24 mV, so at most 3.0 ohm to the DCO   7.5 mV
   ``AVDD`` pad cell, reported     3.1 ohm x 8 mA                         24.8 mV, not part of the 24 mV
   ==============================  =====================================  =====================================  =====================

The analog pad's own metal, from the bond pad to its core-side pin, is
about 3.1 ohm on nine Metal2 fingers, which carry 8 mA against an 11 mA
electromigration limit. This figure goes to the analog team with the DCO
views, because it alone exceeds 2% of AVDD. Sign-off measures the core rail
drop at the workload's power. The AVDD drop is computed by the project's
own script from the sign-off IR results.


8 Clock Trees
=============

``clk_core`` enters on the south side and drives one tree, with the SRAM
clock pins balanced for the read path of section 5.1. The same net feeds
the DCO pin ``clk``. ``mclk`` leaves the north edge of the DCO and is routed
around the halo to the transmit logic on the east side. The receive clocks
have small trees at the west edge, each with its designed insertion delay
of section 5.3. ``ring_clk`` has its own tree under the north pads. Each
domain's ``clock_mux`` sits at the root of its tree.


9 Test
======

Four scan chains of balanced length run from ``scan_in[i]`` to
``scan_out[i]``, ordered by placement, and shift at 25 MHz. In test mode
every clock is taken from the ``clk_core`` pad and every reset from the
``rst_n`` pad. The SRAM test inputs are tied inactive, with ``A_DLY`` and
``B_DLY`` tied to 1. Memory test is outside the scope of this chip, and no
memory test logic is built.


10 Sign-off
===========

There is one sign-off level, ``hearthstone``. Its limits are the locked
``signoff/hearthstone.limits.toml``, and its modes are ``func`` and
``shift``. The workload run prints ``FIGURE capacity_ksps`` from the
converter load counters, against a goal of 3,072 ksps. The floorplan joins
the limits at RTL freeze as a goal on ``die_area_um2``.


11 Measured Figures
===================

The plan was first sized from estimates, and measured figures have since
replaced them. Table 18 sets the two side by side and names the run record
of each figure, First Synthesis and Lane Count or First Full Placement.
The floorplan rows come from the netlist that the placement run read,
whose RTL had grown from 6,718 to 6,765 flip-flops since the first
synthesis.

.. table:: Table 18. Estimates and measured figures

   ================================================  ====================  ==========================================  ======================
   Figure                                            Plan estimate         Measured                                    Run
   ================================================  ====================  ==========================================  ======================
   Lane count                                        2                     2 (three lanes about 48,000 cells)          first synthesis
   Standard cells without buffers and ties           31,000                42,044                                      first synthesis
   Cells of one lane synthesized alone               4,500                 5,904                                       first synthesis
   Flip-flops                                                              6,718                                       first synthesis
   Average cell area (um2)                           18                    15.2                                        first synthesis
   Standard cell area (um2)                          558,000               639,738                                     first synthesis
   Standard cell area after scan replacement (um2)                         740,738 (6,765 scan flops)                  placement
   Macro area (um2)                                  983,066               983,066                                     placement
   Core side at 52% (um)                             1,723.68              1,820.7, placed 1,820.64 x 1,821.96         placement
   Die side (um)                                     2,423.68              2,541                                       placement
   Utilization                                       51.9%                 52.0%, 54.3% after placement repair         placement
   Macro moved out of row B                          ``u_hist4``           ``u_coef1``                                 placement trial
   Standard cells at RTL freeze                      31,000                42,157                                      first full pass
   Utilization of the final layout                   52%                   58.4% (tree, repair, hold, antenna cells)   first full pass
   Utilization of the final layout                   52%                   58.3%                                       second full pass
   ================================================  ====================  ==========================================  ======================

The RTL was frozen at commit 0dadeb6. It changed at commit 6020ea5 for
timing closure (design review rows A2 and A3), at commit 31f2144 for
four faults at the chip's pins (rows A4 to A7), at commit da5ee55 for
two soft reset cases at the pins (rows A8 and A9) and at commit bc2a4e7
for the receive soft reset window (row A10). The first full pass kept the
core that the floorplan sizes from its netlist: 1,821.6 um on a 2,542 um
die. Counted as this section counts it, utilization is 52.0% at the
floorplan and 58.4% on the final layout, since the clock trees, timing
repair, hold buffers and antenna diodes add 6.4 points. The die area of
this pass joins the sign-off settings as a goal. The second full pass
(run record Second Full Pass) placed the same netlist in the same core and
reached 58.3% on its final layout.

The unit cell counts of Table 1, the DCO timing of Tables 7 and 10 and the
receive window of Table 11 are still estimates.
