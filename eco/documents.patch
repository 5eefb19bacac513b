diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -158,7 +158,7 @@
      - pclk
      - 0 to 4.5 ns
      - 0 to 4.5 ns
-   * - ``scan_in[i]``, ``scan_out[i]``, and all ports in shift
+   * - ``scan_in[i]``, ``scan_out[i]``, and in shift every port but the clocks and ``scan_mode``
      - the chain's clock, ``scan_clk`` in shift
      - 0 to 50%
      - 0 to 50%
@@ -203,7 +203,8 @@
   level is low, or which enters reset during the access
 * a snapshot read with no answer after 32 wait states, which also sets the clock-lost bit of that domain in ``STATUS``
 
-``pready`` stays low while ``presetn`` is asserted, and no access is taken.
+While the reset passes its synchroniser, up to four ``pclk`` cycles after ``presetn`` falls, an access can still end.
+After that ``pready`` stays low until the pin rises, and no access is taken.
 
 Registers
 =========
@@ -387,6 +388,8 @@
 17     parity error seen (sticky, cleared by ``CLEAR`` bit 9)
 =====  =============================================================
 
+Bits 1:0 follow a change of bits 15:8 one ``clk_fec`` cycle later.
+
 Configuration transfers
 =======================
 
@@ -408,7 +411,7 @@
 ==============
 
 A read between 0x100 and 0x20C asks the owning domain for the value. The domain captures it in one cycle of its clock.
-The fields of one register therefore agree with each other, and a 32-bit counter is read whole. Different registers are
+The fields of one register therefore come from one cycle, and a 32-bit counter is read whole. Different registers are
 captured at different times. The access ends with the value when the answer arrives, or with an error as listed under
 `APB access`_.
 
@@ -438,7 +441,11 @@
     The ``pclk`` registers return to their reset values and are sent to both domains again, which disables all lanes
     until you write ``LANE_ENABLE``. The counters and status of the other domains are kept, the lock-lost bits
     included, except that the disabled lanes return to HUNT. An access that starts in the first cycle after the pin
-    rises is served, with up to three extra wait states while the reset synchroniser releases.
+    rises is served, with up to three extra wait states while the reset synchroniser releases. A bridge whose clock is
+    stopped keeps the acknowledge of a transfer from before the reset. The reset configuration reaches that domain
+    once its clock runs again and the bridge has dropped the acknowledge, and ``STATUS`` bit 8 (or 9) stays 1 until
+    then. A snapshot read of that domain that starts in the first cycles after the pin rises waits, and ends after 32
+    wait states with ``pslverr``, zero data and the clock-lost bit set.
 
 A ``pclk`` register can be read and written during a reset of ``rst_core_n`` or ``rst_fec_n``. A write made then is
 sent once the domain is available again.
@@ -460,7 +467,8 @@
    * - ``CLEAR`` written during a transfer, or twice before one starts
      - Each bit written as 1 is carried by exactly one later transfer. The bits of several writes are merged.
    * - a counter clear and an increment in the same cycle
-     - The counter becomes 0.
+     - The counter becomes 0. A lane's count follows its event by one ``clk_core`` cycle, so a clear in the event's own
+       cycle leaves the event counted.
    * - a sticky bit cleared and set in the same cycle
      - The bit becomes 0.
    * - ``CLEAR`` bit s in the cycle in which lane s leaves LOCKED
@@ -505,7 +513,8 @@
    * - a snapshot read with a stopped clock
      - After 32 wait states the access ends with ``pslverr`` and zero data, and the clock-lost bit is set. The request
        stays raised until the domain answers, and that late answer is discarded. A later read of the same domain waits
-       for it and times out again while the clock is stopped.
+       for it and times out again while the clock is stopped. A read that starts after ``presetn`` while the bridge
+       still holds an acknowledge from before the reset raises no request and ends in the same way.
    * - ``presetn`` while a transfer is in flight
      - The transfer is abandoned and the register file sends the reset configuration once the domain has dropped its
-       acknowledge.
+       acknowledge, which a domain whose clock is stopped does only after the clock runs again.
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -225,7 +225,8 @@
 count stays at 4 through HUNT and VERIFY, and it clears when the lane locks again or is reset or disabled. A lane that
 sees no valid cycle for 512 consecutive ``clk_core`` cycles counts a miss, which sends VERIFY to HUNT and adds one to
 the miss count in LOCKED. The 512-cycle count then starts again. After a reset or an enable the correlator decides
