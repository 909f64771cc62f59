================
BALCARCE-CF plan
================

Design
======

BALCARCE-CF is the color-flow engine of a portable ultrasound ASIC. It sits
between the receive beamformer on its west edge and the scan converter on its
east edge. The block stores one segment of 512 pixels for all eight firings of
an ensemble, estimates the Doppler phase and the clutter-to-blood ratio of each
pixel, and filters the pixel's ensemble with one of 64 precomputed 8x8 complex
projection matrices that the two estimates select. The power that is left after
the projection leaves as a 24-bit value with the two bins beside it.

The block is built in IHP SG13G2 as one flat level, ``balcarce_cf``, at 140 MHz
(release 1.3; release 1.2 and earlier ran at 128 MHz).
It contains fourteen ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs and 112,322
standard cells at four lanes, as synthesized (``make flow-synth``). The number of
lanes is the parameter ``LANES`` (4 planned, 2 accepted). The same synthesis
with ``LANES`` set to 2 gives 70,071 standard cells and eleven SRAMs, against
the statement of work's estimate of about 65,000 cells. The configuration
port is APB on its own 50 MHz clock. Ports and registers are specified in the
BALCARCE-CF interface specification, which this plan does not repeat.

One input beat carries two complex samples of one firing, which is eight receive
lines at the 35 MHz IQ rate. A pixel needs eight firings, so the input carries
one pixel every four core cycles (35 Mpixel/s). A lane filters one pixel in 16
cycles, and four lanes match the input rate.

Data flow
=========

The writer stores the stream into one of two ensemble sets while the reader
empties the other. Each set is four macros, and macro ``k`` of a set holds
firings ``2k`` and ``2k+1``. The word at address ``{f[0], b[7:0]}`` holds beat
``b`` of firing ``f`` (pixels ``2b`` and ``2b+1``) exactly as it was received, so
a write is one word per beat.

The reader works in pixel pairs. Pair read ``j`` sends address ``{0, j}`` to the
four macros of the set, which returns firings 0, 2, 4 and 6 of pixels ``2j`` and
``2j+1``, and one cycle later address ``{1, j}``, which returns the odd firings.
The 512 bits of the pair go to the estimator and to the two lanes that will
filter the pixels. No macro is read and written in the same cycle, because a set
belongs to either the writer or the reader.

The estimator takes one pixel every four cycles, two lags a cycle, and returns
the clutter-to-blood bin ``cb_bin`` (0 to 3) and the velocity bin ``vel_bin`` (0
to 15). Together they form the matrix index ``m = {cb_bin, vel_bin}``.

There are ``LANES/2`` coefficient copies, each of three macros, and each copy
serves two lanes. A copy reads one 192-bit matrix row every cycle, alternately
for its two lanes. A lane receives a row every two cycles and applies half of it
in each cycle, so it needs 16 cycles for the eight rows of a pixel. Pixel ``p``
of a segment goes to lane ``p mod LANES``. With four lanes, pair ``j`` goes to
lanes ``2(j mod 2)`` and ``2(j mod 2)+1`` and uses copy ``j mod 2``.

The output stage merges the lanes' results in pixel order into a 32-entry FIFO
that drives the output stream. Lanes finish in pixel order, so the merge never
sees two results in one cycle.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 14

   * - unit
     - function
     - cells (estimate)
     - cells (synthesized)
   * - ``cf_iq_input``
     - input register, sideband check, write address, segment counters
     - 1,500
     - 423
   * - ``cf_ensemble_pair`` (4)
     - channel logic of one firing pair: write data, addresses, read capture,
       set select
     - 4 x 900
     - 2,611 (651 to 656 each)
   * - ``cf_corner_turn``
     - set ownership, read grid, output credits, staged settings
     - 1,000
     - 1,353
   * - ``cf_estimator``
     - R0, R1 and D accumulation, normalization, CORDIC, bins
     - 17,000
     - 16,511
   * - ``cf_coef_copy`` (``LANES/2``)
     - three macros, row schedule of its two lanes, load writes
     - 2 x 1,500
     - 1,169 (583 and 586)
   * - ``cf_lane`` (``LANES``)
     - two-pixel ensemble buffer, four complex multiply-accumulates, row power
     - 4 x 18,500
     - 4 x 20,397
   * - ``cf_output``
     - in-order merge, 32-entry FIFO, credits
     - 3,000
     - 5,176
   * - ``cf_apb``
     - registers, coefficient staging, crossings
     - 3,000
     - 2,647
   * - other
     - reset synchronizers, port buffers, glue between the units
     -
     - 91
   * - across units
     - difference of the flat synthesis from the sum of the units
     -
     - 753
   * - total
     -
     - 106,100
     - 112,322

The synthesized figures are standard cells without the SRAMs, from the RTL of
commit 7f3eacc. Each unit was synthesized as a block of its own at its place in
the design, with the flow's synthesis script and constraints
(``make synth-units``). The total is that of the flat synthesis of the block
(``make flow-synth``), which is 753 cells above the sum of the units. The
estimate was low in the lanes (20,397 against 18,500 each), the output stage and
the corner turn, close in the estimator and high in the other units. The outline
is not affected, because it was sized at RTL freeze from the synthesized area
(see Outline).

The SRAMs, clock gates and synchronizers sit behind the wrappers
``cf_sram_512x64``, ``cf_clock_gate``, ``cf_sync`` and ``cf_reset_sync``. Every
unit has ``clk``, an active-high synchronous ``rst`` that is already
synchronized and fanned out, and ``scan_en`` as the test enable of its clock
gates. The instances in the top are ``u_iq_input``, ``u_pair0`` to ``u_pair3``
(each with ``u_ram_a`` and ``u_ram_b``), ``u_corner_turn``, ``u_estimator``,
``g_copy[c].u_copy`` (with ``u_ram0`` to ``u_ram2``), ``g_lane[l].u_lane``,
``u_output`` and ``u_apb``. The floorplan finds the macros by these names.

The unit interfaces that carry fixed timing are listed below. Cycles count from
the edge at which the even read of the pair is latched into the ensemble macros.

.. list-table::
   :header-rows: 1
   :widths: 18 30 40

   * - unit
     - signals
     - timing and rule
   * - ``cf_estimator``
     - ``pair_valid``, ``pair_samples[511:0]``, ``pair_tag[7:0]``,
       ``thresh1`` to ``thresh3``
     - one-cycle ``pair_valid`` at cycle 5. Pixel ``2j`` in bits [255:0] and
       ``2j+1`` in [511:256], firing ``f`` of a pixel at ``[32f+31:32f]`` as
       ``{Q, I}``. Thresholds are sampled with ``pair_valid``, the odd pixel's
       samples one cycle later, so the corner turn holds ``pair_samples`` for
       that cycle. The tag is returned unchanged.
   * - ``cf_estimator``
     - ``bin_valid``, ``bin_pixel``, ``vel_bin``, ``cb_bin``, ``theta[15:0]``,
       ``bin_tag``
     - pixel ``2j`` 12 cycles after ``pair_valid``, pixel ``2j+1`` 16 cycles
       after it
   * - ``cf_coef_copy``
     - ``request_valid``, ``request_lane``, ``request_matrix[5:0]``
     - requests for the second lane come 4 cycles after those of the first
   * - ``cf_coef_copy``
     - ``row_valid[1:0]``, ``row_index[2:0]``, ``row_data[191:0]``
     - rows 0 to 7 of a request, one every two cycles. The two lanes use
       opposite cycle parities, so the second lane's rows start 5 cycles after
       the first lane's. An assertion allows one macro request per cycle.
   * - ``cf_coef_copy``
     - ``load_valid``, ``load_address[8:0]``, ``load_data[191:0]``
     - one-cycle write, only while the filter is idle
   * - ``cf_lane``
     - ``pixel_load``, ``pixel_samples[255:0]``, ``pixel_first``,
       ``pixel_last``, ``out_shift[4:0]``
     - flags latched with ``pixel_load``, samples one cycle later, so the
       corner turn holds ``pixel_samples`` for that cycle. The lane holds two
       pixels, because the next one arrives 16 cycles later while rows of the
       current one are still coming.
   * - ``cf_lane``
     - ``bin_valid``, ``vel_bin``, ``cb_bin``, then ``row_valid``,
       ``row_index``, ``row_data``
     - bins and rows belong to the oldest pixel that lacks them, rows at least
       two cycles apart
   * - ``cf_output``
     - ``result_valid[LANES-1:0]``, ``result_word``, ``pair_start``,
       ``credit_ok``, ``empty``
     - at most one result per cycle. ``pair_start`` reserves two entries.
       ``credit_ok`` is high while free entries less reserved ones are at
       least 2.

