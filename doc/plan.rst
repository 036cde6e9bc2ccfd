Cornerstone-DSE implementation plan
===================================

Cornerstone-DSE is the degraded-scan engine of an analytics SSD controller. It
takes database pages from the flash back end at one 256-bit beat per cycle,
rebuilds the page of a failed die from the other 15 pages of its stripe, tests
every 64-byte row against up to ``NUM_PREDICATES`` predicates combined by a
truth table, and returns the matching rows to the host DMA in page order. It is
built in ASAP7 at 1.125 GHz as a top level, ``dse_top``, with two hardened
partitions: the lane, ``dse_lane``, placed four times, and the rebuild
partition, ``dse_rebuild``. What is seen at the ports and registers is given in
*Cornerstone-DSE interface*. This document gives the structure behind it, the
derivation of the main sizes and margins, the floorplan and the clocking.

Throughput
----------

A page is 128 beats, so at 1.125 GHz the engine takes a page every 128 cycles,
36 GB/s, above the 32 GB/s of the 16-channel back end. The rate must hold with
one die failed in every stripe and with half the rows matching. Every unit on
the ingest path is therefore built to accept a beat in every cycle, and every
stall source is named below with the rule that keeps it away in normal traffic.

=======================  ===========================================================
stall source             why it does not occur in degraded traffic
=======================  ===========================================================
no free slot             21 of 24 slots are in use when a stripe completes (below)
no stripe entry          at most two stripes are open, and there are four entries
merge window             pages in flight span at most 45 sequence numbers of 64
rebuild input            eight credits cover the copy path's round trip and one
                         cycle of beat-parity alignment
crossbar conflict        the rebuilt page and the pages after its last survivor are
                         placed in different lanes while free slots allow
=======================  ===========================================================

Units
-----

==============  ===============  ===========================================================
unit            level            job
==============  ===============  ===========================================================
ingest port     top              registers each beat at the pins, two-entry elastic stage
stripe tracker  top              classifies pages, allocates slots, keeps the stripe table,
                                 writes the merge table, copies survivors to the rebuild
crossbar        top              2x4 from the tracker and the rebuild partition to the lanes
bus stations    top              one register on each lane's buses
in-order merge  top              requests pages in sequence order, drives the result stream
settings        top, both        APB registers, held set, commit and snapshot handshakes,
                clocks           settings loader and counters
lane            ``dse_lane``     six slots in twelve SRAMs, filter, emit path, match link
rebuild         ``dse_rebuild``  four accumulators in eight SRAMs, CRC-32C checks
==============  ===============  ===========================================================

Ingest-to-slot path
~~~~~~~~~~~~~~~~~~~

A beat accepted at edge ``n`` moves one register a cycle:

======  ==========================================
edge    register
======  ==========================================
n       ingest port
n+1     tracker (slot and destination decided)
n+2     crossbar
n+3     bus station
n+4     lane port register
n+5     SRAM address and data register
n+6     written into the SRAM
======  ==========================================

The bound is 6 cycles for every lane. The stations of the far lanes (0 and 3)
stand halfway along the spine and those of the near lanes (1 and 2) at the hub,
so each leg between registers is at most about half a lane's width plus the
channel, and every lane has the same latency. The merge therefore needs no
per-lane compensation. The testbench measures this latency in each lane through
the SRAM model.

Slots and the merge window
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane holds six slots in three banks of four SRAMs (two slots a bank, 128
words each), 24 slots in all. A data page takes a slot at its first beat. The
missing page of a degraded stripe takes one when the stripe's last survivor
arrives, which is accepted only while two slots are free. The back end sends at
most six pages of stripe ``S+1`` before the last page of ``S``. When ``S``
completes, at most 15 slots hold its pages and 6 hold pages of ``S+1``, so 21 of
24 are in use. Three more pages of ``S+1`` can arrive (384 cycles) before the
merge must have freed the first slot of ``S``. The merge emits a page as soon as
it is complete and older pages are out, in about 64 beats at half the rows
matching, so the slot of ``S``'s first page is free well within that time.

The merge table is indexed by sequence number modulo 64. The oldest page not
yet emitted can be the missing page of ``S-1`` when die 0 has failed, and the
newest page accepted belongs to ``S+1``, so the pages in flight span
``15 + 15 + 14 + 1 = 45`` sequence numbers. The tracker holds ``ingest_tready``
low for a page 64 or more ahead of the merge's head, which in traffic that keeps
the contract never happens.

Rebuild loop
~~~~~~~~~~~~

