Cornerstone-DSE interface
=========================

Cornerstone-DSE takes database pages from the flash back end on the ingest
stream, rebuilds the page of a failed die from the rest of its stripe, tests
every 64-byte row against the filter settings and returns the matching rows to
the host DMA on the result stream, in sequence order. Settings, the failed-die
map and the counters are reached over APB. This document gives what you see at
the ports and registers of ``dse_top`` and at the ports of its two hardened
partitions, ``dse_lane`` and ``dse_rebuild``. The numbers here are the ones the
testbench checks.

Pages and rows
--------------

A page is 4 KiB, sent as 128 beats of 256 bits. Beat ``b`` carries page bytes
``32*b`` to ``32*b+31``, byte ``32*b`` in ``tdata[7:0]``. A page holds 64 rows
of 64 bytes, so row ``r`` is beats ``2*r`` and ``2*r+1``. A row has sixteen
32-bit little-endian columns. Column ``c`` lies in beat ``2*r`` at
``tdata[32*c +: 32]`` for ``c`` below 8, and in beat ``2*r+1`` at
``tdata[32*(c-8) +: 32]`` otherwise.

Every beat of a page carries the same ``ingest_tuser``:

============  ======  =====================================================
field         bits    meaning
============  ======  =====================================================
sequence      15:0    page sequence number, consecutive over data pages,
                      ignored on a parity page
stripe        31:16   stripe number, consecutive
die           35:32   die that holds the page
stored CRC    67:36   CRC-32C of the page as stored
============  ======  =====================================================

The CRC is CRC-32C (reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF,
final XOR 0xFFFFFFFF) over the page's 4096 bytes in byte order.

A stripe has one page on each of the 16 dies. Die ``stripe mod 16`` holds the
parity page, the XOR of the other 15 pages, and its stored CRC is the CRC of its
own data. The 15 data pages take consecutive sequence numbers in die order,
skipping the parity die, and stripe ``S+1`` continues where stripe ``S`` ended.
The sequence number of the page on data die ``d`` is therefore
``base + d`` below the parity die and ``base + d - 1`` above it. Sequence
numbers and stripe numbers wrap at 2^16.

Back end ordering contract
--------------------------

The engine relies on these rules, and the testbench keeps to them.

1. The beats of a page are contiguous on the stream, with ``tlast`` on beat
   127. ``ingest_tvalid`` may drop between beats.
2. Pages of a stripe arrive in any order.
3. At most six pages of stripe ``S+1`` arrive before the last page of stripe
   ``S``, and no page of ``S+2`` arrives before it. Pages of ``S+1`` sent
   before an ABORT count toward these six.
4. The failed-die map names at most one die. In a degraded stripe the back end
   sends the 14 surviving data pages and the parity page. It need not send the
   failed die's page, and the engine drops it if it comes.
5. Before the host commits a changed failed-die map, it pauses the back end at
   a stripe boundary, once every stripe it has begun has been sent whole. With
   ABORT a page boundary is enough. The back end resumes once
   STATUS.COMMIT_BUSY reads 0. A map commit without ABORT while a stripe is
   still open would wait for that stripe for ever.
6. After a reset of ``rst_core_n`` the back end abandons its current stream and
   restarts at beat 0 of a whole stripe. Its first page after the reset belongs
   to that stripe, and the merge starts at that stripe's first sequence number.
   After a commit with abort, it resends every stripe that was open, from the
   first page of each.

Classification of pages
-----------------------

The stripe tracker decides what to do with a page from its first beat and the
state of its stripe. A stripe is opened by its first page that is not dropped,
and it latches the failed die and the settings generation in force when the
first beat of that page is taken. The stripe is degraded when the latched failed die holds one of its data
pages.

===============================================  ===========================================
page                                             action
===============================================  ===========================================
data page of a healthy stripe                    stored in a slot
data page of a degraded stripe (a survivor)      stored in a slot and copied to the rebuild
                                                 partition, which checks its CRC
parity page of a degraded stripe                 copied to the rebuild partition only
parity page of a healthy stripe                  dropped and counted in PAGES_DROPPED
page from the stripe's latched failed die        dropped and counted in PAGES_DROPPED
===============================================  ===========================================

