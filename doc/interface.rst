.. ============================================================================
.. interface.rst   ports, records, registers and ordering rules
.. ============================================================================

========================================
Tephroite-SCH credit scheduler interface
========================================

1. Overview
===========

The block ``credit_scheduler`` grants 1 KB credits to up to 32 source chips
for the 16 egress ports of one fabric-access chip. It runs on ``core_clk``
(800 MHz) and counts pacing time on ``ref_clk`` (156.25 MHz), which is
asynchronous to ``core_clk``. Everything that a user can see at the ports is
specified here, precisely enough to build a model and a testbench from it.

2. Ports
========

Every stream input but ``grant_ready`` is captured in a flip-flop at the pin,
and so is ``pause``. ``grant_ready`` drives the grant packer's shift and
clock-gate enables directly, within its 560 ps inside budget. Every output is
driven from a flip-flop. The only gates after an output flip-flop are on
``req_ready``, ``arr_ready`` and ``grant_valid``, which are ANDed with the
core domain's running signal (section 7), and on each ``scan_out``, which is
ANDed with ``test_mode`` (section 8). The ports are listed in the following
table. Budgets apply in functional mode and count from the mean clock arrival
at the registers.

=================  =====  =====  ======  =============================================
Port               Dir    Width  Side    Description
=================  =====  =====  ======  =============================================
``core_clk``       in     1      south   Core clock, 800 MHz
``core_rst_n``     in     1      south   Core reset, active low, asynchronous assertion
``ref_clk``        in     1      south   Pacing reference clock, 156.25 MHz
``ref_rst_n``      in     1      south   Reference reset, active low, asynchronous
``req_valid``      in     1      north   Request stream valid, input delay 650 ps
``req_data``       in     64     north   Request or configuration record
``req_ready``      out    1      north   Request stream ready, output delay 600 ps
``arr_valid``      in     1      east    Arrival report valid, input delay 500 ps
``arr_data``       in     32     east    Arrival report
``arr_ready``      out    1      east    Arrival report ready, output delay 625 ps
``pause``          in     16     east    Port pause vector, input delay 450 ps
``grant_valid``    out    1      north   Grant stream valid, output delay 625 ps
``grant_data``     out    256    north   Up to eight grant words
``grant_ready``    in     1      north   Grant stream ready, input delay 650 ps
``scan_en``        in     1      south   Scan shift enable, 0 in functional mode
``test_mode``      in     1      south   Test mode, 0 in functional mode
``scan_in``        in     17     south   Scan chain inputs (16 core, 1 reference)
``scan_out``       out    17     south   Scan chain outputs
=================  =====  =====  ======  =============================================

In functional mode the scan ports take the tightest budgets of the table
(input 650 ps, output 625 ps). In scan shift mode every port is budgeted at
40% of the 10 ns tester period.

All three streams use the usual valid/ready handshake. A transfer takes place
on a rising edge of ``core_clk`` at which valid and ready are both 1. A sender
must hold valid and data until the transfer. ``pause`` is sampled on every
clock and needs no handshake.

3. Records
==========

3.1 Request stream
------------------

Each 64-bit record on ``req_data`` carries a type in bits 63:62. The
following table gives the types.

=======  ==========================================================
Type     Meaning
=======  ==========================================================
``01``   Credit request
``10``   Configuration write
``00``   Discarded on transfer, no other effect
``11``   Discarded on transfer, no other effect
=======  ==========================================================

The fields of a credit request are given in the following table. Bits that
are not listed are ignored.

========  =========  =====================================================
Bits      Field      Meaning
========  =========  =====================================================
63:62     type       ``01``
28:24     source     Source chip, 0 to 31
19:16     port       Egress port, 0 to 15
10:8      class      Traffic class, 0 (highest) to 7
7:0       credits    Credits wanted, added to the pair's class counter
========  =========  =====================================================

The fields of a configuration write are given in the following table.

========  =========  =====================================================
Bits      Field      Meaning
========  =========  =====================================================
63:62     type       ``10``
47:32     address    Register address (section 4)
31:0      data       Register data, right-aligned
========  =========  =====================================================

A source must keep at most 255 ungranted credits for each port and class. The
class counter saturates at 255, so any excess over 255 is lost and is never
granted.

3.2 Arrival reports
-------------------

