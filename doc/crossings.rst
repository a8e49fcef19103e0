Configuration crossings
=======================

The packet engine (``rxeq_cfg_engine``) runs on ``cfg_clk`` at 400 MHz and
the register file (``rxeq_cfg_regs``) on ``clk`` at 900 MHz. The two clocks
are unrelated. One register access crosses at a time, by a four-phase
handshake. The engine raises ``cross_req`` with the opcode, address and
write data held beside it. The register file answers with a two-bit code
{reset, acknowledge} and holds the read data and the address check until
the engine has sampled them. Nothing else crosses between the two domains,
apart from the two reset pins.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signals
     - Direction
     - Scheme
     - Why it is safe
   * - ``cross_req``
     - ``cfg_clk`` to ``clk``
     - two-flop synchronizer ``u_regs.u_req_sync``
     - a level, held until the engine sees the code move
   * - ``cross_write``, ``cross_addr``, ``cross_wdata``
     - ``cfg_clk`` to ``clk``
     - held data, qualified by the synchronized request
     - loaded only while no request is raised and the code reads 00, and
       used only in the access cycle
   * - ``cross_code``
     - ``clk`` to ``cfg_clk``
     - two-flop synchronizer ``u_engine.u_code_sync``
     - one bit changes per ``clk`` edge, so every value seen was sent
   * - ``cross_rdata``, ``cross_bad_addr``
     - ``clk`` to ``cfg_clk``
     - held data, qualified by the synchronized code
     - loaded only in an access cycle and sampled after the code reads 01,
       before any later access can start
   * - ``rst_n``, ``cfg_rst_n`` pins
     - pin to own clock
     - ``rxeq_reset_sync`` in each domain
     - asserted asynchronously, released on the second edge of its clock

The flow must keep the synchronizer flops and the two reset synchronizers
out of the scan chains.

Handshake
---------

The ``clk`` side steps the code through a Gray sequence, one bit per edge.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
     - Next code
   * - 00
     - idle
     - 01 at the end of the access cycle, 10 on reset
   * - 01
     - performed, read data valid
     - 00 once the request is seen low, 11 on reset
   * - 11
     - reset after an acknowledge
     - 10
   * - 10
     - in reset, or out of it with the request still seen high
     - 00 once the request is seen low

The access cycle is the ``clk`` cycle in which the second stage of
``u_req_sync`` first shows the request while the code is 00. It starts at
the second ``clk`` edge after the ``cfg_clk`` edge that raised the request.
Written registers load at its end, together with the read data and the
code 01. The override strobes are decoded in the access cycle itself.

The engine raises the request at the edge that takes the last word of a
request, that is the header of a read or the data word of a write. It can
only take a word while the synchronized code reads 00, so a request never
starts while an old acknowledge or reset state is still on its way. With
the request raised it waits for the code to move. On 01 it samples the read
data and the address check and answers OK or bad address. On 11 or 10 it
answers reset abort. In both cases it drops the request.

``cfg_in_ready`` is decoded from the engine state, the second stage of the
code synchronizer and the engine reset, and gated by the synchronized
``cfg_rst_n``. It therefore changes on ``cfg_clk`` edges only, except for
the asynchronous clear by ``cfg_rst_n``. The engine's own accept uses the
same gated ready, so it takes exactly the words that the controller sees
taken.

Resets inside the two modules
-----------------------------

The output of ``rxeq_reset_sync`` asserts asynchronously. If it reached the
handshake flops directly, their reset tree skew could let the two code bits
or the held fields see the assertion at different edges, and the code could
then change two bits at once. Each module therefore registers its
synchronized reset once (``reset_q``) and resets on ``reset_q`` and the
synchronized reset together. The assertion reaches every flop of the
module at the same edge, one edge after the synchronizer, and the release is
not delayed.

As a result the configuration registers enter reset one ``clk`` edge after
the datapath. An access in the cycle in which ``rst_n`` asserts is still
performed, and cleared one edge later. Its response is OK or reset abort.

The held fields in the engine load on the ready without the asynchronous
gate, and never while the request is raised or the engine is in reset. A
request cut off by ``cfg_rst_n`` therefore keeps its opcode, address and
data through the reset.

The read data and address check registers sit behind their own clock gate,
whose enable is the access alone. They have no reset, and a ``clk`` reset
must not change them while the engine may still sample them. Every
configuration register has a clock gate whose enable is the reset or a write
to its address, so it resets with the rest.

Reset cases
-----------

``rst_n`` alone, falling 100 ps before a ``cfg_clk`` edge at which a header
is offered with valid and ready high. Ready depends on no ``clk`` signal
other than the synchronized code, so it is still high at that edge and the
header is taken. A read raises its request there. The register file is in
reset before that request reaches the second stage of ``u_req_sync``, and
it holds the code at 10 while the request is seen high, so the request is
never performed. The engine sees 10 and
answers reset abort. A write whose header is taken at that edge is answered
reset abort if its data word follows before the engine sees the reset
state. Otherwise ``cfg_in_ready`` stays low until the code is back at 00,
and the data word is taken and performed after the reset. Every word the
controller sees taken is therefore answered exactly once.

