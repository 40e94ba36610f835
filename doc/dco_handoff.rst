=============================
Hearthstone-ASRC DCO Hand-off
=============================

1 Design
========

The DCO (cell ``asrc_dco``, instance ``u_dco``) is the analog team's
digitally controlled oscillator, placed as a black box in the south-west
corner of the Hearthstone-ASRC core. It makes MCLK, from which the
transmit ports run. The digital PLL steers it with a 24-bit tuning word
and a strobe and reads back a 16-bit period count, both on the core clock
``clk_core`` (115 MHz, 8.70 ns). Its own ``AVDD`` and ``AVSS`` pads feed it
through a TopMetal ring kept apart from the core supply.

The project writes the DCO's views from the analog team's figures, which
the Hearthstone-ASRC Specification records in sections 4.2 and 5.2.
Table 1 gives them. The Hearthstone-ASRC Specification is cited below as
the Specification.

.. list-table:: Table 1. Figures of the analog team
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Figure
   * - Size
     - 320 x 280 um
   * - Halo
     - 30 um on every side
   * - Control pins
     - on the north edge
   * - Tuning
     - ``tune[23:0]`` and ``tune_strobe``, inputs, taken on the rising
       edge of ``clk``
   * - Period count
     - ``period_count[15:0]``, output, Gray code, launched on the rising
       edge of ``clk``
   * - Setup of the tuning inputs, clock to output of the count
     - with the route across the halo, 65% of the 8.70 ns period each way,
       0.65 x 8.70 = 5.65 ns
   * - MCLK
     - 24.576 MHz x (1 + (tune − 2^23) x 2^−32)
   * - Supply
     - AVDD 1.2 V, 8 mA

Since 2^23 x 2^−32 = 2^−9, the tuning word spans ±1,953 ppm, and MCLK
runs from 24.528 to 24.624 MHz. The PLL strobes the word 2^23 once when it
leaves reset, and every later word with a strobe one core cycle long. The
PLL's strobe request is masked while ``test_mode`` is 1
(Hearthstone-ASRC Interface, section 9). While the PLL is in soft reset
no strobe is sent and MCLK must keep its last frequency
(Hearthstone-ASRC Interface, section 10), so the DCO holds the last word
it took.

The register that launches ``tune_strobe`` is kept out of the scan
chains, so the strobe stays low during scan shift while the tuning word
pins follow the chain data on every edge of ``clk``, which then runs at up
to 25 MHz. In the netlists of the first three passes it was a scan flop,
and the strobe followed the chain data too; the floorplan stage keeps it a
plain flop from the fourth full pass on. MCLK itself is unused in test
mode.


2 Views
=======

Table 2 lists the views, all in the ``views`` folder of the repository,
with what each holds and which stages read it.

.. list-table:: Table 2. DCO views
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Content
     - Read by
   * - ``asrc_dco.lef``
     - LEF 5.8 abstract, CLASS BLOCK, 320 x 280 um, signal pins on Metal2
       at the north edge, supply bars on TopMetal1 and TopMetal2,
       obstructions (section 3)
     - floorplan to routing, GDS stream, sign-off
   * - ``asrc_dco_slow.lib``
     - Liberty at ``slow_1p08V_125C`` (section 4)
     - synthesis, flow, sign-off
   * - ``asrc_dco_typ.lib``
     - Liberty at ``typ_1p20V_25C``
     - sign-off
   * - ``asrc_dco_fast.lib``
     - Liberty at ``fast_1p32V_m40C``
     - flow, sign-off
   * - ``asrc_dco.v``
     - behavioural model
     - testbench, gate-level runs, four-state reset check, scan shift
       check
   * - ``asrc_dco_stub.v``
     - port list as a black box
     - synthesis, scan shift check

The three Liberty files differ only in their operating conditions, since
the analog team gave one figure for every corner. The sign-off of the
second full pass found no difference between the LEF and the pins of the
Liberty views and of the model.

