Integration notes
=================

Bunyonyi-BTE is one burst timing estimator bank, and the hub ASIC places four
of them. Each bank is a flat hard block of 2,691.36 by 1,345.68 um with its
pins on the south and west edges. Signals use Metal1 to Metal5 and the block's
grid uses Metal5 and TopMetal1, so the chip owns TopMetal2 over the block. The
estimator, the burst buffers and all twelve SRAMs sit on the switched rail
``VDD_SW``, which the board drops while the carrier plan leaves the bank idle.

These notes give what the chip team must provide and what it may rely on. The
ports, registers and sequencing are defined in the interface specification,
and the floorplan and budgets in the specification. Run r29 built release
1.3's layout in one flow at commit ``a50dcc5`` to ``7b1ed3c`` and ran sign-off,
the tap check, the own checks, the GDS antenna check and the hand-off on it.
Release 1.3's figures are those of run r29 in the table of the next section.
Figures in the later sections come from run r28 (release 1.2) unless run r29 is
named: release 1.3 is release 1.2's design with antenna diodes added, and its
layout was routed anew.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Run
     - Change
   * - 1.0
     - r21
     - first release
   * - 1.0.1
     - r26
     - release 1.0 rebuilt with a fix of the flow that makes its ECO repeat,
       with the same RTL, ports, constraints and grid
   * - 1.1
     - r26
     - the ``WEAK`` counter at 0x16 (interface specification, Registers), by
       an ECO on release 1.0.1's layout
   * - 1.1.1
     - r27
     - release 1.1 with a stronger testbench and the same layouts and views
   * - 1.2
     - r28
     - release 1.1's function laid out afresh in one flow, with empty buffers
       taken before shared ones, a pad of nine TopVia2 at every supply tap and
       a UPF that fits the flat netlist
   * - 1.3
     - r29
     - release 1.2 laid out again with an antenna diode at every SRAM input and
       beside every gate that an SRAM drives, and the GDS held to the kit's
       antenna rules with the SRAMs' own layouts

For the chip, release 1.3 differs from release 1.2 only in its layout. Ports,
pin order and pin positions, outline, taps and their pads, function, UPF and
constraints are release 1.2's.

* Every SRAM input has an antenna diode in front of its pin and every gate
  that an SRAM output drives has one beside it, 2,842 in all (SRAMs), and the
  antenna ECO put 5 more on the input nets of two cells that the strict deck
  flagged on the ECO's layout. The GDS passes the strict deck
  (``make check-antenna-gds``, What is not signed off).
* The layout is new, so every hand-off file differs from release 1.2's, and
  the cell count grows to 58,591. The scan chains keep their lengths.
* The views come from ``make handoff``, with the manifest
  ``runs/release_1.3_r29_manifest.txt``.

For the chip, release 1.2 differs from release 1.1 in what follows. Ports, pin
order and pin positions, outline and the positions of the taps are release
1.1's. Run r28's pins lie where the pin-order file puts them, in file order
along each edge, with the spans given under Pin order.

* A start beat takes the lowest-numbered empty buffer, and shares a buffer
  whose burst is still leaving only when no buffer is empty (interface
  specification, Ingress rules). A new burst then waits on the detector's
  reads only when every buffer holds a burst.
* Every supply tap is a 5.9 um square TopMetal1 pad that admits 3 x 3 TopVia2,
  and the abstract's supply ports are these pads. The chip must land nine cuts
  on each (Power taps).
* The hand-off UPF puts the flat netlist's switched instances into ``PD_SW``
  by name and maps the isolation strategy to the 100 clamp instances, so no
  tool adds isolation cells. Its isolation signal is ``u_aon.clamp_enable``.
* The layout is new, so every hand-off file differs from release 1.1's: the
  order of the flops in each scan chain, the cell count, the parasitics and
  the timing models. The chains keep their lengths (Test).
