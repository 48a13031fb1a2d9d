Connection table pipeline
=========================

The connection table (``qrr_table``) keeps the state of 1,024 connections in
four banks and serves three kinds of requester: the four lanes, the ACK
decoder and the register access port. Every operation is an atomic
read-modify-write of one connection's live word, done in a four-stage bank
pipeline. A small write-back buffer of flops in each bank holds recently used
live words, so back-to-back operations on one connection merge there and the
single-port live macro is written back only in free cycles. This document
gives the pipeline cycle by cycle, as the RTL builds it.

Banks and words
---------------

Bank *b* holds the connections whose index has bits [1:0] equal to *b*, at
macro address ``conn[9:2]``. Each bank has four macros.

==========  ==========  ===================================================
Macro       Size        Contents
==========  ==========  ===================================================
DCID low    256 x 128   DCID bytes 0 to 15
DCID high   256 x 32    DCID bytes 16 to 19
Key         256 x 128   header-protection key
Live        256 x 128   live word
==========  ==========  ===================================================

The three static macros are read and written together and are called the
static macros below.

=========  ==================================================
Bits       Live word field
=========  ==================================================
[59:0]     next packet number
[119:60]   largest acknowledged
[120]      acknowledged flag
[125:121]  DCID length
[126]      connection valid
[127]      connection error
=========  ==================================================

Front end
---------

Each lane has one holding register for its head request (valid, connection,
sequence number). ``lane_req_ready`` is high while the holding register is
empty, the reset sweep is done and no sleep request is seen. It is a flop,
computed from the next state of the holding register, so a request that is
granted in cycle *g* lets the lane transfer its next request in cycle *g* + 1.

A 16-bit counter ``next_seq`` (reset 0) gives the next sequence number to
grant. Each bank has one lane operation register. In each cycle the lane whose
held request has a sequence number equal to ``next_seq`` is granted, provided
the lane operation register of its bank is empty at the start of the cycle.
The granted request moves into that register, its holding register is freed
and ``next_seq`` increments. There is at most one grant per cycle. A request
that is next in sequence but whose bank still holds an earlier lane operation
waits, and so does every later sequence number.

The ACK decoder fills one ACK operation register and the register port fills
one command operation register, both shared by the four banks. Each of the
three operation registers accepts a new operation only in the cycle after its
previous one has issued, because its full flag is read from a flop.

Bank pipeline
-------------

An operation that issues in cycle *a* passes these stages.

=======  =======  =========================================================================
Stage    Cycle    Work
=======  =======  =========================================================================
A        *a*      Issue: pick one operation, look up the write-back buffer, read the live
                  macro on a miss and allocate a buffer entry, or write back a dirty entry
R        *a* + 1  Read (or, for a register write, write) the static macros. The live macro
                  output of a miss is registered at the end of this cycle
X        *a* + 2  Read-modify-write of the live word. The new word is written into the
                  buffer entry and the bank response register is loaded, with the static
                  macro outputs taken straight into it
C        *a* + 3  Crossbar: the bank response is registered at the table's output port for
                  its lane, or in the register response register
=======  =======  =========================================================================

The output port drives ``lane_rsp_valid`` (or ``cfg_rsp_valid``) in cycle
*a* + 4.

Issue priority
~~~~~~~~~~~~~~

Each bank issues at most one operation per cycle. The candidates, highest
priority first:

1. the reset sweep,
2. the ACK operation, if its connection is in this bank,
3. the register command operation, if its connection is in this bank,
4. the bank's lane operation.

Only the highest candidate that is present may issue. If it stalls, nothing
else issues in the bank in that cycle, so operations on one bank issue in
priority order and a lower request never overtakes a waiting higher one.

A write-back is not an operation. It uses the live macro alone, in any
cycle in which the issued operation does not read the live macro (a buffer
hit, an operation that needs no live word, or no operation).

Stalls
~~~~~~

These are every stall in the table.

* A grant waits while its bank's lane operation register is full.
* An operation stalls in A when it misses in the buffer and no entry is
  replaceable. The live macro is then free, so a write-back runs in that
  cycle if an entry is dirty.