Each 32-bit report on ``arr_data`` returns credits to a pair's outstanding
count. The fields are given in the following table.

========  =========  =====================================================
Bits      Field      Meaning
========  =========  =====================================================
28:24     source     Source chip, 0 to 31
19:16     port       Egress port, 0 to 15
7:0       credits    Credits whose cells have arrived
========  =========  =====================================================

The outstanding count is decreased by the credits and held at zero. Credits
reported beyond the count are ignored.

3.3 Grant stream
----------------

A beat on ``grant_data`` carries up to eight 32-bit grant words. Lane ``i``
occupies bits ``32*i+31`` to ``32*i``. Each word grants one credit to one
pair. Its fields are given in the following table.

========  =========  =====================================================
Bits      Field      Meaning
========  =========  =====================================================
31        valid      1 for a grant, 0 for an empty lane
30:26     source     Source chip granted
25:22     port       Egress port granted
21:19     class      Class whose counter was charged
18:14     chip       Chip identifier (register ``CHIP_ID``)
13:0      sequence   Number of the grant cycle that made the match
========  =========  =====================================================

Valid words fill lanes from lane 0 upwards, and an empty lane is all zeros.
A beat with ``grant_valid`` high has a valid word in lane 0. The order of the
grants of one grant cycle, across lanes and across beats, is free. Words of
different grant cycles leave in the order of the cycles, and where two cycles
share a beat, the earlier cycle's words are in the lower lanes. The
sequence number counts grant cycles that were started, from 0 after a core
reset, and wraps at 16,384. The chip identifier is the one configured when the
word was packed.

4. Registers
============

Registers are written by configuration records only and cannot be read back.
A write to an address that is not listed has no effect. Every register takes
its reset value on a core reset. The map is given in the following table.

=====================  ==============  ====  =====  ====================================================
Address                Name            Bits  Reset  Meaning
=====================  ==============  ====  =====  ====================================================
``0x0000``             ``CHIP_ID``     4:0   0      Chip identifier placed in every grant word
``0x0012``-``0x0017``  ``QUANTUM2-7``  7:0   1      Deficit quantum of classes 2 to 7, where 0 acts as 1
``0x0100``-``0x010F``  ``RATE0-15``    15:0  1280   Port pacing rate, credits per reference tick, 4.12
``0x0200``-``0x020F``  ``DEPTH0-15``   7:0   8      Port token bucket depth, whole credits
``0x0300``-``0x030F``  ``CAP0-15``     15:0  0      Outstanding credit cap of each pair of the port
=====================  ==============  ====  =====  ====================================================

The reset value of ``RATE`` (1280) is one port at 400 Gb/s, 0.3125 credits a
reference tick. A cap of 0 allows no grant, so the block grants nothing after
a reset until the caps have been written.

5. Operation
============

5.1 Requests and outstanding credits
------------------------------------

The block keeps, for each pair of source and port, eight 8-bit class request
counters and a 16-bit outstanding count. A credit request adds its credits to
the class counter (saturating at 255). An arrival report subtracts from the
outstanding count (held at zero). A grant takes one credit from one class
counter and adds one to the outstanding count.

A pair is eligible when at least one of its class counters is non-zero and its
outstanding count is below the port's cap. A pair never receives more grants
of a class than were requested, and never holds more outstanding credits than
the cap.

5.2 Grant cycle
---------------

A grant cycle lasts 6 clocks and matches sources to ports in three iterations
of request, grant and accept. In each iteration every unmatched, unpaused
port that holds a token grants to the first eligible unmatched source at or
after its round-robin pointer, and every source accepts the first granting
port at or after its own pointer. When a grant is accepted in the first
iteration, the port's pointer moves to one beyond the source and the
source's pointer to one beyond the port. Pointers do not move in later
iterations. A cycle issues at most one grant to each source and each port.

Every pointer is 0 after a core reset. The first grants after a reset
therefore go to the lowest-numbered eligible source of each port, and each
source accepts the lowest-numbered port that grants to it.

A pair that is matched in one grant cycle is not matched in the next cycle
that is started. A cycle slot that is skipped for lack of room on the grant
stream does not count.