The model makes MCLK from the formula of Table 1, with the half period
worked out again at every edge, so that the frequency follows each new
word. It takes ``tune`` on the rising edge of ``clk`` while
``tune_strobe`` is 1. Its power-up word is not given, so the model
starts from a random word over the whole range, and only the PLL's strobe
of 2^23 after reset brings MCLK to the centre. The oscillator starts at a
random phase within the first 40 ns, and its 16-bit count of MCLK rising
edges starts at a random value. ``period_count`` is the Gray code of that
count, registered on the rising edge of ``clk``. The model has no delays
and does not use ``avdd`` or ``avss``.

No layout view exists yet. The chip's GDS holds ``asrc_dco`` as an empty
cell in the DCO's place, so the analog layout must carry the same cell
name, outline and pins to be merged into it. DRC, density and LVS of the
second full pass ran with the cell empty, and its LVS took ``asrc_dco`` as
a black box with no transistors drawn (second full pass, sign-off). All
three must run again once the layout is merged.


3 Pins
======

Table 3 gives the pins of ``asrc_dco.lef``. Every signal pin is a Metal2
rectangle 0.26 um wide, from y = 279.0 to 280.0 um on the north edge,
centred on a 0.48 um Metal2 track. The buses step by 5.76 um (12 tracks).
Positions are the x of the pin centre from the DCO's west edge.

.. list-table:: Table 3. Pins
   :header-rows: 1
   :widths: 26 12 16 16 16 14

   * - Pins
     - Direction
     - Layer
     - x, first pin (um)
     - x, last pin (um)
     - Antenna (um2)
   * - ``period_count[0]`` to ``period_count[15]``
     - output
     - Metal2
     - 20.16
     - 106.56
     - diffusion 0.4
   * - ``clk``
     - input, clock
     - Metal2
     - 112.32
     -
     - gate 0.2
   * - ``tune_strobe``
     - input
     - Metal2
     - 118.08
     -
     - gate 0.2
   * - ``tune[0]`` to ``tune[23]``
     - input
     - Metal2
     - 123.84
     - 256.32
     - gate 0.2
   * - ``mclk``
     - output, clock
     - Metal2
     - 299.52
     -
     - diffusion 0.4
   * - ``avdd``
     - power
     - TopMetal1, TopMetal2
     - bars 17 to 27 um inside the outline
     -
     -
   * - ``avss``
     - ground
     - TopMetal1, TopMetal2
     - bars 2 to 12 um inside the outline
     -
     -

Each supply is a ring of four bars 10 um wide, with the west and east
bars on TopMetal1 and the south and north bars on TopMetal2. ``avdd`` is
the inner ring and ``avss`` the outer one. The two rings stand 5.0 um
apart. The bars are wider than 5.0 um and run the length of the block, so
this is the kit's space beside TopMetal2 lines wider than 5.0 um over a
run of more than 50 um (TM2.bR), a recommended rule that the DCO layout
keeps too, between its own wide TopMetal2 and the bars. The obstructions
cover Metal1 and Metal3 to Metal5 over the whole block, and Metal2 up to
y = 278.5 um, so that a route above the block can only end on a pin and
none runs along the edge. TopMetal1 is obstructed from x = 29 to 291 um
and TopMetal2 from y = 29 to 251 um, 2.0 um clear of the supply bars.
The antenna areas are estimates until the analog layout gives its own.


4 Timing
========

Table 4 gives what the Liberty views state and where each value comes
from. The values that the analog team did not give are the project's own
and are listed again in section 7.

