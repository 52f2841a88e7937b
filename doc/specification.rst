=========================
Vryheid-PCR specification
=========================

--------
1 Design
--------

Vryheid-PCR is the photon-counting array receiver of the ground optical
terminal ASIC. It sits between the SPAD front-end on the west and the PPM
decoder on the east. The block counts photon events per pixel of a 32x32
array, tracks the received spot on that array, and weights each event by its
distance from the spot before adding it to the metric of its PPM slot. Slot
metrics leave east, and the spot centre leaves north for the pointing
controller. The block is hardened flat as ``pcr`` in sky130hd at 75 MHz with a
scheduled clock skew. It contains about 26,500 standard cells and eight SRAM
macros, and has no hardened partition below it.

Events arrive as four-lane words on evt_clk and cross into core_clk through an
asynchronous FIFO. Each word read from the FIFO goes to four weight lanes,
which never stall, and to an update queue that feeds LANES update lanes. The
update lanes count events per pixel in four map banks. At each frame boundary
the roll moves the finished counts into four history banks, which hold the
last four frames. The tracker sums those frames over a 10x10 window, fits the
spot and filters its position. The weight lanes turn the distance of each
event from the filtered centre into a 4-bit weight, and the slot accumulator
sums the weights per slot of each 16-PPM symbol. Registers are reached through
a request/acknowledge port on cfg_clk.

The ports, the register map and the behaviour seen at them are specified in
Vryheid-PCR interface. The main figures are listed in the following table.

=============  =========================================================================
Item           Value
=============  =========================================================================
Core clock     core_clk, 75 MHz, with a scheduled clock skew
Event input    four lanes per evt_clk cycle at 62.5 MHz, up to 250 M events/s
Pixel array    32x32 pixels in four map banks of 256 words
Map ingest     LANES x 75 M events/s at LANES = 4, the only supported setting
Tracker        10x10 window over the last four frames, centre in 1/64 pixel
Centre update  within 512 core cycles of the frame boundary
Slot metrics   sixteen 11-bit metrics and a 16-bit guard count per symbol, in two 96-bit
               beats
Memories       four 256x32 map macros and four 1024x8 history macros
Size           26,476 standard cells after synthesis at LANES = 4
Core           2,665 x 1,775 um at 45% utilization (planned)
Technology     sky130hd, signals on met1 to met4, power grid on met4 and met5
=============  =========================================================================

--------------------
2 Units and pipeline
--------------------

2.1 Units
~~~~~~~~~

The block is built from the units below. The cell counts are the budget of
the plan at LANES = 4, which summed to 37,000. The first synthesis gave
26,476 cells at LANES = 4 and 26,300 at LANES = 3, so LANES is fixed at 4,
the nearer setting, and the planned size of the block is corrected to the
measured figure. The flat netlist does not keep the units apart, so the
budget per unit is not measured.

================  ==============================================================  =================  ======
Module            Function                                                        Clock              Cells
================  ==============================================================  =================  ======
evt_fifo          8-entry asynchronous FIFO of four-lane words and strobes, Gray  evt_clk, core_clk  2,000
                  pointers, drop count
lane_dist         16-word update queue, distributor across word boundaries,       core_clk           3,500
                  same-pixel merge, bank conflict split
map_update (x4)   registered read data, forwarding, saturating 16-bit add,        core_clk           4,000
                  masked write
roll_ctrl         roll of 256 words, history write, field clear, initialization   core_clk           800
                  walk
window_sum        history reads, adder tree, 100 window sums                      core_clk, gated    5,500
spot_fit          scan, centroid, Gaussian fit per axis, divider, log table,      core_clk, gated    4,500
                  filter
weight_lane (x4)  squared distance to the centre, weight from 15 thresholds       core_clk           4,800
slot_accum        two parity banks of sixteen 11-bit metrics and a 16-bit guard   core_clk           6,000
                  count
slot_out          two 96-bit beats on valid/ready, zero beats for discarded       core_clk           1,200
                  symbols, skid buffer
ptg_out           registered centre and valid                                     core_clk           150
cfg_bridge        four-phase request/acknowledge, synchronizers                   cfg_clk, core_clk  600
pcr_regs          ID, control, filter gain, floor, weight thresholds, status      core_clk, gated    3,850
                  counters
wrappers          clock muxes, clock gates, reset synchronizers, synchronizers,   all                100
                  scan-out gates, SRAM wrappers
Total                                                                                                37,000
================  ==============================================================  =================  ======

2.2 Event ingress
~~~~~~~~~~~~~~~~~

The FIFO registers the event ports on evt_clk first. A registered word that
has a valid lane or a strobe is written into an 8-entry store of 74-bit
entries (drop count [3:0], symbol strobe, frame strobe, valid [3:0], data
[63:0]). A word with no valid lane and no strobe carries nothing and is not
written. The read and write pointers are 4-bit binary counters with Gray
copies, and each Gray bit crosses into the other domain through a three-stage
synchronizer.

The core side reads one word per core_clk cycle whenever the FIFO is not
empty and presents it on its output registers for one cycle (word_valid). At
75 MHz this is faster than the 62.5 M words/s that evt_clk can bring, and the
FIFO does not fill (section 12.3). When it is full, which happens only with
core_clk slowed below the word rate, the incoming word is dropped. Its frame
and symbol strobes are held in pending bits that are OR-ed into the next
written word, and a 4-bit drop count (saturating at 15) travels in that
word's drop field to the FIFO_DROPS counter.

2.3 Event path cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge W below is the core_clk edge at which the FIFO output registers load a
word. The weight path has a fixed latency, and the slot metrics do not wait for
the map side.

====  ========================================================================================
Edge  Step
====  ========================================================================================
W     The FIFO output registers load the word, and word_valid is high in the following cycle.
W+1   The first weight stage registers dx and dy of each lane, with the centre sampled at this
      edge.
W+2   The second stage registers the weight, slot and parity of each lane (weight_valid). The
      symbol strobe of the word, delayed by two cycles, lines up with them.
W+3   The slot accumulator applies the strobe and adds the weights to the metrics and guard
      counts of their banks.
====  ========================================================================================

The map side takes the same word into the update queue at edge W+1 when the
queue has room. From there the distributor issues the events to the update
pipelines (section 2.4), and each update follows the timeline of section 4.

2.4 Update queue and distributor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update queue holds 16 entries of frame strobe, valid [3:0] and the four
10-bit pixels. A word is queued when it has a valid event or a frame strobe
and the initialization walk has ended. If the queue is full, the events of the
word are discarded and counted in UPDATE_DISCARDS, but its frame strobe is
kept. The kept strobe is attached to the next queued word, or queued alone as
soon as there is room, whichever comes first, so that events behind it still
count in the new frame.

The distributor keeps a staging register of up to eight events in arrival
order. In each cycle it issues a group, which is the longest prefix of at most
LANES staged events in which no two events share a bank with different
pixels. Events of the group with the same pixel merge into one update. For
each bank with an event in the group, it issues the word address and the
number of merged events (1 to 4) as the increment. In the same cycle the head
word of the queue is appended to staging if its events fit in the eight
places.

Groups are taken across word boundaries. Events with different pixels in one
bank are issued in successive cycles. No update is issued during the roll or
the initialization walk. A frame word at the queue head starts the frame action of
section 5.1 before its events are appended.

2.5 Throughput
~~~~~~~~~~~~~~

The weight lanes take four events a cycle, which is 300 M events/s against
the 250 M events/s of a full event stream. At LANES = 4 the map side takes
four events a cycle (300 M events/s) while the events of a group hit distinct
banks or the same pixel, outside the roll, and the saturation run measures
4.000 events a cycle (run S5).

LANES = 3 is not a supported setting. Its groups of three span words, and
the next word's distinct banks come in random order, so a group often meets
a bank that it already holds with another pixel and ends short. The lanes3
run (the saturation run at LANES = 3) measures 2.47 events a cycle, a ratio
of 0.82 against the goal of 1.0, and stays in the own checks as a listed
miss of that setting (section 14.2). At that rate a full four-lane stream
fills the update queue over time, and the excess map events are discarded
and counted. Slot metrics are not affected.

--------------------------
3 Memories and word layout
--------------------------

3.1 Macros
~~~~~~~~~~

The eight macros are listed below. Each sits behind a wrapper module, and each
is used with port 0 as a write port and port 1 as a read port.

============  =================================  ==============  ==========  =========  ========================
Instance      Macro                              Size (um)       Area (um2)  Words      Use
============  =================================  ==============  ==========  =========  ========================
u_map[0..3]   sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.5  190,713     256 x 32   count map, one bank each
u_hist[0..3]  sky130_sram_1kbyte_1rw1r_8x1024_8  455.3 x 446.46  203,273     1,024 x 8  four frames of one bank
============  =================================  ==============  ==========  =========  ========================

3.2 Map banks
~~~~~~~~~~~~~

Pixel (x, y) is held in bank 2*y[0] + x[0] at word {y[4:1], x[4:1]}, so each
2x2 block of pixels spans the four banks. A map word holds two 16-bit counts
as shown below. The frame parity selects the current field, and updates write
it through its byte mask. The other field holds the finished frame until the
roll has moved it, and is zero for the rest of the frame. Counts saturate at
65,535.

=======  ===========================================  =========
Bits     Field                                        Byte mask
=======  ===========================================  =========
[15:0]   field 0, current when the frame parity is 0  4'b0011
[31:16]  field 1, current when the frame parity is 1  4'b1100
=======  ===========================================  =========

3.3 History banks
~~~~~~~~~~~~~~~~~

History bank b holds the pixels of map bank b for four frames. The word of
pixel word w in frame slot s is at address {s[1:0], w[7:0]} and holds
min(255, count >> hist_shift), where hist_shift is CONTROL[3:0]. The frame
slot of the newest frame (frame_slot) advances by one at each roll, so the
three older frames are at frame_slot - 1, - 2 and - 3, modulo 4.

3.4 Port timing
~~~~~~~~~~~~~~~

Both ports of a macro act in the low phase after the edge that captured them.
Read data therefore appears after the falling edge, and each read has half a
period (6.67 ns) to reach its register. A read and a write of one word
captured at the same edge give an undefined read, so a read captured at edge t
sees only writes captured at edge t-1 or earlier. The Liberty models of the
macros are typical only. They give 0.34 to 0.51 ns from the falling edge to
dout1 and 0.10 ns of setup at the address, data and mask pins, and each
figure on an SRAM path is an estimate.