-nothing until its window and pipeline hold only symbols received since. This keeps a lane from locking on stale history.
+nothing until its window and pipeline hold only symbols received since. The first window that it decides is the first
+whose L symbols ending at slot 0 were all received since. This keeps a lane from locking on stale history.
 
 While the lane is LOCKED its counters count:
 
@@ -244,9 +245,9 @@
 flags to fit the cycle. They run on the ungated ``clk_core``, which lets a reset or a clear reach them while the lane
 is idle.
 
-A lane is *writing* from the first multiframe start after it enters LOCKED. That is the first frame numbered 0 mod 4 to
-begin after the lane has been numbered by the frame reference once. It stops writing when it leaves LOCKED, when it is
-disabled, or when the frame reference renumbers, and in the last case it starts again at its next multiframe start.
+A lane is *writing* from the first multiframe start after it enters LOCKED, which lies in the first frame numbered
+0 mod 4 to begin after that. It stops writing when it leaves LOCKED, when it is disabled, or when the frame reference
+renumbers, and in the last case it starts again at its next multiframe start.
 
 One cycle after the input register, each lane presents its lane bus to the crossbar straight from flops.
 
@@ -288,19 +289,26 @@
 ---------------
 
 The frame reference gives all locked lanes the same frame numbers. When no lane is the anchor and a lane enters
-LOCKED, that lane becomes the anchor, and the frame in which it locked is frame 0. The reference is the anchor's
-frame position and frame number, registered once. Because the anchor's position advances on its valid cycles, gaps
-common to all ``rx_valid`` inputs move the lanes and the reference together.
-
-At the end of each of its frames, a locked lane takes the number of the reference frame whose start is nearest to its
-own next start: the anchor's current frame number while the anchor is in the first half of its frame, and that number
-plus one in the second half. Under legal skew the nearest start is at most 40 cycles away.
-
-When the anchor leaves LOCKED or is disabled, the lowest-numbered locked lane becomes the anchor. Its position and
-number then become the reference. Numbering stays continuous, and any drift of the old anchor, for example symbols
-lost in a fade, is dropped. In the same cycle the reference pulses *renumber*, and all lanes stop writing and start
-again at their next multiframe start under the new numbering. With no locked lane left the reference idles, and the next
-lock starts again from frame 0.
+LOCKED, that lane becomes the anchor, and the frame in which it locked is frame 0. If several lanes enter LOCKED in
+that cycle, the lowest-numbered one becomes the anchor. The reference is the anchor's frame position and frame number,
+registered once. Because the anchor's position advances on its valid cycles, gaps common to all ``rx_valid`` inputs
+move the lanes and the reference together.
+
+In the valid cycle that holds the last symbol of each of its frames, a locked lane takes the number of the reference
+frame whose start is nearest to its own next start: the anchor's current frame number while the anchor is in the first
+half of its frame, and that number plus one in the second half. Under legal skew the nearest start is at most 40
+cycles away. A lane in VERIFY follows the same nearest number, or frame 0 while no lane is the anchor, so it enters
+LOCKED already numbered.
+
+When the anchor leaves LOCKED or is disabled, the lowest-numbered locked lane becomes the anchor, and its position and
+number become the reference. In the same cycle the reference pulses *renumber*, and all lanes stop writing and start
+again at their next multiframe start under the new numbering. A lane that enters LOCKED in the cycle in which the
+anchor leaves counts as locked for the handover. Because a lane is numbered from VERIFY on, one that has locked but not
+yet reached a frame end can take over with continuous numbering. While the anchor is not locked, which is the cycle of
+a handover, the reference holds its frame number and position. A disabled anchor, whose lane is held in reset,
+therefore passes no frame 0 to the reference. Numbering is continuous across every handover, and any drift of the old
+anchor, for example symbols lost in a fade, is dropped. Only when no lane is locked does the reference idle, and the
+next lock then starts again from frame 0.
 
 Compaction crossbar and queue write
 -----------------------------------
@@ -381,9 +389,10 @@
 bridge loads the whole set in one cycle. A read of a status or counter register of another domain is a snapshot: the
 request carries the offset, and the bridge decodes it in one cycle of its clock, captures the value into a holding
 register in the next and acknowledges. The reset state of an acknowledge means "no answer", and a domain in reset cannot
-complete a request. The register file sees the ``rst_core_n`` and ``rst_fec_n`` pins and both ready levels
-through synchronisers without a reset, which are valid in the first cycle after ``presetn``. The
-register map and the outcome of each access are given in *Deframer interface*.
+complete a request. The register file sees the ``rst_core_n`` and ``rst_fec_n`` pins, both ready levels and the
+four acknowledge levels (configuration and read, from each bridge) through synchronisers without a reset, which show the
+true levels from the first cycle after ``presetn``. It raises a request only while it sees the acknowledge of that
+handshake low. The register map and the outcome of each access are given in *Deframer interface*.
 
 Each lane has a sticky lock-lost flag, read as ``LANE_STATUS[s]`` bit 3. It is set in the cycle in which the lock state
 leaves LOCKED by the fourth consecutive miss. When the lane's reset takes the state to HUNT, because its enable was