``cfg_rst_n`` alone while a write crosses. The request falls at the second
or third ``cfg_clk`` edge of the reset, and the held fields do not change.
A raised request stays high for at least one ``cfg_clk`` period, which holds
two ``clk`` edges, so the ``clk`` side sees it. Its access uses the held
fields, so the write is performed whole, or not at all if ``clk`` is in
reset. After the reset the engine takes no word until the code reads 00.

A write whose header arrives before a ``clk`` reset and whose data word
arrives after it is performed after the reset with an OK response, as the
interface note states.

Minimum reset lengths
---------------------

We take 2.5 ns and 1.11 ns periods and count one edge more for every flop
that samples a signal of the other clock, or the asserting reset, since it
can go metastable.

For ``rst_n``, the last request that the engine raises before it sees the
reset state must reach the second stage of ``u_req_sync`` while the code
still reads 10.

.. list-table::
   :header-rows: 1

   * - Event
     - Latest time after assertion
   * - ``reset_q`` set in the register file, second ``clk`` edge
     - 2.2 ns
   * - code 10, one ``clk`` edge later
     - 3.3 ns
   * - engine sees 10 on the second stage of ``u_code_sync``, three ``cfg_clk`` edges later
     - 10.8 ns
   * - a request raised at that edge on the second stage of ``u_req_sync``, three ``clk`` edges later
     - 14.1 ns

The code leaves 10 only after the release edge, the second ``clk`` edge
after the pin rises, which comes at least 1.1 ns after it. The pin must
therefore stay low for 14.1 - 1.1 = 13.0 ns, 12 ``clk`` cycles. The
specified 16 cycles (17.8 ns) leave 4 cycles of margin. ``cfg_in_ready``
falls when the engine sees 10. That is by the third ``cfg_clk`` edge
(7.5 ns) unless a synchronizer flop goes metastable.

For ``cfg_rst_n``, the acknowledge of a request that the reset cut off must
have returned to 00, and that 00 must be on the second stage of
``u_code_sync``, before the engine can take a word.

.. list-table::
   :header-rows: 1

   * - Event
     - Latest time after assertion
   * - ``reset_q`` set in the engine, second ``cfg_clk`` edge
     - 5.0 ns
   * - request falls, one ``cfg_clk`` edge later
     - 7.5 ns
   * - ``clk`` side sees it low on the second stage, three ``clk`` edges later
     - 10.8 ns
   * - code back to 00, one ``clk`` edge later
     - 11.9 ns
   * - engine sees 00 on the second stage, three ``cfg_clk`` edges later
     - 19.4 ns

The engine decides on its first word from what the second stage holds
after its release edge, the second ``cfg_clk`` edge after the pin rises,
which comes at least 2.5 ns after it. The pin must therefore stay low for
19.4 - 2.5 = 16.9 ns, 7 ``cfg_clk`` cycles. The specified 8 cycles (20 ns)
leave 1 cycle of margin, provided ``clk`` runs.

Below these lengths the design can fail. If ``rst_n`` is too short, a
request raised during the reset can reach the ``clk`` side after the code
has left 10. It is then performed after the reset, while the engine may
already have answered reset abort. If ``cfg_rst_n`` lasts a single cycle,
the engine can leave reset with a stale acknowledge on its way and pair
every later request with the acknowledge of the one before.

Timing of the held data
-----------------------

The held fields change at or before the ``cfg_clk`` edge that raises the
request, and are captured at the end of the access cycle, more than two
``clk`` periods (2.2 ns) later. The read data and address check load at the
end of the access cycle and are sampled by the engine at least two
``cfg_clk`` periods (5 ns) later. A maximum delay of one ``clk`` period on
these paths leaves ample margin.

Formal check
------------

``tests/formal/cfg_handshake/cfg_handshake.sby`` checks the engine and the
register file together, with both reset synchronizers, on SymbiYosys with
multiclock and smtbmc on Yices. ``clk`` toggles on every step, and each
``cfg_clk`` period holds two or three ``clk`` edges at any phase. Both
resets start asserted and keep their minimum lengths. The wrapper
``tests/formal/rxeq_cfg_handshake_props.v`` asserts that:

- the code changes one bit at a time, only along the sequence above
- a request present while ``rst_n`` is low is never performed after the
  reset
- every access belongs to a raised request, happens once, and uses the
  fields that the request was raised with
- the engine sees an acknowledge only for a request that was performed

The ``prove`` task closes by k-induction at depth 64, with helper
invariants on the handshake. The ``cover`` task reaches a read, a write, an
access after a reset abort, a request cut off by ``cfg_rst_n`` after it was
performed and one cut off during a ``clk`` reset, and an access in the first
cycle of a ``clk`` reset. With its assumed minimum lowered, the check fails
below 9 ``clk`` cycles for ``rst_n`` and at 1 ``cfg_clk`` cycle for
``cfg_rst_n``. It models no metastability, so these lengths lie below the
derived ones.

``make formal`` runs it, with the two proofs of the model checks, each with
its prove and cover tasks, in ``build/formal``. It is not part of
``make test``: the three proofs took 5 min 23 s together.