In R0, port 0 uses the south face (din0, wmask0, clk0) and the west face
(addr0 and the controls). Port 1 uses the north face (dout1, clk1) and the
east face (addr1, csb1), with four addr1 bits at the south-east corner.

----------------------------
4 Update loop and forwarding
----------------------------

The count update takes one cycle in the loop, so a pixel can take an event
in each cycle. The timeline of one update is shown below for a read captured
at edge t.

============  ===================================================================================
Edge          Step
============  ===================================================================================
before t      The distributor's output registers present the word address and increment.
t             Port 1 captures the read. Stage A captures valid, address and increment.
t, low phase  dout1 carries the word.
t+1           The read data register captures dout1, and stage B takes stage A.
t+1 to t+2    Forwarding, the saturating add and the write mux drive port 0 with the byte mask of
              the current field.
t+2           Port 0 captures the write.
============  ===================================================================================

The forwarding mux takes the base count from the update issued at edge t-1
when it has the same word, else from the update issued at edge t-2 when it
has the same word, else from the registered read data. The newer result wins
because it already includes the older one. Neither result is visible to the
read captured at edge t, because their writes are captured at edges t+1 and
t, while the update issued at t-3 was written at edge t-1 and is read
normally. The address compares can be registered a cycle early. The new count
is min(base + increment, 65,535), and it is written in both halves of the
data word with the byte mask of the current field.

The example below follows pixel P, holding count c, through issues at edges
t, t+1 and t+3, with pixel Q of the same bank at t+2.

=====  =====  ============  ===============  ==========
Issue  Pixel  Read returns  Base from        Writes
=====  =====  ============  ===============  ==========
t      P      c             read data        c+1 at t+2
t+1    P      c             issue t (c+1)    c+2 at t+3
t+2    Q      count of Q    read data        at t+4
t+3    P      c+1           issue t+1 (c+2)  c+3 at t+5
=====  =====  ============  ===============  ==========

During the roll and the initialization walk the port muxes of each map bank
select the roll controller, which reads through port 1 and writes zero
through port 0.

------------------------------
5 Roll and initialization walk
------------------------------

5.1 Frame boundary
~~~~~~~~~~~~~~~~~~

The frame boundary is the cycle in which the frame strobe leaves the FIFO.
When the strobe word reaches the head of the update queue, the distributor
stops taking words into staging and issues what is staged. It then waits two
cycles so that the last updates are written, and waits until the roll, the
window sums and the fit of the previous frame have ended. A strobe that
reaches the head while they are still busy is counted once in FRAME_OVERRUNS.
The distributor then pulses roll_start for one cycle and waits for the roll.
After the roll, the strobe word's events are appended to staging and count in
the new frame.

5.2 Roll
~~~~~~~~

At roll_start the frame parity toggles, so the finished field is the one that
was current, and frame_slot advances by one. The roll then takes the 256
words of all four banks together, one word per cycle. Word w is read on port
1 at edge r and its data is registered at edge r+1. In the next cycle the
roll forms min(255, finished field >> hist_shift) for each bank. At edge r+2,
port 0 of each history bank captures that value at {frame_slot, w}, and port
0 of each map bank captures a zero write of the finished field with its byte
mask. The clear of word w therefore meets the read of word w+2, not a read
of the same word. The same values go to the window sums as the newest frame.
The roll is busy for about 258 to 260 cycles and pulses frame_done, which
increments FRAMES, when it ends.

Words keep leaving the FIFO during the roll. They reach the weight lanes as
usual and fill the update queue behind the strobe. At the full word rate about
200 words a frame find the queue full, and their map events are discarded and
counted.

5.3 Initialization walk
~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the roll controller writes zero to each word of the map
banks (both fields) and of the history banks. Counter c runs from 0 to 1,023
and writes map word c[7:0] with mask 4'b1111 and history word c, in all four
banks at once, so the walk takes 1,024 cycles. The frame parity and frame_slot
start at 0. Until the walk ends, words are not queued at all, so their map
events and frame strobes are ignored and not counted. Weights and slot metrics
run from the first word.

---------
6 Tracker
---------

6.1 Coordinates
~~~~~~~~~~~~~~~

Positions are unsigned 11-bit numbers in units of 1/64 pixel, with the centre
of pixel i at 64i. The range is 0 to 1,984. After reset the centre is (992,
992), which is 15.5 pixels on each axis. The x axis follows pixel bits [4:0]
and the y axis pixel bits [9:5].

6.2 Window and sums
~~~~~~~~~~~~~~~~~~~

At roll_start the window origin is latched from the filtered centre as
ox = clamp(((center_x + 32) >> 6) - 5, 0, 22), computed signed, and oy
likewise. The window covers pixels ox to ox+9 and oy to oy+9, with local
indices ix = x - ox and iy = y - oy. All 100 window sums S[iy][ix] are cleared
at the same edge. Each sum has 10 bits, enough for four frames of 255.

The newest frame is added from the roll's own history write data when the
rolled word holds a window pixel. For the three older frames each bank reads
history port 1 at {frame_slot - j, w} for j = 1 to 3 and each of its 25
window pixels, which is 75 reads per bank during the roll. Each read is
registered after the falling edge and added to its sum. sums_done pulses once
both the newest values and all older reads have been added.

6.3 Scan, floor and centroid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After sums_done a scan of the ten rows, one row a cycle, forms the window
total T (17 bits), the moments Mx = sum of ix*S and My = sum of iy*S, and the
peak (px, py). The peak is the position of the largest sum, with ties going to
the first in raster order (iy ascending, then ix ascending). If T is below
WINDOW_FLOOR, the centre is kept, no report is sent and the fit ends there.
Otherwise the centroid of each axis is qx = min(floor(64*Mx / T), 4095) and
cx = 64*ox + qx, and likewise for y. T = 0, which only a floor of 0 lets
through, gives qx = qy = 4,095.

6.4 Log table
~~~~~~~~~~~~~

The fit uses a base-2 logarithm scaled by 16. For v from 1 to 1,023, let e be
the position of the leading one (0 to 9) and f = ((16*v) >> e) & 15, the four
bits below it, with zeros filled in when e < 4. Then L(v) = 16*e + T[f], with
T[f] = round(16*log2(1 + f/16)) as tabulated below.

====  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==
f     0  1  2  3  4  5  6  7  8  9   10  11  12  13  14  15
====  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==
T[f]  0  1  3  4  5  6  7  8  9  10  11  12  13  14  15  15
====  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==

6.5 Gaussian fit and fall-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fit of each axis takes three points through the peak. On the x axis they
are a = S[py][px-1], b = S[py][px] and c = S[py][px+1], and on the y axis
a = S[py-1][px], b and c = S[py+1][px]. With N = L(a) - L(c) and
D = L(a) - 2*L(b) + L(c), both signed, the fit is used only when all of the
following hold:

* the peak lies strictly inside the window on that axis (1 <= p <= 8),
* a, b and c are non-zero,
* D is negative.

The offset is then q = min(floor(32*abs(N) / abs(D)), 4095), and delta is -q
when N is positive and q otherwise, clamped to -32 to 32. The position is
64*(ox + px) + delta. This is 64 times the vertex offset of the parabola
through the three logarithms, and the base of the logarithm cancels. When any
condition fails the centroid stands for that axis, which covers zero counts,
flat or saturated windows and a peak on the window edge. The two axes are
decided separately.

6.6 Filter and hand-over
~~~~~~~~~~~~~~~~~~~~~~~~

With m the measured position and c the previous centre of an axis, d = m - c
(signed) and the new centre is c + ((g*d) >>> 4), clamped to 0 to 1,984. The
gain g is min(FILTER_GAIN, 16), and >>> is an arithmetic shift, which rounds
toward minus infinity. A gain of 16 takes the measurement, and 0 holds the
centre. Both axes of a fit use one value of g (section 18.1 gives the
releases that read it twice).

Both axes of the centre are registered at the same edge, and report_valid
pulses in the cycle in which the new centre first appears. The weight lanes
take it from that cycle, and the pointing report follows one cycle later. The
four divisions of a fit share one sequential restoring divider of 12 quotient
bits, which saturates at 4,095. The fit ends within 100 cycles of sums_done.

-----------------
7 Weight function
-----------------

Each weight lane computes dx = 64*x - center_x and dy = 64*y - center_y as
12-bit signed numbers, and d2 = (dx*dx + dy*dy) >> 8, a 15-bit distance
squared in units of 1/16 pixel squared. The weight is the number of
thresholds i from 0 to 14 with d2 < WEIGHT_THRESHOLD[i], so it runs from 0 to
15. The reset thresholds 16*(i+1)^2 give weight 15 within one pixel of the
centre, falling by one per pixel of distance to 0 at 15 pixels. The lane has a
latency of two cycles and samples the centre in its first stage.

-----------------------------
8 Slot accumulator and output
-----------------------------

8.1 Banks and saturation
~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator keeps two banks, one per symbol parity, each with sixteen
11-bit metrics and a 16-bit guard count. An event goes to the bank of its own
parity bit. Slots 0 to 15 add the weight to their metric, slots 16 to 19 add
one to the guard count, and slots 20 to 31 are ignored. An event for a bank
that waits to be sent is dropped. Metrics saturate at
2,047 and guard counts at 65,535. When several lanes hit one slot in one
cycle, their contributions are summed first and then added once with
saturation. Without saturation 137 events of weight 15 (2,055) would wrap to 7
and the brightest slot would read low.

8.2 Symbol parity
~~~~~~~~~~~~~~~~~

The symbol strobe marks the first word of a symbol and carries no parity of
its own, so the accumulator keeps the open parity P. P, a known flag, a
started flag and a discarding flag are all cleared by reset. The rules are
applied in the cycle in which the word reaches the accumulator.

1. A word with a valid event loads P from its lowest valid lane and sets
   known.
2. At a strobe the new parity is that of the word's lowest valid lane if it
   has one, and not-P otherwise.
3. If known and started are set and the ending symbol was not discarded, the
   bank of the ending parity is closed and waits to be sent, unless it already
   waits.
4. If started is clear, the bank of the ending parity and all that has been
   accumulated since reset are cleared without sending. Started is then set.
5. If the bank of the new parity still waits, the new symbol is discarded
   (section 8.4). Otherwise it opens in that bank.
6. Events of the strobe word belong to the new symbol.

