Verification
============

The RTL is verified by the self-checking top-level testbench ``cf_tb``, which
was written from the interface specification and checks every output word
against its own scoreboard and, for the generated segments, against the
reference model's expected words. The sign-off command runs it in Verilator
once for each run below, and uses the same runs for coverage and mutants.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``workload``
     - nine segments at full input rate, five of them from the model with
       expected words, and the figure ``lane_cycles_per_pixel``. One of them
       holds pixels beside every velocity bin edge whose bin changes when a
       low bit of x or y in the vectoring is forced to 0 or to 1
   * - ``backpressure``
     - the sustained workload with ``pwr_ready`` low for 60 of every 1,024
       cycles plus single-cycle drops; throughput, order and data
   * - ``gaps``
     - one- to seven-cycle ``iq_valid`` gaps before a segment's last beat and
       one-cycle ``pwr_ready`` drops in mid-segment (review finding R1)
   * - ``sideband``
     - the model's sideband stream, early segment starts, wrong firings,
       beats outside a segment, COUNT and the sticky SIDEBAND_ERROR, then 48
       drops against back-to-back COUNT reads, each held to the earliest read
       that the interface specification allows
   * - ``config``
     - reset values, field masks, unmapped addresses, refused coefficient
       writes, a second table, settings that change at a segment boundary
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic at its minimum length, a beat and a
       settings write in the first cycle after it (the write must end without
       ``apb_pslverr``), bins against the programmed thresholds (R4)
   * - ``apb_reset``
     - ``presetn`` alone in mid-traffic after a dropped segment: the segment
       being read keeps its settings, the writer stops, and the first count
       after the reset leaves SIDEBAND_ERROR clear
   * - ``both_resets``
     - both resets together from random inputs, then again with the clock
       gates closed
   * - ``handshake_reset``
     - each reset alone started in every cycle of a settings transfer and a
       coefficient write, at both toggle parities (R3)
   * - ``random``
     - two seeds of random gaps, backpressure, settings and drops

Every output's cycle is checked against the latency in the interface
specification once ``pwr_ready`` has been high for 112 cycles. Under
backpressure only order, data and the earliest time are checked.

Coverage and mutants
--------------------

The runs reach 100% of lines (742) and branches (300). The sign-off command
draws 30 mutants over all modules and 20 more in control logic, and the bars are
85% and 70%. Four draws of the mutants check (signoff 1.6d) were run with ``--only
lock,design,bench,coverage,mutants``, each into an output folder of its own: the
default draw and ``--seed 7``, on the base RTL (``signoff/balcarce_cf.toml``) and
on the changed RTL (``signoff/balcarce_cf_eco.toml`` after ``make eco-src``).

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - draw
     - RTL
     - overall
     - control
     - survivors
   * - default
     - base
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - three, two proved and one argued (below)
   * - ``--seed 7``
     - base
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - seven, one proved and six argued (Second draw)
   * - default
     - changed
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - the same three as on the base RTL
   * - ``--seed 7``
     - changed
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - the same seven as on the base RTL

Every draw passes both bars, and lines and branches stay at 100% on both RTLs
(756 lines and 302 branches on the changed one). None of the three survivors of
the default draw changes an output of the block, so no test can catch them. Two
are proved equivalent to the RTL with the equivalence checker, and one rests on
an argument.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - survivor
     - status
     - scope and inputs
   * - ``cf_estimator`` line 401, bit 5 of the partial angle sum through
       ``angle_term[5]`` stuck at 0, ahead of the last two terms
     - proved
     - estimator with ``theta`` kept inside, every input free
   * - ``cf_lane`` line 126, ``~tail_valid`` stuck at 1 in the head-load
       select
     - proved
     - lane, with no ``pixel_load`` in a cycle in which the head advances
   * - ``cf_lane`` line 59, lane 3's ``product_valid`` reset to 1
     - argued, not proved
     - lane, with no row in the cycle after a reset

