=============================
Run Record: Bench Run Time
=============================

1 Runs
======

The chip testbench's eleven runs took 34.4 s together in the release 1.0
sign-off and 40 to 42 s in CI dry runs on a loaded machine, against the
30 s aimed at. The bench of commit f221da6 was built by
``tb/run_bench.sh`` (Verilator 5.046, 8 compile jobs, sign-off's -O1
flags) on an idle machine and run once, with ``perf record`` on two of
the runs. Table 1 gives the simulated and wall times of each run.

.. list-table:: Table 1. Bench runs, idle machine, commit f221da6
   :header-rows: 1

   * - Run
     - Simulated (us)
     - Wall (s)
     - Coefficient table load
   * - ``test=workload``
     - 3,945
     - 2.83
     - yes
   * - ``test=workload +seed=2``
     - 3,945
     - 2.76
     - yes
   * - ``test=ratio``
     - 3,763
     - 2.59
     - yes
   * - ``test=pll_lock``
     - 2,257
     - 1.17
     - no
   * - ``test=pll_switch``
     - 2,303
     - 1.32
     - no
   * - ``test=fade``
     - 6,463
     - 3.72
     - yes
   * - ``test=tag_wrap``
     - 5,691
     - 3.39
     - yes
   * - ``test=ring``
     - 2,187
     - 1.15
     - no
   * - ``test=resets``
     - 6,283
     - 3.69
     - yes
   * - ``test=slot_break``
     - 1,452
     - 0.88
     - no
   * - ``test=test_mode``
     - 2,195
     - 0.39
     - no
   * - total
     - 40,485
     - 23.88
     -

2 Where the time goes
=====================

Six runs convert audio and therefore load the whole 512-word prototype
table first. The ring takes one word per 55-bit packet with the two idle
bits that the interface specification requires between packets, so a
load lasts 512 x 57 ring cycles of 100 ns, 2.92 ms. The six loads are
17.5 ms of the 40.5 ms simulated. In ``test=workload`` the note
"coefficient table loaded" came 2.98 s into a 3.80 s run (machine loaded
by one four-thread job). The rest of the long runs is set by the
specification's spans: a 256-sample crossfade (``test=fade``), a stop of
160 frames past the 131 frames at which tags match again
(``test=tag_wrap``), and each domain's reset in mid-traffic with 32 frames
of traffic after it (``test=resets``).

The profile of ``test=fade`` shows the scheduler's trigger evaluation and
resumption (``eval_triggers_vec__act`` 12.8%, ``eval_act`` 9.3%,
``VlTriggerScheduler`` 12.4%) and the RTL's clocked blocks
(``nba_sequent`` 9.1% and the largest ``act_sequent`` block, the PLL's
silence counters, 4.6%). The bench's own processes are each below 1.3%.
On average a core cycle costs about 5 us of wall time (23.9 s for
40.5 ms at 8.70 ns).

3 Outcome
=========

The bench was not shortened. Fewer table words, a faster ring clock or
shorter fades would each drop a check item or run the ring outside the
interface specification, and the runs are sign-off's items one for one.
The bench stays at 23.9 s on an idle machine and about 35 to 42 s under
load, a listed miss against the 30 s aimed at. Gate-level runs and
mutants passed within the sign-off command's time-outs in the release 1.0
run.
