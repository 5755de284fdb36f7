Cardona-TQ interface
====================

The block ``tq_top`` has one clock, ``clk``, and four valid/ready interfaces: the
residual input, the reconstructed luma input, the levels output, and the scan
ports. This document gives every rule that you need to drive the block and to
check what it returns. The reference model in ``model/tq_model.py`` implements
these rules bit for bit.

Ports
-----

Every transfer takes place on a rising edge of ``clk`` where both valid and
ready are high. A source may lower valid or change its data before its beat is
taken, and the block holds ``lvl_valid``, ``lvl_kind``, ``lvl_data`` and
``lvl_trailer`` until their beat is taken. Every input but ``lvl_ready`` is
registered at the pin, and ``lvl_ready`` drives the load enable of the output
registers. Every output leaves from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, asserted asynchronously, released synchronously
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 in test modes. Bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable. Test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs, low in the RTL until the chains are stitched
   * - ``res_valid``
     - in
     - 1
     - west
     - Residual beat valid
   * - ``res_ready``
     - out
     - 1
     - west
     - Residual beat accepted
   * - ``res_first``
     - in
     - 1
     - west
     - First beat of a packet, with the header in ``res_header``
   * - ``res_header``
     - in
     - 16
     - west
     - Packet header, read only when ``res_first`` is high
   * - ``res_data``
     - in
     - 68
     - west
     - Four 17-bit residual samples, or configuration data
   * - ``rec_valid``
     - in
     - 1
     - east
     - Reconstructed luma beat valid
   * - ``rec_ready``
     - out
     - 1
     - east
     - Reconstructed luma beat accepted
   * - ``rec_data``
     - in
     - 68
     - east
     - Four 17-bit reconstructed luma residual samples (rY)
   * - ``lvl_valid``
     - out
     - 1
     - east
     - Output beat valid
   * - ``lvl_ready``
     - in
     - 1
     - east
     - Output beat accepted
   * - ``lvl_kind``
     - out
     - 2
     - east
     - Kind of beat: 0 level beat, 1 last beat of a block, 2 read response
   * - ``lvl_data``
     - out
     - 96
     - east
     - Four 24-bit levels, or a read response
   * - ``lvl_trailer``
     - out
     - 16
     - east
     - Block trailer, valid on a beat of kind 1

Sample ``i`` of a beat (``i`` from 0 to 3) is held in bits ``17*i+16`` down to
``17*i`` of ``res_data`` and ``rec_data``, and level ``i`` in bits ``24*i+23``
down to ``24*i`` of ``lvl_data``. All samples and levels are two's complement.

Residual packets
----------------

A packet starts with a beat on which ``res_first`` is high. Its header gives
the type of the packet.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 15:14
     - Type
     - 0 block, 1 configuration write, 2 configuration read, 3 malformed
   * - 13:12
     - Component (cIdx)
     - 0 Y, 1 Cb, 2 Cr, 3 malformed
   * - 11:10
     - Size
     - log2(N) - 2, so 0 is 4x4 and 3 is 32x32
   * - 9:8
     - Transform
     - 0 DCT, 1 DST (4x4 only), 2 transform skip, 3 malformed
   * - 7:6
     - Scan
     - 0 up-right diagonal, 1 horizontal, 2 vertical (4x4 and 8x8 only), 3 malformed
   * - 5
     - CCP enable
     - 1 to apply cross-component prediction to a Cb or Cr block
   * - 4:3
     - Quantizer set
     - Selects one of four quantizer settings
   * - 2:0
     - Reserved
     - Ignored

Bits 13:0 of a configuration header hold the address.

A block packet of size N carries N*N/4 beats in raster order: beat ``b`` holds
the samples at raster positions ``4b`` to ``4b+3``, where raster position
``p`` is row ``p / N`` and column ``p % N``. A configuration packet is one
beat. A write takes its data from ``res_data[31:0]``.