A stripe is complete when 15 pages that are not dropped have arrived. When the
15th page of a degraded stripe (its last survivor) arrives, the missing page
takes a slot too, and the rebuild partition writes the rebuilt page into it
while the last survivor streams in. A page that arrives for a stripe which has
already completed is classified like a first page, with the map in force.

Only pages that pass through the rebuild partition are checked against a CRC:
the 15 survivors of a degraded stripe and its rebuilt page. The rebuilt page's
expected CRC is the XOR of the 15 stored CRCs. A degraded stripe's parity page
that fails its check is counted in CRC_ERRORS and gives no status beat.

``ingest_tready`` is held low while any of these holds, after at most the first
three beats of the page have been taken:

- the page needs a slot (two for a degraded stripe's last survivor that is a
  data page) and none is free,
- the page opens a stripe and all four stripe entries are in use,
- the page's sequence number lies 64 or more ahead of the oldest page that the
  merge has not emitted,
- a commit that changes the map is waiting and the page would open a stripe,
- the core has not loaded its settings since ``rst_core_n`` was released, in
  which case the first beat waits.

A beat is accepted only when both of its destinations can take it, so single
beats can also wait for the crossbar (when a rebuilt beat wants the same lane)
or for the rebuild partition's input buffer.

Ports of dse_top
----------------

Every data port is sampled or driven on the rising edge of its clock.

==================  ===  ======  =========  ======================================
port                dir  width   clock      description
==================  ===  ======  =========  ======================================
clk_core            in   1       -          core clock, 1.125 GHz
rst_core_n          in   1       -          core reset, active low
clk_apb             in   1       -          APB clock, 200 MHz, asynchronous
rst_apb_n           in   1       -          APB reset, active low
ingest_tdata        in   256     clk_core   page beat
ingest_tuser        in   68      clk_core   page tags (table above)
ingest_tlast        in   1       clk_core   last beat of a page
ingest_tvalid       in   1       clk_core   beat valid
ingest_tready       out  1       clk_core   beat accepted when high with tvalid
result_tdata        out  256     clk_core   row half or status beat
result_tuser        out  24      clk_core   result tags (table below)
result_tlast        out  1       clk_core   last beat of a page's output
result_tvalid       out  1       clk_core   beat valid
result_tready       in   1       clk_core   host DMA takes the beat
apb_psel            in   1       clk_apb    APB select
apb_penable         in   1       clk_apb    APB access phase
apb_pwrite          in   1       clk_apb    APB write
apb_paddr           in   12      clk_apb    byte address
apb_pwdata          in   32      clk_apb    write data
apb_prdata          out  32      clk_apb    read data
apb_pready          out  1       clk_apb    transfer completes
apb_pslverr         out  1       clk_apb    transfer refused
scan_enable         in   1       -          scan shift enable
scan_mode           in   1       -          test mode, bypasses the reset synchronizers
scan_in             in   6       -          chain inputs (0 to 3 clk_core, 4 and 5 clk_apb)
scan_out            out  6       -          chain outputs
==================  ===  ======  =========  ======================================

In functional mode ``scan_enable`` and ``scan_mode`` are held at 0, and
``scan_in`` is ignored.

Result stream
-------------

For each page in sequence order the merge sends every matching row, in row
order, as two beats (bytes 0 to 31, then 32 to 63). A page whose CRC check
failed is followed by one status beat. ``result_tlast`` marks the last beat of a
page's output. A page with no matching row and no CRC error sends nothing.

=============  ======  ====================================================
field          bits    meaning
=============  ======  ====================================================
sequence       15:0    page sequence number
row            21:16   row number (0 on a status beat)
half           22      1 on a row's second beat
status         23      1 on a status beat
=============  ======  ====================================================

A status beat carries the expected CRC in ``tdata[31:0]``, the computed CRC in
``tdata[63:32]`` and a 1 in ``tdata[64]`` when the page was rebuilt. Its other
bits are 0. While four failed pages' values wait for their status beats, a
page whose check then fails sends 0 in ``tdata[64:0]`` and a 1 in
``tdata[65]``.

``result_tvalid`` stays high until the beat is taken, and the beat does not
change meanwhile. While ``result_tready`` is high and no page is being written
into the lane that holds the page, a page's output beats leave on consecutive
cycles. The engine never waits for ``result_tready`` to rise before it
raises ``result_tvalid``.

