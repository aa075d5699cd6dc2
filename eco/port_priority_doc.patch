diff --git a/doc/interface.rst b/doc/interface.rst
index 8d6ef5d..d84fd5c 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -156,16 +156,17 @@ Registers are written by configuration records only and cannot be read back.
 A write to an address that is not listed has no effect. Every register takes
 its reset value on a core reset. The map is given in the following table.
 
-=====================  ==============  ====  =====  ====================================================
-Address                Name            Bits  Reset  Meaning
-=====================  ==============  ====  =====  ====================================================
-``0x0000``             ``CHIP_ID``     4:0   0      Chip identifier placed in every grant word
-``0x0008``             ``PRIORITY``    0     0      Priority matching enable (section 5.7)
-``0x0012``-``0x0017``  ``QUANTUM2-7``  7:0   1      Deficit quantum of classes 2 to 7, where 0 acts as 1
-``0x0100``-``0x010F``  ``RATE0-15``    15:0  1280   Port pacing rate, credits per reference tick, 4.12
-``0x0200``-``0x020F``  ``DEPTH0-15``   7:0   8      Port token bucket depth, whole credits
-``0x0300``-``0x030F``  ``CAP0-15``     15:0  0      Outstanding credit cap of each pair of the port
-=====================  ==============  ====  =====  ====================================================
+=====================  ==================  ====  ======  ==================================================================
+Address                Name                Bits  Reset   Meaning
+=====================  ==================  ====  ======  ==================================================================
+``0x0000``             ``CHIP_ID``         4:0   0       Chip identifier placed in every grant word
+``0x0008``             ``PRIORITY``        0     0       Priority matching enable (section 5.7)
+``0x0009``             ``PRIORITY_PORTS``  15:0  0xFFFF  Ports that may match at two levels, bit N for port N (section 5.7)
+``0x0012``-``0x0017``  ``QUANTUM2-7``      7:0   1       Deficit quantum of classes 2 to 7, where 0 acts as 1
+``0x0100``-``0x010F``  ``RATE0-15``        15:0  1280    Port pacing rate, credits per reference tick, 4.12
+``0x0200``-``0x020F``  ``DEPTH0-15``       7:0   8       Port token bucket depth, whole credits
+``0x0300``-``0x030F``  ``CAP0-15``         15:0  0       Outstanding credit cap of each pair of the port
+=====================  ==================  ====  ======  ==================================================================
 
 The reset value of ``RATE`` (1280) is one port at 400 Gb/s, 0.3125 credits a
 reference tick. A cap of 0 allows no grant, so the block grants nothing after
@@ -173,7 +174,10 @@ a reset until the caps have been written.
 
 ``PRIORITY`` has an address of its own, so a ``CHIP_ID`` write never changes
 it, whatever its upper data bits hold. The base revision has no ``PRIORITY``
-register and ignores writes to ``0x0008`` as to any unlisted address.
+or ``PRIORITY_PORTS`` register and ignores writes to ``0x0008`` and
+``0x0009`` as to any unlisted address. ``PRIORITY_PORTS`` resets to all
+ones, so that a block whose ``PRIORITY_PORTS`` is never written matches as
+release 1.1 did, with every port at two levels while ``PRIORITY`` is 1.
 
 5. Operation
 ============
@@ -287,14 +291,25 @@ bank's other pairs keep the eligibility of their last check.
 5.7 Priority matching
 ---------------------
 
