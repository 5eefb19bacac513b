==============================
Receive deframer specification
==============================

The deframer sits between carrier recovery and the FEC decoder of a point-to-multipoint coherent receiver. It takes
eight subcarrier symbol streams, finds the frame of each, removes alignment words and pilots, and delivers the payload
of all eight subcarriers, deskewed and side by side, as one 384-bit word per ``clk_fec`` cycle. The block is one flat
design, ``deframer``, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

Two clocks meet in the block. The receive side runs on ``clk_core``, which is recovered from the incoming signal, and
the output side runs on ``clk_fec`` from the host reference. Eight two-clock SRAM queues, one for each subcarrier, sit
between them. A register file on ``pclk`` holds the configuration and reads status and counters from both sides. The
ports, pin budgets and registers are given in *Deframer interface*.

Data flow
=========

Each ``clk_core`` cycle brings up to four symbols from each subcarrier. A lock engine for each subcarrier (a lane) finds
the alignment word, follows the frame and marks each symbol as alignment, pilot or payload. The compaction crossbar
gives each queue the payload of one subcarrier, packs it into four-symbol words tagged with their frame and block, and
writes the words into that queue's SRAM. On the ``clk_fec`` side the deskew merger waits until all active queues have
the same multiframe start at their heads. From then on it reads all of them at the same edge and places their payload
side by side on ``fec_data``.

Because the output can carry slightly more than the input brings, the queues hold little more in normal operation than
the skew between subcarriers and the words in flight across the clock crossing.

Formats
=======

Symbol
------

A symbol has 12 bits, four 3-bit two's-complement soft values.

=====  =====
Bits   Field
=====  =====
2:0    XI
5:3    XQ
8:6    YI
11:9   YQ
=====  =====

The most significant bit of each field is its sign bit, and a sign bit of 1 marks a negative value. The four sign bits
(symbol bits 11, 8, 5 and 2) form the sign nibble {YQ, YI, XQ, XI}, with XI in nibble bit 0. Alignment and pilot symbols
carry information only in their sign bits, and their soft magnitudes are free.

Frame
-----

A frame is 2,048 symbols. Symbols 0 to 31 form the alignment word. Then come 63 blocks of 32 symbols, and block b
(0 to 62) starts with its pilot at index 32 + 32b. Every other symbol is payload. A payload symbol at index i belongs to
block b = (i - 32) div 32 and has payload index i - 33 - b. A frame thus carries 1,953 payload symbols, numbered 0 to
1,952.

Alignment word
--------------

The alignment word is 128 sign bits::

    ALIGNMENT_WORD = 128'h7f54cee9637b5b2470be57344f143040

Symbol i of the word (i = 0 is sent first) carries the sign nibble ``ALIGNMENT_WORD[4i+3:4i]``. Bits 0 to 126 are the
127-bit m-sequence of x^7 + x^6 + 1, and bit 127 is 0. The sequence comes from a Fibonacci register started at all ones
whose output r6 ^ r5 is shifted in at r0, and output bit n is word bit n. An m-sequence was chosen for its low
autocorrelation. The lock engine correlates only the last L symbols of the word (32 - L to 31), where L is the
parameter ``CORRELATOR_LENGTH``, which you set at synthesis (legal 16 to 32). It is 16: at 24 the block placed at
58,150 cells, and 16 comes nearest to the planned 50,000 (see the trial synthesis record in ``runs/``).

Pilot
-----

The pilots of a frame carry consecutive bits of PRBS-15 (x^15 + x^14 + 1). The generator state S[14:0] is loaded with
the lane's seed at the pilot of block 0 of each frame. Each step outputs o = S[14] ^ S[13] and shifts S to {S[13:0], o}.
Counting outputs from 0 after the load, the pilot of block b takes outputs 4b to 4b + 3 as its sign nibble bits 0 (XI),
1 (XQ), 2 (YI) and 3 (YQ). A pilot whose sign nibble differs from these four bits in any bit is a pilot error. A seed of
zero is legal and gives all-zero pilots.

Multiframe
----------

Because 1,953 = 4 x 488 + 1, one frame does not fill a whole number of four-symbol words, but four frames do. A
multiframe is the four frames whose global frame numbers are 0, 1, 2 and 3 mod 4. It carries 7,812 payload symbols in
1,953 words. Its start is payload index 0 of the frame numbered 0 mod 4. Word w of a multiframe holds payload symbols
4w to 4w + 3 of the multiframe, counted across its four frames, with the earliest in bits 11:0. Words 488, 976 and 1,464
straddle a frame boundary.

Packing restarts at each multiframe start. All lanes therefore put the same payload positions into the same word, which
lets the merger deskew by whole words.

Queue word
----------

=====  ======================================================================
Bits   Field
=====  ======================================================================
47:0   four payload symbols, the earliest in 11:0
51:48  frame tag, the global frame number mod 16 of the earliest symbol
57:52  block tag, the block (0 to 62) of the earliest symbol
58     multiframe start, set when the earliest symbol is payload index 0
       of a multiframe
62:59  even parity of symbol j in bit 59 + j
63     even parity of bits 58:48
=====  ======================================================================

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 8 28

   * - Unit
     - Modules
     - Clock
     - Copies
     - Job
   * - Input register
     - ``input_register``
     - clk_core, gated
     - 8
     - registers ``rx_valid[s]`` and its 48 data bits
   * - Lock engine
     - ``lock_engine``, ``correlator``, ``popcount``
     - clk_core, gated
     - 8
     - correlation, lock state, frame position, pilot check, symbol tags, lane bus
   * - Lane counters
     - ``lane_counters``
     - clk_core
     - 8
     - frame, block and pilot error counts
   * - Frame reference
     - ``frame_reference``
     - clk_core
     - 1
     - anchor lane and global frame numbers
   * - Compaction crossbar
     - ``compaction_crossbar``, ``queue_packer``
     - clk_core
     - 8 slices
     - select of the mapped lane, compaction of its kept symbols
   * - Queue write
     - ``queue_write``
     - clk_core
     - 8
     - residue merge, word register, write pointer, overflow
   * - Queue memory
     - ``queue_memory``
     - both
     - 8
     - ``fakeregfile_128x64``, 128 words of 64 bits
   * - Queue read
     - ``queue_read``
     - clk_fec
     - 8
     - read and commit pointers, read data register
   * - Deskew merger
     - ``deskew_merger``
     - clk_fec
     - 1
     - alignment, checks, interleave, output register
   * - Register file
     - ``register_file``
     - pclk
     - 1
     - APB3 slave, configuration, transfers, snapshot requests
   * - Bridges
     - ``core_bridge``, ``fec_bridge``, ``handshake_responder``
     - clk_core, clk_fec
     - 1 each
     - configuration load and snapshot capture in each domain

