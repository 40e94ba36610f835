==========================
Hearthstone-ASRC Interface
==========================

1 Overview
==========

Hearthstone-ASRC takes 32 audio channels on four TDM8 receive ports, each on
its own bit clock, converts them to one output sample clock and sends 32
output slots on four TDM8 transmit ports clocked from MCLK. MCLK comes from
the on-chip DCO, which a digital PLL locks to the word clock input or to one
of the receive ports. A daisy-chained register ring with its own clock
carries configuration, status and the filter coefficients. The floorplan,
clocking and budgets behind these interfaces are given in the
Hearthstone-ASRC Specification.

Samples are 24-bit two's complement. Channel c of the converter is slot b
of receive port n, with c = 8n + b. Output slot S is slot s of transmit port
n, with S = 8n + s.


2 Pads
======

The chip has 63 pads, each an 80 x 180 um cell with a 70 um bond pad. Every
side has one core pair (``VDD``, ``VSS``) and one I/O pair (``IOVDD``,
``IOVSS``). ``AVDD`` and ``AVSS`` feed the DCO alone. Pads are listed in
placement order. Inputs use ``sg13g2_IOPadIn``. The transmit outputs and
``mclk_out`` use ``sg13g2_IOPadOut30mA``, which gives an edge of about
2.4 ns into the 10 pF board load (3.7 ns with the 16 mA cell), and every
other output uses ``sg13g2_IOPadOut16mA``.

2.1 West side
-------------

The west side carries the receive ports. Table 1 lists it from south to
north.

.. table:: Table 1. West pads, south to north

   ====  ===============  =========  =======================  ======================================
   No.   Name             Dir.       Cell                     Function
   ====  ===============  =========  =======================  ======================================
   1     ``IOVSS``        supply     ``sg13g2_IOPadIOVss``    I/O ground
   2     ``IOVDD``        supply     ``sg13g2_IOPadIOVdd``    I/O supply
   3     ``VSS``          supply     ``sg13g2_IOPadVss``      core ground
   4     ``VDD``          supply     ``sg13g2_IOPadVdd``      core supply, 1.2 V
   5     ``rx_bclk[0]``   in         ``sg13g2_IOPadIn``       receive port 0 bit clock
   6     ``rx_fsync[0]``  in         ``sg13g2_IOPadIn``       receive port 0 frame sync
   7     ``rx_data[0]``   in         ``sg13g2_IOPadIn``       receive port 0 data
   8     ``rx_bclk[1]``   in         ``sg13g2_IOPadIn``       receive port 1 bit clock
   9     ``rx_fsync[1]``  in         ``sg13g2_IOPadIn``       receive port 1 frame sync
   10    ``rx_data[1]``   in         ``sg13g2_IOPadIn``       receive port 1 data
   11    ``rx_bclk[2]``   in         ``sg13g2_IOPadIn``       receive port 2 bit clock
   12    ``rx_fsync[2]``  in         ``sg13g2_IOPadIn``       receive port 2 frame sync
   13    ``rx_data[2]``   in         ``sg13g2_IOPadIn``       receive port 2 data
   14    ``rx_bclk[3]``   in         ``sg13g2_IOPadIn``       receive port 3 bit clock
   15    ``rx_fsync[3]``  in         ``sg13g2_IOPadIn``       receive port 3 frame sync
   16    ``rx_data[3]``   in         ``sg13g2_IOPadIn``       receive port 3 data
   ====  ===============  =========  =======================  ======================================

2.2 South side
--------------

The south side faces the DCO corner and carries the clocks, the reset, the
word clocks, MCLK out, the status outputs and the analog pair. Table 2
lists it from west to east.

.. table:: Table 2. South pads, west to east

   ====  ======================  =========  =========================  ==============================================
   No.   Name                    Dir.       Cell                       Function
   ====  ======================  =========  =========================  ==============================================
   1     ``AVSS``                analog     ``sg13g2_IOPadAnalog``     DCO ground
   2     ``AVDD``                analog     ``sg13g2_IOPadAnalog``     DCO supply, 1.2 V, 8 mA
   3     ``IOVSS``               supply     ``sg13g2_IOPadIOVss``      I/O ground
   4     ``mclk_out``            out        ``sg13g2_IOPadOut30mA``    forwarded MCLK
   5     ``wclk_out``            out        ``sg13g2_IOPadOut16mA``    word clock output, output frame rate
   6     ``wclk_in``             in         ``sg13g2_IOPadIn``         word clock input, PLL reference 4
   7     ``VSS``                 supply     ``sg13g2_IOPadVss``        core ground
   8     ``VDD``                 supply     ``sg13g2_IOPadVdd``        core supply, 1.2 V
   9     ``clk_core``            in         ``sg13g2_IOPadIn``         core clock, 115 MHz, and scan clock
   10    ``rst_n``               in         ``sg13g2_IOPadIn``         chip reset, active low
   11    ``test_mode``           in         ``sg13g2_IOPadIn``         test mode, 0 in functional use
   12    ``IOVDD``               supply     ``sg13g2_IOPadIOVdd``      I/O supply
   13    ``status_lock``         out        ``sg13g2_IOPadOut16mA``    PLL locked, STATUS[9]
   14    ``status_holdover``     out        ``sg13g2_IOPadOut16mA``    PLL in holdover, STATUS[10]
   15    ``status_alarm``        out        ``sg13g2_IOPadOut16mA``    no reference in PLL_PRIORITY valid, STATUS[11]
   ====  ======================  =========  =========================  ==============================================

2.3 East side
-------------

The east side carries the transmit ports. Table 3 lists it from south to
north.