A beat is taken only at a clock edge where both ``result_tvalid`` and
``result_tready`` are high, as AXI4-Stream defines it, so no beat leaves
while ``result_tready`` is low and none is sent twice. The engine keeps its
last two beats in a result stage of two entries beside the south-edge pins.
``result_tready`` is sampled only by that stage's read pointer and its two
valid flags, and by a copy of them beside the merge, and the outputs come
from the entry under the read pointer through one multiplexer. When ``result_tready`` falls, the offered beat stays
on the port and the next one waits in the other entry. When it rises again,
the offered beat is taken at that edge and the waiting one is on the port in
the next cycle, so a page's beats still leave on consecutive cycles if
``result_tready`` stays high. Toggling ``result_tready`` every cycle sends a
beat on every edge where it is high, except while a page is being written
into the lane that holds the leaving page, as above. ``ROWS_MATCHED`` and ``FIRST_CRC_ERROR``
count a beat at the third clock edge after the one that takes it, so read them
with the stream idle.

Registers
---------

APB transfers complete without wait states. ``apb_prdata`` and
``apb_pslverr`` are valid in the access phase. An access to an address not in
the table, a write to a read-only register or a refused write completes with
``apb_pslverr`` high and changes nothing. Reads of unmapped addresses return 0.
``paddr[1:0]`` must be 0.

==========  =====================  ====  =======================================
address     name                   type  description
==========  =====================  ====  =======================================
0x000       ID                     RO    0x44534531
0x004       GEOMETRY               RO    [7:0] predicates, [15:8] lanes (4),
                                         [23:16] slots per lane (6)
0x010       CONTROL                WO    [0] COMMIT, [1] ABORT (with COMMIT),
                                         reads 0
0x014       STATUS                 RO    [0] COMMIT_BUSY, also 1 while the
                                         core reloads after rst_core_n, from
                                         the sixth clk_apb edge after its fall,
                                         [1] CORE_READY, 1 once the core has
                                         loaded its settings after rst_core_n,
                                         [2] GENERATION in use by new stripes,
                                         cleared by rst_core_n and toggled by
                                         every load, the reload after
                                         rst_core_n included
0x018       FAILED_DIE_MAP         RW    [15:0] die mask, at most one bit set
0x020       PAGES_ACCEPTED         RO    data and parity pages accepted, dropped
                                         ones included
0x024       PAGES_DROPPED          RO    pages dropped by classification
0x028       PAGES_REBUILT          RO    missing pages rebuilt, also one that
                                         takes no slot because its page was
                                         already seen
0x02C       CRC_ERRORS             RO    pages whose CRC check failed
0x030       ROWS_MATCHED           RO    rows sent on the result stream
0x034       FIRST_CRC_ERROR        RO    [15:0] sequence number of the first
                                         page whose status beat was sent since
                                         rst_core_n, [31] valid
0x038       INGEST_STALLS          RO    cycles with ingest_tvalid high and
                                         ingest_tready low
0x100+16p   PRED_SELECT[p]         RW    [3:0] column, [6:4] operator
0x104+16p   PRED_MASK[p]           RW    column mask
0x108+16p   PRED_VALUE[p]          RW    constant
0x400+4w    TRUTH[w]               RW    truth table bits 32w to 32w+31
==========  =====================  ====  =======================================

``p`` runs from 0 to NUM_PREDICATES-1 and ``w`` from 0 to
ceil(2^NUM_PREDICATES / 32)-1. NUM_PREDICATES is 8 in this build, read back in
GEOMETRY. Bits outside a register's fields read 0 and are ignored on write.
STATUS reads 0 in a transfer that completes by the sixth ``clk_apb`` edge after
the release of ``rst_apb_n``, and COMMIT_BUSY by the seventh.

Writable registers, apart from CONTROL, are a working copy that takes effect
only at a commit. A write to CONTROL without COMMIT changes nothing and
completes without an error. A write to FAILED_DIE_MAP with two or more bits set
is refused. Counters are 32 bits, wrap, and are cleared by ``rst_core_n``. Their
values reach APB through a snapshot handshake, so a read can lag the core by at
most 1 us, except while ``rst_core_n`` is low and while the core reloads after
it, and in the first microsecond after the release of ``rst_apb_n``, when a
read can return 0.

Filter
------

Predicate ``p`` takes column ``PRED_SELECT[p][3:0]`` of the row, ANDs it with
``PRED_MASK[p]`` and compares the result, unsigned, with ``PRED_VALUE[p]``:

========  ==========================
operator  predicate is true when
========  ==========================
0         value == constant
1         value != constant
2         value < constant
3         value <= constant
4         value > constant
5         value >= constant
6         always
7         never
========  ==========================

The predicate results form an index, bit ``p`` from predicate ``p``, into the
truth table, and the row matches when the table bit at that index is 1. After
``rst_apb_n`` every register reads 0, which selects operator 0 on column 0 with
a zero mask and an all-zero truth table, so no row matches.

Commits and generations
-----------------------

Writing CONTROL with COMMIT set copies the working registers into a held set in
the APB domain and requests a load by the core. While the request is open,
STATUS.COMMIT_BUSY reads 1. While COMMIT_BUSY reads 1, the reload after
``rst_core_n`` included, a commit without ABORT is refused. A commit with ABORT
is never refused. It takes the place of an open request, whose load is dropped
unless the core had already finished it. The core reads only the held set, so
later writes to the working registers cannot reach it.

The core writes the held predicates and truth table into every lane as a new
generation. A lane keeps two generations, and each stripe is filtered with the
generation in force when the stripe was opened. The load of a new generation
waits until no page of the older of the two is still to be filtered. When the
held map differs from the map in force, the commit also waits until no stripe is
open, and no new stripe is opened meanwhile. The new generation and map then
take effect together for stripes opened afterwards, and COMMIT_BUSY falls.

ABORT, written together with COMMIT while the back end is paused, makes the
core discard every open stripe before it loads the held set. The pages of those
stripes that are already in slots stay there. When the back end resends the
stripes, a page that is already in a slot, or that the merge has already sent,
feeds only the rebuild partition, and pages not seen before take slots as
usual. This is how a die that fails while its stripe is open is rebuilt. A page
is taken as already sent when its sequence number lies 1 to 64 behind the
merge's head. A resent stripe is stamped with the generation in force at its
resend, and its pages that were already in slots keep the generation they were
filtered with, so a host that needs one generation for the whole stripe commits
new predicates separately from the ABORT. A resent page that feeds only the
rebuild partition is still checked, and a failure is counted in CRC_ERRORS, but
it gives no status beat, because the page on the result stream is the copy
already held in its slot.

Resets
------

Both resets are synchronized in their own domain, assertion and release alike,
so the ports change only after a clock edge. The partitions take a registered
copy of the synchronized core reset.

============  ====================  ================================================
reset         minimum low time      effect
============  ====================  ================================================
rst_core_n    4 clk_core cycles     Clears the tracker, crossbar, merge, counters,
                                    lanes and rebuild partition. Pages in slots are
                                    lost and a partly sent result page is cut off
                                    without result_tlast. From the third clk_core
                                    edge after the fall, ingest_tready and
                                    result_tvalid are 0, and every other output
                                    is known from the fifth. After release the core
                                    reloads the held settings and map from the APB
                                    domain, then raises ingest_tready. The back
                                    end's first page after the release belongs
                                    to the stripe it restarts at, whatever the
                                    page's class, and the merge starts at that
                                    stripe's first sequence number.
rst_apb_n     4 clk_apb cycles      Clears the working and held registers and the
                                    APB side of both handshakes. apb_pready is 0
                                    from the third clk_apb edge after the fall. A
                                    load that the core had not finished is
                                    abandoned and the generation in force stays.
                                    The core keeps filtering with the settings it
                                    has, and traffic goes on.
============  ====================  ================================================

At power-up, ``rst_apb_n`` must have been low for its minimum length, with
``clk_apb`` running, before ``rst_core_n`` is released.

An access in the first cycle after a reset's release completes normally once
the port's ready is high: ingest after the settings have landed, APB from the
third clk_apb edge after the release.

Partition ports
---------------

