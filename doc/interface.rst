=====================
Vryheid-PCR interface
=====================

----------
1 Overview
----------

Vryheid-PCR has three functional clock domains and four interfaces. Events
enter on the west edge on evt_clk. Slot metrics leave on the east edge and
the pointing report on the north edge, both on core_clk. The register port on
the north edge runs on cfg_clk, and the south edge carries core_clk, its
reset and the scan ports. Inputs are sampled and outputs launched at the
rising edge of their clock. Each output is driven from a register (scan_out
through one AND gate), and no output depends combinationally on an input.
The design behind these ports is described in Vryheid-PCR specification.

-------
2 Ports
-------

The ports are listed below. The budget is the external input or output delay
allowed, counted from the mean clock arrival at the registers, and the
minimum input and output delays are 0 ns. Each port is driven by
sky130_fd_sc_hd__buf_2 and loaded with 20 fF, and the clock pins are driven
by sky130_fd_sc_hd__clkbuf_8. In shift mode each port that has no shift
budget below is held to 16.0 ns on scan_clk. The reset pins are asynchronous
and give their minimum low time.

==========  ===  =====  ========  =====  ===========  ============================================
Name        Dir  Width  Clock     Edge   Budget       Description
==========  ===  =====  ========  =====  ===========  ============================================
evt_clk     in   1                west                Event clock, 62.5 MHz, asynchronous to the
                                                      other clocks.
evt_rst_n   in   1      async     west   min 64 ns    Reset of the evt domain, active low.
evt_valid   in   4      evt_clk   west   in 7.2 ns    Bit i is 1 when lane i of evt_data holds an
                                                      event.
evt_data    in   64     evt_clk   west   in 7.2 ns    Four 16-bit event words (section 3).
evt_frame   in   1      evt_clk   west   in 7.2 ns    Marks the first word of a new frame.
evt_symbol  in   1      evt_clk   west   in 7.2 ns    Marks the first word of a new symbol.
slot_valid  out  1      core_clk  east   out 5.3 ns   A slot beat is on slot_data.
slot_data   out  96     core_clk  east   out 5.3 ns   Slot beat (section 4).
slot_ready  in   1      core_clk  east   in 6.0 ns    The decoder takes the beat.
ptg_valid   out  1      core_clk  north  out 6.7 ns   One-cycle pulse with each new spot centre.
ptg_x       out  11     core_clk  north  out 6.7 ns   Spot centre x in 1/64 pixel (section 5).
ptg_y       out  11     core_clk  north  out 6.7 ns   Spot centre y in 1/64 pixel.
cfg_clk     in   1                north               Register port clock, 20 MHz, asynchronous to
                                                      the other clocks.
cfg_rst_n   in   1      async     north  min 200 ns   Reset of the cfg domain, active low.
cfg_req     in   1      cfg_clk   north  in 27.5 ns   Request (section 6).
cfg_we      in   1      cfg_clk   north  in 27.5 ns   1 for a write, 0 for a read.
cfg_addr    in   8      cfg_clk   north  in 27.5 ns   Register address (section 7).
cfg_wdata   in   32     cfg_clk   north  in 27.5 ns   Write data.
cfg_ack     out  1      cfg_clk   north  out 27.5 ns  Acknowledge.
cfg_rdata   out  32     cfg_clk   north  out 27.5 ns  Read data, valid while cfg_ack is high.
core_clk    in   1                south               Core clock, 75 MHz from the chip PLL.
core_rst_n  in   1      async     south  min 200 ns   Reset of the core domain, active low.
scan_clk    in   1                south               Scan clock, 25 MHz, used in shift mode only.
scan_mode   in   1      static    south               1 in shift mode, 0 in functional mode.
scan_en     in   1      scan_clk  south  in 16.0 ns   Shift enable and test enable of the clock
                                                      gates, 0 in functional mode.
scan_in     in   8      scan_clk  south  in 16.0 ns   Input of chain i on bit i.
scan_out    out  8      scan_clk  south  out 16.0 ns  Output of chain i on bit i, low outside
                                                      scan_mode.
==========  ===  =====  ========  =====  ===========  ============================================

-------------
3 Event input
-------------

3.1 Event word
~~~~~~~~~~~~~~

Lane i (0 to 3) of evt_data occupies bits [16i+15:16i] and is valid when
evt_valid[i] is 1. Its fields are listed below. Lanes with evt_valid low are
ignored.

