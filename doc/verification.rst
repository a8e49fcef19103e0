Verification of rxeq_top
========================

``rxeq_top`` is verified at its ports against the specification and the
interface note. The bit-exact reference model (``model/rxeq_model.py``)
writes the expected outputs of six cases, and the top-level testbench
replays them and adds its own checks of configuration, resets and
adaptation. Sign-off runs that bench on the RTL and on the netlists, and
measures its coverage and the mutants that it catches. A few project checks
cover what the bench cannot see: unknown values after reset, register
stages on the synthesized top, the scan chains of both levels, and three
formal proofs.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Tool
     - In CI
   * - Testbench, twelve runs on the RTL
     - ``signoff run ... --only bench`` (also ``make bench``)
     - Verilator
     - yes, by sign-off
   * - Line and branch coverage, mutants
     - ``signoff run ... --only coverage,mutants``
     - sign-off
     - yes
   * - Testbench on the synthesized and final netlists
     - ``make signoff`` (gatesim)
     - sign-off
     - no
   * - Four-state run after reset
     - ``make xcheck``
     - Icarus
     - yes
   * - Four-state run on the netlists of both levels
     - ``make xcheck-netlist``
     - Yosys, Icarus
     - no
   * - Register stages into every tile
     - ``make check-stages``
     - Yosys, Python
     - yes, after top synthesis
   * - Handshake and mutant proofs
     - ``make formal``
     - SymbiYosys, Yices
     - no
   * - Scan flush of both levels
     - ``make scan-tile``, ``make scan-top-placed``, ``make scan-top``
     - Yosys, Verilator
     - no
   * - Flat timing of the top with all twelve tiles: setup, hold and every pin's slew limit
     - ``make flat-timing``; its slew verdict failed on top-r17's final netlists (20 pins over 320 ps at SS)
     - OpenSTA
     - no
   * - Clock buffers without a sink
     - every tree and final stage; ``make check-clock-sinks`` plants one
     - OpenROAD
     - yes, the planted case
   * - Clock arrival report with an empty group
     - every report of ``flow/top/clock_arrivals.tcl``; ``make check-clock-arrivals`` plants one
     - OpenROAD
     - yes, the planted case
   * - Trunk nets without the rule ``clk_trunk``
     - global route, detailed route, ECO and final stages of the top; ``make check-trunk-rule`` plants one
     - OpenROAD
     - no, it needs the tree
   * - Router markers left after a route
     - ECO rounds of the top, on their own and their input's report; ``make check-route-markers`` plants them
     - OpenROAD (Tcl)
     - yes, the planted cases
   * - Clock network's share of power
     - ``make clock-power`` on each level's sign-off output
     - OpenROAD (Python)
     - no
   * - Reference model checks
     - ``make model-check``
     - Python
     - no

``make test`` runs ``signoff run signoff/rxeq_top.toml --only
lock,design,bench,coverage,mutants``, the four-state run and the
register-stage proof beside the flow's own CI targets. ``make signoff``
runs the whole sign-off of each level, and the scan flush and the flat
timing on the final netlists.

Testbench
---------

The top-level testbench (``tb/rxeq_tb.sv`` with ``tb/rxeq_tb_tests.svh``)
drives ``rxeq_top`` at its ports and judges only what the ports show. It is
written from the interface note and the arithmetic of the specification,
never from the RTL. Expected decisions come from three sources: the
reference model's vectors in ``tests/cases`` for the bit-exact runs, a small
decision reference inside the bench for a frozen equalizer, and rules of the
interface that the bench applies itself (register map, packet format,
meeting and reset rules).

The bench runs under Verilator (``--binary --timing``). ``make bench``
builds it into ``build/bench`` and runs all twelve runs, and
``make bench-<run>`` runs one. The kit clock gate is replaced by the
behavioural model ``tb/cells/icg_model.v`` for these targets only. The
sign-off tool brings its own cell models. The scan flush and the
four-state run on the netlists also read a generated file
(``build/cells/icg_sizes.v``, written by ``scripts/project.mk``) that
gives every other ICG size and flavor the same model, since the top's
planned tree uses ``ICGx2`` to ``ICGx5``; without it the top's scan flush
stopped in Verilator on ``ICGx2_ASAP7_75t_L`` (top-r17 at commit fdfc635).

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

All times are exact to the picosecond, so a run is repeatable and the
access cycle of every register write can be computed.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - ``clk`` rising edge n
     - n x P, with P from ``+period_ns`` (1,111 ps)
   * - ``clk`` falling edge
     - n x P + 555 ps
   * - ``cfg_clk`` rising edge m
     - m x 2,500 + 600 ps
   * - ADC line n and its ``rst_n`` driven
     - n x P + 200 ps
   * - Outputs of cycle n sampled
     - (n + 1) x P - 100 ps
   * - Configuration inputs driven
     - 300 ps after a ``cfg_clk`` edge
   * - Configuration outputs sampled
     - at the ``cfg_clk`` edge

