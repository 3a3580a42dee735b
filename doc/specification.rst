=============================
Donousa-RateEst specification
=============================

Design
======

Donousa-RateEst estimates the rate of AV1 palette and intra block copy
(IntraBC) candidates for one encode pipe of the screen-content encoder.
The mode-decision partition abuts the block on its west edge. It sends
three independent streams (index maps of palette candidates, the palettes
themselves, and sets of block vectors) and takes back the cost of each in
units of 1/16 bit. An input stream waits only on its own result channel,
and the results of a channel leave in the order of its inputs.

The index-map path carries most of the logic. C candidate maps
(parameter ``CANDIDATES``, 3 as built) of a block up to 64x64 arrive in
groups of four columns by two rows. The input writer stores them in eight
banks of ping-pong SRAMs, and a walker reads them back in anti-diagonal
order, the order in which the entropy coder consumes them, eight pixels
a cycle. Eight ranking lanes derive the color context and the rank of
every pixel of every map, symbol counters accumulate them per context and
rank, and the cost unit turns the counts into bits with cost tables held
in SRAM. Palettes and block vectors are costed by two pipelines that
accept one transfer a cycle. A register port on the north edge loads the
cost tables between frames.

::

   west edge                                                              east
   map_*  > skid > map_writer > index banks > crossbar > lanes > counters > index_cost > skid > res_map_*
                                (8 x 2 SRAM)                               (C tables)
   pal_*  > skid > color_cost  > skid > res_color_*
   bv_*   > skid > vector_cost > skid > res_bv_*
   reg_*  (north) > reg_block > cost tables, vector cost registers

The block is flat, in ASAP7 at 1.125 GHz (889 ps) on one clock, with
about 50,000 cells and 16 + C SRAM macros. Its ports and registers are
given in the interface specification, which is the reference for
verification at the boundary.

Function
========

All costs are unsigned, in units of 1/16 bit, and 24 bits wide. The
rules below are the rate rules of the AV1 Bitstream and Decoding Process
Specification for the syntax elements that ``palette_mode_info()``,
``palette_tokens()`` with ``get_palette_color_context()``, and
``read_mv_component()`` code, reduced to what an encoder needs to compare
candidates.

Index maps
----------

The map that is coded is the on-screen part of the block, so its width W
and height H are multiples of 4 from 4 to 64. Every pixel (r, c), row r
and column c, holds a 3-bit palette index. Each of the C maps of a block
has its own palette size n = code + 2, where code is its 3-bit size code.
The plane (luma or chroma), the palette block-size context (0 to 6) and
the palette mode context (0 to 2) are common to the block.

Color context and rank
----------------------

For pixel (r, c) every color 0 to 7 starts with a score of 0. The left
neighbor (r, c-1) adds 2 to its color when c > 0, the top neighbor
(r-1, c) adds 2 when r > 0, and the top-left neighbor (r-1, c-1) adds 1
when r > 0 and c > 0. The colors are then ordered with the nonzero scores
first, by score descending and ties by color index ascending, followed by
every zero-score color in ascending index. This is the order that the
three selection steps of ``get_palette_color_context()`` produce, because
at most three colors have a nonzero score.

The hash is s0 + 2 s1 + 2 s2 over the scores at the first three positions,
and it selects the context:

======  =======
hash    context
======  =======
2       0
5       4
6       3
7       2
8       1
======  =======

The rank of the pixel is the position of its own index in the order, 0 to
7. A zero-score index x has rank x plus the number of nonzero-score colors
above x. Every pixel except (0, 0) has at least one neighbor, so only the
five hash values above occur for the pixels that are counted.

Index cost
----------

Every pixel except (0, 0) is counted in bin (context, rank) of its map.
With T[w].byte[b] the byte b (bits 8b+7 to 8b) of word w of the cost
table, the cost of map k with size code s, index x at (0, 0), plane p
(0 luma, 1 chroma), block-size context z and mode context y is::

   cost_k = sum over (ctx, rank) of count[ctx][rank] x T[35p + 5s + ctx].byte[rank]
          + 16 x U(x, s + 2)
          + T[70 + 7p + z].byte[s]
          + T[mode word].byte[2y + 1]

   mode word = 84 + z for luma, 91 for chroma (whatever z is)

   U(x, n): w = floor(log2 n) + 1, m = 2^w - n, U = w - 1 when x < m, else w

The first term is the color index cost, the second the uniform code of
the first index, the third the palette size, and the last the palette
mode flag with value 1. The largest legal result is 4,095 x 255 + 64 +
255 + 255 = 1,044,799, below 2^21, so the 24-bit result needs no
saturation.

Size code 7 marks an unused candidate slot. Mode decision gives it to
the slots of a pass for which it has no palette, and such a map costs the
largest result, 2^24 - 1, so that it never wins the comparison. The map
is still written, walked and counted like any other, and its table reads
still take place at n = 9, beyond the plane's range (the chroma index
words for luma, the size words for chroma).

Other inputs outside the legal ranges are computed by the same formulas.
An index at or above n takes the rank that the ordering rule gives it. A
block-size context of 7 and a mode context of 3 address the words and
bytes that the formulas give.

Color cost
----------

One transfer carries one palette candidate: n = size code + 2 colors, up
to 8, of plane A (Y for luma, U for chroma) and, for chroma, of plane B
(V), with up to 16 cache entries of plane A. K = min(cache count, 16)
entries are used.

Cache flags. The cache entries are taken in order. Each entry costs one
bit and marks the first unmarked plane-A color of equal value, if there
is one. Flags stop as soon as n colors are marked, after the flag of the
entry that marked the last one, or when the K entries are used. A repeated
U value is marked only as often as the cache holds it.

Plane A. The unmarked colors v0, v1, ... v(u-1), in palette order, are
delta coded. With m = 1 for luma and m = 0 for chroma, and
ceil_log2(x) = 0 for x < 2::

   u = 0:   0 bits
   u = 1:   10 bits
   u >= 2:  10 + 2 + b0 + sum over i = 1 .. u-2 of min(b0, ceil_log2(1024 - m - v_i))

   b0 = max(ceil_log2(maxd + 1 - m), 7),   maxd = max over i of (v_i - v_(i-1))

The first delta (v1 - v0) costs b0 bits, and delta i (v(i+1) - v_i)
costs the smaller of b0 and the width of the remaining range.

Plane B (chroma only). The V colors are coded raw or by wrapped deltas,
whichever is smaller, plus one bit for the choice::

   bits_V = 1 + min(10 n, 2 + 10 + (bv + 1)(n - 1) - zeros)

   d_i = min(|V_i - V_(i-1)|, 1024 - |V_i - V_(i-1)|),  i = 1 .. n-1
   bv = max(ceil_log2(max d_i + 1), 6),  zeros = number of d_i equal to 0

The cost is 16 x (flags + bits of plane A + bits of plane B).

A transfer with size code 7 is an unused candidate slot, as in the index
maps, and its cost is 2^24 - 1. A cache count above 16 is taken as 16.
Plane-A colors out of order give negative deltas, which the formulas take
as signed values.

Vector cost
-----------

One transfer carries up to four block vectors (present where the mask
bit is set) and two reference vectors. Components are 16-bit two's
complement in 1/8 pel, row as component 0 and column as component 1.

