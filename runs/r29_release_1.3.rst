Run r29: release 1.3, antenna diodes at the SRAMs and an antenna ECO from the GDS
===================================================================================

Release 1.3 is release 1.2's function, constraints, floorplan and grid, laid
out again with antenna diodes at the twelve SRAMs and an ECO stage that mends
what the kit's antenna deck, made strict, finds in the GDS.

The fault
---------

Sign-off's ``antenna`` check runs OpenROAD's ``check_antennas`` on the routed
database, where each SRAM is its abstract, and it passed release 1.2. Read from
the GDS with the SRAMs' own layouts by the kit's antenna deck changed so that
a diffusion or a diode protects a gate only on the layers on which it is
already joined to it, release 1.2's layout has
``u_sw.u_est.u_bm[2].u_macro/A_ADDR[5]`` (``net8856``) at 227 on Metal3
against the limit of 200. That figure is the one reported against commit
``1bb1d5b``; this run did not rebuild release 1.2's GDS.

The fixes
---------

* Diodes at the SRAMs (``1664e84``, ``flow/open.tcl``, DIODES AT THE SRAMS).
  The route stage, after its repairs on global routes, puts a diode in front
  of every SRAM input, just outside the 20 um halo, and beside every gate that
  an SRAM output drives, and legalizes them with every other cell locked. Each
  ECO round adds any that a new gate or a moved load lacks.
* The GDS check (``1664e84``, ``7b1ed3c``). ``make check-antenna-gds`` runs the
  strict deck on ``build/flow/final.gds`` and ``tests/check_antenna_gds.py``
  fails on any marker or on a report without all 31 of the deck's rules.
* The antenna ECO (``a50dcc5``, ``flow/antenna.tcl``). The ECO's database is
  written as GDS and read by the strict deck; each marker's centre lies on a
  gate, and every input net of the standard cell that holds it gets a diode
  beside the cell (``gds_diode_*``) and is routed again. Finishing opens this
  stage's database.

The run
-------

The flow ran in the project's checkout with an empty ``build/`` at 8 threads.
Synthesis to the clock tree ran while the first of these commits was being
written, from a tree whose only differences from ``1bb1d5b`` were the new
procedures and settings of DIODES AT THE SRAMS, which those stages do not
call; their databases were then marked current by date. Routing and the ECO
ran at ``1664e84``, and the antenna stage, finishing, GDS and clock report at
``7b1ed3c`` (``flow/antenna.tcl`` as in ``a50dcc5``). The first attempt of the
eco-stage deck failed: KLayout opened its relative report path from the GDS's
folder, could not save the report and exited 0, and the deck log's ``ERROR``
line made ``tests/check_antenna_gds.py`` fail the step (``7b1ed3c`` makes both
paths absolute). Stage times: route 48.6 min, ECO 31.8 min (one round), eco
deck 9.3 min, antenna stage 7.2 min, finishing 1.4 min.

Route stage (``build/flow/route.log``, ``route_global_timing.txt``)::

    SRAM DIODES added 2760
    SRAM DIODES missing after legalization 72
    slow max worst 0.005 ns, total negative 0.000 ns after timing repair
    fast min worst 0.040 ns, total negative 0.000 ns after timing repair
    slow max worst 0.005 ns, total negative 0.000 ns after the SRAM diodes
    fast min worst 0.031 ns, total negative 0.000 ns after the SRAM diodes
    overflow 0

"Missing" counts pins whose diode the legalizer put further than 60 um from
the pin, and driven gates with none within 30 um; the diodes are on the nets
all the same. The ECO's round added 82 more where a gate or pin had none in
reach, and 71 such pins and gates remain on the final database
(``final_checks.txt``). The strict deck judges them in the GDS.

ECO rounds (``build/flow/eco_timing.txt``)::

    misses {setup 0} {hold 1} {slew 5} {capacitance 6} {sram_clock 0} {port_clock 0} before the ECO
    round 1: SRAM diodes added 82
    slow max worst 0.177 ns, total negative 0.000 ns after round 1
    fast min worst 0.010 ns, total negative 0.000 ns after round 1
    misses {setup 0} {hold 0} {slew 0} {capacitance 0} {sram_clock 0} {port_clock 0} after round 1

The GDS check, bad inputs first
-------------------------------

The route stage's layout, written as GDS (``write_def`` of ``route.odb``,
``flow/gds.py``) and read by ``make check-antenna-gds`` at 6 threads, failed
with 40 markers on four standard-cell nets that ``check_antennas`` passes::

    strict antenna deck: 31 rules read, 40 markers
    an input of u_sw.u_est.u_feed._32276_ (sg13g2_mux2_1)             239.96 from Metal2 up
    net11687 into fanout11686 (sg13g2_buf_2)                           373.16 from Metal4 up
    net11685 into fanout11654 (sg13g2_buf_1)                           291.60 from Metal3 up
    an input of u_aon.u_clamp_egress.g_bit[6].g_and.u_clamp (and2)    200.11 from Metal3 up

(cells found at the markers' centres on ``route.odb``; the deck's markers are
gates, so for the two cells with several inputs the net is not named). No marker lay on an
SRAM's gate. The ECO's GDS had 22 markers, on the mux and the clamp only, since
the ECO routed the two buffer nets again. The antenna stage put 5 diodes on
the input nets of those two cells and routed the 5 nets again::

    cells with a marker 2, diodes added 5
    nets routed again 5
    database antenna violations 0

