Nitratine-FB interface
======================

Nitratine-FB builds the cells of one DVB-C2 signal (4K FFT, 3,408 carriers) for
an IFFT neighbour. Four partitions (``nfb_slice``) each build one data slice of
up to 840 carriers from a BICM cell stream: they packetize FECFrames with their
headers, time-interleave over four symbols, frequency-interleave and map the
cells to 12-bit I/Q. The top (``nfb_top``) places the slices, notches and pilots
on the carrier raster, builds the preamble symbol from L1 part 2 cells and sends
P carriers a cycle to the IFFT neighbour. P is the number of lanes (``LANES`` in
``nfb_pkg``, 2 in this design). ``LANES`` must divide 8, so that the carriers
of a beat share one pilot map word, and the bank plan allows only 1 or 2.

This document gives what you see at the ports and registers of ``nfb_top`` and
of ``nfb_slice``. Every rule that a testbench needs is stated once. All of
``clk``'s logic runs at 130 MHz. The register port has its own clock
``reg_clk`` (25 MHz, asynchronous to ``clk``).

Cells and samples
-----------------

BICM cells, stored cells and L1 cells are 16 bits wide.

========== =========== ============== ========== ========================
cell       bits 15     bits 14:12     bits 11:0  use
========== =========== ============== ========== ========================
BICM cell  FECFrame    PLP            label      ``bicm_cell``
           start
stored     header flag PLP            label      interleaver banks
cell
L1 cell    block start 0              label      ``bicm_l1_cell``
========== =========== ============== ========== ========================

A header cell is a stored cell with the flag set, the two code bits in
label[1:0] and label[11:2] = 0. A dummy cell has the flag set, label 0xFFF and
PLP 0. A data cell has the flag clear. Two stored cells share a 32-bit word: the
cell with the even index is in bits 15:0 and the odd one in bits 31:16.

An I/Q sample is 24 bits: I in bits 23:12, Q in bits 11:0, both two's
complement. Lane l of ``cell_iq`` or ``ifft_iq`` is bits 24l+23 to 24l. Lane 0
carries the lower carrier of a beat.

Top ports
---------

