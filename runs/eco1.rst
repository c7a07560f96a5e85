ECO 1: JC rejection per client
==============================

ECO 1 adds JC_REJECT at 0x006 to release 1.0's routed top (commit 1be9796,
run T10's layout, which ``make`` rebuilt byte for byte in each checkout
here). ``eco/eco1/eco.tcl`` adds the cells by query on
``build/lagos_dmx/6_final.odb``, places them in filler sites freed around
their places with every start cell locked, routes the touched nets
incrementally and fills again. The stock flow's finishing steps
(``FLOW_VARIANT=eco1``) write ``build/eco1/6_final.{odb,def,v,gds}``. The
router ran every step; no step fell back to OpenROAD.

.. image:: ../doc/eco1_cells.png
   :alt: the new cells highlighted between the demapper's JC flops at the foot and the register block's read word at the top

The new cells of run C2 (``make doc/eco1_cells.png``), x 115 to 180 um and
y 60 to 160 um: the set logic beside the demapper's slot entry and ``seen``
flops in the channel at y 77 um, the flags in the channel between the SRAM
rows at y 116 um, and the read gates beside the low word's flops.

Runs
----

=====  ========  ===================  ==========  ==========  =====  ========  ==============================
run    commit    sign-off             setup SS    hold FF     cells  nets      result
                                      (func)      (func)      added  rerouted
=====  ========  ===================  ==========  ==========  =====  ========  ==============================
T10    35dd208   release 1.0's top    +138.1      +10.5       0      0         start
C1     258909b   partial (``--only``  +95.2       +10.5       126    243       equiv and frozen failed
                 logic and timing)
C2     5e3d4dd   partial, then whole  +105.9      +10.5       127    249       see below
                 with ``--record``
=====  ========  ===================  ==========  ==========  =====  ========  ==============================

Slack in ps over every endpoint, from ``signoff run`` with extracted
parasitics. C2's layout is the one released; later commits changed only
the bench patch, documents and make rules, which do not reach the layout.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The first netlist of C1 gave some gates the names of their output nets, and
the sign-off's netlist reader stopped ("Cannot add cell ... because a signal
with the same name was already created"). A gate named as its net now gets
the suffix ``_gate``.

In C1 ``equiv`` found one register whose next state differed from the
synthesis of the patched RTL: ``u_reg_port.access_address[11]``. The reg_clk
chain ended on ``hold_address[11]``, whose scan-out buffer also drives the
access register's data, and the script had moved that buffer behind the new
held bit 15. The chain's exit is now taken over past the last net that feeds
anything but the port (``port_buffer8992/A``). The port buffer is dont_touch,
so the script lifts that for the one connection (ODB-0370 otherwise).

``frozen`` failed in C1 on its filler exception alone: "frozen.except names
that match no change: FILLER_*". The check leaves filler cells out by
itself, so the exception was taken out (review case E1).

C1's worst setup path (+95.2 ps) ran from the core reset to the region
enables: the script had hung the 16 flags' reset gates on the nearest net of
the reset tree (``rebuffer5350``, 12 loads), which then drove 28 loads with a
171 ps slew. C2 gives the flags a buffer of its own off that net. Its worst
setup path is the read word's (+105.9 ps, ``u_regs.offset[1]`` to
``low_word_q[6]``), where the new OR adds 48 ps behind release 1.0's
path; release 1.0's worst was +138.1 ps on the region enables.

Cells
-----

The change was estimated at about 125 cells, and the goal is twice that
(``cells_added`` at most 300 in ``signoff/lagos_dmx_eco1.toml``, with
``nets_rerouted`` at most 400).

======================================  =====  ==============================================
part                                    cells  cells used
======================================  =====  ==============================================
slice selection of entry and JC check   22     12 OA22x2, 5 NAND2x1, 5 AND2x2
rejection enable and strobe             2      AND4x1, NAND3x1
client decode in two halves             8      4 NOR2x1, 4 NOR3x1
set of each client                      16     NAND3x1
flags and their next state              48     16 SDFHx1, 32 OAI21x1
decode of 0x006, clear, core reset      4      NOR3x1, NAND3x2, OR3x2, BUFx4f
read into the low word                  23     9 OA21x2 ahead of inverters, 7 NOR2x1 and
                                               7 OR2x2 behind other drivers
write data bit 15                       4      BUFx4f port buffer, 2 SDFHx1, INVx1
total                                   127
======================================  =====  ==============================================

