================================
Run Record: Mutant Survivors
================================

1 Survivors
===========

The sign-off command's mutation check at commit e359ac6 (release build
folder, ``signoff run --release``) caught 27 of 30 mutants of the whole
design and 15 of 20 of the control logic, one more of the control logic
being proved equivalent. Table 1 lists the eight survivors as the command
names them, with the outcome. Each was worked through against the
interface specification; two got a better test, and the other six are
listed with the reason why no check at the chip's pins can see them, or
why none was built.

.. list-table:: Table 1. Surviving mutants at commit e359ac6
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 109 (control)
     - ``rtl/dpll.sv``: ``(start_q || hold_pending_q) && !busy`` stuck at
       0, so the integrator is never launched alone (start-up strobe,
       holdover)
     - killed by ``test=pll_lock`` (Section 2)
   * - 18 (all)
     - ``rtl/asrc_core.sv``: ``lanes_busy`` stuck at 0, so a coefficient
       write is never refused while a lane finishes its round
     - killed by ``test=test_mode`` (Section 2)
   * - 25 (all)
     - ``rtl/route_fade.sv``: the load enable of ``fade_update_q`` stuck
       at 1
     - equivalent in ``func``: the register's inputs do not change from
       the UPDATE state until the slot is written, and nothing reads it
       in the LOAD and IDLE states; only with ``scan_en`` at 1 does the
       gated fade clock run every cycle
   * - 101 (control)
     - ``rtl/route_fade.sv``: ``swept_q`` never set
     - no difference at the pins: with run clear the routing stage sweeps
       silence into the output ring again and again instead of once; the
       ring holds zeros either way, and a sweep ends within 128 cycles of
       run being set, long before the first frame's rounds end (1,152
       cycles). Only power differs
   * - 107 (control)
     - ``rtl/conv_scheduler.sv``: a frame event during a running frame is
       never queued (``pending_q``)
     - unreachable at the specified clocks: 16 rounds take 1,152 core
       cycles, and output frame events are at least 1,196 cycles apart at
       MCLK +1,953 ppm. In test mode (256-cycle frames) it can be reached,
       but the specification does not define an overloaded converter
   * - 91 (control)
     - ``rtl/rate_estimator.sv``: bit 0 of the period count of stream 3
       (receive port 3) inverted
     - not specified at the pins: the count still saturates, a little
       later, and only the filter's gain schedule in the first periods
       differs; the interface gives neither the filter law nor the time
       for a reference to qualify, and conversion waits 66 frame events,
       by which time the filters agree
   * - 93 (control)
     - ``rtl/reset_sync.sv``: ``u_rst_rx1.stage2_q`` stuck at 1, so the
       bit clock domain of receive port 1 is never reset by ``rst_n``
     - not killed: after the release the core drains stale FIFO entries,
       which the history clear drops. The one specified sign, ERROR[5]
       after an ``rst_n`` longer than about 22 us, depends on the parity
       of the overflow toggle, so a check of it would not be
       deterministic
   * - 16 (all)
     - ``rtl/reset_sync.sv``: ``u_rst_rx2.stage2_q`` without reset
     - not killed: with ``rx_bclk[2]`` running, the domain enters reset
       one bit clock late; it differs only if that bit clock stops across
       ``rst_n`` and restarts after the release. A run that does so and
       then fits port 2's channels would show up to 15 stale entries and
       one false frame event; it was not built

2 New Checks
============

The DCO model (``views/asrc_dco.v``) started at the centre word 2^23,
which hid a missing start-up strobe. A DCO's power-up word is not given,
so the model now starts at a random word over the whole range.
``test=pll_lock`` reads MCLK over 5 us after reset and now holds it to
+/-2 ppm of the centre (it was +/-20 ppm); the model's MCLK is exact at
2^23, and 2 ppm is five times the rounding of two edges to 1 ps. On a copy
of ``rtl/dpll.sv`` with mutant 109's change the run fails with "MCLK at
522.93 ppm after reset, the DCO centre expected from the strobe of 2^23".
``test=pll_lock`` and ``test=pll_switch`` pass with seeds 1, 2 and 3 on
the new model.

