=====================================
BALCARCE-CF interface specification
=====================================

BALCARCE-CF takes segments of beamformed IQ data on a valid/ready stream on its
west edge and returns one 32-bit power word per pixel on a valid/ready stream on
its east edge. A segment is 512 pixels over the eight firings of an ensemble. An
APB port on its own clock sets the filter's thresholds and output scaling, loads
the projection matrices and reports status. This specification covers all that
is seen at the ports and registers. The arithmetic that produces each word is
given bit for bit in the BALCARCE-CF plan, section Arithmetic.

Ports
=====

The module header lists the ports in the order of this table. The top module is
``balcarce_cf`` with the parameter ``LANES`` (4, or 2).

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 8 10 42

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low
   * - ``iq_valid``
     - in
     - 1
     - west
     - ``clk``
     - input beat valid
   * - ``iq_ready``
     - out
     - 1
     - west
     - ``clk``
     - input beat ready
   * - ``iq_data``
     - in
     - 64
     - west
     - ``clk``
     - ``{Q1, I1, Q0, I0}``, 16-bit two's complement each
   * - ``iq_firing``
     - in
     - 3
     - west
     - ``clk``
     - firing of the beat, 0 to 7
   * - ``iq_segment_start``
     - in
     - 1
     - west
     - ``clk``
     - first beat of firing 0 of a new segment
   * - ``pwr_valid``
     - out
     - 1
     - east
     - ``clk``
     - output word valid
   * - ``pwr_ready``
     - in
     - 1
     - east
     - ``clk``
     - output word ready
   * - ``pwr_data``
     - out
     - 32
     - east
     - ``clk``
     - ``{last, first, cb_bin[1:0], vel_bin[3:0], power[23:0]}``
   * - ``pclk``
     - in
     - 1
     - north
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - north
     - async
     - APB reset, active low
   * - ``apb_psel``
     - in
     - 1
     - north
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - north
     - ``pclk``
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - north
     - ``pclk``
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - north
     - ``pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - north
     - ``pclk``
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - ``pclk``
     - transfer error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable and clock-gate test enable, low in operation
   * - ``scan_in``
     - in
     - 16
     - south
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - both
     - scan chain outputs, tied low in the RTL until the chains are stitched

The outputs ``iq_ready``, ``pwr_valid``, ``pwr_data`` and the APB outputs do not
depend combinationally on any input.

Each clock may run at any frequency up to its rated one, at any ratio and phase
to the other. A bound given in cycles of both clocks holds at any ratio. The
bounds of 32 pclk cycles on a write that waits for the core and on the refresh
after a reset hold while the clk period is at most three pclk periods, and they
grow in pclk cycles with a slower clk. Outside resets ``pclk`` may stop. The core
keeps filtering, and the APB port answers correctly once ``pclk`` runs again.

Input stream
============

Beats
-----

A beat is taken at a rising edge of ``clk`` at which ``iq_valid`` and
``iq_ready`` are both high. The block does not require a beat to stay on the
port while ``iq_ready`` is low, and ``iq_ready`` does not wait for
``iq_valid``.

A beat carries two pixels of one firing. A firing of a segment is 256 beats, and
beat ``b`` of a firing carries pixels ``2b`` and ``2b+1``.

.. list-table::
   :header-rows: 1
   :widths: 16 50

   * - ``iq_data`` bits
     - contents
   * - [15:0]
     - I of pixel ``2b``
   * - [31:16]
     - Q of pixel ``2b``
   * - [47:32]
     - I of pixel ``2b+1``
   * - [63:48]
     - Q of pixel ``2b+1``

A segment is eight firings, 2,048 beats, sent firing 0 first. Beat ``n`` of a
segment (0 to 2047) has firing ``n[10:8]`` and carries pixel pair ``n[7:0]``. The
first beat is marked by ``iq_segment_start``.

Segment rules
-------------

