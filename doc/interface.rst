Interfaces and registers
========================

Carrollton-ROP takes two coarse-pixel fragments a cycle, keeps per-block
compression state in a metadata cache, and writes finished 4x4-pixel, 4x MSAA
blocks to the L2. This note gives everything seen at the ports of ``rop_top``
and ``rop_slice`` and in the APB registers, to the level a testbench needs.
Sizes and budgets are derived in the Carrollton-ROP plan.

Data formats
------------

Fragment word
~~~~~~~~~~~~~

========== ========================================================
Bits       Field
========== ========================================================
[31:0]     color, RGBA8: R in [7:0], G in [15:8], B in [23:16], A in [31:24]
[95:32]    coverage, 64 samples of the coarse pixel
[119:96]   block address
[121:120]  pixel offset x of the coarse pixel in the block (``ox``)
[123:122]  pixel offset y (``oy``)
[125:124]  log2 of the shading rate in x (``rx``), 0 to 2
[127:126]  log2 of the shading rate in y (``ry``), 0 to 2
========== ========================================================

The coarse pixel is ``W = 1 << rx`` pixels wide and ``H = 1 << ry`` pixels
tall, and its top-left pixel is at (``ox``, ``oy``) in the block. Coverage bit
``(4*v + u)*4 + s`` belongs to sample ``s`` (0 to 3) of the pixel in column
``u`` and row ``v`` of the coarse pixel. Bits with ``u >= W`` or ``v >= H`` are
ignored. The slice that owns a block is ``block[1:0]``.

A fragment is illegal when ``rx`` or ``ry`` is 3, or when ``ox`` is not a
multiple of ``W`` or ``oy`` is not a multiple of ``H`` (so that the coarse
pixel would leave its block). An illegal fragment is accepted, changes no
sample, and sets ``ERROR.ILLEGAL``. A legal fragment whose coverage has no bit
inside the coarse pixel is degenerate: it is accepted and changes nothing, and
in particular it opens no block. Both kinds are dropped in the top's input
stage and still count in ``FRAG_COUNT``.

A full cover is a legal fragment with ``rx = ry = 2`` and all 64 coverage bits
set.

Block and sample order
~~~~~~~~~~~~~~~~~~~~~~

A block holds 64 samples of 32 bits (2,048 bits). For pixel (``px``, ``py``)
of the block and sample ``s``, the sample index is

``n = 16*quad + 4*pixel + s``, with ``quad = {py[1], px[1]}`` and
``pixel = {py[0], px[0]}``.

A quad is a 2x2-pixel group and one tile-buffer row. Tile-buffer bank ``b``
(0 to 7) holds samples ``2b`` and ``2b+1`` of the row, bits [31:0] and
[63:32] of the bank word.

Metadata word
~~~~~~~~~~~~~

========== ========================================================
Bits       Field
========== ========================================================
[1:0]      state: 0 clear, 1 constant, 2 plane, 3 uncompressed
[5:2]      coarse footprint ``{ry, rx}`` of the last fragment written to a
           constant or plane block; 0 for clear and uncompressed
[37:6]     constant color, or the plane's base color (RGBA8)
[61:38]    plane steps: for channel ``c`` (0 R, 1 G, 2 B, 3 A), the x step in
           bits [38+3c +: 3] and the y step in [50+3c +: 3], signed 3-bit
[63:62]    zero
========== ========================================================

Decoding gives the color of every sample of a block:

- clear: the clear color (``CLEAR_COLOR``) in every sample
- constant: the color in ``[37:6]`` in every sample
- plane: for channel ``c`` of pixel (``px``, ``py``),
  ``base_c + px*dx_c + py*dy_c`` modulo 256, the same in all four samples
- uncompressed: the block's 256 bytes in color memory

Fields that the state does not use are written as zero and ignored on read.

Memory layout
~~~~~~~~~~~~~

