.. ============================================================================
.. microarchitecture.rst   units, inter-unit signals and pipeline timing
.. ============================================================================

=====================================
Tephroite-SCH credit scheduler units
=====================================

1. Units
========

The block is one flat level, ``credit_scheduler``, whose top module only
connects the units below. Each module is in a file of its own name under
``rtl/``.

========================  =========  ==============================================================
Module                    Instances  Function
========================  =========  ==============================================================
``message_ingest``        1          Pin registers of both input streams, record decode, routing
                                     of updates to the bank queues, configuration writes
``config_registers``      1          Register map of the interface specification, section 4
``bank_pipeline``         8          One bank, two ports: update queue, both memories, class
                                     choice, counter updates, eligibility messages, grant records
``update_queue``          8          First-in first-out queue of ``UPDATE_QUEUE_DEPTH`` + 2 updates
``bank_memory``           16         One ``fakeregfile_64x64`` macro with a clock gate on each clock pin
``eligibility_matrix``    1          32 x 16 eligibility bits and the grant-done bookkeeping
``matcher``               1          Grant cycle timer, masks, pointers, pause and token gating
``grant_arbiter``         16         32-input round-robin arbiter of one port
``accept_arbiter``        32         16-input round-robin arbiter of one source
``port_pacer``            16         Token bucket of one port
``reference_ticker``      1          4-bit Gray count on ``ref_clk``
``tick_receiver``         1          Synchronized Gray count, one tick pulse a reference period
``grant_packer``          1          Record buffer, beat compaction, grant stream
``clock_gate``            many       Wrapper of a kit integrated clock gate, strength by ``DRIVE``
``synchronizer``          5          Two-stage synchronizer
``reset_synchronizer``    3          Asynchronous assertion, synchronous release, test bypass
========================  =========  ==============================================================

Every flip-flop of the core domain is reset synchronously by
``core_rst_n_sync``, the output of the core reset synchronizer, except the
synchronizer's own two stages. A unit may register that reset once locally to
cut its fanout. Memories are not reset. The reference domain alike uses
``ref_rst_n_sync``.

The gate that takes ``req_ready``, ``arr_ready`` and ``grant_valid`` low
during a core reset is driven by a third synchronizer on ``core_rst_n``
(``port_rst_n_sync``), which is placed near those pins. Its release can
differ from the core synchronizer's by one clock. This is harmless, because
each of these outputs stays low after release until the counter memories are
cleared.

2. Grant cycle timing
=====================

The matcher owns ``phase``, a free-running counter of the six clocks of a
grant cycle, 0 to 5, which starts at 0 after reset. Its value is the index of
the current clock (c0 to c5), and other units use it as it is, without a
register in between. The pipeline of one grant cycle N is given in the
following table, with clocks counted from c0 of cycle N.

=======  ==========  ====================================================================
Clock    Phase       Work
=======  ==========  ====================================================================
0        c0 of N     Grant phase 1. ``port_ok`` is formed and held for the cycle.
1        c1 of N     Accept phase 1. Pointers move.
2, 3     c2, c3      Grant and accept phase 2
4, 5     c4, c5      Grant and accept phase 3. Final matches registered at the end of c5.
6        c0 of N+1   ``match_valid`` and ``match_source`` are presented for this clock alone.
                     Pacers spend. The matrix clears matched bits. Banks register the match.
7        c1 of N+1   Bank reads the even port's pair
8        c2 of N+1   Even port: class choice, write-back, record and grant-done registered.
                     Odd port's pair read.
9        c3 of N+1   Even record registered at the packer. Odd port: class choice,
                     write-back, record and grant-done registered.
10       c4 of N+1   Odd record registered at the packer. First beat registered at
                     ``grant_data``.
11       c5 of N+1   Second beat registered at ``grant_data``.
12       c0 of N+2   Odd port's grant-done has reached the matrix bit.
=======  ==========  ====================================================================

The first beat is on the pins 5 clocks after the last accept of c5, and the
second beat 6 clocks after it, against a bound of 7.

3. Inter-unit signals
=====================

The signals between the units are given in the following table. All are
driven from flip-flops unless the table says otherwise.

=============================  ======================  ===============================================================
Signal                         From, to                Meaning
=============================  ======================  ===============================================================
``update_valid[b]``,           ingest, bank ``b``      One update for bank ``b`` this clock. Entry bits: 17 kind
``update_entry[b][17:0]``                              (0 request, 1 arrival), 16:11 row, 10:8 class, 7:0 credits.
                                                       The row is ``{port[0], source}``. The entry register loads
                                                       only at a send to bank ``b`` and keeps its record until the
                                                       bank's queue takes it.
``update_pop[b]``              bank ``b``, ingest      Bank ``b`` took its queue head in the clock before, and the
                                                       entry left at the edge that began this clock. The ingest
                                                       keeps a credit counter per bank, starting at
                                                       ``UPDATE_QUEUE_DEPTH`` + 2 (the queue's entries and the
                                                       update register), takes a credit at each send, and sends
                                                       with a credit in hand or in a clock of ``update_pop``, whose
                                                       credit the counter takes back at the coming edge.
