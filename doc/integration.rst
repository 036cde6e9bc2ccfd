Cornerstone-DSE integration notes
=================================

``dse_top`` is delivered as a hardened block for the SSD controller's die. It
occupies an L-shaped outline of 554 x 418 um with the northeast notch (from
x = 332 um, y = 209 um) left empty on every layer for the LDPC decoder array.
The block contains the four lanes and the rebuild partition as hardened
instances of their own.

Hand-off views
--------------

``make handoff`` writes the views of every level into ``build/handoff/LEVEL``.
The block is integrated from the ``dse_top`` set. The partition sets are
delivered so that the block can be timed flat.

======================  =====================================================
File                    Content
======================  =====================================================
``LEVEL.gds``           Layout, partitions and cells merged in
``LEVEL.lef``           Abstract with pins and obstructions
``LEVEL_slow.lib``      Timing view at SS, 0.63 V, 100 C (one session)
``LEVEL_typical.lib``   Timing view at TT, 0.7 V, 25 C (one session)
``LEVEL_fast.lib``      Timing view at FF, 0.77 V, 0 C (one session)
``LEVEL.v``             Final netlist
``LEVEL.spef``          Extracted parasitics of the final layout
``LEVEL_func.sdc``      Functional-mode constraints
``LEVEL_shift.sdc``     Scan shift-mode constraints
======================  =====================================================

Each timing view is written in an OpenROAD session that loads that corner
alone. With several corners loaded, the fast view would take the slow
clock-to-output and hide hold misses at the next level up.

Clocks and latency
------------------

``clk_core`` runs at 889 ps and ``clk_apb`` at 5 ns. The views carry the
block's own clock latency in their arcs. The mean register latency of each
partition is also written beside its views (``LEVEL_CORNER.latency``, in ps),
and the top's clock tree hook drives each partition's clock pin from a tap of
the top tree that leads the top's registers by that amount.

A partition's clock pin sits far from the early taps of the top tree, so the
hook feeds it through repeaters (``BUFx12f`` every 80 um along an L from the
tap) and a ``BUFx4f`` at the pin. Clock gates of more than 20 registers are
cloned before the tree is built, one clone beside each group of at most 20,
so that the tree below each gate stays shallow and the gate's clock arrives
close to its registers' clock.

Port budgets in the constraints count from the mean clock arrival at the
block's registers, so the integrating level must place its own launching and
capturing registers within the same budgets (see the port tables in the
interface specification).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. M8 and M9 carry the top
mesh (1.8 um straps, a pair every 5.6 um), and the package bumps land on M9.
M7 straps stand in pairs every 10.8 um, and each partition has two more pairs
across its centre line, where the static analysis takes in its current.

The bump map used for the IR-drop analysis is a checkerboard on a 50 um grid
from the die origin. A bump stands at (25 + 50 i, 25 + 50 j) um, on ``VDD``
where i + j is even and on ``VSS`` where it is odd. Each bump has a 16 um
pad, and a bump is left out where its pad would pass the die edge or enter
the notch. That gives 34 bumps on each rail. The analysis feeds each rail at
three points along every M9 strap of that rail under each of its pads
(``scripts/bump_sources.py`` writes them into the sign-off configuration).
With the straps of the present grid that is about ten points a bump.

The IR-drop limit of 3% of the supply is shared between the levels, since
their drops add: 2% in the top mesh and 1% inside each partition. The top's
analysis charges each partition with the power of its own sign-off run, and
each SRAM with 3.5 mW.

Scan
----

The top has six scan chains (``scan_in[5:0]``, ``scan_out[5:0]``) and each
partition four, which the top stitches into its own. ``scan_mode`` bypasses
the reset synchronizers, and ``scan_enable`` selects shift. Shift runs at
100 MHz with 4.0 ns of input and output budget at the tester.