``scan_en`` and ``scan_in`` are held at 0 in every run.

Bench structure
~~~~~~~~~~~~~~~

The packet driver keeps a queue of request words. A word once offered
stays offered until it is taken, and gaps can be put between words. The
response checker parses the response stream, pairs each response with the
oldest request that is outstanding, and compares check code, parity,
opcode, tag, address and status. It also checks that ``cfg_out_data`` and
``cfg_out_valid`` hold while ``cfg_out_ready`` is low. A response with no
request outstanding, or a request with no response, fails the run.

The expected outcome of a request is fixed when its last word is taken:

- a request taken while ``rst_n`` is low and before ``cfg_in_ready`` falls
  may only get status 3 (reset abort)
- a request outstanding when ``rst_n`` asserts may get its normal status or
  status 3, and a read answered OK must return the value from before the
  reset
- a request cut off by ``cfg_rst_n`` gets no response, and a write among
  them leaves its register at the old or the new value, which the next read
  settles
- a bad header gets status 1 with the opcode, tag and address bits of the
  refused word

The bench keeps a shadow of the seven static registers (``CONTROL`` to
``NCO_COARSE``), updated when a write is taken and reset when ``rst_n``
asserts. Reads of ``ID`` are compared with the identifier. Reads of
``STATUS`` and ``ERROR_POWER`` must equal the value of ``dec_valid`` or
``dec_err_power`` in a cycle between the access and the response. Every
read is also checked for zero-filled or sign-extended upper bits.

The decision reference covers a frozen or slowly adapting equalizer with the
canceller off. For lane j of output cycle c it takes aligned sample
s = 12 (c - 12) + j - offset, forms the FFE sum over samples s - 12 to s + 7
with the bench's copy of the coefficients, rounds and saturates as the
specification does, subtracts the DFE tap times the level of the decision
that the DUT made on the previous sample, and slices with the thresholds.
With the reset coefficients and ADC samples at the PAM4 levels -96, -32,
+32 and +96 (noise of at most 8 LSB), every decision must equal the code of
its level. This holds while the FFE and DFE adapt, since their drift is far
below the 24 LSB that remain to the thresholds.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Checks
   * - workload
     - ``+test=workload``
     - bit-exact ``workload`` case, throughput and latency figures
   * - saturation
     - ``+test=saturation``
     - bit-exact ``saturation`` case
   * - tone_below
     - ``+test=tone_below``
     - bit-exact ``tone_below`` case
   * - tone_above
     - ``+test=tone_above``
     - bit-exact ``tone_above`` case
   * - quiet
     - ``+test=quiet``
     - bit-exact ``quiet`` case
   * - limits
     - ``+test=limits``
     - bit-exact ``limits`` case
   * - resets
     - ``+test=resets +seed=1``
     - each reset alone and both, in traffic and from a random state
   * - reset_sweep
     - ``+test=reset_sweep +seed=2``
     - resets in each ``cfg_clk`` cycle of a write and of a read
   * - config
     - ``+test=config +seed=3``
     - register map, fields, bad requests, back-pressure, framing
   * - meetings
     - ``+test=meetings``
     - meeting rules, freeze, integrator saturation, NCO word
   * - nco_degenerate
     - ``+test=nco_degenerate +seed=4``
     - bounded weights with NCO words 0 and 0x800000
   * - tone
     - ``+test=tone``
     - error power and symbol errors with the canceller on a tone

Bit-exact cases
^^^^^^^^^^^^^^^

The six case runs replay ``NAME.in`` from time 0 and compare every line of
``NAME.out`` from the first line with ``rst_n`` high: ``dec_valid`` in every
cycle, ``dec_symbol`` and ``dec_err_power`` where the expected
``dec_valid`` is 1. ``cfg_rst_n`` is released after 8 ``cfg_clk`` cycles.
Each ``.cfg`` write is offered so that its header is taken at edge m and
its data word at edge m + 1, and the run fails if either is taken at
another edge or if the response is not OK. A read line carries the value
that the model holds in the access cycle of the read. Its header must be
taken at edge m, and the response must be OK and return exactly that value.
The saturation and quiet cases read both weights, and the two tone cases
also ``NCO_FREQ``, ``NCO_OFFSET`` and ``NOTCH_COEF``, in turn every 40
``cfg_clk`` cycles after the last write. A missing or empty case file, or
``.in`` and ``.out`` of different lengths, fails the run.

The workload run prints ``FIGURE symbols_per_cycle``, the decisions
delivered per cycle from the first valid cycle to the end of the case, and
``FIGURE workload_from_ns`` and ``FIGURE workload_to_ns``, the bounds of that
window for a power estimate. It then measures latency at the ports:

- ``rst_n`` for 16 cycles, then FFE, DFE, canceller and notch frozen and
  every coefficient written to its reset value
- at every rotator offset from 0 to 15, one sample of +96 in each ADC lane
  in turn, every other sample 0, 16 cycles apart