* The views come from ``make handoff`` in ``build/handoff``, with the
  manifest ``runs/release_1.2_r28_manifest.txt`` (Hand-off views).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r28, release 1.2
     - Run r29, release 1.3
   * - setup, slow corner
     - +0.008 ns
     - +0.177 ns
   * - hold, fast, typical and slow corners
     - +0.011, +0.077 and +0.144 ns
     - +0.009, +0.041 and +0.105 ns
   * - power on the workload
     - 69.95 mW
     - 70.07 mW
   * - static IR drop ``VDD``, ``VDD_SW``, ``VSS``
     - 0.52%, 0.87% and 1.12%, or 0.56%, 1.10% and 1.39% with the busiest
       tap's cuts
     - 0.52%, 0.87% and 1.12%, or 0.56%, 1.11% and 1.39% with the busiest
       tap's cuts
   * - clock slew, typical corner
     - 111.6 ps
     - 113.0 ps
   * - port registers from the mean clock arrival
     - 0.291 ns
     - 0.298 ns
   * - SRAM clock against its read registers
     - 0.098 ns
     - 0.107 ns
   * - cells, cell area
     - 55,764, 898,371 um2
     - 58,591, 913,886 um2
   * - markers of the strict antenna deck in the GDS
     - not run by the project; one net at 227 reported against ``1bb1d5b``
     - 0

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Domain
     - Feeds
     - Power on the workload, run r28
   * - ``VDD``
     - always-on, 1.2 V
     - register port, register file, carrier table, ingress, sequencer,
       clamps, port registers, the switched domain's clock gate
     - 7.29 mW (6.1 mA)
   * - ``VDD_SW``
     - switched, 1.2 V
     - buffer pool, estimator and all twelve SRAMs
     - 62.70 mW (52.3 mA)
   * - ``VSS``
     - shared ground
     - both domains
     - 69.90 mW (58.3 mA)

The power figures are sign-off's, at the typical corner with the activity of
the workload run (six carriers, back-to-back bursts). The split between the
rails is the sum of the cell powers that sign-off's IR-drop step feeds to each
rail. Sign-off's power check gives 69.95 mW for the whole block.

Power taps
~~~~~~~~~~

Each rail enters the block through five taps on its own TopMetal1 straps. The
power-grid stage chooses them so that each tap feeds about a fifth of the
rail's strap length, and the IR-drop sign-off feeds the rails from exactly
these points. Each tap is a TopMetal1 pad of 5.9 by 5.9 um centred on its
strap, and the abstract LEF carries each supply pin as its five pads.

The kit's TopVia2 is a 0.9 um cut at 1.06 um spacing, with 0.5 um enclosure in
TopMetal1 and 0.55 um in TopMetal2. Three cuts span 3 x 0.9 + 2 x 1.06 =
4.82 um, so the pad (4.82 + 2 x 0.5 = 5.82 um) admits 3 x 3 cuts. The chip
must land on every pad a TopMetal2 strap of the same net, at least 4.82 +
2 x 0.55 = 5.92 um wide over the pad, with all nine cuts. A single cut is not
enough. The kit allows a cut 10 mA/um2, or 8.1 mA, and the busiest tap
carries 13.24 mA on the workload. With nine cuts its worst cut carries 1.84 mA
at 1.25 times that current, and the nine cuts drop 3.24 mV (2.2 ohm a cut).

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap at x, y (um)
     - Where
     - Current on the workload, run r28 (mA)
   * - ``VDD``
     - 81.64, 303.92
     - west block
     - 2.07
   * - ``VDD``
     - 232.84, 303.92
     - west block
     - 2.08
   * - ``VDD``
     - 535.24, 45.60
     - south strip
     - 0.41
   * - ``VDD``
     - 1366.84, 45.60
     - south strip
     - 0.97
   * - ``VDD``
     - 2274.04, 45.60
     - south strip
     - 0.55
   * - ``VDD_SW``
     - 384.04, 704.36
     - switched region, mid-height
     - 10.05
   * - ``VDD_SW``
     - 913.24, 704.36
     - switched region, mid-height
     - 11.00
   * - ``VDD_SW``
     - 1442.44, 704.36
     - switched region, mid-height
     - 11.39
   * - ``VDD_SW``
     - 1896.04, 704.36
     - switched region, mid-height
     - 10.10
   * - ``VDD_SW``
     - 2425.24, 704.36
     - switched region, mid-height
     - 9.67
   * - ``VSS``
     - 270.64, 931.16
     - above the west block
     - 13.24
   * - ``VSS``
     - 799.84, 704.36
     - mid-height
     - 11.21
   * - ``VSS``
     - 1329.04, 704.57
     - mid-height
     - 12.12
   * - ``VSS``
     - 1858.24, 704.36
     - mid-height
     - 11.07
   * - ``VSS``
     - 2387.44, 704.36
     - mid-height
     - 10.64