The lanes, counters and frame reference are gathered in ``receive_lanes`` (instance ``u_lanes``), and the crossbar,
queues and merger in ``payload_queues`` (``u_queues``). Clock gates, clock multiplexers, synchronisers and the SRAM are
reached only through the wrappers ``clock_gate``, ``clock_mux``, ``bit_synchronizer``, ``reset_synchronizer`` and
``queue_memory``.

Lock engine
-----------

The positions of a lane advance on valid cycles only, that is, in cycles with ``rx_valid[s]`` high, each of which
brings four symbols. Symbol 0 of a cycle is the earliest.

In each valid cycle the correlator compares four candidate positions of the alignment word, one for each phase p (0 to
3). Phase p is the slot of the current cycle in which symbol 31 of the word would lie. For each phase the correlator
counts the mismatches between the 4L sign bits of the L symbols that end at slot p and the last L symbols of the
alignment word. A phase matches when its count is at most the threshold that you set for the lane. The sign nibbles are
first registered in the lane strip, because the input register sits under the pins a long wire away. The count then
takes three more valid cycles (a popcount of each four-symbol chunk, two partial sums, then the sum and the compare), so
a decision comes four valid cycles after the cycle that held the end of the word. The frame position is loaded with that
delay taken into account, and the data path does not wait for the decision.

.. list-table::
   :header-rows: 1
   :widths: 12 8 60 20

   * - State
     - Code
     - Event
     - Next state
   * - HUNT
     - 0
     - any phase matches (the lowest phase wins if several do)
     - VERIFY
   * - VERIFY
     - 1
     - match at the expected phase one frame (2,048 symbols) later
     - LOCKED
   * - VERIFY
     - 1
     - miss at the expected end
     - HUNT
   * - LOCKED
     - 2
     - match at an expected end
     - LOCKED, misses cleared
   * - LOCKED
     - 2
     - fourth consecutive miss
     - HUNT

On entering VERIFY the frame position is loaded so that the matching symbol is index 31. After the fourth miss the miss
count stays at 4 through HUNT and VERIFY, and it clears when the lane locks again or is reset or disabled. A lane that
sees no valid cycle for 512 consecutive ``clk_core`` cycles counts a miss, which sends VERIFY to HUNT and adds one to
the miss count in LOCKED. The 512-cycle count then starts again. After a reset or an enable the correlator decides
nothing until its window and pipeline hold only symbols received since. This keeps a lane from locking on stale history.

While the lane is LOCKED its counters count:

* frames, at each alignment-word check, match or miss
* blocks, at each pilot position passed
* pilot errors, at each pilot with a pilot error

An alignment check is decided after the pilot of block 0 has passed. The frame count includes the check that finds the
fourth miss but not the check that moves VERIFY to LOCKED. The block and pilot counts take blocks 1 to 62 of the frame
whose check locks the lane, and only block 0 of the frame whose check finds the fourth miss. A lane that locks at the
check of frame n and unlocks at the check of frame m therefore counts m - n frames and 63(m - n) blocks. The idle miss
after 512 cycles moves the state and the miss count as an alignment miss does, but it is no check and the frame count
does not count it. The frame position does not move while ``rx_valid`` is low, so no check or pilot is skipped.

The counters are 32 bits wide and saturate at all ones. Each is split into two 16-bit halves with registered carry
flags to fit the cycle. They run on the ungated ``clk_core``, which lets a reset or a clear reach them while the lane
is idle.

A lane is *writing* from the first multiframe start after it enters LOCKED. That is the first frame numbered 0 mod 4 to
begin after the lane has been numbered by the frame reference once. It stops writing when it leaves LOCKED, when it is
disabled, or when the frame reference renumbers, and in the last case it starts again at its next multiframe start.

One cycle after the input register, each lane presents its lane bus to the crossbar straight from flops.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``lane_symbols``
     - 48
     - the four symbols of the cycle
   * - ``lane_parity``
     - 4
     - even parity of each symbol
   * - ``lane_keep``
     - 4
     - symbol j is payload and the lane is writing
   * - ``lane_frame_tag``
     - 4
     - frame number mod 16 of the kept symbols (the payload of one cycle is always from one frame)
   * - ``lane_block_tag``
     - 6
     - block of the symbols that precede any pilot in the cycle
   * - ``lane_block_step``
     - 4
     - symbol j lies in block ``lane_block_tag`` + 1, after a pilot in this cycle
   * - ``lane_multiframe_start``
     - 4
     - symbol j is payload index 0 of a multiframe
   * - ``lane_writing``
     - 1
     - the lane is writing

``lane_keep`` is zero in a cycle without valid data and while the lane is disabled or in reset.

Frame reference
---------------

The frame reference gives all locked lanes the same frame numbers. When no lane is the anchor and a lane enters
LOCKED, that lane becomes the anchor, and the frame in which it locked is frame 0. The reference is the anchor's
frame position and frame number, registered once. Because the anchor's position advances on its valid cycles, gaps
common to all ``rx_valid`` inputs move the lanes and the reference together.

At the end of each of its frames, a locked lane takes the number of the reference frame whose start is nearest to its
own next start: the anchor's current frame number while the anchor is in the first half of its frame, and that number
plus one in the second half. Under legal skew the nearest start is at most 40 cycles away.

When the anchor leaves LOCKED or is disabled, the lowest-numbered locked lane becomes the anchor. Its position and
number then become the reference. Numbering stays continuous, and any drift of the old anchor, for example symbols
lost in a fade, is dropped. In the same cycle the reference pulses *renumber*, and all lanes stop writing and start
again at their next multiframe start under the new numbering. With no locked lane left the reference idles, and the next
lock starts again from frame 0.

Compaction crossbar and queue write
-----------------------------------

You choose the subcarrier of each queue in ``QUEUE_MAP``, and any mapping is legal, duplicates included. A queue is
*active* from a multiframe start of its source lane while that lane is writing, and the start is always the first kept
symbol of its cycle. The queue becomes inactive when its map entry changes, when the source lane stops writing, when the
queue overflows, or when either side of the queue is not ready. An inactive queue can start again only after eight idle
``clk_core`` cycles, which guarantees that the read side sees it stop. Becoming inactive drops the residue. The partly
written slot at the write pointer is not visible to the reader, which reads only below the committed pointer.