Each present vector takes the reference with the smaller sum of absolute
differences, ``SAD_j = |row - ref_j.row| + |col - ref_j.col|``, and reference
0 on a tie. The difference diff = vector - reference is formed without
overflow (17 bits). When any component of the vector, of the chosen
reference or of the difference has a magnitude of 2^14 or more, the
vector cannot be coded, and its cost is 2^24 - 1 (the reference bit is
still reported). Otherwise the cost is the joint cost plus, for each
nonzero component v of the difference::

   z = |v| - 1
   class c = 10 when z >= 8192, else floor(log2(z >> 3)), with c = 0 when z < 16
   offset o = z - (c > 0 ? 2 << (c + 2) : 0),  d = o >> 3
   cost += sign[v < 0] + class[c] + (c = 0 ? class0[d & 1] : sum over i < c of bits[i][(d >> i) & 1])

The joint is 0 when both components are zero, 1 for a nonzero column
only, 2 for a nonzero row only and 3 for both. IntraBC vectors are whole
pixels, so no fractional or high-precision bits are coded. An absent
vector costs 0 and reports reference bit 0, and a transfer with a mask of
0 still gives a result. The largest cost of a vector in range is
255 + 2 x (2 x 255 + 10 x 255) = 6,375.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - unit
     - module
     - job
   * - port strip
     - ``skid_buffer``
     - Two-entry skid buffer on every west-edge channel, with ready,
       valid and data driven from registers.
   * - reset tree
     - ``reset_tree``
     - Entry register on ``rst_n`` and the registered tree to the units.
   * - clock gates
     - ``clock_gate``
     - Wrapper of the kit's ICG, one per coarsely gated unit group.
   * - input writer
     - ``map_writer``
     - First-group rule, group count, column words to the banks, owner
       of the two halves.
   * - index banks (8)
     - ``index_bank``
     - Two 256x32 SRAMs behind ``sram_256x32``, the bank address
       register and the bank data register.
   * - diagonal walker
     - ``diag_walker``
     - Anti-diagonal walk, one address per bank a cycle, control for
       the crossbar.
   * - crossbar
     - ``lane_crossbar``
     - Rotation of the bank outputs to the lanes, neighbor history.
   * - ranking lanes (8)
     - ``rank_lane``
     - Context and rank of one pixel in every map.
   * - symbol counters
     - ``symbol_counter``
     - 40 bins of 12 bits per map, each taking up to eight hits a cycle.
   * - cost unit
     - ``index_cost``
     - Credits, descriptor FIFO, two holding sets, C cost tables in
       128x64 SRAMs behind ``sram_128x64``, multipliers and the 4-entry
       result queue.
   * - color cost
     - ``color_cost``
     - Cache flags and delta codes of one palette candidate a cycle.
   * - vector cost
     - ``vector_cost``
     - Four vectors a cycle with the 74 cost registers.
   * - register block
     - ``reg_block``
     - Register port, table and vector-cost access, status.

Input writer and banks
----------------------

A group holds columns 4k to 4k+3 of rows 2m and 2m+1 of all C maps, and
the groups of a block arrive in raster order, so group g has column group
k = g mod (W/4) and row pair m = g div (W/4). A block has (W/4)(H/2)
groups. Column c = 4k + j goes to bank c mod 8 at address
32 (c div 8) + m, whatever H is. The word is the 6C bits of the two pixels
of rows 2m and 2m+1 in all C maps, zero-extended to 32 bits, with row 2m
in the low 3C bits. The SRAMs have no write mask, so every write is a
whole word. A 64x64 block fills one 256-word SRAM of every bank exactly.

The writer registers its outputs one stage after the port skid buffer. A
group is written to four banks in the cycle after it leaves the skid
buffer, and a stream of groups is written at one group a cycle.

Walk order
----------

Diagonal d holds the pixels with r + c = d, for d = 0 to W + H - 2. It is
read in segments of eight rows aligned to multiples of eight, segment j
holding rows 8j to 8j + 7, and lane i always takes row 8j + i. Within a
diagonal the segments are read top first, and only those with at least
one pixel of the block on d::

   j from (d - W + 1 > 0 ? (d - W + 1) >> 3 : 0) to min(ceil(H/8) - 1, d >> 3)

One (d, j) pair is issued a cycle, with no bubble inside a block or
between blocks when the next one is ready. A block takes
H + ceil(H/8)(W - 1) cycles:

=====  ======  ======
block  groups  cycles
=====  ======  ======
64x64  512     568
64x56  448     497
24x64  192     248
16x64  128     184
64x16  128     142
8x8    8       15
4x16   8       22
4x4    2       7
=====  ======  ======

Lane i of cycle (d, j) reads bank (d - i) mod 8, pixel r = 8j + i,
c = d - r, at address {c[5:3], r[5:1]} (32 (c div 8) + r div 2), and
selects the low half of the word when r is even. The rotation is fixed
for a whole diagonal and no two lanes read one bank.

Bank access
-----------

The read path has five register stages, the same for every bank.

=====  ==========================  ==================================
stage  register                    place
=====  ==========================  ==================================
1      walker address register     walker, band center
2      bank address register       bank channel, beside its SRAMs
3      SRAM address latch          macro
4      bank data register (3C)     bank channel, at the read pins
5      lane register               band center, after the rotation
=====  ==========================  ==================================

An issue that loads the walker register at rising edge k loads the lane
register at edge k+4. The SRAM samples the address at edge k+2, and the
bank data register takes the selected pixel at edge k+3. Counted
inclusively, the edges k to k+4 are five, the limit for bank access. The stage-2 register
keeps the SRAM access free of long wire, so the 218 ps access sees only
channel wire, and the distance from the bank to the band center is taken
between stage 4 and stage 5 with only the rotation multiplexer. A
separate bank access simulation measures the latency of every bank and half,
on the RTL and on the final netlist.

The walker delivers the crossbar control aligned with stage 4, in the
cycle when the bank data registers hold the issue's data: rotation
d mod 8, segment j, history slots d mod 2 and d mod 3, the per-lane valid,
has-left (c > 0) and has-top (r > 0) bits, and the first, last and any
flags of the cycle.

Crossbar history
----------------

The crossbar keeps the last two diagonals of every segment and lane, in
slot d mod 2, and three diagonals of lane 7, in slot d mod 3. The
neighbors of lane i > 0 are its own lane at d - 1 (left), lane i - 1 at
d - 1 (top) and lane i - 1 at d - 2 (top-left). Lane 0 takes left from
itself at d - 1, and top and top-left from lane 7 of segment j - 1 at
d - 1 and d - 2. Segment j - 1 has already stored diagonal d when segment
j reads it, which is why lane 7 keeps a third diagonal. History is written
in stage 5 together with the lane register, so the next cycle sees it.
The store is 8 segments x (7 x 2 + 3) entries of 3C bits.

Ranking lanes and counters
--------------------------

