# Bunyonyi-BTE

Bunyonyi-BTE is one burst timing estimator bank of a satellite hub's CPM
return-link demodulator. It takes up to six interleaved carriers from the
channelizer, holds each 512-symbol burst in one of eight burst buffers,
estimates the burst's fractional timing, carrier phase and metric from its
32-symbol unique word with eight correlator lanes and an eight-state trellis,
and streams the burst to the detector with its estimate record. The block is
flat, in IHP SG13G2 at 115 MHz, with twelve SRAMs, and its estimator sits on a
switched supply behind clamps.

![Floorplan of release 1.1's finished layout, run r26](doc/floorplan.png)

The picture shows the floorplan of release 1.1's finished layout (run r26)
without its routing: always-on cells cyan, switched cells blue, the eight
burst-buffer SRAMs yellow and the four branch-metric SRAMs magenta, with the
pin groups on the south and west edges (`make floorplan-picture
FLOW_BUILD=build/weak/flow -o build/weak/flow/route.odb`). The routed layout
is in `doc/layout.png` (`make picture` with the same arguments).

**Status: release 1.1.1 signed off at commit `5cca975` in run r27, one `make
signoff`.** Release 1.1.1 changes only the testbench and its vectors: every
estimate record is compared with the reference model's over 105 vectors (every
`est_timing` and `est_phase`, both flags, the threshold and one step either
side, smallest useful and full-scale amplitudes, four UW patterns), restart
cycles are checked exactly, and new reset, drain, egress-order and loss tests
answer 22 of the 44 mutant survivors that draws 1 to 8 left (one more was
proved equivalent in the draws after; the rest are
listed with their reasons in `runs/r27_release_1.1.1_testbench.rst`). The
testbench's runs are listed in the specification's Testbench section. Run r27,
`make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8 RUN=r27` from a fresh
clone of `5cca975` with an empty `build/` (lock compared), rebuilt both
layouts with every stage's database digest equal to run r26's and signed them
off with the stronger testbench on the RTL and both final netlists:
`SIGNOFF PASS bte: 29 passed` and `SIGNOFF PASS bte_weak: 30 passed` in all
three modes, with the own checks and hand-off views of both releases, exit 0
after 2 h 43 min. `signoff run --release` then passed for both (`bte`: 30
checks, `bte_weak`: 31). `runs/signoff.csv` is r27's `--record`;
only the power figures moved, since the workload's last four bursts now carry
new vectors. `signoff/pending` is empty, and no test failed on the released RTL,
so there is no `tb/pending`.

| Release | Commit | Run | Verdict | Setup (slow) | Hold (fast) | Cells | Hand-off manifest |
|---|---|---|---|---|---|---|---|
| 1.0 | `d471b0e` | r21 | `SIGNOFF PASS`, one `make signoff` | +0.118 ns | +0.072 ns | 55,599 | `runs/release_1.0_r21_manifest.txt` |
| 1.0.1 | `2df9ac4` | r26 | `SIGNOFF PASS`, one `make signoff` | +0.117 ns | +0.069 ns | 55,593 | `runs/release_1.0.1_r26_manifest.txt` |
| 1.1 | `2df9ac4` | r26 | `SIGNOFF PASS`, in the same `make signoff` | +0.040 ns | +0.069 ns | 55,726 | `runs/release_1.1_r26_manifest.txt` |
| 1.1.1 | `5cca975` | r27 | `SIGNOFF PASS` for both layouts, one `make signoff` | +0.040 ns | +0.069 ns | 55,726 | `runs/release_1.1.1_r27_manifest.txt` |