@@ -478,6 +487,10 @@
 The three functional clocks are asynchronous to each other. Setup uncertainty is 3% of each period and hold uncertainty
 is 10 ps. The block has two modes. In ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) each domain runs on its clock.
 In ``shift`` (``scan_mode`` = 1, ``scan_en`` = 1) the three clock multiplexers pass ``scan_clk`` to all three trees.
+The shift constraints hold ``scan_mode`` and the scan flops' ``SE`` pins at 1 by case analysis, and ``scan_en`` has an
+input delay of half the ``scan_clk`` period like the other ports. A case on the ``scan_en`` port would also hold the
+test enable of the lane clock gates at 1, and the kit's Liberty gives a gate so held no clock arc. As constrained, the
+gates pass ``scan_clk`` for any timer that reads the kit's Liberty, and every lane register is timed in shift.
 
 Each crossing starts at a register of the source domain and ends at a two-flop synchroniser with nothing but the
 second flop on the first flop's output. Data that travels with a level is held in its source register while the level
@@ -628,7 +641,9 @@
 ---------------------
 
 You must hold a reset pin low long enough for every clock, pipeline and handshake that it has to clear, with the
-domain's clock running. For ``rst_core_n`` these are the steps.
+domain's clock running. Both data clocks must run while ``rst_core_n`` or ``rst_fec_n`` is asserted, because each of
+these resets clears the queue pointers on both sides. Otherwise the queues can overflow once when the stopped clock
+runs again. For ``rst_core_n`` these are the steps.
 
 #. The synchroniser passes the pin in two edges, and in a third if the first sample is metastable.
 #. The write sides hold their Gray pointers for four edges after ``core_ready`` falls and clear them at the fifth.
@@ -645,11 +660,14 @@
 Step 4 sets the length, 40 ns or 45 ``clk_core`` cycles. ``rst_fec_n`` has the same steps with the ``clk_fec``
 periods, and needs 40 ns or 44 ``clk_fec`` cycles.
 
-For ``presetn`` the synchroniser takes two or three edges, and all requests fall at the first reset edge. Each bridge
-sees its request low within three edges of its clock and drops its acknowledge at the next, within 3.7 ns. The register
-file's acknowledge synchronisers hold zero from their second reset edge, and after the reset they must sample the
-acknowledges already low, or a stale acknowledge could close a new transfer that the bridge did not see. Two reset edges
-cover this, and with a first sample that may be lost the pin needs three ``pclk`` cycles.
+For ``presetn`` the synchroniser takes two or three edges, and all requests fall at the first reset edge. A stale
+acknowledge must not close a new transfer that the bridge did not see. A bridge whose clock runs answers a request
+within 4.6 ns and drops its acknowledge within 3.7 ns of the request's fall. After two reset edges the first new request
+is decided on an acknowledge sampled at the first reset edge or later, which already shows the answer to any earlier
+request. With a first sample that may be lost the pin needs three ``pclk`` cycles. A bridge whose clock is stopped keeps
+its acknowledge, and the register file raises that handshake's request, for the reset configuration or a snapshot read,
+only once the clock runs again and the bridge has dropped the acknowledge. The outcomes at the ports are given in
+*Deframer interface*, section Resets at the ports.
 
 .. list-table::
    :header-rows: 1
@@ -837,9 +855,10 @@
 for the drain decision, 80 words in all. The margin is about 47 words (188 symbols) over the worst legal case.
 
 The merger aligns any skew up to 160 symbols. Because the reader sees the write pointer a few cycles late, the drain
-acts when the latest lane is about 60 payload words behind, so a skew of 256 symbols or more is never aligned: the
-merger stays in ALIGN, delivers nothing and sets no overflow bit. Between 160 and 256 symbols the outcome depends on
-the clock phases and is not specified (the bench aligned 251 symbols and not 252 with one set of phases).
+acts when the latest lane is about 60 payload words behind, so a skew of 256 symbols or more is never aligned. Once the
+lagging queue takes part, the merger stays in ALIGN, delivers nothing and sets no overflow bit. Between 160 and 256
+symbols the outcome depends on the clock phases and is not specified (the bench aligned 251 symbols and not 252 with one
+set of phases).
 
 North band
 ----------