Each lane registers, per map, the hit bit (valid and at least one of
has-left and has-top), the context and the rank, one cycle after the lane
register. Each of the 40C bins adds the number of lanes that hit it (0 to
8) to a 12-bit count. The increments are registered before the add,
because decode, population count and the 12-bit add do not fit one
cycle. On the first cycle of a block the bins load that number instead,
so neither reset, a random power-up state nor an abandoned block leaves
counts behind. In the cycle after the last update of a
block, ``xfer`` is high with the final counts and the (0, 0) indices of
the C maps, captured from lane 0 on the first cycle. A 64x64 block counts
at most 4,095 pixels, which fits 12 bits.

Cost unit
---------

At ``xfer`` the counts move into one of two holding sets, together with
the block's descriptor from the descriptor FIFO and the uniform-code
length of each first index. A costing holds the table port for 12
consecutive cycles. Steps 0 to 9 read the five context words of each
map's size code, the low half (ranks 0 to 3) in the even step and the
high half in the odd step, with four 12x8 multiplies per map. Step 10
reads the palette size word and step 11 the mode flag word, each as one
byte with a count of one. Behind the SRAM the costing is pipelined through
a data register, a register of the four products in carry-save form, and
a carry-save accumulator that starts from 16 times the uniform-code
length. A carry-select add loads the finished sums into the 4-entry
result queue, whose head drives the result channel through the port skid
buffer. The holding set is released as soon as its last counts have been
read (step 9), ten cycles after its costing starts.

The size codes of a costing sit in ``cost_info`` for its 12 steps. At
step 11 (``MODE_STEP``), when ``result_id`` is loaded, they are decoded
under the same enable into one flag per map, ``result_unused[k]``, which
is set for size code 7. The flag cannot be taken from ``cost_info`` any
later, because the next costing may load it in the cycle after step 11,
four cycles before the finished sums reach the result queue.
``result_unused`` holds until the next step 11, at least 12 cycles on.
The carry-select sum of map k is ORed with ``result_unused[k]`` on its
way into the result queue, so a forced field is queued, held and returned
like any other.

Each holding set has a clock gate of its own (``u_cost.g_set[0].u_gate``
and ``u_cost.g_set[1].u_gate``) in place of a hold multiplexer, so its
counts, descriptor and uniform-code lengths are clocked only in the cycle
that loads them (``xfer`` with the fill pointer on the set). Step s of a
costing (0 to 9) reads chunk s of each map's counts in place, through a
multiplexer of the costed set and the step, so the set does not change
while it is read. The costing copies the descriptor and the uniform-code
lengths into its own registers when it starts. The sets hold no control
state. Whether a set is full is kept in ``set_full``, which stays on the
cost unit's clock with its reset.

A register table access uses the port for one cycle. It is granted in a
cycle when the port is idle or in step 11 of a costing, and a waiting
access always goes before the next costing, which then starts one cycle
later. A costing therefore never sees a table write in its middle, and
every block is costed with one table.

The register block takes ``reg_write``, ``reg_addr`` and ``reg_wdata`` at
a request's first sample and holds them until its access ends. A table
access that waits for the port, or that a reset cuts while it waits,
therefore writes or reads only the word that the request named.

Palette and vector pipelines
----------------------------

The color cost unit accepts one palette candidate a cycle and the vector
cost unit one set of four vectors a cycle. Both are fully pipelined and
stall as a whole when their result channel is held off.

=====  ===============================================================
stage  color cost
=====  ===============================================================
1      cache and palette compares, flag steps 0 to 3, V deltas
2      flag steps 4 to 9, V bits (raw or delta)
3      flag steps 10 to 15, unmarked colors
4      plane-A deltas, first delta width, range widths
5      sum of bits, result register
=====  ===============================================================

=====  ===============================================================
stage  vector cost
=====  ===============================================================
0      input register beside the unit
1      differences to both references, range checks, offset bits and
       SAD1 - SAD0 in carry-save form
2      nearer reference, reference 0 on a tie
3      cost register lookup
4      totals, result register
=====  ===============================================================

Stage 0 holds the set beside the unit, because the port register sits in
the strip at the west edge and stage 1 is the deepest logic of the unit.
The vector cost registers are read in stage 3, so a set is costed with the
register values in force at the edge that loads its stage-3 register.

The size code of a palette reaches color stage 3 as ``s2_size``. Stage 3
registers ``s3_unused`` (size code 7), stage 4 passes it on as
``s4_unused``, and stage 5 loads ``out_cost`` with all ones when it is
set. Both flags load with ``advance``, so a stall holds the flag with its
transfer.

Memories
========

=================  =====  ====================  =============================
macro              count  size (um)             use
=================  =====  ====================  =============================
fakeram7_256x32    16     8.36 x 42.00          index banks, ping and pong
fakeram7_128x64    C      16.72 x 21.60         cost tables, one per map
=================  =====  ====================  =============================

The SRAM views are abstract, with typical-only timing (218 ps access,
50 ps setup and hold on every input), so every figure that rests on them
is an estimate.

Cost table
----------

Each of the C tables holds the same 92 words of eight 8-bit costs. Word
91 is the highest that any formula reaches, so words 92 to 127 are never
read.

=========  ===========================  ==========================
words      content                      byte
=========  ===========================  ==========================
0 to 69    color index, 35p + 5s + ctx  rank
70 to 83   palette size, 70 + 7p + z    size code s
84 to 90   luma mode flag, 84 + z       2y + flag
91         chroma mode flag             2y + flag
=========  ===========================  ==========================

Vector cost registers
---------------------

The vector cost unit holds 74 cost bytes in registers, four lookups a
cycle.

=====================  =========================================
byte                   content
=====================  =========================================
0 to 3                 joint 0 to 3
4 to 5                 row sign, value 0 and 1
6 to 16                row class 0 to 10
17 to 18               row class0, value 0 and 1
19 + 2i + b            row bit i (0 to 9), value b
39 to 73               column, same layout at byte + 35
=====================  =========================================

Tables and vector cost registers are not reset. They are undefined after
power-up and must be written before use.

Block sequencing
================

Ping-pong swap
--------------

The writer fills one half of every bank while the walker reads the other
half. A block is ready for the walk when its last group has been written.
The walker starts block N+1 (half X) in the cycle after the last issue of
block N (half Y) when X is full and both credit pools allow. It releases
half Y with a pulse two cycles after the last issue, aligned with the SRAM
sample of the last read, and only then may the writer write Y. No SRAM
sees a read and a write in one cycle, and the bank asserts it.

Credits
-------

Two credit pools are needed to start a walk:

- holding credits, 3, returned when the costing of a block has read its
  counts;
- result credits, 4, one per result queue entry, returned when an entry
  leaves the queue for the port strip.

``walk_start`` takes one credit of each. Two holding sets serve the three
holding credits. While both sets are full, the block with the third
credit is still being walked or counted, and the length of a walk (at
least 7 cycles) and of the counter pipeline keep its ``xfer`` at least one
cycle behind the release of the set that the block two places earlier
used. The cost unit asserts in simulation that an ``xfer`` never finds
both sets full.

Because a walk starts only with a holding credit and a free result entry,
the walker never stalls inside a block. Back-pressure on ``res_map`` stops
blocks between blocks. The writer then fills the halves that are free and
waits with ``map_ready`` low.

Rates
=====

- 64x64 blocks at full rate are walked back to back at 568 cycles a
  block. The next block's 512 groups are written while the current one is
  walked, so the walk is the limit.