===============  ======  ==========================================================
Bits             Field   Meaning
===============  ======  ==========================================================
[16i+4:16i]      x       pixel column, 0 to 31
[16i+9:16i+5]    y       pixel row, 0 to 31
[16i+14:16i+10]  slot    0 to 15 data slots, 16 to 19 guard slots, 20 to 31 invalid
[16i+15]         parity  symbol parity
===============  ======  ==========================================================

3.2 Strobes and rules
~~~~~~~~~~~~~~~~~~~~~

evt_frame marks the first word of a new frame, and evt_symbol the first word
of a new symbol. Events in a word that carries a strobe belong to the new
frame or symbol. A strobe may come in a word with no valid lane, and a word
with neither a valid lane nor a strobe carries nothing. The symbol parity
alternates from one symbol to the next, and each event of a symbol must carry
that symbol's parity.

There is no backpressure. The front-end may present a word at each evt_clk
edge, and with core_clk at 75 MHz the block takes the full 62.5 M words/s
without dropping any. Slots 20 to 31 are counted in the map but ignored in
the slot metrics. Map events beyond the update lanes' rate, or arriving during
the roll once the update queue is full, are discarded and counted in
UPDATE_DISCARDS. Their weights still reach the slot metrics.

--------------------
4 Slot metric output
--------------------

4.1 Beats
~~~~~~~~~

Each symbol is sent as two 96-bit beats, beat 0 first. Metric i is the sum of
the 4-bit weights of the symbol's events in slot i, as an 11-bit unsigned
number saturating at 2,047. The guard count is the number of the symbol's
events in slots 16 to 19, as a 16-bit number saturating at 65,535. The
layout is shown below.

========================  =================  ==================
Bits                      Beat 0             Beat 1
========================  =================  ==================
[11i+10:11i], i = 0 to 7  metric i           metric 8+i
[95:88]                   guard count [7:0]  guard count [15:8]
========================  =================  ==================

4.2 Handshake and order
~~~~~~~~~~~~~~~~~~~~~~~

A beat is transferred at a core_clk edge at which slot_valid and slot_ready
are both high. Once slot_valid is high it stays high, with slot_data
unchanged, until the beat is transferred. slot_data has no meaning while
slot_valid is low. With slot_ready high the block can send a beat in each
cycle.

Symbols are sent in the order of their strobes, except around a strobe that
an event reset loses (section 4.3). A symbol is sent after the strobe that
ends it, so the last symbol before a pause waits for the next strobe. The
block holds up to two closed symbols while slot_ready is low. A symbol that
would need a third place is discarded and counted in SYMBOL_DISCARDS, and two
all-zero beats are sent in its place, ahead of the next symbol that is kept.
The decoder therefore receives two beats for each symbol, in symbol order, as
long as fewer than 256 symbols in a row are discarded. A received symbol
without events also gives two all-zero beats. With slot_ready held high, no
symbol of twelve core_clk cycles (160 ns) or longer is discarded.

4.3 Event resets
~~~~~~~~~~~~~~~~

A reset of the evt domain empties the event FIFO on both sides (Vryheid-PCR
specification, section 10.2), and the events that it loses are those of one
run of consecutive words. The run holds the last words sampled before
evt_rst_n falls that the core side has not yet read when it sees the reset,
every word sampled while evt_rst_n is low, and the words that section 9.2
lists as ignored after it rises. A symbol's metrics and guard count are the
sums over its words outside the run.

Two event resets can fall within one symbol. Each reset then loses a run of
its own, set by its own edges and independent of the other, and the symbol's
metrics and guard count are the sums over every word outside both runs. A
symbol strobe in a lost word is lost with it, and its effect on the slot
stream is given in Vryheid-PCR specification, section 10.2.

-----------------
5 Pointing report
-----------------

ptg_valid pulses high for one core_clk cycle when the tracker has a new spot
centre, and ptg_x and ptg_y are registered with it and held until the next
report. Each is an unsigned 11-bit position in units of 1/64 pixel, with the
centre of pixel i at 64i and a range of 0 to 1,984. ptg_x runs along pixel
bits [4:0] and ptg_y along pixel bits [9:5]. There is at most one report per
frame, and none when the window total is below WINDOW_FLOOR. ptg_valid rises
at most 513 core_clk cycles after the frame boundary, which is the cycle in
which the word that carries evt_frame leaves the FIFO, as long as the
previous fit has ended.

---------------
6 Register port
---------------

6.1 Protocol
~~~~~~~~~~~~

The register port uses a four-phase handshake on cfg_clk. One access is:

1. The master raises cfg_req with cfg_we, cfg_addr and cfg_wdata stable and
   holds them until it sees cfg_ack high.
2. The block serves the access in the core domain and raises cfg_ack. For a
   read, cfg_rdata is valid while cfg_ack is high. After a write it is 0.
3. The master drops cfg_req.
4. The block drops cfg_ack. A new request may start once cfg_ack is low.

6.2 Timing
~~~~~~~~~~

The timing of one access is given below in cfg_clk edges, with core_clk at
75 MHz. Edge C0 is the first edge that samples cfg_req high, and edge D0 the
first that samples it low.

========  ========================================================================
Edge      Event
========  ========================================================================
C0        The input register samples cfg_req high.
C1        The block takes the request if it is idle and its acknowledge
          synchronizer reads low. Otherwise it waits for that.
C4 or C5  cfg_ack rises, and cfg_rdata holds the read data (0 after a write). The
          register was read or written in the core domain about two cfg_clk cycles
          before.
D0        The input register samples cfg_req low.
D1        cfg_ack falls.
========  ========================================================================

An access therefore takes at least seven cfg_clk cycles (350 ns). The master
must wait for cfg_ack and not count edges, because the latency through the
synchronizers varies by one edge.

-----------
7 Registers
-----------

7.1 Register map
~~~~~~~~~~~~~~~~

cfg_addr selects one 32-bit register. The registers are listed below, with
their reset values at LANES = 4. They are reset by core_rst_n alone.

=======  ===================  ======  ============================================  ===========
Address  Name                 Access  Fields                                        Reset
=======  ===================  ======  ============================================  ===========
0x00     ID                   RO      [31:16] 0x5043, [15:8] version 0x01, [7:0]    0x5043_0104
                                      LANES
0x01     CONTROL              RW      [3:0] hist_shift                              0x0000_0000
0x02     FILTER_GAIN          RW      [4:0] gain                                    0x0000_0008
0x03     WINDOW_FLOOR         RW      [16:0] floor                                  0x0000_0040
0x04     CENTER               RO      [10:0] x, [26:16] y                           0x03E0_03E0
0x08     FIFO_DROPS           RC      [31:0] words dropped at the full FIFO         0x0000_0000
0x09     UPDATE_DISCARDS      RC      [31:0] map events discarded at the full       0x0000_0000
                                      update queue
0x0A     FRAME_OVERRUNS       RC      [31:0] frame strobes that reached the queue   0x0000_0000
                                      head before the previous fit ended
0x0B     SYMBOL_DISCARDS      RC      [31:0] symbols discarded while their bank     0x0000_0000
                                      waited
0x0C     FRAMES               RC      [31:0] frames rolled                          0x0000_0000
0x10+i   WEIGHT_THRESHOLD[i]  RW      [15:0] threshold i, for i = 0 to 14 (0x10 to  16*(i+1)^2
                                      0x1E)
=======  ===================  ======  ============================================  ===========

RW registers can be written and read back. RO registers ignore writes.
RC registers are 32-bit counters that saturate at 0xFFFF_FFFF and are cleared
by a write of any value. Addresses not listed read 0 and ignore writes, and
unused bits read 0. A write takes effect at the core_clk edge that serves it,
and a read returns the value in the core_clk cycle that serves it.

7.2 Fields
~~~~~~~~~~

The fields have the following meaning.

===============  =====================================================================
Field            Meaning
===============  =====================================================================
hist_shift       Right shift applied to a finished 16-bit count before it is stored in
                 history, saturated at 255. It is read by each roll.
gain             Filter gain g in sixteenths. Values above 16 act as 16. Gain 16
                 follows the measurement and 0 holds the centre.
floor            Smallest window total (sum of the 100 window sums, at most 102,000)
                 for which a fit is made and reported.
CENTER           The filtered centre used by the weight lanes, in 1/64 pixel, x and y
                 from the same fit.
FIFO_DROPS       Counts at most 15 dropped words between two accepted words.
UPDATE_DISCARDS  Counts events, not words. Events ignored during the initialization
                 walk are not counted.
threshold i      Squared distance in 1/16 pixel squared. An event's weight is the
                 number of thresholds that its squared distance from the centre is
                 below.
===============  =====================================================================

The reset value of WEIGHT_THRESHOLD[i] is 16*(i+1)^2, which gives the values
below.

