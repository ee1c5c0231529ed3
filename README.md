# Bunyonyi-BTE

Bunyonyi-BTE is one burst timing estimator bank of a satellite hub's CPM
return-link demodulator. It takes up to six interleaved carriers from the
channelizer, holds each 512-symbol burst in one of eight burst buffers,
estimates the burst's fractional timing, carrier phase and metric from its
32-symbol unique word with eight correlator lanes and an eight-state trellis,
and streams the burst to the detector with its estimate record. The block is
flat, in IHP SG13G2 at 115 MHz, with twelve SRAMs, and its estimator sits on a
switched supply behind clamps.

![Floorplan of release 1.2's finished layout, run r28](doc/floorplan.png)

The picture shows the floorplan of release 1.2's finished layout (run r28)
without its routing: always-on cells cyan, switched cells blue, the eight
burst-buffer SRAMs yellow and the four branch-metric SRAMs magenta, with the
pin groups on the south and west edges (`make floorplan-picture`). The routed
layout is in `doc/layout.png` (`make picture`).

**Status: release 1.2 signed off in run r28 (`SIGNOFF PASS bte: 29 passed`),
with the flow at `7fc4f5c` and the sign-off steps at `c9cb7c3` to `f70775e`;
no whole `make signoff` from a clean checkout has been run for it.** Release
1.2 is release 1.1's function laid out afresh with three fixes: a start beat
takes an empty buffer before a shared one (interface specification, Ingress
rules), each supply tap has a 5.9 um TopMetal1 pad that admits nine TopVia2
cuts, and the hand-off UPF fits the flat netlist (the real clamp enable and
the existing clamp instances). `make check-taps` holds the taps to their cuts
and `tests/check_upf.py` reads the UPF back against the netlist. Run r28's
`make signoff-design` passed sign-off in all three modes, the tap check and
the own checks; its two new self-test and hand-off checks failed on faults of
their own, mended in `f70775e` and run again on the same build with a pass
(`runs/r28_release_1.2.rst`). `signoff run signoff/bte.toml --release` on the same build then
passed (`SIGNOFF PASS bte: 30 passed`). The setup margin is +0.008 ns at the
slow corner. `runs/signoff.csv` is r28's `--record`, and `signoff/pending` is empty.

| Release | Commit | Run | Verdict | Setup (slow) | Hold (fast) | Cells | Hand-off manifest |
|---|---|---|---|---|---|---|---|
| 1.0 | `d471b0e` | r21 | `SIGNOFF PASS`, one `make signoff` | +0.118 ns | +0.072 ns | 55,599 | `runs/release_1.0_r21_manifest.txt` |
| 1.0.1 | `2df9ac4` | r26 | `SIGNOFF PASS`, one `make signoff` | +0.117 ns | +0.069 ns | 55,593 | `runs/release_1.0.1_r26_manifest.txt` |
| 1.1 | `2df9ac4` | r26 | `SIGNOFF PASS`, in the same `make signoff` | +0.040 ns | +0.069 ns | 55,726 | `runs/release_1.1_r26_manifest.txt` |
| 1.1.1 | `5cca975` | r27 | `SIGNOFF PASS` for both layouts, one `make signoff` | +0.040 ns | +0.069 ns | 55,726 | `runs/release_1.1.1_r27_manifest.txt` |
| 1.2 | `f70775e` | r28 | `SIGNOFF PASS`, flow and sign-off steps in one clone | +0.008 ns | +0.011 ns | 55,764 | `runs/release_1.2_r28_manifest.txt` |

Releases 1.0 to 1.1.1 carry the faults that release 1.2 mends. Release 1.0 is
the first release, at commit `d471b0e` (tagged `v1.0` in the project's own
repository). Release 1.0.1 is release 1.0 with a fix of the flow that makes
its ECO repeat (`be3d9a8`, `runs/r24_repeatable_eco.rst`), release 1.1 adds
the `WEAK` counter by ECO, and release 1.1.1 a stronger testbench. What the
sign-off command and the project left unchecked is listed in the records and
in the integration notes (What is not signed off).

## Targets and results

Figures come from the runs named in `runs/index.rst` and the commits given
there, with details in each run's record. Routed figures are release 1.2's sign-off (run r28) unless another run is named,
with the kit's extraction rules at the slow (1.08 V, 125 C, 1.12 times the
capacitance), typical and fast (1.32 V, -40 C, 0.88 times) corners.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | routed setup +0.008 ns at the slow corner, +1.80 ns typical, +2.83 ns fast | run r28, sign-off |
| Hold, every corner | 0 ns with 50 ps uncertainty | +0.011 ns fast, +0.077 ns typical, +0.144 ns slow | run r28, sign-off |
| Trellis loop | one cycle | placed +0.11 ns, routed +0.117 ns | run r26, detail stage and sign-off |
| SRAM read paths | one cycle after clock-to-output | placed +1.30 ns (512x32), +2.02 ns (256x64) | run r26, detail stage |
| SRAM clock against its read registers | 0.2 ns | 0.098 ns worst on the finished layout | run r28, `tests/check_sram_skew.py` on the report of `make clock-report` |
| Port registers against the mean clock arrival | 3% of the period or 0.5 ns | 0.291 ns worst (slow corner) | run r28, sign-off |
| Clock slew | 150 ps at the typical corner | 111.6 ps worst | run r28, sign-off |
| Global routing | no overflow | 0 (3.46 m of wire after detailed routing) | run r28, route stage |
| DRC, LVS | clean | 0 markers; LVS matches (SRAMs as black boxes) | run r28, sign-off |
| Port budgets | ingress 3.1 ns, egress and estimate 3.9 ns, host 18 ns | constrained in every mode | run r28, sign-off `constrained` |
| Throughput | one burst per 560 cycles | 530 cycles (`FIGURE burst_cycles`) | bench run `test=workload` |
| Power | | 69.95 mW on the workload, typical corner (VDD 7.29, VDD_SW 62.70, the IR step's totals) | run r28, sign-off |
| Static IR drop | 2% at 1.25 times full load, held as 1.6% at the workload's power | VDD 0.52%, VDD_SW 0.87%, VSS 1.12% at the workload's power, 0.56%, 1.10%, 1.39% with the worst tap's nine TopVia2; not run at 1.25 times, where linear scaling gives 0.70%, 1.38%, 1.74% of 2% | run r28, sign-off and `make check-taps` |
| Nets leaving the switched domain without a clamp | 0 | 0 unclamped nets, and 0 VDD_SW outputs into cells on another supply other than clamps | `tests/check_isolation.py` with `final.supplies`, run r28 |
| Four-state power cycle, final netlist | no unknown on outputs or always-on flops, first burst after power-up correct | passes, with power-down and loss of `pwr_good` | `tests/xsim_power`, run r28 |
| Four-state reset, final netlist | no unknown control output after reset | passes with `pwr_good` high and low | `tests/xsim_reset`, run r28 |
| Utilization | 53% | 52.2% (placed scan netlist) | run r12, floorplan check |
| Cells | ceiling 62,000 | 55,764 after routing (898,371 um2), fill aside | run r28 |
| Scan | full scan, ten chains, each in one domain | ten chains of 45 to 796 flops; 896 bits shift through the final netlist | `tests/scan_shift`, run r28 |
| Coverage | 90% lines and branches | 99.64% lines, 98.84% branches | sign-off `coverage`, run r28 and CI |
| Mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 (default draw); other draws were not repeated on release 1.2 (run r27 left 21 survivors in draws 1 to 8 of release 1.1.1) | sign-off `mutants`, run r28 and CI |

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
| `flow/` | Yosys and OpenROAD scripts, one per stage, SDC per mode, UPF, pin order; `flow/rc.tcl` holds the wire parasitics fitted to extraction by `flow/rc_fit.py` |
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
database, the isolation check on the placed netlist with each cell's supply,
the four-state reset simulation of the synthesized netlist, the self-tests of
the project's own checks (the UPF check among them, on the placed netlist),
and the saturation run of the `WEAK` and `BURSTS` counters (`make
saturation`), which presets a counter through a wrapper of the testbench on
the RTL alone, since 65,535 records take millions of cycles and the sign-off
command's benches may not reach inside the design. It takes about 18 minutes
on 15 cores.

`make signoff` rebuilds every stage from an empty `build/flow`: synthesis,
floorplan, scan, power grid with the tap pads, placement, detailed placement
with repair, the clock tree (`flow/cts.tcl`), routing (`flow/route.tcl`, with
repair of slew, capacitance, setup and hold on the global routes before
detailed routing), the ECO on the routed database (`flow/eco.tcl`: leaf
buffers for early port registers and SRAM clocks, then repair of slew and
capacitance, a buffer beside each driver that stays over a limit, and repair
of hold and setup on extracted parasitics, in up to three rounds, keeping the
round with the fewest misses of any class), finishing (`flow/finish.tcl`),
GDS (`flow/gds.py`) and the clock report of the finished layout (`make
clock-report`: insertion, SRAM and port-register skew on its own extraction).
It then runs `make signoff-design`: the whole sign-off, `signoff run
signoff/bte.toml`, in all three modes, the tap check on sign-off's current
report (`make check-taps`, below), the project's own checks on the final
netlist (`make own-checks NETLIST=build/flow/final.v`, which also holds each
SRAM's clock to 0.2 ns of its read registers in the clock report), and `make
handoff` on the same layout. The target fails when any of these fails. `make
signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, and `RUN=rNN`
names the run in the hand-off manifest. A release takes two steps on one
build: `make signoff SIGNOFF_FLAGS=--record`, then `signoff run
signoff/bte.toml --release --out build/signoff/release`, which holds the build
to the figures just recorded; the command refuses both flags in one run.
Stages save a database each (`make cts`, `make route` and so on restart from
the one that changed), and `FLOW_THREADS` pins the thread count (8 unless
set).

`make check-taps` holds each supply tap to its TopVia2 cuts. It counts the
cuts that the tap's port in the abstract LEF admits by the kit's rules, takes
each tap's current from sign-off's IR-drop report, and fails when a cut would
carry more than the kit's limit at 1.25 times the workload's current, or when
sign-off's drop on a rail plus the drop across its worst tap's cuts exceeds
the IR-drop limit.

`make handoff` writes the hand-off views of the finished run into
`build/handoff`, with `MANIFEST.txt` giving each file's size and SHA-256 and
the commit of the checkout: the GDS, an abstract LEF, the interface
constraints and a timing model for each corner, the parasitics of the clock
report's extraction (nominal, and the slow and fast corners at 1.12 and 0.88
times the capacitance), the netlist with and without supply pins, the SDC of
each mode, the UPF and the pin-order file. The LEF's supply pins `VDD`,
`VDD_SW` and `VSS` have one TopMetal1 port at each of the five taps of their
rail, the tap's 5.9 um pad, and `tests/check_abstract.py` holds the pins to
the netlist, the taps and the pin order. The UPF is `flow/bte.upf` with the
flat netlist's switched instances and its 100 clamp instances added
(`flow/handoff_upf.py`), and `tests/check_upf.py` reads it back against the
delivered netlist. The project's interface SDC takes the mean clock arrival
from the sign-off command's `sdc.tcl`. The delivered `bte_interface_slow.sdc`
and `bte_interface_fast.sdc` give it as numbers instead, measured in an
OpenROAD session with that corner alone, so they read in any STA tool. Each
timing model (`bte_slow.lib`, `bte_fast.lib`) is written in such a session
too, from the functional constraints and that corner's interface SDC without
the input driving cell.

## Release 1.1's ECO

Release 1.1 added the `WEAK` counter as an ECO on release 1.0's layout:
`eco/weak_rtl.patch` and `eco/weak_tb.patch` patched a copy of the sources,
`flow/weak_patch.py` took the new registers' cones from the patched
synthesis, `flow/weak.tcl` and `flow/weak_repair.tcl` placed, routed and
repaired them on release 1.0's final database, and `signoff/bte_weak.toml`
signed the result off with a `[frozen]` table and goals on the ECO's size
(`eco/design_copy.py` pointed the copied design description at the copy).
Release 1.2 is laid out afresh from RTL that holds the counter (the two
patches applied to `rtl/` and `tb/` at commit `8ccf0a2`), so these files are
no longer part of the build or of CI. They stay in the tree as the record of
release 1.1 and run at commit `e273599`, whose `make signoff` rebuilds release
1.0.1 and applies the ECO to it (`runs/r26_release_1.1_one_make_signoff.rst`).

## RTL freeze and outline

The RTL was frozen for release 1.0 at commit `1eacca0`. Release 1.2 changes
it twice: `8ccf0a2` applies release 1.1's `WEAK` patch, and `e59d891` makes a
start beat take an empty buffer before a shared one (interface specification,
Ingress rules). Any further RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message.

The outline is fixed in `flow/settings.tcl` (`core_rows 348`), from the
frozen netlist's placed cell area: a core of 2630.88 x 1315.44 um (348 rows
of 3.78 um, 2:1, long edge south) and a die of 2691.36 x 1345.68 um with
30.24 um margins east and west and 15.12 um north and south. Core area is
3,460,765 um2 and die area 3,621,709 um2. Standard cells at the size of their
scan twins (794,361 um2) and the twelve SRAMs (1,010,481 um2) fill 52.2% of the
core, within one point of the specification's 53%, which the floorplan check
in CI holds; 344 rows, the next size that keeps the core 2:1 on the site grid,
would give 53.4%.