.. table:: Table 3. East pads, south to north

   ====  ===============  =========  =========================  ======================================
   No.   Name             Dir.       Cell                       Function
   ====  ===============  =========  =========================  ======================================
   1     ``tx_bclk[0]``   out        ``sg13g2_IOPadOut30mA``    transmit port 0 bit clock
   2     ``tx_fsync[0]``  out        ``sg13g2_IOPadOut30mA``    transmit port 0 frame sync
   3     ``tx_data[0]``   out        ``sg13g2_IOPadOut30mA``    transmit port 0 data
   4     ``tx_bclk[1]``   out        ``sg13g2_IOPadOut30mA``    transmit port 1 bit clock
   5     ``tx_fsync[1]``  out        ``sg13g2_IOPadOut30mA``    transmit port 1 frame sync
   6     ``tx_data[1]``   out        ``sg13g2_IOPadOut30mA``    transmit port 1 data
   7     ``IOVSS``        supply     ``sg13g2_IOPadIOVss``      I/O ground
   8     ``VSS``          supply     ``sg13g2_IOPadVss``        core ground
   9     ``VDD``          supply     ``sg13g2_IOPadVdd``        core supply, 1.2 V
   10    ``IOVDD``        supply     ``sg13g2_IOPadIOVdd``      I/O supply
   11    ``tx_bclk[2]``   out        ``sg13g2_IOPadOut30mA``    transmit port 2 bit clock
   12    ``tx_fsync[2]``  out        ``sg13g2_IOPadOut30mA``    transmit port 2 frame sync
   13    ``tx_data[2]``   out        ``sg13g2_IOPadOut30mA``    transmit port 2 data
   14    ``tx_bclk[3]``   out        ``sg13g2_IOPadOut30mA``    transmit port 3 bit clock
   15    ``tx_fsync[3]``  out        ``sg13g2_IOPadOut30mA``    transmit port 3 frame sync
   16    ``tx_data[3]``   out        ``sg13g2_IOPadOut30mA``    transmit port 3 data
   ====  ===============  =========  =========================  ======================================

2.4 North side
--------------

The north side carries the register ring and scan. Table 4 lists it from
west to east.

.. table:: Table 4. North pads, west to east

   ====  ===============  =========  =========================  ======================================
   No.   Name             Dir.       Cell                       Function
   ====  ===============  =========  =========================  ======================================
   1     ``ring_clk``     in         ``sg13g2_IOPadIn``         register ring clock, 10 MHz
   2     ``ring_din``     in         ``sg13g2_IOPadIn``         register ring data in
   3     ``ring_dout``    out        ``sg13g2_IOPadOut16mA``    register ring data out
   4     ``scan_en``      in         ``sg13g2_IOPadIn``         scan shift enable, 0 in functional use
   5     ``IOVSS``        supply     ``sg13g2_IOPadIOVss``      I/O ground
   6     ``IOVDD``        supply     ``sg13g2_IOPadIOVdd``      I/O supply
   7     ``scan_in[0]``   in         ``sg13g2_IOPadIn``         scan chain 0 input
   8     ``scan_in[1]``   in         ``sg13g2_IOPadIn``         scan chain 1 input
   9     ``scan_in[2]``   in         ``sg13g2_IOPadIn``         scan chain 2 input
   10    ``scan_in[3]``   in         ``sg13g2_IOPadIn``         scan chain 3 input
   11    ``VSS``          supply     ``sg13g2_IOPadVss``        core ground
   12    ``VDD``          supply     ``sg13g2_IOPadVdd``        core supply, 1.2 V
   13    ``scan_out[0]``  out        ``sg13g2_IOPadOut16mA``    scan chain 0 output
   14    ``scan_out[1]``  out        ``sg13g2_IOPadOut16mA``    scan chain 1 output
   15    ``scan_out[2]``  out        ``sg13g2_IOPadOut16mA``    scan chain 2 output
   16    ``scan_out[3]``  out        ``sg13g2_IOPadOut16mA``    scan chain 3 output
   ====  ===============  =========  =========================  ======================================

The chip has 45 signal pads (23 inputs and 22 outputs) and 18 supply and
analog pads. ``test_mode`` sits with the reset on the south side, because
the north side has no free pad.


3 Pad Timing
============

All outputs drive a 10 pF board load, and all inputs are driven with a
1.0 ns transition. Table 5 gives the budgets at the pads. Delays are
measured at the pads, and each applies in the mode named.

.. table:: Table 5. Pad timing

   =====================================  ======  ==========================================  ===================================================
   Ports                                  Mode    Reference                                   Budget
   =====================================  ======  ==========================================  ===================================================
   ``rx_data[n]``, ``rx_fsync[n]``        func    falling edge of ``rx_bclk[n]``              change 0 to 18 ns after it, sampled on the next
                                                                                              rising edge
   ``rx_bclk[n]``                         func                                                up to 25 MHz (40 ns)
   ``tx_data[n]``, ``tx_fsync[n]``        func    rising edge of ``tx_bclk[n]`` at the pad    launched on the falling edge, valid 16 ns before
                                                                                              the next rising edge
   ``tx_bclk[n]``, ``mclk_out``           func                                                MCLK divided by 1, 2 or 4, and MCLK, up to 25 MHz
   ``ring_din``                           func    rising edge of ``ring_clk``                 input delay 50 ns, ``ring_clk`` up to 10 MHz
   ``ring_dout``                          func    rising edge of ``ring_clk``                 output delay 50 ns
   ``scan_in[i]``                         shift   rising edge of ``clk_core``                 input delay 16 ns of the 40 ns shift period
   ``scan_out[i]``                        shift   rising edge of ``clk_core``                 output delay 16 ns of the 40 ns shift period
   ``clk_core``                           func                                                115 MHz (8.70 ns)
   ``wclk_in``, ``rst_n``                 func                                                asynchronous, synchronized in the core
   ``status_*``, ``wclk_out``             func                                                asynchronous to the board, driven from registers
   ``test_mode``, ``scan_en``             all                                                 static in each mode
   =====================================  ======  ==========================================  ===================================================