- In general, the walk of a block starts at the later of the end of the
  previous walk and the end of its own write, provided both credits are
  free. A small block followed by a large one leaves the walker idle
  while the large one is written.
- A stream of 4x4 blocks runs at one block per 12 table-port cycles,
  limited by the cost unit, plus one cycle per table access granted
  between two costings.

Reset
=====

The block has one clock and one reset. ``rst_n`` is synchronous and
active low. It is registered on entry (``rst_entry``), then by one level
(``rst_l1``) and one register per unit group (``rst_unit``). The port
skid buffers and the register port's handshake registers clear from the
entry register, and ``port_hold`` (the OR of the entry register and a unit
reset register) holds every ready, valid and ``reg_ack`` output low. The
ready register of each skid buffer also samples ``rst_n`` itself, so the
input readies fall at edge A, one edge ahead of the entry register.

Edge A is the first rising edge of ``clk`` that samples ``rst_n`` low, and
edge B the first that samples it high again.

=======  =====================================================
edge     state after the edge
=======  =====================================================
A        ``rst_entry`` high, ``port_hold`` high, input ready
         outputs low
A+1      every valid and ``reg_ack`` output low, port skid
         buffers and register port handshake cleared
A+2      ``rst_unit`` high, so unit control registers take
         their reset values at every edge from A+3 to B+2
B        ``rst_entry`` low
B+2      ``rst_unit`` and ``port_hold`` low
B+3      input ready outputs high
B+4      first transfer can complete, first register request
         can be sampled
=======  =====================================================

The port hold is the OR of the entry register, the first tree level and
one unit copy, so even a single low sample of ``rst_n`` holds every port
until the units have been reset. Transfers that complete at edge A are discarded. They give no
result, and a map group taken then does not count. A result still held
inside the block after edge A+1 is lost. After reset the writer discards
map groups until one carries the first-group bit. Unit control registers
are reset, while SRAM contents, tables, vector cost registers and pure
data registers are not. Every coarse clock gate is held open while the
reset tree is asserted, so that no control register misses its reset.

Clocking
========

``clk`` is the only clock. It enters at the middle of the north edge, and
the tree root sits at the band center. The tree is balanced on the
registers with no useful skew, because the registers on port paths must
arrive within the sign-off window around the mean arrival (the larger of
5% of the period and 30 ps, so 44 ps). The SRAM clock pins are hung on the
register tree after its synthesis. Each SRAM has a buffer of its own at its
clock pin, fed two tree levels above the leaf of its nearest bank register.
Its inputs have a 50 ps hold time and over 300 ps of setup slack. An index
SRAM's clock gate sits in front of that buffer and is fed one level higher
still. The SRAMs of one tap share a buffer there, fed from the level above,
so that their wires to the bank rows load no register's clock: hung on the
tap itself, they made the ungated registers, the port strip among them,
41 ps later at SS than the registers behind the gates. In the release 1.2
run (run record 23) the three cost-table SRAMs are clocked 35 to 41 ps
before the register mean at FF, so their read data gains from the earlier
clock, while the 16 index SRAMs are clocked 20 to 39 ps after it, about
50 ps after the registers that launch into them. Hold repair meets their
input hold time with delay cells on the address, write data and enables
(818 of the block's 1,649 hold buffers in run record 22).

Four coarse clock gates are RTL instances of ``clock_gate``. Each enable
is the OR of the unit's own busy signal, the signals that offer it work,
and ``gate_force``, which is high while the reset tree is asserted.
Two fine gates inside the cost unit clock the holding sets (Cost unit).
They take the ungated clock rather than the cost unit's, so that the tree
has one gate level everywhere, and their enables are the sets' loads
alone. They need no ``gate_force``, because the sets have no reset.

==================  ==================================  =========================================
gate                units                               enable
==================  ==================================  =========================================
``u_gate_walk``     walker, crossbar, lanes, counters   block available, walker or counter busy
``u_gate_cost``     cost unit                           busy, walk start, ``xfer``, table request,
                                                        result waiting
``u_gate_color``    color cost                          busy, palette transfer waiting
``u_gate_vector``   vector cost                         busy, vector transfer waiting,
                                                        vector-cost write
==================  ==================================  =========================================

The port strip, the reset tree, the writer, the banks and the register
block run on the ungated clock. Every gate's test enable is ``scan_en``,
so every gate is open while ``scan_en`` is high and every register shifts.

=============================  ==========================  ==========================================
fine gate                      registers                   enable
=============================  ==========================  ==========================================
``u_cost.g_set[0].u_gate``     holding set 0               ``xfer`` with fill pointer 0
``u_cost.g_set[1].u_gate``     holding set 1               ``xfer`` with fill pointer 1
``u_sram_half0.u_gate``,       the index SRAM half          the half's ``ce`` register
``u_sram_half1.u_gate``        (in each of the 8 banks)
=============================  ==========================  ==========================================

Each index SRAM half has a gate in its wrapper, because the macro's
clock pin draws its energy on every edge whether ``ce_in`` is high or
not. The half's ``ce`` register is set in the cycle before the access, so
the gate passes exactly the edges at which the macro samples an access,
and the macro holds its read data between them. The gate sits between the
tree and the SRAM's own clock buffer, which drives the macro's pin
(Memories). ``ce`` is reset, so from edge A+4 the gates pass no edge. The
cost-table SRAMs are not gated.

A gate's enable is sampled by the cell's latch while ``clk`` is low, so
it must settle within the cycle before the edge it opens. Both fine
enables come from ``xfer`` and the fill pointer through one gate. ``xfer``
is part of the counters' busy, which keeps the walk gate open while
``xfer`` is high, so the counts are stable at the load. ``xfer`` and the
fill pointer are reset, so both fine enables are low from edge A+3.

Scan
====

The block has full scan in 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``)
balanced within 1%. The scan ports stand in the RTL with ``scan_out`` tied
low. After global placement the project's own script replaces every
flip-flop by its scan twin and ties scan enable to ``scan_en``. The chains
are stitched once the clock tree is built. Each chain takes one of eight
equal bands of the flip-flops by x position and walks the clock tree
inside it, leaf by leaf, each branch entered at its first flip-flop in a
serpentine of the band from its north end. Each chain ends at its
north-most flip-flop, beside ``scan_out``, because the path to
``scan_out`` is timed in ``func`` as well. A hop between two flip-flops of
one leaf holds without delay cells, while a hop between leaves holds only
through the common part of their clock paths. The flip-flops are mapped to
DFFHQN cells only, because DFFHQx4 has no scan twin. The kit's scan
flip-flop has no asynchronous reset, which the synchronous reset does not
need. Shift runs at 100 MHz in mode ``shift``. In mode ``func``
``scan_en`` is held at 0 by case analysis, so it is never an at-speed
path. It is timed in ``shift``.

Floorplan
=========

The outline is a rectangle 1.5 times as tall as it is wide, with the
west edge the long one, at 52% starting utilization of cells and macros
over the core. With macro area M and cell area A, the core width is::

   width = sqrt((M + A) / (0.52 x 1.5)),  height = 1.5 x width

   M = 16 x 8.36 x 42.00 + C x 16.72 x 21.60 = 5,617.9 + 361.2 C um2

