diamantina-attn interface
=========================

This page gives everything seen at the tile's ports and registers: the
streams, their formats and ordering, the APB registers, and what happens where
two requests meet. The partition's own ports, which chip integration never
sees but the top level wires, are at the end.

Ports
-----

===================== ===== ===== ===========================================================
port                  dir   width description
===================== ===== ===== ===========================================================
``clk``               in    1     core clock, 0.909 ns
``rst_n``             in    1     core reset, active low, asynchronous to ``clk``
``apb_clk``           in    1     APB clock, 10 ns, asynchronous to ``clk``
``apb_rst_n``         in    1     APB reset, active low
``in_valid``          in    1     west input stream
``in_ready``          out   1
``in_data``           in    256
``out_valid``         out   1     east result stream
``out_ready``         in    1
``out_data``          out   256   eight FP32 elements of a row
``out_row``           out   8     token index of the row
``out_beat``          out   3     beat of the row, 0 to 7
``out_lse``           out   32    the row's log-sum-exp (base 2), on every beat of the row
``out_last``          out   1     last beat of the last row of a segment
``fwd_valid``         out   1     east forward of K/V beats
``fwd_ready``         in    1
``fwd_data``          out   256
``apb_psel``          in    1     APB (AMBA 3) slave
``apb_penable``       in    1
``apb_pwrite``        in    1
``apb_paddr``         in    8
``apb_pwdata``        in    32
``apb_prdata``        out   32
``apb_pready``        out   1
``apb_pslverr``       out   1
``scan_en``           in    1     scan shift enable, also the clock gates' test enable
``scan_mode``         in    1     test mode: synchronised resets follow their pins
``scan_in``           in    5     chains 0 to 3 on ``clk``, chain 4 on ``apb_clk``
``scan_out``          out   5
===================== ===== ===== ===========================================================

Every stream transfers a beat at a rising ``clk`` edge where valid and ready
are both high. A valid beat is held, unchanged, until it is taken. Data
outputs are undefined while their valid is low. ``in_ready``
may fall without a transfer. ``in_`` pins lie on the west edge, ``out_`` and
``fwd_`` on the east edge, and the APB, clocks, resets and scan on the north
edge.

Input stream
------------

A segment is a header of 8 beats, then Q, then K and V:

============ ================================================================
beats        content
============ ================================================================
0            bits 15:0 magic ``0xA77E``, bits 24:16 length ``L`` (1 to 256),
             other bits ignored
1            document-start bitmap, bit ``t`` for token ``t`` (bit 0 taken as 1)
2, 3         Q block scales, FP32, block ``8b + e`` at bits ``32e + 31 : 32e``
             of beat ``2 + b``
4, 5         K block scales, same layout
6, 7         V block scales, same layout
Q            ``n = ceil(L / 16)`` whole blocks of 16 tokens, two beats a token:
             dimensions 0 to 31, then 32 to 63, byte ``d`` at bits
             ``8d + 7 : 8d``
K/V          for each block ``b`` from 0 to ``n - 1``: its 16 K tokens, then
             its 16 V tokens, each as two beats like Q
============ ================================================================

Tokens from ``L`` up to the end of the last block are sent, and their values
do not affect any result. The stream has ``8 + 96 n`` beats.

Protocol errors
  A header beat 0 with a wrong magic, ``L = 0`` or ``L > 256`` is taken
  (``in_ready`` is high for it), dropped and counted in ``HEADER_ERRORS``, and
  ``STATUS.HEADER_ERROR`` is set. The next beat is again taken as beat 0 of a
  header. No other beat is checked.

Holding rules
  Header and Q beats of the next segment are taken as soon as the query slots
  they go to are free. Its K/V beats are held (``in_ready`` low) until every
  partition has issued its last K/V read of the current segment. A K/V beat
  is also held while the forward path has no credit, and at most one K/V beat
  is taken every two cycles.

Forward stream
--------------

Every K/V beat taken on ``in_`` leaves on ``fwd_`` unchanged and in order.
Header and Q beats are not forwarded. A beat taken at edge ``E`` while the
east buffer is empty is offered from edge ``E + 4`` and, with ``fwd_ready``
high, taken at edge ``E + 5``. A beat waiting in the east buffer is offered
from the edge that takes the beat ahead of it. Once ``fwd_valid`` has been high with
``fwd_ready`` low, ``in_`` takes at most two more K/V beats in the next four
cycles and then none until the east buffer and the forward registers are
empty. The chip's tile wrapper merges this stream with
the next tile's own header and Q; that merge is outside the tile.

