# Formal proofs of surviving mutants

Three mutants drawn by the sign-off `mutants` check survive bench runs,
because none of them changes an output of the block. Each is proved here to
give the same outputs as its RTL under every input sequence after a core
reset. Mutants 11 and 92 are drawn on release 1.1's RTL, and with the
same numbers and changes on the final drop's RTL; the tick receiver's
mutant was numbered 12 before the register-file gates. The sign-off check's own proof
cuts instances out and starts from zeros, so it cannot decide either of
them. Mutant 21 is drawn on the drop's RTL, where the check's own proof
decides it in some runs and runs out of its time limit in others
(`runs/drop_3.rst`).

## 1. Proofs

Each proof compares the RTL with a variant, which is one RTL file with the
mutant's patch from `mutants/` applied. The proofs are given in the
following table, with the mutants' numbers in the sign-off check's default
draw on the frozen RTL (12, 92) and on the drop's RTL (12, 21, 92) in
release 1.0's sign-off runs. Since the register-file clock gates the drop's
draw numbers the tick receiver's mutant 11 (section 5).

| Proof | Mutant | Compared in every clock after the first reset edge | Engine |
|---|---|---|---|
| `tick_base_valid` | 12: `rtl/tick_receiver.sv`, `base_valid` resets to 1 | the `tick` output of both receivers, with their synchronizers, under any reference count and running flag | `abc pdr` |
| `waiting_filter` | 92: `rtl/eligibility_matrix.sv`, a waiting pair's filter stuck at 1, so plain messages for it are taken | the matcher's request vectors formed from the design's matrix and from a shadow variant | `smtbmc yices`, k-induction of depth 8 |
| `matcher_needs_two` | 21: `rtl/matcher.sv`, `cycle_end` stuck at 1 as the load condition of `needs_two`, so it is loaded in every clock | every output of both matchers (`phase`, `cycle_active`, `match_valid`, `match_source`, `match_sequence`) under free inputs | `abc scorr -F 2; pdr` |
| `waiting_filter_priority` | 92 on the drop: the same filter stuck at 1 in the drop's `rtl/eligibility_matrix.sv`, so plain messages for a waiting pair write both its eligibility bit and its high-priority bit | the matcher's normal-level and high-priority request vectors formed from the design's matrix and from a shadow variant | `smtbmc yices`, k-induction of depth 8 |

At the first edge after a core reset the receiver's synchronized sample and
its stored count are both 0. They agree, so the base is taken whatever
`base_valid` holds, and no step of one can be seen, so the reset value of
`base_valid` changes nothing. The variant matrix does set the bit of a
waiting pair from a plain message, but the pair is the port's last match,
which the matcher masks until the grant-done has set the bit again. The
variant matcher loads `needs_two` in every clock instead of at
`cycle_end`, but `needs_two` is read only through `port_ok`, which is gated
by `first_active`. `first_active` is set only in the clock after
`cycle_end`, and in that clock both matchers have just loaded `needs_two`
from the same matches.

On the drop the variant matrix also writes the high-priority bit of a
waiting pair from a plain request message. That bit is read only in the
matcher's high-priority request, which is the normal-level request masked
by the plane, so the pair stays masked at both levels until the grant-done.
Every grant-done message carries a high flag, since the bank sets it on
every grant, so the grant-done writes both bits of the pair in the design
and in the variant from the same message.

The `matcher_needs_two` and `waiting_filter_priority` proofs run on the
drop's RTL in the drop's copy (`eco/drop.mk`), because their mutants are
drawn in the drop's run and their tops use the drop's ports and signals.
`tick_base_valid` runs in the drop's copy as well, since the drop leaves
`rtl/tick_receiver.sv` as it is. The base's `waiting_filter` proof is not
run on the drop, because it compares the normal-level request vectors only.
The drop's mutant patch (`mutants/waiting_filter_priority.patch`) is the
base's with the drop's line numbers.

## 2. Method

The `waiting_filter` proof runs on the whole design. Its top,
`waiting_filter_product.sv`, holds the design and a shadow copy of the
variant matrix fed with the design's own messages, matches and reset. The
matcher reads the matrix only through its request vectors. While the
variant gives the same requests in every clock, a design built with the
variant makes the same grants and matches clock by clock, so every output is
the same. The mutant is applied on all 16 ports at once, and the ports of
the matrix do not interact, so this covers the mutant on any single port.

Every unit other than the matcher, the matrix and the banks is cut, and so
are the banks' update queues and memories. A cut unit's outputs take any
value in every clock, which covers every sequence that the real unit can
give. The cut units are the ingest, the configuration registers, the
pacers, the reference ticker and tick receiver, the packer, the reset
synchronizers, the update queues and the bank memories.