.. list-table:: Table 4. Timing and load in the Liberty views
   :header-rows: 1
   :widths: 38 34 28

   * - Item
     - Value
     - Origin
   * - Setup of ``tune``, ``tune_strobe`` to the rising edge of ``clk``
     - 5.65 ns
     - analog team, halo route included
   * - Hold of ``tune``, ``tune_strobe``
     - 0.10 ns
     - project
   * - ``clk`` to ``period_count``, rise and fall
     - 5.65 ns
     - analog team, halo route included
   * - Transition of ``period_count``
     - 0.10 ns at 5 fF to 0.49 ns at 200 fF
     - project
   * - Capacitance of ``clk``, ``tune``, ``tune_strobe``
     - 5 fF
     - project
   * - Largest load on ``period_count`` and ``mclk``
     - 100 fF
     - project
   * - Largest transition on any pin
     - 1.0 ns
     - project
   * - ``mclk``
     - no arc from ``clk``, since the two are asynchronous
     - project
   * - Supply of the signal pins
     - every pin related to ``avdd`` and ``avss``, AVDD at 1.2 V in every
       corner
     - analog team (1.2 V)
   * - Power
     - none
     - project

The constraints time the DCO as a typical-only view in both modes, with
its delays derated by 0.90 early and 1.10 late, because one figure serves
every corner. Sign-off takes the DCO's power as 9.6 mW (8 mA at 1.2 V)
from its own configuration, since the views carry none. Note that the
core drives and receives these pins at VDD, 1.08 to 1.32 V over the
corners, while the views relate them to AVDD. Any level shifting between
the two is inside the DCO.

After the DCO's 5.65 ns and the setup uncertainty of 0.261 ns, 2.79 ns of
the 8.70 ns period are left for flop, wire and setup on the chip's side
(Hearthstone-ASRC Specification, section 5.2, Table 10). The capture and
launch registers of ``dco_port`` therefore stand along the north edge of
the halo, each under its pin, and the PLL's loop filter is one registered
hop away. From the capture of the count to the launch of the next word
there are at most 6 core cycles (Specification, section 4.3). The bench
measures 5 at the DCO's pins: a probe bound into the DCO model takes the
count that the DCO presented at each edge and finds the one latency with
which the loop filter's tuning words follow from those counts. Pin to pin,
a count that the DCO registers on edge k reaches the strobe that the DCO
reads on edge k + 7. The runs that step the word clock (``test=pll_lock``
and ``test=pll_switch``) decide it; runs with a still reference cannot
tell latencies apart (``make loop-latency``, run record Release 1.0).

The sign-off of the second full pass timed these paths with the views as
given and marks them as estimates. Their slack is not reported separately
in the records of that pass, so no measured DCO port slack is given here.
In that pass the ``mclk`` pin carried 411 fF at the slow corner against
the view's 100 fF, because the tree builder had moved the MCLK mux away
from the pin. With the ECO of commit b44f8ec, judged by a partial sign-off
run, every load and slew item passes (run record Second Full Pass,
sections 3 and 4).

``dco_port`` captures ``period_count`` in one register with no
synchronizer. The count must therefore change in exactly one bit per MCLK
edge where the DCO registers it on ``clk``, and must have settled within
the 5.65 ns clock to output (Specification, section 3.3, and
Hearthstone-ASRC Design Review, Table 1, row R2). A Gray code formed by
gates from a binary count can change in several bits for a moment, so the
count must be held in Gray code in a register clocked by MCLK before the
``clk`` register takes it. The behavioural model forms the code by gates,
which is harmless only in a simulation without delays.


5 Placement and Keep-outs
=========================

The floorplan places the DCO with orientation R0, 30 um from the south
and west edges of the core, rounded up to the 0.48 um site and 3.78 um row
grid. Table 5 gives the DCO and its halo in the second full pass, from its
floorplan and power grid reports. The core's origin lies at
(360.00, 359.10) on the die.

.. list-table:: Table 5. DCO and halo, second full pass
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Core coordinates (um)
     - Die coordinates (um)
   * - DCO outline
     - (30.24, 30.24) to (350.24, 310.24)
     - (390.24, 389.34) to (710.24, 669.34)
   * - Halo
     - (0.00, 0.00) to (380.24, 340.24)
     - (360.00, 359.10) to (740.24, 699.34)

