=========================
Donousa-RateEst interface
=========================

The block has three input streams and three result channels on the west
edge, facing mode decision, and the register port, clock, reset and scan
on the north edge. Every west-edge channel is valid/ready, and every port
is synchronous to ``clk``. Widths are given for ``CANDIDATES`` = 3 (C), the value built,
with the general width where it depends on C. Every bus is a packed
vector ``[W-1:0]``, and field k of a packed array is
``bus[k*WIDTH +: WIDTH]``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 12 59

   * - port
     - dir
     - width
     - content
   * - ``clk``
     - in
     - 1
     - The only clock, 889 ps.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``map_valid``, ``map_ready``
     - in, out
     - 1, 1
     - Map group handshake.
   * - ``map_index``
     - in
     - 24C (72)
     - Indices of one group, see Map group.
   * - ``map_tag``
     - in
     - 23 + 3C (32)
     - Block descriptor and first-group bit, see Map group.
   * - ``res_map_valid``, ``res_map_ready``
     - out, in
     - 1, 1
     - Map result handshake.
   * - ``res_map_id``
     - out
     - 8
     - Block id from the first group's tag.
   * - ``res_map_cost``
     - out
     - 24C (72)
     - Cost of map k at ``[24k +: 24]``, 2^24 - 1 for a map with size
       code 7 (an unused candidate slot).
   * - ``pal_valid``, ``pal_ready``
     - in, out
     - 1, 1
     - Palette handshake, one candidate a transfer.
   * - ``pal_id``
     - in
     - 8
     - Block id, returned with the result.
   * - ``pal_cand``
     - in
     - 3
     - Candidate number, returned with the result.
   * - ``pal_plane``
     - in
     - 1
     - 0 luma, 1 chroma.
   * - ``pal_size``
     - in
     - 3
     - Number of colors minus 2.
   * - ``pal_color_a``
     - in
     - 80
     - Color i at ``[10i +: 10]``, Y for luma, U for chroma.
   * - ``pal_color_b``
     - in
     - 80
     - Color i at ``[10i +: 10]``, V for chroma, ignored for luma.
   * - ``pal_cache``
     - in
     - 160
     - Cache entry i at ``[10i +: 10]``, plane A values.
   * - ``pal_cache_count``
     - in
     - 5
     - Used cache entries, 0 to 16. Values above 16 are taken as 16.
   * - ``res_color_valid``, ``res_color_ready``
     - out, in
     - 1, 1
     - Color result handshake.
   * - ``res_color_id``, ``res_color_cand``
     - out
     - 8, 3
     - ``pal_id`` and ``pal_cand`` of the transfer.
   * - ``res_color_cost``
     - out
     - 24
     - Color cost of the candidate, 2^24 - 1 when ``pal_size`` is 7 (an
       unused candidate slot).
   * - ``bv_valid``, ``bv_ready``
     - in, out
     - 1, 1
     - Vector handshake, four vectors a transfer.
   * - ``bv_id``
     - in
     - 8
     - Id, returned with the result.
   * - ``bv_mask``
     - in
     - 4
     - Bit i set when vector i is present.
   * - ``bv_vector``
     - in
     - 128
     - Vector i at ``[32i +: 32]``, row at ``[32i+16 +: 16]``, column at
       ``[32i +: 16]``, two's complement, 1/8 pel.
   * - ``bv_ref``
     - in
     - 64
     - Reference j (0, 1) at ``[32j +: 32]``, same layout.
   * - ``res_bv_valid``, ``res_bv_ready``
     - out, in
     - 1, 1
     - Vector result handshake.
   * - ``res_bv_id``
     - out
     - 8
     - ``bv_id`` of the transfer.
   * - ``res_bv_cost``
     - out
     - 96
     - Cost of vector i at ``[24i +: 24]``.
   * - ``res_bv_ref``
     - out
     - 4
     - Bit i set when vector i used reference 1.
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - Register request and direction (1 write).
   * - ``reg_addr``
     - in
     - 12
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge, high for one cycle.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high, 0 for writes.
   * - ``scan_en``
     - in
     - 1
     - Scan enable, held at 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains 0 to 7.

Map group
---------

A group holds columns 4k to 4k+3 of rows 2m and 2m+1 of all C maps. The
index of column j (0 to 3), row r (0 for row 2m, 1 for row 2m+1) of map
k is ``map_index[((j*2 + r)*C + k)*3 +: 3]``, so ``map_index[j*6C +: 6C]``
is the bank word of column j.

