Release 1.4
===========

Release 1.4 is the 1.2 GHz speed grade: release 1.3's RTL laid out again with
``core_clk`` at 0.833 ns (run G1). Its commit is 677ff6e, at which one release
run of both grade configurations started. Later commits change documents,
records and the hand-off rule only.

The release run
---------------

The run was made in a new clone of the repository in ``/work/rel14``, beside
the lock, with ``build/`` a link to an empty folder under ``/var/cache``. A
first start at b469c8a was stopped after three minutes of the partition's
run, because its make rule would not have started the top once the
partition's run failed on its listed items; 677ff6e fixes that rule and the
run was started again from an empty build. In the clone, ``make
release-layouts`` rebuilt every layout that release 1.3's five
configurations read, and ``make signoff-grade SIGNOFF_ARGS=--release`` then
built both grade levels, signed off the partition on 14 threads and the top
on 12, and ran the grade's own checks.

==========================================  =========  =========  ==========  =======
stage                                       started    ended      wall time   threads
==========================================  =========  =========  ==========  =======
release 1.3's layouts from the sources      05:37:46   05:48:01   10 min      8
the grade's two levels from the sources     05:48:01   05:58:16   10 min      8
``lagos_slice_1200``                        05:58:16   06:44:07   46 min      14
``lagos_dmx_1200``                          06:44:07   07:44:12   60 min      12
own checks, ``OWN_TOP=lagos_dmx_1200``      07:44:12   07:45:37   1.5 min     8
==========================================  =========  =========  ==========  =======

CI (``.ci/run``) ran whole in a second clean clone at 677ff6e beside the
release run, with an empty HOME, from 05:38 to 06:19: 28 of 28 steps passed
in 2,488 s.

Each of these files was compared with ``cmp`` against release 1.3's release
build (``/work/rel13b``) and was byte-identical: release 1.0's partition and
top (synthesis, DEF, netlist), ECO 1's synthesis, DEF and netlist, ECO 2's
synthesis, partition DEF, netlist and LEF, and its top's DEF. The GDS files of
those layouts differ only in their date records (a one-off record-by-record
comparison that blanks BGNLIB and BGNSTR, not committed). The grade's
synthesis, DEF, netlist, LEF and Liberty views of both levels are
byte-identical to those of the working build that G1 judged. Release 1.3's
five configurations have the same inputs as at 6f43262: between the two
commits no RTL, bench file of theirs, constraint, flow setting, design file
or configuration of theirs changed.

Verdicts
--------

======================  ====================================  =================================
configuration           verdict                               failed, all on the pending list
======================  ====================================  =================================
``lagos_slice_1200``    SIGNOFF FAIL, 25 passed               bench, coverage, mutants, gatesim
``lagos_dmx_1200``      SIGNOFF FAIL, 26 passed               bench, coverage, mutants, gatesim,
                                                              levels
======================  ====================================  =================================

Under ``--release`` nothing may be open, so the listed items count as failures
and neither configuration is signed off. Every other check passed at both
levels: lock, design, size, structure, frozen, placement, grid, equiv, rtl,
crossings, parasitics, electrical, slack, corners, clocks, sdc, constrained,
exceptions, routing, lvs, drc, power, ir, goals and record, and macros at the
top. The partition's run::

  PASS  frozen       4 of 4 items passed, 110 s
  PASS  slack        30 of 30 items passed, 170 s
  PASS  crossings    11 of 11 items passed, 172 s
  PASS  drc          3 of 3 items passed, 917 s
  FAIL  bench        15 of 16 items passed, 926 s
  PASS  power        4 of 4 items passed, 1902 s
  PASS  ir           2 of 2 items passed, 2056 s
  FAIL  gatesim      22 of 24 items passed, 2743 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL lagos_slice_1200 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

The top's run::

  PASS  slack        36 of 36 items passed
  PASS  crossings    9 of 9 items passed
  FAIL  bench        19 of 20 items passed, 1153 s
  PASS  power        8 of 8 items passed, 2257 s
  PASS  drc          3 of 3 items passed, 2313 s
  PASS  ir           2 of 2 items passed, 2518 s
  FAIL  gatesim      22 of 24 items passed, 3593 s
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL lagos_dmx_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels

Each failed item is the locked bench's ``test=jc_reject`` or follows from it
(see "What stays listed" below). The top's levels check fails because the
partition's report says FAIL.

Figures
-------

============================================  =======================  ========================
figure                                        grade 1200               release 1.3
============================================  =======================  ========================
partition setup / hold                        +50.7 / +13.4 ps (FF)    +80.5 / +3.7 ps
top setup / hold                              +34.7 / +9.4 ps (FF)     +105.9 / +10.5 ps
flat setup / hold at SS, hold at FF           +34.1 / +26.4, +9.4 ps   +105.8 / +23.6, +10.6 ps
flat setup in shift at SS                     +208.7 ps                not recorded here
status outputs into the deskew restart        +54.2 ps (flat, SS)      +51.0 at 0.833 ns
core reset into the enable flops              +113.4 ps                +43.2 at 0.833 ns
register read word                            +95.9 ps                 -2.2 at 0.833 ns
``cf_`` overhead select into the partitions   +95.0 ps                 +86.8 at 0.833 ns
power, top with partitions / partition        141.92 / 6.93 mW         129.67 / 7.04 mW
IR drop, top / partition                      1.29% / 0.51%            1.15% / 0.50%
SRAM power, least                             6.104 mW                 5.41 mW
``core_clk`` insertion, skew across levels    380 ps, 71 ps (SS)       356 ps, 46 ps
skew in a partition, rx_clk skew              6 ps, 32 ps (SS)         3 ps, 19 ps
``rx_clk`` insertion from the pin             255 ps (SS)              261 ps
gate output spread                            18.5 ps (SS)             14.7 ps
gated-flop share, SLVT share                  98.4%, 5.4%              98.4%, 5.8%
utilization, start / after repair (part.)     52.2% / 62.5%            52.0% / 64.3%
utilization, start / after repair (top)       50.3% / 59.4%            50.3%, not recorded
scan                                          61 of 61 chains shift,   61 of 61
                                              longest 468 flops