All ports except ``reg_*`` belong to ``clk``. Every output is driven from a
register. Every input is captured in a register, except ``ifft_ready``, which
drives the hold of the output register and the read of the output queue through
one level of logic.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock, 130 MHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, asynchronous assert, active low
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 25 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - reset of the ``reg_clk`` side of the register port, active low
   * - ``bicm_valid``
     - in
     - 4
     - bit s: slice s offers a cell
   * - ``bicm_ready``
     - out
     - 4
     - bit s: slice s takes a cell
   * - ``bicm_cell``
     - in
     - 64
     - BICM cell of slice s in bits 16s+15 to 16s
   * - ``bicm_l1_valid``
     - in
     - 1
     - an L1 cell is offered
   * - ``bicm_l1_ready``
     - out
     - 1
     - the preamble builder takes an L1 cell
   * - ``bicm_l1_cell``
     - in
     - 16
     - L1 cell
   * - ``ifft_valid``
     - out
     - 1
     - a beat is offered
   * - ``ifft_ready``
     - in
     - 1
     - the IFFT neighbour takes the beat
   * - ``ifft_iq``
     - out
     - 24P
     - P samples, lane l in bits 24l+23 to 24l
   * - ``ifft_first``
     - out
     - 1
     - first beat of a symbol
   * - ``ifft_preamble``
     - out
     - 1
     - beat of a preamble symbol
   * - ``reg_req``
     - in
     - 1
     - register request (``reg_clk``)
   * - ``reg_write``
     - in
     - 1
     - 1 for a write (``reg_clk``)
   * - ``reg_addr``
     - in
     - 12
     - register address (``reg_clk``)
   * - ``reg_wdata``
     - in
     - 32
     - write data (``reg_clk``)
   * - ``reg_ack``
     - out
     - 1
     - acknowledge (``reg_clk``)
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` = 1 (``reg_clk``)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - scan mode, bypasses every reset synchronizer
   * - ``scan_in``
     - in
     - 21
     - chain inputs; bits 4s+3 to 4s go to ``u_slice``\ s
   * - ``scan_out``
     - out
     - 21
     - chain outputs; bits 20:16 belong to the top's own chains

In function mode ``scan_en`` and ``scan_mode`` are 0. The chains are stitched in
layout, so ``scan_out`` reads 0 in RTL simulation.

Partition ports
---------------

``nfb_slice`` has the ports below. The top instantiates it four times as
``u_slice0`` to ``u_slice3`` and connects BICM stream s and scan bits 4s+3 to 4s
to ``u_slice``\ s. Every input is captured in a register and every output is
driven from a register, with no logic between the pin and its register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - reset, synchronized inside the partition
   * - ``bicm_valid``
     - in
     - 1
     - a BICM cell is offered
   * - ``bicm_ready``
     - out
     - 1
     - the partition takes a cell
   * - ``bicm_cell``
     - in
     - 16
     - BICM cell
   * - ``req_lanes``
     - in
     - P
     - lane l requests the slice's next cell
   * - ``req_first``
     - in
     - 1
     - first beat of a data symbol
   * - ``slice_ready``
     - out
     - 1
     - a complete symbol is ready and prefetched
   * - ``cell_valid``
     - out
     - P
     - lane l carries a response
   * - ``cell_iq``
     - out
     - 24P
     - mapped cells, lane l in bits 24l+23 to 24l
   * - ``cfg_sel``
     - in
     - 1
     - configuration access to this partition
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - register address
   * - ``cfg_wdata``
     - in
     - 16
     - write data
   * - ``cfg_rdata``
     - out
     - 16
     - read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, 0 in RTL

Handshakes
----------

Cell streams
~~~~~~~~~~~~

``bicm_*`` (top and partition) and ``bicm_l1_*`` are valid/ready streams. A cell
is transferred in every cycle in which valid and ready are both 1. The sender
keeps the cell stable while valid is 1 and ready is 0. Ready is a register, so
it can fall in the cycle after a transfer and the receiver must still take any
cell offered while ready is 1. Ready is 0 while the logic behind the port is in
reset.

Output beats
~~~~~~~~~~~~

A beat on ``ifft_*`` is transferred in every cycle in which ``ifft_valid`` and
``ifft_ready`` are both 1. While ``ifft_valid`` is 1 and ``ifft_ready`` is 0,
the block holds ``ifft_iq``, ``ifft_first`` and ``ifft_preamble`` stable (a
stall cycle). ``ifft_valid`` can be 0 between beats, also inside a symbol.
``ifft_ready`` can fall in any cycle and no beat is lost. A symbol is
ceil(3408 / P) beats. ``ifft_first`` is 1 on the first beat of every symbol and
``ifft_preamble`` is 1 on every beat of a preamble symbol.

Requests to a partition
~~~~~~~~~~~~~~~~~~~~~~~

The top presents ``req_lanes`` and ``req_first`` for one cycle per beat (cycle
t). The partition answers at its output ports in cycle t+5 exactly, with
``cell_valid[l]`` = 1 and the mapped cell on lane l for every l that was
requested, and ``cell_valid[l]`` = 0 on the others. Cells are handed out in
request order, lane 0 before lane 1 within a beat. There is no back-pressure on
the responses.

``req_first`` = 1 marks the first beat of a data symbol. It goes to every
enabled slice in that beat, also when ``req_lanes`` is 0 there. The partition
moves to its next symbol at ``req_first``. Cells of the previous symbol that
were never requested are then discarded and ``SHORT_SYMBOLS`` counts the
symbol. A request beyond the cells of the current symbol is answered with zero
I and Q and ``cell_valid`` = 1, and ``UNDERRUNS`` counts each such cell. It
counts one cell a cycle, so with two such cells in a beat the count can trail
them by as many cycles as there are of them. The final count is exact.

``slice_ready`` is 1 while the symbol that the next ``req_first`` starts is
complete in the frequency interleaver and the lane queue's prefetch slot holds
min(16, cells of that symbol) of its cells (see Lane queue), so a request
stream at full rate never waits. It falls in the cycle after the partition
captures the ``req_first`` that starts that symbol, and rises again when the
next symbol is complete and prefetched. The top starts a data symbol only while
every enabled slice shows ``slice_ready`` = 1.

Configuration bus
~~~~~~~~~~~~~~~~~

The top's register file drives ``cfg_*`` in ``clk``. A write is one cycle: with
``cfg_sel`` = 1 and ``cfg_write`` = 1 in cycle t, register ``cfg_addr`` takes
``cfg_wdata``. A read is one cycle too: with ``cfg_sel`` = 1 and
``cfg_write`` = 0 in cycle t, ``cfg_rdata`` shows register ``cfg_addr`` in cycle
t+2, where the top samples it. ``cfg_rdata`` is 0 in every other cycle.
Unmapped addresses read 0 and ignore writes.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake in ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access in ``clk`` and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. ``reg_rdata`` returns to 0. The host can then
   start the next access.

``reg_req`` is registered in ``reg_clk`` (reset by ``reg_rst_n``) and then
synchronized into ``clk`` with a two-flop synchronizer. The done level returns
into ``reg_clk`` the same way. Address and data cross as qualified data, held
stable by the handshake. ``reg_ack`` and ``reg_rdata`` are registers in
``reg_clk``. ``rst_n`` clears them and the done synchronizer along with the
``clk`` side, so nothing that the ``clk`` domain did before a reset is
acknowledged.

A write to a read-only register and an access to an unmapped address are
acknowledged and have no effect. Such a read returns 0. Upper bits that a
register does not hold read 0.

Top register map
----------------

Top registers are 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 12 44

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - ro
     - 0x4E464203
     - identification, [7:0] the revision
   * - 0x001
     - CTRL
     - rw
     - 0
     - [0] RUN: the scheduler starts frames
   * - 0x002
     - STATUS
     - ro, [3] w1c
     -
     - [0] commit armed, [1] preamble symbol in progress, [2] L1 block
       complete, [3] STALL_SEEN, [4+s] ``slice_ready`` of slice s
   * - 0x003
     - FRAME_SYMBOLS
     - rw
     - 448
     - [11:2] data symbols per frame divided by 4, [1:0] read 0, and 0 is
       taken as 4 (reads as written)
   * - 0x004
     - SYMBOL_COUNT
     - ro
     - 0
     - data symbols started since reset, wraps at 2^32
   * - 0x005
     - COMMIT_BLOCK
     - rw
     - 0
     - [15:0] output block at which the shadow values take effect
   * - 0x006
     - COMMIT
     - rw
     - 0
     - [0] write 1 to arm and 0 to disarm, reads 1 while armed
   * - 0x008 + s
     - SLICE_START[s]
     - rw shadow
     - 24 + 840s
     - [11:0] first carrier of slice s
   * - 0x00C + s
     - SLICE_END[s]
     - rw shadow
     - 863 + 840s
     - [11:0] last carrier of slice s
   * - 0x010
     - SLICE_ENABLE
     - rw shadow
     - 0xF
     - [3:0] slice s is placed when bit s is 1
   * - 0x014 + 2b
     - NOTCH_START[b]
     - rw shadow
     - 0
     - [11:0] first carrier of notch b (b = 0 to 3)
   * - 0x015 + 2b
     - NOTCH_END[b]
     - rw shadow
     - 0
     - [11:0] last carrier of notch b
   * - 0x01C
     - NOTCH_ENABLE
     - rw shadow
     - 0
     - [3:0] notch b is applied when bit b is 1
   * - 0x020
     - PILOT_SCALE_SP
     - rw
     - 1400
     - [11:0] amplitude of scattered pilots
   * - 0x021
     - PILOT_SCALE_CP
     - rw
     - 1400
     - [11:0] amplitude of continual pilots
   * - 0x022
     - PILOT_SCALE_PRE
     - rw
     - 1400
     - [11:0] amplitude of preamble pilots
   * - 0x023
     - L1_SCALE
     - rw
     - 1024
     - [11:0] scale of L1 cells
   * - 0x024
     - L1_MODE
     - rw
     - 1
     - [2:0] constellation of L1 cells, coded as PLP_MODE
   * - 0x025
     - L1_CELLS
     - rw
     - 2840
     - [11:3] L1 block length divided by 8, [2:0] read 0, 0 is taken as 8
       and more than 2840 as 2840 (reads as written)
   * - 0x026
     - L1_OFFSET
     - rw
     - 0
     - [11:0] L1 cell placed on the preamble's first L1 carrier
   * - 0x030
     - OUT_STALLS
     - ro
     - 0
     - stall cycles on ``ifft_*``, saturating at 2^32 - 1
   * - 0x040 to 0x045
     - MBIST_*
     -
     - 0
     - the top's memory-test controller, see Memory test
   * - 0x100 to 0x4FF
     - slice registers
     -
     -
     - slice s = addr[10:8] - 1, slice register addr[7:0], 16 bits with
       [31:16] reading 0
   * - 0x800 to 0xBFF
     - PILOT_MAP
     - rw
     - not reset
     - pilot map word addr[9:1], bits 31:0 for addr[0] = 0 and bits 63:32
       for addr[0] = 1

Every other address is unmapped.

STATUS[3] STALL_SEEN tells you whether the output has stalled since you last
cleared it, even after OUT_STALLS has saturated. It resets to 0 and is set in
every ``clk`` cycle with ``ifft_valid`` = 1 and ``ifft_ready`` = 0, the cycles
that OUT_STALLS counts. A write to STATUS with ``reg_wdata[3]`` = 1 clears it,
and a stall in the same cycle leaves it set. A write with bit 3 at 0, a write
to another address and a read leave it as it is. The other STATUS bits are read
only. Revision 0x02 added the flag, as a metal-only change of revision 0x01.
Revision 0x03 adds the memory test (0x5C02 in the partitions).

The revision in ``ID[7:0]`` names the function of the registers, not the
masks. A release that changes no register, such as one that only lowers
power or only shrinks the outline, keeps its revision, so the host's
software reads the same ID.

Slice register map
------------------

Slice registers are 16 bits wide. You reach them through the top at
0x100 + 0x100s + addr, where a write takes ``reg_wdata[15:0]`` and a read
returns 0 in bits 31:16. A shadow register reads back the value written to it,
not the value in use.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 10 46

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ID
     - ro
     - 0x5C02
     - identification, [7:0] the revision
   * - 0x01
     - TI_CELLS
     - rw shadow
     - 840
     - [9:0] N, the TI block's columns (cells per symbol position)
   * - 0x02 + s
     - SYMBOL_CELLS[s]
     - rw shadow
     - 840
     - [9:0] n_s, data cells of symbol s (0 to 3) of a TI block
   * - 0x06
     - COMMIT_BLOCK
     - rw
     - 0
     - [15:0] input TI block at which the shadow values take effect
   * - 0x07
     - COMMIT
     - rw
     - 0
     - [0] write 1 to arm and 0 to disarm, reads 1 while armed
   * - 0x08
     - STATUS
     - ro
     -
     - [0] commit armed, [1] in FECFrame, [2] ``slice_ready``, [3] first
       TI block complete
   * - 0x09
     - BLOCK_COUNT
     - ro
     - 0
     - input TI block being written, from 0 after reset, wraps at 2^16
   * - 0x0A
     - DUMMY_COUNT
     - ro
     - 0
     - dummy cells inserted, saturating
   * - 0x0B
     - UNDERRUNS
     - ro
     - 0
     - cells requested beyond their symbol, counted one a cycle, saturating
   * - 0x0C
     - SHORT_SYMBOLS
     - ro
     - 0
     - symbols ended by ``req_first`` with cells left, saturating
   * - 0x0D
     - FRAME_ERRORS
     - ro
     - 0
     - FECFrame start inside a frame, or data cell outside a frame,
       saturating
   * - 0x0E
     - HEADER_SCALE
     - rw
     - 1024
     - [11:0] scale of header and dummy cells
   * - 0x0F
     - ACTIVE_TI_CELLS
     - ro
     - 840
     - N in use
   * - 0x20 to 0x25
     - MBIST_*
     -
     - 0
     - the partition's memory-test controller, see Memory test
   * - 0x40 + 4p
     - PLP_MODE[p]
     - rw
     - 0
     - [2:0] constellation of PLP p (p = 0 to 7), see the mapper
   * - 0x41 + 4p
     - PLP_SCALE[p]
     - rw
     - 1024
     - [11:0] unsigned scale
   * - 0x42 + 4p
     - PLP_FRAME_CELLS[p]
     - rw
     - 8100
     - data cells in one FECFrame of PLP p (0 is taken as 1)
   * - 0x43 + 4p
     - PLP_HEADER[p]
     - rw
     - 0
     - FECFrame header word

The counters are cleared only by reset and saturate at 0xFFFF. At a commit a
value of TI_CELLS below 8 is taken as 8 and one above 840 as 840, and
SYMBOL_CELLS[s] is limited to 1 to N.

Partition cell path
-------------------

Intake and packetizer
~~~~~~~~~~~~~~~~~~~~~

A BICM cell passes a skid register and a 16-cell FIFO to the packetizer. A cell
with the FECFrame start bit opens a frame for its PLP p. The packetizer first
emits the 16 header cells, then passes the frame's F = PLP_FRAME_CELLS[p] data
cells, the start cell being the first. F and PLP_HEADER[p] are read when the
start cell reaches the packetizer and hold for that frame.

The header code of word w = PLP_HEADER[p] is 32 bits:

* c[15:0] = w
* c[31:16] = w xor {w[14:0], w[15]} xor 0xB38F

Header cell h (h = 0 to 15) carries label[1:0] = c[2h+1:2h], PLP p and the
header flag. A frame is complete after its F data cells. A start cell that
arrives before that ends the current frame early, counts in ``FRAME_ERRORS`` and
opens a new frame. A cell without the start bit outside a frame is passed as a
data cell of its own PLP and counts in ``FRAME_ERRORS``. Every data cell keeps
its own PLP field, also inside a frame whose start cell had another, and the
mapper maps it with that PLP's entry.

Dummy cells are inserted only when all of these hold:

* no frame is open (between frames, never inside one),
* the TI write stream has taken a cell since reset,
* the intake FIFO and skid register are empty,
* the TI write stream is far enough behind the TI read stream of the block
  that it follows: more than 64 positions while that read stream runs. Once
  the read stream has finished its block, and in block 0 after reset, which
  follows no read stream, the block can only be read when it is complete. The
  remaining positions, 4N minus the write position, must then be more than the
  cells that have left the packetizer and are not yet written (at most three).

A block that the stream leaves short between frames is therefore completed
with dummies. The request is registered, so one more dummy can go in after
the lag has fallen to 64. It also counts fill positions, so a few dummies can
follow the block's last position into the next block.

No dummy cell is inserted while the TI write stream waits for the old block to
drain after an N change (see Commit). Dummy cells are inserted again, under
the conditions above, once the writing of the new block starts. The request
for dummies is registered, so a dummy that was asked for in the last cycles
before the new block's first cell reached the write stream can still follow
that cell during the drain. No dummy is asked for once the drain has begun.

At most one dummy is inserted a cycle, and ``DUMMY_COUNT`` counts them as they
are inserted, so while a stream is stopped it includes dummies of blocks that
have not yet been output. If BICM
pauses inside a frame, nothing is inserted. The partition then waits, and
``slice_ready`` stays 0 once the prepared symbols are used up.

Time interleaver
~~~~~~~~~~~~~~~~

The time interleaver works in place on a block of M = 4N cell positions. Input
position j (j = 0 to M-1) belongs to output symbol s = j mod 4 and carrier
c = j div 4. Position j is a fill position when c >= n_s (SYMBOL_CELLS[s]). The
writer skips a fill position, so it takes no cell and makes no write. The
packetizer's cells go, in order, to the positions that are not fill.

Block k (counted from the last N change, see below) writes position j at cell
address

* A_k(j) = (j * m_k) mod (M - 1) for j < M - 1,
* A_k(M - 1) = M - 1,

with m_k = 4^k mod (M - 1), so m_0 = 1. Cell address a is in word a div 2, half
a mod 2, of the TI region.

Output cell i (i = 0 to M-1) of block k is read at A_(k+1)(i), the address that
block k+1 writes for its position i. It carries input position 4c + s of block
k, where s = i div N and c = i mod N, which is the rectangular interleaver. The
reader skips outputs with c >= n_s (they hold fill), so symbol s of a block
gives exactly n_s cells to the frequency interleaver, in the order c = 0 to
n_s - 1. Block k's reads start only when block k is completely written. Block 0
after reset has no reads.

The read stream of block k and the write stream of block k+1 use the same
address sequence. Position j of block k+1 is written only after output j of
block k has been read, or when that output is skipped. Each address is
therefore read before it is written. Because m_k cycles with the powers of 4
modulo M - 1, every block order of this cycle occurs in long traffic.

The multiplier restarts at m = 1 after reset and after every N change.

Frequency interleaver
~~~~~~~~~~~~~~~~~~~~~

The frequency interleaver has two halves, A and B, of 840 cells each. Symbol s
with n = n_s cells writes its cell q (q = 0 to n-1, in TI output order) to
position F(q) of the write half. F enumerates t = 0 to 1023, takes
a = bitrev10(t) (the ten bits of t reversed) and skips every a >= n, so F(q) is
the q-th a that is kept. F is a permutation of 0 to n-1. Position a is in word
a div 2, half a mod 2, of the half's region.

The halves are written in turn, A first after reset. The frequency interleaver
starts a symbol on its next half once that half is free, and the half is
complete after the symbol's last write. A half is free again once the lane
queue has fetched its last word, or once its symbol is discarded at
``req_first``. Every symbol keeps the cell counts of its own TI block through
the frequency interleaver and the lane queue.

Lane queue
~~~~~~~~~~

The lane queue has two slots of 16 cells. One serves the symbol being
requested, and the other prefetches the next complete symbol. The prefetch slot
takes the next complete half, in the order the halves were written, as soon as
it is free. Each slot reads its half in position order, one word (two cells) an
access, and keeps up to 16 cells of its symbol ahead of the requests.

At ``req_first`` the prefetch slot becomes the slot that is requested, and the
cells of that beat already come from it. The other slot drops what is left of
the previous symbol and is free for the next complete half. ``slice_ready`` is
1 while the prefetch slot holds min(16, n) cells of its symbol, where n is the
symbol's cell count.

Two slots are needed because the top can request fewer cells than a symbol
holds. A single queue of 16 cells would then stay full of unrequested cells,
the next symbol could never be prefetched, and the top would wait for
``slice_ready`` for ever.

Banks
~~~~~

The TI block and both halves share five 512 x 32 single-port SRAMs (banks). Word
w of a region is in bank (sum of the base-5 digits of w) mod 5, at row
base + w div 5.

======== ======= ========= ========== =========
region   cells   words w   base row   rows
======== ======= ========= ========== =========
TI block 3,360   0 to 1679 0          0 to 335
half A   840     0 to 419  336        336 to 419
half B   840     0 to 419  420        420 to 503
unused                                504 to 511
======== ======= ========= ========== =========

For example, word 420 of the TI region (base-5 digits 3140) is in bank 3 at row
84, and word 7 of half B (digits 12) is in bank 3 at row 421.

Each bank has its own arbiter with fixed priority: lane prefetch, TI read, TI
write, frequency-interleaver write. A stream makes at most one access a cycle.
The lane prefetch and the TI reads read whole words. The TI writes and the
frequency-interleaver writes write one 16-bit cell with the bit mask, so the
other cell of the word keeps its value.

Mapper
~~~~~~

A data cell of PLP p is mapped with constellation code PLP_MODE[p] and scale
PLP_SCALE[p]. Header and dummy cells are mapped as QPSK from label[1:0] with
HEADER_SCALE, so a dummy gives (+1, +1).

=========== ========= =====
code        points    m
=========== ========= =====
0, 6, 7     QPSK      1
1           16-QAM    2
2           64-QAM    3
3           256-QAM   4
4           1024-QAM  5
5           4096-QAM  6
=========== ========= =====

Label bits [2m-1:m] give I and bits [m-1:0] give Q. Label bits above 2m-1 are
ignored. Each m-bit field g is Gray-decoded to j = g xor (g >> 1) xor (g >> 2)
and so on up to (g >> (m-1)), and the level is 2j - (2^m - 1). Each sample is

   sample = saturate((level * scale + 16) >>> 5)

with an arithmetic shift (rounding half up) and saturation to -2048 to 2047.

=================== ======= ====== ========
case                level   scale  sample
=================== ======= ====== ========
QPSK, g = 1         +1      1024   +32
QPSK, g = 0         -1      1024   -32
4096-QAM, g = 32    +63     1024   +2016
4096-QAM, g = 0     -63     4095   -2048
16-QAM, g = 3       +1      48     +2
16-QAM, g = 1       -1      48     -1
=================== ======= ====== ========

(The last two rows show the rounding: 64 / 32 = 2 and -32 / 32 = -1. The
fourth row saturates.)

Top
---

Scheduler
~~~~~~~~~

The scheduler walks the raster P carriers a beat. Beat b of a symbol carries
carriers k = P * b + l on lanes l = 0 to P-1 (b = 0 to ceil(3408 / P) - 1).
A lane past carrier 3407 sends zero.

A frame is one preamble symbol followed by FRAME_SYMBOLS data symbols. The data
symbol's phase is s = (its index within the frame) mod 4. With CTRL.RUN = 1 the
scheduler starts a frame when the preamble builder holds a complete, unused L1
block. It starts each data symbol when every enabled slice shows
``slice_ready`` = 1, and it sends ``req_first`` to every enabled slice in that
symbol's first beat. RUN = 0 stops the scheduler at the next frame boundary, so
a frame in progress is finished. FRAME_SYMBOLS is read when a frame starts.

The pilot map holds one byte for each carrier k, in word k div 8, byte k mod 8
(byte 0 in bits 7:0).

=========== =================================================
bits        meaning
=========== =================================================
[3:0]       bit s: scattered pilot in data symbols of phase s
[4]         continual pilot
[5]         PRBS bit w_k
[6]         preamble pilot
[7]         reserved
=========== =================================================

Carriers 3408 to 4095 are not used. The pilot map is an SRAM that reset does
not clear, so you must write it before you set RUN.

A pilot cell has I = (1 - 2 w_k) * scale saturated to -2048 to 2047, and Q = 0.
The scale is PILOT_SCALE_CP for a continual pilot (it wins over scattered),
PILOT_SCALE_SP for a scattered pilot and PILOT_SCALE_PRE in the preamble.

In a data symbol each carrier k is, in this order:

1. zero, if it lies in an enabled notch [NOTCH_START, NOTCH_END],
2. a pilot, if bit 4 or bit s of its map entry is set,
3. a cell requested from the lowest-numbered enabled slice whose range
   [SLICE_START, SLICE_END] holds k,
4. zero otherwise.

A notch or slice with start > end is empty. Notches, slices and their enables
are shadow registers. They take effect together when the scheduler starts the
first data symbol of output block COMMIT_BLOCK while the commit is armed. Output
block B is data symbols 4B to 4B+3 since reset (counted modulo 2^16 blocks). The
armed bit then clears.

Preamble builder
~~~~~~~~~~~~~~~~

L1 cells arrive on ``bicm_l1_*``. A cell with bit 15 set restarts the write
position at 0 and discards a partial block. The top takes L = L1_CELLS when a
block's first cell is transferred at ``bicm_l1_*`` and keeps it for that block
and its preamble.
With C = L / 8, cell i (i = 0 to L-1) is written at position
p = (i mod 8) * C + (i div 8), in word w = p div 4, bits 16(p mod 4)+15 to
16(p mod 4). Even words are in buffer 0 and odd words in buffer 1, at row
w div 2. After L cells the block is complete. The next block is written from
position 0.

The top counts the cells transferred at ``bicm_l1_*`` from the last start
mark. ``bicm_l1_ready`` is 0 from the cycle after the transfer of a block's
L-th cell until the scheduler has issued the preamble's last beat, so no cell
of the next block is taken while a complete block is held or read. It returns
to 1 before the preamble's last beat is transferred on ``ifft_*``.

In the preamble symbol each carrier k is, in this order:

1. zero, if it lies in an enabled notch; its L1 cell is skipped unless k is a
   preamble pilot,
2. a pilot with PILOT_SCALE_PRE, if bit 6 of its map entry is set,
3. the next L1 cell otherwise.

The L1 cells are the positions of the stored block in order, from position
L1_OFFSET, wrapping from L-1 to 0. An L1_OFFSET at or above L starts at position
0. L1 cells are mapped like data cells with L1_MODE and L1_SCALE.

Merge and output
~~~~~~~~~~~~~~~~

Every response returns at a fixed latency, and the top selects each lane with a
delayed copy of the lane's owner (slice, pilot, L1 cell or zero). Nothing is
reordered. The merge ends in a 16-beat output queue and the output register.

The scheduler issues a beat only against a credit. There are 11 credits, so at
most 11 beats are between the request register and their transfer on
``ifft_*``. The credit of a beat comes back through a register, so a transfer
in cycle T allows the next issue in cycle T+2. Within a symbol the scheduler
issues a beat in every cycle in which it holds a credit. Full rate needs 10
credits, so one is kept in hand.

=================================== =======
cycle                               stage
=================================== =======
0                                   scheduler request register (top)
1                                   partition input register
2                                   lane queue output
3                                   mapper levels
4                                   mapper product
5                                   partition output register
6                                   merge first level (top)
7                                   merge second level, output queue write
8                                   output register on ``ifft_*``
=================================== =======

Measured figures
----------------

The testbench prints each figure on a line of its own as
``FIGURE <name> <value>``.

``request_latency``
   Beats are numbered in transfer order from 0 after reset. For beat b, A(b)
   is the first cycle in which ``ifft_valid`` shows it and T(b) the cycle in
   which it is transferred. Its request cycle Q(b) is

   * A(b) - 8 if b is the first beat of a symbol,
   * max(Q(b-1) + 1, T(b-11) + 1) otherwise, where the second term is left
     out for b < 11.

   The request latency of beat b is the number of cycles from Q(b) up to but
   not including A(b) that are not stall cycles. With an empty queue it is 8.
   The bound is 11 for every beat, and the figure is the largest value over the
   run. Q(b) is the earliest issue that 11 credits allow. When the credits
   bind, this design issues one cycle later, because its credits come back
   through a register, and the bound covers that cycle. A block that issues
   later still, or whose path is longer than 8 cycles, shows a larger latency.

``symbol_cycles``
   In the sustained workload every BICM stream and the L1 stream offer a cell
   in every cycle and ``ifft_ready`` is held at 1. The figure is the largest
   number of cycles between the transfers of the first beats of two
   consecutive symbols, over every pair of the run whose earlier symbol is
   the run's first data symbol or a later one. The bound is 3408 / P + 16 (1,720 at P = 2).

``lanes``
   P, the number of samples in a beat.

Configuration changes
---------------------

Commit
~~~~~~

N (TI_CELLS), the cell counts n_s and the top's slice and notch registers are
shadowed. Writing them has no other effect. They take effect at a named block,
so that every partition and the top switch at the same output symbol although
their BICM streams run apart:

1. Read SYMBOL_COUNT and the BLOCK_COUNT of every enabled slice. Add D to the
   count of a slice that was disabled for D output blocks, and choose B at
   least 2 above the largest of these counts and of SYMBOL_COUNT / 4.
2. Write the shadow registers, write B to the top's COMMIT_BLOCK and to every
   slice's, and write 1 to every COMMIT. A slice that was disabled for D output
   blocks (see Other outcomes) gets B - D instead.
3. Each partition applies its shadow values from the input TI block named in
   its COMMIT_BLOCK, when its TI write stream starts that block. The top
   applies its values from the first data symbol of output block B. That input
   block leaves every partition as output block B, so all of them change
   together and no cell is lost.
4. Each armed bit clears when its commit takes effect. You can poll STATUS[0].

A commit whose block has already passed stays armed until the block number
comes round again (2^16 blocks later). You can disarm it by writing 0.

If the commit changes N, the partition reads the whole old block out before it
writes the first cell of block B, and block B is written with m = 1 and read
with m = 4 (it counts as block 0 of the new N). Only after block B is complete
can output block B start, so the output pauses for about 4N cycles at that
point while the scheduler waits for ``slice_ready``. The old symbols in the
frequency interleaver and the lane queue keep their own cell counts. If only
the n_s change, there is no pause.

PLP entries and scales
~~~~~~~~~~~~~~~~~~~~~~

A PLP entry takes effect on the next cell that the mapper or packetizer handles.
Rewrite only an entry that no stored cell uses: fill a free entry, then let BICM
switch the PLP field at an FECFrame start. HEADER_SCALE, the pilot scales,
L1_SCALE and L1_MODE take effect on the next cell mapped. L1_OFFSET is read when
a preamble symbol starts.

Pilot map
~~~~~~~~~

The scheduler reads the pilot map one word per 8 carriers, ahead of the beats.
It reads the map again from word 0 at the start of every symbol, and once more
when the map is written while a symbol waits to start. A register access to
the pilot map waits for a cycle in which the scheduler does not use the SRAM.
The scheduler reads at most one word every 8 / P cycles, so the wait is short.
A write while RUN = 1 takes effect from the next symbol that starts after the
write is acknowledged. In the symbol in progress the eight carriers of that
word use either the old or the new entry, the same one for all eight, and the
order is free.

A change of the pilots in traffic also changes the cells that a slice's
symbols need. To change them without losing a cell:

1. Commit the new n_s at a block B that starts a frame.
2. Clear RUN during the frame of block B - 1, so that the scheduler stops just
   before block B.
3. Write the map once SYMBOL_COUNT reads 4B and the last data symbol of block
   B - 1 has gone out.
4. Set RUN.

Memory test
-----------

Every SRAM can be tested at speed through its own BIST port. One controller in
each partition tests the partition's five banks, and one in the top tests the
top's three SRAMs (the pilot map and the two L1 buffers). The five controllers
are independent. Each one drives its macros in parallel from one row counter
and one data pattern, compares every read with the expected word, and keeps a
fail flag for each macro and the first failure's macro, row and element. A
test leaves the memories holding test patterns, so it is run only after
``rst_n`` and before any traffic, and it is ended by ``rst_n``.

Running a test
~~~~~~~~~~~~~~

1. Assert and release ``rst_n``. Send no traffic: no BICM or L1 cell, no
   pilot map access and no write that sets ``CTRL.RUN``.
2. Optionally write ``MBIST_INJECT_ROW`` and ``MBIST_INJECT_BIT`` (see Fail
   injection).
3. Write ``MBIST_CTRL`` with START = 1, to the top at 0x040 and to each
   slice at slice register 0x20, in any order.
4. Poll ``MBIST_STATUS`` until DONE = 1, and read ``MBIST_FAIL`` and
   ``MBIST_CYCLES``.
5. Assert ``rst_n``, which clears every memory-test register. Load the pilot
   map again before you set ``CTRL.RUN``.

A start is accepted only while the unit is as ``rst_n`` left it. The
partition refuses it once it has taken a BICM cell or seen ``req_first``
since ``rst_n``, and the top once it has taken an L1 cell, performed a
register access to the pilot map window (0x800 to 0xBFF) or taken a write
of 1 to ``CTRL.RUN``. A start is also refused while a test runs and after one
has ended, until ``rst_n``. A refused start sets REFUSED and, like every
write to MBIST_CTRL, INJECT, and changes nothing else: the memories, the
traffic and the rest of the status are as before. Only ``rst_n`` clears
REFUSED.

Registers
~~~~~~~~~

The controller's registers are 16 bits wide at both levels. In the top they
lie at 0x040 to 0x045 and read 0 in bits 31:16. In a partition they are slice
registers 0x20 to 0x25, reached through the top at 0x120 + 0x100s to
0x125 + 0x100s. All of them reset to 0 with ``rst_n`` and keep their values
through ``reg_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 10 50

   * - top
     - slice
     - name
     - access
     - meaning
   * - 0x040
     - 0x20
     - MBIST_CTRL
     - rw
     - [0] START: write 1 to start a test, reads 0. [1] INJECT: the test
       applies the fail injection that the two INJECT registers name
   * - 0x041
     - 0x21
     - MBIST_STATUS
     - ro
     - [0] BUSY, [1] DONE, [2] REFUSED, [3] FAIL (some macro failed), [8+m]
       macro m failed
   * - 0x042
     - 0x22
     - MBIST_FAIL
     - ro
     - first failure: [8:0] row, [12:9] element, [15:13] macro. Reads 0
       while FAIL = 0
   * - 0x043
     - 0x23
     - MBIST_CYCLES
     - ro
     - ``clk`` cycles of the test so far, 11,268 once a test is done
   * - 0x044
     - 0x24
     - MBIST_INJECT_ROW
     - rw
     - [8:0] row, [12:9] element of the fail injection
   * - 0x045
     - 0x25
     - MBIST_INJECT_BIT
     - rw
     - [5:0] bit, [10:8] macro of the fail injection

Macro m of a partition is bank m (0 to 4). In the top, macro 0 is the pilot
map and macros 1 and 2 are the L1 buffers of even and odd words. A bit index
beyond a macro's width (32 bits in a partition, 64 in the top) and a macro
number beyond the controller's macros match no bit.

Writing MBIST_CTRL with START = 0 only sets INJECT. A write with START = 1
sets INJECT as well and then applies the start rule above. BUSY is 1 from the
accepted start until DONE is set. FAIL and the macro flags collect every
failing compare of the test, so a test runs to its end whatever it finds.
When several macros fail in the first failing compare, MBIST_FAIL names the
lowest macro number. Every status field can be read while a test runs, and
shows the compares made so far.

Algorithm
~~~~~~~~~

The test is March C- over rows 0 to 511, run once with a solid background
and once with a checkerboard, followed by a mask element. An element makes
its operations on one row before it moves to the next row, in the direction
given. The data value d of an operation is the value written or expected in
every bit of a solid word. In a checkerboard word, bit i of row r holds
d xor ((i + r) mod 2).

======= ============ ========= ======================= ========
element background   direction operations on each row  accesses
======= ============ ========= ======================= ========
0       solid        up        write 0                 512
1       solid        up        read 0, write 1         1,024
2       solid        up        read 1, write 0         1,024
3       solid        down      read 0, write 1         1,024
4       solid        down      read 1, write 0         1,024
5       solid        up        read 0                  512
6       checkerboard up        write 0                 512
7       checkerboard up        read 0, write 1         1,024
8       checkerboard up        read 1, write 0         1,024
9       checkerboard down      read 0, write 1         1,024
10      checkerboard down      read 1, write 0         1,024
11      checkerboard up        read 0                  512
12      checkerboard up        masked write 1, read    1,024
======= ============ ========= ======================= ========

Up runs from row 0 to 511 and down from 511 to 0. Every write of elements 0
to 11 writes the whole word, with every bit-mask bit at 1. Element 12 writes
d = 1 with the bit mask set on one cell c of the word only, and then reads
the whole word, which must hold d = 1 in cell c and d = 0 elsewhere. The
cell is the unit that the macro's own writer masks, and it rotates with the
row:

============================ ======== ==================
macro                        cell     c at row r
============================ ======== ==================
partition bank               16 bits  r mod 2
pilot map                    32 bits  r mod 2
L1 buffer                    16 bits  r mod 4
============================ ======== ==================

Cell c holds bits from 16c (or 32c) upward. Every bit-mask bit is therefore
1 in some writes and 0 in others while its data bit changes, so a mask bit
stuck at either value fails.

Timing of a test
~~~~~~~~~~~~~~~~

The test makes one access in every cycle, 22 accesses a row and 11,264 in
all. Counting the ``clk`` edge at which the controller takes the start as
edge 0:

* ``A_BIST_EN`` of every macro rises at edge 0, and the macros make no access
  at edge 1.
* Access k (k = 0 to 11,263, in the order of the table) is made at edge
  k + 2.
* The macros make no access at edge 11,266, and ``A_BIST_EN`` falls at that
  edge.
* The read of access k is compared at edge k + 4, so the last compare and
  DONE = 1 come at edge 11,267.

MBIST_CYCLES counts the edges from edge 0 to the current one, and reads
11,268 after a complete test. At 150 MHz a test takes 75.1 us, and at
130 MHz 86.7 us. A partition takes the start at the edge at which it would
perform a register write sent in the same cycle (two edges after the cycle
of the ``cfg_*`` write). The top takes it at the edge at which its register
file performs the write.

Fail injection
~~~~~~~~~~~~~~

With INJECT = 1, the compare of the read in element e at row r inverts the
expected value of bit b of macro m, where r and e are MBIST_INJECT_ROW's
fields and b and m MBIST_INJECT_BIT's. On good memories that compare fails
and no other, so the test ends with FAIL = 1, only macro m's flag set, and
MBIST_FAIL naming macro m, row r and element e. An element without a read
(0 and 6), or a macro or bit that does not exist, makes no compare fail. The
compare uses the injection registers' values of its own cycle.

During and after a test
~~~~~~~~~~~~~~~~~~~~~~~

From the accepted start until the next ``rst_n`` the unit is in its test
window:

* A partition holds ``bicm_ready`` at 0 from edge 1 on, and ``slice_ready``
  stays 0.
* The top holds ``bicm_l1_ready`` at 0 from edge 1 on and sends no beat. A
  write to CTRL leaves RUN at 0.
* The top's ``bicm_ready`` of a stream whose partition is in its window
  falls within 8 cycles of the first cell offered, once the top's skids for
  that stream are full. Those cells never reach the partition, and
  ``rst_n`` drops them.
* A register access to the pilot map window is acknowledged, has no effect
  and reads 0.
* Every other register works as usual. The other ports are unchanged.

A transfer that ends at edge -1 or earlier refuses the start. A BICM or L1
cell that is transferred at edge 0 or edge 1, while ready is still 1, has no
effect on the test or its status. It does not reach the memories, and
``rst_n`` drops it.

The functional enables of the macros are held low in the whole window and
while ``rst_n`` is asserted. After
DONE the memories hold the patterns of element 12, and the unit still takes
no transfer. ``rst_n`` ends the window. The memories' contents are then
undefined, so you must load the pilot map again.

Resets and scan during a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` during a test ends it at once and clears every memory-test
register. The macros' BIST enables fall with the reset, and ``A_BIST_EN``
falls at the next ``clk`` edge (``clk`` runs during reset), so no access
meets the change of ``A_BIST_EN``. The memories' contents are undefined
afterwards.

