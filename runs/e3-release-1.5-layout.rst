E3: release 1.5's layout
========================

Run E3 synthesized both levels of release 1.3's RTL with ECO 3's repairs
(ECO 1's, ECO 2's and ECO 3's patches applied) at 0.941 ns and laid them out
again with the release flow (commits ce7189e to ec02b56, ``make eco3-slice
eco3-top``). A gate-level ECO was not chosen: the repairs touch both levels,
the JC take alone adds about 600 cells to the top, and the top had to be
sized again for its 52% start, which no edit of the routed database can do.
The partition kept release 1.3's outline and pins, read back from release
1.0's partition (whose pin file is byte-identical to the one read from ECO
2's), and the top was sized again by width. Each level took a few minutes
from synthesis to GDS at 8 threads.

Sizing the top
--------------

The top's die is set by its width alone, since the partition column sets its
height. With release 1.3's RTL the floorplan check counted 3,893 um2 of cells
and 4,494 um2 of SRAM in 16,660 um2 of free core (50.3%). With the four
repairs synthesized, the cells came to 3,974 um2, and 52% needs 16,285 um2 of
free core, so the die lost 2.430 um of width (45 sites of 0.054 um):

======================  ===================  ===================
figure                  release 1.3          release 1.5
======================  ===================  ===================
die                     224.640 x 157.140    222.210 x 157.140
die area                35,300 um2           34,918 um2
top cells at start      3,880 um2            3,974 um2
top utilization         50.26%               52.01%
partition cells         1,972 um2            1,980 um2
partition utilization   52.00%               52.22%
======================  ===================  ===================

A first try at 222.102 um was sized before the snapshot and MSI repairs
reached the top and started at 52.06%, outside the check's new tolerance of
one site (0.03 points), so the die grew by two sites.

Utilization and slack at each step
----------------------------------

From ``make eco3-stages``: the floorplan check's utilization of each step's
database, and the worst ``core_clk`` slack at SS with placement parasitics
(ideal clocks before the tree).

==================  ==============  ==============  ==============  ==============
step                partition util  partition WNS   top util        top WNS
==================  ==============  ==============  ==============  ==============
floorplan           52.22%          +14.7           52.01%          +12.0
global placement    53.94%          +76.5           55.09%          +149.5
repair              53.94%          +76.5           55.37%          +149.5
legalization        53.94%          +77.6 (+1.1)    55.37%          +146.8 (-2.7)
tree and repair     62.16%          +46.9           59.42%          +117.5
global route        62.98%          +56.9           61.04%          +86.3
==================  ==============  ==============  ==============  ==============

Release 1.3's levels ended at 64.28% (partition) and 58.31% (top, release
1.0's layout, before ECO 1's 127 cells). The narrower top ends 2.7 points
fuller. Global routing's final count left 3 tracks over capacity in the
partition and 28 at the top (release 1.3's top: 38), with no gcell edge short
of tracks, and detailed routing left no violation at either level.

Sign-off slack of the working build (``signoff run --only
slack,electrical,frozen``): the partition +77.6 ps setup and +14.2 ps hold,
the top +111.0 ps and +9.2 ps. ``frozen`` passed at both levels (partition:
ports, pins, pin order, outline; top: ports).

Checks that failed on the way
-----------------------------

* ``design`` failed on both configurations with 16 bench runs ("at most
  12") once each repair had a run of its own. The four runs now close the
  ``crossings`` run as its part ``eco3``, each from all resets, and stay runs
  of their own for ``make eco3-tests``.
* Two checks of the locked bench asserted the faulty outcomes. The
  concurrency part read BIP_COUNT to tell whether the datapath was in
  service (``BIP_COUNT0 is 2 after two errored frames, 0 expected with the
  datapath out of service``), and the held-request part expected an OH_CTRL
  write held through ``core_rst_n`` to withdraw itself. ECO 3's bench patch
  now expects the count whatever DP_ENABLE, and either a served request or a
  withdrawal by the register port's second access, with OH_DATA checked
  against the BUSY read.
* ``make eco3-tests`` was seen to fail with ``ECO3_TESTS=regs``, a run that
  passes on release 1.3.

What was not run or stays open
------------------------------

* The four new runs were written against ECO 3's RTL in the simulator, and
  run in Verilator only through the sign-off bench check.
* A stopped ``rx_clk<k>`` that runs again while ``core_rst_n`` is still
  asserted leaves the slice's receive side unreset, on release 1.3 as on
  release 1.5 (seen in a sweep of restart times of 1.8 to 70 ns before the
  release). This belongs to ECO 2's handshake and was not mended.
* The MSI count follows slice 0's MFAS 0 mark, so after an MFAS phase change
  that keeps the slices aligned, captures follow the old phase until the
  next mark (up to 256 frames).
* On a slice's return to service, the first cycles may sample ``sl_valid``
  and ``sl_fs`` that the partition's gated clock left frozen (review F8). Not
  simulated.
