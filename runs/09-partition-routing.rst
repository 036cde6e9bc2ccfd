Partition routing
=================

Both partitions were taken from the clock tree through global and detailed
routing to fill and GDS with the stock router settings of the platform
(layers M2 to M6, clock on M4 to M6).

First detailed route of the lane
--------------------------------

The lane's global route finished with no overflow, but the detailed router
stopped in its first pass::

  [ERROR DRT-0255] Maze Route cannot find path of net read_data\[10\] in worker of routeBox ( 15960 0 ) ( 19950 3990 ).
  [ERROR DRT-0255] Maze Route cannot find path of net macro_clk_0 in worker of routeBox ( 15960 39900 ) ( 19950 43890 ).
  [ERROR DRT-0255] Maze Route cannot find path of net u_store.data_q\[130\] in worker of routeBox ( 127680 103740 ) ( 131670 107730 ).

All 33 failures lay in two columns, x = 16 to 20 um and 128 to 132 um, which
hold the pin edges of the mirrored SRAMs at x = 0.54 and 111.888 um. The
SRAM pins are 24 nm squares on M4 at the macro's edge, inside its full M4
obstruction. An M5 track ran through the pins of both mirrored columns
(x = 17.244 and 128.604 um), and at such a pin the router takes the via on
the track, inside the obstruction. The unmirrored columns, and every column
of the rebuild partition, had their pins between two tracks or on a track's
edge, and routed.

The floorplan generator now moves each SRAM by up to 24 nm so that its pin
column sits midway between two M5 tracks (x = 0.560 and 29.256 um for the
lane's first pair). The lane was placed again from the floorplan, and both
partitions were taken again from the floorplan with the same settings.

Second detailed route
---------------------

With the pin columns between tracks, both partitions routed without a
DRT-0255, but neither converged. After fourteen passes the rebuild partition
still had about 2,050 faults and the lane about 2,400, nearly all at one
place::

  1348 at x = 76 um on M4, 415 on M5, 204 on V4    (rebuild, of 2,086)
  1553 at x = 17 um on M4, 418 on M5, 237 on V4    (lane, of 2,398)

  violation type: Short
        srcs: net:VDD net:u_store.data_q\[24\]
        bbox = (17.2800, 110.7730) - (17.2920, 110.8610) on Layer M5

Both columns are pin edges of mirrored SRAMs, and at both an M5 supply strap
pair of the partition grid (pitch 5.4 um, 0.312 um wide, offset 0.3 um) lay
over or beside the pins: VSS at 17.172 to 17.292 um in the lane, VDD ending
at 76.560 um and VSS starting at 76.632 um in the rebuild partition. The other
columns, away from the straps, had a few tens of faults each. The runs were
stopped.

The floorplan generator now chooses the M5 strap offset for the widest
clearance from every SRAM pin column and passes it to the grid script
(``DSE_M5_STRAP_OFFSET``): 2.628 um in the lane (0.90 um clear) and 4.308 um
in the rebuild partition (1.24 um clear).

Third and fourth detailed routes
--------------------------------

With the straps clear and the columns still between tracks, the rebuild
partition went down to 128 faults in ten passes and stayed there. All lay on
the two pin columns (x = 76 and 84 um), 93 of them shorts of the wire end with
the SRAM's own M4 obstruction over the pin::

  violation type: Short
        srcs: inst:u_loop.g_bank\[1\].u_bank.g_macro\[2\].u_ram net:u_loop.bank_read_data\[135\]
        bbox = (76.5970, 44.7840) - (76.6080, 44.8080) on Layer M4

The columns were then set on an M5 track, so that each pin could take a via
from above. The router again found no path, at 16 pins in each of the
lane's mirrored columns and in both of the rebuild partition's columns
(DRT-0255), while the lane's unmirrored columns routed. The columns went back
between tracks, and the router is now stopped after 20 passes
(``DETAILED_ROUTE_END_ITERATION``), since the faults at the pin columns do not
clear in later passes. The remaining faults are listed in the sign-off runs
and in ``signoff/pending``.
