Interface of rxeq_top
=====================

This note gives everything that can be seen at the ports and registers of
``rxeq_top``. A testbench can be written from it alone, together with the
arithmetic in the specification (``doc/spec.rst``, section "Arithmetic").

Ports
-----

Every port is synchronous to the clock named in the table, except the two
resets, which are asynchronous on assertion.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - compute clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk`` domain, active low
   * - ``adc_sample``
     - in
     - 96
     - ``clk``
     - west
     - 12 signed 8-bit samples, lane i in bits 8i+7..8i, lane 0 earliest
   * - ``dec_symbol``
     - out
     - 24
     - ``clk``
     - east
     - 12 PAM4 decisions, lane i in bits 2i+1..2i
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``dec_symbol`` holds decisions of post-reset samples
   * - ``dec_err_power``
     - out
     - 16
     - ``clk``
     - east
     - error-power monitor
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - reset of the ``cfg_clk`` domain, active low
   * - ``cfg_in_data``
     - in
     - 32
     - ``cfg_clk``
     - north
     - request stream word
   * - ``cfg_in_valid``
     - in
     - 1
     - ``cfg_clk``
     - north
     - request word offered
   * - ``cfg_in_ready``
     - out
     - 1
     - ``cfg_clk``
     - north
     - request word accepted when high with ``cfg_in_valid``
   * - ``cfg_out_data``
     - out
     - 32
     - ``cfg_clk``
     - north
     - response stream word
   * - ``cfg_out_valid``
     - out
     - 1
     - ``cfg_clk``
     - north
     - response word offered
   * - ``cfg_out_ready``
     - in
     - 1
     - ``cfg_clk``
     - north
     - response word taken when high with ``cfg_out_valid``
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 13
     - both
     - north
     - chain inputs, chains 0 to 11 on ``clk``, chain 12 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 13
     - both
     - north
     - chain outputs, as ``scan_in``

A transfer on either stream takes place on a rising ``cfg_clk`` edge at
which valid and ready are both high. ``cfg_in_ready`` may depend on nothing
but registers, and the response side holds ``cfg_out_data`` stable while
``cfg_out_valid`` is high and ``cfg_out_ready`` is low. A word that has not
been taken may be changed or withdrawn.

Sample and decision format
--------------------------

Samples are two's complement, -128 to 127. The stream index of lane i of the
word that the ADC presents in cycle n is 12n + i.

The alignment rotator takes ``offset`` lanes (register ``CONTROL``) from the
previous ADC word. Aligned lane j of cycle n is stream sample
12n + j - offset. An offset above 11 acts as 11.

Decision codes are PAM4 level indexes:

.. list-table::
   :header-rows: 1

   * - Code
     - Level
   * - 0
     - -3
   * - 1
     - -1
   * - 2
     - +1
   * - 3
     - +3

Lane j of ``dec_symbol`` is the decision on aligned lane j. A sample that is
presented in lane i of ``adc_sample`` in cycle n has its decision on
``dec_symbol`` in cycle n + 12 when i + offset is at most 11, and in cycle
n + 13 otherwise, because the rotator holds those lanes for the next aligned
word. The worst latency is therefore 13 cycles.

``dec_err_power`` is the sum over 256 cycles of the squared errors of all
12 phases, divided by 256 and saturated to 65535. It is 12 times the mean
squared error per symbol, in LSB squared, and changes once every 256 cycles.

``dec_valid`` is low while the ``clk`` domain is in reset and for the first
25 cycles after the internal reset ends, and high after that. It rises at
the 27th rising ``clk`` edge at which ``rst_n`` is seen high (two edges for
the reset synchronizer, 24 counts and the east-end register). Neither
``dec_symbol`` nor ``dec_err_power`` has a defined value while
``dec_valid`` is low.

Configuration packets
---------------------

Requests arrive on ``cfg_in_*``. Each request is a header word, followed by
one data word for a write. Every request gets exactly one response on
``cfg_out_*``, in the order of the requests. A response is a header word,
followed by one data word for a read whose status is OK.

Request header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:24
     - check code
     - ``0xC3``
   * - 23:22
     - opcode
     - 1 write, 2 read
   * - 21:16
     - tag
     - any, returned in the response
   * - 15
     - parity
     - makes the XOR of all 32 bits zero
   * - 14:12
     - reserved
     - 0
   * - 11:0
     - address
     - register word address

A header is good when its check code, parity, opcode (1 or 2) and reserved
bits are all as the table gives. A word that arrives where a header is due
and is not good is dropped and answered with a "bad header" response. The
word after it is again taken as a header, so a stream that has lost its
framing finds it again at the next good header.

