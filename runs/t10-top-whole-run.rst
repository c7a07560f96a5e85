T10: the top's whole sign-off run, and the own checks on it
===========================================================

Run T10 is the top rebuilt from synthesis to GDS on the partition of run P7,
with three changes after T9, each from a fault that a check showed:

* Scan stitch (commit 8c6e141). The project's floorplan check found chain 36
  ending on ``u_clock_control.u_reg_reset_core_sync.stage1_n``, the first
  stage of a reset synchronizer. The stitch script swapped the last two
  flops when the last was a first stage, but here the flop before it was a
  first stage too. The last flop that is none now moves to the end. The
  partition's chains come out the same (its rebuilt DEF is byte-identical).
* Supply connections (commit 35dd208). The first whole run of T10 failed
  ``grid``: "77778 supply pins are on no net of their kind", on every filler
  cell and on 32 SRAM clock buffers; the final report had warned "VDD is
  marked do not touch, will be skipped for global connections". Since T8 the
  strip-buffer script marked every net on each buffer's pins do-not-touch,
  VDD and VSS included. It now marks only the signal nets. The rebuilt top
  passes ``grid``, and the flow's drop analysis no longer names instances
  without current.
* Utilization accounting (commit 0ab7a7b). The floorplan check read 48.2%
  at the floorplan because it took each partition out of the core with a
  0.54 um halo only, leaving the 3 um gaps inside the column's placement
  blockage as free core. It now takes out the partitions with the blockage
  that covers them, as the specification counts them, and reads 50.3%.

The top and the partition were then rebuilt from a clean checkout (commit
35dd208); every DEF and netlist came out byte-identical to the working
build of the same commit.

Whole run
---------

``signoff run signoff/lagos_dmx.toml -j 8 --record``, commit 35dd208, every
check in both modes. Its report, in excerpt::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  grid         7 of 7 items passed, 59 s
  PASS  electrical   13 of 13 items passed, 163 s
  PASS  slack        36 of 36 items passed, 166 s
  PASS  crossings    9 of 9 items passed, 175 s
  PASS  lvs          7 of 7 items passed, 438 s
  PASS  clocks       16 of 16 items passed, 810 s
  PASS  power        8 of 8 items passed, 892 s
  PASS  ir           2 of 2 items passed, 1758 s
  PASS  gatesim      20 of 20 items passed, 2651 s
  PASS  drc          3 of 3 items passed, 2769 s
  PASS  mutants      2 of 2 items passed, 3072 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail lagos_slice: no run of its own has judged this GDS; see 'signoff help levels'
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL lagos_dmx (not signed off): 28 passed; failed: levels; ...

``levels`` failed because the partition's passing run had been made from
another checkout that shared the build folder; the release run, which runs
both levels from one checkout, is the one that judges it (see "Release
1.0").

==============================  ==========  ==========  ==========
timing, ns                      SS          TT          FF
==============================  ==========  ==========  ==========
func setup                      +0.138      +0.338      +0.374
func hold                       +0.031      +0.016      +0.011
shift setup                     +0.645      +0.749      +0.804
==============================  ==========  ==========  ==========

Other figures of the run: static IR drop 1.15% (7.2 mV) at SS, power 101.5
mW at TT of which 86.7 mW in the 16 SRAMs, no DRC violation in the windows
that the deck ran, coverage 99.5% of lines and 98.0% of branches, mutants
90% of all and 85% of control caught, latency 9 cycles in every bench run,
mean ``core_clk`` arrival 298 ps at SS over the top's registers and the
port registers within 22 ps of it.

Setup at SS rose from +91.6 ps on T9 to +138.1 ps. Supply connections do
not enter the timing, and the rebuild from the tree on may have placed the
balancing and repair buffers differently; the paths were not compared, so
the cause of the change is not established.

Own checks on it
----------------

``make own-checks`` on the netlists and parasitics of this run and of the
partition's run:

========================================  ==========================  ======
check                                     figure                      limit
========================================  ==========================  ======
flat ``core_clk`` insertion, SS / FF      354 / 214 ps                595 ps
flat ``core_clk`` skew across levels      45 / 40 ps                  100 ps
flat setup WNS at SS, hold at SS / FF     +137.9, +30.7 / +10.6 ps    0
``rx_clk`` insertion from the pin         261 ps SS                   350 ps
enable flops, setup and hold in and out   all met, least 20.6 ps      0
gate output spread on the routed top      14.6 ps at SS               25 ps
gated flop share                          98.5%                       85%
SLVT share                                5.8% of 84,775 cells        32%
widest plain channel                      5.04 um                     12 um
floorplan                                 utilization 50.3% top,      52 +/-
                                          52.0% partition; all        3%
                                          other items pass
scan shift                                9 and 52 chains at 100 MHz
four-state reset run                      passes
SRAM power                                least 5.414 mW each         2.0 mW
========================================  ==========================  ======

The SRAM power check failed its second part on this run: the top's power
counted each partition copy at 0 mW, against the partition's signed-off 7.01
mW, because with ``levels`` failing the top's run found no partition run of
its own to take the power from (the run's note: "the power of
fakeregfile_128x64, lagos_slice is only what Liberty and power.macro_mw
state"). It is judged again on the release run.