Arithmetic
==========

Every step below is exact in integers, and the reference model and the RTL
agree bit for bit. The samples of a pixel are :math:`x[k] = I[k] + jQ[k]` for
firings :math:`k = 0 \ldots 7`, each part a 16-bit two's complement number.

Estimator
---------

The estimator forms three sums per pixel.

.. math::

   R_{1,re} &= \sum_{k=0}^{6} \left( I[k{+}1]\,I[k] + Q[k{+}1]\,Q[k] \right) \\
   R_{1,im} &= \sum_{k=0}^{6} \left( Q[k{+}1]\,I[k] - I[k{+}1]\,Q[k] \right) \\
   R_0 &= \sum_{k=0}^{7} \left( I[k]^2 + Q[k]^2 \right) \\
   D &= \sum_{k=0}^{6} \left( (I[k{+}1]-I[k])^2 + (Q[k{+}1]-Q[k])^2 \right)

:math:`R_1` is the lag-one autocorrelation :math:`\sum x[k{+}1]\,x^*[k]`. A
product of two samples is at most :math:`2^{30}` in magnitude, so a lag adds at
most :math:`2^{31}` and the seven lags stay below :math:`2^{34}`. The parts of
:math:`R_1` are held as 36-bit signed numbers. :math:`R_0` is at most
:math:`8 \cdot 2^{31} = 2^{34}` and is held as 35-bit unsigned. A difference is
below :math:`2^{16}`, so a lag of :math:`D` is below :math:`2^{33}` and :math:`D`
is held as 36-bit unsigned.

The clutter-to-blood bin counts the thresholds that the power ratio reaches.

.. math::

   cb\_bin = \left|\{\, i \in \{1,2,3\} : 256 \cdot R_0 \ge T_i \cdot D \,\}\right|

:math:`T_i` is ``THRESHi[15:0]`` read as unsigned UQ8.8, and both products are
exact. The thresholds need not be ordered. A pixel whose ensemble does not change
(:math:`D = 0`) gets ``cb_bin`` 3, and so does an all-zero pixel.

Velocity angle
--------------

The phase of :math:`R_1` is found by CORDIC vectoring after normalization to 16
significant bits. With :math:`a = R_{1,re}` and :math:`b = R_{1,im}`:

1. If :math:`a = 0` and :math:`b = 0`, then :math:`\theta = 0` and the steps below
   are skipped.
2. Let :math:`m = |a| \;\mathrm{OR}\; |b|` (bitwise OR of the 36-bit magnitudes) and
   let :math:`L` be the index of its highest set bit. If :math:`L \ge 14`, then
   :math:`x_a = a \gg (L-14)` and :math:`x_b = b \gg (L-14)` with arithmetic
   shifts that round towards minus infinity. Otherwise
   :math:`x_a = a \ll (14-L)` and :math:`x_b = b \ll (14-L)`. Both are now
   16-bit signed.
3. If :math:`x_a < 0`, then :math:`x = -x_a`, :math:`y = -x_b` and
   :math:`\theta = 32768`. Otherwise :math:`x = x_a`, :math:`y = x_b` and
   :math:`\theta = 0`. From here :math:`x` and :math:`y` are 19-bit signed.
4. For :math:`i = 0 \ldots 7`, using the old :math:`x` and :math:`y` on both
   right-hand sides:

   - if :math:`y \ge 0`: :math:`x \leftarrow x + (y \gg i)`,
     :math:`y \leftarrow y - (x \gg i)`, :math:`\theta \leftarrow \theta + A[i]`
   - else: :math:`x \leftarrow x - (y \gg i)`, :math:`y \leftarrow y + (x \gg i)`,
     :math:`\theta \leftarrow \theta - A[i]`

   with :math:`\theta` held in 16 bits modulo 65536. The shifts are arithmetic and
   round towards minus infinity, as in step 2.
5. :math:`\theta` is the angle of :math:`R_1` in units of 1/65536 of a turn,
   counterclockwise from the positive real axis, and
   ``vel_bin`` = :math:`\theta` [15:12].