The cell area A is taken from the first synthesis, which the flow records
in runs/. The estimate made before synthesis gives the sizes below. The
outline is fixed at RTL freeze.

=======  =========  ===================  =================
C        M (um2)    A estimate (um2)     core (um)
=======  =========  ===================  =================
3        6,701      5,790                127 x 190
4        7,062      6,500                132 x 198
5        7,424      7,210                137 x 205
=======  =========  ===================  =================

=======================  =============  =====================
figure (C = 3)           estimate       measured
=======================  =============  =====================
logic cells              45,000         74,731
cell area (um2)          5,790          10,503
core (um)                127 x 190      148.176 x 223.290
die (um)                                150.336 x 225.504
=======================  =============  =====================

The measured column is the synthesis and floorplan of run 04 in runs/,
with the vector input register. The first synthesis at C = 3 gave 74,030
logic cells and 10,379 um2.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - region
     - place
     - contents
   * - port strip
     - x = 0 to 15 um, full height
     - Skid buffers of every west-edge channel in pin order, and
       nothing else. Cell density is capped so that the pins on M4 and
       M6 can enter.
   * - north bank row
     - flush with the north core edge, from x = 15 um
     - Banks 0 to 3.
   * - south bank row
     - flush with the south core edge, from x = 15 um
     - Banks 4 to 7.
   * - band, west part
     - between the rows, beside the strip
     - Input writer at mid-height beside the map pins, vector cost to
       the south and color cost to the north, each beside its pins.
   * - band, middle
     - under the middle of the bank rows
     - Walker, crossbar and lanes, with the counters of maps 0 and 1
       north-east of the lanes and of the other maps south-east.
   * - band, east part
     - east of the counters
     - Cost unit, with the register block in the north-east by the
       north pins.
   * - cost column
     - along the east core edge, in the band
     - C cost macros stacked, orientation N, pins facing west to the
       cost unit.

Bank rows. A bank is two 256x32 macros facing each other across a 5 um
channel that holds the bank's registers and the SRAM hold buffers, so a
pair is 2 x 8.36 + 5 = 21.72 um wide and a row of four pairs 86.88 um.
Pairs abut back to back, where no pins are, and the halo toward a channel
is at most 0.5 um, which leaves each channel about 4 um of rows. The half-0
macro is on the west of the pair. In the north row the west macro is FN
and the east one N, and in the south row they are S and FS. The read-data
pins lie in the lowest 16.4 um of an upright macro's pin edge, so they
face the band in both rows, and the address and clock pins face the core
edge. The rows are flush with the core edges so that no short row is left
beside them. Routing crosses the macros on M5 to M7, since their
obstructions stop at M4.

Widths. The strip and a bank row need 15 + 86.88 = 101.9 um, inside the
core width at every C (25 um to spare in the smallest estimate, 127 um).
The band between the rows is the core height less 84 um, 106 um in the
estimate at C = 3, and holds the cost column of C x 21.6 um (64.8 um at
C = 3, 108 um at C = 5 in a band of 121 um).

Bank-to-lane distance. The lanes sit at the band center, about x = 58 um
and mid-height. The farthest read pins are those of the outer banks,
about 33 um across, and half the band height plus the 16.4 um pin span
down. In the estimated outline at C = 3 that is 33 + 53 + 16 = 102 um,
taken in one stage. The run grows by half of any growth of the core
height, which the placed timing of the stage 4 to 5 paths must cover.

Pins. The west edge carries 883 signal pins at C = 3 on M4 and M6,
alternating, each bus with bit 0 at its south end, in the order given in
the interface specification. Spread over the 190 um of the estimated core
height they are 0.22 um apart, so each layer carries a pin every 0.43 um,
against track pitches of 0.048 um (M4) and 0.064 um (M6). In that order
the map pins span 45% to 57% of the height (pins 398 to 503), near
mid-height and equally near both bank rows. The
register port, scan, ``clk`` and ``rst_n`` are on the north edge on M5,
with ``clk`` at its middle. The pin-order file is the interface to mode
decision. The floorplan check holds it, the placed and routed pins and the
abstract view to the pin table of the interface specification, pin by pin.

Each region's cell area is taken from synthesis. Every region is kept
under 65% density with scan, clock tree and hold buffers included, by
moving region edges before the outline is frozen.

Spare cells
-----------

