==================================
Hearthstone-ASRC Integration Notes
==================================

1 Design
========

Hearthstone-ASRC is a 32-channel asynchronous sample-rate converter and
audio clock bridge, built in IHP SG13G2 as a standalone chip in a 64-lead
QFN. Four TDM8 receive ports, each on its own bit clock, are converted to
one output rate and leave on four TDM8 transmit ports clocked from MCLK.
MCLK comes from the on-chip DCO, which a digital PLL locks to the word
clock input or to one of the receive ports. A daisy-chained register ring
with its own clock carries configuration, status and the filter
coefficients. The core runs at 115 MHz.

What is seen at the ports and registers is specified in the
Hearthstone-ASRC Interface, and the design in the Hearthstone-ASRC
Specification. Both are cited below by their short titles, the Interface
and the Specification. Measured figures come from the release 1.2 run
(run record Release 1.2), on a die of 2,542 x 2,542 um, unless another
run is named.

Release 1.2 is a new layout of the same RTL, with the standard cells
brought from 909,013 to 837,429 um2, so that the project's own layout
check passes (54.9% of the core against the plan's 52% +/- 3). Setup is
met at the slow corner by +0.0684 ns, and at the typical and fast corners
by +1.04 ns and +0.74 ns. Hold is met in both modes at every corner, by
+0.0097 ns at worst (``func``, slow corner, on MCLK registers of the
transmit clock unit), against +0.049 ns in release 1.1.


2 Package and Pads
==================

2.1 Package
-----------

The 63 pads are cells of the kit's I/O library, each 80 x 180 um with a
70 um bond pad on its outer side (Specification, section 6.2). The west,
east and north sides hold 16 pads each. The south side holds 15, because
the DCO takes the south-west corner of the core. There are 45 signal pads
(23 inputs and 22 outputs) and 18 supply and analog pads (Interface,
section 2).

The assignment of pads to the 64 leads, the lead that is left without a
pad and the use of an exposed paddle are not yet defined, so no lead
numbers are given here. Each pad's cell and the positions of its cell and
bond pad are listed in the Hearthstone-ASRC Pad List, section 1, which is
generated from the final layout.

2.2 Pad order
-------------

Table 1 gives the pads of each side in placement order. The west and east
sides are listed from south to north, and the south and north sides from
west to east, as in the Interface, section 2, which also gives the cell
and function of every pad.

.. list-table:: Table 1. Pad order by side
   :header-rows: 1
   :widths: 10 8 82

   * - Side
     - Pads
     - Order
   * - West
     - 16
     - ``IOVSS``, ``IOVDD``, ``VSS``, ``VDD``, then ``rx_bclk[n]``,
       ``rx_fsync[n]``, ``rx_data[n]`` for n = 0, 1, 2, 3
   * - South
     - 15
     - ``AVSS``, ``AVDD``, ``IOVSS``, ``mclk_out``, ``wclk_out``,
       ``wclk_in``, ``VSS``, ``VDD``, ``clk_core``, ``rst_n``,
       ``test_mode``, ``IOVDD``, ``status_lock``, ``status_holdover``,
       ``status_alarm``
   * - East
     - 16
     - ``tx_bclk[n]``, ``tx_fsync[n]``, ``tx_data[n]`` for n = 0, 1, then
       ``IOVSS``, ``VSS``, ``VDD``, ``IOVDD``, then ``tx_bclk[n]``,
       ``tx_fsync[n]``, ``tx_data[n]`` for n = 2, 3
   * - North
     - 16
     - ``ring_clk``, ``ring_din``, ``ring_dout``, ``scan_en``, ``IOVSS``,
       ``IOVDD``, ``scan_in[0]`` to ``scan_in[3]``, ``VSS``, ``VDD``,
       ``scan_out[0]`` to ``scan_out[3]``

The pads that face the DCO and its halo are supplies, so that no signal
route enters the halo. They are ``AVSS``, ``AVDD`` and ``IOVSS`` at the
west end of the south side and ``IOVSS``, ``IOVDD``, ``VSS`` and ``VDD``
at the south end of the west side (Specification, section 6.2).

2.3 Drive and load
------------------

The transmit outputs and ``mclk_out`` use ``sg13g2_IOPadOut30mA``, and
every other output uses ``sg13g2_IOPadOut16mA``. All outputs are timed
into a 10 pF board load and all inputs with a 1.0 ns transition
(Interface, section 3). The 10 pF load lies beyond the maximum load that
the kit's pad Liberty states for the pad pin, but inside its delay tables,
which reach 15 pF for the 16 mA cell and 30 pF for the 30 mA cell. A board
load beyond those tables is not characterized.


3 Supplies
==========

Every side has one core pair and one I/O pair, and the south side also has
the DCO's own pair, fed through ``sg13g2_IOPadAnalog`` cells. Table 2 gives
each supply with its current and worst static drop in the second full
pass. The core figures come from that pass's whole sign-off run, at the
typical corner (1.2 V, 25 C) with the activity of the bench's workload
run (test=workload). The AVDD and AVSS drops come from the project's own
check (``make ir-em-check``) on the same run's results, which draws the
DCO's 8 mA at each of its supply pin contacts in turn and reports the
worst.

.. list-table:: Table 2. Supplies, release 1.2 run
   :header-rows: 1
   :widths: 14 14 10 20 26 16

   * - Supply
     - Pads
     - Nominal
     - Current
     - Worst static drop
     - Limit
   * - ``VDD``, ``VSS``
     - four each, one per side
     - 1.2 V
     - not reported by rail
     - 3.26 mV (0.27%) on ``VDD``, 3.71 mV (0.31%) on ``VSS``
     - 36 mV (3%) per rail
   * - ``IOVDD``, ``IOVSS``
     - four each, one per side
     - 3.3 V
     - not measured
     - not analysed
     - none specified
   * - ``AVDD``, ``AVSS``
     - one each, south side
     - 1.2 V
     - 8 mA
     - 7.48 mV on ``AVDD``, 8.26 mV on ``AVSS``
     - 24 mV (2%) per rail

The chip draws 84.81 mW at the workload, of which 36.6 mW is in the pad
cells, 11.9 mW in the clock trees and 10.0 mW in the macros, the DCO's
stated 9.6 mW among them (release 1.2 run, sign-off; release 1.1 drew
92.72 mW with 19.4 mW in the clock trees). The
sign-off analysis of the core rails leaves out the pad cells' own current
and does not analyse ``IOVDD`` and ``IOVSS``, so the I/O supply current
and drop are not measured. The activity comes from a simulation without
cell delays, so glitch power is left out, and no power figure exists for
the slow or fast corner. The I/O nominal of 3.3 V is that of the kit's
pad Liberty at the typical corner, which sign-off reads with 3.0 V at the
slow corner and 3.6 V at the fast one.

Core rail drops are counted from the core-side pins of the supply pads
(Specification, section 7.2). The 8 mA of AVDD is the analog team's figure
(Specification, section 4.2). Sign-off's own analysis, which places the
DCO's current at the centre of the block, gives 4.74 mV on ``AVDD`` and
5.49 mV on ``AVSS`` (release 1.2 run, sign-off, as on the fourth pass).
The AVDD ring and its feeds are the same in every pass, and the project's
check gave the same 7.48 mV and 8.26 mV on the second and fourth passes
and the release 1.2 run. Neither analysis covers
the analog pads' own metal, about 3.1 ohm from bond pad to core-side pin,
which adds about 25 mV on each of ``AVDD`` and ``AVSS`` at 8 mA
(Hearthstone-ASRC Design Review, Table 1, row R9), nor the bond wires,
leads and board.

``AVDD`` and ``AVSS`` reach only the DCO, through a ring of their own.
LVS of the release 1.2 run reports "0 shorts", "0 port faults" and
"compared 181971 instances, 50864 nets and 51 ports"; the 51 ports are by
count the 45 signal bits and the six supply nets, so ``AVDD`` and
``AVSS`` are nets of their own and not joined to ``VDD`` or ``VSS``. The
DCO is a black box in LVS, so its inside is not checked. No order or ramp rate of the supplies is specified, and none has
been simulated.


4 Clocks
========

4.1 Sources and ranges
----------------------

All clocks are mutually asynchronous, so the board needs no phase
relation between any two of them. Table 3 gives each clock's source and
range, from the Specification, sections 1, 3.1 and 4.2, and the
Interface, sections 3, 4.3 and 9. Pads are numbered along each side in
the order of Table 1.

.. list-table:: Table 3. Clocks
   :header-rows: 1
   :widths: 16 14 26 44

   * - Clock
     - Pads
     - Source
     - Frequency
   * - ``clk_core``
     - south 9
     - board
     - 115 MHz (8.70 ns). In test mode it is also the scan clock, up to
       25 MHz.
   * - MCLK
     - none
     - DCO
     - 24.576 MHz at the centre tuning word, 24.528 to 24.624 MHz over the
       tuning range (±1,953 ppm), timed at 25 MHz
   * - ``mclk_out``
     - south 4
     - MCLK, forwarded
     - as MCLK
   * - ``tx_bclk[n]``
     - east 1, 4, 11, 14
     - MCLK divided by 1, 2 or 4 (CONTROL[2:1])
     - up to 25 MHz, timed at divide by 1. With MCLK at 24.576 MHz the
       output frame rate is 96, 48 or 24 kHz.
   * - ``wclk_out``
     - south 5
     - transmit frame counter
     - output frame rate, 50% duty cycle
   * - ``rx_bclk[n]``
     - west 5, 8, 11, 14
     - far end of receive port n
     - up to 25 MHz. The frame rate must lie within ±1,000 ppm of the
       output frame rate for the port to be converted.
   * - ``ring_clk``
     - north 1
     - ring master
     - up to 10 MHz
   * - ``wclk_in``
     - south 6
     - board word clock
     - the reference frame rate, asynchronous, sampled on ``clk_core``,
       with its rising edge as the event

A reference (a receive port or ``wclk_in``) is valid for the PLL while its
frame period lies within PLL_TOLERANCE of PLL_NOMINAL. PLL_NOMINAL resets
to the 96 kHz frame period counted in 1/256 core cycles, and PLL_TOLERANCE
to 1,900 ppm of it (Interface, sections 6.2 and 9), so another frame rate
needs PLL_NOMINAL, PLL_TOLERANCE, EST_TIMEOUT and EST_TOLERANCE written for
its frame period (at 48 kHz 613,333, 1,166, 3,594 and 644). Because the
periods are counted in ``clk_core`` cycles, an error in the ``clk_core``
frequency moves every reference by the same amount within that window. The
Specification sets no frequency tolerance or jitter for ``clk_core``, other
than the 0.261 ns (3% of the period) of setup uncertainty that the
constraints allow.

The loop reacts to a reference event within a fixed number of core
cycles: from the register that captures the DCO's period count to the
register that launches the tuning word there are 5 (at most 6 by the
Specification, section 4.3), measured at the DCO's pins by the bench's
``test=pll_lock`` and ``test=pll_switch`` (``make loop-latency``, run record
Release 1.0).

4.2 Board timing
----------------

Table 4 gives the budgets at the pads (Interface, section 3) and the worst
setup slack that the release 1.2 run's whole sign-off found for
each group of ports over the slow, typical and fast corners, with a 10 pF
load and 1.0 ns input transitions (timing tables of that run, worst per
group). Hold is met on every port.

.. list-table:: Table 4. Board timing, release 1.2 run
   :header-rows: 1
   :widths: 24 46 16 14

   * - Ports
     - Budget at the pads
     - Worst slack
     - Corner
   * - ``rx_data[n]``, ``rx_fsync[n]``
     - change 0 to 18 ns after the falling edge of ``rx_bclk[n]``, sampled
       on the next rising edge
     - +0.74 ns
     - fast
   * - ``tx_data[n]``, ``tx_fsync[n]``
     - launched on the falling edge of ``tx_bclk[n]``, valid 16 ns before
       its next rising edge at the pad
     - +1.68 ns
     - slow
   * - ``ring_din``
     - 50 ns after the rising edge of ``ring_clk``
     - +44.48 ns
     - slow
   * - ``ring_dout``
     - output delay 50 ns to the rising edge of ``ring_clk``
     - +40.55 ns
     - slow
   * - ``scan_out[i]``, shift mode
     - output delay 16 ns of the 40 ns shift period
     - +14.58 ns
     - slow

``rst_n`` and ``wclk_in`` are asynchronous and synchronized in the core.
The status outputs and ``wclk_out`` change from registers and carry no
timing relation to any board clock (Interface, section 3).


5 Power-up and Reset
====================

5.1 Reset domains
-----------------

``rst_n`` is active low and resets the whole chip. It asserts every domain
at once without a clock and is released in each domain by that domain's
own two-flop synchronizer, two edges of its own clock later
(Specification, section 3.4). The order in which the domains leave reset
is free (Interface, section 10). Table 5 lists the domains, from the
Specification, Table 6.

.. list-table:: Table 5. Reset domains
   :header-rows: 1
   :widths: 14 32 20 34

   * - Domain
     - Clock
     - Synchronizer
     - Soft reset (register RESET)
   * - core
     - ``clk_core``
     - ``u_rst_core``
     - bit 5 converter, bit 6 PLL
   * - mclk
     - MCLK, through ``u_mclk_mux``
     - ``u_rst_mclk``
     - bit 4 transmit
   * - rx n
     - ``rx_bclk[n]``, through ``u_rxclk_mux<n>``
     - ``u_rst_rx<n>``
     - bit n, receive port n
   * - ring
     - ``ring_clk``, through ``u_ringclk_mux``
     - ``u_rst_ring``
     - none

Holding ``rst_n`` low while the supplies ramp and the clocks start keeps
every domain in reset. No minimum low time is specified. Note that a
domain whose clock is stopped stays in reset after ``rst_n`` rises, until
its clock has given two edges. A receive port without a bit clock, or the
ring port without ``ring_clk``, therefore remains in reset, with
``ring_dout`` low.

5.2 After reset
---------------

After the release every register holds its reset value, the run bit is
clear and the converter writes silence. Transmit frames 0 to 3 carry zero
samples while the bit clocks and frame syncs run. The PLL strobes the
tuning word 2^23, the centre of the DCO's range, once, and
``status_alarm`` stays high until a reference is valid for the PLL. The
history banks are cleared for 512 core cycles. These rules are given in
full in the Interface, sections 7.2, 8.2 and 10.

The coefficient macros have no reset value. A board controller therefore
brings the chip up in this order:

1. Release ``rst_n`` with ``clk_core`` running.
2. Send at least 55 idle bits (0) round the ring on ``ring_clk``
   (section 6).
3. Write all 512 COEF words while run is clear.
4. Write the PLL, estimator and SLOT registers that differ from their
   reset values, and the transmit divider in CONTROL[2:1].
5. Set run, CONTROL[0].

Steps 3 and 4 may be taken in either order. A receive port becomes valid
for conversion after at least 66 of its frame events (Interface, section
7.2), and ``status_lock`` is set after PLL_LOCK[15:8] events within the
lock threshold, 32 with the reset values (Interface, section 9).

5.3 Soft resets and run
-----------------------

Register RESET holds a soft reset for each receive port, for the transmit
domain, for the converter and for the PLL. A soft reset is a level that
only stops transfers, and it takes effect once it has passed its domain's
two-flop synchronizer. The register file, the ring port, the FIFO
pointers, the frame event toggles and the transmit frame index are reset
only by ``rst_n``. A write to a register of a domain in soft reset is
refused with err 1 and ERROR[0], and CONTROL is refused while either the
converter or the transmit domain is in soft reset. What each soft reset
does while asserted and after release is given in the Interface, section
10, Table 14.

With run (CONTROL[0]) clear the converter is idle, writes silence and
accepts coefficient writes. With run set a coefficient write is refused
with err 1 and ERROR[1]. The lanes are idle within 72 core cycles after
run is cleared. A converter soft reset or a clear run bit makes every
output slot write 0 and return to its NORMAL state with a fade count of 0
(Interface, section 8.1).


6 Register Ring
===============

The ring carries one bit per rising edge of ``ring_clk``, from
``ring_din`` to ``ring_dout`` of each chip in turn and back to the master.
Table 6 gives the rules that the master must keep. The packet fields, the
hop count, the access outcomes and the register map are specified in the
Interface, sections 5 and 6, and are not repeated here.

.. list-table:: Table 6. Ring master rules
   :header-rows: 1
   :widths: 40 36 24

   * - Rule
     - Value
     - Interface
   * - Packet length, fields sent least significant bit first
     - 55 bits
     - section 5.1, Table 7
   * - Idle bits (0) between two packets
     - at least 2
     - section 5.4
   * - Idle bits after any chip on the ring may have been reset
     - at least 55 consecutive
     - section 5.4
   * - Hop, from sample to sample
     - exactly 64 cycles, 6.4 us at 10 MHz
     - section 5.2
   * - Round trip through N chips
     - 64 x N cycles
     - section 5.2
   * - Chips on one ring
     - at most 64
     - section 5.2
   * - Core access at the target
     - within the 8 cycles before forwarding, or err 1 and ERROR[3]
     - section 5.3

A packet that arrives within the 55 idle bits after a chip's reset is
ignored and not forwarded. Every reply from a target carries ack 1, with
err 1 on a refused or invalid access, and a packet that no chip takes
returns with ack 0 and its hop count reduced by N. The outcome of each
kind of access is given in the Interface, section 5.3, Table 8, and the
outcome wherever two requests meet in section 11, Table 15. Note that
every chip forwards on a fixed count of ``ring_clk`` edges, so the master
must keep ``ring_clk`` running until the last packet has come back.


7 Test Mode and Scan
====================

7.1 Test mode
-------------

With ``test_mode`` at 1 the clock mux at the root of every domain selects
the ``clk_core`` pad, every reset synchronizer passes ``rst_n`` straight
through, and the PLL's request for a tuning strobe is masked.
``scan_en`` at 1 makes every scan flop take the one before it in its
chain (Specification, sections 3.2, 3.4 and 4.1). Both pins are static in
each mode and are held at 0 in functional use. Table 7 gives the pins
during scan shift, from the Interface, section 3, and the shift
constraints.

The register that launches the strobe to the DCO is kept out of the scan
chains, so the DCO's ``tune_strobe`` stays low during shift while the
tuning word pins follow the chain data (Specification, section 4.1, and
the Interface, section 10). It is the only register that is not a scan
flop. MCLK is unused in test mode, and the PLL strobes 2^23 again when it
leaves the next reset, so the DCO is back at its centre after test.

.. list-table:: Table 7. Pins during scan shift
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Value
     - Note
   * - ``test_mode``
     - 1
     - every domain on the ``clk_core`` pad
   * - ``scan_en``
     - 1
     - scan path selected
   * - ``clk_core``
     - scan clock, up to 25 MHz
     - 40 ns period
   * - ``rst_n``
     - 1
     - held released for the whole shift sequence, since it reaches every
       register directly in test mode
   * - ``scan_in[i]``
     - chain input
     - input delay up to 16 ns after the rising edge of ``clk_core``
   * - ``scan_out[i]``
     - chain output
     - output delay 16 ns before the next rising edge

7.2 Scan chains
---------------

Four chains run from ``scan_in[i]`` to ``scan_out[i]``, ordered by
placement, and hold 6,908 of the chip's 6,909 flip-flops (the DCO strobe
register is kept out). Table 8 gives their lengths from the scan chain
report of the release 1.2 run, and the number of shift cycles from the
scan shift simulation of its final netlist.