Response header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:24
     - check code
     - ``0x3C``
   * - 23:22
     - opcode
     - bits 23:22 of the request header
   * - 21:16
     - tag
     - bits 21:16 of the request header
   * - 15
     - parity
     - makes the XOR of all 32 bits zero
   * - 14:12
     - status
     - see below
   * - 11:0
     - address
     - bits 11:0 of the request header

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - performed; a read is followed by its data word
   * - 1
     - bad header
     - the word was not a good header and was dropped
   * - 2
     - bad address
     - no register at the address, or a write to a read-only register; nothing changed
   * - 3
     - reset abort
     - the ``clk`` domain was in reset; nothing changed

The engine holds one request at a time. After it has taken a header (and
the data word of a write) it keeps ``cfg_in_ready`` low until the last word
of the response has been taken. A bad header is answered like a request:
``cfg_in_ready`` stays low until its response has been taken. The engine
waits any number of cycles for the data word of a write, and a response can
wait any number of cycles on ``cfg_out_ready``.

At the rated clocks the response header is offered by the fourth
``cfg_clk`` edge after the edge that takes the request's last word, and
``cfg_in_ready`` is high again by the second ``cfg_clk`` edge after the edge
that takes the response's last word, when no reset intervenes.

Registers
---------

All registers are in the ``clk`` domain. Data bits that the table does not
name read as zero and are ignored on a write. Signed fields read back
sign-extended to 32 bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``CONTROL``
     - rw
     - 3:0 offset, 4 canceller enable, 5 FFE freeze, 6 DFE freeze, 7 canceller freeze, 8 notch freeze, 9 NCO override
     - 0
     - see below
   * - 0x001
     - ``STEP``
     - rw
     - 2:0 FFE step, 6:4 DFE step, 10:8 notch step, 15:12 notch gain shift
     - 0x4422
     - shifts of the adaptation steps
   * - 0x002
     - ``THRESHOLD_LOW``
     - rw
     - 9:0 signed
     - -64
     - slicer threshold between codes 0 and 1
   * - 0x003
     - ``THRESHOLD_MID``
     - rw
     - 9:0 signed
     - 0
     - slicer threshold between codes 1 and 2
   * - 0x004
     - ``THRESHOLD_HIGH``
     - rw
     - 9:0 signed
     - 64
     - slicer threshold between codes 2 and 3
   * - 0x005
     - ``LEVEL``
     - rw
     - 9:0 signed
     - 32
     - target amplitude of level +1
   * - 0x006
     - ``NCO_COARSE``
     - rw
     - 23:0
     - 0
     - coarse NCO frequency word
   * - 0x100 + k
     - ``FFE_COEF[k]``
     - rw
     - 9:0 signed
     - 256 for k = 12, else 0
     - FFE coefficient k, k = 0 to 19 (``TAPS`` - 1)
   * - 0x140
     - ``DFE_TAP``
     - rw
     - 9:0 signed
     - 0
     - DFE tap
   * - 0x141
     - ``WEIGHT_COS``
     - rw
     - 11:0 signed
     - 0
     - canceller weight on cos
   * - 0x142
     - ``WEIGHT_SIN``
     - rw
     - 11:0 signed
     - 0
     - canceller weight on sin
   * - 0x143
     - ``NCO_FREQ``
     - ro
     - 23:0
     - 0
     - NCO frequency word in use
   * - 0x144
     - ``NCO_OFFSET``
     - ro
     - 23:0 signed
     - 0
     - notch offset added to the coarse word
   * - 0x145
     - ``NOTCH_COEF``
     - ro
     - 11:0 signed
     - 0
     - notch rotation estimate
   * - 0x180
     - ``ERROR_POWER``
     - ro
     - 15:0
     - 0
     - the value on ``dec_err_power``
   * - 0x181
     - ``STATUS``
     - ro
     - 0 ``dec_valid``
     - 0
     - state of the decision output
   * - 0x1FF
     - ``ID``
     - ro
     - 31:0
     - 0x52584551
     - block identifier

``CONTROL`` fields:

- offset: lanes taken from the previous ADC word by the rotator
- canceller enable: when low, both canceller weights are held at zero and
  the tiles subtract no replica
- FFE freeze, DFE freeze, canceller freeze: the group's integrators or
  weights hold their values