============  ===========  ============================================
bits (C = 3)  general      field
============  ===========  ============================================
[7:0]         [7:0]        block id
[11:8]        [11:8]       width code, W/4 - 1
[15:12]       [15:12]      height code, H/4 - 1
[16]          [16]         plane, 0 luma, 1 chroma
[19:17]       [19:17]      palette block-size context
[21:20]       [21:20]      palette mode context
[30:22]       [21+3C:22]   size code of map k (colors - 2) at
                           ``[22+3k +: 3]``
[31]          [22+3C]      first-group bit
============  ===========  ============================================

Bits 0 to 21+3C of the first group's tag describe the block. Later groups
of the block carry any tag, and only their first-group bit is read.

Groups of a block are sent in raster order of groups, (W/4)(H/2) groups
in all. A group with the first-group bit set starts a block and is its
group 0. The block is complete when its last group is accepted, and each
complete block gives exactly one result on ``res_map``, in the order the
blocks were completed.

Handshakes
==========

A transfer happens at a rising edge of ``clk`` where valid and ready are
both high. Ready never depends on valid in the same cycle, since every
ready and valid output comes from a register in the port strip. An input
may change or withdraw valid at any time, because the block only looks at
the cycles where it transfers. A result's valid and data are held until
the result is taken.

The three streams are independent. Each input waits only on its own
result channel, and there is no order between the channels. Results of
one channel leave in the order of its inputs. Ids are passed through and
are not checked, so repeated ids are allowed.

===========================  ==================================================
channel                      rate
===========================  ==================================================
``map`` in                   one group a cycle while a half is free
``res_map`` out              one result per walk, see the specification's Rates
``pal`` in, ``res_color``    one transfer a cycle, sustained
``bv`` in, ``res_bv``        one transfer a cycle, sustained
===========================  ==================================================

With every ready high and the units idle, each result follows its input
by a fixed number of cycles. T is the edge at which an input is
transferred. For a map block, L is the edge at which its last group is
transferred and N its walk length, H + ceil(H/8)(W - 1) cycles, with the
walker idle and a credit of each pool free.

=========  ==========================  ===========================
channel    result valid from edge      earliest result transfer
=========  ==========================  ===========================
palette    T+6                         T+7
vector     T+6                         T+7
map        L+N+28                      L+N+29
=========  ==========================  ===========================

The figures hold when the channel's result ready was high at every edge
from T - 3 on, and for a map when every earlier map result was taken
before edge L. A table access granted meanwhile adds one cycle to a map
result.

``pal_ready`` and ``bv_ready`` fall only when their results back up or
during reset. ``map_ready`` is low only while the writer has no free half (both
halves hold blocks not yet released by the walker), during reset, or while
the map skid buffer is full.

Pin order
=========

All west-edge pins alternate between M4 and M6, starting with M4 at the
south end. Buses are placed south to north in the order below, group by
group and within a group in the order listed, each with bit 0 at its
south end.

=====  ============================================================  ==========
group  ports, south to north                                         pins (C=3)
=====  ============================================================  ==========
1      ``bv_valid bv_ready bv_id bv_mask bv_vector bv_ref``          206
2      ``res_bv_valid res_bv_ready res_bv_id res_bv_cost``           110
       ``res_bv_ref``
3      ``res_map_valid res_map_ready res_map_id res_map_cost``       82
4      ``map_valid map_ready map_tag map_index``                     106
5      ``pal_valid pal_ready pal_id pal_cand pal_plane pal_size``    342
       ``pal_color_a pal_color_b pal_cache pal_cache_count``
6      ``res_color_valid res_color_ready res_color_id``              37
       ``res_color_cand res_color_cost``
=====  ============================================================  ==========

The west edge carries 730 + 51C signal pins, 883 at C = 3.

The north edge carries 98 pins on M5. ``clk`` is at the middle of the
edge, and the others follow it to the east in the order ``rst_n reg_req
reg_write reg_addr reg_wdata reg_ack reg_rdata scan_en scan_in
scan_out``, each bus with bit 0 at its west end.

Registers
=========