The halo runs from the corner of the core to 30 um beyond the DCO's north
and east edges, so it is 30.24 um wide on the south and west. The flow
applies these rules to it:

- A placement blockage covers the halo, and no rows are made in it.
- Routing obstructions cover the halo on Metal1 to Metal5. On Metal2 the
  strip north of the DCO leaves a corridor open from 1 um west of the
  first pin to 1 um east of the last, from x = 19.03 to 300.65 um of the
  DCO, so that signals run straight down to the pins. Since the LEF blocks
  Metal2 below y = 278.5 um, a wire there can only end on a pin.
- TopMetal1 and TopMetal2 are obstructed over the halo while the core grid
  is built, so that no strap or rail crosses it, and the grid stage fails
  on any ``VDD`` or ``VSS`` shape over the halo.
- Density fill stays out of the DCO and its halo on every layer.
- The pads that face the halo are supplies (``AVSS``, ``AVDD`` and
  ``IOVSS`` on the south side, ``IOVSS``, ``IOVDD``, ``VSS`` and ``VDD``
  on the west side), so that no signal route enters it.
- The MCLK mux and the MCLK reset synchronizer are placed at the halo's
  north edge over the ``mclk`` pin, to keep the load on that pin small.
  In the second full pass the clock tree stage moved the mux away
  (section 4). The clock tree stage of commit b44f8ec holds it in place,
  but has not yet run through a whole pass.

The layout check of the second full pass found no cell, no row, no strap
and no foreign route in the halo.


6 Analog Supply
===============

6.1 AVDD ring
-------------

The power grid stage draws the ring as plain wires, because a macro grid
would also drop vias between the DCO's own supply bars inside the black
box. Table 6 gives its geometry, as the stage builds it and as the power
grid report of the second full pass states it. Distances are counted
outward from the DCO outline, so both rings lie inside the 30 um halo.

.. list-table:: Table 6. AVDD ring
   :header-rows: 1
   :widths: 14 22 20 12 32

   * - Net
     - Segments
     - Layer
     - Width
     - Position
   * - ``AVDD``
     - west, east
     - TopMetal1
     - 6 um
     - 10 to 16 um from the DCO
   * - ``AVDD``
     - south, north
     - TopMetal2
     - 6 um
     - 10 to 16 um from the DCO
   * - ``AVSS``
     - west, east
     - TopMetal1
     - 6 um
     - 21 to 27 um from the DCO
   * - ``AVSS``
     - south, north
     - TopMetal2
     - 6 um
     - 21 to 27 um from the DCO

Vias join the TopMetal1 and TopMetal2 segments of each ring at its
corners. Each supply bar of the DCO is continued on its own layer across
the halo to the two segments of its own ring that it meets at right
angles, with vias at the joints. Each continuation covers its bar along
the whole bar, so the chip's TopMetal2 over the DCO is the two pairs of
bars, 5.0 um apart (``make tm2-wide-space`` checks TM2.bR on the final
GDS). The core-side pin of each analog pad is
on Metal2 and Metal3 at the pad's inner edge. A short stack of Metal2 to
Metal5 just outside the pad lifts it to TopMetal1, which runs north under
the core ring's TopMetal2 to the south segment of its own ring. In the
second full pass this feed is 20 um wide for ``AVDD`` and 12.5 um for
``AVSS``.

6.2 Measured drop
-----------------

The project's check (``make ir-em-check``) computes the drop from the
analog pad's core-side pin to the DCO, drawing the whole 8 mA at each DCO
supply pin contact in turn, and holds the worst against 2% of 1.2 V
(24 mV). Table 7 gives its result on the second full pass, with sign-off's
own analysis of that pass beside it, which places the DCO's current at the
centre of the block. The analog supply ring and its feeds have not changed
since: the release 1.2 run, a new layout of the standard cells, gave the
same figures in both analyses.