- exactly one decision of code 3 must follow, in lane (i + R) mod 12 with
  R the offset limited to 11, 12 cycles later when i + R is at most 11 and
  13 cycles otherwise, and every other decision must be code 2

``FIGURE latency_cycles`` is the largest latency measured.

Resets
^^^^^^

Each reset is applied at its minimum length (16 ``clk`` cycles for
``rst_n``, 8 ``cfg_clk`` cycles for ``cfg_rst_n``). Configuration traffic
runs in the background (writes of ``NCO_COARSE`` and the notch fields of
``STEP``, reads of any register and of unused addresses), and requests not
yet offered are withdrawn at the reset. A read is offered right after the
reset asserts, so that it is taken at the first edge at which
``cfg_in_ready`` is high again. After every reset the bench checks:

- the first word after the reset is taken at that edge and its request gets
  its normal answer (OK, or status 2 for an unused address), never status 3
- ``cfg_in_ready`` is low from the fourth ``cfg_clk`` edge after ``rst_n``
  asserts while ``rst_n`` is low
- ``cfg_in_ready`` and ``cfg_out_valid`` change only at ``cfg_clk`` edges
  while ``cfg_rst_n`` is high, are low 50 ps after ``cfg_rst_n`` asserts
  and stay low at every edge while it is low
- after ``cfg_rst_n``, ``cfg_in_ready`` is low at the first two edges after
  the release and high again within 20
- after ``rst_n``, ``dec_valid`` is low from the cycle after the assertion
  and rises in cycle r + 27, where r is the cycle in which ``rst_n`` rose
  (internal reset ends at edge r + 2, counter at 24 in cycle r + 26, east
  register one cycle later)
- after ``rst_n``, the static registers, ``WEIGHT_COS``, ``WEIGHT_SIN`` and
  ``ID`` read their reset values exactly, ``ERROR_POWER`` reads 0 when read
  within 250 cycles, the FFE and DFE taps read within 2 of their reset
  values, ``NCO_OFFSET`` within 64 and ``NOTCH_COEF`` within 128 of 0, and
  ``NCO_FREQ`` within 64 of ``NCO_COARSE``
- after ``cfg_rst_n`` alone, ``dec_valid`` stays high, the decision
  reference sees no error and every static register reads its old value,
  or for a write that was cut off its old or new value

The resets run does this for ``rst_n``, ``cfg_rst_n`` and both (``rst_n``
up to 3 ns after ``cfg_rst_n``), and then four times from a random state
(random ADC data, random values in every writable register, then the
reset). The decision reference runs on level data except while a random
state is in place.

The reset sweep offers a write or a read of ``NCO_COARSE`` so that its
header is taken at a chosen edge m, and asserts the reset at edge m + k
plus 600, 1,700 or 2,400 ps, for k from -1 to 9. This covers every
``cfg_clk`` cycle from the one before the header to the one after the
handshake has returned to idle. The 2,400 ps points put the assertion 100 ps
before an edge at which a header is offered with ``cfg_in_valid`` and
``cfg_in_ready`` high. Edge m is chosen in three phase ranges of the
``clk`` period. ``rst_n`` alone and ``cfg_rst_n`` alone are swept fully,
both together at one phase range and two shifts, 440 points in all. Each
point checks the response of the request under test, the value that the
first read after the reset returns, ``dec_valid`` and the items above.

Configuration
^^^^^^^^^^^^^

- every static register written with 0, all ones, 0x200, 0x1FF,
  0x80000000, 0x55555555, 0xAAAAAAAA and three random words, and read back
  masked or sign-extended
- every FFE tap and the DFE tap, frozen, written with the same words and a
  random value with the upper bits inverted, read back exactly
- weights written while the canceller is off read 0, and read the written
  value once it is on and frozen
- ``NCO_FREQ`` equal to ``NCO_COARSE`` under NCO override, and to
  ``NCO_COARSE`` plus ``NCO_OFFSET`` with the notch frozen
- writes to the six read-only registers and reads and writes of 16 unused
  addresses (including 0x800, 0x900, 0x906 and 0xDFF, which differ from used
  ones only in upper bits) answered with status 2, nothing changed
- nine bad headers (check code, parity, opcode 0 and 3, each reserved bit,
  all zeros, a response check code), each followed by a read that must be
  taken as a header
- 72 requests queued back to back, with response back-pressure (40% of
  cycles, spans up to 12 cycles), with request gaps, and with both
- a frozen equalizer with random coefficients (cursor 160 to 320, other
  taps -64 to 63, DFE tap -128 to 127), random thresholds and a random
  offset, on random ADC samples for 1,500 cycles, three times, against the
  decision reference
- the framing case: ``cfg_rst_n`` between a write header and its data word,
  then the stale data word (which must be refused as a bad header), then a
  read whose tag must match and which must return the old value, then all
  registers unchanged

