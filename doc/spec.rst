LAGOS-DMX specification
=======================

LAGOS-DMX is the OTUC4 slice deskew and ODUflex GMP demapper of a 1.2T OTN
framer, which carries three of them. It takes the four 128-bit slices of an
OTUC4 signal, each on its own receive clock, finds and checks their frames,
moves them into the core clock, aligns them on the multiframe start and
demaps up to 16 ODUflex clients onto four 128-bit client lanes.

The design is built on ASAP7 in two levels. The partition ``lagos_slice`` is
hardened once and placed four times (``u_slice0`` to ``u_slice3``). The top
``lagos_dmx`` holds the 16 deskew SRAMs, the slot map, the crossbar, the GMP
demapper, the register block and the core clock trunk. The planned sizes are
24,000 placed cells for each partition and 19,000 for the top logic, about
115,000 in all. The client count ``NUM_CLIENTS`` (8 to 16) is the only sizing
parameter. It was planned at 12 and is set to 16, the value nearest
115,000 placed cells, after the first synthesis. The first placement gave
10,108 cells a partition and 26,282 at the top at 12 clients, about 66,700 in
all, and each client adds about 190 cells, so the design stays well under the
planned size. No logic is added to reach it.

Ports, registers, the frame format and the behaviour at the ports are given
in "LAGOS-DMX interface" and are not repeated here.

Rates
-----