=====  ==  ==  ===  ===  ===  ===  ===  ====  ====  ====  ====  ====  ====  ====  ====
i      0   1   2    3    4    5    6    7     8     9     10    11    12    13    14
=====  ==  ==  ===  ===  ===  ===  ===  ====  ====  ====  ====  ====  ====  ====  ====
Value  16  64  144  256  400  576  784  1024  1296  1600  1936  2304  2704  3136  3600
=====  ==  ==  ===  ===  ===  ===  ===  ====  ====  ====  ====  ====  ====  ====  ====

------------------
8 Outputs in reset
------------------

The outputs take the following values while the logic behind them is in
reset. The minimum reset lengths and the effect of a reset of one domain are
given in Vryheid-PCR specification, section 10.

============  ===================  =========================
Output        In reset             Reset that governs it
============  ===================  =========================
slot_valid    0                    core_rst_n
slot_data     no meaning           core_rst_n
ptg_valid     0                    core_rst_n
ptg_x, ptg_y  992                  core_rst_n
cfg_ack       0                    cfg_rst_n or core_rst_n
cfg_rdata     0                    cfg_rst_n
scan_out      0 outside scan_mode  none (gated by scan_mode)
============  ===================  =========================

In a core reset cfg_ack is 0, except that an acknowledge that the core raised
before core_rst_n fell can still rise at the first or second cfg_clk edge of
the reset, with its result, and stays high until cfg_req falls.

---------------------
9 Concurrent requests
---------------------

9.1 Requests that meet
~~~~~~~~~~~~~~~~~~~~~~

Where two requests meet on one address or resource, the outcome is given
below. Where the order is free, the table says so.

===  ==============================  ==========================================================
No.  Case                            Outcome
===  ==============================  ==========================================================
1    The same pixel in two or more   The events of one issue group merge into one update of up
     lanes of one word.              to +LANES, and each event is counted.
2    The same pixel issued in        Forwarding from the two updates in flight gives each
     successive cycles.              update a count that includes the earlier ones. Each event
                                     is counted, up to 65,535.
3    Different pixels of one bank    They are issued in successive cycles in arrival order, and
     in one word.                    each event is counted.
4    evt_frame in a word with        The events belong to the new frame and are counted after
     events.                         the roll.
5    evt_symbol in a word with       The events belong to the new symbol.
     events.
6    evt_frame and evt_symbol in     Both apply, and the events belong to the new frame and the
     one word.                       new symbol.
7    A strobe in a word with no      It acts as a strobe. A symbol strobe without events opens
     valid lane.                     the symbol of the other parity.
8    A frame strobe during the       The strobe waits at the head of the update queue and is
     roll, or before the fit of the  counted once in FRAME_OVERRUNS, and its roll starts when
     previous frame has ended.       the fit ends. Map updates behind it wait, and once the
                                     queue is full the events of further words are discarded
                                     and counted in UPDATE_DISCARDS. Weights and slot metrics
                                     go on with the current centre.
9    A frame strobe in a word that   The events of the word are discarded and counted, and the
     meets a full update queue.      strobe is attached to the next queued word. Two frame
                                     strobes that meet the full queue before it has room count
                                     as one frame.
10   Strobes in words dropped at a   The strobes are carried into the next accepted word, and
     full FIFO (core_clk slower      the dropped words are counted in FIFO_DROPS. Two strobes
     than the word rate).            of one kind merge into one.
11   A frame strobe during the       It is ignored, with no roll and no FRAMES count.
     initialization walk.
12   Symbols closing while           The first closed symbol waits, and the second waits behind
     slot_ready is low.              it in the other bank.
13   A symbol opening while the      The symbol is discarded whole and counted in
     bank of its parity still        SYMBOL_DISCARDS. Two all-zero beats take its place before
     waits.                          the next stored symbol, in symbol order.
14   A register write meeting an     The write clears the counter first and the increment of
     increment of the same counter.  that cycle is kept, so the counter then holds the
                                     increment.
15   A register read meeting an      The read returns the value before the increment.
     increment of the same counter.
16   A write of WEIGHT_THRESHOLD     The new value applies from the core_clk edge that serves
     while events are weighted.      the write. Events within two cycles of that edge may use
                                     either value, and the order is free.
17   A write of CONTROL during a     The new shift may apply from any word of that roll, and
     roll.                           the order is free. hist_shift is changed between frames to
                                     keep one shift per frame.
18   A write of FILTER_GAIN or       The old or the new value applies to that fit, and the
     WINDOW_FLOOR during a fit.      order is free.