The writer is either idle, waiting for a segment, or writing, expecting beat
``n`` of the segment it has open. The sideband of every beat it takes is checked
against ``n``.

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - state
     - beat taken
     - outcome
   * - idle
     - ``iq_segment_start`` = 1, firing 0
     - a segment is opened with this beat as beat 0, writing
   * - idle
     - any other beat
     - discarded, not counted, still idle
   * - writing
     - ``iq_segment_start`` = 0, firing ``n[10:8]``
     - stored as beat ``n``. After beat 2047 the segment is complete, ACCEPTED
       counts it, it is queued for filtering, and the writer is idle.
   * - writing
     - ``iq_segment_start`` = 1, firing 0
     - the partial segment is dropped and DROPPED counts it. A new segment is
       opened with this beat as beat 0, writing.
   * - writing
     - ``iq_segment_start`` = 0 and a firing other than ``n[10:8]``
     - the partial segment is dropped, DROPPED counts it, the beat is
       discarded, idle
   * - writing
     - ``iq_segment_start`` = 1 and a firing other than 0
     - the partial segment is dropped, DROPPED counts it, the beat is
       discarded, idle

A beat with ``iq_segment_start`` = 1 and firing 0 therefore always opens a new
segment, also when it is the mismatch that drops the previous one, so an early
start never costs the complete segment that it opens. Every drop sets
``STATUS.SIDEBAND_ERROR``. A dropped segment produces no output, and a segment
is filtered only when all 2,048 beats have been stored.

Input ready
-----------

``iq_ready`` is a register, high exactly while all of the following hold:

* the core is out of reset,
* the core has taken the settings sent after the last reset of either side
  (``STATUS.CONFIGURED``),
* an ensemble set is free for the writer, or the writer has a segment open,
* ``CTRL.ENABLE`` = 1 as received by the core, or the writer has a segment open.

The reset, ``CONFIGURED`` and ``ENABLE`` count as the core held them one clk
cycle earlier. The sets and the open segment count in the same cycle, because
the register looks one beat ahead.

When ``ENABLE`` is cleared while a segment is open, the writer takes beats until
that segment is complete or dropped, and then ``iq_ready`` stays low. A start
beat that arrives during this time opens a new segment by the rules above, and
that segment is finished in the same way. Segments already complete are
filtered and sent whatever the value of ``ENABLE``.

Output stream
=============

A word is taken at a rising edge of ``clk`` at which ``pwr_valid`` and
``pwr_ready`` are both high. Once ``pwr_valid`` is high it stays high, and
``pwr_data`` stays unchanged, until the word is taken.

.. list-table::
   :header-rows: 1
   :widths: 14 16 56

   * - bits
     - field
     - meaning
   * - [31]
     - ``last``
     - 1 for pixel 511 of the segment
   * - [30]
     - ``first``
     - 1 for pixel 0 of the segment
   * - [29:28]
     - ``cb_bin``
     - clutter-to-blood bin, 0 to 3
   * - [27:24]
     - ``vel_bin``
     - velocity bin, 0 to 15, in sixteenths of a turn per firing
   * - [23:0]
     - ``power``
     - filtered power, unsigned, saturated at 0xFFFFFF

Every accepted segment produces 512 words, pixels 0 to 511 in order, and
segments leave in the order in which they were completed. The bins and power of
each pixel follow the plan, section Arithmetic, with the settings that the
segment uses (see Settings) and the coefficient table as loaded.

Latency and throughput
======================

With the reader idle, the output FIFO empty and ``pwr_ready`` high, the word of
pixel 0 of a segment is first sampled with ``pwr_valid`` high at the clock edge
48 to 55 edges after the edge that takes the segment's last beat. The spread of
eight cycles comes from the read grid. Inside the block, ``pwr_valid`` for pixel
``2j`` is set by the edge 44 edges after the even read of its pair, and for pixel
``2j+1`` by the edge 49 edges after it. After that, while the reader is not held,
pixel ``2j+1`` follows pixel ``2j`` by 5 cycles and pair ``j+1`` follows pair
``j`` by 8 cycles, so pixel ``p`` appears :math:`8 \lfloor p/2 \rfloor + 5
(p \mathbin{\mathrm{mod}} 2)` cycles after pixel 0. Latency does not depend on the data or the
settings.

With ``iq_valid`` and ``pwr_ready`` held high and four lanes, the block takes
one beat a cycle (35 Mpixel/s at 140 MHz, one pixel per 16 cycles per lane).
After the first two segments ``iq_ready`` stays high except for at most one
stall of at most 3 cycles at a segment start, while the stream settles into the
read grid. The two hand-overs of an ensemble set have six cycles to spare between
them, as derived in the plan, section Throughput. With two lanes the block
takes half that rate.

Backpressure
============