In each cycle the packer selects the mapped lane's bus, moves the kept symbols to the front with their parity and tags,
and merges them with the residue of up to three symbols left from earlier cycles. At most one word completes a cycle.
A completing word is written with the full mask and moves the write pointer. In a cycle in which no word completes, the
symbols held so far are written at the current address under ``wmask_in`` (their data and parity bits, bits 58:48 and
bit 63), and the write pointer stays. This bounds the latency of each payload symbol, including those held across an
alignment word.

The pointers are 8 bits, 7 of address and one of wrap, kept in binary and in Gray code. The committed write pointer is
published in Gray code, from a register, one edge after the SRAM has stored the word. A queue holds at most 127
committed words. A word that completes while 127 are held is dropped, the queue becomes inactive until the next
multiframe start, and its sticky overflow bit is set.

``queue_active[q]`` crosses to ``clk_fec`` through a synchroniser. It rises at least two ``clk_core`` edges before the
first pointer change of that activation. The reader thus sees an activation before any of its words.

Queue read and deskew merger
----------------------------

Each read side keeps a read pointer, which addresses the SRAM and may run up to two words ahead, and a commit pointer,
which passes a word only once the merger has delivered or discarded it. Only the commit pointer is published to the
write side. A rewind sets the read pointer back to the commit pointer, and a drain sets both to the synchronised write
pointer.

A queue *takes part* while its synchronised ``queue_active`` is high and the ``clk_core`` side is ready. A queue that
does not take part is drained continuously, and no stale word can be delivered from it.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - State
     - Code
     - Behaviour
   * - IDLE
     - 0
     - no queue takes part, nothing is delivered
   * - ALIGN
     - 1
     - each taking-part queue is scanned for a multiframe start at one word a cycle
   * - RUN
     - 2
     - all taking-part queues are read at the same edge, and the words are checked and delivered

In ALIGN the merger discards words of each taking-part queue until it finds a multiframe-start word, and that queue then
waits with the word at its head. RUN begins from those words when all taking-part queues wait, their frame tags are
equal, and at least 48 cycles have passed since the merger left IDLE. The 48 cycles let all queues of a common restart
join first, since such queues become active up to the skew apart. A queue waiting at an older tag than another waiting
queue (behind by 1 to 7, mod 16) discards its start and scans on.

In RUN each pop is decided one cycle ahead from registered pointer comparisons. When each taking-part queue holds a
word beyond those already being read, all of them are read at the same edge, with the read pointer register as the SRAM
address. The read data is registered, checked and interleaved into the output register, which drives the pins. Lane q
of ``fec_data`` comes from queue q, and lanes of queues that do not take part are zero. ``fec_sof`` is high with the
words whose multiframe-start bit is set. No word waits between its SRAM read and the pins.

Each popped set of words is checked. Frame tags, block tags and start bits must be equal across the set, and the
parity of each symbol and of the tags must hold. The outcomes of a failed check are given in `Special cases`_.

The merger counts words delivered, entries into ALIGN from another state, and delivered words with a parity error in
any lane. Its counters are 32 bits wide and saturate.

Register file
-------------

The register file keeps the configuration in ``pclk`` registers and sends it to each domain as a whole, over a
four-phase request and acknowledge on levels. The data is held stable while the request is high, and the receiving
bridge loads the whole set in one cycle. A read of a status or counter register of another domain is a snapshot: the
request carries the offset, and the bridge decodes it in one cycle of its clock, captures the value into a holding
register in the next and acknowledges. The reset state of an acknowledge means "no answer", and a domain in reset cannot
complete a request. The register file sees the ``rst_core_n`` and ``rst_fec_n`` pins and both ready levels
through synchronisers without a reset, which are valid in the first cycle after ``presetn``. The
register map and the outcome of each access are given in *Deframer interface*.

Pipeline and latency
====================

The ``clk_core`` side is counted from the edge that captures a symbol in the input register.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Stage
   * - 1
     - input register (``rx_valid``, ``rx_data``) on the lane's gated clock
   * - 2
     - lane bus registers: symbols, parity, keep, tags from the frame position; sign register
   * - 3
     - queue select register of the mapped lane (8:1); correlator chunk counts
   * - 4
     - compaction register with the symbols' tags and count; correlator partial sums (decision at edge 5)
   * - 5
     - residue merge into the word register, which is the SRAM's write address, data, mask and enable register
   * - 6
     - SRAM write; the binary write pointer advances on a completed word
   * - 7
     - Gray write pointer published

The ``clk_fec`` side is counted from the SRAM read.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Stage
   * - 0
     - read enable register, decided from the registered pointer comparisons
   * - 1
     - SRAM read at the read pointer register, which then advances
   * - 2
     - read data register
   * - 3
     - tag and parity checks, interleave, output register driving the pins; the commit pointer advances
   * - 4
     - Gray commit pointer published

The last symbol of a word is stored five ``clk_core`` cycles after its capture. A symbol left over after a completed
word waits in the residue register and is stored one cycle later, six cycles after capture, either with the next word
or under the mask. The limit is 7 cycles from capture to the SRAM write edge. From the SRAM read edge to the output
register takes 2 ``clk_fec`` cycles, against a limit of 5. The spare cycles are kept for timing.

Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Frequency
     - Period
     - Drives
   * - clk_core
     - 1.125 GHz
     - 888.889 ps
     - input registers, lock engines, frame reference, crossbar, queue writes, core bridge
   * - clk_fec
     - 1.09375 GHz
     - 914.286 ps
     - queue reads, merger, output register, fec bridge
   * - pclk
     - 100 MHz
     - 10 ns
     - register file
   * - scan_clk
     - 100 MHz
     - 10 ns
     - every tree in shift

The three functional clocks are asynchronous to each other. Setup uncertainty is 3% of each period and hold uncertainty
is 10 ps. The block has two modes. In ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) each domain runs on its clock.
In ``shift`` (``scan_mode`` = 1, ``scan_en`` = 1) the three clock multiplexers pass ``scan_clk`` to all three trees.

Each crossing starts at a register of the source domain and ends at a two-flop synchroniser with nothing but the
second flop on the first flop's output. Data that travels with a level is held in its source register while the level
is asserted and is taken only when the synchronised level says so.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Signal
     - From
     - To
     - Scheme and bound
   * - write pointer, 8 bits a queue
     - clk_core
     - clk_fec
     - Gray code, a synchroniser a bit, 700 ps
   * - commit pointer, 8 bits a queue
     - clk_fec
     - clk_core
     - Gray code, a synchroniser a bit, 700 ps
   * - ``queue_active``, a bit a queue
     - clk_core
     - clk_fec
     - level, 888.889 ps
   * - ``core_ready``
     - clk_core
     - clk_fec, pclk
     - level, 888.889 ps
   * - ``fec_ready``
     - clk_fec
     - clk_core, pclk
     - level, 888.889 ps
   * - ``rst_core_n``, ``rst_fec_n``, ``presetn`` pins
     - pin
     - their domain, and pclk for the first two
     - level, 888.889 ps
   * - configuration request and acknowledge
     - pclk, clk_core, clk_fec
     - each other
     - four-phase on levels, 888.889 ps
   * - configuration data
     - pclk
     - clk_core, clk_fec
     - held while requested, 888.889 ps
   * - snapshot request and offset
     - pclk
     - clk_core, clk_fec
     - four-phase, offset held while requested, 888.889 ps
   * - snapshot acknowledge and value
     - clk_core, clk_fec
     - pclk
     - four-phase, value held while acknowledged, 888.889 ps