``init_done[b]``               bank ``b``, ingest,     Bank ``b`` has cleared all 64 rows of both memories.
                               matcher                 Nothing is accepted and no cycle starts until all 8 are 1.
``config_valid``, address,     ingest, registers       One configuration write this clock
data
``cap_write[p]``               registers, bank         One-clock pulse: the cap of port ``p`` was written
``phase[2:0]``                 matcher, all            Index of the current clock in the grant cycle
``cycle_active``               matcher, packer         The current grant cycle was started (held for its six clocks)
``packer_room``                packer, matcher         Sampled by the matcher in c5. If 1, the next cycle starts.
                                                       The packer must then be able to take 16 more records.
``match_valid[p]``,            matcher, banks,         High in c0 only: port ``p`` was matched in the cycle that just
``match_source[p]``            matrix, pacers          ended, to this source.
``match_sequence[13:0]``       matcher, packer         Sequence number of the cycle whose matches were presented in the
                                                       last c0. Stable from that c0 to the next.
``eligible[p][s]``             matrix, matcher         The pair is eligible as far as the matrix knows.
``elig_valid[b]``, row,        bank ``b``, matrix      One eligibility message: the pair's value after the bank's
value, done                                            operation of the last clock. ``done`` marks a grant-done.
``token_one[p]``,              pacer, matcher          Bucket holds at least one credit, at least two credits
``token_two[p]``
``refund[p]``                  bank, pacer             One-clock pulse: a grant of port ``p`` was dropped
``record_valid[b]``,           bank ``b``, packer      One grant: record bits 11:7 source, 6:3 port, 2:0 class
``record[b][11:0]``
``tick``                       tick receiver, pacers   One-clock pulse, one reference period has passed
=============================  ======================  ===============================================================

4. Matcher
==========

In c0 the matcher forms ``port_ok[p]``, which is 1 when the cycle is active,
the registered ``pause[p]`` is 0, and the port's token bit allows a grant:
``token_two[p]`` when the port was matched in the cycle slot just before, else
``token_one[p]``. The result is used in c0 and held in a register for c2 and
c4.

In each grant phase, port ``p`` requests source ``s`` when ``eligible[p][s]``
and ``port_ok[p]`` are 1, neither is matched yet in this cycle, and ``s`` is
not the port's match of the previous cycle. The matcher keeps the previous
cycle's matches itself, because the matrix clears a matched bit only at the
end of c0. Each grant arbiter picks the first requesting source at or after
its pointer, and the 16 one-hot grants are registered. In each accept phase,
source ``s`` sees the grants of every port to ``s``, and its arbiter picks the
first at or after its pointer. Matched masks and each port's matched source
are registered. In c1 only, an accepted grant moves the port's pointer to
``s + 1`` and the source's pointer to ``p + 1``.

The pointer loop from c1 to the next grant phase cannot be pipelined. Both
phases are single-clock paths from registers through one arbiter, and are
kept short so that the final drop's priority planes fit.

5. Eligibility matrix
=====================

The matrix holds one bit for each pair. A message sets the pair's bit to its
value. In the c0 in which ``match_valid[p]`` is presented, the bit of each
matched pair is cleared and the pair is marked as waiting for its grant-done.
While a pair waits, plain messages for it are ignored, including one that
arrives in that c0, and its grant-done message sets the bit and ends the
wait. Messages from one bank arrive in the order of the bank's operations, so
every message after a grant-done reflects the state after the grant.

6. Bank pipeline
================

A bank performs one operation a clock, fixed by ``phase``: the even port's
grant reads in c1, the odd port's grant in c2, and updates read in c3, c4, c5
and c0. A grant slot with no match stays idle. An update slot takes, in
turn, the next queued update or the next step of the cap pass, when both
are waiting. ``update_pop`` is registered from the take, so it crosses the
die to the ingest from a flip-flop in the clock after the bank took the
entry, and the ingest may send on it in that clock.

The queue holds ``UPDATE_QUEUE_DEPTH`` + 1 entries, and the ingest's update
register for the bank holds one record more: it loads only at a send to the
bank, behind a clock gate of its own, and a record that meets a full queue
stays in it, marked by the bank's ``update_held`` flip-flop, until the queue
has room. A record transferred at an edge can leave the queue three edges
later at the earliest, and at its rate of two updates in three clocks the
bank would have taken two updates in that time, so these two hold the
updates in transit and the bank absorbs ``UPDATE_QUEUE_DEPTH`` updates
beyond its rate before the ingest holds a stream (*Tephroite-SCH block
specification*, section 2.2).

Each operation reads its row in one clock and writes it back at the end of
the next. The memory is never used for a read and a write of one row at the
same edge, so an operation whose row was written by the operation before it
takes the written data from the pipeline instead.

