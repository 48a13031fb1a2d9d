Connection table protocol models
================================

The connection table is where the block's ordering and replay rules live: lane
requests take packet numbers in sequence order, ACK frames and register
commands change the same live words, and a write-back buffer sits in front of
the single-port live macro. We model-check this protocol in Murphi with Rumur
before the table RTL is written. There are two models, both in ``model/``.

* ``qrr_messages.m`` follows the messages between two lanes, the ACK decoder,
  the register port and one bank, with every bank operation atomic.
* ``qrr_bank_pipeline.m`` follows one bank cycle by cycle, as the Connection
  table pipeline document gives it: front end, operation registers, issue
  priority, stages A, R, X and C, the write-back buffer and the reset sweep.

Both run at the smallest size at which requests collide: two lanes, the ACK
decoder, the register port and two connections in one bank. ``make model``
builds them with ``rumur``, compiles the verifiers with ``cc -O2 -mcx16`` and
runs them with four threads each. It fails on any error, invariant or
assertion, on a deadlock, on a model that runs past five minutes, and on a log
without Rumur's ``No error found`` line. It is not part of CI.

Scaled limits
-------------

Packet numbers are held to 0 to 3. The value 3 stands for 2^60 - 1, so a lane
request that finds next packet number 3 is assigned 3 and sets the error flag
in place of the increment, and the next request of that connection is refused.
An unacknowledged count of 3 stands for 2^31. Sequence numbers do not wrap. Both
limits are reached in both models, so the error path and the drop path are
covered along with normal assignment.

Message model
-------------

Each agent is a state machine, and each channel holds one message. A message
that arrives in a state that does not expect it stops the run with an error,
for example a lane response to a lane with no request, a response out of order,
an ACK completion to an idle decoder, or a register response to another
command.

==================  =================================================================
Agent               Behaviour
==================  =================================================================
Replay engine       Deals 3 packets in sequence order, each to either lane and for
                    either connection. It restarts at sequence number 0 after a
                    core reset.
Lane (2)            Holds up to 2 packets. It raises the request of its next
                    packet when its holding register is free, which can be before
                    the previous response, and takes responses in order.
Front end           One holding register per lane. Grants only the request whose
                    sequence number equals ``next_seq``, one at a time.
ACK decoder         One frame in a run, for either connection, with Largest
                    Acknowledged 0 to 3.
Register port       Two commands in a run, each a read, a write or an initialize,
                    one at a time. A write carries an old packet number in its
                    staging fields, which the bank must not apply. An initialize
                    sets up a fresh session or one a packet short of both limits.
Bank                Applies lane, ACK and register operations atomically, in any
                    order among the three inputs. After power-up and after a core
                    reset the sweep writes a zero word to every connection, and no
                    input is accepted before it ends.
Core reset          At most once, at any time. It empties every channel, lane and
                    register, and leaves the live words for the sweep.
==================  =================================================================

The power-up state has random valid and error flags. A reference copy of every
live word is updated by the specification's rules, and the checks are these.

* The word that every operation reads equals the reference (no lost update),
  and the bank's word matches it at all times outside the sweep.
* Packet numbers increase with sequence number within a connection, which also
  rules out a repeated number.
* A packet number is assigned only within a session set up since the last core
  reset, by an initialize or by a write that makes a swept connection valid.
* Largest acknowledged never decreases within a session, and stays below the
  next packet number, so an ACK at or above the next packet number is ignored.
* An initialize of a valid connection is refused.
* No state short of the end has no rule enabled (``stuck`` deadlock check).
  Runs with and without the core reset are separate start states, so a pending
  reset never hides a deadlock.

Bank pipeline model
-------------------

One rule is one core_clk cycle. Its parameters are the inputs of that cycle
(the next packet dealt to a lane, an ACK operation and a register command), and
the rule computes every register's next value from the current ones in the
order X, R, A, write-back, grant and transfers. The model contains exactly the
stalls and the one bypass that the Connection table pipeline document states.

* A grant waits while the bank's lane operation register is full at the start
  of the cycle, and every later sequence number waits behind it.
* Issue priority is sweep, ACK, register command, lane operation. Only the
  highest present candidate may issue.
* A miss with no replaceable entry stalls in A, and a write-back runs in that
  cycle.
* An operation register takes its next operation one cycle after the previous
  one issued. The register port is ready again in the cycle of
  ``cfg_rsp_valid``.
* R forwards the word from X when both work on the same entry.
* An initialize takes two passes, and its first pass can refuse it.
* Readies rise two cycles after the last sweep issue.