The rules are applied in order, and the ending parity is the one other than
the new parity. A strobe that comes before P is known therefore closes
nothing. Nothing is sent after a reset until P has been loaded from an event
and a whole symbol has been received between two strobes. The banks then
follow the symbols whichever parity was open when the reset ended.

8.3 Sending
~~~~~~~~~~~

A closed bank waits until slot_out has sent it and is not changed while it
waits. slot_out takes the waiting bank that closed first, sends its two beats
on slot_valid/slot_ready and clears it in the cycle its second beat is
transferred at the port, so beats in the skid buffer never free a bank. The beat layout is given in
Vryheid-PCR interface, section 4. slot_valid and slot_data are driven from
registers, and slot_ready reaches them only through a two-entry skid buffer.
With slot_ready held high, a bank is sent and cleared within ten cycles of
its closing strobe leaving the FIFO, so symbols of twelve core cycles (160 ns)
or longer are not discarded.

8.4 Discarded symbols
~~~~~~~~~~~~~~~~~~~~~

A symbol that opens while the bank of its parity still waits is discarded
whole. Its events are dropped, SYMBOL_DISCARDS is incremented and a gap count
is incremented, saturating at 255. The next symbol that opens in a free bank
takes the gap count with it, and slot_out sends two all-zero beats for each
counted symbol before that symbol's own beats. The decoder therefore sees two
beats for each symbol, in symbol order. More than 255 discards in a row are
counted but not all marked, and symbol alignment is then lost.

----------
9 Clocking
----------

9.1 Clocks and modes
~~~~~~~~~~~~~~~~~~~~

The clocks are listed below. The three functional clocks are asynchronous to
one another. Hold uncertainty is 0.05 ns for each clock in both modes.

========  ========  =========  =================  =====  ============================
Clock     Pin edge  Period     Setup uncertainty  Modes  Source
========  ========  =========  =================  =====  ============================
core_clk  south     13.333 ns  0.40 ns            func   chip PLL
evt_clk   west      16.000 ns  0.48 ns            func   SPAD front-end, asynchronous
cfg_clk   north     50.000 ns  0.40 ns            func   control block, asynchronous
scan_clk  south     40.000 ns  0.40 ns            shift  tester
========  ========  =========  =================  =====  ============================

In mode func, scan_mode and scan_en are 0. In mode shift both are 1, and
scan_clk clocks all flops through one clock mux at the root of each
functional clock.

9.2 Crossings
~~~~~~~~~~~~~

Control signals cross between clocks only through pcr_sync_bit
synchronizers. These carry the FIFO's Gray pointers (three stages), the reset
detectors of the FIFO (two stages) and the request and acknowledge levels of
the register bridge (two stages). The Gray pointers are bounded at 6.0 ns and
every other crossing at 12 ns, below the 13.333 ns period of the fastest
reading clock, so that a Gray pointer step reaches the first stage within one
period. The FIFO store and the bridge's hold registers are read only after
their pointer or level has crossed, and their paths carry the 12 ns bound. No
multicycle or false path is used inside a clock.

9.3 Clock trees
~~~~~~~~~~~~~~~

core_clk enters at the south gap and passes its clock mux there. The whole
tree below the mux is placed by the clock tree script: four buffer levels
for free sinks (trunk, split, branch and leaf) and five for gated ones, with
a delay cell where the balance puts one. Four trunk buffers beside the mux drive trunks up the
central gap to the splits. Each split sits halfway from the centre to the
branches that it drives (at most six, within 1,200 um). Each branch buffer
sits at the centre of up to eight leaf buffers within 600 um, and each leaf
buffer drives up to 16 sinks within 250 um, cut from the placement along the
longer side of their box. Every buffer of the tree is a clkbuf_16. No buffer
can sit on a macro, so the tree runs in the central channel, the gaps and
the edge channels, and the macro clock pins are reached through them (map
clk0 at the south-west corner and clk1 on the north face, history clk0 on the
west face and clk1 on the east face, in R0).

The three clock gates (window sums, fit and configuration registers) are
sky130_fd_sc_hd__sdlclkp_4 cells. Each sits beside the mux and drives one
trunk buffer for every three of its splits, so the gate takes the place of a
trunk buffer and its weak output drives a short wire. Gated sinks therefore
pass one stage more than free ones. Early branches are held back by clock
delay cells at their inputs, so that every sink lies within 0.2 ns of the
latest one on the placement's estimate.

Insertion delay must stay within 3.5 ns at each sink at the slow corner,
macro clock pins and gated sinks included, because the chip balances core_clk
against both neighbours. The tree is built for 3.1 ns at each sink, which
leaves 0.4 ns for routing and repair. Skew among the sinks outside the
schedule must stay within 0.6 ns. evt_clk and cfg_clk drive small local
trees near their pins, on the west edge for the FIFO's write side and in the
north gap for the cfg side of the bridge.

9.4 Skew schedule
~~~~~~~~~~~~~~~~~

The skew schedule is a committed table, kept with the constraints, of sink
groups with their offsets. Each entry gives the group, found by query, its
offset, the failing path that needs it with its slack without the offset, the
offset realized on the routed database and the hold slack it leaves at the
fast corner. Offsets are early only. A group is tapped higher in the tree, so
that no offset adds insertion delay. Each offset must be realized within
150 ps on the routed database, and the hold buffers that the offsets cost
must stay under 8% of the standard-cell area. Port registers take no offset.

The candidate groups are listed below. Their offsets are set from the first
routed timing, and a candidate that no failing path needs is left out.

===========  ============================  ==============================  ======================================
Group        Sinks                         Path that may need it           Cost
===========  ============================  ==============================  ======================================
sram_read    clk1 of the eight macros      half-period reads from dout1    setup of the address paths into port 1
                                           into the read data registers
update_loop  read data, stage B and        update loop from those          the map read into the read data
             forwarding registers of       registers to din0               registers (pair with sram_read), hold
             map_update                                                    at din0 at the fast corner
window_tree  history read data registers   adder tree into the 100 window  the history read (pair with
             and the first adder stage of  sums                            sram_read), hold into the window sums
             window_sum
===========  ============================  ==============================  ======================================

---------
10 Resets
---------

10.1 Reset synchronizers and minimum lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain has its own active-low reset (core_rst_n, evt_rst_n, cfg_rst_n).
It is asserted asynchronously and released through a two-flop reset
synchronizer, which is bypassed in scan_mode so that the tester drives reset
directly. The clocks must keep running during a reset. The minimum low time
of each reset pin is given below, and each is long enough for the
synchronizers that must see it.

==========  =======  ====================================================================================
Reset       Minimum  Reason
==========  =======  ====================================================================================
core_rst_n  200 ns   Four cfg_clk periods (15 core_clk periods). The write-side detector of the FIFO
                     needs three evt_clk edges (48 ns) to see the core reset, and the pointer
                     synchronizers settle well before the release. One 200 ns pulse also serves a reset
                     of all three domains.
evt_rst_n   64 ns    Four evt_clk periods. The read-side detector of the FIFO needs three core_clk edges
                     (40 ns), so the read pointer is cleared before the write side leaves reset.
cfg_rst_n   200 ns   Four cfg_clk periods. The core side of the bridge sees the request level fall within
                     three core_clk edges, and the cfg side's acknowledge synchronizer restarts at busy.
==========  =======  ====================================================================================

10.2 Reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the others running. Its effect is given below.
No port accepts a transfer while the logic behind it is in reset.

==========  ========================================================================================
Reset       Effect
==========  ========================================================================================
core_rst_n  The core domain restarts with the initialization walk, the centre at (992, 992),
            registers and counters at their reset values and both slot banks empty. slot_valid and
            ptg_valid are low. The FIFO is emptied on both sides, and events are ignored while the
            core is in reset. cfg_ack is low apart from an acknowledge raised before the reset
            (Vryheid-PCR interface, section 8). A pending register request is served after the core
            leaves reset, so a write lands in the reset register file and a read returns a value
            from after the reset.
evt_rst_n   The FIFO is emptied on both sides, and the words in it are lost whole with their
            strobes. The core keeps running. A lost frame strobe merges two frames in the map. A
            lost symbol strobe is not seen by the slot accumulator, which goes on by section 8.2
            with the words that arrive. The slot stream then has one record fewer, or two when the
            bank of the lost symbol's parity still waits. Up to the second strobe after the loss, a
            record can hold two symbols, be all zero, or come ahead of the record of the symbol
            before it.
cfg_rst_n   The cfg side of the bridge restarts, and cfg_ack is low. An access that the core has
            already seen completes whole in the core domain, and one that it has not seen is dropped
            whole. The registers and the rest of the core are not affected.
==========  ========================================================================================

10.3 FIFO and bridge under a one-sided reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side of the FIFO clears its own pointer asynchronously with its own
reset. It also samples the other domain's synchronized reset with a two-stage
detector (pcr_sync_bit with reset value 0) and, while the detector reads 0,
stops reading or writing and clears its pointer synchronously. The write side
also clears its pending strobes and drop count. A reset asynchronously changes
several Gray bits at once, and the pointer synchronizer of the running side
can capture a mix of old and new bits. Because the detector has two stages
against the pointer synchronizer's three, it blocks the running side no later
than the cycle in which such a value could first be used. The minimum reset
lengths keep the detector low until the pointer synchronizers show the
cleared pointer. A reset of either side thus empties the whole FIFO, and
words in it are lost whole.

The register bridge passes a request level from cfg_clk to core_clk and an
acknowledge level back. The command (write flag, address and write data) and
the read data are held in registers that are not reset, so that no reset
changes them in the middle of an access. A cfg reset clears the request
level, and the core either has served the whole access or drops it whole. The
cfg side's acknowledge synchronizer resets to 1, which reads as busy, so that
after a cfg reset the cfg side takes no new request until the core has
dropped an acknowledge left from before. A core reset clears the acknowledge
level, so no acknowledge rises later in the reset, although one that the core
raised before the reset still passes the synchronizer (Vryheid-PCR interface,
section 8). A request still pending is served after the core leaves reset.

---------------------------
11 Floorplan and power grid
---------------------------

11.1 Core size
~~~~~~~~~~~~~~

The core is a 3:2 rectangle, wide in x, sized for 45% utilization counted as
standard cells, tap cells and macros over the core area. The derivation is
shown below. The cell and tap areas are planned, and the first synthesis sets
the real figures.