Meetings and adaptation
^^^^^^^^^^^^^^^^^^^^^^^

With every ADC sample 0, the canceller off and the DFE frozen at 0, every
tile error is -32 (slice of 0 is code 2, level 32). Each FFE gradient is
then -12 in every cycle, so an FFE integrator grows by exactly
12 x 2^step per cycle whatever the coefficients are. The bench uses this to
predict reads to the cycle, from access cycles that it computes with the
interface rule. Requests for these checks are offered so that their last
word is taken at least 150 ps from any ``clk`` edge.

- override against adaptation: after an override of V in access cycle A, a
  read in access cycle B returns the top 10 bits of
  V x 1024 + (B - A - 1) x 1536 (step 7), which shows that the update of
  cycle A was lost and that the read returns the value before the update
  of its own cycle
- freeze in access cycle F holds the value V x 1024 + (F - A) x 1536, and an
  unfreeze resumes the ramp from the cycle after its access cycle
- a step change in access cycle S applies the new step from cycle S + 1
- override of a frozen group holds the written value for 200 cycles
- every FFE tap overridden to -512 with the ramp rising reads back
  ramp(-512) to the cycle, so no tap stays held at its lower limit
- integrator saturation: overrides to 511 and to 500 with the ramp rising
  read 511 later, and with a mid threshold of 1 (error +32, ramp falling)
  overrides to -512 and -500 read -512, with no wrap
- weight override while the canceller is off reads 0, with the canceller on
  and frozen reads the written value (2047, -2048), and disabling clears
  both weights
- weight override while the RLS adapts reads within 150 of the written
  value, the opposite sign of the value before
- NCO override gives ``NCO_FREQ`` equal to ``NCO_COARSE`` and holds
  ``NCO_OFFSET`` and ``NOTCH_COEF`` for 300 cycles

The nco_degenerate run uses level data with noise of up to 8 LSB, the
canceller on and the NCO overridden first to word 0 and then to 0x800000,
whose 12 phases are 0 and 180 degrees. Both weights are read 40 times over
about 5,000 cycles for each word and must stay within 256 (a replica of at
most 64 LSB), and the decision reference must see no error.

The tone run replays ``workload.in`` with its own configuration: the
canceller off, ``NCO_COARSE`` and the offset taken from ``workload.cfg``.
It averages ``dec_err_power`` over the 1,024 cycles before cycle 4,800,
enables the canceller there and averages again over the last 1,024 cycles.
The power must fall at least 10 times (10 dB). The decisions of the last
2,000 cycles are compared with ``workload.tx`` at the channel delay that
fits best, and at most 24 symbol errors (1e-3) are allowed.

Results
~~~~~~~

All twelve runs pass in ``make bench`` on commit 4cdc1af, one thread a run.
The physical flows of both levels were running on the same machine, so the
build took about 70 s with four jobs and the run times below are longer
than on an idle machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
     - Main figures
   * - workload
     - 0.61
     - 11,980 cycles compared, 12 symbols per cycle, latency 13 cycles
   * - saturation
     - 0.31
     - 5,980 cycles compared, 50 reads
   * - tone_below
     - 0.24
     - 5,980 cycles compared, 61 reads
   * - tone_above
     - 0.29
     - 5,980 cycles compared, 61 reads
   * - quiet
     - 0.22
     - 3,980 cycles compared, 39 reads
   * - limits
     - 0.14
     - 3,980 cycles compared
   * - resets
     - 0.45
     - 7 resets, 52,500 decisions against the reference
   * - reset_sweep
     - 4.09
     - 440 points, 549,780 decisions against the reference
   * - config
     - 1.06
     - 1,241 responses, 52,956 decisions against the reference
   * - meetings
     - 0.22
     - 189 checks, every ramp read exact
   * - nco_degenerate
     - 0.89
     - largest weight 3, 131,796 decisions against the reference
   * - tone
     - 0.69
     - 12.8 dB less error power, no symbol error

The worst latency of 13 cycles is seen in the lanes beyond the offset, at
every offset from 1. The tone run measures an error power of 984.9 with
the canceller off and 51.1 with it on, and no symbol error in the last
2,000 cycles. The reset sweep sees writes and reads that were outstanding
at ``rst_n`` answered both OK and with status 3 (31 and 11 writes, 34 and 8
reads), every request taken during the reset answered with status 3 (18
writes, 93 reads), and the six headers taken 100 ps after ``rst_n`` fell
all answered. When the random runs were written, each also passed with 31
other seeds. That was not repeated on 4cdc1af.

Before the configuration registers reset ``STEP`` to 0x4422, the resets,
reset_sweep and config runs failed on that read, and the four cases that
leave ``STEP`` at its reset value differed in ``dec_err_power`` by 1 or 2.