The rebuild partition keeps four stripe accumulators in two banks of four SRAMs
(256 bits wide): even beats in bank 0, odd beats in bank 1, word
``64*accumulator + beat/2``. A beat is read, registered, XORed with the
incoming beat and written back three cycles after its read. A beat enters only
in a cycle whose parity equals its beat number's, and the write follows the read
by an odd number of cycles, so each bank alternates a read cycle with a write
cycle and makes exactly one access per cycle, also with back-to-back beats to
one accumulator. The same word is reached again only 128 beats later, so the
loop needs no bypass. The first survivor of a stripe is written without a read.
The last survivor is read and not written back, and its XOR result is the
rebuilt page, which streams to its slot while that survivor arrives. A
credit-based input buffer of eight entries absorbs the cycle of parity
alignment and the credit round trip.

CRC-32C is computed at 256 bits a cycle, in two stages: the data term (a fixed
XOR matrix of the beat) is registered, then folded into the CRC register. The
rebuilt page's expected CRC is the XOR of the 15 stored CRCs of its stripe,
because CRC-32C is affine and an odd number of equal-length terms leaves no
constant term.

Filter
~~~~~~

The filter taps the lane's write bus, so a row is tested while it is written and
the SRAMs are never read to filter. It keeps the first beat of a row in one
register for each crossbar source, because beats of two pages can alternate on
one bus. The column select and masked compare of each predicate take one cycle,
and the truth-table lookup of ``2^NUM_PREDICATES`` bits the next. Rows arrive
at most every other cycle, so the two stages do not change the rate. The match
bits of a slot's 64 rows form a bitmap, which the emit path walks in row order.

Settings
~~~~~~~~

The APB registers are a working copy. A commit copies them into a held set in
the APB domain, and the core loads only from that set over the commit
handshake, so a reset of the core alone reloads the last committed set and
never a half-written one. A lane keeps two generations, each stripe is stamped
with the generation in force at its first page, and a third commit waits until
no page of the oldest generation is left to filter. A new failed-die map takes
effect only when no stripe is open. A commit with ABORT discards the open
stripes first, which lets a die that fails while its stripe is open be rebuilt
from a resend of that stripe.

Clocks, resets and modes
------------------------

=============  ============  ==========  ========================================
clock          functional    shift       notes
=============  ============  ==========  ========================================
``clk_core``   0.889 ns      10 ns       the only clock of the partitions
``clk_apb``    5.0 ns        10 ns       asynchronous to ``clk_core``
=============  ============  ==========  ========================================

Timing is closed at SS (0.63 V, 100 C) for setup and hold and at FF for hold,
with 27 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. The
SRAMs have a typical view only, so their arcs carry 10% and every figure that
rests on them is an estimate.

Each reset is synchronized in its own domain, assertion and release alike, by
three flip-flops, and every other flip-flop resets synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset. The port handshakes
(``ingest_tready``, ``result_tvalid``, ``apb_pready``) are gated by the
synchronized reset, so they change only after a clock edge and no transfer
completes once the domain is in reset. A partition takes one more registered
copy of the core reset. A reset of four cycles of its own clock reaches every
flip-flop: the synchronizer samples the low level at least twice, and one edge
of the synchronous reset clears each register.

The two clocks meet only in the settings block, through a commit handshake and
a snapshot handshake (four-phase, two-flop synchronizers, data held stable while
the request is open) and the reset synchronizers.

In shift mode ``scan_enable`` and ``scan_mode`` are 1, both clocks run at
100 MHz and the reset synchronizers are bypassed. Clock gates are ASAP7 ICG
cells behind a wrapper with their test enable on ``scan_enable``. Chains never
mix the two clocks and never end on a synchronizer's first stage. The
partitions' chains are joined in series in the top.

Floorplan
---------

The die is an L. The controller's LDPC decoder array takes a notch at the
northeast corner, 40% of the width and half the height, blocked on every layer
with no rows, pins or straps. The lanes sit in two rows, lanes 3 and 2 above
(mirrored) and lanes 0 and 1 below, with their pins on the long edge that faces
the spine between the rows. The hub (tracker, crossbar, merge) sits at the
corner of the L. A column of top logic runs from the hub down to the result pins
between lane 1 and the rebuild partition, which stands east under the notch with
its pins facing that column. The strip under the notch holds only the ingest
register. Ingest enters on the notch's south-facing edge, results leave on the
south edge, and APB and test enter on the west edge.