Each bound is a ``set_max_delay -ignore_clock_latency``, and each crossing's hold check is removed by
``set_false_path -hold``. The Gray pointers get 700 ps so that the spread of their bits plus 80 ps of clock skew stays
below the shortest source period of 888.889 ps, and two successive values cannot overtake each other. The other bounds
only fix the crossing latency, since held data has at least two destination cycles to settle.

A drain moves a commit pointer by many words at once, and several of its Gray bits can then change together. The write
side therefore accepts a synchronised commit pointer only if it lies between the last accepted value and its write
pointer, and otherwise waits for the next sample.

Special cases
=============

Overflow
    A word that completes while the queue holds 127 is dropped, and the queue restarts at the next multiframe start. Its
    sticky overflow bit is set. Under legal skew this does not happen (see `Sizes and margins`_).

Tag mismatch
    A popped set whose frame tags, block tags or start bits differ is not delivered. The sticky tag error bit is set,
    the taking-part queues are rewound to their commit pointers, and the merger returns to ALIGN.

Parity error
    A word with a symbol or tag parity error is delivered. The parity error counter counts the output word, and the
    sticky parity error bit is set. Parity is judged only on delivered words: a set that fails the tag check, the set
    behind it and words discarded in ALIGN count no parity error.

Change of the taking-part set
    A queue joins when it becomes active and leaves when it becomes inactive. Any change sends the merger to ALIGN, or
    to IDLE if no queue is left. Words already read when the change is seen are still checked and delivered with the set
    that read them. A lane that hunts for an absent subcarrier does not write and does not stop the others.

Long wait in ALIGN
    When any waiting queue holds more than 64 words from its start word on, all taking-part queues are drained and
    scanning starts again. Under legal skew the next multiframe starts then arrive within 40 words of each other, so
    the merger cannot alternate between queues for ever.

Anchor handover
    The reference raises renumber for one ``clk_core`` cycle, the cycle after the anchor leaves LOCKED (at its
    fourth-miss check, or a cycle or two after it is disabled). Every lane stops writing at the end of that cycle and
    starts again at the first multiframe start in a frame that begins after the pulse, once it has been numbered again.
    All queues become inactive, the merger passes through IDLE, and output resumes from that multiframe start.

Map or enable change
    When you change the map entry of queue q, the crossbar follows one cycle after the change arrives, and the first
    symbols from the new source carry a change flag that stops the queue. Disabling a lane holds it in reset, with one
    more gated edge so the reset reaches all gated flops before the gate closes, and enabling it starts it in HUNT. In
    both cases the queue stops taking part and is drained. No word written before the change is delivered after it.

Resets
======

Each domain has a separate active-low reset pin. The pin passes through a two-flop synchroniser clocked by the domain's
multiplexed clock, and the result is applied synchronously, because the ASAP7 scan flops have no asynchronous reset.
Registers are reset from the third edge after the pin falls until the second edge after it rises. A pin held low for N
cycles thus gives N reset edges. Only control, state and counters are reset. Data registers are not, and each of them is
qualified by a control bit that is.

A domain in reset accepts no transfer. No symbol is stored while ``clk_core`` is in reset, nothing is delivered while
``clk_fec`` is in reset, and an APB snapshot read of a domain in reset ends with an error. The outcomes seen at the
ports are listed in *Deframer interface*.

Queue pointers across a reset
-----------------------------

Each data domain exports a registered ready level, ``core_ready`` or ``fec_ready``. A side entering reset drops its
ready level at the first reset edge, holds its Gray pointers for four more edges and clears them at the fifth. A side
clears its pointers and holds them at zero from the cycle after it sees the peer's ready level low, and the crossbar
stops all queues. The ready level rises again at the first edge after the reset ends, but not before the fifth reset
edge has cleared the pointers. A short shift register times this, so it holds from any start state. A pointer jump
therefore cannot reach a peer that still trusts it, and both pointers restart at zero together.

Each reset alone
----------------

``rst_core_n``
    The input registers, lock engines, counters and frame reference are cleared, and all lanes are in HUNT. The core
    bridge returns to the reset configuration, which disables all lanes and sets the identity map until the register
    file sends the configuration again. It does so as soon as it sees the domain available. All queues become
    inactive and their overflow bits clear. The merger sees ``core_ready`` low, no queue takes part and it goes to IDLE.
    The ``clk_fec`` counters and sticky bits are kept.

``rst_fec_n``
    The merger goes to IDLE, the output register is cleared, and the ``clk_fec`` counters and sticky bits are cleared.
    The queues become inactive when the write side sees ``fec_ready`` low, and they start again at the next multiframe
    start after ``fec_ready`` rises. The lanes stay locked, and their counters are kept.

``presetn``
    The register file returns to its reset values, and any transfer in flight is abandoned. Afterwards the register file
    sends both configurations again, which leaves all lanes disabled with the identity map until software writes them.
    The counters and status of the other two domains are kept, but the disabled lanes return to HUNT.

Minimum reset lengths
---------------------

You must hold a reset pin low long enough for every clock, pipeline and handshake that it has to clear, with the
domain's clock running. For ``rst_core_n`` these are the steps.

#. The synchroniser passes the pin in two edges, and in a third if the first sample is metastable.
#. The write sides hold their Gray pointers for four edges after ``core_ready`` falls and clear them at the fifth.
#. The read sides see ``core_ready`` low after two or three ``clk_fec`` edges and clear their pointers two edges later,
   within 4.6 ns of the fall. Their pointers must be zero before the write side's synchronisers sample again at the end
   of the reset.
#. The register file must see the pin and withdraw any request to the core bridge before the bridge leaves reset.
   Otherwise the bridge could answer a snapshot read with post-reset values and no error. The register file's
   synchroniser shows the pin after two ``pclk`` edges, three if the first sample is metastable, and the request falls
   at the next edge. That takes up to 40 ns from the pin's fall.