19   A read of CENTER while a fit    The read returns the old or the new centre, and x and y
     updates the centre.             always come from the same fit.
20   A new request while the block   The request is held until the acknowledge synchronizer
     still sees the previous         reads low, then served.
     acknowledge.
21   cfg_rst_n during an access.     The access completes whole in the core domain or is
                                     dropped whole, and no partial value is written or
                                     returned. cfg_ack is low.
22   core_rst_n during an access.    cfg_ack stays low and the access is served after the
                                     reset. An access that the core served just before the
                                     reset is either acknowledged with its result from before
                                     the reset or served again after it, and the order is free.
===  ==============================  ==========================================================

9.2 First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome of an access in the first cycle after each reset is given below,
with the clocks at their nominal frequencies. A window in which either
outcome is allowed comes from the synchronizers that carry the release.

==========  ========  ==================================================================
Reset       Port      Outcome
==========  ========  ==================================================================
evt_rst_n   events    Words sampled at the first three evt_clk edges after evt_rst_n
                      rises are ignored. The word at the fourth edge is accepted or
                      ignored, and words from the fifth edge on are accepted.
core_rst_n  events    Events are ignored while the core is in reset. Words sampled up to
                      29 ns after core_rst_n rises are ignored, and words sampled 88 ns
                      or more after it are accepted. Either outcome is allowed in
                      between. Their map events are discarded during the 1,024-cycle
                      initialization walk, while weights and slot metrics already run.
core_rst_n  slot      slot_valid is low in reset. The first symbol sent is the first
                      whole symbol between two strobes that ends at or after the word
                      whose event first loads the parity.
core_rst_n  pointing  ptg_valid is low in reset. The first report follows the first
                      frame strobe after the initialization walk.
core_rst_n  register  cfg_ack is low in reset, apart from an acknowledge raised before
                      the reset (section 8). A request raised in the first cfg_clk cycle
                      after the rise, or held through the reset, is served two to three
                      core_clk cycles after the core's release and acknowledged as in
                      section 6.2.
cfg_rst_n   register  cfg_ack is low in reset. A request raised in the first cfg_clk
                      cycle after the rise is taken once the reset synchronizer has
                      released (two edges) and the acknowledge synchronizer, which
                      restarts at busy, reads low (two more edges). It is served as in
                      section 6.2. cfg_ack then rises at the eighth or ninth cfg_clk
                      edge after cfg_rst_n rises.
==========  ========  ==================================================================

---------------------------
10 Registers of release 1.4
---------------------------

Release 1.4 is a metal-only change of release 1.3 (Vryheid-PCR
specification, section 17). It adds two functions for bring-up of the chip:
a switch that takes a front-end lane out of service and a status register of
the last fit. Everything above holds for release 1.4 except what this
section gives. Releases 1.0 and 1.1 to 1.3 have the register maps of section
7 and of their own datasheet sections (Vryheid-PCR integration notes).

10.1 Register map
~~~~~~~~~~~~~~~~~

The register map of release 1.4 is listed below, with the release from
which each register or field exists and its reset value at LANES = 4.

=======  ===================  ======  =========================================  ====  ===========
Address  Name                 Access  Fields                                     From  Reset
=======  ===================  ======  =========================================  ====  ===========
0x00     ID                   RO      [31:16] 0x5043, [15:8] version 0x03,       1.0   0x5043_0304
                                      [7:0] LANES
0x01     CONTROL              RW      [3:0] hist_shift                           1.0   0x0000_0000
                                      [7:4] lane_off                             1.4
0x02     FILTER_GAIN          RW      [4:0] gain                                 1.0   0x0000_0008
0x03     WINDOW_FLOOR         RW      [16:0] floor                               1.0   0x0000_0040
0x04     CENTER               RO      [10:0] x, [26:16] y                        1.0   0x03E0_03E0
0x05     WINDOW_TOTAL         RO      [16:0] total, [31] made                    1.1   0x0000_0000
0x06     FIT_STATUS           RO      [0] made, [1] x_gauss, [2] y_gauss         1.4   0x0000_0000
0x08     FIFO_DROPS           RC      [31:0] words dropped at the full FIFO      1.0   0x0000_0000
0x09     UPDATE_DISCARDS      RC      [31:0] map events discarded at the full    1.0   0x0000_0000
                                      update queue
0x0A     FRAME_OVERRUNS       RC      [31:0] frame strobes that reached the      1.0   0x0000_0000
                                      queue head before the previous fit ended
