Azuma-IQIT interface
====================

Azuma-IQIT takes coefficient levels of one transform unit (TU) at a time from the entropy decoder, dequantizes them, applies the inverse LFNST where the descriptor asks for it, runs the two separable inverse transform passes and sends the residuals to reconstruction.
This page gives what you see at the ports and registers.
It is written so that a testbench can be built from it alone.

Ports
-----

All signals are synchronous to ``clk`` unless the table says otherwise.
A transfer on a valid/ready stream happens on a rising edge of its clock where both valid and ready are high.
``resid_valid`` stays high, with the beat unchanged, until the beat is taken.
A ``coef_`` beat that was not taken may change.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.4 GHz (714 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - 1 in the ``clk`` cycle that ends on a rising edge of the AXI clock
   * - ``coef_valid``, ``coef_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Level stream handshake
   * - ``coef_data``
     - in
     - 64
     - ``clk``
     - Four 16-bit signed levels, lane ``i`` in bits ``16i+15:16i``
   * - ``coef_first``, ``coef_last``
     - in
     - 1, 1
     - ``clk``
     - First and last beat of a TU
   * - ``coef_desc``
     - in
     - 34
     - ``clk``
     - TU descriptor, read with the first beat
   * - ``resid_valid``, ``resid_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Residual stream handshake
   * - ``resid_data``
     - out
     - 64
     - ``clk``
     - Four 16-bit signed residuals, lane ``i`` in bits ``16i+15:16i``
   * - ``resid_first``, ``resid_last``
     - out
     - 1, 1
     - ``clk``
     - First and last beat of a TU
   * - ``s_axi_aw*``
     - 
     - 
     - AXI
     - ``awvalid``, ``awready``, ``awaddr[15:0]``
   * - ``s_axi_w*``
     - 
     - 
     - AXI
     - ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
   * - ``s_axi_b*``
     - 
     - 
     - AXI
     - ``bvalid``, ``bready``, ``bresp[1:0]``
   * - ``s_axi_ar*``
     - 
     - 
     - AXI
     - ``arvalid``, ``arready``, ``araddr[15:0]``
   * - ``s_axi_r*``
     - 
     - 
     - AXI
     - ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``
     - Scan chains, stitched after synthesis; ``scan_out`` is 0 in the RTL
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in functional operation

The AXI clock is ``clk`` divided by two inside the block.
It has no port.
The fabric clocks its side of the AXI4-Lite port at 700 MHz, aligned by ``axi_phase``.
An AXI input is sampled, and an AXI output changes, only on a rising edge of ``clk`` that follows a cycle with ``axi_phase`` at 1.
The ``prot`` signals of AXI4-Lite are not used, and no ``awprot`` or ``arprot`` port exists.

TU descriptor
-------------

``coef_desc`` is read on the first beat of a TU and ignored on the other beats.
The block finds the first beat by its own count (see `Levels of a TU`_), so ``coef_first`` and ``coef_last`` only set ``STATUS.FRAMING`` where they disagree with it, and a TU sent with a wrong number of beats shifts the framing of every TU after it until a core reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 2:0
     - ``LOG2_W``
     - log2 of the TU width, 0 to 6 (1 to 64 samples)
   * - 5:3
     - ``LOG2_H``
     - log2 of the TU height, 0 to 6
   * - 7:6
     - ``CIDX``
     - colour component: 0 luma, 1 Cb, 2 Cr
   * - 14:8
     - ``QP``
     - quantization parameter with the bit-depth offset, 0 to 63 + 6 (bit depth - 8)
   * - 17:15
     - ``BD_MINUS8``
     - bit depth less 8, 0 to 4
   * - 19:18
     - ``TR_H``
     - horizontal transform: 0 DCT-II, 1 DST-VII, 2 DCT-VIII, 3 transform skip (with ``TR_V`` 3)
   * - 21:20
     - ``TR_V``
     - vertical transform, coded as ``TR_H``
   * - 23:22
     - ``LFNST_IDX``
     - 0 no LFNST, 1 or 2 the kernel of the set
   * - 25:24
     - ``LFNST_SET``
     - LFNST set, 0 to 3
   * - 26
     - ``LFNST_TR``
     - 1 where the intra mode is above 34 after wide-angle mapping (MIP counts as planar)
   * - 27
     - ``INTRA``
     - 1 for an intra TU
   * - 28
     - ``DEP_QUANT``
     - 1 where dependent quantization is used
   * - 33:29
     - ``SCALING_LIST``
     - 0 for flat scaling (16), 1 to 31 selects a scaling list

A descriptor is valid when ``W * H`` is at least 4, a side of 1 or 2 samples uses DCT-II or transform skip, DST-VII and DCT-VIII are used only on sides of 4 to 32 samples, and LFNST is used only on intra TUs with both sides at least 4 and DCT-II in both directions.
Transform skip (TS) is selected by ``TR_H`` and ``TR_V`` both at 3, for the whole TU, and is valid only with both sides of 1 to 32 samples, ``W * H`` at least 4, and ``LFNST_IDX`` at 0.
Codes that the table does not list (``CIDX`` 3, ``BD_MINUS8`` 5 to 7, a log2 size of 7, ``LFNST_IDX`` 3, and ``QP`` above 63 + 6 ``BD_MINUS8``) are invalid too.
A log2 size of 7 is read as 6.
A TU of fewer than four samples is taken as one beat on ``coef_`` and sent as one beat on ``resid_``.
A 3 in only one of the two fields, TS with an ``LFNST_IDX`` other than 0, and TS with a side of 64 are invalid descriptors.
LFNST is applied only where ``INTRA`` is 1, ``LFNST_IDX`` is not 0, both sides are at least 4 and both transform fields are 0 (DCT-II).
An invalid descriptor gives undefined residuals, but the block keeps accepting and sending TUs.

Levels of a TU
--------------

Only the coded region of a TU is sent.
Its width ``Wc`` is ``min(W, 32)`` for DCT-II, ``W`` for a ``TR_H`` of 3 on a TU of at most 32x32, and ``min(W, 16)`` for DST-VII, DCT-VIII and a ``TR_H`` of 3 on a TU with a side of 64, and its height ``Hc`` is found in the same way from ``H`` and ``TR_V``.
A TS TU therefore sends every level of the TU, with no zero-out.
Levels outside it are zero.
The coded region holds ``Wc * Hc / 4`` beats.
The first carries ``coef_first``, the last ``coef_last``.

The region is divided into coefficient groups (CGs).
A CG is 4x4 where both ``Wc`` and ``Hc`` are at least 4.
Otherwise it is 1x16, 2x8, 16x1 or 8x2 samples (width x height) for a width or height of 1 or 2, cut to the region's size where the region is smaller (a 2x2 region is one CG of 2x2, a 2x4 region one CG of 2x4).
CGs are ordered by the up-right diagonal scan over the grid of CGs, and the samples inside a CG by the same scan inside the CG.
The up-right diagonal scan of a ``w`` x ``h`` array starts at (0, 0) and visits each anti-diagonal ``x + y = d`` from its lowest-left sample (largest ``y``) to its top-right sample, for ``d`` from 0 upwards.
This forward order is the coding order.
The levels are sent in reverse coding order, from the last sample of the last CG to sample (0, 0), four to a beat, the first in lane 0.
A TS TU is sent in the same order and CGs as any other TU of its size, although the standard codes TS levels in forward order, so the entropy decoder reverses them before it sends them.
The block places each level by its position in this order, and a second order would need a second position generator in the dequantizer.

``coef_first`` and ``coef_last`` must agree with the beat count of the descriptor.
The block counts the beats from the descriptor.
Where a flag disagrees with the count, the block sets ``STATUS.FRAMING`` and still takes the TU by its count.
The flag is set when the dequantizer takes the beat, which can be long after the beat was accepted but is before the TU's last residual leaves.
A clear removes only errors that are already set.

Dequantization
--------------

Each level ``L`` at position (``x``, ``y``) of a TU of ``W`` x ``H`` samples with ``B`` bits is scaled as follows, in unbounded integer arithmetic, with ``>>`` an arithmetic shift.

- ``rect = (log2W + log2H) & 1`` and ``qp = QP + DEP_QUANT``.
- ``levelScale = LS[rect][qp % 6]``, with ``LS[0] = 40, 45, 51, 57, 64, 72`` and ``LS[1] = 57, 64, 72, 80, 90, 102``.
- ``m`` is 16 for ``SCALING_LIST`` 0, and otherwise the scaling factor given below.
- ``shift = B + rect + ((log2W + log2H) >> 1) - 5 + DEP_QUANT``.
- Without dependent quantization ``t = L``.
  With it, a state ``s`` starts at 0 on the first level sent of the TU and moves on after each level to ``QST[s][|L| & 1]``, with ``QST = (0, 2), (2, 0), (1, 3), (3, 1)``.
  A level of 0 gives ``t = 0``.
  Any other level gives ``t = sign(L) (2 |L| - (s > 1 ? 1 : 0))``, with ``s`` the state before the level.
- ``c = clip16((t * m * levelScale * 2^(qp / 6) + 2^(shift - 1)) >> shift)``, where ``clip16`` limits to -32768 to 32767 and ``qp / 6`` rounds down.

A TS TU is scaled by the same rules with ``rect = 0``, ``shift = 10`` and ``qp = QP``, and ``t = L`` whatever ``DEP_QUANT`` says, because dependent quantization never applies to it.
``m`` follows ``SCALING_LIST`` as for other TUs.
Where the standard scales a TS TU flat, you send ``SCALING_LIST`` 0, and you apply the standard's smallest TS QP to ``QP`` before you send it.
At ``QP`` 4 with ``m`` 16, ``levelScale`` is 64 and ``c = (1024 t + 512) >> 10 = t``, so every residual equals its level, which is lossless coding.

The scaling factor of list ``k`` (1 to 31) at (``x``, ``y``) is entry ``8 j + i`` of the list, with ``i = (8 x) >> log2W`` and ``j = (8 y) >> log2H``.
Where ``max(W, H)`` is 16 or more, the factor at (0, 0) is the list's DC value instead.
Entries and DC values are unsigned, 1 to 255.

Inverse LFNST
-------------

The inverse LFNST runs where ``INTRA`` is 1, ``LFNST_IDX`` is not 0, both sides are at least 4 and both transform fields are 0.
Its input ``u[i]`` is the dequantized coefficient at the ``i``-th position of the 4x4 up-right diagonal scan, for ``i`` below ``nIn``.
``nIn`` is 8 for 4x4 and 8x8 TUs and 16 otherwise.
There are ``nOut`` outputs, 48 where both sides are at least 8 and 16 otherwise.
With kernel ``K`` of set ``LFNST_SET`` and index ``LFNST_IDX``,

``v[j] = clip16((sum over i < nIn of K[j][i] u[i] + 64) >> 7)``, for ``j < nOut``.

The outputs are placed with ``n = 4`` for 16 outputs and ``n = 8`` for 48.
Where ``LFNST_TR`` is 0, (``x``, ``y``) takes ``v[x + n y]`` for ``x < n`` and ``y < 4``, and ``v[32 + x + 4 (y - 4)]`` for ``4 <= y < n`` and ``x < 4``.
Where ``LFNST_TR`` is 1, (``x``, ``y``) takes ``v[y + n x]`` for ``y < n`` and ``x < 4``, and ``v[32 + y + 4 (x - 4)]`` for ``4 <= x < n`` and ``y < 4``.
Other positions keep their dequantized values.

Inverse transform
-----------------

The transform matrix ``T[k][n]`` gives the weight of input ``k`` in output ``n`` of an ``N``-point transform.
All entries come from the tables, which hold signed 8-bit values.

- DCT-II, ``N`` from 2 to 64: for ``n < N / 2``, ``T[k][n]`` is entry ``n`` of word ``k * 64 / N`` of the DCT-II table, and ``T[k][N - 1 - n] = (-1)^k T[k][n]``.
- DST-VII and DCT-VIII, ``N`` of 4, 8, 16 or 32: ``T[k][n]`` is entry ``n`` of word ``base + k`` of the DST-VII or DCT-VIII table, with ``base`` 0, 4, 12 and 28 for 4, 8, 16 and 32 points.

Inputs ``k`` at or beyond the coded region's size are zero.
With ``d`` the coefficients after LFNST and ``S = 20 - B``:

- Where ``W > 1`` and ``H > 1``: ``e[x][y] = sum over k of T_V[k][y] d[x][k]``, ``g[x][y] = clip16((e[x][y] + 64) >> 7)``, ``r[x][y] = sum over k of T_H[k][x] g[k][y]``.
- Where ``H = 1``: ``r[x][0] = sum over k of T_H[k][x] d[k][0]``.
- Where ``W = 1``: ``r[0][y] = sum over k of T_V[k][y] d[0][k]``.

The residual is ``clip16((r + 2^(S - 1)) >> S)``.

A TS TU has no transform.
Each residual is its dequantized coefficient, ``r[x][y] = c[x][y]``, with no rounding shift after it.
A BDPCM TU is a TS TU whose levels you have already accumulated along the BDPCM direction, with the standard's 16-bit clip, and the block treats it as any other TS TU.

Order of residuals
------------------

A TU of ``W * H`` residuals is sent in ``W * H / 4`` beats.
Where both sides are at least 4, the TU is sent in 4x4 blocks in raster order, and each block row by row.
A beat is one row of a block, with lane ``i`` at column ``x0 + i``.
Where a side is 1 or 2, the TU is sent in raster order, row by row, four samples to a beat.
TS TUs are sent in the same order and framing.
TUs leave in the order they arrived.
``resid_first`` marks the first beat of a TU and ``resid_last`` its last.

AXI4-Lite registers and tables
------------------------------

Addresses are byte addresses.
Every access is 32 bits wide and aligned, and address bits 1 and 0 are ignored.
A register write honours ``wstrb`` byte by byte.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - AXI
     - RO
     - 0x4951_0100
   * - 0x0004
     - ``STATUS``
     - both
     - RO
     - bit 0 ``CORE_RESET``: the core is in reset; bit 1 ``BUSY``: a TU is in flight; bit 2 ``FRAMING``: a framing error was seen
   * - 0x0008
     - ``CONTROL``
     - core
     - W1C
     - writing 1 to bit 2 clears ``STATUS.FRAMING``, reads 0
   * - 0x000C
     - ``SCRATCH``
     - AXI
     - RW
     - 32 bits for software, cleared by the AXI reset
   * - 0x0010
     - ``TU_COUNT_Y``
     - core
     - RO
     - TUs of component 0 whose last residual has left, modulo 2^32
   * - 0x0014
     - ``TU_COUNT_CB``
     - core
     - RO
     - the same for component 1
   * - 0x0018
     - ``TU_COUNT_CR``
     - core
     - RO
     - the same for component 2
   * - 0x001C
     - ``TU_COUNT_INTRA``
     - core
     - RO
     - TUs with ``INTRA`` at 1 whose last residual has left
   * - 0x1000-0x17FF
     - scaling lists
     - core
     - RW
     - 64 words of 256 bits
   * - 0x2000-0x2FFF
     - LFNST RAM 0
     - core
     - RW
     - 256 words of 128 bits
   * - 0x3000-0x3FFF
     - LFNST RAM 1
     - core
     - RW
     - 256 words of 128 bits
   * - 0x4000-0x47FF
     - pass 1 DCT-II
     - core
     - RW
     - 64 words of 256 bits
   * - 0x4800-0x4FFF
     - pass 1 DST-VII
     - core
     - RW
     - 64 words of 256 bits, 60 used
   * - 0x5000-0x57FF
     - pass 1 DCT-VIII
     - core
     - RW
     - 64 words of 256 bits, 60 used
   * - 0x6000-0x67FF
     - pass 2 DCT-II
     - core
     - RW
     - as pass 1
   * - 0x6800-0x6FFF
     - pass 2 DST-VII
     - core
     - RW
     - as pass 1
   * - 0x7000-0x77FF
     - pass 2 DCT-VIII
     - core
     - RW
     - as pass 1

Other addresses read 0 and answer SLVERR, and writes to them are dropped with SLVERR.
Writes to read-only registers are dropped and answer OKAY.
The two passes have tables of their own, so software loads the same matrices into both.

Table words
~~~~~~~~~~~

Word ``w`` of a 256-bit table lies at ``base + 32 w`` and of a 128-bit table at ``base + 16 w``.
Address bits ``4:2`` (or ``3:2``) select the 32-bit lane, and lane ``l`` holds bits ``32 l + 31:32 l`` of the word.
Entry ``e`` of a word is bits ``8 e + 7:8 e``, so lane ``l`` holds entries ``4 l`` to ``4 l + 3``, the lowest in its lowest byte.

A table write goes into a word buffer in the AXI domain, byte by byte as ``wstrb`` allows, and answers OKAY at once.
A write to the highest lane (7, or 3 for LFNST) also writes the whole buffer, with that lane, into the word that its address names, and answers only once the word is in the RAM.
Software therefore writes lanes 0 to 7 of a word in order.
The buffer is shared by all tables and is cleared only by the AXI reset.
A table read returns the lane of the word as it is in the RAM, not the buffer.

- Matrix tables: word ``k`` holds ``T[k][n]`` as entry ``n``, signed.
- LFNST: kernel ``q = 2 LFNST_SET + LFNST_IDX - 1``, 0 to 7.
  Row ``j`` of the 16-output kernel ``q`` is word ``8 q + (j >> 1)``, and row ``j`` of its 48-output kernel is word ``64 + 24 q + (j >> 1)``, in RAM ``j & 1``.
  Entry ``i`` of a row is ``K[j][i]``, signed.
- Scaling lists: list ``k`` is words ``2 k`` (entries 0 to 31) and ``2 k + 1`` (entries 32 to 63), for ``k`` from 1 to 31.
  Entry ``k`` of word 0 is the DC value of list ``k``.
  Word 1 is not used.
  Entries are unsigned.
  Every list has 64 entries whatever the TU size, so a list for 4x4 or 2x2 TUs is loaded already upsampled to 8x8.

Accesses that meet
~~~~~~~~~~~~~~~~~~

- Outside a core reset, the response of a table access can be taken at most 10 ``clk`` cycles after the AXI port accepts it, or after the response of the access ahead of it is taken, whichever is later, whatever the TUs and both streams do.
  A TU in flight during a write to a table that it uses gets undefined residuals, from old and new entries, and the block goes on.
  A read never changes residuals.
- A TU uses the pass-1 table that ``TR_V`` names and the pass-2 table that ``TR_H`` names (none for a field of 3), the LFNST RAMs only where the LFNST runs, and the scaling lists only where ``SCALING_LIST`` is not 0.
  A TS TU therefore reads no matrix table, so a matrix write never changes its residuals.
  A write to lanes 0 to 6 of a table word reaches only the AXI word buffer and never changes a TU.
- A register and a table access are served one at a time, in the order the AXI port accepted them.
  A write is accepted when the last of its address and data is taken.
  A read and a write that arrive together are served in either order.
- The tile, transpose and reorder buffers are written and read by their own units only, never in the same word in one cycle.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain.
Each asserts at once and is released through a synchronizer of its own domain.
A pulse of any width gives a full reset of its domain.

A core reset alone drops every TU in flight.
From the assertion of ``rst_n`` until the core leaves reset, ``coef_ready`` and ``resid_valid`` are 0, ``STATUS.CORE_RESET`` is 1 from at most 3 ``clk`` cycles after the assertion, and an access to a core register or table answers SLVERR without effect, a write to the word buffer included, while ``ID``, ``STATUS`` and ``SCRATCH`` answer as usual.
This is judged when the slave serves the access: a core access answers SLVERR while ``STATUS.CORE_RESET`` is 1, so one accepted before that bit falls and served after it answers as usual.
``STATUS.BUSY`` and ``STATUS.FRAMING`` read 0 from the fifth ``clk`` edge after the assertion.
A core access that was accepted before ``rst_n`` asserted answers SLVERR if it was not done, and a table word that it wrote is then either all old or all new.
The tables keep their contents, and the counters and ``FRAMING`` clear.
``axi_phase`` keeps running.
``coef_ready`` rises no later than 16 ``clk`` cycles after ``rst_n`` rises, and a beat offered in that first cycle is taken.

An AXI reset alone drops the AXI transfer in flight, with no response, clears ``SCRATCH`` and the word buffer, and holds every AXI valid and ready output at 0 from its assertion until it ends.
TUs keep flowing, and a core access already passed to the core completes there.
The AXI port takes a transfer no later than 8 AXI clock cycles after ``s_axi_aresetn`` rises.

With both resets asserted the AXI clock stops and ``axi_phase`` is 0.
It restarts when either reset is released.