Coordinates are the pads' centres in the block's frame, as run r28's
power-grid stage wrote them. Every run writes them again, and the abstract LEF
of the run is the reference. A tap's current is what sign-off's IR-drop step
feeds in at that pad, and the tap check reads it from there.

Note that nine of the taps lie on one line at y = 704.4 um, where ``VDD_SW``
and ``VSS`` taps alternate as little as 38 um apart (``VSS`` at 1858.24 um,
``VDD_SW`` at 1896.04 um). An east-west TopMetal2 strap on that line cannot
serve both nets across the block. The chip's straps there must either be cut
into segments of the two nets, or run north-south above the tapped TopMetal1
straps.

IR drop
~~~~~~~

The specification allows 2% static drop on each rail at 1.25 times full-load
power. Since static drop scales with current, this is 1.6% at the workload's
full-load power, and the block is held to that figure. The block's share of
the chip's budget is the drop in its own grid, which sign-off reads with ideal
sources at the pads, plus the drop across the nine TopVia2 of the rail's
busiest tap, which the tap check adds. The chip's grid, from its supplies down
to the TopMetal2 over the pads, adds its own drop, which must fit in the rest
of the chip's budget.

.. list-table::
   :header-rows: 1

   * - Rail
     - In the block, run r28
     - Worst point
     - Busiest tap's cuts
     - Block's share (limit 1.6%)
   * - ``VDD``
     - 0.52% (6.23 mV)
     - ``clktrunk_54594`` at (1801.9, 57.2)
     - 0.51 mV (2.08 mA)
     - 0.56%
   * - ``VDD_SW``
     - 0.87% (10.40 mV)
     - ``hold12832`` at (1654.3, 1197.9)
     - 2.79 mV (11.39 mA)
     - 1.10%
   * - ``VSS``
     - 1.12% (13.40 mV)
     - ``u_aon.u_ingress.wr_data[25]$_DFFE_PN0P_`` at (89.2, 45.7)
     - 3.24 mV (13.24 mA)
     - 1.39%

The drop was not run at 1.25 times full-load power. Static drop is linear in
the currents, so the block's shares of run r28 scale to 0.70%, 1.37% and
1.73% there, against the specification's 2%.

Clocks
------

``clk_core`` (115 MHz, 8.695 ns) and ``clk_host`` (25 MHz, 40 ns) are
asynchronous to each other. In scan shift both run at 25 MHz. The block's
clock trees start at its clock pins. Sign-off drove every input, the clock
pins included, from an ``sg13g2_buf_4``, so the chip's drivers must give no
worse a slew at the pins.

Every port budget is counted from the mean clock arrival at the block's
registers, not from the clock pin. The chip must therefore treat the block's
clock pin as a sink with the mean insertion delay below, and balance the
registers that talk to the block against that arrival. Any skew that the chip
leaves between its own registers and this arrival comes out of the budgets in
the next section.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion (ns)
     - Port registers from the mean (ns)
   * - ``clk_core``
     - slow
     - 3.061
     - -0.228 to +0.291
   * - ``clk_core``
     - typical
     - 1.968
     - worst -0.180
   * - ``clk_core``
     - fast
     - 1.352
     - -0.123 to +0.202
   * - ``clk_host``
     - slow
     - 0.515
     - -0.009 to +0.008
   * - ``clk_host``
     - typical
     - 0.322
     - worst -0.007
   * - ``clk_host``
     - fast
     - 0.214
     - -0.006 to +0.004

The slow and fast rows come from the flow's clock report on run r28's finished
layout, over 241 ``clk_core`` and 41 ``clk_host`` port registers. The typical
row is sign-off's, over the 231 ``clk_core`` and 41 ``clk_host`` port
registers of the functional mode, and gives the mean and the worst register
only. Sign-off holds every port register within 3% of the period or 0.5 ns of
the mean, whichever is larger, and run r28 passed at every corner. Over all
5,931 ``clk_core`` registers the insertion spans 2.723 to 3.702 ns at the slow
corner and 1.183 to 1.679 ns at the fast corner.

Ports
-----

Pin order
~~~~~~~~~