``reg_addr`` is a 32-bit word address.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 14 46

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x5245_0100 + C
     - 0x5245_0103 at C = 3.
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - See below.
   * - 0x100 + 2w
     - ``TABLE_LO[w]``
     - RW
     - undefined
     - Bits 31:0 of cost table word w, w = 0 to 91.
   * - 0x101 + 2w
     - ``TABLE_HI[w]``
     - RW
     - undefined
     - Bits 63:32 of cost table word w.
   * - 0x200 + i
     - ``VCOST[i]``
     - RW
     - undefined
     - Vector cost bytes 4i to 4i+3, byte e at bits
       [8(e mod 4)+7 : 8(e mod 4)], i = 0 to 18. Bytes above 73 read 0.
   * - others
     -
     -
     -
     - Reads return 0, writes are ignored, and both are acknowledged.

Writes to ``ID`` and ``STATUS`` are ignored and acknowledged. The cost
table and vector cost layouts are in the specification's Memories
section. Tables and vector cost registers are not reset and must be
written before use.

=====  ==============================================================
bit    ``STATUS``
=====  ==============================================================
0      map writer holds an open block or a written block not yet
       released by the walker
1      walker, crossbar, lanes or counters busy
2      cost unit busy or holding counts
3      color pipeline busy
4      vector pipeline busy
31:5   0
=====  ==============================================================

A result in a west port skid buffer, up to two a channel, sets no bit.

Table access
------------

A cost table word is 64 bits, written as two halves. A write of
``TABLE_LO[w]`` only loads a staging register. A write of
``TABLE_HI[w]`` writes word w, ``{wdata, staging}``, to all C tables, so
the low half must be written first. A read of ``TABLE_LO[w]`` or
``TABLE_HI[w]`` reads word w of table 0 and returns that half. The
staging register is never visible to reads and is not reset.

Register port protocol
----------------------

A request is sampled at a rising edge with ``reg_req`` high.
``reg_addr``, ``reg_write`` and ``reg_wdata`` must be held with it until
the acknowledge. ``reg_ack`` is high for exactly one cycle, and
``reg_rdata`` is valid in that cycle (0 for a write). After an acknowledge
the block ignores ``reg_req`` until it has sampled ``reg_req`` low at
least once, so the hub must drop ``reg_req`` for at least one cycle
between requests. A hub that keeps ``reg_req`` high one cycle past
``reg_ack`` gets exactly one access. A reset ends this, so a request
still high at edge B+4 is served, even one acknowledged before the
reset.

The request is first sampled at edge t, the first edge that samples
``reg_req`` high after it has been sampled low. ``reg_ack`` is then high
in the cycle after the edge given below.

==============================================  ==========
access                                          ``reg_ack``
==============================================  ==========
``ID``, ``STATUS``, ``VCOST``, unmapped,        t+2
``TABLE_LO`` write
``TABLE_HI`` write or table read, port idle     t+4
table access behind a costing, longest wait     t+15
==============================================  ==========

The port is idle when every block whose last group was transferred
before edge t - 2 has had its result taken by edge t.

A ``VCOST`` write changes the vector cost registers at edge t+2, and a
``TABLE_LO`` write loads the staging register at edge t+1. A table access
is granted at an edge from t+2 to t+13 and writes or reads the SRAMs at
the next edge. ``STATUS`` returns the state of the cycle that follows
edge t.

Reset
=====

The block has one clock and one reset, and the whole block is reset
together. Edge A is the first rising edge of ``clk`` that samples
``rst_n`` low, and edge B the first that samples it high again. A single
low sample (B at A+1) is a complete reset.

======================  =====================================================
edge                    ports
======================  =====================================================
A                       ``map_ready``, ``pal_ready`` and ``bv_ready`` low
                        from here, so the input transfers that complete at
                        this edge are the last, and they are discarded
A+1                     every result valid and ``reg_ack`` low from here
B+3                     ``map_ready``, ``pal_ready``, ``bv_ready`` high
B+4                     first input transfer can complete, first register
                        request can be sampled
======================  =====================================================

When ``rst_n`` is sampled low again at or before edge B+3, the ports stay held
until edge B+3 of the later reset.

- An input transfer that completes at edge A is discarded. It gives no
  result, and a map group taken then does not count. No input transfer
  completes from edge A+1 to edge B+3.
- A result presented in the cycle between edges A and A+1 may still be
  taken at edge A+1, and it is then a valid result. Every result not
  taken by edge A+1 is lost.