Result stream
-------------

Every row ``q < L`` of a segment leaves once, as 8 beats 0 to 7 in order.
Beat ``b`` carries elements ``8b`` to ``8b + 7``, element ``8b + e`` at bits
``32e + 31 : 32e``, and every beat carries its row, its beat index and the
row's log-sum-exp. Beats of different rows may interleave, because the four
partitions drain at the same time and each beat names its row. Rows of
different blocks leave in a free order. Rows of one query block that a single
partition finishes leave one after another in ascending order. ``out_last`` marks the last beat
of a segment to leave. All beats of a segment leave before any beat of the
next. The values are defined bit for bit
in the specification, Arithmetic and Attention per row.

Two split halves of one row may reach the merge unit in either order or in
the same cycle. The result is the same bit for bit, because the low key range
is always the first operand.

APB registers
-------------

Every access has one wait state: ``apb_pready`` is low in the first cycle of
the access phase and high in the second. ``apb_pslverr`` is high for an
address not in the table, which reads 0 and ignores writes. Writes to
read-only registers are ignored without an error.

======= ====================== ====== ============ ====================================================
address name                   access reset        description
======= ====================== ====== ============ ====================================================
0x00    ``ID``                 RO     0xD1A70100   identification
0x04    ``CTRL``               RW     0x00000001   bit 0 ``ENABLE``: take new headers. Bit 1 ``CLEAR``:
                                                   write 1 to clear the counters and ``HEADER_ERROR``,
                                                   reads 0
0x08    ``STATUS``             RO     0x00000001   bit 0 ``CORE_RESET``: core in reset. Bit 1 ``BUSY``:
                                                   a segment is in progress. Bit 2 ``HEADER_ERROR``
0x0C    ``SEGMENTS``           RO     0            segments whose last row has left
0x10    ``HEADER_ERRORS``      RO     0            header beats rejected
0x14    ``INTERVAL``           RO     0            cycles between the last result beats of the last
                                                   two segments
0x18    ``KV_BEATS``           RO     0            K/V beats taken on ``in_``, modulo ``2^32``
======= ====================== ====== ============ ====================================================

``CTRL`` bits 31 to 2 read 0 and ignore writes, and ``STATUS`` bits 31 to 3
read 0. ``BUSY`` is 1 from the edge that takes a good header until the last beat of that segment (or of any later
accepted segment) has left on ``out_``. ``CLEAR`` sets ``INTERVAL`` to 0, and
the next segment end loads the cycles since the previous one. After a core
reset ``INTERVAL`` stays 0 until two segments have ended. While ``ENABLE`` is 0
no header beat is taken, so bad header beats are neither taken nor counted.

The core publishes ``BUSY``, ``HEADER_ERROR`` and the four counters to the APB
domain through a request and acknowledge handshake. A read returns the value
that the register holds at the edge before the one that completes the access.
Published values are at most 12 ``apb_clk`` cycles old in steady
operation and current again within 24 ``apb_clk`` cycles after either reset.
``CORE_RESET`` is the core logic's reset state through a synchroniser and one
register, so it follows the core reset within 3 ``apb_clk`` cycles, and a core
reset shorter than 2 ``apb_clk`` cycles may not be seen. A write of
``ENABLE = 0`` stops the tile taking the next header; a segment in progress
completes. ``ENABLE`` and ``CLEAR`` reach the core within 4 ``clk`` cycles
plus 3 ``apb_clk`` cycles of the write.

Access while the core is in reset
  Registers are read and written as usual. ``CORE_RESET`` reads 1, the other
  ``STATUS`` bits and the counters keep their last published values, and a
  ``CLEAR`` written then is lost. ``CTRL`` reaches the core when it leaves
  reset. After the core leaves reset the next publication shows the cleared
  counters.

Resets
------

Each reset, its minimum length and what a reset of one domain alone does are
given in the specification, Clocks and resets. In short, with ``E0`` the
first edge that samples the pin low and ``E1`` the first that samples it high:
``in_ready``, ``out_valid`` and ``fwd_valid`` fall at the third ``clk`` edge
that samples ``rst_n`` low (``E0 + 2``), before the logic behind them is
cleared, and a beat can still be taken at ``E0 + 2``. They rise from edge
``E1 + 5``, so the first transfer can complete at ``E1 + 6``. ``apb_pready``
follows ``apb_rst_n`` the same way in its own domain, so an APB access whose
setup phase begins before ``apb_pready`` has left reset completes at
``apb_clk`` edge ``E1 + 6`` or later.