- Address arithmetic wraps modulo 2^32.
- Color data of block ``B`` lies at ``SURFACE_BASE + 256*B``. Beat ``k`` (0 to
  7) of a block is the 32-byte word at offset ``32*k`` and holds samples
  ``8k`` to ``8k+7``, sample ``n`` in data bits ``[32*(n%8) +: 32]`` and
  strobe bits ``[4*(n%8) +: 4]``.
- The metadata word of block ``B`` lies at ``MD_BASE + 8*B``. Both base
  registers hold bits [31:8].

Top level: ``rop_top``
----------------------

Ports
~~~~~

================ ====== ======= ==========================================
Port             Dir    Width   Clock and meaning
================ ====== ======= ==========================================
clk              in     1       core clock, 1.0 GHz
rst_n            in     1       core reset, asynchronous, active low
pclk             in     1       APB clock, 100 MHz, asynchronous to clk
presetn          in     1       APB reset, asynchronous, active low
frag0_valid      in     1       clk; fragment port 0 valid
frag0_data       in     128     clk; fragment word
frag0_ready      out    1       clk; registered, independent of the data
frag1_valid      in     1       clk; fragment port 1
frag1_data       in     128     clk
frag1_ready      out    1       clk
md_req_valid     out    1       clk; metadata read request
md_req_ready     in     1       clk; request taken when valid and ready
md_req_addr      out    32      clk; byte address of the 64-bit word
md_rsp_valid     in     1       clk; read data, one per request, in order
md_rsp_data      in     64      clk
l2w_valid        out    1       clk; one write beat
l2w_addr         out    32      clk; byte address, 32-byte aligned
l2w_type         out    1       clk; 0 color data, 1 metadata
l2w_data         out    256     clk
l2w_strb         out    32      clk; byte enables
l2w_last         out    1       clk; last beat of a block (every metadata beat)
l2w_credit       in     1       clk; one beat credit returned per cycle high
apb_psel         in     1       pclk
apb_penable      in     1       pclk
apb_pwrite       in     1       pclk
apb_paddr        in     12      pclk; byte address
apb_pwdata       in     32      pclk
apb_prdata       out    32      pclk
apb_pready       out    1       pclk
apb_pslverr      out    1       pclk
scan_mode        in     1       static; 0 in functional operation
scan_en          in     1       shift enable
scan_in          in     72      chain inputs: [7:0] top, [8+16N +: 16] slice N
scan_out         out    72      chain outputs, same order
================ ====== ======= ==========================================

Every functional input goes to a register next to its pin, and every
functional output comes from one. The readys and valids that the top drives
are also gated by the asynchronously asserted core reset.

Fragment ports
~~~~~~~~~~~~~~

A fragment is accepted on a ``clk`` edge where ``fragN_valid`` and
``fragN_ready`` are both high. Fragments are ordered by acceptance: an earlier
cycle first, and port 0 before port 1 within a cycle. Every sample ends with
the color of the last accepted fragment that covers it, whatever the ports,
slices and blocks in between. The two readys are one signal: both ports
always accept together, so a held fragment is never passed by a younger one.
``fragN_ready`` is low while the core is in
reset, while ``CTRL.ENABLE`` is 0, while a flush or a configuration update
runs, and when the input stage is full. With both ports valid every cycle and
the slices keeping up, each ready stays high.

Metadata read channel
~~~~~~~~~~~~~~~~~~~~~

A request is taken on an edge with ``md_req_valid`` and ``md_req_ready``
high. ``md_req_valid`` and ``md_req_addr`` hold until then. The memory
answers each request once, in request order, with ``md_rsp_valid`` high for
one cycle and the 64-bit word at that address. There is no response ready:
the top never has more requests outstanding than it can take (four).

L2 write channel
~~~~~~~~~~~~~~~~

The top sends a beat only when it holds a credit. It starts with
``L2_CREDITS`` credits when the core leaves reset, spends one a beat, and gets
one back on each cycle with ``l2w_credit`` high. The L2 returns credits in
beat order. A color block is eight beats in order (``k`` = 0 to 7, ``l2w_last``
on the eighth) with no other beat between them. A metadata write is
one beat with ``l2w_type = 1``, ``l2w_last = 1``, the address
``MD_BASE + 32*(B >> 2)``, the word in data bits ``[64*B[1:0] +: 64]`` and
strobes ``[8*B[1:0] +: 8]``. The other lanes of the data carry copies of the
word and are not strobed.