4 TDM8 Ports
============

4.1 Frame format
----------------

Receive and transmit ports use the same frame of 8 slots of 32 bit clocks
(256 bit clocks). Frame sync is high for exactly one bit clock, the one that
carries the first bit (MSB) of slot 0, with no one-bit delay. Each slot
carries a 24-bit sample MSB first, followed by 8 bits that are zero on
transmit and ignored on receive. Table 6 gives the position of each bit.

.. table:: Table 6. Bit positions in a frame

   ===========================  ==========================================
   Bit clock in the frame       Content
   ===========================  ==========================================
   0                            frame sync high, slot 0 sample bit 23
   32 b + k, k = 0 to 23        slot b sample bit 23 − k
   32 b + k, k = 24 to 31       slot b, zero on transmit, ignored on receive
   ===========================  ==========================================

4.2 Receive ports
-----------------

The far end changes data and frame sync on the falling edge of the bit
clock, and the chip samples both on the rising edge. A port is framed once
it has seen frame sync. A frame sync that arrives at a bit other than bit 0
of slot 0 restarts the frame there. Each sample enters the port's FIFO as
one 28-bit entry {epoch, slot[2:0], sample[23:0]}, written whole, on the
rising edge of the bit clock after the one that samples its last bit. The
epoch bit is the port's release epoch as synchronized to the bit clock
(section 7.2). The FIFO
holds 8 entries. The port's frame event toggles when the slot 0 entry is
written into the FIFO and reaches the core 3 core cycles after the toggle
edge lands. If the FIFO is full when a sample completes, that sample is
dropped and ERROR[4 + n] is set.

4.3 Transmit ports and clocks
-----------------------------

The four transmit ports share one divider and one frame counter. The bit
clock is MCLK divided by 1, 2 or 4 (CONTROL[2:1]), so with MCLK at
24.576 MHz the output frame rate is 96, 48 or 24 kHz. Each port forwards its
own bit clock and frame sync, and changes data and frame sync on the falling
edge of the bit clock as seen at its pad. Slot s of port n carries output
slot 8n + s. ``mclk_out`` forwards MCLK. ``wclk_out`` runs at the output
frame rate with a 50% duty cycle.

The divider can be changed only while the transmit domain runs, because a
write to CONTROL is refused while it is in reset. The frame in which the
change lands is not specified, and every following frame is whole. A change
of the divider switches the bit clock without a short pulse. The running
clock is gated off on its own clock before the other is gated on, so the
bit clock stays low for 1.5 to 5 MCLK periods at the switch and every pulse
lasts at least half an MCLK period.


5 Register Ring
===============

5.1 Packet
----------

The ring carries one bit per rising edge of ``ring_clk``. A packet is 55
bits long, and its fields are sent in the order of Table 7, each with its
least significant bit first. ``ring_dout`` is 0 while idle.

.. table:: Table 7. Ring packet

   ========  =============  ======  ==============================================================
   Field     Packet bits    Width   Content
   ========  =============  ======  ==============================================================
   start     0              1       always 1
   hop       1 to 6         6       chips still to pass before the target
   op        7 to 8         2       0 no operation, 1 write, 2 read, 3 reserved (error)
   addr      9 to 20        12      word address
   data      21 to 52       32      write data, replaced by the read data in the reply
   ack       53             1       0 from the master, set to 1 by the target
   err       54             1       0 from the master, set to 1 by the target on a refused or
                                    invalid access
   ========  =============  ======  ==============================================================

For example, a write of 0x0000_0001 to CONTROL (address 0x002) of the first
chip starts 1, hop 000000, op 10, addr 010000000000, then data 1 and 31
zeros, and ends ack 0, err 0.

5.2 Forwarding and hop count
----------------------------

Chips are numbered from 0, the first after the master. The master sends
hop = k to reach chip k. A chip that receives hop 0 is the target. It
executes the access and forwards the packet with ack set to 1, err as due,
the read data in data and hop set to 63. Every other chip forwards the
packet with hop − 1 and changes nothing else. A reply therefore returns to
the master with ack 1 and hop = 63 − (N − 1 − k) in a ring of N chips. A
packet that no chip takes returns with ack 0 and hop reduced by N. A ring
holds at most 64 chips, so that a reply never counts down to 0 again.

Forwarding is store-and-forward with a fixed latency, whatever the target
does. A chip drives the start bit onto ``ring_dout`` from the rising edge of
``ring_clk`` 63 cycles after the rising edge that sampled it on
``ring_din`` (55 + 8). The next chip, or the master, therefore samples it
on the rising edge 64 cycles after this chip sampled it. A hop takes
exactly 64 cycles from sample to sample, and a packet takes 64 x N cycles
around a ring of N chips, 6.4 us a chip at 10 MHz.

5.3 Access
----------

The target completes the core access within the 8 cycles between the end of
the packet and the forwarding of its start bit. If it does not, the reply
carries err 1 and ERROR[3] is set. Table 8 gives the outcome of each kind of
access at the target. Every reply from a target carries ack 1.