Release 1.1.1 is release 1.1 with the stronger testbench; its layouts and
views are release 1.0.1's and 1.1's, rebuilt in run r27 to the same digests.
Release 1.0 is the first release, at commit `d471b0e` (tagged `v1.0` in
the project's own repository; the tag does not travel with the main branch).
Release 1.0.1 is release 1.0's RTL and constraints with one fix of the
released flow (`be3d9a8`): the ECO's SRAM clock trim ordered registers by the
memory addresses in their handles, so its legalization gave three layouts in
runs r21 to r23; it now repeats (`runs/r24_repeatable_eco.rst`). No
rebuild reproduces r21's files exactly, so release 1.0's manifest is r21's
own. Run r25 signed release 1.1 off first, with its ECO steps run by hand
(`runs/r25_release_1.1_eco.rst`); r26 gave the same layout, and its views
differ from r25's only in the time stamps of the GDS and SPEF files. What the
sign-off command and the project left unchecked is listed in the records and
in the integration notes (What is not signed off). The RTL is frozen (below).

## Targets and results

Figures come from the runs named in `runs/index.rst` and the commits given
there, with details in each run's record. Routed figures are release 1.1's sign-off (run r26; run r27 rebuilt the same layout and repeated them, power aside),
with the kit's extraction rules at the slow (1.08 V, 125 C, 1.12 times the
capacitance), typical and fast (1.32 V, -40 C, 0.88 times) corners.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | routed setup +0.040 ns at the slow corner (the `WEAK` read path), +2.10 ns typical, +3.04 ns fast | run r26, sign-off |
| Hold, every corner | 0 ns with 50 ps uncertainty | +0.069 ns fast, +0.124 ns typical, +0.215 ns slow | run r26, sign-off |
| Trellis loop | one cycle | placed +0.11 ns, routed +0.117 ns | run r26, detail stage and sign-off |
| SRAM read paths | one cycle after clock-to-output | placed +1.30 ns (512x32), +2.02 ns (256x64) | run r26, detail stage |
| SRAM clock against its read registers | 0.2 ns | 0.115 ns worst on the finished layout | run r26, `tests/check_sram_skew.py` on the report of `make clock-report` |
| Port registers against the mean clock arrival | 3% of the period or 0.5 ns | 0.302 ns worst (slow corner) | run r26, sign-off |
| Clock slew | 150 ps at the typical corner | 98.6 ps worst | run r26, sign-off |
| Global routing | no overflow | 0 (3.46 m of wire after detailed routing) | run r26 |
| DRC, LVS | clean | 0 markers; LVS matches (SRAMs as black boxes) | run r26, sign-off |
| Port budgets | ingress 3.1 ns, egress and estimate 3.9 ns, host 18 ns | constrained in every mode | run r26, sign-off `constrained` |
| Throughput | one burst per 560 cycles | 530 cycles (`FIGURE burst_cycles`) | bench run `test=workload` |
| Power | | 70.37 mW on the workload, typical corner (VDD 7.36, VDD_SW 63.0, the IR step's totals) | run r27, sign-off |
| Static IR drop | 2% at 1.25 times full load, held as 1.6% at the workload's power | VDD 0.52%, VDD_SW 0.86%, VSS 1.12% at the workload's power; not run at 1.25 times, where linear scaling gives 0.65%, 1.08%, 1.40% | run r26, sign-off |
| Nets leaving the switched domain without a clamp | 0 | 0 unclamped nets, and 0 VDD_SW outputs into cells on another supply other than clamps | `tests/check_isolation.py` with `final.supplies`, run r26 |
| Four-state power cycle, final netlist | no unknown on outputs or always-on flops, first burst after power-up correct | passes, with power-down and loss of `pwr_good` | `tests/xsim_power`, run r26 |
| Four-state reset, final netlist | no unknown control output after reset | passes with `pwr_good` high and low | `tests/xsim_reset`, run r26 |
| Utilization | 53% | 52.2% (placed scan netlist) | run r12, floorplan check |
| Cells | ceiling 62,000 | 55,726 after routing (897,879 um2), fill aside | run r26 |
| Scan | full scan, ten chains, each in one domain | ten chains of 45 to 796 flops; 896 bits shift through the final netlist | `tests/scan_shift`, run r26 |
| Coverage | 90% lines and branches | 99.63% lines, 98.84% branches (patched design) | sign-off `coverage`, run r27 and CI |
| Mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 (default draw); draws 1 to 8 leave 21 survivors, and draw 8 misses 26 of 30 | sign-off `mutants`, run r27 and CI; other draws in the r27 record |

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
database, the
isolation check on the placed netlist with each cell's supply, the four-state reset simulation of the
synthesized netlist, the self-tests of the project's own checks, and release
1.1's patched design (below) through the same function checks, with the
saturation run of `WEAK`. It takes about 18 minutes on 15 cores.

`make signoff` rebuilds every stage from an empty `build/flow`: synthesis,
floorplan, scan, power grid, placement, detailed placement with repair, the
clock tree (`flow/cts.tcl`), routing (`flow/route.tcl`, with repair of slew,
capacitance, setup and hold on the global routes before detailed routing), the
ECO on the routed database (`flow/eco.tcl`: leaf buffers for early port
registers and SRAM clocks, then repair of slew and capacitance, a buffer
beside each driver that stays over a limit, and repair of hold and setup on
extracted parasitics, in up to three rounds, keeping the round with the fewest
misses of any class), finishing (`flow/finish.tcl`), GDS (`flow/gds.py`) and the clock report of the
finished layout (`make clock-report`: insertion, SRAM and port-register skew on
its own extraction). It then runs
the whole sign-off, `signoff run signoff/bte.toml`, in all three modes, the
project's own checks on the final netlist (`make own-checks NETLIST=build/flow/final.v`,
which also holds each SRAM's clock to 0.2 ns of its read registers in the clock
report), and `make handoff` on the same layout, as `make signoff-1.0`; it then
applies and signs off release 1.1's ECO (below). The target fails when any
step of either release fails. `make signoff SIGNOFF_FLAGS=--record`
also renews `runs/signoff.csv`. A release takes two steps on one build: `make
signoff SIGNOFF_FLAGS=--record`, then `signoff run signoff/bte_weak.toml --release
--out build/signoff/release-1.1` (and `signoff/bte.toml` for release 1.0.1), which holds the build to the figures just
recorded and to the goals; the command refuses both flags in one run. The flow takes about 2 hours at 8 threads
(run r26: 81 minutes, routing 35 with repair at global route, the ECO 19; the whole target with both releases 2 h 31 min) and the sign-off run about 40 minutes,
most of it the KLayout DRC deck. Stages save a database each (`make cts`,
`make route` and so on restart from the one that changed), and
`FLOW_THREADS` pins the thread count (8 unless set).