The two entries of the result stage are placed in twelve rows above the
result pins, each flop under the pin that it drives, before global placement.
Left to the placer, the result register sat next to the merge, 200 um from
its pins, and both 445 ps result budgets crossed the hub column (run 16).
Only the stage's read pointer and valid flags sample ``result_tready``, with
a copy of them beside the merge that drives the match links' ready, so the
input's budget no longer has to reach the 281 flops of a beat. The
stage and the port's behaviour are described in *Cornerstone-DSE
interface*, section "Result stream". The stage replaced a result register
whose enable came from ``result_tready`` after RTL freeze, because the
sign-off report of run 16 showed setup at -57.2 ps from ``result_tready`` to
that register, and placing the register beside its pins still left -61.3 ps
at the event flops that also sampled it (run 17).

The merge registers the head lane's select, in eight copies loaded a cycle
ahead, after RTL freeze. The sign-off report of run 23 showed setup at
-19.5 ps at SS in 16 endpoints, all from ``open_lane[0]`` or
``status_wait`` into the result stage, of which 205 ps was the buffer tree
that fanned the decoded select out to the four lanes' AND-OR terms of 256
data bits. Each copy now drives 32 of those bits, and three copies of
``status_wait`` put the status values on the low bits. The function at the
ports and every latency are unchanged (bench 16 of 16), and assertions
compare each copy with the select that it stands for.

After the release commit the result stage reads its two entries through a
two-way multiplexer on each entry's constant index, and the select's copies
reach the data bits through generate loops. The logic is the same (bench 16
of 16, equivalence passes). The release run's report (run 24) is the reason:
Icarus Verilog rejects a variable index into a packed array of beats and a
loop variable in the copies' index, so the four-state reset simulation of the
top could not compile.

The figures of the floorplan are computed by the floorplan script from the
synthesized areas, the wire counts and the frozen outline, and are given in
*Cornerstone-DSE port budgets and floorplan figures*.

Partition sizes
~~~~~~~~~~~~~~~

Utilization is measured on the routed partition: cells with buffers, taps and
SRAMs over the core area. The first outline of each partition comes from its
scan netlist with 20% growth for the clock tree, buffers and repair, divided by
the 52% target. Inside a partition the SRAMs (16.72 x 42 um) stand in two
facing columns of three on each side, with their pin edges toward a gap of 10
to 12 um.

Top size
~~~~~~~~

The top's own logic is planned at 35,000 cells, and its sign-off limit on
cells is 70,000. The first estimate of 12,000 left out three things that the
architecture needs: the match skid in each of the four stations (two entries
of about 270 bits each, so that a lane's match link never waits on the
merge), the merge with its reorder table, status records and result stage,
and the held settings set with its snapshot for the counters. Synthesis of
run 18 gives 35,732 cells, or 33,676 without its 2,051 buffers and ties. A
synthesis of each unit on its own with RVT cells only (scripts/unit_sizes.sh,
run 18) divides it as follows:

=====================================  =======  =======
unit                                   cells    flops
=====================================  =======  =======
four stations, each with its skid      9,036    4,540
settings, held set, loader, counters   4,826    2,524
merge                                  5,947    1,693
crossbar                               3,786    1,080
tracker, stripe table, slot allocator  3,642    880
ingest port                            2,944    653
=====================================  =======  =======

The units add up to 30,181 cells, against 29,056 when the same synthesis
takes the top as a whole, because constants and shared terms cross the unit
edges there. The unit table of run 01 shows the same order, with the
stations and the merge as the largest units.

Wire counts
~~~~~~~~~~~

=====================  ======  ===========================================
interface              wires   made of
=====================  ======  ===========================================
lane write bus         270     data 256, slot 3, beat 7, source, gen, valid
lane match link        270     data 256, row 6, half, row valid, end, slot 3,
                               valid, ready
lane other             50      emit 4, settings 42, slot done 4
rebuild copy bus       314     data 256, tags 57, credit
rebuild rebuilt bus    270     data 256, tags 14
rebuild check          73      CRC values 64, tags 9
ingest                 327     data 256, tags 68, last, valid, ready
=====================  ======  ===========================================

A lane has about 590 wires and the rebuild partition about 660. The spine
carries every lane's wires at its hub end, about 2,400, because lanes 1 and 2
join it there. At 60% use of the M4 and M6 tracks it must be about 110 um tall,
which makes the die taller than the first 400 um estimate. The strip under the
notch carries only the ingest bus, about 330 wires.

Power
-----

Partitions route signals on M1 to M6 and have their supply pins on M6. The top
routes on M1 to M7, and M8 and M9 carry its mesh, which reaches the partitions'
M6 pins through stacked vias. Each SRAM is counted at 3.5 mW, an estimate, since
the models carry no power. The 3% static IR-drop limit is shared, 1% inside a
partition and 2% at the top. The top's analysis charges each partition with the
power of its own sign-off run, which contains its SRAMs, so the mesh is judged
with the current of all five partitions.
