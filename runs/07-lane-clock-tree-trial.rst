Lane clock tree trial
=====================

The clock tree step was tried once on the placed lane to exercise the hooks
that follow placement. It is outside this stage's goal and did not finish.

The hooks did their part::

  [INFO FLW-0921] Took 12 SRAM clock pins off the clock net.
  [INFO FLW-0922] Hung 12 SRAM clock pins on register tree leaves.
  [INFO RSZ-0098] No setup violations found

The constraints were read again with ``::clock_tree_built`` set, so that the
port budgets count from the mean arrival of the built tree. Hold repair then
found 4,582 endpoints below the 15 ps margin, inserted 5,386 buffers and
stopped::

      final |       0 |    5386 |            0 |    +3.3% | -83.544 | -17913.760 | wr_data_q[29]$_DFF_P_/D
  [ERROR RSZ-0060] Max buffer count reached.

The worst endpoint is a port register behind an input with a minimum delay of
0. Whether that minimum delay against the built tree, the SRAM clock pins on
register leaves, or the shift paths (timed with the scan enable free) cause
most of the misses was not found out, because the step writes no database when
it stops. This is the first item of the clock tree stage.