The block carries groups of spare cells so that a later logic change can
be made in the metal layers alone. Each group holds the twelve cells
below. They are LVT cells, the flavor that synthesis maps the logic to,
at the drive that the mapped logic uses most for each function (INVx1,
NAND2x1, NOR2x1, OAI22x1 and XOR2x2 in release 1.3's netlist), so a
changed gate has the delay and load of the gate it joins. The buffer is
BUFx4f, the strongest buffer that the logic uses, to carry a changed
signal across a unit or to a fan-out of a dozen pins. The flip-flop is the
scan flop that every register of the block becomes, so it has the same
clock pin load and timing as its neighbours. A spare can't be swapped
for its SLVT twin in a metal-only change, since the threshold voltage is
set in the base layers.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - name
     - cell
     - count
     - inputs tied to
   * - ``inv_0``, ``inv_1``
     - INVx1_ASAP7_75t_L
     - 2
     - low
   * - ``nand2_0``, ``nand2_1``
     - NAND2x1_ASAP7_75t_L
     - 2
     - high
   * - ``nor2_0``
     - NOR2x1_ASAP7_75t_L
     - 1
     - low
   * - ``aoi22_0``
     - AOI22x1_ASAP7_75t_L
     - 1
     - high
   * - ``oai22_0``
     - OAI22x1_ASAP7_75t_L
     - 1
     - low
   * - ``xor2_0``
     - XOR2x2_ASAP7_75t_L
     - 1
     - low
   * - ``buf_0``
     - BUFx4f_ASAP7_75t_L
     - 1
     - low
   * - ``dff_0``
     - SDFHx1_ASAP7_75t_L
     - 1
     - D, SI and SE low, CLK on the clock tree
   * - ``tiehi_0``, ``tielo_0``
     - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 2
     - the group's own constants

An instance is named ``spare_g<group>_<name>`` (``spare_g12_nand2_0``) and
its tie nets ``spare_g<group>_high`` and ``spare_g<group>_low``, so an ECO
script finds a group by query. The high tie drives 8 inputs and the low tie
14. A tie cell may drive at most 16 inputs, all inside its group. Outputs
stay unconnected. A spare taken into use by a change is renamed without the
``spare_`` prefix, so that the spare check judges the unused ones alone.
A flip-flop taken into use also gets ``scan_en`` on SE and a place in a
chain, since the scan stitcher skips every spare.

Placement. Groups are placed after global placement, so that they follow
the logic where the placer put it. A greedy cover picks group sites from
a 2 um grid of the standard-cell area, each time the site that reaches
the most logic cells not yet reached, until every placed logic cell has
the outline of some complete group within 25 um of its center. Each block
pin off the port strip counts as a cell too, since the scan stitcher and
the clock tree place buffers at those pins after the cover. A cell of
a result unit counts as reached only within 16 um, so groups are denser in the index cost, color
cost and vector cost units and their result queues, where a later change
is most likely. A result unit's area is taken from its registers, which
keep their unit's name in the netlist. The cover starts again with a
smaller radius for result units until it has at least 64 groups. A group
is 1.35 um square, five rows of cells packed on free sites at its corner,
and is placed and fixed ahead of legalization, which places the other
cells around it.

Keep-outs. No group site is in the port strip (x below the bank rows'
west edge), so the port registers and the pins' entry stay as they are,
and none is within the 0.5 um halo of a macro. Port
strip cells beside the bank rows are reached by groups at the west edge
of bank 0's channels.

Protection. Every spare cell is fixed. The logic cells and tie cells
are dont_touch from their creation, and their supply pins are connected
to VDD and VSS as they are created, because ``global_connect`` skips a
dont_touch instance. The flip-flop's clock pin is
connected to ``clk`` before the clock tree, so the tree builder puts it on
the leaf of its ungated neighbours and balances it with them. It is
made dont_touch right after the tree is built, because a dont_touch
flip-flop stops the tree builder. Its tie nets are dont_touch too.
Timing repair, hold repair, scan stitching and the post-route repair stage
therefore neither use, size nor move a spare. The scan stitcher, the
clock tree reports and the hold buffer and register counts skip every
instance whose name starts with ``spare_``, and the spare flip-flops are
counted apart from the scan flops.

Check. The spare check reads the placed and the routed database. It fails
unless every group is complete and named as above, every placed logic
cell has the outline of a complete group within 25 um, every spare input is on its
group's tie net within the fan-out limit, every spare output is
unconnected, every spare supply pin is on VDD or VSS, every spare cell is
fixed and dont_touch (a flip-flop from the clock tree on), and (on the routed
database) every spare flip-flop is clocked from a clock buffer of the
ungated tree and is on no scan chain.

Power grid
==========

Signals are routed on M1 to M7, and M8 and M9 carry only power. The grid
has M1 and M2 rails along the rows, M5 and M6 straps as in the platform,
and M7, M8 and M9 straps, with the M9 straps as the block's supply pins.
Each macro has its own grid from M5 down to its M4 supply pins.

Static IR drop must stay within 3% on each rail. The analysis adds 2.5 mW
per index macro and 1.5 mW per cost macro at full rate to the power of
the workload run, 16 x 2.5 + C x 1.5 = 44.5 mW of macro power at C = 3.

Size parameter
==============

``CANDIDATES`` (C) sets the number of maps costed per pass. It is legal
from 3 to 5 and set to 3. The throughput in maps and the number of cost
macros scale with it, and so do:

- ``map_index`` (24C bits), ``map_tag`` (23 + 3C bits) and
  ``res_map_cost`` (24C bits);
- the bank word (6C of 32 bits), the lane and history width (3C bits),
  the counters (40C bins) and the multipliers (four per map);
- the register ``ID`` (0x5245_0100 + C);
- the west pin count, 730 + 51 C.

=======  ==========  ===========  ===========
C        west pins   macros       map_tag
=======  ==========  ===========  ===========
3        883         19           32
4        934         20           35
5        985         21           38
=======  ==========  ===========  ===========

The cell target of about 50,000 counts the synthesized logic cells,
buffers and ties aside, and C is the value within 3 to 5 that comes
nearest. The first synthesis at C = 4 counted 89,326 logic cells, about
14,500 of them per map, far above the estimate of 5,500 per map made
before synthesis. C = 3 (about 75,000) comes nearest, so the block is
built at C = 3.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - budget
     - figure
   * - clock
     - 889 ps at SS, 0.63 V, 100 C with 5% OCV, 27 ps setup and 8 ps hold
       uncertainty. Hold is also met at FF.
   * - west inputs
     - 350 ps outside on ``map_*``, ``pal_*``, ``bv_*`` and result
       ready, so the first register is within reach of the pin.
   * - west outputs
     - 400 ps outside on results and input ready, so every output leaves
       a register in the strip.
   * - register port and other north pins
     - 490 ps both ways in ``func``, 3 ns in ``shift``.
   * - SRAM access
     - 218 ps plus 10% for the typical-only view (240 ps), 50 ps setup
       and hold on every input. Stage 3 to 4 leaves 889 - 27 - 240 = 622
       ps less the data register's setup for channel wire and the pixel
       select.
   * - bank to lane
     - about 105 um of wire and the rotation multiplexer between stage 4
       and stage 5, in one cycle.
   * - cells
     - about 50,000 logic cells, counted at the first synthesis, with C
       set within 3 to 5 to come nearest (3). Macro count (16 + C), west
       pins, tag width and outline follow from C.
   * - Vt
     - SLVT at most 35% of cells, LVT unrestricted.
   * - throughput
     - 568 cycles a 64x64 block of C maps, sustained (the specification's
       limit for the workload figure is 575). Mixed shapes at the later
       of walk end and write end per block. A 4x4 block at 12 table-port
       cycles, plus one per granted table access.

RTL freeze
==========

The RTL is frozen at commit 0c6bfc2, with ``CANDIDATES`` = 3. Synthesis of
the frozen RTL gives 74,621 logic cells and 19 SRAM macros (run 09), a
standard-cell area of 10,470.5 um2 and 6,701.4 um2 of macros. The outline
that it sizes at 52.0% starting utilization is held from here on: die 150.174
x 225.261 um (1.5 times as tall as wide, west edge the long one), core 1.080
1.080 to 149.094 224.100 um (148.014 x 223.020 um). The floorplan check fails
on any other die or core, and the floorplan script sets this die rather than
deriving it from the synthesized area. The sign-off limits hold the die area
as a goal of 33,828 to 33,829 um2. A later RTL change reopens the freeze and
is stated here with its new figures.

The freeze was reopened for the power and area recovery of release 1.2.
Release 1.1 synthesized to 80,430 cells, with 9,121 inverters, 5,771
fan-out buffers from synthesis and a hold multiplexer on every bit of the
two holding sets, and its hold repair took 4,742 delay cells (run record
18). The RTL change is the clock gating of the two holding sets (Cost unit,
Clocking), which are now read in place, and of the 16 index SRAM halves,
with the synthesis change that maps the flat design without ABC's fan-out
buffering. The RTL is frozen again at commit 45d27d1. Its synthesis gives
68,040 cells, 68,031 of them logic cells with 12,979 flip-flops and 22
clock gates, and 9,388.2 um2 of standard cells (run record 21). The
outline stays at die 150.174 x 225.261 um, which the smaller netlist fills
to 48.7% at the start. The floorplan check therefore
holds the starting utilization to at most 52.5%, the 52% that sized the
outline with its tolerance, rather than to 52% within 0.5. Release 1.2
(run record 23) is built from this RTL; routed, its cells, taps and macros
fill 55.3% of the core, against 58.3% in release 1.1.

The freeze was reopened a second time for the unused-slot rule of Index
cost and Color cost, and for nothing else. Release 1.3 made that rule as
an ECO on release 1.2's routed database, and the next revision of the
block takes the change into its RTL, as a later revision of a block does
with an ECO's change. The RTL is frozen again at commit eec551f, whose
synthesis gives 68,074 cells, 12,985 of them flip-flops and 22 clock gates (synthesis report
of run record 27). The outline stays at die 150.174 x 225.261 um.

The freeze was reopened a third time for the reset behaviour at the ports
(Reset), and for nothing else. Each port's ready register also samples
``rst_n``, so that no input transfer completes after edge A, and the
register block holds a request's fields from its first sample, so that a
table access cut by reset names no other word. The RTL is frozen again at
commit cec01fe, whose synthesis gives 68,271 cells, 12,985 of them
flip-flops and 22 clock gates. The outline stays at die 150.174 x 225.261
um.

Build repeatability
===================

Two builds of the same commit at the same ``NUM_THREADS`` give identical
databases through route, bit for bit (run record 14). optimize_mirroring is
the one step found to differ between builds when it runs in the session that
placed or repaired the cells, by one mirrored cell in about 30,000, while
every run of it on a database read afresh gave the same result. Both stages
that mirror (placement and the clock tree stage) therefore write their
database before legalization and legalize and mirror in a new session. A
build at another thread count is not expected to repeat. The release 1.1
run (run record 17), a clean clone of a later commit with the same flow
inputs, gave release 1.0's databases, netlist and parasitics again, bit
for bit; its GDS differed only in the dates of its headers. The release
1.2 run (run record 23) likewise gave run 22's databases, netlist and
parasitics bit for bit, although run 22 had built its ECO stage again at
several commits on kept earlier stages.

Hand-off views
==============

``make views`` writes the views of the routed block to build/rate_est/views
and then reads them back with the view check (flow/check_views.tcl), which
fails the target on any fault. The mode of a view is the SDC it was written
or is timed under, and the corner is the Liberty corner of its session.
Each mode and corner has two Liberty views: the late one for setup and
late paths, and the early one for hold and early paths. A timer reads them
as a pair, the late view for max and the early view for min (in OpenSTA,
``read_liberty -max`` and ``read_liberty -min``).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - mode
     - corner
     - read by the view check
   * - rate_est_slow.lib
     - late timing model from the final SPEF: setup, late clock-to-output
     - ``func``
     - SS
     - Liberty and timing items
   * - rate_est_slow_early.lib
     - early timing model: hold, early clock-to-output
     - ``func``
     - SS
     - Liberty and timing items
   * - rate_est_fast.lib
     - late timing model from the final SPEF: setup, late clock-to-output
     - ``func``
     - FF
     - Liberty and timing items
   * - rate_est_fast_early.lib
     - early timing model: hold, early clock-to-output
     - ``func``
     - FF
     - Liberty and timing items
   * - rate_est_shift_slow.lib
     - late timing model from the final SPEF: setup, late clock-to-output
     - ``shift``
     - SS
     - Liberty and timing items
   * - rate_est_shift_slow_early.lib
     - early timing model: hold, early clock-to-output
     - ``shift``
     - SS
     - Liberty and timing items
   * - rate_est_shift_fast.lib
     - late timing model from the final SPEF: setup, late clock-to-output
     - ``shift``
     - FF
     - Liberty and timing items
   * - rate_est_shift_fast_early.lib
     - early timing model: hold, early clock-to-output
     - ``shift``
     - FF
     - Liberty and timing items
   * - rate_est.lef
     - abstract with the pins as placed, every occupied layer blocked over
       the outline
     - both
     - none
     - LEF items, and the pin order in the floorplan check
   * - rate_est.v
     - netlist without fill, tap and decap cells
     - both
     - none
     - port list of every item
   * - rate_est.spef
     - parasitics extracted from the final wires
     - both
     - both
     - not read
   * - rate_est_slow.sdc
     - constraints of ``func``, budgets counted from ``clk``
     - ``func``
     - SS
     - SDC items, and timing item for the models
   * - rate_est_fast.sdc
     - constraints of ``func``, budgets counted from ``clk``
     - ``func``
     - FF
     - SDC items, and timing item for the models
   * - rate_est_shift_slow.sdc
     - constraints of ``shift``, budgets counted from ``clk``
     - ``shift``
     - SS
     - SDC items, and timing item for the models
   * - rate_est_shift_fast.sdc
     - constraints of ``shift``, budgets counted from ``clk``
     - ``shift``
     - FF
     - SDC items, and timing item for the models
   * - rate_est.gds
     - layout, with the SRAMs as empty cells
     - both
     - none
     - not read

Each Liberty view is written in a session that loads only its own corner
and reads only its own mode's SDC, because with both corners loaded the
fast view takes the slow clock-to-output delays and hides hold misses at
the top. The ``func`` views have no arcs on ``scan_en``, which ``func``
holds at 0. The ``shift`` views time every port against the 100 MHz shift
clock, ``scan_en`` and ``scan_in`` included.

write_timing_model counts the driving cell of the SDC into every arc and
adds the SDC's output load to every load index of the clock-to-output
tables, and a later ``set_drive 0`` leaves the driving cell in place. The
views are therefore written with ``set_driving_cell`` and ``set_load``
skipped, so that the inputs are ideal drivers and the outputs carry only
the load of the table. The integrating level adds its own driver and load.
write_timing_model lists VDD and VSS as input pins without arcs;
flow/liberty_supplies.py rewrites them as supply pins with a voltage map.
The arcs are nominal: write_timing_model leaves out the SDC's derates, so
the clock-to-output arcs take the integrating level's own 5% derate, while
the setup and hold arcs take none.

Early views
-----------

The kit's Liberty gives every input pin a rise and fall capacitance range,
and the timer takes the high end on late paths and the low end on early
paths. The block's early clock and data arrivals therefore come 6.7 to
14.9 ps before its late ones even without derates (run record 11).
write_timing_model writes one clock-to-output table per output, from the
late paths, so a single view is optimistic on output hold by that spread.

The early view is written in two steps. flow/early_libs.py writes run-time
copies of the kit's cell libraries of the corner into the build folder,
with each pin's capacitance, rise and fall capacitance and both ranges set
to the low end of its range. They are not committed, and the SRAM views,
which have no ranges, are read as they are. views.tcl with
``VIEW_DELAY=early`` writes a model from these copies in a session of its
own, so that its late paths see the early capacitances. Then
flow/merge_early_view.py writes the early view as a copy of the late view
in which every output pin is taken whole from that model (its
clock-to-output and transition tables and its pin capacitance) and every
input pin takes that model's capacitance. The setup and hold arcs of the
inputs and the clock tree paths of ``clk`` stay those of the late view: in
the low-capacitance session the late clock paths are early ones, which
would make its hold arcs optimistic.

The early view holds only the capacitance spread. It is a nominal model
like the late one, and the derate margins below apply to both.

Constraint views
----------------

Each Liberty view has an SDC of the same name, which a timer reads without
the sign-off command and its procedures. The block's constraints count
every port budget from the clock arrival at the register that
``at_mean_arrival`` picks, the register nearest the mean arrival at the
corner of the session. That register and its arrival differ by corner, so
the view names no pin inside the block. Instead, views.tcl reads the
mode's SDC in full, as sign-off does, in a session of one mode and corner
on the final SPEF (``VIEW_OUTPUT=sdc``, four sessions in the views stage
that writes the abstract), and writes it again with the register's rising
clock arrival folded into each delay. OpenSTA counts a ``-max`` delay from
the late arrival at the reference pin and a ``-min`` delay from the early
one, so the late arrival is added to each ``-max`` input delay and taken
from each ``-max`` output delay, and the early arrival likewise for
``-min``. The arrivals include the constraints' driving cell on ``clk`` and
their derates. The view sets ``clk`` propagated, since the numbers hold only
with the block's own clock tree, and its delays are written to 0.001 ps.
The same numbers serve the netlist with its SPEF and the Liberty view of
the corner, whose ``clk`` pin is the block's.

.. list-table:: Clock arrival folded into the budgets, release 1.1 database
   :header-rows: 1

   * - corner
     - reference register
     - late (ps)
     - early (ps)
   * - SS
     - ``u_cost.set_counts[1][558]$_DFFE_PP_``
     - 367.870
     - 319.081
   * - FF
     - ``u_color.s3_color[64]$_DFFE_PP_``
     - 215.613
     - 188.414

View check
----------

The check has four groups of items, each printed as one ``pass:`` or
``FAIL:`` line. The abstract must have:

- the frozen die as its size (150.174 x 225.261 um) and class BLOCK,
- one pin for every port of the netlist, with the netlist's direction, and
  no other signal pin,
- pin shapes equal to the routed database's,
- each west pin on M4 or M6 at x = 0 and each north pin on M5 at the top
  edge, as the pin-order file gives the edge, with the pin's centre on a
  track of its layer in the routed database's track grid (the grid that the
  floorplan makes with the platform's make_tracks.tcl),
- VDD and VSS on M9 only,
- obstructions that cover the outline on each of M1 to M7.

Each Liberty view, late and early, must be read in full, and must have:

- the time unit, capacitance unit, nominal voltage and nominal temperature
  of the kit's library of its corner (1ps, 1 fF, 0.63 V and 100 C at SS,
  0.77 V and 0 C at FF),