.. list-table:: Table 8. Scan chains, release 1.2 run
   :header-rows: 1
   :widths: 10 14 18 16 22 20

   * - Chain
     - Flops
     - Falling-edge flops
     - Lockup latches
     - Functional clock domains
     - Shift cycles
   * - 0
     - 1,727
     - 0
     - 0
     - 1
     - 1,727
   * - 1
     - 1,727
     - 0
     - 0
     - 1
     - 1,727
   * - 2
     - 1,727
     - 0
     - 0
     - 1
     - 1,727
   * - 3
     - 1,727
     - 115
     - 7
     - 8
     - 1,726

Chain 3 passes the registers of the transmit ports and their clocking,
which run on the falling edge. A bit crosses that group half a cycle
early, so the chain needs one shift cycle fewer than it has flops, and a
full load of all four chains takes 1,727 cycles. The scan shift
simulation of the release 1.2 run compared 1,855 bits through each chain
with no mismatch. Shift mode meets timing at every corner in that run's
sign-off, with +12.92 ns of setup slack at the slow corner and +0.0136 ns
of hold slack at the slow corner (+0.0354 ns at the fast one).

7.3 Outside scope
-----------------

Memory test is outside the scope of this chip. The SRAM test inputs are
tied inactive, with ``A_DLY`` and ``B_DLY`` tied to 1, and no memory test
logic is built (Specification, section 9). The project generates no test
patterns, so fault coverage is not measured. No timing mode covers
capture with ``test_mode`` at 1 and ``scan_en`` at 0, in which the chip
works as in functional use on the one clock (Interface, section 10), so
the capture clock rate is not signed off.