.. list-table:: Table 8. Access outcomes
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Outcome
   * - no operation (op 0)
     - nothing changes, err 0
   * - read of a defined register
     - data returns its value, err 0
   * - write to an RW register of a domain out of reset
     - register written, err 0
   * - write to a W1C register
     - bits written as 1 are cleared, err 0
   * - write to a register of a domain in soft reset
     - refused, register unchanged, err 1, ERROR[0]
   * - coefficient write while run is set
     - refused, macros unchanged, err 1, ERROR[1]
   * - unknown address, op 3, write to an RO register, read of a WO register
     - refused, data 0 in a read reply, err 1, ERROR[2] alone, also for a
       domain in soft reset
   * - core access not complete in 8 cycles
     - err 1, ERROR[3]

Reads are never refused for a domain in reset, because the registers keep
their values (section 10). Bits of a register that Table 10 does not list
read as 0, and writes to them are ignored.

5.4 Idle bits
-------------

Packets must be separated by at least 2 idle (0) bits. Because forwarding
has a fixed latency, a chip keeps that spacing on ``ring_dout``. After
``rst_n`` is released, the ring port accepts no start bit until
``ring_din`` has been 0 for 55 consecutive cycles. A chip that leaves reset
in the middle of a packet therefore never takes payload for a start bit,
since no packet holds 55 zeros after its start bit. A packet that arrives
before those 55 idle bits is ignored and is not forwarded. The master must
leave at least 55 idle bits after any chip on the ring may have been reset.
``ring_dout`` is 0 while the chip is in reset.


6 Register Map
==============

6.1 Map
-------

Registers are 32 bits wide at 12-bit word addresses. Each belongs to a
domain, and a write to it is refused while that domain is in soft reset
(section 5.3). Registers of domain "none" are never refused. CONTROL holds
the transmit divider too, so a write to it is also refused while the
transmit domain is in reset. Table 9 gives the map.

.. table:: Table 9. Register map

   ===============  ===================  ========  ======  ===============  =============================================
   Address          Name                 Domain    Access  Reset value      Content
   ===============  ===================  ========  ======  ===============  =============================================
   0x000            ID                   none      RO      0x4853_4101      chip identification
   0x001            RESET                none      RW      0x0000_0000      soft resets
   0x002            CONTROL              conv, tx  RW      0x0000_0000      run, transmit divider
   0x003            ERROR                none      W1C     0x0000_0000      sticky error flags
   0x004            STATUS               none      RO      see Table 10     port, reference and PLL state
   0x005            LOAD_SAMPLES         none      RO      0x0000_0000      lane samples completed, wraps at 2^32
   0x006            LOAD_CYCLES          none      RO      0x0000_0000      core cycles with at least one lane busy,
                                                                            wraps at 2^32
   0x007            FRAMES               none      RO      0x0000_0000      output frames since ``rst_n``
   0x010            PLL_PRIORITY         pll       RW      0x0000_3444      reference priority list
   0x011            PLL_NOMINAL          pll       RW      0x0004_ADEB      nominal reference frame period
   0x012            PLL_TOLERANCE        pll       RW      0x0000_0247      PLL validity window
   0x013            PLL_GAINS            pll       RW      0x0000_0F14      loop filter gains
   0x014            PLL_TUNE             pll       RO      0x0080_0000      last tuning word
   0x015            PLL_PHASE            pll       RO      0x0000_0000      last phase error
   0x016            PLL_LOCK             pll       RW      0x0000_2002      lock threshold and count
   0x020            EST_TIMEOUT          conv      RW      0x0000_0708      frame event timeout
   0x021            EST_TOLERANCE        conv      RW      0x0000_0142      conversion window
   0x024 + n        EST_PERIOD n         none      RO      0x0000_0000      filtered frame period of port n, n = 0 to 3
   0x040 + S        SLOT S               conv      RW      0x0100_0000 +    routing and fade of output slot S,
                                                           0x101 x S        S = 0 to 31
   0x200 + w        COEF w               conv      WO      none             coefficient word w, w = 0 to 511
   ===============  ===================  ========  ======  ===============  =============================================

Every other address is unknown and gives err 1 and ERROR[2]. SLOT 5, for
example, resets to 0x0100_0505.

6.2 Fields
----------

Table 10 gives the fields. Values in parentheses are reset values.

.. table:: Table 10. Register fields

   ===============  ==========  ======================================================================
   Register         Bits        Field
   ===============  ==========  ======================================================================
   RESET            [3:0]       receive port n in soft reset when bit n is 1 (0)
   RESET            [4]         transmit domain in soft reset (0)
   RESET            [5]         converter in soft reset (0)
   RESET            [6]         PLL in soft reset (0)
   CONTROL          [0]         run (0)
   CONTROL          [2:1]       transmit divider, 0 for MCLK / 1, 1 for / 2, 2 and 3 for / 4 (0)
   ERROR            [0]         write refused because its domain was in reset
   ERROR            [1]         coefficient write refused because run was set
   ERROR            [2]         unknown address or operation, write to RO, read of WO
   ERROR            [3]         ring access not completed in time
   ERROR            [7:4]       receive FIFO overflow of port n
   STATUS           [3:0]       port n valid for conversion (0)
   STATUS           [8:4]       reference r valid for the PLL, r = 0 to 3 ports, 4 word clock (0)
   STATUS           [9]         PLL locked (0)
   STATUS           [10]        PLL in holdover, 1 while it tracks no reference (1). A newly
                                selected reference is tracked from its first event.
   STATUS           [11]        alarm, 1 while no reference in PLL_PRIORITY is valid for the PLL (1)
   STATUS           [14:12]     selected reference r, 7 while none is selected (7)
   STATUS           [15]        run, a copy of CONTROL[0] (0)
   PLL_PRIORITY     [14:0]      five 3-bit reference numbers, [2:0] highest priority, [14:12] lowest
                                (word clock, port 0, 1, 2, 3)
   PLL_NOMINAL      [23:0]      nominal frame period in 1/256 core cycles (306,667, which is
                                115 MHz / 96 kHz x 256)
   PLL_TOLERANCE    [15:0]      validity window in 1/256 core cycles (583, which is 1,900 ppm of
                                306,667)
   PLL_GAINS        [4:0]       proportional shift P (20)
   PLL_GAINS        [12:8]      integral shift I (15)
   PLL_TUNE         [23:0]      last tuning word (0x80_0000)
   PLL_PHASE        [15:0]      last phase error e in MCLK periods, signed, [31:16] copy bit 15 (0)
   PLL_LOCK         [7:0]       lock threshold, the largest abs(e) that counts toward lock (2)
   PLL_LOCK         [15:8]      lock count, consecutive events within the threshold (32)
   EST_TIMEOUT      [15:0]      frame event timeout in core cycles (1,800, which is 1.5 frames at
                                96 kHz)
   EST_TOLERANCE    [15:0]      conversion window in 1/256 core cycles (322, which is 1,050 ppm of
                                306,667)
   EST_PERIOD n     [23:0]      filtered frame period of port n in 1/256 core cycles (0)
   SLOT S           [4:0]       primary channel (S)
   SLOT S           [12:8]      backup channel (S)
   SLOT S           [24:16]     fade length in output samples, 16 to 256 (256)
   COEF w           [31:16]     coefficient h[w], Q1.15
   COEF w           [15:0]      slope h[w + 1] − h[w], Q1.15
   ===============  ==========  ======================================================================