The metadata cache indexes its 256 sets by ``block[7:0]`` and tags with
``block[23:8]``.

Read-after-write rule: a metadata read issued after the L2 has returned the
credit for a metadata write's beat sees that write. The top keeps a dirty
victim in its write-back buffer, and answers opens of that block from it,
until that credit has returned.

APB
~~~

APB3 with wait states. Accesses to APB-side registers complete in the setup
and access cycles with no wait, except just after an APB reset (below).
Accesses to core-side registers wait for a handshake with the core
(``apb_pready`` low for at most 16 ``pclk`` cycles). An access to an unmapped
address (0x40 and above, or ``apb_paddr[1:0]`` not zero), a write to a
read-only register, and any access to a core-side register while the core is
in reset complete with ``apb_pslverr`` high, read data 0 and no effect. The
APB side sees the core leave reset up to 4 ``pclk`` cycles after ``rst_n``
rises, and answers core-side accesses with ``apb_pslverr`` until then. It does
the same for up to 4 ``pclk`` cycles after ``presetn`` rises. An access that
starts within two ``pclk`` cycles of ``presetn`` rising may wait until the APB
side has left reset.

Registers
~~~~~~~~~

======== ============ ====== ========= ====================================
Offset   Name         Side   Reset     Fields
======== ============ ====== ========= ====================================
0x00     CTRL         APB    0         [0] ENABLE: fragment ports may accept
0x04     FLUSH        core   \-        write [0] = 1 to start a flush; reads 0
0x08     STATUS       core   \-        [0] IDLE, [1] FLUSH_BUSY, [2] CONFIG_BUSY
0x0C     CLEAR_COLOR  APB    0         [31:0] color of clear samples
0x10     SURFACE_BASE APB    0         [31:8] base of the color surface
0x14     MD_BASE      APB    0         [31:8] base of the metadata array
0x18     L2_CREDITS   APB    8         [5:0] beat credits; 0 is taken as 1
0x1C     ERROR        APB    0         [0] ILLEGAL, write 1 to clear
0x20     FRAG_COUNT   core   0         fragments accepted
0x24     DECOMP_COUNT core   0         fill passes and partial-overwrite
                                       decompressions
0x28     MD_HITS      core   0         opens answered without a metadata
                                       read (write buffer, cache or
                                       write-back buffer)
0x2C     MD_MISSES    core   0         opens that read the metadata channel
0x30     DRAINS       core   0         blocks written with data beats
0x34     COMPRESSED   core   0         blocks closed as constant or plane
0x38     MAX_WAIT     core   0         [7:0] longest slice wait, saturating
0x3C     PARAMS       APB    \-        [4:0] DECOMP_LANES, read only
======== ============ ====== ========= ====================================

Bits that the table does not list read as zero.

STATUS, the counters, MAX_WAIT and PARAMS are read only. Counters are 32 bits,
wrap, and are cleared by a core reset. An event counts when its unit handles
it. ``FRAG_COUNT`` counts, and ``ERROR.ILLEGAL`` is set, when the input stage
passes a fragment on, which under back-pressure can be long after its
acceptance. ``MD_MISSES`` counts when a read is queued and ``DRAINS`` when a
slice closes a block, both ahead of the channel. All of them are exact when
``IDLE`` is 1. When an event sets ``ERROR.ILLEGAL`` in the cycle of a write
that clears it, the bit stays set. ``IDLE`` is 1 when the core is not
invalidating its tags after a core reset, no fragment is held anywhere, no
block is open and no write or metadata request is outstanding. A fragment that
waits at a port that has not accepted it is not held. ``FLUSH_BUSY`` is 1 from
the write of FLUSH until the flush has ended. ``CONFIG_BUSY`` is 1 while a
configuration update is pending or running. ``MAX_WAIT`` is the largest number
of cycles that any fragment spent from reaching its slice's pins to its
tile-buffer write (or, for a full cover, to its update of the slot) since the
core left reset, saturating at 255. It includes the queue wait behind older
work.