=====================================  ==========  ===================================
Item                                   Area (um2)  Note
=====================================  ==========  ===================================
Standard cells after repair            500,000     planned, set by the first synthesis
Tap cells                              50,000      planned
Map macros, 4 x 479.78 x 397.5 um      762,850     from the LEF
History macros, 4 x 455.3 x 446.46 um  813,093     from the LEF
Total counted                          2,125,943
Core at 45%                            4,724,318   2,662 x 1,775 um at 3:2
Core, rounded                          4,730,375   2,665 x 1,775 um, 44.9% (planned)
=====================================  ==========  ===================================

The floorplan script derives the core from the synthesized netlist in the
same way. On the final layout of sign-off run S5 the standard cells take
348,126 um2, the core is 2,560.4 x 1,708.2 um (3:2 within 0.1%) and the
utilization is 45.00%.

With the macros taking 1,575,943 um2, about 3,154,000 um2 of the core remains
for cells and taps, which fill it to about 17% and leave the channels easy to
route. At the planned 500,000 um2 of cells the hold buffers may take up to
40,000 um2 (8%).

11.2 Macro placement
~~~~~~~~~~~~~~~~~~~~

Data flows west to east, and the floorplan follows it. Events enter on the
west edge, where the FIFO sits. The map banks take the western half of the
south and north rows and the history banks the eastern half, with the
distributor, update pipelines and roll controller between the map rows, and
the window sums and fit between the history rows. The weight lanes and slot
accumulator sit east of them, and slot_out sits at the east edge.

::

        north: ptg_*, cfg_* in the central gap
     +-----------------------------------------------------------+
     |      [ M2 ][ M3 ]   gap   [ H2 ][ H3 ]                    |
     | evt  FIFO, distributor, update pipelines, roll            |
     | pins   window sums, fit, weight lanes, slot accumulator   | slot
     |      [ M0 ][ M1 ]   gap   [ H0 ][ H1 ]                    | pins
     +-----------------------------------------------------------+
        south: core_clk, core_rst_n, scan_* in the central gap

The macro rows sit 50 um inside the south and north core edges. The macros of
one group are 60 um apart, and a 120 um gap between the map and history
groups carries the north and south pins. The two groups are centred in x,
which leaves a side region of about 277 um at the west and east edges. Each
macro is oriented so that its dout1 face meets the central channel, which is
R0 in the south row and MX in the north row. The planned origins (lower left,
in core coordinates) are listed below.

=========  =====  ===========  =======  =======
Instance   Row    Orientation  x (um)   y (um)
=========  =====  ===========  =======  =======
u_map[0]   south  R0           277.4    50.0
u_map[1]   south  R0           817.2    50.0
u_hist[0]  south  R0           1,417.0  50.0
u_hist[1]  south  R0           1,932.3  50.0
u_map[2]   north  MX           277.4    1,327.5
u_map[3]   north  MX           817.2    1,327.5
u_hist[2]  north  MX           1,417.0  1,278.5
u_hist[3]  north  MX           1,932.3  1,278.5
=========  =====  ===========  =======  =======

Three units are held near their pins by placement regions, which other
cells may share. The event FIFO's region is a strip along the west edge over
0.8 of the central channel's height, sized for a density of 0.25. It holds
the FIFO's registers and the logic between its storage registers and the
registers on either side (the read multiplexers and write enables), which
synthesis leaves without a unit name and the floorplan script finds by
tracing the netlist. A square region at density 0.5 around the registers
alone left that logic outside and overflowed global routing at the FIFO by
42 tracks (run S3), where the strip leaves none (run R3). The register
bridge's region lies under the north gap and slot_out's at the east edge,
both squares at density 0.5.

11.3 Channels
~~~~~~~~~~~~~

The macros block met1 to met4, so each pin face is reached through a channel.
These are the central channel between the rows (at least 782 um high), the
50 um edge channels along the south and north core edges, the 60 um and
120 um gaps and the side regions. The floorplan script assigns each pin group
to a named channel as listed below (faces as in R0, swapped north and south
in the north row), and places the logic that drives each group at the mouth
of its channel.

==========  ==================  ======================================================================
Face        Pins                Channel
==========  ==================  ======================================================================
north       dout1, clk1         central channel, with the read data registers along its edge
east        addr1, csb1         gap east of the macro (60 um gap, 120 um gap, or the east side region
                                for u_hist[1] and u_hist[3])
south-east  four addr1 bits     end of the same gap at the edge channel
south       din0, wmask0, clk0  edge channel, entered from the gaps beside the macro
west        addr0 and controls  gap west of the macro (the west side region for u_map[0] and u_map[2],
                                60 um gap, or 120 um gap for u_hist[0] and u_hist[2])
==========  ==================  ======================================================================

11.4 Pins
~~~~~~~~~

Pins are placed by interface as follows.

=====  ========================================================================================
Edge   Pins
=====  ========================================================================================
west   evt_clk, evt_rst_n, evt_valid[3:0], evt_data[63:0], evt_frame, evt_symbol
east   slot_valid, slot_data[95:0], slot_ready
north  ptg_valid, ptg_x[10:0], ptg_y[10:0], cfg_clk, cfg_rst_n, cfg_req, cfg_we, cfg_addr[7:0],
       cfg_wdata[31:0], cfg_ack, cfg_rdata[31:0], in the central gap
south  core_clk, core_rst_n, scan_clk, scan_mode, scan_en, scan_in[7:0], scan_out[7:0], in the
       central gap
=====  ========================================================================================

11.5 Power grid
~~~~~~~~~~~~~~~

The grid uses met4 and met5 over met1 rails. The met4 straps stop at the
macro halos, and only met5 crosses the macros, joining their met4 supply pins.
Signals route on met1 to met4. The block is fed at the ends of its met5 straps
on the west and east edges. Static IR drop must stay within 3% of the supply
per rail, with each SRAM counted at 4 mW (estimate).

--------------------
12 Sizes and margins
--------------------

12.1 Port budgets
~~~~~~~~~~~~~~~~~

Port budgets are counted from the mean clock arrival at the registers. Each
port is registered at the pin, except scan_out, which passes one AND gate.
The internal budget below is the period less the external delay and the setup
uncertainty. Minimum input and output delays are 0 ns. The input registers
must therefore meet hold with data that changes at the mean clock arrival,
and their hold buffers count in the 8% budget.

==========================================  ========  ===========  ===========  ========
Ports                                       Clock     External     Uncertainty  Internal
==========================================  ========  ===========  ===========  ========
evt_valid, evt_data, evt_frame, evt_symbol  evt_clk   in 7.2 ns    0.48 ns      8.32 ns
slot_ready                                  core_clk  in 6.0 ns    0.40 ns      6.93 ns
slot_valid, slot_data                       core_clk  out 5.3 ns   0.40 ns      7.63 ns
ptg_valid, ptg_x, ptg_y                     core_clk  out 6.7 ns   0.40 ns      6.23 ns
cfg_req, cfg_we, cfg_addr, cfg_wdata        cfg_clk   in 27.5 ns   0.40 ns      22.10 ns
cfg_ack, cfg_rdata                          cfg_clk   out 27.5 ns  0.40 ns      22.10 ns
scan_in, scan_out (shift)                   scan_clk  16.0 ns      0.40 ns      23.60 ns
==========================================  ========  ===========  ===========  ========

12.2 Core paths
~~~~~~~~~~~~~~~

At the slow corner with scan flops, 5% OCV and 0.40 ns of uncertainty, a
core_clk cycle leaves about 11.5 ns for logic after clock-to-output and setup.
Each stage is kept to about eight levels of complex gates, or a 16-bit add and
a mux. The update loop (read data register, forwarding mux, saturating add,
din0) and the window adder tree are the longest paths by design. A read has
6.67 ns from the falling edge, less 0.40 ns of uncertainty, the dout1 delay
of section 3.4 and the capture register's setup, and its slack is an
estimate. The skew schedule of
section 9.4 carries whichever of these paths fails at the slow corner.

12.3 FIFO depth
~~~~~~~~~~~~~~~

A FIFO entry is free again one pointer round trip after it was written. The
write pointer reaches the core side through three stages in 27 to 40 ns, the
read follows at the next core_clk edge (13.3 ns), and the read pointer
returns through three evt_clk stages in 32 to 48 ns. With the next write edge
(16 ns), the entry can be reused at most 117 ns after it was written. Eight
words take 128 ns at 62.5 MHz, so the FIFO does not fill at the full word rate
with core_clk at 75 MHz.

12.4 Frame timeline
~~~~~~~~~~~~~~~~~~~

A new centre must reach the weight lanes within 512 core cycles (6.83 us) of
the frame boundary. The worst case is planned below. Ahead of the strobe there
can be 15 queued words and 8 staged events, which take 68 cycles when all
fall in one bank with distinct pixels. The testbench asserts the bound in each
run. The timeline holds when the previous fit has ended, so frames must last
longer than about 430 core cycles, and a shorter frame is counted as an
overrun.

=======  ======  =========================================================
Ends at  Cycles  Step
=======  ======  =========================================================
68       68      queued and staged events ahead of the strobe, one a cycle
72       4       last updates written, roll_start
332      260     roll of 256 words with the older-frame reads
336      4       last newest-frame values added, sums_done
346      10      scan of the ten rows (total, moments, peak)
374      28      centroid, two divisions
422      48      log table and Gaussian fit, two divisions
430      8       filter and hand-over to the weight lanes
512      82      margin to the bound
=======  ======  =========================================================

------------------
13 Test structures
------------------

Every flop is a scan flop. The flops are stitched by placement into eight
chains, with core_clk flops in chains 0 to 5, evt_clk flops in chain 6 and
cfg_clk flops in chain 7, so that no chain crosses a domain. The core chains
are balanced in length. In mode shift scan_clk (25 MHz) reaches all flops
through the clock mux at each functional clock root, the clock gates are
opened by their test enable, which is driven by scan_en, and the reset
synchronizers are bypassed. The SRAM macros are not on the chains. scan_out is
forced low outside scan_mode by an AND gate, so that it carries no functional
path. scan_in and scan_out have 16.0 ns budgets on scan_clk, and in mode shift
each other port is held to the same budget.

--------------------
14 Verification plan
--------------------

14.1 Model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~

A reference model in SystemVerilog implements sections 2 to 8 of this
specification bit-exactly at the level of words, updates, rolls, fits, beats
and register accesses. The self-checking top-level testbench drives the ports
with constrained random and directed traffic and compares the slot beats,
pointing reports, register values and map and history contents with the
model. Each run ends with a pass or fail line, and a run that cannot start or
times out fails. The runs are listed below. They run on the RTL and on the
gate-level netlists with the kit's SRAM model.

