Notch pull-in and bring-up order
================================

The interface and specification said that the notch pulls in a tone within
about 28 MHz of the coarse word. That holds for the first aim from reset
only, and not for tones near 0 or 5400 MHz. We measured the band on the
reference model (``model/rxeq_model.py``) at commit 635cd22 and corrected
the notch-freeze field of ``CONTROL``, the Notch section of the
specification and step 4 of the integration notes' bring-up. No RTL,
constraint, flow or test changed.

The band was measured three times, each time with more runs. The figures
that the documents give now come from the last section, Distance and
clearance. The earlier sections stand as they were measured, and the
figures that they chose failed in later runs.

Input
-----

Each run steps the model through the cases module's ``run`` with PAM4
symbols (level +1 at 20 LSB) through the symbol-spaced channel 0.1, 1.0,
0.3, Gaussian noise of 0.7 LSB rms (seed as listed, tone phase 0.3 rad) and
a tone of 20 LSB. Both resets are applied for 20 cycles. ``LEVEL`` = 20 and
the thresholds -40, 0 and 40 are written first. After 15,000 cycles of FFE
and DFE adaptation ``NCO_COARSE`` is written, then ``CONTROL`` = 0x010. Each
run lasts 60,000 cycles. A run locks when ``NCO_FREQ`` at the end lies
within 0.06 MHz of the tone and no decision of the last 10,000 cycles is
wrong. Locked runs read ``ERROR_POWER`` 12 to 45 in their last five
readings. No sample clipped. 120 runs were made. The study
script was kept outside the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tone
     - ``NCO_COARSE``
     - Seeds
     - Outcome at 60,000 cycles
   * - 10 MHz
     - 0
     - 1
     - ``NCO_FREQ`` stays 0, ``ERROR_POWER`` 277
   * - 20 MHz
     - 0
     - 1
     - ``NCO_FREQ`` stays 0, ``ERROR_POWER`` 229
   * - 10, 11, 12 MHz
     - tone - 10, + 10, + 20 MHz (10 MHz: 5 and 20 MHz)
     - 1
     - no lock, ``NCO_FREQ`` wanders within 1.8 MHz of 0, ``ERROR_POWER``
       362 to 533, 0.5 to 0.7% of decisions wrong
   * - 13, 14 MHz
     - tone - 10, + 10, + 20 MHz
     - 1
     - 13 MHz locks from 23 MHz only, 14 MHz from 4 and 24 MHz, the others
       wander near 0
   * - 15, 16, 20, 25, 30 MHz
     - tone - 20 to + 27 MHz
     - 1 to 4
     - all 36 runs lock
   * - 5390 MHz
     - 5395 MHz
     - 1
     - ``NCO_FREQ`` goes to 5400 MHz (0x800000) and stays,
       ``ERROR_POWER`` 1,887 to 2,919, 67.4% of decisions wrong
   * - 5386 to 5389 MHz
     - tone + 10 MHz
     - 1
     - ``NCO_FREQ`` goes to 5400 MHz, 31 to 70% of decisions wrong
   * - 5386 to 5389 MHz
     - tone - 10 MHz
     - 1
     - lock
   * - 5384 MHz
     - 5359 MHz
     - 1, 2, 3
     - settles near 5350 MHz, 30% of decisions wrong
   * - 5378 MHz
     - 5352 MHz
     - 3, 4
     - settles near 5334 MHz, 29% of decisions wrong
   * - 5380 MHz
     - 5355 MHz
     - 1 to 4
     - three lock, seed 1 only by the end (13.1% of the last 10,000
       cycles' decisions wrong)
   * - 5365 to 5385 MHz
     - tone - 27 to + 20 MHz, not the cases above
     - 1 to 4
     - all 36 runs lock
   * - 5375 MHz, 2000 MHz
     - tone - 28 MHz (5375), + 28 MHz (2000)
     - 3, 4
     - no lock
   * - 1000, 2000, 3000, 4000 MHz
     - tone - 28 to + 27 MHz, not the cases above
     - 1 to 4
     - all 13 runs lock

Every tone at least 25 MHz from 0 and from 5400 MHz locked from every
coarse word within 27 MHz of it. Nearer than 15 MHz to either end most runs
failed. Near 0 only 13 MHz from 23 MHz and 14 MHz from 4 and 24 MHz
locked, and near 5400 MHz every run with the coarse word between the tone
and 5400 MHz failed. For tones 15 to 22 MHz below 5400 MHz, a coarse word
25 or 26 MHz below the tone failed in 6 of 13 runs. The
documents now give "within about 28 MHz of ``NCO_FREQ``" and "at least
about 25 MHz from 0 and from 5400 MHz".

At ``NCO_FREQ`` 0 or 0x800000 the NCO's sine and cosine stand in a fixed
ratio at every lane, so c has the sign of W in the notch update and W steps
back to zero. The offset then stops, which is what the 10 and 20 MHz runs
from a coarse word of 0 and the 5390 MHz run show.

A second aim and no tone
------------------------

The NCO runs at ``NCO_COARSE`` + ``NCO_OFFSET`` (specification, NCO), and
``NCO_OFFSET`` is cleared only by ``rst_n``. A coarse word written for a
second tone therefore has to allow for the offset that the first lock left.
With no tone the sign-sign update of W follows the noise, and W and the
offset walk. Neither case was run again here. Both follow from the
specification's arithmetic, and the documents now say so.

Interferer stronger than the PAM4 level
---------------------------------------

Same input with a tone of 50 LSB at 1000 MHz and ``NCO_COARSE`` at 990 MHz,
seed 1. The larger tone clips some samples.

.. list-table::
   :header-rows: 1

   * - Order
     - Cycles
     - ``NCO_FREQ`` at the end
     - ``ERROR_POWER``
     - Wrong decisions, last 10,000 cycles
   * - Documented: FFE and DFE adapt for 15,000 cycles, then the coarse word
       and the enable (7,015 samples clipped)
     - 75,000
     - 999.970 MHz
     - 1,468 to 1,591
     - 47.4%
   * - FFE freeze and DFE freeze written with the enable and the coarse word
       from the start, cleared after 60,000 cycles (11,119 samples clipped)
     - 120,000
     - 999.996 MHz
     - 17 to 37
     - 0.0%

The NCO locks in both runs. In the documented order the FFE adapts on a
closed eye and does not recover. Step 4 of the bring-up now keeps both
freeze bits set from reset until the canceller has settled where the
interferer is stronger than the PAM4 level.

Configuration engine
--------------------

The sentences on a bad header, an offered word, the write's data word and
the response time were read off ``rxeq_cfg_engine`` and the handshake count
of the crossing note. The request rises at the edge that takes its last
word. The code moves to 01 by the third ``clk`` edge after it (3.3 ns),
reaches the second stage of ``u_code_sync`` by the third ``cfg_clk`` edge,
and the engine offers the response header from the fourth. The request
falls at that edge, and the code is back at 00 on the second stage three
``cfg_clk`` edges later. The response's last word is taken at the first of
those edges at the earliest, so ``cfg_in_ready`` is high again by the
second edge after it. Each synchronizer can add one edge to these counts.
No simulation was run for this change.

Band edge
---------

The band above held for every coarse word that we tried, but no run had
started the NCO within 2 MHz of either end. From there the notch fails for
tones 25 to 28 MHz from the end. A real tone has an image at the negative
frequency, and near 0 or 5400 MHz both lie in the 56.25 MHz zone that the
decimated stream sees. An NCO that starts about equally far from both
settles between them, at the end, where W returns to zero and the offset
stops. We measured the band and the clearance again on the reference model
at commit 22cb492, 814 runs of 60,000 cycles with the input and the lock
test of the first section and the count of wrong decisions over the last
3,000 cycles (36,000 symbols). Runs labelled "varied" draw the tone phase
and the PRBS seed from five pairs (2.035 rad and 0x134F069C, 2.481 and
0x062E3FE9, 0.455 and 0x4497C816, 0.591 and 0x4A98CC2F, 0.364 and
0x40F3A77B), with noise seeds from 10. The others use phase 0.3, the PRBS
seed of the cases and noise seeds 1 to 6. Every aim lies within 27 MHz of
the tone or, for starts beyond the end, of its image. The study script was
kept outside the repository.

.. list-table::
   :header-rows: 1

   * - Start of ``NCO_FREQ``
     - Tones from the end
     - Runs locked
     - Misses
   * - at the end, and 0.25 to 1 MHz from it on either side
     - 25 to 28 MHz
     - 5 of 114
     - 106 settle within 0.05 MHz of the end, 3 within 0.9 MHz, with
       up to 27,011 of 36,000 decisions wrong. 11 have none, 9 of them
       started at word 0 with tones 25 to 27 MHz
   * - 1.5 MHz from the end, on the tone's side
     - 25 to 28 MHz
     - 21 of 24
     - tone 28 MHz: 2 of 3 at 0 settle at the end, at 5400 MHz one
       is still on its way to the image (5427.9 MHz, no decision wrong)
   * - 1.5 MHz beyond the end
     - 25 to 28 MHz
     - 25 of 30
     - 5 at 5400 MHz settle there
   * - 2, 2.5 and 3 MHz from the end on either side (some varied)
     - 25 to 30 MHz
     - 268 of 268
     - none; starts beyond the end lock on the image
   * - 26 and 27 MHz from the tone, away from the end (120 varied)
     - 25 to 30 and 32 MHz
     - 287 of 288
     - tone 5375 MHz from 5348 MHz (varied, noise seed 11) settles at
       5324.5 MHz with 10,772 decisions wrong
   * - 26 and 27 MHz on either side of 100, 1000, 2700, 4000 and 5300 MHz
     - mid-band
     - 60 of 60
     - none

The two reported failures from a start 1 MHz from the end (tone 27 MHz
from 1 MHz, 5373 MHz from 5399 MHz) repeat here in 3 of 3 runs each. Every tone at least 28 MHz from both ends locked from every start at
least 2 MHz from both ends, and so did tones 25 to 27 MHz from the end.
Tones 25 and 26 MHz below 5400 MHz aimed from 27 MHz below failed in 1 of
22 runs here, so the band stays at about 28 MHz. The interface, the
specification's Notch section and step 4 of the bring-up now give tones at
least about 28 MHz from 0 and from 5400 MHz with ``NCO_FREQ`` at least
about 2 MHz from both, and say that a nearer ``NCO_FREQ`` usually goes to
the end and holds the notch there. That replaces the sentence on the NCO
words 0 and 0x800000.

Not changed and not settled here: the same runs aimed exactly 28 MHz
above or below the mid-band tones locked in 23 of 30 (tone 4000 MHz from
4028 MHz in 0 of 3). The documents still say "within about 28 MHz", which
rests on the zone's half-width of 28.1 MHz, and aims of 26 and 27 MHz
locked in every run. No RTL, constraint, flow or test changed, and no
simulation of the RTL was run for this change.

Distance and clearance
----------------------

The figures of the band edge failed in runs of a hundred at each point:
``NCO_FREQ`` 2 MHz from an end missed in a few runs in a hundred, and
aims 28 MHz from the tone in about a third. We measured the distance from
the tone and the clearance from the ends again on the reference model at
commit cd99c99, with several hundred runs at each figure and just inside
it, 8,000 runs in all.

Each run has the input of the first section with these differences. Runs
differ only in the noise seed n and the PRBS seed (n x 0x9E3779B1 +
0x1F2E3D4C) mod 2^31, with n from 100001 to 400600 and no n used twice.
The tone phase is 0.3 rad. ``NCO_COARSE`` is written after cycle 15,000 and
``CONTROL`` = 0x010 after it, and ``NCO_OFFSET`` is 0 from reset. A run
locks when ``NCO_FREQ`` after 60,000 cycles lies within 0.3 MHz of the tone
or of its image and none of the decisions of the last 3,000 cycles (36,000
symbols, compared with the symbols sent 12 cycles earlier) is wrong. Every
locked run ended within 0.085 MHz of the tone or image. No sample clipped.
The study script was kept outside the repository.

Mid-band tones are 1000 and 2700 MHz (50 runs on each side) and 4000 MHz
(100 on each side), and 300 tones drawn from 30 to 5366 MHz with the side
drawn too. Tones near an end lie 28 or 29 MHz from 0 or 5400 MHz, with
half the runs at each end.

.. list-table::
   :header-rows: 1

   * - Start of ``NCO_FREQ``
     - Tones
     - Runs locked
     - Misses
   * - 14, 15 and 19 MHz from the tone
     - mid-band
     - 2,100 of 2,100
     - none
   * - 20 MHz from the tone (two sets)
     - mid-band
     - 1,399 of 1,400
     - tone 2698.149 MHz from 2678.149 MHz (n = 100421) at 2701.94 MHz
       with 7,858 decisions wrong. Run on to 120,000 cycles, the NCO
       stayed 3.7 to 3.9 MHz above the tone past cycle 70,000, with
       ``NOTCH_COEF`` between -209 and 127 and ``ERROR_POWER`` about 1,500
       (read every 2,000 cycles), and locked with no decision wrong from
       cycle 77,000 on
   * - 22 MHz from the tone (4000 MHz on both sides, 1000 MHz from above,
       2700 MHz from below, 50 each)
     - mid-band
     - 199 of 200
     - tone 4000 MHz from 3978 MHz (n = 200015): the NCO ends 0.18 MHz
       from the tone with 16,113 decisions wrong. The FFE's main tap fell
       from 255 to 159 during the pull-in, and at 100,000 cycles 18,490
       decisions were still wrong, with the NCO drifting down past
       3997.5 MHz
   * - 24 MHz from the tone (as for 22 MHz)
     - mid-band
     - 200 of 200
     - none
   * - 28 MHz from the tone (4000 MHz from below, 1000 MHz from above, 50
       each)
     - mid-band
     - 61 of 100
     - 25 at 4000 MHz settle at 3940.6 to 3952.3 MHz with 10,462 to
       10,963 decisions wrong, 14 at 1000 MHz at 1050.6 to 1064.2 MHz
       with 8 to 36 wrong
   * - 14, 15, 19 and 20 MHz from the tone toward the end (tone 28 MHz),
       15 and 20 MHz (tone 29 MHz)
     - near an end
     - 1,200 of 1,200
     - none
   * - 15, 19 and 20 MHz from the tone away from the end (tone 28 MHz), 15
       and 20 MHz (tone 29 MHz), 100 each
     - near an end
     - 500 of 500
     - none
   * - beyond the end, 14, 15, 19 and 20 MHz from the image (tone 28 MHz),
       15 and 20 MHz (tone 29 MHz)
     - near an end
     - 1,200 of 1,200
     - none, all on the image
   * - drawn within 20 MHz (400 runs) and 15 MHz (300 runs) of the tone, or
       in one run of four of its image
     - 28 to 60 MHz from an end, drawn
     - 700 of 700
     - none, 178 on the image
   * - 2 MHz from the end on the tone's side (26 MHz from the tone)
     - 28 MHz from an end
     - 194 of 200
     - 5 at 5400 MHz settle within 0.01 MHz of the end with 23,321 to
       25,145 decisions wrong, 1 at 0 is at 22.23 MHz, on its way, with
       none wrong
   * - 3 MHz from the end on the tone's side (25 MHz from the tone)
     - 28 MHz from an end
     - 200 of 200
     - none

No run from 14 or 15 MHz missed: 1,700 from 15 MHz and 1,100 from 14 MHz,
1,400 of them from mid-band tones and 1,400 near an end, and the 700 runs
drawn within 15 or 20 MHz besides. Every tone 28 MHz from an end locked
from within 20 MHz (1,900 runs), and so did every tone 29 MHz from it
(1,000 runs). With no miss in 2,800 runs the rate of a miss is
below about 1 in 900 at 95% confidence. The interface's notch-freeze item,
the specification's Notch paragraphs and step 4 of the bring-up now give
a tone within about 15 MHz of ``NCO_FREQ`` that lies at least about
28 MHz from 0 and from 5400 MHz, and say that an ``NCO_FREQ`` beyond the
end within about 15 MHz of the image pulls in the image. Within those
figures the NCO starts at least 13 MHz from either end, so the separate
clearance of 2 MHz was dropped, and the specification gives the rates from
2 and 3 MHz instead. It also gives the rates from 20 and 28 MHz.

Found by these runs and not changed here: the miss from 22 MHz is the FFE
adapting on a closed eye during the pull-in, as in the section on an
interferer stronger than the PAM4 level, with a tone here only as large as
the level. Whether FFE freeze and DFE freeze during the pull-in remove it
was not run. The miss from 20 MHz holds 3 to 4 MHz past the tone for more
than 50,000 cycles, and its cause in the loop was not found. All runs use
one channel, one noise level and one tone amplitude, so the figures are
not measured for others. No RTL, constraint, flow or test changed, and no
simulation of the RTL was run for this change.
