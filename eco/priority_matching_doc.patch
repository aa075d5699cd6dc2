--- a/doc/interface.rst	2026-12-20 20:03:46.198154655 +0000
+++ b/doc/interface.rst	2026-12-20 20:03:46.201480961 +0000
@@ -160,6 +160,7 @@
 Address                Name            Bits  Reset  Meaning
 =====================  ==============  ====  =====  ====================================================
 ``0x0000``             ``CHIP_ID``     4:0   0      Chip identifier placed in every grant word
+``0x0008``             ``PRIORITY``    0     0      Priority matching enable (section 5.7)
 ``0x0012``-``0x0017``  ``QUANTUM2-7``  7:0   1      Deficit quantum of classes 2 to 7, where 0 acts as 1
 ``0x0100``-``0x010F``  ``RATE0-15``    15:0  1280   Port pacing rate, credits per reference tick, 4.12
 ``0x0200``-``0x020F``  ``DEPTH0-15``   7:0   8      Port token bucket depth, whole credits
@@ -170,6 +171,10 @@
 reference tick. A cap of 0 allows no grant, so the block grants nothing after
 a reset until the caps have been written.
 
+``PRIORITY`` has an address of its own, so a ``CHIP_ID`` write never changes
+it, whatever its upper data bits hold. The base revision has no ``PRIORITY``
+register and ignores writes to ``0x0008`` as to any unlisted address.
+
 5. Operation
 ============
 
@@ -198,6 +203,8 @@
 iteration, the port's pointer moves to one beyond the source and the
 source's pointer to one beyond the port. Pointers do not move in later
 iterations. A cycle issues at most one grant to each source and each port.
+With priority matching enabled, arbitration and pointer moves follow
+section 5.7 instead.
 
 Every pointer is 0 after a core reset. The first grants after a reset
 therefore go to the lowest-numbered eligible source of each port, and each
@@ -277,6 +284,58 @@
 64 more steps from the row it has reached. Until the pass reaches them, the
 bank's other pairs keep the eligibility of their last check.
 
+5.7 Priority matching
+---------------------
+
+With bit 0 of ``PRIORITY`` at 1, matching has two levels. An eligible pair
+requests at the high level while its class 0 or class 1 counter is non-zero,
+and at the normal level otherwise. In each iteration a port grants among its
+high-level requesters alone while it has any, and a source accepts among its
+high-level grants alone while it has any. Both levels start from the port's
+or the source's one round-robin pointer, as in section 5.2. The enable is
+sampled at the start of each grant cycle, so every cycle runs wholly at one
+setting. With bit 0 at 0 the block behaves exactly as the base revision.
+
+Pointers still move only on an accept in the first iteration. The port's
+pointer follows the requests at the port, and the source's pointer the grants
+at the source, so each moves on its own condition. The moves are given in the
+following table.
+
+==========  ===============================================  ===============================================
+Pointer     One beyond the match after the accept            Unchanged after the accept
+==========  ===============================================  ===============================================
+Port's      Of a normal-level grant, or of a high-level      Of a high-level grant that was the only
+            grant with another high-level request at the     high-level request at the port
+            port
+Source's    Of a normal-level grant, or of a high-level      Of a high-level grant that was the only
+            grant with another high-level grant at the       high-level grant at the source
+            source
+==========  ===============================================  ===============================================
+
+These moves give the following bounds, with N the number of other sources
+that hold a normal-level request for the port.
+
+- While no two high-level requests meet at the port in a first iteration,
+  its pointer moves only on normal-level grants. A source that keeps a
+  normal-level request for the port, and accepts every grant of it, is
+  granted again after at most N normal-level grants to other sources.
+  High-level grants in between add to the wait one for one. The accepts of a
+  source over the ports that grant it are bounded in the same way, while no
+  two high-level grants meet at the source.
+- Two or more high-level requesters of a port, as under incast, are granted
+  in round-robin order while they keep their requests, because a
+  first-iteration accept with another high-level request present moves the
+  pointer one beyond the source just granted.
+- Where two or more high-level requests meet at the port in a first
+  iteration, the pointer moves one beyond a high-level source and the first
+  bound does not hold. Intermittent high-priority load, below the port's
+  rate, that brings two requesters together again and again can keep the
+  pointer in one region, and a normal-level requester outside it is then not
+  granted while that lasts. One pointer shared by both levels cannot avoid
+  this and keep the high level in round-robin order, because after such a
+  meeting the next high-level grant must go to the other requester, which
+  fixes where the pointer stands.
+
 6. Ordering and contention
 ==========================
 
@@ -296,6 +355,10 @@
                                                         depth from the port's next tick, grant or returned token
 A chip identifier write and grants in flight            Words packed after the write carry the new identifier
 A pause bit and a match in flight                       The match stands, and the pause applies from the next cycle
+A ``PRIORITY`` write and a grant cycle in progress      The cycle keeps the setting it started with, and the new one
+                                                        applies from a later cycle
+A request or grant that changes a class 0 or 1 counter  The pair's level changes together with its eligibility, and
+                                                        a granted pair requests at its new level at its next match
 ======================================================  ============================================================
 
 The freedom of order in the table is bounded in time. An update or a