The induction needs invariants that hold in every state reached after
reset. They are asserted in the product top and proven with the requests.
They state that the two matrices wait for the same pairs and differ at most
in the bit of a waiting pair, that a wait lasts from c1 to c4 (even port) or
c5 (odd port) of the cycle after the match, that a waiting pair is masked by
the matcher, and that nothing is matched outside a started cycle or before
every bank has cleared its memories. The units' own assertions are left to
the bench.

The proof alone would also pass for a variant that changes nothing, so a
second task (`reach`) covers a run in which the variant's bits differ from
the design's. It and the case search from reset in a narrower environment,
with the reset released, every port open with tokens, the packer never full
and no cap write. A run found there is also a run of the whole design.

The `waiting_filter_priority` proof has the same cuts and invariants on the
drop's design. Its shadow variant also takes the banks' high flags, and it
compares the high-priority request vectors as well, formed as the matcher
forms them from the variant's two planes and the matcher's
`priority_active`. A further invariant states that the two high-priority
planes differ at most in the bit of a waiting pair. Its `reach` task must
cover differing bits in both planes. The configuration registers are cut,
so the priority enable takes any value in every clock.

The `matcher_needs_two` proof runs on the matcher alone. Its top,
`matcher_needs_two_miter.sv`, holds the RTL matcher and the variant with
every input shared and free in every clock. These inputs are wider than the
block can give (any requests, priorities, tokens, pauses, bank
initialization flags, packer room and reset after the first edge), which
only makes the proof stronger. The reset is forced low at the first edge by
logic in the top rather than by an assumption. Signal correspondence with
two frames of induction (`scorr -F 2`) merges the two copies' registers.
Two frames are needed because the two `needs_two` registers are equal in
the clock after `cycle_end`, not in every clock. In the proof's log PDR
then reports each of the five outputs proved in frame 0, and nearly all of
the proof's time is spent in signal correspondence (section 5). PDR without
signal correspondence was not run to an end.
The matcher's own assertions are removed and left to the bench. The
`reach` task covers a run in which the two `needs_two` registers differ,
and it and the case search with requests from sources 0 to 3 on ports 0
and 1 only and without priority. A run found there is also a run of the
proof.

## 3. Cases

Each proof is also run on a variant that does change the compared signals,
with a patch from `cases/` applied on top of the mutant, and must fail there
on an assertion. The `tick_base_valid` case runs the proof itself, and the
`matcher_needs_two` case runs it in the narrower environment of its
`reach` task, since the search with every request free takes about 20 min. The
`waiting_filter` case searches from reset to a depth of 84 clocks, because a
match needs the 64 clocks of memory clearing first, and an induction step
that fails would not show a real run. The `waiting_filter_priority` case
searches to a depth of 96 clocks in the same way, with the request
comparisons as its only assertions, so that it fails on a request that the
matcher reads and not on an invariant. The cases are given in the following
table.

| Case | Change on top of the mutant |
|---|---|
| `tick_base_valid` with `tick_running_gate` | `base_valid` is no longer cleared while `running` is low |
| `waiting_filter` with `waiting_other_pairs` | while a port waits, plain messages for its other pairs are ignored |
| `matcher_needs_two` with `needs_two_last_accept` | `needs_two` takes `port_matched` only, so a port accepted in c5 is counted as unmatched in the next cycle's c0 |
| `waiting_filter_priority` with `high_other_pairs` | while a port waits, messages for its other pairs leave their high-priority bits as they are |

A case in which the grant-done leaves the high-priority bit as it is was
also tried. Its search had reached step 76 without a result when it was
stopped after 7 min, so it is not committed. That the grant-done writes
both bits rests on the proof alone, without a failing case.

## 4. Running

Every proof runs through `prove.sh`, which copies the RTL, applies the
patches and calls SymbiYosys. A proof passes only on a PASS from
SymbiYosys and, where its reach task is run, only when that task covers its
statements. A case passes only on a failed assertion. An undecided proof, a
time-out or an error fails both. `prove.sh --no-reach` runs a proof without
its reach task and says so in its last line. The targets are given in the
following table.