To see the bench fail on a bad input, we flipped one bit of line 1,500 of
a copy of ``saturation.out`` and pointed the run at the copy with
``+cases=``, on the build of 4cdc1af. It printed
``BENCH FAIL 1667.511 ns: cycle 1500: dec_symbol expected 333332 got 333333``
and ended with ``BENCH FAIL 1 failures``. With ``quiet.out`` removed from
the copy, the quiet run printed ``case quiet: missing ...`` and ended with
``BENCH FAIL 2 failures``. When the bench was written, two faults planted
in copies of the RTL were caught: the rotator treating offset 10 as 11
(latency pulses and the frozen random equalizer) and one wrong map entry
in the decision prefix of phase 9 (the frozen random equalizer).

Coverage and mutants
--------------------

Coverage and mutants run under sign-off, in CI and in ``make signoff``. We
ran the CI's function checks on commit 4cdc1af with four jobs and our own
output folder::

   signoff run signoff/rxeq_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/formal/function

It ended in ``SIGNOFF PARTIAL`` with all five checks passed, in 494 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - bench
     - all twelve runs pass, 16.3 s of RTL simulation in all
     - every run
   * - coverage, lines
     - 98.3% (709 of 721)
     - 90%
   * - coverage, branches
     - 96.8% (334 of 345)
     - 90%
   * - mutants, all modules
     - 30 of 30 caught, one more proved equivalent by the check
     - 26 of 30
   * - mutants, control logic
     - 20 of 20 caught
     - 14 of 20

The lines and branches not reached are the default arms of the packet
engine's state case and of the quarter-wave table, the saturation of the
notch coefficient and the limits of the notch offset, the lower-limit arm
of the 20-bit LMS saturation, and the 18-bit saturation in the RLS. The
mutant proved equivalent clears the triple arm of a radix-8 Booth row
(``rtl/rxeq_rls.v``, line 146) in one level of the RLS increment tree.

The first mutant check, with the twelve runs as first written and on a copy
of the RTL with the ``STEP`` reset already corrected, caught 28 of 30
mutants over all modules and 19 of 20 in control logic. Each survivor was
then caught by a changed case or shown by a proof to change no output.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Answer
   * - ``rxeq_rls.v``, ``odd ? entry[31:16] : entry[15:0]`` of phase 9, bit 2
       of ``entry`` stuck at 0
     - Where phase 9 is in an even quadrant and bit 2 of its sin\ :sup:`2`
       is set, the sin\ :sup:`2` sum loses 4. ``qss`` drops by one count
       only when the sum lies less than 4 above a multiple of 1024, which
       most NCO words meet in well under 1% of cycles. R11 then differs by
       one count for some tens of cycles, and the gain by one LSB at a few
       refreshes.
     - Caught by the saturation case. From cycle 3,002 its canceller runs
       on NCO word 0x64FE34, picked with the model for the cycles in which
       the bit decides ``qss``, and the clipped samples give error sums
       large enough for a one-LSB change of the gain to move the weights.
       Model check j keeps the case sensitive to this change.
   * - ``rxeq_gain.v``, ``scaled >= det`` of divider 2 (P01), bit 7 of
       ``scaled`` stuck at 0
     - The overflow flag is lost when det lies less than 128 below the
       scaled numerator. The division then starts from a remainder of at
       least det, so every quotient digit is 3 and bit 17 of the quotient
       saturates the result as the flag would.
     - No input can show it. Proof ``tests/formal/gain_overflow``.
   * - ``rxeq_notch.v``, enable of ``u_gate_n``, ``refresh_phase == 4'd3``
       stuck at 1
     - ``nre`` and ``nim`` load in every cycle. Their sources hold still
       from the phase of the load to the tick, so a load there gives the
       value already held, and the other loads are overwritten before the c
       products read ``nre`` and ``nim``.
     - No input can show it. Proof ``tests/formal/notch_gate``.

The gain, notch, RLS and LMS units were later restructured for timing. The
overflow flag is now set in phase 6 from the loaded remainder
(``remainder >= det``) and the notch gate opens on the phase-4 flag, so the
last two mutants are no longer drawn in that form. Both proofs follow the
current RTL, with the same mutations (bit 7 of the remainder as loaded
stuck at 0, the phase flag of the gate stuck at 1). A mutated copy of the
current ``rxeq_rls.v`` fails the saturation run at its weight read at
5,048 ns (0xFFFFFFFE instead of 0xFFFFFFFF) and on ``dec_err_power`` from
cycle 4,631.

The draw on the restructured RTL left two survivors, which now have their
own checks:

- the tile slicer of phase 8 saturating its FFE output at 503 instead of
  511 (``ffe_scaled > 14'sd511``, bit 3 of the constant inverted). The
  limits case adds 1,500 cycles with every FFE tap frozen at 511 and
  samples of 13 and 12 in a period of 20, so every tile's FFE output is
  505, and a ``LEVEL`` of 169 leaves an error of -2 that
  ``dec_err_power`` shows (48, or 60 with the mutant).
- an FFE integrator held at its lower limit whenever it does not step down
  (``down`` inverted in ``down && (upper == 8'h80)``, tap 1). The meetings
  run overrides every tap to -512 on the rising ramp and reads it back to
  the cycle, which the mutant returns as -512.

Both are caught in the run on 4cdc1af (``test=meetings`` catches the
second), and no mutant survives.

Formal proofs
-------------

Three SymbiYosys proofs sit in ``tests/formal``, one folder each. Every
proof has a ``prove`` task, which closes by k-induction on smtbmc with
Yices, and a ``cover`` task, which shows that the cases the proof is about
are reached. No sum in them is wider than 38 bits.

.. list-table::
   :header-rows: 1

   * - Proof
     - What it shows
     - Prove
     - Cover
   * - ``cfg_handshake``
     - the configuration handshake between ``cfg_clk`` and ``clk``, with
       both reset synchronizers, as listed in Configuration crossings,
       section Formal check
     - depth 64, 20 s
     - depth 120, 34 s
   * - ``gain_overflow``
     - the lost overflow flag of divider 2 in ``rxeq_gain`` changes no
       output
     - depth 8, 9 s
     - depth 80, 279 s
   * - ``notch_gate``
     - the ``nre`` and ``nim`` gate of ``rxeq_notch`` stuck open changes no
       output
     - depth 16, 5 s
     - depth 80, 3 s

``make formal`` runs all three proofs with
``tests/formal/run_proof.sh``. Each proof's tasks run in
``build/formal/NAME_prove`` and ``build/formal/NAME_cover``, two at a time
(``FORMAL_JOBS``), and each proof prints one line. A proof passes only when
sby exits with 0 and every task leaves a ``status`` file that reads PASS. A
missing proof file, an sby error, a failed or unreached property, a missing
status file and a run past ``FORMAL_SECONDS`` (1,200 s a proof) all fail
the target. The time-out signals the whole process group, so the solvers
stop with sby. On commit 4cdc1af, with the physical flows running on the
same machine::

   PASS formal cfg_handshake 34.9 s (prove PASS 20 s, cover PASS 34 s)
   PASS formal gain_overflow 280.1 s (prove PASS 9 s, cover PASS 279 s)
   PASS formal notch_gate 6.1 s (prove PASS 5 s, cover PASS 3 s)

The target took 5 min 23 s, nearly all of it the cover task of
``gain_overflow``. An earlier run of the same proofs took 4 min 42 s. The
target is not part of ``make test``.

To see the target fail, we gave it bad inputs outside the repository, with
``FORMAL_SOURCES`` pointing at copies in ``build/formal/bad/sources`` and
``FORMAL_DIR`` at ``build/formal/bad/out``:

- ``wrong_property``, a copy of ``notch_gate`` that asserts the two copies
  of ``nre`` and ``nim`` agree from phase 2 instead of phase 5. The prove
  task finds the counterexample at step 5 (``failed assertion ... at
  notch_gate_miter.v:103``).
- ``bad_script``, a copy of ``notch_gate`` whose script expects two
  mutation sites instead of one, as after an RTL edit. Yosys stops with
  ``selection contains 1 elements instead of the asserted 2``.
- ``missing_proof``, a name with no folder.
- ``gain_overflow`` with ``FORMAL_SECONDS=30``.
- ``notch_gate`` with an ``sby`` first on the path that exits with 0 and
  writes nothing.

Each printed its FAIL line and the target exited with an error:

::

   FAIL formal wrong_property 3.8 s (prove FAIL 2 s, cover PASS 3 s, sby exit 2, see .../wrong_property.log)
   FAIL formal bad_script 0.4 s (prove ERROR 0 s, cover ERROR 0 s, sby exit 16, see .../bad_script.log)
   FAIL formal missing_proof: no proof at build/formal/bad/sources/missing_proof/missing_proof.sby
   FAIL formal gain_overflow 30.1 s (timed out after 30 s, sby exit 124, see .../gain_overflow.log)
   FAIL formal notch_gate 0.0 s (prove no result, cover no result, sby exit 0, see .../notch_gate.log)

No solver process was left after the time-out.

Mutant proofs
~~~~~~~~~~~~~

Both mutant proofs are miters of the module beside a copy to which Yosys's
``mutate`` applies the mutation. The script finds the mutated cell by its
connections, not by line number, so an RTL edit that removes the
expression makes the script fail, and the proof must then follow the RTL or
go with its mutant. ``refresh_phase`` comes from ``rxeq_monitor`` as in the
top. ``rst_n`` and every other input are free, ``scan_en`` is low, and both
copies start from zeros, as in the sign-off check. The clock gates use
``tb/cells/icg_model.v`` under multiclock.

Two copies of the same multipliers and dividers are more than the solver
can relate in reasonable time, so the scripts reduce the miter first:

- registers of the mutant outside the fan-out of the mutation follow the
  same next-state functions as the original's from the same start, so they
  are merged, and the script checks that fan-out by selection
- in the notch, the c rows of the mutant read the original's ``nre`` and
  ``nim``. The rows depend on them only where a digit is selected, in
  phases 5 to 10, and the wrapper asserts that the two copies agree there,
  so the replacement changes nothing
- in the gain, helper assertions give the quotient digits after a lost
  flag: a remainder at least det and less than det + 128 x 4^k after k
  steps, and k digits of 3

Each cover task reaches a cycle in which the mutated state differs (the
flag at the tick, ``nre`` in phase 2), which shows that the mutation is in
place. As a check of the miters, bit 22 of the remainder stuck at 1, which
does change P01, fails the gain miter on its outputs at step 63 with the
helper assertions removed, and the notch gate stuck shut fails the notch
miter at step 9.

Four-state run
--------------

Verilator has two states, so ``make xcheck`` simulates ``rxeq_top`` once
more in Icarus (``tb/xcheck_tb.v``), where an unreset register stays X.
Both resets are released after 20 ``clk`` cycles. The run then checks:

- ``dec_valid``, ``cfg_in_ready`` and ``cfg_out_valid`` are known 40
  cycles after the reset, and ``dec_valid`` is high
- after writes of ``CONTROL``, ``THRESHOLD_LOW`` and one FFE tap, and a
  16-cycle ``rst_n`` alone, the three outputs are known again
- every static register and ``ID`` read their reset values exactly, and
  all 20 FFE taps, the DFE tap, both weights, ``NCO_FREQ``,
  ``NCO_OFFSET``, ``NOTCH_COEF``, ``ERROR_POWER`` and ``STATUS`` read a
  known value (the integrators adapt from the end of the reset)
- the three outputs stay known for 20 more cycles

It prints ``XCHECK PASS`` or ``XCHECK FAIL`` with the cause, and has a
watchdog of 20 us. On commit 70cc710 it passed in 2.4 s. On a copy of the
RTL whose ``nco_offset`` had no reset it failed 25 reads (0x144 and
everything that the offset reaches). It covers only the reset sequence
above, not the bench's traffic.

``make xcheck-netlist`` runs the same bench on the top's final netlist with
the routed tile's netlist inside, on cell models that Yosys writes from the
kit's Liberty, and is part of ``make signoff``. It passed on the placed
top-r14 with the routed tile-r22 and failed on a copy with ``dec_valid``
cut from its driver, and passed on the final netlist of top-r15
(runs/xcheck-netlist.txt).

Clock buffers without a sink
----------------------------

Every stage that builds or finishes a clock tree (the tree and its repair
at the top, the tree of the tile, and the final stage of both levels)
stops when a buffer or inverter on a clock net drives no pin and no port
(``scripts/clock_sinks.tcl``). The tree builder's dummy loads in the tile
(13 inverters named ``clkload*``, output left open) are loads by design
and are counted apart. ``make check-clock-sinks`` plants a sinkless
``BUFx4`` on the tile's ``clk`` net and fails unless the check refuses it,
and it runs in CI. The check found ``clkbuf_leaf_28_clk_regs`` on the final
database of top-r15, and a copy of the check that listed nothing made the
self-test fail.

Clock arrivals and the trunk rule
---------------------------------

``flow/top/clock_arrivals.tcl`` stops when a group (the tiles' pins, the
spine's registers, the ADC or the decision registers) has no pin with an
arrival, where it printed a row of zeros up to release 1.0.
``make check-clock-arrivals`` takes the tiles' ``clk`` pins off the placed
top and fails unless the report stops, and it runs in CI.

The stages from the global route to the final database stop when a net of
the ``clk`` trunk has lost the rule ``clk_trunk``
(``flow/top/trunk_rule.tcl``). ``make check-trunk-rule`` takes the rule off
one trunk net of the tree database and fails unless the check refuses it.
On top-c1's tree it passed the intact database and refused
``clk_port_2_out`` once its rule was gone.

Router markers
--------------

The detailed router ends without an error where it leaves markers, and up
to commit edd8787 no stage read them: an ECO round of top-c1 wrote its
database with 1,379 markers (runs/top-c1.rst, First ECO round). Each ECO
round now reads its input's marker report and its own
(``flow/top/route_markers.tcl``) and stops unless both are empty; a
missing report or a line that is neither a marker, its sources nor its box
stops it too. ``make check-route-markers`` plants a report with one
marker, one with an unread line and a missing one, and fails unless each
stops the check; it passed in CI's dry run at commit f87171b and refused
all three. On that round's report the check stops with 1,379 markers, and
on top-c1's detailed route it passes. The detailed-route stage itself
does not read its report; the first ECO round does.

Register stages
---------------

``make check-stages`` runs ``scripts/check_stages.py`` on the synthesized
top (``build/top/1_synth.v``) with the tile read from its RTL as a black
box. It traces every bit of every tile input back through repeaters to its
launching flop and counts register stages:

- every broadcast bit (FFE coefficients, DFE tap, level, thresholds and
  both weights) comes from one flop shared by all twelve tiles
- every bit of ``nco_phase``, ``res_own`` and ``res_prev`` comes from a flop
  with no logic on the spine
- each window sample comes from one flop, 2 plus its age stages from
  ``adc_sample``, the same in every tile
- the decision and error loops have the stages of the pipeline table:
  2 from ``cand_symbol`` to ``res_own`` and ``res_prev`` (3 for
  ``res_prev`` of phase 0), 3 from ``err_value`` to the coefficients and
  DFE tap, 5 from ``err_cos`` and ``err_sin`` to the weights

In CI it runs after the top's synthesis (``ci-stages``). We ran the script
on the synthesized top of the RTL of 4cdc1af in 16 s, and all 19 lines
passed, ending in ``PASS every tile sees the same number of register
stages``. In ``make signoff``, sign-off plants ``tests/faults/stage_skew.py``
in a copy of the project. It moves one window bit of ``u_tile_3`` to a
sample of another age, and the script must then fail with ``reaches tiles
from two flops``.

Scan flush
----------

``scripts/scan_flush.py`` traces every chain through a final netlist from
``scan_in`` to ``scan_out``, compares it with the stitching list, and then
shifts a pattern through all chains in Verilator with cell models that
Yosys writes from the kit's Liberty. A chain passes when the pattern
returns after exactly its number of flops, with the polarity that its
inverting scan outputs give.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Last result
   * - ``make scan-tile``
     - routed tile of tile-r20
     - pass, 2 chains (688 and 687 flops)
   * - ``make scan-top-placed``
     - placed top, written from ``build/top/7_place.odb``, with the routed
       tile of tile-r20 in all twelve instances
     - pass, 13 chains (12 on ``clk``, one of 124 flops on ``cfg_clk``)
   * - ``make scan-top``
     - routed top of top-r15, with the routed tile of tile-r22 in all twelve
       instances, chains entering the tiles first
     - pass, 13 chains (12 of 1,658 or 1,660 flops on ``clk``, one of 124
       on ``cfg_clk``)

These runs, and a moved SI pin that fails the tile, are recorded in the run
records Scan flush of the routed tile and Scan flush of the top. The flush
runs in ``make signoff``, not in CI. CI's floorplan and scan check holds
the placed databases to the chain structure instead.

Reference model
---------------

``make model-check`` runs the reference model's own checks: bounded RLS
gain and weights, the residual tone, the settled NCO word, integrator
limits, canceller convergence and stability, the committed vectors against
a fresh model run, resets from a random state, the packet format, the
register reset values, and whether the saturation case still shows the
phase-9 sin\ :sup:`2` bit. On commit 4cdc1af all 34 checks passed in 139 s.
The figures are in the run record Model checks. It is not run in CI.

What is not run in CI
---------------------

- ``make formal``, about 5 minutes
- ``make model-check``, about 1 to 2.5 minutes depending on the load, and
  the committed vectors are compared with the model only there
- gate-level simulation of the bench, which runs in ``make signoff``
- the scan flush of both levels and flat timing, in ``make signoff``
- ``make bench`` itself, whose runs CI makes through sign-off

What is not checked
-------------------

- The exact reset values of the FFE and DFE taps, ``NCO_OFFSET`` and
  ``NOTCH_COEF`` at the ports. They adapt from the first cycle after the
  reset, so the bench allows a small band. The bit-exact runs start from
  reset and depend on these values.
- The RLS gain, the snapshot of R and the NCO phase, which no port shows.
  The canceller is judged by the bit-exact cases with their weight reads,
  the bounded weights and the tone run.
- The lost update of a weight or of the DFE tap under an override. Only the
  FFE integrator is predicted to the cycle.
- Integrator saturation of the DFE tap and of the weights.
- The decision reference with the canceller on and a nonzero replica.
- Scan shift in the bench, since ``scan_en`` is held low. The scan flush
  covers shifting on the netlists, without delays.
- Unknown values in traffic. Verilator simulates two states, and the
  four-state run covers only the reset sequence.
- ``rst_n`` edges at the same instant as a ``clk`` edge are accepted in
  either cycle, since the order within one time step is the simulator's.

RTL freeze
----------

The RTL is frozen from commit ab3de99 on, at the end of the first full
pass: the tile signed off (tile-r21), and the top went through every stage
to GDS and a whole sign-off run (top-r11). None of that run's open items
lies in the RTL; each is in the flow, the floorplan or the constraints
(``signoff/pending``). ``rtl/FROZEN`` holds the SHA-1 of each of the 21 RTL
files, written by ``make rtl-freeze``, and ``make check-freeze``, part of
``make test``, fails when a file differs, is added or is missing. It was
seen to fail on a copy of ``rxeq_nco.v`` with one added line and on an extra
file. A later RTL change goes in with a new ``make rtl-freeze`` and a commit
that says why, and the bench, coverage, mutants and both sign-off runs
again.