Configuration updates
~~~~~~~~~~~~~~~~~~~~~

The core keeps its own copies of CLEAR_COLOR, SURFACE_BASE and MD_BASE, and
takes a new value only when it is idle. A write to one of these registers, or
an APB reset that changes one, starts a configuration update. The core stops
accepting fragments, finishes every fragment already accepted and flushes
with the old configuration, then loads the new values and accepts again. So
every fragment accepted before the change is written with the old surface,
metadata base and clear color, and every one after it with the new.
L2_CREDITS is loaded only when the core leaves reset, so a write to it alone
starts no update and no flush. Whether ``CONFIG_BUSY`` shows 1 for a few
cycles after such a write, or after an APB reset that changes none of the
three, is left free. ENABLE is taken at once, through a synchronizer, so the
readys follow it within 4 ``clk`` cycles of the end of the write.

Flush
~~~~~

A flush writes every open block and every dirty metadata word to the L2, then
marks every line of the metadata cache invalid. The core stops accepting
fragments, finishes those already accepted, evicts every open block, writes
back every dirty cache line, waits for the credits of all its beats, and
invalidates the 256 tag words. Only then do the readys rise again and
``FLUSH_BUSY`` fall. After a flush the L2 holds the surface, and a later
change of the metadata in memory is seen by the next open.

A fragment presented during a flush waits at its port. APB accesses go on
during a flush, and a FLUSH write during a flush is ignored.

Resets
~~~~~~

- A core reset (``rst_n`` low) resets the whole ``clk`` domain and, by the
  integration rule, the partners on the metadata and L2 channels too, so
  transfers in flight are dropped at both ends. While the core is in reset,
  every valid and ready that the top drives is low, ``md_rsp_valid`` and
  ``l2w_credit`` are ignored, and core-side APB accesses get
  ``apb_pslverr``. When the core leaves reset it invalidates all 256 tag
  words, loads its configuration copies and the credit count from the APB
  registers, and only then raises the readys. Open blocks are lost, so the
  surface is as the L2 last saw it.
- An APB reset (``presetn`` low) returns the APB registers to their reset
  values. CTRL.ENABLE falls, and the readys follow it through the same
  synchronizer as after a write of ENABLE = 0 (Configuration updates).
  A change of CLEAR_COLOR, SURFACE_BASE or MD_BASE starts a configuration
  update with flush, as above. The APB-side handshakes restart, and an access
  in flight is lost.
- No port accepts a transfer while the logic behind it is in reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

========================================== ==================================
Case                                       Outcome
========================================== ==================================
Same pixel on both ports in one cycle      port 1's color, since it is younger
Same pixel, older fragment stalled         the younger one never passes it
Fragments for other slices                 order between slices is free
Open of a block whose close is buffered    answered with the close's word
                                           (an open searches the write buffer,
                                           newest entry first, then the cache,
                                           then the write-back buffer)
Close of a block the cache does not hold   the close takes a line
Open of a block in the write-back buffer   answered from that buffer, unless
                                           the write buffer or the cache holds
                                           a newer word of the block
Fill of a block against its own close      cannot meet: a slot waits for its
                                           open's answer before it closes
Close against a later open of one block    the open follows the close on the
                                           slice's ordered request channel
Fragment for a block being evicted         waits until the eviction has ended,
                                           then opens the block again
Flush against fragments                    fragments accepted before the
                                           flush are written by it
APB write of configuration during traffic  taken at the next idle point, after
                                           a flush with the old values
APB access during core reset               core side: ``apb_pslverr``;
                                           APB side: completes normally
FLUSH written during a flush               ignored
========================================== ==================================

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

- Only hits are bounded. A miss that finds no free miss entry or write
  buffer entry is retried.