Both proofs compare the original text with the mutated one register by
register. Every register that an output depends on has the same next-state
function in both, and so does every output, from any state. The outputs
therefore agree in every cycle for every input sequence that the stated inputs
allow, from reset or otherwise.
Each proof also checks the netlist of the mutated text against that text, so
the synthesis step in between is not trusted. ``make mutant-proofs`` runs both,
the estimator's proof again on the engineering-change revision, and the proof of
the second draw's ``load_head`` survivor (``head_load_tail``), and passed with 4
of 4 proved on the RTL of the draws above. It fails on
a mutant that does change an output, such as bit 12 of the same partial sum
stuck at 0 (the checker reports a difference at ``vel_bin``).

Angle sum
~~~~~~~~~

The angle is :math:`2^{15}` times ``direction[0]`` plus eight terms
:math:`\pm A[i]`, so it takes 512 values. Clearing bit 5 of the partial sum
changes 256 of them, each by subtracting 32. Every one of these lies at least
51 above a multiple of 2048, so the borrow stops at bit 10, and ``theta[15:11]``
is the same for all 512 values. ``theta`` has no reader outside the estimator,
which makes the estimator a sound scope, and no input needs to be held.

The engineering change reads ``theta[11]`` for round-to-nearest bins. That bit
never changes either, so the mutant stays invisible in that revision. The same
proof on the estimator with the change applied, and ``vel_round`` as a free
input, passes.

Head load
~~~~~~~~~