* A lower-priority candidate waits while a higher one is present in its bank.
* The ACK decoder holds its head beat while the ACK operation register is full
  and the beat completes a Largest Acknowledged field.
* An operation register that has just issued accepts its next operation one
  cycle later.

Write-back buffer
-----------------

Each bank has four fully associative entries. An entry holds a valid flag, a
dirty flag, the 8-bit macro address and the 128-bit live word.

In stage A the operation's address is compared with every valid entry.

* On a hit, the operation takes the entry's index and does not read the live
  macro.
* On a miss, the live macro is read and an entry is allocated at once: its
  address is written and it becomes valid and clean at the end of cycle *a*.
  The word arrives in X. The entry chosen is the lowest-numbered invalid
  entry, else the lowest-numbered replaceable one. An entry is replaceable
  when it is valid, clean, and not the entry of the operation in R or in X.
  A clean entry holds the same word as the macro, so replacing it loses
  nothing.

At the end of R the live word is registered for X. On a miss it is the live
macro output. On a hit it is the entry's word, except when the operation in X
updates that same entry in that cycle, in which case X's new word is taken
instead. This forward from X to R is the only bypass in the table. Because a
miss allocates its entry in A, a later operation on the same connection always
hits, so back-to-back operations on one connection see each other's results
(the older one's word arrives through the forward, an operation two or more
cycles older has already written the entry). X writes the new word into the
entry, and sets the dirty flag if the word changed.

Write-back picks the lowest-numbered dirty entry, writes its word to the live
macro at its address and clears its dirty flag. If X sets the dirty flag of the
same entry in the same cycle, the flag stays set, and the entry is written
back again later with the newer word.

The buffer keeps these rules. A connection is in at most one entry. While an
entry is valid it holds the newest word of its connection, or the newest word
is in flight in R or X towards it. A dirty entry is never replaced, so the
macro is only stale for a connection whose entry is valid.

Read-modify-write rules
-----------------------

A lane operation assigns the next packet number and increments it. It is
dropped (``lane_rsp_drop``) and leaves the word unchanged when the connection
is invalid or in error. It sets the error flag and is dropped when its
unacknowledged count reaches 2^31. When the next packet number is 2^60 - 1 it
is still assigned and sent, and the error flag is set instead of the increment,
so the following packet, whose number would pass 2^60 - 1, is refused. The
unacknowledged count is next minus largest when the
acknowledged flag is set, and next plus one otherwise. Otherwise
``lane_rsp_pn`` is the old next packet number and the word stores next plus
one. The response also carries DCID, DCID length, key, largest acknowledged
and the acknowledged flag, as they were before this operation.

An ACK operation is ignored (word unchanged, ``cfg_ack_ignored``) when the
connection is invalid or when the frame's Largest Acknowledged is at or above
the next packet number. Otherwise largest acknowledged becomes the larger of
its old value and the frame's, the acknowledged flag is set and
``cfg_ack_applied`` pulses. The event pulses in cycle *a* + 4 for an ACK that
issued in *a*. A frame of another type or a malformed frame takes
no bank but leaves the ACK operation register in the same way, and its
``cfg_ack_ignored`` pulse is delayed to the same stage, so the two event
outputs never pulse for two frames in one cycle.

Register commands
-----------------

The register port takes one command at a time. ``cfg_req_ready`` is high
while no command is in the table, the sweep is done and no sleep request is
seen. It falls in the cycle after a transfer and rises again in the cycle in
which ``cfg_rsp_valid`` pulses. The top's register port never issues the
unused command code 3; should it reach the table, it is served as a read.

=============  ===========================================================================
Command        Passes
=============  ===========================================================================
Read           One pass. R reads the static macros, X takes the live word. The whole
               state goes to ``cfg_rsp``.
Write          One pass. R writes DCID and key into the static macros. X sets the DCID
               length and the valid flag and keeps the rest of the word.
Initialize     Two passes. The first reads the live word. If the connection is valid the
               command is refused (``cfg_rsp_refused``) and nothing changes. Otherwise a
               second pass writes DCID and key in R and replaces the whole word in X
               (valid set, error cleared, the other fields from the request).
