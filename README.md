# Hearthstone-ASRC

Hearthstone-ASRC is a 32-channel asynchronous sample-rate converter and
audio clock bridge, built as a standalone IHP SG13G2 chip in a 64-lead QFN.
Four TDM8 receive ports, each on its own bit clock, are converted by two
64-tap polyphase MAC lanes to one output rate, which a digital PLL locks to
a selected reference through an on-chip DCO, and leave on four TDM8
transmit ports. The core clock is 115 MHz. The chip holds about 42,000
standard cells, eleven SRAM macros, the DCO black box and a 63-pad ring,
and is implemented flat as one level.

![Routed chip](runs/layout.png)

The RTL has since been changed at commits 31f2144, da5ee55 and bc2a4e7
for faults at the pins (design review rows A4 to A10), and the chip was
laid out again. The table below stays that of release 1.2. The current
layout (run record DCO Supply Bar Space, picture
`runs/layout_dco_bar_space.png`) is the receive window mends layout (run
record Receive Window Mends, flow of commit fe9f5dc) with the DCO
abstract of commit 2bfd485, whose `avdd` bars stand 5.0 um inside the
`avss` bars, so that the chip meets the kit's recommended TopMetal2 rule
TM2.bR (see Known issues). Its cells and signal routes are those of the
receive window mends layout, and its whole sign-off run gave the same
figures, SIGNOFF PASS with 29 checks: setup
+0.3422 ns and hold +0.0504 ns against release 1.2's +0.0684 and +0.0097 ns,
clock slew 99.1 ps against 102.4 ps, static IR drop 0.26% on VDD and
0.31% on VSS against 0.27% and 0.31%, bench 35.9 s, coverage 99.13% and 98.07%,
mutants 93.3% and 85%. Its standard cells take 836,814 um2, 54.8% of the core,
against 837,429 um2 and 54.9%, so the layout check passes and
`signoff/pending` is empty. Synthesis now keeps Yosys's Brent-Kung carries
for the adders and leaves out ABC's upsizing, 8,416 um2 less than with the
Kogge-Stone carries. Two kinds of figure still read worse than release
1.2's, which the run record puts down to the registers and logic that the
mends add: the cell counts (42,706 synthesized against 42,370, 51,056 on
the final layout
against 50,620, and utilization 52.4% at the floorplan and 53.8% placed
against 52.2% and 53.6%), and power, 84.93 mW against 84.81 mW. The own
checks and `make views` ran beside sign-off on the same final database,
and all pass.