The output FIFO holds 32 words. A pair read starts only when 32 less the FIFO
occupancy less the pixels in flight is at least 2, so a word never waits for
room and the pipeline never stalls. At full rate a pixel leaves every 4 cycles
on average. The latency limit of 52 cycles therefore allows up to
:math:`52 / 4 = 13` pixels in flight, and the FIFO's other 19 entries are the
room for backpressure.

While ``pwr_ready`` is low no word leaves, and the entries that are stored or
reserved grow by two with every pair slot. Starting from 13, the pair reads
that begin 8, 16, ... 72 cycles into a gap find 13 to 29 entries taken, and each
still has the two it needs. The slot at 80 cycles finds 31 taken and is missed
unless a word has left by then. A ``pwr_ready`` gap of about 70 cycles (72 at
the least favourable alignment) is therefore absorbed at full rate without a
lost slot. After the gap the FIFO drains at up to one word a cycle, four times
the fill rate.

A longer gap holds the reader, one whole pair slot at a time. A missed slot
stalls the writer once, since the hand-overs have only six spare cycles, and
``iq_ready`` drops for a few cycles at a later segment start. No data is lost,
and a permanent stop fills the FIFO, then both ensemble sets, and then holds
``iq_ready`` low.

APB port
========

Transfers
---------

The port follows APB3 with 32-bit words. A transfer has a setup phase
(``apb_psel`` high, ``apb_penable`` low) and one or more access cycles
(``apb_psel`` and ``apb_penable`` high) that end at the rising edge of ``pclk``
at which ``apb_pready`` is high. ``apb_prdata`` is valid in that cycle of a read
and is 0 whenever ``apb_pslverr`` is 1.

Outside resets, every read, and writes to ``STATUS``, ``COEF_DATA0`` to
``COEF_DATA5``, read-only registers and unmapped addresses, end without wait
states. A write to ``CTRL``
or ``THRESH1`` to ``THRESH3`` sends the whole setting set (``CTRL``, ``T1``,
``T2``, ``T3``) to the core, and an accepted write to ``COEF_WRITE`` sends the
staged row, each through a request and acknowledge handshake between the clocks.
These writes hold ``apb_pready`` low until the core acknowledges, which takes a
few cycles of each clock (about 4 to 7 ``pclk`` cycles) and at most 32 ``pclk``
cycles while neither side is in reset. A write that finds the refresh after a
reset still in flight waits for it first.

``apb_pslverr`` is 1, and the transfer has no effect, in these cases:

* the address is unmapped (read or write),
* a write to ``COEF_WRITE`` while ``CTRL.ENABLE`` = 1 or ``STATUS.IDLE`` = 0, which
  ends without wait states,
* a transfer that a reset interrupts (see Resets).

Writes to read-only registers and fields are ignored without error. Reserved
bits read 0 and ignore writes.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 16 40

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4346_0104
     - block, version and lanes
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_1000
     - enable, output shift, reserved rounding bit
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - idle, configured, sideband error
   * - 0x00C
     - ``COUNT``
     - RO
     - 0x0000_0000
     - accepted and dropped segments
   * - 0x010
     - ``THRESH1``
     - RW
     - 0x0000_0400
     - threshold T1
   * - 0x014
     - ``THRESH2``
     - RW
     - 0x0000_1000
     - threshold T2
   * - 0x018
     - ``THRESH3``
     - RW
     - 0x0000_4000
     - threshold T3
   * - 0x020 to 0x034
     - ``COEF_DATA0`` to ``COEF_DATA5``
     - RW
     - 0x0000_0000
     - staged coefficient row
   * - 0x040
     - ``COEF_WRITE``
     - RW
     - 0x0000_0000
     - row address, stores the staged row

All other addresses (0x01C, 0x038, 0x03C and 0x044 to 0xFFC) are unmapped.

Fields
------

.. list-table:: ``ID`` (0x000)
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [31:16]
     - block
     - RO
     - 0x4346
     - ASCII ``CF``
   * - [15:8]
     - version
     - RO
     - 0x01
     - register map version, 0x02 in the metal-only revision
   * - [7:0]
     - lanes
     - RO
     - ``LANES``
     - number of lanes, 4 or 2 (``ID`` reads 0x4346_0102 with two lanes)

.. list-table:: ``CTRL`` (0x004)
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [0]
     - ``ENABLE``
     - RW
     - 0
     - 1 lets the writer open new segments
   * - [12:8]
     - ``OUT_SHIFT``
     - RW
     - 16
     - right shift of the power sum, 0 to 31, staged
   * - [16]
     - ``VEL_ROUND``
     - reserved
     - 0
     - reads 0 and ignores writes in the base revision. In the
       engineering-change revision it is RW with reset 0, staged, and 1 selects
       round-to-nearest velocity bins.
   * - others
     -
     - reserved
     - 0
     -