A cycle is started only when the grant stream has room for its 16 possible
grants. With ``grant_ready`` held high, a cycle is started every 6 clocks.
The grant words of a cycle leave on ``grant_data`` at most 7 clocks after the
cycle's last accept, in one beat or two.

While ``grant_ready`` is low, the block holds at most six beats of grant
words, counting those of cycles already started, and a new cycle needs two of
them free. Once ``grant_ready`` is high again a beat leaves on every clock,
and the room is checked once a cycle. A cycle is therefore started at most 7
clocks after the first edge at which ``grant_ready`` is high again, and one
every 6 clocks after it while ``grant_ready`` stays high. The words of that
first cycle have all left at most 20 clocks after the edge: 7 clocks to its
start, 6 to its last accept and the 7 given above.

5.3 Class choice
----------------

A grant is charged to class 0 if its counter is non-zero, else to class 1 if
its counter is non-zero. Otherwise classes 2 to 7 share the grants by deficit
round robin. Each pair keeps a deficit counter for each of these classes. The
grant goes to the lowest-numbered requesting class whose deficit is non-zero,
and that deficit falls by one. When no requesting class has a deficit left,
every class of the pair is first given its quantum if it is requesting and 0
if not. Over a long backlog, classes 2 to 7 therefore receive grants in
proportion to their quanta.

When the match reaches the pair's counters, the request and the cap are
checked again. If the pair has no request left or has reached the cap, the
grant is dropped, no word is sent, and the port's token is returned.

5.4 Pacing
----------

Each port has a token bucket, counted in credits with 12 fractional bits.
Every ``ref_clk`` period (a tick) adds ``RATE`` to the bucket, which saturates
at ``DEPTH`` credits. Each grant of the port takes one credit. A port takes
part in a grant cycle only if its bucket holds one credit or more, or two
credits or more when the port was matched in the cycle slot just before,
because that match has not yet been subtracted when the next cycle starts. A
rate change takes effect at the next tick. A lowered ``DEPTH`` holds the
bucket at the new depth from the port's next tick, grant or returned token,
and until then the bucket keeps its value.

A tick reaches the token check 7 ``core_clk`` edges after the rising edge of
``ref_clk`` that ends its period, or 8 when a synchronizer resolves late.

5.5 Pause
---------

A port whose ``pause`` bit is 1 at the clock before a grant cycle starts
takes no part in that cycle. A match already made is not withdrawn by a later
pause, and its grant word is sent.

5.6 Caps
--------

A cap write makes the port's bank pass over its 64 pairs, those of both its
ports, and recompute whether each is below the cap of its port. Pass steps
and queued updates take turns at the bank's update slots. A cap write
therefore takes effect for every pair of the port within 256 clocks, even
with a full update queue and whatever writes follow to either port of the
bank. Until then, a pair whose
cap was lowered below its outstanding count can still be matched, and that
grant is dropped at the check of section 5.3. A pair whose cap was raised
becomes eligible without any further request or arrival report.

A cap write to either port of a bank whose pass is under way gives the pass
64 more steps from the row it has reached. Until the pass reaches them, the
bank's other pairs keep the eligibility of their last check.

6. Ordering and contention
==========================

Where two events meet on one pair or one resource, the outcome is given in
the following table.

======================================================  ============================================================
Events                                                  Outcome
======================================================  ============================================================
Two updates (requests or arrival reports) to one pair   Both are applied, in the order of transfer
A request and an arrival report transferred together    Both are applied, and their order is free
A grant and an update to one pair                       Both are applied, and their order is free
Two configuration writes                                Applied in the order of transfer
A cap write and grants in flight                        Each grant is checked against the cap in force at its check
A quantum write and a deficit round                     The new quantum is used from the next refill
A rate or depth write and a tick                        The new rate is used from the next tick, and the new
                                                        depth from the port's next tick, grant or returned token
A chip identifier write and grants in flight            Words packed after the write carry the new identifier
A pause bit and a match in flight                       The match stands, and the pause applies from the next cycle
======================================================  ============================================================

The freedom of order in the table is bounded in time. An update or a
configuration write is in force within the bound of the following table,
counted in core clocks from the edge of its transfer. A check or a packed
word after that sees it, and one before may or may not. The bound of an
update depends on D, the update queue depth that the block is built with
(``UPDATE_QUEUE_DEPTH``, accepted from 4 to 12 and 4 in the delivered block).