The ERROR bits are sticky and are cleared by writing 1. ERROR[8] and the
bits above it are reserved and read as 0. PLL_PRIORITY entries 5 to 7 are
reserved. A fade length outside 16 to 256 is stored, and reads back, as the
nearer limit. A coefficient write goes to word w of both coefficient macros
and is accepted only while run is clear and the converter is out of reset.
The macros have no reset value, so all 512 words must be written before run
is set.


7 Conversion
============

7.1 Frame numbering
-------------------

Each receive port's input frames are numbered by its slot 0 entries. The
history writer advances its 16-bit index ``wr_frame[n]`` when it takes a
slot 0 entry of port n from the FIFO, and the estimator advances its own
16-bit index ``ev_frame[n]`` at each frame event of port n. Both are reset
only by ``rst_n`` and start at 0, so the first frame after ``rst_n`` is
frame 1 in both, and they always count the same frames. An entry of slot b
belongs to frame ``wr_frame[n]``, the frame of the last slot 0 entry taken,
and a slot 0 entry starts the new frame. Input frame i of port n is the
frame with this number, modulo 2^16.

7.2 History
-----------

Channel c = 8n + b is stored in history bank b at word 128n + (i mod 128),
so each bank holds a ring of 128 frames for 4 channels. A word holds the
sample in bits [31:8] and the tag i mod 256 in bits [7:0].

For each port the writer keeps the window of frames that the lanes may
read. ``last_frame[n]`` is the number of the last slot 0 entry that it
stored for port n. ``first_frame[n]`` is the number of the first slot 0
entry that it stored for port n after the last of these events:

- ``rst_n`` or a converter soft reset,
- a soft reset of port n, for which the entry is the first slot 0 entry
  written into the FIFO after the release,
- no frame event of port n for EST_TIMEOUT core cycles,
- an entry of port n whose slot does not follow that of the entry before
  it (a frame cut short by an early frame sync, or an entry dropped from a
  full FIFO).

Each tap is checked against the window in force in the core cycle in
which the lane reads it. A tap of frame i of port n reads as zero unless
all three conditions hold:

- the stored tag equals i mod 256,
- 1 <= (``last_frame[n]`` − i) mod 2^16 < 128,
- (i − ``first_frame[n]``) mod 2^16 <= (``last_frame[n]`` −
  ``first_frame[n]``) mod 2^16.

After ``rst_n`` and after a converter soft reset, every tap of port n reads
as zero until the writer has stored the next slot 0 entry of port n. After
the other events the old window holds until that entry is stored, so a port
that stops keeps decaying through its own frames. Entries that the FIFO
drains during a soft reset of port n extend the old window. The writer
keeps a release epoch for each port, which the port's bit clock side
synchronizes and returns, and which tags every entry as the port writes
it. The epoch toggles at a release of the soft reset once the bit clock
side has returned its last value. A release before that leaves the toggle
still on its way to mark the entries after it. An entry is written after
the release once the release has passed the port's bit clock synchronizer
(section 10). An entry written before that extends the old window even if
it is stored after the release, as when the bit clock stops across the
reset. From the write that sets a soft reset of port n until its release
has passed the port's bit clock synchronizer, no entry of port n opens a
window, whatever other event of this list comes before or in between. Once
(``last_frame[n]`` − ``first_frame[n]``) mod 2^16 would reach 128,
``first_frame[n]`` moves to ``last_frame[n]`` − 127 instead, so the window
never wraps after 2^16 frames.

The tag alone matches again after 256 frames, so a port stopped for that
long would replay its ring. The window against ``last_frame[n]`` prevents
that. The window against ``first_frame[n]`` keeps power-up contents, words
left from frames discarded under a converter soft reset, and frames from
before a stop out of the output, since the position of a port that restarts
reaches back across the gap. The newest frame is never read, because a port
that stops within a frame leaves older words in its later slots.

Port n is valid for conversion (STATUS[n]) while all of these hold:

- at least 66 frame events of port n have arrived since the last of these
  events: the release of ``rst_n`` or of a converter soft reset, the
  release of its port soft reset, a frame event timeout of the port, and a
  break in its slot order,