- A metadata hit returns 3 cycles after it leaves the slice's request
  register, counted to the top's response register: if the slice's request
  register is loaded on edge 0, the top's response register is loaded on
  edge 3 at the latest. The slice registers it on the next edge. Four opens
  loaded on one edge are all answered by edge 6.
- A fragment that needs no decompression writes the tile buffer within 8
  cycles of reaching the slice's pins when no older work is in the slice: if
  the slice's input register takes it on edge 0, the bank write happens on
  edge 8 at the latest.
- Older work is every fragment taken earlier, every decompression pass that
  an open's answer started, and every eviction under way.
- A partial overwrite of a compressed block holds its slice for
  ``64 / DECOMP_LANES`` cycles.

Slice level: ``rop_slice``
--------------------------

Parameter ``DECOMP_LANES`` (8 or 16) sets the samples decompressed a cycle.
Every port is registered within a few microns of its pin on both sides, and
flow control uses credits, so no combinational path crosses the boundary.

================= ====== ===== ==============================================
Port              Dir    Width Meaning
================= ====== ===== ==============================================
clk               in     1     phase gate output of the top
rst_n             in     1     synchronous reset, a registered copy of the
                               top's core reset, registered again at the
                               pin, so the slice enters and leaves reset
                               one cycle after its port
frag_a_valid      in     1     older fragment of the cycle
frag_a_data       in     128   fragment word
frag_b_valid      in     1     younger fragment; only with ``frag_a_valid``
frag_b_data       in     128
frag_credit       out    1     one input-queue entry freed
meta_req_valid    out    1     request on the ordered channel
meta_req_close    out    1     0 open, 1 close
meta_req_slot     out    5     open-block table slot
meta_req_block    out    24    block address
meta_req_data     out    64    new metadata word (close only)
meta_req_credit   in     1     the top has taken one request
meta_rsp_valid    in     1     answer to an open
meta_rsp_slot     in     5     slot of that open
meta_rsp_data     in     64    metadata word from before the open
wr_valid          out    1     one write beat
wr_addr           out    27    ``{block[23:0], beat[2:0]}``
wr_data           out    256   samples ``8*beat`` to ``8*beat+7``
wr_strb           out    32    byte enables
wr_last           out    1     eighth beat
wr_credit         in     1     one beat buffer freed in the combiner
cfg_clear_color   in     32    static while the slice is busy
cfg_flush         in     1     evict every open block once the queue is
                               empty. The top sends no fragment while it
                               is high.
stat_idle         out    1     queue empty, no block open, nothing in
                               flight, every credit back
stat_decomp       out    1     one decompression pass started
stat_drain        out    1     one block drained with data beats
stat_compress     out    1     one block closed as constant or plane
stat_max_wait     out    8     longest pin-to-write wait so far, saturating
scan_en           in     1     shift enable, clock gate test enable
scan_in           in     16    chain inputs
scan_out          out    16    chain outputs
================= ====== ===== ==============================================

- Credits after reset: the top holds 16 fragment credits, 1 request credit
  and 2 write-beat credits for each slice. The slice returns one
  ``frag_credit`` for each queue entry it reads, at most one a cycle.
- The top sends a slice only legal, non-degenerate fragments, at most two a
  cycle, the older on lane ``a``.
- Responses carry the slot, so a hit can pass a miss. A slice always takes a
  response.
- The stat outputs are one-cycle pulses, except ``stat_idle`` and
  ``stat_max_wait``.
- ``DECOMP_LANES`` defaults to ``rop_pkg::DECOMP_LANES``, and the top
  instantiates the slices with no parameter override.

Slice behaviour
~~~~~~~~~~~~~~~

The slice keeps up to 32 open blocks. Each slot holds the block address, the
form of its data, the written-sample mask, the metadata word returned by its
open, a pending flag, an open-wanted flag and an age for the eviction order.
There is no dirty bit, because every open block is written back on eviction.

