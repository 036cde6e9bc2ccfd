Cornerstone-DSE protocol models
===============================

The page ordering protocol and the rebuild loop were checked with the Murphi
model checker Rumur before their RTL was written. There are two models in
``murphi/``. ``order.m`` holds the messages between the stripe tracker, the
lanes, the rebuild partition, the merge and the settings loader, with the back
end and the host as the environment. ``pipeline.m`` holds the rebuild
accumulator loop cycle by cycle and the tracker's slot tables. You run both with
``make model``, which is not part of CI.

Order model
-----------

A state holds the back end's progress through every stripe, the page it is
offering on the ingest port, the host's commit, the settings loader, the
tracker's stripe table and slot list, the four accumulators' contents, every
slot with its page, generation and filter result, the merge table with its head
pointer and the open emit requests of each lane. Page contents are abstract: an
accumulator records which dies of which stripe it holds, and a slot records the
settings version that filtered it.

A rule is one message or one decision, at page level:

- the back end offers a page within the ordering contract, and the tracker
  accepts it when ``ingest_tready`` would be high, classifies it, opens or
  closes the stripe, places it and the missing page, writes the merge table
  and adds a survivor to its accumulator,
- a lane finishes writing and filtering a page and reports ``slot_done``,
- the rebuild partition's check result reaches the merge,
- the merge asks a lane for the head page or the page after it, and takes the
  head page's end beat, which frees the slot,
- the host commits settings, or pauses the back end and commits a map, with or
  without ABORT, and the back end resumes once COMMIT_BUSY falls. A commit with
  ABORT while COMMIT_BUSY is 1 takes the place of the open request, and its
  load is dropped,
- a die of a healthy engine fails, and the back end sends none of its pages
  after that,
- the core loader discards open stripes on ABORT, waits for the older
  generation to drain, writes the new generation to the lanes and switches the
  map when no stripe is open.

A message that its receiver does not expect stops the check with an error:
``slot_done`` or a check result for a slot without a merge entry, a second
``slot_done``, a write to a merge entry in use or to a page already sent, a slot
given to a second page, a survivor added to an accumulator of another stripe,
and a match link that carries a page other than the head page.

The model checks:

============  ================================================================
property      check
============  ================================================================
ownership     A slot holds at most one page, and the tracker's free list agrees
              with the lanes. An accumulator serves one stripe from its first
              survivor to its last. Every merge entry names the slot that holds
              its page, and every written slot has its entry.
data          The rebuilt page holds every survivor of its own stripe exactly
              once. Every page is filtered with the settings version stamped on
              its stripe when it took its slot.
order         The merge sends pages in sequence order, each once.
deadlock      From every reachable state the engine can send every page, close
              every stripe, free every slot and finish the commit.
============  ================================================================

Deadlock freedom is checked as the absence of stuck states. The state graph has
no cycles, because every rule advances the back end, a page or a commit, so an
engine that never gets stuck always reaches the drained state. One rule toggles
a flag in the drained state, so that only a stuck engine is reported.

Scale
~~~~~

The model is cut to the smallest size at which requests still collide. The
merge table of 4 entries lies between twice and three times the pages of a
stripe, as 64 does at full size, so the wrap hazard of the design review (R1)
can occur and the window stall cannot deadlock.

=========================  ===========  =========
parameter                  full size    model
=========================  ===========  =========
dies per stripe            16           3
data pages per stripe      15           2
stripes in a run           unbounded    3
lanes x slots              4 x 6        2 x 2
stripe entries, accums     4            2
merge table entries        64           4
pages of S+1 before S's    6            1
last page
settings generations       2            2
=========================  ===========  =========

Four runs cover the commits, because all of them together ran past five
minutes. Every run starts from each failed-die map unless stated. The figures
in both tables come from ``make model`` with Rumur v2025.02.02 on three threads.

===================  ================================================  ===========  ======
run                  commits                                           states       time
===================  ================================================  ===========  ======
order_settings       two settings commits, map fixed                   10,536,012   157 s
order_map            one map commit                                    4,336,212    57 s
order_abort          one commit with ABORT, from a healthy start       5,512,225    70 s
order_abort_waiting  two settings commits, and one commit with ABORT   3,842,570    44 s
                     after a die fails, from a healthy start, two
                     stripes