Malformed packets are dropped: a block header with a malformed field, DST on a
block larger than 4x4, a horizontal or vertical scan on a block larger than
8x8, or type 3. Their beats are accepted and produce nothing. Bit 5 is ignored
on a luma block.

A beat with ``res_first`` low that follows a complete packet is accepted and
dropped. A block packet that is cut short by a new ``res_first`` is padded with
zero samples to its full size and processed, and its trailer has the truncated
bit set. The beat with ``res_first`` high then starts the next packet.

Configuration registers
-----------------------

Configuration packets read and write the quantizer settings and the CABAC rate
tables. Every register is zero after reset. A write to an address outside the
map is ignored and a read returns zero. Writes to a register narrower than 32
bits keep its low bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Width
     - Contents
   * - ``0x000 + 2*s``
     - ``QP[s]``
     - 7
     - Quantization parameter of set ``s`` (0 to 3). Values above 99 act as 99
   * - ``0x001 + 2*s``
     - ``LAMBDA[s]``
     - 16
     - Lagrange multiplier of set ``s``, in units of 1/256
   * - ``0x100 + 8*c + 2*x + b``
     - ``SIG[c][x][b]``
     - 10
     - Cost of significance bin ``b`` in context ``x`` (0 to 3)
   * - ``0x200 + 32*c + 8*t + 2*g + b``
     - ``GT1[c][t][g][b]``
     - 10
     - Cost of greater-than-1 bin ``b`` in context set ``t``, context ``g``
   * - ``0x300 + 8*c + 2*t + b``
     - ``GT2[c][t][b]``
     - 10
     - Cost of greater-than-2 bin ``b`` in context set ``t``
   * - ``0x400 + 32*c + 16*a + k``
     - ``LAST[c][a][k]``
     - 10
     - Cost of last-position prefix group ``k`` (0 to 9) on axis ``a`` (0 x, 1 y)

``c`` is the component (0 to 2). Rate table entries are in units of 1/32 bit.
Addresses ``0x100`` to ``0x4ff`` that fall outside these fields, such as
``0x118`` or ``0x40a``, are outside the map.

A write to ``QP`` or ``LAMBDA`` takes effect for the blocks whose packets
follow it. Each block captures its quantizer set when its header is accepted,
so blocks already in flight keep their old settings. A write to a rate table
takes effect in the same way: the trellis applies it after every earlier block
and before every later one, so you never need to wait for the pipeline to
drain. A read returns the value that the register holds after every earlier
packet in the stream has taken effect.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. Inside, every flop is reset synchronously from a reset pipe. The
minimum length of a reset is 16 cycles of ``clk`` with ``rst_n`` low. That
covers the two synchronizer stages, four stages of reset pipe, and enough
clocked cycles in reset for every pipeline and handshake to clear, with every
clock gate held open. A shorter pulse may leave the block in an unknown state.

Counting the first rising edge of ``clk`` after ``rst_n`` falls as edge 1,
``res_ready``, ``rec_ready`` and ``lvl_valid`` are low from edge 5 until the
reset pipe has released every unit. At edges 1 to 4 the reset is still on its
way through the reset pipe, and a transfer at those edges is lost.

On release, counting the first rising edge of ``clk`` that samples ``rst_n``
high as edge 1, ``res_ready`` and ``rec_ready`` are low at edges 1 to 7 and
high at edge 8, so the first transfer on each input is taken at exactly the
eighth edge after release. Reset clears every buffer: blocks in flight, stored
rY, pending configuration reads, and every configuration register.

A reset of this block alone is allowed only if its neighbours restart with
it. Before ``rst_n`` is released, the residual generator must discard the rest
of any packet that it was sending and start again with a new packet, the
reconstruction block must discard every rY beat that it still holds or owes,
and the receiver must discard a partial block of levels. rY carries no tag, so
an old rY beat sent after the reset would be taken as the first beat of the
next luma block and corrupt every later chroma block.

Processing
----------

A block of N x N residual samples ``r`` (17 bits) is processed as follows.