- its filtered frame period lies within EST_TOLERANCE of the output frame
  period, which the same filter forms from the output frame events, and its
  period filter has taken at least 16 periods since it last restarted (at
  ``rst_n``, at a port soft reset or timeout, and at a period more than 64
  core cycles from the filtered one),
- its last frame event is younger than EST_TIMEOUT.

The filter takes its first period whole, the 2nd with a weight of 1/2, the
3rd and 4th with 1/4, the 5th to 8th with 1/8, the 9th to 16th with 1/16,
the 17th to 32nd with 1/32 and each later one with 1/64, rounded. A period
more than 64 core cycles from the filtered one is not taken. It restarts
the count of periods, so the next period is taken whole as the first and
the 16 periods are counted again from it. The filtered period is kept
until then, and the ratio and position do not use the period that was not
taken.

The count of 66 is the 64 taps and the lag of two frames of section 7.3,
so that every tap of a valid port reads a frame stored since the port last
started. The history banks are cleared for 512 core cycles after the
release of ``rst_n`` or of a converter soft reset, and the writer drops
the frames that arrive in that time, so frame events are counted from the
end of the clear. The frame event that ends a timeout is the first of the
new count. After a slot break the count starts again when the writer
stores the slot 0 entry that opens the new window, and the frame event of
that entry is the first of the new count. The rule is applied after each
output frame event, and its result takes effect with the positions of the
next output frame. A new EST_TIMEOUT applies from the cycle after its
write, and a new EST_TOLERANCE from the first evaluation of the rule after
it. A port soft reset removes the port in the cycle in which it is
written. A timeout, and the restart of the count after a slot break,
remove it at the next output frame. Validity steers the crossfade of
section 8.1 but gates no tap, since the tap rules already keep stale
history out of the converted samples.

7.3 Position and taps
---------------------

At each output frame the estimator gives each port n a position
I_n + mu_n, where I_n is a 16-bit frame index and mu_n has 16 bits.
The branch is mu_n[15:12] and the fraction f is mu_n[11:0]. The output for
channel c of port n is

.. code-block:: text

   y = sum over t = 0 to 63 of  x[I_n - t] * h(16 t + branch, f)

so tap t reads input frame i = I_n − t (modulo 2^16) and prototype point
m = 16 t + branch with fraction f. The positions and the port validity of
an output frame are published 2 core cycles after its output frame event,
and the rounds of that frame start from them.

While port n runs, the estimator keeps I_n at least two frames behind the
newest frame stored for it, so every frame that a round reads has all eight
slots stored, and its position never moves back, though it may stand still
while the port's next frame event is overdue. Each position is formed after
the output frame event before the one that publishes it. It follows a
target that lags the last frame event of the port by 2 + 1/64 frames, plus
the time since that event over the filtered period of the port, a frame
fraction that is held below one frame. The position may move into the
frame of the next frame event but no further, and it is held at the
previous position at its publication if that event has not arrived by
then. A running port's position moves back only when it is placed afresh
after a stop.

A port that has had no frame event for EST_TIMEOUT core cycles, or is in
soft reset, is stopped. At each output frame its position advances by its
last ratio, the filtered output frame period over the last filtered
period of the port, without correction from timestamps, and it never moves
back. The position of the first output frame after the stop was formed
while the port still ran, so only the later steps equal the ratio. A port
that has had no period since ``rst_n`` advances by exactly one frame. The
taps of a stopped port thus run past ``last_frame[n]`` about 64 output
frames after it stops, and its channels decay to silence through the
filter. The position stops advancing once it is 16,384 frames (within 16)
ahead of the newest frame of the port, so that it never wraps round onto
the frames stored before the stop. Within two output frames of the first
frame event after the stop, the position is placed afresh from the
timestamps, two frames behind the newest frame, which moves it back across
the stop.

7.4 Coefficients
----------------

The prototype is a symmetric 1,024-point low-pass filter, 64 taps by 16
branches, with h[m] = h[1023 − m]. Both coefficient macros hold the same
512 words. Word w holds coef = h[w] and slope = h[w + 1] − h[w], both in
Q1.15, and word 511 has slope 0 because h[512] = h[511]. Table 11 gives the
word and fraction read for point m and fraction f (0 to 4,095). The upper
half is thereby interpolated toward its next point, exactly as direct
interpolation of the full prototype.

.. table:: Table 11. Coefficient address

   =================================  ===========  ==============
   Point and fraction                 Word         Fraction used
   =================================  ===========  ==============
   m < 512                            m            f
   512 <= m <= 1022, f not 0          1022 − m     4096 − f
   512 <= m <= 1023, f = 0            1023 − m     0
   m = 1023, f not 0                  none         h = 0
   =================================  ===========  ==============

7.5 Lane arithmetic
-------------------

A lane computes each tap and the result exactly as below, with ``>>>`` an
arithmetic (floor) shift and sat24 a limit to the 24-bit range.

.. code-block:: text

   h   = (coef * 4096 + slope * fraction) >>> 10        19-bit signed, exact
   acc = acc + h * x                                    48-bit signed, starts at 0
   y   = sat24((acc + 2^16) >>> 17)

The sample x is zero for a tap that reads as zero (section 7.2). The
accumulator cannot overflow, because the magnitude of h stays below 2^18
and that of x is at most 2^23, so 64 products stay below 2^47.


8 Routing and Output
====================

8.1 Slots and crossfade
-----------------------

Each output slot S has a primary channel p, a backup channel b and a fade
length L from its SLOT register. The slot's output is formed from the
converted samples of the same output frame with a backup weight w.

.. code-block:: text

   R   = ceil(65536 / L)
   w   = min(65536, k * R)                  k = 0 to L
   out = sat24((P * (65536 - w) + B * w + 32768) >>> 16)