==========  ==============================================  ==============================================
Run         Stimulus                                        Checks
==========  ==============================================  ==============================================
workload    sustained full-rate traffic over many frames    beats, reports and counters against the model,
            and symbols with a moving spot                  the measured throughput, and the activity for
                                                            power
saturation  core_clk slowed below the word rate,            prints FIGURE ingest_events_per_cycle over at
            distinct-bank and same-pixel traffic outside    least 2,000 cycles and FIGURE update_lanes
            the roll                                        from the ID register, goal ratio 1.0 or more
forwarding  patterns P,P and P,gap,P and P,Q,P on one       each count against the model
            bank, same pixel in one word, counts near
            65,535
roll        frame strobes behind a full queue, during the   each symbol sent, UPDATE_DISCARDS and
            roll and before the fit ends, short symbols     FRAME_OVERRUNS against the model
            across frame boundaries
slots       slot_ready held low across three or more        each beat including the zero beats of
            symbols, guard counts above 255, metrics        discarded symbols, SYMBOL_DISCARDS
            driven to 2,047 and guard counts to 65,535
            with several lanes in one cycle, slots 20 to
            31
fit         spots at the array edges and corners, a dark    each centre and report against the model,
            window, saturated and flat windows, a peak on   bit-exact, and each weight at centres off
            the window edge, counts on odd window rows      the quarter-pixel grid
            only from an even window column, centres at
            53/64 and 57/64 of a pixel
reset_core  from an arbitrary state, core_rst_n alone at    FIFO emptied, no stale or partial word, slot
            200 ns in mid-traffic and in each cycle of a    stream realigned, pending register access
            crossing, ending in an odd symbol, during a     served after the reset, registers at their
            roll and during the initialization walk, an     reset values, spot frames against the model
            access in the first cycle after
reset_evt   from an arbitrary state, evt_rst_n alone at     no replayed or overwritten word, core
            64 ns in mid-traffic and in each cycle of a     undisturbed
            crossing, an access in the first cycle after
reset_cfg   from an arbitrary state, cfg_rst_n alone at     each access whole or not at all, no partial
            200 ns in each cycle of a register access, an   register value
            access in the first cycle after
reset_all   from an arbitrary state, all three resets       no unknown control output, first fits against
            together at minimum length from random flop     the model after the initialization walk
            and memory contents
shift       random scan_in with scan_mode low, then a       scan_out low outside scan_mode; each chain's
            pattern into each scan_in with scan_mode and    length found from its pattern and every later
            scan_en high and scan_clk at 40 ns, then the    bit at that length; then as reset_all
            reset_all sequence
registers   each address, reset values, writes to           each read against the model
            read-only and unused addresses, counter clears
            meeting increments
==========  ==============================================  ==============================================

14.2 Own checks
~~~~~~~~~~~~~~~

The project's own scripts cover the targets that the sign-off command does
not measure. They are listed below, and each must be seen to fail once on a
bad input.

===========  =========================================  ==================================================
Check        Runs on                                    Target
===========  =========================================  ==================================================
lanes3       the saturation run at LANES = 3, in the    ingest ratio 1.0 or more; a listed miss (0.82),
             project's own regression                   since LANES = 3 is not supported
scan shift   a shift simulation through each of the     each chain shifts a pattern end to end
             eight chains
four-state   a short four-state simulation after reset  no control output unknown after reset
frame bound  a testbench assertion in each run          centre at the weight lanes within 512 cycles
floorplan    the placed design and the flow settings,   utilization, keep-outs, pin sides, macro
             in CI                                      orientation, channel widths, chains, routing
                                                        layers
clock tree   the clock-tree and routed databases        insertion 3.5 ns at each sink, skew 0.6 ns outside
                                                        the schedule, each offset within 150 ps, hold cost
                                                        at the fast corner
utilization  the final layout                           45% in a 3:2 rectangle, hold buffers under 8% of
                                                        standard-cell area
===========  =========================================  ==================================================

14.3 Sign-off
~~~~~~~~~~~~~

Sign-off is run at level ``pcr`` at LANES = 4, in modes func and shift at the
corners ss_100C_1v60 (slow), tt_025C_1v80 and ff_n40C_1v95 (fast), with
extracted parasitics and 5% OCV. The design is signed off when that run
passes at every corner and the own checks above pass. The lanes3 run is
reported with its miss and its cause (section 2.5) and does not enter the
sign-off, because it judges a setting that the block does not support.

14.4 RTL freeze
~~~~~~~~~~~~~~~

The RTL is frozen at commit 2744de8, after the whole sign-off run on the
routed layout passed every check but the mutant bar. A later change to the
RTL needs a reason from a report, a review or a failing test, named in its
commit.

--------------------
15 The 90 MHz grade
--------------------

15.1 Function and clocks
~~~~~~~~~~~~~~~~~~~~~~~~

The 90 MHz grade, released as 1.2, is the function of release 1.1 for a chip
whose PLL runs core_clk at 90 MHz. Its RTL is release 1.1's RTL unchanged,
so ports, pin positions, outline, register map and ID register are those of
release 1.1, and the chip places it in the same slot. Every section above
holds for the grade except the figures given here. The clocks of the grade
are listed below.

========  ========  =========  =================  =====
Clock     Pin edge  Period     Setup uncertainty  Modes
========  ========  =========  =================  =====
core_clk  south     11.111 ns  0.40 ns            func
evt_clk   west      16.000 ns  0.48 ns            func
cfg_clk   north     50.000 ns  0.40 ns            func
scan_clk  south     40.000 ns  0.40 ns            shift
========  ========  =========  =================  =====

The port budgets are the chip's figures and stay those of section 9 and
Vryheid-PCR integration, section 6 (slot_ready 6.0 ns, slot_valid and
slot_data 5.3 ns, ptg_* 6.7 ns, evt_* 7.2 ns, cfg_* 27.5 ns), because the
neighbours' wires and clock-to-output do not shrink with the period. The
constraints of mode func are constraints/pcr90_func.sdc. It differs from
the release's only in the period of core_clk and in the bounds of section
15.2. Mode shift has no core_clk and uses the release's constraints.

15.2 Crossings and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

The Gray pointers of the FIFO keep their 6.0 ns bound, so that the spread of
a pointer's bits and the clock's own spread stay within one period of the
reading clock. The FIFO store, the bridge's levels and hold registers, the
reset detectors and the reset inputs are bounded at 11.0 ns, under the
11.111 ns period of core_clk. The minimum reset lengths of section 10.1
hold: 200 ns is 18 core_clk periods, and the read-side detector of the FIFO
sees an evt_clk reset within three core_clk edges (33.3 ns). The core side
of a register access takes about three core_clk cycles, under one cfg_clk
period at either frequency, so cfg_ack rises at C4 or C5 as Vryheid-PCR
interface, section 6.2, gives for 75 MHz.

15.3 Throughput and frame timeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ingest at LANES = 4 is four events a core cycle, 360 M events/s. The FIFO
is read at 90 M words/s against the 62.5 M words/s that evt_clk can bring.
The frame timeline of section 12.4 is counted in core cycles and holds
unchanged: the new centre reaches the weight lanes 334 cycles after the
frame boundary in the bench (3.71 us), and frames must last longer than
about 430 core cycles (4.78 us).

15.4 Implementation
~~~~~~~~~~~~~~~~~~~

The grade is synthesized at 11.111 ns from release 1.1's RTL and laid out
with the release's flow on release 1.1's core of 2,560.36 x 1,708.16 um,
which fixes the outline and the pins. Synthesis at the new period meets
every path that release 1.1's layout misses at 11.111 ns, so no RTL change
and no scheduled offset is needed (runs/grade_trial.rst). The figures of the
grade are listed below (run N5 for the layout, run N6 for sign-off).

===============================================  ======================
Figure                                           Grade
===============================================  ======================
Cells after synthesis                            28,320
Cells of the final netlist, without fill, taps   33,172
Standard-cell area, without fill and taps        363,889 um2
Utilization                                      45.36%
core_clk insertion at ss_100C_1v60               2.266 to 2.967 ns
core_clk skew outside the schedule at ss         0.463 ns
Scheduled offsets                                none (three candidates measured)
Hold buffers                                     109 cells, 0.12% of cell area
Setup slack, func, ss_100C_1v60                  +0.776 ns
Hold slack, ff_n40C_1v95                         +0.098 ns
===============================================  ======================

The skew schedule of the grade is grade/clock_schedule.tsv, with the same
three candidate groups as section 9.4, and runs/grade_schedule.rst gives
each group's path and realized figure at every corner.

15.5 Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's testbench is release 1.1's with one patch to the reference
model (grade/reset_groups_bench.patch). At 11.111 ns the reset_evt run
puts the words of two event resets into one symbol from some random
starts, and the patched model judges that symbol as Vryheid-PCR interface,
section 4.3, specifies: each reset loses a run of its own. With one reset
in a symbol its outcomes are those of the release's model. The stimulus,
the runs and every other check are unchanged.

Release 1.2 is signed off. Run S10, make signoff with --release from a
clean checkout of commit 96ffef5, gave SIGNOFF PASS for the grade's
configuration pcr90, in modes func and shift at every corner, with every
own check passing on its layout (runs/signoff_release.rst).

The items below stay listed with release 1.2, each with its record in
runs/.

- LANES = 3 is not a supported setting. Its ingest is 2.472 events a
  cycle, a ratio of 0.82 (make lanes3).
- The clock tree is balanced on the placement's estimate and not again
  after routing. The routed skew is 0.463 ns of the 0.6 ns allowed.
- The ECO stage of release 1.1 caps the new loads of each buffer only on
  the clock, so the reset bypass mux and one scan enable leaf took all 18
  new flops. Every limit holds, and the rule is to change for a next ECO.
- The grade's global routing ends 2 tracks over the adjusted capacity on 2
  gcell edges that still have free tracks. Detailed routing is clean.
- Figures on SRAM paths rest on the macros' typical-only Liberty and are
  estimates.

---------------------------------------
16 Spare cells and metal-only changes
---------------------------------------

16.1 Release 1.3
~~~~~~~~~~~~~~~~

Release 1.3 is the 75 MHz block for the chip's next mask set. It has
release 1.1's function, register map and ID value 0x02, in release 1.1's
outline and with its pins, so the chip places it in the same slot. It adds
what a functional fix after tape-out needs to be made in metal alone:
spare cells in the base layers, ID version bits that metal can set, and a
scripted stage that maps a change onto the spares. Every section above
holds for release 1.3 except where this section says otherwise. The
interface is that of release 1.1, and Vryheid-PCR interface is unchanged.

