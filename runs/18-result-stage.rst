Result stage at the pins
========================

This run takes the top through placement, the clock tree and global route
twice with the result port rebuilt in RTL. The first trial was stopped at
the start of detailed routing because global route left the top 69.5 ps
short. The second, with the two fixes read from the first trial's paths,
reached global route 5.6 ps short in 11 endpoints. The partitions are those
of run 17 (their views unchanged), and the top was not detail-routed in
either trial, so the top's sign-off figures are still those of run 16.

Cause
-----

Sign-off of run 16 found ``result_tready`` 57.2 ps short at SS at the merge's
result register, whose 281 load enables it drove. Run 17 held that register
beside its pins and still missed by 61.3 ps at the 16 event flops that also
sampled ``result_tready``. The input leaves 444 ps of the cycle, and no
placement gave it a buffer tree to some 300 flops spread over 110 um.

Change
------

The merge's output stage is now two entries, read and written in turn, next
to the south-edge pins (*Cornerstone-DSE interface*, section "Result
stream"). ``result_tready`` reaches only the stage's read pointer and two
valid flags, the outputs come from the entry under the read pointer through
one multiplexer, and the event flops count a beat one cycle after it is
taken, from the entry that it left. The port stays AXI4-Stream: no beat is
taken while ``result_tready`` is low, none is lost and none repeats. The
bench drives ``result_tready`` toggling every cycle and held low for 300
cycles in mid-page, at page ends and at status beats, and the reference model
plays the stage (48 model tests). Each new bench check was seen to fail on a
bad input in a local copy of the bench, the toggle check among them at seeds
7 and 11 before the specification stated its exception for writes into the
leaving page's lane. The design, bench, coverage and mutant checks pass::

  PASS  bench        16 of 16 items passed, 243 s
  PASS  coverage     3 of 3 items passed, 273 s
  PASS  mutants      2 of 2 items passed, 922 s

The pre-placement hook now traces a held flop through its multiplexer to its
pin, holds the stage's 562 flops in twelve rows under the pins, and places
each row from both ends, since taps at a row's east end pushed the last
flops off the row (FLW-0941 on the first try).

Trial to global route
---------------------

Synthesis gives 35,732 cells. Triage is ``make top-triage`` (sign-off's
constraints at SS, with global-route parasitics after global route).

=============  ============================  ===========================  ============
stage          flow: WNS, TNS, endpoints     triage: WNS, TNS, endpoints  hold buffers
=============  ============================  ===========================  ============
placement      -                             0, 0, 0                      -
clock tree     -24.1 ps, -180 ps, 22         -25.8 ps, -239 ps, 20        8,901
global route   -68.4 ps, -1,632 ps, 72       -69.5 ps, -1,668 ps, 93      -
=============  ============================  ===========================  ============

Global route had no overflow (9.64% of the tracks used). The paths from
``result_tready`` into the stage now fail by 7.5 ps at most, in 2 endpoints,
against 57.2 ps in 295 at run 16's sign-off. The misses at global route
(triage)::

  46  u_merge -> u_station0, 2, 3   -64.7 ps  stage's write pointer to the stations' gates
  11  u_rebuild -> u_crossbar       -69.5 ps  rebuilt_lane to lane 0's gate clones
   8  u_merge -> u_merge
   2  result_tready -> u_merge       -7.5 ps
   6  u_merge -> result_tdata[]      -6.0 ps

Two causes were read from the paths:

- The stage's write pointer and valid flags gave the merge its ready, which
  feeds the match links and the stations' clock gates 200 um away. The
  worst path leaves the pointer at 709.6 ps and meets the gate's enable check
  at the gate's clock pin. The merge now keeps a copy of the pointers and
  flags beside it, with the same inputs, and an assertion checks that the
  copy equals the stage (seen to fail on a copy that misses a clear).
- ``rebuilt_lane`` leaves the rebuild partition 404.5 ps after its clock pin,
  passes the lane decode and the 270-bit select tree, and crosses 350 um to
  lane 0's gate clones, whose enable is due 75 ps before their clock. Each
  lane's gate now opens on any rebuilt beat, so its enable no longer waits
  for the decode. A lane that the beat does not go to loads the ingest side
  with ``wr_valid`` low.

Both changes are in RTL; the bench passes with them.

Second trial
------------

The second trial adds both changes. Its first try stopped at detailed
placement (DPL-0033): repair had upsized the stage flop at a row's east end
into the tap beside it. The hook now keeps six sites east of each held flop,
the growth from SDFHx1 to SDFHx4. Synthesis gives 36,286 cells.

=============  ============================  ===========================  ============
stage          flow: WNS, TNS, endpoints     triage: WNS, TNS, endpoints  hold buffers
=============  ============================  ===========================  ============
clock tree     +1.4 ps, 0, 0                 -                            245 inserts
global route   +5.7 ps, 0, 0                 -5.6 ps, -27.4 ps, 11        9,001 cells
=============  ============================  ===========================  ============

Global route had no overflow (9.67%). The flow's figures include its 5 ps
setup margin. The eleven misses at global route (triage) are the result
outputs::

  10  u_merge.result_read -> result_tdata[]   -5.6 ps
   1  u_core_reset -> result_tvalid           -0.3 ps

The read pointer drives the select of 281 output multiplexers, so its buffer
tree lies on every output path. Hold with sign-off's constraints at FF, on
the same database (a local script, not sign-off), is -11.0 ps in 4 endpoints,
all from ``result_tready`` into the stage's flags, read pointer and
``sent_last_cycle``. Shift mode holds at +5.1 ps.

The hold-buffer figures of this record and of earlier runs are the
repair's RSZ-0032 log lines, which count inserts, and one insert can place
several cells. Counted in the database at global route, the second trial
holds 9,001 HB hold cells against the 245 and 12 inserts that its log
reports, so those log figures understate the hold cells and do not compare
across trials. A count by group of run 17 trial a's tree database gave
9,401 hold cells (its log: 6,649), about 7,000 of them on scan links.

Open
----

- Hold buffers, by the log's count, rose from 4,708 (run 17 baseline) and
  6,649 (run 17 trial a) to 8,901 in the first trial; see the note on counts
  above. The input ``result_tready`` carries two hold buffers (230 ps) to
  the read pointer, because the stage's clock arrives about 120 ps after the
  top's mean register arrival, against which the port's zero minimum input
  delay is set. The top's tree balances every register to the partitions'
  insertion delay, with six delay buffers ahead of the register tree. This is
  the clock-structure item in ``signoff/pending``.
- Detailed routing, sign-off, flat timing and IR were not run on either
  trial: at about 2.5 h for detailed routing and 1 h for sign-off on this
  machine, the second trial could not reach its verdict within the session.
- The output misses point at the read pointer's fanout; copies of the
  pointer, each driving a share of the multiplexers, would take its tree off
  the output paths.