=============  ===========================================================================

Between the two passes of an initialize, no other operation can change an
invalid connection's word, so the first pass's decision still holds. The
static macros are written in R of the second pass, before its X makes the
connection valid, so no lane sees the new valid flag with the old DCID or key.
``cfg_rsp_valid`` pulses in cycle *a* + 4 of the last pass.

ACK decoder
-----------

The ACK port has a two-entry skid buffer whose ``ack_tready`` flop is high
while the buffer will hold at most one beat and the table is running. The
decoder takes the head beat of the buffer. On the first beat of a frame it
records the connection (``ack_tuser``) and the type (byte 0), and reads the
varint length from byte 1. A 1, 2 or 4-byte Largest Acknowledged lies in
bytes 1 to 4 of the first beat. An 8-byte one takes bytes 1 to 7 of the first
beat and byte 0 of the second. The beat that completes the field loads the ACK
operation register, and the remaining beats of the frame are discarded until
``ack_tlast``. A type other than 0x02 or 0x03, or a field that the frame's
``tkeep`` or ``tlast`` cuts short, gives an ignored frame.

Reset sweep
-----------

``rst_n`` is registered once inside the table, and every flop has a
synchronous reset on that copy or none (wide data registers). After the
reset is released, the sweep issues in every bank for 256 cycles, one address
a cycle. It writes a zero word into the live macro in A and zero words into
the static macros in R, so every connection is invalid with DCID, key and
packet numbers 0. All buffer entries are invalid after reset. ``cfg_ready``
rises in the cycle after the last sweep issue, and the lane, ACK and register
readies rise one cycle later. Nothing is accepted before then.

Sleep
-----

``idle`` is a flop, high when no holding register, operation register,
pipeline stage, response register, skid buffer entry, partly read ACK frame
or register command is busy. Dirty buffer entries do not count, because their
words stay in the flops while the clock is stopped. Every ready is a flop
that is low in the cycle after ``sleep_req`` is first seen, so a transfer in
the cycle in which ``sleep_req`` rises is still taken and finished.
``sleep_ack`` rises once ``sleep_req`` is high, every ready is low and the
table is empty. When ``sleep_req`` falls, ``sleep_ack`` falls and the readies
return in the next cycle.

Latency
-------

Cycles are counted from the cycle in which the transfer takes place.

======================================================  =====================================
Path (without contention)                               Cycles
======================================================  =====================================
Lane request transfer to ``lane_rsp_valid``             6 (the bound is 7)
Issue in A to ``lane_rsp_valid`` or ``cfg_rsp_valid``   4
ACK beat that completes the field to issue in A         2
ACK beat to the buffer entry update (end of X)          4
======================================================  =====================================

A lane request that transfers in cycle *t0* is in its holding register in
*t0* + 1, where it is granted if it is next in sequence and its bank's lane
operation register is empty. It issues in *t0* + 2 if no ACK, register
command or stall meets it in its bank, and ``lane_rsp_valid`` is high in
*t0* + 6.

An ACK whose final beat (or the earlier beat that completes Largest
Acknowledged) transfers in cycle *t* issues in *t* + 2 when the ACK operation
register is free in *t* + 1 and its bank does not stall it in *t* + 2. A lane
request granted in cycle *g* cannot issue before *g* + 1, and in *t* + 2 the
ACK has priority over it, so every lane request granted in *t* + 1 or later
sees the ACK. The specification's bound is *t* + 7 at the top's ``ack`` port,
of which the top's slice takes 1 cycle, or 3 when it has to wake the table, so
the table's share is at most 4 cycles and it uses 1.

The RTL asserts these bounds with concurrent assertions: the grant in the
cycle a request is next in sequence with its bank register free, the issue in
the next cycle when nothing else in the bank is present and no stall occurs,
the response four cycles after issue, the end-to-end 6-cycle lane bound under
those conditions, the ACK issue two cycles after its completing beat under the
stated conditions, and that no lane operation issues in a bank while an ACK
operation for that bank waits.