The table gives the specification's targets against the measured
figures of release 1.2, described in the run record Release 1.2. Its
first run built the chip by `make signoff` from synthesis to GDS in a
clean clone of commit e11495e, beside the locked copy, whose build
folder began empty; sign-off failed there on one SRAM pin's slew and on
16 clock pins' slew. The last ECO stage (`flow/eco_pins.tcl`) was added
for both, and the release run took a clean clone of commit 7436ec7 with a
copy of that build folder: `make signoff THREADS=11` redid only that
stage, the final database, the GDS and everything after, since the inputs
of every earlier stage are unchanged. The whole sign-off ran there and
ended SIGNOFF PASS with 29 checks, lock among them; the own checks and
`make views` ran beside it on the same final database and all passed. A
run of commit 7436ec7 from an empty build folder has not been made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.70 ns, slack >= 0 | +0.0684 ns (`u_core.u_est.timeout_q[15]` to `u_core.u_est.period_q[85]`); typical +1.04 ns, fast +0.74 ns | release 1.2, sign-off |
| Hold, both modes, all corners | slack >= 0 | +0.0097 ns worst (`func`, slow corner, `u_core.u_txclk.position_seen_q[5]` to `u_core.u_txclk.issue_slot_q[1]`); `shift` +0.0136 ns | release 1.2, sign-off |
| Transmit and receive budgets | 16 ns and 18 ns | met at every corner | release 1.2, sign-off |
| Clock slew, typical corner | 150 ps | 102.4 ps worst, on 6,916 clock pins | release 1.2, sign-off |
| Pin loads and slews | Liberty's limits | met, the DCO's `mclk` pin (100 fF) and the SRAM data inputs among them | release 1.2, sign-off |
| Conversion capacity | >= 3,072 ksps | 3,194 ksps | bench `test=workload`, release 1.2 sign-off |
| Period count to tuning word | within 6 core cycles | 5 core cycles from the capture of the count to the launch of the word (pin to pin: a count that the DCO registers on edge k reaches the strobe that it reads on edge k + 7) | `make loop-latency` (`test=pll_lock`, `test=pll_switch`) on release 1.2 |
| Standard cells | about 31,000 | 42,370 synthesized (two lanes); 50,620 on the final layout, no filler | release 1.2, sign-off size check and growth report |
| Utilization, cells and macros over the core | 52% +/- 3 | 52.2% at floorplan, 53.6% placed, 54.9% on the final layout (837,429 um2 of standard cells) | release 1.2, layout check |
| Die | square | 2,542 x 2,542 um (the locked outline), core 1,821.6 x 1,822.0 um | release 1.2, sign-off goals |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, ports on the bond pads' Metal5 | release 1.2, layout check |
| Power at the workload | | 84.81 mW at the typical corner (pads 36.6 mW, clock 11.9 mW, macros 10.0 mW, the DCO's stated 9.6 mW among them) | release 1.2, sign-off |
| Static IR drop per core rail | 3% | 0.27% on VDD and 0.31% on VSS (3.26 and 3.71 mV) | release 1.2, sign-off |
| AVDD drop at 8 mA from the pad's core-side pin | 2% (24 mV) | 7.48 mV on AVDD and 8.26 mV on AVSS (sign-off's own analysis: 4.74 and 5.49 mV) | `make ir-em-check` on the release 1.2 run's sign-off currents |
| Current density, every grid segment | within the LEF's DC limits | worst segment at 57.1% of its limit (Metal3 of AVSS); core rails 22.9% (a Metal1 pin of VSS) | `make ir-em-check`, release 1.2 |
| AVDD isolated | AVDD and AVSS apart from VDD and VSS | LVS: "0 shorts", "0 port faults", "compared 181971 instances, 50864 nets and 51 ports" (by count the 45 signal bits and the six supply nets, AVDD and AVSS among them); IR: AVDD 4.74 mV and AVSS 5.49 mV at u_dco, each net fed from its own pad; the DCO is a black box | release 1.2, sign-off |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30) and 80% (16 of 20); the six survivors and their reasons in the run record Mutant Survivors | release 1.2, sign-off |
| RTL coverage | 90% lines and branches | 99.0% lines, 97.8% branches | release 1.2, sign-off |
| DRC, LVS, antennas, density | clean | all pass, 0 markers (863 KLayout rules and density); LVS 27 of 27 items; routing 0 violations, 0 opens, 0 shorts. The kit's recommended rule TM2.bR, which sign-off's DRC does not run, has 2 markers on release 1.2 (Known issues) and none on the current layout | release 1.2, sign-off; TM2.bR from `make tm2-wide-space` (see Known issues) |
| Equivalence to the synthesized netlist and to the RTL | proved | both pass | release 1.2, sign-off |

## Status

Closed: the specification (doc/), the reference model, the RTL (see
below), the self-checking bench (twelve runs), constraints for `func` and
`shift`, and the flow from synthesis through scan stitching, clock trees,
routing, an ECO stage on extracted parasitics in both modes, a last ECO at
input pins over a slew or capacitance limit, filler, fill, seal ring, GDS
and the hand-off views. The flow times the slow corner with 1.12 times
the extracted capacitance and the fast one with 0.88 times, as sign-off's
parasitics do; its setup slack after the last ECO (+0.068 ns) equals
sign-off's (+0.0684 ns) on the release 1.2 run. `make signoff` runs the
whole sign-off, the project's own checks and `make views`.

The project's own layout check holds the final layout's utilization to
the plan's 52% +/- 3. Release 1.1 failed it at 57.0%; release 1.2 passes
at 54.9% on the same RTL, bench and locked outline. The area came from
the clock trees (buf_8 above buf_4 leaves, 300 um apart: 41,880 to
21,664 um2), from buffering long wires for timing rather than at every
250 um, from timing-driven placement, from keeping each lane's
coefficient write registers beside its own macro, and from wider tie
merging (run record Release 1.2). The current layout reads 54.8%.