| Target | Tasks | Run by |
|---|---|---|
| `make formal` | proofs of the frozen RTL with their reach tasks, then their cases | hand |
| `make formal-proofs` | proofs of the frozen RTL without reach tasks | CI |
| `make formal-cases` | cases of the frozen RTL | hand |
| `make formal-drop` | a new drop copy, then `drop-formal` (the drop's three proofs with their reach tasks) and `drop-formal-cases` | hand |
| `make formal-drop-proofs` | a new drop copy, then `drop-formal-proofs` (the drop's three proofs without reach tasks) | CI |

The drop's targets are in `eco/drop.mk`. They run `prove.sh` in the drop's
copy, which is laid from the committed tree, so they see a change to
`prove.sh` or to the formal files only once it is committed. Results of the
frozen RTL go to `$(BUILD)/formal` unless `FORMAL_OUT` names another
folder, and the drop's go to `build/drop/formal`.

The reach tasks and the cases show that a proof is not empty and that it
can fail. They are not run in CI, so `make formal` or `make formal-drop`
must be run again, and section 5 brought up to date, whenever a proof's
files, its mutant or case patches, the RTL files that its `.sby` file
lists or the tools change.

Each task stops at a time limit, which ends it in TIMEOUT. The limit is
600 s for both tasks of `tick_base_valid`, 900 s for the
`waiting_filter_priority` proof, which bounds CI's time, and 1800 s for
every other task.

## 5. Results

The last recorded result of every task is given in the following tables,
with the time of an earlier run for comparison. The results were made on
2026-12-23 with Yosys 0.69 and Yices on a clean clone of commit 4a42bea, by
`make formal`, `make formal-cases` and `make formal-drop` as they stood at
that commit. Those targets ran the same tasks as the targets of section 4,
with limits of 300 s for the `waiting_filter_priority` proof and 600 s for
its reach and case. The machine was shared with routing and sign-off runs,
at a load average of 3.7 to 9.8 on its 15 cores. `make formal` took
509 s, `make formal-cases` 275 s and `make formal-drop` 1776 s.

The results of the frozen RTL are given in the following table.

| Task | Result at 4a42bea | Time | Earlier time |
|---|---|---|---|
| `tick_base_valid` proof | PASS (`abc pdr`) | under 1 s | under 1 s |
| `waiting_filter` proof | PASS, k-induction of depth 8 | 105 s | 36 s (4c0e016) |
| `waiting_filter` reach | `bits_differ` covered at step 76 | 401 s | 141 s (4c0e016) |
| `tick_base_valid` with `tick_running_gate` | FAIL, `tick_equal` at step 9 | under 1 s | under 1 s |
| `waiting_filter` with `waiting_other_pairs` | FAIL, `request_equal` of port 14 at step 76 | 269 s | 104 s (c1440b5) |

The results of the drop are given in the following table. The earlier
times are those of `make formal-drop` at commit 02087eb, which took
10 min 42 s.

| Task | Result at 4a42bea | Time | Earlier time |
|---|---|---|---|
| `matcher_needs_two` proof | PASS (`abc scorr -F 2; pdr`) | 638 s | 176 s |
| `matcher_needs_two` reach | `needs_two_differs` covered at step 10 | 23 s | 8 s |
| `tick_base_valid` proof | PASS (`abc pdr`) | under 1 s | under 1 s |
| `waiting_filter_priority` proof | PASS, k-induction of depth 8 | 248 s | 80 s |
| `waiting_filter_priority` reach | `bits_differ` and `high_bits_differ` covered at step 76 | 458 s | 206 s |
| `matcher_needs_two` with `needs_two_last_accept` | FAIL, `match_source_equal` at step 30 | 73 s | 27 s |
| `waiting_filter_priority` with `high_other_pairs` | FAIL, `request_high_equal` of port 4 at step 76 | 328 s | 139 s |

The `matcher_needs_two` proof used 649 s of processor time in its 638 s,
nearly all of it in signal correspondence before PDR started, so it was
not waiting for a core. Why it took 3.6 times as long as at commit 02087eb was not found.
At commit 02087eb the matcher case failed at step 20 on
`match_valid_equal` and `match_source_equal`.

In a local CI run on the same day, on commit 15900f3 with the targets of
section 4, the proofs alone passed beside the flow and the sign-off checks:
`waiting_filter` in 110 s, `matcher_needs_two` in 706 s,
`waiting_filter_priority` in 232 s and both `tick_base_valid` proofs in
under 1 s (run record "CI of release 1.2", section "CI after the change").

The sign-off `mutants` check alone (`--only mutants`, 2 jobs) was run on
the drop's copy of commit 02087eb from the project's root, as the drop's
sign-off runs, and passed both items in 355 s. Its survivors were the
tick receiver's `base_valid` reset, now numbered 11, and mutant 92, and
mutant 21 was proved equivalent by the check's own proof. Mutant 92 is the
change of `mutants/waiting_filter_priority.patch`, at line 104 of the
drop's `rtl/eligibility_matrix.sv`.

The sign-off `mutants` check still reports the tick receiver's mutant and
mutant 92 as survivors, on the frozen RTL and on the drop, because its own
proof cannot see past the cut instances. The bench cannot catch them
either, since no output changes.