Idle fields (empty registers, a buffer entry's word before its first X) are
undefined, which keeps the state count down and makes any read of such a field
an error. The checks are those of the message model, and four on ownership:

* A connection is in one buffer entry at most.
* A valid entry holds the newest word of its connection, or the newest word is
  on its way to it in R or X.
* The live macro is stale only for a connection with a valid entry.
* A clean entry holds the same word as the macro.

The model also checks the ACK ordering claim of the pipeline document. A lane
operation granted while an ACK of its connection waits in the ACK operation
register must not issue before that ACK, which is what lets every lane request
granted from *t* + 1 on see the ACK. Deadlock freedom is checked as
``stuttering``: a state with work left in which every input choice leaves the
state unchanged is an error.

There are two start states of interest. In one, both connections are already
set up (connection 1 one packet short of both limits) and the buffer is empty.
In the other, the power-up sweep runs over random valid flags, and software
then has to initialize the connections itself.

Results
-------

Figures are from ``make model`` on the project's build machine (four threads
each, Rumur 2025.02.02), in ``build/model/*.log``.

==================  ============  ===========  ========  ========
Model               States        Rules fired  Run time  Result
==================  ============  ===========  ========  ========
qrr_messages        8,809,443     46,728,431   50 s      no error
qrr_bank_pipeline   5,535,532     18,891,950   137 s     no error
==================  ============  ===========  ========  ========

Each model was also seen to fail on a copy with one planted fault, made in the
build folder and not kept. The state count at the error varies from run to run
with the four threads' schedule.

============================================  =================  =====================================================  ===============
Planted fault                                 Model              Reported                                               States to error
============================================  =================  =====================================================  ===============
Front end grants any held request             qrr_messages       packet numbers follow sequence numbers                 624,021
Core reset without the sweep                  qrr_messages       live word matches the reference                        128
No forward from X to R                        qrr_bank_pipeline  lost update: read-modify-write saw a stale live word   11,769
Entry of the operation in R or X replaceable  qrr_bank_pipeline  buffer entry holds the newest word or it is in flight  4,393
============================================  =================  =====================================================  ===============

The grant fault's trace is short. Packet 0 goes to lane 0 and packet 1 to
lane 1, both for connection 0, which a register write then sets up. Lane 1's
request is granted first and takes packet number 0, then packet 0 takes packet
number 1. The missing forward shows
in the pipeline model with a register write to connection 0 followed one cycle
later by an ACK to it, where the ACK's R reads the entry before the write's X
has filled it.

Findings and decisions
----------------------

**The sweep must clear the whole live word.** The Connection state section of
the interface specification says that the table clears the valid flag of every
connection after a core reset. With only the valid flag cleared, the message
model fails in this order:

1. Power-up, the sweep clears the valid flags and nothing else.
2. Lane 0 requests a packet for connection 0.
3. A register write sets the valid flag of connection 0 (a write leaves packet
   number and largest acknowledged as they are).
4. The lane operation takes the packet number left in the live macro, which
   nothing has defined since power-up. The model stops there on a read of an
   undefined field.

After a core reset the same steps give the number that the macro held before
the reset. That number is stale when the newer one was still in the write-back
buffer, so it repeats. The message model has no buffer, so this second case
was reasoned from the trace, not run.

The Connection table pipeline document has the sweep write a zero word into
the live macro, and both models use that. The interface specification should
say the same. A write that makes a swept connection valid then starts it at
packet number 0 with largest acknowledged 0, and software must give it a new
key, as it must for any new session. The ``reset_core`` bench run should cover
the case: a core reset while a connection has a dirty buffer entry, then a
register write that sets the connection valid without an initialize, then a
packet, which must carry packet number 0.

**No counterexample against the pipeline document.** Within the limits below,
the pipeline as written keeps ownership, data, order and progress, and the ACK
ordering claim holds. The planted faults show that the forward from X to R and
the rule that an entry in R or X is not replaceable are both needed. Each has a
bench case: back-to-back operations on one connection in every pair of kinds,
and one connection's miss meeting another connection's operation in flight with
every entry in use.

These points were not stated in the pipeline document and had to be decided
for the model. They should be settled there.

* The second pass of an initialize is loaded into the command operation
  register at the end of the first pass's X, so it issues in cycle *a* + 3 at
  the earliest. Any later time gives the same result, because nothing can change
  an invalid connection's word between the passes, which the model asserts.
* A lane may raise its next request in the cycle after its grant, before the
  previous response. The interface specification's "one request outstanding"
  is read as one request not yet accepted.
* Every operation reads the live word, so "an operation that needs no live
  word" never arises in the model.

Limits
------

* The buffer has one entry in the pipeline model, against four in the design.
  With two connections and four entries no replacement or miss stall could
  happen, so the model keeps two connections and cuts the entries instead.
* One ACK frame per run in the pipeline model. The stall of the ACK decoder
  while its operation register is full, the skid buffer and the varint parsing
  are not modelled. The ACK operation is loaded in the cycle in which its
  completing beat is taken.
* Two register commands, both write or initialize. Read commands are left out
  of the pipeline model, and the static macros are not modelled in either.
* Three packets. Sequence numbers do not wrap, and there is one bank, so the
  grant wait for another bank's full lane operation register is not seen.
* The message model has no write-back buffer. The buffer's ownership and its
  loss at reset are checked in the pipeline model, and the reset sweep hides
  the loss because every word is zeroed.
* The pipeline model has the power-up sweep but no later core reset. After the
  sweep the state is the same as at power-up. Sleep is not modelled.
* The latency bounds (8 cycles for a lane request, 7 for an ACK at the top) are
  not checked as cycle counts. Only the ACK ordering that they rest on is
  checked. The cycle counts are left to the RTL's assertions and the bench.
