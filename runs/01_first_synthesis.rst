First synthesis and the choice of CANDIDATES
============================================

Run ``make synth`` at commit b6d6821 (``CANDIDATES`` = 4), Yosys with the
LVT slow-corner Liberty, flops mapped to ``DFFHQNx1`` and ABC at 889 ps.
Logic cells count the synthesized netlist without buffers and ties.

The count came out at 89,326 logic cells against the planned 50,000. The
architecture plan's rule sets ``CANDIDATES`` within 3 to 5 to come
nearest the planned size, so the block is built at 3. The same run at
``CANDIDATES`` = 3 (commit 254d8fa) gave 74,030, which is now the
corrected planned size. No logic was cut or added for size.

========================  ============  ============  ===========
unit                      C = 4         C = 3         plan, C = 4
========================  ============  ============  ===========
cost unit (u_cost)        28,771        21,893        6,500
symbol counters           17,604        13,181        13,000
vector cost               15,358        14,776        7,500
crossbar                  8,510         6,419         5,000 (with walker)
color cost                5,683         5,650         6,000
port strip (6 buffers)    6,526         6,169         4,500 (with writer)
ranking lanes (8)         2,886         2,224         4,000
index banks (8)           2,040         1,848         2,000
walker                    810           808
writer                    670           595
register block            439           438           2,000
reset tree, gates, top    29            29
total                     89,326        74,030        50,500
========================  ============  ============  ===========

Where the cells went:

- Flops are ``DFFHQNx1`` (QN only) because ``DFFHQx4`` has no scan twin,
  so about 10,700 inverters at C = 4 restore the true output.
- Flops have no enable in the kit, so every register that holds its value
  carries a multiplexer. The two holding sets of counts in the cost unit
  (2 x 40C x 12 bits) account for most of the cost unit's excess.
- The plan did not count the six two-entry skid buffers of the port strip
  (922 bits at C = 4, about 7 cells a bit).
- Vector cost evaluates eight components a cycle, each a lookup of up to
  ten bit costs and a carry-save sum.

The macro count follows C: 16 index macros and 3 cost macros at C = 3.
Cell area at C = 3 is 10,379 um2 (Yosys ``stat``), which sets the outline
at 52% utilization together with 6,701 um2 of macros.
