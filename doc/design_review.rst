Cornerstone-DSE design review
=============================

The plan was checked against the requirements by working concrete cases through
it step by step. Every fault found is listed below with its fix and the test or
run that covers it. A second pass over the revised plan added the cases from D1
on. Bench runs are named as
the testbench names them (``test=NAME``).

====  ========  ===============================================  ==============================================  =========================================
case  severity  failing case                                     fix                                             covered by
====  ========  ===============================================  ==============================================  =========================================
R1    serious   With 32 merge entries and die 0 failed, the      64 entries indexed by sequence number, and      Order model; ``test=backpressure``
                pages in flight span 45 sequence numbers, so a   the tracker holds ingest while a new page's
                new page overwrote a waiting page's entry.       entry is in use.
R2    serious   Eight pages of the next stripe and a slot        At most six pages of the next stripe; the       ``test=workload``
                reserved at each stripe's first page filled      missing page takes its slot with the last       (``bench_ingest_beats_per_cycle``)
                all 24 slots, and ingest fell to 0.955 beat      survivor, which needs two free slots.
                per cycle.
R3    serious   A map committed at a page boundary reclassified  The map names one die, is latched per stripe    ``test=map_change``, ``test=core_reset``
                an open stripe, a two-die map left 14            at its first page and changes only with no
                survivors, and a core reset alone forgot the     stripe open; pages of the latched die are
                map. Each hung the merge.                        dropped; a core reset reloads the held set.
R4    serious   A settings commit at an ingest page boundary     Stripes are stamped with the generation in      ``test=settings_midstripe``
                filtered one degraded stripe partly with old     force at their first page; lanes keep two
                and partly with new predicates.                  generations.
R5    serious   The last survivor and the missing page in one    Every bus beat carries slot, beat and source;   ``test=shared_lane``
                lane alternate on its bus, and one first-half    one first-half register per source.
                register paired halves of different pages.
R6    serious   Only the synchronizers saw reset, so a ready     Port handshakes are gated by the synchronized   ``test=core_reset``, ``test=apb_reset``,
                output completed a transfer at the edge that     reset; minimum reset lengths are specified.     ``test=resets``
                also discarded it.
R7    serious   The strip under the notch was the only path      Lane 2 moves beside lane 3, the rebuild         Top global route, congestion map in runs/
                from the east arm, and 1,210 to 2,450 wires      partition takes the east position, and only
                had to cross it.                                 the ingest register stays in the strip.
R8    serious   At 150 x 155 um a routed lane would be 55 to     Utilization is measured on the routed           Floorplan check script on each placed and
                58% utilized.                                    partition; the outline comes from the scan      routed partition
                                                                 netlist with 20% growth.
R9    minor     Twelve 16.72 x 42 um SRAMs do not fit one ring   Two facing columns of three on each side with   Lane placement, macro checks
                along the lane's free edges.                     a pin gap of 10 to 12 um.
R10   minor     Column select, masked compare and the truth      Predicate results are registered and the        Placed timing of the lane at SS
                table in one cycle take about 1.0 to 1.2 ns.     table is read in the next cycle.
R11   minor     The page after a last survivor, placed in the    That page avoids the missing page's lane, and   ``test=workload``
                missing page's lane, waited for the rebuilt      new pages avoid the bank being emitted.
                tail.
R12   minor     A page that failed its CRC check with no         A status beat for every failed page and a       ``test=crc_errors``
                matching row left no trace on the result         register holding the first failed sequence
                stream.                                          number.
D1    serious   A die that fails while its stripe is open        COMMIT with ABORT discards the open stripes;    ``test=map_change``, ``test=abort_race``,
                leaves the stripe without an accumulator, and    the back end resends them, and pages already    order model
                the merge waits forever for the missing page.    held or sent feed only the rebuild.
D2    serious   After a core reset alone the tracker took a      The back end restarts at beat 0 of a whole      ``test=core_reset``
                page's later beat as beat 0, and the merge       stripe after a core reset, and the merge
                had no starting sequence number.                 starts at that stripe's first sequence number.
D3    serious   A core reset alone reloaded a mixture of         A commit copies the working registers into a    ``test=core_reset``
                committed and uncommitted settings.              held set; the core loads only from that set,
                                                                 and a further commit waits for the first.
D4    serious   The top's IR-drop check could leave out the      The top's analysis charges each partition with  Top sign-off run (ir), first full pass
                partitions' current.                             its own run's power, SRAMs included.
D5    serious   An asynchronously asserted reset changed         Reset assertion is synchronized too, and the    ``test=core_reset``, ``test=apb_reset``
                handshake outputs inside the neighbours'         port gates use the same clocked output.
                setup window.
D6    serious   The spine was sized for two lanes' wires,        The spine is sized for all four lanes' wires    Floorplan script, top global route
                but all four lanes' wires enter it at the hub    at its hub end, and the outline grows to suit.
                end.
====  ========  ===============================================  ==============================================  =========================================