The ingress, estimate and egress ports sit on the south edge, west to east in
that order, each bus in ascending bit order, to face the channelizer and the
detector. Test, power control, clocks with resets, and the register port sit
on the west edge, south to north in that order. The order is kept in
``flow/pin_order.csv``, which the floorplan and the hand-off both read.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and layer
     - Pins
     - Span in run r28 (um)
   * - ingress
     - south, Metal2, 3.84 um pitch
     - 39
     - x 355.68 to 501.60
   * - estimate
     - south, Metal2
     - 30
     - x 1,289.76 to 1,401.12
   * - egress
     - south, Metal2
     - 40
     - x 2,437.92 to 2,587.20
   * - test
     - west, Metal3, 5.04 um pitch
     - 22
     - y 131.04 to 236.88
   * - power control
     - west, Metal3
     - 2
     - y 241.92 to 246.96
   * - clocks and resets
     - west, Metal3
     - 4
     - y 252.00 to 267.12
   * - register port
     - west, Metal3
     - 41
     - y 272.16 to 473.76

Budgets
~~~~~~~

Each port is registered right behind its pin buffer. The chip's side of each
path, from its own register through its wire to the block's pin, must fit the
delay below. Delays count from the mean clock arrival at the block's registers,
and the minimum delay is 0 ns, so the chip's data must not change before that
arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Load on outputs
   * - ``in_*``
     - ``clk_core``
     - 3.1 ns
     - 15 fF
   * - ``out_*``, ``est_*``
     - ``clk_core``
     - 3.9 ns
     - 30 fF
   * - ``host_*``
     - ``clk_host``
     - 18 ns
     - 15 fF
   * - ``scan_in[8:0]``, ``scan_out[8:0]`` in shift
     - ``clk_core``
     - 10 ns
     - 15 fF
   * - ``scan_in[9]``, ``scan_out[9]`` in shift
     - ``clk_host``
     - 10 ns
     - 15 fF

Inputs were driven by ``sg13g2_buf_4`` at sign-off. ``pwr_good``,
``rst_core_n`` and ``rst_host_n`` are asynchronous and enter through
synchronizers, and ``pwr_dn_ready`` is read by the board without a clock of
the block. Each of these four is bounded by one ``clk_core`` period
(8.695 ns) of wire and has no hold requirement.

Resets
------

Both resets are active low. They may be asserted at any time, and each acts
alone. The block releases them through its own synchronizers, so the clocks
must run for the release to take effect. While ``rst_core_n`` is low, and until
the switched domain is on again, ``in_ready``, ``est_valid`` and ``out_valid``
are low. The register port serves requests again 16 ``clk_core`` cycles after
``rst_core_n`` rises. The host must lower ``host_req`` during ``rst_host_n``.
The interface specification (Resets) gives the outcome of an access that a
reset meets. The four-state reset simulation of run r28's final netlist found
no unknown on any output from the reset on, with ``pwr_good`` high and with it
low.

``scan_en`` and ``test_mode`` must be tied low, or driven low, in functional
operation.

Switched rail
-------------

Software starts each power sequence through the register port, the block's
sequencer carries it out, and the board follows ``pwr_dn_ready`` and reports
the rail on ``pwr_good``. ``clk_core``
must keep running through every power sequence, since the sequencer and the
clamps act on it. The cycle-level steps are in the interface specification
(Power sequencing).

Power-down:

* Software writes 0 to ``CTRL.power_on``. The block refuses new bursts and
  finishes or truncates the open ones. The detector must keep taking ``est_``
  and ``out_`` during the drain, or the drain never ends.
* The block clamps the switched outputs, stops the switched clock and raises
  ``pwr_dn_ready``.
* The board may then drop ``VDD_SW``. It drops the rail only while
  ``pwr_dn_ready`` is high, and it must finish a drop once started.

Power-up:

* Software writes 1 to ``CTRL.power_on``, before or after the rail returns.
* The board brings ``VDD_SW`` back and raises ``pwr_good`` once the rail is in
  range.
* The block lowers ``pwr_dn_ready``, restarts the domain with its synchronous
  reset and releases the clamps. It takes bursts again about 20 ``clk_core``
  cycles after the synchronized ``pwr_good`` is high.

Once ``pwr_dn_ready`` has risen, the domain restarts only after ``pwr_good``
has been seen low and then high again, unless ``rst_core_n`` comes first. The
board must therefore complete the drop and the return of the rail even when the
power request comes back meanwhile. After ``rst_core_n`` the
block starts the domain as soon as it sees ``pwr_good`` high, so at chip
power-up the board raises ``pwr_good`` when ``VDD_SW`` is in range.