- A register access whose ``reg_ack`` is seen at edge A+1 or earlier
  has taken effect. Any other request that was sampled before reset may
  or may not take effect, with the fields of its first sample. The hub
  may drop such a request, together with its fields, from edge A on. A
  reset in the middle of a table word write (between the two halves, or
  before ``reg_ack`` of ``TABLE_HI``) leaves that word undefined. No other
  word changes, and a cut read changes nothing.
- Cost tables, vector cost registers and the staging register keep their
  contents through reset. A ``TABLE_HI`` write after a reset writes the
  half staged before it.
- After reset the writer discards map groups until one with the
  first-group bit.

Ordering and collisions
=======================

Where requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Table write while blocks are costed
     - Every block whose last map group is transferred at or after edge
       t (the write's first sample) is costed with the new word. No block
       whose result was transferred before edge t sees it. Blocks in
       between may see either word, but every block is costed with one
       table, because a write is placed only between two costings.
   * - Vector cost write while vectors are costed
     - Every vector set transferred at the ``bv`` port at or after edge
       t - 1 sees the new value. A set transferred at edge T before t - 1
       sees the old value when there is no back-pressure
       (``res_bv_ready`` high at every edge from T - 3 until the set's
       result is taken). Under back-pressure such a set may see either
       value, and no set whose result was transferred before edge t sees
       the new one.
   * - ``TABLE_LO`` write, then a read of the same word
     - The read returns the word as it is in the tables, without the
       staged half. The staged half is written only by the next
       ``TABLE_HI`` write, to whatever word that write addresses.
   * - Two ``TABLE_LO`` writes before a ``TABLE_HI`` write
     - The last one is staged.
   * - ``TABLE_HI`` write with nothing staged since power-up
     - The low half of the word is undefined.
   * - Table access during a continuous stream of 4x4 blocks
     - The cost unit finishes the costing in progress (at most 12
       table-port cycles), and a waiting table access then takes the next
       port cycle before another costing starts. Each granted access
       delays the next costing by one cycle. ``reg_ack`` therefore comes
       at most 15 cycles after edge t under any map traffic.
   * - Table read and table write
     - The register port serves one request at a time, so they are
       ordered by the hub.
   * - ``res_map`` held off
     - Back-pressure stops new walks between blocks, never inside one.
       The writer fills the halves that are free and then waits with
       ``map_ready`` low. No result is lost or merged, and results
       leave in order when ``res_map_ready`` rises.
   * - ``res_color`` or ``res_bv`` held off
     - The pipeline stalls and its input ready falls. The other streams
       are not affected.
   * - A group with the first-group bit while a block is open
     - The open block is abandoned and gives no result. The group starts
       a new block in the same half.
   * - A group without the first-group bit while no block is open
     - The group is accepted and discarded. This holds after reset and
       after the last group of a block.
   * - A sender that continues an interrupted block after a reset
     - Its remaining groups are accepted and discarded until a group
       with the first-group bit, which starts a block normally.
   * - A register request during reset
     - It is not acknowledged. A request held through reset is sampled
       at edge B+4 and served normally.
   * - ``STATUS`` read during traffic
     - The value sampled in the cycle of the read. It is a snapshot and
       needs no order with the streams.

Illegal inputs
==============

Illegal inputs are accepted and computed by the formulas of the
specification's Function section, never rejected.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - result
   * - Palette size code 7 (map tag or ``pal_size``)
     - The slot is unused, and its map field or color cost is 2^24 - 1.
       The map is still written and walked, and its table reads still
       take place. The rule is in the RTL on main and was made by an ECO
       in release 1.3. Releases 1.1 and 1.2 cost the slot by
       the formulas with n = 9.
   * - An index at or above the palette size
     - The pixel takes the rank and context that the ordering rule gives
       it. A first index at or above n takes the uniform code's longer
       length.
   * - Block-size context 7, mode context 3
     - The words and bytes that the formulas give.
   * - ``pal_cache_count`` above 16
     - Taken as 16.
   * - Plane-A colors not ascending
     - The deltas are taken as signed values in the same formulas.
   * - A vector, reference or difference component of magnitude 2^14 or
       more
     - The vector costs 2^24 - 1 and its reference bit is still
       reported.
   * - ``bv_mask`` of 0
     - A result with every cost 0 and every reference bit 0.
   * - A tag that changes inside a block
     - Ignored except for the first-group bit.