0x0B     SYMBOL_DISCARDS      RC      [31:0] symbols discarded while their bank  1.0   0x0000_0000
                                      waited
0x0C     FRAMES               RC      [31:0] frames rolled                       1.0   0x0000_0000
0x10+i   WEIGHT_THRESHOLD[i]  RW      [15:0] threshold i, for i = 0 to 14        1.0   16*(i+1)^2
=======  ===================  ======  =========================================  ====  ===========

The version field reads 0x01 in release 1.0, 0x02 in releases 1.1 to 1.3,
0x03 in releases 1.4 and 1.5 and 0x04 in release 1.6. The rules of section 7.1 hold: every register is
reset by core_rst_n alone, RO registers ignore writes, addresses not listed
(0x07 among them) read 0 and ignore writes, and unused bits read 0.

Software written for an earlier release may write ones to CONTROL[7:4],
which those releases ignore. In release 1.4 such a write switches lanes
off, so CONTROL must be written with bits [7:4] at 0 unless a lane is to be
taken out of service.

10.2 Fields
~~~~~~~~~~~

The new fields have the following meaning.

========  ===========================================================================
Field     Meaning
========  ===========================================================================
lane_off  Bit i set takes front-end lane i (evt_valid[i] and bits [16i+15:16i] of
          evt_data) out of service. Its events are dropped in the core domain as
          the word leaves the FIFO, as if evt_valid[i] had been low, so the map,
          the update lanes, the weight lanes, the slot metrics, the guard count
          and the symbol parity rule all see the lane as empty. A dropped event
          is counted nowhere (not in UPDATE_DISCARDS or FIFO_DROPS). Words and
          their strobes pass as before, so a word whose valid lanes are all off
          is a word with no valid lane (section 9.1, case 7). The parity of a
          symbol is taken from the lowest valid lane that is on. Reset 0, every
          lane on. lane_off is written together with hist_shift by each write of
          CONTROL and reads back in the same bits.
made      1 when the last fit that ended was made, with its window total at or
          above WINDOW_FLOOR. 0 when that total was below the floor, and after
          reset.
x_gauss   1 when the last fit that ended was made and its x position used the
          Gaussian fit (Vryheid-PCR specification, section 6.5). 0 when the
          centroid stood on x, and whenever made is 0.
y_gauss   The same for the y position.
========  ===========================================================================

The three bits of FIT_STATUS are loaded together at the core_clk edge at
which a fit ends, made or not, which is the edge that loads WINDOW_TOTAL.
They are loaded once for each frame whose fit ends, and they keep their
value until the next fit ends.

10.3 Requests that meet
~~~~~~~~~~~~~~~~~~~~~~~

The outcomes of the new requests that meet are given below, in addition to
those of section 9.1.

===  ==============================  ==========================================================
No.  Case                            Outcome
===  ==============================  ==========================================================
24   A write of CONTROL[7:4] while   The new value applies from one word on. Each word is
     events arrive, in mid-frame or  taken whole, with the old or the new value for all of its
     in mid-symbol.                  lanes and for every consumer. Words that left the FIFO
                                     before cfg_req rose use the old value and words that leave
                                     it after cfg_ack rises use the new one. Which word between
                                     them is the first is free.
25   A lane switched off while it    Events of that lane from the first word with the new value
     holds events in the update      on are dropped. Events already in the update queue, the
     queue or the weight lanes.      update pipelines or the weight lanes are counted.
26   A read of FIT_STATUS served at  The read returns the previous three bits, and a read served
     the core_clk edge at which a    one cycle later returns the new ones. All three bits
     fit ends.                       always come from the same fit.
===  ==============================  ==========================================================

--------------
11 Release 1.6
--------------

Release 1.6 has release 1.5's registers, which are those of section 10,
with the version field 0x04, so ID reads 0x5043_0404 at LANES = 4
(Vryheid-PCR specification, section 18). Everything else in sections 1 to
10 holds for it.

Releases 1.0 to 1.5, the 90 MHz grade of release 1.2 among them, do not
meet case 18 of section 9.1 for FILTER_GAIN. In those releases a write of
FILTER_GAIN that the core serves at the edge between the fit's x and y
products filters x with the old gain and y with the new one. That edge is
the one that registers the x product, two edges before the centre is loaded
and three before ptg_valid rises. Software that drives those releases
avoids the split by writing FILTER_GAIN only while no fit runs, for example
just after a pointing report. Release 1.6 meets case 18, and every fit
takes the old or the new gain on both axes.