An ``rst_core_n`` in the middle of a drop, while ``pwr_good`` is still high,
therefore restarts the domain on the rail that the board is dropping, and
``pwr_dn_ready`` is low from the reset on. The board still finishes the drop,
and the block handles the fall of ``pwr_good`` as a loss of the rail (below).

Loss of the rail
~~~~~~~~~~~~~~~~

``pwr_good`` must fall at least 100 ns before ``VDD_SW`` leaves its range. The
clamps close within three ``clk_core`` cycles (26 ns) of the first edge that
samples ``pwr_good`` low, and the synchronizer adds up to one more cycle. The
block then clears its open bursts and port registers, counts the bursts lost in
``LOST`` and raises ``pwr_dn_ready``. A burst that was partly sent on ``out_``
ends without ``out_eob``, so the detector must discard it.

Ports while the domain is off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Value
   * - ``in_ready``
     - 0, no beat is accepted
   * - ``est_valid``, ``out_valid``
     - 0
   * - other ``est_`` and ``out_`` outputs
     - known values from always-on registers, without meaning
   * - ``pwr_dn_ready``
     - 1 after a power-down or a loss of ``pwr_good``, 0 from ``rst_core_n``
       until the next power-down or loss
   * - register port
     - served as usual, with ``BUFFER_STATUS`` at 0 and ``STATUS`` showing the
       state and the clamps
   * - ``scan_out``
     - 0 while ``test_mode`` is low

The four-state power-cycle simulation of run r28's final netlist, with the
switched domain forced unknown while off, found no unknown on any output or on
the 842 always-on bits, after a power-down and after a loss of ``pwr_good``,
and the first burst after power-up matched the reference model.

Test
----

The block has full scan in ten chains, each inside one domain and on one
clock. Shift runs with ``test_mode`` and ``scan_en`` high and both clocks at
25 MHz. In ``test_mode`` the clamps are transparent, the switched clock gate is
on, the switched reset is inactive and the reset synchronizers pass
``rst_core_n`` and ``rst_host_n`` directly, so shifting resets nothing. Chains
0 to 7 lie in the switched domain, so ``VDD_SW`` must be on for any scan test.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Clock
     - Flops in run r28
   * - 0 to 6
     - switched
     - ``clk_core``
     - 642 each
   * - 7
     - switched
     - ``clk_core``
     - 641
   * - 8
     - always-on
     - ``clk_core``
     - 796
   * - 9
     - always-on (register port)
     - ``clk_host``
     - 45
   * - all ten
     - both
     - both
     - 5,976

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and the switched chains
leave through clamps. The flow stitches the chains by location after
placement, so the order of the flops in a chain can change from run to run.
The hand-off netlist is the reference. The scan-shift simulation of run r28's
final netlist shifted through every chain, each over exactly its traced
length.

Only shift is a timed test mode. Capture with ``test_mode`` high is not among
the modes that sign-off checks.

SRAMs
-----

The SRAM wrappers tie the macros' optional inputs to constants with tie cells
(1,712 in run r28):

* ``A_BM`` high on every bit, for whole-word writes.
* ``A_DLY`` high, as the datasheet asks.
* Every BIST input low, ``A_BIST_EN`` and ``A_BIST_CLK`` included.

Every SRAM input, the tied ones included, has an antenna diode of its own in
front of the pin, just outside the 20 um halo, and every gate that an SRAM
output drives has one beside it (``sram_diode_*``, 2,842 in run r29). The
diodes take no part in the function; they load each net by about 1.1 fF.

No port reaches the BIST inputs, so the SRAMs can be tested only through the
block's function. Their contents are lost whenever ``VDD_SW`` is dropped, and
the block needs nothing from them after a restart.

Hand-off views
--------------

