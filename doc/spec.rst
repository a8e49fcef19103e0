Cotoneaster-RXEQ specification
==============================

Cotoneaster-RXEQ is the DSP of one receive port of a PAM4 camera-link
deserializer. It takes 12 signed 8-bit ADC samples per 900 MHz clock and
returns 12 PAM4 decisions per clock (10.8 GBaud, 21.6 Gb/s). Each symbol
passes a 20-tap feed-forward equalizer (FFE), a narrowband-interference
canceller and a speculative one-tap decision-feedback slicer. The kit is
ASAP7. Twelve identical hardened tiles (``rxeq_tile``), one per symbol
phase, sit in two rows of six on either side of a horizontal spine that
holds the top's own logic (``rxeq_top``).

What is seen at the ports and registers is given in ``doc/interface.rst``.
This note gives the arithmetic, the pipeline, the floorplan and the clocks.
The reference model (``model/rxeq_model.py``) follows it bit for bit and
cycle for cycle.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``rxeq_top``
   * - Tile level, 12 instances
     - ``rxeq_tile``
   * - Compute clock, 900 MHz (1.111 ns)
     - ``clk``
   * - Fabric clock, 400 MHz, asynchronous to ``clk``
     - ``cfg_clk``
   * - Modes
     - ``func``, and ``shift`` (both clocks at 100 MHz, ``scan_en`` high)
   * - Resets, active low
     - ``rst_n`` (``clk``), ``cfg_rst_n`` (``cfg_clk``)
   * - FFE taps per tile
     - ``TAPS``, default 20

``TAPS`` is a parameter of the tile with a default, and is never overridden
at an instance, since the tile is hardened once.

Conventions
-----------

All numbers are two's complement integers. ``x >>> k`` is an arithmetic
shift right, which is a floor division by 2^k. ``satN(x)`` clamps x to the
range of an N-bit signed number, -2^(N-1) to 2^(N-1) - 1. ``s(x)`` is +1
for x >= 0 and -1 otherwise. ``L(c)`` is the PAM4 level of code c: -3, -1,
+1, +3 for codes 0 to 3.

In the register-transfer rules below, ``X' = f`` means that register X holds
f, computed from the values of the current cycle, in the next cycle. Rules
without a stated reset value hold no reset (datapath pipelines).

Arithmetic
----------

Alignment and history
~~~~~~~~~~~~~~~~~~~~~

::

   adc1'  = adc_sample
   adc1p' = adc1
   h0'[j] = j >= R ? adc1[j - R] : adc1p[j - R + 12]     R = min(offset, 11)
   h1'    = h0
   h2'    = h1

The history ``H`` is the 36 samples h2[0..11], h1[0..11], h0[0..11], in
that order (H[0] = h2[0], H[35] = h0[11]). Tile p reads the window

::

   win_sample[k] = H[p + k + 12 - CURSOR]      k = 0 .. TAPS - 1

where CURSOR = TAPS - 4 for TAPS up to 16, and 12 above. Tap k = 0 is the
oldest sample. At ``TAPS`` = 20 the cursor tap is 12, which multiplies
h1[p], and taps 13 to 19 are the pre-cursor taps. The decision of phase p
is the decision on h1[p]. The windows of one cycle span H[0] to H[30].

Cos and sin table
~~~~~~~~~~~~~~~~~

The quarter-wave table holds 65 unsigned entries

::

   S[j] = floor(255 * sin(pi * j / 128) + 1/2)     j = 0 .. 64

For an 8-bit phase a, with quadrant q = a[7:6] and index j = a[5:0],
sin(a) is S[j], S[64 - j], -S[j] or -S[64 - j] for q = 0, 1, 2, 3, and
cos(a) = sin((a + 64) mod 256). Both are 9-bit signed values.

Tile datapath
~~~~~~~~~~~~~

Every tile input is captured by a register at the pin (stage 3). For phase
p, with the registered inputs win3, coef3, dfe3, lvl3, lo3, mid3, hi3,
nco3, wc3 and ws3:

::

   ffe6  = sum over k of win3[k] * coef3[k]                  3 cycles after stage 3
   rep6  = (cos(nco3) * wc3 + sin(nco3) * ws3 + 512) >>> 10  3 cycles after stage 3
   z7'   = sat10( sat10((ffe6 + 128) >>> 8) - rep6 )
   u8'[v]   = z7 - dfe3 * L(v)                               v = 0 .. 3
   cand8'[v] = slice(z7 - dfe3 * L(v))