.. list-table:: ``STATUS`` (0x008)
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [0]
     - ``IDLE``
     - RO
     - 0
     - 1 when no segment is being written or stored, no pixel is in flight, the
       output FIFO is empty and the core has received ``ENABLE`` = 0
   * - [1]
     - ``CONFIGURED``
     - RO
     - 0
     - 1 when the core holds the settings sent after the last reset of either
       side
   * - [4]
     - ``SIDEBAND_ERROR``
     - W1C
     - 0
     - set when DROPPED changes, cleared by writing 1
   * - others
     -
     - reserved
     - 0
     -

``IDLE`` and ``CONFIGURED`` reach ``pclk`` through synchronizers and read 0
during either reset and until the core's state has crossed after it. The core
registers ``IDLE`` at the clk edge after its conditions change, so a read shows
``IDLE`` as its conditions held at most 1 clk and 4 pclk cycles before the read
ends. ``CONFIGURED`` is set in the cycle in which the core takes the settings,
and a read shows it as the core held it at most 4 pclk cycles before the read
ends.
``SIDEBAND_ERROR`` is set when a DROPPED value received from the core differs
from the one received before it, in the cycle in which ``COUNT`` takes that
value, so it lags the core's count as ``COUNT`` does. The first value received after either reset
sets nothing (the metal-only revision amends this rule for an APB reset). A set and a clear in the same cycle leave the bit set.

.. list-table:: ``COUNT`` (0x00C)
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [15:0]
     - ``ACCEPTED``
     - RO
     - 0
     - segments completed, modulo 65536
   * - [31:16]
     - ``DROPPED``
     - RO
     - 0
     - segments dropped, modulo 65536. The metal-only revision holds it at
       0xFFFF.

The counters live in the core, which clears them on a core reset, and are sent
to ``pclk`` continuously. Both halves of a read come from the same transfer, and
a read shows the core's counters as they stood at most 3 clk and 8 pclk cycles
before the read ends. The core counts a segment at
the clk edge after the one that takes its last or its dropping beat, and sends
the new count one edge later at the earliest. The count then passes two
synchronizer stages and the register, so a read shows it no earlier than when
its setup phase is sampled at the fourth pclk edge after that send. After an
APB reset alone ``COUNT`` reads 0 until the first transfer after the reset
arrives, at most 32 pclk cycles after ``presetn`` rises.

.. list-table:: ``THRESH1`` to ``THRESH3`` (0x010, 0x014, 0x018)
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [15:0]
     - ``T1``, ``T2``, ``T3``
     - RW
     - 0x0400, 0x1000, 0x4000
     - unsigned UQ8.8 (4.0, 16.0 and 64.0 at reset), staged. The thresholds
       need not be ordered.
   * - [31:16]
     -
     - reserved
     - 0
     -

.. list-table:: ``COEF_DATA0`` to ``COEF_DATA5`` (0x020 + 4i)
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [31:0]
     - row bits
     - RW
     - 0
     - bits [32i+31:32i] of the staged 192-bit row

.. list-table:: ``COEF_WRITE`` (0x040)
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [8:0]
     - address
     - RW
     - 0
     - row address ``{m[5:0], r[2:0]}``. An accepted write stores the staged
       row at this address in every coefficient copy.
   * - others
     -
     - reserved
     - 0
     -

Settings
========

``CTRL.OUT_SHIFT`` and ``T1`` to ``T3`` (and ``VEL_ROUND`` in the
engineering-change revision) are applied per segment. The core holds the values
it receives as staged and makes them active at the first pair read of each
segment, so all 512 words of a segment are computed with one set. Seen from the
ports:

* a segment whose last beat is taken after a settings write has ended uses the
  new values,
* a segment whose first word (``first`` = 1) was offered (``pwr_valid`` high)
  before the write began uses the old values,
* a segment between the two uses the old or the new set for all its pixels.

``ENABLE`` is not staged. It acts on ``iq_ready`` as soon as the core has
received it.

Coefficient table
=================

Row ``r`` of matrix ``m`` holds the eight coefficients of that row as a 192-bit
word. Column ``c`` occupies bits ``[24c+23:24c]`` as ``{imag[11:0], real[11:0]}``,
two 12-bit signed numbers with 1024 standing for 1.0. The matrix of a pixel is
``m = {cb_bin, vel_bin}``.