`make handoff` writes the hand-off views of the finished run into
`build/handoff`, with `MANIFEST.txt` giving each file's size and SHA-256 and
the commit of the checkout: the GDS, an abstract LEF, the interface
constraints and a timing model for each corner, the parasitics of the clock
report's extraction (nominal, and the slow and fast corners at 1.12 and 0.88
times the capacitance), the netlist with and without supply pins, the SDC of
each mode, the UPF and the pin-order file. The LEF's supply pins `VDD`,
`VDD_SW` and `VSS` have one TopMetal1 port at each of the five taps of their
rail, and `tests/check_abstract.py` holds the pins to the netlist, the taps
and the pin order. The project's interface SDC takes the mean clock arrival
from the sign-off command's `sdc.tcl`. The delivered `bte_interface_slow.sdc`
and `bte_interface_fast.sdc` give it as numbers instead, measured in an
OpenROAD session with that corner alone, so they read in any STA tool. Each
timing model (`bte_slow.lib`, `bte_fast.lib`) is written in such a session
too, from the functional constraints and that corner's interface SDC without
the input driving cell.

## Release 1.1: the WEAK counter by ECO

Release 1.1 adds one counter register, `WEAK` at 0x16, which counts estimate
records sent on `est_` with `est_flags[0]` set, so that the host can tune
`THRESHOLD` from its ratio to `BURSTS` (interface specification, Registers).
It is made the way a change to a released block is made. Release 1.0's RTL and
scripts stay as they are, so `make` still rebuilds release 1.0's layout in
`build/flow`, and the change is a patch of a copy of the sources and an ECO on
that layout.

- `eco/weak_rtl.patch` and `eco/weak_tb.patch` patch a copy of the RTL, the
  testbench and the design description in `build/weak/src` (`make
  weak-sources`; `eco/design_copy.py` points the copied `design.json` at the
  copy). The counter stands beside the counter array in `bte_regs`, because a
  seventh element of the array would renumber the flattened names of the
  array's 96 registers in the layout. The patched copy is synthesized in full
  (`build/weak/synth/synth.v`), and equivalence holds the ECO to that netlist.
- `flow/weak_patch.py` takes the registers that the patched netlist has and
  release 1.0 lacks (18), and the logic cones of their data inputs (78 cells),
  from the patched synthesis, traced back to nets that release 1.0 keeps:
  register outputs, ports and named nets. The patched synthesis folds the
  counter into one read multiplexer over every register (446 cells for the 16
  bits), so the read path instead takes one AND-OR cell per bit after release
  1.0's multiplexer, which reads 0 at 0x16, with a two-cell decode of the
  address.
- `flow/weak.tcl` works on release 1.0's final database. It takes fill out,
  adds the cells under the patched synthesis's names (the registers as scan
  flops), starts each at the mean place of its unit's cells on its nets and
  legalizes them with every start cell locked. Each new register hangs on the
  nearest leaf of the always-on tree with room, or on a new leaf buffer from a
  leaf's parent, and the registers go into always-on chain 8. The changed
  nets are routed again (incremental global routing, detailed routing,
  antenna repair) and extracted.
- `flow/weak_repair.tcl` repairs the patch on the extracted parasitics in a
  session of its own, with every net of the start design dont_touch and any
  start cell that the resizer sizes given its own cell back, so that only the
  patch changes: the event runs about 1.8 mm from the output port to the
  register block and needs buffers.
- The flow's own ECO (`flow/eco.tcl`, which runs a repair round only where a
  class misses), finishing, GDS and clock report then run on that layout in
  `build/weak/flow` (`make weak`).
- `signoff/bte_weak.toml` signs the result off with release 1.0's limits and
  constraints (`signoff/bte.limits.toml` and `signoff/bte.common.toml`, which
  `signoff/bte.toml` includes too), a `[frozen]` table whose start is release
  1.0's final database as rebuilt, and goals on the ECO's size.

`make signoff` rebuilds release 1.0 and signs its layout off with
`signoff/bte.toml` (`make signoff-1.0`: sign-off, own checks, hand-off views
in `build/handoff/1.0.1`) while the ECO runs on it. It then signs off the
patched layout (`make signoff-1.1`: sign-off, own checks on its final netlist,
hand-off views in `build/handoff/1.1`). `RUN=rNN` names the run in the
hand-off manifests. CI runs the patched design's testbench, coverage and
mutants (`make weak-tests`), and the saturation run of `WEAK`, which presets
the counter through a wrapper of the testbench on the RTL alone
(`tb/unit/bte_weak_saturation_tb.sv` in the patch), since 65,535 records take
millions of cycles and the sign-off command's benches may not reach inside
the design.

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