``test=test_mode`` now ends with eight trials in which run is set and
cleared 220 to 283 ring cycles later, followed at once by a coefficient
write. In test mode the ring runs on the core clock, so the write lands
57 core cycles after run clears, within a 72-cycle round, and the
interface specification requires it to be refused with ERROR[1] while a
lane finishes its round. The design refuses 2 of the 8; at least one must
be refused, and ERROR must show exactly what was refused. With mutant
18's change the run fails with "coefficient write after run clears: none
of 8 refused". The run grows from 2,195 to 2,638 us of simulated time, in
test mode, which simulates at about 4 ms a second. The mutated copy was
built without the RTL assertion in ``rtl/mac_lane.sv`` that a write to a
busy lane's coefficient macro otherwise stops on first; the sign-off's
mutated netlist has no assertions.

3 Sign-off Result
=================

The mutated copies for 109 and 18 were written by hand to match the
command's description and run with ``tb/run_bench.sh`` and
``BENCH_REPLACE``. The sign-off run of commit d112bfb, which adds both
checks (run record Release 1.1), reports mutant 18 caught by
``test=test_mode`` and mutant 109 by ``test=pll_lock``: 28 of 30 (93.3%)
and 16 of 20 (80%), with the other six of Table 1 surviving as listed.

4 After the Converter Mends
===========================

The mutants are drawn from the RTL's lines, so the mended RTL of commit
31f2144 gives a new set. The command's check in CI on that commit caught
27 of 30 of the whole design (90%) and 17 of 20 of the control logic
(85%), one more proved equivalent. Table 2 maps the six survivors to those
of Table 1.

.. list-table:: Table 2. Surviving mutants at commit 31f2144
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 17 (all)
     - ``rtl/reset_sync.sv``: ``u_rst_rx2.stage2_q`` without reset
     - as mutant 16 of Table 1
   * - 92 (control)
     - ``rtl/reset_sync.sv``: ``u_rst_rx1.stage2_q`` stuck at 1
     - as mutant 93 of Table 1
   * - 27 (all)
     - ``rtl/route_fade.sv``: ``state_q == UPDATE`` stuck at 1 in the
       logic of ``fade_update_q``
     - as mutant 25 of Table 1
   * - 100 (control)
     - ``rtl/route_fade.sv``: ``swept_q`` never set
     - as mutant 101 of Table 1
   * - 107 (control)
     - ``rtl/conv_scheduler.sv``: a frame event during a running frame is
       never queued
     - as mutant 107 of Table 1
   * - 25 (all)
     - ``rtl/rate_estimator.sv``: bit 16 of ``divisor_q`` forced to 0
       while a converter soft reset is held, the branch in which the
       estimator's datapath registers hold their values
     - equivalent at the pins: the engine is idle through the reset and
       loads ``divisor_q`` in its first state after the next output frame
       event, before the divider, the period window or any position reads
       it

5 After the Soft Reset Mends
============================

The mended RTL of commit da5ee55 gives a new draw. The command's check on
commit d46c9c8, which adds the bench's checks for the soft reset mends,
caught 28 of 30 of the whole design (93.3%) and 17 of 20 of the control
logic (85%), one more proved equivalent. The survivors are 17 and 27 of the
whole design and 92, 100 and 107 of the control logic, each the change
that Table 2 lists under its number. Mutant 25 is now a bit of the
estimator's ``divisor_q`` held at 0 in its setup state, which
``test=lag_resets`` catches.

6 After the Receive Window Mend
===============================

The RTL of commit bc2a4e7 gives another draw. The command's check on commit
b8f5ca1, which adds the bench's checks for that mend (``signoff run
--only lock,design,bench,coverage,mutants``), caught 28 of 30 of the whole
design (93.3%) and 17 of 20 of the control logic (85%), one more proved
equivalent. The survivors are 17 and 27 of the whole design and 92 of the
control logic, each the change that Table 2 lists under its number, and
two that Table 2 lists under other numbers: 101 (control), ``swept_q``
never set, as mutant 100 of Table 2, and 108 (control), ``pending_q``
never set, so that a frame event during a running frame is never queued,
as mutant 107 of Table 2.