Release 1.3 is built from release 1.1's sources (the window total patches
applied to a copy) with one RTL patch of its own, spare/version_rtl.patch,
which puts the version field behind tie cells (section 16.3). It is
synthesized at 13.333 ns and laid out afresh on release 1.0's floorplan,
in release 1.1's core of 2,560.36 x 1,708.16 um with release 1.1's pin
table. Its sign-off configuration is ``pcr_spare``, with the limits of
``pcr``.

16.2 Spare islands
~~~~~~~~~~~~~~~~~~

Spare cells stand in islands, which are placed and fixed after the macros
and taps and before the first placement of the standard cells, so the
logic is placed around them. Each island fills two rows. Its cells are
listed below. The functions are the ones that the netlist uses most (the
scan flop with asynchronous reset, inverter, NAND, NOR, AND-OR-invert and
OR-AND-invert gates, and the mux and exclusive-or that stand in for the
many AND-OR selects and adders), plus the cells that a metal fix needs
and cannot add later: a strong buffer for a new long net, a delay cell for
hold and an antenna diode.

==========  ==============================  =============================================
Function    Cell                            Inputs
==========  ==============================  =============================================
dff0        sky130_fd_sc_hd__sdfrtp_1       CLK, D, SCD, SCE and RESET_B tied low
inv0        sky130_fd_sc_hd__inv_2          A tied low
nand0       sky130_fd_sc_hd__nand2_1        tied low
nor0        sky130_fd_sc_hd__nor2_1         tied low
aoi0        sky130_fd_sc_hd__a21oi_1        tied low
oai0        sky130_fd_sc_hd__o21ai_1        tied low
mux0        sky130_fd_sc_hd__mux2_1         tied low
xor0        sky130_fd_sc_hd__xor2_1         tied low
buf0        sky130_fd_sc_hd__buf_6          tied low
dly0        sky130_fd_sc_hd__dlygate4sd3_1  tied low
diode0      sky130_fd_sc_hd__diode_2        DIODE tied low
tie0, tie1  sky130_fd_sc_hd__conb_1         none; LO feeds the island's inputs
==========  ==============================  =============================================

Every spare input is tied through one of the island's own two tie
cells, never straight to a rail, and each tie cell keeps a free site on
both sides as in the rest of the layout. Outputs are left open. The spare
flop's clock is tied low and its reset held asserted, so it is no clock
sink and holds zero. Islands within 350 um of the register region under
the north gap hold a second flop (dff1), because register changes land
there. Every spare is named spare_i<island>_<function>, for example
spare_i07_nand0, and the islands are numbered in the order they are
placed. The generated table spare/spare_table.tsv lists each spare with
its island, cell, function and place.

The islands stand on a staggered grid. Rows of islands lie 175 um apart,
islands lie 350 um apart along a row, and every other row is offset by
175 um, starting at the core's south-west corner. On such a grid no point
is farther than 175 um (Manhattan) from a grid point, which leaves 25 um
for the island's own size and for the step to the nearest place where it
fits (within 58 um, between taps and outside the channels of section
11.3). The grid cannot serve the edge channels under and over the macros,
the gaps between them and the corners beside them, so islands are added
there, each at the place near the worst uncovered site that covers the
most sites, until every standard-cell site lies within 200 um of a whole
island. The distance from a site to an island is taken to the island's far
corner, so that every cell of the island lies within it. Islands added in
the edge channels may stand in the channel, since nothing outside it is
near.

The spare area counts in utilization, which stays 45% within the
floorplan check's one point. The spare area must lie between 1.5% and 3%
of the standard-cell area.

16.3 ID version field
~~~~~~~~~~~~~~~~~~~~~

The version field of the ID register (bits [15:8]) comes from the wrapper
pcr_version, placed in the register file beside its read mux. It holds
eight tie cells u_pcr_regs.u_version.g_bit[i].u_tie, one for each bit, and
connects bit i to the tie cell's HI output for a one and its LO output for
a zero. Synthesis keeps each tie cell and the net from it. The value stays
0x02, so the ID register reads 0x5043_0204 as in release 1.1. A metal-only
release sets a new version by moving one connection for each bit that
changes, from one output of that bit's tie cell to the other, for example
bit 0 from LO to HI for version 0x03.

16.4 Decap and fill
~~~~~~~~~~~~~~~~~~~

Decap and fill are physical cells with no function. Decap goes into the
free sites at the end of the global route stage, after the stage's repairs,
its antenna diodes and their legalization, so that those found sites beside
their gates. Each free run of sites takes the widest decap that fits
(decap_12, 8, 6, 4, then 3), except within 5 um of an island and in the
channels of section 11.3, which stay open for a metal fix and for routing.
Plain fill takes what is left at the finish. A repair on the routed layout
takes out the decap within 10 um of each cell that it adds or resizes, and
moves only those cells.

Neither decap nor fill counts in utilization, in the standard-cell area of
the hold-buffer share or in the hand-off netlist. The kit's merged LEF gives
decap class CORE, not CORE SPACER, so the project's scripts know decap by
its cell name.

16.5 Scan
~~~~~~~~~

The spare flops are the one exception to section 13. They are in no scan
chain, and the flow's constraint check, the scan stitching, the chain check
and the scan simulation pass over exactly the flops named spare_i*, and no
other. The chain check still fails on any other flop that is in no chain.

16.6 Metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change starts from release 1.3's routed and filled database.
The change is an RTL patch on release 1.3's sources. Synthesis first maps
the patched RTL onto the islands' cells alone, with every other cell barred.
The cones that differ from the layout's are compared by function, as for
release 1.1's ECO, and each of their gates is assigned to the nearest free
spare of its function, each new register to a spare flop. The spare's tie
connections are removed on the pins that it uses, and the new connections
are routed on met1 to met4. The stage moves, adds and removes no cell, fill
and decap included, so hold, slew and antenna faults can only be repaired
with spare buffers, delay cells and diodes, and by rerouting. Version bits
are moved on their tie cells as section 16.3 gives. The sign-off
configuration of such a release keeps base_layers, pins and outline frozen
against release 1.3's final database. Release 1.3 proves the stage on a
probe patch that is not released.

16.7 Figures and listed items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.3 are listed below (run V4 for the layout, run S11
for sign-off, run M6 for the probe).

===============================================  ======================
Figure                                           Release 1.3
===============================================  ======================
Cells after synthesis                            26,320
Spare islands                                    91, 8 with a second flop
Spare cells                                      1,191
Spare area                                       9,701 um2, 2.69%
Worst site to its nearest whole island           199.69 um
Decap                                            154,981 cells, 1,851,470 um2
Standard-cell area, without fill, decap, taps    359,988 um2
Utilization                                      45.27%
core_clk insertion at ss_100C_1v60               2.248 to 2.935 ns
core_clk skew outside the schedule at ss         0.450 ns
Scheduled offsets                                none
Hold buffers                                     118 cells, 0.14% of cell area
Setup slack, func, ss_100C_1v60                  +0.884 ns
Hold slack, ff_n40C_1v95                         +0.095 ns
Probe: spares used                               17 (2 flops, 11 gates, 4 buffers)
Probe: setup and hold after the change           +0.720 ns, +0.094 ns
===============================================  ======================

Release 1.3 is signed off. Run S13, make signoff with --release from a
clean checkout of commit 83ece2d, gave SIGNOFF PASS for ``pcr_spare`` in
modes func and shift at every corner, with every own check of this section
passing on its layout and on the probe (runs/signoff_release.rst).

The items below are listed with release 1.3, each with its record in runs/.

- The plan expected 45 to 75 islands. The reach is counted to an island's
  far corner and the edge channels under and over the macros need islands
  of their own, so 91 are placed (runs/spare_islands.rst).
- Each island holds one cell of each function, so a change that needs two
  gates of one function in one place takes the second from a farther
  island. The probe took one spare 213 um from the pins that it joins.
- The probe repaired slew with spare buffers. No hold or antenna fault
  arose at the real margins. Hold repair with spare delay cells was
  exercised by a drill at a 0.5 ns margin (three delay cells, run M7), and
  antenna repair with spare diodes has not run (runs/probe_metal_only.rst).
- The timer set-up that follows sign-off does not refresh its parasitics
  when the same session extracts a second time. The metal-only stage reads
  each new extraction under a name of its own, and the repair stages' line
  after a repair may show the timing before it. Sign-off times every layout
  afresh, so no signed-off figure rests on such a line.
- The probe runs sign-off's frozen, equivalence and timing checks and its
  own ID read-back. The testbench expects version 0x02 and is not run on
  the probe.

----------------------------------------------
17 Release 1.4, a metal-only functional change
----------------------------------------------

17.1 The change
~~~~~~~~~~~~~~~

Release 1.4 is release 1.3 with two functions requested for bring-up of the
chip, made in metal alone for a metal spin of the chip's mask set. Lane
switch-off (CONTROL[7:4], lane_off) takes a front-end lane out of service,
so that a lane stuck valid can no longer flood the map or the slot metrics,
and FIT_STATUS (address 0x06) tells whether the last fit was made and which
axes used the Gaussian fit. The ID version becomes 0x03. What software sees
is specified in Vryheid-PCR interface, section 10. Releases 1.0 to 1.3 stay
buildable and signed off as released. Release 1.5 (sections 17.6 and 17.7) is
the same change with its layout closed by repeaters on free logic spares.
The make targets of this section run at commit 45dd9c1, because release 1.6
(section 18) carries the change in its RTL and make no longer builds the
metal-only change.

The RTL change is eco/bringup_rtl.patch on release 1.3's sources (release
1.1's RTL with the window total patches and spare/version_rtl.patch,
applied to a copy by make). In the register file, lane_off stands beside
hist_shift on the register file's gated clock and is written by every
write of CONTROL, and FIT_STATUS is loaded at the fit's end with
WINDOW_TOTAL. The released read data is kept as it is, and the new fields
are ORed onto it. In the event FIFO the output register takes each lane's
event valid ANDed with the inverse of its lane_off bit, so every consumer
sees a switched-off lane as empty. The tracker gives out its two existing
registered choices of the Gaussian fit. The version comes from the tie
cells of section 16.3, with bit 0 moved from LO to HI. The bench change is
eco/bringup_bench.patch on release 1.3's bench. It gives the model both
functions and keeps the bench's twelve runs: the run registers goes on to
lane switch-off (each lane off alone, all lanes off, a stuck-valid lane,
writes in mid-frame and mid-symbol, parity from the lowest lane that is on,
no count of dropped events) and to FIT_STATUS (a fitted frame, a frame
below the floor, the centroid forced on one axis and on both, reads of
0x07 and the ID). Sixteen broken copies of the new logic,
eco/bringup_broken.tsv, must each fail that run (``make
metal-bench-broken``).