Cross-component prediction. A Cb or Cr block with bit 5 set is predicted from
the rY block of its transform unit. The block tries the nine weights
``alpha`` in ``{0, 1, -1, 2, -2, 4, -4, 8, -8}`` in that order and picks the
first one with the least sum of absolute differences
``sum |rC - ((alpha * rY) >> 3)|`` over the block. It then transforms
``rC - ((alpha * rY) >> 3)``, an 18-bit value. The shift is arithmetic. This
is the residual modification of H.265, High efficiency video coding, clause
8.6.6 (residual modification process for blocks using cross-component
prediction), seen from the encoder. Luma blocks and chroma blocks without CCP
are transformed as they arrive, with a weight of 0.

Transform. With ``M`` the N-point integer DCT matrix of H.265 clause 8.6.4.2,
or the 4-point DST matrix for DST, and ``log2N`` the log2 of the size, the row
stage computes for each row ``y[k] = clip24((sum_n M[k][n] * x[n] +
2^(log2N-1)) >> log2N)``, and the column stage computes for each column
``c[k] = clip32((sum_n M[k][n] * y[n] + 2^(log2N+5)) >> (log2N+6))``. clip24
and clip32 saturate to the signed 24-bit and 32-bit ranges. These are the
shifts of H.265 with extended precision processing for 16-bit video
(extended_precision_processing_flag, clause 7.4.3.3.2). Transform skip sets
``y = x << (6 - log2N)`` and ``c = y``.

Quantizer. With ``qp`` the set's ``QP`` (at most 99), ``Q`` the entry
``qp % 6`` of ``{26214, 23302, 20560, 18396, 16384, 14564}``, and
``shift = 20 + qp / 6 - log2N``, each coefficient gives ``a = |c| * Q``, a
rounded level ``L = min((a + 2^(shift-1)) >> shift, 2^22 - 1)`` and a fine
level ``f = a >> (shift - 4)`` in units of 1/16 of a level.

Candidates. A coefficient with ``L = 0`` takes level 0. ``L = 1`` tries 1 and
0, ``L = 2`` tries 2, 1 and 0, and ``L >= 3`` tries ``L`` and ``L - 1``. The
cost of level ``l`` is ``J(l) = D(l) + ((LAMBDA * R(l)) >> 8)``, where
``D(l) = e * e`` with ``e = clamp(f - 16*l, -4095, 4095)``, and ``D(0) =
min(f, 4095)^2``. The level with the least cost is chosen, and on equal cost
the smaller one. The chosen level takes the coefficient's sign.

Contexts. Positions are visited in reverse scan order, from scan position
``N*N - 1`` down to 0, coefficient group (CG) by CG. Scans are those of H.265
clause 6.5.3 to 6.5.5: the CGs of a block and the positions in a CG follow the
same scan type, up-right diagonal unless the header chooses horizontal or
vertical. Every context below depends only on the rounded levels ``L`` of the
positions visited before, never on the chosen levels, so the lanes of a beat
decide independently.

* ``x`` (significance context) is 3 at block position (0, 0). Elsewhere, with
  ``(u, v)`` the position inside its CG, it is 2 when ``u + v = 0``, 1 when
  ``u + v <= 2``, and 0 otherwise.
* ``t`` (context set) is 0 for the CG that holds (0, 0) and for every chroma
  CG, and 2 otherwise, plus 1 when the last CG visited before this one that
  had a nonzero rounded level had a rounded level above 1.
* ``g`` (greater-than-1 context) is 1 at the start of each CG. After a
  position with ``L > 1`` it becomes 0 and stays 0 for the CG. After a
  position with ``L = 1`` it becomes ``min(g + 1, 3)`` unless it is 0.
* The greater-than-1 bin is coded for a position when fewer than 8 positions
  visited before it in the CG have ``L > 0``. The greater-than-2 bin is coded
  when the greater-than-1 bin is coded and no position visited before it in
  the CG has ``L > 1``.
* ``k`` (Rice parameter) is 0 at the start of each CG. After each position
  with ``L > 3 * 2^k`` it becomes ``min(k + 1, 4)``.

