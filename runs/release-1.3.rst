Release 1.3
===========

Release 1.3 is commit 6f43262: the commit at which one release run of all
five configurations started. Later commits change only documents and
records. The earlier runs at 89a0033, 3e5d1cb and b842444 are kept below as
history. They do not make the release.

The release run
---------------

The run was made in a new clone of the repository in ``/work/rel13b``, beside
the lock. ``build/`` was a link to an empty folder under ``/var/cache``.
``make signoff SIGNOFF_ARGS=--release`` ran from 20:43:38 UTC on 2026-12-24
and rebuilt every layout from the sources before the sign-off runs:

* release 1.0's partition and top;
* ECO 1's synthesis and top;
* ECO 2's synthesis, partition, views and merged top.

The sign-off runs then began. Each top started once its own partition had
passed. Thread counts were pinned per run so that the runs side by side used
15 cores: 7 and 8 for the two partitions, then 3, 4 and 8 for the tops. Every
stage printed its start and end time into the run's log:

==========================================  =========  =========  ==========  =======
stage                                       started    ended      wall time   threads
==========================================  =========  =========  ==========  =======
build, every layout from the sources        20:43:38   20:51:50   8 min       8
``lagos_slice``                             20:51:50   21:54:30   63 min      7
``lagos_slice_eco2``                        20:51:50   21:59:15   67 min      8
``lagos_dmx``                               21:54:30   01:40:10   226 min     3
``lagos_dmx_eco1``                          21:54:30   01:06:49   192 min     4
``lagos_dmx_eco2``                          21:59:15   23:40:05   101 min     8
own checks, ``OWN_TOP=lagos_dmx_eco1``      01:06:49   01:08:37   2 min       1
own checks, ``OWN_TOP=lagos_dmx_eco2``      23:40:05   23:41:49   2 min       1
the whole ``make signoff``                  20:43:38   01:40:10   297 min
==========================================  =========  =========  ==========  =======

Each of these files in the clone was compared with ``cmp`` against the
working build and against the build of the earlier release 1.3 attempt in
``/work/rel13``, and each was byte-identical to both:

* release 1.0's partition DEF, netlist and synthesis;
* release 1.0's top DEF and netlist;
* ECO 1's synthesis and DEF;
* ECO 2's synthesis, partition DEF and netlist, and top DEF.

Release 1.2's own build folder had been deleted before this run, so there was
no direct comparison with it. The comparison goes through the working build,
which the release 1.3 attempt had found byte-identical to it for the
partition DEF. Both LEF abstracts of the partition in the clone are also
byte-identical: release 1.2's and the ECO 2 partition's (see "Hand-off" below).

Partitions
----------