The RTL was frozen at commit 0dadeb6 and changed four times since.
Commit 31f2144 mends four faults at the pins (design review rows A4 to A7,
run record Converter Mends): the estimator keeps a running port's position
two frames behind its newest frame and never moves it back, a transmit
soft reset cuts the slot under way, a receive soft reset opens the new
history window only after its release, and the bit clock switches
without a short pulse. Commit da5ee55 mends two soft reset cases (rows A8
and A9, run record Soft Reset Mends): a transmit release late in slot 7
leaves the next frame whole, and a receive entry written before a release
has taken effect on the bit clock side extends the old window, also when
the bit clock stops across the reset. Commit bc2a4e7 mends two more
receive cases (row A10, run record Receive Window Mends): no entry opens a
window while the port's soft reset is set, and the epoch toggles at a
release only once the bit clock side has returned its last value, so an
entry waiting across a timeout or two releases with the bit clock stopped
extends the old window. On commit b8f5ca1 the bench's coverage reads
99.13% of lines and 98.07% of branches and the mutant score 93.3% and
85%. Commit 6020ea5 changed it for timing closure: the register file's read data takes two
cycles (`u_core.u_regs.addr_q` to `u_core.u_regs.ack_rdata_q` −1.94 ns in
the second pass's sign-off), the crossbar checks tags as the words enter
the banks' far registers (`u_core.u_xbar.tag_pipe_q` to
`u_core.u_xbar.rd_data_q` −0.596 ns after the second pass's ECO), and the
estimator keeps local copies of two settings (`u_core.u_regs.timeout_q` to
`u_core.u_est.period_q` −0.50 ns on the third pass's routed database).
Review rows A2 and A3 of the design review cover the change. The bench
passes on it, with coverage at 99.0% of lines and 97.8% of branches and
the mutant score at 93.3% and 80% in the release 1.2 run.

The chip is one level, so flat timing across a hierarchy does not apply.

Where the sign-off command simulates the analog pad `sg13g2_IOPadAnalog`,
its own model drives each pin from the other, which Verilator rejects as a
loop on the AVDD and AVSS nets. The gate-level runs therefore take
`views/analog_pad_sim.v`, named under `[sim]`, in which the pad passes
nothing: both pads carry only the DCO's supply.

## Known issues

- `hearthstone:drc:rule/TM2.bR`, the kit's recommended space of 5.0 um
  beside a TopMetal2 line wider than 5.0 um over a run of more than
  50.0 um, which sign-off's DRC does not run: releases 1.0, 1.1 and 1.2
  and the receive window mends layout have 2 markers, 4.0 um at
  (550.24, 403.34) and (550.24, 655.34), between the TopMetal2
  continuations of the DCO's `avss` and `avdd` supply bars. `make
  tm2-wide-space` found them on the layout of commit 94cdc4e built again
  from an empty build folder. For the releases they follow from the same
  DCO abstract and power grid script; the check was not run on the
  releases' own GDS. The current layout, with the DCO abstract of commit
  2bfd485, has 0 markers (run record DCO Supply Bar Space).
- The kit's other recommended rules (Pad.fR, MIM.gR and the npn13G2
  rules) are not run on the chip. The kit's KLayout deck, run with its
  recommended rules on, gave no TM2.bR marker on two 10 um lines 4.0 um
  apart, so the project's own check states that rule itself.

## Releases

| Release | Commit | Sign-off run | Verdict |
|---|---|---|---|
| 1.0 | 1223077 | release 1.0 run (run record Release 1.0): layout built from an empty build folder in a clean clone, `make signoff` and `signoff run --release` on it | SIGNOFF PASS, and PASS with `--release` |
| 1.1 | d112bfb | release 1.1 runs (run record Release 1.1): the release 1.0 layout, whose inputs are unchanged, `make signoff` and `signoff run --release` in a clean clone | SIGNOFF PASS, and PASS with `--release` |
| 1.2 | 7436ec7 | release 1.2 run (run record Release 1.2): a new layout; `make signoff` in a clean clone with the build folder of a run of commit e11495e from an empty folder, redoing the last ECO stage and all after it | SIGNOFF PASS; every own check passes |

Release 1.2 is a new implementation run of the frozen RTL on the same
bench and locked outline. It brings the final layout to 54.9% of the core
(837,429 um2 of standard cells against release 1.1's 909,013), so that
the project's layout check passes and `signoff/pending` is empty, with
setup at +0.0684 ns (release 1.1: +0.0186 ns). It leaves open:

- the release run reused the build folder of a run of commit e11495e
  that began empty; a run of commit 7436ec7 from an empty build folder
  has not been made (run record Release 1.2, section 3);
- hold slack is +0.0097 ns at worst (`func`, slow corner) and +0.0136 ns
  in `shift`, against +0.049 ns in release 1.1: met with little margin;
- the bench's eleven runs: 43.2 s of RTL simulation in the release 1.2 run's sign-off, on a loaded machine (38.8 to 39.2 s in release 1.1; 23.9 s idle), against the sign-off
  command's advice of 40 s and the 30 s aimed at (run record Bench Run
  Time);
- six mutants survive, as in release 1.1: four that no check at the pins
  can see within the specification, and the two receive reset
  synchronizers (16 and 93), for which no sound check was built (run
  record Mutant Survivors);
- the DCO's timing, power and views rest on the analog team's estimates
  (DCO Hand-off, doc/).

Release 1.1 kept the layout of release 1.0. It added the typical corner
to the hand-off views, a bench that allows one integrator step in its
MCLK readings, a DCO model that powers up at a random tuning word, and
two bench checks that catch two more mutants (run record Mutant
Survivors). It left the layout check's utilization open at 57.0%.

Release 1.0 held a bench in which `test=pll_lock` failed with `+seed=7`,
`+seed=8` and `+seed=9` (sign-off's runs use seed 1): after the step of
the word clock to +500 ppm the loop rested one integrator step (30.5 ppm
at the run's integral gain of 17) on either side of the word clock, with
the phase error at 0, and no MCLK reading landed within 500 +/- 10 ppm.
From release 1.1 the bench allows that step, and `test=pll_lock` and
`test=pll_switch` pass with seeds 1 to 12. Release 1.0's hand-off views
have no typical corner.

The hand-off views come from `make views` on the release build folder;
they are not committed. A later release adds a row here, and each
release's commit stays buildable by `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hearthstone` is the chip top |
| `tb/` | self-checking chip testbench |
| `model/` | reference model and prototype generator |
| `views/` | DCO views (LEF, Liberty, model), the bond pad's Liberty and model, and the analog pad's simulation model |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `checks/` | the project's own checks (floorplan, scan shift, four-state reset, IR and current density, TopMetal2 space beside wide lines) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes, DCO hand-off to the analog team, pad list (generated) |
| `runs/` | run table and run records |

## Tools

The build needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the OpenROAD
flow platform files (`$FLOW_HOME/platforms/ihp-sg13g2`), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout,
Python 3 with NumPy, and the machine's `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Building and testing

The test command is

    make ci

which runs the reference model's selftest, the loop-latency check and its
selftest, the bench with coverage and mutants through `signoff run signoff/hearthstone.toml --only
lock,design,bench,coverage,mutants`, and side by side the flow from
synthesis through placement, the floorplan check and its selftest, the
scan shift simulation and its selftest, the four-state reset check and
its selftest, the current-density check's selftest, the transmit clock
switch simulation and its selftest, the TopMetal2 wide-line space
check's selftest, and `signoff run --early` on the placed database.
`.ci/run` installs what it needs and calls it.

    make signoff

rebuilds the chip from synthesis to GDS (with `THREADS` for the stages),
runs `signoff run signoff/hearthstone.toml` on it (`SIGNOFF_FLAGS=--record`
records its figures in runs/signoff.csv), then the project's own checks on
the final layout: the scan shift simulation through every chain of the
final netlist, the four-state reset simulation, the layout check (square
die, utilization as the plan counts it, DCO halo, macros, pads, layers,
chains) and the current-density and AVDD-drop check on the sign-off's
supply currents, the kit's recommended TopMetal2 space beside lines
wider than 5.0 um (TM2.bR, which sign-off's DRC does not run) on the
final GDS, the loop latency at the DCO pins, and the transmit clock
switch simulation with the kit's cell models, each with its selftest,
and last `make views`. A whole
sign-off run takes about two hours, most of it in DRC.

    make views

writes the hand-off views of the final layout into `build/views/`: the
GDS with fill and seal ring (`hearthstone.gds`), a LEF abstract
(`hearthstone.lef`), a Liberty timing model in `func` at the slow,
typical and fast corners (`hearthstone_func_slow.lib`,
`hearthstone_func_typ.lib`, `hearthstone_func_fast.lib`, each written in
a session with only its corner loaded), the netlist
without and with physical cells (`hearthstone.v`,
`hearthstone_physical.v`) and with supply pins for LVS
(`hearthstone_lvs.v`), the SPEF of each corner (`hearthstone_slow.spef`,
`hearthstone_typ.spef`, `hearthstone_fast.spef`; the typical one is the
extraction as written, the others carry the flow's capacitance scaling of
1.12 and 0.88), the SDC of each mode as sign-off reads it, and
the pad list (`pad_list.csv`, also written to doc/pad_list.rst).

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make route`, `make eco`, `make eco-pins` (the last ECO, at input pins
over a slew or capacitance limit), `make gds`, `make check-floorplan`,
`make check-layout`, `make scan-shift`, `make xprop`, `make ir-em-check`,
`make tm2-wide-space`,
`make loop-latency` (the bench built with a probe bound into the DCO model,
on `test=pll_lock` and `test=pll_switch`; sign-off's bench may not reach
inside the chip, so its own runs leave the latency out),
`make picture-final`, `make pad-list`, and `make growth`, which reports
the cell growth from synthesis by class and stage. A stage that runs again moves
the log and reports of its previous run into `previous/` in the build
folder. Each stage writes a checkpoint database under
`build/` and reruns only when the content of its inputs changes; `BUILD`
names another build folder.
