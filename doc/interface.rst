Bunyonyi-BTE interface specification
====================================

This is what the bank shows at its ports and registers. A testbench written
from this document alone must be able to check the block. The estimate
arithmetic is given in the specification (sections Lane arithmetic, Trellis
arithmetic and Peak picker) and in the reference model ``model/bte_model.py``.

Ports
-----

Every port is registered right behind its pin. Ingress, egress, estimate,
power control and test ports are on ``clk_core``. The register port is on
``clk_host``. ``pwr_good`` is asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 115 MHz
   * - ``clk_host``
     - in
     - 1
     - register port clock, 25 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``rst_host_n``
     - in
     - 1
     - register port reset, active low, asserted asynchronously
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ingress handshake
   * - ``in_data``
     - in
     - 32
     - one symbol, two complex 8-bit samples (see the specification's Data format)
   * - ``in_carrier``
     - in
     - 3
     - carrier tag, 0 to 5 valid
   * - ``in_sob``, ``in_eob``
     - in
     - 1, 1
     - first and last beat of a burst
   * - ``est_valid``, ``est_ready``
     - out, in
     - 1, 1
     - estimate handshake
   * - ``est_carrier``
     - out
     - 3
     - the burst's carrier
   * - ``est_timing``
     - out
     - 4
     - fractional timing offset k*, in sixteenths of a symbol
   * - ``est_phase``
     - out
     - 3
     - carrier rotation in steps of pi/4
   * - ``est_metric``
     - out
     - 16
     - best path metric, signed
   * - ``est_flags``
     - out
     - 2
     - bit 0 metric below ``THRESHOLD``, bit 1 peak at offset 0 or 15
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - egress handshake
   * - ``out_data``
     - out
     - 32
     - one burst beat, unchanged from ingress
   * - ``out_carrier``
     - out
     - 3
     - the burst's carrier
   * - ``out_sob``, ``out_eob``
     - out
     - 1, 1
     - first and last beat of a burst
   * - ``out_trunc``
     - out
     - 1
     - with ``out_eob``, the burst was closed as truncated; 0 on other beats
   * - ``host_req``, ``host_ack``
     - in, out
     - 1, 1
     - register access handshake
   * - ``host_we``
     - in
     - 1
     - 1 for a write
   * - ``host_addr``
     - in
     - 6
     - register address
   * - ``host_wdata``, ``host_rdata``
     - in, out
     - 16, 16
     - write and read data
   * - ``pwr_good``
     - in
     - 1
     - the switched rail is within range, asynchronous
   * - ``pwr_dn_ready``
     - out
     - 1
     - the switched domain is clamped and stopped and its rail may be dropped
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - scan chains

Streams
-------

``in_``, ``est_`` and ``out_`` are valid/ready streams. A transfer happens at a
rising edge of ``clk_core`` at which valid and ready are both high. Once
valid is high, the sender holds it and every field stable until the transfer.
The block's ``in_ready``, ``est_valid`` and ``out_valid`` come from registers
and do not depend on the other side's signal in the same cycle.

A burst is the beats of one carrier from a beat with ``in_sob`` up to and
including a beat with ``in_eob``, at most 512 beats. Bursts of different
carriers may interleave beat by beat.

Ingress rules
-------------

The block applies these rules to each accepted beat, in order, when the beat
reaches the head of a two-entry skid buffer behind the port. Counters are
registers of the map below.

.. list-table::
   :header-rows: 1

   * - Beat
     - Outcome
   * - carrier tag 6 or 7, or a carrier whose enable is clear
     - dropped, ``DROPPED_BEATS`` + 1
   * - ``in_sob`` while the domain drains
     - no burst is opened, ``REFUSED`` + 1; an open burst of the carrier is
       closed as truncated first
   * - ``in_sob``
     - an open burst of the carrier is closed as truncated, then a new burst
       opens with this beat as word 0
   * - no ``in_sob``, no open burst of the carrier
     - dropped, ``DROPPED_BEATS`` + 1
   * - no ``in_sob``, the open burst already has 512 beats
     - the burst is closed as truncated and the beat dropped,
       ``DROPPED_BEATS`` + 1
   * - no ``in_sob``
     - written as the next word of the open burst
   * - ``in_eob`` on a written beat
     - the burst closes normally after this beat

A start beat takes the lowest-numbered empty buffer, one that holds no burst.
Only when no buffer is empty does it take the lowest-numbered buffer whose
burst is closed, announced and read past word 2, and the new burst's writes
then follow that burst's reads.

A start beat that finds no buffer it can take waits until a buffer is freed,
and ``in_ready`` falls once the two skid entries behind it are full, so no burst
is ever dropped for want of a buffer. A beat of a burst that is being written
into a buffer whose previous burst is still leaving can also hold ``in_ready``
low until the detector takes that burst's beats.

A burst that closes, normally or truncated, with fewer than 34 beats has no
complete UW window. It is dropped, nothing of it appears on ``est_`` or
``out_``, and ``SHORT`` + 1. A burst closed as truncated with 34 or more beats
counts in ``TRUNCATED`` and is estimated and streamed like any other, with
``out_trunc`` set on its last beat.

Besides a new start beat and the 513th beat, a burst is closed as truncated
when the host clears its carrier's enable, and when the drain limit expires
during a power-down. One close is carried out per cycle. Closes for a cleared
enable or the drain limit go first, lowest carrier first, and a beat that needs
a close waits until they are done. A beat that needs no close can be handled
between them. This includes a beat of a burst whose close is still waiting,
which is written to that burst.

Beats still in the skid buffer when the state changes are handled under the
rules of the new state, so after a move to ``ISOLATE`` a start beat counts in
``REFUSED`` and any other beat in ``DROPPED_BEATS``. At a loss of ``pwr_good``
they are discarded and not counted.

Estimate and egress
-------------------

Every burst with 34 or more beats leaves as one estimate record on ``est_`` and
its beats on ``out_``:

* The beats on ``out_`` are exactly the burst's written beats, in order and
  unchanged, with ``out_carrier`` set to its carrier. Its first beat carries
  ``out_sob`` and its last beat ``out_eob``. ``out_trunc`` is 1 on the last
  beat of a burst closed as truncated and 0 everywhere else.
* The record's fields are those of the specification's Peak picker for the
  burst's UW window (words 0 to 33) and the UW pattern in ``UW_0`` to ``UW_3``.
* Each record leaves on ``est_`` before the ``out_sob`` beat of its burst, and
  the records leave in the order of the ``out_sob`` beats. At most three
  records are taken on ``est_`` ahead of ``out_sob`` beats that the detector
  has not yet taken.
* Bursts of one carrier never interleave on ``out_``. A burst's first beat
  follows the last beat of the carrier's previous burst, in ingress order.
* Bursts of different carriers interleave beat by beat on ``out_``. Their
  order, and the order of their records, is free.
* A burst is streamed from its first beat as soon as its estimate is ready,
  while it may still be arriving, so no carrier waits for another carrier's
  burst to end.

Throughput
----------

With six carriers in aligned slots, ``in_valid`` held high and ``est_ready``
and ``out_ready`` held high, the mean interval between estimate records after
the first slot is at most 560 cycles. The testbench prints it as
``FIGURE burst_cycles N``.

Register port
-------------

An access is a 4-phase handshake on ``clk_host``:

1. The host sets ``host_we``, ``host_addr`` and ``host_wdata`` and raises
   ``host_req``. They must stay stable while ``host_req`` is high.
2. The block carries out the access on ``clk_core`` and raises ``host_ack``
   with ``host_rdata`` valid. ``host_ack`` is set by the third ``clk_host``
   edge after the edge that registers ``host_req``, so the host first sees it
   at the fourth.
3. The host lowers ``host_req``.
4. The block lowers ``host_ack``. The host may start the next access in the
   cycle after it sees ``host_ack`` low.

``host_rdata`` returns the register's value before the access, for reads and
for writes, and holds it until the next acknowledge. It is 0 after reset.
Writes to read-only or unmapped addresses are ignored, and reads of unmapped
addresses return 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xB7E1
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0001
     - bit 0 ``power_on``, the requested state of the switched domain
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0060
     - bits 2:0 power state, bit 3 synchronized ``pwr_good``, bit 4
       ``pwr_dn_ready``, bit 5 clamps asserted, bit 6 ``pwr_good`` seen low,
       bits 12:8 bursts in flight
   * - 0x03
     - ``CARRIER_EN``
     - RW
     - 0x0000
     - bit c enables carrier c (0 to 5)
   * - 0x04
     - ``DRAIN_LIMIT``
     - RW
     - 0x0100
     - drain limit in units of 16 ``clk_core`` cycles
   * - 0x05
     - ``THRESHOLD``
     - RW
     - 0x0000
     - signed metric threshold for ``est_flags[0]``
   * - 0x06
     - ``BUFFER_STATUS``
     - RO
     - 0x0000
     - bits 7:0, buffer b holds at least one burst; 0 while the domain is off
   * - 0x08 to 0x0B
     - ``UW_0`` to ``UW_3``
     - RW
     - 0x0000
     - UW symbol codes, symbol n at bits 2(n mod 8)+1 to 2(n mod 8) of
       ``UW_i`` with i = n div 8
   * - 0x10
     - ``BURSTS``
     - counter
     - 0x0000
     - estimate records sent on ``est_``
   * - 0x11
     - ``DROPPED_BEATS``
     - counter
     - 0x0000
     - beats dropped by the ingress rules
   * - 0x12
     - ``SHORT``
     - counter
     - 0x0000
     - bursts closed with fewer than 34 beats
   * - 0x13
     - ``TRUNCATED``
     - counter
     - 0x0000
     - bursts of 34 or more beats closed as truncated
   * - 0x14
     - ``REFUSED``
     - counter
     - 0x0000
     - start beats refused while the domain drains
   * - 0x15
     - ``LOST``
     - counter
     - 0x0000
     - bursts in flight when ``pwr_good`` was lost
   * - 0x16
     - ``WEAK``
     - counter
     - 0x0000
     - estimate records sent on ``est_`` with ``est_flags[0]`` set
   * - 0x20 to 0x25
     - ``CARRIER_STATE_0`` to ``_5``
     - RO
     - 0x0000
     - bit 0 a burst is open, bits 3:1 its buffer, bits 13:4 its beats written

Bits that the table does not name read as 0, and writes to them are ignored.

The power states are 0 ``OFF``, 1 ``RESTART``, 2 ``ON``, 3 ``DRAIN`` and
4 ``ISOLATE``. A burst is in flight from when its start beat opens it at the
head of the skid buffer until its last beat leaves on ``out_`` or it is dropped
as short.

Counters are 16 bits and stop at 0xFFFF. A write of any value clears a counter.
A counter changes one cycle after its event, and ``SHORT`` can rise by two in
one cycle. The event of ``BURSTS`` and ``WEAK`` is a record taken on ``est_``
(``est_valid`` and ``est_ready`` high), and ``WEAK`` counts it only when its
``est_flags[0]`` is set, so the host can tune ``THRESHOLD`` from the ratio of
the two. No record is sent while the switched domain is off, so ``WEAK`` keeps
its value through a power-down and power-up, as every counter does.

``WEAK`` is new in release 1.1. In release 1.0 address 0x16 is unmapped, so a
read there returns 0 and a write is ignored. ``STATUS`` reads 0x0060 after reset while ``pwr_good`` is low, and
bit 3 follows synchronized ``pwr_good``. ``CARRIER_STATE_c`` reads 0 while no
burst of the carrier is open.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a counter (``BURSTS`` to ``WEAK``) is cleared in the cycle of one of its
       events
     - the event is counted after the clear, so the counter reads 1
   * - a counter (``BURSTS`` to ``WEAK``) is read in the cycle of one of its
       events
     - the read returns the value before the event
   * - ``CARRIER_EN`` clears a carrier's bit in the cycle a beat of that
       carrier reaches the head of the skid buffer
     - the beat is handled under the old enable, then the open burst is closed
       as truncated
   * - ``CARRIER_EN`` sets a bit in the cycle a beat of that carrier reaches the
       head of the skid buffer
     - the beat is handled under the old enable and dropped
   * - ``UW_i`` or ``THRESHOLD`` written while a burst is in estimation
     - that burst's record is not specified. A burst is in estimation from its
       34th beat until its record is offered on ``est_``, and values written
       before its 34th beat apply to its record. Write them while
       ``BUFFER_STATUS`` is 0.
   * - several bursts of different carriers become ready together
     - their order on ``est_`` and ``out_`` is free
   * - a start beat and a close by ``CARRIER_EN`` for another carrier
     - both take effect
   * - ``power_on`` changes during a power sequence
     - see Power sequencing
   * - ``DRAIN_LIMIT`` written during ``DRAIN``
     - the drain in progress keeps the limit that it started with, and the new
       value applies from the next ``DRAIN``

Power sequencing
----------------

The sequencer serves the level of ``CTRL.power_on`` against the state of the
switched domain. ``in_ready`` is low whenever the state is not ``ON`` or
``DRAIN``.

Power-down (``power_on`` written 0 while ``ON``):

1. ``DRAIN``. New start beats are refused and counted. Open bursts go on. From
   cycle ``DRAIN_LIMIT`` x 16 of the state (the first cycle is 0) the open
   bursts are closed as truncated, one per cycle, so a limit of 0 closes them
   at once. Beats that arrive before their burst's close are still written. The
   state moves on once no burst is in flight, so the detector must keep taking
   egress. If ``power_on`` returns to 1 during ``DRAIN``, the state returns to
   ``ON``.
2. ``ISOLATE``, two cycles. The clamps are asserted on entry, the switched
   reset one cycle later, and then the switched clock stops.
3. ``OFF``. ``pwr_dn_ready`` rises on entry.

Power-up: the sequencer records that synchronized ``pwr_good`` has been seen
low since the domain went off (``STATUS`` bit 6). It starts the domain when
``power_on`` is 1, that record is set and synchronized ``pwr_good`` is high,
in whichever order these came. A restart therefore never meets a falling rail,
except after ``rst_core_n`` in the middle of a drop while ``pwr_good`` is still
high. The domain then restarts at once, and the fall of ``pwr_good`` that ends
the drop is handled as a loss of ``pwr_good``.

1. ``RESTART``, 18 cycles. ``pwr_dn_ready`` falls and the record clears. The
   switched clock runs and exactly 16 of its edges see the switched reset, then
   the reset is released.
2. The clamps are released two cycles later and the state becomes ``ON``.

``pwr_dn_ready`` stays high from ``OFF`` until ``RESTART`` or ``rst_core_n``.
If ``power_on`` is written 1 during ``ISOLATE`` or ``OFF``, the domain restarts
only after ``pwr_good`` has been seen low and high again, since the board drops
the rail once ``pwr_dn_ready`` is high. If ``power_on`` is written 0 during
``RESTART``, the restart completes and a power-down follows.

After ``rst_core_n`` the state is ``OFF`` with the record set and
``pwr_dn_ready`` low, and ``power_on`` is 1, so the domain starts as soon as
synchronized ``pwr_good`` is high.

Loss of ``pwr_good``: when synchronized ``pwr_good`` is seen low in ``RESTART``,
``ON``, ``DRAIN`` or ``ISOLATE``, the clamps are asserted at the second
``clk_core`` edge after the first edge that samples the low level, within the
three cycles that the integration notes allow for. In the same cycle the switched clock stops, every open burst, the ingress skid buffer and
the ``est_`` and ``out_`` port registers are cleared, the bursts in flight are
added to ``LOST`` (a burst whose ``out_eob`` is taken at the port in that cycle
is not lost), and the state becomes ``OFF`` with ``pwr_dn_ready`` high. A
burst that was partly sent on ``out_`` therefore ends without ``out_eob``. The
board must lower ``pwr_good`` at least 100 ns before ``VDD_SW`` leaves its
range (see the integration notes).

Resets
------

``rst_core_n`` alone resets every ``clk_core`` register of the always-on domain,
including the register file, the counters and the carrier table, and returns
the sequencer to ``OFF``. Every burst is lost and none is counted.
``in_ready``, ``est_valid`` and ``out_valid`` are low during the reset and
until the domain is ``ON`` again. The core serves register requests again 16
``clk_core`` cycles after the reset ends. For a register access in flight:

* An access that the core completed before the reset may be acknowledged
  during or after the reset, with its result from before the reset, and is not
  carried out again.
* An access that the core had not completed, including one whose acknowledge
  the reset cleared before the host saw it, is carried out after the reset on
  the reset values and then acknowledged. A write in that case can take effect
  twice, once before and once after the reset.

An access started in the first ``clk_host`` cycle after the reset ends is
carried out normally.

``rst_host_n`` alone resets the register port's front end: ``host_ack`` and
``host_rdata`` go to 0. Traffic and the core registers are not affected. A
write in flight is either carried out or abandoned, depending on whether the
core had seen the request. A ``host_req`` still high when the reset ends is taken
as a new access, so the host lowers it during its own reset. The front end
starts the next access only after the core has finished the old one, so an access started in the first ``clk_host``
cycle after the reset ends is carried out normally, perhaps a few cycles later.

Test mode
---------

With ``test_mode`` high the clamps are transparent, the switched clock gate is
on and the reset synchronizers pass ``rst_core_n`` and ``rst_host_n``
directly. ``scan_en`` selects shift. Functional operation needs both at 0, and
``scan_out`` is 0 while ``test_mode`` is low.