Rate. ``R(0) = SIG[c][x][0]``. For ``l >= 1``, ``R(l) = SIG[c][x][1] + 32``
(the sign bin) plus ``GT1[c][t][g][l > 1]`` when the greater-than-1 bin is
coded, plus ``GT2[c][t][l > 2]`` when the greater-than-2 bin is coded and
``l > 1``, plus ``32 * bits(l - base, k)`` when ``l >= base``. ``base`` is 1,
plus 1 when the greater-than-1 bin is coded, plus 1 more when the
greater-than-2 bin is coded. With ``u = v >> k``, ``bits(v, k)`` is
``u + 1 + k`` for ``u < 3``, ``2 * floor(log2(u - 2)) + 4 + k`` for ``u`` from
3 to 129, and 32 for ``u`` of 130 or more. These follow the binarization of
coeff_abs_level_remaining in H.265 clause 9.3.3.11. With extended precision
processing its suffix is the limited k-th order Exp-Golomb binarization of
clause 9.3.3.4, with a log2TransformRange of 22, whose prefix escapes at
``u = 130``.

Last position. The trellis settles the last position in the same pass, as the
reference encoder does after its main loop. A running sum ``S`` starts at 0.
At each position ``q``, in reverse scan order, and before ``q`` is added to
``S``: if the chosen level at ``q`` is not zero, the candidate cost is
``V = S + ((LAMBDA * (LAST[c][0][gx] + LAST[c][1][gy] + 32 * (sx + sy))) >> 8)
- ((LAMBDA * SIG[c][x][1]) >> 8)``, and when ``V`` is less than the best so
far, ``q`` becomes the last position. ``(gx, sx)`` and ``(gy, sy)`` are the
prefix group and the suffix length of the column and the row of ``q``, and of
the row and the column on a vertical scan, as in H.265 clause 7.4.9.11
(last_sig_coeff_x_prefix), which swaps the two coordinates when scanIdx is 2: for a coordinate ``p`` the
group is ``p`` for ``p < 4`` and ``2 * floor(log2(p)) + ((p >> (floor(log2(p))
- 1)) & 1)`` otherwise, and the suffix length is 0 for ``p < 4`` and
``floor(log2(p)) - 1`` otherwise. Then ``S`` grows by ``D(0) - J(chosen)``.
The block is empty when no chosen level is nonzero, or when the final ``S`` is
less than the best candidate cost. The quantities are exact integers: no
result above is clipped except where stated.

Levels output
-------------

Levels leave in reverse scan order, four to a beat: beat ``b`` holds the
chosen levels at scan positions ``4b`` to ``4b+3`` in lanes 0 to 3. The first
beat sent is the highest beat that holds a nonzero chosen level, and every
beat below it follows, down to beat 0. Beat 0 is always sent and has kind 1
(last beat of the block), with the trailer on ``lvl_trailer``. All earlier
beats have kind 0. A block with no nonzero chosen level sends beat 0 alone. A
block of N x N therefore sends between 1 and N*N/4 beats, and a block that was
not cut short never sends more beats than it received. A block that the settle finds empty (final ``S`` below the best
candidate cost) has already sent its chosen levels, and its trailer then has
the empty bit set and a last position of 0.

The receiver takes every level above the settled last position as zero, and
all levels of an empty block as zero. The chosen levels above the last
position are sent as the trellis chose them, because the last position is
settled only at the end of the block.

.. list-table:: Trailer, on ``lvl_trailer`` with the beat of kind 1
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - Settled last scan position (0 when the block is empty)
   * - 12:10
     - CCP weight as log2_res_scale_abs_plus1 (0 for weight 0, else log2(abs(alpha)) + 1)
   * - 13
     - CCP weight sign (res_scale_sign_flag, 1 when alpha is negative)
   * - 14
     - Empty: the block has no nonzero level
   * - 15
     - Truncated: the packet was cut short and padded with zeros