The angle table is :math:`A[i] = \mathrm{round}(65536 \cdot \arctan(2^{-i}) / 2\pi)`.

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - A[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81

After the pre-rotation the vector lies in the right half plane with
:math:`|x|, |y| \le 2^{15}`, so its length is at most :math:`\sqrt{2} \cdot 2^{15}`.
Eight stages grow it by the CORDIC gain of about 1.647, to at most about 76,300,
which is below :math:`2^{17}`. Nineteen bits therefore hold :math:`x` and
:math:`y` with a bit to spare. The residual angle after the last stage is
about the size of the last table entry, under 90 units (0.5 degrees), against a
bin width of 4096 units. It therefore matters only for phases that close to a
bin edge, and the model defines those cases bit for bit.

``vel_bin`` truncates the angle to sixteenths of a turn. The base design keeps
all 16 bits of :math:`\theta` through the last stage, so that the engineering
change can round instead (see Engineering change).

Matrix index
------------

The matrix index is ``m = {cb_bin, vel_bin}``, six bits with ``cb_bin`` high
(``m = 16 * cb_bin + vel_bin``).

Coefficient format and layout
-----------------------------

A coefficient of matrix ``m`` at row ``r`` and column ``c`` (both 0 to 7) has
12-bit signed real and imaginary parts with 1024 standing for 1.0. A row is one
192-bit word, in which column ``c`` occupies bits ``[24c+23:24c]`` as
``{imag[11:0], real[11:0]}``. Row ``r`` of matrix ``m`` is stored at address
``{m[5:0], r[2:0]}`` (``8m + r``) of every copy, split over its three macros.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50

   * - macro
     - row word bits
     - contents
   * - ``u_ram0``
     - [63:0]
     - columns 0 and 1, real part of column 2, imaginary bits [3:0] of column 2
   * - ``u_ram1``
     - [127:64]
     - imaginary bits [11:4] of column 2, columns 3 and 4, real bits [7:0] of
       column 5
   * - ``u_ram2``
     - [191:128]
     - real bits [11:8] of column 5, imaginary part of column 5, columns 6 and 7

The table is loaded over APB one row at a time and cannot be read back. The load
writes the same row into every copy in one cycle.

Lane
----

For a pixel with the selected matrix :math:`C`, the lane computes eight row
outputs, scales them and sums their power.

.. math::

   y_{re}[r] &= \sum_{c=0}^{7} \left( C_{re}[r][c]\,I[c] - C_{im}[r][c]\,Q[c] \right) \\
   y_{im}[r] &= \sum_{c=0}^{7} \left( C_{re}[r][c]\,Q[c] + C_{im}[r][c]\,I[c] \right) \\
   y'[r] &= y[r] \gg 10 \quad \text{(arithmetic, on each part)} \\
   S &= \sum_{r=0}^{7} \left( y'_{re}[r]^2 + y'_{im}[r]^2 \right) \\
   power &= \min\left(2^{24}-1,\; S \gg OUT\_SHIFT\right)

A product of a coefficient and a sample is at most :math:`2^{11} \cdot 2^{15} =
2^{26}` in magnitude, and sixteen of them stay below :math:`2^{30}`, so
:math:`y` fits in 32-bit signed and :math:`y'` in 22-bit signed. Each square is
below :math:`2^{42}`, and sixteen of them keep :math:`S` below :math:`2^{46}`,
held as 47-bit unsigned. ``OUT_SHIFT`` is ``CTRL[12:8]`` (0 to 31).

The lane takes columns 0 to 3 of a row in its first cycle and columns 4 to 7 in
the second, which is four complex multiply-accumulates a cycle.

Power scaling
-------------

The stored matrices are rounded projections, whose gain is at most 1 apart from
rounding. Each part of a coefficient is within half a unit of the exact value,
so a stored matrix differs from its projection by at most 0.0055 in norm (the
Frobenius bound over 64 coefficients), and its gain is below 1.0055. :math:`S`
is therefore at most about :math:`1.011 \cdot R_0`, and :math:`R_0 \le 2^{34}`,
so :math:`S` stays below :math:`2^{35}`. Any ``OUT_SHIFT`` of 11 or more cannot saturate at
full input scale. The reset value 16 keeps ``power`` below about :math:`2^{18}`
for a full-scale pixel and leaves five bits of range for lowering the shift when
the blood signal is weak.

The output word is ``{last, first, cb_bin[1:0], vel_bin[3:0], power[23:0]}``,
where ``first`` marks pixel 0 and ``last`` pixel 511 of the segment.

Projection matrices
===================

The clutter in an ensemble is strong, slow and nearly the same from firing to
firing, so it lies close to a low-dimensional subspace around its own Doppler
frequency. The velocity angle of :math:`R_1` is dominated by the clutter, and
the power ratio :math:`R_0/D` grows with the clutter's share of the signal. The
filter therefore removes a subspace whose centre follows ``vel_bin`` and whose
rank follows ``cb_bin``.

For ``cb_bin`` :math:`c` and ``vel_bin`` :math:`v`, the clutter rank is
:math:`K = c + 1` and the centre frequency is :math:`f = (v + 0.5)/16` turns per
firing, the middle of the truncated bin. The basis is polynomial-modulated.

.. math::

   b_k[n] = e^{\,j 2\pi f n} \, (n - 3.5)^k, \qquad n = 0 \ldots 7,\; k = 0 \ldots K-1

The vectors are orthonormalized in the order of :math:`k` (modified Gram-Schmidt
or QR) into the columns of :math:`V`, an 8 by :math:`K` matrix, and the
projection onto the complement is

.. math::

   P = I - V V^H .

Each stored coefficient is :math:`1024 \cdot P[r][c]`, rounded half away from
zero on the real and imaginary parts separately and clamped to [-2048, 2047].
Because :math:`P` is an orthogonal projection, :math:`|P[r][c]| \le 1`, so every
coefficient lies within [-1024, 1024] and the clamp only guards the format. The
rounding error of each part is at most half a unit.

Over the 64 matrices of the base table the real parts lie between -377 and
896 and the imaginary parts between -377 and 377, so no coefficient is clamped.
The largest rounding error is 0.490 of a unit. The quantized matrices are
exactly Hermitian and stay idempotent to within 0.84 of a unit per entry. They
leave at most -57 dB of the power of any clutter basis vector, and a single tone
half a bin from the centre is attenuated by 7.3, 21, 39.5 and 57 dB for ranks
1 to 4. These figures are printed by ``python3 model/gen_coef.py --figures``.

The reference model generates the table of the base revision. The table for the
engineering change uses centre frequencies :math:`f = v/16`, which are the
middles of the rounded bins.

Pipeline and latency
====================

Cycle 0 is the edge at which the even read of pixel pair ``j`` is latched into
the ensemble macros. The table is the only place where the cycles inside the
pipeline are given. The ports see only the last row, which the testbench checks
while the output FIFO is empty and ``pwr_ready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 14 14 60

   * - pixel ``2j``
     - pixel ``2j+1``
     - step
   * - 0
     - 0
     - even-firing read latched at the ensemble macros
   * - 1
     - 1
     - odd-firing read latched, even data captured at the macro pins
   * - 2
     - 2
     - odd data captured at the macro pins
   * - 3 to 4
     - 3 to 4
     - set select and distribution to the spine
   * - 5
     - 9
     - pair enters the estimator (``pair_valid``), the lane loads its pixel
   * - 5 to 16
     - 9 to 20
     - products two lags a cycle, sums, normalization, CORDIC, bins
   * - 17
     - 21
     - bins and matrix index (``bin_valid``), row request to the coefficient copy
   * - 20 to 34
     - 25 to 39
     - rows 0 to 7 captured at the coefficient macros and delivered to the
       lane, one every two cycles
   * - 21 to 41
     - 26 to 46
     - rows applied in two halves, row outputs scaled, squared and summed,
       then shifted and saturated
   * - 42
     - 47
     - output word (``result_valid``)
   * - 43
     - 48
     - in-order merge
   * - 44
     - 49
     - ``pwr_valid``

Pixel ``2j+1`` comes from the same reads. It leaves the estimator four cycles
after pixel ``2j`` and waits one more cycle for the opposite parity of the row
slots, so it appears five cycles later. The statement of work, section 3, allows
52 cycles from the ensemble read to the power at the port, so the pipeline has 3
cycles to spare for registers that closure may add on long wires.

Latency is fixed while ``pwr_ready`` is high. Backpressure never stalls the
pipeline, because a pair read starts only when the output FIFO has room for
every pixel in flight (see Throughput).

Throughput
==========

At full rate the writer stores one beat a cycle and the reader starts one pair
read every eight cycles, so both need 2,048 cycles a segment. Pair reads start
only on a grid of eight cycles, set by a free-running 3-bit phase counter that
the core reset clears, and only when the phase is 0. This keeps the row requests
of the two lanes of a copy on opposite cycle parities. A late set or a held
credit then costs whole pair slots and never shifts the grid by one cycle.

A pair read starts when the reader owns a complete set and the output stage has
room for every pixel in flight plus two (32 less the FIFO occupancy less the
pixels in flight is at least 2).

Corner-turn hand-over budget
----------------------------

A set passes from the writer to the reader and back once per two segments. The
two hand-overs are timed as follows.

* The last beat of a segment is taken at edge :math:`w`. Its write reaches the
  macro two edges later, so the first read of that set may be latched at edge
  :math:`w + 3` or later.
* The last odd read of a set is latched at edge :math:`r`. The set may take a
  new beat at edge :math:`r + 1` or later, because that beat reaches the macro at
  :math:`r + 3`.

The reader's 256 pair slots span 2,048 cycles, but the last odd read comes at
the second cycle of its eight-cycle slot, 6 cycles before the slot ends. The
reader therefore holds a set for 2,042 cycles and the writer for 2,048. The two
together need 4,090 of the 4,096 cycles in which the writer fills both sets, so
six cycles are spare in each round of a set. The write-to-read hand-over uses two of them (edges
:math:`w + 1` and :math:`w + 2`), and four remain for the grid.

With the first read of the set at grid edge :math:`R \ge w + 3`, the last odd
read is at :math:`r = R + 2041`. The writer wants the set back 2,049 edges after
:math:`w`, so it is not stalled when :math:`R + 2042 \le w + 2049`, which is
:math:`R \le w + 7`. The first grid edge from :math:`w + 3` on must therefore lie
within the five edges :math:`w + 3` to :math:`w + 7`. The offset of :math:`w`
from the grid edge at or before it decides this.

.. list-table::
   :header-rows: 1

   * - offset of :math:`w` after a grid edge
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - first read :math:`R - w`
     - 8
     - 7
     - 6
     - 5
     - 4
     - 3
     - 10
     - 9
   * - writer stall (cycles)
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3
     - 2

Five of the eight phases (offsets 1 to 5) give zero stall. A stall of
:math:`d` cycles moves every later segment by :math:`d`, and 2,048 is a multiple
of 8, so after offset 0, 6 or 7 the next segments land at offset 1 and stay
there. The stream therefore locks into a zero-stall phase after at most one
stall of at most 3 cycles. Both sets share the phase while nothing stalls,
because each segment is 2,048 cycles long. The first two segments after a reset
find both sets free and are never stalled. The testbench's workload run measures
the result as 16 cycles a pixel a lane.

Every pair slot that the reader misses for a held credit or a late set delays
the read of that set by 8 cycles, more than the grid's four spare cycles at
best, so it stalls the writer once. The output FIFO is sized so that ordinary backpressure costs no
slot, as the interface specification derives under Backpressure.

With two lanes, each lane still takes 16 cycles a pixel, so a pair read can
start only every other grid slot and the block takes half the input rate.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 40

   * - clock
     - frequency
     - period
     - domain
   * - ``clk``
     - 140 MHz
     - 7.1429 ns
     - everything except the APB registers
   * - ``pclk``
     - 50 MHz
     - 20 ns
     - APB registers, coefficient staging, APB end of the crossings
   * - shift
     - 25 MHz
     - 40 ns
     - both clocks with ``scan_en`` high

The clocks are asynchronous to each other. Setup is analysed at the slow corner
(1.08 V, 125 C) with 250 ps of uncertainty and hold at both corners with 50 ps,
with 5% derates on cells and wires.

Every control flop resets synchronously: states, counters, valid flags,
credits, settings and port registers. Datapath registers that are always
written before they are read (operands, products, partial sums, the row and
capture registers and the held samples) have no reset. The capture registers
must not have one, because read data reaches them from the macro pins with no
logic between, and leaving the rest without a reset saves a gate in front of
about 8,500 flops. The testbench's runs from a random start state show that no
output depends on their start value. ``rst_n`` and ``presetn`` each pass through a
two-stage synchronizer in their own domain and then a registered fan-out, which
may be replicated. The synchronized reset also opens every clock gate (gate
enable is the enable OR the reset), because a gated flop that receives no edge
during reset never sees a synchronous reset.

Settings, thresholds and coefficient rows cross from ``pclk`` to ``clk`` through
one request and acknowledge handshake with toggle synchronizers. The data is
held in ``pclk`` registers until the acknowledge returns, and the ``clk`` end
samples it only after the synchronized toggle. The counters cross back through
a second handshake of the same kind, which sends them continuously. ``IDLE`` and
``CONFIGURED`` cross as single bits through two-stage synchronizers. The ends of
both handshakes are reset by either reset, and the other domain's reset is
brought in through a synchronizer, so that a reset of one side can neither lose
nor invent a transfer (review case R3). Each reset's minimum length covers both
synchronizers, both fan-outs and the clock-gate latch, and is derived in the
interface specification under Resets.

The core keeps the settings it receives (``OUT_SHIFT`` and ``THRESH1`` to
``THRESH3``) as staged values and copies them to the active registers at the
first pair read of each segment. The estimator samples the active thresholds as a
pair enters it, and each lane samples ``OUT_SHIFT`` with its pixel, so every
pixel of a segment is processed with one set of settings.

Every crossing path is bounded by a maximum delay of one core period (7.1 ns)
and has no hold check, because the held data is stable for at least two cycles
of the receiving clock before it is sampled.

Port timing
-----------

The neighbours' clock trees are built to 3.0 ns of insertion, and this block's
registers arrive at about 2.3 ns on average (see Clock tree). Because both
interfaces are system-synchronous, data from a neighbour is launched about
0.7 ns later, against this block's clock, than the budgets of the statement of
work, section 3, assume, and this block's outputs are captured about 0.7 ns
later at the neighbour. The port constraints therefore add the difference between
3.0 ns and this block's mean register arrival to the setup budget of the ``iq_``
inputs (3.9 ns becomes about 4.6 ns) and to the hold requirement of the ``pwr_``
outputs and ``iq_ready`` (output data must not change until about 0.7 ns after
the mean arrival). ``pwr_ready`` comes from the scan converter's tree of the same
insertion, so its setup budget gets the same addition. The difference is taken at
the slow corner, where the 3.0 ns agreement is defined, and is applied at both
corners. At 7.1429 ns this leaves about 2.3 ns for the west input buffers and the wire to
the input register, and may need hold buffers on the 34 outputs at the fast corner.

Test and clock gating
=====================

Full scan uses the IHP scan flop with its reset pin tied off, since all resets
are synchronous. There are 16 chains. A chain never mixes clocks, and the
``pclk`` domain has a chain of its own. ``scan_en`` is the shift enable and the
test enable of every clock gate, and during shift every SRAM enable is held low
(``A_MEN`` is the enable AND NOT ``scan_en``). Shift runs at 25 MHz on both
clocks.

Clock gates are the ``sg13g2_slgcp_1`` cell behind ``cf_clock_gate``, with the
enable on ``GATE`` and ``scan_en`` on ``SCE``. Every gate sits on ``clk`` and is
opened by the synchronized reset and by ``scan_en``. Each clock gate drives a
single buffer, which then drives the gated leaves. The 66 gates are:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - registers
     - gates
     - flops each
     - enable
   * - each lane, open while busy
     - 4
     - 488
     - ``busy``
   * - each lane's tail and head samples
     - 8
     - 256
     - the registered pixel load and head load
   * - each lane's upper coefficient half
     - 4
     - 96
     - a head pixel with no row in the cycle before
   * - each lane's half sums, rows, products' parts, squares and power
     - 20
     - 44 to 130
     - the stage valid of each
   * - the estimator, open while active
     - 1
     - 779
     - ``active``
   * - the estimator's odd half, pixel settings, totals and vectoring stages
     - 7
     - 35 to 256
     - the stage valid of each
   * - each SRAM's capture register (pairs and copies)
     - 10
     - 64 or 192
     - the registered read
   * - each pair's selected data
     - 4
     - 64
     - the registered capture of either set
   * - each copy's macro write data
     - 2
     - 192
     - the coefficient row load
   * - the corner turn's even and odd words
     - 2
     - 256
     - the two distribution stages
   * - the output FIFO, eight entries a gate
     - 4
     - 256
     - merge valid with the write pointer's upper bits

The lanes' and the estimator's unit gates and the capture gates, 15 in all, are
those of release 1.1. The other 51 came with the power recovery (section Power). A FIFO gate opens on a registered
superset of the write, because the exact write depends on ``pwr_ready`` in the
same cycle, and the write stays the data enable.

Memories
========

All fourteen macros are the same single-port 512x64 SRAM behind
``cf_sram_512x64``, which ties ``A_DLY`` high, ``A_BM`` high and every BIST pin
low. Eight form the two ensemble sets and six the two coefficient copies. Each
macro is 784.48 by 191.34 um (0.150 mm2), and the fourteen cover 2.10 mm2.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16

   * - figure
     - slow
     - fast
   * - clock to read data
     - 6.42 to 6.73 ns
     -
   * - hold, data pins
     - 1.05 ns
     - 0.41 ns
   * - hold, address pins
     - 0.85 ns
     - 0.34 ns
   * - macro clock ahead of its flops
     - about 1.25 ns
     - about 0.5 ns

At the slow corner the access takes up to 6.73 ns of the 7.14 ns period, which
leaves too little for any logic after the macro. Read data is therefore captured
by flops at the macro pins with nothing between, and the macro clock pins are
clocked about 1.25 ns before their capture and launch flops. The early clock adds
that lead to the read path (see Speed grade for the read paths' slack).

The same lead helps hold. The launch flops change the data and address pins
about 1.25 ns plus their clock-to-output delay after the macro's edge, which
clears the 1.05 ns data hold time with about 0.35 ns at the slow corner, and the
0.41 ns at the fast one, where the lead is about 0.5 ns, with about 0.1 ns. A lead of 0.5 ns would leave about
-0.33 ns at the slow corner and -0.1 ns at the fast one on about 1,060 macro
input pins (review case R8). The address has over 6 ns of setup to spare, so the
lead costs nothing there.

Floorplan
=========

Outline
-------

The outline follows from 1.9 mm2 of cells and 2.10 mm2 of macros at 62%
utilization, counting the macros as placed area.

.. math::

   A_{core} = \frac{1.9 + 2.10}{0.62} \approx 6.45\ \mathrm{mm^2}

At an aspect of 1.30 the core is :math:`\sqrt{6.45 \cdot 1.30} \approx 2.896`
mm wide and 2.228 mm high, planned as about 2,900 by 2,230 um. A margin of 20 um
on each side for the core ring gives a die of about 2,940 by 2,270 um
(6.67 mm2, 1.30 to 1), within the 7 mm2 ceiling and the 1.25 to 1.35 window of
the limits. The final outline is fixed at RTL freeze from the synthesized area
at 62%. Cells can grow by about 10% (to about 2.1 mm2) before a 62% outline at
this aspect reaches 7 mm2.

At RTL freeze synthesis gives 1.637 mm2 of standard cells and 2.101 mm2 of
SRAMs (3.738 mm2, 124,184 cells). At 62% and 1.30 to 1 this gives a core of
2,800.32 by 2,154.60 um, snapped to whole sites (0.48 um) and rows (3.78 um),
inside a die of 2,840.64 by 2,199.96 um (6.249 mm2, 1.291 to 1) with margins of
20.16 and 22.68 um. The ensemble field, one macro width of 784.48 um plus its
halo, fits in the core's west end.

The outline is frozen at these figures. The flow settings give the die and core
as fixed coordinates, and the floorplan step only checks that the netlist still
fits: it prints the starting utilization and stops the run above 64%. That bound
keeps the final utilization near 70% after the tree, repair and hold buffers,
which add about 6 points here, so that routing stays as open as at RTL freeze.

Every macro lies with its long edge horizontal, because its supply pins are
upright Metal4 bars that the horizontal Metal5 straps must cross. The macro
halo is 10 um.

::

   north:  apb_ pins, pclk, presetn
   +-----------------+-------------+------------------+------------------+
   | ensemble pair 0 | APB block   | C1_0 pins down   | C1_1 pins down   |
   | ensemble pair 1 |             | lane 2           | lane 3           |
   |                 | spine:      |        C1_2 pins up                 |
   |== input street =| read grid,  |        C0_2 pins down    output     |
   | west: iq_, clk  | estimator,  |                          stage      |  east: pwr_
   | ensemble pair 2 | coefficient | lane 0           | lane 1           |
   | ensemble pair 3 | schedule    | C0_0 pins up     | C0_1 pins up     |
   +-----------------+-------------+------------------+------------------+
   south:  scan_ pins

Fit
---

The ensemble field fills the west of the core and is one macro width plus its
halo on both sides, 784.48 + 2 x 10 = 804.48 um. Each ensemble pair stacks set
A's macro ``k``, pins down, over set B's macro ``k``, pins up, with an 80 um
channel between their pin edges. The channel holds the pair's write-data
register, both address registers, both capture registers and the set select.
Two pairs lie north of a 150 um input street at mid-height and two south of it.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - check
     - figure
   * - ensemble field height: 8 x 191.34 + 4 x 80 + 150
     - 2,000.7 um
   * - left for the core edges and the gaps between pairs 0 and 1, 2 and 3
     - 227 um
   * - width of the three macro columns with halos: 3 x 804.48
     - 2,413.4 um
   * - left for the spine
     - 482 um
   * - spine planned
     - about 400 um
   * - coefficient field height: 4 x 191.34 + 8 x 10 of halo
     - 845 um
   * - left for the two lane bands
     - about 1,383 um
   * - macro halo that still fits a 400 um spine: (2,896 - 400 - 3 x 784.48) / 6
     - 23.7 um
   * - area left for cells after macros and halos
     - 4.07 mm2
   * - standard-cell density there
     - 47%

The street holds the ``iq_`` pins, the input register and the write-data
fan-out. Each channel sends its 64 selected bits east to the spine. The spine
holds the read grid, the distribution registers and the estimator at mid-height
and the APB block at its north end. Copy 1 serves lanes 2 and 3 and copy 0 lanes
0 and 1. Two macros of each copy lie on the north or south edge, facing their
lanes, and the third lies back to back with the other copy's third in the middle
band, facing its own lanes. The output stage sits on the east edge at
mid-height, between the lane pairs. A lane band is about 690 by 1,690 um and
holds two lanes of about 0.33 mm2 of cells each, about 57% dense.

The pins follow the data flow: ``iq_``, ``clk`` and ``rst_n`` on the west edge at
the street, ``pwr_`` on the east edge at mid-height, ``apb_``, ``pclk`` and
``presetn`` on the north edge above the APB block, and ``scan_`` on the south
edge.

Clock tree
==========

``clk`` enters on the west edge at the input street. Insertion must be at most
3.0 ns at every flop and macro clock pin at the slow corner. The far corner of
lane 3 and the ``pwr_`` registers are about 3.9 mm of wire from the pin.

A stock tree from the pin would not meet the cap (review case R7). With buffers
every 200 um the slow Liberty gives 0.53 to 0.65 ns/mm, so distance alone costs
2.0 to 2.5 ns, and the leaf levels and a clock gate bring the far flops to 2.7
to 3.5 ns. The trunk is therefore built by script, with large buffers every 600
to 800 um on Metal5 from east to west and Metal4 from north to south, at about
0.25 ns/mm. It runs to taps at the street, the channel mouths, the spine, each
lane band and the output stage, and the near taps are padded to the arrival of
the farthest one. The tree builder works only below the taps, with leaf clusters
of at most 7 sinks, one below the fanout limit, so that most leaves keep room for a
flop that a change adds beside their registers.

.. list-table::
   :header-rows: 1
   :widths: 50 14

   * - part of the path to the farthest flop (slow corner)
     - ns
   * - trunk, 3.9 mm at about 0.25 ns/mm
     - 1.0
   * - tap buffer and the levels down to the clock gate
     - 0.5
   * - clock gate and its single buffer
     - 0.4
   * - leaf level
     - 0.4
   * - planned arrival at the flops
     - 2.3
   * - cap
     - 3.0
   * - margin
     - 0.7

Each macro clock pin hangs on its tap net ahead of the leaf levels, at 1.2 to
1.4 ns at the slow corner, which gives the lead of about 1.25 ns. Registers on port paths stay
within 500 ps of the mean arrival. ``pclk`` enters with the APB pins and clocks
only the APB block, through a small tree of its own.

Power grid
==========

The grid uses the Metal1 cell rails, horizontal Metal5 straps over the cells and
over every macro's Metal4 supply bars, and vertical TopMetal1 straps, which carry
the block's supply pins ``VDD`` and ``VSS``. The rails and the Metal5 straps join
the TopMetal1 straps through via stacks where they cross. TopMetal2 is left to the
chip. Static drop must be at most 3% on each rail, counted from feed points
where the chip's TopMetal2 straps cross the block's TopMetal1 straps. The chip's
own drop in TopMetal2 and the bumps adds to this and is the chip's share.

The budget is derived from a planning estimate of 0.2 W at 1.2 V, about 170 mA a
rail. The macros take about 75 mW of it, from eight accesses a cycle at 70 to
80 pJ each (one write and one read in the ensemble sets, six coefficient reads),
and the logic and clock the rest. This averages 26 mA/mm2, taken as 50 mA/mm2 in
the lane bands. The workload's activity replaces these figures at sign-off, and
they rest on the macro's typical Liberty, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 56 14

   * - drop at 50 mA/mm2, 2.2 um TopMetal1 straps at 75.6 um, feed points 300 um apart
     - mV
   * - TopMetal1 strap between feed points (0.021 ohm/sq)
     - 0.4
   * - via stack from Metal1 to TopMetal1 at each crossing
     - 0.5
   * - Metal1 rail between TopMetal1 straps (0.44 um, 0.135 ohm/sq)
     - 0.1
   * - total
     - about 1
   * - limit, 3% of 1.2 V
     - 36

Even the stock strap size leaves most of the 36 mV unused, so the straps are
sized for current density at the feed points and the macro bars, and for the
routing room they leave on TopMetal1. The margin also covers the hot spots of
the lane multipliers and the uncertainty of the estimate.

Metal5 straps
-------------

Over the standard cells each net has one Metal5 strap, 2.2 um wide, every
75.6 um, which is the TopMetal1 pitch, so the two layers form a square mesh with a
via array (2 by 4 cuts) at every crossing of a net with itself. The straps run
along the middle of a row, ``VSS`` in the third row and every twentieth after it,
``VDD`` nine rows higher, so that ``VDD`` and ``VSS`` alternate at 34.02 and
41.58 um. A strap in a row's middle keeps 0.48 um from the Metal5 landing pads of
the rails' via stacks on both sides. Over a rail of its own net the strap would
touch the rail along its whole length, and the grid builder can then only join
the two with a via bar the length of the strap, which closes Metal2 to Metal4
across it. Over the macros the macro grid's own straps (every 25 um) take over,
and the core straps stop at the macros' halos.

.. list-table::
   :header-rows: 1
   :widths: 56 14

   * - Metal5 strap, per net
     - figure
   * - current of one 75.6 by 75.6 um mesh cell at 50 mA/mm2
     - 0.29 mA
   * - current limit of a 2.2 um strap (2 mA/um)
     - 4.4 mA
   * - current limit of one crossing, 8 cuts at 1.4 mA
     - 11 mA
   * - resistance of a strap between two TopMetal1 straps (0.103 ohm/sq)
     - 3.5 ohm
   * - Metal5 tracks taken, both nets, in 180 tracks of 0.42 um
     - 14 (7.8%)

Current sets no width here. The width is the smallest that carries two rows of
TopVia1 cuts, since the deck asks for two cuts on wires of 1.4 um and wider, and
equals the macro grid's straps. The cells still draw their current from the
Metal1 rails, which are fed at every TopMetal1 crossing, so the straps mostly
spread current between TopMetal1 straps and into the macro grids. The drop
figures with and without them are in the run records. Metal5 carries about a
fifth of the signal wiring at global route, and the straps took 4.5% of its
capacity.

Spare cells
===========

A fix found after the base layers are cut must be made in metal alone, so the
base carries spare cells wherever a fix can land. They are planned from the data
flow: each unit whose registers a fix would touch gets a cluster within reach of
those registers, and each cluster holds what a typical fix there needs. A 16-bit
compare against a constant with a gated enable takes about 35 cells, a 16-bit
compare of two words about 40, and a hold or clear of a register byte one
two-input gate a bit.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - cells of one cluster
     - count
     - use
   * - ``inv_1``, ``buf_2``
     - 6, 2
     - polarity, a branch off a loaded net
   * - ``nand2_1``, ``nor2_1``
     - 6, 6
     - enables, gating
   * - ``nand3_1``, ``nor3_1``
     - 2, 2
     - three-term decode
   * - ``nand4_1``, ``nor4_1``
     - 4, 2
     - 16-bit all-ones or all-zeros detect (four NAND4 and a NOR4)
   * - ``and2_1``, ``or2_1``
     - 2, 6
     - hold, set or clear of single bits
   * - ``xor2_1``, ``xnor2_1``
     - 2, 2
     - bit compare, parity, increment
   * - ``a21o_1``, ``a21oi_1``
     - 2, 2
     - AND-OR terms of next-state logic
   * - ``mux2_1``
     - 2
     - select
   * - ``tiehi``, ``tielo``
     - 1, 1
     - spare constants for a re-tie
   * - ``sdfrbpq_1`` (scan flop)
     - 4
     - a new register, on the cluster's clock
   * - tie cells of the spares' inputs
     - 16
     - every input held low (flop reset pins high), at most 8 to a tie cell

That is 48 gates, 4 flops and 18 tie cells, 70 cells a cluster. The clusters
are:

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - unit
     - clusters
     - clock of the flops
     - placed at
   * - input stage ``u_iq_input``
     - 1
     - ``clk``
     - the street, beside the input register
   * - input stage counters (``ACCEPTED``, ``DROPPED``)
     - 1
     - ``clk``
     - beside the APB block, where placement puts the counters
   * - each ensemble pair ``u_pair0`` to ``u_pair3``
     - 1 each
     - ``clk``
     - the pair's channel
   * - corner turn
     - 1
     - ``clk``
     - the spine
   * - estimator
     - 2
     - ``clk``
     - one in each half of its registers
   * - each coefficient copy
     - 1 each
     - ``clk``
     - beside its macros' registers
   * - each lane
     - 2 each
     - ``clk``
     - one in each half of the lane
   * - output stage
     - 1
     - ``clk``
     - the east edge
   * - APB block
     - 1
     - two on ``clk``, two on ``pclk``
     - the APB registers, both ends of the crossings

The input stage's counters have a cluster of their own. Their only reader is
the count crossing in the APB block, so placement puts them there, about 2 mm
from the street, and a fix on them from the street's cluster would need wires of
that length. That cluster has 16 more ``or2_1``, one for each bit of a 16-bit
counter, because the counters are what the registers report and a hold or clear
of a whole counter is the likely fix there (16 to 32 cells with the detect).
With the ties this gives 21 clusters and 1,490 cells, about 1% of the placed
cells, at the low end of the usual 1 to 2%. They add about 0.2 points of
utilization.

Each cluster sits at the register of its unit nearest the middle of the unit's
registers (of one half of them for the estimator and the lanes, split along the
longer side), as the main global placement leaves them. The cells are made after
the first global placement, before the scan chains are stitched, so that the
spare flops join the chains of their own clock like any other flop. They are held
in place through the main global placement, which packs the other cells around
them, then moved to their units and released for detailed placement, which moves
them by a few micrometres. Spare gates and tie cells are dont_touch, so that no
repair step removes or resizes them. Spare flops are not, because a dont_touch
flop stops the tree builder; they are kept by a check of every spare cell by name
and master after placement, the tree, global and detailed routing and the final
step (``make spare-check``, which fails on a database with one spare flop
removed). Each spare flop joins an ordinary clock leaf of its clock near its
cluster, and the leaves stay within the fanout limit.

The version byte of ``ID`` comes from eight tie cells behind the wrapper
``cf_tie_cells``, one a bit, which synthesis and the tie fanout repair keep by
name. Synthesis would otherwise fold the constant into the read multiplexer,
where a new version would need an address decode of 10 to 15 cells. With the tie
cells a new version is a re-tie. This is the one RTL change of the base for the
spare plan.

Metal-only change
=================

The metal-only revision ``balcarce_cf_metal`` holds ``COUNT.DROPPED`` at 0xFFFF,
sets ``STATUS.SIDEBAND_ERROR`` while the APB copy of the count is 0xFFFF, and
reads version 0x02 in ``ID`` (interface specification, section Metal-only
revision). It is made on the base's routed database with spare cells and tie cells
alone:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - rule
     - logic
     - cells
   * - ``DROPPED`` holds at 0xFFFF until a core reset
     - full = AND of the 16 counter bits, four NAND4 and a NOR4 (twice, for the
       fanout); each bit's next value ORed with full and not reset
     - 23 of the counters' cluster
   * - the flag is set while the copy is 0xFFFF
     - the same detect on the APB copy, ORed into the flag's next value, so
       that the set wins over a write of 1
     - 7 of the APB cluster
   * - ``ID`` version 0x02
     - the tie cells of bits 8 and 9 trade their nets
     - none

The hold works on each bit's next value rather than on the increment enable, so
it does not depend on how synthesis built the adder, and the reset term keeps the
core reset able to clear a full count. The stage takes the touched nets' wires
out, routes them in a session of its own in which every other net is held as
fixed wiring, and splices their wiring back, so that no other wire, the clock
tree's included, moves. Antenna faults on the rerouted nets may only be mended by
jumpers, since a diode is a new cell.

Engineering change
==================

After base sign-off, one change turns the velocity rule from truncation to
round-to-nearest with an enable bit. At most 300 cells may be added or moved,
and the macros, pins, power grid, clock tree and placement stay frozen.

With ``CTRL.VEL_ROUND`` set, ``vel_bin`` becomes
``(theta[15:12] + theta[11]) mod 16``. Adding the next bit rounds to the nearest
sixteenth of a turn, and the modulo wraps the bins at plus and minus pi. The
change is a 4-bit increment and a select, about 25 cells, on the coefficient
address path beside the macros. A design that decided the bins by comparing
:math:`R_1` against constant slopes would need two new comparisons for rounding,
about 450 cells, which is why the base keeps the whole angle through the last
CORDIC stage (review case R5).

``CTRL[16]`` is reserved in the base revision and reads 0. The configuration
handshake already carries the whole control word, so the bit reaches the core
without new crossing logic. ``VEL_ROUND`` is staged and activated with the
thresholds, so that every pixel of a segment uses one rule. Software can tell
the revisions apart by writing the bit and reading it back. The table of the
engineering change, with centres :math:`v/16`, is loaded over APB as before.

The change adds its nine flops and about 40 gates as new cells rather than
taking spare cells, because it is made before the masks are cut. They count
against the 300, and the change adds no clock buffer. The bin
logic that reads ``theta[15:12]`` lies about 1 mm from the angle register, so the
increment is placed beside the bin registers, where the base already repeats the
angle bits; ``theta[11]`` and ``theta[12]`` reach it through a buffer each, and
each rounded bit leaves it through one. A net that is already at the fanout limit
hands its nearest load to a new buffer, which then drives that load and the new
one. Each new
flop joins the clock leaf of the register that it sits beside, so that it needs
no new clock wiring beyond one leaf branch:

.. list-table::
   :header-rows: 1
   :widths: 34 38 12

   * - new flop
     - register beside it
     - clock
   * - ``u_apb.ctrl_vel_round``
     - ``u_apb.ctrl_out_shift[0]``
     - ``pclk``
   * - ``u_apb.payload_vel_round``
     - ``u_apb.payload_out_shift[0]``
     - ``pclk``
   * - ``u_corner_turn.staged_vel_round``
     - ``u_corner_turn.staged_out_shift[0]``
     - ``clk``
   * - ``u_corner_turn.vel_round``
     - ``u_corner_turn.active_out_shift[0]``
     - ``clk``
   * - ``u_estimator.pair_vel_round``
     - ``u_estimator.pair_thresh1[0]``
     - estimator gate
   * - ``u_estimator.pixel_vel_round``
     - ``u_estimator.pixel_thresh1[0]``
     - estimator's pixel settings gate
   * - ``u_estimator.late_vel_round``
     - ``u_estimator.late_tag[0]``
     - estimator's first vectoring gate
   * - ``u_estimator.bin_vel_round``
     - ``u_estimator.bin_tag[0]``
     - estimator gate
   * - ``u_estimator.theta[11]``
     - ``u_estimator.theta[12]``
     - estimator gate

The library's fanout limit of 8 applies to clock nets as well as to data nets,
and the sign-off command checks it on both. With leaves of 8 the tree builder
filled most of them (48 of the 52 ``pclk`` leaves at RTL freeze), and the spare
flops of the base fill more, so the leaves are built with at most 7 sinks and
room is made when the tree is built. The list above is kept in the flow
settings, and after the tree is built each listed register's leaf is brought
down to 8 sinks less the number of new flops that will join it. The farthest
other sinks move to the nearest leaf with room in the same tree with the same
polarity, and never across a clock gate. A sink more than 250 um from its leaf
driver moves the same way when a nearer leaf has room, because a leaf wire of a
millimetre breaks the clock slew limit at the typical corner (172 ps against
150 ps, seen once with leaves of 8). Branch balancing and timing repair
then run on the final leaves. The leaves of the layout and the sinks moved are
printed in the tree step's log and recorded with each run. The new flops join the
existing scan chains, next to the register that they sit beside. The change is
proved equivalent to the changed RTL and signed off again against the same
limits, as the revision ``balcarce_cf_eco``.

Power
=====

The specification's budget is at most 90 mW on the bench workload, at the
typical corner and the signed-off period. Release 1.1 signs off at 100.05 mW.
The figure is the average over the whole workload run, which has two phases
(``make power-phases``, on the RTL):

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - phase
     - time
     - clk cycles
     - activity
   * - table load
     - 0.8 to 186.6 us
     - 23,857
     - 512 coefficient rows over APB (3,594 APB accesses). The core waits with
       its clocks running, and the lane, estimator and capture gates are shut.
   * - traffic
     - 187.2 to 347.5 us
     - 20,525
     - nine segments at full rate with ``pwr_ready`` high, 4,608 output words
       and 16.0 lane cycles a pixel

The run ends at 347.7 us, so the table load holds 53% of the window and traffic
46%. A register on a free-running clock is clocked through both phases, and one
behind a unit gate only in traffic.

Measured power of release 1.1
-----------------------------

The tables below come from run r12 (``make power-table`` on the routed layout of
release 1.1, rebuilt from its commit). The whole-run figure is the sign-off
power check. The two phases are the same run, with the check's activity window
set to each phase. Same netlist, parasitics and typical corner.

.. list-table:: Power by class (mW)
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - class
     - cells
     - whole run
     - table load
     - traffic
   * - registers
     - 11,980
     - 44.07
     - 19.94
     - 69.84
   * - clock buffers and gates
     - 2,615
     - 19.66
     - 12.22
     - 28.35
   * - combinational
     - 123,353
     - 25.19
     - 0.36
     - 54.14
   * - SRAMs
     - 14
     - 11.12
     - 0.13
     - 47.82
   * - total
     -
     - 100.05
     - 32.65
     - 200.16

The traffic phase alone draws 200.16 mW and the idle core with its clocks
running 32.65 mW. These two figures have no target. Their macro parts do not
add up to the whole run: 0.13 mW over the table load and 47.82 mW over traffic
make 7.69 uJ, where the whole run gives the SRAMs 3.87 uJ. The standard cells
add up within 3%. The windowed SRAM figure is therefore not used here.

.. list-table:: Clock network (mW)
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - part
     - cells
     - whole run
     - table load
     - traffic
   * - trunk, taps, SRAM drivers and branch pads
     - 258
     - 1.96
     - 1.96
     - 1.96
   * - buffers behind the taps (free-running)
     - 704
     - 9.81
     - 9.81
     - 9.81
   * - gates, their branch heads and the buffers behind them
     - 1,574
     - 7.48
     - 0.03
     - 16.16
   * - ``pclk`` tree
     - 79
     - 0.42
     - 0.42
     - 0.42

.. list-table:: Power by unit over the whole run (mW)
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - unit
     - flops
     - registers
     - combinational
     - SRAMs
     - total
   * - lanes (4)
     - 5,948
     - 18.90
     - 20.26
     -
     - 39.17
   * - coefficient copies (2)
     - 878
     - 4.35
     - 0.60
     - 9.70
     - 14.66
   * - estimator
     - 1,393
     - 4.46
     - 3.26
     -
     - 7.71
   * - output stage
     - 1,112
     - 6.13
     - 0.10
     -
     - 6.23
   * - ensemble pairs (4)
     - 1,132
     - 3.61
     - 0.48
     - 1.42
     - 5.52
   * - corner turn
     - 662
     - 3.39
     - 0.20
     -
     - 3.60
   * - APB block
     - 650
     - 1.96
     - 0.10
     -
     - 2.06
   * - IQ input
     - 115
     - 0.79
     - 0.16
     -
     - 0.95
   * - spare cells
     - 84
     - 0.47
     - 0.01
     -
     - 0.48

Combinational cells carry no unit in the flat netlist. Each takes the unit of
the nearest register or SRAM that it feeds. The clock network is not split by
unit.

The register groups that the recovery works on are listed below. The clocked
share is the share of clk cycles with an edge at the group's clock pins, from
the workload's activity. The load rate is the share of cycles in which the
group takes new data, counted on the RTL (``make power-phases``).

.. list-table:: Register groups (run r12)
   :header-rows: 1
   :widths: 30 8 16 10 12 12 12

   * - group
     - flops
     - clock
     - whole run (mW)
     - clocked, load / traffic
     - load rate, load / traffic
     - Q toggles a cycle, traffic
   * - output FIFO (``u_output.memory``)
     - 1,024
     - ``clk``
     - 5.65
     - 1 / 1
     - 0 / 0
     - 0
   * - corner turn pair samples
     - 512
     - ``clk``
     - 2.55
     - 1 / 1
     - 0 / 0.112 each half
     - 0.055
   * - copies' write data (``macro_write_data``)
     - 384
     - ``clk``
     - 1.79
     - 1 / 1
     - 0.021 / 0
     - 0
   * - pairs' selected data
     - 256
     - ``clk``
     - 1.44
     - 1 / 1
     - 0 / 0.225
     - 0.128
   * - pairs' write data (``write_data_pin``)
     - 256
     - ``clk``
     - 1.33
     - 1 / 1
     - 0 / 0.225
     - 0.111
   * - APB block's coefficient row (``coef_load_data``)
     - 192
     - ``clk``
     - 0.88
     - 1 / 1
     - 0.021 / 0
     - 0
   * - lanes' tail and head samples
     - 2,048
     - lane gate
     - 4.26
     - 0 / 0.899
     - 0 / 0.056 each
     - 0.028
   * - lanes' upper coefficient half
     - 384
     - lane gate
     - 1.19
     - 0 / 0.899
     - 0 / 0.898
     - 0.218
   * - lanes' back half (rows, halves, squares, sum, result)
     - 1,436
     - lane gate
     - 4.10
     - 0 / 0.899
     - see the RTL
     - 0.01 to 0.23
   * - estimator window and odd samples
     - 448
     - estimator gate
     - 1.22
     - 0 / 0.898
     - see the RTL
     - 0.06 to 0.31

Every register costs about 3.7 uW on average over the run, and a register that
is clocked with no data change about 5.5 uW, almost all of it at the clock pin.
The buffers behind the taps add about 2.7 uW for each of the 3,588 flops on
free-running ``clk``, and the buffers behind the gates about 0.9 uW for each of
the 7,981 gated flops.

Measures
--------

The registers on free-running clocks are gated first, because they are clocked
through the table load as well. Then come the traffic groups whose load rate is
far below their gate's open share. The saving of each group is its register and
buffer power times the share of clocked cycles that the new gate removes.

.. list-table:: Expected savings over the whole run
   :header-rows: 1
   :widths: 36 12 16 36

   * - measure
     - flops
     - saving (mW)
     - gate enable
   * - output FIFO, one gate per eight entries
     - 1,024
     - 8.3
     - merge valid with the write pointer's upper bits
   * - copies' write data
     - 384
     - 2.8
     - the row load
   * - pairs' write data and selected data
     - 512
     - 3.7
     - the write request and the capture
   * - corner turn pair samples, one gate per half
     - 512
     - 3.7
     - the two distribution stages
   * - lanes' tail and head samples
     - 2,048
     - 5.8
     - the pixel load and the head load
   * - lanes' upper coefficient half and back half
     - 1,820
     - up to 3.3
     - the stage valids, where they load one cycle in two or less
   * - estimator held stages
     - about 450
     - 1.2
     - the stage valids
   * - sizing recovery with a setup margin of 0.1 ns, stream ports left out
     -
     - counted only from a sign-off run
     -

The free-running groups give about 18.5 mW and the traffic groups up to about
10 mW, against the 10.05 mW that the budget needs. These are estimates from the
table: the tree builder rebuilds the buffers behind each gate, and a gate's own
cells, its branch head and its pads cost about 0.1 mW. The APB block's
coefficient row is a free-running group of the same kind and is left as it is,
because the engineering change and the metal-only change patch that file.

Rules for the new gates:

* A gate has at least about 32 flops behind it and is placed beside them by the
  trunk script. Each gate hangs on ``clk``, so that the trunk script finds it and
  the branch balance pads its branch to the latest one.
* The enable is a registered condition of the same unit. The FIFO's push
  depends on ``pwr_ready`` on the block's worst path, so its gates take a
  registered superset and push stays the data enable.
* The synchronized reset and ``scan_en`` open every gate. Spare flops stay on
  the ungated ``clk`` and ``pclk`` nets.
* Insertion stays at most 3.0 ns at every flop and macro clock pin, with the
  SRAM lead, the port registers' spread and the fast-corner hold of release 1.1.
* Cycle behaviour at every port is unchanged, so the model, the test cases and
  the testbench stay as they are.

The APB block is held by a placement region near its north-edge pins, because
the placer moved it 640 um south in release 1.1 (run r09), at a cost of 73 ps on
the path from ``pwr_ready`` into the output stage.

Speed grade
===========

Release 1.3 runs ``clk`` at 140 MHz (7.1429 ns), for a beamformer at a 35 MHz IQ
rate, so that four lanes take 35 Mpixel/s. The APB clock, the scan shift clock,
the uncertainties, the derates, the insertion cap, the port budgets in
nanoseconds, the latency, the throughput in cycles, the outline, the drop limit,
the layers and the power budget stay as in release 1.2. Crossings and the
asynchronous inputs are bounded by 7.1 ns. Release 1.2 stays buildable from its
commit.

Failing endpoints of release 1.2
--------------------------------

Release 1.2's routed layout, timed at 7.1429 ns with nothing changed, misses by
0.553 ns at sign-off, with 969 of 25,014 endpoints failing (run r15). The
router's timer, which reads 0.11 ns better, counts them by class:

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 32

   * - class
     - endpoints
     - worst (ns)
     - cause
   * - SRAM read to capture register
     - 33
     - -0.444
     - capture registers far from their read data pins on three macros
   * - SRAM address, data and enables
     - 0
     -
     -
   * - ``pwr_ready`` into the output stage
     - 339
     - -0.400
     - ``push`` enables the 1,024 FIFO flops; credits, pointers, count and
       port register reached across the output stage
   * - port register to ``pwr_data``
     - 12
     - -0.227
     - port register away from the east pins
   * - IQ input
     - 5
     - -0.281
     - ``iq_valid`` enables the 68 flops of the input register
   * - lanes' products and row sums
     - 240
     - -0.359
     - synthesis and repair aimed at 7.8125 ns
   * - estimator chain
     - 32
     - -0.249
     - synthesis and repair aimed at 7.8125 ns
   * - clock gate enables, APB block, crossings
     - 0
     -
     -

The SRAM clock pins sit at 1.377 to 1.539 ns at the slow corner and 0.636 to
0.673 ns at the fast one, a lead of 0.94 to 1.11 ns and 0.41 to 0.45 ns on the
registers' mean. With every SRAM pin at 1.25 ns and the capture registers at
2.9 ns, computed from the same paths, the latest macro's read path closes with
+0.382 ns in the router's timer, about +0.27 ns at sign-off. The read paths
differ by up to 0.9 ns between macros whose clocks are within 0.16 ns, so the
wire from the read data pin to its register decides more than the clock does.

Changes
-------

Each change keeps the cycle behaviour at every port, so the model, the test
cases and the testbench stand.

* Output FIFO. Every merged word is written at the write pointer, and ``push``
  only moves the pointer and the count. A bypassed word lands in the free slot at
  the pointer. The slot is free because a merged word never arrives while all 32
  entries are held, since the corner turn starts a pair only with two credits
  and the credits count the port register too. An assertion in a bench file of
  its own shows this over the testbench's runs, which fill the FIFO to 31
  entries (``make output-full``).
* ``credit_ok`` and ``empty`` are registered from the next credit count.
  The port register, both pointers, the count, the credits and ``credit_ok``
  are held in a placement region within 150 um of the east pins, so that
  ``pwr_ready`` stays inside it and ``credit_ok`` carries the long wire to the
  corner turn.
* Input register. Its fields load in every cycle and are read only under
  ``beat_valid``, so ``iq_valid`` reaches one flop.
* SRAM reads. Each capture register is placed in front of its read data pin,
  outside the macro halo, and held at the smallest drive once the tree is built.
  The branch balance leads the register branches by 1.25 ns at the SRAM
  drivers, and pads the ten capture gates later than the other branches, by up
  to 0.36 ns but to no more than 2.80 ns.
* Repair. Synthesis and the layout repair now aim at 7.1429 ns. Setup is
  repaired with a margin of 0.35 ns, and long nets are kept under 80% of their
  slew and capacitance limits, because the sign-off command read the routed
  layout's worst paths about 0.3 ns worse than the repair after global routing
  (run r16).
* Pins. The floorplan places every signal pin from the committed pin list of
  release 1.2, since the chip top is built to it, and ``make pin-check``
  compares each pin's side, layer, order and place with that list.
* APB region. The region keeps 50 um off the mouth of the north pair's channel
  and off the north coefficient macro, where global routing overflowed with the
  block against both.

The lanes and the estimator needed no register moved: laid out from the same
RTL with synthesis and repair aimed at the new period (run r16, trial t1), every
lane and estimator endpoint met in the router's timer.