The request memory row holds class counters 0 to 7 in bits 7:0 to 63:56. The
credit memory row holds the outstanding count in bits 15:0 and the deficits of
classes 2 to 7 in bits 23:16 to 63:56. The bank also keeps two flip-flops for
each of its 64 pairs, ``has_request`` and ``below_cap``, so that an operation
that reads one memory can still form the pair's eligibility.

A grant operation checks that the pair has a request and is below the cap,
chooses the class, takes one credit from the class counter, adds one to the
outstanding count, updates the deficits, and registers the grant record and
a grant-done message. If the check fails, nothing is written, a grant-done
message carries the pair's present eligibility, and ``refund`` is pulsed.

A cap pass reads the credit memory rows of the bank's 64 pairs one a step,
recomputes ``below_cap``, and sends a plain message for each. A bank has one
pass, with a row index over both ports and a count of steps left. A cap
write to either port sets the count to 64 and leaves the index where it is,
so the pass goes on from the row it has reached and reads every row of the
bank after the last write, and writes to one port never hold back the
other. The cap is registered with each operation as it reads, so a grant
check or pass step uses the cap of one clock earlier.

With a full update queue, update slots go to the queue and to the pass in
turn, so the pass takes two steps in every 6 clocks, 2 and 4 clocks apart.
The write's pulse reaches the bank one clock after the register, the first
step reads within 4 clocks more, the 63 steps after it take at most 190
clocks, and the last flag is written 2 clocks after its read, so every pair
is checked against a cap within 197 clocks of the write, against the 256 of
the interface specification. In simulation at depths 4, 5, 8 and 12 the
flag of the last pair reached the matrix at most 202 clocks after the
write's transfer, which includes the 7 clocks to the register and 2 from the
flag to the matrix.

7. Pacers and reference time
============================

The reference ticker counts ``ref_clk`` periods in a 4-bit Gray code, and
raises ``running`` one clock after its reset is released. The count starts
one clock after ``running`` rises, so that the first step never crosses
together with ``running``. The tick receiver
passes each of the five bits through a ``synchronizer``. It takes the count as
its base once ``running`` is 1 and two successive samples agree. After that a
step of exactly one gives a tick, no step gives nothing, and any larger step,
or ``running`` at 0, makes the sample the new base (or drops the base) with
no tick. A step of one becomes a tick two clocks later, and is dropped if
``running`` has fallen meanwhile, because a reference reset clears the count
and ``running`` at one edge but their samples can arrive up to two clocks
apart.

A pacer's bucket is 20 bits, 8 integer and 12 fractional. A tick adds
``rate`` and saturates at ``depth`` credits. ``spend`` and ``refund`` each
move the bucket by one credit, and the bucket saturates at 0 and at
``depth``. ``token_one`` and ``token_two`` are registered from the bucket.

8. Grant packer
===============

The packer holds 48 records in six rows of eight. Row 0 is the beat on
``grant_data``, and the other rows queue behind it. When a beat leaves,
every row moves up by one, so no wide read multiplexer is needed. The packer
compacts the records that arrive in one clock (up to eight, one per bank)
into the lowest free positions, and stamps each with ``chip_id`` and
``match_sequence`` as it arrives.

The matcher samples ``packer_room`` in c5, so the decision to start cycle
N+1 is taken before any record of cycle N has arrived, and while the second
beat of cycle N-1 is still being formed. If ``grant_ready`` then stays low,
the packer must hold three cycles of records (48). ``packer_room`` is 1 when
the positions in use after the current edge, plus the records still to come,
come to 32 or less. A beat that leaves at the edge counts as free, and a beat
holding any word counts as eight. Records still to come are 16 for the
current cycle, plus 16 for the previous cycle up to c3, 8 in c4 and none in
c5. With ``grant_ready`` high, the count in c4 is exactly 32 (eight in use,
24 to come), so a cycle starts every 6 clocks.

9. Clock gating
===============

Registers that load rarely or in groups sit behind a ``clock_gate``: the
configuration registers by group, the update queue entries, and the packer's
buffer entries. The wrapper instantiates ``ICGx1_ASAP7_75t_R`` for them with
its test enable on ``scan_en``, so that every flip-flop is clocked during
shift.

Each clock pin of a register file has a gate of its own inside
``bank_memory``, which instantiates ``ICGx8DC`` (``GATE_DRIVE``). The read
gate of a memory opens on the same signal as its ``ren_in``
(``read_request`` or ``read_credit``), formed in the clock of the read from
the phase, ``match_held``, the slot flip-flops and the queue head. The write gate
opens on ``request_write_early`` or ``credit_write_early``, which are
``~init_done | op_request | op_grant`` and ``~init_done | op_arrival |
op_grant``. They cover ``request_write`` and ``credit_write``, since
``grant_ok`` implies ``op_grant``, and they come from flip-flops alone, so
the grant check stays off the gates' enable paths. The assertions
``request_write_gated`` and ``credit_write_gated`` hold this. The macros keep
their exact enables, so they see the same edges with enables high as
without gates.