channels, M7 reservation                      5.04 um, 1,170 of        5.04 um, the same
                                              3,510 tracks free
``bench_line_gbps``, latency                  435.4, 9 cycles          435.4, 9 cycles
coverage, mutants                             not measured             99.48 / 98.81%, 90 / 75%
============================================  =======================  ========================

The flat figures, the four families and the clock figures are the grade's
own checks on the release run's netlists and parasitics. Release 1.3's
family figures are its routed layout timed at 0.833 ns (run G1). The shares
and utilization come from the own checks and the grade's stage reports.

Own checks
----------

``make own-checks OWN_TOP=lagos_dmx_1200`` passed every check after the top's
run: flat timing at SS and FF in both modes with the four families, the gate
spread, the gated and SLVT shares, SRAM power (least 6.104 mW of 16),
channels, both floorplans, scan shift on all 61 chains, and at 0.833 ns the
four-state run, the random-start run with seeds 1 to 3 and the partition's
own bench (129,140 words checked, none stale).

What stays listed
-----------------

The locked bench's ``+test=jc_reject`` fails at 0.833 ns, and with it the
grade's coverage, mutants, gate-level runs and the top's levels check::

  fail run/test=jc_reject: %Error: lagos_dmx_tb.sv:2039: Assertion failed in
  lagos_dmx_tb.check_bits_by_alarm: JC_REJECT set later than ALARM.JC_CRC:
  0x00ff read 301.39 ns into frame 120, the alarm reads set from 300.81 ns

The cause is in the bench's search for the alarm time, not in the design.
With seed 1, the first ALARM read of ``watch_alarm`` (frame 40, 568.2 ns into
the frame) already finds JC_CRC set, so ``alarm_low_ns`` stays at 0 and the
search window starts at 0 to 568 ns. Each later ``probe_alarm`` clear then
lands before the previous probe frame's own JC check, so every probe reads
that frame's stale alarm, and ``alarm_high_ns`` falls to 300.81 ns. The check
reads JC_REJECT 314 core cycles before group 2's JC take. The design sets the
group's bits 0 to 3 cycles after the take and ALARM.JC_CRC 5 cycles after it,
at 0.833 ns as at 0.941 ns (a probe in a scratch copy of the bench, run in
both simulators). The failure needs the first alarm read to fall after the
alarm is set: with seed 1 it fails at 0.80, 0.833, 0.85, 0.87 and 0.89 ns and
passes at 0.91 and 0.941 ns, and seeds 2 to 8 pass at 0.833 ns. The bench is
locked, so the run stays in as a listed miss. Coverage and mutants could not
be measured at 0.833 ns, since both need every run to pass. The same RTL and
bench gave 99.48% of lines, 98.81% of branches and 90% / 75% of mutants at
the top, and 100% / 98.86% and 96.7% / 95% in the partition, at 0.941 ns in
release 1.3; that they hold at 0.833 ns is reasoned, not measured.

Also at 0.930 ns with seed 1 (not a released period), the bench's
``eco1_jc_loss`` part fails to bring slice 3's JC take into the cycle of a
loss of alignment in 5 attempts. It was seen once and not analysed.

Hand-off
--------

``make grade-handoff`` in the release clone (at 677ff6e) wrote the grade's
23 views into ``build/handoff_1200`` in 73 s, beside release 1.3's in
``build/handoff``: each level's GDS (the top's merged with the partition's),
LEF, Liberty at SS, TT and FF (each corner in a session of its own), netlist,
SPEF of each corner and the constraints of each mode, and the routed top's
trunk report at SS and FF. Both LEFs carry release 1.3's outline and pins
(346 and 1,246 pins, the ``SIZE`` and ``PIN`` sections compared, and a copy
with one pin moved compared unequal). The partition's LEF is byte-identical
to release 1.3's. The top's LEF passed the stripe check: all 39 reserved M7
stripes are free, and the M9 supply pins stand. Later commit 0467fe3 makes
``make handoff`` build these views too. The integration notes' section
"Speed grade 1200 (release 1.4)" gives the period, insertion and region
latencies, port timing and power.

CI
--

``.ci/run`` at 677ff6e, in a clean clone with an empty HOME: 28 of 28 steps
passed in 2,488 s. The grade's steps:

==================  =======  ======
step                time     result
==================  =======  ======
bench-grade         794 s    pass
grade-place         107 s    pass
early-grade-slice   167 s    pass
grade-synth         162 s    pass
early-grade-dmx     182 s    pass
==================  =======  ======

``bench-grade`` passes when the grade top's lock, design and bench end
``SIGNOFF PARTIAL`` with the one listed miss, ``test=jc_reject``, and all its
other runs passing. The run took longer than 30 minutes because it ran beside
the release run's partition.