===================  ================================================  ===========  ======

In order_abort_waiting the second settings commit can wait for a stripe of the
older generation when the die fails, so the commit with ABORT meets a load that
is still waiting. The run has two stripes and four sequence numbers, because
with three it had passed 22 million states at five minutes.

Pipeline model
--------------

The loop half of ``pipeline.m`` steps the rebuild accumulator one clock edge
per rule. In each cycle the tracker may or may not deliver a copy beat, and a
new page may go to either accumulator, so pages of two stripes alternate and a
stripe's survivors also follow each other back to back. Beats wait in the input
buffer until the cycle's parity matches their beat number. A beat is read at
edge ``t`` from bank ``beat mod 2``, word ``accumulator*BEATS/2 + beat/2``, and
written back at ``t+3``. The first survivor skips the read, and the last one is
not written back but leaves as a rebuilt beat.

The model checks that each bank makes at most one access per cycle, that no
read finds a write to its word still in the pipeline, that every rebuilt beat
holds each survivor of its stripe once, that rebuilt beats leave in beat order,
and that the input buffer never overflows at one beat per cycle.

The table half steps the tracker's slot list and its count of pages still to be
filtered. A first beat reads the free list at one edge and the allocation lands
at the next, while in the same edge the merge may free a slot and a lane may
report ``slot_done``. It checks that a slot is never given twice and that the
count matches the slots still being written.

=================  ========================================  ======  ======
run                scale                                     states  time
=================  ========================================  ======  ======
pipeline_loop      4-beat pages, 2 accumulators, 3           8,666   0.1 s
                   survivors, 6 pages, 3-entry buffer
pipeline_tables    2 x 2 slots, 5 pages of 4 beats           613     0.1 s
=================  ========================================  ======  ======

A page of 4 beats is the shortest in which the loop of 3 cycles is done with a
word before the next page's beat reaches it, as 128 beats are at full size.

Decisions
---------

These points are not settled by *Cornerstone-DSE interface*, and the models
fix them as follows. The RTL must follow them.

- A page whose sequence number is behind the merge's head, or whose merge entry
  is valid, has already been seen. It takes no slot and no merge entry, feeds
  only the rebuild partition when its stripe is degraded, and counts toward
  the stripe's 15 pages. Its check result is counted but not sent to the merge
  (``copy_page_slotted`` is 0).
- The missing page of a resent degraded stripe takes no slot when its sequence
  number has already been seen, and ``copy_rb_valid`` is then 0. This happens
  when the die failed after its page had arrived.
- The window test of ``ingest_tready`` holds a page only when it lies 64 or more
  ahead of the head, counted as a signed 16-bit difference. A page behind the
  head passes.
- Stripes that the back end resends after an ABORT are stamped with the
  generation in force at the resend. Their pages already in slots keep the
  generation they were filtered with.
- The core writes the last word of a new generation into every lane before
  ``current_gen`` switches, and a configuration word reaches a lane no later
  than a page beat stamped after the switch. The order model takes this write
  as one step.
- The merge asks for the page after the head page only after it has asked for
  the head page, so each lane serves its requests in sequence order.

Counterexamples
---------------

Each counterexample below comes from a rule that the model changes through a
constant at the top of ``order.m`` or ``pipeline.m``. You replay one by setting
that constant and running the named configuration. Every one of them is a case
for the testbench.

====  ===================================  ===================================================
case  rule changed                         failing trace and consequence
====  ===================================  ===================================================
C1    ``WINDOW_GUARD`` 0, order_settings   Failed die 2. Stripe 0 completes and its oldest page
                                           (sequence 0) waits in a slot. The first page of
                                           stripe 2 (sequence 4) arrives before any page of
                                           stripe 1 and overwrites merge entry 0. This is the
                                           R1 hazard, and the window stall removes it.
C2    ``PAUSE_RULE`` 0, order_map          The host pauses the back end after one page of
                                           stripe 0 and commits a new map without ABORT. The
                                           commit waits for the stripe to close, and the back
                                           end waits for the commit: deadlock.
C3    ``PAUSE_RULE`` 1, order_map          Failed die 2. Stripe 0's page from die 2 is dropped,
                                           so no stripe is open. The host commits die 1, and
                                           the rest of stripe 0 arrives under the new map. The
                                           stripe reaches one page of two and stays open:
                                           deadlock. A parity page that trails a completed
                                           healthy stripe fails in the same way.