The table has no reset value and cannot be read back. After power-up it must be
loaded before ``ENABLE`` is set, and a core reset keeps it. To load it, software:

1. writes ``CTRL`` with ``ENABLE`` = 0,
2. reads ``STATUS`` until ``IDLE`` = 1, which needs ``pwr_ready`` to drain the
   FIFO and any open segment to be completed or dropped,
3. writes ``COEF_DATA0`` to ``COEF_DATA5`` and then ``COEF_WRITE`` with the row
   address, for each of the 512 rows,
4. writes ``CTRL`` with ``ENABLE`` = 1.

The staged row keeps its value, so a row that shares words with the previous
one needs only the differing words written. A ``COEF_WRITE`` while ``ENABLE`` = 1
or ``IDLE`` = 0 ends with ``apb_pslverr`` = 1 and changes neither the table nor
the ``COEF_WRITE`` register, so the table never changes under a running filter.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 36 60

   * - requests that meet
     - outcome
   * - coefficient load against filtering
     - a ``COEF_WRITE`` is accepted only with ``ENABLE`` = 0 and ``IDLE`` = 1,
       otherwise ``apb_pslverr`` = 1 and no change
   * - ``THRESHi`` or ``OUT_SHIFT`` write against a segment in flight
     - the value is staged and applied at the first pair read of a following
       segment (see Settings)
   * - ``ENABLE`` cleared against an open segment
     - the segment is finished or dropped, then ``iq_ready`` stays low
   * - start beat against an open segment
     - the open segment is dropped and the start beat opens a new one
   * - settings write against the refresh after a reset
     - the refresh is sent first, then the write with the whole setting set
   * - ``SIDEBAND_ERROR`` clear against a new drop
     - the bit stays set
   * - a drop against ``STATUS.IDLE``
     - the order is free. ``IDLE`` may read 1 a few cycles before ``DROPPED``
       and ``SIDEBAND_ERROR`` show the drop, because they cross separately.
   * - ``pwr_ready`` low against a full FIFO
     - pair reads wait, then the writer, and no word is lost
   * - APB transfer against either reset
     - see Resets

Resets
======

Each reset is asserted low at its pin at any time and is synchronized inside in
its own clock, so the block sees it a few cycles later. Both clocks must run
while either reset is asserted. Every reset pin must stay low for at least
**16 clk cycles and at least 8 pclk cycles** (160 ns at the nominal clocks).

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - item
     - ``rst_n`` alone
     - ``presetn`` alone
     - both
   * - APB registers (``CTRL``, ``THRESHi``, ``COEF_DATAi``, ``COEF_WRITE``,
       ``SIDEBAND_ERROR``)
     - kept
     - reset values, so ``ENABLE`` = 0
     - reset values
   * - ``COUNT``
     - cleared
     - kept in the core, reads 0 until the core's next counter transfer
     - cleared
   * - ensemble sets, pipeline, output FIFO
     - emptied, words in flight lost
     - kept. A segment being read finishes with its old settings. The writer
       finishes or drops its open segment, then waits for ``ENABLE``.
     - emptied
   * - coefficient table
     - kept. A ``COEF_WRITE`` that the reset interrupts leaves its row old or new.
     - kept, unless the reset interrupts a ``COEF_WRITE``, which leaves the table
       undefined. After a ``presetn`` that may have met a ``COEF_WRITE``,
       software loads the table again.
     - as for ``presetn``
   * - settings in the core
     - refreshed from the APB registers
     - refreshed with the reset values
     - reset values
   * - ``iq_ready``
     - low during the reset, then low until ``CONFIGURED``
     - low from when the core sees the reset until ``CONFIGURED``, then high
       only to finish an open segment
     - low, then as for ``presetn``
   * - ``pwr_valid``
     - low during the reset
     - unaffected
     - low during the reset
   * - ``apb_pready``
     - low while the APB side sees the core in reset
     - low until the APB side leaves reset (see APB transfers and resets)
     - low

Beats taken in the few cycles before the core sees ``rst_n`` are lost with the
rest of its contents, and words sent in those cycles are valid. The core sees ``rst_n`` at most 4 clk cycles
after the pin falls. The APB side sees ``presetn`` at most 4 pclk cycles after
its pin falls and ``rst_n`` at most 4 clk plus 4 pclk cycles after it, and it
sees each reset end after the same delays.