``ffe6`` and ``rep6`` are exact. The tile may register partial sums and
products as it likes, provided both appear three cycles after the window
was captured. The FFE output is rounded half up and saturated to 10 bits.
The replica is then subtracted, with saturation to 10 bits again.

The slicer compares against the registered thresholds:

::

   slice(u) = 0 if u < lo3, else 1 if u < mid3, else 2 if u < hi3, else 3

``cand8[v]`` is the decision of this phase if the previous symbol had code
v. It leaves the tile on ``cand_symbol[2v+1:2v]``.

``u8`` and the cos and sin of ``nco3`` are delayed inside the tile until the
resolved decisions return, three cycles after ``cand8``:

::

   res11'  = (res_own, res_prev)
   u11     = u8 delayed by 3 cycles
   cs11    = (cos(nco3), sin(nco3)) delayed by 8 cycles
   e12'    = sat10( u11[res_prev11] - lvl3 * L(res_own11) )
   cs12'   = cs11
   ec13'   = (e12 * cos12) >>> 6
   es13'   = (e12 * sin12) >>> 6

e12 leaves on ``err_value[9:0]``, ec13 on ``err_cos[11:0]`` and es13 on
``err_sin[11:0]``. The tile's registered reset (``rst_n``, captured at the
pin) clears cand8, e12, ec13 and es13. It is the top's synchronized reset
registered once in the top and once at the pin, so these registers enter
and leave reset two cycles after the top's.

Decision resolution
~~~~~~~~~~~~~~~~~~~

The top captures all candidates at the spine centre (cand9) and resolves the
12 phases in one cycle:

::

   d[-1]   = dec10[11]
   d[p]    = cand9[p][ d[p-1] ]          p = 0 .. 11
   dec10'  = d[0 .. 11]                  reset 0
   dprev10' = dec10[11]                  reset 0

Phase p's candidates are a map from the previous code to this code. The
RTL composes the 12 maps by a parallel prefix and lets the carried code
select the result at the end, so the loop through ``dec10[11]`` is one
4:1 multiplexer.

Tile p receives ``res_own = dec10[p]`` and ``res_prev = dec10[p-1]``, or
``dprev10`` for p = 0. ``dec_symbol`` is dec10 registered once more at the
east end.

Error sums and the LMS gradient
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers the tile errors at the spine centre, and forms the
12-phase sums one cycle later:

::

   err13'[p]  = err_value of tile p
   errc14'[p] = err_cos of tile p,  errs14'[p] = err_sin of tile p
   g14'[k]    = sum over p of s(err13[p]) * s(hs11[p + k + 12 - CURSOR])
   gd14'      = sum over p of s(err13[p]) * t(pd13[p])
   esq14'     = sum over p of err13[p]^2
   gc15'      = sum over p of errc14[p],   gs15' = sum over p of errs14[p]

``hs11`` is the sign of each history sample 11 cycles before (``hs1' = H``
signs, ``hs2' = hs1`` and so on to ``hs11``), which is the window that
produced ``err13``. ``pd13`` is the previous decision of each phase three
cycles before (``pd11'[p] = dec10[p-1]``, or ``dprev10`` for p = 0, then
``pd12`` and ``pd13``). t(c) is +1 for codes 2 and 3 and -1 for 0 and 1.

Coefficient integrators
~~~~~~~~~~~~~~~~~~~~~~~

Each of the ``TAPS`` FFE taps and the DFE tap has a 20-bit integrator. The
tiles are sent its top 10 bits, a truncation:

::

   I[k]' = {data[9:0], 10'b0}                  on an override write
         = I[k]                                 while FFE freeze is set
         = sat20(I[k] - (g14[k] << mu_ffe))     otherwise
   Id'   = {data[9:0], 10'b0}                   on an override write
         = Id                                    while DFE freeze is set
         = sat20(Id + (gd14 << mu_dfe))          otherwise
   coef_ffe[k] = I[k][19:10],   slc_dfe = Id[19:10]

Reset: I[CURSOR] = 256 << 10 (a main tap of 1.0), all others 0. The
integrators saturate at their 20-bit limits. A coefficient therefore stays
at +1.996 or -2.0 instead of wrapping to the other sign.

Canceller (RLS)
~~~~~~~~~~~~~~~

The two canceller weights are 18-bit registers, and the tiles are sent their
top 12 bits. The correlation R of the regressor (cos, sin) and its inverse P
are 18-bit as well.

