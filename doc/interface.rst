LAGOS-DMX interface
===================

LAGOS-DMX receives the four 128-bit slices of an OTUC4 signal, each on its own
receive clock, and delivers the ODUflex clients that they carry on four 128-bit
client lanes in the core clock. Software configures it through a four-phase
register port on a housekeeping clock. The block is the top level
``lagos_dmx``, which contains four copies of the partition ``lagos_slice``.

Byte and bit order
------------------

A 128-bit word carries 16 bytes. Byte 0 is the first byte on the line and lies
in bits 127:120, byte 15 in bits 7:0. Within a byte, bit 7 is the first bit on
the line. The same order holds on ``rx_data<k>``, ``sl_data`` and
``cl_data<j>``.

Frame format at the slice input
-------------------------------

Each slice carries one OTUC frame of 4 rows of 3,824 bytes ("Interfaces for the
optical transport network", ITU-T G.709, clause 11 for the frame and clause 15
for the overhead). A row is 239 words of 16 bytes. Word 0 of each row holds
the overhead columns 1 to 16, and words 1 to 238 are payload, so a frame holds
956 words of which 952 are payload. Frames follow each other with no gap, and
a frame may start at any byte of an input word. Only cycles with
``rx_valid<k>`` high carry data, and the bytes of consecutive valid words form
one continuous byte stream.

The overhead bytes used by LAGOS-DMX are:

======  ======  =====================================================
row     byte    content
======  ======  =====================================================
0       0..5    FAS, F6 F6 F6 28 28 28 (hex), not scrambled
0       6       MFAS, counts 0 to 255 from frame to frame
0       8       SM BIP-8 (see below)
0..2    15      JC1, JC2, JC3 of the tributary slot overhead
3       14      PSI, indexed by MFAS
3       15      OMFI, counts 0 to 19 from frame to frame
======  ======  =====================================================

Every byte of the frame but the six FAS bytes is scrambled by the frame
synchronous scrambler of ITU-T G.709, clause 11.2 (generating polynomial
1 + x + x^3 + x^12 + x^16), which is reset to all ones at the most
significant bit of row 0 byte 6 and runs through to the end of the frame.
The keystream is taken from the x^16 stage, first bit in bit 7 of each byte,
so that row 0 bytes 6 to 15 are scrambled with FF FF 4E 91 05 D2 13 1F 77 E7
(hex).

BIP-8 is the even bit-interleaved parity over the OPU area (bytes 14 and 15
of each overhead word and every payload byte) of frame i after descrambling,
and is carried in row 0 byte 8 of frame i+2. The number of bit positions in
which the received and the computed BIP-8 differ (0 to 8) is the BIP-8 error
count of that frame. BIP-8 of frame i is checked at the start of frame i+2 when
the slice is then in frame and its frame position has stayed locked since the
start of frame i. The frame in which the FAS is found counts.

Tributary slots
---------------

Each slice (one OPUC) carries 20 tributary slots of 5G in its payload words,
in the order set by the OPU multiframe indicator OMFI ("Interfaces for the
optical transport network", ITU-T G.709, clause 20). Payload word p (0 to 951,
in the order received) of a frame whose OMFI is f belongs to slot
(952 f + p) mod 20. Slot k of slice s is slot number 20 s + k of the OTUC4,
0 to 79. The OMFI is the same in aligned frames of all slices, which is an
input condition.

Twenty consecutive payload words of every slice, one of each slot, form a
round, and a multiframe of 20 frames (OMFI 0 to 19) holds 952 rounds.

A client on ts slots carries one GMP word of 16 ts bytes in each round. Its
bytes are the 16-byte words of its slots in the order (k, s), that is by slot
within the slice first and by slice second, which is the order in which they
are received. GMP ("Interfaces for the optical transport network", ITU-T
G.709, Annex D, as applied to OPUCn in clause 20) carries Cm data words in the
P = 952 GMP words of a multiframe. GMP word j (1 to 952) carries data when
(j Cm) mod 952 < Cm, and stuff otherwise.

The justification control of a client is carried in the tributary slot
overhead of its first slot in (k, s) order. The tributary slot overhead of
slot k of slice s is row 0 to 2 byte 15 of the frame of slice s whose OMFI is
k. The JC bytes of multiframe n give Cm for multiframe n+1. Their layout is:

=====  ===============================================================
byte   bits 7 .. 0
=====  ===============================================================
JC1    C1 .. C8 (C1 is the most significant bit of the 10-bit Cm)
JC2    C9, C10, 0, 0, 0, 0, II, DI
JC3    CRC-8 over JC1 and JC2, generator x^8 + x^3 + x^2 + 1, register
       starting at 0, bits taken most significant first
=====  ===============================================================

JC1 to JC3 are accepted when their CRC is correct and Cm is at most 952.
Otherwise the client keeps the Cm of the previous multiframe.

Top level ``lagos_dmx``
-----------------------

``NUM_CLIENTS`` sets the number of client contexts (8 to 16) and is 16 in
this design. Client IDs are 0 to ``NUM_CLIENTS`` - 1. Every input is sampled
and every output changes at the rising edge of its clock. The port budgets
and the clock insertion to which the chip balances its own registers are
given in "LAGOS-DMX integration notes".

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  ===  ========  =============================================
port            dir  clock     description
==============  ===  ========  =============================================
core_clk        in             core clock, 1.0625 GHz (0.941 ns)
core_rst_n      in   async     core reset, active low
rx_clk<k>       in             receive clock of slice k, 850 MHz (1.176 ns)
rx_rst_n<k>     in   async     receive reset of slice k, active low
reg_clk         in             register port clock, 125 MHz (8.0 ns)
reg_rst_n       in   async     register port reset, active low
==============  ===  ========  =============================================

Only the rated frequencies in the table are supported. The block is timed
and verified at them, and neither a faster nor a slower clock is specified.