C4    ``WINDOW_BEHIND_HEAD`` 0,            The merge sends sequence 0, then the host commits
      order_abort                          with ABORT and the back end resends stripe 0.
                                           Sequence 0 is behind the head, an unsigned window
                                           test reads it as 2^16 - 1 ahead and holds it for
                                           ever: deadlock.
C5    ``STAMP_PER_STRIPE`` 1, order_abort  Stripe 0's page 1 is filtered with version 0. A
                                           commit with ABORT and new predicates lands, and
                                           the resent page 0 is filtered with version 1, so
                                           the stripe is split between two generations.
C6    ``BEATS`` 2, pipeline_loop           With pages shorter than the loop, beat 0 of the
                                           next survivor reads its word before the previous
                                           write: stale read.
C7    ``WRITE_DELAY`` 2, pipeline_loop     With an even distance between read and write,
                                           a write meets a read in one bank.
C8    ``ABORT_WHEN_BUSY`` 0,               Healthy start. Stripe 1's page from die 0 and
      order_abort_waiting                  stripe 0's page from die 2 open both stripes in
                                           generation 0, and die 1 fails. The first settings
                                           commit loads generation 1, and the second waits
                                           for generation 0 to drain. Neither stripe can
                                           close without die 1's page, and the commit with
                                           ABORT is refused while COMMIT_BUSY is 1:
                                           deadlock.
====  ===================================  ===================================================

C1, C6 and C7 confirm rules that the specification already has, and C8
confirms that a commit with ABORT is never refused (*Cornerstone-DSE
interface*, "Commits and generations"). C2 to C5 show
gaps in the specification, which the checked runs close:

- Before a map commit without ABORT, the back end pauses at a stripe boundary:
  every stripe that it has begun has been sent whole, the parity page and the
  failed die's page included when it sends them. A page boundary is enough
  only for a commit with ABORT (C2, C3).
- A page behind the merge's head is never held by the window test (C4).
- A commit with ABORT that also changes the predicates splits the resent
  stripes between two generations (C5). The host can commit the predicates
  separately when it needs each stripe in one generation.

The pipeline model passes with a 2-entry input buffer as well, so the 8
credits of the copy path cover parity alignment with room for the round trip.

Testbench cases
~~~~~~~~~~~~~~~

- Failed die 0, result stream held back, six pages of ``S+1`` before the last
  page of ``S``: every page comes out once and in order (C1).
- Map commit without ABORT with the back end paused at a stripe boundary, and
  a commit with ABORT in the middle of a stripe (C2, C3).
- Commit with ABORT after the merge has sent some pages of the open stripe, so
  that resent pages lie behind the head (C4).
- Commit with ABORT and new predicates in the middle of a degraded stripe,
  checked page by page against the reference model (C5).
- The die fails after its page of an open stripe has arrived, then ABORT and
  resend: the page comes out once, and the rebuilt copy is dropped.
- Back-to-back survivors to one accumulator with ``ingest_tvalid`` dropping
  between beats (C6, C7).
- A settings commit that waits for an open stripe of the older generation, a
  die of that stripe that fails, and a commit with ABORT and the new map: the
  commit is accepted, the stripe is resent and COMMIT_BUSY falls (C8).

What is left out
----------------

The order model works at page level. Beat interleaving on the crossbar, the
lane's bank conflicts between writes and emit reads, and the latency of each
message are not modelled. Messages in the model can arrive in any order, which
covers every latency. CRC failures and status beats, counters, both resets, the
APB clock crossing and the lane's emit bank avoidance are left out. Lanes are
chosen by the tracker's rule (the lane with the most free slots, the missing
page away from its survivor's lane) without the emit-bank preference. A run has
three stripes and at most two commits, except order_abort_waiting with two
stripes and three. Commits with ABORT start from a healthy map and occur once,
and map commits occur once. The core finishes a load in the same step that
clears COMMIT_BUSY, so a commit with ABORT that arrives after the core has
finished a load but before COMMIT_BUSY falls is not modelled, and no run
withdraws a load that waits to switch the map. The pipeline model has four-beat
pages and six pages in a run, and its table half leaves out the stripe table
and the merge window, which only the tracker writes.
