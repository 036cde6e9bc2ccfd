Top global route
================

The placed top (record 04) was routed globally on M2 to M7 with the flow's
layer adjustment of 0.25 (``flow/scripts/route_check.tcl``), to see whether
the spine and the strip under the notch carry their wires.

The router finished with no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1969305        270673           13.74%             0 /  0 /  0
  M3             2535350        423366           16.70%             0 /  0 /  0
  M4             1940274        350493           18.06%             0 /  0 /  0
  M5             1872053        120474            6.44%             0 /  0 /  0
  M6             1191600        132854           11.15%             0 /  0 /  0
  M7             1190785           479            0.04%             0 /  0 /  0
  Total         10699367       1298339           12.13%             0 /  0 /  0

It left no congestion marker in the spine, the strip or elsewhere. The map
(``dse_top_grt_congestion.png``) is drawn from the route guides, in bins of
2.3 um, coloured by the busier direction's share of its M2 to M7 tracks after
the adjustment: blue is empty, green half full, yellow 80% and red full. The
busiest bin uses 83% of its tracks. It lies in the spine's lower half, where
lanes 0 and 1 and the far lanes' stations meet the hub. The strip stays under
half full.

Global placement's own estimate had been far worse (16.9% of its tiles over
capacity, weighted congestion 1.10), because it takes the partitions' full
obstruction of M1 to M6 and its inflated cells into account. The router's
result, not that estimate, decided that the 110 um spine and the 26 um strip
stand as frozen.

The map leaves out the power straps, which take about 7% of M5 and 14% of M6
in the top's own area, so real use there is a little higher than drawn.
Detailed routing was not run, so no DRC count exists yet.
