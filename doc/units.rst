Unit interfaces
===============

The units of the block talk over valid/ready streams and one table port each.
The TU information that a unit needs travels with the data, so that no unit looks up a central table.
Each stream carries only the fields that a unit further on reads.
Definitions shared by the units are in ``rtl/iqit_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - Type
     - Fields
     - Stream
     - Read by
   * - ``tu_info_t``
     - ``log2w``, ``log2h``, ``cidx``, ``bd_minus8``, ``trh``, ``trv``, ``lfnst_idx``, ``lfnst_set``, ``lfnst_tr``, ``intra``
     - dequantizer to tile
     - ``iqit_coef_tile``
   * - ``lfnst_info_t``
     - ``log2w``, ``log2h``, ``lfnst_idx``, ``lfnst_set``, ``lfnst_tr``
     - tile to LFNST
     - ``iqit_lfnst``
   * - ``pass1_tag_t``
     - ``log2w``, ``log2h``, ``cidx``, ``bd_minus8``, ``trh``, ``intra``
     - tile through pass 1 to the transpose
     - ``iqit_transpose``, which passes on the fields of ``pass2_tag_t``
   * - ``pass2_tag_t``
     - ``log2w``, ``log2h``, ``cidx``, ``intra``
     - transpose through pass 2 to the reorder
     - ``iqit_reorder``

The tile reads ``trv`` only on the first beat of a TU, where it sets pass 1's settings and decides on the LFNST, so its banks do not hold it.

Common rules
------------

Every unit has ``clk``, its own branch of the core clock, and ``reset``, an active-high synchronous reset from the reset distribution.
A stream moves a word on a rising edge where ``valid`` and ``ready`` are both high.
A ``valid`` never waits for ``ready``, and a word held with ``valid`` high stays unchanged until it moves.
Every macro input is driven straight from a flop, and every macro output is captured by a flop with at most a 2:1 mux in front.
Each unit drives ``busy``, high while it holds any part of a TU, for the clock gate enables.

Table port
----------

``iqit_table_load`` has one table port to each of ``iqit_dequant`` (RAM 0 only), ``iqit_lfnst`` (RAMs 0 and 1) and each ``iqit_pass`` (RAMs 0 to 2).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (at the unit)
     - Description
   * - ``tbl_req``
     - in
     - one-cycle strobe; the next comes only after ``tbl_ack``
   * - ``tbl_write``
     - in
     - 1 write, 0 read
   * - ``tbl_sel[1:0]``
     - in
     - RAM of the unit
   * - ``tbl_addr[7:0]``
     - in
     - word address (low bits used)
   * - ``tbl_wdata[255:0]``
     - in
     - word to write (low 128 bits for LFNST), held from the strobe to the ack
   * - ``tbl_lane[2:0]``
     - in
     - 32-bit lane of a read, at the passes only
   * - ``tbl_ack``
     - out
     - one-cycle pulse when the access is done
   * - ``tbl_rdata[255:0]``
     - out
     - read word, valid with ``tbl_ack`` (``tbl_rdata[127:0]`` at the LFNST, whose words are 128 bits, and the lane that ``tbl_lane`` names, ``tbl_rdata[31:0]``, at the passes)

The scaling list and LFNST units give ``tbl_ack`` 3 cycles after ``tbl_req``, and the passes 4 cycles after it, whatever their pipelines do.
Each takes the RAM's port for one cycle and holds its own read of that cycle, so that no data read for a TU is lost.
A pass stalls for two cycles, and reads again in the second the word of a matrix read that waits in its fetch stage.

Pass stream
-----------

``iqit_pass`` (parameters ``LANES`` and ``TAG_W``) transforms vectors.
A vector is the inputs ``k = 0, 1, ...`` of one column (pass 1) or row (pass 2).

Input: ``in_valid``, ``in_ready``, ``in_coef[15:0]`` (signed), ``in_first`` (first input of a vector), ``in_last`` (last input of a vector), ``in_cfg`` (``pass_cfg_t``) and ``in_tag[TAG_W-1:0]``, both read with ``in_first``.
The pass does not read the tag, and carries it to the outputs of the vector.
``u_pass1`` carries a ``pass1_tag_t`` and ``u_pass2`` a ``pass2_tag_t``.
The inputs of a vector are ``k = 0`` up to ``in_last``, fewer than or equal to ``N``, and the rest are zero.

``pass_cfg_t``: ``log2n`` (0 passes the single input through unchanged; 1 to 6 is an ``N``-point transform), ``kind`` (``TR_DCT2``, ``TR_DST7``, ``TR_DCT8``), ``final_shift`` (0: ``clip16((e + 64) >> 7)``; 1: ``clip16((r + 2^(shift - 1)) >> shift)``) and ``shift``.

Output: ``out_valid``, ``out_ready``, ``out_sample[15:0]`` and ``out_tag[TAG_W-1:0]``.
A vector gives ``N`` outputs in the order ``n = 0`` to ``N - 1``, one a cycle, while the next vector accumulates.
The outputs carry no index or vector flags, because the transpose and the reorder count the samples of each TU themselves.

LFNST stream
------------

``iqit_lfnst`` (parameter ``LANES``) maps ``nIn`` inputs to ``nOut`` outputs.

Input: ``in_valid``, ``in_ready``, ``in_coef[15:0]``, ``in_first``, ``in_last`` and ``in_info`` (``lfnst_info_t``, read with ``in_first``).
The inputs are ``u[0]`` to ``u[nIn - 1]`` in scan order.

Output: ``out_valid``, ``out_ready``, ``out_coef[15:0]``, ``out_x[2:0]``, ``out_y[2:0]`` (placed position) and ``out_last``.
Outputs leave column by column (``x`` outer, ``y`` inner), so that the tile can hand each finished column to pass 1 while the LFNST still works on the next.

Dequantizer stream
------------------

``iqit_dequant`` takes beats from ``iqit_coef_in``: ``in_valid``, ``in_ready``, ``in_levels[63:0]``, ``in_first``, ``in_last`` and ``in_desc[33:0]`` (read with ``in_first``).
It gives beats of four coefficients with their positions in the TU: ``out_valid``, ``out_ready``, ``out_coef[63:0]``, ``out_x[19:0]`` and ``out_y[19:0]`` (5 bits a lane), ``out_first``, ``out_last`` and ``out_info`` (``tu_info_t``, with ``out_first``).
The four positions of a beat always differ.

Buffers
-------

- ``iqit_coef_tile`` holds two banks of four 64x64 macros, each bank one TU's coded region (up to 32x32).
  It takes the dequantizer's beats, runs the LFNST on the bank where the TU asks for it, and then feeds pass 1 one column at a time (``N = H``, or the single input where ``H = 1``).
- ``iqit_transpose`` holds four quarters of 1,024 samples, allocated by TU size (``Wc * H`` samples).
  It takes pass 1's outputs in column order, counting the samples of each TU, and feeds pass 2 one row at a time, each row as soon as its last sample is written.
- ``iqit_reorder`` holds eight macros and turns pass 2's rows into beats in the order of the interface.
- ``iqit_resid_out`` holds the output registers of the ``resid_`` port.

Pass settings by TU shape:

.. list-table::
   :header-rows: 1

   * - Shape
     - Pass 1 (vertical)
     - Pass 2 (horizontal)
   * - ``W > 1``, ``H > 1``
     - ``N = H``, ``TR_V``, intermediate
     - ``N = W``, ``TR_H``, final
   * - ``H = 1``
     - single input passed through
     - ``N = W``, ``TR_H``, final
   * - ``W = 1``
     - ``N = H``, ``TR_V``, final
     - single input passed through
