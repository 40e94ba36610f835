==============================
Hearthstone-ASRC Design Review
==============================

1 Findings
==========

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. Every
finding below was shown with a failing case and fixed in the plan, and no
requirement was eased. Rows C1 to C6 come from later reviews of the
interface decisions, in which each case held once the fix was made. Row A1
comes from the review of a later architecture change, the move of a
coefficient macro out of row B, whose failing case is a placement trial.
Rows A2 and A3 come from the review of two pipeline changes made for
timing closure, whose failing cases are timing reports of routed chips.
Rows A4 to A10 are faults at the chip's pins found on the frozen RTL, whose
failing cases are bench runs, and their mends in three RTL changes.
Bench runs are named test=NAME, and flow runs by the check that covers
them.
Table 1 gives the findings.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Point 520 at fraction 0.5 read word 503 and added half its slope,
       which by symmetry is h[519] − h[520], giving h(519.5) instead of
       h(520.5). Over points 512 to 1023 the tap error reached 0.115 of the
       peak coefficient (−23 dB for a branch), and at point 512 the stored
       slope was 0.
     - serious
     - A point m from 512 to 1023 reads word 1022 − m with fraction 1 − f,
       or word 1023 − m with fraction 0 when f is 0. Beyond point 1023 the
       coefficient is zero.
     - reference model over all 1,024 points against direct interpolation,
       test=workload, test=ratio
   * - R2
     - The DCO period count was sampled as binary across clocks. A step
       from 0x12FF to 0x1300 changes nine bits, and a capture in the
       aperture can read 0x13FF or 0x1200, a whole frame of phase. In lock
       the fault repeats at every reference event.
     - serious
     - The DCO presents the count in Gray code, converted to binary after
       the capture register, inside the six-cycle budget.
     - test=pll_lock, with a DCO model at a random MCLK phase and a bound
       of one count on the phase error step in lock
   * - R3
     - Coefficients were accepted only with the converter stopped, and the
       only stop was its soft reset, in which every write is refused. The
       lanes filtered with the power-up contents of the SRAMs.
     - moderate
     - A run bit, cleared by ``rst_n``. With run clear the converter is
       idle, writes silence and accepts coefficient writes. With run set
       they are refused and flagged.
     - test=ring
   * - R4
     - Both lanes finish a round in the same cycle, 16 times a frame, and
       write port A of the two-port macro while the routing stage uses it
       too.
     - minor
     - One-word holding registers, with port A serving lane 0, lane 1
       (lane 2), then the routing stage.
     - test=workload, every slot of every frame
   * - R5
     - References were judged against the output. Port 0 at +900 ppm is
       the reference and port 1 at −200 ppm reads −1,100 ppm and is lost.
       When port 0 is unplugged, holdover lasts forever. An integrator
       reset to 0 gave tune 0 (−1,953 ppm), and scan shift strobed random
       words into the DCO.
     - serious
     - A reference is valid for the PLL within ±1,900 ppm of a programmed
       nominal period, apart from the conversion window. That window
       resets to 1,050 ppm, so ports within ±1,000 ppm are converted and
       port 1 at −1,100 ppm is still lost. The integrator resets to 2^23
       and strobes once, and the strobe is held low in test mode.
       ``status_alarm`` is set while no reference in PLL_PRIORITY is valid.
     - test=pll_switch, test=pll_lock
   * - R6
     - The bit clock of port 1 stops while its position keeps advancing.
       After 64 frames each tap reads a word written 128 frames earlier,
       and a 256-sample fade plays about 192 samples of audio 1.33 ms old.
     - serious
     - Each history word carries the low 8 bits of its input frame number.
       A tap with an unexpected tag, or outside the window of rows C1 and
       C5, reads as zero, so the primary decays to silence through the
       filter while the slot fades (row C6).
     - test=fade
   * - R7
     - A soft reset cleared one side of a crossing. An empty FIFO with both
       pointers at 5 showed 11 entries, a frame toggle gave a false event
       and a PLL phase error of −171 MCLK periods, and a transmit frame
       index going from 5 to 0 could be captured as any value.
     - serious
     - FIFO pointers, frame toggles and the transmit frame index are reset
       only by ``rst_n``, on both sides together. A soft reset only stops
       transfers, and a port is marked lost as soon as its soft reset is
       written.
     - test=resets, each reset alone in mid-traffic with an access in the
       first cycle after it ends
   * - R8
     - The receive window is 40 − 20 − 18 = 2.0 ns, and 0.48 ns remain
       after uncertainty and setup. The input pad's fall delay is 1.24 ns
       at a 1.2 ns edge against 0.6 ns of clock pad and tree, so slack was
       −0.21 ns.
     - serious
     - Every input is constrained with a 1.0 ns transition. Each
       ``rx_bclk`` tree gets about 2 ns of designed insertion delay at its
       root, and the capture registers sit at the pads.
     - sign-off timing in func at the slow corner, receive paths in the
       run records
   * - R9
     - The ``pad`` net of ``sg13g2_IOPadAnalog`` is about 3.1 ohm from bond
       pad to core-side pin. At 8 mA that is 25 mV, above 2% of 1.2 V
       (24 mV) before any routing.
     - serious
     - The AVDD budget of 2% is counted from the pad's core-side pin to
       the DCO pins, as for the core rails. The pad's own 3.1 ohm goes to
       the analog team as a separate figure.
     - AVDD drop script on the sign-off IR results, hand-off notes with
       the DCO views
   * - R10
     - Four 416.64 um macros 40 um apart need 1,787 um, while the 52% core
       is about 1,720 to 1,770 um wide.
     - moderate
     - Macros stand at least 30 um apart, so four macros need 1,757 um.
       The measured core is 1,820.64 um wide, and row B holds three
       macros because the nets that cross it need channel as well (row A1).
     - floorplan check in CI (macro legality, spacing, orientation,
       utilization)
   * - R11
     - A third coefficient macro made row B 2,243 um wide, 393 um wider
       than the planned core.
     - moderate
     - Two lanes are kept, so no third macro is built. A third lane would
       have its macro in the upper region, since the east end of row C is
       the corridor of lane 1 (row A1), and the core and die would be sized
       again.
     - first-synthesis run record of the lane count
   * - C1
     - The 8-bit history tag repeats after 256 frames. A port stopped for a
       multiple of 256 frames finds matching tags again and replays old
       audio.
     - serious
     - A tap also reads as zero unless it is 1 to 127 frames older than
       last_frame, the last frame stored for the port, modulo 2^16.
     - reference model, test=tag_wrap
   * - C2
     - The history writer and the estimator had no common frame number,
       so a position could name a frame that the writer had numbered
       differently.
     - serious
     - The frame event toggles when the slot 0 entry enters the FIFO. The
       writer and the estimator both count slot 0 entries, from 0 at
       ``rst_n``.
     - test=ratio, test=resets
   * - C3
     - A chip that leaves reset during a ring packet takes a 1 in the
       payload for a start bit and executes a false packet.
     - serious
     - After ``rst_n`` the ring port takes no start bit until it has seen
       55 idle bits, one more than the 54 bits that follow a start bit.
     - test=ring, test=resets
   * - C4
     - The plan did not say what a slot does when its primary returns
       during or after a fade to its backup.
     - moderate
     - A fade always completes. The slot then fades back to its primary
       over the same length. The primary is converted in every state, so
       neither direction starts from a step.
     - test=fade
   * - C5
     - Power-up contents, words left from frames discarded under a
       converter soft reset, and frames from before a port stopped keep
       tags that can match. A port that restarts is placed two frames
       behind its newest frame again, so its older taps reach back across
       the gap and replay audio from before the stop. A random power-up
       tag matches once in 256 reads, and a port that stops within a frame
       leaves older words in the rest of that frame.
     - serious
     - The writer keeps first_frame, the first frame stored after
       ``rst_n``, a converter soft reset, a port soft reset, a frame event
       timeout or a break in slot order, and no frame before it is read.
       The newest stored frame is not read either. On a long run
       first_frame follows last_frame − 127, so the window never wraps at
       2^16 frames. The estimator keeps I two frames behind the newest
       stored frame.
     - reference model with random power-up tags, test=tag_wrap,
       test=resets
   * - C6
     - A primary whose port was lost was read as 0, so its fade began with
       a step from the full primary to 1/L of the backup, up to full scale
       in one sample.
     - serious
     - P is the converted primary whatever the state of its port, which
       decays through the tap rules once it stops. Only B is 0 while its
       port is not valid.
     - reference model, test=fade
   * - A1
     - Row B held ``u_coef0``, ``u_hist3``, ``u_hist4`` and ``u_coef1``.
       About 570 nets cross rows B and C between the lane channel and the
       upper region, and the four macros left about 150 um of channel
       beside and between them. In the placement trial global routing
       overflowed 3,928 times.
     - moderate
     - ``u_coef1`` moves to the upper region at core (1,404.00, 1,149.12),
       R0 with pins south, above an open corridor east of rows B and C
       that serves lane 1. The floorplan script moves it whenever four
       macros would leave less than 250 um of channel. The overflow was
       then 0. Lane 1 registers the captured word again at the same stage
       as lane 0, so its latency is unchanged.
     - floorplan check in CI, global-route overflow at placement
   * - A2
     - The register file answered a read in one core cycle from sources
       all over the die. On the second full pass the read missed setup by
       1.94 ns (``u_core.u_regs.addr_q`` to ``u_core.u_regs.ack_rdata_q``,
       a nand4 into a 227 um net and two hold delay cells).
     - moderate
     - The read data takes two cycles: the first selects within three
       groups (settings, unit status and counters, slot table) and
       registers each, the second merges them. The acknowledge toggle and
       the error flag still change in the first cycle, because the ring
       allows 8 of its cycles for the whole access and runs on the core
       clock in test mode. The data follows one core cycle behind the
       toggle, while the toggle is still in the ring's synchronizer.
     - test=ring (every readable register read back to back), test=resets
       (a read in the first packet after each reset), test=test_mode
       (reads with the ring on the core clock), sign-off slack
   * - A3
     - The crossbar compared each lane's tag with the selected bank's word
       in the select cycle, so the tag went out to eight far bank
       registers and the match came back in one cycle. With the ECO the
       read return still missed setup by 0.596 ns
       (``u_core.u_xbar.tag_pipe_q`` to ``u_core.u_xbar.rd_data_q``).
     - moderate
     - Each bank compares its captured word with every lane's tag as the
       word enters its far register, one cycle earlier, and the match
       travels back with the word. The latency and the lane schedule are
       unchanged.
     - test=workload (sine fit of every slot), test=tag_wrap (taps with a
       stale tag read as zero), test=fade, sign-off slack
   * - A4
     - A running port's published position was formed one output frame
       ahead from the previous target, its ratio and a 1/16 correction,
       with nothing to bound it by the frames that had arrived. A frame
       event 1,271 cycles old against a period of 1,197 gave the target
       368.06 while frame 369 was the newest, one frame behind. An early
       frame sync loaded a 155-cycle period into the filter, the ratio
       became 7.73 and the position ran six frames ahead, then stepped
       back. A divider change from 1 to 0 left the position 0.38 to 0.48
       frame ahead of its target, one frame behind the newest.
     - serious
     - The frame fraction of the target is held below one frame, and the
       target lags 1/64 frame more. A period more than 64 cycles off the
       filter is dropped and restarts the filter's count, so the ratio
       never takes it. A running port's new position may move into the
       frame of the next frame event but no further, and is held at
       publication until that event has arrived. A tracking port ahead of
       its target is slowed and never stepped back.
     - test=late_frame, test=early_sync, test=divider_change, test=fade
       (stopped primaries keep their tone), test=ratio
   * - A5
     - A transmit soft reset was taken only at bit 8 of a slot and used
       only at the next load, so ``tx_data`` carried the rest of the slot
       under way, 20 bits and 0.9 us after the synchronizer in one case.
     - moderate
     - The synchronized reset holds the serializers' output bit low from
       the first falling bit clock edge after it, and to the next load
       edge, so a release in mid-slot sends no remainder.
     - test=tx_reset
   * - A6
     - A receive soft reset held the window restart for its whole length,
       so a slot 0 entry still in the FIFO from before it, stored during
       the reset, opened a window of one frame. Every tap of the port read
       0 from the next read, and its slots' fades began with a step.
     - serious
     - The restart is armed at the release. Entries drained during the
       reset extend the old window (row A9 gives the case of a stopped bit
       clock).
     - test=rx_reset_window, test=resets, test=fade
   * - A7
     - At a divider change the bit clock mux passed one MCLK rising edge
       and then switched to the gated divided clock, which was low, so
       ``tx_bclk`` and the falling-edge tree carried a pulse as short as
       the select path. The constraints held the switch by case analysis,
       so no mode timed it.
     - serious
     - MCLK and the divided clock each pass their own latch gate into an
       OR. One side is gated on only after the other is off, and both
       enables launch on the falling MCLK edge, away from the edge that
       moves either gated clock. The functional mode times both gates'
       enables, the divided one against a divided clock at divide by 2.
     - clock switch simulation with the kit's cell models
       (``make clock-switch``), sign-off timing in func
   * - A8
     - A transmit soft reset released after bit 8 of slot 7 was still in
       force at the next frame's first load edge, because the load took
       the reset as sampled at bit 8 of the slot before. That frame had no
       frame sync on any port and a zero slot 0 sample.
     - moderate
     - The load edge takes the synchronized reset level alone. The words
       of each slot are fetched during a reset too, so a late release
       loads a whole frame.
     - test=lag_resets (a release in slot 7 at divide by 4)
   * - A9
     - With a receive port's bit clock stopped just after a slot 0 sample,
       a soft reset set and released while the clock was stopped let that
       entry be written at the clock's first rising edge, ahead of the
       release. It was stored after the release, opened the new window a
       frame early, and failed the crossbar's assertion that every entry
       from before a reset is stored before its release.
     - moderate
     - The crossbar toggles a port's epoch at each release, and the
       receive side tags every entry with the epoch that it has
       synchronized. Only a slot 0 entry of the current epoch opens the
       window, so an entry written before the release took effect on the
       bit clock side extends the old one. The assertion is removed.
     - test=lag_resets (a receive reset across a stopped bit clock)
   * - A10
     - Two entries written before a receive soft reset had taken effect
       still opened the new window. A port timed out with its bit clock
       stopped after a slot 0 sample, so its restart was armed, and the
       entry written when the clock came back during the reset carried
       the current epoch. With two resets set and released while the
       clock was stopped, the epoch toggled back to the waiting entry's
       value.
     - moderate
     - No entry opens a window while the port's soft reset is set. The
       bit clock side returns the epoch through a ``sync_2ff``, and a
       release toggles the epoch only once the returned value equals it.
       A release before that leaves the toggle on its way, and that toggle
       marks the entries after both releases.
     - test=lag_resets (a reset after a timeout, and two resets, across a
       stopped bit clock)
