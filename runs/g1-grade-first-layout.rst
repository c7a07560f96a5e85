G1: the 1.2 GHz grade's first layout
====================================

Run G1 synthesized both levels of release 1.3's RTL (ECO 1's and ECO 2's
patches applied) at a ``core_clk`` period of 0.833 ns and laid them out in
release 1.3's outline (commits 27bac90 to 04f73c3, ``make grade-slice
grade-top``). The partition took 92 s from synthesis to its views and the top
3 minutes, at 8 threads. The first layout met every timing target, so no
second attempt was made and the RTL is unchanged.

Synthesis
---------

Synthesis runs at the slow corner with every threshold voltage, and its
leakage price keeps the leakier twins to the cones that need them. The shares
below count every cell of the netlist.

=======================  ==========================  ==========================
figure                   grade 1200                  release 1.3
=======================  ==========================  ==========================
partition cells, area    8,840, 1,697.8 um2          8,860, 1,698.7 um2
partition RVT/LVT/SLVT   8,568 / 217 / 55            8,824 / 26 / 10
top cells, area          19,897, 17,249.9 um2        19,941, 17,487.5 um2
top RVT/LVT/SLVT         17,132 / 2,009 / 736        17,350 / 2,101 / 470
=======================  ==========================  ==========================

Release 1.3's partition column is ECO 2's synthesis of the same RTL, and its
top column is ECO 1's synthesis, which the release top's layout was cut from.
Synthesis reports the partition's ``cf_`` overhead select at -58.9 ps with
ideal clocks and fan-out wires (-83.0 ps at 0.941 ns in release 1.3), which
placement's repair removes.

Pins and outline
----------------

A first partition layout let the pin placer choose the pins, and ``frozen``
failed on 340 pins moved against release 1.3's. The grade now reads every
signal pin back from release 1.3's layouts (``flow/scripts/write_pins.tcl``,
then ``release_pins.tcl`` after the level's own pin rules), so that the
partition's LEF is byte-identical to release 1.3's and ``frozen`` passes
(ports, pins, pin order, outline) at both levels.

Utilization and slack at each step
----------------------------------

From ``make grade-stages``: the floorplan check's utilization of each step's
database, and the worst ``core_clk`` slack at SS with placement parasitics
(ideal clocks before the tree). The slack lost in legalization at placement
is the change from ``3_4_place_resized`` to ``3_5_place_dp``. The tree's and
global route's repairs legalize within their own step, so only the step's
net change is given there.

==================  ==============  ==============  ==============  ==============
step                partition util  partition WNS   top util        top WNS
==================  ==============  ==============  ==============  ==============
floorplan           52.2%           +5.6            50.3%           +41.5
global placement    54.0%           +54.8           53.6%           +114.3
repair              54.0%           +54.8           53.9%           +114.3
legalization        54.0%           +52.8 (-2.0)    53.9%           +117.3 (+3.0)
tree and repair     61.6%           +34.8           57.6%           +34.5
global route        62.5%           +45.3           59.4%           +18.4
==================  ==============  ==============  ==============  ==============

The partition starts at 52.2% (release 1.3: 52.0%) and ends at 62.5%
(64.3%). Both starts lie in the project's band.

The four path families
----------------------

Setup slack at SS in ps, flat across both levels. Release 1.3's column is
its routed layout timed at 0.833 ns with its own constraints (a one-off
query, not committed). The grade's column is the project's flat timing on
the grade's sign-off netlists and parasitics (``make own-checks
OWN_TOP=lagos_dmx_1200``).

=============================================  ================  ============
family                                         release 1.3       grade
=============================================  ================  ============
status outputs into the deskew restart         +51.0             +54.2
core reset into the seven enable flops         +43.2             +113.4
register read word                             -2.2              +95.9
``cf_`` overhead select into the partitions    +86.8 (flat)      +95.0
=============================================  ================  ============

The families are given from the routed levels. The project's flat timing was
also run on the placed databases (``OWN_STAGE=placed``), but before the tree
it has no clock network to propagate, and it reported hold misses of up to
10 ns on every register, so its placed figures say nothing about the
families. Each level's own placement slack is in the table above.

The plan expected about -17, -13, -2 and -28 ps. Release 1.3's flat figures
lie higher because the plan read the first two from earlier runs and the
fourth against the partition's own 393 ps input budget, not flat. In the
grade the partition keeps 220 ps of the ``st_`` outputs (it uses 155 ps of
clock to output and buffer, and the top's restart cone took 542 ps from the
pin in release 1.3) and 345 ps of the ``cf_`` inputs (the top reached
partition 3's pins 435 ps after its mean clock arrival, and gets 460).

Sign-off figures
----------------

======================================  ==================  ==================
figure                                  partition           top
======================================  ==================  ==================
setup WNS, both modes, SS               +50.7 ps            +34.7 ps
hold WNS, FF                            +13.4 ps            +9.4 ps
flat setup / hold, SS                   +34.1 / +26.4 ps    (both levels)
flat hold, FF                           +9.4 ps             (both levels)
SLVT share, routed                      5.4% of 83,333      (over both levels)
                                        cells
``core_clk`` insertion, skew (flat SS)  380 ps, 71 ps       (across the levels)
gate output spread                      18.5 ps at SS
======================================  ==================  ==================

The sign-off rows come from ``signoff run --only slack,electrical,frozen``
on each level, and the flat rows from the own checks.

Open
----

The locked bench's ``+test=jc_reject`` fails at 0.833 ns on its own alarm
search, so bench, coverage, mutants and gatesim of both grade configurations
are listed in ``signoff/pending`` (see "Release 1.4").
