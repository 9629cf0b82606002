Protocol model
==============

The merge, fill, wake, drain and free rules of the miss path are checked with
two Murphi models before the group-table and drain RTL is written. Both are
run by ``make model`` with rumur. The message model (``model/messages.m``)
treats each transfer as one atomic step and checks the protocol between the
requester, the block and the walker. The pipeline model (``model/pipeline.m``)
advances every table of the miss path by one clock edge per step, and the
rules it states are the cycle-level rules of ``ktrq_group_table``,
``ktrq_miss_queue``, ``ktrq_pending_buffer`` and ``ktrq_drain``.

Contents
--------

Message model
   Requests with page and tag, a TLB of one set and two ways (refill way from
   the miss's own read: an invalid way, else round robin), the miss queue, one
   held slot per bank, the group table with states FREE, WAIT, WALK, READY,
   DRAIN and DONE, pending entries and their lists, the walk port with credits
   and ``walk_enable``, the walker's slots, the fill port, the refill queue,
   the hit and miss classes, and one reset of the block at any point. Each
   miss carries its ticket, and each bank the number of its misses that hold
   one. A message that the receiving state does not expect stops the check:
   a fill that matches no walking group, a walk without a free walker slot, a
   credit beyond the walker's slots, a response for a tag that is not
   outstanding.

Pipeline model
   The decode stage (SRAM read sampled at its end), the read stage with the
   hit or miss decision and the refill-way choice, the result register that
   every lookup passes before the hit class or the miss queue, the miss queue
   with the ticket of each miss, the number of ticketed misses of each bank
   and the registered leave of a ticketed miss, the held slots, the
   group-table compare of one miss per cycle, the pending free map with its
   next-free index, the payload and link words, the fill compare,
   the walk register, the refill queue and TLB write, the drain with its read
   register, the miss class, the hit class and the output register, and the
   write and pass numbers with the recorded number and passed flag of each
   group. ``req_ready`` is judged on the counts at the start of the cycle, as
   the registered output is, and counts the three stages in flight. Every step
   reads the state at the start of the cycle and writes the state after the
   edge, so a value written at an edge is seen one cycle later and a read
   sampled at the same edge as a write returns the old word.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - message model
     - pipeline model
   * - pages (page 2 in bank 1, pages 0 and 1 in bank 0)
     - 3
     - 3
   * - requester tags
     - 3
     - 4
   * - groups, banks (one entry per bank, which is its reserved entry)
     - 2, 2
     - 2, 2
   * - pending entries
     - 4
     - 4
   * - TLB sets, ways
     - 1, 2
     - 1, 2
   * - walker slots (credits)
     - 1
     - 1
   * - miss queue, hit class, miss class, refill queue
     - 2, 1, 1, 2
     - 3, 2, 2, 2
   * - fill versions per page
     - 2
     - 2
   * - sequence numbers (write, pass, recorded)
     - none
     - 2 bits
   * - tickets per bank (the miss queue's size)
     - 2
     - 3

Two pages in one bank are needed for the held slot, and four tags are needed
for a lookup that read the TLB before a refill to reach the group table after
that group has drained. With three tags the pipeline model cannot build that
case and passes its safety checks even with the write number recorded at the
refill write itself.

A miss's ticket is the number of ticketed misses of its bank that are older,
as in the RTL. When a ticketed miss leaves, every higher ticket of its bank
is lowered by one, so the tickets of a bank are always 0 to its count less
one, and the miss that takes a ticket, holding none itself, gets one below
the queue's size. Both models assert that no ticket is refused. The message
model lowers the tickets in the step in which the miss leaves. The pipeline
model registers the leave, as the RTL does: in the next cycle the bank's
higher tickets are read one less, a requeued head is written with its
lowered ticket, and the stored tickets are lowered at the end of that
cycle.

The 2-bit numbers are the narrowest that exceed the 3-entry miss queue, so
the pass number wraps within a few misses. The model keeps each group's
recorded number as its distance from the pass number, modulo 4, instead of
the two free-running counters. Only the difference is ever compared, so the
behaviour is the same and the states are fewer.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - at most one group per page, in every state other than FREE; every
       used pending entry is on exactly one list, each list holds exactly its
       count of used entries of its own page and ends at its tail, and no entry
       leaks; the TLB never holds one page twice; no group waits for or walks a
       page that the TLB holds; credits plus busy walker slots equal the slots
   * - data
     - every response carries its own tag and its own page; a hit, late hit or
       drained response carries the translation of its page's latest fill
   * - order
     - walks leave oldest allocation first, the drain takes the oldest woken
       group, and it reads a group's entries in append order (a wrong link
       read reaches a free or foreign entry and fails the data check); a miss
       that takes its bank's held slot or free entry passes no older miss of
       that bank that waits for one with another page; each bank's tickets,
       as they are read, are 0 to its count less one, one miss each, and
       follow age: a miss with a ticket is older than every miss of its bank
       without one, and of two with tickets the older has the lower; no
       ticket is refused
   * - deadlock
     - no reachable state without progress (rumur stuttering check), and from
       every reachable state a state with no request outstanding can be reached
       (rumur ``liveness``); while the drain wants a read, no more responses
       leave the miss class than it has slots before the drain issues one (in
       the message model, takes an entry)

The order check needs the age of each miss, which the queue order does not
give once misses go round. Each miss therefore carries the number of older
misses in the queue (``age``, checking only). It is set on entry and lowered
when an older miss leaves, so the ages in a state are always 0 to n-1 and add
few states.

Cycle rules of the miss path
----------------------------

Cycles are counted from the cycle in which the miss is in the read stage
(R), whose TLB read was sampled at the edge that starts it. The group-table
compare of a miss is cycle C, the cycle in which a fill is in the fill
register is F, and n is the number of entries of the group. A hit passes the
result register in the same way and enters the hit class at the end of R+1.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - lookup result, with its refill way, in the result register
     - end of R
   * - miss written into the miss queue, taking the next write number
     - end of R+1
   * - earliest compare of that miss (queue empty)
     - R+2
   * - merge or allocation: payload, group tail, count and the link word of
       the old tail written
     - end of C
   * - the next miss compared sees the new tail
     - C+1
   * - late hit written into the miss class (needs a free slot and no
       drained response landing in C, else the miss waits at the head)
     - end of C
   * - the pass number advances for the miss leaving the compare
     - end of C
   * - walk register loaded for a group allocated in C
     - end of C+1 at the earliest
   * - fill compare, group to READY, translation stored, refill queued
     - end of F
   * - a merge in the same cycle F is appended before the fill
     - end of F
   * - refill write with an empty refill queue (lookup in decode holds)
     - end of F+1
   * - write number recorded in the group, one edge after the refill write
     - end of F+2
   * - passed flag set, in the first cycle that starts with the pass number
       equal to the recorded one
     - end of F+3 at the earliest
   * - earliest drain read of the head (group to DRAIN)
     - address sampled at end of F+1
   * - response k of the group in the miss class, its entry freed, next
       address taken from the link read out in the same cycle
     - end of F+1+k
   * - group to DONE, with its last response in the miss class
     - end of F+1+n
   * - group freed, in the cycle after it is DONE with its flag set
     - end of F+2+n, or of F+4 for one entry, at the earliest
   * - a held miss allocates the freed entry
     - one cycle after the free

A lookup whose read is sampled at the edge of the refill write is held in
decode, because the refill takes the port. The last lookup that read the old
word was therefore sampled one edge earlier and is in the result register
when the refill is written. It enters the miss queue at the next edge, which
is why the number is recorded then and not at the write.

The link word written at the end of C is read by a drain read sampled at the
end of F+1 or later, and C is at most F, so the link RAM needs no bypass. A
write and a read of one link word sampled at the same edge never occur.

Decisions
---------

The plan left the following open. Each is the rule both models check.

.. list-table::
   :header-rows: 1

   * - question
     - rule
   * - miss that needs a held slot that is taken
     - A miss that matches no group of its bank is requeued at the tail of
       the miss queue in its compare cycle when the bank's held slot is taken
       or when it yields to a ticket. A miss with a ticket yields unless its
       ticket is 0, and a miss without one yields while its bank has a
       ticketed miss. Otherwise it takes the held slot if the bank is full,
       or allocates. Waiting at the head deadlocks (see below). The first
       requeue gives the miss a ticket, the number of its bank's ticketed
       misses, except when nothing is behind it (the miss then stays at the
       head). When the miss leaves by the held slot, an allocation, a merge
       or a late hit, every higher ticket of its bank is lowered by one; in
       the pipeline model, as in the RTL, they are read one less in the next
       cycle and lowered at its end. The queue takes up to two writes in a
       cycle, the requeued miss first, and its occupancy does not change. A
       count of requeued misses per bank is not enough, because a younger
       requeued miss can reach the head first once the held slot empties.
       The message model with four pages in bank 0 found this in 61,626
       states (``tests/cases/model_held_oldest.txt``).
   * - which lookups keep a DONE group
     - Every write into the miss queue, from the result register or a
       requeue, takes the next write number, and every miss leaving the
       compare (merge, allocation, late hit, held slot or requeue) advances
       the pass number by one. One edge after its refill write the group
       records the write number after that edge, which counts the lookup in
       the result register. From the next cycle on, the group sets its passed
       flag in the cycle that starts with the pass number equal to the
       recorded one. A DONE group with the flag set is freed at the next
       edge. A requeued miss counts as a new lookup, because it has just
       compared and found no group of its page, so no refill of its page can
       have happened since its read. A miss in the held slot has passed.
   * - width of the numbers
     - The recorded number is never more than the miss-queue depth ahead of
       the pass number, and the pass number moves by at most one a cycle, so
       it meets the recorded number once. A width of w bits is enough while
       2^w is larger than the miss-queue depth (2 bits for the model's 3
       entries). The flag is needed because
       the pass number goes on past the recorded one while the group drains,
       and an equality test made only when the group is DONE misses it.
   * - held miss against the head in one cycle
     - One allocation per cycle, and the held miss wins it. The head may still
       merge, late hit, hold or requeue in that cycle only if it needs no
       pending entry, because the free map offers one next-free index a cycle.
   * - late hit against the drain for the last miss-class slot
     - The drain issues a read in cycle N only if the miss class, counting the
       response it lands in N and one slot for a miss at the head of the miss
       queue in N, still has a free slot. The slot is kept whether or not that
       miss is a late hit, because the late-hit decision comes from the
       compare of the same cycle. The output pop of the cycle is not counted.
       Drained responses and late hits share one write port, so a late hit is
       written only in a cycle in which no drained response lands and a slot
       is free. While the drain is walking a list or a group is READY, the
       late hit must also leave one slot free, because a stream of late hits
       that takes the last slot as fast as the port empties the class keeps
       the drain from ever issuing. Otherwise it waits at the head of the
       miss queue. With no group to drain it may take the last slot.
   * - drain start
     - A new group can start in the cycle the previous group's last response
       lands. With two READY groups the oldest woken goes first.
   * - walk credits
     - A credit returned with a fill can be used from the next cycle on.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - case
     - failing run
     - fix
   * - ``tests/cases/model_held_requeue.txt``
     - Bank full with a DONE group, a miss in the held slot, and a second miss
       of that bank at the head of the miss queue that read the TLB before the
       group's refill. The group waits for that miss, the miss waits for the
       held slot, and the held miss waits for the group's entry. Found by both
       models as a deadlock.
     - requeue at the tail (Decisions)
   * - ``tests/cases/model_done_stale_lookup.txt``
     - With the DONE group freed as soon as its refill is written, a lookup
       that read the TLB before the refill waits at the head for a miss-class
       slot, meets no group, and allocates a second group for a page the TLB
       holds. Found by the pipeline model at four tags.
     - the sequence rule keeps the group until that lookup has passed
   * - ``tests/cases/model_early_free.txt``
     - With the write number recorded at the refill write itself, a lookup
       whose read was sampled one edge before that write is still in the
       result register and is not counted. The group drains, sets its flag
       and is freed while the lookup waits at the head for a miss-class slot,
       and the lookup then allocates a second group for a page the TLB holds
       (assertion ``allocation for a page the TLB holds``, 19 steps, found in
       about 1 s).
     - record the number one edge after the refill write
   * - ``tests/cases/model_refused_ticket.txt``
     - Under the ticket rule of RTL 229bef8, in a variant of the message
       model with two tickets a bank, a three-entry queue and four pages in
       bank 0: a copy of the held page holds the bank's one free ticket, so
       an older miss of another page is refused one and goes round behind a
       younger miss. The held miss allocates, the copy merges and its ticket
       dies, and the younger miss finds no live ticket and takes the held
       slot first (assertion ``held slot taken past an older miss``, 60,842
       states).
     - dense tickets, never refused (Decisions)

Results
-------

``make model`` runs each verifier on two threads pinned to the cores in
``MODEL_CPUS`` and fails on any error, deadlock, liveness failure, or a run
longer than 300 s. With the write number recorded at the refill write
instead of one edge later, the pipeline model fails in about 1 s
(``model_early_free``). Taking out the requeue, the DONE rule or the late
entry free gave a deadlock, an allocation for a page the TLB holds and a free
entry left on a list within seconds. Those three were run before the result
register was added and have not been repeated since. Without the kept slot
for a miss at the head, the pipeline model overflows the miss class within
19,000 states, because a late hit takes the last slot in the cycle in which
the drain issues a read whose response needs it.

A late hit held back by a landing response while a slot is still free is
reached within 285 states, so the shared write port is exercised.

The old free rule of DR-15, an equality test of the pass number made only
when the group is DONE, was not shown to fail. It needs the drain held up by a
full miss class while another miss passes, which takes four tags, and then a
stop of acceptance so that no later miss brings the pass number round again.
A model with that stop (acceptance stopped, then a one-step TLB sweep once
the miss path is empty, checked by a liveness property) passed at three tags
in 126 s with 1,104,628 states, and at four tags it was still exploring at
300 s with over 11 million states. The passed flag rule is checked at four
tags with wrap, since the 2-bit numbers wrap every four misses.

The drain check fails with the earlier late-hit rule, under which a late hit
could take the last slot while a group waited to be drained. The message model
then fails in 955 states, with a late hit and its response twice in a row
while a READY group waits. The pipeline model fails only at five tags (37,659
states, 2 s). At four tags every tag is needed to keep the miss class and the
output register full while another lookup waits at the head, so the drain
always finds a cycle with room. With the present rule and five tags the
pipeline model explored about 3.6 million states in 280 s without an error and
was stopped there.

The order check cannot fail at the size of the models. With one entry and two
pages in bank 0, every miss that waits for that bank has the held miss's page
and merges into its group once the held miss allocates. It is run on variants
of the message model with four tags and four pages, all in bank 0, built from
the model by its constants and ``bank_of`` alone. At that size it fails with a
count of requeued misses per bank in place of the tickets (Decisions). With
the reset and one TLB way taken out and the liveness property dropped, the
variant of the present model finds no error or deadlock in 4,768,076 states
(196 s), and with a three-entry queue in 16,210,272 states (974 s).

Both models reach a lowered ticket: the message model lowers one within
36,820 states and the pipeline model reads one lowered after a leave within
58,852. The ticket rule of RTL 229bef8, which refused a ticket that would
equal its bank's oldest-ticket pointer, needs more misses than the models
hold to refuse one with a ticket more than the queue has places: its models
pass all checks at these sizes (2,288,180 and 808,358 states), the age-order
invariant included. With two tickets a bank, a three-entry queue, four pages
in bank 0, no reset and one TLB way, that rule fails the order assertion of
the message model in 60,842 states (``tests/cases/model_refused_ticket.txt``,
under Counterexamples).

The table gives the ``make model`` run of the models of this commit (rumur
2025.02.02, two threads on cores 0 and 1). Both models report no error,
deadlock or liveness failure. The times are those printed by each verifier, and
the whole target took 5 min 16 s with the two rumur and gcc builds.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model
     - 2,196,920
     - 12,661,429
     - 159 s
     - no error found
   * - pipeline model
     - 810,276
     - 7,069,332
     - 142 s
     - no error found

Not modelled
------------

The models leave out the following, each covered by the testbench instead.

* Invalidate packets and the clear sweep after them, including the wait for
  an empty miss queue and held slots (DR-16). The reset clear is in the
  message model only, as one atomic step taken once the walker has dropped
  its walks, which assumes the walker sees ``walk_enable`` low within the
  256-cycle clear. The stop and sweep described under Results were left out
  of the pipeline model because they multiply its states about fifteen times.
* The age matrix and the age limit. Neither model carries fill times or
  over-limit flags (the ``age`` of a miss only orders the miss queue). The
  pipeline model gives hits strict priority and the message model lets either class go
  first, so the bound on a miss response's wait and the over-limit state that
  a group and its responses keep until its last response has left are not
  checked.
* Faulting fills (DR-17). Their refill is taken from the refill queue
  without a write, leaves the TLB port to the lookup, and the group records
  the write number one edge later in the same way as after a write. A
  version with faulting fills ran past 300 s together with the stop and
  sweep, and was not run without them, so the fault path
  is not checked.
* More than one TLB set, walker slot or group per bank, the ASID, the
  configuration packets, and the accept register in front of decode, which
  only adds a cycle of latency.
* Two walks in flight. Both models have one walker slot, so two fills never
  race and the age order of two woken groups is only reached through the
  refill queue and drain timing.
