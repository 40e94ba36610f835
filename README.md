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

The chip is not signed off. The table gives the specification's targets
against the latest measured figures, each with the run that made it. The
second full pass (flow of commit 39da0ee, build folder `build/run3`) is
described in runs/signoff_second.rst: its whole sign-off run ends SIGNOFF
OPEN, with 26 checks passing and slack, clocks and electrical open. Its
ECO, repeated with the scripts of commit b44f8ec on the same routed
database, was judged by a partial run (`--only slack,clocks,electrical`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.70 ns, slack >= 0 | −1.94 ns on 31 endpoints (a nand4 into a 227 um net); −0.596 ns on 34 endpoints (crossbar read paths) with the ECO of commit b44f8ec | second full pass, whole sign-off; partial sign-off of the ECO |
| Hold, both modes, all corners | slack >= 0 | met: +0.050 ns worst (fast corner), `shift` +0.050 ns | second full pass, sign-off |
| Transmit and receive budgets | 16 ns and 18 ns | met at every corner | second full pass, sign-off |
| Clock slew, typical corner | 150 ps | 348 ps on the MCLK reset synchronizer; 153.3 ps on one MCLK sink with the ECO of commit b44f8ec | second full pass; partial sign-off of the ECO |
| Pin loads and slews | Liberty's limits | 411 fF on the DCO's `mclk` (limit 100), 353 fF on a hold cell, one 3.5 ns slew; all met with the ECO of commit b44f8ec | second full pass; partial sign-off of the ECO |
| Conversion capacity | >= 3,072 ksps | 3,194 ksps | bench `test=workload` |
| Standard cells | about 31,000 (ceiling 62,000) | 42,129 synthesized (two lanes); 58,318 placed (clock trees, repair, hold and antenna cells; no filler) | second full pass, sign-off |
| Utilization, cells and macros over the core | 52% | 52.0% at floorplan, 54.3% placed, 58.3% on the final layout | second full pass |
| Die | square | 2,542 x 2,542 um, core 1,821.6 x 1,822.0 um | second full pass |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, ports on the bond pads' Metal5 | second full pass |
| Power at the workload | | 98.43 mW (pads 36.7 mW, clock 25.5 mW, DCO 10.0 mW) | second full pass, sign-off |
| Static IR drop per core rail | 3% | 0.38% on VDD and 0.61% on VSS (4.6 and 7.3 mV) | second full pass, sign-off |
| AVDD drop at 8 mA from the pad's core-side pin | 2% (24 mV) | 7.5 mV on AVDD and 8.3 mV on AVSS at 8 mA | `make ir-em-check` on the second pass's sign-off currents |
| Current density, every grid segment | within the LEF's DC limits | worst segment at 57.1% of its limit (Metal3 of AVSS) | `make ir-em-check`, second full pass |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 75% | second full pass, sign-off |
| RTL coverage | 90% lines and branches | 98.9% lines, 97.8% branches | second full pass, sign-off |
| DRC, LVS, antennas, density | clean | all pass: 863 rules and density, LVS 27 of 27 items, antennas, routing | second full pass, sign-off |
| Equivalence to the synthesized netlist and to the RTL | proved | both pass | second full pass, sign-off |

## Status

Closed: the specification (doc/), the reference model, the RTL (frozen,
see below), the self-checking bench (eleven runs), constraints for `func`
and `shift`, and the flow from synthesis through scan stitching, clock
trees, routing, an ECO stage on extracted parasitics in both modes,
filler, fill, seal ring and GDS. The flow times the slow corner with 1.12
times the extracted capacitance and the fast one with 0.88 times, as
sign-off's parasitics do; its slack after the ECO equalled sign-off's to
the picosecond in the second pass. `make signoff` runs the whole sign-off
and the project's own checks. Every open item of the sign-off command is
listed with its figure in `signoff/pending`.

The project's own layout check holds the final layout's utilization to
the plan's 52% +/- 3 and fails on it (58.3%): the plan sizes the core at
RTL freeze, where the floorplan gives 52.0%, and the tree, timing repair,
hold buffers and antenna diodes add the rest. This stays a listed miss.

The RTL is frozen at commit 0dadeb6. Its last two changes were asked for
by timing reports of the first routed chips: the crossbar's bank select
(`u_core.u_xbar.rd_data_q[4]/D` −3.43 ns on extracted parasitics) and the
PLL window registers (`u_core.u_dpll.window_low_q[9]/D` −2.22 ns after the
clock tree). Both keep the bench passing, coverage at 98.9% of lines and
97.8% of branches, and the mutant score at 90% and 75%.

The chip is one level, so flat timing across a hierarchy does not apply.

Where the sign-off command simulates the analog pad `sg13g2_IOPadAnalog`,
its own model drives each pin from the other, which Verilator rejects as a
loop on the AVDD and AVSS nets. The gate-level runs therefore take
`views/analog_pad_sim.v`, named under `[sim]`, in which the pad passes
nothing: both pads carry only the DCO's supply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hearthstone` is the chip top |
| `tb/` | self-checking chip testbench |
| `model/` | reference model and prototype generator |
| `views/` | DCO views (LEF, Liberty, model), the bond pad's Liberty and model, and the analog pad's simulation model |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `checks/` | the project's own checks (floorplan, scan shift, four-state reset, IR and current density) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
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

which runs the reference model's selftest, the bench with coverage and
mutants through `signoff run signoff/hearthstone.toml --only
lock,design,bench,coverage,mutants`, and side by side the flow from
synthesis through placement, the floorplan check and its selftest, the
scan shift simulation and its selftest, the four-state reset check and
its selftest, the current-density check's selftest, and `signoff run
--early` on the placed database. `.ci/run` installs what it needs and
calls it.

    make signoff

rebuilds the chip from synthesis to GDS (with `THREADS` for the stages),
runs `signoff run signoff/hearthstone.toml` on it, and then the project's
own checks on the final layout: the scan shift simulation through every
chain of the final netlist, the four-state reset simulation, the layout
check (square die, utilization as the plan counts it, DCO halo, macros,
pads, layers, chains) and the current-density and AVDD-drop check on the
sign-off's supply currents, each with its selftest. A whole sign-off run
takes about two hours, most of it in DRC.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make route`, `make eco`, `make gds`, `make check-floorplan`,
`make check-layout`, `make scan-shift`, `make xprop`, `make ir-em-check`,
`make picture-final`. Each stage writes a checkpoint database under
`build/` and reruns only when the content of its inputs changes; `BUILD`
names another build folder.
