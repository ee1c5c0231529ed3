# Bunyonyi-BTE

Bunyonyi-BTE is one burst timing estimator bank of a satellite hub's CPM
return-link demodulator. It takes up to six interleaved carriers from the
channelizer, holds each 512-symbol burst in one of eight burst buffers,
estimates the burst's fractional timing, carrier phase and metric from its
32-symbol unique word with eight correlator lanes and an eight-state trellis,
and streams the burst to the detector with its estimate record. The block is
flat, in IHP SG13G2 at 115 MHz, with twelve SRAMs, and its estimator sits on a
switched supply behind clamps.

![Floorplan of release 1.3's finished layout, run r29](doc/floorplan.png)

The picture shows the floorplan of release 1.3's finished layout (run r29)
without its routing: always-on cells cyan, switched cells blue, the eight
burst-buffer SRAMs yellow and the four branch-metric SRAMs magenta, with the
pin groups on the south and west edges (`make floorplan-picture`). The routed
layout is in `doc/layout.png` (`make picture`).

**Status: release 1.3 signed off in run r29 (`SIGNOFF PASS bte: 29 passed`),
with the flow at `1664e84` to `7b1ed3c` and the sign-off steps run by hand,
side by side, on that build; no whole `make signoff` from a clean checkout has
been run for it.** Release 1.3 is release 1.2's design laid out again with
antenna diodes: one in front of every SRAM input and one beside every gate
that an SRAM output drives, and an antenna ECO that mends what the kit's
antenna deck, made strict, finds in the GDS of the ECO's layout. Sign-off's
`antenna` check reads the database, where each SRAM is its abstract, and
passed release 1.2, whose GDS was reported with an SRAM address net at 227
against the limit of 200 by the strict deck. `make check-antenna-gds` now
holds the GDS to the kit's rules with the SRAMs' own layouts and found 0
markers on run r29's GDS (`runs/r29_release_1.3.rst`). `signoff run
signoff/bte.toml --release` on the same build then passed (`SIGNOFF PASS bte:
30 passed`). The margins are +0.177 ns of setup at the slow corner and +0.009
ns of hold at the fast corner. `runs/signoff.csv` is r29's `--record`, and
`signoff/pending` is empty: sign-off's `antenna` check cannot see inside the
SRAMs and `make check-antenna-gds` stands in for that part, but a `tool:` row
under the `antenna` check was tried and sign-off asked for its removal, since
nothing fails under it.

| Release | Commit | Run | Verdict | Setup (slow) | Hold (fast) | Cells | Hand-off manifest |
|---|---|---|---|---|---|---|---|
| 1.0 | `d471b0e` | r21 | `SIGNOFF PASS`, one `make signoff` | +0.118 ns | +0.072 ns | 55,599 | `runs/release_1.0_r21_manifest.txt` |
| 1.0.1 | `2df9ac4` | r26 | `SIGNOFF PASS`, one `make signoff` | +0.117 ns | +0.069 ns | 55,593 | `runs/release_1.0.1_r26_manifest.txt` |
| 1.1 | `2df9ac4` | r26 | `SIGNOFF PASS`, in the same `make signoff` | +0.040 ns | +0.069 ns | 55,726 | `runs/release_1.1_r26_manifest.txt` |
| 1.1.1 | `5cca975` | r27 | `SIGNOFF PASS` for both layouts, one `make signoff` | +0.040 ns | +0.069 ns | 55,726 | `runs/release_1.1.1_r27_manifest.txt` |
| 1.2 | `f70775e` | r28 | `SIGNOFF PASS`, flow and sign-off steps in one clone | +0.008 ns | +0.011 ns | 55,764 | `runs/release_1.2_r28_manifest.txt` |
| 1.3 | `7b1ed3c` | r29 | `SIGNOFF PASS`, sign-off steps side by side on the flow's build | +0.177 ns | +0.009 ns | 58,591 | `runs/release_1.3_r29_manifest.txt` |

Releases 1.0 to 1.1.1 carry the faults that release 1.2 mends. Release 1.2
carries the antenna fault that release 1.3 mends; the earlier releases' GDS
was not read by the strict deck. Release 1.0 is
the first release, at commit `d471b0e` (tagged `v1.0` in the project's own
repository). Release 1.0.1 is release 1.0 with a fix of the flow that makes
its ECO repeat (`be3d9a8`, `runs/r24_repeatable_eco.rst`), release 1.1 adds
the `WEAK` counter by ECO, and release 1.1.1 a stronger testbench. What the
sign-off command and the project left unchecked is listed in the records and
in the integration notes (What is not signed off).

## Targets and results

Figures come from the runs named in `runs/index.rst` and the commits given
there, with details in each run's record. Routed figures are release 1.3's sign-off (run r29) unless another run is named,
with the kit's extraction rules at the slow (1.08 V, 125 C, 1.12 times the
capacitance), typical and fast (1.32 V, -40 C, 0.88 times) corners.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | routed setup +0.177 ns at the slow corner, +2.04 ns typical, +2.97 ns fast | run r29, sign-off |
| Hold, every corner | 0 ns with 50 ps uncertainty | +0.009 ns fast, +0.041 ns typical, +0.105 ns slow | run r29, sign-off |
| Trellis loop | one cycle | placed +0.11 ns, routed +0.117 ns | run r26, detail stage and sign-off |
| SRAM read paths | one cycle after clock-to-output | placed +1.30 ns (512x32), +2.02 ns (256x64) | run r26, detail stage |
| SRAM clock against its read registers | 0.2 ns | 0.107 ns worst on the finished layout | run r29, `tests/check_sram_skew.py` on the report of `make clock-report` |
| Port registers against the mean clock arrival | 3% of the period or 0.5 ns | 0.298 ns worst (slow corner) | run r29, sign-off |
| Clock slew | 150 ps at the typical corner | 113.0 ps worst | run r29, sign-off |
| Global routing | no overflow | 0 | run r29, route stage |
| DRC, LVS | clean | 0 markers; LVS matches (SRAMs as black boxes) | run r29, sign-off |
| Antennas, SRAMs' own layouts included | the kit's antenna rules (cumulative metal over gate area 200) | 0 markers of the strict deck in the GDS; 0 violations by sign-off's `antenna` check on the database | run r29, `make check-antenna-gds` and sign-off |
| Port budgets | ingress 3.1 ns, egress and estimate 3.9 ns, host 18 ns | constrained in every mode | run r29, sign-off `constrained` |
| Throughput | one burst per 560 cycles | 530 cycles (`FIGURE burst_cycles`) | bench run `test=workload` |
| Power | | 70.07 mW on the workload, typical corner | run r29, sign-off |
| Static IR drop | 2% at 1.25 times full load, held as 1.6% at the workload's power | VDD 0.52%, VDD_SW 0.87%, VSS 1.12% at the workload's power (6.26, 10.50, 13.40 mV), 0.56%, 1.11%, 1.39% with the worst tap's nine TopVia2; not run at 1.25 times, where linear scaling of the millivolts gives 0.71%, 1.38%, 1.73% of 2% | run r29, sign-off and `make check-taps` |
| Nets leaving the switched domain without a clamp | 0 | 0 unclamped nets, and 0 VDD_SW outputs into cells on another supply other than clamps | `tests/check_isolation.py` with `final.supplies`, run r29 |
| Four-state power cycle, final netlist | no unknown on outputs or always-on flops, first burst after power-up correct | passes, with power-down and loss of `pwr_good` | `tests/xsim_power`, run r29 |
| Four-state reset, final netlist | no unknown control output after reset | passes with `pwr_good` high and low | `tests/xsim_reset`, run r29 |
| Utilization | 53% | 52.2% (placed scan netlist) | run r12, floorplan check |
| Cells | ceiling 62,000 | 58,591 after routing (913,886 um2), fill aside, 3,192 of them antenna diodes | run r29 |
| Scan | full scan, ten chains, each in one domain | ten chains of 45 to 796 flops; 896 bits shift through the final netlist | `tests/scan_shift`, run r29 |
| Coverage | 90% lines and branches | 99.63% lines, 98.84% branches | sign-off `coverage`, run r29 and CI |
| Mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 (default draw); other draws were not repeated on releases 1.2 and 1.3 (run r27 left 21 survivors in draws 1 to 8 of release 1.1.1) | sign-off `mutants`, run r29 and CI |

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
`$PDK_ROOT`; the layout steps also need KLayout (`klayout` and the Python
module in `$PYTHON_EXE`).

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
round with the fewest misses of any class), the antenna ECO (`flow/antenna.tcl`:
the ECO's database is written as GDS and read by the strict antenna deck below,
and every input net of a standard cell that it flags gets a diode and is routed
again), finishing (`flow/finish.tcl`),
GDS (`flow/gds.py`) and the clock report of the finished layout (`make
clock-report`: insertion, SRAM and port-register skew on its own extraction).
It then runs `make signoff-design`: the whole sign-off, `signoff run
signoff/bte.toml`, in all three modes, the tap check on sign-off's current
report (`make check-taps`, below), the project's own checks on the final
netlist (`make own-checks NETLIST=build/flow/final.v`, which also holds each
SRAM's clock to 0.2 ns of its read registers in the clock report), the
antenna check of the GDS (`make check-antenna-gds`, below), and `make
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

`make check-antenna-gds` holds the GDS to the kit's antenna rules with the
metal and gates inside the SRAMs, which sign-off's `antenna` check does not
see: that check runs OpenROAD's `check_antennas` on the database, where an
SRAM is its abstract. The target runs the kit's KLayout antenna deck, changed
at run time so that a diffusion or a diode protects a gate only on the layers
on which it is already joined to it, on `build/flow/final.gds`, and
`tests/check_antenna_gds.py` fails on any marker and on a report that lacks
one of the deck's 31 rules. It takes about 10 minutes at 8 threads. Its
self-test, `make check-antenna-gds-selftest`, removes the diodes that the
flow puts at the SRAMs (`sram_diode_*`) from the GDS and must fail; it is not
part of `make signoff` or CI. The flow puts a diode in front of every SRAM
input, just outside the halo, and beside every gate that an SRAM output
drives (`flow/open.tcl`, DIODES AT THE SRAMS), and the antenna ECO mends
what the deck still finds on the ECO's layout.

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