=============================  ===============================  ==============================================================
Record                         Bound                            In force
=============================  ===============================  ==============================================================
Request or arrival report      3D + 16 clocks at even D and     Applied to the pair's counters and seen by every later check,
                               3D + 17 at odd D (28 at D = 4,   and by the pair's eligibility for matching 3 clocks later
                               40 at 8, 52 at 12)
Configuration write            12 clocks                        Held in its register
=============================  ===============================  ==============================================================

Both bounds follow from the pipeline given in *Tephroite-SCH credit scheduler
units*, sections 3 and 6, and hold at each accepted depth. The worst case has
cap passes running and both streams sending to one bank. Ready is raised only
while the ingest can hold every record offered, so at most one record of the
same stream is ahead of a transferred record, and that record is at the head
of its stream in the clock before the transfer at the latest. A record at the
head waits for a credit of its bank. The bank's queue and the ingest's update
register hold D + 2 entries less the bank's credits, and a credit can be
used from the edge at which its entry leaves the queue. A bank with queued entries
takes one in at least every other update slot, even during a cap pass, so at
the slowest its credits return 2 and 4 clocks apart in turn. The head, which
shares them with the other stream, takes the second and is sent within 5
clocks of reaching the head. The record ahead has therefore been sent within
4 clocks of the transfer, and a configuration write behind it is in force 3
clocks later, at 7 clocks, within the 12 of the table. An update reaches the
head within 5 clocks and is sent within 10. At most D + 1 entries are then
ahead of it, and with takes 2 and 4 clocks apart in turn the bank has taken
them and the update within 3D + 5 clocks more at even D and 3D + 6 at odd D.
The bank's next operation sees the update, at 3D + 16 clocks at even D and
3D + 17 at odd D. The eligibility that the matcher reads (section 5.1)
follows 3 clocks later, because the bank's message is registered after the
operation and again at the matrix.

7. Resets
=========

Each reset is asserted asynchronously and released in step with its own
clock. The two domains are reset independently, as given in the following
table.

===============================  ========================================================================
Event                            Outcome
===============================  ========================================================================
``core_rst_n`` low               ``req_ready``, ``arr_ready`` and ``grant_valid`` fall at once, even with
                                 the clock stopped. No transfer takes place while it is low. All
                                 counters, registers, pointers and queued work of the core domain are
                                 cleared, and grants in flight are lost.
``core_rst_n`` released          The block clears its counter memories, then raises ``req_ready`` and
                                 ``arr_ready``. They are first 1 after the 68th rising edge of
                                 ``core_clk`` that follows the release of ``core_rst_n``, so the first
                                 transfer can take place at the 69th. Grant cycle 0 starts at the edge
                                 at which ready rises.
``ref_rst_n`` low alone          No tokens accrue. The core domain goes on running and spends the tokens
                                 already in the buckets.
``ref_rst_n`` released           The first tick ends at the fourth rising edge of ``ref_clk`` after
                                 ``ref_rst_n`` rises, and reaches the token check as given in section
                                 5.4. No tokens are added for the time in reset.
``core_rst_n`` low alone         The reference domain goes on counting. Ticks during the reset are lost.
===============================  ========================================================================

The edge counts of the table hold with ``test_mode`` at 0. A reset release
close to a clock edge can add one edge to them when the reset synchronizer
resolves late. With ``test_mode`` at 1 the synchronizers are bypassed, and
each count is two edges lower.

After a core reset the block holds no outstanding count. Sources must drop
their own record of credits granted before the reset, and must send no
request until the cells of those credits have arrived and been reported,
since such late reports are otherwise counted against new grants. A late
report can only lower the outstanding count, which is held at zero.

8. Test
=======

In scan shift mode ``scan_en`` and ``test_mode`` are 1, and both clocks are
driven by the tester at 100 MHz. The core domain has 16 chains, balanced
within one flip-flop, and the reference domain one chain. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``, and chain 16 is the reference
domain's. The chains are built from inverting scan flip-flops, so a chain
inverts its data once for every flip-flop that follows an odd number of
inversions; the chain map in the build gives each chain's length and
polarity. With ``test_mode`` high each reset pin reaches the flip-flops
directly. With ``test_mode`` low every ``scan_out`` is held low.