#. The register file must see the domain unavailable, so that it sends the configuration again afterwards. A level of
   two ``pclk`` periods, 20 ns, is always seen.

Step 4 sets the length, 40 ns or 45 ``clk_core`` cycles. ``rst_fec_n`` has the same steps with the ``clk_fec``
periods, and needs 40 ns or 44 ``clk_fec`` cycles.

For ``presetn`` the synchroniser takes two or three edges, and all requests fall at the first reset edge. Each bridge
sees its request low within three edges of its clock and drops its acknowledge at the next, within 3.7 ns. The register
file's acknowledge synchronisers hold zero from their second reset edge, and after the reset they must sample the
acknowledges already low, or a stale acknowledge could close a new transfer that the bridge did not see. Two reset edges
cover this, and with a first sample that may be lost the pin needs three ``pclk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Reset
     - Needed
     - Minimum
     - Margin
   * - ``rst_core_n``
     - 40 ns, 45 cycles
     - 64 ``clk_core`` cycles
     - 56.9 ns, 16.9 ns over the need
   * - ``rst_fec_n``
     - 40 ns, 44 cycles
     - 64 ``clk_fec`` cycles
     - 58.5 ns, 18.5 ns over the need
   * - ``presetn``
     - 3 ``pclk`` cycles
     - 8 ``pclk`` cycles
     - 5 cycles

The minimum lengths apply to each reset alone and to all of them together, from any start state. A reset applied while
its clock is stopped takes effect only when the clock runs. The register file still sees the ``rst_core_n`` and
``rst_fec_n`` pins through ``pclk`` and answers snapshot reads of that domain with an error.

Scan and clock gating
=====================

The design has full scan with synchronous reset. Each flop is replaced by the ASAP7 scan flop of the same drive and
threshold (``SDFHx*``) after synthesis. The scan flop has only a QN output, and the data therefore inverts at each link
of a chain. The SRAMs are not scanned. There are eight chains, each inside one clock domain, and no shift path crosses
between trees.

=======  ========  ==============================================================
Chain    Domain    Content
=======  ========  ==============================================================
0 to 4   clk_core  lanes, counters, frame reference, crossbar, queue writes, core
                   bridge
5 and 6  clk_fec   queue reads, merger, output register, fec bridge
7        pclk      register file and its synchronisers
=======  ========  ==============================================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The scan ports exist in the RTL with ``scan_out`` tied low, and the
chains are stitched after placement in the order in which their flops are placed. No chain ends on the first flop of a
synchroniser.

One ICG (``ICGx2_ASAP7_75t_SL``) gates the input register and lock engine of each lane, because most leaves of a
point-to-multipoint network leave most lanes idle. Its enable is high while the lane runs, for one cycle after the lane
stops, and throughout the ``clk_core`` reset. A synchronous reset thus always reaches a gated lane. Its test enable is
``scan_en``, which opens all gates in shift. The lane counters, the frame reference and the crossbar are not gated.

A ``clock_mux``, built from an SLVT inverter and ``AO22x2_ASAP7_75t_SL``, selects ``scan_clk`` for each functional clock
when ``scan_mode`` is high.

Floorplan
=========

The outline is a 5:3 rectangle with its long edge to the north, sized for 52% utilisation of the core by the placed
cells, taps and SRAMs. The core is inset 1.08 um (four rows), the die width is a whole number of 0.432 um steps and its
height of 0.54 um steps. The outline was fixed at RTL freeze from the placed design of the first back-end pass.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value at RTL freeze
   * - standard cells and taps, placed
     - 49,423 cells and 2,715 taps, 7,354 um2
   * - SRAMs
     - 8 x 8.36 x 33.6 um = 2,247 um2
   * - core area at 52%
     - 18,465 um2 needed, 18,560 um2 after rounding
   * - die
     - 178.416 x 107.460 um (19,172.6 um2)
   * - core
     - 176.256 x 105.300 um

The floor follows the data flow, which enters in the north-west and leaves in the north-east. Each region is a
placement fence for the cells that the data flow ties to it, found by their instance paths.

North band
    A band 26 um deep (rounded up to whole rows) along the north edge holds the input registers, the lane bus
    registers, the compaction crossbar, the merger with its output register, the read side of every queue and the
    ready levels. The input side lies under the ``rx`` pins in the west and the output register under the ``fec``
    pins in the east, and the broadcast of the eight lane buses runs east along the band on M4 and M6. The merger
    sets every read side's pointers in each cycle and interleaves their read data, so the read sides stand beside
    it, and the SRAM read address and read data have most of a ``clk_fec`` cycle for the wire to the channels.

Lane strips
    Below the band, west of the SRAMs, eight lock-engine strips share the width up to one 2 um halo from the SRAMs
    (11.37 um each planned), in subcarrier order under their pins. The correlators stay out of the band.

South strip
    A strip along the south edge, as wide as the lane strips together, holds the register file, the bridges, the frame
    reference, and the clock multiplexers and reset synchronisers of ``clk_core`` and ``pclk``, beside their pins. Its
    height gives its cells 50% of its area.

SRAM rows and channels
    Below the band the SRAMs stand in two rows of four against the east side, ending one 2 um halo from the core
    edge, and the standard-cell rows keep the same halo around them. Queue q sits in column q div 2 (west to east,
    in the order of its output lane) and row q mod 2 (north first). The columns form two mirrored pairs. The west
    SRAM of a pair is placed MY and the east one R0, so both pin edges (M4) face a shared channel 20 um wide, and a
    row is 4 x 8.36 + 2 x 20 = 73.44 um wide, starting 101.844 um from the die's west edge. Each
    channel spans both rows and holds the write sides of its four queues, with their read-pointer synchronisers,
    beside their SRAM pins, queues 0 to 3 in the west channel and 4 to 7 in the east. Wires cross the SRAMs on M5 to
    M7, since the macro obstructs M1 to M4 only. The row gap and the space below the lower row take what is left of
    the height, about 5.9 um each.

Pins
    The 778 data pins are on M5 on the north edge at a whole number of track pitches (four, 0.192 um), each group
    centred in its half. The input pins run west to east in subcarrier order 0 to 7, each group being ``rx_valid[s]``
    followed by ``rx_data[48s]`` to ``rx_data[48s+47]``, which is the carrier-recovery block's order. The output pins
    run west to east as ``fec_valid``, ``fec_sof``, then ``fec_data[0]`` to ``fec_data[383]``, which is the FEC
    decoder's lane order. The other pins are on the south edge.