Partition ports
---------------

The four partitions are identical hardened blocks. Their ports are wired by
the top level only. Inputs lie on the partition's west edge and outputs on
its east edge, except ``res_ready``, which lies on the east edge with the
result port that it steers (specification, Floorplan).

================= ===== ===== ============================================================
port              dir   width description
================= ===== ===== ============================================================
``clk``           in    1     core clock
``rst_n``         in    1     registered core reset from the top, synchronous
``scan_en``       in    1
``scan_in``       in    8
``scan_out``      out   8     tied low in RTL, driven by the stitched chains
``part_id``       in    2     partition index, tied at the top
``tdm_start``     in    1     first cycle of a frame of 64 bank slots
``cmd_valid``     in    1     tile and drain commands, fields below
``cmd_ready``     out   1
``cmd_data``      in    112
``k_req``         out   1     K read in this slot, held for the slot's first cycle
``k_addr``        out   8     token
``v_req``         out   1     V read in this slot
``v_addr``        out   8     token
``kw_kvalid``     in    1     ``kw_data`` holds a K word, 3 cycles
                              (``KV_READ_LATENCY``) after its request
``kw_qvalid``     in    1     ``kw_data`` holds half of a query word
``kw_qslot``      in    1     query slot of that word
``kw_qaddr``      in    6     word address ``{qsel, token[3:0], half}``
``kw_qpart``      in    1     bits 127:0 (0) or 255:128 (1) of the word
``kw_data``       in    128
``vw_valid``      in    1     ``vw_data`` holds a V word
``vw_data``       in    128
``res_valid``     out   1     result beats
``res_ready``     in    1
``res_data``      out   128   four FP32 elements, element ``4b + e`` at ``32e + 31 : 32e``
``res_row``       out   8     token index
``res_beat``      out   4     beat of the row, 0 to 15
``res_kind``      out   2     0 final, 1 low half, 2 high half
``res_seg``       out   1     segment parity from the drain command
``res_stat``      out   64    final: ``lse`` in bits 31:0. Halves: ``{l, m}``
``kv_active``     out   1     a tile command still has K/V reads to issue
``q_idle``        out   2     query slot ``s`` has no tile left that reads it
================= ===== ===== ============================================================

``kw_kvalid`` and ``kw_qvalid`` are never high together. The two parts of a
query word arrive part 0 first. A word of K arrives on ``kw_data`` with the
dimensions of the bank that the slot gave the partition (specification,
Partition operation), and a V word likewise on ``vw_data``. A word from K
bank ``g`` or V bank ``4 + g`` carries dimension ``16 g + i`` of its token at
bits ``8 i + 7 : 8 i``.
``kv_active`` rises, and ``q_idle`` falls for the command's slot, within two
cycles after the edge that takes a tile command.

A command on ``cmd_data`` has these fields. Fields that a drain does not use
are sent as 0.

=============== ========== ==============================================================
field           bits       meaning
=============== ========== ==============================================================
``drain``       111        1 for a drain command, 0 for a tile command
``slot``        110        the query slot
``qsel``        109        the block's half of the slot, local rows ``16 qsel`` to
                           ``16 qsel + 15``
``qblock``      108:105    query block ``qb``
``kblock``      104:101    key block ``kb`` of a tile
``first``       100        the item's first tile of this query block: the rows start from
                           ``m`` = minus infinity and ``l`` = ``O`` = +0
``kind``        99:98      0 whole, 1 low half, 2 high half. A drain's kind leaves on
                           ``res_kind``
``seg``         97         the segment parity. A drain's leaves on ``res_seg``
``length``      96:88      ``L``. A drain sends only rows with ``q < L``
``block_start`` 87:80      ``ds(16 qb)``, for a tile
``doc_starts``  79:64      bits ``16 qb`` to ``16 qb + 15`` of the document-start bitmap,
                           for a tile
``sqk``         63:32      ``mul(sq[qb], sk[kb])``, for a tile
``sv``          31:0       ``sv[kb]``, for a tile
=============== ========== ==============================================================