The change is made on release 1.3's routed, filled and decapped database by
the metal-only stage of section 16.6, under the rules of section 17.3. Its
sign-off configuration is ``pcr_metal``, with the limits of ``pcr``, modes
func and shift, the same corners, and a [frozen] table that keeps
base_layers, pins and outline against release 1.3's final layout.

17.2 Base layers and masks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base of a metal spin is the taped-out layout, not whatever the flow
builds today. A digest of release 1.3's layout as release run S13 made it,
metal/base_digest.txt, holds the die area, the number of components, a hash
of every row's cells (name, master, placement status, place and
orientation) and a hash of each GDS layer, computed over the cell hierarchy.
It is written by metal/base_digest.py and committed. Before the stage runs,
the rebuilt layout of release 1.3 is compared with it (``make
metal-base-check``), and the stage stops on any difference in the cells or
in a base layer.

The layers are classed as listed below. After the stage the layout of
release 1.4 is compared with the same digest (``make metal-masks``): its
cells must equal release 1.3's and no base layer may differ, and the layers
that differ are the masks of the metal spin.

=============  ==========================================================  ========
Class          GDS layers                                                  May change
=============  ==========================================================  ========
Base           wells, diffusion and taps, implants, poly, licon, area and  no
               boundary layers, via4, met5
Metal          li1, mcon, met1, via, met2, via2, met3, via3, met4          yes
=============  ==========================================================  ========

li1 and mcon may change because the kit's cell pins are on li1 and the
router's pin access vias stand on mcon.

17.3 Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized onto the logic masters of the islands alone,
as for the probe of section 16.6. Its registers and the inputs of the
layout's registers are compared with release 1.3's final netlist by
function. A changed input is first mended where the change meets it: at
the register's pin, or at a pin of a gate whose output reaches only that
register, the net is replaced by one of g, n | g, n & g, n & ~g, n | ~g,
n | (a & b), n & ~(a & b) or g ? a : n, where n is the pin's net, a is the
output of a new register and g and b are nets of the layout or of the
change's synthesis. The form that needs the fewest new gates is taken. Only
where none fits is the changed cone copied whole. Without this, synthesis
folds each new read-data field into the read multiplexer, and the copy of
the seven changed read-data bits and the four lanes took 284 gates. With it
the change takes 33 gates and 7 flops: one mux for each changed read-data
bit, an inverter and an AND-OR-invert gate for each lane, the muxes of
lane_off's writes and the loads of FIT_STATUS.

Before the stage runs, the change's cells are counted by function and by
region against the free spares of spare/spare_table.tsv within 200 um of
where each is needed. The place of a cell is the mean of the existing pins
that it joins and of the other cells of the change on its new nets, as the
stage places it. Its region is the module of the nearest named cell. The
count is metal/spare_budget.tsv, written by metal/budget.py and committed
(``make metal-budget``; ``make metal-budget-check`` compares a fresh count
with it).

New registers are spare flops. Each takes its clock from the nearest leaf
of its own clock tree (the register file's gated clock for lane_off, the
core clock for FIT_STATUS), its reset from the nearest leaf of the core
reset tree and never from the tree's root, which is the output of the reset
synchronizer's scan bypass mux, and its scan enable from the nearest leaf
of the scan enable tree. It joins the nearest chain of its own clock domain
by breaking that chain between two neighbouring flops that are not the
first stage of a synchronizer. The stage writes the new chain table, which
every scan check of release 1.4 reads, and the list of the spares that it
used. The flops of that list count as scan flops in every check, and the
exception of section 16.5 shrinks to the spare flops that stay free.

A net that misses the slew or load limit after routing is driven through
a free spare buffer within 140 um of its driver, the nearest pairs of net
and buffer first; the loads that move behind it are every load of a spare
driver, or the change's loads of a driver that the layout already had.
Where no buffer is free so near, two free spare inverters repeat the net,
one near the driver and one near the loads. Failing that, a free spare
delay cell takes the loads: the one nearest to the driver, within 140 um,
or, where the farthest load lies more than 280 um from the driver, the one
nearest to the middle of the wire, within 200 um, since next to the driver
it would only carry the long wire itself. Where neither is free, the
buffer nearest to the point half way to the loads takes them. The router
cures antennas with metal bridges alone, since its own cure may put a diode
over fill. Hold at the fast corner, at the change's data, scan data and
new reset pins, is repaired with spare delay cells, and antenna faults with
spare diodes. No cell is added, moved, resized or removed.

17.4 Targets of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target of the requirements holds for release 1.4 as for release 1.3.
The change's own targets, set from the synthesized change before the stage
ran, are listed below. The budget of spares is the count of
metal/spare_budget.tsv for the change's cells, and for repairs one buffer
and one diode for each new net, or existing net that the change loads,
longer than 300 um at the cells' estimated places, plus two, twice as
many inverters for pairs that stand in for a buffer, and two delay cells
for each new register plus two. The budget of rerouted nets counts
the change's new nets, the existing nets that it loads, the changed pins'
old nets, one tie net for each of its cells, two nets for each moved version
bit and four for each new register (clock, reset and scan enable leaves and
the chain link), plus three for each repair spare of the budget.

=====================================================  ===================
Target                                                 Value
=====================================================  ===================
Cells added, moved, resized or removed                 0
ID version                                             0x03, by bit 0's tie
Spare flops (dff)                                      7
Spare muxes (mux)                                      11
Spare NAND gates (nand)                                10
Spare inverters (inv)                                  6
Spare AND-OR-invert gates (aoi)                        4
Spare NOR gates (nor)                                  2
Spare buffers for slew and load (buf)                  at most 17
Spare inverters in pairs for slew and load (inv)       at most 34
Spare delay cells for hold (dly)                       at most 16
Spare diodes for antennas (diode)                      at most 17
Nets rerouted                                          at most 404
Base layers against the digest of release 1.3          unchanged
=====================================================  ===================

``make metal-budget-used`` compares the spares that the stage used, by
function, and the nets that it rerouted with these budgets.