=====================================  ==================================
South edge pins                        Span, as a fraction of the width
=====================================  ==================================
APB, ``paddr`` to ``pslverr``          0.06 to 0.34
``presetn``, ``pclk``                  0.355 to 0.375
``clk_core``, ``rst_core_n``           0.395 to 0.415
scan clock, mode, enable and chains    0.44 to 0.56
``clk_fec``, ``rst_fec_n``             0.745 to 0.765
=====================================  ==================================

``clk_core`` enters under the middle of its domain and ``clk_fec`` under the east half. Signals use M1 to M7. M8 and
M9 carry power only.

Power grid
==========

There is one supply, VDD and VSS, and the block's supply pins are on M9.

========  ================  ==========  =========================  =========================================
Layer     Direction         Width       Pitch                      Role
========  ================  ==========  =========================  =========================================
M1, M2    follows the rows  0.018 um    0.54 um                    cell rails
M5        vertical          0.12 um     10.8 um                    straps over the logic
M5        vertical          0.216 um    two pairs over each SRAM   joins the SRAM's M4 supply pins
M6        horizontal        0.16 um     10.8 um, none over SRAMs   straps
M7        vertical          0.288 um    25 um                      joins M6 to the mesh, under the M9 pairs
M8        horizontal        2.0 um      6.0 um a net               mesh
M9        vertical          4.0 um      12.5 um a net              mesh, supply pins
========  ================  ==========  =========================  =========================================

Over the SRAMs, M6 is the only horizontal routing layer, because the macro obstructs M1 to M4. The grid therefore
leaves M6 and M7 free there, and two-row via stacks (cut pitch 0.078 um) take the M5 straps over each SRAM straight up
to M8. The vias between M6 and M7 and between M8 and M9 use wider cut pitches than the default arrays (0.078 um and
0.114 um) to meet the via spacing rules.

The block is fed from the chip's bumps at points on M9. Their positions are an assumed checkerboard of one bump in the
middle of each 25 x 50 um cell, VDD and VSS alternating, so each net has a bump every 50 um, anchored at the die's
lower-left corner. The sign-off configuration lists them. You must replace them with the chip's real bump map.

The limit is a static drop of 3% per rail, 18.9 mV at 0.63 V, with each SRAM at 3 mW (4.8 mA). The ASAP7 kit gives M8
and M9 no resistance, and the drop analysis must set their resistance from the extraction rules before it runs. The
logic's current comes from the activity of the workload run.

The SRAM has a typical view only, with one delay and no corners. Its timing is derated by 10% instead of 5%, and all
figures that rest on it, its share of the drop included, are estimates.

Sizes and margins
=================

The figures below rest on the planned cell area. They are checked again at placement.

Output rate
-----------

Each queue is written 1,953 words per 2,048 ``clk_core`` cycles, 1.0728 G words/s, and can be read one word per
``clk_fec`` cycle, 1.09375 G words/s. Reads are 1.95% faster. The queues therefore drain, and ``fec_valid`` is high in
98.1% of ``clk_fec`` cycles in steady state. The payload at ``fec_data`` is 8 x 4 x 1.0728 = 34.33 G symbols/s, the same
as the input carries (8 x 4.5 GBd x 1,953 / 2,048).

Queue depth
-----------

A queue holds 127 committed words. The write side counts a word as held from its write until it sees the word freed.
That takes about 17 cycles. The written word needs about 7 to reach the reader's pointer comparison, 3 more to be read
and delivered, and about 7 for the commit pointer to come back. In RUN the earliest subcarrier's queue therefore holds
the skew, at most 160 symbols or 40 words, plus about 17, 57 words in all. In ALIGN the drain acts once a waiting queue
holds more than 64 words as the reader counts them. The write side then counts up to about 64 + 7 + 7, plus two cycles
for the drain decision, 80 words in all. The margin is about 47 words (188 symbols) over the worst legal case.

The merger aligns any skew up to 160 symbols. Because the reader sees the write pointer a few cycles late, the drain
acts when the latest lane is about 60 payload words behind, so a skew of 256 symbols or more is never aligned: the
merger stays in ALIGN, delivers nothing and sets no overflow bit. Between 160 and 256 symbols the outcome depends on
the clock phases and is not specified (the bench aligned 251 symbols and not 252 with one set of phases).

North band
----------

The band is 168.48 x 26.19 um, 4,412 um2. It holds 392 input flops, 600 lane bus flops, about 1,280 crossbar flops and
about 550 merger flops including the 386 of the output register, 2,820 flops in all, about 1,030 um2 at 0.3645 um2 a
scan flop. With the crossbar's selects and compaction, the merger's logic and the broadcast's repeaters, about 5,000
other cells at an average of 0.1 um2, it holds about 1,530 um2, 35% of its area.

The lane bus is 75 wires a lane, 600 in all. The band offers 545 tracks on M4 and 409 on M6 running east, 954 in all,
The broadcast fills 63% of them, and M2 is left for the cells' local wiring.

SRAM channels
-------------

Each channel is 20 um wide and spans both rows and the gap between them, 20 x 70.71 um = 1,414 um2, and it serves four
queues. The write and read sides of a queue, with their pointer synchronisers, hold about 300 flops. With the 5,000
cells planned for the eight queues, each queue also has about 325 other cells. Four queues then take about 1,200 flops
and 1,300 other cells, about 435 um2 and 130 um2, 40% of the channel. Each of its four SRAMs has 144 inputs, and the
budget holds at least one hold buffer on each, 576 buffers or about 34 um2 more.

Hold buffers
------------

The hold-buffer limit is 8% of the standard-cell area, 520 um2 at the planned 6,500 um2, or about 8,900 of the smallest
hold buffer (``HB1xp67``, 0.058 um2). It is reported by cause.

===========  ================================  ==========================
Cause        Endpoints                         Area at one buffer each
===========  ================================  ==========================
SRAM pins    8 x 144 = 1,152                   67 um2
shift        about 7,500 chain links           437 um2
crossings    none, their hold is not checked   0
functional   392 ``rx`` inputs, among others   23 um2 for the ``rx`` inputs
===========  ================================  ==========================

One buffer on each SRAM input and each chain link would take 504 um2, inside the limit but with little room for the
rest. The SRAM pins and short chain links are therefore handled first by the clock tree. The SRAM hold of 50 ps applies
at all corners. It is met by clocking each SRAM ahead of its registers, because its input paths have most of a cycle to
spare, and then by buffers. The skew limit of 80 ps counts the SRAM clock pins, and the early offset comes out of that
limit. The ``rx`` inputs are timed against the mean clock arrival at their port registers. An early input is thus
referenced to the clock of those registers, and only their spread around that mean and the flop's hold remain.

Clock insertion
---------------