The mutant differs from the RTL only when ``pixel_load`` comes in a cycle in
which the head advances (the cycle after the head pixel's row 7) while the tail
holds a pixel. The proof masks ``pixel_load`` with the lane's own advance, and
that input rule follows from the pipeline table of the plan. A lane is loaded
at cycle 5 of a pair read (even lanes) or cycle 9 (odd lanes), and pair reads
start only on the eight-cycle grid, so all loads of one lane fall on one phase
of the grid. Row 7 of a pixel arrives at cycle 34 or 39 of its pair read, and
the head advances one cycle later, at 35 or 40. Modulo 8 the loads lie at 5 and
1 and the advances at 3 and 0, so the two never meet. The core reset clears the
grid phase together with the pipeline, so this holds after every reset.

Without the mask the checker finds a difference at ``result_word``, so the
rule is needed. The mutation is made in the module, which covers every lane,
lane 3 included.

Reset value of ``product_valid``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``product_valid`` reset to 1, the lane loads ``half_re`` and ``half_im``
with stale products during reset and in the first cycle after it, and its clock
gate stays open for that cycle. The open gate loads nothing else, because no
row reaches the lane in the cycle after a reset (``row_valid`` is a register of
the coefficient copy on the same reset). Nothing reads ``half_re`` until the
first upper half of a row after the reset, and the lower half of that row
reloads it one cycle earlier in both designs. From then on the two states are
equal.

The checker did not prove this. A sequential proof from a two-cycle reset, with
``row_valid`` masked in the cycle after each reset, ended without an answer
after its 600 s budget, with no relation found between the registers. The
mutant's ``product_valid`` is 1 in the first cycle after a reset where the
RTL's is 0, and its ``half_re`` holds another value until the next lower half,
so the registers cannot be paired one to one. Letting the registers that no
reset sets be chosen after the reset, or coupled between the designs, also
ended without an answer (300 s each). Taking them as unseen was rejected,
because under these inputs the RTL's own power-up values can reach the outputs.

Second draw
~~~~~~~~~~~

Before the tests named below were added, the ``--seed 7`` draw on the base RTL
caught 24 of 30 overall, under the bar, and 15 of 20 in control. Four of its
eleven survivors changed an output, and each now fails a run. One is proved
equivalent, and six are argued, because the checker cannot state the
sequential input rules that hide them.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - survivor
     - what it changes
     - settled by
   * - ``cf_est_rotate`` line 21, bit 0 of ``x`` after step 4 stuck at 0 when
       ``y`` >= 0
     - the last direction, and with it the bin, of a few R1 values near an
       edge that no tone had reached
     - ``workload``, caught (pixel with R1 = 18905 - 7896j)
   * - ``cf_apb`` line 224, ``pclk_end_rst_late`` stuck at 0 in the
       ``interrupted`` term
     - a transfer that begins during a core reset ends with ``apb_pslverr``
     - ``core_reset``, caught
   * - ``cf_sync`` line 27, the count request synchronizer's output taken
       from its first stage
     - ``COUNT`` shows a new count one pclk cycle early
     - ``sideband``, caught
   * - ``cf_apb`` line 416, ``count_take`` stuck at 1
     - ``COUNT`` copies the core's registers in every cycle, and the first
       count after an APB reset sets SIDEBAND_ERROR when DROPPED is not 0
     - ``apb_reset``, caught (``sideband`` also fails)
   * - ``cf_lane`` line 126, lane 0's ``tail_valid`` inverted in the advance
       branch of ``load_head``
     - nothing while no load meets an advance
     - proved, ``head_load_tail``
   * - ``cf_lane`` line 138, lane 0's ``tail_bins[3]`` inverted in every
       cycle
     - nothing in an even lane
     - argued
   * - ``cf_lane`` line 59, lane 3's ``coef_valid`` reset to 1
     - one empty row through the lane after each reset
     - argued
   * - ``cf_lane`` line 88, lane 3's ``product_valid`` held at 1
     - extra loads of ``half_re`` and ``half_im``, and an open clock gate
     - argued
   * - ``cf_coef_copy`` line 55, copy 1's second row counter counting while
       idle
     - ``row_index`` while ``row_valid`` is low
     - argued
   * - ``cf_output`` line 61, the FIFO written during reset
     - the entry at ``write_pointer`` in the first reset cycle
     - argued
   * - ``cf_sync`` line 22, the count request synchronizer's second stage
       without reset
     - that stage in the first reset cycle
     - argued

The edge segment now has a pixel for each low bit of ``x`` and ``y`` forced to 0
and to 1 after each vectoring step, where such a pixel exists (the test cases'
notes list how they were found). The ``head_load_tail`` proof uses the same rule
as ``head_load``, so the two survivors of ``load_head`` are both proved.

The arguments rest on the fixed schedule of the pipeline table, on the minimum
reset length and on the order in which the FIFO is written and read.

* Tail bins. The mutant stores the complement of bit 3 and complements it again
  in every cycle that holds it. In an even lane the tail's bins are loaded
  exactly two cycles before the head advances and copies them, so the bit has
  been complemented twice. In an odd lane the gap is three cycles and the same
  mutant would change ``vel_bin``. A probe module run beside the testbench in
  the simulator saw only these gaps in ``workload``, ``backpressure``, ``gaps``
  and ``random`` (seed 1), 1,023 to 1,897 times a lane. It is not kept, because
  the testbench may not reach inside the block.
* ``coef_valid`` reset to 1. In the first cycle after a reset an empty row
  enters lane 3 with its first and last flags at 0. It loads ``half_re``,
  ``row_re`` and the squares and adds to ``power_sum``, but raises no result,
  which needs the last flag. The next real row 0 starts ``power_sum`` again, and
  every register that the empty row loaded is loaded again before it is read.
  No row reaches a lane within six cycles of a reset, since a segment has to be
  written first.
* ``product_valid`` held at 1. ``half_re`` and ``half_im`` load in every cycle
  without an upper half. A lane gets a row every other cycle at most, because
  its copy alternates between two lanes, so each upper half follows its own
  lower half, which loads the same value in both designs. Every register behind
  the lane's clock gate has an enable of its own, so the open gate loads nothing
  else.
* Idle row counter. ``step`` is read only while its sequencer is busy, except
  through ``read_row``, which takes the second sequencer's row in every cycle
  without a read. That value reaches lanes 2 and 3 as ``row_index`` while
  ``row_valid`` is low. There it only sets the first and last flags of empty
  pipeline slots, and every use of those flags is gated by the matching valid
  flag.
* FIFO written during reset. The mutant writes ``merge_word`` into the entry at
  ``write_pointer`` in a reset cycle. The second reset cycle clears it again, and
  after a reset no entry is read before it is written, since ``memory_count``
  starts at 0.
* Unreset synchronizer stage. During a reset the second stage takes the first
  stage instead of 0. From the second reset cycle on it holds 0, as in the RTL,
  and ``pclk_end_rst`` lasts far longer at the minimum reset length.

The checker was run on four of these, each in mode ``reset`` on its unit, and
proved none. For the FIFO it ended without an answer after 300 s (no relation
between the registers found). For ``coef_valid`` and ``product_valid`` it found
a difference at ``result_word`` with the lane's inputs free, and both traces give
the lane rows in consecutive cycles, the first also a reset of one cycle. For the
synchronizer stage it found a difference at ``apb_prdata`` after resets of one
cycle. None of these inputs reaches a unit of the block, but the proofs would
need them stated as rules over several cycles. ``tools/mutants/prove.sh`` keeps
the four attempts (``memory_reset_write``, ``coef_valid_reset``,
``product_valid_held``, ``count_request_unreset``) so that they can be run again.

Clock gates of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power recovery added 51 clock gates (the plan, section Test and clock
gating) and changed no port's cycle behaviour. The testbench, which is locked,
passes its 11 runs on the gated RTL with 16.0 lane cycles a pixel, and the
lanes and the estimator carry five new assertions that state the timing that
the gates rely on (``rows_apart``, ``samples_held``, ``tail_settled``,
``head_settled`` and ``odd_held``). They hold in every run.

A gate whose latch is on the wrong clock phase changes nothing while
``scan_en`` is low, so no run of the locked testbench can see it. The gate
phase testbench (``tb/cf_gate_phase_tb.sv``, an extra bench of the sign-off
configuration) loads the base table and streams segments 0 to 3 with
backpressure against the model's words, while ``scan_en`` is pulsed high across
every falling edge of ``clk``. A correct gate samples its enable while the
clock is low and holds it through the pulse, so the pulses change nothing. A
gate on the inverted clock passes the pulse to its registers, which then shift.
On a copy of the RTL with the corner turn's even gate on the inverted clock it
reported 1,948 wrong words of 2,048. An extra bench counts for coverage and
mutants but not at a release, and the figures below give the design's own bench
alone where they differ.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - draw
     - RTL
     - overall
     - control
     - survivors
   * - default
     - gated base
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 19 and 28 proved (``head_load``, ``angle_bit5``), 96 argued
   * - ``--seed 7``
     - gated base
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 0, 17, 93, 101 and 106, argued as in release 1.1
   * - default
     - gated, changed
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - the same three as on the gated base
   * - ``--seed 7``
     - gated, changed
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 15 proved (``head_load_tail``), and 0, 17, 93, 102 and 107 argued as in
       release 1.1

Lines and branches stay at 100% (749 lines and 282 branches on the gated base,
763 and 284 on the changed RTL). The command proved equivalent, and replaced, a
gate's test enable stuck at 1 and two more mutants on the changed RTL. No
survivor lies on a new gate or a new enable.

* Survivor 96 holds the products' load enable at 1. The products then load in
  every lane cycle, also in cycles with no row. They are read only by the half
  and row stages, whose gates open on ``product_valid``, the registered copy of
  the unchanged enable, and in those cycles the products hold the same values in
  both designs. It is argued, not proved.
* Survivor 101 of the second draw holds ``product_valid`` at 1, as the argued
  survivor of release 1.1 did. The half gate now opens in every cycle without an
  upper half and loads ``half_re`` and ``half_im`` there, and the row gate, on
  ``product_valid & product_upper``, opens exactly as in the RTL. Each upper half
  still follows its own lower half, so the row sums are the same.

``make mutant-proofs`` proves the four named survivors on the gated RTL (4 of 4).
Two more attempts on the gated lane are kept in ``tools/mutants/prove.sh`` but
not in its default list. One of them, a lane's half gate on the inverted clock,
was drawn before the other units were gated, and survived there. The checker
pairs the registers' clock pins and cannot state a register on the falling edge,
so it gave no answer. The draws on the gated RTL as built do not draw it, and
the gate phase testbench, run in the simulator on a copy of the gated RTL with
that gate on the inverted clock, reported 1,814 wrong words.

Speed grade of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes three places of the RTL for the 140 MHz speed grade (the
plan, section Speed grade), each with the cycle behaviour at every port kept:
the output FIFO writes every merged word at its write pointer, ``credit_ok``
and ``empty`` are registered from the next credit count, the port register's
selection no longer passes through ``load_output``, and the input register's
fields load in every cycle. The model and the test cases are unchanged, and the
testbench passes every run at 7.1429 ns (15 of 15 items of ``bench``, 766 lines
and 280 branches covered).

The FIFO's write is safe only while a merged word never arrives with all 32
entries held, since the slot at the write pointer must be free.
``tb/cf_output_full_check.sv`` is bound into ``cf_output`` and asserts it over
the testbench's ``backpressure``, ``workload`` and ``config`` runs, and reports
the deepest fill of each (``make output-full``). The ``config`` run fills the
FIFO to 31 entries, the most that the 32 credits allow while the port register
holds a word, ``backpressure`` to 14 and ``workload`` to none, so the bars are 31,
12 and 0. ``make output-full-selftest`` runs the ``config`` test on a copy whose
credits start at 34, and the check fails there (1 of 5,120 merged words at a
full FIFO). A copy whose corner turn may start a pair with one credit left
passes all three runs, because no pair started with fewer than two credits, so
that case is not covered by any run.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - draw
     - RTL
     - overall
     - control
     - survivors
   * - default
     - base of release 1.3
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 19 and 29 proved as ``head_load`` and ``angle_bit5``, 96 argued
   * - default
     - changed RTL of release 1.3
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - the same three as on the base
   * - ``--seed 7``
     - base of release 1.3
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 0, 17, 93, 101 and 106, argued as in release 1.1; 7, argued below
   * - ``--seed 7``
     - changed RTL of release 1.3
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 0, 17, 93, 102 and 107, argued as in release 1.1; 7, argued below

Survivor 7 of the second draw holds the test enable of the FIFO's fourth block
gate at 1, so that gate clocks its eight entries in every cycle. Each such
cycle writes the merged word into the entry at the write pointer when the
pointer lies in that block, also without a merge. That entry is the free slot:
the FIFO holds at most 31 words, as ``make output-full`` shows on every run, so
the write pointer never reaches an unread word, and the word written is
overwritten before it is read. The mutant changes no output. It is argued, not
proved.

Own checks
----------

The four-state reset simulation, the scan shift simulation through every chain,
the equivalence check of the flow's netlist, the output FIFO check and the
compare of the routed pins with the committed pin list (``make pin-check``, which
failed on the layout of a trial that placed the pins afresh, with 165 of 222 pins
off the list, and whose self-test moves one pin by 5 um) are described in the
tool notes under ``tools/`` and run from the Makefile. The tools that run each step
are named only there.

APB transfers across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench ``cf_apb_reset_tb`` is written from the interface specification,
section APB transfers and resets. It keeps the streams idle, holds one reset at
a time low for its minimum length of 8 pclk cycles, and starts single transfers
with their setup phase in a chosen pclk cycle. Every write is read back over APB,
and ``apb_pready`` must be known, and low whenever the APB side must see a
reset. ``make apb-reset`` runs it in the simulator on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - transfers and expected answer
   * - setup phase in the reset or just after it
     - a read of ``THRESH2`` and a write of ``THRESH1`` set up in each pclk
       cycle from the fifth after the pin falls to the eighth after it rises
       (``presetn``), and from the seventh after the fall to the tenth after the
       rise (``rst_n``). No ``apb_pslverr``, the read returns the register (its
       reset value after ``presetn``, the programmed one after ``rst_n``) and the
       write reads back. Reads that the reset hid end together in the second
       cycle after the APB side leaves reset, later reads one cycle after their
       setup phase. That cycle must lie inside the sweep and within 6 pclk
       cycles of the pin rise (7 for ``rst_n``, from 4 clk plus 4 pclk).
   * - open when the pin falls
     - a ``THRESH1`` write with the pin falling in its setup phase or its first
       access cycle, for each reset. ``apb_pslverr`` = 1 in the same cycle as
       the hidden reads, and ``THRESH1`` reads its reset value after
       ``presetn`` and its old value after ``rst_n``.
   * - abandoned, both resets, ``COEF_WRITE``
     - a write whose ``apb_psel`` drops during ``presetn``, then a write set up
       in the reset, which is served. A read set up during ``rst_n`` that still
       waits when ``presetn`` falls, served after both. A ``COEF_WRITE`` set up
       during ``presetn`` ends with ``apb_pslverr``, one after ``IDLE`` does not.

On the RTL of all three revisions the bench passes 263 checks in 55 trials in
under a second. The APB side left reset in the fifth pclk cycle after the pin
rose for ``presetn`` and in the third for ``rst_n``, and an interrupted write
ended one cycle later. ``make apb-reset-selftest`` runs the bench on a copy of
the APB block whose ``interrupted`` flag is also set by a transfer that opens
during a reset, and passes only if the bench reports its own failure. It
reports 39 of 290 checks failed, the first at the read set up 3 cycles before
the ``presetn`` pin rises. Two more changes made by hand also fail the bench: the
flag never set (12 checks) and the flag kept when ``apb_psel`` drops in the
reset (2 checks, the abandoned write). A copy without the reset mask on
``apb_pready`` passes, because it differs at the port only in the first cycle of
a reset, whose place the specification leaves open. Both targets run in CI and
among the base's own scripts.

Shift entered with data in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench ``cf_scan_reentry_tb`` is written from the interface
specification, section Scan. After both resets it loads all 512 coefficient
rows, the thresholds and ``CTRL.ENABLE`` = 1, and sends one segment with
``iq_valid`` high in every cycle. A chosen number of clk cycles after the last
beat it stops both clocks low, raises ``scan_en`` and shifts 200 cycles at
25 MHz on both clocks with every input random. It then lowers ``scan_en``,
restarts the clocks at their rated periods and holds both resets low for
160 ns, 100 ns later. After the resets it checks ``CTRL`` and ``COUNT``, loads
the table and settings again, sends a second segment and compares all 512 words
with the model's. The inputs stay random from the shift to the end of the
resets. ``make scan-reentry`` runs seven entries, at 0, 14, 24, 40, 250, 470 and
500 cycles, which find a lane's sample buffer, a coefficient copy's row
sequencer or the estimator's odd pixel busy. A fired assertion of the design
fails the run through the simulator's exit status.

The design's assertions hold only for states reached from a reset, and every
clock gate is open in shift, so each unit keeps a flag in simulation that
``scan_en`` sets and the unit's own reset clears, and the assertions rest while
it is set. Without that flag every one of the seven entries failed, on the RTL
of all three revisions, on ``buffer_overflow`` or ``samples_held`` of a lane,
``no_restart`` of a coefficient copy or ``odd_held`` of the estimator, in shift
and again between shift and the resets. With it all seven pass on all three
revisions, and the second segment matched the model in every run. The target
runs in CI and among the own scripts of each revision.

Engineering-change revision
---------------------------

The revision ``balcarce_cf_eco`` is verified on the copy that ``make
eco-src`` builds in ``build/eco/src/``, with the testbench and model changes
of ``eco/bench.patch`` and ``eco/model.patch``. The copy's testbench adds
``CTRL.VEL_ROUND`` to its register model and scoreboard. Its scoreboard
rounds by adding half a bin to the angle modulo a turn, which is a different
form from the RTL's increment by ``theta[11]``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - change in the engineering-change revision
   * - ``config``
     - expects CTRL[16] to read back 1 after a write of 1, and rounded bins in
       the segment sent after it
   * - ``handshake_reset``
     - the settings writes that a reset cuts carry a random ``VEL_ROUND``
   * - other base runs
     - random settings draw ``VEL_ROUND`` as well
   * - ``vel_round``
     - the half-bin segment against the model's words under both rules,
       ``VEL_ROUND`` cleared and set four times while segments stream back to
       back (the first and last two pixels of each segment lie in the upper
       half of a bin), the bit set across ``rst_n`` alone and across
       ``presetn`` alone in mid-traffic, and an access in the first cycle
       after each reset

The half-bin segment (``tests/cases/vel_round/``) holds, for each of the 16
half-bin edges and for plus and minus pi and zero, tones that give the
nearest vectoring angle on each side, at three amplitudes, and then tones
swept across the same places. The vectoring gives 512 different angles and
none lies on a half-bin edge, so the tie is tested in the model tests only
(``velocity_bin`` over all 65,536 angles).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check on the changed RTL
     - result
     - base revision
   * - testbench runs
     - 12 of 12 pass
     - 11 of 11
   * - lines
     - 100% (756 of 756)
     - 100% (742)
   * - branches
     - 100% (302 of 302)
     - 100% (300)
   * - mutants, overall draw
     - 28 of 30 (93%), run r06
     - 27 of 30, run r05
   * - mutants, control draw
     - 20 of 20 (100%)
     - 20 of 20
   * - model tests of the copy
     - 45 pass
     - 34 pass

The draw is the base revision's, but in run r06 the sign-off command set two of
its mutants aside by its own rule (19, the base's ``load_head`` survivor, and
32, each of which changes only a RAM's idle pins, unused reads or order of
words, or scan mode) and drew two others in their place, which were caught. An
earlier run of the same draw on the changed RTL (``make eco-bench``) kept them
and caught 27 of 30, with the base's three survivors. None of the 50 mutants lies
on the new logic. The two survivors of r06 are the base's. The angle survivor is
now at ``cf_estimator`` line 406. Its label quotes the first four terms of
the sum, but the net that the mutated netlist changes is the partial sum up
to ``angle_term[5]``. Every angle whose partial sum has bit 5 set lies at
least 51 units above a bin edge and at least 131 units above a half-bin edge,
so subtracting 32 changes neither rule's bin, and the half-bin segment cannot
catch it. The ``vel_round`` run passes with this mutant on. Bit 5 of the
four-term partial sum, stuck at 0, would move the angles 5 units above the
edges 0x1800, 0x5800, 0x9800 and 0xD800 below them. That mutant is not in the
draw, and a hand-made copy of it fails the ``vel_round`` run with 153
errors.

Because the draw misses the new logic, sixteen mutants of the new lines were
made by hand and run with the simulator against the copy's runs. Twelve fail
the ``vel_round`` run. The other four change reset values that are
overwritten before any pixel uses them: ``payload_vel_round`` (reloaded by
the refresh), ``staged_vel_round`` (the refresh lands before ``iq_ready``
rises), the active ``vel_round`` (loaded at the first pair read) and
``bin_vel_round`` (``theta`` resets to 0).

The ``--seed 7`` draw on the changed RTL caught 25 of 30 overall, below the bar,
and 16 of 20 in control, with survivors only in logic that the change does not
touch. With the tests added for the base (Second draw) it catches 27 of 30 and
16 of 20, and its seven survivors are those of the base draw. The default draw
on the changed RTL, run again with the same testbench, catches 27 of 30 and 20
of 20 and keeps the base's three survivors, as the earlier ``make eco-bench``
run did.

The change's edit generator (``scripts/eco_edits.py``) lets a base net stand
for a signal of the changed netlist only when an SMT solver proves the two
cones equal over the same registers, ports and macro pins. Random patterns only
propose candidates, because registers take random values there and a strobe
that decodes one held address agrees on every pattern with the strobe of
another. ``make eco-edits-selftest`` offers such a pair, the decodes of 0x0004
and 0x0008 from sixteen address registers, which agree on all 4,096 patterns
and read the same registers. The generator must refuse the second and prove the
first built of other gates. With agreement on the patterns as the rule, the
self-test fails. On the base of release 1.3 the generator proves 464
substitutes and refuses 16 candidates, among them the write enable of another
register that had stood for the ``CTRL`` write enable, so that ``CTRL.VEL_ROUND``
could not be set.

On the changed layout (run r17) the sign-off command's gate-level simulation
passes all twelve runs on the synthesized and the final netlist from three
random starts and from all ones (24 of 24), its ``equiv`` and ``rtl`` checks
pass, and so do the project's own checks: the four-state reset simulation and
the shift re-entry bench of the changed RTL, the scan shift through all 16
chains (12,003 flops, 9 more than the base) and the equivalence check of the
changed layout's netlist against the changed RTL (``make eco-checks``).

Metal-only revision
-------------------

The revision ``balcarce_cf_metal`` is verified on the copy that ``make
metal-src`` builds in ``build/metal/src/``, with the testbench and model changes
of ``metal/bench.patch`` and ``metal/model.patch``. The copy's writer model
stops ``DROPPED`` at 0xFFFF. Its register model expects ``SIDEBAND_ERROR`` to
end set after a write of 1 while ``DROPPED`` is 0xFFFF and after an APB reset
alone at that count. After a core reset alone it expects the bit set when the
count had been 0xFFFF for more than 100 cycles, and otherwise does not judge the
bit, as in the base.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - change in the metal-only revision
   * - ``config`` and every base run
     - ``ID`` is expected with version 0x02 (0x4346_0204 with four lanes)
   * - ``dropped_hold``
     - start beats back to back, each of which drops the segment that the one
       before it opened, so one segment is dropped per cycle. The stream stops
       at the 16 counts one bit short of 0xFFFF (0x7FFF to 0xFFFE), and at each
       a write of 1 must clear the flag. Four more start beats back to back
       bring ``DROPPED`` to 0xFFFF and drop three more segments, the first in
       the counter's first cycle at 0xFFFF. A write of 1 while full is followed
       at once by a read of ``STATUS``, before a cleared bit could be set
       again. Then ``presetn`` alone (``COUNT`` reads 0xFFFF_0000 and the bit
       is set, and a write of 1 leaves it set), and ``rst_n`` alone (``COUNT``
       reads 0, the bit stays set until a write of 1, and counting starts again
       from 0).

Start beats are the cheapest drops that the input stage allows, since every
other drop needs a segment to be opened first. The run needs 65,539 of them
and lasts 66,514 ``clk`` cycles (520 us). In Verilator on the RTL it took
0.86 s alone and 1.38 s beside two other runs, and most of that is the
testbench, which opens a scoreboard segment for every start beat. All twelve
runs took 5.1 s together in ``make metal-bench``, so the design file's bench
time stays at 40 s. In the sign-off command's gate-level simulation of run r11 the
run took 3.5 to 11.5 s of wall time on the synthesized and the final netlist of
about 143,000 cells, from each of the four starts, beside the other runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check on the changed RTL (``make metal-bench``)
     - result
     - base revision
   * - testbench runs
     - 12 of 12 pass
     - 11 of 11
   * - lines
     - 100% (742 of 742)
     - 100% (742)
   * - branches
     - 100% (300 of 300)
     - 100% (300)
   * - mutants, overall draw
     - 27 of 30 (90%)
     - 27 of 30
   * - mutants, control draw
     - 20 of 20 (100%)
     - 20 of 20
   * - model tests of the copy
     - 41 pass
     - 34 pass

The changed lines add no line or branch to the count. The draw is the base's
and none of its mutants lies on the changed lines, so the three survivors are
the base's (``cf_lane`` lines 59 and 126, ``cf_estimator`` line 401). Thirteen
mutants of the changed lines were therefore made by hand and run with the
simulator against the copy's ``dropped_hold`` run, and every one fails it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - mutant
     - first failure in ``dropped_hold``
   * - hold removed (the base counter)
     - ``COUNT`` after the drops past 0xFFFF
   * - hold at 0xFFFE
     - ``COUNT`` after the drop that should reach 0xFFFF
   * - hold at 0x7FFF, the compare inverted, or ``&&`` as ``||``
     - ``COUNT`` at the stop 0xBFFF or 0x7FFF
   * - ``dropped_full`` left out of the set term, or taken from ``ACCEPTED``
     - a write of 1 while full clears the bit
   * - ``dropped_full`` stuck at 1
     - the write of 1 at 0x7FFF does not clear the bit
   * - ``dropped_full`` without bit 16, 23 or 31 of the copy
     - the write of 1 at 0xFFFE, 0xFF7F or 0x7FFF does not clear the bit
   * - the clear ahead of the set
     - the read right after a write of 1 while full returns 0
   * - version 0x01
     - ``ID`` in ``bring_up``

``ACCEPTED`` still wraps, which is base logic and not simulated, because it
takes 65,536 complete segments. The model tests cover ``ACCEPTED`` counting
while ``DROPPED`` holds. On the changed layout (run r11) the sign-off command's gate-level simulation
passes all twelve runs on the synthesized and the final netlist from three
random starts and from all ones (24 of 24 items, 96 runs), its ``equiv`` and
``rtl`` checks pass, and so do the project's own checks: the four-state reset
simulation of the changed RTL, the scan shift through all 16 chains (11,980
flops) and the equivalence check of the changed layout's netlist against the changed
RTL (``make metal-checks``).
