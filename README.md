# Bunyonyi-BTE

Bunyonyi-BTE is one burst timing estimator bank of a satellite hub's CPM
return-link demodulator. It takes up to six interleaved carriers from the
channelizer, holds each 512-symbol burst in one of eight burst buffers,
estimates the burst's fractional timing, carrier phase and metric from its
32-symbol unique word with eight correlator lanes and an eight-state trellis,
and streams the burst to the detector with its estimate record. The block is
flat, in IHP SG13G2 at 115 MHz, with twelve SRAMs, and its estimator sits on a
switched supply behind clamps.

![Placed layout](doc/layout.png)

**Status: not signed off.** The RTL, the testbench, the reference model and
the flow through the clock tree are complete. Setup and hold are met at both
corners after the tree, and global routing finds no overflow. Detailed
routing, GDS and the whole sign-off run have not been completed yet, so no
figure below rests on a routed or extracted layout. Every open sign-off item
is listed in `signoff/pending`.

## Targets and results

Figures come from the runs named in `runs/index.rst` and the commits given
there. "Placed" means detailed placement with placement parasitics and ideal
clocks.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | placed setup WNS +0.008 ns, TNS 0 at slow 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty; +0.002 ns after the clock tree | runs r08 (`1ac10d3`) and r09 (`95a0a24`) |
| Hold, slow and fast | 0 ns with 50 ps uncertainty | after the tree +0.073 ns slow, +0.030 ns fast | run r09 |
| Trellis loop | one cycle | placed +0.02 ns | run r08 |
| SRAM read paths | one cycle after clock-to-output | placed +1.32 ns (512x32), +2.32 ns (256x64) | run r08 |
| SRAM clock against its read registers | 0.2 ns | 10 of 12 within; branch-metric pair 0 at 0.32 ns | run r09 |
| Port registers against the mean clock arrival | 3% of the period or 0.5 ns | 0.325 ns slow, 0.195 ns fast | run r09 |
| Global routing | no overflow | 0 after the tree | run r09 |
| Port budgets | ingress 3.1 ns, egress and estimate 3.9 ns, host 18 ns | constrained in every mode; early sign-off of sdc, constrained, exceptions passes | CI, `signoff --early` |
| Throughput | one burst per 560 cycles | 530 cycles (`FIGURE burst_cycles`) | bench run `test=workload` |
| Static IR drop | 2% at 1.25 times full load (1.6% at full load) | not measured: no routed database | open |
| Nets leaving the switched domain without a clamp | 0 | 0 on the placed netlist | `tests/check_isolation.py`, CI |
| Four-state power cycle, final netlist | no unknown on outputs or always-on flops, first burst after power-up correct | passes on the synthesized netlist; final netlist not yet built | `tests/xsim_power` |
| Utilization | 53% | 52.1% | run r08 |
| Placed cells | about 31,000 (ceiling 62,000) | 52,874, of which 6,888 tie cells | run r08 |
| Scan | full scan, ten chains, each in one domain | ten chains of 45 to 778 flops, all shift through | `tests/scan_shift`, placed netlist, CI |
| Coverage | 90% lines and branches | passes | CI, `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `signoff --only mutants`, CI |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bte.sv` is the top |
| `tb/` | self-checking top-level testbench (`bte_tb`), unit benches in `tb/unit/` |
| `model/` | bit-exact reference model, coefficient and vector generators |
| `tests/` | test vectors (`tests/cases/`) and the project's own checks |
| `flow/` | Yosys and OpenROAD scripts, one per stage, SDC per mode, UPF, pin order |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface specification, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's EDA tools on the PATH: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

`make ci` runs the model's self-checks, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement and
legalization (`make flow-ci`) with the floorplan and scan check, the check's
self-test on broken inputs, `signoff run --early` on the placed database, the
isolation count on the placed netlist, the four-state reset simulation of the
synthesized netlist, and the self-tests of the project's own checks. It takes
about 17 minutes on 15 cores.

`make signoff` rebuilds every stage from an empty `build/flow`: synthesis,
floorplan, scan, power grid, placement, detailed placement with repair, the
clock tree (`flow/cts.tcl`), routing (`flow/route.tcl`), finishing
(`flow/finish.tcl`) and GDS (`flow/gds.py`). It then runs the whole sign-off,
`signoff run signoff/bte.toml`, in all three modes, and the project's own
checks on the final netlist (`make own-checks NETLIST=build/flow/final.v`).
The target fails when either fails. Stages save a database each (`make cts`,
`make route` and so on restart from the one that changed), and
`FLOW_THREADS` pins the thread count (8 unless set).

`make handoff` writes the hand-off views of the finished run into
`build/handoff`: the GDS, an abstract LEF, one timing model per corner
(`bte_slow.lib`, `bte_fast.lib`, each written in an OpenROAD session with
that corner alone, from the functional constraints without the input driving
cell), the parasitics extracted with the kit's one set of extraction rules,
the netlist with and without supply pins, the SDC of each mode, the UPF and
the pin-order file. The interface SDC sources the sign-off command's
`sdc.tcl` for the mean clock arrival, so an integration without that command
replaces those lines with its own reference.

## RTL freeze and outline

The RTL is frozen at commit `1eacca0`, the last commit that changes `rtl/`.
A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

The outline is fixed in `flow/settings.tcl` (`core_rows 348`), from the
frozen netlist's placed cell area: a core of 2630.88 x 1315.44 um (348 rows
of 3.78 um, 2:1, long edge south) and a die of 2691.36 x 1345.68 um with
30.24 um margins east and west and 15.12 um north and south. Core area is
3,460,765 um2 and die area 3,621,709 um2. Standard cells at the size of their
scan twins (794,361 um2) and the twelve SRAMs (1,010,481 um2) fill 52.2% of the
core, within one point of the specification's 53%, which the floorplan check
in CI holds; 344 rows, the next size that keeps the core 2:1 on the site grid,
would give 53.4%.