``reg_rst_n`` alone does not touch the test. It runs on, and you can read
its status once the register port is out of reset.

In ``scan_mode`` every macro's ``A_BIST_EN`` and ``A_BIST_MEN`` are held at 0,
so shift and capture never reach a memory through its BIST port.

The kit's macros allow no access in the cycle before or after ``A_BIST_EN``
changes, and the functional ``A_MEN`` must stay low while ``A_BIST_EN`` is
1. Each SRAM wrapper holds an assertion of both rules, which every simulation
of the RTL checks.

Meeting points
--------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - two streams on one bank in a cycle
     - The higher-priority stream wins (lane prefetch, TI read, TI write,
       frequency-interleaver write) and the other retries in the next cycle.
       No data outcome depends on the order, because the streams never access
       the same word in one cycle.
   * - TI read and TI write of one address
     - The read of output j of block k comes before the write of position j of
       block k+1, always in an earlier cycle. A write to the other cell of the
       same word leaves the unread cell intact through the bit mask.
   * - lane prefetch and frequency-interleaver write on one half
     - Cannot meet. The writer starts on a half only after the lane queue has
       fetched its last word or dropped its symbol.
   * - complete half while the prefetch slot is busy
     - The half waits until the prefetch slot is free, after the next
       ``req_first``.
   * - two enabled slices whose ranges hold one carrier
     - The lowest-numbered slice takes the carrier, and the other is not asked
       for a cell for it.
   * - ``req_first`` while cells of the previous symbol remain
     - The rest is discarded and ``SHORT_SYMBOLS`` counts one.
   * - request beyond the symbol's cells
     - Zero I/Q with ``cell_valid`` = 1, counted in ``UNDERRUNS``.
   * - shadow register write in traffic
     - No effect until the commit.
   * - commit and block start in the same cycle
     - The block start uses the new values when the armed bit was set at least
       one cycle before; otherwise the commit waits for block B to come round.
   * - PLP entry write in traffic
     - The next cell mapped (or frame opened) uses the new entry.
   * - pilot map write while it is read
     - See Pilot map: either value for the word's eight carriers in the symbol
       in progress, the new value from the next symbol.
   * - pilot map register access and scheduler read
     - The scheduler wins and the register access waits for the next free
       cycle.
   * - L1 write while the preamble is read
     - Cannot meet: ``bicm_l1_ready`` is 0 while a complete block is held and
       while it is read.
   * - register access during ``rst_n``
     - Not acknowledged. It is performed after the ``clk`` domain leaves reset
       and then acknowledged.
   * - register access during ``reg_rst_n``
     - Not acknowledged and not started. One that ``clk`` had started
       finishes and is not acknowledged. A request still held when the reset
       ends is performed then, so a write held through the reset can be
       performed twice.
   * - memory-test start and a BICM or L1 transfer
     - A transfer that ends at edge -1 or earlier refuses the start. One that
       ends at edge 0 or 1 is taken and has no effect (see Memory test).
   * - START while a test runs or after it
     - Refused. REFUSED is set, and the test and the rest of its status go on.
   * - pilot map access in a test window
     - Acknowledged, with no effect, and reads 0.