- every netlist port with its direction, each bus with the netlist's
  width and bit range, and no other pin,
- VDD and VSS as supply pins (``pg_pin``, primary power and primary
  ground), with a voltage map of VDD at the corner's voltage and VSS at
  0 V,
- ``clk`` as its clock pin,
- setup and hold arcs from ``clk`` on every input that the mode times
  (all but ``clk`` and the inputs that the mode's case analysis holds), and
  a rising-edge arc from ``clk`` on every output.

Each SDC view must hold only plain SDC commands (``set``, ``create_clock``,
``set_*`` and ``get_*`` commands of timing constraints, ``all_inputs`` and
the like), so that nothing is read from outside the views folder, and the
words ``source`` and ``/opt/signoff`` must not appear in it at all. The
routed block (6_final.odb with 6_final.spef) is then timed under the view in
a fresh openroad session whose script the check writes into its own folder
and searches for the same two words, and under the mode's SDC in full, as
sign-off reads it (driving cells, loads and derates included), in another.
The first session must have no sign-off procedure loaded after the SDC is
read. The item prints, for each port group and direction, the worst setup
and hold slack under the view next to that under the mode's SDC, and fails
when a port's slack differs by more than 0.0205 ps: the timer's arithmetic
(0.02 ps, derived below) plus half of the 0.001 ps to which the view's
delays are written. A port that case analysis holds (``scan_en`` in
``func``) has no path under either SDC, but its slack property reads INF
after the timing update that ``at_mean_arrival`` makes in the middle of the
SDC and the input delay against a zero required time without it. It is
therefore left out, and the view must hold the same ports by case analysis
as the mode's SDC.

For the timing items each pair of views is timed as a one-cell design under
the SDC handed off with it, the late view read for max and the early view
for min, and the routed block (6_final.odb with 6_final.spef) under the same
mode's SDC at the same corner, each in a session of its own. Both have ideal
input drivers (the SDC's ``set_driving_cell`` skipped, as when the views are
written) and propagated clocks. The views are nominal models, since
write_timing_model leaves the derates out, so both sessions skip the SDC's
derates for the comparison. The block's port budgets count from the clock
arrival at the register that ``at_mean_arrival`` picks in that session,
which has no derates and an ideal driver on ``clk``. The model's budgets
count from the same register's arrival under the SDC in full, which the
view holds as numbers, so the block's slack at a port is compared with the
model's less the difference of the two late arrivals (input setup), plus
that of the early arrivals (input hold), plus that of the late arrivals
(output setup) or less that of the early arrivals (output hold). A port
that case analysis holds has no arc in the model and is left out, as in
the SDC items. A port fails when the two differ by more than its bound,
which is derived from how the model is made:

- 0.02 ps on every port for the timer's arithmetic. Arrivals and slacks
  are single-precision numbers, 2^-10 ps apart between 8,192 and
  16,384 ps (the shift period is 10,000 ps), and each addition rounds by
  at most half of that, so 40 additions between the block's path and the
  model's arc stay under 0.02 ps.
- on an input, plus how far the SDC's output loads move that input's own
  paths in the block. The views are written without the output loads, and
  an input's path can pass a net that also drives an output (``bv_valid``
  passes the gate that ``bv_ready`` also drives), so its setup and hold arcs
  are those of an unloaded block. A third session of the block, with
  ``set_load`` skipped as well, gives that shift port by port. A setup or
  hold arc is a scalar taken at zero input slew, which is what both
  sessions apply.