On the final GDS, ``make check-antenna-gds`` (8 threads, 12.5 min beside
sign-off) gave::

    strict antenna deck: 31 rules read, 0 markers
    PASS no antenna marker in the GDS

``make check-antenna-gds-selftest`` then removed the 2,842 ``sram_diode_*``
instances from the same GDS (``tests/strip_sram_diodes.py``) and failed as it
must::

    strict antenna deck: 31 rules read, 94 markers
    FAIL 94 antenna markers in the GDS
    check-antenna-gds-selftest: the GDS without its SRAM diodes failed as it must

The 94 markers lie on 20 gate polygons of standard cells, with cumulative
ratios of 236 to 482, so the SRAM diodes are what keeps those nets within the
rules on this route.

Sign-off and the other checks
-----------------------------

Once the flow had finished, these ran by hand on its build, side by side,
rather than as ``make signoff-design``: ``make check-power-sources`` (passed),
``signoff run signoff/bte.toml --record --out build/signoff/bte``, ``make
check-antenna-gds``, ``make own-checks NETLIST=build/flow/final.v``, ``make
handoff HANDOFF_RELEASE="1.3, run r29"`` and ``make stage-digests``; then
``make check-taps`` on sign-off's report and ``signoff run signoff/bte.toml
--release --out build/signoff/release``. Sign-off gave::

    SIGNOFF PASS bte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

in all three modes, with 0 database antenna violations, 0 DRC markers and LVS
matching with the SRAMs as black boxes. The tap check passed (worst tap VSS
at 270.64, 931.16: 13.27 mA, 1.84 mA a cut at 1.25 times, 3.24 mV across nine
cuts). The own checks passed: isolation 0 unclamped nets, four-state reset with
``pwr_good`` high and low, power cycle with 842 always-on bits, scan 896 bits
through chains of 45 to 796 flops, SRAM clocks 0.107 ns. The hand-off views
and their checks passed (abstract 3 supply pins with 15 pads and 178 signal
pins, UPF with 53,846 instances in ``PD_SW`` and 100 isolation instances,
manifest ``runs/release_1.3_r29_manifest.txt``). The release bars then passed on the same
build::

    SIGNOFF PASS bte: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` stays empty. Sign-off's ``antenna`` check passes, and a
``tool:`` row under it (``signoff run --only antenna`` with the row) drew
``nothing fails under the pending row bte:antenna in signoff 1.6d: remove the
row if its fault is mended``, so the project's GDS check stands in without a
row.

Stage digests (``build/flow/stage_digests.txt``, odb then DEF)::

    route odb b151a9b0ddd37a47 def fdc716e0d4367764
    eco odb 3e83806bc0d904af def a8e2f47cc053c6bf
    antenna odb 8473f7e79f62b8bf def 1d1a8e8ea0aee490
    final odb d51d88eff14dc845 def d129a2bc3c044fbf

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r28)
     - Release 1.3 (r29)
   * - setup, slow / typical / fast
     - +0.008 / +1.80 / +2.83 ns
     - +0.177 / +2.04 / +2.97 ns
   * - hold, fast / typical / slow
     - +0.011 / +0.077 / +0.144 ns
     - +0.009 / +0.041 / +0.105 ns
   * - cells, cell area
     - 55,764, 898,371 um2
     - 58,591, 913,886 um2
   * - antenna diodes, at the SRAMs and others
     - 0 and 374
     - 2,842 and 350
   * - power on the workload
     - 69.95 mW
     - 70.07 mW
   * - static IR drop VDD / VDD_SW / VSS
     - 0.52 / 0.87 / 1.115%
     - 0.52 / 0.87 / 1.116% (6.26, 10.50, 13.40 mV)
   * - with the worst tap's cuts
     - 0.56 / 1.10 / 1.39%
     - 0.56 / 1.11 / 1.39%
   * - clock slew, port registers
     - 111.6 ps, 0.291 ns
     - 113.0 ps, 0.298 ns
   * - SRAM clock against read registers
     - 0.098 ns
     - 0.107 ns
   * - wire
     - 3.46 m
     - 3.51 m
   * - strict antenna deck on the GDS
     - one net at 227 on Metal3 (reported against ``1bb1d5b``)
     - 0 markers
   * - mutants (default draw), coverage
     - 29/30, 20/20; 99.64%, 98.84%
     - 29/30, 20/20; 99.63%, 98.84%

Setup improved by 0.17 ns on a new route; the fast-corner hold margin of
+0.009 ns is the smallest so far and passes.

Not done or not checked
-----------------------

* No whole ``make signoff`` from a clean checkout; the sign-off steps ran by
  hand on the flow's build. The stages up to the clock tree ran from a tree
  with uncommitted additions that they do not call (The run).
* Release 1.2's GDS was not rebuilt here, so its 227 is the reported figure,
  not one of this run.
* 71 SRAM pins and driven gates have their nearest diode further than the
  flow's reach of 60 um (pins) or 30 um (gates) after legalization
  (``final_checks.txt``). The strict deck found no marker on them; the flow
  does not move those diodes closer.
* The strict deck treats a diffusion as protection only on the layers on which
  it is joined, and the self-test's markers show that the SRAM diodes matter on
  this route. Whether another route needs more diodes is judged by the antenna
  stage's deck run each time, not by a rule.
* Sign-off's own ``antenna`` check is unchanged and still reads the database
  only; ``make check-antenna-gds`` is the project's check for the GDS.
* The other mutant draws were not repeated.
