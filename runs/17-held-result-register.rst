Held result register
====================

This run has two parts. The partitions were built again by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout on a replaced machine, and
the top was taken through placement, the clock tree and global route in
trials that hold the result register beside its pins. The top was not
detail-routed in this run.

Partitions from a clean checkout
--------------------------------

Both partitions came out of the clean checkout with the sign-off figures of
runs 15 (lane) and 12 (rebuild), to the last digit, so ``--record`` left
``signoff.csv`` unchanged::

  SIGNOFF PASS dse_rebuild: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS dse_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

On this machine the lane's flow took 2 h 26 min on 4 threads (87 min in run
16), most of it in detailed routing. The release run's top was stopped at
synthesis to free the cores for the trials below. Its flow was then run on
its own through the clock tree on 12 threads as the trials' baseline, and it
repeated run 16 exactly there: -56.06 ps of setup and 4,708 hold buffers.

Cause
-----

In run 16 the result register sat next to the merge, 200 um from the
result pins, which lie on the south edge under the hub column. Both the
register's outputs and ``result_tready``'s load enable crossed the hub
column within their 445 ps budgets. ``result_tready`` reaches 300 flops
through 676 gates, traced from the port on the placed database::

  256 u_merge.result_data[]   D     (load enable of the hold multiplexers)
   24 u_merge.result_user[]   D
   16 u_merge.ev_status_seq[] D     (event flops of the counters)
    1 u_merge.result_last, result_valid, spare_valid, ev_status_sent, ev_row_sent

Fix
---

A pre-placement hook (``flow/scripts/pre_global_place.tcl``) places the
registers named by ``DSE_HELD_REGISTERS`` in rows above the south edge,
each under the pin that it drives, or beside ``result_tready`` when it
drives none, and fixes them. Global placement then places their
multiplexers, the enable tree and their sources around them, and the
detailed placement hook releases them before repair and the tree. Each
register keeps a gap of its own width to the next, since the timing-driven
placement upsized fixed flops in place (trial b's first try stopped at
detailed placement with 18 overlaps, DPL-0033). ``spare_valid`` is left to
the placer, since its output feeds the merge's take logic.

Trials at the clock tree
------------------------

WNS, TNS and the violating endpoints are given twice: the flow's own after
repair at the tree (both corners loaded), and ``make top-triage`` on the
same database (sign-off's constraints, SS only, placement parasitics with
clock wires on M5).

========  ===============================  ==========================  ===========================  ============
trial     held registers                   flow: WNS, TNS, endpoints   triage: WNS, TNS, endpoints  hold buffers
========  ===============================  ==========================  ===========================  ============
baseline  none (run 16's flow)             -56.1 ps, -11,598 ps, 543   -59.2 ps, -12,656 ps, 481    4,708
a         result register, 281 flops       -47.4 ps, -591 ps, 18       -61.3 ps, -972 ps, 54        6,649
b         a, result_valid, 18 event flops  stopped at -99.9 ps, 1,620  not run                      -
========  ===============================  ==========================  ===========================  ============

The baseline's misses fall in the groups of run 16 (triage)::

  299  result_tready -> u_merge      -59.2 ps
   80  u_rebuild -> u_ingest         -17.1 ps
   71  ingest_tvalid -> u_ingest     -11.9 ps
   24  u_rebuild -> u_crossbar       -20.9 ps
    4  result outputs                 -7.6 ps
    3  u_lane3 -> u_rebuild          -35.5 ps

In trial a only ``result_tready`` misses in numbers: its 16 event flops
stayed beside the merge, and the worst path now runs from the pin through
an AND3 and six buffers over 360 um to them::

  -61.3 ps  result_tready -> u_merge.ev_status_seq[1] (235.3, 166.6)
  -44.1 ps  result_tready -> u_merge.spare_valid
   -5.1 ps  result_tready -> u_merge.result_data[73], 34 endpoints
   -8.6 ps  u_lane3 -> u_rebuild, 1 endpoint
   -7.8 ps  scan_in[0] -> u_lane0, 1 endpoint

The groups from the rebuild partition and the ingest inputs and the result
outputs no longer miss. Trial a needed 1,941 more hold buffers than the
baseline; they were not traced to their paths in this run.

Trial a was then taken through global route on 12 threads: no overflow
(9.67% of the resources), 514 more hold buffers, and the flow's setup after
repair at -48.9 ps, TNS -700 ps, 21 endpoints. ``make top-triage
TRIAGE_STAGE=5_1_grt`` on that database::

  wns max -58.86
  tns max -995.05
  Failing endpoints by unit: 68
      52  result_tready -> u_merge
      15  ingest_tvalid -> u_ingest
       1  u_lane3 -> u_rebuild

Trial b also held ``result_valid`` and the 18 event flops
(``ev_status_seq``, ``ev_status_sent``, ``ev_row_sent``) beside
``result_tready``, in ten rows with a gap of a cell's width
after each register. Its first try stopped at detailed placement with 18
overlaps among the event flops, which the timing-driven placement had
upsized in place::

  u_merge.ev_status_seq\[2\]$_SDFFE_PN0P_ (SDFHx3_ASAP7_75t_L) overlaps u_merge.ev_status_seq\[0\]$_SDFFE_PN0P_ (SDFHx3_ASAP7_75t_L)
  [ERROR DPL-0033] detailed placement checks failed.

The second try placed legally, but repair at the tree stalled on the
crossbar's lane 3 registers and was stopped after 1,800 iterations, 1,620
endpoints still failing::

  1800* | ... |  -99.922 |  -155.8 |  -34066.3 |  1620 | u_crossbar.g_lane\[3\].data_q\[237\]$_DFF_P_/D

Its cause was not traced. The flow keeps trial a's setting, and the script
places the registers exactly as in trial a (checked against trial a's
database).

The held register moves the tree's registers later. The mean register
arrival at SS rose from 508.3 ps (baseline) to 584.3 ps (trial a) and
613.0 ps (trial b), since the tree now reaches the south edge under the hub
column.

What was not done
-----------------

- The top was not detail-routed with the held register, so sign-off, flat
  timing, IR drop and clock slew of run 16 stand for the top.
- The hold buffers that the held register added were not traced to their
  paths.