The weight fields follow cross_comp_pred in H.265 clause 7.3.8.12. On a beat
of kind 0 or 2, ``lvl_trailer`` is zero.

A read response is a beat of kind 2, with the register value in
``lvl_data[31:0]``, the address in ``lvl_data[45:32]``, and zeros above. It
leaves after the last beat of every block whose packet came before the read,
and before the beats of every later block.

Reconstructed luma
------------------

The reconstruction block returns exactly one rY block for every luma block, in
order, as N*N/4 beats in raster order, including all-zero blocks and blocks of
transform units with CCP off. Counting from reset, the j-th Cb block and the
j-th Cr block belong to the transform unit of the j-th luma block. Dropped
packets are not counted. Within a transform unit the Cb block comes before the
Cr block, and a Cb or Cr block with CCP on comes after the Cr block of every
earlier transform unit. At most two luma blocks can be sent ahead of the Cr
block of the oldest transform unit that has not passed the CCP unit: a luma
block is taken only once the Cr block of the transform unit two before it has
been taken. A reconstruction block that holds one rY block can keep the levels
of a luma block waiting until the rY block before it has been taken, and that
rY block is written only behind the apply read of the Cr block before that, so
the limit keeps every packet that a stream sends ahead of the waiting luma
block, configuration packets and Cb blocks with CCP off among them, out of the
way of that read. Of a third luma block at most seven beats are taken, and the
rest waits at ``res_ready`` until that Cr block arrives, so a stream that holds
back the Cr block behind more luma blocks stops the input for good. A Cb or Cr
block whose luma block has not been sent is outside this specification. A
chroma block whose size differs from its rY block is allowed: it is processed
with a weight of 0 and does not wait for rY.

rY of a transform unit is held until its Cr block has passed the CCP unit,
with CCP on or off. The next rY block is then written beat by beat behind the
apply read of that Cr block, and ``rec_ready`` is low for any beat that would
overwrite rY still needed. An rY block that arrives after its Cr block has
passed the CCP unit is taken and discarded. A Cb or Cr block with CCP on can
only be scored on positions whose rY has arrived, so ``res_ready`` takes at
most seven beats past a chroma beat whose rY beat has not been accepted, and
that chroma beat waits inside the block until it has been.

Full rate therefore needs each transform unit's rY to arrive ahead of its
chroma: the first rY beat of a transform unit is needed in the cycle in which
its Cb block's first beat is offered, and each later rY beat ``b`` in the
cycle in which chroma beat ``b`` is offered. A stream that is later is slowed
by ``res_ready`` and never corrupted. With residual beats offered at full rate,
each rY block offered no earlier than the cycle after the last level beat of
its luma block has left, ``lvl_ready`` low only while the reconstruction block
holds an rY block that has not been taken whole, and no configuration packet,
dropped packet or dropped beat between a luma block and the Cr block of the
transform unit before it, ``rec_ready`` stays low for at most two block times
of a 32x32 block with an rY beat offered: 1,024 cycles at two lanes and 512 at
four. Such packets and beats delay that Cr block and can lengthen the wait.
The reconstruction block must be able to hold one luma block of
rY, and it may hold ``lvl_ready`` low on the levels of the next luma block
while it does.

Ordering and rate
-----------------

Blocks leave in the order of their packets. A configuration write is applied
and a read is answered in stream order, as described above. With
``lvl_ready`` high, the block accepts one residual beat every ``4 / LANES``
cycles (every cycle at four lanes). A 32x32 component block then takes 1024 /
LANES cycles. A 32x32 luma block's last level leaves at most 540 cycles after
its last residual at four lanes, and 1080 at two, and a chroma block's one
block time later. Back-pressure on ``lvl_ready`` stalls the whole pipeline
and, once its buffers are full, ``res_ready`` and ``rec_ready``.

Blocks smaller than 32x32 go through the transform at two rows at a time, so
4x4 blocks are accepted at one beat a cycle only at four lanes and without
CCP. Other block sizes have no rate target.
