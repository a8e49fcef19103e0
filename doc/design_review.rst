Design review
=============

The table keeps the review findings of the plan. Each row gives the failing
case, its severity, the fix that the plan took and the test or run that
covers it, with the make target and the file or folder that holds its
result. No requirement was eased for any of them. Rows R1 to R9 are the
findings on the plan, and rows S1 to S5 are further failing cases of the
same kind in the configuration crossing, the notch, the integrators and the
RLS loop.

Most rows are covered by four kinds of run:

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Run
     - Target
     - Result
   * - Testbench runs (``tb/rxeq_tb_tests.svh``)
     - ``make bench-NAME``, or ``make bench`` for all twelve
     - ``build/bench/NAME.log``. The sign-off checks ``bench`` (RTL) and
       ``gatesim`` (synthesized and final netlists) run the same twelve
       runs, so the sign-off run of the release (runs/top-signoff.txt,
       record runs/top-r18.rst) holds them too.
   * - Reference model checks (``model/check_model.py``), a to j
     - ``make model-check``
     - ``build/model/checks.log``, figures in runs/model_checks.rst
   * - Handshake proof (``tests/formal/cfg_handshake``)
     - ``make formal``
     - ``build/formal/cfg_handshake_prove`` and ``_cover``, figures in
       Verification of rxeq_top, section Formal proofs
   * - Four-state run (``tb/xcheck_tb.v``)
     - ``make xcheck`` on the RTL, ``make xcheck-netlist`` on the final
       netlists
     - ``build/xcheck/xcheck.log``, runs/xcheck-netlist.txt

