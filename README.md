# Bunyonyi-BTE

Bunyonyi-BTE is one burst timing estimator bank of a satellite hub's CPM
return-link demodulator. It takes up to six interleaved carriers from the
channelizer, holds each 512-symbol burst in one of eight burst buffers,
estimates the burst's fractional timing, carrier phase and metric from its
32-symbol unique word with eight correlator lanes and an eight-state trellis,
and streams the burst to the detector with its estimate record. The block is
flat, in IHP SG13G2 at 115 MHz, with twelve SRAMs, and its estimator sits on a
switched supply behind clamps.

![Finished layout of run r12](doc/layout.png)

**Status: not signed off.** The flow runs from RTL to GDS, and two whole
sign-off runs judged the layout in all three modes. Run r12 (flow of commit
`c2ed204`, figures recorded in `runs/signoff.csv`) and run r13 (`10e712e`, its
ECO at `0ab70fa`) leave the same four classes of misses open, each listed with
its figures in `signoff/pending`: setup (-0.317 ns in r12, -0.308 ns
in r13, at the slow corner) and hold (-0.017 ns, -0.065 ns at the fast corner),
slew and capacitance on routed nets (77 and 32 pins in r12, 60 and 11 in r13),
one clock pin at 177 to 184 ps of slew against 150 ps, and static IR drop of
2.6 to 2.9% on VDD against 1.6%. DRC, LVS, routing, antennas, equivalence,
gate-level simulation, crossings, power and the rest pass, and the own checks
pass on both final netlists. Run r13's verdict is `SIGNOFF FAIL` through the
record check alone: its power, 71.7 mW, lies 2.1% above the 70.2 mW recorded
from run r12. The RTL is frozen (below). The committed flow
differs from run r13's in two untried settings (the clock fanout split after the
tree and an ECO hold margin of 0.08 ns) and has not been through a whole run.

## Targets and results

Figures come from the runs named in `runs/index.rst` and the commits given
there; run r13's are in its record. Routed figures are sign-off's (run r12),
with the kit's extraction rules at the slow (1.08 V, 125 C, 1.12 times the
capacitance), typical and fast (1.32 V, -40 C, 0.88 times) corners.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | routed setup WNS -0.317 ns, TNS -3.959 ns at the slow corner (24 of 12,581 endpoints); met at typical (+1.96 ns) and fast | run r12, sign-off |
| Hold, every corner | 0 ns with 50 ps uncertainty | -0.017 ns at the fast corner (3 endpoints, `scan_in[6]` to a scan data pin); +0.064 ns slow | run r12, sign-off |
| Trellis loop | one cycle | placed +0.01 ns | run r12, detail stage |
| SRAM read paths | one cycle after clock-to-output | placed +1.30 ns (512x32), +2.27 ns (256x64) | run r12, detail stage |
| SRAM clock against its read registers | 0.2 ns | every SRAM within 0.151 ns after routing | run r12, route stage (`route_sram_skew.txt`) |
| Port registers against the mean clock arrival | 3% of the period or 0.5 ns | 0.250 ns slow, 0.162 ns typical, 0.134 ns fast | run r12, sign-off |
| Clock slew | 150 ps at the typical corner | 183.5 ps on 1 of 5,958 clock pins | run r12, sign-off |
| Global routing | no overflow | 0 (4.44 m of wire) | run r12 |
| DRC, LVS | clean | 0 markers of 862 rules; LVS matches (SRAMs as black boxes) | run r12, sign-off |
| Port budgets | ingress 3.1 ns, egress and estimate 3.9 ns, host 18 ns | constrained in every mode | run r12, sign-off `constrained` |
| Throughput | one burst per 560 cycles | 530 cycles (`FIGURE burst_cycles`) | bench run `test=workload` |
| Power | | 70.25 mW on the workload, typical corner | run r12, sign-off |
| Static IR drop | 1.6% at the workload's power | VDD 2.62%, VDD_SW 1.616%, VSS 1.620% | run r12, sign-off |
| Nets leaving the switched domain without a clamp | 0 | 0 on the final netlist | `tests/check_isolation.py`, run r12 |
| Four-state power cycle, final netlist | no unknown on outputs or always-on flops, first burst after power-up correct | passes, with power-down and loss of `pwr_good` | `tests/xsim_power`, run r12 |
| Four-state reset, final netlist | no unknown control output after reset | passes with `pwr_good` high and low | `tests/xsim_reset`, run r12 |
| Utilization | 53% | 52.2% (placed scan netlist) | run r12, floorplan check |
| Cells | about 31,000 (ceiling 62,000) | 55,814 after routing (894,592 um2), fill aside | run r12 |
| Scan | full scan, ten chains, each in one domain | ten chains of 45 to 778 flops; 878 bits shift through the final netlist | `tests/scan_shift`, run r12 |
| Coverage | 90% lines and branches | 99.63% lines, 99.05% branches | sign-off `coverage`, CI |
| Mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | sign-off `mutants`, CI |

The surviving mutant holds a branch-word bit of slot 1 in a collector at 1: the
trellis reads only slots 0 and 2, since the arithmetic makes slots 1 and 3
equal to them, so no test can observe it.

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
self-test on broken inputs, the check of the sign-off configuration's power
taps against the grid and its self-test, `signoff run --early` on the placed
database, the
isolation count on the placed netlist, the four-state reset simulation of the
synthesized netlist, and the self-tests of the project's own checks. It takes
about 18 minutes on 15 cores.

`make signoff` rebuilds every stage from an empty `build/flow`: synthesis,
floorplan, scan, power grid, placement, detailed placement with repair, the
clock tree (`flow/cts.tcl`), routing (`flow/route.tcl`), the ECO on the routed
database (`flow/eco.tcl`: leaf buffers for early port registers, then repair of
slew, capacitance, hold and setup on extracted parasitics, in up to two
rounds), finishing (`flow/finish.tcl`) and GDS (`flow/gds.py`). It then runs
the whole sign-off, `signoff run signoff/bte.toml`, in all three modes, and the
project's own checks on the final netlist (`make own-checks NETLIST=build/flow/final.v`).
The target fails when either fails. `make signoff SIGNOFF_FLAGS=--record`
also renews `runs/signoff.csv`. The flow takes about 2 hours at 8 threads
(run r12: routing 39 minutes, the ECO 45) and the sign-off run about 50 minutes,
most of it the KLayout DRC deck. Stages save a database each (`make cts`,
`make route` and so on restart from the one that changed), and
`FLOW_THREADS` pins the thread count (8 unless set).

`make handoff` writes the hand-off views of the finished run into
`build/handoff`: the GDS, an abstract LEF, one timing model per corner
(`bte_slow.lib`, `bte_fast.lib`, each written in an OpenROAD session with
that corner alone, from the functional constraints without the input driving
cell), the parasitics extracted with the kit's extraction rules (nominal, and
the slow and fast corners at 1.12 and 0.88 times the capacitance), the netlist with and without supply pins, the SDC of each mode, the UPF and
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