``lagos_slice`` (release 1.2's partition) ran with ``signoff run
signoff/lagos_slice.toml -j 7 --release``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        5 of 5 items passed, 93 s
  PASS  slack        30 of 30 items passed, 107 s
  PASS  bench        15 of 15 items passed, 1337 s
  PASS  ir           2 of 2 items passed, 1886 s
  PASS  coverage     3 of 3 items passed, 1895 s
  PASS  drc          3 of 3 items passed, 2363 s
  PASS  gatesim      22 of 22 items passed, 3628 s
  PASS  mutants      2 of 2 items passed, 3753 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lagos_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Figures, as in releases 1.0 to 1.2:

* setup +81.3 ps, hold +11.2 ps, 7.01 mW;
* IR drop 0.50% on VDD;
* coverage: 100% of lines and 98.82% of branches;
* mutants: 96.7% of all caught and 90% of control, with survivors 31, 98 and 100.

``lagos_slice_eco2`` (the partition after ECO 2) ran with ``signoff run
signoff/lagos_slice_eco2.toml -j 8 --release``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 94 s
  PASS  slack        30 of 30 items passed, 115 s
  PASS  bench        16 of 16 items passed, 1529 s
  PASS  power        4 of 4 items passed, 1656 s
  PASS  ir           2 of 2 items passed, 1822 s
  PASS  coverage     3 of 3 items passed, 2419 s
  PASS  drc          3 of 3 items passed, 2592 s
  PASS  equiv        5 of 5 items passed, 3273 s
  PASS  gatesim      24 of 24 items passed, 4013 s
  PASS  mutants      2 of 2 items passed, 4037 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... synth_cells=8860 ... cell_area_um2=2437 wire_length_um=57680 power_mw=7.0422
    ... setup_slack_ns=0.080465 hold_slack_ns=0.003704 ...
  SIGNOFF PASS lagos_slice_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Timing and power:

* setup +80.5 ps at SS, from ``cf_oh_sel[0]`` to the snapshot word;
* hold +3.7 ps at FF, from ``cf_hold`` to ``u_reset.hold_request``;
* hold on the same path: +12.5 ps at TT and +27.8 ps at SS;
* 7.04 mW, and IR drop 0.50%.

ECO 2's goals: 41 cells added and 67 nets rerouted, against goals of 90 and
120. No cell was moved, removed or resized. Ports, pins, pin order, outline and
placement are unchanged.

Coverage: 100% of lines (407 of 407) and 98.86% of branches (174 of 176).

Mutants: 96.7% of all caught (29 of 30) and 95% of control (19 of 20).

* Survivor 23: ``stop_count[4]`` stuck at 0 as the condition of the count's
  increment, so the count wraps and the loss comes and goes every 32 cycles.
* Survivor 98: ``word_unframed`` stuck at 0, as in release 1.2.

Both figures equal those of the earlier run at 3e5d1cb, survivors included.

Tops
----

``lagos_dmx`` (release 1.0's top) ran with ``signoff run
signoff/lagos_dmx.toml -j 3 --release``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 266 s
  PASS  slack        36 of 36 items passed, 1513 s
  PASS  crossings    9 of 9 items passed, 1837 s
  PASS  bench        19 of 19 items passed, 3818 s
  PASS  coverage     3 of 3 items passed, 4030 s
  PASS  ir           2 of 2 items passed, 5555 s
  PASS  gatesim      22 of 22 items passed, 12081 s
  PASS  drc          3 of 3 items passed, 12438 s
  PASS  mutants      2 of 2 items passed, 13527 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=129.52 ... setup_slack_ns=0.13805 hold_slack_ns=0.010532 ...
  SIGNOFF PASS lagos_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lagos_dmx_eco1`` (release 1.1's top) ran with ``signoff run
signoff/lagos_dmx_eco1.toml -j 4 --release``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 212 s
  PASS  equiv        6 of 6 items passed, 908 s
  PASS  slack        36 of 36 items passed, 1885 s
  PASS  crossings    9 of 9 items passed, 2861 s
  PASS  bench        20 of 20 items passed, 3985 s
  PASS  coverage     3 of 3 items passed, 4231 s
  PASS  drc          3 of 3 items passed, 10319 s
  PASS  gatesim      24 of 24 items passed, 10619 s
  PASS  mutants      2 of 2 items passed, 11525 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=129.54 ... setup_slack_ns=0.10585 hold_slack_ns=0.010532 ...
  SIGNOFF PASS lagos_dmx_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Both tops gave release 1.2's figures:

=====================  ===================  ===================
figure                 ``lagos_dmx``        ``lagos_dmx_eco1``
=====================  ===================  ===================
setup / hold           +138.1 / +10.5 ps    +105.9 / +10.5 ps
power                  129.52 mW            129.54 mW
IR drop                1.15%                1.15%
coverage               99.46% / 98.78%      99.47% / 98.79%
mutants                90% / 85%            90% / 85%
=====================  ===================  ===================

Both runs have the same survivors: 12, 29, 32, 91, 107 and 111, as in
release 1.2's bench work.

Their runs took 226 and 192 minutes on 3 and 4 threads. For most of that
time they ran beside ``lagos_dmx_eco2`` and then CI, and ``drc`` alone took
most of it (passed at 12,438 s and 10,319 s). On 5 threads, in the attempt
below, they had taken 132 and 143 minutes.

``lagos_dmx_eco2`` (release 1.3's top: release 1.1's top with the ECO 2
partition) ran with ``signoff run signoff/lagos_dmx_eco2.toml -j 8 --release``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 246 s
  PASS  slack        36 of 36 items passed, 267 s
  PASS  equiv        6 of 6 items passed, 306 s
  PASS  crossings    9 of 9 items passed, 321 s
  PASS  rtl          6 of 6 items passed, 1620 s
  PASS  power        8 of 8 items passed, 2655 s
  PASS  coverage     3 of 3 items passed, 2950 s
  PASS  ir           2 of 2 items passed, 3088 s
  PASS  bench        20 of 20 items passed, 3543 s
  PASS  drc          3 of 3 items passed, 5041 s
  PASS  gatesim      24 of 24 items passed, 6003 s
  PASS  mutants      2 of 2 items passed, 6038 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_latency_cycles=9 bench_line_gbps=435.4 bench_cycles=87106 ... power_mw=129.67
    ... setup_slack_ns=0.10585 hold_slack_ns=0.010532 ...
  SIGNOFF PASS lagos_dmx_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Timing:

* setup +105.9 ps at SS, from ``u_regs.offset[1]`` to ``low_word_q[6]``, as
  in release 1.1;
* hold +10.5 ps at FF, from the deskew's input data to an SRAM's input.

Power and IR drop:

* 129.67 mW, the partitions included;
* IR drop 1.15% on VDD and 0.93% on VSS.

Other checks:

* ``crossings``: 9 of 9. The hold is no longer listed as a crossing into
  the partitions.
* ``frozen`` against release 1.1's top: netlist, ports, pins, pin order,
  outline and placement unchanged. Goals of 0 cells added and 0 nets
  rerouted.
* ``levels``: the partition's report is ``lagos_slice_eco2``'s PASS of this
  run.
* Coverage: 99.48% of lines (1,138 of 1,144) and 98.81% of branches (497 of
  503).
* Bench line rate: 435.4 Gb/s.

Mutants: 90% of all caught (27 of 30, 3 more proved equivalent) and 75% of
control (15 of 20, 4 more proved equivalent). The numbering differs from ECO
1's, since the RTL differs. Survivors:

* 12 (``response_valid`` stuck at 1 in the register port's hold), 29 and 32
  (the monitor's parity and descrambled data) and 91 (an SRAM read enable
  stuck at 1), as in release 1.2.
* 99 (new): bit 2 of ``stop_count + 1`` stuck at 1 in slice 2. The count
  runs 0, 5, 6, 7, 12 and so on, so a stopped clock is declared lost after
  8 core cycles instead of 16. RX_RESET then rises about 8 ns sooner, which
  the 30 ns limit allows. No run checks a lower bound. This is reasoned, not
  simulated.
* 103 (new): ``resets_core`` stuck at 1 in slice 0's hold request, so the
  flag never raises slice 0's hold. Every stopped-clock part of the top
  bench's crossings run stops ``rx_clk1``, ``rx_clk2`` or ``rx_clk3``, never
  ``rx_clk0``. With its clock running, slice 0's flag clears through the write
  side's reset and no hold is owed, so the mutant shows nowhere. A stop of
  ``rx_clk0`` in service that returns while stopped would reach it. That part
  is not in release 1.3's bench.
* 109 (``slot_valid[0]`` stuck at 1 in the overhead's slot test) and 113 (a
  constant in the aligner's reset branch of ``out_valid``) lie in RTL that
  ECO 2 did not change. They are the same faults that ``lagos_dmx_eco1``'s
  runs number 107 and 111, which survive there too (above). They were not
  analysed in this session.

Flat hold of the new path
-------------------------

The partition's +3.7 ps on ``cf_hold`` counts from the port budget's zero
minimum input delay. To see the same path across the levels, a copy of
``scripts/flat_timing.tcl`` with two ``report_checks -path_delay min`` lines
was run once, one corner per session. The copy was not committed; it reported
to and through each partition's ``cf_hold``. It read the release run's
netlists and parasitics of ``lagos_dmx_eco2`` and ``lagos_slice_eco2``:

* Through ``cf_hold`` to ``u_reset.hold_request``: +76.3 ps at FF (slice 0;
  slice 1 +89.3 ps) and +194.5 ps at SS.
* Worst hold into the request flop from any start: +40.4 ps at FF, from
  ``resets_last``.

Own checks
----------

``make own-checks OWN_TOP=lagos_dmx_eco2`` followed the top's run and passed
every check, from 23:40:05 to 23:41:49:

* Flat timing in func: setup +105.8 ps and hold +23.6 ps at SS; hold +10.6 ps
  at FF. In shift: setup +413.4 ps.
* ``core_clk``: insertion 356 ps (SS) and 215 ps (FF); skew across the levels
  46 ps (SS) and 41 ps (FF).
* Skew within each partition: 5 ps on ``core_clk`` and 19 ps on
  ``rx_clk<k>`` (SS).
* ``rx_clk`` insertion from the pin: 261 ps.
* Gate output spread 14.7 ps, gated flops 98.4%, SLVT 5.8% of 85,066 cells.
* SRAM power: 5.414 mW least. Partition loads 7.042 mW.
* Channels: 5.04 um.
* Floorplan of both levels.
* Scan shift: all 9 partition chains (chains 7 and 8 of 454 and 212 flops) and
  all 52 top chains.
* The four-state reset run and the random-start run on seeds 1 to 3.

``make own-checks OWN_TOP=lagos_dmx_eco1`` followed that top's run and passed
every check, from 01:06:49 to 01:08:37, with release 1.1's figures:

* flat setup +105.8 ps and hold +23.6 ps at SS, and +10.6 ps hold at FF;
* shift setup +455.9 ps;
* ``core_clk`` skew across the levels 46 and 41 ps;
* all 9 partition chains and 52 top chains shifting;
* the four-state run and the random-start run on seeds 1 to 3.

CI
--

``.ci/run`` ran once, whole, in a clean clone at the release commit 6f43262
with an empty HOME (``env -i`` with only PATH, FLOW_HOME and HOME set), from
23:56:12 to 00:35:52 UTC. It passed all 23 steps in 39.7 minutes (``ci: 23
passed, 0 failed``).

It started once ``lagos_dmx_eco2``'s run and own checks had ended, so it ran
beside ``lagos_dmx`` and ``lagos_dmx_eco1`` only, on 3 and 4 threads. The
machine's load rose to about 22 on 15 cores while the mutant steps ran,
which is why it took 39.7 minutes against the 30 that the job asked for. The
longest steps:

* ``mutants-dmx-eco2``: 2378 s
* ``mutants-dmx``: 1907 s
* ``mutants-slice-eco2``: 1762 s
* ``bench-slice-eco2``: 1420 s
* ``bench-dmx-eco2``: 1407 s

The steps and their times:

  handoff-selftest 1 s, eco1-sources 1 s, eco2-sources 1 s, latency-selftest
  4 s, model 25 s, place 77 s, eco2-slice-bench 8 s, checks-func 1 s,
  checks-shift 2 s, selftest 4 s, equiv 15 s, early-slice 142 s, synth-dmx
  152 s, floorplan 10 s, early-dmx 136 s, bench-dmx 884 s, bench-slice 907
  s, bench-eco1 1103 s, bench-slice-eco2 1420 s, bench-dmx-eco2 1407 s,
  mutants-slice-eco2 1762 s, mutants-dmx 1907 s, mutants-dmx-eco2 2378 s

Hand-off
--------

``make handoff`` ran in the release clone after the release runs, from
00:08:47 to 00:10:03, and wrote 23 views with their manifest.

* The partition's views come from the ECO 2 partition: GDS, netlist, Liberty
  at SS, TT and FF, SPEF per corner and the constraints of both modes.
* The top's views are release 1.1's netlist with the merged GDS of the ECO 2
  partition, and its abstract, Liberty, SPEF, constraints and trunk report.
* The top LEF's stripe check passed:

    PASS reserved stripes: all 39 free of M7 obstructions
    PASS power pins on M9: VDD (22 shapes)
    PASS ground pins on M9: VSS (22 shapes)

The partition LEF in the hand-off is byte-identical to release 1.2's
abstract (``cmp``), so its pins and outline are equal. The PIN sections of
the two files were also compared with ``diff``. That comparison fails on a
copy with one pin rectangle of ``cf_alarm_frames[0]`` moved by 0.192 um.

* The partition's Liberty files differ from release 1.2's, as expected.
* The top's three SPEF files are identical to one another, since the top's
  extraction uses one rules file for every corner.

The integration notes' release 1.3 section covers the partition's new views:

* RX_RESET's new meaning;
* the withdrawn rule that required ``rx_rst_n<k>`` before a return to
  service;
* partition chains 7 and 8, now 454 and 212 flops.

What failed on the way
----------------------

* The first attempt at release 1.3 ran the five configurations one by one, at
  three commits (history below).
* In that attempt, ``lagos_dmx_eco2`` failed ``crossings`` on the hold entry
  copied from ECO 1, and was stopped before drc, gatesim, mutants, levels,
  goals and record. The entry was corrected in d7cd79b.
* In this run ``crossings`` passed 9 of 9, and no check failed in any of the
  five configurations.
* Release 1.2's own build folder was deleted before this run, so the
  byte-for-byte comparison goes through the working build (above).

Runs before the release run (history)
-------------------------------------

These runs do not make release 1.3. Each was made at its own commit.

The first attempt at release 1.3 was made in a new clone of the repository
in ``/work/rel13``, beside the lock, with ``build/`` a fresh folder. At
commit 026de71 ``make -j1
lagos_slice-views lagos_dmx-final eco1-sources eco1-synth eco1-final
eco2-sources eco2-synth eco2-final eco2-views eco2-top`` rebuilt release
1.0's partition and top, ECO 1 and ECO 2 from the sources in 18 minutes. Every
DEF and netlist, both ECOs' synthesis included, came out byte-identical to the
working build's, and release 1.0's partition DEF to release 1.2's build. The
GDS files differ only in their time stamps.

The five configurations were then run one by one with the release bars, each
by its own ``make signoff-<name> SIGNOFF_ARGS=--release`` (the steps of ``make
signoff``), as their inputs were ready: the two partitions first, then the
three tops, each top once its partition had passed. The clone was brought up
to later commits between runs, and each run names the commit that it started
at. Between them the commits changed only documents, the run table's rows of
the ECO 2 configurations, CI, the hand-off rules and the own checks, so no run
read an input that a later commit changed, except the run table, which each
run's record check reads when it ends.

Partition ``lagos_slice`` (release 1.2's)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started at 89a0033, ``signoff run signoff/lagos_slice.toml -j 6 --release``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        30 of 30 items passed, 158 s
  PASS  coverage     3 of 3 items passed, 1775 s
  PASS  bench        15 of 15 items passed, 1867 s
  PASS  drc          3 of 3 items passed, 2006 s
  PASS  gatesim      22 of 22 items passed, 4071 s
  PASS  mutants      2 of 2 items passed, 4167 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lagos_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +81.3 ps, hold +11.2 ps, 7.01 mW, as in releases 1.0 to 1.2. Mutant
survivors 31, 98 and 100, as in release 1.2.

Partition after ECO 2, ``lagos_slice_eco2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started at 3e5d1cb, ``signoff run signoff/lagos_slice_eco2.toml -j 4
--release``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 74 s
  PASS  slack        30 of 30 items passed, 182 s
  PASS  coverage     3 of 3 items passed, 2726 s
  PASS  bench        16 of 16 items passed, 2825 s
  PASS  equiv        5 of 5 items passed, 3998 s
  PASS  drc          3 of 3 items passed, 4016 s
  PASS  gatesim      24 of 24 items passed, 7083 s
  PASS  mutants      2 of 2 items passed, 7545 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... synth_cells=8860 ... cell_area_um2=2437 wire_length_um=57680 power_mw=7.0422
    ... setup_slack_ns=0.080465 hold_slack_ns=0.003704 ...
  SIGNOFF PASS lagos_slice_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Setup +80.5 ps (SS), hold +3.7 ps (FF, the new ``cf_hold`` to request path),
7.04 mW. 41 cells added and 67 nets rerouted against goals of 90 and 120, no
cell moved, removed or resized. Coverage 100% of lines and 98.86% of
branches, with no point of the reset block left uncovered. Mutants 29 of 30
and 19 of 20 caught. The survivors were 98 (``word_unframed`` stuck at 0 in
the monitor, as in release 1.2) and 23, new: the count's increment no longer
stops at 16, so the loss of a stopped clock comes and goes every 32 cycles.
Release 1.2's survivor 100 (the write side's synchronized reset stuck at 0)
is caught now, since the flag then never clears. Survivor 23 changes only how
soon RX_RESET clears after a restart when the slice returned while stopped,
so the partition's own bench gained the ``owed_hold`` scenario after this run
(commit ed58e35), which the mutant fails in 18 to 20 of 32 restarts. The
extra bench does not count at a release, and the top's bench does not reach
that case.

The runs took 73 minutes for ``lagos_slice`` on 6 threads and 126 minutes for
``lagos_slice_eco2`` on 4, beside the record runs of the working checkout.

Release 1.0's top ``lagos_dmx`` and release 1.1's top ``lagos_dmx_eco1``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started side by side at b842444, each ``signoff run ... -j 5 --release``::

  lagos_dmx
  PASS  equiv        6 of 6 items passed, 159 s
  PASS  slack        36 of 36 items passed, 568 s
  PASS  bench        19 of 19 items passed, 2043 s
  PASS  drc          3 of 3 items passed, 7202 s
  PASS  gatesim      22 of 22 items passed, 7336 s
  PASS  mutants      2 of 2 items passed, 7915 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lagos_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  lagos_dmx_eco1
  PASS  frozen       5 of 5 items passed, 188 s
  PASS  equiv        6 of 6 items passed, 201 s
  PASS  slack        36 of 36 items passed, 659 s
  PASS  bench        20 of 20 items passed, 2161 s
  PASS  drc          3 of 3 items passed, 7867 s
  PASS  gatesim      24 of 24 items passed, 8104 s
  PASS  mutants      2 of 2 items passed, 8596 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lagos_dmx_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The same figures as release 1.2: setup +138.1 ps and +105.9 ps, hold +10.5
ps, 129.52 and 129.54 mW, IR 1.15%, coverage 99.46/98.78% and 99.47/98.79%,
mutants 90% and 85% with the same survivors (12, 29, 32, 91, 107 and 111;
this record first listed only the first four). The runs took
132 and 143 minutes beside the other runs.

The attempt's ``lagos_dmx_eco2``: failed crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started at b842444 once ``lagos_slice_eco2`` had passed, ``signoff run
signoff/lagos_dmx_eco2.toml -j 5 --release``; the run table's power row was
recorded again at 2f20081 while it ran (129.668 mW with the partitions, from
``--only power,record --record`` in the same checkout)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 190 s
  PASS  equiv        6 of 6 items passed, 224 s
  FAIL  crossings    8 of 9 items passed, 485 s
          fail other/u_regs.oh_request: u_clock_control.slice_hold, u_slice*.cf_hold: matches no
          crossing that an earlier entry has not taken
  PASS  lvs          7 of 7 items passed, 541 s
  PASS  slack        36 of 36 items passed, 1080 s
  PASS  rtl          6 of 6 items passed, 1892 s
  PASS  coverage     3 of 3 items passed, 2755 s
  PASS  power        8 of 8 items passed, 2995 s
  PASS  bench        20 of 20 items passed, 3100 s
  PASS  ir           2 of 2 items passed, 4025 s

The configuration, copied from ECO 1's, still listed ``slice_hold`` to
``cf_hold`` as a crossing that the partition synchronizes. After ECO 2 the
partition's view times ``cf_hold`` into the request flop on ``core_clk``, so
the path is synchronous at the top and the entry matched nothing. The run was
stopped at about 5,800 s, before drc, gatesim, mutants, levels, goals and
record, since it could no longer pass and the session was ending. The entry
now names only the snapshot request and the alarm count (commit after
2f20081), and a run of the crossings check alone is given below; the whole
release run of ``lagos_dmx_eco2`` is still to be made, so release 1.3 is not
signed off.

With the entry corrected, ``signoff run signoff/lagos_dmx_eco2.toml --only
crossings`` in the working checkout (same layout): ``PASS crossings 9 of 9
items passed``.

Own checks
~~~~~~~~~~

``make own-checks OWN_TOP=lagos_dmx_eco2`` in the release checkout, on the
release runs' netlists and parasitics: flat timing in func at SS (setup
+105.8 ps, hold +23.6 ps) and FF (hold +10.6 ps) and in shift (setup +413.4
ps, hold as in func), ``core_clk`` insertion 356 ps (SS) and skew across the
levels 46 ps (SS) and 41 ps (FF), skew within each partition 5 ps on
``core_clk`` and 19 ps on ``rx_clk<k>`` (SS), ``rx_clk`` insertion from the
pin 261 ps, gate output spread 14.7 ps, gated flops 98.4%, SLVT 5.8%,
channels 5.04 um, floorplan of both levels, scan shift through the 9
partition chains (454 and 212 flops in chains 7 and 8) and the 52 of the top,
the four-state reset run and the random-start run: all passed. The SRAM
power check failed there only because the top's release run had not written
its report yet. Run on the power run of the same checkout, it then failed
its partition load items (7.042 mW against 7.0422 mW signed off), a
rounding fault of the check itself: it now allows half the last printed
digit, passes there, and still fails its bad case. The own checks of release
1.1's top were not run again for release 1.3; its layout and inputs are
release 1.2's, whose own checks passed.