Slice inputs (k = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  ==========  ==========================================
port                dir  clock       description
==================  ===  ==========  ==========================================
rx_data<k>[127:0]   in   rx_clk<k>   slice data
rx_valid<k>         in   rx_clk<k>   rx_data<k> holds a word of the slice
==================  ===  ==========  ==========================================

``rx_valid<k>`` may be high in every cycle and has no other rule. At the
OTUC rate (105.258 Gb/s) a slice brings 822.3 million words a second, high
in 96.7% of cycles. The inputs of a slice that is out of service or in reset
are ignored.

Client lanes (j = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  ========  ===========================================
port                   dir  clock     description
=====================  ===  ========  ===========================================
cl_data<j>[127:0]      out  core_clk  one 16-byte word of client cl_id<j>
cl_valid<j>            out  core_clk  lane j carries a word in this cycle
cl_id<j>[3:0]          out  core_clk  client of the word
=====================  ===  ========  ===========================================

In a cycle, the words carried are on lanes 0 to n-1 (n = 0 to 4), in slice
order. A client's data is the sequence of its words in cycle order and,
within a cycle, in lane order. ``cl_data<j>`` and ``cl_id<j>`` are 0 when
``cl_valid<j>`` is low. The lanes have no back pressure, because at most
four client words leave in a cycle.

Register port
~~~~~~~~~~~~~

===================  ===  =======  =============================================
port                 dir  clock    description
===================  ===  =======  =============================================
reg_req              in   reg_clk  request
reg_we               in   reg_clk  write (1) or read (0)
reg_addr[11:0]       in   reg_clk  register word address
reg_wdata[31:0]      in   reg_clk  write data
reg_ack              out  reg_clk  acknowledge
reg_rdata[31:0]      out  reg_clk  read data
===================  ===  =======  =============================================

A transfer is a four-phase handshake. The host raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four stable until
it sees ``reg_ack`` high. LAGOS-DMX performs the access on ``core_clk`` and
then raises ``reg_ack``. The host drops ``reg_req``, LAGOS-DMX drops
``reg_ack``, and the host raises ``reg_req`` again only after it has seen
``reg_ack`` low. Only the request and acknowledge toggles cross between the
clocks, so the timing below holds for any phase of the two clocks.

=============================  ================================================================
event                          timing
=============================  ================================================================
access on ``core_clk``         performed between the request and ``reg_ack``. A write has taken
                               effect, and a read has sampled its register, by the time
                               ``reg_ack`` rises.
``reg_ack`` rises              4 or 5 ``reg_clk`` cycles after the first edge that samples
                               ``reg_req`` high, one more where a synchronizer resolves late
``reg_rdata``                  set at the edge that raises ``reg_ack`` and held until the next
                               acknowledge. For a read it is the register's value. For a write it
                               is the addressed register's value before the write, and software
                               ignores it.
``reg_ack`` falls              at the second edge that samples ``reg_req`` low
whole transfer                 7 ``reg_clk`` cycles with a host that answers within half a cycle
                               (bench run ``resets``)
=============================  ================================================================

A request raised while ``reg_ack`` is still high is not seen as a new
transfer. The port responds to the level of ``reg_req``, so a request held
through a reset is served once the port's settle time after the reset has
passed (see "Resets").

Scan
~~~~

========================  ===  =============================================
port                      dir  description
========================  ===  =============================================
scan_en                   in   shift enable, 0 in functional operation
scan_in[9k+8:9k]          in   chains of slice k: 0 to 7 on rx_clk<k>, 8 on
                               core_clk
scan_in[50:36]            in   chains of the top on core_clk
scan_in[51]               in   chain of the top on reg_clk
scan_out[51:0]            out  chain outputs, in the same order
========================  ===  =============================================

No chain is longer than 512 flip-flops and no chain mixes clocks.

Register map
------------

Addresses are word addresses on ``reg_addr``. Unlisted addresses, including
every address with ``reg_addr[11:8]`` not 0, read 0 and ignore writes. Bits
not listed read 0 and ignore writes, and no register takes write data above
bit 15. Every register is reset by ``core_rst_n`` alone. The map is that of
release 1.1, which added JC_REJECT at 0x006 (ECO 1). In release 1.0, 0x006 was
unlisted and no register took write data above bit 14.

=============  ==================  ============================================
address        register            content
=============  ==================  ============================================
0x000          ID                  block identifier
0x001          CONTROL             datapath and slice service
0x002          ALARM_FRAMES        persistence of LOF and LOM
0x003          STATUS              slice and alignment state
0x004          ALARM               latched alarms
0x005          SKEW                skew found at the last alignment
0x006          JC_REJECT           clients whose JC set was rejected
0x008..0x00B   BIP_COUNT<k>        BIP-8 errors of slice k
0x00C          OH_CTRL             overhead snapshot request
0x010..0x01F   OH_DATA<w>          overhead snapshot, word w
0x020..0x02F   CLIENT_CTRL<c>      client c enable
0x030..0x03F   CLIENT_STATUS<c>    client c state
0x040..0x08F   SLOTMAP<e>          slot e = 20 s + k of the OTUC4
0x090..0x0DF   MSI<e>              received MSI of slot e
=============  ==================  ============================================

Access types: RW is read and write. RO is read only. W1C is cleared where 1
is written. RC is cleared by a read, and a write has no effect on it.

==================  =======  ===============  ======  ===========  ================================================
register            bits     field            access  reset        description
==================  =======  ===============  ======  ===========  ================================================
ID                  31:0     ID               RO      0x4C474D58
CONTROL             0        DP_ENABLE        RW      0            datapath (deskew, crossbar, demapper) in
                                                                   service
CONTROL             2:1      SERVICE          RW      0            0 OTUC4 (slices 0 to 3), 1 OTUC3 (slices 0 to
                                                                   2), 2 and 3 OTUC2 (slices 0 and 1; a change
                                                                   between 2 and 3 has no effect)
ALARM_FRAMES        11:0     FRAMES           RW      2584         frame periods that OOF lasts before LOF is
                                                                   set and IF before it clears, and frames that
                                                                   the multiframe stays unlocked before LOM is
                                                                   set and locked before it clears, both
                                                                   counted in frame
STATUS              3:0      OOF              RO      see text     slice k out of frame, in bit k
STATUS              7:4      LOF              RO      see text     loss of frame of slice k, in bit 4 + k
STATUS              11:8     LOM              RO      see text     loss of multiframe of slice k, in bit 8 + k
STATUS              12       ALIGNED          RO      0            the slices in service are aligned and read
STATUS              19:16    RX_RESET         RO      see text     slice k's FIFO read side is held in reset
                                                                   (see text), in bit 16 + k
ALARM               3:0      OOF              W1C     0            OOF of slice k seen since cleared
ALARM               7:4      LOF              W1C     0            LOF of slice k seen since cleared
ALARM               11:8     LOM              W1C     0            LOM of slice k seen since cleared
ALARM               12       DESKEW_OVERFLOW  W1C     0            a deskew buffer held more than 254 words
ALARM               13       REALIGN          W1C     0            alignment was lost while ALIGNED was set
ALARM               14       JC_CRC           W1C     0            a JC set was rejected: bad CRC, or Cm above 952
JC_REJECT           c        REJECT<c>        W1C     0            the JC set of client c was rejected since
                                                                   cleared, in bit c for each client below
                                                                   ``NUM_CLIENTS``
SKEW                8k+7:8k  SKEW<k>          RO      0            words by which slice k led the last slice at
                                                                   the last alignment, counted after the clock
                                                                   crossings (within 2 words of the skew at the
                                                                   pins when the receive clocks have the same
                                                                   period), 0 for a slice that was out of service
                                                                   at that alignment
BIP_COUNT<k>        31:0     COUNT            RC      0            BIP-8 errors of slice k, saturating at
                                                                   0xFFFFFFFF
OH_CTRL             1:0      SLICE            RW      0            a write selects the slice and requests a
                                                                   snapshot of it
OH_CTRL             31       BUSY             RO      0            the snapshot of SLICE is not yet taken
OH_DATA<w>          31:0     DATA             RO      none         overhead bytes 4w to 4w+3 of the snapshot,
                                                                   byte 4w in bits 31:24
CLIENT_CTRL<c>      0        ENABLE           RW      0            client c enabled
CLIENT_STATUS<c>    9:0      CM               RO      0            Cm in use
CLIENT_STATUS<c>    16       CM_VALID         RO      0            Cm was accepted since the last alignment,
                                                                   cleared when alignment is lost
CLIENT_STATUS<c>    17       ACTIVE           RO      0            ENABLE is in effect, CM_VALID is set and the
                                                                   slices are aligned
CLIENT_STATUS<c>    18       II               RO      0            II of the last accepted JC
CLIENT_STATUS<c>    19       DI               RO      0            DI of the last accepted JC
SLOTMAP<e>          3:0      CLIENT           RW      0            client that slot e carries
SLOTMAP<e>          4        IN_USE           RW      0            slot e carries a client
MSI<e>              7:0      MSI              RO      0            received MSI byte of slot e
==================  =======  ===============  ======  ===========  ================================================

Only clients below ``NUM_CLIENTS`` have CLIENT_CTRL and CLIENT_STATUS
registers, and the others read 0. A slot map entry that names a client at or
above ``NUM_CLIENTS``, whose IN_USE is 0, or whose slice is out of service, is
unassigned, and the words of that slot are dropped.

STATUS follows the slices, a few ``core_clk`` cycles behind them. After all
resets every slice is out of frame, so OOF reads 0xF until the slices have
framed. ALARM is set by the same levels, so its OOF bits are also set after
all resets.

RX_RESET of slice k reads 1 while the slice's FIFO read side is held in
reset, which is the case:

* while ``rx_rst_n<k>`` is asserted, and until its reset has crossed into
  ``core_clk``,
* while the slice is out of service,
* while the reset of the slice's receive side is seen on ``core_clk``,
* while a reset is owed to the receive side, from ``core_rst_n``,
  ``rx_rst_n<k>``, the hold of a slice out of service or a lost receive clock
  until the receive side has been reset with ``rx_clk<k>`` running,
* while the receive clock is lost, from about 16 ``core_clk`` cycles after
  the last edge of ``rx_clk<k>`` until the clock runs again.

With every clock running, an owed reset is cleared within a few cycles of the
event, so RX_RESET then shows only the resets and the hold. A slice whose
clock is stopped keeps RX_RESET at 1 until its clock runs and its receive side
has been reset. For a slice in service, RX_RESET is set within 30 ns of a stop
of ``rx_clk<k>``, and a stop shorter than the loss threshold above is not
reported. For a slice in service whose clock runs, RX_RESET reads 0 from 200
ns after the last edge of ``rx_rst_n<k>`` or ``core_rst_n``, the last stop or
start of ``rx_clk<k>`` and the last change of the slice's service, and once a
read after such an event has found it 0, every later read finds it 0 until the
next event. Every run of the bench checks each STATUS read against this rule.

JC_REJECT tells software which client's justification control raised
ALARM.JC_CRC. Bit c is set in the ``core_clk`` cycle in which the demapper
takes client c's JC set and rejects it (a bad CRC, or a correct CRC with Cm
above 952), which is the event that sets ALARM.JC_CRC for that multiframe.
The demapper checks the slices' JC sets one slice a cycle, in slice order, and
takes at most one client a cycle, so four rejections in one multiframe set four
bits. The bit is set 2 to 5 cycles before ALARM.JC_CRC, so software that reads
ALARM and then JC_REJECT finds the client. A JC set taken in the last cycles
before a loss of alignment can set its bit although ALARM.JC_CRC is then not
raised for it. Only ``core_rst_n`` clears JC_REJECT. A loss of alignment, the
datapath leaving service and a client being disabled keep its bits. Write data
bit 15 is read by this register alone.

SKEW, MSI and CLIENT_STATUS belong to the datapath and read 0 while the
datapath is out of service. BIP_COUNT<k> counts for each slice in service
whatever DP_ENABLE, also while the datapath drains, is reset and starts. When alignment is lost, CM_VALID clears, while
CM, II and DI keep their last values.

The overhead snapshot holds the 64 overhead bytes (word 0 of rows 0 to 3,
descrambled, FAS included) of one whole frame received with its frame
position locked, byte 16 r + b being byte b of row r. OH_DATA has no reset
value and is defined once a snapshot of the selected slice has been taken,
while the slice is in service. A write to OH_CTRL sets BUSY, and the slice serves the request at the first
frame start at which the slice is in frame and that follows a whole frame
received with its frame position locked, taking that frame. After OOF this is
the frame in which the FAS was found. BUSY clears within about 2.5 us of the
write for a slice in frame. It stays set while the slice is out of frame, out
of service or without its receive clock, and clears once the slice, back in
service, clocked and in frame, takes a frame received after the write. OH_DATA
then holds that frame. Only ``core_rst_n`` withdraws a pending request, and
BUSY then reads 0.

The received MSI of slot k of slice s is PSI byte 2 + k of slice s, captured
in a locked frame of the aligned stream whose MFAS count is 2 + k. The count
follows slice 0's MFAS bytes by the multiframe lock of "Framing", so one
errored MFAS byte does not move it, and it is set to 0 by slice 0's MFAS 0
mark at the first frame of each alignment. A captured byte is written only if
the MFAS byte of its own frame or of the next frame agrees with the count. The
MSI of every slot has been captured 22 frames (26 us) after alignment, save in
three cases:

* Slot k is captured a multiframe later when slice 0's MFAS bytes of the
  frames with counts 2 + k and 3 + k are both errored.
* Slot k is captured a multiframe later when its frame with MFAS 2 + k comes
  while the count is unlocked, from the fifth errored MFAS byte in a row until
  two bytes in sequence.
* The alignment was taken on an MFAS 0 mark that slice 0's partition sent
  within the first 4 frames of a new MFAS phase, while its lock rode out the
  disagreeing bytes. The mark sets the count to 0, which the new phase's bytes
  do not follow, so the count unlocks 5 frames after the alignment and locks
  to the new phase 7 frames after it. Each slot k is then captured at the
  first frame with MFAS 2 + k from there on. Up to all 20 slots of each slice
  come later than 22 frames, the last 263 frames (306 us) after alignment.

After a change of MFAS phase that keeps the slices aligned, the registers keep
their values until the new phase is locked, 7 frames after the change, and
then follow it.

Operation
---------

Service and datapath
~~~~~~~~~~~~~~~~~~~~

A slice is in service when SERVICE includes it. A slice out of service is
held in reset on both its clocks, its words are ignored, and its slice clock
gate closes 16 ``core_clk`` cycles after it leaves service. A slice that
returns to service is released from reset 16 cycles after the write and
starts framing from OOF.

The hold and the resets reach a slice's receive side only while its
``rx_clk<k>`` runs. A reset or hold that the receive side misses while its
clock is stopped is kept on the core side, with the slice's FIFO read side in
reset and RX_RESET at 1, and is applied through the hold once the clock runs
("LAGOS-DMX specification", section "Stopped receive clock"). The clock of a
slice may therefore stop and start at any time, in or out of service, and a
slice may return to service with its clock stopped. It frames from OOF once
its clock runs, and software needs no ``rx_rst_n<k>`` for it. Release 1.2
required that reset, with the clock running, before a slice whose clock had
stopped in service returned to service.

The datapath (deskew, crossbar and demapper) is in service while DP_ENABLE
is 1. Setting DP_ENABLE releases the datapath from reset 17 ``core_clk``
cycles after the write and starts a new alignment. Clearing DP_ENABLE stops
the deskew from reading at once. The last ``cl_valid<j>`` comes at most 8
``core_clk`` cycles after the write, before ``reg_ack`` of that write rises.
The datapath is held in reset from 16 cycles after the write, and its three
clock gates close 16 cycles after that.

Deskew and alignment
~~~~~~~~~~~~~~~~~~~~

Each in-service slice is written into its own 256-word buffer. The deskew
records, for each slice, where its multiframe start (MFAS 0) lies. When every
in-service slice has recorded a multiframe start, and those starts lie within
half a frame (478 words) of each other, reading starts at those addresses and
proceeds on all in-service slices together, in each cycle that every one of
them has a word. The slices are then aligned and ALIGNED is set. A
recorded multiframe start that finds no partner within 478 words is dropped
and the search goes on, with no alarm and ALIGNED clear.

The input condition is that, after the clock crossings, no slice leads
another by more than 250 words. A slice carries at most 248 words in any
300 ns at the OTUC rate, so up to 300 ns of skew is accepted. At the
interface's maximum rate (``rx_valid<k>`` in every cycle) 250 words last
294 ns. When the fill of any slice's buffer (words written and not yet read)
exceeds 254 words, DESKEW_OVERFLOW is raised and a new alignment starts, so a
write never overtakes a read.

Alignment is checked at every frame start: each in-service slice's frame
start must be read in the same cycle. The following stop reading, clear
ALIGNED, squelch every client and start a new alignment: a frame start
mismatch, an in-service slice entering OOF or with RX_RESET at 1 (a reset or
a lost receive clock), a change of the slices in service or of DP_ENABLE, and
a deskew overflow. REALIGN is set when alignment is lost while ALIGNED was
set, which includes a change of the slices in service and the clearing of
DP_ENABLE.

A slice that loses or gains a word is caught at its next frame start, where
its frame start no longer meets the others. A slice whose byte alignment
slips keeps its frame position until it enters OOF after 5 errored FAS, as
framing requires, so the words of its slots between the slip and OOF are
delivered shifted. No word of another slice is affected, because the marks
of a locked slice follow its own frame count and not the received MFAS and
OMFI bytes.

Client start
~~~~~~~~~~~~

The slot counter and the GMP period of every client are loaded at the OMFI 0
mark of slice 0 in the aligned stream. The marks of the other slices are not
used, so the OMFI of aligned frames of all slices must be equal, which is an
input condition.

A client's JC is taken whenever one of its slots is mapped (IN_USE set),
whether or not it is enabled, so CM_VALID and CM of a mapped client follow
its JC while ENABLE is 0. ENABLE is taken at each OMFI 0 mark, so a client
starts and stops on a multiframe boundary. After a new alignment, each client
stays squelched (no ``cl_valid<j>`` for its words) until the first OMFI 0
mark that follows a multiframe in which its JC1 to JC3 were accepted
(correct CRC and Cm at most 952). CM_VALID is then set, and the client's
words flow from that multiframe on.

Software changes the slot map entries of a client only while it is
inactive: after clearing ENABLE, it waits until ACTIVE reads 0, at most one
multiframe (23.3 us), or maps a new client before setting ENABLE.

Latency
~~~~~~~

Latency is counted in ``core_clk`` cycles from the cycle in which a word is
taken into the top's slice input register (T0) to the cycle in which it is on
``cl_data<j>``. It is 9 cycles when the deskew buffer of the last slice holds
no word ahead of it. The deskew wait of the leading slices comes on top.
Every run of the top's bench measures the latency of each word on the lanes,
with the wait left out, and prints the largest as the figure
``latency_cycles``. The run fails above 10 cycles.

Measured from the ports, a word of the last slice is on ``cl_data<j>`` 20.70
to 21.64 ns after the ``rx_clk<k>`` edge that samples the port word holding
its first byte: 8 ``rx_clk<k>`` cycles to the slice FIFO, 3 to 4 ``core_clk``
cycles of clock crossing up to T0, and the 9 cycles above. Each cycle with
``rx_valid<k>`` low before the port word that follows the first byte's adds
one ``rx_clk<k>`` cycle. Every run of the top's bench prints the largest of
these latencies as the figure ``port_latency_ns``, derives the cycles from T0
to the lane of each such word, and fails above 10 ("LAGOS-DMX specification",
section "Latency from the ports").

Resets
------

Every raw reset is sampled by a two-flop synchronizer in each domain that it
clears, and the registers behind it are cleared synchronously. Every clock
gate is open while the port reset of its domain is asserted and for 8 cycles
after its release, and for 16 cycles at the start and at the end of an
out-of-service hold. The steady hold does not open it. While a reset is
asserted, the ports behind it refuse transfers: ``reg_ack`` stays low,
``cl_valid<j>`` stays low and slice words are dropped. At power-up every
reset must be asserted, each ``rx_rst_n<k>`` with its receive clock running,
because the receive side of a slice is cleared only by its ``rx_rst_n<k>`` or
the hold.

=============  ==============================================================  ======================
reset          what it does alone                                              bench
=============  ==============================================================  ======================
rx_rst_n<k>    Slice k's receive side and FIFO are cleared and its words are   ``resets``,
               dropped. If slice k is in service, reading stops within a few   ``service`` (slice out
               ``core_clk`` cycles, ALIGNED clears, REALIGN is set and every   of service),
               client is squelched. STATUS shows the slice in reset and OOF.   ``crossings``
               After the release the slice frames again, and a new alignment   (fifo_resets,
               follows at the next multiframe start that all slices share.     snapshot_resets),
               For a slice out of service the top sees no change. Registers,   ``eco2-slice-bench``
               the other slices and the register port are not affected. An     (clock stopped)
               assertion while ``rx_clk<k>`` is stopped reaches the receive
               side as a hold once the clock runs, and RX_RESET reads 1 until
               then.
core_rst_n     Every ``core_clk`` register of both levels is cleared but the   ``resets``,
               partition's receive clock monitor and its flag of a             ``crossings``
               receive-side reset owed after a lost clock, which               (fifo_resets,
               ``rx_rst_n<k>`` clears: the register block with all             snapshot_resets,
               configuration, the alignment, the client state, the lanes and   held_request,
               the FIFO write sides, and the register port's handshake on      rx_stop_core_reset,
               both clocks. ``cl_valid<j>``, ``cl_id<j>`` and ``cl_data<j>``   eco4),
               are 0 from the fourth ``core_clk`` edge after assertion. The    ``eco2-slice-bench``
               receive sides whose clocks run throughout keep their framing    (clock stopped)
               state. A slice whose ``rx_clk<k>`` stops before or during the
               reset reads RX_RESET 1 until its clock runs, also when it runs
               again before the release, and it is then reset and frames
               again from OOF. After the release every register holds its
               reset value, so the datapath is out of service.
reg_rst_n      The register port on ``reg_clk`` and its handshake on the core  ``resets``,
               side are cleared. Registers and traffic are not affected.       ``crossings``
                                                                               (held_request)
=============  ==============================================================  ======================

The minimum assertion of each reset covers the synchronizers, gates and
handshakes that it must clear:

=============  ========  ===========================================================================
reset          minimum   derivation
=============  ========  ===========================================================================
rx_rst_n<k>    40 ns     2 ``rx_clk<k>`` cycles through the synchronizer, 2 to open the receive gate
                         and 1 to apply the reset (5.9 ns), and 3 ``core_clk`` cycles on the core
                         side, with margin
core_rst_n     80 ns     3 ``core_clk`` cycles to the synchronized reset, then the register port's
                         ``reg_clk`` synchronizer must see it at 2 edges (16 ns). The slice gates
                         open within 3 cycles and the partitions' synchronizers need 3 more. 80 ns is
                         the register port's settle time of 10 ``reg_clk`` cycles.
reg_rst_n      40 ns     2 ``reg_clk`` cycles through the synchronizer and 1 to clear the port
                         (24 ns), taken as 5 cycles
=============  ========  ===========================================================================

Both ``reg_rst_n`` and ``core_rst_n`` reach the register port through
synchronizers. ``reg_ack`` is low from the third ``reg_clk`` edge after
``reg_rst_n`` is asserted, and from 3 ``core_clk`` plus 3 ``reg_clk`` edges
after ``core_rst_n`` is asserted. An access whose ``core_clk`` access cycle
falls within the first 3 ``core_clk`` cycles after assertion may still be
performed, and its acknowledge is lost. After the later of the two resets is
released, the port takes no request for 2 synchronizer cycles and a settle
time of 10 ``reg_clk`` cycles (96 ns in all), and then serves a request
that is high.

The bench runs the resets at these lengths alone and together, from an
unknown start state with every service setting (the four-state run), in
mid-traffic, with an access in the first cycle after each reset ends, and
over every half ``reg_clk`` cycle of a register transfer (run ``resets``).
The run ``resets`` also starts from random flop and memory contents with
three seeds, among the project's own checks. The run ``crossings`` steps
``rx_rst_n<k>`` and ``core_rst_n`` over every half cycle of a slice FIFO
transfer on two slices of different phase and over every cycle of the
overhead snapshot's toggles, and holds a register request through
``reg_rst_n`` and ``core_rst_n``.

OOF, LOF and LOM of a slice whose ``rx_clk<k>`` is stopped, or has not run
since the last reset, keep the value that they had, so STATUS and ALARM do
not show the reset for that slice, and an ALARM bit held at 1 cannot be
cleared. Software ignores them for a slice out of service and for a slice
whose RX_RESET reads 1.

Concurrent requests
-------------------

Wherever two requests can meet on one register or resource, the outcome is
fixed by the RTL as below, or the order is free. "Not tested" means that the
bench does not drive the case, and the outcome rests on the RTL alone.

Register block and core-side updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ====================================================  ======================
case                                      outcome                                               bench
========================================  ====================================================  ======================
ALARM written with 1 in the cycle in      The bit stays set. A bit whose condition lasts (OOF,  ``regs`` for a lasting
which its alarm is raised                 LOF, LOM) is raised in every cycle, so it cannot be   condition.
                                          cleared while the condition holds.                    ``crossings``
                                                                                                (concurrency) sweeps a
                                                                                                clear of JC_CRC across
                                                                                                its raise and tells
                                                                                                the writes before, in
                                                                                                and after the raise
                                                                                                cycle apart.
BIP_COUNT read in the cycle of an         The read returns the count before the increment,      ``regs`` (reads while
increment                                 and the counter restarts from that increment, so no   errors are counted,
                                          error is lost or counted twice.                       sums checked)
Read of STATUS, SKEW, CLIENT_STATUS or    All fields of the register are taken in one           ``regs``, ``gmp``
MSI while they change                     ``core_clk`` cycle. In CLIENT_STATUS, CM and
                                          CM_VALID change together at an OMFI 0 mark, and II
                                          and DI when the JC is accepted, a multiframe
                                          earlier.
OH_CTRL written while BUSY is 1           For the same slice, the request toggles back: either  ``crossings``
                                          no new snapshot is taken and BUSY clears with the     (concurrency): the
                                          older snapshot in OH_DATA, or a further snapshot      same slice at once and
                                          follows. For another slice, BUSY and OH_DATA follow   just before its
                                          the new slice and the first request completes on its  serving frame start,
                                          own. Software writes OH_CTRL only while BUSY is 0.    both outcomes seen,
                                                                                                and another slice
JC_REJECT written with 1 in the cycle     The bit stays set: a set in the clearing cycle wins,  ``jc_reject``, a clear
in which the demapper sets it             as in ALARM. Bits of the write that no rejection      timed onto each cycle
                                          sets in that cycle are cleared.                       of a group's JC check
JC_REJECT against ALARM.JC_CRC            The bit is set 2 to 5 ``core_clk`` cycles before      ``jc_reject`` (reads
                                          ALARM.JC_CRC, so a read of JC_REJECT after ALARM      timed across the alarm
                                          shows JC_CRC finds the client. Clearing either        time), and a check in
                                          register leaves the other.                            every run
JC_REJECT accessed in the first cycle     All flags are 0 from the reset, a read returns 0 and  ``jc_reject``, its
after ``core_rst_n`` ends                 a write clears nothing; a rejection after the reset   last part (``+test=jc_
                                          sets its bit as usual.                                reject_hold`` runs it
                                                                                                alone)
A JC set taken in the cycle in which      The take sets no JC_REJECT bit and raises no          ``jc_reject``:
alignment is lost                         ALARM.JC_CRC. Rejections taken in the earlier cycles  ``rx_rst_n<k>`` timed
                                          of that round keep their bits without ALARM.JC_CRC,   onto each cycle of a
                                          so four rejected slices set all four bits only        round of four rejected
                                          together with the alarm.                              clients
ALARM_FRAMES written while the slices     Each partition takes the field through a              ``regs`` before
count OOF or the multiframe lock          synchronizer without a handshake, so for one          traffic. ``crossings``
                                          ``rx_clk`` cycle it can compare against a mix of old  (concurrency) writes
                                          and new bits. LOF or LOM of a slice can then be set   it while LOM and LOF
                                          or cleared once, early. Software writes ALARM_FRAMES  are counted and bounds
                                          while no slice is counting towards LOF or LOM, or     the change. The mix of
                                          reads STATUS again after the write.                   bits does not arise in
                                                                                                RTL simulation.
========================================  ====================================================  ======================

Configuration and the stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ====================================================  ======================
case                                      outcome                                               bench
========================================  ====================================================  ======================
ENABLE written near an OMFI 0 mark        A write performed before the mark's ``core_clk``      ``live_add`` between
                                          cycle takes effect at that mark. A write in that      marks. ``crossings``
                                          cycle or later takes effect at the next mark, one     (concurrency) writes
                                          multiframe (23.25 us) later.                          it in the mark's
                                                                                                cycle, timed from the
                                                                                                JC_CRC raise, and the
                                                                                                client starts at the
                                                                                                next mark.
SLOTMAP written where neither the old     Free. The entry takes effect for the next word of     ``live_add``, ``regs``,
nor the new entry names an active client  that slot at the crossbar, and no active client is    ``jc_first_slot``
                                          affected. A client's JC is taken only at its first
                                          slot in (k, s) order of the map as it stands at that
                                          slot's JC check, so a slot mapped ahead of a first
                                          slot that has passed leaves the client without a JC
                                          for that multiframe. It then starts, or keeps its
                                          Cm, a multiframe later.
SLOTMAP written where the old or the new  The new entry steers the slot's words from the next   ``crossings``
entry names an active client              word on, and the JC may be taken from another slot.   (concurrency): a slot
                                          The data of the clients named in the two entries are  moved between two
                                          not defined for the rest of that multiframe and, if   active clients and a
                                          one of them took the other's JC, for the next. Other  slot cleared. The
                                          clients are not affected.                             three clients restart
                                                                                                at the next multiframe
                                                                                                and nine others stay
                                                                                                intact.
SERVICE or DP_ENABLE written while a      The sequence in progress (16 cycles of leaving or     ``service``, ``omfi``
previous change is still in sequence      entering service, or the datapath's 32-cycle drain    with time between
                                          and reset) completes, and the new value is then       writes. ``crossings``
                                          followed. At the specified clocks two register        (concurrency) with
                                          writes lie at least about 59 ``core_clk`` cycles      ``reg_clk`` raised to
                                          apart, so this cannot occur.                          2 GHz, each way.
========================================  ====================================================  ======================

Resets and transfers
~~~~~~~~~~~~~~~~~~~~

========================================  ====================================================  ======================
case                                      outcome                                               bench
========================================  ====================================================  ======================
``reg_rst_n`` during a register           As in "Resets": the access is performed only if its   ``resets``, swept over
transfer                                  access cycle came before the reset reached the core   every half cycle of a
                                          side, and ``reg_ack`` is low. A request still high    write, with the write
                                          after the reset is served again.                      repeated and read back
``core_rst_n`` during a register          As above, and every register takes its reset value,   ``resets``, swept as
transfer                                  so a write performed before the reset is lost.        above
A request held high through a reset that  The access can be performed twice. A BIP_COUNT read   ``crossings``
cut it off                                can then clear the counter without returning it, and  (held_request): a
                                          an OH_CTRL write can withdraw its own request, as in  BIP_COUNT read and an
                                          "OH_CTRL written while BUSY is 1".                    OH_CTRL write through
                                                                                                ``reg_rst_n``, OH_CTRL
                                                                                                and ALARM_FRAMES
                                                                                                writes through
                                                                                                ``core_rst_n``
A request in the first cycle after a      Served once the settle time has passed.               ``resets``
reset ends
``rx_rst_n<k>`` or ``core_rst_n`` during  The slice's words stop at the reset. The FIFO read    ``resets``, four-state
traffic, in any cycle of a FIFO transfer  side stays empty until the write side's reset has     run, random-start run,
                                          crossed, so no stale word leaves it.                  ``crossings``
                                                                                                (fifo_resets): each
                                                                                                reset swept over every
                                                                                                gap between
                                                                                                ``rx_clk<k>`` and
                                                                                                ``core_clk`` edges of
                                                                                                a transfer, on two
                                                                                                slices of different
                                                                                                phase
``rx_rst_n<k>`` or ``core_rst_n`` while   ``core_rst_n`` clears the request and the             ``crossings``
a snapshot is pending or taken            acknowledge of every slice together, so a pending     (snapshot_resets):
                                          request is withdrawn. ``rx_rst_n<k>`` keeps both, so  each reset landing on
                                          a pending request stays pending and is served once    each edge of the
                                          the slice is in frame again. A write to OH_CTRL       request and
                                          after either reset reads BUSY 1 until the slice       acknowledge toggles of
                                          takes a frame received after the write.               slice 0;
                                                                                                ``stale_snapshot``
DP_ENABLE cleared during traffic          Every ``cl_valid<j>`` is low by the time ``reg_ack``  ``service``, ``omfi``,
                                          of the write rises, and the clients are squelched.    ``gmp``
========================================  ====================================================  ======================

Stopped receive clocks
~~~~~~~~~~~~~~~~~~~~~~

========================================  ====================================================  ==========================
case                                      outcome                                               bench
========================================  ====================================================  ==========================
``rx_clk<k>`` of a slice out of service   Traffic, alarms, counters and registers of the        ``crossings`` (rx_stop),
stopped from before the resets            slices in service are as with every clock running,    OTUC2 and OTUC3
                                          and every access completes in its usual time.
                                          RX_RESET reads 1 for the stopped slice. A write to
                                          OH_CTRL for it completes, and BUSY reads 1 until the
                                          slice, in service and clocked, serves it.
``rx_clk<k>`` stopped while the slice     No loss is reported after the return. The slice       ``crossings`` (rx_stop,
leaves service or after it, running       restarts from OOF and frames within 2 frames, a       rx_stop_leaving_step,
again before it returns                   pending snapshot is served, and the datapath          stops 8, 16 and 24 ns
                                          realigns at the next common multiframe start.         after the CONTROL write)
``rx_clk<k>`` stopped in service, the     RX_RESET reads 1 from the stop until the clock runs,  ``crossings``
slice taken out and returned before its   before and after the return. The slice is then        (rx_stop_before_leaving),
clock runs, no ``rx_rst_n<k>``            reset, frames from OOF within 2 frames, and the       ``eco2-slice-bench``
                                          datapath realigns. No stale word enters the deskew.
``rx_clk<k>`` stopped in service for a    RX_RESET is set as stated in "Register map", and      ``crossings``
few frames                                with it REALIGN is set and ALIGNED clears.            (rx_stop_in_service, 2.5
                                          DESKEW_OVERFLOW is set only if a buffer already held  frames)
                                          more than 254 words. OOF, LOF and LOM keep the
                                          slice's last state. After the restart the slice is
                                          reset, RX_RESET clears, the slice frames from OOF
                                          within 2 frames, the datapath realigns and the
                                          clients restart. No corrupt word reaches a lane.
``core_rst_n`` while ``rx_clk<k>`` is     The slices whose clocks run keep framing. The         ``crossings``
stopped, or ``rx_clk<k>`` stopped         stopped slice reads RX_RESET 1 until its clock runs,  (rx_stop_core_reset,
during ``core_rst_n``                     also when it runs again before the release, and is    eco4),
                                          then reset and frames from OOF within 2 frames. It    ``eco2-slice-bench``
                                          counts no BIP-8 errors from its old frame position.
``rx_rst_n<k>`` while ``rx_clk<k>`` is    The reset reaches the receive side as a hold once     ``eco2-slice-bench``
stopped                                   the clock runs, and RX_RESET reads 1 until the
                                          receive side has been reset. No stale word enters
                                          the deskew.
========================================  ====================================================  ==========================

Deskew and FIFO resources
~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ====================================================  ======================
case                                      outcome                                               bench
========================================  ====================================================  ======================
SRAM write and read of one address        Cannot occur. A word is read at least one cycle       ``skew`` (310 ns
                                          after it is written, and a fill above 254 words       raises
                                          stops reading before a write reaches the read         DESKEW_OVERFLOW)
                                          address.
Slice FIFO full                           Cannot occur while ``core_clk`` is faster than        Every run asserts at
                                          ``rx_clk<k>``. A word that found it full would be     the ports that each
                                          dropped, not overwritten, and the next frame start    ``rx_clk<k>`` period
                                          check would start a new alignment.                    is longer than the
                                                                                                ``core_clk`` period. A
                                                                                                dropped word would
                                                                                                also fail the run's
                                                                                                lane checks.
========================================  ====================================================  ======================

Partition ``lagos_slice``
-------------------------

The partition receives one slice, finds its frame, descrambles it, checks it
and moves it into ``core_clk``. Its west edge carries the slice input, its
clock and reset and its scan chain inputs and outputs, and its east edge
``core_clk``, ``scan_en`` and the ``sl_``, ``st_`` and ``cf_`` groups.
``scan_en`` is on the east edge, where the top's single ``scan_en`` net
reaches all four partitions.

=====================  ===  ========  ==========================================
port                   dir  clock     description
=====================  ===  ========  ==========================================
rx_clk                 in             receive clock
rx_rst_n               in   async     receive reset, active low
rx_data[127:0]         in   rx_clk    slice data
rx_valid               in   rx_clk    slice data valid
scan_en                in             shift enable
scan_in[8:0]           in             chains 0 to 7 on rx_clk, 8 on core_clk
scan_out[8:0]          out            chain outputs
core_clk               in             core clock, behind the top's slice gate
core_rst_n             in   async     core reset, active low
sl_data[127:0]         out  core_clk  descrambled frame word, aligned so that
                                      byte 0 is column 16 w + 1 of its row
sl_valid               out  core_clk  sl_data holds a frame word
sl_fs                  out  core_clk  word 0 of row 0 (frame start), in frame
sl_mfas0               out  core_clk  with sl_fs: the frame's MFAS is 0 and the
                                      multiframe is locked
sl_omfi0               out  core_clk  with sl_fs: the frame's OMFI is 0 and OMFI
                                      is locked
sl_oof                 out  core_clk  the word was received out of frame
sl_bip[3:0]            out  core_clk  with sl_fs: BIP-8 error count checked in
                                      this frame (of the frame two before)
st_rx_reset            out  core_clk  the FIFO read side is held in reset
st_oof                 out  core_clk  out of frame
st_lof                 out  core_clk  loss of frame
st_lom                 out  core_clk  loss of multiframe
st_oh_ack              out  core_clk  toggles when a snapshot is taken
st_oh_data[31:0]       out  core_clk  word cf_oh_sel of the snapshot, stable
                                      while st_oh_ack equals cf_oh_req
cf_hold                in   core_clk  hold the slice in reset on both clocks
cf_alarm_frames[11:0]  in   core_clk  ALARM_FRAMES, quasi-static
cf_oh_req              in   core_clk  toggles to request a snapshot
cf_oh_sel[3:0]         in   core_clk  snapshot word to show on st_oh_data
=====================  ===  ========  ==========================================

Framing
~~~~~~~

Out of frame (OOF), the aligner searches every byte offset for the FAS. When
it finds one, it locks that offset and frame position, and goes in frame (IF)
if the FAS is found again at the same place one frame later, else it searches
again. In frame, a FAS in error at the expected place in 5 consecutive frames
returns it to OOF. The bytes compared are all six FAS bytes. After a failed
confirmation or the fifth errored FAS, the search starts from the next port
word, so a FAS that begins in the port word of the failed frame start is
found a frame later.

Loss of frame (LOF) is set when OOF has lasted ALARM_FRAMES frame periods
(counted in units of 956 words received) and cleared when IF has lasted as
long. The LOF count starts at the first word received out of frame, and its
clear count at the first word in frame. The multiframe is locked after two
consecutive frames whose MFAS is the previous one plus 1, and lost after 5
consecutive frames whose MFAS is not. Loss of multiframe (LOM) is set when
the multiframe has been unlocked for ALARM_FRAMES frames while in frame, and
cleared when it has been locked as long. The LOM count starts with the frame
in which the lock is lost, which counts as the first, and its clear count
with the frame in which it locks. OMFI is locked and lost by the same rule with a count modulo 20.
Because OMFI is received in row 3, the OMFI 0 mark on a frame start comes
from the OMFI of the previous frame plus 1. While locked, the MFAS and OMFI
marks follow the expected count (the locked value plus 1 each frame), so a
single errored byte does not move them.

While OOF, the partition still passes words, with ``sl_oof`` high and no
marks. A reset of the receive side or ``cf_hold`` clears the framing state to
OOF.