P is the converted sample of channel p, whatever the state of its port. A
port that has stopped decays to silence through the tap rules of section
7.2, so a fade never starts with a step. B is the converted sample of
channel b, or 0 while the port of channel b is not valid for conversion.
With w = 0 the output is exactly P, and with k = L it is exactly B. For
L = 100, for example, R = 656, and k = 100 gives w = 65,536.

The fade counter k moves by one per output frame. A fade always completes,
so the direction can change only when k is 0 or L. Table 12 gives the
states. The state and k are updated at each output frame event from the
port validity of that frame, and the frame's output uses the updated k.

.. table:: Table 12. Slot states

   ==============  ==========================  ==================================================================
   State           k                           Next
   ==============  ==========================  ==================================================================
   NORMAL          0                           a lost primary gives TO_BACKUP with k = 1, else NORMAL (out = P)
   TO_BACKUP       rises by 1 each frame       at k = L a valid primary gives TO_PRIMARY, else BACKUP
   BACKUP          L                           a valid primary gives TO_PRIMARY with k = L − 1, else BACKUP (out = B)
   TO_PRIMARY      falls by 1 each frame       at k = 0 a lost primary gives TO_BACKUP, else NORMAL
   ==============  ==========================  ==================================================================

A slot whose primary is lost thus reaches its backup in exactly L output
samples. If the backup's port is lost too, B is 0 and the slot fades to
silence. A primary that returns during TO_BACKUP does not stop the fade,
and the slot fades back in once k reaches L. A converter soft reset or a
clear run bit makes every slot write 0 and return to NORMAL with k = 0.
Slots of frames already routed may leave as routed or as 0.

8.2 Output buffer
-----------------

The two-port macro holds the converted store and the output ring. Port A
runs on ``clk_core`` and port B on ``mclk``. Table 13 gives the words.

.. table:: Table 13. Output buffer words

   ===============  ============================================  =========  ========
   Words            Content                                       Written    Read
   ===============  ============================================  =========  ========
   0x00 to 0x3F     converted store, 32 x (F mod 2) + channel     port A     port A
   0x80 to 0xFF     output ring, 0x80 + 32 x (F mod 4) + slot     port A     port B
   ===============  ============================================  =========  ========

The transmit frame index crosses to the core as a 3-bit Gray count, and a
change of its synchronized value is the output frame event. While the
transmit ports send frame k, port B reads ring frame k mod 4. The rounds
started by the change of the index to G write converted store G mod 2.
During the next frame, while the transmit ports send frame G + 1, the
routing stage reads that store and writes ring frame (G + 3) mod 4. The
core thus writes frame k + 2 while the transmit ports read frame k, and a
sample converted in the rounds started at G leaves in frame G + 3.

Transmit frames are counted from 0 at the release of ``rst_n``, and the
first output frame event is the change of the index to 1. The first ring
frame that the core writes is therefore sent in frame 4. Frames 0 to 3
carry zero samples (``tx_data`` low), while the bit clocks and frame syncs
run as usual.


9 Digital PLL
=============

References are numbered 0 to 3 for the receive ports and 4 for the word
clock input, whose event is its rising edge. A reference is valid for the
PLL (STATUS[8:4]) while its frame period lies within PLL_TOLERANCE of
PLL_NOMINAL. This window is separate from the conversion window of section
7.2, but a reference's period filter restarts after EST_TIMEOUT core cycles
without an event, so EST_TIMEOUT must exceed the reference frame period. A
reference becomes valid once its period filter has taken 16 periods. It is
lost 23/16 to 24/16 nominal periods after its last event, or EST_TIMEOUT
core cycles after it if that is sooner. A receive port in soft reset is not
valid from two core cycles after the write. The PLL locks to the valid
reference that comes first in PLL_PRIORITY.

At each event of the selected reference the PLL samples the DCO period
count and forms the phase error e = expected − sampled count, in MCLK
periods and modulo 2^16. The expected count advances by 256 per event at
transmit divider 0, by 512 at divider 1 and by 1,024 at dividers 2 and 3.
The first event after a switch sets the expected count to the sampled one,
so its error is 0. The tuning word becomes the integrator plus e x 2^P, and
the integrator then adds e x 2^I, where P and I are the shifts in
PLL_GAINS (values above 24 act as 24). Both sums are limited to 0 to
2^24 − 1. PLL_PHASE holds the last e. STATUS[9] is set once PLL_LOCK[15:8]
consecutive events of the tracked reference have an error of at most
PLL_LOCK[7:0] in magnitude, and a larger error or a switch clears it. With
the reset values the PLL reports lock after 32 such events.

