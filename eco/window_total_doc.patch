diff -ruN a/doc/design_review.rst b/doc/design_review.rst
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -123,6 +123,30 @@
      leaf), and gated sinks five.                              where the balance placed one.
 ===  ==============================================  ========  ============================================  ================
 
+The window total ECO of release 1.1 was reviewed in the same way, against
+the requirements, the specification and the RTL patch alone. No fault was
+found in the RTL patch. The cases below were found in what came with it at
+the time, and each is fixed in release 1.1.
+
+===  ==============================================  ========  ============================================  ==================
+No.  Failing case                                    Severity  Fix                                           Covered by
+===  ==============================================  ========  ============================================  ==================
+19   The release 1.0 testbench and model on the      serious   The model predicts ID version 0x02 and the    every run
+     patched RTL: the first ID read returns                    runs follow it.
+     0x5043_0204 against 0x01 expected, and seven
+     of the twelve runs fail.
+20   A WINDOW_TOTAL that never loads passes every    serious   The model keeps the last fit's total and      fit, reset_core,
+     run, since the model reads 0 at an unused                 flag, and the runs read the register after    registers, every
+     address and the register run reads 0x05 only              fits made and not made, at and after the      run after its
+     before the first frame.                                   load's cycle and after a core reset.          drain
+21   The interface still gives ID version 0x01,      minor     Vryheid-PCR interface gives the register,     document
+     no register at 0x05, and says that unlisted               its fields, reset value and the read that
+     addresses read 0.                                         meets its load, and the ID version 0x02.
+22   The ECO's 18 new flops make chain 3 842 flops   minor     Section 13 of the specification gives the     scan shift on the
+     long against 823 or 824, where section 13                 1.1 chain lengths; shift takes 18 cycles      ECO layout
+     says the core chains are balanced.                        more.
+===  ==============================================  ========  ============================================  ==================
+
 The 90 MHz grade's plan was reviewed in the same way, against the
 requirements, the plan and the measured figures of release 1.1. Release
 1.1's own cases, 19 to 22, stand in its patched documents (make eco-src).
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -208,12 +208,13 @@
 =======  ===================  ======  ============================================  ===========
 Address  Name                 Access  Fields                                        Reset
 =======  ===================  ======  ============================================  ===========
-0x00     ID                   RO      [31:16] 0x5043, [15:8] version 0x01, [7:0]    0x5043_0104
+0x00     ID                   RO      [31:16] 0x5043, [15:8] version 0x02, [7:0]    0x5043_0204
                                       LANES
 0x01     CONTROL              RW      [3:0] hist_shift                              0x0000_0000
 0x02     FILTER_GAIN          RW      [4:0] gain                                    0x0000_0008
 0x03     WINDOW_FLOOR         RW      [16:0] floor                                  0x0000_0040
 0x04     CENTER               RO      [10:0] x, [26:16] y                           0x03E0_03E0
+0x05     WINDOW_TOTAL         RO      [16:0] total, [31] made                       0x0000_0000
 0x08     FIFO_DROPS           RC      [31:0] words dropped at the full FIFO         0x0000_0000
 0x09     UPDATE_DISCARDS      RC      [31:0] map events discarded at the full       0x0000_0000
                                       update queue
@@ -240,6 +241,8 @@
 ===============  =====================================================================
 Field            Meaning
 ===============  =====================================================================
+version          0x02 in release 1.1 and 0x01 in release 1.0, which has no
+                 WINDOW_TOTAL.
 hist_shift       Right shift applied to a finished 16-bit count before it is stored in
                  history, saturated at 255. It is read by each roll.
 gain             Filter gain g in sixteenths. Values above 16 act as 16. Gain 16
@@ -248,6 +251,11 @@
                  for which a fit is made and reported.
 CENTER           The filtered centre used by the weight lanes, in 1/64 pixel, x and y
                  from the same fit.
+total            Window total of the last fit that ended, made or not. It is loaded
+                 at the core_clk edge at which that fit ends.
+made             1 when that fit was made, with its total at or above WINDOW_FLOOR, so
+                 the centre was updated and a pointing report sent. 0 when the total
+                 was below the floor. It is loaded with total, from the same fit.
 FIFO_DROPS       Counts at most 15 dropped words between two accepted words.
 UPDATE_DISCARDS  Counts events, not words. Events ignored during the initialization
                  walk are not counted.
@@ -348,13 +356,16 @@
      WINDOW_FLOOR during a fit.      order is free.
 19   A read of CENTER while a fit    The read returns the old or the new centre, and x and y
      updates the centre.             always come from the same fit.
-20   A new request while the block   The request is held until the acknowledge synchronizer
+20   A read of WINDOW_TOTAL served   The read returns the previous total and made flag, and a
+     at the core_clk edge at which   read served one cycle later returns the new ones. Both
+     a new total is loaded.          fields always come from the same fit.
+21   A new request while the block   The request is held until the acknowledge synchronizer
      still sees the previous         reads low, then served.
      acknowledge.