Both partitions register every input and drive every output from a flip-flop.
They have ``clk_core``, ``rst_core_n`` (the top's synchronized reset),
``scan_enable``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

dse_lane
~~~~~~~~

==================  ===  =====  =============================================
port                dir  width  description
==================  ===  =====  =============================================
wr_valid            in   1      slot write beat valid
wr_slot             in   3      slot (0 to 5); bank is slot/2
wr_beat             in   7      beat number in the page
wr_source           in   1      0 from ingest, 1 from the rebuild partition
wr_gen              in   1      settings generation of the page's stripe
wr_data             in   256    beat data
emit_valid          in   1      request to send a slot's matching rows
emit_slot           in   3      slot
cfg_valid           in   1      settings word write
cfg_gen             in   1      generation written
cfg_addr            in   8      4p+0 select, 4p+1 mask, 4p+2 value; 64+w truth
cfg_data            in   32     word
match_valid         out  1      match link beat valid
match_ready         in   1      top takes the beat
match_data          out  256    row half
match_row           out  6      row number
match_half          out  1      second half of the row
match_row_valid     out  1      beat carries row data
match_end           out  1      last beat for the requested slot
match_slot          out  3      slot the beat belongs to
slot_done_valid     out  1      a page is fully written and filtered
slot_done_slot      out  3      its slot
==================  ===  =====  =============================================

A slot's page is written at bank ``slot/2``, word ``128*(slot mod 2) + beat``.
Beats of one page arrive in order, but beats of two pages can alternate on the
bus. The top keeps at most two emit requests open in a lane. Requests are served
in order. A page with no matching row answers with one beat that has
``match_row_valid`` 0 and ``match_end`` 1. When the end beat is taken, the slot
is free in the lane.

Because the lane registers ``match_ready`` at its port, the match link is timed
one cycle apart: a beat is taken at an edge where ``match_valid`` is high and
``match_ready`` was high in the cycle before. When the top raises
``match_ready`` it must take every beat offered in the next cycle. A write and an emit read that meet in one bank in one cycle
are resolved for the write, and the read waits.

dse_rebuild
~~~~~~~~~~~

==================  ===  =====  =============================================
port                dir  width  description
==================  ===  =====  =============================================
copy_valid          in   1      survivor beat
copy_data           in   256    beat data
copy_beat           in   7      beat number
copy_acc            in   2      accumulator (stripe entry)
copy_first          in   1      first survivor of the stripe: written, not read
copy_last           in   1      last survivor: read, not written back
copy_crc            in   32     survivor's stored CRC
copy_page_slotted   in   1      the survivor is a data page held in a slot
copy_page_lane      in   2      its lane
copy_page_slot      in   3      its slot
copy_rb_valid       in   1      the rebuilt page has a slot (with copy_last)
copy_rb_lane        in   2      rebuilt page's lane
copy_rb_slot        in   3      rebuilt page's slot
copy_gen            in   1      stripe's settings generation
copy_credit         out  1      one input buffer entry freed
rebuilt_valid       out  1      rebuilt beat
rebuilt_data        out  256    beat data
rebuilt_beat        out  7      beat number
rebuilt_lane        out  2      destination lane
rebuilt_slot        out  3      destination slot
rebuilt_gen         out  1      generation
check_valid         out  1      a page's CRC check has finished
check_slotted       out  1      the page is held in a slot
check_lane          out  2      its lane
check_slot          out  3      its slot
check_fail          out  1      computed CRC differs from the expected one
check_rebuilt       out  1      the page is a rebuilt page
check_expected      out  32     expected CRC
check_computed      out  32     computed CRC
==================  ===  =====  =============================================

The top sends a copy beat only while it holds a credit. It starts with
COPY_CREDITS (8) and gets one back for each ``copy_credit`` pulse. The
accumulators are two banks of four SRAMs, even beats in one and odd beats in the
other, at word ``64*acc + beat/2``. A beat enters the read-XOR-write loop only
in a cycle whose parity equals that of its beat number, and is written back
three cycles after its read, so each SRAM makes one access per cycle even with
back-to-back beats to one accumulator. Rebuilt beats leave in beat order while
the last survivor arrives, and cannot be held.

Freeze
------

The RTL of every level is frozen, and so is the outline below. A later RTL
change needs a reason from a sign-off or flat timing report, a design review
finding or a failing test, and its record gives that reason. The outline is
the one that the 52% utilization target gives from the routed partitions.

=============  ======================================  ==========================
item           frozen figure                           measured on
=============  ======================================  ==========================
dse_top        554 x 418 um, notch from (332, 209)     the partitions and channels
dse_lane       158 x 150 um                            53.1% routed (run 15)
dse_rebuild    102 x 179 um                            52.7% routed (run 12)
channels       12 um between partitions                ``make channels``
=============  ======================================  ==========================