Refresh
-------

After either reset, the APB side sends the setting set on its own as soon as
both ends of the handshake are out of reset. The core sets ``CONFIGURED`` when it
has taken the set, at most 32 pclk cycles after the later reset pin has risen,
and ``iq_ready`` stays low until then. After a core reset alone the refresh
carries the programmed values, so the first segment after the reset is binned
with them. After an APB reset it carries the reset values.

APB transfers and resets
------------------------

The APB side is in reset while it sees either reset, and resets that overlap
there make one period. ``apb_pready`` is low for the whole period, and no setup
phase is taken in it. After ``presetn`` the APB side takes the core to be in
reset until it has sampled the core's reset state again through its
synchronizer, so it leaves reset 2 pclk cycles after it sees ``presetn`` end, at
most 6 pclk cycles after the pin rises. After ``rst_n`` alone it leaves reset
when it sees ``rst_n`` end.

A transfer is answered by the cycle in which it began, counted against that
period, in the same way for both resets.

.. list-table::
   :header-rows: 1
   :widths: 36 60

   * - transfer
     - outcome
   * - ended before the APB side entered reset
     - complete
   * - open in the first pclk cycle of the reset, also when that cycle is its
       setup phase
     - interrupted. It ends in the second pclk cycle after the APB side leaves
       reset with ``apb_pready`` = 1 and ``apb_pslverr`` = 1, and changes no
       register.
   * - setup phase in a later cycle of the reset, including the cycles after
       the pin has risen and before the APB side leaves reset
     - waits and is served normally. The first pclk cycle after the reset acts
       as its setup phase, so a read ends in the second cycle after the reset
       with the register's value, and a settings write waits for the refresh
       and then for its own handshake.
   * - setup phase after the APB side has left reset
     - served normally

Only a transfer that was open when the reset began ends with an error, because
the reset clears what the APB side had already done for it, such as a handshake
in flight. A transfer whose setup phase falls in the reset loses nothing, since
APB holds its address, direction and write data stable until it ends. Refusing
it would fail a legal transfer that a master starts just after the pin rises,
before the APB side has seen the end of the reset.

The APB side remembers an interrupted transfer only while ``apb_psel`` stays
high. A master that drops ``apb_psel`` during the reset, as one reset together
with the block does, abandons the transfer, and its next transfer is answered by
the table. A transfer that begins during a core reset and is still waiting when
``presetn`` falls began inside the period, so it is served normally after both
resets.

The register rules apply in the cycle that acts as the setup phase.
``STATUS.IDLE`` still reads 0 in that cycle, so a ``COEF_WRITE`` set up during a
reset ends with ``apb_pslverr`` and changes nothing. Software waits for ``IDLE``
before it loads coefficients after a reset.

A transfer that ends with ``apb_pslverr`` changes no register. A settings write
that a core reset interrupts may already have reached the core, and the refresh
then gives the core the register's old value. A ``COEF_WRITE`` that a core reset
interrupts leaves its row with the old or the new contents. A ``COEF_WRITE`` that
an APB reset interrupts leaves the table undefined, and it must be loaded again.
Software repeats every transfer that ended with ``apb_pslverr``.

Minimum reset length
--------------------

A reset must reach every flop in its own domain and both ends of each handshake
between the clocks. The end in the reset's own domain must also stay in reset
until the far end has been cleared and its cleared toggle has crossed back,
otherwise that end would see a stale toggle as a new transfer. The steps for a
reset whose own clock has period :math:`T_o`, with :math:`T_x` for the other
clock, are these.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - at most, from the pin falling
   * - own reset at every ungated flop (sampled, two synchronizer stages,
       fan-out register)
     - :math:`4\,T_o`
   * - clock gates open through their latch and gated flops reset
     - :math:`6\,T_o`
   * - reset sampled into the other clock, two stages and fan-out, far end
       cleared
     - :math:`4\,T_o + 5\,T_x`
   * - cleared toggle back through the own synchronizer
     - :math:`7\,T_o + 5\,T_x`

The own end leaves reset no earlier than :math:`3\,T_o` after the pin rises, so
a pin held low for :math:`L` keeps it in reset long enough when
:math:`L + 3\,T_o \ge 7\,T_o + 5\,T_x`, that is :math:`L \ge 4\,T_o + 5\,T_x`.
This length also covers the clock-gate step and lets the other clock's
synchronizer catch the reset.