- notch freeze: the notch coefficient and the NCO offset hold their values.
  The notch pulls in a tone within about 15 MHz of ``NCO_FREQ``
  (``NCO_COARSE`` + ``NCO_OFFSET``) that lies at least about 28 MHz from 0
  and from 5400 MHz (see the specification). An ``NCO_FREQ`` within a few
  MHz of 0 or 5400 MHz can go there and hold the notch
- NCO override: the NCO runs at ``NCO_COARSE`` alone, and the notch
  coefficient and NCO offset hold their values

After reset the FFE, DFE and notch adapt and the canceller is disabled.
Software sets ``NCO_COARSE`` so that ``NCO_COARSE`` + ``NCO_OFFSET`` lies
near the interferer and then enables the canceller. ``NCO_OFFSET`` is 0
after ``rst_n``.

A read of ``FFE_COEF[k]``, ``DFE_TAP`` or a weight returns the value that
the tiles are being sent (the integrator's top 10 bits, or the weight's top
12 bits). A write to one of them is an override: it loads the integrator or
weight with the written value in its top bits and zeros below.

Where two requests meet
-----------------------

A register access is performed in one ``clk`` cycle, the access cycle. The
request is raised by the ``cfg_clk`` edge that takes the last word of the
request (the header of a read, the data word of a write). It passes two
synchronizer stages, and the access cycle is the ``clk`` cycle in which the
second stage first shows it, that is the cycle that starts at the second
``clk`` edge after the request rose. A written register holds its new value
from the next cycle on, and a read returns the value held in the access
cycle. The acknowledge rises at the end of the access cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Override write and an adaptation update of the same integrator or weight in the access cycle
     - The override wins. The update of that cycle is lost.
   * - Override write to a frozen group
     - Performed. The group stays frozen at the written value.
   * - Override write to a weight while the canceller is disabled
     - The weight stays zero. The response is OK.
   * - Write to a freeze bit, enable or step in the access cycle of an update
     - The new setting acts from the cycle after the access cycle.
   * - Read of an adapting register
     - Returns the value held in the access cycle, before that cycle's update.
   * - Read of ``ERROR_POWER`` or ``STATUS``
     - Returns the value held in the access cycle.
   * - Two requests to one register
     - Performed in the order received, because one request is held at a time.
   * - Request and ``rst_n``
     - See the reset section. A request is performed whole or not at all.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block, two edges of its own clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every register of the ``clk`` domain that is not a datapath pipeline,
       and the tiles' output registers
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles, with ``clk`` running
     - the packet engine, the ``cfg_clk`` side of the crossing

In functional mode both clocks run at their rated frequencies, for which
the minimum lengths are derived from the crossing. 16 ``clk`` cycles are
17.8 ns, long enough for the ``clk`` domain's reset state to reach the
``cfg_clk`` domain (three ``cfg_clk`` edges, 7.5 ns) while the reset still
lasts, so ``cfg_in_ready`` is seen low. 8 ``cfg_clk`` cycles are 20 ns,
long enough for a request that the reset cut off to be seen or missed by
the ``clk`` domain and for its acknowledge to return low (about 13 ns).

Edge counts through a synchronizer assume that no flop goes metastable.
Each synchronizer can add one edge.

A reset of one domain alone does the following.

- ``rst_n`` alone: the datapath restarts with the reset values of every
  register, and ``dec_valid`` falls. ``cfg_in_ready`` falls within three
  ``cfg_clk`` edges of the assertion, on a ``cfg_clk`` edge, and rises two
  ``cfg_clk`` edges after the ``clk`` domain's reset state has returned.
  A request that was taken before ``cfg_in_ready`` fell, or is pending when
  the reset asserts, is answered with status 3 (reset abort) and is never
  performed after the reset ends. A request that was performed before the
  reset asserted may instead be answered OK, a read with the value read,
  because its acknowledge can cross ahead of the reset state. Either
  outcome is allowed, but the response is always exactly one of them. A
  request counts as taken when its last word is taken, so a write whose
  data word is taken after the reset is performed normally.
- ``cfg_rst_n`` alone: ``cfg_in_ready`` and ``cfg_out_valid`` fall
  asynchronously. A partly received request and an unsent response are
  dropped. A write whose request had already left the ``cfg_clk`` domain is
  performed whole or not at all, never with a changed address or data. The
  ``clk`` domain and its registers are not disturbed. ``cfg_in_ready``
  rises two ``cfg_clk`` edges after ``cfg_rst_n`` rises, once any cut-off
  request has drained.

A word that is offered in the ``cfg_clk`` cycle in which ``cfg_rst_n``
asserts may be lost. The link-layer controller is expected to resend after
a reset of the fabric domain, and the check code lets the engine find the
next header.