The insertion limit is 350 ps on ``clk_core`` and ``clk_fec``, with skew at most 80 ps, measured at all sinks, SRAM
clock pins included. The far ``clk_core`` sinks are the input registers in the north-west corner, about 68 + 100 =
168 um from the pin. An LVT tree with its multiplexer and a lane ICG was estimated at 385 to 420 ps. The tree
buffers, multiplexers and ICGs are therefore SLVT, and the clock wires run on M5 and M6.

==============================  ==========
Item on the ``clk_core`` path   Budget
==============================  ==========
clock multiplexer               50 ps
lane ICG                        65 ps
tree from pin to far sink       235 ps
total                           350 ps
==============================  ==========

The ``clk_fec`` pin is under the east half, about 43 + 100 = 143 um from its far sinks, and its path has no ICG.
Insertion is checked at placement and after clock tree synthesis.

Correlator threshold
--------------------

At L = 16 the correlator compares 64 sign bits. Random payload matches one phase at the reset threshold of 8 with
probability 2.8e-10 in a cycle, and a false lock needs a second match one frame later at the same phase. The word
against itself shifted by one to seven symbols, with random symbols filling the shift, differs in 29 or more bits on
average, so a partial overlap never looks like the word at the reset threshold.


Compact derivative
==================

The compact derivative is release 1.1 on a smaller outline, signed off as release 2.0. Its RTL is the released RTL
with ECO 1's patch (``make eco-source``), and its function, clocks, modes, ports, pin orders and targets are release
1.1's. The outline, floorplan, pin positions, power grid and clock trees are its own, built by ``make compact-*`` in
``build/compact`` from the files in ``flow/compact``, with the released stage scripts where they fit.

Outline
-------

The derivative's outline is a 5:3 core, long edge north, sized for 60% starting utilisation by the released design's
placed cells, taps and SRAMs. This rule replaces the 52% of the released outline for the derivative only. The core
keeps the 1.08 um inset, and the die the 0.432 um width and 0.54 um height steps, rounded so that utilisation stays
at most 60%.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - standard cells and taps, placed, and SRAMs
     - 7,354 um2 and 2,247 um2, 9,601 um2
   * - core area at 60%
     - 16,002 um2 needed, 16,049 um2 after rounding (59.8%)
   * - core
     - 163.296 x 98.280 um
   * - die
     - 165.456 x 100.440 um (16,618.40064 um2)

With a core 0.54 um lower (97.740 um) utilisation would be 60.2%. The die is 1.2% off 5:3 because of its fixed
inset, so the floorplan check holds the core to 5:3 and the die to its exact size.

Floorplan
---------

The regions are the release's, resized. The north band keeps its 26 um depth, because its 600 lane-bus wires need
the eastward M4 and M6 tracks of that depth, and the lane strips and the south strip take the loss of height and
width. The two SRAM rows abut, so that ten standard-cell rows remain below them after the 2 um halo, where the
``clk_fec`` clock multiplexer and reset synchroniser stand beside their pins. The SRAM height (33.6 um) is a whole
number of M4 pitches, so both rows keep their pins on the tracks.

===============================  ===============================  ========================================
Region                           Release 1.0                      Derivative
===============================  ===============================  ========================================
north band                       176.256 x 26.19 um               163.296 x 26.19 um
SRAM rows                        from x = 101.9 um, 5.955 um      from x = 88.9 um, abutting
                                 row gap
rows below the SRAMs' halo       14                               10
lane strips                      eight of about 12.35 um          eight of 10.73 um
south strip                      cells at 50% of its area         cells at 58% of its area
===============================  ===============================  ========================================

The south strip is denser than the release's so that the lane strips, the fullest regions, keep the global placer's
margin. The placer counts a region's cells with an allowance for their pins, and aims at a density of 0.74 in the
derivative, against 0.62 in the release. Both strips then stand near 65% so counted. The abutting SRAM rows leave no
free rows outside the fences, so every cell belongs to a region. The lanes' clock-gate enables and the top level's
ties and scan-out buffers go to the south strip, and the queues' ready logic and its synchronisers to the FEC strip.

The regions hold these cells after placement and repair (``make compact-place``,
``build/compact/reports/utilisation.txt``).

==============  ===========  ===========  ===========
Region          Cells, um2   Area, um2    Filled
==============  ===========  ===========  ===========
north band      2,438        4,277        57%
channel, each   527, 524     1,338        39%
FEC strip       48           209          23%
south strip     642          1,111        58%
lane, each      384          629 to 632   61%
==============  ===========  ===========  ===========

Pins
----

The north pins keep their orders, layer and pitch, each group centred in its half (82.7 um wide, 74.7 um used). The
south pins keep their order, with spans in micrometres. The scan span ends west of the SRAMs' halo, and ``clk_fec``
with ``rst_fec_n`` lies over the rows below the SRAMs.

=====================================  ====================
South edge pins                        Span, um
=====================================  ====================
APB, ``paddr`` to ``pslverr``          9.9 to 56.3
``presetn``, ``pclk``                  58.7 to 62.0
``clk_core``, ``rst_core_n``           65.4 to 68.7
scan clock, mode, enable and chains    72.8 to 86.0
``clk_fec``, ``rst_fec_n``             123.3 to 126.6
=====================================  ====================

Power grid
----------

The grid is the release's on the new outline. The bumps keep the released rule, one in the middle of each 25 x 50 um
cell from the die's lower-left corner, and every bump whose middle lies over the die feeds it. Both dies therefore
carry the same 14 bumps at the same coordinates, the compact die's east column 3 um inside its edge, and the current
per bump stays the same. ``signoff/deframer_compact.toml`` lists the feed points that ``flow/compact/power_grid.tcl``
reports.

Spare cells
===========

Release 2.1 is release 2.0 with spare cells in its base layers, so that a small functional change can later be made
in the metal layers alone. The RTL, the synthesised netlist, the testbench, clocks, modes, SDC, outline, regions,
pins, power grid and targets are release 2.0's. The spares come from the physical flow only, and ``make compact-*``
builds release 2.1 in ``build/compact``.

Kit
---

Every cluster holds the same 13 cells, chosen for the small changes that a register or control fix needs: a state
bit, its set and clear, a compare, and a strong driver. Every cell is LVT, of a kind that the design already uses,
and of no ``xp`` drive, so the SLVT share does not rise. The areas are the LEF's (width times row height).

==========================  =====  ==========  ==========  =============================================
Cell                        Count  Area, um2   Total, um2  Serves as
==========================  =====  ==========  ==========  =============================================
``SDFHx1_ASAP7_75t_L``      2      0.3645      0.7290      state bit; a scan flop that a metal change can
                                                           also put on a chain