::

   ncoq'[p] = ncob[p]
   qcc' = (sum over p of cos(ncoq[p])^2) >>> 10
   qss' = (sum over p of sin(ncoq[p])^2) >>> 10
   qcs' = (sum over p of cos(ncoq[p]) * sin(ncoq[p])) >>> 10
   R00' = R00 - (R00 >>> 6) + qcc           reset 0 (likewise R11 with qss, R01 with qcs)

The sums take two cycles, so qcc follows ncob by two. In the RTL the first
cycle looks up the products and reduces each sum to a carry-save pair,
which takes the place of ``ncoq``, and the second adds the pair.

Forgetting (1 - 2^-6) therefore acts once per ``clk`` cycle, with the 12
phases of every cycle added in. In steady state R is about 64 times the
per-cycle sum, about 24,000 on the diagonal.

A counter of ``clk`` cycles, ``cnt``, 8 bits, runs from reset. A refresh
tick is each cycle with ``cnt[3:0]`` = 15. At each tick:

::

   Rsnap' = R
   P'     = f(Rsnap)   from the second tick after reset on; P is 0 until then

with a diagonal load of 256 and quotients truncated toward zero:

::

   a = Rsnap00 + 256,  d = Rsnap11 + 256,  b = Rsnap01
   det = a * d - b * b,  or 1 if that is not positive
   P00 = sat18( trunc(2^24 * d / det) )
   P11 = sat18( trunc(2^24 * a / det) )
   P01 = sat18( trunc(-2^24 * b / det) )

The gain unit thus has 16 cycles for each refresh. The diagonal load bounds
P at 2^16 even when R is zero or of rank one, which happens with no tone or
with an NCO word whose 12 phases take only two values.

The weights update every cycle:

::

   dwc (2 cycles after gc15) = (P00 * gc15 + P01 * gs15) >>> 12
   dws (2 cycles after gc15) = (P01 * gc15 + P11 * gs15) >>> 12
   wc' = 0                            while the canceller is disabled (and at reset)
       = {data[11:0], 6'b0}           on an override write
       = wc                           while canceller freeze is set
       = sat18(wc + dwc)              otherwise
   nbi_weight_cos = wc[17:6]          (ws likewise)

P and gc15 are taken from the same cycle. In steady state each cycle
corrects about 1/64 of the weight error. A change of wc first reaches wc
again 16 cycles later (wc3, rep4 to rep6, z7, u8 to u11, e12, ec13,
errc14, gc15, the two multiply stages). With that delay an integrating
loop is stable up to a gain of 2 sin(pi / 62) = 0.10, so the margin is
about 6 times. The model stays stable at 6 times the nominal gain and
oscillates at 7 times.

NCO
~~~

::

   freq'     = override ? coarse : (coarse + offset) mod 2^24      reset 0
   step'[p]  = (p * freq) mod 2^24       p = 1 .. 12               reset 0
   acc'      = (acc + step[12]) mod 2^24                           reset 0
   ncob'[p]  = ((acc + step[p]) mod 2^24) >> 16                    reset 0, step[0] = 0

``ncob[p]`` is sent to tile p as ``nco_phase``. One step of the 24-bit word
is 10.8 GHz / 2^24 = 0.64 kHz.

Notch
~~~~~

The notch sees the error referred to the NCO, (gc15, gs15), summed over 16
cycles, which is the decimation by 16 (56.25 MHz). Each decimated sample
also adds back the replica that the canceller took out of the error, as
the weights held in the tick cycle, scaled to the units of the 16-cycle sum
(a tone that the weight wc cancels gives X = 1.49 wc, taken as 1.5). The
pair is then the interferer itself referred to the NCO. With the tone near
the NCO it turns slowly, and its rotation per decimated sample gives the
signed offset between the tone and the NCO.

::

   X' = tick ? 0 : X + gc15          (Y with gs15)                    reset 0
   at a tick:  Xd' = X + gc15 + wc + (wc >>> 1),  Xp' = Xd            reset 0
               Yd' = Y + gs15 + ws + (ws >>> 1),  Yp' = Yd            reset 0

The weights must be added because a converged canceller leaves little of
the tone in the error. On the error alone the notch sees mostly noise near
lock, and the NCO wanders about 0.2 MHz rms around the tone.

The notch predicts each decimated sample from the one before, rotated by
the coefficient W (12 bits, 2^-12 rad per decimated sample, positive when
the tone is above the NCO). At each tick, from the values held in that
cycle:

::

   nre = Xd - Xp - ((W * Yp) >>> 12)
   nim = Yd - Yp + ((W * Xp) >>> 12)
   c   = nim * Xp - nre * Yp
   W'      = sat12(W - sign(c) * 2^mu_notch)          sign(0) = 0, reset 0
   offset' = sat24(offset + (W >>> kf))              reset 0

where mu_notch is the notch step and kf the notch gain shift of ``STEP``.
Both are 4 at reset, so W moves in steps of 2^kf and, below its upper
limit, W >>> kf drops no bits. A shift that drops bits biases the offset
downward. W and offset hold while notch freeze or NCO override is set.
The notch coefficient tracks the remaining rotation and the offset
integrates it, so the loop is second order and settles with the NCO on the
tone. The sign of W tells a tone above the NCO from one below, which a real
notch on the error alone could not.

``NCO_FREQ`` (coarse + offset) must lie within about 15 MHz of the tone.
The decimated stream cannot tell which 56.25 MHz zone the tone lies in, and
from near the zone's edge, 28 MHz from the tone, the loop's pull-in often
carries the NCO out of it. The offset is 0 after reset. The pull-in holds
for tones at least about 28 MHz from 0 and from 5400 MHz, and the NCO then
starts at least about 13 MHz from both. On the reference model, with the
bring-up of the integration notes and a tone as large as the PAM4 level,
all 2,800 runs from 14 and 15 MHz locked within 45,000 cycles of the
enable. From 20 MHz 1 of 1,400 mid-band runs locked only later, after the
NCO had stayed 3 to 4 MHz past the tone with about a fifth of the
decisions wrong, and from 28 MHz 39 runs of 100 did not lock
(runs/notch-pull-in.rst, Distance and clearance).

Near either end the tone's image at the negative frequency lies in the
same zone, and an NCO that starts near the end sees the two about equally.
The notch then settles between them, at the end, where the NCO's sine and
cosine stand in a fixed ratio at every lane. There c takes the sign of W
and W returns to zero. An ``NCO_FREQ`` within a few MHz of 0 or 5400 MHz
can therefore go there and hold the notch. With the tone 28 MHz from the
end, 6 of 200 runs from 2 MHz did not lock, 5 of them held at the end, and
all 200 from 3 MHz locked. An ``NCO_FREQ`` beyond the end (above 5400 MHz,
or just below 10800 MHz for the end at 0) within about 15 MHz of the image
pulls in the image instead, which cancels the tone as well.

With no tone, W and the offset wander and the NCO can leave the pull-in
range. Notch freeze holds them.

Error-power monitor
~~~~~~~~~~~~~~~~~~~

::

   sum'   = cnt == 255 ? 0 : sum + esq14                          reset 0
   power' = cnt == 255 ? min(65535, (sum + esq14) >> 8) : power   reset 0

``dec_err_power`` is power registered at the east end.

Decision valid
~~~~~~~~~~~~~~

A counter counts from 0 at reset up to 24 and stops there. ``dec_valid`` is
its "at 24" flag, registered at the east end. That register resets to 0,
so ``dec_valid`` is low from the first cycle after the internal reset
asserts.

Size and the number of taps
---------------------------

The number of FFE taps sets the tile's size and nothing else, since every
tap works on all 12 phases in parallel. We set it from the first synthesis
of the tile, to come nearest the plan's 24,000 cells a tile. The table gives
the synthesized cell count of the tile at the SS corner with LVT cells, for
the two adder mappings that were tried (no adder map, with ABC mapping for
delay, which the flow uses; and the same with ABC left out).

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Cells, ABC
     - Cells, no ABC
   * - 12
     - 11,532
     - 17,298
   * - 16
     - 13,704
     - 20,723
   * - 20
     - 15,984
     - 23,624

``TAPS`` = 20 comes nearest 24,000 with either mapping, so it is the
default. With the flow's mapping the tile stays about a third below the
plan's estimate, and the function is kept whole rather than padded. The
tile then has about 490 pins, the window spans 31 history samples, and
the FFE has 7 pre-cursor and 12 post-cursor taps.

The plan's first estimates were 24,000 cells a tile and 17,000 for the
top's own logic. The size plan was corrected to the measured design, and
each level's cell limit is now twice its corrected size. The top's spine
logic has no cap of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Measured (logic cells, synthesized)
     - Cell limit
   * - ``rxeq_tile``
     - 24,000
     - 15,822 (sign-off run of tile-r22)
     - 32,000
   * - ``rxeq_top``
     - 17,000
     - 51,743 (sign-off run of top-r15)
     - 104,000

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Place
   * - 1
     - ADC input (adc1, adc1p)
     - west end
   * - 2
     - rotator output h0, then h1 and h2
     - west end
   * - 3
     - window, coefficients, thresholds, phase, weights at the tile pins
     - tile
   * - 4
     - products
     - tile
   * - 5, 6
     - adder tree
     - tile
   * - 7
     - round, saturate, subtract replica
     - tile
   * - 8
     - candidates at the tile output
     - tile
   * - 9
     - candidates at the top
     - spine centre
   * - 10
     - decisions, with the carry
     - spine centre
   * - 11
     - decision output
     - east end

A symbol's decision is formed when its sample has moved on to h1, since the
pre-cursor taps read h0. With the rotator's extra cycle for the lanes that
wait for the next aligned word, the worst sample takes 13 cycles from
``adc_sample`` to ``dec_symbol``, within the limit of 14.

.. list-table::
   :header-rows: 1

   * - Loop
     - Stages
     - Cycles
     - Limit
   * - Decision to FFE and DFE coefficients in use
     - dec10, tile res11, tile e12, top err13, gradient g14, integrator, tile coef3
     - 6
     - 8
   * - Decision to canceller weights in use
     - dec10, res11, e12, ec13, errc14, gc15, two multiply stages, weight, tile wc3
     - 9
     - 20
   * - Resolution with the carry
     - dec10
     - 1
     - 1

Every broadcast (window, coefficients, thresholds, phases, weights and
decisions) is one hop from a top register to the tile's pin register, with
no stage on the spine. Every tile therefore sees the same number of stages,
which ``scripts/check_stages.py`` proves on the synthesized netlist.

Clock domains, crossings and resets
-----------------------------------

The packet engine runs on ``cfg_clk``. The registers live in the ``clk``
domain. Each access crosses by a four-phase request and acknowledge
handshake through two-stage synchronizers. Address, write data and opcode
are held in ``cfg_clk`` registers with no reset, which change only while
the handshake is idle. Read data is held in a ``clk`` register with no
reset, which changes only in an access cycle.

The ``clk`` side returns a two-bit code, {reset, acknowledge}, through two
synchronizers. The code changes one bit at a time (00, 01, 11, 10, 00), so
the ``cfg_clk`` side never sees a state that was not sent:

- 00 idle, 01 acknowledged (read data valid)
- 11 and 10: the ``clk`` domain is, or was, in reset. On entering reset
  from 01 the code goes to 11 and then 10. After reset ends the code stays
  10 until the request is seen low, and only then returns to 00.

The ``cfg_clk`` side answers a request with OK when it sees 01, and with
reset abort when it sees 11 or 10, and then drops the request. Since the
``clk`` side leaves 10 only once the request is low, a request that was
pending at the reset, or taken while the reset state crossed, is never
performed after the reset, provided ``rst_n`` keeps its minimum length
(``doc/crossings.rst`` derives it).

``cfg_in_ready`` is decoded from ``cfg_clk`` registers alone. It is low
during the ``cfg_clk`` reset, while a request is held, and while the
synchronized code is not 00, that is while the ``clk`` reset state is set
and until the acknowledge of the last request has returned to 00. It
changes only on ``cfg_clk`` edges, except that ``cfg_rst_n`` clears it
asynchronously.

Each reset has an asynchronous-assert, synchronous-release synchronizer of
two flops in its own domain (``rxeq_reset_sync``). All other flops reset
synchronously, because ASAP7's scan flops have no asynchronous reset. The
tiles' reset is registered once in the top and once at the tile pin.

Test and clock gating
---------------------

Full scan in both modes. Flops are swapped to ``SDFHx1`` after synthesis
and stitched after placement, in chains of one clock domain each. Chains 0
to 11 are ``clk`` chains, chain 12 is the ``cfg_clk`` chain. Each tile has
two chains, declared as tile ports, and top chain 2c + i passes the top's
own flops and then chain i of the north and the south tile of column c.
Synchronizer flops are kept out of the chains.

Clock gates are ``ICGx1`` cells behind the wrapper ``rxeq_clock_gate``,
with ``SE`` tied to ``scan_en``. They gate the registers that update less
than every cycle: configuration registers, the RLS snapshot and gain, the
notch, the monitor and the integrators of a frozen group. Every gate's
enable includes its domain's synchronous reset, so gated registers reset
with the rest, and an integrator's enable includes its override strobe.