8 Figures Resting on Estimates
==============================

Table 9 lists what the timing, power and checks of the chip take from
estimates or from views without corners, with the source of each.

.. list-table:: Table 9. Estimates
   :header-rows: 1
   :widths: 22 50 28

   * - Item
     - Estimate
     - Source
   * - DCO port timing
     - Setup of ``tune`` and ``tune_strobe`` to ``clk`` 5.65 ns, and
       ``clk`` to ``period_count`` 5.65 ns, each including the route
       across the 30 um halo: 65% of the 8.70 ns period each way. The DCO's
       slow, typical and fast views carry the same figures, so the
       constraints time the DCO as a typical-only view, with its delays
       derated by 0.90 early and 1.10 late. Sign-off marks every path
       through the DCO as an estimate. The slack of the DCO port paths is
       not reported separately in the records of the second full pass.
     - Specification, sections 4.2 and 5.2, and the second full pass's
       sign-off
   * - Other DCO view figures
     - Hold, pin capacitance, load limits and transitions are the
       project's own values, listed in the Hearthstone-ASRC DCO Hand-off,
       section 4.
     - Hearthstone-ASRC DCO Hand-off
   * - Analog pad timing
     - The kit's Liberty gives ``sg13g2_IOPadAnalog`` fixed arcs (1,000 ns
       delay, 200 ns transition) at every corner, and the constraints
       derate them as for the DCO. Both analog pads carry only the DCO's
       supply, so no timed path passes through them. The gate-level
       simulations use a model of this pad that passes nothing.
     - the kit's pad Liberty and the analog pad's simulation view
   * - Analog pad resistance
     - About 3.1 ohm from bond pad to core-side pin, not extracted, since
       DRC and LVS take the kit's pad cells as black boxes.
     - Specification, section 7.2, and Hearthstone-ASRC Design Review,
       Table 1, row R9
   * - DCO power
     - 9.6 mW (8 mA at 1.2 V), set in the sign-off configuration because
       the DCO's Liberty carries no power. Every power and AVDD drop
       figure that includes the DCO rests on it.
     - Specification, section 4.2, and the second full pass's sign-off
   * - Bond pad views
     - Written by the project, metal only, with no arcs and the same
       content at every corner.
     - the bond pad's Liberty views
   * - SRAM fast corner
     - The kit ships the fast SRAM views at −55 C, and sign-off reads them
       in its −40 C corner.
     - the second full pass's sign-off timing
   * - DCO layout
     - The chip's GDS holds the DCO as an empty cell, so DRC, density and
       LVS of the second full pass did not check inside it.
     - the second full pass's sign-off and the Hearthstone-ASRC DCO
       Hand-off, section 2

The SRAMs have the kit's views at all three corners, so no figure of this
chip rests on a typical-only SRAM model. The unit cell counts and the
receive window of the Specification, section 5.3, are planning estimates.
The measured receive slack of Table 4 replaces that window's margin.