-With bit 0 of ``PRIORITY`` at 1, matching has two levels. An eligible pair
-requests at the high level while its class 0 or class 1 counter is non-zero,
-and at the normal level otherwise. In each iteration a port grants among its
-high-level requesters alone while it has any, and a source accepts among its
-high-level grants alone while it has any. Both levels start from the port's
-or the source's one round-robin pointer, as in section 5.2. The enable is
-sampled at the start of each grant cycle, so every cycle runs wholly at one
-setting. With bit 0 at 0 the block behaves exactly as the base revision.
+A port matches at two levels when bit 0 of ``PRIORITY`` and the port's
+own bit of ``PRIORITY_PORTS`` are both 1, and at one level otherwise. At a
+two-level port an eligible pair requests at the high level while its class
+0 or class 1 counter is non-zero, and at the normal level otherwise. In each
+iteration a two-level port grants among its high-level requesters alone
+while it has any, and its grants to them are high-level grants. A one-level
+port sees no high-level request: it grants as in section 5.2, and its grants
+are normal-level grants whatever the pair's class counters hold. A source
+accepts among its high-level grants alone while it has any, whichever
+ports they come from. Both levels start from the port's or the source's
+one round-robin pointer, as in section 5.2.
+
+``PRIORITY`` and ``PRIORITY_PORTS`` are sampled together at the start of
+each grant cycle, one setting a port, so every cycle runs wholly at one
+setting. With bit 0 of ``PRIORITY`` at 0, or with every bit of
+``PRIORITY_PORTS`` at 0, the block behaves exactly as the base revision.
+With ``PRIORITY_PORTS`` at its reset value it behaves exactly as release
+1.1, in which every port matched at two levels while ``PRIORITY`` bit 0
+was 1.
 
 Pointers still move only on an accept in the first iteration. The port's
 pointer follows the requests at the port, and the source's pointer the grants
@@ -316,12 +331,31 @@ These moves give the following bounds, with N the number of other sources
 that hold a normal-level request for the port.
 
 - While no two high-level requests meet at the port in a first iteration,
-  its pointer moves only on normal-level grants. A source that keeps a
-  normal-level request for the port, and accepts every grant of it, is
-  granted again after at most N normal-level grants to other sources.
-  High-level grants in between add to the wait one for one. The accepts of a
-  source over the ports that grant it are bounded in the same way, while no
-  two high-level grants meet at the source.
+  its pointer moves only on first-iteration accepts of its normal-level
+  grants. A source that keeps a normal-level request for the port, and
+  accepts every grant of it, is granted in a first iteration after at most
+  N such accepts by other sources. High-level grants in between add to the
+  wait one for one. The accepts of a source over the ports that grant it
+  are bounded in the same way, while no two high-level grants meet at the
+  source.
+- The time between those accepts is not bounded while another port grants
+  at the high level. A source accepts a high-level grant ahead of any
+  other, so a port whose first-iteration grant goes to a source that a
+  two-level port grants at the high level in the same iteration is refused
+  and keeps its pointer. It grants that source first again in the next
+  cycle, and only its later iterations, which do not move the pointer,
+  match other sources: the ones just beyond the pointer, in turn. While
+  that source is granted at the high level in every first iteration, the
+  port's other normal-level requesters further from the pointer wait
+  without bound. This holds for a one-level port and for a two-level port
+  that has no high-level requester, and has held since priority matching
+  was introduced. For example, with ``PRIORITY`` at 1 and only ports 1 to 3
+  at two levels, source 0 holding class 0 backlogs at ports 1 to 3 and a
+  class 4 backlog at port 4, and sources 1 to 31 class 4 backlogs at port
+  4, port 4 grants source 0 first in every cycle and is refused, matches
+  sources 1 and 2 in turn in the second iteration, and sources 3 to 31 are
+  not granted while source 0's class 0 load lasts. The bound above then
+  holds again once the source at the port's pointer accepts its grant.
 - Two or more high-level requesters of a port, as under incast, are granted
   in round-robin order while they keep their requests, because a
   first-iteration accept with another high-level request present moves the
@@ -357,6 +391,8 @@ A chip identifier write and grants in flight            Words packed after the w
 A pause bit and a match in flight                       The match stands, and the pause applies from the next cycle
 A ``PRIORITY`` write and a grant cycle in progress      The cycle keeps the setting it started with, and the new one
                                                         applies from a later cycle
+A ``PRIORITY_PORTS`` write and a cycle in progress      The cycle keeps every port's setting it started with, and the
+                                                        new ones apply from a later cycle
 A request or grant that changes a class 0 or 1 counter  The pair's level changes together with its eligibility, and
                                                         a granted pair requests at its new level at its next match
 ======================================================  ============================================================