All twelve bench runs, model checks a to f, the handshake proof and the
four-state run on the RTL passed on commit fca929f.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 20 34 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result in
   * - R1
     - A clock-gated register gets no edge while its enable is low, so a
       synchronous reset never reaches it. Freeze bits and thresholds keep
       old values after ``rst_n``, or stay X from power-up, and an override
       of a frozen group is dropped by the same gate.
     - high
     - Every gate enable includes the synchronous reset of its domain, and an
       integrator's enable includes its override strobe.
     - Four-state run (``make xcheck``). It writes ``CONTROL`` with every
       freeze bit set, ``THRESHOLD_LOW`` and FFE tap 1, applies ``rst_n``
       alone for 16 cycles, and reads the seven static registers and ``ID``
       at their reset values, and all 20 FFE taps, the DFE tap, both
       weights, ``NCO_FREQ``, ``NCO_OFFSET``, ``NOTCH_COEF``,
       ``ERROR_POWER`` and ``STATUS`` as known values. With the reset of
       ``nco_offset`` taken out of a copy of the RTL, it failed 25 reads.

       Bench run ``resets`` (``make bench-resets``) writes random values to
       the static registers, one FFE tap, the DFE tap and both weights,
       applies ``rst_n`` alone, and reads every register at its reset value
       or within its band. Sign-off check ``gatesim`` starts the bench on
       the netlists from three random states and from all ones.

       Bench run ``meetings`` (``make bench-meetings``) overrides FFE tap 3
       to 300 while the FFE is frozen and reads 300 at once and again 200
       cycles later. Bench run ``config`` reads back every coefficient
       written while its group is frozen.

     - ``build/xcheck``, runs/xcheck-netlist.txt, ``build/bench``,
       runs/top-signoff.txt
   * - R2
     - ``cfg_rst_n`` between a write header and its data word. After release
       the data word is taken as a header and the stream stays one word out
       of step.
     - medium
     - Headers carry a check code and parity. A word that fails where a
       header is due is dropped with a bad-header response.
     - Bench run ``config`` (``make bench-config``). Its last step cuts a
       write of ``THRESHOLD_MID`` with ``cfg_rst_n`` after the header is
       taken and then offers the held data word alone. That word must get
       the bad-header status, the next read must return the old value with
       its own tag, and every static register and coefficient must read
       its value from before. The same run offers nine other bad headers,
       each followed by a read that must be taken as a header.

       Model check h (``make model-check``) accepts no header with a
       single-bit error.
     - ``build/bench/config.log``, runs/model_checks.rst,
       runs/top-signoff.txt
   * - R3
     - ``rst_n`` asserts mid-packet. The ``cfg_clk`` side learns of it late,
       takes more words, and the write is performed after the reset.
     - medium
     - ``cfg_in_ready`` falls while the synchronized ``clk`` reset state is
       set. A request pending at a ``clk`` reset, or taken while the state
       crossed, is answered with reset abort and never performed.
     - Bench run ``reset_sweep`` (``make bench-reset_sweep``). ``rst_n``
       alone asserts 600, 1,700 and 2,400 ps after each ``cfg_clk`` edge
       from the one before the header to the one after the handshake is
       idle again, for a write and for a read of ``NCO_COARSE``, at three
       phases of ``clk``. A request outstanding at the assertion may get
       OK or reset abort, one taken during the reset only reset abort, and
       the first read after the reset must be taken at the first edge with
       ``cfg_in_ready`` high and return the reset value. Every bench run
       fails if ``cfg_in_ready`` is still high four ``cfg_clk`` edges after
       ``rst_n`` asserts.

       Proof ``cfg_handshake`` (``make formal``) shows that a request
       present while ``rst_n`` is low is never performed after the reset.
     - ``build/bench/reset_sweep.log``, ``build/formal``,
       runs/top-signoff.txt
   * - R4
     - A read is acknowledged and ``rst_n`` then clears the acknowledge and
       the data. The ``cfg_clk`` side either answers OK with 0 or repeats the
       read after reset.
     - medium
     - The acknowledge and the reset state cross as one Gray-coded pair, and
       the read data register has no reset. The answer is OK with the true
       value or reset abort.
     - Bench run ``reset_sweep`` (``make bench-reset_sweep``) as in R3, for
       reads, with the header edge in three phase ranges of the ``clk``
       period. A read outstanding at ``rst_n`` and answered OK must return
       the value from before the reset. The run on fca929f saw 34 such
       reads answered OK and 8 with reset abort.

       Proof ``cfg_handshake`` (``make formal``) shows that the code changes
       one bit at a time along its sequence and that the engine sees an
       acknowledge only for a request that was performed.
     - ``build/bench/reset_sweep.log``, ``build/formal``,
       runs/top-signoff.txt
   * - R5
     - NCO word 0, or a word whose 12 phases take two opposite values. The
       correlation has rank one and its inverse grows until it overflows
       18 bits, in about 12,000 cycles.
     - medium
     - Diagonal load of 256 in the gain refresh, and saturating gain and
       weights. P is bounded by 2^16.
     - Model check a (``make model-check``) forces the NCO to 0 and to 2^23
       for 50,000 cycles, with and without a tone. P must stay within 2^16
       and the weights off their 18-bit limits.

       Bench run ``nco_degenerate`` (``make bench-nco_degenerate``)
       overrides the NCO of the RTL to 0 and then to 0x800000 with the
       canceller on, and reads both weights 40 times for each word. Every
       read must lie within 256.

       A gap remains, since the bench run holds each word for about 5,000
       cycles, less than the 12,000 that the overflow takes, and the gain
       cannot be read at the ports. On the RTL the bound is shown for the
       weights and for that time only.
     - runs/model_checks.rst, ``build/bench/nco_degenerate.log``,
       runs/top-signoff.txt
   * - R6
     - A 12-bit NCO steps 2.64 MHz, so a tone off the grid (98.88 MHz)
       leaves the weights rotating and the canceller removes only about
       5 dB.
     - high
     - 24-bit accumulator and frequency word (0.64 kHz step), phase sums at
       full width.
     - Model check b (``make model-check``) runs a 98.88 MHz tone with the
       coarse word 2 MHz below and requires the tone power within 1 MHz of
       the error to fall by 20 dB.

       Bench run ``tone`` (``make bench-tone``) replays the ``workload``
       case (the same tone and coarse word) on the RTL, enables the
       canceller after 40% of it, and requires ``dec_err_power`` to fall by
       10 dB and at most 24 symbol errors in the last 2,000 cycles. Bench
       run ``workload`` compares the whole case bit-exact with the model.

       A gap remains, since the bench measures the whole error power at
       the port, not the residual tone alone.
     - runs/model_checks.rst, ``build/bench/tone.log``,
       runs/top-signoff.txt
   * - R7
     - A notch on the error decimated by 16 sees only 0 to 28 MHz, so a
       433.92 MHz tone aliases and the NCO locks on the alias.
     - medium
     - The notch works on the error referred to the NCO and corrects only
       the remaining offset. The coarse word comes from configuration.
     - Model check c (``make model-check``) runs tones at 16, 241 and
       433.92 MHz with the coarse word 3 MHz below. The NCO word must
       settle within 64 words rms of the tone over the last 8,000 of
       20,000 cycles.

       Bench runs ``tone_below`` (241 MHz, coarse word 3 MHz above) and
       ``tone_above`` (433.92 MHz, coarse word 3 MHz below) compare the RTL
       bit-exact with the model, with reads of ``NCO_FREQ``,
       ``NCO_OFFSET`` and ``NOTCH_COEF`` (``make bench-tone_below``,
       ``make bench-tone_above``). The 16 MHz tone runs on the model only.
     - runs/model_checks.rst, ``build/bench``, runs/top-signoff.txt
   * - R8
     - With a rotator offset, late lanes and pre-cursor taps add two cycles,
       which passes 14 once the FFE is split.
     - medium
     - Latency restated as 13 worst case with a two-stage adder tree.
     - Bench run ``workload`` (``make bench-workload``). With the equalizer
       frozen at its reset coefficients, at every rotator offset from 0 to
       15 a pulse in each ADC lane in turn must give exactly one decision
       of code 3, in lane (i + R) mod 12, 12 cycles later or 13 beyond the
       offset. The run prints the worst as ``FIGURE latency_cycles`` (13).

       Model check f decides the ``quiet`` case at offset 5 with the same
       rule.
     - ``build/bench/workload.log``, runs/model_checks.rst,
       runs/top-signoff.txt
   * - R9
     - Port registers balanced to the tiles sit about 0.49 ns (SS) and
       0.34 ns (FF) after the ``clk`` pin, so an ADC launch at the pin is
       caught a cycle apart between corners.
     - high
     - The mean-arrival budgets stand, and the integration notes give the
       insertion delay to the port registers at SS and FF. The top keeps it
       short and equal at both ends.
     - Sign-off check ``clocks``, which holds the port registers near the
       mean ``clk`` arrival, in the sign-off run of the release
       (runs/top-signoff.txt). On release 1.1's run top-r18 every ``clk``
       port register lies within 13.1 ps of the mean (401.8 ps at SS,
       252.9 ps at FF), against a bar of 55.6 ps (31.7 ps in top-r16).

       The final stage of the top reports the mean arrival at the ADC and
       decision registers at SS and FF (``flow/top/clock_arrivals.tcl``),
       and ``make flat-timing``, part of ``make signoff``, reports it on the
       flat netlists. On top-r18 it reads 396.2 ps (SS) and 249.5 ps (FF)
       at the ADC registers and 392.7 ps and 246.9 ps at the decision
       registers.

       The integration notes give these figures of top-r18, written by
       ``make integration-figures`` (``flow/top/integration_figures.tcl``,
       one session a corner).
     - runs/top-signoff.txt, runs/top-r18.rst,
       ``build/top/reports/6_final_arrivals.txt``, runs/flat-timing.txt,
       runs/top-r09.rst
   * - S1
     - Only ``rst_n`` falls just before a ``cfg_clk`` edge while a header is
       offered. An asynchronous fall of ``cfg_in_ready`` can reach the
       engine and not the controller, so an accepted word is lost.
     - medium
     - ``cfg_in_ready`` is decoded from ``cfg_clk`` registers alone and
       gated by its own domain's ``cfg_rst_n``. A ``clk`` reset reaches it
       only through the synchronized reset state, on ``cfg_clk`` edges.
     - Bench run ``reset_sweep`` (``make bench-reset_sweep``). Its 2,400 ps
       points assert ``rst_n`` 100 ps before an edge at which a header is
       offered with ``cfg_in_valid`` and ``cfg_in_ready`` high, and every
       header taken there must be answered (8 offered, 6 taken and 6
       answered on fca929f). Every bench run fails if ``cfg_in_ready`` or
       ``cfg_out_valid`` changes between ``cfg_clk`` edges while
       ``cfg_rst_n`` is high.

       Sign-off check ``crossings`` in the sign-off run of the release
       (runs/top-signoff.txt) holds ``rst_n`` to the two flops of its
       synchronizer, as ``signoff/rxeq_top.toml`` lists it.
     - ``build/bench/reset_sweep.log``, runs/top-signoff.txt
   * - S2
     - A real second-order notch adapts 2 cos(theta), which has no sign, so
       a tone below the NCO pushes the NCO further away.
     - high
     - The notch predicts the decimated (X, Y) pair rotated by a signed
       coefficient, and the NCO offset integrates that coefficient.
     - Model check c (``make model-check``) runs a 241 MHz tone with the
       coarse word 1 MHz above and 1 MHz below, and both must settle within
       64 words rms. Model check f requires the NCO word of the
       ``tone_below`` case (coarse word above the tone) and of
       ``tone_above`` (coarse word below) to end within a quarter of its
       starting distance.

       Bench runs ``tone_below`` and ``tone_above``
       (``make bench-tone_below``, ``make bench-tone_above``) compare the
       RTL bit-exact with both cases, with reads of ``NCO_FREQ``,
       ``NCO_OFFSET`` and ``NOTCH_COEF``.
     - runs/model_checks.rst, ``build/bench``, runs/top-signoff.txt
   * - S3
     - ``cfg_rst_n`` alone clears the crossing's address and data while the
       ``clk`` side is sampling them, so a wrong value reaches a live
       register.
     - medium
     - Address, data and opcode registers have no reset and change only
       while the handshake is idle. The minimum ``cfg_rst_n`` length covers
       the drain of a cut-off request.
     - Bench run ``reset_sweep`` (``make bench-reset_sweep``) with
       ``cfg_rst_n`` alone at every point of R3, for a write and for a
       read. The next read must return the old or the new value of
       ``NCO_COARSE``, ``dec_valid`` must stay high and the decision
       reference must see no error.

       Proof ``cfg_handshake`` (``make formal``) shows that every access
       belongs to a raised request, happens once and uses the fields that
       the request was raised with, with both resets applied at their
       minimum lengths.

       Sign-off check ``crossings`` in the sign-off run of the release
       (runs/top-signoff.txt) holds the address, opcode and data registers
       to their qualified scheme. It checks structure only.
     - ``build/bench/reset_sweep.log``, ``build/formal``,
       runs/top-signoff.txt
   * - S4
     - A 20-bit adder that wraps meets "20-bit truncating integrator". A main
       tap above 1.996 wraps to -2.0 and the decisions fail.
     - medium
     - Every integrator saturates at its 20-bit limits. Truncation applies
       only to the bits dropped for the broadcast.
     - Model check d (``make model-check``) drives all 20 FFE integrators
       and the DFE integrator into each 20-bit limit and requires them to
       stay there with the broadcast at 511 or -512.

       Bench run ``meetings`` (``make bench-meetings``) lets FFE tap 3
       adapt from 500 into 511 and from -500 into -512 and reads it held
       there after 100 cycles, and every FFE tap must rise from -512 on the
       predicted ramp. The bit-exact ``limits`` case
       (``make bench-limits``) holds every FFE integrator at its upper
       limit.

       A gap remains, since saturation of the DFE tap is checked in the
       model only.
     - runs/model_checks.rst, ``build/bench``, runs/top-signoff.txt
   * - S5
     - Forgetting applied per symbol makes the correlation small and the
       loop gain 0.19 a cycle, above what the loop delay allows, so the
       weights oscillate.
     - high
     - Forgetting acts once per ``clk`` cycle with all 12 phases added in,
       for a gain of 1/64 a cycle. The loop delay is 16 cycles, which allows
       0.10, a margin of about 6. The model stays stable at 6 times the gain.
     - Model check e (``make model-check``) puts the NCO on a 98.88 MHz
       tone with the model's full 16-cycle loop. The rms weight error must
       stay under 5% after the first 500 cycles, and under 10% at 4 times
       the gain, and the loop must be stable at 6 times and oscillate at
       7 times.

       The RTL's canceller is compared bit-exact with the model in the
       ``workload``, ``saturation`` and ``quiet`` bench runs, and the last
       two read the weights. The margin itself is measured on the model
       only.
     - runs/model_checks.rst, ``build/bench``, runs/top-signoff.txt

Open points
-----------

- R5. On the RTL, each degenerate NCO word is held for about 5,000 cycles,
  less than the 12,000 that the overflow of the unloaded inverse takes.
- R6. The bench judges the canceller by the whole error power, not by the
  residual tone.
- S4. Saturation of the DFE tap is checked in the model only.