- on an output, plus the delay of its port wire and the interpolation error
  of its clock-to-output tables. The model's table is the delay to the
  driver's output with the port net lumped there (the table index is the
  pin's own capacitance plus the external load), so it leaves out the wire
  delay from the driver to the port that the block times from the SPEF. The
  block session measures that delay, the larger of late and early and of
  rise and fall. Between load points x1 and x2 linear interpolation is off
  by at most (x2 - x1)(smax - smin)/4, where smax and smin are the largest
  and smallest slope of that step and its two neighbours. It is taken at
  the SDC's load and at that load plus the pin's own capacitance, from the
  late view's tables for setup and the early view's for hold.

The lumped port net cuts both ways: the driver's delay at the whole net
capacitance is slower than at the effective capacitance that the block's
delay calculator finds behind the wire's resistance, and the wire delay is
missing. The late view is therefore optimistic on output setup wherever the
wire delay is the larger, by up to 3.49 ps at ``bv_ready`` (``shift`` at SS,
run record 16), and the early view pessimistic on output hold by about as
much. The integration notes give the margin (section View check).

A fourth session of the block applies the SDC's derates, and ``info:``
lines give the model's worst optimism against it for input setup, input
hold and output hold, and the worst port of each port group. That is the
margin that a chip must add where it times the block through the model
rather than flat with the netlist and SPEF.

Unused candidate slots
======================

The rule for size code 7 in Index cost and Color cost was first made in
release 1.3, as an ECO on release 1.2's routed database, while the RTL
and flow scripts of release 1.2 stayed frozen. The ECO added 126 cells on
filler sites, among them the six unused-slot flags as scan flip-flops
in the nearest chains, moved no cell and routed the touched nets again.
On main the rule is part of the RTL, and make builds the block from it.
The testbench's ``unused`` run takes the back-pressure procedure on
unused slots in every map position, in every combination and in blocks
back to back, and on size-7 color transfers among ordinary ones. Release
1.3 is rebuilt by checking out commit 38cf2a5 and running
``make signoff``.