.. list-table::
   :header-rows: 1
   :widths: 24 32 20 20

   * - reset
     - need
     - at 140 and 50 MHz
     - specified minimum
   * - ``rst_n``
     - :math:`4\,T_{clk} + 5\,T_{pclk}`
     - 129 ns
     - 160 ns
   * - ``presetn``
     - :math:`4\,T_{pclk} + 5\,T_{clk}`
     - 116 ns
     - 160 ns

The specified minimum, :math:`\max(16\,T_{clk},\, 8\,T_{pclk})`, covers both
needs for any pair of clock periods. If :math:`T_{pclk} \ge \frac{4}{3}T_{clk}`,
then :math:`4\,T_{clk} + 5\,T_{pclk} \le 8\,T_{pclk}`, and otherwise it is below
:math:`10.7\,T_{clk}`. Likewise :math:`4\,T_{pclk} + 5\,T_{clk}` is at most
:math:`8\,T_{pclk}` when :math:`T_{pclk} \ge 1.25\,T_{clk}` and below
:math:`10\,T_{clk}` otherwise. At the nominal clocks the 8 pclk cycles bind and
leave 31 ns over the longer need.

Scan
====

In operation ``scan_en`` is held low. With ``scan_en`` high every clock gate is
open, every SRAM is disabled, and the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]`` at up to 25 MHz on both clocks. ``scan_en`` may rise at any
time, also with data in flight, and the block's state is then lost. The
functional outputs carry no meaning during shift, and the block must be reset by
both resets before it is used again.

Engineering-change revision
===========================

The revision ``balcarce_cf_eco`` adds a second velocity rule, selected by
``CTRL.VEL_ROUND``. Everything else in this specification holds for both
revisions, and with ``VEL_ROUND`` = 0 the two revisions give the same words.

.. list-table:: ``CTRL`` (0x004) bit 16 in the engineering-change revision
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [16]
     - ``VEL_ROUND``
     - RW
     - 0
     - 0 truncates the velocity angle, 1 rounds it to the nearest bin, staged

``CTRL`` resets to 0x0000_1000 in both revisions. Software tells them apart by
writing 1 to ``VEL_ROUND`` and reading it back, and loads the coefficient table
made for the rule that it selects, with centres at :math:`(v + 0.5)/16` of a turn
for truncation and :math:`v/16` for rounding.

Velocity rule
-------------

The angle :math:`\theta` is the 16-bit result of the vectoring in the plan,
section Arithmetic, in units of 1/65536 of a turn counterclockwise from the
positive real axis. With ``VEL_ROUND`` = 0, ``vel_bin`` = :math:`\theta` [15:12]
as in the base revision. With ``VEL_ROUND`` = 1,

.. math::

   vel\_bin = (\theta[15:12] + \theta[11]) \bmod 16

so bin ``v`` takes the angles within half a bin of :math:`v/16` of a turn. An
angle exactly half a bin above a bin edge (:math:`\theta[11:0]` = 0x800) goes to
the upper bin. Bin 8 is centred on plus and minus pi and takes the phases on both
sides of it, and bin 0 is centred on zero, where 15 + 1 wraps to 0.

.. list-table::
   :header-rows: 1
   :widths: 24 36 14 14

   * - :math:`\theta`
     - phase per firing
     - truncated
     - rounded
   * - 0x0000 to 0x07FF
     - 0 to just below :math:`\pi/16`
     - 0
     - 0
   * - 0x0800
     - :math:`\pi/16`, tie
     - 0
     - 1
   * - 0x7800
     - :math:`15\pi/16`, tie
     - 7
     - 8
   * - 0x7801 to 0x7FFF
     - just above :math:`15\pi/16` to just below :math:`\pi`
     - 7
     - 8
   * - 0x8000 to 0x87FF
     - :math:`-\pi` to just below :math:`-15\pi/16`
     - 8
     - 8
   * - 0x8800
     - :math:`-15\pi/16`, tie
     - 8
     - 9
   * - 0xF800
     - :math:`-\pi/16`, tie
     - 15
     - 0
   * - 0xF801 to 0xFFFF
     - just above :math:`-\pi/16` to just below 0
     - 15
     - 0

The vectoring gives only 512 different angles and none of them lies on a half-bin
edge, so a tie cannot be produced from the ports. The nearest angles lie 5 units
above the edges 0x1800, 0x5800, 0x9800 and 0xD800 and 5 units below the edges
0x2800, 0x6800, 0xA800 and 0xE800.