The fill around the new cells' places was taken out (631 filler cells) and
the rows filled again (558). The new cells lie at most 12.8 um from the
places that the script gave them. Frozen figures of C2: ``cells_added``
127, ``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 0,
``nets_rerouted`` 249 (127 new nets, 101 whose pins changed, and the
router's neighbours), with ports, pins, pin order, outline and placement
unchanged.

Timing before and after
-----------------------

Worst slack in ps, from ``signoff run`` (release 1.0: a run of ``--only
slack`` on the rebuilt top; C2: its partial run).

======  ======  ==============  ==============
mode    corner  release 1.0     C2
======  ======  ==============  ==============
func    SS      +138.1 / +30.8  +105.9 / +23.6
func    TT      +338.2 / +16.1  +339.4 / +16.1
func    FF      +373.6 / +10.5  +373.6 / +10.5
shift   SS      +644.5 / +30.8  +644.5 / +23.6
shift   TT      +748.8 / +16.1  +748.8 / +16.1
shift   FF      +804.4 / +10.5  +804.4 / +10.5
======  ======  ==============  ==============

Setup / hold. Hold at SS moved to the new ``reg_wdata[15]`` input
(+23.6 ps). The new paths, from ``make eco1-paths`` on C2's parasitics
(setup / hold in ps):

=====================================  ================  ================
path                                   func SS           func FF
=====================================  ================  ================
set, from the demapper's flops         +352.0 / +96.4    +639.6 / +40.4
set, any start (core reset worst)      +222.4 / +96.4    +568.9 / +40.4
clear, to the flags                    +311.9 / +222.6   +630.6 / +97.3
flag to its own next state             +704.9 / +91.0    +814.6 / +38.7
read, flag to the low word             +599.7 / +119.2   +766.8 / +55.5
``reg_wdata[15]`` to its held flop     +3621.4 / +23.6   +3680.5 / +14.2
held to access flop (reg_clk to core)  +762.1 / none     +859.1 / none
scan input of the new flops            +706.5 / +68.1    +819.2 / +25.0
=====================================  ================  ================

The one-cycle set path of about 40 um meets timing with
+352 ps, so the strobe is not registered on the demapper's side. In shift mode
the same paths hold by the same hold margins, with setup at the 10 ns shift
period.

C2: the whole sign-off run
--------------------------

``signoff run signoff/lagos_dmx_eco1.toml -j 4 --record`` in the working
checkout, with the partition's whole run of the same checkout in place
(``lagos_slice``: ``SIGNOFF PASS``, 28 passed, the same figures as its
release 1.0 run)::

  PASS  frozen       5 of 5 items passed, 156 s
  PASS  equiv        6 of 6 items passed, 1121 s
  PASS  rtl          6 of 6 items passed, 1282 s
  PASS  routing      6 of 6 items passed, 1553 s
  PASS  bench        20 of 20 items passed, 2039 s
  PASS  slack        36 of 36 items passed, 2097 s
  PASS  power        8 of 8 items passed, 2231 s
  PASS  ir           2 of 2 items passed, 2594 s
  PASS  coverage     3 of 3 items passed, 3713 s
  PASS  clocks       16 of 16 items passed, 3912 s
  PASS  drc          3 of 3 items passed, 7903 s
  PASS  gatesim      24 of 24 items passed, 7905 s
  PASS  mutants      2 of 2 items passed, 8745 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=19921 die_area_um2=35300 cell_area_um2=5239.6 power_mw=129.54
    period_ns=0.941 setup_slack_ns=0.10585 hold_slack_ns=0.010532 ...
  SIGNOFF PASS lagos_dmx_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Against release 1.0's top (T10 and its release runs): 127 more placed cells
(33,234), cell area 5,239.6 um2 (+19.7), power 129.54 mW (+0.03), static IR
drop 1.15% (unchanged), coverage 99.5% of lines and 98.0% of branches,
mutants 90% of all and 85% of control caught, DRC clean in the 74 windows
that the deck ran. The bench ran all twelve runs on the patched RTL and, in
``gatesim``, on the synthesized and the final netlist. The run took 2 h 26 min
on 4 threads beside CI and the partition's run, most of it in DRC.

The bench
---------

``eco/eco1/tb.patch`` keeps release 1.0's ten runs as they are and adds two.
``jc_reject`` drives three groups of four one-slot clients, each group with its
JC on slices 0 to 3 of one frame, and four single clients: a bad CRC on one
client sets only its bit and ALARM.JC_CRC, a correct CRC with Cm 953 sets its
bit and one with Cm 952 none (E3), a group rejected in one frame sets four
bits (E2), a write of ones clears only those bits (bit 15 included), and six
clears are timed onto a group's JC check, of which 4 landed in a set cycle
and kept the bit. Reads of ALARM narrow the first cycle in which JC_CRC reads
set, and JC_REJECT read a cycle after that must hold the whole group.
``jc_reject_hold`` writes every bit in the first cycle after ``core_rst_n``
ends, keeps the bits over a disabled client, ``reg_rst_n``, a loss of
alignment and the datapath leaving service, and reads 0 in the first cycle
after a core reset in traffic. A monitor in every run checks at the register
port that JC_REJECT, read after ALARM.JC_CRC was seen, holds a client that
the bench's model rejected.

The bench reaches no signal inside the design, since the sign-off's design
check refuses that and the same bench runs on the netlists. In scratch
copies of the patched register block, a set delayed by 10, 60 and 100 cycles
failed the timed ordering check on every seed tried, 200 cycles also the
monitor, and 3 cycles on one seed of three; delays of 1 and 2 cycles, which
the plan allows, passed. Of 13 hand mutants of the new logic, 12 were caught.
The one that survives drops the guard ``!(rst || lost || step[0])`` from the
demapper's rejection: it differs only where the demapper's reset, a lost
frame start or a new JC round meets a take in the same cycle, which no run
reaches. It is listed as a miss. The sign-off's own draw of mutants put none
in the new logic.

Own checks on C2
----------------

``make own-checks OWN_TOP=lagos_dmx_eco1`` on the whole run's netlists and
parasitics, with the partition's: every check passed.

==================================  =============================  ==============
check                               C2                             T10
==================================  =============================  ==============
flat setup / hold at SS             +105.8 / +23.6 ps              +137.9 / +30.7
flat hold at FF                     +10.6 ps                       +10.6
``core_clk`` insertion, SS          356 ps                         354
``core_clk`` skew across levels     46 ps (SS), 41 (FF)            45, 40
gate output spread, SS              14.7 ps                        14.6
gated flop share                    98.4%                          98.5%
SLVT share                          5.8%                           5.8%
SRAM power, least                   5.414 mW                       5.414
widest plain channel                5.04 um                        5.04
floorplan, M7 stripes               none of 4,646 signal shapes    none
scan shift                          52 top and 9 partition         same
                                    chains, 76 to 484 flops
four-state reset run                passed on the patched RTL      passed
==================================  =============================  ==============

The added flops lengthen chain 36 to 484 flops and chain 51 to 76, and both
now give their input back true.