-21   cfg_rst_n during an access.     The access completes whole in the core domain or is
+22   cfg_rst_n during an access.     The access completes whole in the core domain or is
                                      dropped whole, and no partial value is written or
                                      returned. cfg_ack is low.
-22   core_rst_n during an access.    cfg_ack stays low and the access is served after the
+23   core_rst_n during an access.    cfg_ack stays low and the access is served after the
                                      reset. An access that the core served just before the
                                      reset is either acknowledged with its result from before
                                      the reset or served again after it, and the order is free.
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -82,8 +82,8 @@
                   symbols, skid buffer
 ptg_out           registered centre and valid                                     core_clk           150
 cfg_bridge        four-phase request/acknowledge, synchronizers                   cfg_clk, core_clk  600
-pcr_regs          ID, control, filter gain, floor, weight thresholds, status      core_clk, gated    3,850
-                  counters
+pcr_regs          ID, control, filter gain, floor, window total, weight           core_clk, gated    3,850
+                  thresholds, status counters
 wrappers          clock muxes, clock gates, reset synchronizers, synchronizers,   all                100
                   scan-out gates, SRAM wrappers
 Total                                                                                                37,000
@@ -367,6 +367,10 @@
 Otherwise the centroid of each axis is qx = min(floor(64*Mx / T), 4095) and
 cx = 64*ox + qx, and likewise for y.
 
+At the core_clk edge at which a fit ends, made or not, T and whether the fit
+was made are loaded together into the register WINDOW_TOTAL (Vryheid-PCR
+interface, section 7).
+
 6.4 Log table
 ~~~~~~~~~~~~~
 
@@ -888,8 +892,11 @@
 Every flop is a scan flop. The flops are stitched by placement into eight
 chains, with core_clk flops in chains 0 to 5, evt_clk flops in chain 6 and
 cfg_clk flops in chain 7, so that no chain crosses a domain. The core chains
-are balanced in length. In mode shift scan_clk (25 MHz) reaches all flops
-through the clock mux at each functional clock root, the clock gates are
+are balanced in length in release 1.0. The 18 flops that the window total
+ECO adds in release 1.1 join chain 3 at the link nearest to them, so chain 3
+holds 842 flops and the other core chains 823 or 824. In mode shift
+scan_clk (25 MHz) reaches all flops through the clock mux at each
+functional clock root, the clock gates are
 opened by their test enable, which is driven by scan_en, and the reset
 synchronizers are bypassed. The SRAM macros are not on the chains. scan_out is
 forced low outside scan_mode by an AND gate, so that it carries no functional
@@ -933,15 +940,17 @@
             with several lanes in one cycle, slots 20 to
             31
 fit         spots at the array edges and corners, a dark    each centre and report against the model,
-            window, saturated and flat windows, a peak on   bit-exact, and each weight at centres off
-            the window edge, counts on odd window rows      the quarter-pixel grid
-            only from an even window column, centres at
-            53/64 and 57/64 of a pixel
+            window, saturated and flat windows, a peak on   bit-exact, each weight at centres off the
+            the window edge, counts on odd window rows      quarter-pixel grid, WINDOW_TOTAL after each
+            only from an even window column, centres at     fit, and reads of it served in the cycle of
+            53/64 and 57/64 of a pixel, fits made and not   a fit's end (old value) and the cycle after
+            made in turn with reads of WINDOW_TOTAL timed   (new value)
+            to the cycles around each fit's end
 reset_core  from an arbitrary state, core_rst_n alone at    FIFO emptied, no stale or partial word, slot
             200 ns in mid-traffic and in each cycle of a    stream realigned, pending register access
             crossing, ending in an odd symbol, during a     served after the reset, registers at their
-            roll and during the initialization walk, an     reset values, spot frames against the model
-            access in the first cycle after
+            roll and during the initialization walk, an     reset values (WINDOW_TOTAL 0 in the first
+            access in the first cycle after                 access), spot frames against the model
 reset_evt   from an arbitrary state, evt_rst_n alone at     no replayed or overwritten word, core
             64 ns in mid-traffic and in each cycle of a     undisturbed
             crossing, an access in the first cycle after
@@ -955,8 +964,8 @@
             pattern into each scan_in with scan_mode and    length found from its pattern and every later
             scan_en high and scan_clk at 40 ns, then the    bit at that length; then as reset_all
             reset_all sequence
-registers   each address, reset values, writes to           each read against the model
-            read-only and unused addresses, counter clears
+registers   each address, reset values, writes to           each read against the model, WINDOW_TOTAL
+            read-only and unused addresses, counter clears  unchanged by a write
             meeting increments
 ==========  ==============================================  ==============================================
 
@@ -1004,6 +1013,12 @@
 RTL needs a reason from a report, a review or a failing test, named in its
 commit.
 
+Release 1.1 changes the RTL by one ECO, the register WINDOW_TOTAL and the
+ID version 0x02, because WINDOW_FLOOR could only be set without sight of
+the total that the fit compares with it. The change is a patch on the
+frozen RTL of release 1.0, and it is placed and routed on the routed
+database of release 1.0, whose cells stay where they are.
+
 --------------------
 15 The 90 MHz grade
 --------------------