A slice runs at the OTUC rate of 105.258 Gb/s ("Interfaces for the optical
transport network", ITU-T G.709, clause 11). The figures below follow from it
and from the clock frequencies.

==============================  ==============  ==============================================
figure                          value           derivation
==============================  ==============  ==============================================
slice words                     822.33 M/s      105.258 Gb/s over 128 bits
``rx_valid`` share              96.7%           822.33 M/s over 850 MHz
slice words a core cycle        0.774           822.33 M/s over 1.0625 GHz, 0.8 at the
                                                interface's maximum rate
frame                           1.1626 us       956 words, 860.2 kHz
OMFI multiframe                 23.25 us        20 frames, 952 rounds of 20 payload words
MFAS multiframe                 297.6 us        256 frames
tributary slot payload          5.241 Gb/s      952 words of 128 bits a 23.25 us multiframe
OTUC4 line, payload             421.03, 419.27  four slices
                                Gb/s
client lane capacity            544 Gb/s        4 x 128 bits at 1.0625 GHz
workload figure at full rate    435.2 Gb/s      4 x 128 bits at 850 MHz, at least 421 required
ALARM_FRAMES reset value        3.00 ms         2,584 frames
==============================  ==============  ==============================================

The top reads at most one word of each slice in a core cycle and drops at
least the overhead words, so at most four client words leave in a cycle. The
lanes therefore never stall and the datapath has no back pressure.

Clocks, modes and resets
------------------------

=================  ===========================  ========  ==============  ==========================================
clock              source                       period    setup / hold    reaches
                                                          uncertainty
=================  ===========================  ========  ==============  ==========================================
``core_clk``       chip PLL, 1.0625 GHz         0.941 ns  28 / 8 ps       the top, and each partition through its
                                                                          slice gate
``rx_clk0..3``     PCS, 850 MHz, asynchronous   1.176 ns  35 / 8 ps       partition k as its pin ``rx_clk``
``reg_clk``        housekeeping, 125 MHz,       8.0 ns    250 / 8 ps      the register port only
                   asynchronous
=================  ===========================  ========  ==============  ==========================================

There are two modes, ``func`` and ``shift``. In ``shift`` every clock runs at
100 MHz (10 ns), ``scan_en`` is 1 and the clock gates are held open through
its test enable, which is tied to ``scan_en``. The uncertainties are the same
in both modes, and both levels are full scan.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. Each raw reset port goes only to two-flop reset
synchronizers, one in each domain that it clears, clocked ahead of any clock
gate of that domain. A reset of one domain also clears the crossing logic on
the far side through a synchronizer there. The read side of each slice FIFO
stays empty until its write side has signalled through a synchronizer that
its own reset is done, so no stale word leaves a FIFO after a reset of either
side. It also waits for a write-side reset after every reset, hold or lost
receive clock that the receive side may have missed (see "Stopped receive
clock"). The minimum length of each reset is given in "LAGOS-DMX interface",
section "Resets".

A slice that is out of service is held in reset on both its clocks by
``cf_hold``. When the datapath leaves service (DP_ENABLE cleared), reading
stops at once, the crossbar and demapper drain for 16 cycles, the three
datapath regions are then held in reset and their gates close.

Clock gates and resets
~~~~~~~~~~~~~~~~~~~~~~

A synchronous reset acts only where the clock runs, so each hand-placed gate
is open while its region is being reset. The enable of each gate is the OR of
three terms:

* the region is in service (for a partition's ``rx_clk`` gate, the hold is not
  applied),
* the synchronized port reset of the region, and 8 cycles after its release,
* a pulse of 16 cycles at the start and at the end of a hold (a slice out of
  service, or the datapath regions while DP_ENABLE is 0).

The steady hold is not a term. A gate whose enable included the hold would
never close for a slice that is out of service. The 16-cycle pulse lets the
hold's reset reach all flops of the region after its synchronizer, and lets
the region restart from reset with the clock running. The rule holds for the
four slice gates and the three datapath gates on ``core_clk``, and for each
partition's root gate on ``rx_clk``. Enable registers reset to open. An
assertion in the clock control checks that the gate of a slice out of
service closes.

Stopped receive clock
~~~~~~~~~~~~~~~~~~~~~

Every receive-side flop of a partition, its reset synchronizers and the
synchronizer of the hold run on ``rx_clk<k>``. While that clock is stopped
the receive side keeps its state, and neither a reset nor the hold reaches it.
The core side keeps running, and the register port never waits on a receive
clock, so every register access completes in its usual time.

The core side therefore records each reset that the receive side may have
missed. A core reset, a receive reset, the hold and a lost receive clock each
leave a reset owed to the FIFO's write side, which is cleared only when the
write side's own reset is seen on ``core_clk``. While a reset is owed, the
FIFO read side stays in reset and STATUS.RX_RESET reads 1. With the clock
running, the write side's reset is seen within a few cycles of the event and
clears it, so a reset raises no hold. With the clock stopped the reset stays
owed and is requested from the receive side through the hold, and the slice
stays held until its clock runs again. It is then reset, restarts from OOF,
frames within 2 frames, and the datapath aligns at the next multiframe start
that all slices share. No order of clock stops, service changes and resets
can release the read side against a write side that kept its old pointer,
and no ``rx_rst_n<k>`` is needed after a stop. The monitor and the handshake
are described in "ECO 2: receive clock monitor and write-side reset
handshake" below.

A slice out of service is held on the core side by ``cf_hold`` alone, and
the slices in service run as with every clock running. Its FIFO read side
stays in reset and the deskew ignores its words, so it counts no BIP-8 errors
and its words read 0, and its SKEW reads 0 from the next alignment. A count
made before it left stays in BIP_COUNT until read. Its OOF, LOF and LOM bits
in STATUS and ALARM and its OH_DATA come from the stopped side and are not
defined. A write to OH_CTRL for it completes with BUSY set, and BUSY stays set
until the slice, in service, clocked and in frame, takes a frame received
after the write.

The clock of a slice may stop and start again at any time, in or out of
service. A slice that returns to service while its clock is stopped keeps
RX_RESET set, because its write side is still seen in reset or the monitor
reports the loss once the hold is released, and it frames once its clock
runs, as above.

When ``rx_clk<k>`` stops for a slice in service, its words stop and the
monitor reports the loss. RX_RESET of the slice is set within 30 ns of the
stop, and the deskew restarts on it, so REALIGN is set and ALIGNED clears.
DESKEW_OVERFLOW is set only if a buffer already held more than the overflow
alarm's fill. OOF, LOF and LOM keep the state that the slice had when its
clock stopped. When the clock runs again, the owed reset is applied and
RX_RESET clears, the slice frames from OOF and the datapath realigns. The
clients start as after any new alignment, and no word reaches a lane between
the stop and the new alignment. A stop shorter than the monitor's threshold
is not reported. Before release 1.3 the stop showed only as DESKEW_OVERFLOW
and REALIGN, and the slice kept its old frame position until it lost frame 4
to 5 frame periods after the restart.

A core reset while one receive clock is stopped leaves the slices whose
clocks run in frame, as "LAGOS-DMX interface", section "Resets" states, and
holds the stopped slice with RX_RESET set until its clock runs. The stop is
kept through the reset, so the slice is reset when its clock runs, also when
it runs again before the release, and also when it stopped during the reset
("ECO 4", section "Receive clock restart during a core reset").

Partition ``lagos_slice``
-------------------------

=======  ============  ================================================================
stage    unit          work
=======  ============  ================================================================
R0       input         ``rx_data`` and ``rx_valid`` registered at the west pins
R1       aligner       FAS search at all 16 byte offsets over a two-word window
R2       aligner       OOF and IF state, offset selection, frame position counter
R3, R4   aligner       byte rotation in two 4:1 stages
R5       descrambler   MFAS and OMFI tracking, LOF and LOM persistence, keystream for
                       128 bits a cycle
R6       descrambler   descrambled word, overhead capture, BIP-8
R7       FIFO          write into an 8-entry Gray-pointer FIFO
C0..C2   FIFO          two-flop pointer synchronizers, read, output register at the
                       east pins
=======  ============  ================================================================

R0 to R7 run on ``rx_clk`` behind the partition's root gate. C0 to C2 run on
the partition's ``core_clk`` pin, which comes from the top's slice gate. The
byte aligner is wire-bound, and the partition is short and wide, so the
128-bit rotation spans only its 35 um height.

The FIFO needs no back pressure because it is read faster than it is
written. A write pointer reaches the read side and the read pointer returns in
about 3 ``rx_clk`` and 3 ``core_clk`` cycles (6.4 ns), which is 5.4 words at
850 MHz. Eight entries hold that round trip with 2 to spare.

Status (OOF, LOF, LOM, BIP-8 errors, the overhead snapshot) crosses into
``core_clk`` inside the partition. Configuration (``cf_``) comes in on
``core_clk`` and is synchronized into ``rx_clk``. The overhead snapshot crosses
as held data behind a request and acknowledge toggle pair.

Top ``lagos_dmx``
-----------------

=======  =====  =========  ==========  =========================================================
stage    edge   region     unit        work
=======  =====  =========  ==========  =========================================================
T0       0      deskew     deskew      slice input register beside each partition's east edge
T1       1      deskew     deskew      SRAM write, 128 bits a slice into the selected bank
T2       2      deskew     deskew      SRAM read of all in-service slices in lockstep, with the
                                       address registered a cycle ahead
T3       3      deskew     deskew      bank select and read-data register beside the banks
T4       4      crossbar   crossbar    transport register at the crossbar inputs
T5       5      crossbar   crossbar    steer the four words into client order
T6       6      crossbar   crossbar    compact, dropping overhead and unassigned slot words
T7       7      demapper   demapper    drop GMP stuff words
T8       8      demapper   demapper    compact onto lanes 0 to 3
T9       9      demapper   output      client lane register at the east pins
=======  =====  =========  ==========  =========================================================

A word taken into T0 at edge 0 is written at edge 1. When the last slice's
buffer holds no word ahead of it, its read address is already in its register
at edge 1, so the word is read at edge 2 and is on ``cl_data<j>`` after
edge 9. The latency is therefore 9 core cycles (8.47 ns) plus the deskew wait,
against the specification's limit of 10 (9.41 ns), which leaves one cycle.

The latency is measured in every simulation run of the top. The cycle in which
a word is read from its deskew buffer is stamped on it, and the stamp follows
the word through the crossbar and demapper registers with the same enables and
lane selects. When the word is on ``cl_data<j>``, its latency is the current
cycle less the stamp, plus the one cycle from T0 to the read with the shortest
wait, so the deskew wait is left out. The run prints the largest latency as
the figure ``latency_cycles`` whenever it grows. It fails with an error when a
word takes more than 10 cycles, or when words reached the lanes and none was
measured. The stamps reach no output and synthesis ignores assertions, so the
synthesized netlist of the top is the same with the check as without it
(synthesis of the top with and without the check gave byte-identical
netlists). In the partition's whole sign-off run of P7, whose bench is the
top's, each of the ten bench runs printed ``latency_cycles 9``. A CI step
lowers the limit to 8 in a copy of the datapath and expects the workload run
to fail.

Latency from the ports
~~~~~~~~~~~~~~~~~~~~~~

A word of the last slice waits in no deskew buffer. It reaches its lane 20.70
to 21.64 ns after the ``rx_clk<k>`` edge that samples the port word holding
its first byte, in three shares:

==========  ==============================================  ===================  ============
share       from, to                                        cycles               ns
==========  ==============================================  ===================  ============
partition   first byte sampled (R0) to the FIFO write (R7)  8 ``rx_clk``         9.41
crossing    FIFO write to the slice input register (T0)     3 to 4 ``core_clk``  2.82 to 3.76
top         T0 to ``cl_data<j>`` (T9)                       9 ``core_clk``       8.47
==========  ==============================================  ===================  ============

The partition's share is one cycle more than R0 to R7 suggests. The aligner
takes each frame word from its two-word window, so the word passes R1 only
once the port word after the one with its first byte has been sampled, at
every byte offset. Each cycle with ``rx_valid<k>`` low between those two port
words adds one ``rx_clk`` cycle. The write pointer is taken by the first
synchronizer flop (C0) at the first ``core_clk`` edge after the write, passes
C1, the word is read at C2 and is in T0 at the fourth edge after the write,
more than 3 and at most 4 cycles later. Where the write falls in the first
flop's setup window the pointer is taken an edge later, so the crossing can
take up to 5 cycles in silicon. Zero-delay simulation does not show that case.

Every run of the top's bench also measures this latency from the ports and
prints the largest as the figure ``port_latency_ns``. A lane word counts when
no other slice's word at the same frame position (MFAS and word) is written
into its FIFO later, and words within 12 us of a byte slip or a stopped
receive clock are left out, since the slice's frame positions are then
shifted until it has framed again. The top's share of a word is the number of
``core_clk`` edges from its FIFO write, taken as 7 ``rx_clk`` edges after the
following port word, to the lane edge, less the 4 of the crossing. The run
fails when it exceeds 10 cycles. The figures per run are in the run record
"Test work".

The datapath carries only data. Slot positions, client IDs, GMP decisions and
lane assignments are computed in a parallel control pipeline that starts from
the read address at T2, so that they are ready when the words reach T5 to T8.
Each control register is clocked by the region of the stage that it
accompanies.

The register block (configuration, status, counters, the slot map and the
client registers) sits on the ungated branch of ``core_clk``, so that software
can write it while the datapath is out of service. Synthesis adds leaf gates
on its write enables. The register port runs on ``reg_clk`` as a four-phase
handshake. Only the request and acknowledge toggles cross, through two-flop
synchronizers, with address and data held stable behind them.

Deskew and alignment
~~~~~~~~~~~~~~~~~~~~

Each slice writes its words into its own 256-word buffer, and the deskew
records where each multiframe start (MFAS 0) lies. Reading starts when each
in-service slice has recorded a multiframe start and those starts lie within
half a frame (478 words, 581 ns) of each other. Pairing within half a frame,
rather than within 300 ns, accepts a true 300 ns skew that the clock crossings
show slightly longer. A write never overtakes a read.

The buffer of the slice that arrives first holds the skew, the variation of
the crossings and the words in the read pipeline:

====================================================  =======  ==============================
share of that buffer                                  words    source
====================================================  =======  ==============================
skew at the slice inputs                              248      input condition
variation of the two clock crossings                  2        one word of synchronizer
                                                               uncertainty in each slice
skew after the crossings                              250      input condition of
                                                               "LAGOS-DMX interface"
read pipeline, write to read                          4
fill at which DESKEW_OVERFLOW is raised (above)       254
spare before a write would overtake a read            2
buffer                                                256
====================================================  =======  ==============================

At the OTUC rate 300 ns is 246.7 words, within the 248 words of the input
condition. At the interface's maximum rate (``rx_valid``
in every cycle) 300 ns would be 255 words, which cannot fit, and the 250-word
skew after the crossings lasts 294 ns. The overflow alarm compares the fill
of each buffer (words written and not yet read) with 254.

Alignment is checked again at every frame start, and the events that stop
reading and start a new alignment are listed in "LAGOS-DMX interface",
section "Deskew and alignment". A slice that enters OOF, including by a reset
of its receive side, stops reading at once. Its words would otherwise keep
flowing as valid client data until the next frame start mismatch.

After a new alignment the slot phase and each client's ``Cm`` are unknown.
Reading restarts at MFAS 0, where OMFI can be any value (at OMFI 7 the slot
phase is 7 x 952 mod 20 = 4), and the ``Cm`` of the next multiframe was sent
in a multiframe that was not read. Each client therefore stays squelched as
"LAGOS-DMX interface", section "Client start", states.

Tributary slots and GMP
~~~~~~~~~~~~~~~~~~~~~~~

Slots follow the OPU multiframe indicator, not MFAS ("Interfaces for the
optical transport network", ITU-T G.709, clause 20). At MFAS 0 the OMFI can
take any value, which puts the slot order in one of five phases, since
952 f mod 20 is a multiple of 4 for any OMFI f. The partition extracts
OMFI and marks OMFI 0 on ``sl_omfi0``, and the top's slot counter and GMP
period load from that mark at the read side, never from the read address.

The GMP phase accumulator of each client is a one-cycle loop. It steps once a
round (20 payload words of each slice) by one 10-bit add of ``Cm``, one
compare with P = 952 and one select, and its data or stuff decision applies to
all ts words of the client in that round. ``Cm`` takes effect at the OMFI 0
mark after the multiframe that carried it.

The slot map holds 80 entries of a client ID and an in-use bit in flops of the
register block. A client's enable takes effect only at an OMFI 0 mark, and
software changes a client's slot map entries only while it is disabled, so a
client in traffic never sees a half-written map.

Memories
--------

Each slice has a 256 x 128 deskew buffer of four two-port
``fakeregfile_128x64`` macros (8.36 x 33.6 um, 281 um2). Their signal pins lie
on the west edge on M4, and their supply pins are M4 stripes across the macro.
Both clock pins (``wclk``, ``rclk``) are on the deskew gate. Two macros side by
side make a 128-bit bank, and the top address bit selects one of the two
banks. The macros sit behind one wrapper module with the project's own
simulation model, because the kit's model has other ports.

The kit gives a typical view only. Read data leaves 218 ps after ``rclk``, or
240 ps with the 10% derate of a typical-only view. T3 beside the bank then
has about 600 ps for the bank select and the wire. Timing and power that rest
on this view are estimates.

Floorplan
---------

The die is a rectangle about 1.4 times as wide as it is tall. The four
partitions form a column near the west edge, slice 0 at the north. Between the
die's west edge and the column runs a narrow top-owned strip that holds the
top's own buffer for every west port (see "West strip" below). The top region
fills the rest, with the client lanes on the east edge and the register port
on the north edge.

The first estimate uses 0.1 um2 a cell in the partition. The outline is reset
from the first synthesis at 52%, with utilization counted as standard-cell and
SRAM area over the core area. At the top the partition footprints and their
halos are taken out of the core area. The floorplan keeps cells out of the
partition column with one placement blockage over the partitions, the gaps
between them and a 1 um halo to the north and south, and the project's
floorplan check takes that blockage out with the footprints.

================================  ====================  ===========================================
item                              estimate              derivation
================================  ====================  ===========================================
partition cells                   2,400 um2             24,000 cells at 0.1 um2
partition outline                 132 x 35 um           4,620 um2, 52% utilization
top flops                         1,620 um2             4,500 scan flops at 0.36 um2 (T0, T3 to T9,
                                                        slot map)
other top cells                   1,160 um2             14,500 cells at 0.08 um2
SRAMs                             4,494 um2             16 x 281 um2
die                               218 x 156 um          aspect 1.40, height 4 x 35 um + 3 gaps of
                                                        4 um + a 4 um north channel
top core area                     13,944 um2            34,008 um2 less 18,480 um2 of partitions and
                                                        1,584 um2 of gaps
top utilization                   52.2%                 7,274 um2 over 13,944 um2
================================  ====================  ===========================================

The table is the first estimate. As built for release 1.6, the die is
222.642 x 157.140 um (34,986 um2) and each partition 115.398 x 35.640 um. The
die's width is set on the 0.054 um site grid so that the top starts at 52%
with its synthesized cells, and its height by the partition column. Partition k stands at
x = 3.024 um, east of the 3.024 um west strip, with its bottom at y = 117.456,
78.816, 40.176 and 1.536 um for k = 0 to 3: each bottom is snapped down to the
0.048 um M4 track grid, so that the partition pins meet the top's tracks. The
3 um gaps between partitions lie inside the column's placement blockage. The
north channel over the column (4.044 um after the snap) belongs to the top and
holds the clock entry. No plain channel is wider than 12 um. The starting
utilization of the top, counted as above at the floorplan, is 52.01%, and that
of the partition 52.24% (the project's floorplan check on release 1.6's
layouts, run E4). The check accepts one site of the top's width (0.03 points)
and one site and one row of the partition (0.44 points) around 52%.

West strip
~~~~~~~~~~

Every top port on the west edge (slice k's ``rx_`` ports and its ``core_clk``
domain scan ports) has a buffer of the top's own in the strip, a
``BUFx4f_ASAP7_75t_R`` placed opposite the partition pin that it serves, fixed
and kept from resizing, with its own wire to the port and to the pin. The
``rx_clk<k>`` ports take the same buffer, so the partition's own ``rx_clk``
budgets include it on clock and data alike. The strip is 3.024 um wide, the
least that holds 596 buffers in lanes beside the pins.

Each slice owns a band of the top region at its own latitude (39 um). Its T0
register stands beside the partition's east edge, and its four SRAMs stand in
one row as two facing pairs, one bank to a pair, with one macro of each pair
mirrored so that both pin edges open onto a common logic channel. The bank
select and T3 stay in that band. The crossbar sits at mid-height east of the
SRAM rows, the demapper east of it, and the lane registers along the east
edge. The register block sits under the north edge, east of partition 0.

In ASAP7 M1, M3, M5, M7 and M9 run north and south, and M2, M4, M6 and M8 east
and west. The SRAM outlines block M1 to M4, so over the SRAMs only M5 to M7
are free, with M5 partly taken by the straps that reach the macros' supply
pins. The crossbar's 512 input bits run north and south on M3 and M5 beside
the SRAM rows. The partitions route on M1 to M6 and the top up to M7.

A third of the M7 tracks belongs to chip wiring that crosses the block. It is
reserved as routing blockages of 1.92 um on a 5.76 um pitch across the whole
height of the die, placed so that the trunk's corridor along the partitions'
east edges stays free. On the 222.642 um die these are 39 stripes that hold
1,170 of the 3,479 M7 tracks (33.6%); the project's floorplan check counts
them on the routed top and finds none of the top's M7 signal wires in them. The
top's own M7 wires (the trunk and long north and south nets) and the power
vias from M8 down to M6 stand in the 4.096 um gaps.

Pins
~~~~

=====================  ========================================================  ======  ===========
edge                   ports                                                     count   length
=====================  ========================================================  ======  ===========
partition west         ``rx_clk``, ``rx_rst_n``, ``rx_data``, ``rx_valid``,      149     35 um
                       ``scan_in``, ``scan_out``
partition east         ``core_clk``, ``core_rst_n``, ``scan_en``, ``sl_``,       195     35 um
                       ``st_``, ``cf_``
top west               slice k's input and scan ports on partition k's edge      596     4 x 35 um
top north              register port, ``core_clk``, ``core_rst_n``,              116     218 um
                       ``scan_en``, the top's chains
top east               client lanes                                              532     156 um
=====================  ========================================================  ======  ===========

A 35 um edge has 729 M4 tracks, of which the partition's pins use at most a
third. The partition's ``scan_en`` is on its east edge, because the top
drives it from its single ``scan_en`` port on the north edge through the top
region, and the west edge carries only the slice's own ports. ``core_clk`` and ``core_rst_n`` enter at the middle of the north edge.
The register port stands on the north edge east of partition 0.

Power grid
~~~~~~~~~~

The grid is M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh over the
whole die whose M9 straps are the top's supply pins. M8 and M9 carry power
only. Each partition keeps its power on its M6 straps, which are its supply
pins, and the mesh reaches them through via stacks in the free M7 gaps. At
least one M5 strap crosses each SRAM to reach its M4 supply stripes.

Clock structure
---------------

``core_clk`` and ``core_rst_n`` enter at the middle of the north edge (x about
109 um), which lies over the partition column, into the top's north channel.
The root buffer stands there. The trunk runs east in the channel on M6 to
partition 0's north-east corner, then south on M7 along the partitions' east
edges to a hub at mid-height, about 100 um in all. It is placed and routed by
hand with a non-default rule (0.16 um from M7's width table and double
spacing).

The seven regional gates stand together at the hub, within 10 um of each
other, and each drives a buffer of the same size beside it, so that their
outputs arrive within 25 ps of each other.

====================  =========================================  =====================================
gate                  in service                                 feeds
====================  =========================================  =====================================
``u_gate_slice0..3``  slice in service (off for OTUC3, OTUC2)    partition k's ``core_clk`` pin
``u_gate_deskew``     datapath in service                        T0 to T3 and the 16 SRAMs
``u_gate_crossbar``   datapath in service                        T4 to T6
``u_gate_demapper``   datapath in service                        T7 to T9 and each client's GMP state
====================  =========================================  =====================================

Each enable is formed as in "Clock gates and resets" above and registered by a
flop beside its gate, clocked from the trunk ahead of the gate. The enable
path then has nearly the whole cycle, which a gate near the root would not
have if its enable came from a leaf register. The enable paths are closed in
both modes. These seven flops are clocked early on purpose, about 300 ps ahead
of the sinks that drive them, and the paths into them are listed and timed
flat. The register block and the
synchronizers hang on an ungated branch from the hub, delayed to match a gate.

Every other ``core_clk`` sink of both levels, SRAM clock pins included, is
balanced to one arrival near the partitions' latency, about 400 ps. The top's
region trees are padded to match, and the slice gates' routes (about 20 um to
partitions 1 and 2 and 60 um to partitions 0 and 3) are balanced to one
arrival at the partition pins. The lane register T9 is balanced with every
other sink: the lane budgets count from the block's mean clock arrival, and
the chip's capture clock for the lanes is taken to arrive balanced with the
block's (see "Timing budgets").

Each partition has its own root gate on ``rx_clk``, whose enable is formed by
the same rule, so that at least 85% of all flops sit behind a clock gate. Each
gate is an ICG behind one wrapper module. The gated share counts the flops of
both levels, four partitions included, whose clock passes through any gate.

====================================  ==============  =================================================
figure                                limit           estimate
====================================  ==============  =================================================
``core_clk`` insertion to any sink    595 ps          trunk 100, gate 40, route 100, partition tree
                                                      150, so 390 ps, and 400 ps at the top
``rx_clk`` insertion from the pin     350 ps          root gate 40, tree 200, so 240 ps
``core_clk`` skew across levels       100 ps          balanced sinks at 400 ps
skew within a partition, and per      80 ps
``rx_clk``
spread of the seven gate outputs      25 ps           gates within 10 um of each other
====================================  ==============  =================================================

The sign-off command times each level alone, so only the project's flat
timing shows the skew across levels and the early enable flops.
It reports the clock arrival at the sinks of both levels at SS and FF.

Timing budgets
--------------

Timing is signed at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. A
port budget is what remains of the period after the external delay and the
setup uncertainty.

=====================  ===========  ================  ===========================  ============================
path                   clock        external delay    remaining                    counted from
=====================  ===========  ================  ===========================  ============================
slice input            1.176 ns     520 ps            621 ps, R0 at the pin        mean arrival at R0
client lanes           0.941 ns     470 ps            443 ps                       mean arrival at T9
register port          8.0 ns       4.0 ns each way   3.75 ns                      mean arrival at the port
                                                                                   registers
scan ports, ``shift``  10 ns        4.0 ns each way   5.97 ns (5.75 ns on          mean arrival at the chain
                                                      ``reg_clk``)                 ends
=====================  ===========  ================  ===========================  ============================

Every port budget counts from the mean arrival of its clock at the port
registers, as the sign-off command does. The specification allows 595 ps of
``core_clk`` insertion, which a lane budget counted from the pin could never
meet, so the chip's capture clock for the lanes is taken to arrive balanced
with the block's, as "LAGOS-DMX integration notes", section "Clocks", tells the chip team. The budget left
from T9's own clock is 443 ps less T9's offset from the mean, which the
sign-off's port-register check bounds. Until the clock tree is built the
clocks are ideal and the counts from the pin and from the mean agree.

The partition's ``core_clk`` scan inputs (``scan_in[8]`` of each partition)
have no clock buffer in the west strip to offset their data buffer. Their
budget therefore counts from the partition's ``core_clk`` pin, plus the top's
offset from that pin to the mean arrival and the strip buffer's delay at each
corner (see "Port budgets").

Each clock crossing is bounded by ``set_max_delay -ignore_clock_latency`` of
at most 0.94 ns (one ``core_clk`` period) with ``set_false_path -hold``, and
each such exception has a written reason. The paths into the seven enable
flops have about 613 ps (941 less a 300 ps early capture and 28 ps of
uncertainty). SLVT cells are at most 32% of the cells of each level.

Power and IR drop
-----------------

Static IR drop is judged at SS and is limited to 3% of 0.63 V (18.9 mV) on
each rail. The drops of the two levels add, and the limit is split as
2.0% (12.6 mV) at the top, from its M9 pins to the partitions' M6 pins and
to its own cells, and 1.0% (6.3 mV) in a partition, from its M6 pins.

The specification takes each SRAM at 2.0 mW. The kit's Liberty gives 1.345 pJ
for each edge of each clock pin. The sign-off power, with both ports clocked
in each cycle, therefore counts each macro at 4 x 1.345 pJ x 1.0625 GHz =
5.7 mW (91.5 mW for 16, 9.1 mA a macro). That is above the specification's
figure, so no macro power is added. The grid over the SRAM bands is sized for
6 mW a macro (9.5 mA), and the project's IR script confirms that each SRAM
instance counts at least 2.0 mW. These figures rest on a typical-only view
and are estimates.

A partition abstract carries no internal power, so the top's IR run would see
no load at the partitions and understate the drop of the common mesh. The top
run therefore loads each partition's M6 supply pins with that partition's
signed-off power at SS, and the project's IR script fails when a partition's
load is missing or lower than that power.

Scan
----

The chains and their ports are listed in "LAGOS-DMX interface", section
"Scan". No chain is longer than 512 flops and none mixes clocks. A
partition therefore holds at most 4,096 ``rx_clk`` flops in its 8 chains and 512
``core_clk`` flops in one, and the top at most 7,680 ``core_clk`` flops and
512 ``reg_clk`` flops. The first synthesis must confirm these counts. A chain
load of 512 bits takes 5.12 us at 100 MHz. Chains are stitched by location
after the first global placement, and none ends on a synchronizer's first
stage.

Names
-----

Levels ``lagos_dmx`` and ``lagos_slice``. Modes ``func`` and ``shift``. Clocks
``core_clk``, ``rx_clk0`` to ``rx_clk3`` (``rx_clk`` inside a partition) and
``reg_clk``. Port prefixes ``rx_``, ``cl_``, ``reg_`` and ``scan_`` at the top
and ``sl_``, ``st_`` and ``cf_`` between the levels. Instances ``u_slice0`` to
``u_slice3``, ``u_datapath`` and the gates of "Clock structure".

The testbench's workload run drives all four slices at the interface's maximum
rate with a small skew and prints ``FIGURE line_gbps X``, the OTUC4 bits a
nanosecond carried from the slice inputs to the client lanes without loss,
which must be at least 421.

Known risks
-----------

The 512 bits of deskew read data converge on the crossbar from banks spread
over the die height, with a third of M7 reserved and the trunk on M7. They are
registered at the banks (T3) and again at the crossbar (T4), and routed on M3
and M5.

The slice gates sit near the root, so an enable from a leaf register would get
the least of the cycle. Each enable is registered beside its gate on a trunk
clock.

The partition's ``rx_clk`` chains can hold 4,096 flops, and the FIFO and the
overhead capture and snapshot registers take about half of them. A
partition that needs more changes the chain count in "LAGOS-DMX interface".

ECO 1: JC rejection per client
------------------------------

Release 1.1 adds JC_REJECT at 0x006 ("LAGOS-DMX interface", section
"Register map") as an engineering change on release 1.0's routed top. The
partition, the outline, the pins and every cell of release 1.0 stay where they
are. Release 1.0's RTL, bench and scripts are unchanged, so ``make`` still
builds release 1.0. The change lives in ``eco/eco1``: ``rtl.patch`` and
``tb.patch`` are applied to copies under ``build/eco1``, and ``eco.tcl``
edits the final top at gate level.

The set is taken from the demapper's registered state, as release 1.0 forms
its rejection: the step's slice selects that slice's registered slot entry and
JC check, the client number is decoded in two halves, and each client's set
also needs its ``seen`` flag clear and no demapper reset, lost frame start,
new JC round or core reset. The flags are 16 scan flops on two leaves of the
register block's ungated ``core_clk`` branch. The clear is decoded from the
registered ``in_misc`` and ``offset`` of 0x006 with the access, its write flag
and write data bits 15:0, and a set in the clearing cycle wins. The flags are
ORed into the register block's low read word where its address selects them.
Write data bit 15, unread in release 1.0, gets its port buffer, its held flop
on ``reg_clk`` and its access flop on ``core_clk``.

The change was sized at about 125 cells: 22 for the slice selection, 10 for
the decode and enable, 16 sets, 48 for the flags and their next state, 3 for
the clear decode, 23 for the read path and 4 for write data bit 15. The
one-cycle set path runs about 40 um from the demapper's flops to the flags
and needs no register on the demapper's side. The flags go at the end of the
``core_clk`` chain that ended on the register port's reset synchronizer, and
the held bit at the end of the ``reg_clk`` chain. Figures are in the run record
"ECO 1".

The demapper starts a round of JC checks in the cycle after the overhead block
reads word 0 of row 2, and takes slices 0 to 3 in the four cycles that follow,
one slice a cycle. ALARM.JC_CRC is set after slice 3's take when a take of the
round was rejected. A take in a cycle with a demapper reset, a lost frame start
or a new round sets no flag, as it raises no alarm. Of the three, only the lost
frame start can meet a take from the ports. A round starts once a frame (956
words), and a new alignment reads rows 0 and 1 (478 words) before its first
round, so no round starts within four cycles of another. The demapper's reset
follows the core reset by one cycle, while the register block is still in
reset, and clearing DP_ENABLE stops reading, which ends the round, 16 cycles
before the datapath's reset.

A loss of alignment during a round ends it in the cycle of the loss. The take
in that cycle and the later ones set no bit. The rejected slices taken earlier
keep their bits and ALARM.JC_CRC is not raised, so JC_REJECT then holds bits
that no alarm reports. A loss after slice 3's take leaves the round whole, and
its alarm is raised. Four rejected slices therefore set all four bits only
together with ALARM.JC_CRC.


ECO 2: receive clock monitor and write-side reset handshake
-----------------------------------------------------------

Release 1.3 changes the partition's reset block as an engineering change on
release 1.2's routed partition. In release 1.2 a FIFO read side left reset as
soon as the core side's reset terms cleared, while the hold and the resets
reach the write side only through synchronizers on ``rx_clk``. A slice whose
clock stopped in service could therefore return with a stale write pointer,
and a stopped clock showed nowhere in STATUS. The partition's ports, pins and
outline do not change, so the top's netlist, placement and wiring stay those
of release 1.1, and the four partition instances take the new views. Release
1.2's RTL, bench and scripts are unchanged, so ``make`` still builds releases
1.0 to 1.2. The change lives in ``eco/eco2``: ``rtl.patch`` and ``tb.patch``
are applied, after ECO 1's patches, to copies under ``build/eco2``, and
``eco.tcl`` edits the final partition at gate level.

Function
~~~~~~~~

The change adds three parts to the reset block, all on the partition's
``core_clk`` but the divider.

* Write-side reset owed. The flag ``reset_owed`` is set by the synchronized
  ``core_rst_n``, the synchronized ``rx_rst_n``, ``cf_hold`` and a lost
  receive clock. It is cleared only in a cycle in which the write side's
  reset, synchronized to ``core_clk``, is seen, and a set wins over a clear.
  The FIFO read side is held in reset while the flag is set, and
  ``st_rx_reset`` (STATUS.RX_RESET) reads 1, besides its earlier terms (``cf_hold``, the
  synchronized ``rx_rst_n`` and the write side's reset).
* Hold request. The receive side's hold synchronizer takes the flop
  ``hold_request`` in place of ``cf_hold``. The flop stands at the
  ``cf_hold`` pin and drives the existing route. It is set by ``cf_hold``, or
  by the flag once the synchronized core and receive resets have been low for
  a cycle, or by the restart flag of "ECO 4" through any reset. With the clock running, the write side's own reset is still seen
  in that cycle and clears the flag, so ``core_rst_n`` and ``rx_rst_n`` raise
  no hold and the receive side keeps its framing state. With the clock
  stopped the flag stays set and the request follows, so the slice is reset
  as soon as its clock runs. The request ends one ``core_clk`` cycle after
  ``cf_hold`` falls, which only delays the end of the hold by that cycle.
* Receive clock monitor. The flop ``rx_divider`` divides the ungated
  ``rx_clk`` by two. It is reset by the receive side's synchronized
  ``rx_rst_n``, so it is never unknown, and runs through a core reset. A
  two-flop synchronizer takes it into ``core_clk``, and the 5-bit saturating
  count ``stop_count`` counts the ``core_clk`` cycles since its last change.
  The clock is lost when the count reaches 16. The count is held at 0 while
  ``cf_hold`` or the synchronized ``rx_rst_n`` is asserted, because the hold
  and the receive reset already cover a stop then, and because the count of a
  slice whose ``core_clk`` the top gates off would otherwise be frozen near
  16 and report a loss when the slice returns. A core reset does not clear
  it, so a stop before or during the reset is seen.

=====================================  ========================  ==============================================
monitor figure                         value                     derivation
=====================================  ========================  ==============================================
loss threshold                         16 ``core_clk`` cycles    16 x 0.941 ns
                                       (about 15 ns)
longest gap between divider changes    2 ``core_clk`` cycles     the divider changes at every ``rx_clk`` edge,
with the clock running                                           and every ``rx_clk`` period is longer than
                                                                 the ``core_clk`` period
first change counted after a reset     about 6.4 ns              the divider resumes within 3 ``rx_clk`` edges
                                                                 of the release, then the synchronizer
=====================================  ========================  ==============================================

The threshold is thus 8 times the longest gap of a running clock, and a stop
shorter than the threshold is not reported. The monitor must never report a
loss while the clock runs in the ``func`` mode. The rule does not extend to
the ``shift`` mode, in which the count is part of scan chain 8.

Outcome of a stop
~~~~~~~~~~~~~~~~~

A stop in service sets the flag through the monitor, and RX_RESET rises. The
frozen top restarts its deskew on a slice's RX_RESET and clears its fill
counts, which is why DESKEW_OVERFLOW follows a stop only from a buffer that
was already above its alarm fill. When the clock runs again, the divider
changes, the count clears and the pending hold request resets the receive
side. The flag clears once the write side's reset is seen, and RX_RESET clears
when that reset ends. The slice is then OOF, frames and realigns with no
``rx_rst_n<k>`` pulse.

==========================================  ===============================  ========================================
figure                                      measured                         run
==========================================  ===============================  ========================================
stop to ``st_rx_reset`` at the partition    18.7 and 19.1 ns                 partition bench
pin
stop to RX_RESET in STATUS                  first read, its request taken    ``crossings``, ``rx_stop_in_service``
                                            12 ns after the stop
DESKEW_OVERFLOW, leads of 16 and 3 words    0                                ``crossings``, rx_stop
restart to RX_RESET clear in STATUS         about 64 ns, first read          ``crossings``, rx_stop
restart to framed                           1.15 to 1.66 frames              ``crossings``, rx_stop
==========================================  ===============================  ========================================

The top's bench cannot see a stale word at its ports, so the partition has a
bench of its own, added by the bench patch (``tb/lagos_slice_tb.sv``, run by
``make eco2-slice-bench``). It drives only the partition's ports, emulates the
top's sequencing of a slice's service, and identifies every word at the FIFO
output by its epoch and sequence number. It runs the stop and reset orders on
release 1.2's partition and on the patched one, and its results are listed in
"LAGOS-DMX design review", case V6.

Timing margin of the hold request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the clock running, the write side's synchronized reset must still be
seen on ``core_clk`` one cycle after the core side's synchronized resets
fall, or a core or receive reset raises a hold. Nominally it is seen until at
least 3 ``rx_clk`` edges and 2 ``core_clk`` edges after the release, against
2 ``core_clk`` edges for the core side, which leaves about 1.4 ns at 850 MHz.
Where the core side's synchronizer resolves late, the margin is about 0.47 ns
at the 1.176 ns ``rx_clk`` period, and it vanishes as the ``rx_clk`` period
approaches the ``core_clk`` period. A miss lets ``core_rst_n`` alone raise a
hold, and the slice frames again from OOF with no stale word. Zero-delay
simulation cannot show the case, and no run has seen it.

Implementation
~~~~~~~~~~~~~~

The script adds 41 library cells to the routed partition: 12 scan flops and
29 gates. ``rx_divider`` stands on the ungated ``rx_clk`` leaf beside the
receive side's reset synchronizers and ends scan chain 7 (``rx_clk``), which
grows from 453 to 454 flops. The 11 ``core_clk`` flops stand on the nearest
leaf of the partition's ``core_clk`` tree and end chain 8, which grows from
201 to 212 flops, in this order: the divider's synchronizer (2), the
divider's last value, ``stop_count`` (5), ``reset_owed``, the resets' last
value and ``hold_request``. The chain thus ends on the hold request, and no
synchronizer stage ends a chain. No start cell is moved, removed or resized.
56 nets are routed, 41 new and 15 of the start database, with no router
violation. Equivalence of the edited partition with the patched RTL is the
proof of the change. These figures are those of the ECO 2 build (run record
"ECO 2").

The partition's LEF keeps its pins and outline, and its Liberty views, GDS,
netlist and SPEF are written again from the edited partition. The top's GDS
is merged again with the new partition. ``signoff/lagos_slice_eco2.toml`` and
``signoff/lagos_dmx_eco2.toml`` sign the two levels with the limits of
release 1.0, each with a ``[frozen]`` table that starts from the released
layout of its level.


ECO 3: repairs of release 1.5
-----------------------------

Release 1.5 repairs four faults of release 1.3's RTL and two eased targets,
and lays both levels out again from the repaired RTL. The RTL and bench
changes live in ``eco/eco3`` as ``rtl.patch`` and ``tb.patch``, applied after
ECO 1's and ECO 2's patches to copies under ``build/eco3``. The release flow
then synthesizes and lays out both levels (``eco3.mk``). The partition reads
its pins back from release 1.0's partition, whose pins release 1.3 kept, so
its outline, pins and LEF stay. The top is sized again at 52% by its width.
No port of either level changes. ``signoff/lagos_slice_eco3.toml`` and
``signoff/lagos_dmx_eco3.toml`` sign the two levels with release 1.0's
limits, each with a ``[frozen]`` table against release 1.0's layout of its
level (the partition keeps ports, pins, pin order and outline, and the top
its ports).

JC take
~~~~~~~

A client's JC is taken at its first slot in (k, s) order of the map as it
stands at that slot's check. Before each slice's take, one bank of 80
compares tests the client of that slice's slot against every map entry that
is assigned (IN_USE set, slice in service) and lies ahead of the slot: in a
frame k' below the slot's k, or in frame k in a slice below s. The candidate
client is registered, slice 0's in the cycle of the overhead block's
``jc_ready`` and slices 1 to 3 in the three steps that follow, and the
bank's result is registered for the take. A take needs no hit and the
client's ``seen`` flag clear, as before. JC_REJECT and ALARM.JC_CRC follow
the same take. The bank adds about 600 cells and five flops to the
demapper.

Snapshot toggles
~~~~~~~~~~~~~~~~

Only ``core_rst_n`` resets the request and acknowledge toggles of the
overhead snapshot. In the partition the acknowledge is cleared by
``snapshot_reset``, a register of the existing synchronized core reset on
the receive clock, beside the write side's reset, and no snapshot is taken
while it is high. The receive reset and the hold no longer clear it. In the
register block a core reset loads each slice's request from its synchronized
acknowledge, and the request then follows the acknowledge, toggled by each
OH_CTRL write for that slice since the reset, until the slice's RX_RESET
first reads clear. The toggles then agree also where the slice's clock
stopped through the reset and its acknowledge was cleared only when the
clock ran again. The top gains 8 flops and the partition one.

BIP-8 counts
~~~~~~~~~~~~

The frame-start qualifier (``sl_valid``, ``sl_fs`` and the slice in service)
and the 4-bit error count of each slice are registered on the ungated
``core_clk`` with the register block's reset, in place of the deskew's input
registers behind its clock gate and reset. The count reaches the counters in
the same number of cycles as before.

MSI capture
~~~~~~~~~~~

The deskew carries slice 0's MFAS 0 mark to the read side beside the OMFI 0
mark, and the MSI capture follows slice 0's multiframe from that mark on
(see "ECO 4", section "MSI capture", for the count that release 1.6 keeps).

Sizes and budgets
~~~~~~~~~~~~~~~~~

With the repaired RTL the top's cells at the floorplan come to 3,974 um2,
and a 222.210 um wide die (4,115 sites) starts it at 52.01%. The partition
starts at 52.22% in its kept outline. The partition's ``st_*`` outputs have
their own output budget, 693 ps at the top and 220 ps kept ("Port budgets",
section "Slice stream and status").


ECO 4: repairs of release 1.6
-----------------------------

Release 1.6 repairs two faults of release 1.5's RTL, one in each level, and
lays both levels out again from the repaired RTL (``eco4.mk``). The RTL and
bench changes live in ``eco/eco4`` as ``rtl.patch`` and ``tb.patch``, applied
after ECO 3's patches to copies under ``build/eco4``. The partition takes its
pins from a committed copy of release 1.0's partition pins
(``flow/lagos_slice_eco4/release_pins.tcl``, written and compared by ``make
eco4-pins`` and ``make eco4-pins-check``), so its outline, pins and LEF stay.
The top is sized again at 52% by its width. No port of either level changes.
``signoff/lagos_slice_eco4.toml`` and ``signoff/lagos_dmx_eco4.toml`` sign
the two levels with release 1.0's limits. The partition keeps its
``[frozen]`` table against release 1.0's partition (ports, pins, pin order
and outline). The top has none, because its ports come from unchanged RTL
and a frozen start would need release 1.0's top laid out in every release
run.

MSI capture
~~~~~~~~~~~

The overhead block keeps slice 0's multiframe on the aligned stream. At
slice 0's frame-start word it compares the descrambled MFAS byte with an
8-bit expected count and applies the partition's lock rule ("LAGOS-DMX
interface", section "Framing"). While locked the count runs on, the fifth
disagreeing byte in a row unlocks it, and two bytes in sequence lock it at
the received phase. Slice 0's MFAS 0 mark sets the lock at count 0 where the
count disagrees, and a restart of the alignment clears the lock.

In a locked frame whose count is 2 + k, the PSI bytes of the four slices are
held, and at the next frame start they are written to slot k if that frame's
MFAS byte agreed with the count or the new frame's agrees with the count
plus 1. One errored MFAS byte thus loses no capture. After a change of MFAS
phase, the frames that still run on the old count (up to 4) fail both tests
and write nothing, and the new phase is locked 7 frames after the change.
Slot 19 is written at the start of the frame with MFAS 22, 22 frames after
an alignment on a frame that carries MFAS 0, as before. The cases in which a slot is
captured later are stated in "LAGOS-DMX interface", section "Register map".
The slot counter no longer keeps an MFAS count.

Receive clock restart during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.5 the synchronized core reset cleared ``stop_count`` and held
the divider, so a stop was forgotten during a core reset. When the clock ran
again before the release, the core reset's own write-side reset cleared
``reset_owed`` and no hold reached the receive side, which kept its old frame
position. The monitor now runs through a core reset (see "ECO 2", section
"Function"), and a new flag, ``restart_owed``, records the receive-side reset
that a lost clock owes:

* It is set while the clock is lost, and a set wins over a clear.
* It is cleared when the receive side's reset, taken into ``core_clk`` by a
  new two-flop synchronizer, is seen, or by the synchronized ``rx_rst_n``,
  which reaches the receive side itself once the clock runs.
* It requests the hold through any reset, and holds the FIFO read side in
  reset and STATUS.RX_RESET at 1.

A slice whose clock runs throughout a core reset never sets the flag and
keeps its framing state. The core reset clears neither the flag nor the
count, and ``rx_rst_n<k>`` clears both, so after power-up they are known
once ``rx_rst_n<k>`` has been asserted, as the receive side's registers are.
The partition gains 3 flops.

Sizes
~~~~~

With the repaired RTL the top's cells at the floorplan come to 4,009 um2,
and a 222.642 um wide die (4,123 sites) starts it at 52.01%. The partition
starts at 52.24% in its kept outline.