When the selected reference is lost, the PLL holds over. It freezes the
integrator, drops the proportional term and sets STATUS[10]. It then locks
to the next valid reference in priority. At every switch the phase
accumulator is rebased so that the first phase error is zero, and the
output phase does not step. A return to a reference of higher priority
follows the same rule. The tuning word leaves with a one-cycle strobe,
which is held low while ``test_mode`` is 1. The tuning word is 2^23 (the
DCO's centre) after reset and is strobed once when the PLL leaves reset.

STATUS[11] and ``status_alarm`` are 1 while no reference in PLL_PRIORITY is
valid for the PLL. This covers holdover with no reference to switch to, and
the time after reset before any reference qualifies.


10 Resets
=========

``rst_n`` resets the whole chip. Each clock domain has its own synchronizer
with asynchronous assertion and release after two edges of its own clock,
so the order in which the domains leave reset is free. With ``test_mode``
at 1, ``rst_n`` reaches every register directly, every clock domain runs
on the ``clk_core`` pad, and the tuning strobe is held low. With
``scan_en`` at 0 the chip then works as in functional use on that one
clock, which production test relies on. Register RESET gives a
soft reset to each receive port, to the transmit domain, to the converter
and to the PLL. A soft reset is a level that only stops transfers. The
register file, the ring port, the FIFO pointers, the frame event toggles
and the transmit frame index are reset only by ``rst_n``, so no RW register
changes value under a soft reset. Table 14 gives the behaviour of each
reset.

.. list-table:: Table 14. Reset behaviour
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - Every domain is in reset. ``ring_dout``, ``tx_data`` and
       ``tx_fsync`` are low, and no tuning strobe is sent.
     - Registers hold their reset values. Run is clear, so the converter
       writes silence. Transmit frames 0 to 3 carry zero samples
       (section 8.2). The ring port is armed after 55 idle bits. The
       tuning word 2^23 is strobed once. ``status_alarm`` is high until a
       reference is valid for the PLL.
   * - RESET[n], receive port n
     - Port n writes nothing into its FIFO and drops the frame in progress.
       Entries already in the FIFO are still drained. Port n is marked lost
       in the core cycle in which the bit is written, and its channels
       decay through the frames already stored.
     - Port n writes again from the next frame sync, slot 0 entry first,
       and its frame numbers continue without a gap. That entry starts a
       new history window (section 7.2), so no frame from before the reset
       is read again.
   * - RESET[4], transmit
     - ``tx_data`` and ``tx_fsync`` are low. The bit clocks and the frame
       counter keep running. Writes to CONTROL are refused.
     - The first whole frame after release carries its ring frame.
   * - RESET[5], converter
     - The scheduler, lanes, writer, routing stage and the estimator's
       position state are held in reset. The writer drains the FIFOs and
       discards the samples, and silence is written to the output ring.
       Writes to conv registers and to COEF are refused. STATUS[3:0] read 0.
     - Conversion resumes at an output frame event and every slot starts
       in NORMAL. Every tap of a port reads as zero until the writer has
       stored its next slot 0 entry, and ports become valid again under
       the rule of section 7.2.
   * - RESET[6], PLL
     - The PLL and the DCO port are in their reset state, with the
       integrator at 2^23. No tuning strobe is sent, so MCLK keeps its last
       frequency. Writes to pll registers are refused. PLL_TUNE reads 2^23
       and PLL_PHASE 0.
     - The tuning word 2^23 is strobed once, and reference selection
       starts afresh.

A soft reset takes effect in its domain once it has passed that domain's
two-flop synchronizer. A FIFO entry is written whole or not at all. A
transmit soft reset cuts short the slot under way, and ``tx_data`` and
``tx_fsync`` are low from the first falling edge of the bit clock after the
synchronizer.


11 Shared Resources and Ordering
================================

Table 15 gives the outcome wherever two requests can meet on one address
or resource, and says where the order is free.

.. list-table:: Table 15. Outcomes when requests meet
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - history writer and a lane on one bank
     - The lane reads, and the write waits for a cycle in which no lane
       reads that bank, at most one round (72 core cycles). The FIFO never
       fills from this wait, because slots arrive at least 1.28 us
       (147 core cycles) apart.
   * - writes from several FIFOs to one bank
     - The order is free, and each waits at most one round.
   * - two lanes and the routing stage on port A
     - Lane 0 first, then lane 1 (then lane 2) from its one-word holding
       register, then the routing stage.
   * - port A and port B of the output buffer
     - Never one address. The routing stage writes ring frame k + 2 while
       port B reads frame k, and port B may reach frame k + 1 before the
       core sees the index change. The order between them is free.
   * - rounds and routing on the converted store
     - Never one word, because they use stores G mod 2 and (G − 1) mod 2.
   * - history writer and a round on the window of one port
     - Each tap is checked against the window in force when it is read,
       so a slot 0 entry stored during a round moves the window between
       two taps of that round. A word is overwritten only after its old
       frame has left the window, so a tap never returns a sample of
       another frame.
   * - ring write to a domain in soft reset
     - Refused, err 1, ERROR[0], or ERROR[2] alone for a write that Table 8
       refuses with ERROR[2].
   * - coefficient write with run set
     - Refused, err 1, ERROR[1].
   * - coefficient write with run set and the converter in reset
     - Refused, err 1. ERROR[0] is set, and ERROR[1] may also be set.
   * - coefficient write just after run is cleared
     - Refused with err 1 and ERROR[1] while a lane still finishes its
       round. The lanes are idle within 72 core cycles of run clearing,
       long before the next ring access at the specified clocks, so the
       write normally lands.
   * - error event and a W1C write on one ERROR bit in the same core cycle
     - The bit stays set.
   * - reference that returns during holdover
     - The same rebase rule as a switch applies, with no phase step.
   * - primary that returns during a fade
     - The fade completes, then the slot fades back in.
   * - slot whose backup is lost
     - The slot fades to silence (B = 0).
   * - SLOT write while that slot fades
     - The rest of that fade is not specified, so slots are changed in
       NORMAL.
   * - two ring packets back to back
     - At least 2 idle bits lie between them, and ``ring_dout`` keeps that
       spacing. Closer packets are not specified.
   * - ring packets to one chip
     - Executed in the order they arrive.
   * - ring packet within 55 idle bits after ``rst_n``
     - Ignored and not forwarded.
   * - soft reset written while a transfer is under way
     - The transfer in that domain stops as in Table 14 (frame dropped,
       slot cut, round abandoned, strobe withheld), and no RW register
       changes.
   * - receive FIFO full
     - The new sample is dropped, and ERROR[4 + n] is set.