.. list-table:: Table 7. Analog supply drop at 8 mA, second full pass
   :header-rows: 1
   :widths: 14 30 30 26

   * - Net
     - Project check, worst contact
     - Sign-off, DCO centre
     - Worst current density
   * - ``AVDD``
     - 7.48 mV (0.94 ohm)
     - 4.74 mV (0.40%)
     - 5.9% of the limit (TopMetal2)
   * - ``AVSS``
     - 8.26 mV (1.03 ohm)
     - 5.49 mV (0.46%)
     - 57.1% of the limit (Metal3 of the pad stack)

Both drops are within the 24 mV limit. The worst ``AVDD`` contact is on
the DCO's north ``avdd`` bar, the one farthest from the pad. The
resistances in the table are the drops divided by 8 mA, against the
3.0 ohm that the limit allows (Specification, section 7.2, Table 17).

6.3 Analog pad
--------------

The ``pad`` net of ``sg13g2_IOPadAnalog`` is about 3.1 ohm from the bond
pad to the core-side pin, on nine Metal2 fingers, which carry 8 mA
against an 11 mA electromigration limit (Specification, section 7.2). At
8 mA that is 24.8 mV, about 25 mV, which alone exceeds 2% of 1.2 V before
any routing on the chip. The 24 mV budget is therefore counted from the
pad's core-side pin, as for the core rails, and the pad's own resistance
is not part of it (Hearthstone-ASRC Design Review, Table 1, row R9). The
analog team must budget it separately.

The ``AVSS`` pad is the same cell, so the return carries the same
resistance. At 8 mA the drop from the bond pads to the worst DCO
contacts is then at most 24.8 + 7.48 = 32.3 mV on ``AVDD`` and
24.8 + 8.26 = 33.1 mV on ``AVSS``, or 65.3 mV between ``avdd`` and
``avss``, which leaves 1.135 V at the DCO from 1.2 V at the bond pads.
The bond wires, the package and the board are not modelled. The pad's
resistance is not extracted either, since DRC and LVS take the kit's pad
cells as black boxes.


7 Figures to Confirm
====================

The views rest on the figures of Table 1 and on the project's own values
for everything else. Table 8 lists what the analog team must confirm or
replace before the views can be taken as final.

.. list-table:: Table 8. Figures to confirm
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Value in the views
     - Note
   * - Setup and clock to output
     - 5.65 ns at every corner
     - The constraints derate it by 10% because it is the same at every
       corner (section 4).
   * - Hold of ``tune``, ``tune_strobe``
     - 0.10 ns
     - not among the figures of Table 1
   * - Pin capacitance, largest loads
     - 5 fF in, 100 fF on ``period_count`` and ``mclk``
     - ``mclk`` drives the MCLK mux at the halo edge.
   * - ``period_count`` transition
     - 0.10 to 0.49 ns
     - not among the figures of Table 1
   * - Antenna areas
     - diffusion 0.4 um2, gate 0.2 um2
     - estimates
   * - Period count capture
     - Gray code, one register on ``clk``
     - The count must change in one bit per MCLK edge (section 4).
   * - MCLK duty cycle and jitter
     - not stated
     - The constraints allow 1.20 ns of setup uncertainty on MCLK.
   * - Word before the first strobe
     - random in the model
     - The PLL strobes 2^23 after reset, so any power-up word is
       replaced.
   * - Strobe during scan shift
     - held low (section 1)
     - The tuning word pins follow the chain data in test mode, which the
       DCO must ignore without a strobe.
   * - Supply
     - 8 mA from AVDD, nothing from VDD
     - The drop of section 6 and sign-off's power rest on it.
   * - Analog pad
     - about 3.1 ohm each for ``AVDD`` and ``AVSS``
     - about 25 mV each at 8 mA, outside the 24 mV budget
   * - Layout
     - empty cell ``asrc_dco``
     - outline, pins, bars and obstructions as in section 3