17.5 Figures and listed items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.4 are listed below, from run X24 (the stage's
layout), run S16 (sign-off's timing, size and power on it, with --record),
run S15 (the whole sign-off of X23's layout, which differs from X24 only in
the repeaters of five nets) and the make targets named.

===============================================  =========================
Figure                                           Release 1.4
===============================================  =========================
Cells added, moved, resized, removed             none (S15, frozen; X24's
                                                 stage)
Base layers against release 1.3's digest         equal (make metal-masks)
Masks that change                                li1, mcon, met1 to met4
                                                 and the vias between them
Spares used                                      63: 7 flops, 11 muxes, 10
                                                 NAND, 10 inverters (4 as
                                                 repeaters), 4 AND-OR-
                                                 invert, 2 NOR, 12 buffers,
                                                 7 delay cells (as
                                                 repeaters)
Spares left free                                 946, with the 182 tie cells
Nets rerouted                                    150 (X24's stage)
Setup slack, func, ss_100C_1v60                  +0.869 ns (S16)
Hold slack, ff_n40C_1v95                         +0.093 ns (S16)
core_clk insertion at ss_100C_1v60               2.248 to 2.947 ns
core_clk skew outside the schedule at ss         0.462 ns
Clock pin slew at tt_025C_1v80                   0.142 ns at most
Power on the workload                            84.4 mW (S16, estimate)
Nets over the slew or load limit at ss           2, worst 2.02 ns (X24)
===============================================  =========================

Release 1.4 is not signed off. The items below are listed with it, each
with its record in runs/.

- Two nets that the change loads stay over the slew or load limit at
  ss_100C_1v60, so sign-off's electrical check fails: write-data bit 7 of
  the register bridge, repeated by a spare delay cell whose output carries
  about 600 um to lane_off[3]'s write mux (2.02 ns, 0.14 pF against
  0.10 pF), and that mux's select from the CONTROL decode's nand2_1
  (1.68 ns). The mux stands 350 um from its flop, since the read-data muxes
  took the free muxes around the register bridge, and no spare buffer,
  delay cell or inverter is left within 200 um of the bridge. Run X23 left
  seven such nets (worst 2.29 ns); spare delay cells as repeaters took five
  of them in X24 (runs/metal_release14.rst, design review case 40). The
  write mux, or a read-data mux so as to free a mux by the bridge for it,
  as three NAND functions on spare OR-AND-invert cells cleared the two but
  added nets that took repeaters from the same short supply, and left five
  or six others (hand runs X25 to X28, not kept): every spare buffer, delay
  cell and inverter of the four islands nearest to the bridge is in use.
- Seven delay cells repeat nets for slew, within the 16 budgeted for hold.
  With the 12 buffers and the 2 pairs of inverters, 21 repeaters stand
  against the 17 buffers (or pairs) budgeted for slew and load: over that
  budget. The budget judge counts each function alone and does not see it.
- The count before layout (metal/spare_budget.tsv) shows four groups short
  of free spares within 200 um: the read-data muxes, the lane_off flops and
  the NAND gates of FIT_STATUS's loads.
- The stage's base check was seen to fail, on a diode that the router's own
  antenna cure put over fill (runs X10 and X11); the router now cures
  antennas with metal bridges alone.
- The rows of ``pcr_metal`` in runs/signoff.csv are run S16's. Release 1.4's
  release run S17 (runs/signoff_release.rst) passed every check of
  ``pcr_metal`` but electrical (30 passed, record among them), every own
  check but the stage's verdict, and every bad input failed as it must.

17.6 Release 1.5, repeaters on free logic spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is release 1.4's function, RTL and bench on the same metal spin
of release 1.3, with the change's layout closed so that ``pcr_metal`` signs
off in full. The ID version stays 0x03. Release 1.4's repair knew three
kinds of repeater and handed them out net by net after the first route, so
the buffers, delay cells and inverters near the register bridge went to
nets that farther spares could have served, and two nets stayed over the
limit. Release 1.5 plans the repeaters of the whole change at once, before
the first route, and also uses the free logic gates of the islands.

A free inverting gate is an inverter when its side inputs sit at their
non-controlling value on its own island's tie cells, and an exclusive-or
with one input low is a buffer. The forms are listed below. Side pins at
LO stay on the tie net that they had as free spares. Side pins at HI go to
a net on the HI output of the tie cell that feeds the spare's row, named
spare_iNN_tie0_high or spare_iNN_tie1_high. Inputs are never joined, since
that doubles the load on the driven net.

=========  ===============  ===========  =================  ===========
Function   Master           Driven pin   Side pins          Polarity
=========  ===============  ===========  =================  ===========
buf0       buf_6            A            none               buffer
inv0       inv_2            A            none               inverter
dly0       dlygate4sd3_1    A            none               buffer
nand0      nand2_1          A            B at HI            inverter
nor0       nor2_1           B            A at LO            inverter
xor0       xor2_1           A            B at LO            buffer
aoi0       a21oi_1          B1           A1, A2 at LO       inverter
oai0       o21ai_1          B1           A1, A2 at HI       inverter
=========  ===============  ===========  =================  ===========

The kinds are ranked by the maximum capacitance of their output in the
slow corner's Liberty, which sets how far each can drive. Kinds within 15%
of each other form one class, in which the forms that need only a tie's
low output come first. The ranking that results is given below.

=====  ============================  ===================  ============
Rank   Kinds                         Maximum load (ss)    Reach
=====  ============================  ===================  ============
1      buf_6                         495 fF               about 2.2 mm
2      inv_2                         210 fF               about 900 um
3      dlygate4sd3_1, nand2_1        101 fF, 93 fF        about 400 um
4      nor2_1, xor2_1, a21oi_1,      50, 46, 45, 48 fF    about 200 um
       o21ai_1
=====  ============================  ===================  ============

The reach is the wire that fills 85% of the maximum load at 0.19 fF/um,
the figure that release 1.4's routed nets gave at ss. The planner,
metal/repeaters.py, takes the change after the stage has assigned its
cells to spares and connected them, and estimates the load of every net of
the change at ss: the box around its pins for a net that the change drives,
or the net's routed wire before the change plus the distance from each new
load to the nearest pin already on it for a net that the layout already
had. A net over 85% of its driver's maximum load gets a chain of free
spares. The change's loads within 40 um of the driver stay on it, and so
do the existing loads, so that only far loads sit behind repeaters (on the
CONTROL decode, the far write-mux selects). Each stage drives only the next
one, within the reach of its own master, and the last stage drives the far
loads. Chains with the fewest stages are taken first, then those of the
highest rank, then the shortest wire. The chain must not invert, and the
equivalence of sign-off proves the polarity of every net. The nets are
planned with the farthest loads first, and a spare is used once. A chain
that holds a logic gate never carries a scan data pin, so that the chain
traces still pass through buffers, inverters and delay cells alone.

The plan is the count of repeaters: it runs inside the stage, on the
stage's own assignment, and a net that no chain of free spares serves
stops the stage before anything is routed. The plan and its setup are
committed as metal/repeater_count.tsv and metal/repeater_setup.json
(``make metal-count-table``). ``make metal-count-check`` compares the
stage's count with them, ``make metal-count-replan`` plans the committed
setup again, and ``make metal-count-bad`` plans it with the logic-gate kinds
barred, which must come out short in the register bridge's region.

After the first route every chain is timed at ss. A chain through which the
worst setup slack falls under +0.2 ns on the stage's timer is taken out
again, its spares are barred, and its net is planned again. A net that
still misses a slew or load limit is planned again from its present driver,
with the margin cut by a fifth in each of three rounds. Hold and antenna
repairs are those of release 1.4.

A repeater gate keeps exactly the side pins that its form names on its own
island's tie at the value named, and every other input is off the ties. An
unused spare keeps every input on a tie and its output open. The stage
checks this before it routes, and ``make metal-check-spares`` on the final
layout, with the form of each spare in use from the stage's list. Its bad
inputs are an unused spare with an input off its tie (``make
metal-check-spares-bad``) and a repeater gate with its driven input on a tie
(``make metal-check-spares-repeater-bad``).

17.7 Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target of release 1.4 holds for release 1.5, and sign-off's
electrical check must pass at every corner in both modes. The change's
cells keep their budget from section 17.4. The repeaters' budget is the
count, by function, with no allowance: a repair round that needs a spare
beyond it fails ``make metal-budget-used``. Hold and antennas keep their
allowances. The rerouted nets are counted as in section 17.4, with three
nets for each spare of the count and of the allowances. The budget is
metal/spare_budget.tsv, written from the cones and the count by
metal/budget.py (``make metal-budget``) before the stage's layout is judged.

=====================================================  ===================
Target                                                 Value
=====================================================  ===================
Cells added, moved, resized or removed                 0
ID version                                             0x03, by bit 0's tie
Spares of the change's logic                           as in section 17.4
Repeater buffers (buf)                                 14
Repeater inverters (inv)                               3
Repeater delay cells (dly)                             6
Repeater NOR gates (nor)                               1
Other repeater kinds                                   0
Spare delay cells for hold (dly)                       at most 16
Spare diodes for antennas (diode)                      at most 17
Nets rerouted                                          at most 323
Worst setup slack through a repeater at ss             +0.2 ns at least
Nets over the slew, load or fanout limit               0
Base layers against the digest of release 1.3          unchanged
=====================================================  ===================

---------------------------------------
18 Release 1.6, one filter gain per fit
---------------------------------------

18.1 The correction
~~~~~~~~~~~~~~~~~~~

Release 1.6 is the 75 MHz block with release 1.5's function, register map
and ports, and one correction in the filter of section 6.6. One multiplier
forms both products of a fit: it registers the x product at the end of the
step STEP_FILTER_Y and the y product one cycle later. Releases 1.0 to 1.5
read g from the register in each of those cycles, so a FILTER_GAIN write
that the core serves at the edge between them filters x with the old gain
and y with the new one, against section 6.6 and case 18 of Vryheid-PCR
interface, section 9.1. Release 1.6 copies g once, at the end of the step
STEP_FILTER_X, and both products use the copy, so every fit takes the old or
the new gain on both axes. The ID version becomes 0x04.

The other register fields that an operation of several cycles reads were
read in the RTL for the same fault, and neither has it. WINDOW_FLOOR is
compared with the window total at one edge, at the floor step, and the made
flags of WINDOW_TOTAL and FIT_STATUS follow from that one decision.
hist_shift is read once for each word of a roll, and that word's four
history values and the window sums' newest frame come from the same
registered value, so a write during a roll takes effect from one word on,
as case 17 of Vryheid-PCR interface, section 9.1, allows.

18.2 Build and layout
~~~~~~~~~~~~~~~~~~~~~

The RTL change is eco/filter_gain_rtl.patch and the bench change
eco/filter_gain_bench.patch, applied by make after the bring-up patches of
release 1.4 to a copy of release 1.3's sources. The copy of the gain is five
flops on the tracker's gated clock, without reset, since each fit loads it
before its first use.

A metal-only change on release 1.3's layout cannot carry the correction.
The copy sits between the gain and the filter's multiplier, so every product
bit's cone changes, and the metal-only stage's cone comparison against
release 1.3's netlist stopped at the D pin of product bit 12 (run X31). Release 1.6 is
therefore synthesized and laid out afresh, as release 1.3 is: release 1.3's
settings, its 91 spare islands in the same places, its skew schedule and
repair, in release 1.1's outline with release 1.1's pins, with the ID
version on the tie cells of section 16.3 (bits 0 and 1 on LO, bit 2 on HI).
Its sign-off configuration is ``pcr_fix``, with the limits of ``pcr``,
modes func and shift and the same corners.

Release 1.6 is a new layout, so it needs new base masks, and a chip on
release 1.3's base layers keeps the fault with release 1.5 as its metal
spin. Release 1.6 carries release 1.5's function in its RTL, so the
metal-only change of releases 1.4 and 1.5 (metal/metal.mk and the scripts
and tables that it names, signoff/pcr_metal.toml and
eco/bringup_broken.tsv) is no longer built by make, make signoff or CI.
Those files stay as they are and run at commit 45dd9c1, where make signoff
rebuilds release 1.5 and runs its sign-off, which no release run has yet
passed. The digest of release 1.3's base layers, on which release 1.5's
masks rest, stays in make signoff (``make metal-base-check``, with a moved
cell that must fail in ``make metal-base-bad``), and so do release 1.3's
probe of the metal-only stage and release 1.1's ECO, whose abstract is the
slot that releases 1.2, 1.3 and 1.6 keep.

18.3 Verification
~~~~~~~~~~~~~~~~~

The bench change keeps the twelve runs. The run fit serves FILTER_GAIN
writes through the fit of frames with a spot that moves on both axes, and
checks every centre against the model's fit with the old gain on both axes
and with the new gain on both axes. A centre that is neither fails the run,
and so does a sweep that leaves a core_clk edge between the window sums and
the report without a served write. ``make fix-bench-bad`` runs the fit run
on release 1.5's filter, which must fail. The broken copies of
eco/filter_gain_broken.tsv, which are release 1.4's broken copies of the
bring-up logic with the version row set for 0x04 and two copies of the
gain copy (loaded in every cycle, and loaded a step late), must each fail
their run (``make fix-bench-broken``).

The own checks of sections 14.2 and 16 run on release 1.6's final layout as
on release 1.3's: ``make fix-check-clocks``, ``fix-check-final``,
``fix-read-views``, ``fix-scan-sim-final``, ``fix-xsim``,
``fix-check-islands`` (with the version ties at 0x04), ``fix-table-check``
(the spare table against release 1.3's) and ``fix-check-outline`` (the
abstract against release 1.1's). Sign-off's frozen check keeps the pins and
outline of release 1.3's final layout. CI places release 1.6, proves its
placed netlist equal to its RTL, runs sign-off's early check and the
floorplan check on it, and runs the bench, ``make fix-bench-bad`` and eight
of the broken copies.

18.4 Targets
~~~~~~~~~~~~

Every target of the requirements holds for release 1.6 as for release 1.3,
with the targets below.

=====================================================  ===================
Target                                                 Value
=====================================================  ===================
ID version                                             0x04
Spare islands and cells                                as release 1.3's
                                                       table
Outline and pins                                       release 1.1's, and
                                                       release 1.3's by
                                                       sign-off's frozen
                                                       check
Gain of both axes of a fit                             one value
=====================================================  ===================
