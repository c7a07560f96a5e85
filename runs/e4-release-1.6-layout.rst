E4: release 1.6's layout
========================

Run E4 synthesized both levels of release 1.5's RTL with ECO 4's repairs (ECO
1's to ECO 4's patches applied) at 0.941 ns and laid them out again with the
release flow (commits 458845a to baffaa8, ``make eco4-slice eco4-top``). It
ran in the release clone, which began with an empty ``build/``, so its
layouts are those that the release run signed. A gate-level ECO was not
chosen: each level changes, and the top's new cells move its start off 52%,
which only a wider die mends. Each level took one to two minutes from
synthesis to GDS at 8 threads.

Causes
------

* MSI after a change of MFAS phase. Release 1.5 set the top's MFAS count to 0
  only at slice 0's MFAS 0 mark and counted frame starts, and cleared its lock
  only at an alignment restart. A phase change that keeps the frame starts in
  place starts no alignment, so the count kept the old phase until the new
  phase's first mark, up to 256 frames, and filed every PSI byte under
  another slot. The top now keeps its own copy of the partition's multiframe
  lock on slice 0's MFAS byte, and writes a captured PSI byte only when the
  MFAS byte of its frame or of the next one agrees with the count.
* Receive clock that runs again during ``core_rst_n``. The synchronized core
  reset cleared ``stop_count`` and held the divider, so the monitor forgot a
  stop, and the write side's reset that the core reset itself caused cleared
  ``reset_owed`` before a hold was requested. The framer kept its old frame
  position. The monitor now runs through a core reset, and a new flag,
  cleared only once the receive side's own reset is seen, requests the hold
  through any reset.

Sizing the top
--------------

The repaired RTL gave 4,009 um2 of top cells at the floorplan, which read
52.22% in release 1.5's outline, outside the check's one site (0.03 points).
The die grew by 8 sites of 0.054 um:

======================  ===================  ===================
figure                  release 1.5          release 1.6
======================  ===================  ===================
die                     222.210 x 157.140    222.642 x 157.140
die area                34,918 um2           34,986 um2
top cells at start      3,974 um2            4,009 um2
top utilization         52.01%               52.01%
partition cells         1,980 um2            1,981 um2
partition utilization   52.22%               52.24%
======================  ===================  ===================

Utilization and slack at each step
----------------------------------

From ``make eco4-stages``: the floorplan check's utilization of each step's
database, and the worst ``core_clk`` setup slack at SS with placement
parasitics (ideal clocks before the tree).

==================  ==============  ==============  ==============  ==============
step                partition util  partition WNS   top util        top WNS
==================  ==============  ==============  ==============  ==============
floorplan           52.24%          +23.0           52.01%          -4.1
global placement    53.97%          +84.6           55.21%          +180.9
repair              53.97%          +84.6           55.48%          +180.9
legalization        53.97%          +86.3 (+1.7)    55.48%          +177.8 (-3.1)
tree and repair     62.37%          +53.9           59.33%          +137.8
global route        63.50%          +53.9           61.22%          +139.6
==================  ==============  ==============  ==============  ==============

Global routing's final count left 1 track over capacity in the partition and
45 at the top (E3: 3 and 28), and detailed routing left no violation at
either level. Sign-off slack on these layouts (``signoff run --only
slack,electrical``, before the release run): the partition +74.9 ps setup and
+12.0 ps hold, the top +150.9 ps and +9.9 ps. ``make eco4-pins-check`` found
the committed pin file equal to release 1.0's partition pins (344 shapes).

Checks that failed on the way
-----------------------------

* The first top floorplan, in release 1.5's outline, failed the floorplan
  check at 52.22%. It was widened by 8 sites.
* ``make eco4-tests`` shows each new run failing on release 1.5's RTL: the
  first MSI read 165 frames after the change reads PSI byte 181 in MSI0, and
  the first STATUS read after the reset reads 0x00000000 with slice 1 in
  frame. Both pass on release 1.6's RTL.

What was not run or stays open
------------------------------

* The new runs were written in the simulator and run in Verilator through
  the sign-off bench check.
* G3 and G7 of the design review (an alignment on a mark sent while the
  partition rides out a phase change's misses, and a stop shorter than the
  monitor's threshold inside a core reset) are reasoned, not simulated.