When a write takes effect
-------------------------

``VEL_ROUND`` travels with the other settings and is applied per segment, as
described in Settings. The core makes it active at the first pair read of a
segment and carries it with each pixel through the estimator, so every pixel of
a segment is binned with one rule, also when the next segment's first pair is
read while the last pixels are still in the estimator. A write that ends before
a segment's last beat is taken applies to that segment, and a segment whose
first word was offered (``pwr_valid`` high) before the write began keeps the old
rule.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - reset
     - ``VEL_ROUND``
     - rule in the core
   * - ``rst_n`` alone
     - kept
     - the refresh carries the register's value, so the first segment after
       the reset uses the programmed rule
   * - ``presetn`` alone
     - 0
     - a segment being read keeps its rule. The refresh carries 0, so an open
       segment that completes after it, and every later one, is truncated.
   * - both
     - 0
     - truncation

Metal-only revision
===================

The revision ``balcarce_cf_metal`` is made from the base revision's routed
layout by rewiring spare cells, so it adds no cell. It differs from the base
revision in three points. ``DROPPED`` holds at 0xFFFF instead of wrapping,
``SIDEBAND_ERROR`` stays set while the APB side's copy of ``DROPPED`` is 0xFFFF,
and ``ID`` reads version 0x02. Everything else in this specification holds for
both revisions.

.. list-table:: ``ID`` (0x000) in the metal-only revision
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [15:8]
     - version
     - RO
     - 0x02
     - ``ID`` reads 0x4346_0204 with four lanes and 0x4346_0202 with two

Software tells the revisions apart by the version field.

Dropped count
-------------

The core counts dropped segments up to 0xFFFF and then holds that value until a
core reset. A segment that is dropped while the count holds is dropped as in the
base revision, and ``COUNT`` does not change. ``ACCEPTED`` still counts modulo
65536. The count lives in the core, so an APB reset alone keeps it, and the
first counter transfer after such a reset brings 0xFFFF again.

Sideband error
--------------

``SIDEBAND_ERROR`` is set in every ``pclk`` cycle in which the APB side's copy of
``DROPPED`` is 0xFFFF, in addition to the base rule that a received value which
differs from the one before it sets the bit. A write of 1 clears the bit only in
a cycle in which neither rule sets it. A drop after the count has stopped
changes no value that crosses to the APB side, so without this rule a clear
would hide it. The first value received after an APB reset alone sets the bit
when it is 0xFFFF, which amends the base rule that the first value after a reset
sets nothing. The rule reads the copy in ``pclk``, so the revision adds no
crossing between the clocks.

The bit is set from the cycle after the copy of 0xFFFF is received. Once a read
of ``COUNT`` has returned ``DROPPED`` = 0xFFFF, every later read of ``STATUS``
returns ``SIDEBAND_ERROR`` = 1 until the APB side sees a reset. After a core
reset alone the bit keeps its value, and a write of 1 then clears it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 60

   * - requests that meet
     - outcome
   * - a drop in the cycle after the drop that brings ``DROPPED`` to 0xFFFF
     - ``DROPPED`` stays 0xFFFF. At most one segment is dropped per cycle, so
       this is the closest that two drops can come, and start beats on
       consecutive cycles produce it (each start beat after the first drops
       the segment that the one before it opened).
   * - a write of 1 to ``SIDEBAND_ERROR`` while the copy is 0xFFFF
     - the bit stays set
   * - a write of 1 to ``SIDEBAND_ERROR`` in the cycle in which the first copy
       of 0xFFFF after an APB reset is received
     - the bit is set in the next cycle and stays set
   * - APB reset alone while ``DROPPED`` is 0xFFFF
     - ``SIDEBAND_ERROR`` is cleared and ``COUNT`` reads 0 until the first
       counter transfer after the reset. ``COUNT`` then reads 0xFFFF in
       ``DROPPED``, and the bit is set from the next cycle and stays set.
   * - core reset alone while ``DROPPED`` is 0xFFFF
     - ``DROPPED`` is cleared and counts again from 0. ``SIDEBAND_ERROR`` stays
       set until a write of 1 clears it.
   * - both resets while ``DROPPED`` is 0xFFFF
     - as in the base revision, ``COUNT`` reads 0 and ``SIDEBAND_ERROR`` is 0
