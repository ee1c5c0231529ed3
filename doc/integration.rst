Integration notes
=================

These notes are for the chip team that places four Bunyonyi-BTE banks. The
ports, registers and sequencing are in the interface specification, and the
floorplan and budgets in the specification.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Domain
     - Feeds
   * - ``VDD``
     - always-on, 1.2 V
     - register port, register file, carrier table, ingress, sequencer,
       clamps, port registers, the switched domain's clock gate
   * - ``VDD_SW``
     - switched, 1.2 V
     - buffer pool, estimator and all twelve SRAMs
   * - ``VSS``
     - shared ground
     - both domains

Each rail enters the block through five taps on TopMetal1, which must lie under
the chip's TopMetal2 straps. The tap coordinates are written by the power-grid
stage of the flow and are the feed points for the block's IR-drop figure.
Each tap feeds about a fifth of its rail's TopMetal1 strap length, so ``VDD``
has two taps in the west block and three on the south strip, and ``VDD_SW``
and ``VSS`` have theirs near the middle of the core's height. The
block's grid uses Metal5 and TopMetal1 only, so the chip may route over it on
TopMetal2 and above.

The IR-drop limit of 2% at 1.25 times full-load power is shared between the
block and the chip's grid, because their drops add. The block is held to 1.6%
at the workload's full-load power, read at its own taps, and the chip's grid
must keep its own drop to the taps within the rest.

Switched rail
-------------

The board drops ``VDD_SW`` only while ``pwr_dn_ready`` is high, and it must
finish a drop once started. ``pwr_good`` must fall at least 100 ns before
``VDD_SW`` leaves its range on an unplanned loss, because the clamps close
within three ``clk_core`` cycles (26 ns) of the first sampling edge and the
synchronizer adds up to one more cycle. After a drop, ``pwr_good`` must rise
only once the rail is back in range. The block restarts on that rise if the
power request is set.

Clocks and resets
-----------------

``clk_core`` (115 MHz) and ``clk_host`` (25 MHz) are asynchronous to each other.
Both resets may be asserted at any time. The scan inputs ``scan_en`` and
``test_mode`` must be tied low in functional operation.

Pin order
---------

The ingress, estimate and egress ports sit on the south edge, west to east in
that order, each bus in ascending bit order, to face the channelizer and the
detector. The register port, clocks, resets, power control and test ports sit
on the west edge. The order is kept in ``flow/pin_order.csv``, which both the
flow and the hand-off read.