``make handoff`` writes the views of a finished layout into
``build/handoff``, and ``make signoff`` calls it after the sign-off and the own
checks, so that every view comes from the run that was judged.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - layout
     - ``bte.gds``
     - KLayout from the final DEF, merged with the kit's cell and SRAM layouts
   * - abstract
     - ``bte.lef``
     - OpenROAD's abstract writer on the final database, with each supply pin
       cut down to its five tap pads, then checked against the pin order and
       the taps
   * - netlist
     - ``bte.v``, ``bte_pg.v``
     - the finishing stage's netlist without and with supply pins, fill left
       out
   * - parasitics
     - ``bte.spef``, ``bte_slow.spef``, ``bte_fast.spef``
     - the clock report's extraction of the finished layout with the kit's
       rules, with 1.12 and 0.88 times the capacitance for the slow and fast
       corners
   * - interface constraints
     - ``bte_interface_slow.sdc``, ``bte_interface_fast.sdc``
     - the interface SDC with each clock's arrival at the register nearest the
       mean written in as a number for that corner, so that any timer reads it
   * - timing models
     - ``bte_slow.lib``, ``bte_fast.lib``
     - each written in an OpenROAD session with that corner's Liberty alone,
       from the functional SDC and the corner's interface SDC without a
       driving cell
   * - mode constraints
     - ``bte_func.sdc``, ``bte_sleep.sdc``, ``bte_shift.sdc``
     - the flow's own, unchanged
   * - power intent
     - ``bte.upf``
     - the flow's own, with ``PD_SW``'s instances of the flat netlist and the
       100 clamp instances of the isolation strategy added, then read back
       against ``bte.v`` by ``tests/check_upf.py``
   * - pin order
     - ``pin_order.csv``
     - the flow's own, unchanged
   * - manifest
     - ``MANIFEST.txt``
     - the commit, whether the checkout was clean, and each file's size and
       SHA-256

The views cover the slow and fast corners only. Sign-off also checked the
typical corner. LVS treated the SRAMs as black boxes.

Run r29 wrote these views from its own finished layout, with the manifest
``runs/release_1.3_r29_manifest.txt`` and the commit ``31dfea2``, whose
difference from ``7b1ed3c`` is the release name in the ``Makefile``. The
manifest marks the checkout as differing from the commit in four documents,
which the flow does not read. The abstract check found 3 supply pins with 15
pads and 178 signal pins in the pin order, and the UPF read back with 53,846
instances in ``PD_SW`` (the SRAM diodes among them) and 100 isolation
instances.

What is not signed off
----------------------

Run r29 ended with ``SIGNOFF PASS`` in the functional, sleep and shift modes,
and the release bars passed on the same build. The tap check, the own
checks on its final netlist and the GDS antenna check passed. What the
sign-off and the project's checks leave out:

* The flow ran in one build at ``1664e84`` to ``7b1ed3c``, and sign-off, the
  checks and the views ran by hand, side by side, on that build, not as one
  ``make signoff``. No whole ``make signoff`` from a clean checkout was run for
  release 1.3.
* The hold margin at the fast corner is +0.009 ns. It passes sign-off, but any
  change of the layout must be expected to need repair.
* DRC and LVS treat the twelve SRAMs as black boxes, DRC did not check
  metal density, and the router's checker skips some LEF58_ENCLOSURE rules.
  The chip's density check must therefore cover the block.
* Sign-off's ``antenna`` check reads the routed database, where each SRAM is
  its abstract, so it does not see the metal and gates inside the SRAMs. The
  project's ``make check-antenna-gds`` stands in for that part: the kit's
  antenna deck, made strict at run time (a diffusion or diode protects a gate
  only on the layers on which it is already joined to it), on the GDS with the
  SRAMs' own layouts. The chip's antenna check must cover the nets that cross
  the block's edge, which neither check judges from the chip's side.
* The slow and fast corners are the kit's nominal extraction rules with the
  capacitance times 1.12 and 0.88, not extraction at those corners.
* Static IR drop was run with ideal supplies at the pads and at the workload's
  power, not at 1.25 times full load (scaled figures above), and no dynamic
  drop was run. TopVia2 current is held to the kit's average DC limit only.
* Power uses activity without cell delays, so glitch power is left out.
* Equivalence holds ``scan_en`` and ``test_mode`` low. Scan shift is
  simulated on the final netlist, but scan capture is neither timed nor
  simulated.
* Crossings are checked in structure only. ``rst_core_n`` is listed with a
  reason and not verified, and the shift mode was not searched.
* ``pwr_good``, ``pwr_dn_ready``, ``rst_core_n`` and ``rst_host_n`` have a
  maximum delay of one ``clk_core`` period and no port budget.
* There is no typical-corner timing model. The typical corner was checked by
  sign-off only.