- A fragment for a block that is not open takes a free slot at once, or
  evicts, among the slots that are answered and have no fill pending, the
  one that a fragment touched least recently, and marks the slot for an
  open. It writes its samples into the tile buffer and sets them in the
  written-sample mask without waiting for the answer. The request channel
  sends waiting closes first, then marked opens, lowest slot first, one for
  each request credit, so no fragment waits for the channel. A full cover
  of a block that is not open sends an open too.
- The victim choice is pipelined over a few cycles, so a slot that has just
  become evictable may be passed over by the eviction that follows. Which
  slot is taken in that window is free, as long as it was evictable.
- A fragment's wait, as ``MAX_WAIT`` counts it, ends at its first
  tile-buffer write or slot update. With a free slot and no older work, a
  plain fragment takes 6 cycles from the slice's pins to the bank write.
- A full cover is kept as a constant in the slot, with every sample marked
  written and no tile-buffer access.
- When the answer arrives, a constant or plane block is decompressed into
  the samples not yet written, which are then marked written. This pass
  holds the slice for ``64 / DECOMP_LANES`` cycles like a partial overwrite,
  and counts in ``DECOMP_COUNT``. A clear block
  gets the clear color in its unwritten samples when it drains. An
  uncompressed block drains with strobes from the written-sample mask.
- A fragment that partly overwrites a slot held as a constant decompresses
  the whole block into the tile buffer, merged with its own coverage, in
  ``64 / DECOMP_LANES`` cycles.
- On eviction, a block whose every sample is written is tested against the
  constant form and then the plane form (steps taken from pixels (1,0) and
  (0,1) against (0,0), each in -4 to 3). A block that fits closes compressed
  with no data beats. Any other block drains eight beats: all strobes for a
  block opened clear, constant or plane, the written-sample mask for one
  opened uncompressed. The close carries the new metadata word: the constant
  or plane word, else state uncompressed with all other fields zero. A slice
  drains one block at a time, in the order of its closes.
- A slot is never evicted, closed or reused until its open has been
  answered, and never while a fragment that has passed lookup still holds
  it.
- An answer to a slot whose samples are all written records only the state:
  a constant kept from a full cover stays as it is. A slot whose samples
  are all written by the time its pass would start gets no pass, and none is
  counted in ``DECOMP_COUNT``.
- Fill passes run only in cycles when the fragment path is empty or
  stalled, so a pass never delays a fragment that is ready to write.
- The close goes on the ordered request channel once the encoder has
  decided, before any data beat of the block.
- The banks are single-port. An access that must read a bank (a partly
  covered pair, an encoder or drain read) waits one cycle when the access one
  cycle ahead writes that bank at another row. At the same row it skips the
  read and takes the forward.
- With ``cfg_flush`` high and the queue empty, the slice evicts every open
  block.

Clocks, resets and test inside the top
--------------------------------------

- ``rst_n`` and ``presetn`` each pass a reset synchronizer (asynchronous
  assert, two-stage release) on ``clk`` and on the APB clock. With
  ``scan_mode`` high both synchronizers are bypassed, so the tester owns
  reset. Each slice gets a registered copy of the synchronized core reset on
  its ``rst_n``.
- The phase ring is five flops on ``clk``, one-hot, that rotate every cycle.
  It is held at phase 0 while ``scan_mode`` is low (an asynchronous reset on
  ``scan_mode``), not by ``rst_n``. The tester raises ``scan_mode`` while
  ``clk`` is stopped low, so the first edge after it is phase 0, and
  ``rst_n`` stays free for capture cycles. The ring is not scanned.
- Phase gate ``k`` (a clock gate on ``clk``) is enabled by
  ``~scan_mode | ring[k]``. Gate 0 clocks the top's flops and SRAMs, gate
  ``N+1`` clocks slice ``N``. In functional mode every gate is open.
- The APB flops take ``pclk`` in functional mode and the phase 0 clock in
  scan mode, through the clock mux wrapper selected by ``scan_mode``.
- Power clock gates use the clock gate wrapper with its test enable on
  ``scan_en``. The SRAM wrappers hold the chip enable low while ``scan_en``
  is high.
- ``scan_out`` is driven low in the RTL; the chains are stitched after
  placement.