``NAND2x1_ASAP7_75t_L``     2      0.0875      0.1750      any gate
``NOR2x1_ASAP7_75t_L``      2      0.0875      0.1750      any gate
``INVx1_ASAP7_75t_L``       2      0.0437      0.0875      inversion; the flop's QN
``AOI22x1_ASAP7_75t_L``     1      0.1458      0.1458      multiplexer, set and clear terms
``OAI22x1_ASAP7_75t_L``     1      0.1458      0.1458      multiplexer, set and clear terms
``XOR2x1_ASAP7_75t_L``      1      0.1750      0.1750      compare, parity
``BUFx4f_ASAP7_75t_L``      1      0.1166      0.1166      driver for a long new wire
``TIELOx1_ASAP7_75t_L``     1      0.0437      0.0437      tie for every input of the cluster
cluster                     13                 1.7933
==========================  =====  ==========  ==========  =============================================

Every input of a spare, the flops' ``CLK``, ``SE`` and ``SI`` included, is on the net of its cluster's ``TIELOx1``,
and every output is open. No spare is on a scan chain or on a clock net; the tied clock keeps the flops off every
tree.

Names
-----

A spare is named ``spare_<region>_c<NN>_<cell>``, for example ``spare_lane_3_c01_sdfh0``: its cluster is
``spare_<region>_c<NN>``, numbered west to east and then south to north within the region, and its tie net is
``spare_<region>_c<NN>_low``. Every script that selects cells by master leaves ``spare_*`` names out where a spare
would be taken for a design cell: the chain stitcher, the floorplan check's scan rule and the scan flush's count.

Clusters by region
------------------

Clusters are spread in proportion to each region's logic, and every standard cell lies within 25 um (Manhattan) of a
cluster's middle. One percent of release 2.0's 55,719 cells is 43 clusters of 13. Each region takes its share of the
design's placed cell area of those, rounded, or more where the 25 um reach needs more. The north band takes 16, not
15, so that its two rows of clusters are equal, and the FEC strip takes two, because one cluster in its middle would
leave its ends about 40 um away. Each region is cut into equal cells, across and up, with one cluster at the middle of
each.

The table is printed by ``scripts/spare_plan.tcl`` from release 2.0's placed database (``build/compact/5_place.odb``
of the clean-clone run of commit ``dfeb7ab``, whose stages to placement are release 2.0's). "For 25 um" is the
fewest clusters on such a grid that reach every cell of the region within 25 um; "Farthest" is the farthest cell of
the region from its own clusters' middles.

================  ===============  ==========  =====  =============  ==========  ==============  ==========
Region            Size, um         Cells, um2  Share  In proportion  For 25 um   Clusters        Farthest
================  ===============  ==========  =====  =============  ==========  ==============  ==========
north band        163.3 x 26.2     2,438       33.6%  14.5           7 (7 x 1)   16 (8 x 2)      16.7 um
lane, each        10.7 x 59.1      384         5.3%   2.3            2 (1 x 2)   2 (1 x 2)       19.7 to
                                                                                                 20.1 um
south strip       85.8 x 13.0      642         8.9%   3.8            3 (3 x 1)   4 (4 x 1)       17.1 um
SRAM channel      20.0 x 67.0      527, 524    7.3%,  3.1            2 (1 x 2)   3 (1 x 3)       19.0 um
                                               7.2%
FEC strip         77.5 x 2.7       48          0.7%   0.3            2 (2 x 1)   2 (2 x 1)       20.5 um
================  ===============  ==========  =====  =============  ==========  ==============  ==========

Each lane strip and each SRAM channel takes its own clusters; the FEC strip is the rows below the SRAMs.

That is 44 clusters, 572 cells and 78.9 um2: 1.03% of release 2.0's 55,719 cells, and 1.09% of its 7,253 um2 of
placed cell area (0.99% of the 7,936 um2 of its final cell area).

Utilisation
-----------

The outline stays. Its 60% rule (section Compact derivative) sized the core from the design's own cells, taps and
SRAMs, and the floorplan check holds the rule to those. Release 2.0's placement filled 59.6% of the core; with the
spares the core is 60.1% full, and the check prints that figure beside the rule's. The fullest regions, the lane
strips, rise by about 0.6 points.

Flow
----

``flow/compact/global_place.tcl`` creates the spares at the end of global placement, once the placer has spread the
design's cells. For each cluster it scores every window of two adjacent rows, up to four rows and 2 um either way
of the cluster's point, by the area of placed cells under it, and takes the emptiest, never one that covers a tap,
leaves the region or meets a row's end. The spares are placed on legal sites there, fixed, and put in their region's
group; the legaliser of the placement stage then moves the design's cells off them. The gates, the tie cells and the
tie nets are dont_touch, so that no repair buffers, resizes or removes them. The spare flops are not dont_touch,
because the tree builder stops on a dont_touch flop (ODB-0370); their tied clock keeps them off the trees, and no
repair reaches them, since they have no timed path.

The compact scan stage runs the released stitcher with the spare flops left out (``flow/compact/scan_chains.tcl``),
since the stitcher traces each flop's clock to its domain and would stop on a tie cell. The released stitcher stays
as it is, because release 1.0 and 1.1 hash it.

Checks
------

================================  ============================================  ===========================================
Item                              Target                                        Where
================================  ============================================  ===========================================
clusters and cells                44 clusters of the kit, 572 cells             floorplan check on the placed database
                                                                                (CI); spare check on the final database
distance                          every standard cell within 25 um of a         both
                                  cluster's middle
places                            fixed, in their region and its group; gates   both
                                  and ties dont_touch
ties                              every spare input on its cluster's tie net,   both
                                  the tie net dont_touch
outputs                           every spare output open                       both
chains and trees                  no spare on a scan chain or a clock net       both; the spare check also reads the chain
                                                                                report, and the scan flush counts the
                                                                                chain flops alone
utilisation                       design's own cells, taps and SRAMs at most    floorplan check, with spares beside
                                  60% of the core
release 2.0's targets             unchanged, both modes, SS, TT and FF          ``signoff run``, own checks
================================  ============================================  ===========================================

The floorplan check reads the placed database, where it counts every instance and takes each cell in a fence as a
member of a region, so it cannot judge a filled database. ``scripts/check_spares.tcl`` holds the same rules
(``scripts/spare_rules.tcl``) on the final database and leaves fill out; ``make compact-signoff`` runs it after the
own checks, with its bad cases. The own checks count the spares as their own class: the cell mix's cell count,
SLVT share and hold buffers' share are the design's cells alone, with the figures including spares beside them.