Resets
------

``rst_n`` resets the ``clk`` domain: the top's register file, scheduler,
preamble builder, merge and output queue, and each partition through its own
reset synchronizer. Every register takes its reset value, counters clear,
stored cells are dropped and the TI multiplier restarts at 1. SRAM contents are
kept, so the pilot map survives, except after a memory test (see Memory test). During and after ``rst_n`` the ports show
``bicm_ready`` = 0, ``bicm_l1_ready`` = 0, ``ifft_valid`` = 0 and
``slice_ready`` = 0. ``ifft_first`` and ``ifft_preamble`` are 0 from reset
until the first beat, while ``ifft_iq`` is not reset and is undefined until
then. The ready outputs rise within 16 cycles of the release.
``reg_ack`` and ``reg_rdata`` clear as ``rst_n`` is asserted, and no access is
acknowledged until ``rst_n`` is released. A request that is still held is then
performed and acknowledged, a read with the register's value after the reset.
A register write that was acknowledged before ``rst_n`` is lost with the
reset.

A partition leaves reset through its own two-flop synchronizer. Counting the
first rising ``clk`` edge after ``rst_n`` rises as edge 1, the partition leaves
reset with edge 2. It ignores ``cfg_*`` and ``req_*`` while it is in reset, so
values sampled at edge 2 or earlier have no effect, and the first ones it takes
are those sampled at edge 3. This holds when ``rst_n`` rises at least the
recovery time before edge 1. A rise closer to edge 1 can move the release to
edge 3, so the partitions can leave reset one cycle apart, and the top sends
no configuration access to a partition in the first four cycles after its own
release, which uses the same synchronizer.

``reg_rst_n`` resets only the ``reg_clk`` side of the register port: the
request register, the done synchronizer, ``reg_ack`` and ``reg_rdata``. The
``clk`` domain, its registers and the traffic go on. While ``reg_rst_n`` is
asserted ``reg_ack`` is 0 and no access starts. An access that ``clk`` had
started finishes, and its done level is not raised, so it is never
acknowledged. An access in the first
``reg_clk`` cycle after either reset ends is performed normally.

No port accepts a transfer while the logic behind it is in reset: the BICM and
L1 ports hold ready at 0, the output holds valid at 0, and the register port
does not acknowledge.

Keep ``clk`` running while ``rst_n`` is asserted. The clock gate of every gated
register with a reset is open during reset, so that register holds its reset
value from the first ``clk`` edge of the reset, also in a simulation in which
``rst_n`` is low from time 0.

Other outcomes
--------------

A slice that is disabled receives no requests and no ``req_first``. It keeps its
stored cells and its symbol count stops, so when you enable it again it
continues with the symbol it holds and its block numbers then differ from the
top's output blocks by the blocks it missed. The scheduler does not wait for a
disabled slice. With no slice enabled, data symbols carry pilots and zeros only.
